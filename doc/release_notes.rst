Release notes
=============

Each release is rebuilt from its own commit, in a fresh clone with an empty build folder. Releases 1.3 and 1.5
were ECOs on the routed layout of the release before them, so ``make signoff`` of their commits builds that
release first and then the ECO.

=======  =======  =====================================  ===========================================  ==========
release  commit   output of the requantizer              rebuilt by                                   records
=======  =======  =====================================  ===========================================  ==========
1.8      ee6f4c5  half to even, clip [-127, 127]         ``make signoff`` (both grades)               r45, r46
1.7      d487d8a  half to even, clip [-127, 127]         ``make signoff`` (both grades)               r42 to r44
1.6      720d744  half to even, clip [-127, 127]         ``make signoff`` (both grades)               r38 to r41
1.5      dc085d8  half to even, clip [-127, 127] by ECO  ``make signoff`` (builds 1.4, then the ECO)  r33 to r37
1.4      3350766  half to even, clip [-128, 127]         ``make signoff``                             r29 to r32
1.3      ad7111c  half to even by ECO on 1.2             ``make signoff`` (builds 1.2, then its ECO)  r25 to r28
1.2      c12ca8f  half up                                ``make signoff``                             r20 to r24
1.1      a86c3cb  half up                                ``make signoff``                             r12 to r19
1.0      5247d65  half up                                ``make signoff``                             r01 to r11
=======  =======  =====================================  ===========================================  ==========

Since release 1.4 the locked testbench rounds half to even, so a release run of release 1.2 or 1.3 now fails the
lock check alone (run r28). The locked testbench now clips to [-127, 127] as well, so release 1.4 and 1.5 rebuilt
from their own commits fail the lock check alone in the same way. The table of runs in ``runs/`` lists every run
with its record.

Each release's table sets its figures beside those of the release before, and each column names the run that
gave it. Timing and clock figures are from the sign-off's extraction at each corner. Paths through the SRAMs rest
on their typical-only views and are estimates, and so does the power.

After release 1.8
-----------------

Commit 227e305 adds a testbench of delay constants over the whole 16-bit range, ``tb/honfleur_drb_delay_tb.sv``.
It changes no RTL, constraint, flow or configuration of the layout, so the layout is release 1.8's.

The main testbench meets delay constants of 12,800 and above only in its workload run, at a DM of 128, a power of
two. A planted fault that drops the fourth row of level 4 of the start offsets' carry-save tree
(``tests/cases/rewind_tree_row_dropped.patch``) changes D_c for about 42% of all pairs with DM below 1,024, but
for none with K_c below 12,800 or a DM that is a power of two, so it passed every run of the main testbench. The
main testbench is locked and can't take a new run, so the new testbench drives the same ports on its own, with the
locked model and capture classes checking every output word. Channel c takes K_c with c mod 16 in bits 15:12 and
0x555 x (c / 16) in bits 11:0, so that K_max is 65535, and captures of two output steps at DM 3, 31, 127, 255 and
447 each sit on the upper edge of the accept window, with a trigger one sample past it refused first. DM 447 is
the largest whose D_max (446) fits the ring at that K_max.

The testbench runs in CI (``make own-delay-range``, on the RTL in four states), in the sign-off's coverage and
mutants as an extra testbench (not at a release), and as the command of the release fault
``rewind_tree_row_dropped``, since the sign-off's bench check runs the main testbench alone. On the RTL it passes
at both grades. With the fault it fails at every DM, on 8, 39, 40, 40 and 40 of the 64 channels, the channels that
a model of the tree gives, in the four-state simulator and in the sign-off's simulator (record r47).

Run r47, a fresh clone laid out at dc3f197 (release 1.8's RTL, flow and configurations) and moved to 227e305,
which changes no input of the layout's stages, gave the figures of run r45 again. Its release runs passed under
both configurations, 30 checks each, with all 26 release faults caught (``rewind_tree_row_dropped`` among them)
and the record check at 16 of 16, in 45 and 42 minutes on this machine. ``runs/signoff.csv`` is unchanged.

The new testbench takes one tap set, the reset scale, two output steps and the upper edge of the accept window,
with no ingest traffic during its captures, and no DM above 447 meets a high constant. The README lists these
with the open items.

Release 1.8
-----------

Release 1.8 is commit ee6f4c5. It mends a fault of release 1.7's core reset mend and lays the block out again
from the changed RTL, with release 1.7's flow, constraints and configurations:

- The ingest side cleared the pending inversion mask one ingest cycle after every ``ing_clk`` edge that saw the
  core reset stretched by one core cycle, so that the first edge after a reset, which sees the stretch alone,
  lost an inversion payload word taken there, and a ring word taken there after a reset of the minimum length
  still took the mask pending before it. The ingest side now samples the core reset both as it is, under which
  a word taken is lost, and stretched, which empties the pending mask before the word taken at that edge
  applies.

The bench's runs ``reset_mask_payload`` and ``reset_mask_first_word`` fail on release 1.7's RTL and pass on this
one at both grades, ``reset_mask`` and ``reset_handshake`` still pass, and the release fault
``core_reset_not_stretched``, brought up to the changed file, still fails ``reset_mask`` (record r45). Function,
ports, outline rule and flow are otherwise release 1.7's.

Run r45, a fresh clone laid out at 7b50e82 (21 minutes of flow) and moved to ee6f4c5, which changes only the
testbench, so no stage was redone, then built with ``make signoff SIGNOFF_FLAGS=--record FIGURES_RUN=r45`` in
156 minutes, gave SIGNOFF PASS under both configurations (28 checks each), the hand-off netlist proved equal to
the RTL, the hand-off set of four modes at three corners written and read back, and every own check passed at
both grades. ``runs/signoff.csv`` holds both configurations' figures. The release runs (``--release``) of both
configurations on this layout passed, 30 checks each, with all 25 release faults caught (record r46).

Release 1.7 and release 1.8 at each grade, the sign-off's figures on its extraction, clock and scan figures from
the own checks:

==============================================  ==========================  ==========================  ==========================
figure                                          1.7, both grades (run r43)  1.8, 1.125 GHz (run r45)    1.8, 1.25 GHz (run r45)
==============================================  ==========================  ==========================  ==========================
setup, func, SS / TT / FF (1.125 GHz)           +162.9 / +223.2 / +250.4    +137.6 / +223.7 / +254.5    n/a
setup, func, SS / TT / FF (1.25 GHz)            +76.7 / +137.0 / +164.2     n/a                         +51.4 / +137.5 / +168.3
setup, shift, SS (1.125 / 1.25 GHz)             +821.7 / +732.8             +827.1                      +738.2
hold, both modes, SS / TT / FF                  +16.1 / +11.9 / +7.95 ps    +20.9 / +13.6 / +7.94 ps    +20.9 / +13.6 / +7.94 ps
output setup of ``trig_accept``, SS             +200.5 / +114.3 ps          +177.9 ps                   +91.7 ps
hold buffers and delay cells                    1,212 (0.75%)               1,721 (1.08%)               1,721 (1.08%)
SLVT share of instances                         17.64%                      15.60%                      15.60%
standard-cell area, routed                      11,175 um2                  11,288 um2                  11,288 um2
power on the workload (TT), 1.125 / 1.25 GHz    101.27 / 112.33 mW          101.25 mW                   112.30 mW
static IR drop, VDD / VSS, 1.125 GHz            1.42 / 1.54%                1.52 / 1.49%                n/a
static IR drop, VDD / VSS, 1.25 GHz             1.58 / 1.71%                n/a                         1.69 / 1.66%
skew at the crossing registers, SS / TT / FF    18.3 / 15.9 / 14.6 ps       20.4 / 20.3 / 22.2 ps       the same layout
core_clk skew and insertion, SS                 41.9, 268.2 ps              37.1, 304.0 ps              the same layout
die area                                        85,660 um2                  85,744 um2                  85,744 um2
``make signoff``, fresh clone                   158 minutes                 21 + 156 minutes            the same run
==============================================  ==========================  ==========================  ==========================

The tightest path at 1.25 GHz now runs from ``u_ing_to_core``'s item index to the clock gate of ``u_rewind``'s
staging registers, +51.4 ps, and no longer ends at a tap macro. The stages after routing took 23.5 ps from the
worst setup on the flow's view (+74.9 to +51.4 ps), against 3.7 ps in release 1.7; synthesis gave 834 more cells,
the clock tree's insertion rose by 36 ps at SS and the hold cells by 509. None of these was traced to its cause.
Each configuration's sign-off took about 75 minutes, with the mutants (4,436 s and 4,220 s) ending last.

Release 1.7
-----------

Release 1.7 is commit d487d8a. It mends two faults of release 1.6 at a core reset and lays the block out again
from the changed RTL, with release 1.6's flow, constraints and configurations:

- ``trig_ready`` and ``trig_accept`` could be high in the first cycle of a core reset, so that a trigger was
  accepted there and its capture lost with no header. Both ports are now their registers gated with
  ``core_rst``.
- A core reset of the four-cycle minimum can hold ``core_rst`` for three core cycles, which the ingest domain,
  sampling it every fourth core edge, could miss and keep a pending inversion mask. The ingest side now reads
  ``core_rst`` stretched by one core cycle.

The bench's runs ``reset_handshake`` and ``reset_mask`` fail on release 1.6's RTL and pass on this one at both
grades, and the release faults ``trigger_handshake_ungated`` and ``core_reset_not_stretched``, each undoing one
half of the mend, fail them (record r42). The testbench takes both runs and checks ``trig_ready`` and
``trig_accept`` from a core reset's first cycle. Function, ports, outline rule and flow are otherwise release
1.6's.

Run r43, a fresh clone of d487d8a built with ``make signoff SIGNOFF_FLAGS=--record FIGURES_RUN=r43`` in
158 minutes, gave SIGNOFF PASS under both configurations (28 checks each), the hand-off netlist proved equal to
the RTL, the hand-off set of four modes at three corners written and read back, and every own check passed at
both grades. ``runs/signoff.csv`` holds both configurations' figures. No release run (``--release``) was made on
this layout, so the 25 release faults were not run together. The two new ones were run on the bench alone.

Release 1.6 and release 1.7 at each grade, the sign-off's figures on its extraction, clock and scan figures from
the own checks:

==============================================  ==========================  ==========================  ==========================
figure                                          1.6, both grades (run r40)  1.7, 1.125 GHz (run r43)    1.7, 1.25 GHz (run r43)
==============================================  ==========================  ==========================  ==========================
setup, func, SS / TT / FF (1.125 GHz)           +101.2 / +236.0 / +265.2    +162.9 / +223.2 / +250.4    n/a
setup, func, SS / TT / FF (1.25 GHz)            +15.0 / +150.9 / +179.0     n/a                         +76.7 / +137.0 / +164.2
setup, shift, SS (1.125 / 1.25 GHz)             +802.5 / +713.6             +821.7                      +732.8
hold, both modes, SS / TT / FF                  +19.2 / +13.4 / +7.96 ps    +16.1 / +11.9 / +7.95 ps    +16.1 / +11.9 / +7.95 ps
output setup of ``trig_accept``, SS             not read                    +200.5 ps                   +114.3 ps
hold buffers and delay cells                    1,512 (0.93%)               1,212 (0.75%)               1,212 (0.75%)
SLVT share of instances                         12.21%                      17.64%                      17.64%
standard-cell area, routed                      11,185 um2                  11,175 um2                  11,175 um2
power on the workload (TT), 1.125 / 1.25 GHz    101.22 / 112.27 mW          101.27 mW                   112.33 mW
static IR drop, VDD / VSS, 1.125 GHz            1.49 / 1.52%                1.42 / 1.54%                n/a
static IR drop, VDD / VSS, 1.25 GHz             1.65 / 1.68%                n/a                         1.58 / 1.71%
skew at the crossing registers, SS / TT / FF    18.6 / 16.1 / 22.0 ps       18.3 / 15.9 / 14.6 ps       the same layout
core_clk skew and insertion, SS                 34.8, 286.4 ps              41.9, 268.2 ps              the same layout
die area                                        85,707 um2                  85,660 um2                  85,660 um2
``make signoff``, fresh clone                   92.7 minutes                158 minutes                 the same run
==============================================  ==========================  ==========================  ==========================

The tightest path at 1.25 GHz is still the one from ``u_ing_to_core``'s item index to tap macro 3's controls,
now +76.7 ps, and the output ``trig_accept``, through its new gate, has +114.3 ps. The last hold stages took 3.7 ps
from that path on the flow's view (+80.3 to +76.6 ps), where in release 1.6 they took about 60 ps. The cause of
that difference was not traced. Each configuration's sign-off took about 65 minutes, with the mutants ending
last, against 93 minutes for the whole of run r40. The mutants' runs were not timed against release 1.6's.

Release 1.6
-----------

Release 1.6 is commit 720d744. It lays the block out again with release 1.5's symmetric clip in the RTL, and adds
a faster bin: the one routed layout is closed under the 1.25 GHz grade's constraints (``core_clk`` at 800 ps,
``ing_clk`` at 3.2 ns, ``constraints/func_1250.sdc`` and ``shift_1250.sdc``) and signed off under both
``signoff/honfleur_drb.toml`` (1.125 GHz, the specification's limits) and ``signoff/honfleur_drb_1250.toml``
(the same limits at 800 ps and 3.2 ns, the macros' power for the drop scaled to 5.0 and 3.334 mW). The plan
gives both grades (section "Speed grades"), and review rows S1 to S11 its review. Function, ports, outline and
the starting utilization are release 1.5's.

The locked testbench is release 1.5's, with its run of clip cases, and the clip's five planted bugs are release
faults of both configurations. The ECO's configuration, patches and scripts left the tree, so release 1.5 is
rebuilt from its own commit.

Run r40, a fresh clone of 720d744 built with ``make signoff SIGNOFF_FLAGS=--record`` in 93 minutes, gave SIGNOFF
PASS under both configurations (28 checks each), the hand-off netlist proved equal to the RTL, the hand-off set
of four modes (``func``, ``shift``, ``func_1250``, ``shift_1250``) at three corners written and read back, and
every own check passed at both grades. ``runs/signoff.csv`` holds both configurations' figures. Run r39, the same
build one commit earlier, failed only the routing check, on two end-of-line markers that the router had left
beside a register's pin; the last hold stages now move such a register and route its nets again.

The failing classes at 800 ps and what fixed each (record r38):

==================================================  ==========================  ====================================
class                                               worst before                fixed by
==================================================  ==========================  ====================================
``ing_clk`` registers into ``core_clk`` registers,  -395.7 ps after the scan    the setup repair at global route
gates and tap macros through shift's hold cells     reorder stage (t1)          (unchanged)
shift's last hold repair sizing cells on            -15.3 ps at a tap macro's   the last two stages time both modes
functional paths with no view of their setup        enable, slew 0.373 ns (t1)  at SS and FF in one session
hold cells                                          1.43% of cell area (t2)     placement takes no delay cells;
                                                                                hold after routing to 7 ps
crossing skew                                       32.1 ps, flow (t1)          a crossing leaf may end 2 ps past
                                                                                the reference
drop at row ends beside the macros                  2.03% on VDD (release 1.5)  a strap pair at each such row end
router markers at a register's pin                  2, routing failed (r39)     the register moves, nets rerouted
==================================================  ==========================  ====================================

No logic class failed: at placement the filter's multiply had +43.0 ps, the trigger's +48.7 ps and the guard
+50.7 ps at 800 ps, so the accumulator recurrence and the guard close in one core cycle as the RTL stands, and no
RTL change was made for the grade.

Release 1.5 and release 1.6 at each grade, the sign-off's figures on its extraction, clock and scan figures from
the own checks:

==============================================  ==========================  ==========================  ==========================
figure                                          release 1.5 (run r36)       1.6, 1.125 GHz (run r40)    1.6, 1.25 GHz (run r40)
==============================================  ==========================  ==========================  ==========================
setup, func, SS / TT / FF                       +73.8 / +219.9 / +270.4 ps  +101.2 / +236.0 / +265.2    +15.0 / +150.9 / +179.0
setup, shift, SS / TT / FF                      +811.9 / +835.5 / +847.2    +802.5 / +829.1 / +842.0    +713.6 / +740.2 / +753.1
hold, both modes, SS / TT / FF                  +26.3 / +16.5 / +7.94 ps    +19.2 / +13.4 / +7.96 ps    +19.2 / +13.4 / +7.96 ps
hold buffers and delay cells                    1,870 (1.09%)               1,512 (0.93%)               1,512 (0.93%)
SLVT share of instances                         9.42%                       12.21%                      12.21%
standard-cell area, routed                      11,128 um2                  11,185 um2                  11,185 um2
power on the workload (TT)                      101.02 mW                   101.22 mW                   112.27 mW
standard-cell power on the workload (TT)        14.98 mW                    15.19 mW                    16.85 mW
static IR drop, VDD / VSS                       2.03 / 1.78%                1.49 / 1.52%                1.65 / 1.68%
skew at the crossing registers, SS / TT / FF    18.9 / 15.3 / 13.6 ps       18.6 / 16.1 / 22.0 ps       the same layout
core_clk skew and insertion, SS                 35.0, 261.0 ps              34.8, 286.4 ps              the same layout
die area                                        85,614 um2                  85,707 um2                  85,707 um2
==============================================  ==========================  ==========================  ==========================

The power runs the bench's workload at each grade's period. The tightest path of the 1.25 GHz grade runs from
``u_ing_to_core``'s item index to tap macro 3's enable, about 200 um, through hold cells that shift needs; it is
an open item (review rows S5 and S6), as are the late clocks of ring banks 0, 1 and 3 and tap macro 3 at the
tree's estimate. The release runs of both configurations passed (30 checks each, faults 23 of 23, record 16 of
16, record r41).

Release 1.5
-----------

Release 1.5 is commit dc085d8. It clips the requantizer's output to [-127, 127], so that the level -128 (0x80)
never leaves the block and the link formatter can use it as its mark of a blanked sample (reason run r33). It was
a metal-only ECO on release 1.4's routed layout, whose plan is "Release 1.5: symmetric clip". Six spare gates of
cluster ``spare_fir_10`` were wired onto the level in metal, no cell was added, removed, moved or resized, and only
the masks of V1 to M5 changed.

``make signoff`` of that commit built release 1.4 from the unchanged RTL and flow, signed it off, applied the ECO
and signed that off with the ECO's own configuration (``signoff/honfleur_drb_eco.toml`` of that commit). It
passed only when both gave SIGNOFF PASS. The release's figures are those of run r36, a fresh clone of commit
dc085d8 built from an empty build folder with ``make signoff``: SIGNOFF PASS for release 1.4 and for the ECO, the
equivalence of each hand-off netlist with its RTL, both hand-off sets written and read back, and every own check
passed on both layouts. The ECO configuration's release run on run r36's layout passed with 31 checks, 18 of 18
release faults caught and 16 of 16 recorded figures matched (record r37).

Records r33 to r37 belong to this release: r33 models the bias of the old clip, r34 traces release 1.4's drop on
VDD, r35 holds the ECO's trials and its sign-off on release 1.4's layout, r36 is the clean build and r37 the
release run and CI.

The change and its figures beside release 1.4's (sign-off runs r31 and r36; the changed cone from
``make eco-cone-timing`` on each layout's sign-off extraction, record r35):

==============================================  ============================  ======================================
figure                                          release 1.4 (run r31)         release 1.5 (run r36)
==============================================  ============================  ======================================
spare cells used, by kind                       none                          6: AOI211xp5, NOR2xp33, NAND4xp25,
                                                                              NAND2xp5, 2 INVx1 (``spare_fir_10``)
cells added, removed, moved, resized            n/a                           0, 0, 0, 0
nets rerouted (goal at most 27)                 n/a                           18
layers whose shapes changed                     n/a                           M2, V1, V2, M3, V3, M4, V4, M5
worst setup on the changed cone, SS             +529.4 ps (``res_data[26]``)  +392.0 ps (``res_data[24]``)
worst hold on the changed cone, FF              +8.6 ps (``res_data[29]``)    +25.0 ps (``res_data[29]``)
worst setup, func, SS                           +73.8 ps                      +73.8 ps
worst hold over both modes and corners          +7.94 ps                      +7.94 ps
hold buffers and delay cells                    1,870 (1.09%)                 1,870 (1.09%)
standard-cell area, routed                      11,128 um2                    11,128 um2
power on the workload (TT)                      101.02 mW                     101.02 mW
static IR drop, VDD / VSS                       2.03 / 1.78%                  2.03 / 1.78%
==============================================  ============================  ======================================

The masks of V1 to M5 change, eight in all. The base layers, M1, V0 and every layer from V5 up keep their
geometry, as the sign-off's frozen check and the project's GDS layer compare show (``make eco-layer-diff``, list
``honfleur_drb_changed_layers.tsv`` in the hand-off). That compare fails if a layer from V5 up changed, and
``make check-layer-diff`` showed it failing on a bad input. No register is added or used, so the scan chains,
their order file and each chain's polarity are release 1.4's (``make eco-scan-chains``), and release 1.4's test
patterns apply. Run r34 traced release 1.4's rise of the drop on VDD to ``core_clk`` leaf buffers at row ends
beside the macros, fed from one strap, which a later base layout should mend in the grid. The ECO keeps cells and
grid, so the drop is release 1.4's.

The make targets of commit dc085d8 that served the ECO have left the tree with it:

=========================  ========================================================================================
command                    result
=========================  ========================================================================================
``make signoff``           for release 1.4 and then for the ECO of release 1.5: synthesis, layout, equivalence,
                           sign-off, hand-off set, read-back and own checks, each run to its end, with a
                           summary; it passes only on SIGNOFF PASS of both configurations
``make eco-layout``        release 1.5's layout, the ECO on release 1.4's routed database, in ``build/flow/eco``
``make eco-layer-diff``    the layers whose shapes differ between the release 1.4 and 1.5 GDS files; fails if one
                           from V5 up changed (``make check-layer-diff`` shows it failing on a bad input)
``make eco-scan-chains``   the chain order files and every scan pin's net compared between the two releases
``make eco-cone-timing``   setup and hold of the changed cone at each corner, both releases side by side
=========================  ========================================================================================

The targets of release 1.5 beside those of release 1.4:

==============================================  ===============  ============================  ============================
target                                          limit            release 1.4 (run r31)         release 1.5 (run r36)
==============================================  ===============  ============================  ============================
read rate over real time (bench)                at least 1.757   1.7578                        1.7578
setup, both modes, SS/TT/FF, extracted          0 ps             +73.8 ps (func, SS)           +73.8 ps (func, SS)
hold, func, SS / TT / FF, extracted             0 ps             +26.3 / +16.5 / +7.9 ps       +26.3 / +16.5 / +7.9 ps
worst hold over both modes and corners (goal)   6 ps             +7.94 ps                      +7.94 ps
hold buffers and delay cells                    8% of cell area  1.09% (1,870 cells)           1.09% (1,870 cells)
skew, core_clk / ing_clk / out_clk (SS)         80 ps            35.0 / 14.9 / 12.6 ps         35.0 / 14.9 / 12.6 ps
skew, core_clk / ing_clk / out_clk (TT)         80 ps            25.8 / 10.6 / 9.6 ps          25.8 / 10.6 / 9.6 ps
skew, core_clk / ing_clk / out_clk (FF)         80 ps            22.4 / 11.3 / 8.0 ps          22.4 / 11.3 / 8.0 ps
skew core_clk to ing_clk at crossing, SS        80 ps (goal 30)  18.9 ps                       18.9 ps
skew core_clk to ing_clk at crossing, TT        80 ps (goal 30)  15.3 ps                       15.3 ps
skew core_clk to ing_clk at crossing, FF        80 ps (goal 30)  13.6 ps                       13.6 ps
insertion, core_clk / ing_clk / out_clk (SS)    350 ps           260.9 / 256.8 / 120.0 ps      261.0 / 256.8 / 120.0 ps
insertion, core_clk / ing_clk / out_clk (TT)    350 ps           202.2 / 199.1 / 91.2 ps       202.2 / 199.1 / 91.2 ps
insertion, core_clk / ing_clk / out_clk (FF)    350 ps           172.7 / 170.2 / 75.6 ps       172.7 / 170.2 / 75.6 ps
SLVT share of instances                         25%              9.42%                         9.42%
static IR drop per rail                         3%               2.03 / 1.78% (VDD / VSS)      2.03 / 1.78% (VDD / VSS)
scan chain lengths                              within 10%       1,615 to 1,616 flops          1,615 to 1,616 flops
coverage; mutants caught (all, control)         90%; 85%, 70%    100%; 96.7%, 100%             100%; 96.7%, 100%
die area (goal)                                 89,500 um2       85,614 um2                    85,614 um2
router markers, DRC, LVS                        none             0, pass, pass                 0, pass, pass
placed instances, without macros                about 50,000     56,357                        56,357
spare cells (of them)                           1.5% of area     648 (57.4 um2, 0.52%)         648, 6 in use
standard-cell area, routed                      no limit         11,128 um2                    11,128 um2
power on the workload (TT)                      no limit         101.02 mW                     101.02 mW
standard-cell power on the workload (TT)        3% over 1.3      14.98 mW (+1.7%)              14.98 mW (+1.7%)
outline aspect                                  about 5:1        2.92:1 (missed)               2.92:1 (missed)
==============================================  ===============  ============================  ============================

Skew and insertion count from each clock port's first load, as the own clock check does, and leave out the spare
registers behind their shut clock gates. Of the power, 86 mW is the macros' power that the specification's
limits state. Standard-cell power is the sign-off's per-instance table without the macros, the spares' leakage
included. The hold goal of 6 ps is the project's, set in its sign-off configuration: hold inside an ASAP7 block
read 4 to 6 ps worse in flat timing across a top than in the block's own timing ("closing: tool traps between a
stock flow and sign-off", section "asap7, at 20,000 cells and more", in the sign-off's notes). That figure was
measured at another top, and no top of this block was timed. The crossing goal of 30 ps is the project's too,
held by the own clock check.

Synthesis gives 48,116 cells, of which about 25,850 are registers and 240 lockup latches: 15,360 registers hold
the filter's history array (64 channels, 15 samples, 16 bits), each driving the next directly. Placement, the
clock tree and the repairs add about 7,600 more, and the spare stage 648. Tap, fill and decap cells are not
counted.

After the release, at commit 9cd197a, the clip became part of the RTL (``rtl/requantizer.sv``) and of the locked
testbench, whose run of clip cases is the bench's last run, and its five planted bugs became release faults of
``signoff/honfleur_drb.toml``. The ECO's configuration, its patches and its scripts left the tree, and release
1.5 is rebuilt from its own commit. The layout that carries the clip in its cells is the next base layout.

Open at this release:

- Setup at SS fell from +82.2 ps (release 1.3) to +73.8 ps in release 1.4, and the ECO keeps it. A metal-only
  change cannot mend it, so it stays for the next base layout, with the four ring banks' late clocks.
- Spare cells serve fixes of a few to about fifteen gates in one or two clusters. Release 1.5's change took six
  gates of one cluster, and release 1.3's, 54 gates in one place, would still need new cells. Cluster
  ``spare_fir_10`` has its second NAND2, its AND2, OR3, AOI22, AO22, XOR2, XNOR2, buffer, delay cell and register
  left.
- The drop on VDD rose from 1.58% to 2.03% in release 1.4 at ``core_clk`` leaf buffers placed at row ends beside
  the macros, fed from one M7 strap (record r34). The grid should reach every such row end in the next base
  layout, and release 1.5 keeps the grid.
- The sign-off's mutant draw on release 1.5 (run r36) put no mutant in the new clip logic, and the one
  requantizer mutant (``tie`` stuck at 0) was caught. The clip's evidence is the run of clip cases against the
  patched model and the five planted clip bugs, release faults of the ECO's configuration that the bench must
  fail. Two of them differ from the rule at one quotient only (0, and exactly -128), which the run of clip cases
  drives (review row G12).
- The ties run of the patched testbench labels its ties at -127.5 and -128.5 as leading to -128, while its model
  checks them at -127. Only the label is wrong.
- On release 1.5's layout the sample of the sign-off's deck takes in the result register but no window over
  cluster ``spare_fir_10``, where most of the ECO's new vias land (review row G8). The router's check and the
  sign-off's ``routing`` cover the whole layout.

Release 1.4
-----------

Release 1.4 is commit 3350766. It lays the block out again with the requantizer's rounding half to even in the
RTL itself, which release 1.3 carried as an ECO, aligns ``core_clk`` and ``ing_clk`` at the crossing registers at
their cause, and builds 648 spare cells into the layout for changes in the metal layers alone. Its figures are
those of run r31, a fresh clone built from an empty build folder with ``make signoff``: SIGNOFF PASS, the
equivalence of the hand-off netlist with its RTL, the hand-off set and its read-back, and every own check passed.
The release run on that layout passed too (SIGNOFF PASS, 18 of 18 release faults caught, 16 of 16 figures as
recorded). Run r32, a fresh clone of commit 3350766, gave SIGNOFF PASS with the record matched and the same
layout byte for byte. Records r29 and r30 hold the cause of release 1.3's crossing skew and the trials of the
new base layout.

Rounding half to even is now the RTL's own rule (``rtl/requantizer.sv``, reason run r25), and ``tb/`` equals the
locked testbench, whose run of ties joins the random run. The register ``low_byte_zero`` is synthesized and
stitched like any other.

The crossing skew of release 1.3, 62.5 ps at SS, came mostly from the alignment itself (record r29). The flow had
matched the two clocks on their arrival from the driving cell, which put ``core_clk``'s 25 ps from its pin to the
tree's root on one side only, and routing then moved ``core_clk``'s crossing registers 16 ps further ahead than
the tree's estimate. ``core_clk``'s pin now drives one buffer at the pin, as ``ing_clk``'s does. The flow finds
the crossing registers as the own check does and aligns them on latency from the ports, and a stage after
detailed routing pads ``ing_clk``'s root on the extracted wires (trials in record r30).

The spare cells stand in 34 clusters along the data flow, densest at the filter and the ring control, placed and
fixed before scan and placement, inputs on tie cells, outputs open, and every name beginning with ``spare_``. Each
column's spare registers hang behind a spare clock gate held shut, so that a metal-only change finds its clock
branch built and only opens the gate. The hand-off lists every spare (``honfleur_drb_spare_cells.tsv``), and the
plan (section "Spare cells") gives the mix, the clusters and how a metal-only change uses them with the frozen
check's ``base_layers``. The review of the change is rows F1 to F12 of the design review.

==============================================  ===============  ============================  ============================
target                                          limit            release 1.3 (run r27)         release 1.4 (run r31)
==============================================  ===============  ============================  ============================
read rate over real time (bench)                at least 1.757   1.7578                        1.7578
setup, both modes, SS/TT/FF, extracted          0 ps             +82.2 ps (func, SS)           +73.8 ps (func, SS)
hold, func, SS / TT / FF, extracted             0 ps             +25.8 / +16.0 / +8.0 ps       +26.3 / +16.5 / +7.9 ps
worst hold over both modes and corners (goal)   6 ps             +7.96 ps                      +7.94 ps
hold buffers and delay cells                    8% of cell area  1.05% (1,837 cells)           1.09% (1,870 cells)
skew, core_clk / ing_clk / out_clk (SS)         80 ps            37.6 / 27.6 / 13.5 ps         35.0 / 14.9 / 12.6 ps
skew, core_clk / ing_clk / out_clk (TT)         80 ps            31.1 / 22.0 / 9.8 ps          25.8 / 10.6 / 9.6 ps
skew, core_clk / ing_clk / out_clk (FF)         80 ps            27.9 / 19.3 / 7.7 ps          22.4 / 11.3 / 8.0 ps
skew core_clk to ing_clk at crossing, SS        80 ps (goal 30)  62.5 ps                       18.9 ps
skew core_clk to ing_clk at crossing, TT        80 ps (goal 30)  49.3 ps                       15.3 ps
skew core_clk to ing_clk at crossing, FF        80 ps (goal 30)  43.6 ps                       13.6 ps
insertion, core_clk / ing_clk / out_clk (SS)    350 ps           244.9 / 282.8 / 85.3 ps       260.9 / 256.8 / 120.0 ps
insertion, core_clk / ing_clk / out_clk (TT)    350 ps           188.0 / 220.6 / 65.3 ps       202.2 / 199.1 / 91.2 ps
insertion, core_clk / ing_clk / out_clk (FF)    350 ps           158.2 / 188.0 / 54.6 ps       172.7 / 170.2 / 75.6 ps
SLVT share of instances                         25%              9.70%                         9.42%
static IR drop per rail                         3%               1.58%                         2.03 / 1.78% (VDD / VSS)
scan chain lengths                              within 10%       1,615 to 1,616 flops          1,615 to 1,616 flops
coverage; mutants caught (all, control)         90%; 85%, 70%    100%; 96.7%, 100%             100%; 96.7%, 100%
die area (goal)                                 89,500 um2       85,604 um2                    85,614 um2
router markers, DRC, LVS                        none             0, pass, pass                 0, pass, pass
placed instances, without macros                about 50,000     55,295                        56,357
spare cells (of them)                           1.5% of area     none                          648 (57.4 um2, 0.52%)
standard-cell area, routed                      no limit         11,064 um2                    11,128 um2
power on the workload (TT)                      no limit         100.77 mW                     101.02 mW
standard-cell power on the workload (TT)        3% over 1.3      14.73 mW                      14.98 mW (+1.7%)
outline aspect                                  about 5:1        2.91:1 (missed)               2.92:1 (missed)
==============================================  ===============  ============================  ============================

The figures are taken as for release 1.5's table.

Open at this release:

- Setup at SS is +73.8 ps, 3.8 ps over the release's floor of 70 ps and 8.4 ps under release 1.3's. The worst
  paths run from ``ing_clk`` registers to ``core_clk`` clock gate enables through hold cells that the shift stage
  adds, which that stage cannot time in function. The finishing stage repairs them with a margin (record r30).
- Four ring banks' clocks arrive 20 to 36 ps after the registers' mean at the tree's estimate, where the plan has
  them a little ahead, since no free net of the tree near them is early enough once the port's own net is left
  out (record r30, trial t30j). Setup and hold at the macros are met.

Release 1.3
-----------

Release 1.3 is commit ad7111c. It changes the requantizer from rounding half up to rounding half to even, as an
ECO on release 1.2's routed layout, whose plan is "Release 1.3: rounding half to even". The ECO placed and routed
54 cells of logic, one new register and two delay cells without moving a cell of release 1.2. Its figures are
those of run r27, a fresh clone of commit 2871379 built from an empty build folder with ``make signoff``, which
rebuilt release 1.2 (the same routed DEF as runs r23 and r24, byte for byte), signed it off, made the ECO on it
and signed that off: SIGNOFF PASS for both, with the equivalence of each hand-off netlist with its RTL, each
hand-off set and its read-back, and every own check passed on both layouts. Between 2871379 and the release
commit only documents, run records and ``runs/signoff.csv``, which that run renewed for both configurations,
changed.

Rounding half up left a mean error of +0.25 output step at a scale of 0x8000 (run r25). The requantizer now
clears bit 0 of its quotient on an exact tie. Release 1.2's netlist holds no register for the low byte of the
sum, which rounding half up never reads, so the ECO adds one register, ``low_byte_zero``, as a scan flop in chain
8 (1,615 to 1,616 flops, and ``scan_out[8]`` no longer inverted). The ECO script finds its taps by query, places
the new cells alone in fill sites near the requantizer, routes only the touched nets, and puts two delay cells on
the one new scan hop that was short of hold (record r26). Its sign-off configuration keeps ports, pins, pin
order, outline, clock tree and placement of release 1.2 frozen, proves the netlist against the patched RTL, and
runs the patched testbench with its run of ties. The review of the change is rows E1 to E12 of the design
review. The ECO's script, patches and configuration are in that commit.

The ECO configuration's release run on run r27's layout failed on one release fault, whose own check read
release 1.2's synthesized netlist, absent from the sign-off's copy for the ECO (15 of 16 faults). Commit 2a47bea
passes the configuration's own netlist to that check, and run r28 repeated the release run on a build of it.
Every fault was caught there, and the run failed on the lock check alone, since the locked testbench had become
release 1.3's.

The ECO changed no figure of release 1.2 beyond those below by more than rounding. Skew, insertion, IR drop,
chains' balance and utilization are release 1.2's (run r27's own checks on the ECO's layout).

==============================================  ===============  ============================  ============================
target                                          limit            release 1.2 (run r23)         release 1.3 (run r27)
==============================================  ===============  ============================  ============================
read rate over real time (bench)                at least 1.757   1.7578                        1.7578
setup, both modes, SS/TT/FF, extracted          0 ps             +83.4 ps (func, SS)           +82.2 ps (func, SS)
hold, func, SS / TT / FF, extracted             0 ps             +26.0 / +16.0 / +8.0 ps       +25.8 / +16.0 / +8.0 ps
worst hold over both modes and corners (goal)   6 ps             +7.96 ps                      +7.96 ps
hold buffers and delay cells                    8% of cell area  1.05% (1,835 cells)           1.05% (1,837 cells)
skew, core_clk / ing_clk / out_clk (SS)         80 ps            37.6 / 27.6 / 13.5 ps         37.6 / 27.6 / 13.5 ps
skew core_clk to ing_clk at crossing registers  80 ps            62.5 ps (SS)                  62.5 ps (SS)
insertion delay, core_clk / ing_clk / out_clk   350 ps           244.9 / 282.8 / 85.3 ps (SS)  244.9 / 282.8 / 85.3 ps (SS)
SLVT share of instances                         25%              9.71%                         9.70%
static IR drop per rail                         3%               1.58%                         1.58%
scan chain lengths                              within 10%       1,615 to 1,616 flops          1,615 to 1,616 flops
coverage; mutants caught (all, control)         90%; 85%, 70%    100%; 96.7%, 100%             100%; 96.7%, 100%
die area (goal)                                 89,500 um2       85,604 um2                    85,604 um2
router markers, DRC, LVS                        none             0, pass, pass                 0, pass, pass
placed instances, without macros                about 50,000     55,239                        55,295
standard-cell area, routed                      no limit         11,058 um2                    11,064 um2
power on the workload (TT)                      no limit         100.76 mW                     100.77 mW
ECO: cells added / removed / moved / resized    64 / 0 / 0 / 0   n/a                           56 / 0 / 0 / 0
ECO: nets rerouted                              184              n/a                           93
outline aspect                                  about 5:1        2.91:1 (missed)               2.91:1 (missed)
==============================================  ===============  ============================  ============================

Open at this release:

- The ECO adds a register, against the wish for an ECO of cells alone, because release 1.2's netlist keeps no
  state from which a tie can be told. Chain 8's order and polarity changed, so its test patterns must be made
  again.
- The testbench patch's run of ties is not in CI, since CI took 19.3 minutes alone against its budget of 20
  (record r27). The ECO's bench, mutants and coverage run in ``make signoff`` alone.
- The crossing skew of release 1.2 could not be mended by an ECO that keeps the clock tree. Release 1.4 mended it
  at its cause.

Release 1.2
-----------

Release 1.2 is commit c12ca8f. Its figures are those of run r23, a fresh clone of commit 85e4295 built from an
empty build folder with ``make signoff``: SIGNOFF PASS, with the equivalence of the hand-off netlist, the hand-off
set, its read-back and every own check passed. Between 85e4295 and the release commit only documents, run
records and the order of the CI steps changed. Run r24, a fresh clone of the release commit, gave SIGNOFF PASS
with the record compared and the same routed DEF byte for byte, and its release run passed (30 checks, 11 of 11
release faults caught, 16 of 16 figures as recorded). Release 1.2 keeps 6 ps of hold inside the block for timing
at the chip top (records r20 to r22). Its RTL, function, ports, constraints and targets are those of release 1.1.

Release 1.1 held at FF by +0.3 ps, on a hop within a column of the history array. All 13,548 ends under 6 ps
were such hops: the LVT register's clock-to-output less its hold time and the uncertainty left 4.8 ps, and the
order in which the leaf wires reached the registers took the rest (record r20). Release 1.2 makes the history's
registers RVT flops, whose clock-to-output is about 4 ps slower at FF, and mends the hops under 7.5 ps at their
clocks (leaf buffers of a column sized against each other, and a larger launching register where that runs
out). It adds two last layout stages that repair hold on the sign-off's own extraction at FF, one session a mode
(trials in record r21). No hold cell is on a hop. Its first clean build (record r22) failed the read-back on one
scan input whose buffer stood 123 um from its pin, and each port's own buffer now stands at its pin.

==============================================  ===============  =============================  ============================
target                                          limit            release 1.1 (run r17)          release 1.2 (run r23)
==============================================  ===============  =============================  ============================
read rate over real time (bench)                at least 1.757   1.7578                         1.7578
setup, both modes, SS/TT/FF, extracted          0 ps             +76.9 ps (func, SS)            +83.4 ps (func, SS)
hold, func, SS / TT / FF, extracted             0 ps             +14.7 / +6.5 / +0.3 ps         +26.0 / +16.0 / +8.0 ps
hold, shift, SS / TT / FF, extracted            0 ps             +14.7 / +6.5 / +0.3 ps         +26.0 / +16.0 / +8.0 ps
worst hold over both modes and corners (goal)   6 ps             +0.3 ps                        +8.0 ps
hold buffers and delay cells                    8% of cell area  1.17% (2,016 cells)            1.05% (1,835 cells)
skew, core_clk / ing_clk / out_clk (SS)         80 ps            37.0 / 18.8 / 9.5 ps           37.6 / 27.6 / 13.5 ps
skew, core_clk / ing_clk / out_clk (FF)         80 ps            26.4 / 21.0 / 8.0 ps           27.9 / 19.3 / 7.7 ps
skew core_clk to ing_clk at crossing registers  80 ps            26.5 (SS), 19.3 (TT),          62.5 (SS), 49.3 (TT),
                                                                 17.4 (FF)                      43.6 (FF)
insertion delay, core_clk / ing_clk / out_clk   350 ps           258.7 / 253.2 / 127.3 ps (SS)  244.9 / 282.8 / 85.3 ps (SS)
SLVT share of instances                         25%              10.81%                         9.71%
static IR drop per rail                         3%               VDD 2.37%, VSS 1.76%           VDD 1.58%, VSS 1.58%
scan chain lengths                              within 10%       1,615 to 1,616 flops, 0.06%    1,615 to 1,616 flops, 0.06%
starting utilization                            52%              52.00%                         52.00%
coverage; mutants caught (all, control)         90%; 85%, 70%    100%; 96.7%, 100%              100%; 96.7%, 100%
die area (goal)                                 89,500 um2       85,604 um2                     85,604 um2
router markers, DRC, LVS                        none             0, pass, pass                  0, pass, pass
size (instances, without macros)                about 50,000     48,101 synthesized, 55,280     48,101 synthesized, 55,239
                                                                 routed                         routed
standard-cell area, routed                      no limit         11,062 um2                     11,058 um2
power on the workload (TT)                      no limit         101.3 mW (cells 15.23,         100.8 mW (cells 14.72,
                                                                 history 7.32)                  history 6.84)
outline aspect                                  about 5:1        2.91:1 (missed)                2.91:1 (missed)
==============================================  ===============  =============================  ============================

The cells' and the history's power are the sign-off's per-instance table (``make breakdown``). Synthesis gives
48,101 cells, of which 25,852 are registers and 240 lockup latches. Placement, the clock tree and the repairs add
about 7,100 more. The outline of releases 1.1 to 1.3 is 495.396 x 172.800 um (core 491.076 x 168.480 um,
82,736 um2), aspect 2.91:1, at a starting utilization of 52.00% counted as standard cells and macros over the
core.

Open at this release:

- The skew between ``core_clk`` and ``ing_clk`` at the crossing registers rose from 26.5 to 62.5 ps at SS,
  ``ing_clk`` later, within the limit of 80 ps. The flow padded ``ing_clk``'s root at the tree in steps of one
  buffer (about 20 ps at SS) and left it 6.7 ps late there, and after routing the sign-off's extraction read
  ``core_clk``'s crossing registers earlier again.
- The last stages read the sign-off's extraction of the finished layout. The nets that the func session adds are
  not in it, and the shift session reads them without wires (one cell in run r23).
- The sign-off's ``rtl`` check rests 679 of its 79,080 compare points, bits of the filter's multiplier products,
  on 20,000 random cycles rather than a proof (runs r23 and r24). The project's own equivalence step
  (``equivalence-final`` of ``make signoff``) proves the hand-off netlist equal to the RTL in full, with
  ``scan_en`` held at 0 and the 12 macros compared at their pins.
- The sign-off's deck ran on a sample of 180 of the die's 900 windows in run r23.

Release 1.1
-----------

Release 1.1 is commit a86c3cb, an area and power recovery in the filter's history array (records r12 to r14).
Its function, ports and targets are those of release 1.0. The history array was changed at commit 2c12f40 for
the reason that the breakdown of release 1.0 gives (record r12): the history held half of the standard cells, 78%
of the hold cells and 55% of the cells' power, and its inverters a quarter of the synthesized cells. The change
was reviewed (rows H1 to H11) and chosen on trial layouts (record r13). The addressed history, one of the three
kinds of change weighed, was estimated by count and not built.

From a fresh clone of a86c3cb with an empty build folder, ``make signoff`` (run r17) gave SIGNOFF PASS with every
step passed and the record compared, and built the routed DEF of run r16 byte for byte. Its RTL, flow and
configuration are those of commit c7cd35e. From a fresh clone of c7cd35e with an empty build folder,
``make signoff SIGNOFF_FLAGS=--record`` (run r16) gave SIGNOFF PASS, renewed the record with the same 16 figures
as run r14, proved the hand-off netlist equal to the RTL, wrote the hand-off set and passed every own check. Its
read-back step failed because the checkout was moved while it ran, and run again on the same hand-off set, the
read-back passed. The sign-off's release run on that layout gave SIGNOFF PASS (30 checks, the record's 16 figures
within their tolerance, the ten release faults caught). Run r14 was the same build on commits of an earlier
checkout that were not kept. Run r16 gave the same record, layout picture, hand-off tables and breakdown, so the
figures below keep r14's name.

After release 1.1, an own check of the chain order file and of capture cycles (``own-scan-order``) was added, with
a release fault of its own. It passed on r17's layout (run r18). The sign-off's release run there first failed on
the new fault's entry, whose command could not run without the fault (r18). With the entry mended it gave
SIGNOFF PASS with all eleven faults caught (run r19). The layout is unchanged.

==============================================  ===============  ===============================  ===============================
target                                          limit            release 1.0 (run r10)            release 1.1 (run r14)
==============================================  ===============  ===============================  ===============================
read rate over real time (bench)                at least 1.757   1.7578                           1.7578
setup, both modes, SS/TT/FF, extracted          0 ps             +68.5 ps (func, SS)              +76.9 ps (func, SS)
hold, both modes, SS/TT/FF, extracted           0 ps             +6.8 ps (FF)                     +0.3 ps (FF)
hold buffers and delay cells                    8% of cell area  4.07% (8,196 cells)              1.17% (2,016 cells)
skew, core_clk / ing_clk / out_clk (SS)         80 ps            51.2 / 15.9 / 3.5 ps             37.0 / 18.8 / 9.5 ps
skew, core_clk / ing_clk / out_clk (FF)         80 ps            45.0 / 12.4 / 3.7 ps             26.4 / 21.0 / 8.0 ps
skew core_clk to ing_clk at crossing registers  80 ps            58.7 (SS), 47.8 (TT), 44.0 (FF)  26.5 (SS), 19.3 (TT), 17.4 (FF)
insertion delay, core_clk / ing_clk / out_clk   350 ps           277.1 / 287.2 / 104.9 ps (SS)    258.7 / 253.2 / 127.3 ps (SS)
SLVT share of instances                         25%              8.57%                            10.81%
static IR drop per rail                         3%               VDD 2.13%, VSS 1.90%             VDD 2.37%, VSS 1.76%
scan chain lengths                              within 10%       1,615 to 1,616 flops, 0.06%      1,615 to 1,616 flops, 0.06%
starting utilization                            52%              52.00%                           52.00%
coverage; mutants caught (all, control)         90%; 85%, 70%    100%; 96.7%, 100%                100%; 96.7%, 100%
die area (goal)                                 89,500 um2       88,936 um2                       85,604 um2
router markers, DRC, LVS                        none             0, pass, pass                    0, pass, pass
size (instances, without macros)                about 50,000     62,937 synthesized, 77,894       48,101 synthesized, 55,280
                                                                 routed                           routed
standard-cell area, routed                      no limit         13,449 um2                       11,062 um2
power on the workload (TT)                      no limit         104.5 mW (cells 18.45,           101.3 mW (cells 15.23,
                                                                 history 10.11)                   history 7.32)
outline aspect                                  about 5:1        3.03:1 (missed)                  2.91:1 (missed)
==============================================  ===============  ===============================  ===============================

Of the power, 48 mW is the macros' power that the specification's limits state. The cells' and the history's
power are the sign-off's per-instance table (``make breakdown``). The layout of r10 was built from commit
a930559, that of r14 from a commit that was not kept, and the same layout again by r16 from c7cd35e.

The size of release 1.1 is near the specification's estimate of about 50,000 instances. Synthesis gives 48,101
cells, of which 25,852 are registers and 240 lockup latches: 15,360 registers hold the filter's history array
(64 channels, 15 samples, 16 bits), and since its alternate stages hold the complement, each register's inverted
output drives the next register directly, where release 1.0 had 15,232 inverters between them. Placement, the
clock tree and the repairs add about 7,200 more: 2,016 hold buffers and delay cells, none of them on the
history's registers, the clock tree's buffers, and buffers for slew, load and setup. Tap, fill and decap cells
are not counted.

Open at this release:

- Hold at FF was +0.3 ps, on a hop within a column of the history array whose registers share one leaf (release
  1.0: +6.8 ps). The history's hops take no hold cell by design, so a miss there is mended at the clock (record
  r13), not padded. Release 1.2 mended it.
- The sign-off's equivalence check rested 679 of its 79,082 compare points, bits of the filter's multiplier
  products, on 20,000 random cycles rather than a proof (runs r16 and r17).
- The sign-off's deck ran on a sample of 180 of the die's 900 windows in run r14 (188 of 936 in r10).
- The locked scan shift bench checks each chain's length and polarity in shift alone. The own check
  ``own-scan-order`` (records r18 and r19) also reads every register of the chain order file in place and unloads
  two capture cycles, with the history's hops and gate enables checked (review row H9). It runs at zero delay with
  one tester clock on all three clock ports, and it sets the macros' read data before each capture, so the
  macros' own reads and writes in a capture cycle, at-speed capture and capture by clock domain are not tested.

Release 1.0
-----------

Release 1.0 is commit 5247d65. From a fresh clone of it with an empty build folder, ``make signoff`` (run r11)
gave SIGNOFF PASS with every step passed and wrote the whole hand-off set, and the sign-off's release run on that
layout gave SIGNOFF PASS (30 checks, the ten release faults caught). Run r11 rebuilt the layout of run r10 byte
for byte, and the release's figures are those of r10, in the first column of release 1.1's table. Rebuilt again
from a fresh clone after the release (run r12), it gave SIGNOFF PASS with all 16 figures of its record within
their tolerance.

Run r10 was ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit a930559 with an empty build
folder. It built the layout and every hand-off view, and the sign-off gave SIGNOFF PASS in both modes at SS, TT
and FF, with every project check passed on the same layout. Its routed DEF is byte for byte that of run r09. The
sign-off's release run on the same layout also gave SIGNOFF PASS, with every own check's bad input caught again.

The size was over the specification's estimate of about 50,000 instances. Synthesis gave 62,937 cells, of which
25,852 were registers: 15,360 of them held the filter's history array (64 channels, 15 stages, 16 bits), and the
kit's scan flop has only an inverting output, so about 18,600 inverters sat beside the registers. Placement, the
clock tree and the repairs added about 15,000 more: 8,196 hold buffers and delay cells, the clock tree's
buffers, and buffers for slew, load and setup. Tap, fill and decap cells are not counted. The limit of the
sign-off's size check (1.5 times the planned 100,000 cells) was met.

The outline was 514.674 x 172.800 um (core 510.354 x 168.480 um, 85,984 um2), aspect 3.03:1, with a starting
utilization of 52.00% counted as standard cells and macros over the core. At the same height, a 5:1 outline
would have been 864 um wide and started at 30.9% utilization.

Open at this release, and still open:

- One mutant survives the bench, and is listed as an equivalent mutant: ``core_rst`` held at 0 in the clear of
  ``factor_valid`` in ``rewind`` (``rtl/rewind.sv`` line 325). The directed run ``reset_rewind`` resets the core
  1 to 67 cycles after a trigger's handshake, with the four sets unloaded, loaded, in use and being loaded, and
  triggers each set from the first cycle after the reset. It does not catch the mutant. ``make mutant-compare``,
  run on commit a930559, simulates the mutated RTL beside the unchanged RTL under that run and prints
  ``mutant_compare PASS 202514 port lines equal under +test=reset_rewind``: every output port is equal in every
  cycle. The same comparison fails on the patch that keeps the start offsets over a core reset (ports differ at
  line 43,237). By reading the RTL, the register is cleared again within three cycles of a reset's end, and after
  a core reset every set is unloaded and the ring window is empty, so no capture reads it first. The design is
  left as it is, and the sign-off's mutants check passes with it (29 of 30 caught, control 20 of 20).
- The bench's formatter model never offers a credit while it is in reset, so the check that no credit is taken
  then cannot fire in ``credit_race``. The formatter's release is swept in whole cycles and two fixed fractions,
  not at random.
- The hand-off views were read back by the project's own scripts (``make read-back``), not by a chip-level flow.

RTL changes since the freeze
----------------------------

The RTL was frozen at commit 0e9f7cc. Each later change has its reason in a report, a review finding or a failing
test, recorded in ``runs/``.

=========  ==========================================================  ============================  =============
commit     change                                                      reason                        release
=========  ==========================================================  ============================  =============
09924be    the output ``out_credit_ready``, so that no credit granted  second review, case S4, and   1.0
           across an ``out_rst_n`` release is lost                     record r08 (the failing
                                                                       bench run on the RTL before)
2c12f40    the history array (``fir_history``, ``lockup_latch``, and   breakdown of release 1.0      1.1
           the sample register of ``fir``)                             (record r12), rows H1 to
                                                                       H11, trials (record r13)
none       release 1.2 did not change the RTL                          n/a                           1.2
patch      rounding half to even, as a patch applied to a copy         run r25                       1.3
4b647aa    ``rtl/`` takes that patch (``rtl/requantizer.sv``)          run r25                       1.4
patch      clip to [-127, 127], as a patch applied to a copy           run r33                       1.5
9cd197a    ``rtl/requantizer.sv`` clips to [-127, 127]                 run r33                       after 1.5
d487d8a    ``trig_ready``, ``trig_accept`` gated with ``core_rst``     the bench runs                1.7
           (``rtl/trigger.sv``), and the ingest side reads             ``reset_handshake`` and
           ``core_rst`` stretched by one core cycle                    ``reset_mask``, which fail
           (``rtl/ing_to_core.sv``)                                    on the RTL before (record
                                                                       r42)
7b50e82    the ingest side samples ``core_rst`` both as it is and      the bench runs                1.8
           stretched, and a core reset seen at an ``ing_clk`` edge     ``reset_mask_payload`` and
           empties the pending inversion mask before the word taken    ``reset_mask_first_word``,
           there applies (``rtl/ing_to_core.sv``, ``rtl/ingest.sv``)   which fail on the RTL before
                                                                       (record r45)
=========  ==========================================================  ============================  =============

CI run time
-----------

``make ci`` aims at 20 minutes. Each time below is a run of ``.ci/run`` in a fresh clone with an empty home
folder.

=========  =======  =====================================================================  ==============  ======
commit     release  conditions                                                             time            record
=========  =======  =====================================================================  ==============  ======
a24f0c3    1.1      beside run r14's sign-off on the same machine (commit not kept)        23 min          r14
c7cd35e    1.1      beside the release run on the same machine                             26 min          r16
85e4295    1.2      alone; function checks on ``-j 15`` ended at 1,131 s (design 11 s,     21.7 min        r24
                    bench 187 s, coverage 211 s), the layout part took 2.5 minutes after
e000ea9    1.2      layout part beside the function checks; not measured alone             not known       r24
b1a73ca    1.3      alone, mutants on the cores that the layout part leaves (``-j 11``)    20.4 min        r27
716dd28    1.3      alone, mutants on every core (ending at 1,154 s)                       19.3 min        r27
36e7864    1.4      alone, on the earlier machine                                          18.3 min        r31
                                                                                           (1,096 s)
3350766    1.4      alone, the bench with its run of ties (51 s), mutants ending at        16.8 min        r31
                    1,001 s, with the layout part beside them                              (1,006 s)
015fdda    1.5      alone, with the ECO's design and bench after the layout part: the      20.3 min        r37
                    bench took 182 s on four cores and slowed the mutants to 1,212 s       (1,219 s)
bb86357    1.5      alone, without the ECO's design and bench (mutants 1,091 s)            18.3 min        r37
                                                                                           (1,097 s)
b711874    1.6      alone, the bench with its run of clip cases (mutants 1,257 s)          21.1 min        r41
                                                                                           (1,264 s)
b711874    1.6      alone, on the present machine (mutants 2,152 s)                        36.0 min        r44
                                                                                           (2,162 s)
889478b    1.7      alone, the bench with the runs ``reset_handshake`` and                 38.1 min        r44
                    ``reset_mask`` (mutants 2,269 s)                                       (2,285 s)
=========  =======  =====================================================================  ==============  ======

Six runs alone were over the budget. After the run of 85e4295 the layout part ran beside the function checks
(commit e000ea9). After the run of b1a73ca the mutants took every core, sharing them with the layout part for its
first minutes. After the run of 015fdda the ECO's design and bench left ``make ci`` again and ran in
``make signoff`` with the rest of the ECO's sign-off (run r36). Since the clip cases joined the locked bench at
commit 9cd197a, they run in the function checks. On the present machine release 1.6's CI takes 36.0 minutes
against 21.1 on the earlier one, and release 1.7's new runs add about two minutes. CI's time is not mended.
