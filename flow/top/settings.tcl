# Top level layout settings

# Kit
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}

# Blocks, found by master and by the stream number in the instance name
set partition_master lpm_trie
set partition_stream {u_trie(\d)}
set root_master fakeram7_2048x39
set root_stream {u_root(\d)}
set stream_quadrant {0 NW 1 SW 2 SE 3 NE}

# Outline. The die and the block places are fixed at release 1.2's, so that
# the chip floorplan stays as it is. The floorplan still derives them from the
# partition's abstract, and stops where that gives anything else.
set die_size {292.086 379.62}
set partition_places {0 {9.072 195.744 R0} 1 {9.072 0.042 MX} 2 {181.896 0.042 R180} 3 {181.896 195.744 MY}}
set root_places {0 {125.232 195.776 R180} 1 {125.232 17.232 MY} 2 {155.562 17.232 R0} 3 {155.562 195.776 MX}}
set west_strip 8.0
set partition_channel 6.0
set root_channel 10.0
set middle_channel 12.0
set centre_gap 12.0
set spine_end_min 16.0
set channel_max 12.0
set aspect_max 1.3
set macro_halo 0.54

# Pins, placed from release 1.2's table
set pin_table flow/top/pins.txt

# Power grid
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set mesh_m8_width 1.6
set mesh_m8_pitch 5.4
set mesh_m8_end 0.8
set mesh_m9_width 1.6
set mesh_m9_pitch 8.0
set mesh_spacing 1.0
set bump_pitch 50.0
set bump_pad 16.0
set bump_stagger 1

# Taps and fill
set tap_distance 25
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells [concat TAPCELL_ASAP7_75t_R $fill_cells]

# Routing. Clock nets that reach no register or macro, the H-tree's among
# them, keep to M6 and M7.
set signal_layers M2-M7
set clock_layers M6-M7
set top_routing_layer M7

# Layers of the top closed over the partitions
set partition_blocked_layers {M6 M7}

# Scan
set synchronizer_first {*_sync.stage1*}
set lookup_chains {8 9}
set bus_chain 10
set scan_buffer BUFx2_ASAP7_75t_R
set scan_enable_buffer BUFx4_ASAP7_75t_R

# Flops at the partition boundary and the cells they keep
set boundary_flops flow/top/boundary_flops.tsv

# Placement
set place_density 0.60
set max_fanout 24

# Spare cells, as in the partition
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
  engine  {u_engine.*}
  ahb     {u_ahb.*}
  root0   {u_root0.request_* u_root0.read_* u_root0.entry* u_root0.lookup_*}
  root1   {u_root1.request_* u_root1.read_* u_root1.entry* u_root1.lookup_*}
  root2   {u_root2.request_* u_root2.read_* u_root2.entry* u_root2.lookup_*}
  root3   {u_root3.request_* u_root3.read_* u_root3.entry* u_root3.lookup_*}
  return0 {u_return0.*}
  return1 {u_return1.*}
  return2 {u_return2.*}
  return3 {u_return3.*}
}
set spare_search_rows 40

# Spares that a fix has taken, by name
set spare_used {}

# Signals that a fix in each cluster reads, by RTL net or register name. Each
# must have wire or a pin on M4 or below within spare_reach of the cluster, so
# that the fix needs the lower masks alone.
set spare_reads {
  engine  {u_engine.phase* u_engine.busy u_engine.acknowledge u_engine.u_request_sync.stage2
           u_engine.root_pending* u_engine.copy_pending*}
  ahb     {ahb_hwdata* u_ahb.access_index* u_ahb.access_write u_ahb.phase*}
  root0   {u_root0.read_valid u_root0.entry_valid u_root0.lookup_valid u_root0.lookup_state*}
  root1   {u_root1.read_valid u_root1.entry_valid u_root1.lookup_valid u_root1.lookup_state*}
  root2   {u_root2.read_valid u_root2.entry_valid u_root2.lookup_valid u_root2.lookup_state*}
  root3   {u_root3.read_valid u_root3.entry_valid u_root3.lookup_valid u_root3.lookup_state*}
  return0 {u_return0.station_valid u_return0.station_hit u_return0.res_valid}
  return1 {u_return1.station_valid u_return1.station_hit u_return1.res_valid}
  return2 {u_return2.station_valid u_return2.station_hit u_return2.res_valid}
  return3 {u_return3.station_valid u_return3.station_hit u_return3.res_valid}
}
set spare_reach 10.8
set spare_reach_layer M4

# Revision field: a tie pair for each STATUS bit from 16 to 31, by wrapper
# instance name, placed beside the ahb spare cluster's cells
set field_instance {u_ahb.u_revision%d}
set field_first_bit 16
set field_last_bit 31
set field_cluster {spare_ahb_*}
set field_search_rows 40
set field_layers M2-M2
set field_nets {}
for {set bit $field_first_bit} {$bit <= $field_last_bit} {incr bit} {
  lappend field_nets "[format $field_instance $bit].bit_net"
}

# H-tree, found by the gates' wrapper names and the blocks' masters
set tap_gate {u_trie_gate(\d)}
set stream_gate {u_stream_gate(\d)}
set clock_gate_cells ICGx*
set htree_buffer BUFx16f_ASAP7_75t_L
set htree_rule htree_wide
set htree_width 0.16
set htree_nets {clock_trunk clock_bar clock_west_spine clock_east_spine}
set htree_spines {clock_west_spine clock_east_spine}
set htree_layers M6-M7
set htree_match 2
set htree_wire_layer M6
set tap_spread_max 25

# Clock trees below the centre tap and from hclk
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_root_buffer BUFx12f_ASAP7_75t_L
set tree_buffer_flavour L
set tree_wire_layer M5
set tree_max_skew 30
set balance_buffer BUFx4_ASAP7_75t_L
set balance_tolerance 10
set balance_stages_max 10
set partition_latency_estimate 150

# Launching registers against the partitions' registers, in ps of late arrival
# at SS as the tree stage estimates it: a gated group is delayed to
# launch_aim behind them, which keeps it behind at FF too, and a free group
# more than launch_early_max ahead gets a buffer; no stage may put a group
# more than launch_late_max behind, the port budgets' window at SS.
set launch_aim 25
set launch_early_max 20
set launch_late_max 50

# Timing repair. The routed layout keeps 10% of each slew and load limit free.
set setup_margin 5
set hold_margin 5
set limit_margin 10

# Power recovery after global routing. A change must leave 25 ps of setup
# slack at SS around the cell, above the 10 ps guard, so that the Vt lever that
# follows still finds margin; on the LVT tree the top's leakage already lies
# below the Vt stage's stop, so the top spends its margin here. Cells in an
# SRAM pin's cone keep 54 ps.
set recover_setup_guard 10
set recover_sram_guard 54
set recover_setup_floor 25
# Global route reads hold about 11 ps kinder than the routed extraction at the
# top (a removed rebuffer on a request input path read +5 ps here and -6.0 ps
# routed), so the stage keeps 16 ps where the flow's margin is 5.
set recover_hold_guard 16
set recover_limit_share 0.8
set recover_passes 3

# Activity for the recovery's power figures: the bench's full-load run where
# it is given, else a flat input activity
set recover_activity_scope lpm_tb/dut
set recover_default_activity 0.1

# Vt recovery. The stop is 10% below the leakage targets of the top's own
# cells (15.65 uW at TT, 105.86 uW at SS). The stage reads leakage without the
# bench's activity, which puts the base at 21.10 uW TT and 146.48 uW SS against
# the breakdown's 23.48 and 158.79, so the stop is scaled by those ratios.
set vt_steps {SL L L R}
set vt_guard 10
set vt_sram_guard 54
set vt_limit_share 0.9
set vt_slack_bins {25 50 100}
set vt_leakage_stop {typical 14.09e-6 slow 95.27e-6}
set vt_leakage_scale {typical 0.8985 slow 0.9225}
