Release 1.0
===========

Release 1.0 is commit 5247d65. Run r11 is ``make signoff FIGURES_RUN=r11`` in a fresh clone of that commit with an
empty build folder, without ``--record``, so that the sign-off compared its figures with the committed
``runs/signoff.csv``, followed by the sign-off's release run on the same layout. The commit differs from a930559,
the commit of run r10, only in the README and the records under ``runs/``, and the routed DEF, the hand-off
Liberty views and every figure came out byte for byte as in r10.

Result
------

``make signoff`` took 26 minutes and passed every step::

    PASS  bench        17 of 17 items passed, 189 s
    PASS  slack        36 of 36 items passed, 318 s
    PASS  gatesim      24 of 24 items passed, 648 s
    PASS  drc          3 of 3 items passed, 989 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS honfleur_drb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff summary
      synth        passed
      gds          passed
      equivalence-final passed
      signoff-run  passed
      handoff      passed
      read-back    passed
      own-checks   passed

It wrote the whole hand-off set into ``build/flow/main/handoff``: routed database, GDS, LEF, netlist, the SPEF of
each corner, the SDC and Liberty view of func and shift at SS, TT and FF, the scan chain order and the figures
table. The read-back passed on every view, and every own check passed with the figures of r10.

The release run on the same layout gave::

    PASS  faults       10 of 10 items passed, 74 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS honfleur_drb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

It took 22 minutes. The release run did not refuse the layout, and each of the ten bad inputs of the own checks was
caught again.

Open
----

The outline's aspect, 3.03:1 against the specification's strip of about 5:1, is not met. It is the only row of
``signoff/pending``, a row of the project's own that the sign-off does not judge, so the release run's verdict does
not cover it. What was not checked in r10 was not checked here either: the deck ran on a sample of the die's
windows, and the views were read back by the block's own scripts.
