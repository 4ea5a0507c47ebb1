Release run with the scan order fault mended
============================================

Run r19 is ``signoff run signoff/honfleur_drb.toml -D layout=build/flow/main --release --out
build/signoff_release2`` on the layout of run r17, release 1.1's, in the same checkout moved forward to commit
42fa447, where the scan order fault replaces the layout's own chain order file (record r18). It took 40 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 2209 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       11 of 11 items passed, 68 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS honfleur_drb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

All eleven release faults were caught, ``scan_order_flops_swapped`` among them. The release run did not refuse,
although the outline's aspect is still open: that row of ``signoff/pending`` is the project's own, which the
sign-off does not judge.

CI: ``.ci/run`` in a fresh clone of 42fa447 with an empty home folder passed (``ci: passed``) in 26 minutes, beside
this run.
