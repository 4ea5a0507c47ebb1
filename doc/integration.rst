Integration notes
=================

These notes are for the chip team that places 24 ``honfleur_drb`` slices between the search block and the link
formatters. The block is flat, holds 12 SRAM macros, and is closed for setup and hold in functional and scan shift
modes at SS, TT and FF. From release 1.6 it comes in two speed grades, 1.125 GHz and 1.25 GHz, from one layout.

Releases and views
------------------

Release 1.5 is the release to integrate, and it replaces release 1.4. It is release 1.4's layout with a
metal-only ECO: the requantizer's output is clipped to [-127, 127], so that the level -128 (0x80) never leaves the
block and can mark a blanked sample in the link format. Every cell of release 1.4 stands in its place with its
size, fill and ties included, and six of its spare gates (cluster ``spare_fir_10``) now carry the clip. Only the
masks of V1, M2, V2, M3, V3, M4, V4 and M5 change; the base layers, V0, M1 and every layer from V5 up are release
1.4's, shape for shape (list ``honfleur_drb_changed_layers.tsv`` in release 1.5's hand-off set). ``make signoff``
of release 1.5's commit builds release 1.4, then the ECO, and writes release 1.5's hand-off set into
``build/flow/eco/handoff`` and release 1.4's into ``build/flow/main/handoff``. Every release is rebuilt from its
own commit with ``make signoff`` in a fresh clone:

=======  ========  ==========================================  ================
release  commit    requantizer output                          figures
=======  ========  ==========================================  ================
1.4      3350766   half to even, clip [-128, 127]              runs r31 and r36
1.3      ad7111c   half to even by an ECO on 1.2, [-128, 127]  run r27
1.2      c12ca8f   half up, clip [-128, 127]                   runs r23 and r27
=======  ========  ==========================================  ================

Every view of release 1.5 (database, GDS, LEF, netlist, SPEF, SDC, Liberty, scan chain order, spare cell list with
the used spares marked, list of changed layers and figures) is made from the ECO's layout. The LEF, pins, outline,
clock trees and scan chains are release 1.4's, so a chip floorplan and test patterns made for release 1.4 stand,
but its netlist, SPEF and Liberty views must not be mixed with release 1.5's: the result register's top byte now
takes bit 0 through the spare gates, and the timing of that cone differs. Release 1.5 is commit dc085d8. Its
figures are from run r36, a fresh clone of that commit built with ``make signoff``. The main differences:

==========================================  ========================  ===========================
item                                        release 1.4 (run r31)     release 1.5 (run r36)
==========================================  ========================  ===========================
clip of the output levels                   [-128, 127]               [-127, 127]
cells, places, sizes                        --                        release 1.4's
masks changed                               --                        V1 to M5 (eight)
spare cells in use                          none                      6 of 648
nets rerouted                               --                        18
scan chains, order and polarity             new in every chain        release 1.4's
==========================================  ========================  ===========================

Release 1.4 was a new layout of the block against release 1.3, with the RTL itself rounding half to even, the
clocks aligned at the crossing registers and the spare cells built in. Its die is slightly wider than release
1.3's, pins moved on the west, north and east edges, and its chains were stitched and ordered anew.

Speed grades
------------

From release 1.6 the block comes in two speed grades, or bins, with ``core_clk`` at 1.125 GHz (888.889 ps) or
1.25 GHz (800 ps) and ``ing_clk`` at a quarter of it. ``out_clk``, the tester clocks, the port budgets, the pins and
the outline are the same in both. One layout and one netlist serve both bins: the layout is closed under the 1.25
GHz grade's constraints and signed off on the same routed layout under each grade's configuration, so a die of
either bin takes the same GDS, LEF, netlist and parasitics. The bins differ only in the constraints and the timing
views that the chip times the block with:

===========  =====  ==================================  =========================================
grade        mode   block's constraints                 hand-off constraints and timing views
===========  =====  ==================================  =========================================
1.125 GHz    func   ``constraints/func.sdc``            ``honfleur_drb_func_CORNER.sdc``, ``.lib``
1.125 GHz    shift  ``constraints/shift.sdc``           ``honfleur_drb_shift_CORNER.sdc``, ``.lib``
1.25 GHz     func   ``constraints/func_1250.sdc``       ``honfleur_drb_func_1250_CORNER.sdc``, ``.lib``
1.25 GHz     shift  ``constraints/shift_1250.sdc``      ``honfleur_drb_shift_1250_CORNER.sdc``, ``.lib``
===========  =====  ==================================  =========================================

CORNER is SS, TT or FF. The 1.25 GHz grade's constraints differ from the 1.125 GHz grade's in the clock periods,
the setup uncertainties (3% of each period) and the bounds of one period, and every port budget is the same in ns.
Every setup check is tighter at 1.25 GHz and every hold check is the same at both, as the plan derives (section
"Speed grades"). The sign-off configurations are ``signoff/honfleur_drb.toml`` for 1.125 GHz and
``signoff/honfleur_drb_1250.toml`` for 1.25 GHz, and ``make signoff`` runs both.

The figures in the sections below are those of release 1.5 at 1.125 GHz (runs r31 and r36) unless a section says
otherwise; they have not been renewed for release 1.6. Release 1.6's figures, for its layout and for each grade,
are in the README's table of targets, the release notes and record r40, and its hand-off set carries its own
figure table (``honfleur_drb_figures.rst``).

Outline
-------

The die is 495.450 x 172.800 um (85,614 um2), with a core of 491.130 x 168.480 um (82,746 um2) inside a 2.16 um
margin. The starting utilization is 52.07%, counted as standard cells, spares and macros over the core (43,085
um2), and 52.00% without the spares. Every macro stands upright, since its M4 pins can be reached only from the
side, so two tap macros stacked set the height. The aspect is therefore about 3:1 (2.92:1 for the core, 2.87:1
for the die), not the strip of about 5:1 that the specification asks for, and it stands as an open item of the
sign-off.

A strip of about 5:1 at the same height costs area, since no macro can lie down:

===========================  ======================  ======================
figure                       this outline            about 5:1, same height
===========================  ======================  ======================
die (um)                     495.450 x 172.800       864.0 x 172.8
core area (um2)              82,746                  144,839
cells and macros (um2)       43,085                  43,085
starting utilization         52.1%                   29.7%
aspect                       2.87:1                  5.0:1
===========================  ======================  ======================

The wider outline would leave the macros where they are and add about 370 um of rows that the logic does not
need. The chip team chooses between the two. The layout of this release is the first.

Pins
----

Every signal pin is on M4 to M7 at the die edge. Positions run along the edge from the die's lower left corner,
x on the north edge and y on the west and east edges. The table is printed by ``make pin-table`` from the routed
layout of run r31.

=====  ====================  =====  =====  ====================
side   port                  pins   layer  position (um)
=====  ====================  =====  =====  ====================
west   scan_en               1      M4     87.036
west   ing_data              11     M6     125.648 to 138.192
west   ing_data              21     M4     125.724 to 138.204
west   ing_valid             1      M4     138.012
west   ing_clk               1      M4     138.684
west   ing_rst_n             1      M4     139.548
west   scan_in               16     M4     169.116 to 170.556
north  trig_data             27     M7     134.352 to 158.160
north  trig_data             37     M5     134.364 to 158.268
north  trig_ready            1      M7     155.472
north  trig_accept           1      M5     155.484
north  trig_valid            1      M7     158.288
north  core_clk              1      M7     253.648
north  core_rst_n            1      M5     253.692
east   scan_out              16     M4     85.884 to 87.324
east   out_valid             1      M6     132.432
east   out_credit            1      M4     132.444
east   out_rst_n             1      M4     132.636
east   out_clk               1      M4     132.732
east   out_credit_ready      1      M4     133.308
east   out_ctrl              1      M4     134.172
east   out_data              28     M6     134.864 to 155.728
east   out_data              36     M4     134.940 to 155.772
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
bank and 3 mW per tap macro and the cells at the workload's activity, the drop was 2.03% on VDD and 1.78% on
VSS in run r31, both at ``core_clk`` leaf buffers, against 3% for the block alone. The block takes the whole 3%.
For the 1.25 GHz grade the macros are counted at 5.0 mW per ring bank and 3.334 mW per tap macro (53.3 mW against
48 mW) and the cells at that grade's activity, about 11% more power in both, and the drop is expected to rise
about with the current. Release 1.6's grid adds a VDD and VSS strap pair at each row end beside a macro, where
release 1.4's worst drop on VDD sat. The sign-off measures the drop of release 1.6 at each grade's power.
Where the chip's own grid drops too, the two add, and the chip must share the limit out between the levels.

Clocks
------

=========  =====================  ======================  ====================================================
port       frequency              source                  notes
=========  =====================  ======================  ====================================================
core_clk   1.125 or 1.25 GHz,     fabric PLL              north edge, middle
           by grade
ing_clk    281.25 or 312.5 MHz    core_clk divided by 4   rising edges coincide with every fourth core_clk edge
out_clk    390.625 MHz            link PLL                asynchronous to the other two, in both grades
=========  =====================  ======================  ====================================================

``ing_clk`` must come from the same PLL as ``core_clk``, divided by four at the top, with its rising edges
coinciding with ``core_clk``'s at the block's ports. Every path between the two is timed at one core period. The
block balances its own trees so that the crossing registers of the two domains are within the specification's
80 ps of each other, and holds them to its own goal of 30 ps. The chip must deliver the two clocks to the ports
with the skew that it budgets for that crossing on top. ``out_clk`` is asynchronous. Every path between
``core_clk`` and ``out_clk`` passes Gray pointers and two-stage synchronizers in the output FIFO.

The ``core_clk`` pin drives one buffer beside the pin, and the ``ing_clk`` pin the first delay buffer of its
tree, so each of these pins loads the chip with one buffer's input. The ``out_clk`` pin drives the root buffer of
its tree and the output domain's clock gate.

Clock insertion and skew inside the block count from each port's first load to the registers, with the port's
driving cell left out. The 34 spare registers behind their shut spare clock gates are left out too. The figures
are those of run r31 on the sign-off's extraction:

=========  ===========================  ===========================  ===========================
clock      SS insertion / skew (ps)     TT insertion / skew (ps)     FF insertion / skew (ps)
=========  ===========================  ===========================  ===========================
core_clk   260.9 / 35.0                 202.2 / 25.8                 172.7 / 22.4
ing_clk    256.8 / 14.9                 199.1 / 10.6                 170.2 / 11.3
out_clk    120.0 / 12.6                 91.2 / 9.6                   75.6 / 8.0
=========  ===========================  ===========================  ===========================

Between ``core_clk`` and ``ing_clk`` at the 171 crossing registers of each domain, the skew was 18.9 ps at SS,
15.3 ps at TT and 13.6 ps at FF in run r31. Neither clock arrives later, since the two sets' mean arrivals lie
within 2 ps of each other at every corner. In release 1.3 (run r27) the skew was 62.5, 49.3 and 43.6 ps, with
``ing_clk`` later. The chip balances ``core_clk`` and ``ing_clk`` to arrive at the ports together. ``out_clk``
needs no balance against them.

Port budgets
~~~~~~~~~~~~

The specification's port budgets count from the mean arrival of the port's clock at the block's registers, so
that the chip's clock tree and the block's are budgeted apart. In the hand-off constraints each budget is
written as a number: the clock's arrival at the block's register nearest the tree's mean arrival is added to the
budget, and a comment names that register. A late input budget takes the late arrival, an early one the early
arrival. An output's late budget counts from the early arrival and its early budget from the late one. Run r31
gave these arrivals, with the port's driving cell:

=========  =================  =================  =================
clock      SS early / late    TT early / late    FF early / late
=========  =================  =================  =================
core_clk   226.8 / 264.9      177.6 / 206.2      151.4 / 175.8
ing_clk    232.6 / 268.2      181.8 / 207.1      153.9 / 176.4
out_clk    131.8 / 154.9      99.9 / 116.6       82.8 / 96.4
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
the core domain is out of reset, back-to-back triggers included. The bound is counted in core cycles at both
grades, so it is 5.33 ns at 1.125 GHz and 4.8 ns at 1.25 GHz. The search block holds ``trig_valid`` and
``trig_data`` unchanged until the handshake.

Scan
----

The block has 16 scan chains from ``scan_in[15:0]`` on the west edge to ``scan_out[15:0]`` on the east edge, of
1,615 to 1,616 flops each, shifted with ``scan_en`` high. In run r31 chains 0, 5 and 10 hold 1,615 flops and the
others 1,616. In shift mode the top drives one 100 MHz tester clock into all three clock ports, arriving within 50
ps of each other. ``scan_in`` and ``scan_en`` have 2.0 ns of input delay at most and 0.5 ns at least, and
``scan_out`` 2.0 ns of output delay at most and none at least, against the tester clock at the core port.

Each chain runs through one of the 16 shift paths of the filter's history array: 960 plain registers (``DFFHQN``
cells, no scan input and no scan enable), entered from the sample register ``u_fir.sample_mac_inverted[p]`` and
left from the head register of column p + 224. The array shifts by its own data inputs in shift mode, and in a
capture cycle (``scan_en`` low) its registers take their predecessors if the scan flop ``u_fir.visit_stage[6]`` was
loaded with 1, and hold otherwise. Where a chain passes from one clock domain to another it has a lockup latch (17
in all in run r31), which passes data on the low phase of the clock of the flop before it, and within each path 15
more lockup latches of the array itself sit between its columns. Every scan flop and every register of a path
passes its data inverted and the latches do not, so a chain of an odd number of flops returns its input inverted.
Each chain ends on a flop that reset sets, so no scan output is unknown after reset. The chain order is handed over
in ``honfleur_drb_scan_chains.txt``: a line ``chain N scan_in[i] scan_out[j] flops L``, then one line an element,
``flop`` for a scan flop, ``path`` for a register of a shift path, ``lockup`` for a latch, each with its clock. In
functional mode ``scan_en`` must be held low and ``scan_in`` held still. In run r31 the file was checked against
the final netlist by the zero-delay simulation of record r18, which loads each register's position in binary and
reads every listed register in place, then unloads two capture cycles, and every chain shifted its listed length.
The registers that take the macros' read data (the ring banks' read words and the filter's tap words) capture what
the macros give in that cycle, which the simulation set at random. Test generation must model the macros or mask
those registers.

The chains of release 1.4 were stitched and ordered anew, so the order differs from release 1.3's in every chain
and release 1.3's test patterns do not apply. The requantizer's register ``u_fir.u_requantizer.low_byte_zero`` is
synthesized and stitched like any other (chain 9 in run r31).

Spare cells
-----------

The block carries 648 spare cells for fixes made in the metal layers alone. They sit in 34 clusters spread over
the logic columns (22 full kits and 12 light ones), and each of the 10 columns has a spare clock gate with its
tie cell. In run r31 they take 57.4 um2, 0.52% of the standard-cell area. Every spare is named ``spare_*``, is
in the netlist and the GDS, and is listed one a line in ``honfleur_drb_spare_cells.tsv``:

============  ==========================================================================
column        content
============  ==========================================================================
name          instance name, beginning with ``spare_`` and the column
cell          library cell
x_um, y_um    lower left corner of the placed cell
region        floorplan column (``ingest``, ``channel_0`` to ``channel_5``, ``centre``,
              ``fir``, ``output``)
kind          ``gate``, ``register``, ``clock gate`` or ``tie``
clock         clock domain of a register or clock gate, else ``-``
clock_net     net on its clock pin, else ``-``
state         ``free``, or ``used`` once a change has taken it
============  ==========================================================================

==========  =====  ===================================================================
kind        cells  library cells
==========  =====  ===================================================================
gate        448    INVx1, BUFx2, HB1xp67, NAND2xp5, NOR2xp33, AND2x2, OR3x1, NAND4xp25,
                   AO22x1, AOI22xp5, AOI211xp5, XOR2xp5, XNOR2xp5
register    34     SDFHx1, one a cluster
clock gate  10     ICGx1, one a column
tie         156    TIEHIx1, TIELOx1
==========  =====  ===================================================================

All 648 are free in release 1.4. Release 1.5 uses six of them (``spare_fir_10_aoi211xp5_0``, ``_nor2xp33_0``, ``_invx1_0``, ``_invx1_1``, ``_nand4xp25_0`` and ``_nand2xp5_0``), marked used in its list, and 642 stay free. A spare's inputs are tied to their non-controlling values and its output is open,
so no spare drives a net, and only the spare clock gates load the clock trees. The spare registers hang behind
their column's spare clock gate, whose enable and test enable are tied low, so their clock does not switch. They
are in no scan chain.

A metal-only change reconnects spares near the logic that it changes and routes again only the nets that it
touched. It adds, moves and removes no cell, so outline, pins, power grid and clock tree stay as they are (the
plan, section "Spare cells"). Such a change comes with a new set of hand-off views, in which the spare list marks
the spares it used. A change that uses a spare register also opens its column's spare clock gate, by moving the
gate's enable from its tie to a tie-high cell or to the enable of the unit that it serves, and joins the register
to a chain of its own clock domain. That chain then grows by one flop and its output's polarity turns, so the
chain order file, the chain's length and its polarity change, and the chain's test patterns must be made again.

Hand-off files
--------------

``make`` writes the hand-off views of a layout run into ``handoff/`` beside it, and ``make read-back`` reads
them back as described below. One set serves both speed grades: the layout views, the netlist and the parasitics
are common, and the constraints and timing views come for each mode, corner and grade.

===================================  ===========================================================
file                                 content
===================================  ===========================================================
``honfleur_drb.odb``                 routed database
``honfleur_drb.gds``                 layout; the SRAMs are empty cells of their abstract
``honfleur_drb.lef``                 abstract: pins at the edges, M9 supply straps, M1 to M9 closed
``honfleur_drb.v``                   netlist without fill, decap and tap cells
``honfleur_drb_CORNER.spef``         the sign-off's parasitics at SS, TT and FF
``honfleur_drb_MODE_CORNER.sdc``     constraints of each mode at each corner, self-contained, with MODE
                                     ``func`` and ``shift`` (1.125 GHz) or ``func_1250`` and
                                     ``shift_1250`` (1.25 GHz)
``honfleur_drb_MODE_CORNER.lib``     timing view of each mode at each corner
``honfleur_drb_scan_chains.txt``     scan chain order
``honfleur_drb_spare_cells.tsv``     spare cells with cell, place, column, kind, clock and state
``honfleur_drb_figures.rst``         timing and hold-cell figures, the tables below, for every mode
===================================  ===========================================================

Each timing view was written in a session of its own, with one corner loaded, from constraints without a
driving cell.

Timing and hold cells
~~~~~~~~~~~~~~~~~~~~~

The sign-off's extraction of run r31, each mode and corner timed alone under the hand-off constraints (ps), at
1.125 GHz. Release 1.6's figures file holds the same table for all four modes, from its release run. The setup
figure of func at SS rests on a path through an SRAM and is an estimate:

=====  ======  ===============  =========  =============  ========  ========  ============
mode   corner  setup WNS        setup TNS  setup failing  hold WNS  hold TNS  hold failing
=====  ======  ===============  =========  =============  ========  ========  ============
func   SS      73.8 (estimate)  0.0        0              26.3      0.0       0
func   TT      218.2            0.0        0              16.5      0.0       0
func   FF      269.4            0.0        0              8.0       0.0       0
shift  SS      811.9            0.0        0              26.3      0.0       0
shift  TT      835.4            0.0        0              16.5      0.0       0
shift  FF      847.2            0.0        0              8.0       0.0       0
=====  ======  ===============  =========  =============  ========  ========  ============

The sign-off, under the block's own constraints, reads the worst hold at +7.9 ps at FF, +16.5 ps at TT and
+26.3 ps at SS in both modes in run r31, and holds it to the block's goal of 6 ps.

Hold buffers and delay cells in the final layout of run r31, by the repair that inserted them, against 11,127.8
um2 of standard cells (the specification allows 8%):

====================================================  =====  ==========  =========
repair                                                cells  area (um2)  share (%)
====================================================  =====  ==========  =========
clock tree stage, repair after the tree               5      0.4         0.00
scan order stage, shift hold                          503    40.4        0.36
scan order stage, functional hold                     5      0.4         0.00
global routing stage, repair on the routes            27     2.3         0.02
detailed routing stage, functional hold               803    47.0        0.42
shift hold after routing                              15     1.0         0.01
finishing stage, setup repair                         0      0.0         0.00
last stages, func hold on the sign-off's extraction   3      0.2         0.00
last stages, shift hold on the sign-off's extraction  17     1.3         0.01
delay cells under other names                         492    28.8        0.26
total                                                 1870   121.7       1.09
====================================================  =====  ==========  =========

The repairs on the global routes are setup repairs, which also buffer short paths. Delay cells under other
names are HB delay cells that a setup or slew repair placed. The last two stages repair hold on the sign-off's
own extraction at FF, one mode a session, to 8 ps.

No hold cell drives a register of the filter's history array. Its 15,120 hops within columns are wires from a
register's output to the next register's data input, and hold by the registers' own delay: the registers are RVT
flops (a few of them larger, where a hop needed more), and the leaves of a column are sized so that a leaf nearer
the head is clocked no later than the one that launches into it. On the sign-off's extraction of run r31 the worst
hop holds by +7.94 ps at FF, and in functional mode 13,794 of the 15,120 hold by 10 to 13 ps. The block thus keeps
the 4 to 6 ps by which hold inside an ASAP7 block read worse in flat timing across a top than in the block's own
timing ("closing: tool traps between a stock flow and sign-off", section "asap7, at 20,000 cells and more", in the
sign-off's notes; measured at another top, not on this block). Flat timing at the top should show the hops
positive; if it shows one negative, the cause is the top's clock into the block, and it must be mended there: no
hold cell may go on a hop, since every hop is also a scan shift path, and the views cannot show the hops, which lie
inside the block.

Read-back
~~~~~~~~~

``make read-back`` reads the LEF and the GDS against the routed database (outline, pins with their layers and
sides, obstructions, supply pins, and in the GDS every placed cell), the netlist with each corner's SPEF (every
loaded net annotated), and each mode and corner's Liberty view as the model of the block under that mode and
corner's hand-off constraints, against the netlist with its parasitics under the same constraints. The Liberty
views agree with the netlist within 4.2 ps in run r31 (worst, ``out_credit_ready`` setup at TT), against a
tolerance of 7 ps. Each port's own buffer stands at its pin, so that a port's net is short. A view lumps that net
into the pin, and in run r22, with 123 um of net on ``scan_in[6]``, a view read 8 ps off the netlist.

Known limits
~~~~~~~~~~~~

- Delays through the SRAMs rest on their typical-only views, derated by 10%, and are estimates.
- The output budgets of the hand-off constraints carry no credit for the clock path that the output's register
  shares with the reference register, so they are tighter than the block's own constraints by the delay of that
  shared path. The read-back reports the largest such loss.
- The clock pins of a timing view carry their whole net's capacitance (16.2 fF on ``core_clk`` in run r10, not
  measured again), so a driver at the top delays the clock up to 6.7 ps more than on the routed net, and input
  setup and output hold read up to 4.3 ps optimistic.
- The reset ports, and in functional mode the scan inputs, are bounded in the block's constraints by one period
  of wire with the clock latency ignored. A timing view cannot hold that bound: it times them as synchronous
  inputs, and the top must bound these wires itself.
- The GDS holds the SRAMs as empty cells, since the kit ships no layout for them.
- The views were read back by the block's own scripts, not by a chip-level flow.
