First build of release 1.6
==========================

Run r39 was a fresh clone of commit 1d7da17 with an empty build folder, ``make signoff SIGNOFF_FLAGS=--record
FIGURES_RUN=r39``. Its routed layout was byte for byte that of trial t5 of run r38 (DEF sha b5ac9a46...). Both
sign-offs failed on one check alone, routing:

::

    FAIL  routing      5 of 6 items passed, 1586 s
            fail rules/Lef58EolKeepOut/M2: 3 in .../routing/violations.txt: inst:u_fir.u_mac.product_i[4][17]$_DFF_P_
            and u_fir.u_mac._05527_ at 354.889 111.924 um, ... 111.933 um, ... 111.942 um
    SIGNOFF FAIL honfleur_drb (not signed off): 27 passed; failed: routing

These are the two markers that the router had left since the routing stage (record r38). Net ``_05527_`` joins
``u_fir.u_mac._11020_`` to ``_11021_``, the cell beside the register, and its M2 wire ends too close to the
register's pin. In trials, routing the net again left the markers, and moving the register failed too, because
the fill cells were still in place and legalization put it back.

The fix is in the last hold stages (commit 720d744). After their detailed routing, each register that a marker
names moves by a few sites, with the fill removed, and its nets and the marked nets lose their wires and are
routed again, for up to three tries. On t5's layout the first try moved the register by 0.108 um, routed five
nets again and left no marker. Run r40 rebuilds with it.

Figures of the run
------------------

Every other check of both configurations that had run passed. The 1.25 GHz configuration was stopped during
its mutants, after the routing check had failed, to free the machine for run r40. Its goals, faults and record
were not run.

=============================  ==============================  ==============================
figure                         1.125 GHz (honfleur_drb)        1.25 GHz (honfleur_drb_1250)
=============================  ==============================  ==============================
setup, worst                   +101.2 ps                       +15.0 ps
hold, worst                    +7.96 ps                        +7.96 ps
static drop VDD / VSS          1.49% / 1.52%                   1.65% / 1.68%
power on the workload (TT)     101.2 mW                        112.3 mW
standard-cell area             11,185 um2                      11,185 um2
checks passed                  27 (failed: routing)            passed up to the mutants
=============================  ==============================  ==============================

The strap pairs at the row ends beside the macros took the drop on VDD from 2.03% (release 1.5, run r36) to 1.49%
at 1.125 GHz, and its worst spot from a leaf buffer at a bank's row end to ``clkbuf_leaf_23_core_clk`` in the
filter's column at (357.5, 147.7) um.
