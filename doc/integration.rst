Integration notes
=================

These notes are for the chip team that places 24 ``honfleur_drb`` slices between the search block and the link
formatters. The block is flat, holds 12 SRAM macros, and is closed for setup and hold in functional and scan shift
modes at SS, TT and FF. Figures below are from run r10, a clean build of the layout that release 1.0 hands over.

Outline
-------

The die is 514.674 x 172.800 um (88,936 um2), with a core of 510.354 x 168.480 um inside a 2.16 um margin. The
starting utilization is 52.00%, counted as standard cells and macros over the core. Every macro stands upright,
since its M4 pins can be reached only from the side, so two tap macros stacked set the height. The aspect is
therefore about 3:1 (3.03:1 for the core, 2.98:1 for the die), not the strip of about 5:1 that the specification
asks for, and it stands as an open item of the sign-off.

A strip of about 5:1 at the same height costs area, since no macro can lie down:

===========================  ======================  ======================
figure                       this outline            about 5:1, same height
===========================  ======================  ======================
die (um)                     514.674 x 172.800       864.0 x 172.8
core area (um2)              85,984                  144,839
cells and macros (um2)       44,708                  44,708
starting utilization         52.0%                   30.9%
aspect                       2.98:1                  5.0:1
===========================  ======================  ======================

The wider outline would leave the macros where they are and add about 350 um of rows that the logic does not
need. The chip team chooses between the two. The layout of this release is the first.

Pins
----

Every signal pin is on M4 to M7 at the die edge. Positions run along the edge from the die's lower left corner,
x on the north edge and y on the west and east edges. The table is printed by ``make pin-table`` from the routed
layout of run r10.

=====  ====================  =====  =====  ====================
side   port                  pins   layer  position (um)
=====  ====================  =====  =====  ====================
west   scan_en               1      M4     109.404
west   ing_data              13     M6     138.448 to 145.360
west   ing_data              19     M4     138.492 to 145.308
west   ing_valid             1      M6     145.744
west   ing_rst_n             1      M4     145.788
west   ing_clk               1      M4     146.172
west   scan_in               16     M4     169.116 to 170.556
north  trig_data             36     M5     138.492 to 162.396
north  trig_data             28     M7     138.576 to 162.384
north  trig_accept           1      M7     159.568
north  trig_valid            1      M5     159.612
north  trig_ready            1      M5     159.708
north  core_clk              1      M7     263.248
north  core_rst_n            1      M5     263.292
east   scan_out              16     M4     87.516 to 88.956
east   out_valid             1      M4     122.652
east   out_clk               1      M6     122.704
east   out_credit            1      M4     122.748
east   out_rst_n             1      M6     122.832
east   out_credit_ready      1      M6     123.600
east   out_ctrl              1      M6     124.496
east   out_data              41     M4     125.436 to 142.524
east   out_data              23     M6     126.032 to 142.416
=====  ====================  =====  =====  ====================

The south edge has no signal pin, so the next slice can abut it. ``VDD`` and ``VSS`` are pins on the block's M9
straps, described below.

Layers
------

Signals route on M2 to M7. M1 carries only the cells' pins and the rails, and M2 the rails too. Power takes M7
straps in pairs every 5.4 um, and a mesh of 2 um straps in pairs every 6 um on M8 (east-west) and M9
(north-south) over the whole core. Over the macros, M5 and M6 straps join the macros' M4 supply bars to M7. The
abstract closes M1 to M9 over the whole outline, so the chip routes no signal over the block. The chip joins the
block's supply on the M9 straps.

Power
-----

The static drop was analysed with each rail fed from one row of bumps, and the chip must provide at least that:

=====  =============================  =============================================
rail   row                            bumps
=====  =============================  =============================================
VDD    y = 43.2 um (a quarter)        x = 57.3, 157.3, 257.3, 357.3 and 457.3 um
VSS    y = 129.6 um (three quarters)  the same x
=====  =============================  =============================================

Each bump is a 16 um pad on M9 that meets every strap of its net under it. With the macros at 4.5 mW per ring
bank and 3 mW per tap macro and the cells at the workload's activity, the drop was 2.13% on VDD (14.9 mV) and
1.90% on VSS in run r10, against 3% for the block alone. The block takes the whole 3%: where the chip's own grid drops too,
the two add, and the chip must share the limit out between the levels.

Clocks
------

=========  ============  ============================  ========================================================
port       frequency     source                        notes
=========  ============  ============================  ========================================================
core_clk   1.125 GHz     fabric PLL                    north edge, middle
ing_clk    281.25 MHz    core_clk divided by 4         rising edges coincide with every fourth core_clk edge
out_clk    390.625 MHz   link PLL                      asynchronous to the other two
=========  ============  ============================  ========================================================

``ing_clk`` must come from the same PLL as ``core_clk``, divided by four at the top, with its rising edges
coinciding with ``core_clk``'s at the block's ports. Every path between the two is timed at one core period. The
block balances its own trees so that the crossing registers of the two domains are within 80 ps of each other,
and the chip must deliver the two clocks to the ports with the skew that it budgets for that crossing on top.
``out_clk`` is asynchronous. Every path between ``core_clk`` and ``out_clk`` passes Gray pointers and two-stage
synchronizers in the output FIFO.

Clock insertion and skew inside the block, from the port to the registers, with the sign-off's extraction of run
r10 (the port's driving cell left out):

=========  ===========================  ===========================  ===========================
clock      SS insertion / skew (ps)     TT insertion / skew (ps)     FF insertion / skew (ps)
=========  ===========================  ===========================  ===========================
core_clk   277.1 / 51.2                 218.2 / 45.2                 189.9 / 45.0
ing_clk    287.2 / 15.9                 225.4 / 13.0                 192.2 / 12.4
out_clk    104.9 / 3.5                  80.5 / 3.4                   67.7 / 3.7
=========  ===========================  ===========================  ===========================

Between ``core_clk`` and ``ing_clk`` at the crossing registers the skew is 58.7 ps at SS, 47.8 ps at TT and
44.0 ps at FF. The chip balances ``core_clk`` and ``ing_clk`` to arrive at the ports together. ``out_clk`` needs
no balance against them.

Port budgets
~~~~~~~~~~~~

The specification's port budgets count from the mean arrival of the port's clock at the block's registers, so
that the chip's clock tree and the block's are budgeted apart. In the hand-off constraints each budget is
written as a number: the clock's arrival at the block's register nearest the tree's mean arrival is added to the
budget, and a comment names that register. A late input budget takes the late arrival, an early one the early
arrival; an output's late budget counts from the early arrival and its early budget from the late one. Run r10
gave these arrivals, with the port's driving cell:

=========  =================  =================  =================
clock      SS early / late    TT early / late    FF early / late
=========  =================  =================  =================
core_clk   265.5 / 306.7      204.2 / 236.3      171.4 / 200.3
ing_clk    260.9 / 300.3      203.0 / 233.8      173.0 / 198.7
out_clk    109.6 / 129.5      83.5 / 98.1        69.5 / 81.2
=========  =================  =================  =================

In shift mode the three tester clocks use the same registers.

Resets
------

Each reset port is asynchronous and active low, and enters a two-stage synchronizer in its own domain. A reset
must be held for at least four cycles of its own clock, with the clock running. The three resets may be applied
and released in any order, and each alone, as the interface specification describes. No reset is needed before
scan shift. ``out_rst_n`` must also reset the link formatter's receive side, so that credits and words in flight
are dropped on both sides together, and the formatter's receive reset must take effect before the block's ends.

Link formatter
--------------

The formatter returns credits under the handshake of the interface specification (section "Credits"), which
``out_credit_ready`` qualifies. The formatter may leave its own reset before or after the block, and no credit that
it grants is lost, provided that it holds ``out_credit`` low in its own reset, is reset only through ``out_rst_n``,
and bounds the credits taken and in flight to 255 as that section states. The block never preloads credits.

Headers and trailers are marked by ``out_ctrl``. A header always starts a new capture, so a capture cut off by
``core_rst_n`` or ``out_rst_n`` (which send no trailer) ends at the next header.

Search block
------------

The search block's trigger queue may rely on a handshake within 6 core cycles of each trigger's first cycle while
the core domain is out of reset, back-to-back triggers included. It holds ``trig_valid`` and ``trig_data``
unchanged until the handshake.

Scan
----

The block has 16 scan chains from ``scan_in[15:0]`` on the west edge to ``scan_out[15:0]`` on the east edge, of
1,615 to 1,616 flops each, shifted with ``scan_en`` high. In shift mode the top drives one 100 MHz tester clock
into all three clock ports, arriving within 50 ps of each other. ``scan_in`` and ``scan_en`` have 2.0 ns of input
delay at most and 0.5 ns at least, and ``scan_out`` 2.0 ns of output delay at most and none at least, against the
tester clock at the core port.

Where a chain passes from one clock domain to another it has a lockup latch (11 in all), which passes data on
the low phase of the clock of the flop before it. Every scan flop passes its scan data inverted and the latches do not,
so a chain of an odd number of flops returns its input inverted. Each chain ends on a flop that reset sets, so no
scan output is unknown after reset. The chain order, with each flop's clock and each lockup latch, is handed over
in ``honfleur_drb_scan_chains.txt``. In functional mode ``scan_en`` must be held low and ``scan_in`` held still.

Hand-off files
--------------

``make`` writes the hand-off views of a layout run into ``handoff/`` beside it, and ``make read-back`` reads
them back as described below.

==================================  ===========================================================
file                                content
==================================  ===========================================================
``honfleur_drb.odb``                routed database
``honfleur_drb.gds``                layout; the SRAMs are empty cells of their abstract
``honfleur_drb.lef``                abstract: pins at the edges, M9 supply straps, M1 to M9 closed
``honfleur_drb.v``                  netlist without fill, decap and tap cells
``honfleur_drb_CORNER.spef``        the sign-off's parasitics at SS, TT and FF
``honfleur_drb_MODE_CORNER.sdc``    constraints of func and shift at each corner, self-contained
``honfleur_drb_MODE_CORNER.lib``    timing view of func and shift at each corner
``honfleur_drb_scan_chains.txt``    scan chain order
``honfleur_drb_figures.rst``        timing and hold-cell figures, the tables below
==================================  ===========================================================

Each timing view was written in a session of its own, with one corner loaded, from constraints without a
driving cell.

Timing and hold cells
~~~~~~~~~~~~~~~~~~~~~

The sign-off's extraction of run r10, each mode and corner timed alone under the block's own constraints (ps):

=====  ======  =========  =========  =============  ========  ========  ============
mode   corner  setup WNS  setup TNS  setup failing  hold WNS  hold TNS  hold failing
=====  ======  =========  =========  =============  ========  ========  ============
func   SS      68.6       0.0        0              17.3      0.0       0
func   TT      225.8      0.0        0              14.2      0.0       0
func   FF      253.0      0.0        0              6.9       0.0       0
shift  SS      828.0      0.0        0              17.3      0.0       0
shift  TT      844.4      0.0        0              14.2      0.0       0
shift  FF      855.2      0.0        0              6.9       0.0       0
=====  ======  =========  =========  =============  ========  ========  ============

Hold buffers and delay cells in the final layout, by the repair that inserted them, against 13,448.5 um2 of
standard cells (the specification allows 8%):

==========================================  =====  ==========  =========
repair                                      cells  area (um2)  share (%)
==========================================  =====  ==========  =========
clock tree stage, repair after the tree     80     4.7         0.03
scan order stage, shift hold                3007   226.8       1.69
scan order stage, functional hold           9      0.6         0.00
global routing stage, repair on the routes  391    28.4        0.21
detailed routing stage, functional hold     4202   256.8       1.91
shift hold after routing                    18     1.1         0.01
last stage, setup repair                    0      0.0         0.00
delay cells under other names               489    28.5        0.21
total                                       8196   546.9       4.07
==========================================  =====  ==========  =========

The repairs after the tree and on the global routes are setup repairs, which also buffer short paths. Delay cells
under other names are HB delay cells that a setup or slew repair placed.

Read-back
~~~~~~~~~

``make read-back`` reads the LEF and the GDS against the routed database (outline, pins with their layers and
sides, obstructions, supply pins, and in the GDS every placed cell), the netlist with each corner's SPEF (every
loaded net annotated), and each mode and corner's Liberty view as the model of the block under that mode and
corner's hand-off constraints, against the netlist with its parasitics under the same constraints. The Liberty
views agree within 4.2 ps in run r10, against a tolerance of 7 ps.

Known limits
~~~~~~~~~~~~

- Delays through the SRAMs rest on their typical-only views, derated by 10%, and are estimates.
- The output budgets of the hand-off constraints carry no credit for the clock path that the output's register
  shares with the reference register, so they are tighter than the block's own constraints, by up to 20 ps at
  SS.
- The clock pins of a timing view carry their whole net's capacitance (16.2 fF on ``core_clk``), so a driver at
  the top delays the clock up to 6.7 ps more than on the routed net, and input setup and output hold read up to
  4.3 ps optimistic.
- The reset ports, and in functional mode the scan inputs, are bounded in the block's constraints by one period
  of wire with the clock latency ignored. A timing view cannot hold that bound: it times them as synchronous
  inputs, and the top must bound these wires itself.
- The GDS holds the SRAMs as empty cells, since the kit ships no layout for them.
- The views were read back by the block's own scripts, not by a chip-level flow.
