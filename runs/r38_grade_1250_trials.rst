Trials of the 1.25 GHz grade
============================

Run r38 laid release 1.5's RTL (the clip in ``rtl/requantizer.sv``, commit 9cd197a) out at an 800 ps core clock
under ``constraints/func_1250.sdc`` and ``shift_1250.sdc``, with scan, clock gates, OCV and uncertainty in, and
sorted the failing setup paths by class with ``scripts/path_classes.tcl`` (launching and capturing unit and kind,
clock pair, and whether the path passes delay cells). Five trials were built, t1 to t5 (rows t38a to t38e of the runs table), each a whole flow to GDS
in a build folder of its own; t4 and t5 ran in a copy of the tree that differed from the landed one only by the
setting under trial. Each was judged by the sign-off's ``--only slack,electrical`` (and ``clocks`` where named)
under ``signoff/honfleur_drb_1250.toml`` and, for t1 and t2, under ``signoff/honfleur_drb.toml``. No whole
sign-off was run on a trial; the drop, DRC, LVS, power, bench and the rest come from run r40.

Synthesis at 800 ps gave 48,734 cells (48,128 at 888.9 ps) and met the clock by its own estimate with 4 ps to
spare.

Failing classes and their fixes
-------------------------------

At placement, with ideal clocks, no path failed. The worst classes were the filter's multiply (+43.0 ps,
``u_fir.mac_taps`` to ``u_fir.u_mac.product_q``), the trigger's multiply (+48.7 ps), the guard
(``u_ring_buffer.write_sample`` to ``guard_abort``, +50.7 ps) and the trigger's DM into the rewind's products
(+53.7 ps), so the accumulator recurrence and the guard close in one core cycle with the RTL as it stands. The
classes that failed came later:

::

    t1 6_1_reorder, SS, estimated wires: endpoints under 0.0 ps of setup at SS: 124 in 8 classes
    u_ing_to_core register u_rewind    register   ing_clk core_clk delay_cells  24  -395.7
    u_ing_to_core register u_tap_store macro      ing_clk core_clk delay_cells  11  -335.9
    u_ing_to_core register u_fir       clock_gate ing_clk core_clk delay_cells  64  -234.5
    ...

==================================================  ================  ====================================  ================
class                                               before            fix                                   after
==================================================  ================  ====================================  ================
clock tree, before the tree's repair (t1)           -182.9 ps         the tree stage's setup repair         +35.5 ps
``ing_clk`` registers into ``core_clk`` registers,  -395.7 ps, 124    the setup repair at global route      +79.9 ps (t1,
gates and tap macros through shift's hold cells     endpoints (t1)    (unchanged flow)                      flow)
(after the scan reorder stage)
the same class after the last hold repair: shift's  -15.3 ps at a     the last two stages time both modes   +41.7 ps (t3),
hold repair sized ``hold10813`` from BUFx6f to      tap macro's       at SS and FF in one session           +15.0 ps (t5),
HB1xp67 with no view of functional setup            ``ce_in`` (t1,    (``flow/eco.tcl``,                    sign-off
                                                    sign-off), slew   ``flow/load_scenes.tcl``)
                                                    0.373 ns
hold cells over 1.2% of cell area                   1.43% (t2, t3)    placement takes no delay cells as     0.93% (t5)
                                                                      buffers; hold after routing to 7 ps
crossing skew at the crossing registers             32.1 ps (t1,      the crossing stage's leaf may end     14.3 ps (t5,
                                                    flow)             2 ps past the reference               flow)
drop at row ends beside the macros                  2.03% VDD (r36)   a strap pair at each row end beside   run r40
                                                                      a macro (20 pairs)
==================================================  ================  ====================================  ================

In t1 the last stage repaired hold in shift mode alone, at FF alone, and made ``hold10813`` on
``u_ing_to_core.item_set[1]`` a delay cell driving 19.6 fF. The sign-off then read a slew of 0.373 ns (limit
0.32) and -15.3 ps of setup at 800 ps into ``u_tap_store.g_set[3].u_ram.u_macro/ce_in``, while the flow's own
last report read +73.5 ps at SS. Loading SS beside FF (t2) left the shift session free to do the same:
``rebuffer9981`` became an HB2xp67 of 122 ps on the same path, and the sign-off read +8.3 ps. With both modes
and both corners in one session (four scenes), the hold repair cannot take setup from a functional path, and
the same layout read +41.7 ps (t3).

In t2 and t3, 1,087 hold cells came at the routing stage's margin of 10 ps, against 803 in release 1.5 (run
r36), and placement had taken 660 delay cells as plain buffers, which the hold share counts. t4 lowered the
routing margin to 7 ps (1.25%) and t5 also barred delay cells from placement's repair (0.93%). With more ends
then left to the last stages, their hold repair took the tap macros' enable path from +76.6 to +15.7 ps on the
flow's view of the sign-off's extraction, and the sign-off read +15.0 ps.

Trials
------

=====  =============================================  ==========  ==========  =====  ======  =====  ========
trial  change                                         setup 800   setup 889   hold   hold    SLVT   crossing
                                                      (sign-off)  (sign-off)         cells          (flow)
=====  =============================================  ==========  ==========  =====  ======  =====  ========
t1     release 1.5's flow at 800 ps                   -15.3       passed      +7.95  n/r     n/r    32.1
t2     row-end strap pairs; last stage at SS and FF   +8.3        +94.6       +7.91  1.43%   10.8%  19.1
t3     last stages in one session of both modes       +41.7       n/r         +7.91  1.43%   n/r    19.1
t4     hold after routing to 7 ps                     +37.3       n/r         +7.91  1.25%   14.7%  n/r
t5     placement takes no delay cells                 +15.0       n/r         +7.96  0.93%   12.2%  14.3
=====  =============================================  ==========  ==========  =====  ======  =====  ========

Setup and hold are in ps at SS (hold the worst over both modes and the three corners), hold cells are the own
check's share of cell area, and SLVT the own check's share of instances. t3's figures are those of its first
last-stage round, read alone (the second round added one cell). n/r: not run.

At t5 the only class within 80 ps of the period is the tap macros' enable from ``u_ing_to_core``'s item index
(6 endpoints, worst +15.0 ps on the sign-off's extraction at SS; 465 ps of delay cells on those paths in all).
It crosses about 200 um to tap macro 3 and passes hold cells that shift needs, since the tester clocks may
differ by 50 ps between ports. The next are the trigger's DM into the rewind (+81.8 ps), the filter's multiply
(+86.6 ps) and the guard (+91.4 ps). The router left two end-of-line keep-out markers of zero width at one M2 pin
of ``u_fir.u_mac.product_i[4][17]`` in t5, as in t1; routing that net again, and moving the register by one to
three sites, left them as they were.

CI of commit 9cd197a
--------------------

``.ci/run`` in a fresh clone of 9cd197a passed (lock, design, bench 17 of 17, coverage, mutants 2 of 2, the flow
to placement, equivalence, early sign-off and the floorplan check) in 21.8 minutes (1,306 s), with trials t1
and t2 running beside it on four cores, so the time is not that of CI alone. The mutants took 1,299 s.
