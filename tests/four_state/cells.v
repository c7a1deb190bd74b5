// Four-state models of the two ASAP7 cells that the RTL instantiates.

// INTEGRATED CLOCK GATE
// The latch is open while CLK is low and stores ENA | SE. An unknown CLK makes the
// stored value unknown unless it would not change.
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  reg latched;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      latched = ENA | SE;
    end else if (CLK !== 1'b1 && latched !== (ENA | SE)) begin
      latched = 1'bx;
    end
  end

  assign GCLK = CLK & latched;

endmodule

// FLIP-FLOP WITH ASYNCHRONOUS SET AND RESET, INVERTED OUTPUT
// The stored node is QN. A low SETN clears it and wins over a low RESETN, which
// presets it. The clock stores the inverse of D.
module DFFASRHQNx1_ASAP7_75t_L (
  output wire QN,
  input  wire CLK,
  input  wire D,
  input  wire RESETN,
  input  wire SETN
);

  reg stored;

  always @(SETN or RESETN) begin
    if (SETN === 1'b0) begin
      stored = 1'b0;
    end else if (RESETN === 1'b0) begin
      stored = 1'b1;
    end else if (SETN !== 1'b1 || RESETN !== 1'b1) begin
      stored = 1'bx;
    end
  end

  always @(posedge CLK) begin
    if (SETN === 1'b1 && RESETN === 1'b1) begin
      if (CLK === 1'b1 || stored === ~D) begin
        stored <= ~D;
      end else begin
        stored <= 1'bx;
      end
    end
  end

  assign QN = stored;

endmodule
