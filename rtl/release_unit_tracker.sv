// Channel sequence tracker in a read stage and a compare stage, ahead of the pair register.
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
  output logic [3:0]   pair_target0,           // bank of each record, one-hot, zero without a record
  output logic [3:0]   pair_target1,
  output logic [127:0] pair_record0,
  output logic [127:0] pair_record1,
  input  logic         pair_advance,

  output logic [1:0]   gap_pulse,              // one per stream, a cycle after the record leaves the compare
  output logic [4:0]   gap_channel0,
  output logic [4:0]   gap_channel1
);

  typedef logic [SEQUENCE_WIDTH-1:0] sequence_t;

  sequence_t           expected [CHANNELS];
  logic [CHANNELS-1:0] channel_known;

  // read stage
  logic [4:0] channel0;
  logic [4:0] channel1;
  sequence_t  sequence0;
  sequence_t  sequence1;
  sequence_t  lookup0;
  sequence_t  lookup1;
  sequence_t  chain_distance;                  // S1 - (S0 + 1)
  logic [1:0] after0;                          // stream 0 shares a channel with stream N of the pair ahead
  logic [1:0] after1;
  logic [1:0] after_older0;                    // stream 0 against S + 1 of stream N of the pair ahead
  logic [1:0] after_older1;
  logic [1:0] after_in_order0;
  logic [1:0] after_in_order1;
  logic       read_clock;

  // read register
  logic         read_full;
  logic [1:0]   read_valid;
  logic [127:4] read_record0;
  logic [127:4] read_record1;
  logic [31:0]  read_channel0;                 // one-hot
  logic [31:0]  read_channel1;
  sequence_t    read_expected0;
  sequence_t    read_expected1;
  logic         read_known0;
  logic         read_known1;
  sequence_t    read_following0;               // sequence plus one
  sequence_t    read_following1;
  logic         read_same_channel;
  logic         read_chain_in_order;
  logic         read_chain_older;
  logic [1:0]   read_after0;
  logic [1:0]   read_after1;
  logic [1:0]   read_after_older0;
  logic [1:0]   read_after_older1;
  logic [1:0]   read_after_in_order0;
  logic [1:0]   read_after_in_order1;
  logic         read_take;

  // last update
  logic [1:0] last_update;

  // compare stage
  logic [4:0] compare_channel0;
  logic [4:0] compare_channel1;
  sequence_t  compare_sequence0;
  sequence_t  compare_sequence1;
  logic [1:0] forward0;                        // stream N of the pair ahead updated this channel
  logic [1:0] forward1;
  sequence_t  distance0;
  sequence_t  distance1;
  logic       known0;
  logic       known1;
  logic       older0;
  logic       older1;
  logic       in_order0;
  logic       in_order1;
  logic       chained;
  logic       update0;
  logic       update1;
  logic       gap0;
  logic       gap1;
  logic [3:0] target0;
  logic [3:0] target1;
  logic       pair_clock;

  // HANDSHAKE
  assign read_take = read_full & (~pair_full | pair_advance);
  assign head_take = head_full & (~read_full | read_take);

  // READ FIELDS
  assign channel0 = head_record0[CHANNEL_MSB:CHANNEL_LSB];
  assign channel1 = head_record1[CHANNEL_MSB:CHANNEL_LSB];
  assign sequence0 = head_record0[CHANNEL_SEQUENCE_MSB:CHANNEL_SEQUENCE_LSB];
  assign sequence1 = head_record1[CHANNEL_SEQUENCE_MSB:CHANNEL_SEQUENCE_LSB];
  assign chain_distance = sequence1 + ~sequence0;

  // EXPECTED VALUE LOOKUP
  always_comb begin
    lookup0 = '0;
    lookup1 = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      lookup0 = lookup0 | (expected[channel] & {SEQUENCE_WIDTH{head_channel0[channel]}});
      lookup1 = lookup1 | (expected[channel] & {SEQUENCE_WIDTH{head_channel1[channel]}});
    end
  end

  // PAIR AHEAD
  // The lookup can miss the write of the pair that leaves the compare at the
  // same edge, so the channel matches and the compares against that pair's
  // S + 1 are taken here and replace the looked-up E in the compare stage.
  for (genvar stream = 0; stream < 2; stream++) begin : g_after
    logic [4:0] ahead_channel;
    sequence_t  ahead_following;
    sequence_t  ahead_distance0;
    sequence_t  ahead_distance1;

    if (stream == 0) begin : g_stream0
      assign ahead_channel = read_record0[CHANNEL_MSB:CHANNEL_LSB];
      assign ahead_following = read_following0;
    end else begin : g_stream1
      assign ahead_channel = read_record1[CHANNEL_MSB:CHANNEL_LSB];
      assign ahead_following = read_following1;
    end

    assign after0[stream] = read_full & read_valid[stream] & (channel0 == ahead_channel);
    assign after1[stream] = read_full & read_valid[stream] & (channel1 == ahead_channel);

    assign ahead_distance0 = sequence0 - ahead_following;
    assign ahead_distance1 = sequence1 - ahead_following;
    assign after_older0[stream] = ahead_distance0[SEQUENCE_WIDTH-1];
    assign after_older1[stream] = ahead_distance1[SEQUENCE_WIDTH-1];
    assign after_in_order0[stream] = sequence0 == ahead_following;
    assign after_in_order1[stream] = sequence1 == ahead_following;
  end

  // READ REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_full <= 1'b0;
      read_valid <= 2'b00;
    end else begin
      if (head_take) begin
        read_full <= 1'b1;
        read_valid <= head_valid;
      end else if (read_take) begin
        read_full <= 1'b0;
      end
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (head_take),
    .scan_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_record0 <= head_record0;
    read_record1 <= head_record1;
    read_channel0 <= head_channel0;
    read_channel1 <= head_channel1;
    read_expected0 <= lookup0;
    read_expected1 <= lookup1;
    read_known0 <= |(channel_known & head_channel0);
    read_known1 <= |(channel_known & head_channel1);
    read_following0 <= sequence0 + 1'b1;
    read_following1 <= sequence1 + 1'b1;
    read_same_channel <= head_valid[0] & head_valid[1] & (channel0 == channel1);
    read_chain_in_order <= chain_distance == '0;
    read_chain_older <= chain_distance[SEQUENCE_WIDTH-1];
    read_after0 <= after0;
    read_after1 <= after1;
    read_after_older0 <= after_older0;
    read_after_older1 <= after_older1;
    read_after_in_order0 <= after_in_order0;
    read_after_in_order1 <= after_in_order1;
  end

  // LAST UPDATE
  // A pair is looked up while the pair ahead can still write at the edge that
  // moves both, so that update is kept here and replayed in the compare. It is
  // loaded only when a pair leaves, so a held pair keeps it and no other pair
  // writes meanwhile. A pair held in the head looks the array up every cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_update <= 2'b00;
    end else if (read_take) begin
      last_update <= {update1, update0};
    end
  end

  // COMPARE FIELDS
  assign compare_channel0 = read_record0[CHANNEL_MSB:CHANNEL_LSB];
  assign compare_channel1 = read_record1[CHANNEL_MSB:CHANNEL_LSB];
  assign compare_sequence0 = read_record0[CHANNEL_SEQUENCE_MSB:CHANNEL_SEQUENCE_LSB];
  assign compare_sequence1 = read_record1[CHANNEL_SEQUENCE_MSB:CHANNEL_SEQUENCE_LSB];

  // FORWARDING
  // Stream 1 of the pair ahead wrote last, so its compare wins on a shared channel.
  assign forward0 = read_after0 & last_update;
  assign forward1 = read_after1 & last_update;

  assign distance0 = compare_sequence0 - read_expected0;
  assign distance1 = compare_sequence1 - read_expected1;

  always_comb begin
    older0 = distance0[SEQUENCE_WIDTH-1];
    in_order0 = compare_sequence0 == read_expected0;
    if (forward0[1]) begin
      older0 = read_after_older0[1];
      in_order0 = read_after_in_order0[1];
    end else if (forward0[0]) begin
      older0 = read_after_older0[0];
      in_order0 = read_after_in_order0[0];
    end
  end

  always_comb begin
    older1 = distance1[SEQUENCE_WIDTH-1];
    in_order1 = compare_sequence1 == read_expected1;
    if (forward1[1]) begin
      older1 = read_after_older1[1];
      in_order1 = read_after_in_order1[1];
    end else if (forward1[0]) begin
      older1 = read_after_older1[0];
      in_order1 = read_after_in_order1[0];
    end
  end

  assign known0 = read_known0 | (|forward0);
  assign known1 = read_known1 | (|forward1);

  // STREAM 0 COMPARE
  assign update0 = read_valid[0] & (~known0 | ~older0);
  assign gap0 = read_valid[0] & known0 & ~older0 & ~in_order0;

  // STREAM 1 COMPARE
  // When stream 0 updated the same channel, stream 1 is judged against S0 + 1
  // from the facts taken in the read stage.
  assign chained = read_same_channel & update0;
  assign update1 = read_valid[1] & (chained ? ~read_chain_older : (~known1 | ~older1));
  assign gap1 = read_valid[1] & (chained ? (~read_chain_older & ~read_chain_in_order) : (known1 & ~older1 & ~in_order1));

  // EXPECTED SEQUENCES
  // Stream 1 is the younger record, so its value wins on a shared channel. A
  // held pair writes the same values again in every cycle, which keeps the
  // crossbar's credit check off the write enables. Flags and the gap pulses
  // are taken only when the pair leaves.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic write0;
    logic write1;

    assign write0 = read_full & update0 & read_channel0[channel];
    assign write1 = read_full & update1 & read_channel1[channel];

    always_ff @(posedge clk) begin
      if (write1) begin
        expected[channel] <= read_following1;
      end else if (write0) begin
        expected[channel] <= read_following0;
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

  // DESTINATION BANKS
  // The bank of each record is decoded before the pair register, so the crossbar's
  // credit check starts at flops and not behind a decoder. The valid selects the
  // decode, so that the data of an empty slot never reaches the target.
  assign target0 = read_valid[0] ? 4'b0001 << read_record0[INSTRUMENT_LSB+1:INSTRUMENT_LSB] : 4'b0000;
  assign target1 = read_valid[1] ? 4'b0001 << read_record1[INSTRUMENT_LSB+1:INSTRUMENT_LSB] : 4'b0000;

  // PAIR CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_full <= 1'b0;
      pair_target0 <= 4'b0000;
      pair_target1 <= 4'b0000;
      gap_pulse <= 2'b00;
    end else begin
      if (read_take) begin
        pair_full <= 1'b1;
        pair_target0 <= target0;
        pair_target1 <= target1;
      end else if (pair_advance) begin
        pair_full <= 1'b0;
      end
      gap_pulse <= {read_take & gap1, read_take & gap0};
    end
  end

  always_ff @(posedge clk) begin
    gap_channel0 <= compare_channel0;
    gap_channel1 <= compare_channel1;
  end

  // PAIR RECORDS
  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (read_take),
    .scan_enable (scan_en),
    .gated_clk   (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    pair_record0 <= {read_record0, 3'b000, gap0};
    pair_record1 <= {read_record1, 3'b000, gap1};
  end

endmodule
