CI of release 1.7
=================

``.ci/run`` in a fresh clone of 889478b (release 1.7's code with record r42) with an empty build folder and no
home folder, alone on the machine, passed in 38.1 minutes (2,285 s), against the budget of 20:

::

    PASS  bench        17 of 17 items passed, 452 s
    PASS  coverage     3 of 3 items passed, 540 s
    PASS  mutants      2 of 2 items passed, 2269 s
    ci: passed

The mutants took 2,269 s, where release 1.6's CI took 1,257 s for them on the earlier machine (record r41). To
separate the machine from the new runs, a fresh clone of b711874 (release 1.6) ran ``.ci/run`` alone on this
machine right after, in the same way:

::

    PASS  mutants      2 of 2 items passed, 2152 s
    ci: passed                                   (2,162 s, 36.0 minutes)

============================  =====================  =====================
figure                        b711874 (release 1.6)  889478b (release 1.7)
============================  =====================  =====================
coverage ended at             416 s                  540 s
mutants ended at              2,152 s                2,269 s
``.ci/run``                   2,162 s                2,285 s
============================  =====================  =====================

So this machine takes about 36 minutes for release 1.6's CI, against 21.1 on the earlier one, and release 1.7's
runs ``reset_handshake`` and ``reset_mask`` add about two minutes (6%). CI's time stands as a listed miss in
``signoff/pending``. The layout part (flow through placement, equivalence, early sign-off, floorplan check)
passed beside the function checks in both runs.
