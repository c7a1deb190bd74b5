// Ingress register and skid queue for the two lockstep streams.
module release_unit_ingress
  import release_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         enable,                 // every bank has cleared

  input  logic         in0_valid,
  input  logic [127:4] in0_record,
  input  logic         in1_valid,
  input  logic [127:4] in1_record,
  output logic         in_ready,

  output logic         head_full,
  output logic [1:0]   head_valid,
  output logic [127:4] head_record0,
  output logic [127:4] head_record1,
  output logic [31:0]  head_channel0,          // channel of each record, one-hot
  output logic [31:0]  head_channel1,
  input  logic         head_take,

  output logic [1:0]   accepted_records        // records accepted at the previous edge
);

  logic       accept;
  logic       head_free;
  logic       head_load;
  logic       head_capture;
  logic       skid_capture;
  logic       skid_empty;
  logic       skid_push;
  logic       skid_pop;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] skid_valid [2];
  logic       skid_clock [2];
  logic       head_clock;

  logic [127:4] skid_record0 [2];
  logic [127:4] skid_record1 [2];
  logic [127:4] load_record0;
  logic [127:4] load_record1;

  // HANDSHAKE
  assign accept = in_ready & (in0_valid | in1_valid);
  assign head_free = ~head_full | head_take;
  assign skid_empty = skid_count == 2'd0;
  assign head_load = head_free & (~skid_empty | accept);
  assign skid_pop = head_free & ~skid_empty;
  assign skid_push = accept & ~(head_free & skid_empty);

  // The record registers load whenever a pair could arrive, valid or not, so
  // their clock gates never wait for the input valids. The valid bits and
  // pointers below still follow the accepted pairs.
  assign head_capture = head_free & (~skid_empty | in_ready);
  assign skid_capture = in_ready & ~(head_free & skid_empty);

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push & ~skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end
    if (skid_pop & ~skid_push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  // READY AND QUEUE CONTROL
  // Ready is computed from the queue after this edge, so a pair offered in the
  // next cycle always finds a free skid entry even if the head does not move.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_ready <= 1'b0;
      head_full <= 1'b0;
      head_valid <= 2'b00;
      skid_count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      skid_valid[0] <= 2'b00;
      skid_valid[1] <= 2'b00;
      accepted_records <= 2'd0;
    end else begin
      in_ready <= enable & (skid_count_next != 2'd2);
      skid_count <= skid_count_next;
      accepted_records <= {1'b0, in_ready & in0_valid} + {1'b0, in_ready & in1_valid};

      if (head_free) begin
        head_full <= ~skid_empty | accept;
      end

      if (head_load) begin
        if (skid_empty) begin
          head_valid <= {in1_valid, in0_valid};
        end else begin
          head_valid <= skid_valid[read_pointer];
        end
      end

      if (skid_push) begin
        skid_valid[write_pointer] <= {in1_valid, in0_valid};
        write_pointer <= ~write_pointer;
      end

      if (skid_pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // HEAD RECORDS
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_capture),
    .scan_enable (scan_en),
    .gated_clk   (head_clock)
  );

  assign load_record0 = skid_empty ? in0_record : skid_record0[read_pointer];
  assign load_record1 = skid_empty ? in1_record : skid_record1[read_pointer];

  // The channel is decoded here to take the decoder off the tracker compare path.
  always_ff @(posedge head_clock) begin
    head_record0 <= load_record0;
    head_record1 <= load_record1;
    head_channel0 <= 32'd1 << load_record0[CHANNEL_MSB:CHANNEL_LSB];
    head_channel1 <= 32'd1 << load_record1[CHANNEL_MSB:CHANNEL_LSB];
  end

  // SKID ENTRIES
  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_capture & (write_pointer == 1'(entry))),
      .scan_enable (scan_en),
      .gated_clk   (skid_clock[entry])
    );

    logic [127:4] record0;
    logic [127:4] record1;

    always_ff @(posedge skid_clock[entry]) begin
      record0 <= in0_record;
      record1 <= in1_record;
    end

    assign skid_record0[entry] = record0;
    assign skid_record1[entry] = record1;
  end

endmodule
