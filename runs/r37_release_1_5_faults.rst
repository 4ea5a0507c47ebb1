Release 1.5, release run and CI
===============================

Run r37 is the release run of the ECO's configuration on run r36's layouts, in the clone of commit dc085d8 with
``runs/signoff.csv`` as r36 renewed it: ``signoff run signoff/honfleur_drb_eco.toml -D layout=build/flow/eco
--release``. It took 43.4 minutes (2,601 s) and ended ``SIGNOFF PASS honfleur_drb_eco: 31 passed; not
applicable: antenna, rebuilt, levels``, with nothing open.

::

    PASS  faults       18 of 18 items passed, 603 s
            note: the project is over 3 GB, so its copies lack 182 built files of over 1 MB; a fault's needs = [paths] adds some
    PASS  record       16 of 16 items passed, 0 s
    release rc=0 seconds=2601

Every fault of the configuration was caught: the 13 own-check faults that release 1.4's configuration shares, on
the ECO's layout, and the five bugs planted in the new clip, each failed by the bench.

=====================================  ===========================================================================
fault                                  caught by
=====================================  ===========================================================================
requantizer_clip_low_rail_0x80         bench, run ``test=workload`` (assertion at the end of the run)
requantizer_clip_saturated_only        bench, run ``test=workload``
requantizer_clip_fixup_ignores_bit7    bench, run ``test=workload``
requantizer_clip_detect_short          bench, run ``test=workload``
requantizer_clip_high_rail_0x7e        bench, run ``test=workload``
spare_register_moved_and_retied        ``moved 1, changed 0, unlisted 0, untied 1``
scan_chain_short_by_one                ``limit 10 % FAIL``
ing_clock_root_delayed                 ``goal 30 ps FAIL``
other nine own-check faults            each with the text that the configuration gives
=====================================  ===========================================================================

The sign-off names the first run that failed, which for every clip bug is the sustained workload, since ordinary
traffic saturates too; the run of clip cases alone was seen to fail on each in scratch copies before the
release (42 errors each), not in this run. The spare-cell fault passes with the six used spares, since the check
takes its list of used spares from the layout's folder.

CI
--

A clean clone of commit 015fdda, ``.ci/run`` with an empty home folder, alone on the machine, with the ECO's design
and bench in CI after the layout part:

::

    PASS  bench        17 of 17 items passed, 182 s      (ECO configuration, -j 4)
    PASS  mutants      2 of 2 items passed, 1212 s       (release 1.4's configuration, every core)
    ci: passed
    ci rc=0 seconds=1219

CI passed in 20.3 minutes, over its budget of 20. The mutants alone took 1,001 s in CI of release 1.4 (record r31)
and 1,212 s here, sharing the cores with the ECO's bench. The ECO's design and bench were therefore taken out of
``make ci`` again; they run in ``make signoff`` with the rest of the ECO's sign-off (run r36). CI without them is
release 1.4's content. A clean clone of commit bb86357, which holds that change, ran ``.ci/run`` alone in the same
way and passed in 18.3 minutes:

::

    PASS  mutants      2 of 2 items passed, 1091 s
    ci: passed
    ci rc=0 seconds=1097

The mutants took 90 s longer than in record r31 with the same content.
