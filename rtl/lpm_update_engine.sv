// Update engine
module lpm_update_engine (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         request,
  input  logic [2:0]   command_target,
  input  logic [3:0]   command_mask,
  input  logic [10:0]  command_address,
  input  logic [127:0] command_data,
  output logic         acknowledge,
  output logic         busy,
  output logic         timeout,

  output logic [3:0]   root_pending,
  output logic [10:0]  root_address,
  output logic [38:0]  root_data,
  input  logic [3:0]   root_written,

  output logic [80:0]  chain_out,
  output logic [3:0]   chain_active,
  input  logic [3:0]   wr_pending,

  input  logic         scan_en
);

  typedef enum logic [1:0] {
    SEND_LOW,
    SEND_HIGH,
    DRAIN,
    QUIET
  } phase_t;

  localparam logic [2:0] TARGET_ROOT = 3'd7;
  localparam logic [8:0] ROUND_TRIP = 9'd9;
  localparam logic [8:0] QUIET_LAST = 9'd26;

  logic         request_seen;
  logic         capture;
  logic         root_command;

  logic [2:0]   target;
  logic [3:0]   mask;
  logic [10:0]  address;
  logic [127:0] data;

  phase_t       phase;
  logic [8:0]   count;
  logic         finish;
  logic         drained;
  logic         returned;

  logic [3:0]   pending_seen;
  logic [3:0]   copy_pending;
  logic [3:0]   copy_next;
  logic [3:0]   root_next;

  logic         send;
  logic         half;
  logic         beat_valid;
  logic [79:0]  beat;
  logic [3:0]   hop_valid;

  logic         command_clock;
  logic         beat_clock;

  // Synchronize the request
  lpm_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Capture the held command when the request is seen
  assign capture = request_seen & ~acknowledge & ~busy;
  assign root_command = command_target == TARGET_ROOT;

  lpm_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (capture | ~reset_n),
    .test_enable (scan_en),
    .gclk        (command_clock)
  );

  always_ff @(posedge command_clock) begin
    target <= command_target;
    mask <= command_mask;
    address <= command_address;
    data <= command_data;
  end

  // Acknowledge until the request falls
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= capture | (acknowledge & request_seen);
    end
  end

  // Register the write pending flags of the partitions
  always_ff @(posedge clk) begin
    pending_seen <= wr_pending;
  end

  // Clear the pending bits
  // A copy is judged only from the eighth edge after the half-1 beat left the
  // origin, when its wr_pending has had time to rise and come back here.
  assign returned = count >= ROUND_TRIP;
  assign root_next = root_pending & ~root_written;
  assign copy_next = copy_pending & ~(~pending_seen & {4{returned}});

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      root_pending <= 4'd0;
      copy_pending <= 4'd0;
    end else if (capture) begin
      root_pending <= root_command ? command_mask : 4'd0;
      copy_pending <= root_command ? 4'd0 : command_mask;
    end else begin
      root_pending <= root_next;
      copy_pending <= copy_next;
    end
  end

  // Step through the beats, the wait for every copy and the quiet period
  assign drained = busy && phase == DRAIN && root_next == 4'd0 && copy_next == 4'd0;
  assign finish = busy && phase == QUIET && count == QUIET_LAST;

  always_ff @(posedge clk) begin
    if (capture) begin
      phase <= root_command ? DRAIN : SEND_LOW;
    end else if (phase == SEND_LOW) begin
      phase <= SEND_HIGH;
    end else if (phase == SEND_HIGH) begin
      phase <= DRAIN;
    end else if (drained) begin
      phase <= QUIET;
    end
  end

  always_ff @(posedge clk) begin
    if (capture || drained) begin
      count <= 9'd0;
    end else if (!count[8]) begin
      count <= count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else if (capture) begin
      busy <= 1'b1;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  // Raise the timeout 256 cycles after the capture and hold it until idle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      timeout <= 1'b0;
    end else if (finish) begin
      timeout <= 1'b0;
    end else if (busy && count[8] && (root_pending != 4'd0 || copy_pending != 4'd0)) begin
      timeout <= 1'b1;
    end
  end

  // Hand the root word to the root stages
  assign root_address = address;
  assign root_data = data[38:0];

  // Send the two beats from the chain origin
  assign send = busy && (phase == SEND_LOW || phase == SEND_HIGH);
  assign half = phase == SEND_HIGH;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= send;
    end
  end

  lpm_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (send | ~reset_n),
    .test_enable (scan_en),
    .gclk        (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat <= {mask, target, address[7:0], half, half ? data[127:64] : data[63:0]};
  end

  assign chain_out = {beat_valid, beat};

  // Follow each beat along the chain
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hop_valid <= 4'd0;
    end else begin
      hop_valid <= {hop_valid[2:0], beat_valid};
    end
  end

  // Keep a partition clocked while a beat is ahead of it or in its pin register
  assign chain_active[0] = send | beat_valid | hop_valid[0];
  assign chain_active[1] = chain_active[0] | hop_valid[1];
  assign chain_active[2] = chain_active[1] | hop_valid[2];
  assign chain_active[3] = chain_active[2] | hop_valid[3];

endmodule
