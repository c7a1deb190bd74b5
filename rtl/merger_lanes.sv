// Record buffer of two SRAM lanes, written alternately and read two records a cycle.
module merger_lanes
  import release_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic [1:0]              write_count,
  input  logic [RECORD_WIDTH-1:0] write_first,
  input  logic [RECORD_WIDTH-1:0] write_second,
  input  logic [1:0]              read_count,
  output logic [8:0]              stored,          // in the lane registers or the SRAMs, not yet read
  output logic [8:0]              readable,        // in the SRAMs, not yet read
  output logic                    room,            // two more records fit
  output logic [1:0]              landing,         // records on the read data this cycle
  output logic [RECORD_WIDTH-1:0] landing_first,
  output logic [RECORD_WIDTH-1:0] landing_second
);

  localparam int LANES = 2;
  localparam int LANE_WORDS = 128;
  localparam int WORD_WIDTH = $clog2(LANE_WORDS);
  localparam int HALF = RECORD_WIDTH / 2;
  localparam logic [8:0] ROOM_LIMIT = 9'(LANES * LANE_WORDS - 2);

  logic                    write_lane;      // lane of the next record written
  logic                    read_lane;       // lane of the next record read
  logic                    landing_lane;
  logic [1:0]              pending;         // records in the lane registers
  logic [8:0]              stored_next;
  logic [LANES-1:0]        lane_load;
  logic [LANES-1:0]        lane_write;
  logic [LANES-1:0]        lane_read;
  logic [RECORD_WIDTH-1:0] lane_read_record [LANES];

  // LANE CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_lane <= 1'b0;
      read_lane <= 1'b0;
      landing_lane <= 1'b0;
      landing <= 2'd0;
      pending <= 2'd0;
      stored <= '0;
      room <= 1'b1;
    end else begin
      write_lane <= write_lane ^ write_count[0];
      read_lane <= read_lane ^ read_count[0];
      landing_lane <= read_lane;
      landing <= read_count;
      pending <= write_count;
      stored <= stored_next;
      room <= stored_next <= ROOM_LIMIT;
    end
  end

  assign stored_next = stored + 9'(write_count) - 9'(read_count);
  assign readable = stored - 9'(pending);

  // LANES
  // Each lane has its own write register, so the SRAM inputs come straight from flops.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                    lane_clk;
    logic [RECORD_WIDTH-1:0] lane_record;
    logic [WORD_WIDTH-1:0]   write_word;
    logic [WORD_WIDTH-1:0]   read_word;

    assign lane_load[lane] = ((write_count != 2'd0) && (write_lane == 1'(lane))) || ((write_count == 2'd2) && (write_lane != 1'(lane)));
    assign lane_read[lane] = ((read_count != 2'd0) && (read_lane == 1'(lane))) || ((read_count == 2'd2) && (read_lane != 1'(lane)));

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_load[lane]),
      .scan_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_record <= (write_lane == 1'(lane)) ? write_first : write_second;
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        lane_write[lane] <= 1'b0;
        write_word <= '0;
        read_word <= '0;
      end else begin
        lane_write[lane] <= lane_load[lane];
        if (lane_write[lane]) begin
          write_word <= write_word + 1'b1;
        end
        if (lane_read[lane]) begin
          read_word <= read_word + 1'b1;
        end
      end
    end

    ram_2p_128x64 u_low (
      .clk           (clk),
      .read_enable   (lane_read[lane]),
      .read_address  (read_word),
      .read_data     (lane_read_record[lane][HALF-1:0]),
      .write_enable  (lane_write[lane]),
      .write_address (write_word),
      .write_data    (lane_record[HALF-1:0]),
      .write_mask    ({HALF{1'b1}})
    );

    ram_2p_128x64 u_high (
      .clk           (clk),
      .read_enable   (lane_read[lane]),
      .read_address  (read_word),
      .read_data     (lane_read_record[lane][RECORD_WIDTH-1:HALF]),
      .write_enable  (lane_write[lane]),
      .write_address (write_word),
      .write_data    (lane_record[RECORD_WIDTH-1:HALF]),
      .write_mask    ({HALF{1'b1}})
    );
  end

  // READ DATA ORDER
  assign landing_first = landing_lane ? lane_read_record[1] : lane_read_record[0];
  assign landing_second = landing_lane ? lane_read_record[0] : lane_read_record[1];

endmodule
