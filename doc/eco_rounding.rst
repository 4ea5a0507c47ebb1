Release 1.3: rounding half to even
==================================

Release 1.3 changes the requantizer from rounding half up to rounding half to even, so that exact ties no longer
bias the output. Run r25 gives the reason in figures: at a scale of 0x8000 every odd sum is a tie, and rounding
half up leaves a mean error of +0.25 output step, where rounding half to even leaves none. The rule is given in
the interface specification (section "Capture", the requantizer's formula). Everything else of release 1.2 stays:
function, ports, constraints and targets.

From release 1.4 on, ``rtl/`` and ``tb/`` hold the change itself and the flow lays the block out again, so
``eco/`` and the ECO's sign-off configuration are no longer on the main line. This document stays as the record
of release 1.3, whose files are those of its own commit, ad7111c.

The change is made as an ECO on release 1.2's routed layout. The RTL, flow scripts and constraints of release
1.2 are unchanged, so make rebuilds that layout, and ``eco/`` holds the change: the RTL patch
(``eco/rtl.patch``), the testbench patch (``eco/tb.patch``), the ECO script (``eco/eco.tcl``) and its make
rules (``eco/eco.mk``). Make applies both patches to a copy of ``rtl/`` and ``tb/`` in ``build/eco/src``, which
the ECO's design file (``eco/design.json``) names. The ECO has its own sign-off configuration,
``signoff/honfleur_drb_eco.toml``.

Function
--------

The requantizer has two pipeline registers behind its clock gate. The first holds the partial products of the
operand (25 bits, signed) with the low and high bytes of the scale, ``product_low`` and ``product_high``. The
second holds the quotient, bits 39:16 of

    rounded = product_high x 256 + product_low + 32768

and saturation to 8 bits follows it. A tie is a sum whose bits 15:0 are exactly 0x8000, which is the case
exactly when bits 15:0 of ``rounded`` are all zero. Rounding half to even then takes the even neighbour, which
is ``rounded[39:16]`` with bit 0 cleared, since rounding half up gave the upper neighbour. Saturation is
unchanged, so a tie at +127.5 still gives 127 and one at -128.5 still gives -128.

Bits 7:0 of the sum are ``product_low[7:0]``, because the high product enters shifted by 8 bits. Rounding half
up never reads them, since adding zeros below bit 8 gives no carry, so synthesis of release 1.2 kept no register
for them: its netlist holds ``product_low[31:8]`` alone. The test for a tie therefore needs one bit of state
that release 1.2 lacks, and the patch adds one register:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - signal
     - value
     - note
   * - ``low_byte_zero``
     - register: (operand[7:0] x scale[7:0]) mod 256 = 0
     - the same as ``product_low[7:0]`` = 0, in the cycle that loads ``product_low``
   * - ``tie``
     - ``low_byte_zero`` and ``rounded[15:8]`` = 0
     - bits 15:8 of ``rounded`` do not depend on ``product_low[7:0]``
   * - ``quotient`` input
     - ``{rounded[39:17], rounded[16] & ~tie}``
     - only bit 0 changes

The low byte of a product is zero exactly when the trailing zeros of the operand's and the scale's low bytes add
up to 8 or more, which needs no multiplier. A new scale reaches ``low_byte_zero`` in the same cycle as it reaches
the partial products, so the flag always belongs to the product beside it.

Cells and nets
--------------

The ECO script finds every object by name or by connection in release 1.2's routed database, and stops if one is
missing or is wired unlike the others. It taps these nets and registers:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - tapped in release 1.2
     - found as
   * - operand bits 7:0
     - the output of the one cell in the requantizer that reads both ``u_mac.sum_i[k]`` and ``u_mac.sum_q[k]``,
       an OAI22 that selects the operand ahead of the multiplier
   * - scale bits 7:0, inverted
     - the outputs of ``u_scale_table.scale[k]``
   * - ``product_low[15:8]``, ``product_high[7:0]``, inverted
     - the registers' outputs
   * - ``rounded[16]``
     - the net on the data input of ``quotient[0]``
   * - clock, scan enable, scan input
     - the clock leaf of ``quotient[0]``, the scan enable of ``product_low[15]``, and the scan input of the
       register after ``product_low[15]`` in its chain

New logic, all LVT cells of one or two inputs' drive:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - part
     - cells
     - cells used
   * - operand bits inverted
     - 8
     - INVx1
   * - zero prefixes of operand and scale
     - 14
     - AND2x2 chains
   * - trailing zeros add up to 8
     - 5
     - three AOI22, one AOI211, one NAND4
   * - ``low_byte_zero`` register
     - 1
     - SDFHx1, a scan flop like the rest
   * - ``rounded[15:8]`` = 0
     - 22
     - bit k of the sum of ``product_low[15:8]`` and ``product_high[7:0]`` equals the carry that bits below it
       must give (XOR2, NAND2, XNOR2), with no carry chain
   * - tie, and the quotient's bit 0
     - 4
     - two NAND4, one OR3, one AND2 on ``rounded[16]``
   * - total
     - 54
     -

Only the data input of ``quotient[0]`` changes among release 1.2's registers. The new register adds one flop to
the scan chain that holds ``product_low[15]`` (chain 8, from 1,615 to 1,616 flops, the length of the longest),
right after it, so the chain order file differs from release 1.2's in that line and the chain's length. No
lockup latch is needed, since both neighbours are core-domain registers. Every register of a chain inverts, so
``scan_out[8]`` now returns chain 8's input uninverted where release 1.2's returned it inverted, and test patterns
made for release 1.2 must be made again for chain 8.

Estimate and targets
--------------------

The estimate was made from the table above before the first ECO run, and the ECO's goals in its sign-off
configuration follow from it:

.. list-table::
   :header-rows: 1
   :widths: 22 38 12 28

   * - figure
     - estimate
     - goal
     - reason
   * - cells added
     - 54 cells of logic and up to 10 delay or repair cells
     - 64 at most
     - 54 + 10
   * - cells removed, moved or resized
     - none
     - 0
     - only new cells are placed
   * - nets rerouted
     - 56 new nets and 36 tapped or changed ones, and as many again for wires that the router moves to make way
     - 184 at most
     - 92 x 2

The estimate also counted the fill cells that the new cells take, one or two under each, and up to two new
fill cells in each gap left. The frozen check does not count fill cells (trial t2), so those figures set no goal.
The trials' figures are in run r26.

Placement and routing
---------------------

Each new cell starts at the centre of the release 1.2 cells that it reads or drives. Fill cells in a window
8 um around them are taken out, every other cell is locked, and the legalizer places the new cells alone. Fill
cells that no new cell overlaps go back with their names and places, and the gaps take new fill. Only the nets
that the ECO touched lose their wires: global routing takes them in an incremental session, and the detailed
router routes them and leaves every other wire in place, unless it has to move one to make way.

Timing
------

The new cone is short beside the multiplier and the adder that it runs parallel to. Before routing in detail,
hold of the cone's four ends (the new register's data and scan inputs, ``quotient[0]``'s data input, and the scan
input of the register after the new one) is estimated at the fast corner on the global routes. An end below
16 ps gets an HB1 delay cell in front of it, and the check is repeated. The margin covers the difference between
the flow's parasitics and the sign-off's extraction, which read scan hops up to 8 ps better in the flow than in
the sign-off (run r21). No other end of the design is repaired.

The taps load the operand select, the scale registers and the product registers. On trial t2 the path from
``scale[10]`` to ``product_high[31]`` through the multiplier fell from 85.3 to 82.2 ps at SS and became the
design's worst (83.4 ps in release 1.2), while the new cone kept over 370 ps (run r26).

Sign-off
--------

The ECO's configuration includes the same limits file and the hold goal of 6 ps. Its ``[frozen]`` table takes
release 1.2's routed DEF as the start and keeps ports, pins, pin order, outline, clock tree and placement, with
one exception: the new register is a new sink of its clock leaf. Fill cells that give way are not counted by the
check.
``equiv`` proves the ECO's netlist against the patched RTL as synthesized, and ``rtl`` against the patched RTL.
The bench is the testbench patched as ``eco/tb.patch`` says: the reference model rounds half to even, and a
directed run of ties checks both signs, even and odd neighbours, both saturation edges, the scale 0x8000 and a
scale loaded during a capture.
