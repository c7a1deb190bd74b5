// Channel sequence tracker and the tracker register of the record pair.
module release_unit_tracker
  import release_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         head_full,
  input  logic [1:0]   head_valid,
  input  logic [127:4] head_record0,
  input  logic [127:4] head_record1,
  input  logic [31:0]  head_channel0,          // one-hot
  input  logic [31:0]  head_channel1,
  output logic         head_take,

  output logic         pair_full,
  output logic [1:0]   pair_valid,
  output logic [127:0] pair_record0,
  output logic [127:0] pair_record1,
  input  logic         pair_advance,

  output logic [1:0]   gap_pulse,              // one per stream, a cycle after the record
  output logic [4:0]   gap_channel0,
  output logic [4:0]   gap_channel1
);

  typedef logic [SEQUENCE_WIDTH-1:0] sequence_t;

  sequence_t           expected [CHANNELS];
  logic [CHANNELS-1:0] channel_known;

  logic [4:0] channel0;
  logic [4:0] channel1;
  sequence_t  sequence0;
  sequence_t  sequence1;
  sequence_t  following0;                      // sequence plus one
  sequence_t  following1;
  sequence_t  expected0;
  sequence_t  expected1;
  sequence_t  distance0;
  sequence_t  distance1_stored;
  sequence_t  distance1_chained;
  sequence_t  distance1;
  logic       known0;
  logic       known1;
  logic       in_order0;
  logic       in_order1;
  logic       same_channel;
  logic       chained;
  logic       update0;
  logic       update1;
  logic       gap0;
  logic       gap1;
  logic       pair_clock;

  // FIELDS
  assign channel0 = head_record0[CHANNEL_MSB:CHANNEL_LSB];
  assign channel1 = head_record1[CHANNEL_MSB:CHANNEL_LSB];
  assign sequence0 = head_record0[CHANNEL_SEQUENCE_MSB:CHANNEL_SEQUENCE_LSB];
  assign sequence1 = head_record1[CHANNEL_SEQUENCE_MSB:CHANNEL_SEQUENCE_LSB];
  assign following0 = sequence0 + 1'b1;
  assign following1 = sequence1 + 1'b1;

  assign head_take = head_full & (~pair_full | pair_advance);

  // EXPECTED VALUE LOOKUP
  always_comb begin
    expected0 = '0;
    expected1 = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      expected0 = expected0 | (expected[channel] & {SEQUENCE_WIDTH{head_channel0[channel]}});
      expected1 = expected1 | (expected[channel] & {SEQUENCE_WIDTH{head_channel1[channel]}});
    end
  end

  // STREAM 0 COMPARE
  assign known0 = |(channel_known & head_channel0);
  assign distance0 = sequence0 - expected0;
  assign in_order0 = sequence0 == expected0;
  assign update0 = head_valid[0] & (~known0 | ~distance0[SEQUENCE_WIDTH-1]);
  assign gap0 = head_valid[0] & known0 & ~distance0[SEQUENCE_WIDTH-1] & ~in_order0;

  // STREAM 1 COMPARE
  // When stream 0 updated the same channel, stream 1 is judged against S0 + 1,
  // and S1 - (S0 + 1) is S1 + ~S0 in modulo arithmetic.
  assign same_channel = head_valid[0] & head_valid[1] & (channel0 == channel1);
  assign chained = same_channel & update0;
  assign distance1_stored = sequence1 - expected1;
  assign distance1_chained = sequence1 + ~sequence0;
  assign distance1 = chained ? distance1_chained : distance1_stored;
  assign in_order1 = chained ? (sequence1 == following0) : (sequence1 == expected1);
  assign known1 = chained | (|(channel_known & head_channel1));
  assign update1 = head_valid[1] & (~known1 | ~distance1[SEQUENCE_WIDTH-1]);
  assign gap1 = head_valid[1] & known1 & ~distance1[SEQUENCE_WIDTH-1] & ~in_order1;

  // EXPECTED SEQUENCES
  // Stream 1 is the younger record, so its value wins on a shared channel.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic write0;
    logic write1;

    assign write0 = head_take & update0 & head_channel0[channel];
    assign write1 = head_take & update1 & head_channel1[channel];

    always_ff @(posedge clk) begin
      if (write1) begin
        expected[channel] <= following1;
      end else if (write0) begin
        expected[channel] <= following0;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        channel_known[channel] <= 1'b0;
      end else if (write0 | write1) begin
        channel_known[channel] <= 1'b1;
      end
    end
  end

  // PAIR CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_full <= 1'b0;
      pair_valid <= 2'b00;
      gap_pulse <= 2'b00;
    end else begin
      if (head_take) begin
        pair_full <= 1'b1;
        pair_valid <= head_valid;
      end else if (pair_advance) begin
        pair_full <= 1'b0;
      end
      gap_pulse <= {head_take & gap1, head_take & gap0};
    end
  end

  always_ff @(posedge clk) begin
    gap_channel0 <= channel0;
    gap_channel1 <= channel1;
  end

  // PAIR RECORDS
  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (head_take),
    .scan_enable (scan_en),
    .gated_clk   (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    pair_record0 <= {head_record0, 3'b000, gap0};
    pair_record1 <= {head_record1, 3'b000, gap1};
  end

endmodule
