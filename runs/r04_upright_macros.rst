Upright macros
==============

Run r03 left about 1,600 router markers at the SRAM pins, and a fresh route of the same layout left 4,874. The
markers were shorts into the macros' M4 obstruction, spacing to their M4 supply bars and end-of-line faults, all
within 25 nm of the pin edges of the rotated banks (y = 22 and 106 um) and of the rotated tap macros (y = 48 and
81 um):

==========================  =====  ==================================================
marker                      count  where
==========================  =====  ==================================================
Short, M4, signal to macro  1,848  a wire along the pin edge inside the obstruction
Metal Spacing, M4, supply   1,402  the macro's supply bar ends beside each pin
Corner Spacing, M4, supply    413
other                       1,211
==========================  =====  ==================================================

A macro's pins are 24 nm squares on one long edge, inside a full M4 obstruction, and M4 runs east-west. With
that edge running east-west, the only way to a pin is a north-south M4 stub. A trial that drew such a stub and a
V4 at every pin (1,792 stubs, routed from the r03 global route) kept 968 shorts and added 837 RightWayOnGridOnly
and 837 RectOnly markers: the kit allows no wrong-way M4. The macros were therefore stood upright, which changes
the outline (review row R13).

Floorplan trials
----------------

All trials used the same netlist and flow and were routed on 8 threads. Markers are the router's count at the end.

==================================  ==========  ==========  ==============  =========  ==============
floorplan                           overflow    markers     setup SS (ps)   hold FF    core insertion
==================================  ==========  ==========  ==============  =========  ==============
r03 layout, routed again            0           4,874       +23.2 (groute)  met        487 ps (groute)
bank pairs back to back, tap        3,377       not routed  -149.7 (place)  n/a        n/a
columns around the filter           edges
banks facing the centre, taps       0           7           +92.3           met        362 ps
facing the filter, clock at the
centre column
same, 0.288 um between stacked      0           0           +98.2           met        305 ps
tap macros, clock at the middle
of the north edge
==================================  ==========  ==========  ==============  =========  ==============

- With banks in pairs back to back and the tap columns back to back in the middle of the filter, the filter's
  buses had to cross the tap column on M6 alone: 2,320 nets crossed a line where the router counted 2,356
  tracks, and M6 had 2,882 congested gcell edges. Facing every bank towards the centre column and putting the two
  tap columns on either side of the filter removed every crossing of the filter's buses.
- The seven remaining markers lay where the two stacked tap macros abutted: the lowest pin of the upper macro sat
  24 nm above the supply bar of the lower one. A gap of 0.288 um between them removed all seven.
- ``core_clk`` first entered over the centre column at x = 150 um, while three quarters of its registers lie in
  the filter further east, and the insertion delay was 362 ps at SS. At the middle of the north edge, halfway
  between the farthest registers, it fell to 305 ps.

The outline keeps the area and the 52.00% starting utilization: core 510.300 x 168.480 um, die 514.620 x
172.800 um, aspect 3.03:1. The aspect of about 5:1 is not met (review row R13).

Not checked in these trials: sign-off, the power grid's drop, and hold in shift. Run r05 covers them.
