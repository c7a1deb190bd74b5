// Core-domain register block and configuration bus master.
module release_unit_registers
  import release_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             alive,              // out of reset and every bank cleared

  // APB HANDSHAKE
  input  logic             request,            // synchronized from the APB side
  input  logic [11:2]      request_address,    // held by the APB side while request is high
  input  logic             request_write,
  input  logic [31:0]      request_wdata,
  output logic             acknowledge,
  output logic [31:0]      answer_data,        // held while acknowledge is high

  // COUNTED EVENTS
  input  logic [1:0]       gap_pulse,
  input  logic [4:0]       gap_channel0,
  input  logic [4:0]       gap_channel1,
  input  logic [1:0]       accepted_records,

  // CONFIGURATION BUS
  output logic [4:0]       cfg_req,            // banks 0 to 3, then the merger
  output logic             cfg_write,
  output logic [7:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [4:0]       cfg_ack,
  input  logic [4:0][31:0] cfg_rdata
);

  localparam logic [31:0] IDENTITY = 32'h5255_0001;

  localparam logic [5:0] OFFSET_ID = 6'h00;
  localparam logic [5:0] OFFSET_STATUS = 6'h01;
  localparam logic [5:0] OFFSET_GAP_STICKY = 6'h02;
  localparam logic [5:0] OFFSET_GAP_COUNT = 6'h03;
  localparam logic [5:0] OFFSET_ACCEPTED = 6'h04;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    WAIT,
    ANSWER
  } state_t;

  state_t        state;
  logic [11:2]   address;
  logic          write;
  logic [31:0]   write_data;
  logic          withdrawn;                // the APB side dropped its request early
  logic          top_target;
  logic [4:0]    partition_select;
  logic [5:0]    offset;
  logic          top_write;
  logic [31:0]   top_read_data;
  logic          finish;
  logic          partition_ack;
  logic [31:0]   partition_data;
  logic [31:0]   selected_rdata;

  logic [CHANNELS-1:0] gap_sticky;
  logic [CHANNELS-1:0] gap_set;
  logic [31:0]         gap_count;
  logic [31:0]         accepted_count;

  // DECODE
  assign offset = address[7:2];
  assign top_target = address[11:8] == 4'h0;

  assign top_write = (state == ACCESS) & top_target & write;

  // ACCESS SEQUENCE
  // An access is always carried to its end, so a write started before an APB
  // reset takes effect. A withdrawn access is closed without an acknowledge,
  // because the APB side no longer waits for it.
  assign finish = ((state == ACCESS) & top_target) | ((state == WAIT) & partition_ack);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      withdrawn <= 1'b0;
      cfg_req <= 5'b00000;
    end else begin
      cfg_req <= 5'b00000;
      case (state)
        IDLE: begin
          withdrawn <= 1'b0;
          if (request & alive) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (!request) begin
            withdrawn <= 1'b1;
          end
          if (!top_target) begin
            cfg_req <= partition_select;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!request) begin
            withdrawn <= 1'b1;
          end
        end
        ANSWER: begin
          if (!request) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase

      if (finish) begin
        if (withdrawn | ~request) begin
          state <= IDLE;
        end else begin
          acknowledge <= 1'b1;
          state <= ANSWER;
        end
      end
    end
  end

  // REQUEST CAPTURE
  // The partition is decoded as the request is taken, because the acknowledge and read
  // data come back from all five partitions across the die.
  always_ff @(posedge clk) begin
    if ((state == IDLE) & request & alive) begin
      address <= request_address;
      write <= request_write;
      write_data <= request_wdata;
      for (int partition = 0; partition < 5; partition++) begin
        partition_select[partition] <= request_address[11:8] == 4'(partition + 1);
      end
    end
  end

  // CONFIGURATION BUS
  always_ff @(posedge clk) begin
    if (state == ACCESS) begin
      cfg_write <= write;
      cfg_addr <= {address[7:2], 2'b00};
      cfg_wdata <= write_data;
    end
  end

  always_comb begin
    selected_rdata = 32'h0000_0000;
    for (int partition = 0; partition < 5; partition++) begin
      if (partition_select[partition]) begin
        selected_rdata = selected_rdata | cfg_rdata[partition];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      partition_ack <= 1'b0;
    end else begin
      partition_ack <= |(cfg_ack & partition_select);
    end
  end

  always_ff @(posedge clk) begin
    partition_data <= selected_rdata;
  end

  // ANSWER DATA
  always_comb begin
    case (offset)
      OFFSET_ID: top_read_data = IDENTITY;
      OFFSET_STATUS: top_read_data = {31'h0000_0000, alive};
      OFFSET_GAP_STICKY: top_read_data = gap_sticky;
      OFFSET_GAP_COUNT: top_read_data = gap_count;
      OFFSET_ACCEPTED: top_read_data = accepted_count;
      default: top_read_data = 32'h0000_0000;
    endcase
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      if (write) begin
        answer_data <= 32'h0000_0000;
      end else if (top_target) begin
        answer_data <= top_read_data;
      end else begin
        answer_data <= partition_data;
      end
    end
  end

  // GAP STICKY BITS
  // A gap flagged in the cycle of a clearing write stays set.
  always_comb begin
    gap_set = '0;
    if (gap_pulse[0]) begin
      gap_set[gap_channel0] = 1'b1;
    end
    if (gap_pulse[1]) begin
      gap_set[gap_channel1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gap_sticky <= '0;
    end else if (top_write & (offset == OFFSET_GAP_STICKY)) begin
      gap_sticky <= (gap_sticky & ~write_data) | gap_set;
    end else begin
      gap_sticky <= gap_sticky | gap_set;
    end
  end

  // COUNTERS
  // A clearing write and a count in the same cycle leave the count.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gap_count <= 32'h0000_0000;
    end else if (top_write & (offset == OFFSET_GAP_COUNT)) begin
      gap_count <= {30'h0000_0000, gap_pulse[1] & gap_pulse[0], gap_pulse[1] ^ gap_pulse[0]};
    end else begin
      gap_count <= gap_count + {31'h0000_0000, gap_pulse[0]} + {31'h0000_0000, gap_pulse[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accepted_count <= 32'h0000_0000;
    end else if (top_write & (offset == OFFSET_ACCEPTED)) begin
      accepted_count <= {30'h0000_0000, accepted_records};
    end else begin
      accepted_count <= accepted_count + {30'h0000_0000, accepted_records};
    end
  end

endmodule
