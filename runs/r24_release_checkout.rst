Release 1.2 checkout, release run and CI
========================================

Run r24 built the release commit c12ca8f in a fresh clone beside the project's other checkouts, with an empty
build folder: ``make signoff FIGURES_RUN=r24``. It took 39.2 minutes.

::

    SIGNOFF PASS honfleur_drb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
      synth        passed
      gds          passed
      equivalence-final passed
      signoff-run  passed
      handoff      passed
      read-back    passed
      own-checks   passed

The record check passed against the ``runs/signoff.csv`` of run r23, and the routed DEF is r23's byte for byte
(sha256 b33909d36ecba1f20cf88aaa...). The layout, figures and tables of release 1.2 are therefore r23's.

Release run
-----------

``signoff run signoff/honfleur_drb.toml --release`` on r24's layout:

::

    PASS  faults       11 of 11 items passed, 83 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS honfleur_drb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every release fault was caught, the ``goals`` check passed 3 of 3 with the new hold goal, and the lock passed 3
of 3. The run took 36.9 minutes.
The sign-off does not judge the project's own pending row (the outline's aspect).

CI
--

``.ci/run`` in a fresh clone of commit 85e4295 with an empty home folder, alone on the machine, passed in 21.7
minutes (``/usr/bin/time``: 21:39.99 wall clock, 1.4 GB at most). The function checks ran with ``-j 15`` and
ended at 1,131 s with the mutants, after design (11 s), bench (187 s) and coverage (211 s); the bench notes
that its runs take 60 s in all, over the 40 s beyond which gatesim and mutants are slow, and the bench is
locked. The layout part (synthesis, the flow through placement, the placed netlist's equivalence, early sign-off
and the floorplan check) took the remaining 2.5 minutes. Commit e000ea9 runs the layout part beside the function
checks, which take the cores that the flow leaves; that CI was not measured alone, so its time is not known.
