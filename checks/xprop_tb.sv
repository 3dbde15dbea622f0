// Unknown control outputs after reset
`timescale 1ns/1ps

module xprop_tb;

  localparam real CLOCK_NS = 0.740;
  localparam real BUS_CLOCK_NS = 2.0;
  localparam int LOOKUP_RESET_CYCLES = 16;
  localparam int BUS_RESET_CYCLES = 8;
  localparam int TRAFFIC_CYCLES = 600;
  localparam bit [1:0] HTRANS_IDLE = 2'b00;
  localparam bit [1:0] HTRANS_NONSEQ = 2'b10;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic [3:0]  req_valid = '0;
  logic [63:0] req_key [4];
  logic [3:0]  req_family;
  logic [9:0]  req_tag [4];
  wire  [3:0]  res_valid;
  wire  [3:0]  res_hit;
  wire  [13:0] res_next_hop [4];
  wire  [9:0]  res_tag [4];

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 'x;
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
  logic        ahb_hwrite = 'x;
  logic [2:0]  ahb_hsize = 'x;
  logic [31:0] ahb_hwdata = 'x;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire  [10:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  lpm_top dut (
    .req0_valid    (req_valid[0]),
    .req0_key      (req_key[0]),
    .req0_family   (req_family[0]),
    .req0_tag      (req_tag[0]),
    .req1_valid    (req_valid[1]),
    .req1_key      (req_key[1]),
    .req1_family   (req_family[1]),
    .req1_tag      (req_tag[1]),
    .req2_valid    (req_valid[2]),
    .req2_key      (req_key[2]),
    .req2_family   (req_family[2]),
    .req2_tag      (req_tag[2]),
    .req3_valid    (req_valid[3]),
    .req3_key      (req_key[3]),
    .req3_family   (req_family[3]),
    .req3_tag      (req_tag[3]),
    .res0_valid    (res_valid[0]),
    .res0_hit      (res_hit[0]),
    .res0_next_hop (res_next_hop[0]),
    .res0_tag      (res_tag[0]),
    .res1_valid    (res_valid[1]),
    .res1_hit      (res_hit[1]),
    .res1_next_hop (res_next_hop[1]),
    .res1_tag      (res_tag[1]),
    .res2_valid    (res_valid[2]),
    .res2_hit      (res_hit[2]),
    .res2_next_hop (res_next_hop[2]),
    .res2_tag      (res_tag[2]),
    .res3_valid    (res_valid[3]),
    .res3_hit      (res_hit[3]),
    .res3_next_hop (res_next_hop[3]),
    .res3_tag      (res_tag[3]),
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .scan_in       (11'd0),
    .scan_out      (scan_out),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  // Run the clocks apart, since they are asynchronous
  always #(CLOCK_NS / 2) clk = ~clk;

  initial begin
    #0.37;
    forever #(BUS_CLOCK_NS / 2) hclk = ~hclk;
  end

  // Count every sample of a control output taken after its reset ends
  int samples = 0;
  int unknown = 0;
  bit lookup_checked = 1'b0;
  bit bus_checked = 1'b0;

  always @(negedge clk) begin
    if (lookup_checked) begin
      samples++;
      if ($isunknown(res_valid)) begin
        unknown++;
        if (unknown <= 10)
          $display("%11.3f ns  xprop: res_valid is %b", $realtime, res_valid);
      end
    end
  end

  always @(negedge hclk) begin
    if (bus_checked) begin
      samples++;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        unknown++;
        if (unknown <= 10)
          $display("%11.3f ns  xprop: ahb_hreadyout is %b, ahb_hresp is %b", $realtime, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  // Leave request data unknown while its valid is low
  bit [63:0] seed = 64'h2545_f491_4f6c_dd1d;

  function automatic bit [63:0] next_random();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 7);
    seed = seed ^ (seed << 17);
    return seed;
  endfunction

  task automatic drive_requests(input bit active);
    for (int s = 0; s < 4; s++) begin
      bit [63:0] draw = next_random();
      req_valid[s] = active && draw[0];
      req_key[s] = req_valid[s] ? next_random() : 'x;
      req_family[s] = req_valid[s] ? draw[1] : 1'bx;
      req_tag[s] = req_valid[s] ? draw[11:2] : 'x;
    end
  endtask

  // Run one AHB-Lite transfer, address phase then data phase
  task automatic transfer(input bit write, input bit [11:0] address, input bit [31:0] data);
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= HTRANS_NONSEQ;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= 3'd2;
    @(posedge hclk);
    while (!ahb_hreadyout)
      @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    ahb_haddr <= 'x;
    ahb_hwrite <= 1'bx;
    ahb_hsize <= 'x;
    ahb_hwdata <= write ? data : 'x;
    @(posedge hclk);
    while (!ahb_hreadyout)
      @(posedge hclk);
    ahb_hwdata <= 'x;
  endtask

  initial begin
    $display("%11.3f ns  xprop: all-X start, resets of %0d clk and %0d hclk cycles", $realtime,
             LOOKUP_RESET_CYCLES, BUS_RESET_CYCLES);
    drive_requests(1'b0);

    // See that the registers start unknown
    #0.1;
    if (!$isunknown({res_valid, ahb_hreadyout, ahb_hresp})) begin
      $display("xprop: every control output is known before the first clock edge, so the start is not all X: FAIL");
      $error("xprop: start state");
    end

    fork
      begin
        repeat (LOOKUP_RESET_CYCLES) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
        @(posedge clk);
        lookup_checked = 1'b1;
        $display("%11.3f ns  xprop: rst_n released", $realtime);
      end
      begin
        repeat (BUS_RESET_CYCLES) @(posedge hclk);
        @(negedge hclk) hresetn = 1'b1;
        @(posedge hclk);
        bus_checked = 1'b1;
        $display("%11.3f ns  xprop: hresetn released", $realtime);
      end
    join

    // Send lookups into unwritten tables, and access every register
    fork
      begin
        repeat (TRAFFIC_CYCLES) begin
          @(negedge clk);
          drive_requests(1'b1);
        end
        @(negedge clk);
        drive_requests(1'b0);
      end
      begin
        for (int address = 'h000; address <= 'h014; address += 4)
          transfer(1'b0, address[11:0], 32'd0);
        transfer(1'b1, 12'h000, 32'h1234_5678);
        transfer(1'b1, 12'h010, 32'h0000_0f06);
        transfer(1'b1, 12'h010, 32'h0000_0f07);
        transfer(1'b0, 12'h014, 32'd0);
        transfer(1'b1, 12'h014, 32'h0000_0006);
        transfer(1'b0, 12'h0fc, 32'd0);
        transfer(1'b1, 12'h018, 32'd0);
        $display("%11.3f ns  xprop: bus transfers done", $realtime);
      end
    join

    repeat (60) @(posedge clk);
    $display("xprop: unknown control outputs %0d in %0d samples, limit 0: %s", unknown, samples,
             unknown == 0 && samples > 0 ? "PASS" : "FAIL");
    if (unknown != 0 || samples == 0)
      $error("xprop: unknown control outputs");
    $finish;
  end

endmodule
