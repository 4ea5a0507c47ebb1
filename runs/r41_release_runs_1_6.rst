Release runs of release 1.6
===========================

After ``runs/signoff.csv`` was renewed by run r40 and committed (c5ac505), both configurations ran with
``--release`` on run r40's layout, in its clone, one after the other:

::

    signoff run signoff/honfleur_drb.toml -D layout=build/flow/main --release --out build/signoff/release_honfleur_drb
    signoff run signoff/honfleur_drb_1250.toml -D layout=build/flow/main --release --out build/signoff/release_honfleur_drb_1250

The 1.125 GHz configuration passed in 50 minutes, the faults taking 712 s:

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       23 of 23 items passed, 712 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS honfleur_drb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every release fault was caught. The thirteen faults of the own checks each printed their failing line (for
example ``ing_clock_root_delayed`` with "goal 30 ps FAIL" and ``spare_register_moved_and_retied`` with "moved 1,
changed 0, unlisted 0, untied 1"). The ten planted requantizer bugs, five of the rounding and five of the
symmetric clip, each failed the bench: the five clip bugs, ``requantizer_low_byte_stuck`` and
``requantizer_tie_byte_short`` already in the workload run, the other three in ``reset_core``. The first run of
the locked bench now meets clipped levels, which the ECO's patched bench of release 1.5 left to its run of clip
cases (record r37).

The 1.25 GHz configuration passed in 63 minutes, the faults taking 804 s, with every release fault caught in the
same way:

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       23 of 23 items passed, 804 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS honfleur_drb_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The first release run started while run r40's own checks were still running, so its time is not that of a run
alone. The sign-off does not allow ``--record`` and ``--release`` in one run, so the release runs are second runs
on the same layout.

CI of the release
-----------------

``.ci/run`` in a fresh clone of b711874 with an empty build folder, alone on the machine, passed in 21.1 minutes
(1,264 s), over the budget of 20. The mutants took 1,257 s against 1,091 s in record r37, since every mutant now
runs the bench with its run of clip cases; the layout part ran beside them. CI's time is a listed miss.
