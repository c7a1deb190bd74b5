// Shared record layout, sizes and register offsets of the release unit.
package release_pkg;

  // RECORD FIELDS
  localparam int RECORD_WIDTH = 128;
  localparam int INSTRUMENT_MSB = 127;
  localparam int INSTRUMENT_LSB = 116;
  localparam int SEQUENCE_MSB = 115;
  localparam int SEQUENCE_LSB = 92;
  localparam int CHANNEL_MSB = 91;
  localparam int CHANNEL_LSB = 87;
  localparam int CHANNEL_SEQUENCE_MSB = 86;
  localparam int CHANNEL_SEQUENCE_LSB = 63;
  localparam int TYPE_MSB = 62;
  localparam int TYPE_LSB = 60;
  localparam int STATUS_MSB = 3;
  localparam int STATUS_LSB = 0;

  localparam int SEQUENCE_WIDTH = 24;
  localparam int CHANNELS = 32;
  localparam int LOCAL_INDEX_WIDTH = 10;

  // status bits
  localparam int STATUS_CHANNEL_GAP = 0;
  localparam int STATUS_FROM_QUEUE = 1;
  localparam int STATUS_UNCHECKED = 2;

  // record types
  localparam logic [2:0] TYPE_UPDATE = 3'd0;
  localparam logic [2:0] TYPE_SNAPSHOT = 3'd1;
  localparam logic [2:0] TYPE_GAP_FILL = 3'd2;
  localparam logic [2:0] TYPE_STATISTICS = 3'd3;

  // HOLD QUEUES
  // 16, 32 or 64 only, so that every queue depth is even
  localparam int HOLD_QUEUES = 64;
  localparam int QUEUE_DEPTH = 512 / HOLD_QUEUES;
  localparam int QUEUE_INDEX_WIDTH = $clog2(HOLD_QUEUES);
  localparam int SLOT_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int COUNT_WIDTH = SLOT_WIDTH + 1;

  // HAZARD ENTRY
  localparam logic [1:0] ENTRY_NOT_VALID = 2'd0;
  localparam logic [1:0] ENTRY_NORMAL = 2'd1;
  localparam logic [1:0] ENTRY_SUSPECT_QUEUE = 2'd2;
  localparam logic [1:0] ENTRY_SUSPECT_NO_QUEUE = 2'd3;

  // FLOW CONTROL
  localparam int BANK_BUFFER_DEPTH = 8;
  localparam int MERGER_INPUT_DEPTH = 8;
  localparam int BANK_CLEAR_CYCLES = 128;

endpackage
