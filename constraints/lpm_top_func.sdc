# Top level, functional mode

# Lookup and AHB clocks
create_clock -name clk -period 740 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Hold scan_en low, as it is outside shift. Every scan flop then loads its
# functional input and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The root array model has a typical view only, so it carries a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set lookup [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# Requests, parser adjacent
set_input_delay {*}$lookup -max 375 [get_ports req*]
set_input_delay {*}$lookup -min 0 [get_ports req*]

# Results, next-hop stage across the slice
set_output_delay {*}$lookup -max 415 [get_ports res*]
set_output_delay {*}$lookup -min 0 [get_ports res*]

# AHB-Lite slave and its reset
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$bus -max 900 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 900 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# The reset controller launches rst_n on a clk edge outside the block, as the
# parser launches a request, so rst_n gets the requests' share. The input
# registers at the north end of the spine take it directly, and the rest of
# the cycle carries it there from the west edge.
set_input_delay {*}$lookup -max 375 [get_ports rst_n]
set_input_delay {*}$lookup -min 0 [get_ports rst_n]

# Chains 0 to 9 are clocked by clk and chain 10 by hclk. In this mode the scan
# ports carry only the ends of the chains, which the chip's scan multiplexer
# takes beside the west edge, so they get 100 ps outside. The chains start and
# end anywhere in the top, and the rest of the period carries them to the edge.
set lookup_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set lookup_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$lookup -max 100 $lookup_scan_in
set_input_delay {*}$lookup -min 0 $lookup_scan_in
set_output_delay {*}$lookup -max 100 $lookup_scan_out
set_output_delay {*}$lookup -min 0 $lookup_scan_out
set_input_delay {*}$bus -max 100 [get_ports {scan_in[10]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$bus -max 100 [get_ports {scan_out[10]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[10]}]

# Crossings between clk and hclk
# The request and the engine's acknowledge, busy, timeout and reset flag each
# enter a two-flop synchronizer. Their wires are bounded to one clk period, so a
# level reaches the first stage within a cycle of the faster clock. The clocks
# have no phase relation, so the first stage has no hold check.
set request_first [get_cells {u_engine.u_request_sync.stage1*}]
set status_first [get_cells {u_ahb.u_acknowledge_sync.stage1* u_ahb.u_busy_sync.stage1* u_ahb.u_timeout_sync.stage1* u_ahb.u_reset_sync.stage1*}]
set_max_delay 740 -ignore_clock_latency -from [get_clocks hclk] -to $request_first
set_false_path -hold -from [get_clocks hclk] -to $request_first
set_max_delay 740 -ignore_clock_latency -from [get_clocks clk] -to $status_first
set_false_path -hold -from [get_clocks clk] -to $status_first

# The command payload is written at the edge that raises the request and held
# until the acknowledge is seen low. The engine loads it two clk edges after
# the request's first stage, so a bound of one clk period leaves a full period
# to spare, and no hold relation exists.
set payload [get_cells {u_ahb.data_word* u_ahb.command_word*}]
set_max_delay 740 -ignore_clock_latency -from $payload -to [get_clocks clk]
set_false_path -hold -from $payload -to [get_clocks clk]

# Write chain between the partitions
# Each partition passes a beat on with its copy mask shifted right, so the
# mask's top bit leaves it as a constant 0 (chain_out[79]) and its timing view
# has no arc to that pin. The next partition's chain_in[79] is held at that
# value, which leaves no endpoint untimed.
set_case_analysis 0 [get_pins {u_trie1/chain_in[79] u_trie2/chain_in[79] u_trie3/chain_in[79]}]
