Trials of the history array
===========================

Run r13 is the series of trial layouts that chose release 1.1's history array (reason in record r12). Each trial
is a full build from synthesis in a build folder of its own, judged at the clock tree stage by the hold of the
history's 15,360 hops at the fast corner before any repair of hold (``make history-hops``, placement estimates,
func and shift alike) and, from t12d on, after routing by the sign-off's ``slack``, ``electrical`` and ``clocks``
checks on the routed layout. A hop's margin is its hold slack less the flow's repair margin of 5 ps. Release 1.0
at the same stages (run r12): 68,020 cells placed, 13,586 um2 of standard cells after the scan-order stage with
3,016 hold cells there, 8,196 hold cells and 13,449 um2 when routed.

The standard-cell area, hold cells included, and the placed instance count of every trial from t12b on were
below release 1.0's at the same stage before it was routed. The history's power on the workload was not
measured before routing: the sign-off's power check reads a routed layout, so the trials went on to routing on
area and count alone, and the power was measured on the routed layout of r14 (7.32 mW against 10.11 mW).

Candidates
----------

Three kinds of change were weighed on the breakdown. An addressed history, clocking only the channel being
written and reading the next through a 64-to-1 selection of 240 bits, would save most of the history's clock
power, but the selection is 240 trees of 63 two-input selections by count, more cells and area than the 15,232
inverters that it would replace, and every register would stay a scan flop. That estimate is a count, not a
trial: the addressed history was not built. The ring was kept, with every other stage stored inverted, and
tried with and without the scan chains through its own shift paths, and with three kinds of clock gates.

======  ========================================================  ============================================
trial   change                                                    result
======  ========================================================  ============================================
t12a    inverted alternate stages; a gate for each bit            clock tree: 54,371 cells, 12,544 um2; 27
        position (16 gates); every history register a scan flop   hops below 0, 137 below 5 ps; scan order
        as in release 1.0                                         stage: 482 hold cells, 12,567 um2
t12b    as t12a, and the chains through the history's shift       clock tree: 53,487 cells, 11,279 um2; 427
        paths, so the history keeps plain flops                   hops below 0 (all between two leaves), 6,284
                                                                  below 5 ps; scan order stage: 6,628 hold
                                                                  cells, 11,668 um2
t12c    a gate for each column (240 gates)                        29 hops below 0, worst -14.3 ps
t12c4   and leaf clusters of up to 64 registers within 80 um      12 hops below 0, worst -13.4 ps
t12d    the repairs of hold leave the history's data inputs out;  routed: 1,818 hold cells, 11,433 um2; 269
        hops that miss mended by clock net moves                  hold cells on history D pins from the setup
                                                                  repairs; sign-off: 9 hold misses, worst -3.3
                                                                  ps, all hops between columns
t12e    the setup repairs leave them out too; the floorplan       sign-off: 22 hold misses at FF, worst -13.1
        counts the plain flops at their own area                  ps, all between columns, 4 at TT
t12f    16 gates with the leaf clusters of t12c4                  333 hops below 0 after mending: rejected
t12g    240 gates driving their columns without a tree            skew of core_clk 276 ps at SS: rejected
t12h    a lockup latch at each column's tail on its gate's        sign-off: 4 hold misses within columns,
        output                                                    worst -0.8 ps; latch clock slew 650 ps
t12i    split columns back on one leaf                            leaf wires to 567 ps of slew, 532 misses at
                                                                  the tree: rejected
t12j    latches on the launching register's leaf; leaves of       sign-off: 5 hold misses within columns,
        split columns sized after routing                         worst -0.37 ps
t12k    the sizing mends to 1.5 ps on the flow's extraction       sign-off: slack passed; a scan input without
                                                                  its port buffer; clock slew 118 ps at the
                                                                  sample latches
t12m    port buffers of placement kept; the sample latches on     sign-off: 2 hold misses, worst -0.24 ps;
        their gate's tree                                         latch clock slew 102 ps
t12n    leaf buffers moved to their lowest stage                  2,249 hops below 0 at the tree: rejected
t12o    latches beside their launching registers; history leaves  sign-off: slack and electrical passed; clock
        at twice the width and spacing                            slew 73 ps at TT on 6 pins
t12p    as t12o without the wide leaves                           sign-off: 1 hold miss, -0.17 ps
t12q    as t12o, and history leaves sized after routing for       sign-off: 1 hold miss, -0.69 ps; clock slew
        clock slew to 68 ps at SS                                 62.6 ps at TT on one latch
t12r    latches at their leaf's buffer; leaves sized to 62 ps; a  sign-off: slack and clocks passed; one data
        register may take a leaf within 15 um after routing       slew 0.1 ps over its limit
r14     as t12r, and the repairs after routing keep 5% of the     SIGNOFF PASS (record r14)
        slew limits in hand
======  ========================================================  ============================================

Findings
--------

- With every other stage stored inverted, synthesis maps every hop to a register's output wired to the next
  register's data input: 15,232 inverters and 15,258 cells go, and all 15,360 data inputs are driven straight from
  a register's output (synthesized netlist, t12a on).
- A plain ``DFFHQNx1`` hop on one leaf holds by about 5 ps at the fast corner: 27.75 ps of clock-to-output less
  12.3 ps of hold, 10 ps of uncertainty and the 5% derates. A scan flop's hop holds about 6 ps more, since
  ``SDFHx1``'s hold is lower, which is why t12a needed few hold cells. Any hop between two gated branches loses its
  margin to the derates of the branches' separate cells, so the hops between columns, t12d and t12e's misses,
  need the lockup latches, and the hops within a column need one leaf, or two leaves whose buffers are sized
  against each other.
- The repairs of hold pad any end within their margin, and the setup repairs insert hold cells of their own;
  leaving the history's data inputs out of both is what keeps the hops free of hold cells (t12d against t12e).
- Trials t12a and t12b decided the scan architecture: with the chains through the shift paths the history needs no
  scan flops (1,120 um2) and no scan inputs, and the chains stay at 1,615 to 1,616 flops.
