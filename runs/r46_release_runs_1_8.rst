Release runs of release 1.8
===========================

After ``runs/signoff.csv`` was renewed by run r45 and committed (f83ce9b), both configurations ran with
``--release`` on run r45's layout, in its clone, one after the other and alone as sign-offs (the first beside the
last minutes of run r45's hand-off and own checks):

::

    signoff run signoff/honfleur_drb.toml -D layout=build/flow/main --release --out build/signoff/release_honfleur_drb
    signoff run signoff/honfleur_drb_1250.toml -D layout=build/flow/main --release --out build/signoff/release_honfleur_drb_1250

The 1.125 GHz configuration passed in 84 minutes, the faults taking 1,185 s and the mutants 3,851 s:

::

    PASS  mutants      2 of 2 items passed, 3851 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       25 of 25 items passed, 1185 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS honfleur_drb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every release fault was caught. The thirteen faults of the own checks each printed their failing line (for
example ``ing_clock_root_delayed`` with "goal 30 ps FAIL" and ``spare_register_moved_and_retied`` with "moved 1,
changed 0, unlisted 0, untied 1"). Of the twelve faults in the RTL, the seven clip and rounding bugs of the
requantizer that the workload run meets failed it, the other three failed the reset line, and the two faults of
the core reset mends failed the reset line in the runs they were written for: ``trigger_handshake_ungated`` in
``reset_handshake``, and ``core_reset_not_stretched``, regenerated for the changed file, in ``reset_mask`` and
``reset_mask_first_word``.

The 1.25 GHz configuration passed in 93 minutes, the faults taking 1429 s and the mutants 4,103 s, with every
release fault caught in the same way:

::

    PASS  mutants      2 of 2 items passed, 4103 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       25 of 25 items passed, 1429 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS honfleur_drb_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The sign-off does not allow ``--record`` and ``--release`` in one run, so the release runs are second runs on the
same layout.
