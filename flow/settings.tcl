# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_2048x39 fakeram_256x128}
set vt_flavours {LVT SLVT}
set cell_groups {AO INVBUF OA SEQ SIMPLE}
set slow_corner SS
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl
set thread_count 4

# Flops without a scan twin, asynchronous flops and the cells that scan and clock gating place by hand
# stay out of every repair.
set dont_use_cells {*DFFHQx4* *DFFLQx4* *DFFASRHQN* *SDF* *ICG* *DLL* *DHL*}

# routing layers
set signal_layers {M1 M7}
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
set banks_per_row 4
set bank_channel 4.32
set bank_end_margin 6.48
set macro_halo 1.08
set macro_pin_layer M4
set macro_access_layer M5
set channel_mouth_depth 3.24
set tap_block_gap 0.0
set trigger_pin_span 24.0
set pin_min_distance 2
set tapcell_master TAPCELL_ASAP7_75t_L
set tapcell_distance 25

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

# power grid
set rail_width 0.018
set mesh_layer_horizontal M8
set mesh_layer_vertical M9
set mesh_width 1.6
set mesh_spacing 1.0
set mesh_pitch_target 21.6
set mesh_pin_layer M9
set macro_strap_layer M6
set macro_strap_width 0.544
set macro_strap_pitch 3.24
set macro_pin_strip 3.0
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set stack_max_columns 4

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
set scan_buffer_master BUFx4_ASAP7_75t_L
set scan_buffer_fanout 24
set scan_enable_port scan_en
set scan_in_pattern {scan_in[*]}
set scan_out_pattern {scan_out[*]}
set synchronizer_pattern {*sync*}
set scan_chain_tolerance 0.10

# placement
# Units start in the order of the data from west to east, as shares of the core width; the placer
# then moves them freely. The ring banks' own logic starts beside its bank.
set unit_zones {
  {{u_ingest.* u_ing_to_core.* u_ing_reset_sync.*}                      0.00 0.15}
  {{u_trigger.* u_rewind.* u_core_reset_sync.*}                         0.30 0.55}
  {{u_fir.* u_tap_store.*}                                              0.50 0.92}
  {{u_out_packer.* u_out_fifo.* u_out_link.* u_out_reset_sync.*}        0.92 1.00}
}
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
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_delay_buffer BUFx8_ASAP7_75t_SL
set cts_max_skew 40
set cts_max_slew 65
set crossing_clock_tolerance 10
set macro_clock_lead 30
set repeater_distance 60
set repeater_delay 25
set cts_setup_margin 10
set hold_margin 5

# routing
set route_thread_count 8
set groute_setup_margin 5
set route_hold_margin 2
set droute_end_iteration 64
set filler_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set extraction_rules $platform_dir/rcx_patterns.rules
set route_image_resolution 0.25
