# Trie partition, scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so they carry a wider derate than the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan and remaining inputs
# The shift enable is left free here, so that both its edges and the capture
# paths are timed at the shift clock.
set budget_inputs [get_ports {lk_in_* srst_n chain_in[*] scan_en scan_in[*]}]
set_input_delay {*}$outside -max 450 $budget_inputs
set_input_delay {*}$outside -min 30 $budget_inputs

# Scan and remaining outputs
set budget_outputs [get_ports {lk_out_* chain_out[*] wr_pending scan_out[*]}]
set_output_delay {*}$outside -max 450 $budget_outputs
set_output_delay {*}$outside -min 0 $budget_outputs

# The write chain's next hop is the next partition's chain_in, whose minimum
# input delay is 30 ps. A chain_out pin must therefore change no sooner than
# 30 ps after the mean clock arrival, the 8 ps of hold uncertainty included.
set_output_delay {*}$outside -min -22 [get_ports {chain_out[*]}]
