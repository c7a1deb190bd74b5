// Hazard entry SRAMs with the clear after reset, the read select and the masked write.
module hazard_bank_entries (
  input  logic        clk,
  input  logic        reset_n,
  output logic        clear_done,
  output logic        clear_last,
  input  logic [3:0]  read_enable,
  input  logic [6:0]  read_address,
  input  logic [3:0]  select,
  input  logic        select_high,
  output logic [31:0] entry,
  input  logic [3:0]  write_enable,
  input  logic [3:0]  write_select,
  input  logic [6:0]  write_address,
  input  logic        write_high,
  input  logic [31:0] write_data
);

  logic [6:0]  clear_address;
  logic [63:0] stage_mask;
  logic [63:0] sram_mask [4];
  logic [63:0] sram_data;
  logic [6:0]  sram_address;
  logic [3:0]  sram_write;
  logic [63:0] read_data [4];
  logic [63:0] read_word;

  // CLEAR
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_address <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_address <= clear_address + 1'b1;
      clear_done <= clear_last;
    end
  end

  assign clear_last = !clear_done && (clear_address == 7'd127);

  // WRITE PORT
  // The whole entry is written into its half word, so the mask comes from B2's index
  // alone and the decision reaches only the write data and the write enables.
  assign stage_mask = write_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  for (genvar k = 0; k < 4; k++) begin : gen_mask
    assign sram_mask[k] = clear_done ? (stage_mask & {64{write_select[k]}}) : '1;
  end

  assign sram_data = clear_done ? {write_data, write_data} : '0;
  assign sram_address = clear_done ? write_address : clear_address;
  assign sram_write = clear_done ? write_enable : 4'b1111;

  // SRAMS
  for (genvar k = 0; k < 4; k++) begin : gen_ram
    ram_2p_128x64 u_hazard_ram (
      .clk           (clk),
      .read_enable   (read_enable[k]),
      .read_address  (read_address),
      .read_data     (read_data[k]),
      .write_enable  (sram_write[k]),
      .write_address (sram_address),
      .write_data    (sram_data),
      .write_mask    (sram_mask[k])
    );
  end

  // READ SELECT
  always_comb begin
    read_word = '0;
    for (int k = 0; k < 4; k++) begin
      read_word = read_word | (read_data[k] & {64{select[k]}});
    end
  end

  assign entry = select_high ? read_word[63:32] : read_word[31:0];

endmodule
