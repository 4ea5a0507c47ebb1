Release 1.4 checkout
====================

Run r32 built release 1.4's commit 3350766 itself in a fresh clone beside the project's other checkouts, with an
empty build folder: ``make signoff FIGURES_RUN=r32``, without ``--record``, so that the sign-off's record check
compared this build's figures with ``runs/signoff.csv`` as committed. It took 39.1 minutes (2,344 s).

::

    signoff summary
      synth            passed
      gds              passed
      equivalence-final passed
      signoff-run      passed
      handoff          passed
      read-back        passed
      own-checks       passed
      verdict          SIGNOFF PASS honfleur_drb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff rc=0 seconds=2344

The record check passed 16 of 16 figures. The routed DEF equals run r31's byte for byte (sha256
42143a1d60c3fbc7...), and every own check gave run r31's figures (crossing skew 18.9 / 15.3 / 13.6 ps at SS, TT
and FF, hold-cell share 1.09%, SLVT share 9.42%, 648 spare cells in place), as did the read-back (Liberty views
within 3.7 to 4.2 ps of the netlist). The clone's working tree was unchanged after the run. CI at the same commit
is in record r31.
