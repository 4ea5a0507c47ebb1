Integration notes
=================

These notes are for the chip team that places 24 ``honfleur_drb`` slices between the search block and the link
formatters. The block is flat, holds 12 SRAM macros, and is closed for setup and hold in functional and scan shift
modes at SS, TT and FF. Figures below are from run r14, a clean build of the layout that release 1.1 hands over;
run r16 built it again from the landed commits and gave the same figures, tables and picture.

Outline
-------

The die is 495.396 x 172.800 um (85,604 um2), with a core of 491.076 x 168.480 um inside a 2.16 um margin. The
starting utilization is 52.00%, counted as standard cells and macros over the core. Every macro stands upright,
since its M4 pins can be reached only from the side, so two tap macros stacked set the height. The aspect is
therefore about 3:1 (2.91:1 for the core, 2.87:1 for the die), not the strip of about 5:1 that the specification
asks for, and it stands as an open item of the sign-off.

A strip of about 5:1 at the same height costs area, since no macro can lie down:

===========================  ======================  ======================
figure                       this outline            about 5:1, same height
===========================  ======================  ======================
die (um)                     495.396 x 172.800       864.0 x 172.8
core area (um2)              82,736                  144,839
cells and macros (um2)       43,021                  43,021
starting utilization         52.0%                   29.7%
aspect                       2.87:1                  5.0:1
===========================  ======================  ======================

The wider outline would leave the macros where they are and add about 370 um of rows that the logic does not
need. The chip team chooses between the two. The layout of this release is the first.

Pins
----

Every signal pin is on M4 to M7 at the die edge. Positions run along the edge from the die's lower left corner,
x on the north edge and y on the west and east edges. The table is printed by ``make pin-table`` from the routed
layout of run r14.

=====  ====================  =====  =====  ====================
side   port                  pins   layer  position (um)
=====  ====================  =====  =====  ====================
west   scan_en               1      M4     87.516
west   ing_data              16     M4     130.812 to 141.180
west   ing_data              16     M6     130.896 to 141.136
west   ing_clk               1      M6     140.88
west   ing_valid             1      M4     141.084
west   ing_rst_n             1      M4     141.564
west   scan_in               16     M4     169.116 to 170.556
north  trig_data             27     M7     134.352 to 158.288
north  trig_data             37     M5     134.364 to 158.268
north  trig_ready            1      M7     157.648
north  trig_valid            1      M7     157.904
north  trig_accept           1      M5     158.076
north  core_clk              1      M7     253.648
north  core_rst_n            1      M5     253.692
east   scan_out              16     M4     86.076 to 87.516
east   out_credit_ready      1      M6     132.688
east   out_rst_n             1      M6     132.816
east   out_credit            1      M4     132.828
east   out_clk               1      M4     132.924
east   out_valid             1      M6     132.944
east   out_ctrl              1      M4     133.98
east   out_data              38     M4     134.556 to 156.732
east   out_data              26     M6     134.992 to 156.752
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
bank and 3 mW per tap macro and the cells at the workload's activity, the drop was 2.37% on VDD (16.6 mV) and
1.76% on VSS in run r14, against 3% for the block alone. The block takes the whole 3%: where the chip's own grid drops too,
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
r14 (the port's driving cell left out):

=========  ===========================  ===========================  ===========================
clock      SS insertion / skew (ps)     TT insertion / skew (ps)     FF insertion / skew (ps)
=========  ===========================  ===========================  ===========================
core_clk   258.7 / 37.0                 205.5 / 30.2                 177.7 / 26.4
ing_clk    253.2 / 18.8                 201.7 / 19.7                 175.2 / 21.0
out_clk    127.3 / 9.5                  97.6 / 8.4                   81.6 / 8.0
=========  ===========================  ===========================  ===========================

Between ``core_clk`` and ``ing_clk`` at the crossing registers the skew is 26.5 ps at SS, 19.3 ps at TT and
17.4 ps at FF. The chip balances ``core_clk`` and ``ing_clk`` to arrive at the ports together. ``out_clk`` needs
no balance against them.

Port budgets
~~~~~~~~~~~~

The specification's port budgets count from the mean arrival of the port's clock at the block's registers, so
that the chip's clock tree and the block's are budgeted apart. In the hand-off constraints each budget is
written as a number: the clock's arrival at the block's register nearest the tree's mean arrival is added to the
budget, and a comment names that register. A late input budget takes the late arrival, an early one the early
arrival; an output's late budget counts from the early arrival and its early budget from the late one. Run r14
gave these arrivals, with the port's driving cell:

=========  =================  =================  =================
clock      SS early / late    TT early / late    FF early / late
=========  =================  =================  =================
core_clk   226.8 / 268.7      180.2 / 211.9      155.3 / 182.5
ing_clk    229.5 / 262.5      178.6 / 203.7      151.3 / 173.1
out_clk    135.1 / 155.5      103.2 / 118.4      85.5 / 97.9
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

Each chain runs through one of the 16 shift paths of the filter's history array: 960 plain registers
(``DFFHQN`` cells, no scan input and no scan enable), entered from the sample register ``u_fir.sample_mac_inverted[p]``
and left from the head register of column p + 224. The array shifts by its own data inputs in shift mode, and
in a capture cycle (``scan_en`` low) its registers take their predecessors if the scan flop
``u_fir.visit_stage[6]`` was loaded with 1, and hold otherwise. Where a chain passes from one clock domain to
another it has a lockup latch (15 in all), which passes data on the low phase of the clock of the flop before
it, and within each path 15 more lockup latches of the array itself sit between its columns. Every scan flop and
every register of a path passes its data inverted and the latches do not, so a chain of an odd number of flops
returns its input inverted. Each chain ends on a flop that reset sets, so no scan output is unknown after reset.
The chain order is handed over in ``honfleur_drb_scan_chains.txt``: a line ``chain N scan_in[i] scan_out[j] flops
L``, then one line an element, ``flop`` for a scan flop, ``path`` for a register of a shift path, ``lockup`` for a
latch, each with its clock. In functional mode ``scan_en`` must be held low and ``scan_in`` held still. The file
was checked against the final netlist by a zero-delay simulation (record r18) that loads each register's position
in binary and reads every listed register in place, then unloads two capture cycles. The registers that take the
macros' read data (the ring banks' read words and the filter's tap words) capture what the macros give in that
cycle, which the simulation set at random: test generation must model the macros or mask those registers.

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

The sign-off's extraction of run r14, each mode and corner timed alone under the block's own constraints (ps):

=====  ======  =========  =========  =============  ========  ========  ============
mode   corner  setup WNS  setup TNS  setup failing  hold WNS  hold TNS  hold failing
=====  ======  =========  =========  =============  ========  ========  ============
func   SS      73.9       0.0        0              14.7      0.0       0
func   TT      234.2      0.0        0              6.5       0.0       0
func   FF      261.9      0.0        0              0.3       0.0       0
shift  SS      821.4      0.0        0              14.7      0.0       0
shift  TT      842.1      0.0        0              6.5       0.0       0
shift  FF      852.3      0.0        0              0.3       0.0       0
=====  ======  =========  =========  =============  ========  ========  ============

Hold buffers and delay cells in the final layout, by the repair that inserted them, against 11,061.5 um2 of
standard cells (the specification allows 8%):

==========================================  =====  ==========  =========
repair                                      cells  area (um2)  share (%)
==========================================  =====  ==========  =========
clock tree stage, repair after the tree     13     1.0         0.01
scan order stage, shift hold                493    40.2        0.36
scan order stage, functional hold           7      0.5         0.00
global routing stage, repair on the routes  28     1.7         0.02
detailed routing stage, functional hold     955    55.9        0.51
shift hold after routing                    10     0.6         0.01
last stage, setup repair                    0      0.0         0.00
delay cells under other names               510    29.7        0.27
total                                       2016   129.7       1.17
==========================================  =====  ==========  =========

The repairs after the tree and on the global routes are setup repairs, which also buffer short paths. Delay cells
under other names are HB delay cells that a setup or slew repair placed. No hold cell drives a register of the
filter's history array: its hops hold by their registers' own delay, and the worst of them sets the hold
figures at TT and FF above, +0.3 ps at FF, which leaves less than the 4 to 6 ps by which hold inside a block has
been seen to read worse in flat timing at a top. The chip team should time the block flat once.

Read-back
~~~~~~~~~

``make read-back`` reads the LEF and the GDS against the routed database (outline, pins with their layers and
sides, obstructions, supply pins, and in the GDS every placed cell), the netlist with each corner's SPEF (every
loaded net annotated), and each mode and corner's Liberty view as the model of the block under that mode and
corner's hand-off constraints, against the netlist with its parasitics under the same constraints. The Liberty
views agree within 4.9 ps in run r14 (``scan_in[6]`` setup, shift at TT), against a tolerance of 7 ps.

Known limits
~~~~~~~~~~~~

- Delays through the SRAMs rest on their typical-only views, derated by 10%, and are estimates.
- The output budgets of the hand-off constraints carry no credit for the clock path that the output's register
  shares with the reference register, so they are tighter than the block's own constraints, by up to 23 ps at
  SS.
- The clock pins of a timing view carry their whole net's capacitance (16.2 fF on ``core_clk`` in run r10, not
  measured again), so a driver at the top delays the clock up to 6.7 ps more than on the routed net, and input
  setup and output hold read up to 4.3 ps optimistic.
- The reset ports, and in functional mode the scan inputs, are bounded in the block's constraints by one period
  of wire with the clock latency ignored. A timing view cannot hold that bound: it times them as synchronous
  inputs, and the top must bound these wires itself.
- The GDS holds the SRAMs as empty cells, since the kit ships no layout for them.
- The views were read back by the block's own scripts, not by a chip-level flow.
