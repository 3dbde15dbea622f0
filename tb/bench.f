rtl/lpm_ahb_slave.sv
rtl/lpm_revision_bit.sv
rtl/lpm_clock_gate.sv
rtl/lpm_return_stage.sv
rtl/lpm_root_stage.sv
rtl/lpm_sram_2048x39.sv
rtl/lpm_sram_256x128.sv
rtl/lpm_sram_256x32.sv
rtl/lpm_stream_enable.sv
rtl/lpm_sync.sv
rtl/lpm_top.sv
rtl/lpm_trie.sv
rtl/lpm_trie_backtrack.sv
rtl/lpm_trie_leaf.sv
rtl/lpm_trie_level.sv
rtl/lpm_trie_write.sv
rtl/lpm_update_engine.sv
tb/models/ICGx2_ASAP7_75t_R.sv
tb/models/TIEHIx1_ASAP7_75t_R.sv
tb/models/TIELOx1_ASAP7_75t_R.sv
tb/models/fakeram7_2048x39.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x128.sv
tb/lpm_tb.sv
tb/lpm_gate_check.sv
tb/lpm_enable_check.sv
