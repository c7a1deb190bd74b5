// APB slave with pready left out of its reset, a defect that the four-state run must report.
module release_unit_apb (
  input  logic         pclk,
  input  logic         reset_n,

  input  logic [11:2]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // CORE HANDSHAKE
  output logic         request,
  output logic [11:2]  request_address,        // held while request is high
  output logic         request_write,
  output logic [31:0]  request_wdata,
  input  logic         acknowledge,            // synchronized from the core
  input  logic [31:0]  answer_data,            // held by the core while acknowledge is high
  input  logic         alive                   // synchronized from the core
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    CLOSE
  } state_t;

  state_t state;
  logic   start;
  logic   unmapped;
  logic   issue;

  // A transfer in its setup phase, or in its access phase and not answered yet.
  assign start = psel & (~penable | ~pready);
  assign unmapped = paddr[11:8] > 4'h5;
  assign issue = (state == IDLE) & start & alive & ~unmapped & ~acknowledge;

  // TRANSFER SEQUENCE
  // After an APB reset the core may still be closing an older handshake, so a
  // new request waits until the acknowledge has fallen.
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      state <= IDLE;
      request <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'h0000_0000;
    end else begin
      if (pready) begin
        pready <= 1'b0;
        pslverr <= 1'b0;
        prdata <= 32'h0000_0000;
      end

      case (state)
        IDLE: begin
          if (start & (~alive | unmapped)) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else if (issue) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (!alive) begin
            request <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b1;
            state <= CLOSE;
          end else if (acknowledge) begin
            request <= 1'b0;
            pready <= 1'b1;
            if (!request_write) begin
              prdata <= answer_data;
            end
            state <= CLOSE;
          end
        end
        default: begin                 // CLOSE
          if (!acknowledge) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // HELD REQUEST
  always_ff @(posedge pclk) begin
    if (issue) begin
      request_address <= paddr;
      request_write <= pwrite;
      request_wdata <= pwdata;
    end
  end

endmodule
