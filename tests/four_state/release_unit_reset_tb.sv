// Four-state reset testbench: no control output of any level is unknown once reset has acted.
`timescale 1ns / 1ps

module release_unit_reset_tb;

  localparam int CLK_HIGH_PS = 444;
  localparam int CLK_LOW_PS = 445;
  localparam int SETTLE_CYCLES = 160;          // synchronizer, one reset cycle and the 128-cycle clear, with margin
  localparam int IDLE_CYCLES = 400;
  localparam int TRAFFIC_OFFERS = 600;
  localparam int OUTPUTS = 31;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         scan_en;
  logic         test_mode;
  logic [11:0]  scan_in;
  wire  [11:0]  scan_out;
  logic         in0_valid;
  logic [127:0] in0_data;
  wire          in0_ready;
  logic         in1_valid;
  logic [127:0] in1_data;
  wire          in1_ready;
  wire          out_valid;
  wire  [255:0] out_data;
  wire  [1:0]   out_keep;
  logic         out_ready;
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;

  release_unit dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in0_valid (in0_valid),
    .in0_data  (in0_data),
    .in0_ready (in0_ready),
    .in1_valid (in1_valid),
    .in1_data  (in1_data),
    .in1_ready (in1_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_keep  (out_keep),
    .out_ready (out_ready),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_LOW_PS * 1ps) clk = 1'b1;
      #(CLK_HIGH_PS * 1ps) clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #3.1ns;
    forever begin
      #5ns pclk = 1'b1;
      #5ns pclk = 1'b0;
    end
  end

  // CONTROL OUTPUT CHECK
  bit     judging;
  int     cycle;
  int     checked_samples;
  bit     unknown_seen [OUTPUTS];
  int     unknown_count [OUTPUTS];
  string  output_name [OUTPUTS];

  task automatic check(input int index, input string name, input logic [11:0] value);
    output_name[index] = name;
    checked_samples++;
    if (^value === 1'bx) begin
      unknown_count[index]++;
      if (!unknown_seen[index]) begin
        $display("UNKNOWN %s first at cycle %0d", name, cycle);
      end
      unknown_seen[index] = 1'b1;
    end
  endtask

  task automatic check_outputs();
    check(0, "release_unit.in0_ready", in0_ready);
    check(1, "release_unit.in1_ready", in1_ready);
    check(2, "release_unit.out_valid", out_valid);
    check(3, "release_unit.out_keep", out_keep);
    check(4, "release_unit.pready", pready);
    check(5, "release_unit.pslverr", pslverr);
    check(6, "release_unit.scan_out", scan_out);

    check(7, "u_bank0.in_credit", dut.u_bank0.in_credit);
    check(8, "u_bank0.rel_valid", dut.u_bank0.rel_valid);
    check(9, "u_bank0.cfg_ack", dut.u_bank0.cfg_ack);
    check(10, "u_bank0.scan_out", dut.u_bank0.scan_out);
    check(11, "u_bank1.in_credit", dut.u_bank1.in_credit);
    check(12, "u_bank1.rel_valid", dut.u_bank1.rel_valid);
    check(13, "u_bank1.cfg_ack", dut.u_bank1.cfg_ack);
    check(14, "u_bank1.scan_out", dut.u_bank1.scan_out);
    check(15, "u_bank2.in_credit", dut.u_bank2.in_credit);
    check(16, "u_bank2.rel_valid", dut.u_bank2.rel_valid);
    check(17, "u_bank2.cfg_ack", dut.u_bank2.cfg_ack);
    check(18, "u_bank2.scan_out", dut.u_bank2.scan_out);
    check(19, "u_bank3.in_credit", dut.u_bank3.in_credit);
    check(20, "u_bank3.rel_valid", dut.u_bank3.rel_valid);
    check(21, "u_bank3.cfg_ack", dut.u_bank3.cfg_ack);
    check(22, "u_bank3.scan_out", dut.u_bank3.scan_out);

    check(23, "u_merger.rel0_credit", dut.u_merger.rel0_credit);
    check(24, "u_merger.rel1_credit", dut.u_merger.rel1_credit);
    check(25, "u_merger.rel2_credit", dut.u_merger.rel2_credit);
    check(26, "u_merger.rel3_credit", dut.u_merger.rel3_credit);
    check(27, "u_merger.out_valid", dut.u_merger.out_valid);
    check(28, "u_merger.out_keep", dut.u_merger.out_keep);
    check(29, "u_merger.cfg_ack", dut.u_merger.cfg_ack);
    check(30, "u_merger.scan_out", dut.u_merger.scan_out);
  endtask

  // Outputs are sampled halfway through the clk cycle, where every flop has settled.
  always @(negedge clk) begin
    cycle++;
    if (judging) begin
      check_outputs();
    end
  end

  // INGRESS
  // Data is unknown while both valids are low. The idle half of a one-record offer
  // carries random data instead, because the tracker's bank decode shifts by that
  // half's bank bits and a shift by an unknown amount is unknown in simulation.
  // +unknown_data makes that half unknown as well.
  logic [23:0] sequence_next [64];
  logic [23:0] channel_next [32];
  bit          unknown_data;
  int          records_in;

  function automatic logic [127:0] idle_half();
    if (unknown_data) begin
      return 'x;
    end
    return {$random, $random, $random, $random};
  endfunction

  function automatic logic [127:0] record(input int instrument, input logic [23:0] sequence_number,
                                          input logic [2:0] record_type);
    logic [127:0] value;
    int channel;
    channel = instrument % 32;
    value = '0;
    value[127:116] = 12'(instrument);
    value[115:92] = sequence_number;
    value[91:87] = 5'(channel);
    value[86:63] = channel_next[channel];
    value[62:60] = record_type;
    value[59:28] = 32'(instrument * 1000);
    value[27:4] = 24'(instrument);
    channel_next[channel] = channel_next[channel] + 24'd1;
    return value;
  endfunction

  task automatic offer(input logic valid0, input logic [127:0] data0, input logic valid1,
                       input logic [127:0] data1);
    int waited;
    @(negedge clk);
    in0_valid = valid0;
    in0_data = valid0 ? data0 : idle_half();
    in1_valid = valid1;
    in1_data = valid1 ? data1 : idle_half();
    records_in += int'(valid0) + int'(valid1);
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (in0_ready !== 1'b1 && waited < 2000);
    if (waited >= 2000) begin
      $display("ERROR ingress takes no record for 2000 cycles");
    end
    @(negedge clk);
    in0_valid = 1'b0;
    in0_data = 'x;
    in1_valid = 1'b0;
    in1_data = 'x;
  endtask

  task automatic send(input int instrument, input logic [2:0] record_type);
    logic [127:0] value;
    value = record(instrument, sequence_next[instrument], record_type);
    if (record_type != 3'd3) begin
      sequence_next[instrument] = sequence_next[instrument] + 24'd1;
    end
    if (cycle % 2 == 0) begin
      offer(1'b1, value, 1'b0, 'x);
    end else begin
      offer(1'b0, 'x, 1'b1, value);
    end
  endtask

  // APB MASTER
  int apb_errors;

  task automatic apb_access(input logic [11:0] address, input logic write, input logic [31:0] data);
    int waited;
    @(negedge pclk);
    paddr = address;
    pwrite = write;
    pwdata = write ? data : 'x;
    psel = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < 200);
    if (waited >= 200) begin
      $display("ERROR APB access to 0x%03h never completes", address);
      apb_errors++;
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    paddr = 'x;
    pwrite = 'x;
    pwdata = 'x;
  endtask

  // EGRESS
  bit ready_random;
  int beats;
  int records_out;

  always @(posedge clk) begin
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      beats++;
      records_out += out_keep[1] ? 2 : 1;
    end
  end

  always @(negedge clk) begin
    if (ready_random) begin
      out_ready = ($random % 4) != 0;
    end
  end

  // SEQUENCE
  int unknown_outputs;

  initial begin
    judging = 1'b0;
    cycle = 0;
    checked_samples = 0;
    records_in = 0;
    unknown_data = $test$plusargs("unknown_data");
    beats = 0;
    records_out = 0;
    apb_errors = 0;
    ready_random = 1'b0;
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_seen[i] = 1'b0;
      unknown_count[i] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      sequence_next[i] = 24'(i * 7919);
    end
    for (int i = 0; i < 32; i++) begin
      channel_next[i] = 24'(i * 104729);
    end

    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    in0_valid = 1'b0;
    in0_data = 'x;
    in1_valid = 1'b0;
    in1_data = 'x;
    out_ready = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    paddr = 'x;
    pwrite = 'x;
    pwdata = 'x;

    // RESET
    #60ns;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) begin
      @(negedge clk);
    end
    $display("INFO judging from cycle %0d, ready %b", cycle, in0_ready);
    judging = 1'b1;

    // IDLE
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
    end
    $display("INFO idle window ends at cycle %0d", cycle);

    // TRAFFIC
    // In-order records over 64 instruments, a gap held and filled on instrument 5,
    // statistics records, a random egress and register accesses at the same time.
    ready_random = 1'b1;
    fork
      begin
        for (int n = 0; n < TRAFFIC_OFFERS; n++) begin
          if (n == 100) begin
            sequence_next[5] = sequence_next[5] + 24'd1;
            send(5, 3'd0);
            send(5, 3'd0);
            sequence_next[5] = sequence_next[5] - 24'd3;
            send(5, 3'd2);
            sequence_next[5] = sequence_next[5] + 24'd2;
          end else if (n % 50 == 7) begin
            send(n % 64, 3'd3);
          end else if (n % 3 == 0) begin
            offer(1'b1, record(n % 64, sequence_next[n % 64], 3'd0), 1'b1,
                  record((n + 1) % 64, sequence_next[(n + 1) % 64], 3'd0));
            sequence_next[n % 64] = sequence_next[n % 64] + 24'd1;
            sequence_next[(n + 1) % 64] = sequence_next[(n + 1) % 64] + 24'd1;
          end else begin
            send(n % 64, 3'd0);
          end
        end
      end
      begin
        apb_access(12'h000, 1'b0, 32'h0);
        apb_access(12'h104, 1'b0, 32'h0);
        apb_access(12'h008, 1'b1, 32'hFFFF_FFFF);
        apb_access(12'h500, 1'b0, 32'h0);
        apb_access(12'h440, 1'b1, 32'd1023);
        apb_access(12'h700, 1'b0, 32'h0);
        apb_access(12'h204, 1'b1, 32'h0);
        apb_access(12'h010, 1'b0, 32'h0);
      end
    join
    ready_random = 1'b0;
    out_ready = 1'b1;
    repeat (400) begin
      @(negedge clk);
    end

    // SUMMARY
    unknown_outputs = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_seen[i]) begin
        unknown_outputs++;
        $display("UNKNOWN %s in %0d samples", output_name[i], unknown_count[i]);
      end
    end
    $display("INFO %0d records offered, %0d left in %0d beats, %0d APB errors", records_in, records_out,
             beats, apb_errors);
    if (records_out != records_in) begin
      $display("ERROR %0d records offered but %0d left", records_in, records_out);
    end
    $display("INFO %0d samples over %0d cycles", checked_samples, cycle);
    $display("RESULT outputs %0d unknown %0d samples %0d", OUTPUTS, unknown_outputs, checked_samples);
    $finish;
  end

  // WATCHDOG
  initial begin
    #200us;
    $display("ERROR watchdog");
    $finish;
  end

endmodule
