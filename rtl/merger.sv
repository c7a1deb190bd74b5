// Merger partition: four bank release ports into one 256-bit stream to the DMA.
module merger
  import release_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                scan_in,         // chains are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                scan_out,
  input  logic                      rel0_valid,
  input  logic [RECORD_WIDTH-1:0]   rel0_data,
  output logic                      rel0_credit,
  input  logic                      rel1_valid,
  input  logic [RECORD_WIDTH-1:0]   rel1_data,
  output logic                      rel1_credit,
  input  logic                      rel2_valid,
  input  logic [RECORD_WIDTH-1:0]   rel2_data,
  output logic                      rel2_credit,
  input  logic                      rel3_valid,
  input  logic [RECORD_WIDTH-1:0]   rel3_data,
  output logic                      rel3_credit,
  output logic                      out_valid,
  output logic [2*RECORD_WIDTH-1:0] out_data,
  output logic [1:0]                out_keep,
  input  logic                      out_ready,
  input  logic                      cfg_req,
  input  logic                      cfg_write,
  input  logic [7:0]                cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]               cfg_wdata,       // no merger register takes write data
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      cfg_ack,
  output logic [31:0]               cfg_rdata
);

  localparam int BANKS = 4;

  logic reset_n;

  logic [BANKS-1:0]                   rel_valid;
  logic [BANKS-1:0][RECORD_WIDTH-1:0] rel_data;
  logic [BANKS-1:0]                   rel_credit;
  logic [BANKS-1:0][1:0]              take;
  logic [BANKS-1:0]                   head_valid;
  logic [BANKS-1:0][RECORD_WIDTH-1:0] head_record;
  logic [BANKS-1:0]                   next_valid;
  logic [BANKS-1:0][RECORD_WIDTH-1:0] next_record;

  logic                    older_valid;
  logic [RECORD_WIDTH-1:0] older_record;
  logic                    younger_valid;
  logic [RECORD_WIDTH-1:0] younger_record;

  logic [1:0]              write_count;
  logic [RECORD_WIDTH-1:0] write_first;
  logic [RECORD_WIDTH-1:0] write_second;
  logic [1:0]              read_count;
  logic [8:0]              stored;
  logic [8:0]              readable;
  logic                    room;
  logic [1:0]              landing;
  logic [RECORD_WIDTH-1:0] landing_first;
  logic [RECORD_WIDTH-1:0] landing_second;

  logic       beat;
  logic       beat_pair;
  logic       stall;
  logic [1:0] bypassed;

  assign scan_out = 2'b00;

  // RESET
  reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (reset_n)
  );

  // BANK INPUTS
  assign rel_valid = {rel3_valid, rel2_valid, rel1_valid, rel0_valid};
  assign rel_data = {rel3_data, rel2_data, rel1_data, rel0_data};
  assign rel0_credit = rel_credit[0];
  assign rel1_credit = rel_credit[1];
  assign rel2_credit = rel_credit[2];
  assign rel3_credit = rel_credit[3];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_input
    merger_input u_input (
      .clk         (clk),
      .reset_n     (reset_n),
      .scan_en     (scan_en),
      .rel_valid   (rel_valid[bank]),
      .rel_data    (rel_data[bank]),
      .rel_credit  (rel_credit[bank]),
      .take        (take[bank]),
      .head_valid  (head_valid[bank]),
      .head_record (head_record[bank]),
      .next_valid  (next_valid[bank]),
      .next_record (next_record[bank])
    );
  end

  // ARBITER
  merger_arbiter #(
    .BANKS (BANKS)
  ) u_arbiter (
    .clk            (clk),
    .reset_n        (reset_n),
    .enable         (room),
    .head_valid     (head_valid),
    .head_record    (head_record),
    .next_valid     (next_valid),
    .next_record    (next_record),
    .take           (take),
    .older_valid    (older_valid),
    .older_record   (older_record),
    .younger_valid  (younger_valid),
    .younger_record (younger_record)
  );

  // LANES
  merger_lanes u_lanes (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .write_count    (write_count),
    .write_first    (write_first),
    .write_second   (write_second),
    .read_count     (read_count),
    .stored         (stored),
    .readable       (readable),
    .room           (room),
    .landing        (landing),
    .landing_first  (landing_first),
    .landing_second (landing_second)
  );

  // EGRESS
  merger_egress u_egress (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .older_valid    (older_valid),
    .older_record   (older_record),
    .younger_valid  (younger_valid),
    .younger_record (younger_record),
    .stored         (stored),
    .readable       (readable),
    .landing        (landing),
    .landing_first  (landing_first),
    .landing_second (landing_second),
    .write_count    (write_count),
    .write_first    (write_first),
    .write_second   (write_second),
    .read_count     (read_count),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_keep       (out_keep),
    .out_ready      (out_ready),
    .beat           (beat),
    .beat_pair      (beat_pair),
    .stall          (stall),
    .bypassed       (bypassed)
  );

  // REGISTERS
  merger_registers u_registers (
    .clk          (clk),
    .reset_n      (reset_n),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .buffer_empty (stored == '0),
    .beat         (beat),
    .beat_pair    (beat_pair),
    .stall        (stall),
    .bypassed     (bypassed)
  );

endmodule
