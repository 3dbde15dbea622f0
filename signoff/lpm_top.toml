# Witherite-LPM top level, with the four partitions as hardened blocks
include = ["signoff/lpm_top.limits.toml", "signoff/lpm_top.power.toml"]
design = "designs/lpm_top.json"
patience = 3

[files]
synth = "build/lpm_top/synth/lpm_top.v"
def = "build/lpm_top/final/lpm_top.def"
gds = "build/lpm_top/final/lpm_top.gds"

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

# revision field faults: each field bit inverted in its wrapper, and a reserved bit set
[[fault]]
patch = "tests/faults/field_bit16.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/field_bit17.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/field_bit18.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/field_bit19.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/field_bit20.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/field_bit21.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/field_bit22.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/field_bit23.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/field_bit24.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/field_bit25.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/field_bit26.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/field_bit27.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/field_bit28.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/field_bit29.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/field_bit30.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/field_bit31.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/field_reserved_bit15.patch"
fails = "bench"

# hand-off views, which make handoff builds and make handoff-views copies into views/
[[rebuilt]]
committed = "views/lpm_top/*.lef"
built = "build/handoff/lpm_top/*.lef"

[[rebuilt]]
committed = "views/lpm_top/*.lib"
built = "build/handoff/lpm_top/*.lib"

[[rebuilt]]
committed = "views/lpm_top/*.sdc"
built = "build/handoff/lpm_top/*.sdc"

[[rebuilt]]
committed = "views/lpm_top/*_chains.txt"
built = "build/handoff/lpm_top/*_chains.txt"
