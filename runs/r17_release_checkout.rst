Release 1.1 from a clean checkout of its commit
===============================================

Run r17 is ``make signoff FIGURES_RUN=r17`` in a fresh clone of commit a86c3cb, release 1.1, with an empty build
folder beside the locked files. The record of ``runs/signoff.csv`` is compared, not renewed. It took 40 minutes on
15 cores.

::

    signoff summary
      synth        passed
      gds          passed
      equivalence-final passed
      signoff-run  passed
      handoff      passed
      read-back    passed
      own-checks   passed
      verdict      SIGNOFF PASS honfleur_drb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1766 s
    PASS  record       16 of 16 items passed, 0 s

The routed DEF is byte for byte that of run r16 (SHA-256 ``cbd5230a...a21115`` for both), so the figures of r14
and r16 stand for release 1.1. The read-back passed with the same worst Liberty difference as r16, 4.9 ps
(``scan_in[6]`` setup in shift at TT). The ten release faults are planted only by a release run, which ran on
r16's identical layout (record r16) and again with the scan order check on this layout (record r18).
