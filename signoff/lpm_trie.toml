# Witherite-LPM trie partition, placed four times in the top
include = "signoff/lpm_trie.limits.toml"
design = "designs/lpm_trie.json"

[files]
synth = "build/lpm_trie/synth/lpm_trie.v"
def = "build/lpm_trie/final/lpm_trie.def"
gds = "build/lpm_trie/final/lpm_trie.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_trie_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_trie_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# the root arrays of the top, which the bench around the partition holds
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

# port budgets, derived in the specification from the top's stations and channel wires
[[timing.port]]
name = ["lk_in_*", "srst_n", "chain_in*", "scan_en", "scan_in*"]
input_ns = [0.03, 0.45]

[[timing.port]]
name = ["lk_out_*", "wr_pending", "scan_out*"]
output_ns = [0.0, 0.45]

# the write chain's next hop is the next partition's chain_in, whose minimum input delay is 30 ps
[[timing.port]]
name = ["chain_out*"]
output_ns = [-0.022, 0.45]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

[[allow]]
what = "constant_output"
names = ["chain_out[79]"]
reason = "the top bit of the copy mask is 0 once the mask has been shifted right for the next partition"

# hand-off views, which make handoff builds and make handoff-views copies into views/
[[rebuilt]]
committed = "views/lpm_trie/*.lef"
built = "build/handoff/lpm_trie/*.lef"

[[rebuilt]]
committed = "views/lpm_trie/*.lib"
built = "build/handoff/lpm_trie/*.lib"

[[rebuilt]]
committed = "views/lpm_trie/*.sdc"
built = "build/handoff/lpm_trie/*.sdc"

[[rebuilt]]
committed = "views/lpm_trie/*_chains.txt"
built = "build/handoff/lpm_trie/*_chains.txt"
