# Witherite-LPM top level: limits from the specification's targets
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_2048x39 = 8.0 }

# lookup clock at the 1.35 GHz grade and AHB clock in functional mode, both clocks at the shift rate in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.74
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# request inputs, parser adjacent
[[timing.port]]
name = ["req*"]
modes = ["func"]
input_ns = [0.0, 0.375]

# results, next-hop stage across the slice
[[timing.port]]
name = ["res*"]
modes = ["func"]
output_ns = [0.0, 0.415]

# AHB-Lite slave, its reset included
[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# drive and load of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# sustained lookup rate from the testbench's workload run
[[goal]]
figure = "bench_lookups_per_cycle"
min = 4.0

# outline at RTL freeze: four partitions at 53% utilization, the root spine and
# channels of at most 12 um give about 110,900 um2
[[goal]]
figure = "die_area_um2"
max = 112500.0
