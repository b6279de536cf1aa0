package llc_pkg;

  // sizing
  parameter int BCH_LANES = 2;
  parameter int BCH_LANE_LATENCY = 4;

  // with one or two lanes a merged sector waits a cycle in M before its write-back
  parameter int BCH_WRITE_HOLD = (BCH_LANES < 3) ? 1 : 0;

  // geometry
  parameter int WAYS = 8;
  parameter int SETS = 64;
  parameter int SECTOR_BITS = 256;
  parameter int WORDS = 4;
  parameter int TAG_BITS = 21;
  parameter int ENTRY_DATA_BITS = 26;
  parameter int ENTRY_BITS = 32;

  // request opcodes
  typedef enum logic [1:0] {
    OP_READ  = 2'd0,
    OP_WRITE = 2'd1,
    OP_FILL  = 2'd2,
    OP_EVICT = 2'd3
  } op_t;

  // response status
  typedef enum logic [1:0] {
    ST_OK        = 2'd0,
    ST_CORRECTED = 2'd1,
    ST_MISS      = 2'd2,
    ST_ERROR     = 2'd3
  } status_t;

  // fault flags
  typedef enum logic [1:0] {
    FLAG_CLEAN    = 2'd0,
    FLAG_WEAK     = 2'd1,
    FLAG_DISABLED = 2'd2
  } flag_t;

endpackage
