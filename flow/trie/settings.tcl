# Trie partition layout settings

# Kit
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R

# Outline. It is fixed at release 1.2's, so that the chip floorplan stays as
# it is, and the utilization target is met by the netlist, not by the width.
set die_size {110.16 183.87}
set target_utilization 53.0
set utilization_tolerance 1.0
set layout_growth 0.15
set core_margin 0.27
set aspect_target 1.53

# Macro rows, columns and keep-outs
set row_corridor 15.0
set macro_halo 1.08
set macro_spacing 0.072
set strip_clearance 0.024
set logic_channel_min 16.0
set leaf_unit_pattern leaf

# Pins, placed from release 1.2's table
set pin_table flow/trie/pins.txt
set pin_layer_east M4
set pin_layer_south M5

# Power grid
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
set edge_strap_inset 2.5
set macro_pin_strap_inset 0.24

# Taps
set tap_distance 25

# Routing. Clock wires keep to M4 and M5, whose resistance the tree is priced at.
set signal_layers M2-M5
set clock_layers M4-M5
set top_routing_layer M5

# Placement
set place_density 0.60
set max_fanout 24

# Spare cells, one set in each cluster, placed after global placement beside
# the flops that a fix would touch. Each input is tied to the level that turns
# off the cell's series stack, and a spare flop's clock pin joins the clock of
# those flops.
set spare_ties {TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}
set spare_mix {
  {inv   INVx2_ASAP7_75t_R   2 low}
  {buf   BUFx2_ASAP7_75t_R   2 low}
  {nand2 NAND2x1_ASAP7_75t_R 2 low}
  {nor2  NOR2x1_ASAP7_75t_R  2 high}
  {aoi22 AOI22x1_ASAP7_75t_R 1 low}
  {oai22 OAI22x1_ASAP7_75t_R 1 high}
  {ao22  AO22x1_ASAP7_75t_R  1 low}
  {flop  SDFHx1_ASAP7_75t_R  2 low}
}
set spare_clusters {
  level1 {u_level1.g_walk.* u_level1.out_index* u_level1.out_position*}
  level2 {u_level2.g_walk.* u_level2.out_index* u_level2.out_position*}
  level3 {u_level3.g_walk.* u_level3.out_index* u_level3.out_position*}
  level4 {u_level4.g_last.* u_level4.out_index* u_level4.out_state*}
  leaf   {u_leaf.read_key* u_leaf.entry_difference* u_leaf.entry_mismatch*}
  write  {u_write.*}
  input  {stage_*}
  output {u_backtrack2.out_*}
}
set spare_search_rows 40

# Spares that a fix has taken, by name
set spare_used {}

# Signals that a fix in each cluster reads, kept within reach on M4 and below
set spare_reads {
  level1 {u_level1.node_valid u_level1.node_state* u_level1.g_walk.node_position*}
  level2 {u_level2.node_valid u_level2.node_state* u_level2.g_walk.node_position*}
  level3 {u_level3.node_valid u_level3.node_state* u_level3.g_walk.node_position*}
  level4 {u_level4.node_valid u_level4.node_state* u_level4.g_last.node_kind*}
  leaf   {u_leaf.entry_valid u_leaf.entry_leaf u_leaf.entry_backtrack_valid u_leaf.entry_mismatch*}
  write  {u_write.beat_valid u_write.staged u_write.wr_pending u_write.level_pending*}
  input  {stage_valid* stage_state*}
  output {u_backtrack2.out_valid u_backtrack2.out_hit}
}
set spare_reach 10.8
set spare_reach_layer M4

# Scan
set scan_chains 2
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_skip {*_sync.stage1*}
set clock_gate_cells ICGx*
set scan_band_height 10.8
set scan_enable_leaf_fanout 16
set scan_enable_branch_fanout 8
set scan_enable_leaf_buffer BUFx4f_ASAP7_75t_R
set scan_enable_branch_buffer BUFx8_ASAP7_75t_R

# Clock tree
set clock_wire_layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_gate_offset 2.16
set pin_enable_gates u_write.u_beat_gate.*
set gate_clock_delays {
  u_write.u_beat_gate.*    {BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
  u_write.u_staging_gate.* {BUFx4f_ASAP7_75t_L}
}
set clock_max_skew 30
set clock_tap_offset 2.0
set node_macro fakeram_256x128
set sram_clock_buffer BUFx12_ASAP7_75t_L
set sram_branch_lead 95
set sram_branch_per_um 1.0
set sram_buffer_offset 2.0
set sram_lead_min 40
set sram_lead_max 47
set sram_tap_lead_bias 9.5
set sram_stage_buffers {BUFx4f_ASAP7_75t_L 14 BUFx6f_ASAP7_75t_L 15 BUFx12_ASAP7_75t_L 20}
set sram_branch_lead_bias -5
set sram_trials 10

# Timing repair. Slew and load are repaired with room for what detailed
# routing adds to the global route's wires. The routed layout keeps 10% of
# each limit free, for the top's wires and straps over the partition.
set slew_margin 20
set cap_margin 20
set corridor_buffer BUFx4f_ASAP7_75t_R
set setup_margin 5
set hold_margin 5
set limit_margin 10

# Power recovery after global routing. A change must leave 40 ps of setup
# slack at SS around the cell, above the 10 ps guard, so that the clock and Vt
# levers that follow still find margin. Cells in an SRAM pin's cone keep 54 ps.
set recover_setup_guard 10
set recover_sram_guard 54
set recover_setup_floor 40
set recover_hold_guard 5
set recover_limit_share 0.8
set recover_passes 3

# Activity for the recovery's power figures: the bench's full-load run where
# it is given, else a flat input activity
set recover_activity_scope lpm_tb/dut/u_trie0
set recover_default_activity 0.1

# Global routing. No layer keeps capacity back. The congestion map is hot only
# at the macro pin edges and the corridor mouths, which an adjustment cannot
# widen, and the route ends with no overflow.
set route_adjustments {}

# Fill
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Vt recovery. The stop is 10% below the leakage targets of one copy (2.753 uW
# at TT, 25.43 uW at SS), so that later metal revisions keep some margin.
# The stage reads leakage without the bench's activity, which puts the base at
# 4.175 uW TT and 36.25 uW SS against the breakdown's 4.13 and 38.14, so the
# stop is scaled by those ratios.
set vt_steps {SL L L R}
set vt_guard 10
set vt_sram_guard 54
set vt_limit_share 0.9
set vt_slack_bins {25 50 100}
set vt_leakage_stop {typical 2.478e-6 slow 22.89e-6}
set vt_leakage_scale {typical 1.0109 slow 0.9505}
