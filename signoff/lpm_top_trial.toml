# Witherite-LPM top level, trial flip of revision field bit 16 on the routed base
#
# The trial is never released: only its frozen check is run on it.
include = ["signoff/lpm_top.limits.toml", "signoff/lpm_top.power.toml"]
design = "designs/lpm_top_trial.json"
patience = 3

[files]
def = "build/lpm_top_trial/final/lpm_top.def"
gds = "build/lpm_top_trial/final/lpm_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_top_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "lpm_trie"
lef = "build/lpm_trie/views/lpm_trie.lef"
gds = "build/lpm_trie/final/lpm_trie.gds"
lib = { slow = "build/lpm_trie/views/lpm_trie_slow.lib", typical = "build/lpm_trie/views/lpm_trie_typical.lib", fast = "build/lpm_trie/views/lpm_trie_fast.lib" }

# the flip swaps two nets between the two tie pins of bit 16, so the
# netlist's connections change and its logic with them
[frozen]
start = "build/lpm_top/final/lpm_top.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M3", "M4", "M5", "M6", "M7", "M8", "M9", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "a revision field bit is turned by its bit net and open net alone, on M2 and V1 and the tie pins on M1"

# no cell added, removed, moved or resized, fill and taps included
[[goal]]
figure = "cells_added"
max = 0.0

[[goal]]
figure = "cells_removed"
max = 0.0

[[goal]]
figure = "cells_moved"
max = 0.0

[[goal]]
figure = "cells_resized"
max = 0.0

# the bit net and the open net of bit 16, and no other
[[goal]]
figure = "nets_rerouted"
max = 2.0
