package tpf_pkg;

  localparam int ADDR_BITS = 40;
  localparam int LINE_BITS = 22;
  localparam int OFFSET_BITS = 4;
  localparam int POINTER_BITS = LINE_BITS + OFFSET_BITS;
  localparam int SET_BITS = 11;
  localparam int TAG_BITS = 12;
  localparam int GENERATION_BITS = 5;
  localparam int ENTRIES_PER_LINE = 12;
  localparam int LINE_DATA_BITS = 512;
  localparam int READ_TAG_BITS = 4;
  localparam int COUNTERS = 17;

  // event bits into the status counters
  localparam int EVENT_MISSES = 0;
  localparam int EVENT_LOOKUPS = 1;
  localparam int EVENT_INDEX_HITS = 2;
  localparam int EVENT_LOOKUPS_DISPLACED = 3;
  localparam int EVENT_SAMPLES_DROPPED = 4;
  localparam int EVENT_MD_LOOKUP_HITS = 5;
  localparam int EVENT_MD_LOOKUPS_DROPPED = 6;
  localparam int EVENT_ALLOCATIONS = 7;
  localparam int EVENT_ALLOCATIONS_DROPPED = 8;
  localparam int EVENT_PREFETCHES = 9;
  localparam int EVENT_LINES_LOST = 10;
  localparam int EVENT_MD_READS = 11;
  localparam int EVENT_MD_WRITES = 12;
  localparam int EVENT_INDEX_DROPPED = 13;
  localparam int EVENT_RETURNS_DROPPED = 14;
  localparam int EVENT_YIELD_CYCLES = 15;
  localparam int EVENT_MD_MISSES_DROPPED = 16;

  typedef struct packed {
    logic        loaded;
    logic        record_enable;
    logic        replay_enable;
    logic        index_enable;
    logic [2:0]  sample_shift;
    logic [39:0] hist_base;
    logic [21:0] hist_size;
    logic [39:0] index_base;
    logic [3:0]  chain_depth;
    logic [5:0]  dq_threshold;
    logic [3:0]  row_shift;
    logic [3:0]  batch_limit;
  } config_t;

  typedef struct packed {
    logic        valid;
    logic [11:0] tag;
    logic [25:0] pointer;
  } index_entry_t;

endpackage
