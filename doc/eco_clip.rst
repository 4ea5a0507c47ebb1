Release 1.5: symmetric clip
===========================

.. note::

   This plan describes release 1.5 as it was built, commit dc085d8. The clip has since moved into the RTL and the
   testbench; ``eco/`` and ``signoff/honfleur_drb_eco.toml`` left the tree with that change and are found in
   that commit, from which release 1.5 is rebuilt.

Release 1.5 changes the requantizer's clip from [-128, 127] to [-127, 127], so that the level -128 (0x80) never
leaves the block and the link formatter can use it to mark a blanked sample. Run r33 gives the reason in figures:
on a symmetric input that clips, the old clip moves the mean output towards the negative rail by the share of
samples at -128 (0.16 step at an rms of 128 steps), where the symmetric clip leaves none. Rounding half to even is
unchanged and comes first. The rule is given in the interface specification (section "Capture", the
requantizer's formula). Function, ports, constraints, floorplan, outline and limits are otherwise release 1.4's.

The change is a metal-only ECO on release 1.4's routed layout, made with the spare cells that release 1.4 carries
for such a change (Plan, section "Spare cells"). The RTL, flow scripts and constraints of release 1.4 are
unchanged, so make rebuilds that layout, and ``eco/`` holds the change: the RTL patch (``eco/rtl.patch``), the
testbench patch (``eco/tb.patch``), the ECO script (``eco/eco.tcl``) and its make rules (``eco/eco.mk``). Make
applies both patches to a copy of ``rtl/`` and ``tb/`` in ``build/eco/src``, which the ECO's design file
(``eco/design.json``) names. The ECO has its own sign-off configuration, ``signoff/honfleur_drb_eco.toml``.

Function
--------

The RTL patch moves the low rail of the saturation. The quotient (24 bits, signed) is below -127 when its sign is
set and it is not in -128 to -1 with a nonzero low part:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - signal
     - release 1.4
     - release 1.5
   * - ``below``
     - ``quotient[23] & ~&quotient[22:7]`` (below -128)
     - ``quotient[23] & ~(&quotient[22:7] & |quotient[6:0])`` (below -127)
   * - ``level`` where ``below``
     - 0x80
     - 0x81

A quotient of -128, saturated or in range, leaves as 0x81. No other level changes, so the change is the same as
setting bit 0 of the level wherever bits 7:1 read 1000000. The level is combinational behind the ``quotient``
register and enters the top byte of the filter's result shift register, ``res_data[31:24]``, so in the netlist
bit k of the level is the net on the data input of ``u_fir.res_data[24 + k]``, and only the data input of
``res_data[24]`` must change. No register is added, removed or used.

Cells and nets
--------------

The ECO script taps the eight data-input nets of ``res_data[31:24]`` and stops if one of them has more than its
driver and its register. It then takes the full spare cluster of the filter column that lies nearest
``res_data[24]`` and holds every kind needed, found by query on the ``spare_fir_`` prefix, and stops if a spare is
in use or off its tie. On release 1.4's layout this is cluster ``spare_fir_10``, about 10 um east of the result
register, and it uses six of its gates:

.. list-table::
   :header-rows: 1
   :widths: 30 16 38 16

   * - spare
     - cell
     - function
     - distance
   * - ``spare_fir_10_aoi211xp5_0``
     - AOI211xp5
     - NOR of level bits 3:1 (A1 and A2 both on bit 1)
     - 16.7 um
   * - ``spare_fir_10_nor2xp33_0``
     - NOR2xp33
     - NOR of level bits 5:4
     - 17.2 um
   * - ``spare_fir_10_invx1_0``
     - INVx1
     - level bit 6 inverted
     - 15.9 um
   * - ``spare_fir_10_nand4xp25_0``
     - NAND4xp25
     - low when bit 7 is set and bits 6:1 are clear
     - 16.1 um
   * - ``spare_fir_10_invx1_1``
     - INVx1
     - level bit 0 inverted
     - 16.1 um
   * - ``spare_fir_10_nand2xp5_0``
     - NAND2xp5
     - new bit 0, onto the data input of ``res_data[24]``
     - 16.8 um

The distance is Manhattan, from the spare's centre to that of ``res_data[24]``. The AOI211 takes two inputs off
the cluster's low tie net ``spare_fir_10_low1`` onto the same level bit, and its other two inputs onto bits 2 and
3. The NAND4 and the NAND2 leave the high ties, whose other inputs stay on them. The script writes the six names
to ``spares_used.txt`` beside the layout, which make gives the own checks and the hand-off as
``OWN_SPARES_USED``.

Estimate and targets
--------------------

The estimate was made from the cone above before the first ECO run, and the goals of the ECO's sign-off
configuration follow from it:

.. list-table::
   :header-rows: 1
   :widths: 22 38 12 28

   * - figure
     - estimate
     - goal
     - reason
   * - cells added, removed, moved or resized
     - none, fill and ties included
     - 0
     - metal only
   * - nets rerouted
     - 8 level nets with a new load, 6 new nets between the spares and ``res_data[24]``, and 4 tie nets that lose
       inputs: 18 nets, and half as many again for neighbours that the router may move
     - 27 at most
     - 18 x 1.5

Release 1.3's ECO, in a denser part of the filter, moved about as many neighbours as it touched nets. Here the
cluster lies in a row of spares and fill, so half as many was allowed.

Routing and masks
-----------------

The touched nets lose their wires and are routed again in an incremental session of global routing, kept to M2
to M5 by a per-net layer range, so that no via from V5 up and no wire above M5 can change. The detailed router
loads every other wire as it stands and, where a rule leaves it room, routes around them. Antenna violations are
cured with metal bridges alone, which add no cells.

On run r35 the router moved no neighbour: the 18 touched nets are the only nets whose wiring differs from release
1.4's, the sign-off's frozen check counts 18 nets rerouted, and the layer compare of the two GDS files finds
shapes changed on M2, V1, V2, M3, V3, M4, V4 and M5 alone. M1 and V0 keep their masks (M1 holds
six shapes more, whose XOR with release 1.4's M1 is empty), since every spare pin is reached from M2. The change therefore costs the masks of V1 to M5, eight in all, and the base layers and the masks
from V5 up stay as release 1.4's.

Timing
------

In release 1.4 the level bits reach the result register with 529 to 711 ps of setup slack at SS, since the
saturation is two gates deep behind the ``quotient`` register and the result register reads them directly. The
new path to ``res_data[24]`` passes three spare gates and about 30 um of wire more, and the tapped bits' drivers,
OAI21xp33 and INVxp33 cells, now drive 12 to 20 um of wire each. On each layout's sign-off extraction (``make
eco-cone-timing``, record r35) setup at SS falls to 392.0 ps on ``res_data[24]`` and to 479.6 to 668.7 ps on the
other seven, and hold at FF rises from 8.6 to 24.4 ps to 25.0 to 42.2 ps, since the new loads slow the level
bits. The block's worst setup and hold, on other paths, stay release 1.4's.

Scan
----

No register is added, removed or used, and no scan input, scan enable or clock pin changes net. The ECO copies
release 1.4's scan chain order file, each chain keeps its length (1,615 or 1,616 flops) and its polarity, and
release 1.4's test patterns apply. Since the file is a copy, the evidence is in the layout: ``make
eco-scan-chains`` compares, in the two routed DEFs, the net and pins on every scan input, scan enable, clock and
output pin of every scan flop and lockup latch, and the own checks on the ECO's layout shift every chain and read
every register of the order file in place.

Sign-off
--------

The ECO's configuration includes the same limits file and the hold goal of 6 ps. Its ``[frozen]`` table takes
release 1.4's routed DEF as the start, keeps ports, placement, base layers, clock tree, pins, pin order and outline,
and names every layer from V5 up as the technology LEF spells them, with no exception. ``equiv`` proves the ECO's
netlist against the patched RTL as synthesized, and ``rtl`` against the patched RTL. The bench is the testbench
patched as ``eco/tb.patch`` says: the reference model clips to [-127, 127], and a directed run of clip cases
(``+test=clips``) drives quotients of -127, -128, -129 and far below, +127, +128 and far above, and the ties at
-127.5, -128.5 and +127.5, at the scale 0x8000 and with a scale loaded during traffic. Bugs planted in the new
clip are release faults of the ECO's configuration, and the bench must fail each.
