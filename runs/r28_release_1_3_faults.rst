Release run of release 1.3's ECO configuration, repeated
========================================================

Run r27 left one failing item in the release run of release 1.3's ECO configuration: the fault
``out_ctrl_open_input_synthesis`` failed on its clean copy, since its own check read release 1.2's synthesized
netlist, which the sign-off's copy for the ECO does not hold. Commit 2a47bea passes the configuration's own
netlist to that check. Run r28 repeats the release run on a build of 2a47bea.

Build
-----

A fresh clone of 2a47bea with an empty build folder ran ``make gds eco-synth eco-gds``. Both routed layouts
equal run r27's byte for byte:

====================================  ======================
layout                                DEF sha256 (first 20)
====================================  ======================
release 1.2, ``6_final.def``          b33909d36ecba1f20cf8
release 1.3 (ECO), ``6_final.def``    7635294f1704ac68a6ec
====================================  ======================

Release run
-----------

``signoff run signoff/honfleur_drb_eco.toml --release --only faults`` was refused by the sign-off::

    SIGNOFF ERROR: a release runs every check: drop --only

and ``--only faults`` without ``--release`` leaves out every fault with ``release = true``, the failing one
among them. The whole release run was therefore made, ``signoff run signoff/honfleur_drb_eco.toml --release``:

::

    FAIL  lock         1 of 2 items passed, 0 s
            fail files: 2 of 8 locked files are missing or changed: tb/honfleur_drb_model.sv, tb/honfleur_drb_tb.sv
    PASS  equiv        6 of 6 items passed, 1439 s
    PASS  rtl          7 of 7 items passed, 1487 s
    PASS  drc          3 of 3 items passed, 1681 s
    PASS  mutants      2 of 2 items passed, 2448 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       16 of 16 items passed, 496 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL honfleur_drb_eco (not signed off): 30 passed; failed: lock; not applicable: antenna, rebuilt, levels

Every fault was caught, ``out_ctrl_open_input_synthesis`` included, and every other check passed but ``lock``.
The locked testbench is now release 1.3's (``tb/`` with the ECO's testbench patch applied), while commit 2a47bea
keeps release 1.2's ``tb/`` and applies the patch to a copy in the build folder. A whole release run of a release
1.3 commit can therefore no longer pass the lock. Release 1.3's own open item, the fault, is closed by this run;
its release verdict stays FAIL on the lock alone.
