First full pass
===============

The placed design of r02 went through the clock trees, routing, a shift hold stage and the finish stage to GDS,
and the whole sign-off ran on it once. The verdict is SIGNOFF FAIL.

=======================  =========================================================
check                    result
=======================  =========================================================
slack (both modes,       pass: setup +16.1 ps, hold +1.6 ps
SS, TT, FF)
clocks, electrical       pass: insertion 289 ps, skew 73.8 ps, clock slew 50.9 ps
equiv, rtl, crossings,   pass
structure, coverage,
mutants, bench, power    pass: 106.8 mW on the workload
gatesim                  fail: one bench error in every run on the final netlist
routing, drc, lvs        fail: markers at the rotated SRAM pins, 73 shorts
ir                       fail: VDD 22.4%, VSS 18.6% (limit 3%)
constrained              fail: chain hops between domains have no bound in func
=======================  =========================================================

The project's own scripts on the same layout: hold cells 17.31% of standard-cell area (limit 8%), SLVT 8.01%,
chains within 0.06%, scan shift through all 16 chains passes, and 8 scan outputs are unknown after reset in
func. Clock figures from the flow's report at SS: core_clk 266 to 338 ps, skew 71.6 ps; ing_clk 285 ps, skew
15.2 ps; out_clk 159 ps, skew 17.8 ps; core/ing at the crossing registers 38.7 ps.

Causes and next fixes:

- The rotated ring banks and tap macros put their 24 nm M4 pins on an edge that runs along M4's preferred
  direction, inside the macro's full M4 obstruction. No access is legal. This needs a floorplan decision (tap
  macros unrotated in a slightly taller band, and an access scheme for the banks) and a review row.
- Hold for shift took about 19,000 delay cells, because every path between different clock ports carries 60 ps
  of hold uncertainty and chains cross domains often. Chains kept within one domain, with one lockup latch at
  each change, would remove most of them.
- M8 runs only over the macros, so the mesh does not reach the rows from the bumps. The plan's full M8 mesh
  with via stacks to the rails is needed.
- The false path to SI pins in func must become a bound for hops between domains.
