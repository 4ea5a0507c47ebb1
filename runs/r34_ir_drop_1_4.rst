Static drop of release 1.4, by place
====================================

Release 1.4's sign-off (run r31) gave a static drop of 2.03% on VDD and 1.78% on VSS, against 1.58% on both
rails for release 1.3 (run r27), within the limit of 3%. Run r34 reads run r31's sign-off reports (``ir/``,
``power/instances.tsv``), its routed database and its spare list, and finds where the drop comes from. Nothing
was rebuilt and no sign-off was run. The figures below come from one script, run from the repository's top
folder with ``R31`` the build folder of run r31:

::

    IR_LAYOUT=$R31/signoff/honfleur_drb/layout/final.odb IR_REPORT=$R31/signoff/honfleur_drb \
    IR_CONFIG=signoff/honfleur_drb.common.toml IR_SPARES=$R31/flow/main/spare_cells_placed.txt \
        openroad -no_init -exit scripts/ir_neighbours.tcl

``scripts/ir_neighbours.tcl`` takes each node of the sign-off's voltage file, the per-instance power of the
workload at TT and the feed points of ``[power]``, and fails on a file it cannot open, a voltage that is not a
number, or a configuration without feed points. It was seen to fail on a copy of the VDD voltage file with one
voltage replaced by text, and on a copy of the configuration without ``sources.VDD``. Its worst drops are the
sign-off's own (run r32's build of the same commit gave the same report lines):

::

    drop/VDD  2.0256 % (at most 3), 14.2 mV at clkbuf_leaf_11_core_clk (193.536, 74.79)
    drop/VSS  1.7781 % (at most 3), 12.4 mV at clkbuf_leaf_38_core_clk (298.242, 31.32)

Worst cells
-----------

The worst cells that draw current, one for each spot (run r31, drop in mV, power on the workload in uW):

====  ===========================  =======  ================  =====  =====  =====================================
rail  cell                         master   place (um)        drop   power  row end beside
====  ===========================  =======  ================  =====  =====  =====================================
VDD   ``clkbuf_leaf_11_core_clk``  BUFx12f  193.536, 74.790   14.18  30.7   bank 4, channel of bank 5, west end
VDD   ``clkbuf_leaf_6_core_clk``   BUFx10   193.428, 101.790  12.39  20.8   bank 4, channel of bank 5, west end
VDD   ``macro_clock_delay9030``    BUFx8    99.306, 135.270   10.91  21.8   bank 3, channel of bank 2, east end
VDD   ``clkbuf_leaf_86_core_clk``  BUFx8    193.374, 167.130  10.50  12.2   bank 4, channel of bank 5, west end
VSS   ``clkbuf_leaf_38_core_clk``  BUFx10   298.242, 31.320   12.45  22.6   tap macro 0, filter column, west end
VSS   ``clkbuf_leaf_25_core_clk``  BUFx12f  456.786, 91.800   11.40  30.9   tap macro 3, filter column, east end
VSS   ``clkbuf_leaf_45_core_clk``  BUFx12f  356.940, 31.320   10.64  34.2   none, middle of the filter column
====  ===========================  =======  ================  =====  =====  =====================================

The mean drop over all nodes is 6.09 mV on VDD and 6.41 mV on VSS. All seven spots are clock buffers, and six of
them stand at the end of a row, against the halo of a macro.

Grid and cells at the worst spot
--------------------------------

The grid is that of ``flow/pdn.tcl``: rails of 0.018 um on M1 and M2, M7 straps in VDD and VSS pairs every 5.4
um (VDD at 3.51 + 5.4k um, VSS 0.576 um east of it), and M8 and M9 straps of 2 um in pairs every 6 um over the
whole core. The rails reach M7 only by the via stacks where an M7 strap crosses them. Around the worst VDD cell
the script reads:

::

    VDD M7 vertical: x 187.110 ...; x 192.510 ...; x 197.910 ...; x 203.310 ...
    VDD M8 horizontal: y 68.660 ...; y 74.660 ...; y 80.660 ...
    VDD M9 vertical: x 182.660 ...; x 188.660 ...; x 194.660 ...; x 200.660 ...
    row 192.942..199.692 um, M7 straps on its rails near the spot at 197.910; the nearest 4.37 um away,
      8.61 mV there against 14.18 mV at the spot
    clkbuf_leaf_11_core_clk drives 6 sinks over x 148.3..298.3, y 51.7..117.3, centre (189.8, 88.4),
      over u_ring_buffer.g_bank\[4\].u_bank.u_ram.u_macro

The channel's rows run from 192.942 to 199.692 um, between bank 4 (up to 191.830) and bank 5 (from 200.794).
Of the VDD straps, 187.110 and 203.310 lie over the banks and 192.510 over bank 4's halo, short of the rows, so
the VDD rails of this channel meet M7 at 197.910 alone. The west 4.97 um of every row is fed from its east end
along the 0.018 um rails. The drop along the rail is 8.61 mV at the stack and rises steadily to 14.18 mV at the
buffer, so 5.6 mV of the worst figure is that run of rail. The VSS straps of the same channel land 0.14 um from
the west end, and the VSS voltage file gives 9.2 mV at the buffer.

The cells within 10 um of the spot draw 35.4 uW, 30.7 uW of it in the buffer itself (23.0 uW switching, 7.7 uW
internal, 0.041 uW leakage). The others are ``clkbuf_0_u_rewind__03475_`` (BUFx8, 3.3 uW) and two logic cells
(1.3 uW), and the rest of the rows is filler. No spare cell, hold cell, port buffer or skew pad lies within 10 um.
The buffer is named as a leaf but drives three clock gates and three buffers spread over 150 um, whose centre lies
over bank 4, so the tree builder's buffer was legalized to the nearest free site, the end of a row beside the
bank. ``clkbuf_leaf_6_core_clk`` is the same case (four clock gates, centre over bank 4, 3.7 mV along its rail),
and so is ``clkbuf_leaf_38_core_clk`` on VSS (six clock gates, centre over tap macro 0, first VSS stack 2.84 um
away, 10.08 mV there against 12.45 mV at the buffer). ``macro_clock_delay9030`` sits at the east end of the
channel of bank 2, 4.00 um from that row's only VDD stack (7.93 mV there, 10.91 mV at the cell).

Each column's row at y = 74.79 um, with the distance from each end to the first stack (run r31):

================  ==================  =============  =============
column            row (um)            VDD ends (um)  VSS ends (um)
================  ==================  =============  =============
ingest            2.160 to 11.880     1.35 / 2.97    1.93 / 2.39
channel, bank 0   34.398 to 41.148    1.51 / 5.24    2.09 / 4.66
channel, bank 1   63.666 to 70.416    4.64 / 2.11    5.22 / 1.53
channel, bank 2   92.988 to 99.738    2.32 / 4.43    2.90 / 3.85
centre            122.256 to 170.370  5.45 / 4.86    0.63 / 4.28
channel, bank 5   192.942 to 199.692  4.97 / 1.78    0.14 / 1.21
channel, bank 6   222.210 to 228.960  2.70 / 4.05    3.28 / 3.47
channel, bank 7   251.532 to 258.282  0.38 / 0.97    0.95 / 0.40
filter            297.756 to 457.380  2.75 / 0.27    3.33 / 5.09
output            476.280 to 493.290  2.43 / 3.78    3.01 / 3.20
================  ==================  =============  =============

Between two stacks a cell is at most 2.7 um from one and is fed from both sides. At a row end it is fed from one
side over up to 5.45 um, because the columns' edges follow the sites and not the 5.4 um strap pitch.

Feed points
-----------

``[power]`` in ``signoff/honfleur_drb.common.toml`` feeds VDD at 56 points on M9, rows of bumps at x of about
57, 157, 257, 357 and 457 um with y from 37.2 to 49.2 um (a quarter of the height), and VSS at 52 points at the
same x with y from 123.6 to 135.6 um. The worst VDD cell is 38.6 um from the nearest VDD point (164.66, 49.20),
and the worst VSS cell 98.5 um from the nearest VSS point (263.66, 123.60), near the south edge. The points were printed by ``scripts/bump_sources.tcl`` in run r05 for a die of
514.6 um. The die is now 495.45 um, so the row of bumps lies 9.6 um east of the die's centre. This is the same in
releases 1.3 and 1.4 and is not part of the rise.

Release 1.4's changes, by place
-------------------------------

==========================  ====================================  ============  ============  ==============
change                      nearest cell                          place (um)    from VDD's,   drop at it,
                                                                                VSS's worst   VDD / VSS
==========================  ====================================  ============  ============  ==============
port buffer                 ``core_clk_port9023``, BUFx16f        254.4, 170.5  113.5, 145.9  9.38 / 7.38 mV
skew stage                  ``ing_clk_delay_routed_011532``       2.9, 138.4    200.9, 314.1  6.64 / 7.28 mV
spare cells                 ``spare_channel_3_clock_gate``        195.3, 86.3   11.6, n/r     7.76 / 7.79 mV
spare cells                 ``spare_fir_0_invx1_0``               315.4, 30.1   n/r, 17.2     n/r
==========================  ====================================  ============  ============  ==============

The port buffer draws 18.2 uW and the skew stage's one pad 1.15 uW (the stage kept no leaf delay in run r31).
The 648 spare cells draw 7.6 uW in all, the most being 0.95 uW at the clock pin of a spare clock gate, and none of
them lies within 10 um of a worst spot but ``clkbuf_leaf_45_core_clk``, where the 22 spares of a filter cluster
draw 0.02 uW. The rounding changed the RTL alone (48,116 synthesized cells, as in release 1.3) and has no place
of its own. What release 1.4 changed at the worst spots is the base layout itself: placement and clock tree were
built anew, where release 1.3 kept release 1.2's layout under an ECO of 56 cells. Distances are the script's, and
the drops and powers of these cells are read from the sign-off's voltage files and power table.

``flow/pdn.tcl``, ``flow/floorplan.tcl`` and their settings are the same in release 1.2's build and in release
1.4's. Release 1.2's core was one site (0.054 um) narrower, and by the floorplan's rounding that narrows the
filter column alone, so every column from the west edge to the filter's west edge, and every strap, stood where
it stands now.

Cause
-----

The rise is where the rebuilt clock tree put its largest buffers, not a change of the grid or a cell that release
1.4 added. Buffers of ``core_clk``'s tree whose loads centre over a macro are legalized to the row ends against
that macro's halo, and at some of those ends the rails are fed from one side over 4 to 5.5 um of 0.018 um rail.
The two worst VDD cells both stand at the west end of the channel of bank 5, where the rails' first stack is 4.97
um in. The worst VSS cell stands at the west end of the filter column, 2.84 um from its first stack, near the south
edge, the part of the core farthest from the VSS bumps. The next VDD spot of that kind, ``macro_clock_delay9030`` with 10.91 mV
(1.56%), is at the level of release 1.3's 1.58% (about 11.1 mV). The same outline and grid gave 2.37% / 1.76% in
release 1.1 (run r14) and 1.58% / 1.58% in release 1.2: the figure moves by up to 0.8 points with where the tree
builder leaves a few buffers.

A later base layout should mend it in the grid, so that it no longer depends on the tree: a VDD and VSS M7 pair
on the rows within about 1 um of every row end beside a macro halo (a strap set per column from its edges, or the
columns' edges set on the strap pitch), which takes the one-sided runs below the 2.7 um of mid-row. Keeping the
tree's buffers off the row ends at the tree stage would also do, but only for the clocks. A metal-only ECO keeps
the base layers and the grid, so it can move no buffer and add no strap, and cannot mend this. With 0.97 points in
hand on VDD, no change is needed for release 1.4.

Not determined
--------------

No release 1.3 layout is on disk, so its worst cell and place are unknown, and the rise cannot be taken apart
place by place. Record r29 names one ``core_clk`` leaf buffer of release 1.3 (``clkbuf_leaf_95_core_clk``, BUFx8,
at 194.9, 165.0 um) in the same channel of bank 5, whose drop was not recorded. That release 1.3 had the same
columns and straps rests on the scripts and the floorplan's arithmetic, not on a layout. No trial moved a buffer
or added a strap to measure the change, the drop was read only as the sign-off gives it (static, with the
workload's power at TT), and the 8.61 mV at the channel's stack was not split between its vias and the M7 to M9
straps.
