// Release unit top level: ingress, channel tracker, crossbar, APB and the partitions.
module release_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  scan_in,                // bits 11:10 reach the top chains once stitched
  // verilator lint_on UNUSEDSIGNAL
  output logic [11:0]  scan_out,

  input  logic         in0_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] in0_data,               // status bits 3:0 are cleared at ingress
  // verilator lint_on UNUSEDSIGNAL
  output logic         in0_ready,
  input  logic         in1_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] in1_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         in1_ready,

  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [1:0]   out_keep,
  input  logic         out_ready,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  paddr,                  // bits 1:0 are ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr
);

  logic       core_reset_n;
  logic       ingress_reset_n;
  logic       tracker_reset_n;
  logic       crossbar_reset_n;
  logic       registers_reset_n;
  logic [4:0] partition_reset_n;             // banks 0 to 3, then the merger
  logic       apb_reset_n;

  logic         in_ready;
  logic         head_full;
  logic [1:0]   head_valid;
  logic [127:4] head_record0;
  logic [127:4] head_record1;
  logic [31:0]  head_channel0;
  logic [31:0]  head_channel1;
  logic         head_take;
  logic [1:0]   accepted_records;

  logic         pair_full;
  logic [3:0]   pair_target0;
  logic [3:0]   pair_target1;
  logic [127:0] pair_record0;
  logic [127:0] pair_record1;
  logic         pair_advance;
  logic [1:0]   gap_pulse;
  logic [4:0]   gap_channel0;
  logic [4:0]   gap_channel1;

  logic [3:0]   bank_valid0;
  logic [3:0]   bank_valid1;
  logic [127:0] bank_record0 [4];
  logic [127:0] bank_record1 [4];
  logic [3:0]   bank_credit;
  logic         banks_cleared;

  logic [3:0]         release_valid;
  logic [3:0][127:0]  release_data;
  logic [3:0]         release_credit;

  logic               apb_request;
  logic [11:2]        request_address;
  logic               request_write;
  logic [31:0]        request_wdata;
  logic               core_request;
  logic               core_acknowledge;
  logic               apb_acknowledge;
  logic [31:0]        answer_data;
  logic               apb_alive;

  logic [4:0]         cfg_req;
  logic               cfg_write;
  logic [7:0]         cfg_addr;
  logic [31:0]        cfg_wdata;
  logic [4:0]         cfg_ack;
  logic [4:0][31:0]   cfg_rdata;

  logic [4:0]         partition_req;
  logic [4:0]         partition_write;
  logic [4:0][7:0]    partition_addr;
  logic [4:0][31:0]   partition_wdata;
  logic [4:0]         partition_ack;
  logic [4:0][31:0]   partition_rdata;

  // RESETS
  // One synchronizer at the rst_n port feeds a registered copy for each region and
  // each partition pin, so that no single reset net crosses the die. The copies have
  // equal depth, so the partitions still leave reset together and no credit reaches
  // a level still in reset.
  reset_sync u_reset_core (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  release_unit_reset_copy u_reset_core_copy_ingress (
    .clk         (clk),
    .reset_n_in  (core_reset_n),
    .test_mode   (test_mode),
    .reset_n_out (ingress_reset_n)
  );

  release_unit_reset_copy u_reset_core_copy_tracker (
    .clk         (clk),
    .reset_n_in  (core_reset_n),
    .test_mode   (test_mode),
    .reset_n_out (tracker_reset_n)
  );

  release_unit_reset_copy u_reset_core_copy_crossbar (
    .clk         (clk),
    .reset_n_in  (core_reset_n),
    .test_mode   (test_mode),
    .reset_n_out (crossbar_reset_n)
  );

  release_unit_reset_copy u_reset_core_copy_registers (
    .clk         (clk),
    .reset_n_in  (core_reset_n),
    .test_mode   (test_mode),
    .reset_n_out (registers_reset_n)
  );

  release_unit_reset_copy u_reset_core_copy_bank0 (
    .clk         (clk),
    .reset_n_in  (core_reset_n),
    .test_mode   (test_mode),
    .reset_n_out (partition_reset_n[0])
  );

  release_unit_reset_copy u_reset_core_copy_bank1 (
    .clk         (clk),
    .reset_n_in  (core_reset_n),
    .test_mode   (test_mode),
    .reset_n_out (partition_reset_n[1])
  );

  release_unit_reset_copy u_reset_core_copy_bank2 (
    .clk         (clk),
    .reset_n_in  (core_reset_n),
    .test_mode   (test_mode),
    .reset_n_out (partition_reset_n[2])
  );

  release_unit_reset_copy u_reset_core_copy_bank3 (
    .clk         (clk),
    .reset_n_in  (core_reset_n),
    .test_mode   (test_mode),
    .reset_n_out (partition_reset_n[3])
  );

  release_unit_reset_copy u_reset_core_copy_merger (
    .clk         (clk),
    .reset_n_in  (core_reset_n),
    .test_mode   (test_mode),
    .reset_n_out (partition_reset_n[4])
  );

  reset_sync u_reset_apb (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .test_mode   (test_mode),
    .reset_n_out (apb_reset_n)
  );

  // INGRESS
  release_unit_ingress u_ingress (
    .clk              (clk),
    .reset_n          (ingress_reset_n),
    .scan_en          (scan_en),
    .enable           (banks_cleared),
    .in0_valid        (in0_valid),
    .in0_record       (in0_data[127:4]),
    .in1_valid        (in1_valid),
    .in1_record       (in1_data[127:4]),
    .in_ready         (in_ready),
    .head_full        (head_full),
    .head_valid       (head_valid),
    .head_record0     (head_record0),
    .head_record1     (head_record1),
    .head_channel0    (head_channel0),
    .head_channel1    (head_channel1),
    .head_take        (head_take),
    .accepted_records (accepted_records)
  );

  assign in0_ready = in_ready;
  assign in1_ready = in_ready;

  // CHANNEL TRACKER
  release_unit_tracker u_tracker (
    .clk           (clk),
    .reset_n       (tracker_reset_n),
    .scan_en       (scan_en),
    .head_full     (head_full),
    .head_valid    (head_valid),
    .head_record0  (head_record0),
    .head_record1  (head_record1),
    .head_channel0 (head_channel0),
    .head_channel1 (head_channel1),
    .head_take     (head_take),
    .pair_full     (pair_full),
    .pair_target0  (pair_target0),
    .pair_target1  (pair_target1),
    .pair_record0  (pair_record0),
    .pair_record1  (pair_record1),
    .pair_advance  (pair_advance),
    .gap_pulse     (gap_pulse),
    .gap_channel0  (gap_channel0),
    .gap_channel1  (gap_channel1)
  );

  // CROSSBAR
  release_unit_crossbar u_crossbar (
    .clk           (clk),
    .reset_n       (crossbar_reset_n),
    .scan_en       (scan_en),
    .pair_full     (pair_full),
    .pair_target0  (pair_target0),
    .pair_target1  (pair_target1),
    .pair_record0  (pair_record0),
    .pair_record1  (pair_record1),
    .pair_advance  (pair_advance),
    .bank_valid0   (bank_valid0),
    .bank_valid1   (bank_valid1),
    .bank_record0  (bank_record0),
    .bank_record1  (bank_record1),
    .bank_credit   (bank_credit),
    .banks_cleared (banks_cleared)
  );

  // CONFIGURATION BUS STAGES
  // The register block stands under the APB pins, up to 600 um from bank 0,
  // so each partition's request and answer are registered once more on the
  // way. Request and data move together, and so do acknowledge and read data.
  for (genvar partition = 0; partition < 5; partition++) begin : g_cfg_stage
    always_ff @(posedge clk) begin
      if (!partition_reset_n[partition]) begin
        partition_req[partition] <= 1'b0;
        cfg_ack[partition] <= 1'b0;
      end else begin
        partition_req[partition] <= cfg_req[partition];
        cfg_ack[partition] <= partition_ack[partition];
      end
    end

    // Every partition keeps its own copy, which synthesis would otherwise merge into one
    // register driving all five partitions across the die.
    (* keep *)
    always_ff @(posedge clk) begin
      partition_write[partition] <= cfg_write;
      partition_addr[partition] <= cfg_addr;
      partition_wdata[partition] <= cfg_wdata;
      cfg_rdata[partition] <= partition_rdata[partition];
    end
  end

  // HAZARD BANKS
  hazard_bank u_bank0 (
    .clk        (clk),
    .rst_n      (partition_reset_n[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0]),
    .in0_valid  (bank_valid0[0]),
    .in0_data   (bank_record0[0]),
    .in1_valid  (bank_valid1[0]),
    .in1_data   (bank_record1[0]),
    .in_credit  (bank_credit[0]),
    .rel_valid  (release_valid[0]),
    .rel_data   (release_data[0]),
    .rel_credit (release_credit[0]),
    .cfg_req    (partition_req[0]),
    .cfg_write  (partition_write[0]),
    .cfg_addr   (partition_addr[0]),
    .cfg_wdata  (partition_wdata[0]),
    .cfg_ack    (partition_ack[0]),
    .cfg_rdata  (partition_rdata[0])
  );

  hazard_bank u_bank1 (
    .clk        (clk),
    .rst_n      (partition_reset_n[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2]),
    .in0_valid  (bank_valid0[1]),
    .in0_data   (bank_record0[1]),
    .in1_valid  (bank_valid1[1]),
    .in1_data   (bank_record1[1]),
    .in_credit  (bank_credit[1]),
    .rel_valid  (release_valid[1]),
    .rel_data   (release_data[1]),
    .rel_credit (release_credit[1]),
    .cfg_req    (partition_req[1]),
    .cfg_write  (partition_write[1]),
    .cfg_addr   (partition_addr[1]),
    .cfg_wdata  (partition_wdata[1]),
    .cfg_ack    (partition_ack[1]),
    .cfg_rdata  (partition_rdata[1])
  );

  hazard_bank u_bank2 (
    .clk        (clk),
    .rst_n      (partition_reset_n[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .in0_valid  (bank_valid0[2]),
    .in0_data   (bank_record0[2]),
    .in1_valid  (bank_valid1[2]),
    .in1_data   (bank_record1[2]),
    .in_credit  (bank_credit[2]),
    .rel_valid  (release_valid[2]),
    .rel_data   (release_data[2]),
    .rel_credit (release_credit[2]),
    .cfg_req    (partition_req[2]),
    .cfg_write  (partition_write[2]),
    .cfg_addr   (partition_addr[2]),
    .cfg_wdata  (partition_wdata[2]),
    .cfg_ack    (partition_ack[2]),
    .cfg_rdata  (partition_rdata[2])
  );

  hazard_bank u_bank3 (
    .clk        (clk),
    .rst_n      (partition_reset_n[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .in0_valid  (bank_valid0[3]),
    .in0_data   (bank_record0[3]),
    .in1_valid  (bank_valid1[3]),
    .in1_data   (bank_record1[3]),
    .in_credit  (bank_credit[3]),
    .rel_valid  (release_valid[3]),
    .rel_data   (release_data[3]),
    .rel_credit (release_credit[3]),
    .cfg_req    (partition_req[3]),
    .cfg_write  (partition_write[3]),
    .cfg_addr   (partition_addr[3]),
    .cfg_wdata  (partition_wdata[3]),
    .cfg_ack    (partition_ack[3]),
    .cfg_rdata  (partition_rdata[3])
  );

  // MERGER
  merger u_merger (
    .clk         (clk),
    .rst_n       (partition_reset_n[4]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8]),
    .rel0_valid  (release_valid[0]),
    .rel0_data   (release_data[0]),
    .rel0_credit (release_credit[0]),
    .rel1_valid  (release_valid[1]),
    .rel1_data   (release_data[1]),
    .rel1_credit (release_credit[1]),
    .rel2_valid  (release_valid[2]),
    .rel2_data   (release_data[2]),
    .rel2_credit (release_credit[2]),
    .rel3_valid  (release_valid[3]),
    .rel3_data   (release_data[3]),
    .rel3_credit (release_credit[3]),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_keep    (out_keep),
    .out_ready   (out_ready),
    .cfg_req     (partition_req[4]),
    .cfg_write   (partition_write[4]),
    .cfg_addr    (partition_addr[4]),
    .cfg_wdata   (partition_wdata[4]),
    .cfg_ack     (partition_ack[4]),
    .cfg_rdata   (partition_rdata[4])
  );

  // Chains 10 (clk) and 11 (pclk) of the top are stitched by the flow.
  assign scan_out[11:10] = 2'b00;

  // APB SLAVE
  release_unit_apb u_apb (
    .pclk            (pclk),
    .reset_n         (apb_reset_n),
    .paddr           (paddr[11:2]),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .request         (apb_request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (apb_acknowledge),
    .answer_data     (answer_data),
    .alive           (apb_alive)
  );

  // DOMAIN CROSSINGS
  // Only these three levels cross. The request fields and the answer data are
  // held stable while the handshake that qualifies them is high.
  sync_bit u_sync_request (
    .clk      (clk),
    .data_in  (apb_request),
    .data_out (core_request)
  );

  sync_bit u_sync_acknowledge (
    .clk      (pclk),
    .data_in  (core_acknowledge),
    .data_out (apb_acknowledge)
  );

  sync_bit u_sync_alive (
    .clk      (pclk),
    .data_in  (banks_cleared),
    .data_out (apb_alive)
  );

  // REGISTER BLOCK
  release_unit_registers u_registers (
    .clk              (clk),
    .reset_n          (registers_reset_n),
    .alive            (banks_cleared),
    .request          (core_request),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_wdata    (request_wdata),
    .acknowledge      (core_acknowledge),
    .answer_data      (answer_data),
    .gap_pulse        (gap_pulse),
    .gap_channel0     (gap_channel0),
    .gap_channel1     (gap_channel1),
    .accepted_records (accepted_records),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata)
  );

endmodule
