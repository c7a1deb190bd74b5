// Configuration slave of the merger with its status and event counters.
module merger_registers (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        buffer_empty,
  input  logic        beat,
  input  logic        beat_pair,
  input  logic        stall,
  input  logic [1:0]  bypassed
);

  localparam logic [7:0] STATUS_OFFSET = 8'h00;
  localparam logic [7:0] RECORDS_OFFSET = 8'h04;
  localparam logic [7:0] BEATS_OFFSET = 8'h08;
  localparam logic [7:0] BYPASSED_OFFSET = 8'h0C;
  localparam logic [7:0] STALLED_OFFSET = 8'h10;

  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic        clear_records;
  logic        clear_beats;
  logic        clear_bypassed;
  logic        clear_stalled;
  logic [31:0] records_count;
  logic [31:0] beats_count;
  logic [31:0] bypassed_count;
  logic [31:0] stalled_count;
  logic [31:0] read_value;
  logic [1:0]  records_step;

  // REQUEST CAPTURE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_address <= cfg_addr;
  end

  // COUNTERS
  // A write clears the counter before the same cycle's count is added.
  assign clear_records = request & request_write & (request_address == RECORDS_OFFSET);
  assign clear_beats = request & request_write & (request_address == BEATS_OFFSET);
  assign clear_bypassed = request & request_write & (request_address == BYPASSED_OFFSET);
  assign clear_stalled = request & request_write & (request_address == STALLED_OFFSET);

  assign records_step = beat_pair ? 2'd2 : 2'(beat);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      records_count <= '0;
      beats_count <= '0;
      bypassed_count <= '0;
      stalled_count <= '0;
    end else begin
      records_count <= (clear_records ? 32'd0 : records_count) + 32'(records_step);
      beats_count <= (clear_beats ? 32'd0 : beats_count) + 32'(beat);
      bypassed_count <= (clear_bypassed ? 32'd0 : bypassed_count) + 32'(bypassed);
      stalled_count <= (clear_stalled ? 32'd0 : stalled_count) + 32'(stall);
    end
  end

  // READ DATA
  always_comb begin
    case (request_address)
      STATUS_OFFSET: read_value = {31'd0, buffer_empty};
      RECORDS_OFFSET: read_value = records_count;
      BEATS_OFFSET: read_value = beats_count;
      BYPASSED_OFFSET: read_value = bypassed_count;
      STALLED_OFFSET: read_value = stalled_count;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= request;
      cfg_rdata <= (request & !request_write) ? read_value : 32'd0;
    end
  end

endmodule
