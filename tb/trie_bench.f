tb/models/fakeram_256x128.sv
tb/models/fakeram7_256x32.sv
tb/models/ICGx2_ASAP7_75t_R.sv
rtl/lpm_clock_gate.sv
rtl/lpm_sram_256x128.sv
rtl/lpm_sram_256x32.sv
rtl/lpm_trie_level.sv
rtl/lpm_trie_leaf.sv
rtl/lpm_trie_backtrack.sv
rtl/lpm_trie_write.sv
rtl/lpm_trie.sv
tb/trie_tb.sv
