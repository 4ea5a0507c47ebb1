# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_masters {fakeram7_2048x39 fakeram_256x128}
set vt_flavours {LVT SLVT}
set cell_groups {AO INVBUF OA SEQ SIMPLE}
# The history's registers are RVT flops, for their slower clock-to-output at the fast corner (run r20).
# Of RVT only the sequential library is read, and only its plain flops may be chosen.
set extra_libraries {{SEQ RVT}}
set slow_corner SS
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl
set thread_count 4

# Flops without a scan twin, asynchronous flops and the cells that scan and clock gating place by hand
# stay out of every repair. After the scan stage only the history's registers are plain flops, so a
# repair that resizes one keeps it RVT.
set dont_use_cells {*DFFHQx4* *DFFLQx4* *DFFASRHQN* *SDF* *ICG* *DLL* *DHL* *DFFLQN*_ASAP7_75t_R
  DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL}
set history_flavour_suffix _R
# From the clock tree on, delay cells serve hold repair alone. Setup and slew repairs that took them as
# buffers left 525 of them in release 1.3, counted with the hold cells (run r30). Placement keeps them, since
# without them its repairs gave a tree 50 ps deeper.
set delay_cells {HB*}

# routing layers
set signal_layers {M2 M7}
set clock_layers {M2 M7}
set power_layers {M8 M9}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# floorplan
set target_utilization 0.52
set utilization_tolerance 0.01
set core_margin 2.16
set bank_master fakeram7_2048x39
set tap_master fakeram_256x128
set macro_halo 1.08
set macro_pin_layer M4
set macro_access_layer M5
set trigger_pin_span 24.0
set trigger_column centre
set pin_min_distance 2
set tapcell_master TAPCELL_ASAP7_75t_L
set tapcell_distance 25

# Columns of the outline from west to east, in the order of the data. A logic column takes its share
# of the width that the macros leave. Ring banks face the ring control in the centre column, and the two
# tap columns face the filter between them, so that no bus of the filter crosses a macro.
set outline_columns {
  {logic ingest 0.3}
  {macros bank_0 bank {0} east}
  {logic channel_0 0.25}
  {macros bank_1 bank {1} east}
  {logic channel_1 0.25}
  {macros bank_2 bank {2} east}
  {logic channel_2 0.25}
  {macros bank_3 bank {3} east}
  {logic centre 1.4}
  {macros bank_4 bank {4} west}
  {logic channel_3 0.25}
  {macros bank_5 bank {5} west}
  {logic channel_4 0.25}
  {macros bank_6 bank {6} west}
  {logic channel_5 0.25}
  {macros bank_7 bank {7} west}
  {macros tap_west tap {0 1} east}
  {logic fir 4.5}
  {macros tap_east tap {2 3} west}
  {logic output 0.5}
}
set pair_gap 0.192
set stack_gap 0.288

# ports by interface, pattern and edge
set port_sides {
  {ing_*         west}
  {scan_in*      west}
  {scan_en       west}
  {trig_*        north}
  {core_*        north}
  {out_*         east}
  {scan_out*     east}
}

# The core clock and reset enter at the middle of the north edge, halfway between the farthest
# registers of the core domain, which spread over the whole length.
set centre_ports {core_*}
set centre_pin_span 12.0

# power grid
# Rails on M1 and M2 reach M7 straps by stacks at each crossing, M8 and M9 spread the bumps' current
# over the whole core, and a macro's M4 supply bars rise through M5 and M6 straps over it.
set rail_width 0.018
set strap_layer M7
set strap_width 0.288
set strap_spacing 0.288
set strap_pitch 5.4
set row_end_inset 0.1
set mesh_layer_horizontal M8
set mesh_layer_vertical M9
set mesh_width 2.0
set mesh_spacing 1.0
set mesh_pitch 6.0
set mesh_pin_layer M9
set macro_strap_layers {M5 M6}
set macro_strap_widths {0.12 0.288}
set macro_strap_pitches {2.16 4.32}
set macro_pin_strip 3.0
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set stack_max_columns 4

# spare cells
# Clusters of spare cells for a change in the metal layers alone: each column of the outline with the
# clock of its spare registers, its clusters across and along, and the kit of each cluster.
set spare_prefix spare_
set spare_columns {
  {ingest    ing_clk  1 2 full}
  {channel_0 core_clk 1 2 light}
  {channel_1 core_clk 1 2 light}
  {channel_2 core_clk 1 2 light}
  {centre    core_clk 2 3 full}
  {channel_3 core_clk 1 2 light}
  {channel_4 core_clk 1 2 light}
  {channel_5 core_clk 1 2 light}
  {fir       core_clk 4 3 full}
  {output    out_clk  1 2 full}
}
set spare_kits {
  full {
    INVx1 2 BUFx2 1 HB1xp67 1 NAND2xp5 2 NOR2xp33 1 AND2x2 2 OR3x1 1 NAND4xp25 1
    AOI22xp5 1 AOI211xp5 1 AO22x1 1 XOR2xp5 1 XNOR2xp5 1 SDFHx1 1
  }
  light {
    INVx1 2 BUFx2 1 HB1xp67 1 NAND2xp5 1 NOR2xp33 1 AOI22xp5 1 AO22x1 1 SDFHx1 1
  }
}
set spare_flavour _ASAP7_75t_L
# Inputs of NAND and AND gates are tied high and all others low, so that a change can use some of a
# gate's inputs and leave the others on their ties.
set spare_high_inputs {NAND* AND*}
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_fanout 10
set spare_cluster_width 3.0
# A spare register of out_clk takes the output of that clock's always-enabled gate, which stands with the
# output units. The only such gate of core_clk clocks the FIFO's write-side synchronizers at the east end,
# so the core_clk spares, spread over the whole strip, hang on the clock port's net as the reset
# synchronizer does, and so do those of ing_clk, which has no such gate.
set spare_gated_clocks {out_clk}
set spare_clock_gate ICGx1_ASAP7_75t_SL

# scan
set scan_chain_count 16
set scan_twins {
  {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L}
  {DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L}
  {DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
  {DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL}
  {DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL}
  {DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL}
  {DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L}
  {DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L}
  {DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L}
}
set scan_lockup_master DLLx1_ASAP7_75t_L
# The history array is a shift register in both modes: its registers keep their plain flops, and each
# chain runs through one of its 16 shift paths, from a sample register's output to a head register.
set scan_shift_path_pattern {u_fir.u_history.*}
set scan_buffer_master BUFx4_ASAP7_75t_L
set scan_buffer_fanout 24
set scan_enable_port scan_en
set scan_in_pattern {scan_in[*]}
set scan_out_pattern {scan_out[*]}
set synchronizer_pattern {*sync*}
set scan_chain_tolerance 0.10

# scan order after the clock tree: chain ends on flops that reset, groups of a leaf moved up to
# scan_reorder_reach places, and a hold cell priced as so much scan wire
set reset_pattern {*_rst_n}
set reset_level 0
set scan_reorder_reach 32
set scan_hold_cell_wire 10
set scan_hold_wire_per_ps 5

# placement
# Units start in the order of the data from west to east, each spread over a share of a run of
# columns; the placer then moves them freely. A ring bank's own logic starts in front of its pins.
set unit_zones {
  {{u_ingest.* u_ing_to_core.* u_ing_reset_sync.*}                      ingest ingest 0.0 1.0}
  {{u_trigger.* u_rewind.* u_core_reset_sync.* u_ring_buffer.*}         centre centre 0.0 1.0}
  {{u_fir.* u_tap_store.*}                                              fir fir 0.0 1.0}
  {{u_out_packer.* u_out_fifo.* u_out_link.* u_out_reset_sync.*}        output output 0.0 1.0}
}
set bank_logic_depth 8.0
set placement_density 0.35
set routability_driven 1
set setup_margin 0.0
set signal_wire_layer M3
set clock_wire_layer M5
set placement_image_resolution 0.25

# clock tree
# Clock nets route on M4 to M7, the layers whose resistance the tree's estimates take.
set clock_tree_layers {M4 M7}
set port_buffer BUFx4_ASAP7_75t_L
set timing_corners {SS FF}
set fast_corner FF
# The last stages time the corners that they are given, on the sign-off's own extraction.
if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
  set timing_corners $::env(FLOW_CORNERS)
}
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_delay_buffer BUFx8_ASAP7_75t_SL
set clock_port_buffer BUFx16f_ASAP7_75t_SL
set cts_max_skew 40
set cts_max_slew 65
# A leaf cluster holds up to 64 registers within 80 um, so that a column of the history array, whose
# 63 hops join registers of one clock gate, can hang on one leaf.
set cts_cluster_size 64
set cts_cluster_diameter 80
set crossing_clock_tolerance 10
# Crossing registers of core_clk and ing_clk are aligned on latency from each port's first loads. Routing
# brought ing_clk's 16 ps later against core_clk's than the tree's estimate (run r29), so the tree leaves
# them ahead, and the stage after routing pads ing_clk's root and delays early crossing leaves on the
# extracted wires until the skew at the crossing registers is within crossing_skew_target at SS.
set crossing_tree_lead 20
set crossing_skew_target 20
set crossing_window 16
set crossing_wire_allowance 3
set crossing_overshoot 2
set crossing_rounds 3
set crossing_delay_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set macro_clock_lead 30
set repeater_distance 60
set repeater_delay 25
set cts_setup_margin 30
set hold_margin 5
# hold, in ps on the placement's estimates, that the history's hops are mended to at the clock tree; the
# estimates read the worst hop within 0.5 ps of the sign-off's extraction (run r21)
set shift_path_tree_margin 7.5

# routing
set route_thread_count 8
set groute_setup_margin 60
set route_setup_margin 50
# Shift hold cells land on paths from ing_clk to core_clk's clock gate enables, which the shift session
# cannot time in function, so the finishing stage repairs function setup with a margin (run r30).
set finish_setup_margin 80
# Hold after routing is repaired to a few ps over the goal alone: the last stages repair on the sign-off's
# own extraction, and a margin of 10 here padded 1,087 ends at 800 ps, which put hold cells over 1.2% of
# cell area (run r38).
set route_hold_margin 7
# slew, in percent of each limit, that the repairs after routing keep in hand for the sign-off's
# extraction, which read a data slew 0.1 ps over the limit with none (run r13, trial t12r), and 18% above
# the flow's on a scan hop of 157 um (run r30, trial t30k)
set route_slew_margin 20
# hold, in ps on the flow's extraction, that the history's hops are mended to after routing: the block's
# hold goal of 6 ps, and 1.5 ps for the sign-off's extraction, which read them up to 0.8 ps lower (run r13)
set shift_path_hold_margin 7.5
# clock slew, in ps at SS on the flow's extraction, to which the history's leaves are sized after routing;
# the sign-off's limit is 60 ps at TT, and SS reads about 1.2 times TT
set shift_path_leaf_slew 62
# distance, in um, within which a history register may take another leaf's clock net after routing
set shift_path_leaf_reach 15
set droute_end_iteration 64
# hold, in ps on the sign-off's extraction at FF, to which the last stages repair the ends outside the
# history's hops and mend the hops at their clocks and launching registers: the block's goal of 6 ps and
# 2 ps for the new cells' wires, which these stages can only estimate
set eco_hold_margin 8
set filler_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set extraction_rules $platform_dir/rcx_patterns.rules
set route_image_resolution 0.25
