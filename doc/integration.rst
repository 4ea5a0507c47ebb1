Integration notes
=================

These notes are for the chip team that places 24 ``honfleur_drb`` slices between the search block and the link
formatters. The block is flat, holds 12 SRAM macros, and is closed for setup and hold in functional and scan shift
modes at SS, TT and FF.

Releases and views
------------------

Release 1.3 is the release to integrate. It is release 1.2's routed layout with one ECO: the requantizer rounds
half to even, as the interface specification gives it, where release 1.2 rounds every tie up. The ECO adds 54
cells of logic, one register (``u_fir.u_requantizer.low_byte_zero``) and two delay cells, and moves no cell of
release 1.2, so outline, pins, power grid, clock tree and placement are release 1.2's. ``make`` builds both:

=======  ==========================  =====================================  ============================
release  hand-off folder             rounding                               figures
=======  ==========================  =====================================  ============================
1.3      ``build/flow/eco/handoff``  half to even                           run r27
1.2      ``build/flow/main/handoff`` half up                                runs r23 and r27 (the same)
=======  ==========================  =====================================  ============================

Every view of release 1.3 (database, GDS, LEF, netlist, SPEF, SDC, Liberty, scan chain order and figures) is made
from its own layout; none is shared with release 1.2. The LEF and pins are the same, and the constraints and timing
views differ by the ECO's few picoseconds. The new register is a scan flop in chain 8, which grows from 1,615 to
1,616 flops. Every register of a chain inverts, so ``scan_out[8]`` returns chain 8's input uninverted in release
1.3 where release 1.2 returned it inverted, and test patterns made for release 1.2 must be made again for chain 8.

Figures below are from run r23, the clean build of release 1.2, unless they name run r27. Release 1.3's own timing
and hold-cell tables are in its hand-off folder (``honfleur_drb_figures.rst``, run r27_eco): worst setup +81.9 ps
at SS and worst hold +7.4 ps at FF under the hand-off constraints, and 1,837 hold and delay cells (1.05%). Its
clock figures equal release 1.2's.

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
layout of run r23.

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
bank and 3 mW per tap macro and the cells at the workload's activity, the drop was 1.58% on VDD (11.0 mV) and
1.58% on VSS (11.1 mV) in run r23, against 3% for the block alone. The block takes the whole 3%: where the chip's own grid drops too,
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
r23 (the port's driving cell left out):

=========  ===========================  ===========================  ===========================
clock      SS insertion / skew (ps)     TT insertion / skew (ps)     FF insertion / skew (ps)
=========  ===========================  ===========================  ===========================
core_clk   244.9 / 37.6                 188.0 / 31.1                 158.2 / 27.9
ing_clk    282.8 / 27.6                 220.6 / 22.0                 188.0 / 19.3
out_clk    85.3 / 13.5                  65.3 / 9.8                   54.6 / 7.7
=========  ===========================  ===========================  ===========================

Between ``core_clk`` and ``ing_clk`` at the crossing registers the skew is 62.5 ps at SS, 49.3 ps at TT and
43.6 ps at FF, ``ing_clk`` arriving later (release 1.1: 26.5, 19.3 and 17.4 ps). The chip balances ``core_clk`` and ``ing_clk`` to arrive at the ports together. ``out_clk`` needs
no balance against them.

Port budgets
~~~~~~~~~~~~

The specification's port budgets count from the mean arrival of the port's clock at the block's registers, so
that the chip's clock tree and the block's are budgeted apart. In the hand-off constraints each budget is
written as a number: the clock's arrival at the block's register nearest the tree's mean arrival is added to the
budget, and a comment names that register. A late input budget takes the late arrival, an early one the early
arrival; an output's late budget counts from the early arrival and its early budget from the late one. Run r23
gave these arrivals, with the port's driving cell:

=========  =================  =================  =================
clock      SS early / late    TT early / late    FF early / late
=========  =================  =================  =================
core_clk   227.8 / 268.9      174.7 / 204.7      147.4 / 169.6
ing_clk    249.9 / 286.8      194.1 / 222.1      164.2 / 188.1
out_clk    100.4 / 118.7      76.3 / 89.5        63.4 / 73.7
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

The sign-off's extraction of run r23, each mode and corner timed alone under the hand-off constraints (ps). The
setup figure at TT rests on a path through an SRAM and is an estimate:

=====  ======  =========  =========  =============  ========  ========  ============
mode   corner  setup WNS  setup TNS  setup failing  hold WNS  hold TNS  hold failing
=====  ======  =========  =========  =============  ========  ========  ============
func   SS      83.2       0.0        0              26.0      0.0       0
func   TT      230.3      0.0        0              16.0      0.0       0
func   FF      277.0      0.0        0              7.4       0.0       0
shift  SS      824.1      0.0        0              26.0      0.0       0
shift  TT      843.6      0.0        0              16.0      0.0       0
shift  FF      853.4      0.0        0              7.4       0.0       0
=====  ======  =========  =========  =============  ========  ========  ============

The sign-off, under the block's own constraints, reads the worst hold at +8.0 ps at FF, +16.0 ps at TT and
+26.0 ps at SS in both modes, and holds it to the block's goal of 6 ps.

Hold buffers and delay cells in the final layout, by the repair that inserted them, against 11,058.4 um2 of
standard cells (the specification allows 8%):

====================================================  =====  ==========  =========
repair                                                cells  area (um2)  share (%)
====================================================  =====  ==========  =========
clock tree stage, repair after the tree               0      0.0         0.00
scan order stage, shift hold                          374    30.9        0.28
scan order stage, functional hold                     0      0.0         0.00
global routing stage, repair on the routes            34     2.1         0.02
detailed routing stage, functional hold               890    52.0        0.47
shift hold after routing                              11     0.7         0.01
finishing stage, setup repair                         0      0.0         0.00
last stages, func hold on the sign-off's extraction   1      0.1         0.00
last stages, shift hold on the sign-off's extraction  0      0.0         0.00
delay cells under other names                         525    30.6        0.28
total                                                 1835   116.4       1.05
====================================================  =====  ==========  =========

The repairs on the global routes are setup repairs, which also buffer short paths. Delay cells under other
names are HB delay cells that a setup or slew repair placed. The last two stages repair hold on the sign-off's
own extraction at FF, one mode a session, to 8 ps.

No hold cell drives a register of the filter's history array. Its 15,120 hops within columns are wires from a
register's output to the next register's data input, and hold by the registers' own delay: the registers are
RVT flops (a few of them larger, where a hop needed more), and the leaves of a column are sized so that a leaf
nearer the head is clocked no later than the one that launches into it. On the sign-off's extraction of run r23
the worst hop holds by +7.96 ps at FF, and most by 10 to 13 ps. The block thus keeps the 4 to 6 ps by which
hold inside an ASAP7 block read worse in flat timing across a top than in the block's own timing ("closing:
tool traps between a stock flow and sign-off", section "asap7, at 20,000 cells and more", in the sign-off's
notes; measured at another top, not on this block). Flat timing at the top should show the hops positive; if
it shows one negative, the cause is the top's clock into the block, and it must be mended there: no hold cell
may go on a hop, since every hop is also a scan shift path, and the views cannot show the hops, which lie inside
the block.

Read-back
~~~~~~~~~

``make read-back`` reads the LEF and the GDS against the routed database (outline, pins with their layers and
sides, obstructions, supply pins, and in the GDS every placed cell), the netlist with each corner's SPEF (every
loaded net annotated), and each mode and corner's Liberty view as the model of the block under that mode and
corner's hand-off constraints, against the netlist with its parasitics under the same constraints. The Liberty
views agree within 4.4 ps in run r23 (``out_credit_ready`` setup, func and shift at TT), against a tolerance of
7 ps. Each port's own buffer stands at its pin, so that a port's net is short: a view lumps that net into the
pin, and with 123 um of net on ``scan_in[6]`` the view read 8 ps off the netlist (run r22).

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
