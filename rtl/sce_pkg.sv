// Bundle field positions, port numbering and latencies of the compute side
package sce_pkg;

  localparam int DATA_WIDTH = 31;
  localparam int NUM_READ_PORTS = 15;
  localparam int NUM_WRITE_PORTS = 9;
  localparam int NUM_CHALLENGES = 8;
  localparam int NUM_MACS = 3;
  localparam int NUM_ADDSUBS = 2;

  // read ports
  localparam int RP_MAC0_A = 0;
  localparam int RP_ADDSUB0_A = 9;
  localparam int RP_STORE_A = 13;
  localparam int RP_STORE_B = 14;

  // write ports, highest number wins
  localparam int WP_MAC0 = 0;
  localparam int WP_ADDSUB0 = 3;
  localparam int WP_MEM0 = 5;

  // age of an operation in D when its result lands in the next cycle
  localparam int MAC_LAND_AGE = 7;
  localparam int ADDSUB_LAND_AGE = 3;
  localparam int MEM_LAND_AGE = 4;

  // multiply-add slot k at 32k
  localparam int MAC_SLOT_BITS = 32;
  localparam int MAC_VALID = 0;
  localparam int MAC_STAGE = 1;
  localparam int MAC_A = 3;
  localparam int MAC_B = 9;
  localparam int MAC_C = 15;
  localparam int MAC_DST = 21;

  // add/subtract slot k at 96 + 32k
  localparam int ADDSUB_BASE = 96;
  localparam int ADDSUB_SLOT_BITS = 32;
  localparam int ADDSUB_VALID = 0;
  localparam int ADDSUB_STAGE = 1;
  localparam int ADDSUB_SUB = 3;
  localparam int ADDSUB_A = 4;
  localparam int ADDSUB_B = 10;
  localparam int ADDSUB_DST = 16;

  // memory slot at 160, write wN at MEM_W0 + 7N (enable, then six bits of entry)
  localparam int MEM_BASE = 160;
  localparam int MEM_OP = 0;
  localparam int MEM_STAGE = 2;
  localparam int MEM_W0 = 4;
  localparam int MEM_WRITE_BITS = 7;
  localparam int MEM_HALF = 32;
  localparam int MEM_LANE = 33;

  localparam logic [1:0] MEM_OP_LOAD = 2'd1;
  localparam logic [1:0] MEM_OP_GATHER = 2'd2;

  // store slot at 224
  localparam int STORE_BASE = 224;
  localparam int STORE_VALID = 0;
  localparam int STORE_STAGE = 1;
  localparam int STORE_A = 3;
  localparam int STORE_B = 9;
  localparam int STORE_LAST = 15;

  // status error codes
  localparam logic [1:0] ERR_SHORT_TILE = 2'd1;
  localparam logic [1:0] ERR_PROGRAM = 2'd2;

endpackage
