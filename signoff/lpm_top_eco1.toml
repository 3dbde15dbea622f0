# Witherite-LPM top level, metal revision 1 of release 2.0 (release 2.1)
include = "signoff/lpm_top_eco1.limits.toml"
design = "designs/lpm_top_eco1.json"
patience = 3

[files]
synth = "build/lpm_top_eco1/synth/lpm_top.v"
def = "build/lpm_top_eco1/final/lpm_top.def"
gds = "build/lpm_top_eco1/final/lpm_top.gds"

# metal revision 1 is the rebuilt 2.0 top changed in the lower metal and via layers
[frozen]
start = "build/lpm_top/final/lpm_top.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "the revision field is built from the ahb cluster's spare cells and tie nets, and only wires and vias on M4, V3 and below change"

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

# only the nets that the change names, and those that its pins leave, are
# routed again: nine in eco/revision_field/metal.eco
[[goal]]
figure = "nets_rerouted"
max = 9.0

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
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "lpm_trie"
lef = "build/lpm_trie/views/lpm_trie.lef"
gds = "build/lpm_trie/final/lpm_trie.gds"
lib = { slow = "build/lpm_trie/views/lpm_trie_slow.lib", typical = "build/lpm_trie/views/lpm_trie_typical.lib", fast = "build/lpm_trie/views/lpm_trie_fast.lib" }

# lookup-domain reset, launched on a clk edge like a request
[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.375]

# scan ports in functional mode, taken by the chip's scan multiplexer at the edge
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]

# scan ports in shift, 40% of the shift period outside
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# functional ports keep their functional budgets in shift
[[timing.port]]
name = ["req*"]
modes = ["shift"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["res*"]
modes = ["shift"]
output_ns = [0.0, 0.415]

[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# clock-domain crossings of the update path
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request*"]
reason = "command request of the four-phase handshake into the lookup domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_engine.acknowledge*", "u_engine.busy*", "u_engine.timeout*", "engine_reset_n*"]
reason = "acknowledge, busy, timeout and the lookup domain's reset flag into the AHB domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.data_word*", "u_ahb.command_word*"]
reason = "command payload, held stable from the request until the acknowledge is seen low"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a single-transfer slave tells only IDLE or BUSY from NONSEQ or SEQ, which bit 1 alone gives"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# mutants of the revision's new terms, planted in the RTL patch: each field
# bit and a reserved bit inverted
[[fault]]
patch = "tests/faults/eco1_revision_bit16.patch"
build = "make eco1-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_release_bit29.patch"
build = "make eco1-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_release_bit24.patch"
build = "make eco1-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_reserved_bit5.patch"
build = "make eco1-sources"
fails = "bench"

# hand-off views of the changed top, which make handoff builds and make
# handoff-views copies into views/
[[rebuilt]]
committed = "views/lpm_top_eco1/*.lef"
built = "build/handoff/lpm_top_eco1/*.lef"

[[rebuilt]]
committed = "views/lpm_top_eco1/*.lib"
built = "build/handoff/lpm_top_eco1/*.lib"

[[rebuilt]]
committed = "views/lpm_top_eco1/*.sdc"
built = "build/handoff/lpm_top_eco1/*.sdc"

[[rebuilt]]
committed = "views/lpm_top_eco1/*_chains.txt"
built = "build/handoff/lpm_top_eco1/*_chains.txt"

# bump feed points of the 2.0 top, as flow/top/bumps.py wrote them into
# signoff/lpm_top.power.toml; make check-power-sources-eco1 compares the two
[power.sources]
VDD = [["M9", 12.600, 9.477], ["M9", 12.600, 14.810], ["M9", 12.600, 20.143], ["M9", 4.600, 9.477], ["M9", 4.600, 14.810], ["M9", 4.600, 20.143], ["M9", 60.600, 9.477], ["M9", 60.600, 14.810], ["M9", 60.600, 20.143], ["M9", 52.600, 9.477], ["M9", 52.600, 14.810], ["M9", 52.600, 20.143], ["M9", 116.600, 9.477], ["M9", 116.600, 14.810], ["M9", 116.600, 20.143], ["M9", 108.600, 9.477], ["M9", 108.600, 14.810], ["M9", 108.600, 20.143], ["M9", 100.600, 9.477], ["M9", 100.600, 14.810], ["M9", 100.600, 20.143], ["M9", 164.600, 9.477], ["M9", 164.600, 14.810], ["M9", 164.600, 20.143], ["M9", 156.600, 9.477], ["M9", 156.600, 14.810], ["M9", 156.600, 20.143], ["M9", 212.600, 9.477], ["M9", 212.600, 14.810], ["M9", 212.600, 20.143], ["M9", 204.600, 9.477], ["M9", 204.600, 14.810], ["M9", 204.600, 20.143], ["M9", 260.600, 9.477], ["M9", 260.600, 14.810], ["M9", 260.600, 20.143], ["M9", 252.600, 9.477], ["M9", 252.600, 14.810], ["M9", 252.600, 20.143], ["M9", 36.600, 59.477], ["M9", 36.600, 64.810], ["M9", 36.600, 70.143], ["M9", 28.600, 59.477], ["M9", 28.600, 64.810], ["M9", 28.600, 70.143], ["M9", 84.600, 59.477], ["M9", 84.600, 64.810], ["M9", 84.600, 70.143], ["M9", 76.600, 59.477], ["M9", 76.600, 64.810], ["M9", 76.600, 70.143], ["M9", 140.600, 59.477], ["M9", 140.600, 64.810], ["M9", 140.600, 70.143], ["M9", 132.600, 59.477], ["M9", 132.600, 64.810], ["M9", 132.600, 70.143], ["M9", 188.600, 59.477], ["M9", 188.600, 64.810], ["M9", 188.600, 70.143], ["M9", 180.600, 59.477], ["M9", 180.600, 64.810], ["M9", 180.600, 70.143], ["M9", 236.600, 59.477], ["M9", 236.600, 64.810], ["M9", 236.600, 70.143], ["M9", 228.600, 59.477], ["M9", 228.600, 64.810], ["M9", 228.600, 70.143], ["M9", 284.600, 59.477], ["M9", 284.600, 64.810], ["M9", 284.600, 70.143], ["M9", 276.600, 59.477], ["M9", 276.600, 64.810], ["M9", 276.600, 70.143], ["M9", 12.600, 109.477], ["M9", 12.600, 114.810], ["M9", 12.600, 120.143], ["M9", 4.600, 109.477], ["M9", 4.600, 114.810], ["M9", 4.600, 120.143], ["M9", 60.600, 109.477], ["M9", 60.600, 114.810], ["M9", 60.600, 120.143], ["M9", 52.600, 109.477], ["M9", 52.600, 114.810], ["M9", 52.600, 120.143], ["M9", 116.600, 109.477], ["M9", 116.600, 114.810], ["M9", 116.600, 120.143], ["M9", 108.600, 109.477], ["M9", 108.600, 114.810], ["M9", 108.600, 120.143], ["M9", 100.600, 109.477], ["M9", 100.600, 114.810], ["M9", 100.600, 120.143], ["M9", 164.600, 109.477], ["M9", 164.600, 114.810], ["M9", 164.600, 120.143], ["M9", 156.600, 109.477], ["M9", 156.600, 114.810], ["M9", 156.600, 120.143], ["M9", 212.600, 109.477], ["M9", 212.600, 114.810], ["M9", 212.600, 120.143], ["M9", 204.600, 109.477], ["M9", 204.600, 114.810], ["M9", 204.600, 120.143], ["M9", 260.600, 109.477], ["M9", 260.600, 114.810], ["M9", 260.600, 120.143], ["M9", 252.600, 109.477], ["M9", 252.600, 114.810], ["M9", 252.600, 120.143], ["M9", 36.600, 159.477], ["M9", 36.600, 164.810], ["M9", 36.600, 170.143], ["M9", 28.600, 159.477], ["M9", 28.600, 164.810], ["M9", 28.600, 170.143], ["M9", 84.600, 159.477], ["M9", 84.600, 164.810], ["M9", 84.600, 170.143], ["M9", 76.600, 159.477], ["M9", 76.600, 164.810], ["M9", 76.600, 170.143], ["M9", 140.600, 159.477], ["M9", 140.600, 164.810], ["M9", 140.600, 170.143], ["M9", 132.600, 159.477], ["M9", 132.600, 164.810], ["M9", 132.600, 170.143], ["M9", 188.600, 159.477], ["M9", 188.600, 164.810], ["M9", 188.600, 170.143], ["M9", 180.600, 159.477], ["M9", 180.600, 164.810], ["M9", 180.600, 170.143], ["M9", 236.600, 159.477], ["M9", 236.600, 164.810], ["M9", 236.600, 170.143], ["M9", 228.600, 159.477], ["M9", 228.600, 164.810], ["M9", 228.600, 170.143], ["M9", 284.600, 159.477], ["M9", 284.600, 164.810], ["M9", 284.600, 170.143], ["M9", 276.600, 159.477], ["M9", 276.600, 164.810], ["M9", 276.600, 170.143], ["M9", 12.600, 209.477], ["M9", 12.600, 214.810], ["M9", 12.600, 220.143], ["M9", 4.600, 209.477], ["M9", 4.600, 214.810], ["M9", 4.600, 220.143], ["M9", 60.600, 209.477], ["M9", 60.600, 214.810], ["M9", 60.600, 220.143], ["M9", 52.600, 209.477], ["M9", 52.600, 214.810], ["M9", 52.600, 220.143], ["M9", 116.600, 209.477], ["M9", 116.600, 214.810], ["M9", 116.600, 220.143], ["M9", 108.600, 209.477], ["M9", 108.600, 214.810], ["M9", 108.600, 220.143], ["M9", 100.600, 209.477], ["M9", 100.600, 214.810], ["M9", 100.600, 220.143], ["M9", 164.600, 209.477], ["M9", 164.600, 214.810], ["M9", 164.600, 220.143], ["M9", 156.600, 209.477], ["M9", 156.600, 214.810], ["M9", 156.600, 220.143], ["M9", 212.600, 209.477], ["M9", 212.600, 214.810], ["M9", 212.600, 220.143], ["M9", 204.600, 209.477], ["M9", 204.600, 214.810], ["M9", 204.600, 220.143], ["M9", 260.600, 209.477], ["M9", 260.600, 214.810], ["M9", 260.600, 220.143], ["M9", 252.600, 209.477], ["M9", 252.600, 214.810], ["M9", 252.600, 220.143], ["M9", 36.600, 259.477], ["M9", 36.600, 264.810], ["M9", 36.600, 270.143], ["M9", 28.600, 259.477], ["M9", 28.600, 264.810], ["M9", 28.600, 270.143], ["M9", 84.600, 259.477], ["M9", 84.600, 264.810], ["M9", 84.600, 270.143], ["M9", 76.600, 259.477], ["M9", 76.600, 264.810], ["M9", 76.600, 270.143], ["M9", 140.600, 259.477], ["M9", 140.600, 264.810], ["M9", 140.600, 270.143], ["M9", 132.600, 259.477], ["M9", 132.600, 264.810], ["M9", 132.600, 270.143], ["M9", 188.600, 259.477], ["M9", 188.600, 264.810], ["M9", 188.600, 270.143], ["M9", 180.600, 259.477], ["M9", 180.600, 264.810], ["M9", 180.600, 270.143], ["M9", 236.600, 259.477], ["M9", 236.600, 264.810], ["M9", 236.600, 270.143], ["M9", 228.600, 259.477], ["M9", 228.600, 264.810], ["M9", 228.600, 270.143], ["M9", 284.600, 259.477], ["M9", 284.600, 264.810], ["M9", 284.600, 270.143], ["M9", 276.600, 259.477], ["M9", 276.600, 264.810], ["M9", 276.600, 270.143], ["M9", 12.600, 309.477], ["M9", 12.600, 314.810], ["M9", 12.600, 320.143], ["M9", 4.600, 309.477], ["M9", 4.600, 314.810], ["M9", 4.600, 320.143], ["M9", 60.600, 309.477], ["M9", 60.600, 314.810], ["M9", 60.600, 320.143], ["M9", 52.600, 309.477], ["M9", 52.600, 314.810], ["M9", 52.600, 320.143], ["M9", 116.600, 309.477], ["M9", 116.600, 314.810], ["M9", 116.600, 320.143], ["M9", 108.600, 309.477], ["M9", 108.600, 314.810], ["M9", 108.600, 320.143], ["M9", 100.600, 309.477], ["M9", 100.600, 314.810], ["M9", 100.600, 320.143], ["M9", 164.600, 309.477], ["M9", 164.600, 314.810], ["M9", 164.600, 320.143], ["M9", 156.600, 309.477], ["M9", 156.600, 314.810], ["M9", 156.600, 320.143], ["M9", 212.600, 309.477], ["M9", 212.600, 314.810], ["M9", 212.600, 320.143], ["M9", 204.600, 309.477], ["M9", 204.600, 314.810], ["M9", 204.600, 320.143], ["M9", 260.600, 309.477], ["M9", 260.600, 314.810], ["M9", 260.600, 320.143], ["M9", 252.600, 309.477], ["M9", 252.600, 314.810], ["M9", 252.600, 320.143], ["M9", 36.600, 359.477], ["M9", 36.600, 364.810], ["M9", 36.600, 370.143], ["M9", 28.600, 359.477], ["M9", 28.600, 364.810], ["M9", 28.600, 370.143], ["M9", 84.600, 359.477], ["M9", 84.600, 364.810], ["M9", 84.600, 370.143], ["M9", 76.600, 359.477], ["M9", 76.600, 364.810], ["M9", 76.600, 370.143], ["M9", 140.600, 359.477], ["M9", 140.600, 364.810], ["M9", 140.600, 370.143], ["M9", 132.600, 359.477], ["M9", 132.600, 364.810], ["M9", 132.600, 370.143], ["M9", 188.600, 359.477], ["M9", 188.600, 364.810], ["M9", 188.600, 370.143], ["M9", 180.600, 359.477], ["M9", 180.600, 364.810], ["M9", 180.600, 370.143], ["M9", 236.600, 359.477], ["M9", 236.600, 364.810], ["M9", 236.600, 370.143], ["M9", 228.600, 359.477], ["M9", 228.600, 364.810], ["M9", 228.600, 370.143], ["M9", 284.600, 359.477], ["M9", 284.600, 364.810], ["M9", 284.600, 370.143], ["M9", 276.600, 359.477], ["M9", 276.600, 364.810], ["M9", 276.600, 370.143]]
VSS = [["M9", 42.000, 9.477], ["M9", 42.000, 14.810], ["M9", 42.000, 20.143], ["M9", 34.000, 9.477], ["M9", 34.000, 14.810], ["M9", 34.000, 20.143], ["M9", 26.000, 9.477], ["M9", 26.000, 14.810], ["M9", 26.000, 20.143], ["M9", 90.000, 9.477], ["M9", 90.000, 14.810], ["M9", 90.000, 20.143], ["M9", 82.000, 9.477], ["M9", 82.000, 14.810], ["M9", 82.000, 20.143], ["M9", 138.000, 9.477], ["M9", 138.000, 14.810], ["M9", 138.000, 20.143], ["M9", 130.000, 9.477], ["M9", 130.000, 14.810], ["M9", 130.000, 20.143], ["M9", 186.000, 9.477], ["M9", 186.000, 14.810], ["M9", 186.000, 20.143], ["M9", 178.000, 9.477], ["M9", 178.000, 14.810], ["M9", 178.000, 20.143], ["M9", 242.000, 9.477], ["M9", 242.000, 14.810], ["M9", 242.000, 20.143], ["M9", 234.000, 9.477], ["M9", 234.000, 14.810], ["M9", 234.000, 20.143], ["M9", 226.000, 9.477], ["M9", 226.000, 14.810], ["M9", 226.000, 20.143], ["M9", 290.000, 9.477], ["M9", 290.000, 14.810], ["M9", 290.000, 20.143], ["M9", 282.000, 9.477], ["M9", 282.000, 14.810], ["M9", 282.000, 20.143], ["M9", 10.000, 59.477], ["M9", 10.000, 64.810], ["M9", 10.000, 70.143], ["M9", 2.000, 59.477], ["M9", 2.000, 64.810], ["M9", 2.000, 70.143], ["M9", 66.000, 59.477], ["M9", 66.000, 64.810], ["M9", 66.000, 70.143], ["M9", 58.000, 59.477], ["M9", 58.000, 64.810], ["M9", 58.000, 70.143], ["M9", 50.000, 59.477], ["M9", 50.000, 64.810], ["M9", 50.000, 70.143], ["M9", 114.000, 59.477], ["M9", 114.000, 64.810], ["M9", 114.000, 70.143], ["M9", 106.000, 59.477], ["M9", 106.000, 64.810], ["M9", 106.000, 70.143], ["M9", 162.000, 59.477], ["M9", 162.000, 64.810], ["M9", 162.000, 70.143], ["M9", 154.000, 59.477], ["M9", 154.000, 64.810], ["M9", 154.000, 70.143], ["M9", 210.000, 59.477], ["M9", 210.000, 64.810], ["M9", 210.000, 70.143], ["M9", 202.000, 59.477], ["M9", 202.000, 64.810], ["M9", 202.000, 70.143], ["M9", 266.000, 59.477], ["M9", 266.000, 64.810], ["M9", 266.000, 70.143], ["M9", 258.000, 59.477], ["M9", 258.000, 64.810], ["M9", 258.000, 70.143], ["M9", 250.000, 59.477], ["M9", 250.000, 64.810], ["M9", 250.000, 70.143], ["M9", 42.000, 109.477], ["M9", 42.000, 114.810], ["M9", 42.000, 120.143], ["M9", 34.000, 109.477], ["M9", 34.000, 114.810], ["M9", 34.000, 120.143], ["M9", 26.000, 109.477], ["M9", 26.000, 114.810], ["M9", 26.000, 120.143], ["M9", 90.000, 109.477], ["M9", 90.000, 114.810], ["M9", 90.000, 120.143], ["M9", 82.000, 109.477], ["M9", 82.000, 114.810], ["M9", 82.000, 120.143], ["M9", 138.000, 109.477], ["M9", 138.000, 114.810], ["M9", 138.000, 120.143], ["M9", 130.000, 109.477], ["M9", 130.000, 114.810], ["M9", 130.000, 120.143], ["M9", 186.000, 109.477], ["M9", 186.000, 114.810], ["M9", 186.000, 120.143], ["M9", 178.000, 109.477], ["M9", 178.000, 114.810], ["M9", 178.000, 120.143], ["M9", 242.000, 109.477], ["M9", 242.000, 114.810], ["M9", 242.000, 120.143], ["M9", 234.000, 109.477], ["M9", 234.000, 114.810], ["M9", 234.000, 120.143], ["M9", 226.000, 109.477], ["M9", 226.000, 114.810], ["M9", 226.000, 120.143], ["M9", 290.000, 109.477], ["M9", 290.000, 114.810], ["M9", 290.000, 120.143], ["M9", 282.000, 109.477], ["M9", 282.000, 114.810], ["M9", 282.000, 120.143], ["M9", 10.000, 159.477], ["M9", 10.000, 164.810], ["M9", 10.000, 170.143], ["M9", 2.000, 159.477], ["M9", 2.000, 164.810], ["M9", 2.000, 170.143], ["M9", 66.000, 159.477], ["M9", 66.000, 164.810], ["M9", 66.000, 170.143], ["M9", 58.000, 159.477], ["M9", 58.000, 164.810], ["M9", 58.000, 170.143], ["M9", 50.000, 159.477], ["M9", 50.000, 164.810], ["M9", 50.000, 170.143], ["M9", 114.000, 159.477], ["M9", 114.000, 164.810], ["M9", 114.000, 170.143], ["M9", 106.000, 159.477], ["M9", 106.000, 164.810], ["M9", 106.000, 170.143], ["M9", 162.000, 159.477], ["M9", 162.000, 164.810], ["M9", 162.000, 170.143], ["M9", 154.000, 159.477], ["M9", 154.000, 164.810], ["M9", 154.000, 170.143], ["M9", 210.000, 159.477], ["M9", 210.000, 164.810], ["M9", 210.000, 170.143], ["M9", 202.000, 159.477], ["M9", 202.000, 164.810], ["M9", 202.000, 170.143], ["M9", 266.000, 159.477], ["M9", 266.000, 164.810], ["M9", 266.000, 170.143], ["M9", 258.000, 159.477], ["M9", 258.000, 164.810], ["M9", 258.000, 170.143], ["M9", 250.000, 159.477], ["M9", 250.000, 164.810], ["M9", 250.000, 170.143], ["M9", 42.000, 209.477], ["M9", 42.000, 214.810], ["M9", 42.000, 220.143], ["M9", 34.000, 209.477], ["M9", 34.000, 214.810], ["M9", 34.000, 220.143], ["M9", 26.000, 209.477], ["M9", 26.000, 214.810], ["M9", 26.000, 220.143], ["M9", 90.000, 209.477], ["M9", 90.000, 214.810], ["M9", 90.000, 220.143], ["M9", 82.000, 209.477], ["M9", 82.000, 214.810], ["M9", 82.000, 220.143], ["M9", 138.000, 209.477], ["M9", 138.000, 214.810], ["M9", 138.000, 220.143], ["M9", 130.000, 209.477], ["M9", 130.000, 214.810], ["M9", 130.000, 220.143], ["M9", 186.000, 209.477], ["M9", 186.000, 214.810], ["M9", 186.000, 220.143], ["M9", 178.000, 209.477], ["M9", 178.000, 214.810], ["M9", 178.000, 220.143], ["M9", 242.000, 209.477], ["M9", 242.000, 214.810], ["M9", 242.000, 220.143], ["M9", 234.000, 209.477], ["M9", 234.000, 214.810], ["M9", 234.000, 220.143], ["M9", 226.000, 209.477], ["M9", 226.000, 214.810], ["M9", 226.000, 220.143], ["M9", 290.000, 209.477], ["M9", 290.000, 214.810], ["M9", 290.000, 220.143], ["M9", 282.000, 209.477], ["M9", 282.000, 214.810], ["M9", 282.000, 220.143], ["M9", 10.000, 259.477], ["M9", 10.000, 264.810], ["M9", 10.000, 270.143], ["M9", 2.000, 259.477], ["M9", 2.000, 264.810], ["M9", 2.000, 270.143], ["M9", 66.000, 259.477], ["M9", 66.000, 264.810], ["M9", 66.000, 270.143], ["M9", 58.000, 259.477], ["M9", 58.000, 264.810], ["M9", 58.000, 270.143], ["M9", 50.000, 259.477], ["M9", 50.000, 264.810], ["M9", 50.000, 270.143], ["M9", 114.000, 259.477], ["M9", 114.000, 264.810], ["M9", 114.000, 270.143], ["M9", 106.000, 259.477], ["M9", 106.000, 264.810], ["M9", 106.000, 270.143], ["M9", 162.000, 259.477], ["M9", 162.000, 264.810], ["M9", 162.000, 270.143], ["M9", 154.000, 259.477], ["M9", 154.000, 264.810], ["M9", 154.000, 270.143], ["M9", 210.000, 259.477], ["M9", 210.000, 264.810], ["M9", 210.000, 270.143], ["M9", 202.000, 259.477], ["M9", 202.000, 264.810], ["M9", 202.000, 270.143], ["M9", 266.000, 259.477], ["M9", 266.000, 264.810], ["M9", 266.000, 270.143], ["M9", 258.000, 259.477], ["M9", 258.000, 264.810], ["M9", 258.000, 270.143], ["M9", 250.000, 259.477], ["M9", 250.000, 264.810], ["M9", 250.000, 270.143], ["M9", 42.000, 309.477], ["M9", 42.000, 314.810], ["M9", 42.000, 320.143], ["M9", 34.000, 309.477], ["M9", 34.000, 314.810], ["M9", 34.000, 320.143], ["M9", 26.000, 309.477], ["M9", 26.000, 314.810], ["M9", 26.000, 320.143], ["M9", 90.000, 309.477], ["M9", 90.000, 314.810], ["M9", 90.000, 320.143], ["M9", 82.000, 309.477], ["M9", 82.000, 314.810], ["M9", 82.000, 320.143], ["M9", 138.000, 309.477], ["M9", 138.000, 314.810], ["M9", 138.000, 320.143], ["M9", 130.000, 309.477], ["M9", 130.000, 314.810], ["M9", 130.000, 320.143], ["M9", 186.000, 309.477], ["M9", 186.000, 314.810], ["M9", 186.000, 320.143], ["M9", 178.000, 309.477], ["M9", 178.000, 314.810], ["M9", 178.000, 320.143], ["M9", 242.000, 309.477], ["M9", 242.000, 314.810], ["M9", 242.000, 320.143], ["M9", 234.000, 309.477], ["M9", 234.000, 314.810], ["M9", 234.000, 320.143], ["M9", 226.000, 309.477], ["M9", 226.000, 314.810], ["M9", 226.000, 320.143], ["M9", 290.000, 309.477], ["M9", 290.000, 314.810], ["M9", 290.000, 320.143], ["M9", 282.000, 309.477], ["M9", 282.000, 314.810], ["M9", 282.000, 320.143], ["M9", 10.000, 359.477], ["M9", 10.000, 364.810], ["M9", 10.000, 370.143], ["M9", 2.000, 359.477], ["M9", 2.000, 364.810], ["M9", 2.000, 370.143], ["M9", 66.000, 359.477], ["M9", 66.000, 364.810], ["M9", 66.000, 370.143], ["M9", 58.000, 359.477], ["M9", 58.000, 364.810], ["M9", 58.000, 370.143], ["M9", 50.000, 359.477], ["M9", 50.000, 364.810], ["M9", 50.000, 370.143], ["M9", 114.000, 359.477], ["M9", 114.000, 364.810], ["M9", 114.000, 370.143], ["M9", 106.000, 359.477], ["M9", 106.000, 364.810], ["M9", 106.000, 370.143], ["M9", 162.000, 359.477], ["M9", 162.000, 364.810], ["M9", 162.000, 370.143], ["M9", 154.000, 359.477], ["M9", 154.000, 364.810], ["M9", 154.000, 370.143], ["M9", 210.000, 359.477], ["M9", 210.000, 364.810], ["M9", 210.000, 370.143], ["M9", 202.000, 359.477], ["M9", 202.000, 364.810], ["M9", 202.000, 370.143], ["M9", 266.000, 359.477], ["M9", 266.000, 364.810], ["M9", 266.000, 370.143], ["M9", 258.000, 359.477], ["M9", 258.000, 364.810], ["M9", 258.000, 370.143], ["M9", 250.000, 359.477], ["M9", 250.000, 364.810], ["M9", 250.000, 370.143]]
