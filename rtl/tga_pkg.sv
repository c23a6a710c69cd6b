// Shared sizes and constants of the test engine.
package tga_pkg;

  // SIZES
  localparam int STREAMS = 10;         // streams per port, legal 8 to 32
  localparam int STREAM_BITS = 5;      // stream field of calendar entries and counter addresses
  localparam int INC_BITS = 14;        // largest increment is 379 words of 32 bit errors

  // FRAME TAG
  localparam logic [15:0] TEST_SIGNATURE = 16'h7E57;
  localparam int TAG_WORDS = 7;        // header and tag words ahead of the payload

  // TEMPLATE LOAD ADDRESSES
  localparam logic [7:0] TPL_PORT_NUMBER = 8'h80;
  localparam logic [7:0] TPL_SRC_ADDR_LO = 8'h81;
  localparam logic [7:0] TPL_SRC_ADDR_HI = 8'h82;
  localparam logic [7:0] TPL_SLOT_TIME = 8'h83;

  // TRANSMIT COUNTERS
  localparam logic [2:0] CNT_TX_FRAMES = 3'd0;
  localparam logic [2:0] CNT_TX_BYTES = 3'd1;

  // RECEIVE COUNTERS
  localparam logic [2:0] CNT_RX_GOOD = 3'd0;
  localparam logic [2:0] CNT_RX_IN_ORDER = 3'd1;
  localparam logic [2:0] CNT_RX_GAP = 3'd2;
  localparam logic [2:0] CNT_RX_REORDERED = 3'd3;
  localparam logic [2:0] CNT_RX_DUPLICATE = 3'd4;
  localparam logic [2:0] CNT_RX_FLAGGED = 3'd5;
  localparam logic [2:0] CNT_RX_BIT_ERRORS = 3'd6;
  localparam logic [2:0] CNT_RX_STALE = 3'd7;   // foreign frames count here at stream 0

  // CALENDAR ENTRY
  localparam int CAL_ACTIVE_BIT = 15;

endpackage
