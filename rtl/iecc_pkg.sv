// CUTWORK-IECC shared sizes
package iecc_pkg;

  // front end and DRAM
  localparam int ADDR_WIDTH = 40;
  localparam int BLOCK_WIDTH = 34;
  localparam int ID_WIDTH = 8;
  localparam int BEAT_WIDTH = 256;
  localparam int WORD_WIDTH = 64;
  localparam int CHECK_WIDTH = 8;
  localparam int BEAT_CHECK_WIDTH = 32;

  // read slots and scheduler tags
  localparam int SLOTS = 64;
  localparam int SLOT_WIDTH = 6;
  localparam int TAG_WIDTH = 7;
  localparam int HANDLE_WIDTH = 7;

  // check-line cache
  localparam int SETS = 128;
  localparam int SET_WIDTH = 7;
  localparam int LINE_TAG_WIDTH = 24;
  localparam int LANES = 8;
  localparam int LANE_WIDTH = 3;

  // write queue
  localparam int WRITE_ENTRIES = 8;
  localparam int WRITE_INDEX_WIDTH = 3;

  // read status codes on fe_sts_code
  localparam logic [1:0] STATUS_CLEAN = 2'd0;
  localparam logic [1:0] STATUS_RECALL = 2'd1;
  localparam logic [1:0] STATUS_POISON = 2'd2;
  localparam logic [1:0] STATUS_REFUSED = 2'd3;

  // scan
  localparam int SCAN_CHAINS = 16;

endpackage
