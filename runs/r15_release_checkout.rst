Release 1.1's files from a clean checkout of an earlier commit
==============================================================

Run r15 is ``make signoff FIGURES_RUN=r15`` in a fresh clone of commit 5b15608 with an empty build folder. Like
r14's commit, 5b15608 belongs to an earlier checkout whose history was not kept; release 1.1 is named from the
landed commits (records r16 and r17). In r15 the record of ``runs/signoff.csv`` is compared, not renewed. It built
the routed DEF of run r14 byte for byte (same SHA-256), so the figures of r14 stood for that commit. It took 36
minutes on 15 cores.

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

    PASS  mutants      2 of 2 items passed, 1817 s
    PASS  record       16 of 16 items passed, 0 s

The record's 16 figures were within their tolerance of the renewed ``runs/signoff.csv``. The ten release faults
are planted only by a release run, which ran on r14's identical layout (record r14).
