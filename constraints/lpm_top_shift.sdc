# Top level, scan shift mode

# Both clock ports carry the 100 MHz shift clock
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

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

# Scan ports. The tester reaches them through the chip's pads and scan routing,
# which take 40% of the shift period each way, and the chains keep the rest.
# The shift enable is left free, so that its edges into every flop and clock gate
# are timed here at the shift clock, while the functional mode holds it low.
set_input_delay {*}$lookup -max 4000 [get_ports scan_en]
set_input_delay {*}$lookup -min 0 [get_ports scan_en]
set lookup_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set lookup_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$lookup -max 4000 $lookup_scan_in
set_input_delay {*}$lookup -min 0 $lookup_scan_in
set_output_delay {*}$lookup -max 4000 $lookup_scan_out
set_output_delay {*}$lookup -min 0 $lookup_scan_out
set_input_delay {*}$bus -max 4000 [get_ports {scan_in[10]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$bus -max 4000 [get_ports {scan_out[10]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[10]}]

# The functional ports keep their functional budgets, so that every port stays
# constrained and its hold check is kept in this mode too.
set_input_delay {*}$lookup -max 375 [get_ports {req* rst_n}]
set_input_delay {*}$lookup -min 0 [get_ports {req* rst_n}]
set_output_delay {*}$lookup -max 415 [get_ports res*]
set_output_delay {*}$lookup -min 0 [get_ports res*]
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$bus -max 900 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 900 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# Crossings between clk and hclk
# The clock ports stay apart in shift, and no chain crosses between them. The
# first synchronizer stages are off the chains and what they load in shift is
# never used, so they keep the functional bound of one clk period and no hold
# check.
set request_first [get_cells {u_engine.u_request_sync.stage1*}]
set status_first [get_cells {u_ahb.u_acknowledge_sync.stage1* u_ahb.u_busy_sync.stage1* u_ahb.u_timeout_sync.stage1* u_ahb.u_reset_sync.stage1*}]
set_max_delay 740 -ignore_clock_latency -from [get_clocks hclk] -to $request_first
set_false_path -hold -from [get_clocks hclk] -to $request_first
set_max_delay 740 -ignore_clock_latency -from [get_clocks clk] -to $status_first
set_false_path -hold -from [get_clocks clk] -to $status_first

# The command payload registers are on chain 10 and load their scan inputs in
# shift, so their paths into the engine carry nothing. They keep the same bound
# and no hold check, as in functional mode.
set payload [get_cells {u_ahb.data_word* u_ahb.command_word*}]
set_max_delay 740 -ignore_clock_latency -from $payload -to [get_clocks clk]
set_false_path -hold -from $payload -to [get_clocks clk]

# Write chain between the partitions
# Each partition passes a beat on with its copy mask shifted right, so the
# mask's top bit leaves it as a constant 0 (chain_out[79]) and its timing view
# has no arc to that pin. The next partition's chain_in[79] is held at that
# value, which leaves no endpoint untimed.
set_case_analysis 0 [get_pins {u_trie1/chain_in[79] u_trie2/chain_in[79] u_trie3/chain_in[79]}]
