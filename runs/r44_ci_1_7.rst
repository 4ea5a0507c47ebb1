CI of release 1.7
=================

``.ci/run`` in a fresh clone of 889478b (release 1.7's code with record r42) with an empty build folder and no
home folder, alone on the machine, passed in 38.1 minutes (2,285 s), against the budget of 20:

::

    PASS  bench        17 of 17 items passed, 452 s
    PASS  coverage     3 of 3 items passed, 540 s
    PASS  mutants      2 of 2 items passed, 2269 s
    ci: passed

The mutants took 2,269 s, where release 1.6's CI took 1,257 s for them (record r41). The bench's runs took 126 s
in all against 119 s before the new runs ``reset_handshake`` and ``reset_mask``, so the new runs alone do not
account for the rise in a plain way. In run r43 single mutant runs took up to 296 s (a ring bank mutant caught in
``catchup``). The cause was not traced in this release, and CI's time stands as a listed miss in
``signoff/pending``. The layout part (flow through placement, equivalence, early sign-off, floorplan check)
passed beside the function checks.
