// AHB-Lite slave
module lpm_ahb_slave (
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  output logic         request,
  output logic [2:0]   command_target,
  output logic [3:0]   command_mask,
  output logic [10:0]  command_address,
  output logic [127:0] command_data,
  input  logic         acknowledge,
  input  logic         engine_busy,
  input  logic         engine_timeout,
  input  logic         lookup_reset_n
);

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    WAIT_ACKNOWLEDGE,
    ERROR_FIRST,
    ERROR_LAST
  } phase_t;

  localparam logic [2:0] INDEX_COMMAND = 3'd4;
  localparam logic [2:0] INDEX_STATUS = 3'd5;

  // STATUS bits 31:16: base release 0x22 and metal revision 0x00. Each bit is
  // a cell of its own, which a metal revision turns on M2 and below.
  localparam logic [7:0] BASE_RELEASE = 8'h22;
  localparam logic [7:0] METAL_REVISION = 8'h00;
  localparam logic [15:0] REVISION_FIELD = {BASE_RELEASE, METAL_REVISION};

  logic        acknowledge_seen;
  logic        busy_seen;
  logic        timeout_seen;
  logic        lookup_reset_seen_n;
  logic        in_reset;

  phase_t      phase;
  logic        access_write;
  logic [2:0]  access_index;

  logic        selected;
  logic        legal;
  logic        write_access;
  logic        command_write;
  logic        refused;
  logic        issue;
  logic        register_write;
  logic        granted;
  logic        aborted;
  logic        ready;

  logic [31:0] data_word [4];
  logic [31:0] command_word;
  logic        reset_sticky;
  logic        timeout_sticky;
  logic        status_write;
  logic        error_response_end;
  logic        error_seen;
  logic [15:0] revision_field;
  logic [31:0] status_word;

  // Synchronize the engine state and the lookup-domain reset flag
  lpm_sync u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  lpm_sync u_busy_sync (
    .clk      (hclk),
    .data_in  (engine_busy),
    .data_out (busy_seen)
  );

  lpm_sync u_timeout_sync (
    .clk      (hclk),
    .data_in  (engine_timeout),
    .data_out (timeout_seen)
  );

  lpm_sync u_reset_sync (
    .clk      (hclk),
    .data_in  (lookup_reset_n),
    .data_out (lookup_reset_seen_n)
  );

  assign in_reset = ~lookup_reset_seen_n;

  // Decode the address phase
  assign selected = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign legal = ahb_hsize == 3'd2 && ahb_haddr[11:5] == 7'd0 && ahb_haddr[1:0] == 2'd0 && ahb_haddr[4:2] <= INDEX_STATUS;

  always_ff @(posedge hclk) begin
    if (ready && selected) begin
      access_write <= ahb_hwrite;
      access_index <= ahb_haddr[4:2];
    end
  end

  // Decode the data phase
  // Every write waits while the acknowledge of the last command is still seen
  // high, because the payload must stay stable until then.
  assign write_access = phase == ACCESS && access_write;
  assign command_write = write_access && !acknowledge_seen && access_index == INDEX_COMMAND;
  assign refused = command_write && (busy_seen || in_reset);
  assign issue = command_write && !refused;
  assign register_write = write_access && !acknowledge_seen && access_index != INDEX_COMMAND;
  assign status_write = register_write && access_index == INDEX_STATUS;
  assign granted = phase == WAIT_ACKNOWLEDGE && acknowledge_seen && !in_reset;
  assign aborted = phase == WAIT_ACKNOWLEDGE && in_reset;

  // Drive the response
  // The reset term keeps hreadyout high and hresp OKAY from the first cycle
  // of hresetn, before the first edge has cleared the phase.
  assign ready = phase == IDLE || phase == ERROR_LAST || (phase == ACCESS && !access_write) || register_write || granted;
  assign ahb_hreadyout = ready || !hresetn;
  assign ahb_hresp = hresetn && (refused || aborted || phase == ERROR_FIRST || phase == ERROR_LAST);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase <= IDLE;
    end else if (ready) begin
      if (!selected) begin
        phase <= IDLE;
      end else if (legal) begin
        phase <= ACCESS;
      end else begin
        phase <= ERROR_FIRST;
      end
    end else if (refused || aborted || phase == ERROR_FIRST) begin
      phase <= ERROR_LAST;
    end else if (issue) begin
      phase <= WAIT_ACKNOWLEDGE;
    end
  end

  // Request the engine until the acknowledge is seen
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (issue) begin
      request <= 1'b1;
    end else if (granted || aborted) begin
      request <= 1'b0;
    end
  end

  // Write the payload registers
  always_ff @(posedge hclk) begin
    for (int word = 0; word < 4; word++) begin
      if (register_write && access_index == 3'(word)) begin
        data_word[word] <= ahb_hwdata;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (command_write) begin
      command_word <= ahb_hwdata;
    end
  end

  assign command_data = {data_word[3], data_word[2], data_word[1], data_word[0]};
  assign command_target = command_word[2:0];
  assign command_mask = command_word[7:4];
  assign command_address = command_word[18:8];

  // Keep the sticky status bits
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      reset_sticky <= 1'b1;
      timeout_sticky <= timeout_seen;
    end else begin
      reset_sticky <= in_reset || (reset_sticky && !(status_write && ahb_hwdata[1]));
      timeout_sticky <= timeout_seen || (timeout_sticky && !(status_write && ahb_hwdata[2]));
    end
  end

  // Record every ERROR response
  // Every ERROR response ends in ERROR_LAST, its second cycle, which sets the
  // bit. A clear in that cycle loses to it.
  assign error_response_end = phase == ERROR_LAST;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error_seen <= 1'b0;
    end else begin
      error_seen <= error_response_end || (error_seen && !(status_write && ahb_hwdata[4]));
    end
  end

  // Revision field, STATUS bit 16 to bit 31
  lpm_revision_bit #(.VALUE(REVISION_FIELD[0])) u_revision16 (.value(revision_field[0]));
  lpm_revision_bit #(.VALUE(REVISION_FIELD[1])) u_revision17 (.value(revision_field[1]));
  lpm_revision_bit #(.VALUE(REVISION_FIELD[2])) u_revision18 (.value(revision_field[2]));
  lpm_revision_bit #(.VALUE(REVISION_FIELD[3])) u_revision19 (.value(revision_field[3]));
  lpm_revision_bit #(.VALUE(REVISION_FIELD[4])) u_revision20 (.value(revision_field[4]));
  lpm_revision_bit #(.VALUE(REVISION_FIELD[5])) u_revision21 (.value(revision_field[5]));
  lpm_revision_bit #(.VALUE(REVISION_FIELD[6])) u_revision22 (.value(revision_field[6]));
  lpm_revision_bit #(.VALUE(REVISION_FIELD[7])) u_revision23 (.value(revision_field[7]));
  lpm_revision_bit #(.VALUE(REVISION_FIELD[8])) u_revision24 (.value(revision_field[8]));
  lpm_revision_bit #(.VALUE(REVISION_FIELD[9])) u_revision25 (.value(revision_field[9]));
  lpm_revision_bit #(.VALUE(REVISION_FIELD[10])) u_revision26 (.value(revision_field[10]));
  lpm_revision_bit #(.VALUE(REVISION_FIELD[11])) u_revision27 (.value(revision_field[11]));
  lpm_revision_bit #(.VALUE(REVISION_FIELD[12])) u_revision28 (.value(revision_field[12]));
  lpm_revision_bit #(.VALUE(REVISION_FIELD[13])) u_revision29 (.value(revision_field[13]));
  lpm_revision_bit #(.VALUE(REVISION_FIELD[14])) u_revision30 (.value(revision_field[14]));
  lpm_revision_bit #(.VALUE(REVISION_FIELD[15])) u_revision31 (.value(revision_field[15]));

  // Return read data
  assign status_word = {revision_field, 11'd0, error_seen, in_reset, timeout_sticky, reset_sticky, busy_seen};

  always_comb begin
    case (access_index)
      3'd0: ahb_hrdata = data_word[0];
      3'd1: ahb_hrdata = data_word[1];
      3'd2: ahb_hrdata = data_word[2];
      3'd3: ahb_hrdata = data_word[3];
      INDEX_COMMAND: ahb_hrdata = command_word;
      default: ahb_hrdata = status_word;
    endcase
  end

endmodule
