package release_unit_tb_pkg;

  import release_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] TOP_ID = 12'h000;
  localparam logic [11:0] TOP_STATUS = 12'h004;
  localparam logic [11:0] TOP_GAP_STICKY = 12'h008;
  localparam logic [11:0] TOP_GAP_COUNT = 12'h00C;
  localparam logic [11:0] TOP_ACCEPTED = 12'h010;

  localparam logic [7:0] BANK_STATUS = 8'h00;
  localparam logic [7:0] BANK_RELEASED = 8'h04;
  localparam logic [7:0] BANK_HELD = 8'h08;
  localparam logic [7:0] BANK_DRAINED = 8'h0C;
  localparam logic [7:0] BANK_STALE = 8'h10;
  localparam logic [7:0] BANK_FULL = 8'h14;
  localparam logic [7:0] BANK_NO_QUEUE = 8'h18;
  localparam logic [7:0] BANK_DISCARDED = 8'h1C;
  localparam logic [7:0] BANK_UNCHECKED = 8'h20;
  localparam logic [7:0] BANK_GAPS = 8'h24;
  localparam logic [7:0] BANK_REBASELINE = 8'h40;

  localparam logic [7:0] MERGER_STATUS = 8'h00;
  localparam logic [7:0] MERGER_RECORDS = 8'h04;
  localparam logic [7:0] MERGER_BEATS = 8'h08;
  localparam logic [7:0] MERGER_BYPASSED = 8'h0C;
  localparam logic [7:0] MERGER_STALLED = 8'h10;

  localparam logic [31:0] ID_VALUE = 32'h5255_0001;

  // bank counters, indexed by offset / 4 - 1
  localparam int C_RELEASED = 0;
  localparam int C_HELD = 1;
  localparam int C_DRAINED = 2;
  localparam int C_STALE = 3;
  localparam int C_FULL = 4;
  localparam int C_NO_QUEUE = 5;
  localparam int C_DISCARDED = 6;
  localparam int C_UNCHECKED = 7;
  localparam int C_GAPS = 8;
  localparam int BANK_COUNTERS = 9;

  // merger counters
  localparam int M_RECORDS = 0;
  localparam int M_BEATS = 1;
  localparam int M_BYPASSED = 2;
  localparam int M_STALLED = 3;

  localparam logic [23:0] HALF_RANGE = 24'h80_0000;

  // RESET TIMING
  // Rising edges of clk after rst_n rises, edge 1 being the first that samples it high.
  localparam int READY_EDGE = 146;              // first edge with in0_ready high
  localparam int PARTITION_RESET_EDGE = 5;      // last edge that resets the partitions

  typedef enum int {
    CLASS_CONTIGUOUS,
    CLASS_GAP,
    CLASS_STALE
  } sequence_class_t;

  typedef struct {
    logic [127:0] data;
    longint accepted_cycle;
    bit latency_candidate;                      // live release of a non-suspect instrument
  } expected_record_t;

  // RECORD FIELDS
  function automatic logic [11:0] instrument_of(logic [127:0] record);
    return record[INSTRUMENT_MSB:INSTRUMENT_LSB];
  endfunction

  function automatic logic [23:0] sequence_of(logic [127:0] record);
    return record[SEQUENCE_MSB:SEQUENCE_LSB];
  endfunction

  function automatic logic [4:0] channel_of(logic [127:0] record);
    return record[CHANNEL_MSB:CHANNEL_LSB];
  endfunction

  function automatic logic [23:0] channel_sequence_of(logic [127:0] record);
    return record[CHANNEL_SEQUENCE_MSB:CHANNEL_SEQUENCE_LSB];
  endfunction

  function automatic logic [2:0] type_of(logic [127:0] record);
    return record[TYPE_MSB:TYPE_LSB];
  endfunction

  function automatic sequence_class_t classify(logic [23:0] next, logic [23:0] last);
    logic [23:0] distance;
    distance = next - last;
    if (distance == 24'd1)
      return CLASS_CONTIGUOUS;
    if (distance != 24'd0 && distance < HALF_RANGE)
      return CLASS_GAP;
    return CLASS_STALE;
  endfunction

  function automatic string record_text(logic [127:0] record);
    return $sformatf("inst=%0d seq=%0d chan=%0d cseq=%0d type=%0d status=%b",
                     instrument_of(record), sequence_of(record), channel_of(record),
                     channel_sequence_of(record), type_of(record), record[3:0]);
  endfunction

endpackage
