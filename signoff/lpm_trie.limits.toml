# Witherite-LPM trie partition: limits from the specification's targets
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeram7_256x32 = 2.0 }

# lookup clock at the 1.35 GHz grade at the partition's clock pin, and the shift rate in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.74
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# outline at RTL freeze: the 53% partition utilization gives about 20,255 um2
[[goal]]
figure = "die_area_um2"
max = 20500.0
