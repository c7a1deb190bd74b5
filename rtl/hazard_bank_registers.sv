// Bank configuration slave: status, event counters and the re-baseline command.
module hazard_bank_registers
  import release_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         cfg_req,
  input  logic                         cfg_write,
  input  logic [7:0]                   cfg_addr,
  input  logic [31:0]                  cfg_wdata,
  output logic                         cfg_ack,
  output logic [31:0]                  cfg_rdata,
  input  logic                         clear_done,
  input  logic                         drain_active,
  input  logic [6:0]                   free_queues,
  output logic                         command_valid,
  output logic [LOCAL_INDEX_WIDTH-1:0] command_index,
  input  logic                         command_take,
  input  logic                         command_done,
  input  logic                         count_released,
  input  logic                         count_held,
  input  logic                         count_drained,
  input  logic                         count_stale,
  input  logic                         count_full,
  input  logic                         count_no_queue,
  input  logic                         count_discarded,
  input  logic [COUNT_WIDTH-1:0]       discarded_records,
  input  logic                         count_unchecked,
  input  logic                         count_gaps
);

  // register offsets, in words
  localparam logic [5:0] STATUS = 6'h00;
  localparam logic [5:0] REBASELINE = 6'h10;
  localparam int COUNTERS = 9;
  localparam int COUNTER_FIRST = 1;

  logic                   request_valid;
  logic                   request_write;
  logic [5:0]             request_word;
  logic [LOCAL_INDEX_WIDTH-1:0] request_index;
  logic                   command_write;
  logic [31:0]            status;
  logic [31:0]            read_value;
  logic [COUNTERS-1:0]    event_valid;
  logic [COUNT_WIDTH-1:0] event_discarded;
  logic [31:0]            counter [COUNTERS];

  // REQUEST PINS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_word <= cfg_addr[7:2];
    request_index <= cfg_wdata[LOCAL_INDEX_WIDTH-1:0];
  end

  assign command_write = request_valid && request_write && request_word == REBASELINE;

  // RE-BASELINE COMMAND
  // The write is acknowledged only when B2 has executed the command.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
    end else if (command_write) begin
      command_valid <= 1'b1;
    end else if (command_take) begin
      command_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_write) begin
      command_index <= request_index;
    end
  end

  // EVENT COUNTERS
  // Events are registered once before they count. A write clears the counter first and
  // the event of the same cycle is then added.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_valid <= '0;
      event_discarded <= '0;
    end else begin
      event_valid <= {count_gaps, count_unchecked, count_discarded, count_no_queue, count_full,
                      count_stale, count_drained, count_held, count_released};
      event_discarded <= discarded_records;
    end
  end

  for (genvar c = 0; c < COUNTERS; c++) begin : gen_counter
    logic        clear;
    logic [31:0] increment;
    logic [31:0] counted;

    assign clear = request_valid && request_write && request_word == 6'(c + COUNTER_FIRST);

    if (c == 6) begin : gen_discarded
      assign increment = event_valid[c] ? 32'(event_discarded) : 32'd0;
    end else begin : gen_single
      assign increment = {31'd0, event_valid[c]};
    end

    // The clear selects the bare increment, so the request decode stays off the carry chain.
    assign counted = counter[c] + increment;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        counter[c] <= '0;
      end else begin
        counter[c] <= clear ? increment : counted;
      end
    end
  end

  // READ DATA
  assign status = {17'd0, free_queues, 6'd0, drain_active, clear_done};

  always_comb begin
    read_value = '0;
    if (request_word == STATUS) begin
      read_value = status;
    end
    for (int c = 0; c < COUNTERS; c++) begin
      if (request_word == 6'(c + COUNTER_FIRST)) begin
        read_value = counter[c];
      end
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= (request_valid && !command_write) || command_done;
      cfg_rdata <= (request_valid && !request_write) ? read_value : '0;
    end
  end

endmodule
