Scan order along the clock tree
===============================

Run r05 is the first whole sign-off on the upright floorplan of r04, with the new power grid and with the
chains put in order after the clock tree. Verdict: SIGNOFF FAIL, with three real misses left.

Hold cells
----------

With the floorplan of r04 and chains stitched by place before the tree, the tree stage alone added 16,953 hold
cells (8.6% of cell area) and the whole flow 29,360 (13.44%). Nearly all of the misses were chain hops between
flops on different clock leaves: a hop from Q to SI has no logic, so any later capture clock at FF needs delay.
The new stage after the tree (``flow/scan_reorder.tcl``) keeps the flops of one leaf together in each chain, moves
leaf groups so that hops run from a later leaf to an earlier one, and ends each chain on a flop that reset sets.
Hold is repaired only after that, in shift and then in func, and only on the ends that miss the margin:

=====================================  ==============  ============  =======================
figure                                 as stitched     in order      note
=====================================  ==============  ============  =======================
shift hold misses before repair, FF    11,687          233           scan hops 10,871 to 14
scan wire                              89 mm           282 mm        no overflow either way
hold cells, whole flow                 29,360 (r04)    2,093         13.44% to 1.37%
setup at SS after routing (flow)       +54.3 ps (r04)  +76.5 ps
=====================================  ==============  ============  =======================

The first two rows come from the new stage's report in r05, before and after the new order.

The repair's default also padded ends that already met hold narrowly (about 5,500 cells after routing in one
trial). The tool layer's hook now limits it to the ends that miss.

Power grid and routing
----------------------

The grid of r03 had M8 over the macros alone, and the drop was 22.4% (VDD). M7 straps in pairs every 10.8 um
on the rails, and M8 and M9 straps of 2 um in pairs every 6 um over the whole core, gave 3.34% on VSS in a
trial; the worst points sat beside large clock buffers, about 8 mV above their neighbourhood. The M7 pitch was
halved to 5.4 um, and each bump now feeds every strap under its 16 um pad at four points across the pad rather
than at one. Trials that let the router use M1 left 6 corner-spacing markers on M1 and 4 deck markers of rule
V0.M1.AUX.3; signals now start on M2.

Sign-off
--------

======================  ==========================================================================
check                   r05
======================  ==========================================================================
routing, drc, lvs       pass (no router marker)
ir                      pass: VDD 1.84%, VSS 2.02%
slack                   fail: setup +75.4 ps; hold -3.2 ps at FF on 3 (func) and 5 (shift) chain hops
                        in ``u_fir.u_history``
electrical              fail: 145 pins over the slew limit on the scan enable's tree (0.705 ns at SS)
crossings               fail: the ingest reset synchronizer's first stage feeds a lockup latch
constrained, gatesim,   pass
equiv, clocks, power
======================  ==========================================================================

Causes and fixes for run r06:

- The flow repaired hold after routing to 2 ps of margin; its extraction and the sign-off's differ by a few
  picoseconds on these hops. The margin after routing is now 6 ps.
- The scan enable is a constant in both modes, so no repair sees its tree's slew, and the tree built at the
  stitch was rebuffered by the repairs with cells too small for it. The shift stage now lifts the constant for
  one slew and load repair.
- The new order put the ingest reset synchronizer's first stage last in its domain's stretch, before a lockup
  latch. No synchronizer flop may now come right before a lockup latch.

Own checks on the same layout: hold cells 1.37%, SLVT 11.27%, chains 1,615 to 1,616 flops, starting
utilization 52.00%, scan shift through all 16 chains, no unknown control output after reset in the RTL, the
synthesized and the final netlists. Clocks at SS, estimated at placement: core_clk 295.1 ps insertion and
49.7 ps skew, ing_clk 309.4 and 11.8 ps, out_clk 100.2 and 3.5 ps, core to ing at the crossing registers 53.4 ps.

The picture ``final_r05.png`` is the flow's ``make route-image`` of this layout, scaled to 1,000 pixels wide.
