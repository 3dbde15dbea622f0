// Lookup subsystem top
module lpm_top (
  input  logic        req0_valid,
  input  logic [63:0] req0_key,
  input  logic        req0_family,
  input  logic [9:0]  req0_tag,

  input  logic        req1_valid,
  input  logic [63:0] req1_key,
  input  logic        req1_family,
  input  logic [9:0]  req1_tag,

  input  logic        req2_valid,
  input  logic [63:0] req2_key,
  input  logic        req2_family,
  input  logic [9:0]  req2_tag,

  input  logic        req3_valid,
  input  logic [63:0] req3_key,
  input  logic        req3_family,
  input  logic [9:0]  req3_tag,

  output logic        res0_valid,
  output logic        res0_hit,
  output logic [13:0] res0_next_hop,
  output logic [9:0]  res0_tag,

  output logic        res1_valid,
  output logic        res1_hit,
  output logic [13:0] res1_next_hop,
  output logic [9:0]  res1_tag,

  output logic        res2_valid,
  output logic        res2_hit,
  output logic [13:0] res2_next_hop,
  output logic [9:0]  res2_tag,

  output logic        res3_valid,
  output logic        res3_hit,
  output logic [13:0] res3_next_hop,
  output logic [9:0]  res3_tag,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp
);

  logic         lookup_reset_n;
  logic [3:0]   stream_reset_n;
  logic         engine_reset_n;

  logic [3:0]   gate_enable;
  logic [3:0]   stream_clock;
  logic [3:0]   trie_clock;

  logic         request;
  logic         acknowledge;
  logic [2:0]   command_target;
  logic [3:0]   command_mask;
  logic [10:0]  command_address;
  logic [127:0] command_data;
  logic         engine_busy;
  logic         engine_timeout;
  logic [3:0]   root_pending;
  logic [10:0]  root_address;
  logic [38:0]  root_data;
  logic [3:0]   root_written;
  logic [3:0]   chain_active;
  logic [3:0]   trie_pending;
  logic [80:0]  chain [5];

  logic         lookup_valid [4];
  logic [63:0]  lookup_key [4];
  logic [9:0]   lookup_tag [4];
  logic [1:0]   lookup_state [4];
  logic [9:0]   lookup_index [4];
  logic [6:0]   lookup_position [4];
  logic [13:0]  lookup_next_hop [4];
  logic         lookup_hit [4];

  logic         result_valid [4];
  logic         result_hit [4];
  logic [13:0]  result_next_hop [4];
  logic [9:0]   result_tag [4];

  // Register rst_n at the west edge and distribute the copies
  // Each stream copy resets its partition and its stations beside it, and the
  // engine copy is also the reset flag seen by the AHB slave.
  always_ff @(posedge clk) begin
    lookup_reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    stream_reset_n <= {4{lookup_reset_n}};
    engine_reset_n <= lookup_reset_n;
  end

  // AHB-Lite slave
  lpm_ahb_slave u_ahb (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .request         (request),
    .command_target  (command_target),
    .command_mask    (command_mask),
    .command_address (command_address),
    .command_data    (command_data),
    .acknowledge     (acknowledge),
    .engine_busy     (engine_busy),
    .engine_timeout  (engine_timeout),
    .lookup_reset_n  (engine_reset_n)
  );

  // Update engine and chain origin
  lpm_update_engine u_engine (
    .clk             (clk),
    .reset_n         (engine_reset_n),
    .request         (request),
    .command_target  (command_target),
    .command_mask    (command_mask),
    .command_address (command_address),
    .command_data    (command_data),
    .acknowledge     (acknowledge),
    .busy            (engine_busy),
    .timeout         (engine_timeout),
    .root_pending    (root_pending),
    .root_address    (root_address),
    .root_data       (root_data),
    .root_written    (root_written),
    .chain_out       (chain[0]),
    .chain_active    (chain_active),
    .wr_pending      (trie_pending),
    .scan_en         (scan_en)
  );

  // Stream 0
  lpm_stream_enable u_enable0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .lookup_reset_n (lookup_reset_n),
    .stream_reset_n (stream_reset_n[0]),
    .req_valid      (req0_valid),
    .engine_busy    (engine_busy),
    .chain_active   (chain_active[0]),
    .gate_enable    (gate_enable[0])
  );

  lpm_clock_gate u_stream_gate0 (
    .clk         (clk),
    .enable      (gate_enable[0]),
    .test_enable (scan_en),
    .gclk        (stream_clock[0])
  );

  lpm_clock_gate u_trie_gate0 (
    .clk         (clk),
    .enable      (gate_enable[0]),
    .test_enable (scan_en),
    .gclk        (trie_clock[0])
  );

  lpm_root_stage u_root0 (
    .clk             (clk),
    .gclk            (stream_clock[0]),
    .rst_n           (rst_n),
    .lookup_reset_n  (lookup_reset_n),
    .stream_reset_n  (stream_reset_n[0]),
    .req_valid       (req0_valid),
    .req_key         (req0_key),
    .req_family      (req0_family),
    .req_tag         (req0_tag),
    .gate_open       (gate_enable[0]),
    .write_request   (root_pending[0]),
    .write_address   (root_address),
    .write_data      (root_data),
    .write_done      (root_written[0]),
    .lookup_valid    (lookup_valid[0]),
    .lookup_key      (lookup_key[0]),
    .lookup_tag      (lookup_tag[0]),
    .lookup_state    (lookup_state[0]),
    .lookup_index    (lookup_index[0]),
    .lookup_position (lookup_position[0]),
    .lookup_next_hop (lookup_next_hop[0]),
    .lookup_hit      (lookup_hit[0])
  );

  lpm_trie u_trie0 (
    .clk             (trie_clock[0]),
    .srst_n          (stream_reset_n[0]),
    .lk_in_valid     (lookup_valid[0]),
    .lk_in_key       (lookup_key[0]),
    .lk_in_tag       (lookup_tag[0]),
    .lk_in_state     (lookup_state[0]),
    .lk_in_index     (lookup_index[0]),
    .lk_in_pos       (lookup_position[0]),
    .lk_in_next_hop  (lookup_next_hop[0]),
    .lk_in_hit       (lookup_hit[0]),
    .lk_out_valid    (result_valid[0]),
    .lk_out_hit      (result_hit[0]),
    .lk_out_next_hop (result_next_hop[0]),
    .lk_out_tag      (result_tag[0]),
    .chain_in        (chain[0]),
    .chain_out       (chain[1]),
    .wr_pending      (trie_pending[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0])
  );

  lpm_return_stage u_return0 (
    .gclk            (stream_clock[0]),
    .lookup_reset_n  (lookup_reset_n),
    .stream_reset_n  (stream_reset_n[0]),
    .result_valid    (result_valid[0]),
    .result_hit      (result_hit[0]),
    .result_next_hop (result_next_hop[0]),
    .result_tag      (result_tag[0]),
    .res_valid       (res0_valid),
    .res_hit         (res0_hit),
    .res_next_hop    (res0_next_hop),
    .res_tag         (res0_tag)
  );

  // Stream 1
  lpm_stream_enable u_enable1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .lookup_reset_n (lookup_reset_n),
    .stream_reset_n (stream_reset_n[1]),
    .req_valid      (req1_valid),
    .engine_busy    (engine_busy),
    .chain_active   (chain_active[1]),
    .gate_enable    (gate_enable[1])
  );

  lpm_clock_gate u_stream_gate1 (
    .clk         (clk),
    .enable      (gate_enable[1]),
    .test_enable (scan_en),
    .gclk        (stream_clock[1])
  );

  lpm_clock_gate u_trie_gate1 (
    .clk         (clk),
    .enable      (gate_enable[1]),
    .test_enable (scan_en),
    .gclk        (trie_clock[1])
  );

  lpm_root_stage u_root1 (
    .clk             (clk),
    .gclk            (stream_clock[1]),
    .rst_n           (rst_n),
    .lookup_reset_n  (lookup_reset_n),
    .stream_reset_n  (stream_reset_n[1]),
    .req_valid       (req1_valid),
    .req_key         (req1_key),
    .req_family      (req1_family),
    .req_tag         (req1_tag),
    .gate_open       (gate_enable[1]),
    .write_request   (root_pending[1]),
    .write_address   (root_address),
    .write_data      (root_data),
    .write_done      (root_written[1]),
    .lookup_valid    (lookup_valid[1]),
    .lookup_key      (lookup_key[1]),
    .lookup_tag      (lookup_tag[1]),
    .lookup_state    (lookup_state[1]),
    .lookup_index    (lookup_index[1]),
    .lookup_position (lookup_position[1]),
    .lookup_next_hop (lookup_next_hop[1]),
    .lookup_hit      (lookup_hit[1])
  );

  lpm_trie u_trie1 (
    .clk             (trie_clock[1]),
    .srst_n          (stream_reset_n[1]),
    .lk_in_valid     (lookup_valid[1]),
    .lk_in_key       (lookup_key[1]),
    .lk_in_tag       (lookup_tag[1]),
    .lk_in_state     (lookup_state[1]),
    .lk_in_index     (lookup_index[1]),
    .lk_in_pos       (lookup_position[1]),
    .lk_in_next_hop  (lookup_next_hop[1]),
    .lk_in_hit       (lookup_hit[1]),
    .lk_out_valid    (result_valid[1]),
    .lk_out_hit      (result_hit[1]),
    .lk_out_next_hop (result_next_hop[1]),
    .lk_out_tag      (result_tag[1]),
    .chain_in        (chain[1]),
    .chain_out       (chain[2]),
    .wr_pending      (trie_pending[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  lpm_return_stage u_return1 (
    .gclk            (stream_clock[1]),
    .lookup_reset_n  (lookup_reset_n),
    .stream_reset_n  (stream_reset_n[1]),
    .result_valid    (result_valid[1]),
    .result_hit      (result_hit[1]),
    .result_next_hop (result_next_hop[1]),
    .result_tag      (result_tag[1]),
    .res_valid       (res1_valid),
    .res_hit         (res1_hit),
    .res_next_hop    (res1_next_hop),
    .res_tag         (res1_tag)
  );

  // Stream 2
  lpm_stream_enable u_enable2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .lookup_reset_n (lookup_reset_n),
    .stream_reset_n (stream_reset_n[2]),
    .req_valid      (req2_valid),
    .engine_busy    (engine_busy),
    .chain_active   (chain_active[2]),
    .gate_enable    (gate_enable[2])
  );

  lpm_clock_gate u_stream_gate2 (
    .clk         (clk),
    .enable      (gate_enable[2]),
    .test_enable (scan_en),
    .gclk        (stream_clock[2])
  );

  lpm_clock_gate u_trie_gate2 (
    .clk         (clk),
    .enable      (gate_enable[2]),
    .test_enable (scan_en),
    .gclk        (trie_clock[2])
  );

  lpm_root_stage u_root2 (
    .clk             (clk),
    .gclk            (stream_clock[2]),
    .rst_n           (rst_n),
    .lookup_reset_n  (lookup_reset_n),
    .stream_reset_n  (stream_reset_n[2]),
    .req_valid       (req2_valid),
    .req_key         (req2_key),
    .req_family      (req2_family),
    .req_tag         (req2_tag),
    .gate_open       (gate_enable[2]),
    .write_request   (root_pending[2]),
    .write_address   (root_address),
    .write_data      (root_data),
    .write_done      (root_written[2]),
    .lookup_valid    (lookup_valid[2]),
    .lookup_key      (lookup_key[2]),
    .lookup_tag      (lookup_tag[2]),
    .lookup_state    (lookup_state[2]),
    .lookup_index    (lookup_index[2]),
    .lookup_position (lookup_position[2]),
    .lookup_next_hop (lookup_next_hop[2]),
    .lookup_hit      (lookup_hit[2])
  );

  lpm_trie u_trie2 (
    .clk             (trie_clock[2]),
    .srst_n          (stream_reset_n[2]),
    .lk_in_valid     (lookup_valid[2]),
    .lk_in_key       (lookup_key[2]),
    .lk_in_tag       (lookup_tag[2]),
    .lk_in_state     (lookup_state[2]),
    .lk_in_index     (lookup_index[2]),
    .lk_in_pos       (lookup_position[2]),
    .lk_in_next_hop  (lookup_next_hop[2]),
    .lk_in_hit       (lookup_hit[2]),
    .lk_out_valid    (result_valid[2]),
    .lk_out_hit      (result_hit[2]),
    .lk_out_next_hop (result_next_hop[2]),
    .lk_out_tag      (result_tag[2]),
    .chain_in        (chain[2]),
    .chain_out       (chain[3]),
    .wr_pending      (trie_pending[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  lpm_return_stage u_return2 (
    .gclk            (stream_clock[2]),
    .lookup_reset_n  (lookup_reset_n),
    .stream_reset_n  (stream_reset_n[2]),
    .result_valid    (result_valid[2]),
    .result_hit      (result_hit[2]),
    .result_next_hop (result_next_hop[2]),
    .result_tag      (result_tag[2]),
    .res_valid       (res2_valid),
    .res_hit         (res2_hit),
    .res_next_hop    (res2_next_hop),
    .res_tag         (res2_tag)
  );

  // Stream 3
  lpm_stream_enable u_enable3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .lookup_reset_n (lookup_reset_n),
    .stream_reset_n (stream_reset_n[3]),
    .req_valid      (req3_valid),
    .engine_busy    (engine_busy),
    .chain_active   (chain_active[3]),
    .gate_enable    (gate_enable[3])
  );

  lpm_clock_gate u_stream_gate3 (
    .clk         (clk),
    .enable      (gate_enable[3]),
    .test_enable (scan_en),
    .gclk        (stream_clock[3])
  );

  lpm_clock_gate u_trie_gate3 (
    .clk         (clk),
    .enable      (gate_enable[3]),
    .test_enable (scan_en),
    .gclk        (trie_clock[3])
  );

  lpm_root_stage u_root3 (
    .clk             (clk),
    .gclk            (stream_clock[3]),
    .rst_n           (rst_n),
    .lookup_reset_n  (lookup_reset_n),
    .stream_reset_n  (stream_reset_n[3]),
    .req_valid       (req3_valid),
    .req_key         (req3_key),
    .req_family      (req3_family),
    .req_tag         (req3_tag),
    .gate_open       (gate_enable[3]),
    .write_request   (root_pending[3]),
    .write_address   (root_address),
    .write_data      (root_data),
    .write_done      (root_written[3]),
    .lookup_valid    (lookup_valid[3]),
    .lookup_key      (lookup_key[3]),
    .lookup_tag      (lookup_tag[3]),
    .lookup_state    (lookup_state[3]),
    .lookup_index    (lookup_index[3]),
    .lookup_position (lookup_position[3]),
    .lookup_next_hop (lookup_next_hop[3]),
    .lookup_hit      (lookup_hit[3])
  );

  lpm_trie u_trie3 (
    .clk             (trie_clock[3]),
    .srst_n          (stream_reset_n[3]),
    .lk_in_valid     (lookup_valid[3]),
    .lk_in_key       (lookup_key[3]),
    .lk_in_tag       (lookup_tag[3]),
    .lk_in_state     (lookup_state[3]),
    .lk_in_index     (lookup_index[3]),
    .lk_in_pos       (lookup_position[3]),
    .lk_in_next_hop  (lookup_next_hop[3]),
    .lk_in_hit       (lookup_hit[3]),
    .lk_out_valid    (result_valid[3]),
    .lk_out_hit      (result_hit[3]),
    .lk_out_next_hop (result_next_hop[3]),
    .lk_out_tag      (result_tag[3]),
    .chain_in        (chain[3]),
    .chain_out       (chain[4]),
    .wr_pending      (trie_pending[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

  lpm_return_stage u_return3 (
    .gclk            (stream_clock[3]),
    .lookup_reset_n  (lookup_reset_n),
    .stream_reset_n  (stream_reset_n[3]),
    .result_valid    (result_valid[3]),
    .result_hit      (result_hit[3]),
    .result_next_hop (result_next_hop[3]),
    .result_tag      (result_tag[3]),
    .res_valid       (res3_valid),
    .res_hit         (res3_hit),
    .res_next_hop    (res3_next_hop),
    .res_tag         (res3_tag)
  );

  // Drive the top chains low until they are stitched
  assign scan_out[10:8] = 3'd0;

endmodule
