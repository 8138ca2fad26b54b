// Widths and field positions shared by every level of the cascade.
package sjf_pkg;

  // ROW IN FLIGHT
  localparam int SEQ_W      = 9;
  localparam int ROW_W      = 207;
  localparam int ROW_BUILD  = 0;    // build row (or end marker when no key is valid)
  localparam int ROW_LAST   = 1;    // last row of its frame
  localparam int ROW_SEQ    = 2;    // [10:2] sequence number
  localparam int ROW_ID     = 11;   // [42:11] row ID
  localparam int ROW_KEY    = 43;   // [170:43] keys 0 to 3, 32 bits each
  localparam int ROW_KVALID = 171;  // [174:171] key valid flags
  localparam int ROW_SLOT   = 175;  // [206:175] slots 0 to 3, 8 bits each

  // ROW AFTER THE LAST SLICE
  localparam int OUT_W      = 75;
  localparam int OUT_BUILD  = 0;
  localparam int OUT_LAST   = 1;
  localparam int OUT_SEQ    = 2;    // [10:2]
  localparam int OUT_ID     = 11;   // [42:11]
  localparam int OUT_SLOT   = 43;   // [74:43]

  // RING WORD
  localparam int RING_W     = 48;
  localparam int RING_DATA  = 0;    // [31:0]
  localparam int RING_ADDR  = 32;   // [42:32]
  localparam int RING_HOP   = 43;   // [45:43]
  localparam int RING_DONE  = 46;
  localparam int RING_WRITE = 47;

  // DROP TAG
  localparam int TAG_W      = 10;   // {last, seq[8:0]}

  // SCAN
  localparam int CHAINS     = 8;

endpackage
