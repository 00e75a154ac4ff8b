package tpf_model_pkg;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_HIST_BASE_LO = 12'h008;
  localparam logic [11:0] REG_HIST_BASE_HI = 12'h00C;
  localparam logic [11:0] REG_HIST_SIZE = 12'h010;
  localparam logic [11:0] REG_INDEX_BASE_LO = 12'h014;
  localparam logic [11:0] REG_INDEX_BASE_HI = 12'h018;
  localparam logic [11:0] REG_CHAIN_DEPTH = 12'h01C;
  localparam logic [11:0] REG_SCHED = 12'h020;
  localparam logic [11:0] REG_STATUS = 12'h024;
  localparam logic [11:0] REG_COUNTERS = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h5450_4601;

  // counter numbers, offset 0x40 + 4n
  localparam int COUNT_MISSES = 0;
  localparam int COUNT_LOOKUPS = 1;
  localparam int COUNT_INDEX_HITS = 2;
  localparam int COUNT_LOOKUPS_DISPLACED = 3;
  localparam int COUNT_SAMPLES_DROPPED = 4;
  localparam int COUNT_MD_LOOKUP_HITS = 5;
  localparam int COUNT_MD_LOOKUPS_DROPPED = 6;
  localparam int COUNT_ALLOCATIONS = 7;
  localparam int COUNT_ALLOCATIONS_DROPPED = 8;
  localparam int COUNT_PREFETCHES = 9;
  localparam int COUNT_LINES_LOST = 10;
  localparam int COUNT_MD_READS = 11;
  localparam int COUNT_MD_WRITES = 12;
  localparam int COUNT_INDEX_DROPPED = 13;
  localparam int COUNT_RETURNS_DROPPED = 14;
  localparam int COUNT_YIELD_CYCLES = 15;
  localparam int COUNT_MD_MISSES_DROPPED = 16;
  localparam int COUNTERS = 17;

  // status bits
  localparam int STATUS_CFG_LOADED = 0;
  localparam int STATUS_INIT_BUSY = 1;
  localparam int STATUS_QUIET = 2;
  localparam int STATUS_MD_IDLE = 3;

  // ctrl bits
  localparam logic [31:0] CTRL_RECORD = 32'h1;
  localparam logic [31:0] CTRL_REPLAY = 32'h2;
  localparam logic [31:0] CTRL_INDEX = 32'h4;

  localparam int ENTRIES_PER_LINE = 12;
  localparam int INDEX_SETS = 2048;
  localparam int QUIET_CYCLES = 1024;
  localparam int SWEEP_CYCLES = 2048;

  // addresses that no miss ever carries, returned for reads that must be ignored
  localparam logic [39:0] POISON_BASE = 40'hDE_AD00_0000;

  typedef struct {
    logic [11:0] offset;
    logic        writable;
    logic [31:0] mask;
    logic [31:0] reset;
  } register_t;

  function automatic register_t register_info(int index);
    register_t info;
    info.writable = 1'b1;
    case (index)
      0: info = '{REG_ID, 1'b0, 32'hFFFF_FFFF, ID_VALUE};
      1: info = '{REG_CTRL, 1'b1, 32'h0000_0077, 32'h0000_0050};
      2: info = '{REG_HIST_BASE_LO, 1'b1, 32'hFFFF_FFFF, 32'h0};
      3: info = '{REG_HIST_BASE_HI, 1'b1, 32'h0000_00FF, 32'h0};
      4: info = '{REG_HIST_SIZE, 1'b1, 32'h003F_FFFF, 32'h0000_1000};
      5: info = '{REG_INDEX_BASE_LO, 1'b1, 32'hFFFF_FFFF, 32'h0};
      6: info = '{REG_INDEX_BASE_HI, 1'b1, 32'h0000_00FF, 32'h0};
      7: info = '{REG_CHAIN_DEPTH, 1'b1, 32'h0000_000F, 32'h0000_0004};
      8: info = '{REG_SCHED, 1'b1, 32'h000F_0F3F, 32'h0008_0730};
      default: info = '{REG_STATUS, 1'b0, 32'h0000_000F, 32'h0};
    endcase
    return info;
  endfunction

  localparam int REGISTERS = 10;

  // hash
  function automatic logic [10:0] index_set(logic [39:0] address);
    return address[10:0] ^ address[21:11] ^ address[32:22] ^ {4'b0, address[39:33]};
  endfunction

  function automatic logic [11:0] index_tag(logic [39:0] address);
    return address[23:12] ^ address[35:24] ^ {8'b0, address[39:36]};
  endfunction

  // history line fields
  function automatic logic [39:0] line_entry(logic [511:0] line, int position);
    return line[40*position +: 40];
  endfunction

  function automatic logic [3:0] line_count(logic [511:0] line);
    return line[483:480];
  endfunction

  function automatic logic line_break(logic [511:0] line);
    return line[484];
  endfunction

  function automatic logic [4:0] line_generation(logic [511:0] line);
    return line[489:485];
  endfunction

  function automatic logic [21:0] line_next(logic [511:0] line);
    return line[511:490];
  endfunction

  function automatic logic [511:0] make_line(logic [39:0] entries [12], logic [21:0] next, logic [4:0] generation, logic broken);
    logic [511:0] line;
    line = '0;
    for (int position = 0; position < ENTRIES_PER_LINE; position++) begin
      line[40*position +: 40] = entries[position];
    end
    line[483:480] = 4'd12;
    line[484] = broken;
    line[489:485] = generation;
    line[511:490] = next;
    return line;
  endfunction

  // bucket entries: valid, tag, pointer in the low 39 bits of each 64
  function automatic logic [38:0] bucket_entry(logic [511:0] bucket, int slot);
    return bucket[64*slot +: 39];
  endfunction

  function automatic logic [24:0] bucket_pad(logic [511:0] bucket, int slot);
    return bucket[64*slot+39 +: 25];
  endfunction

  function automatic logic [38:0] make_entry(logic [39:0] address, logic [21:0] line, logic [3:0] offset);
    return {1'b1, index_tag(address), line, offset};
  endfunction

  // a line of poison entries, so that any use of it shows up as a bad prefetch
  function automatic logic [511:0] poison_line(logic [39:0] seed);
    logic [511:0] line;
    line = '0;
    for (int position = 0; position < ENTRIES_PER_LINE; position++) begin
      line[40*position +: 40] = POISON_BASE + seed * 16 + position;
    end
    line[483:480] = 4'd12;
    line[489:485] = seed[4:0];
    line[511:490] = seed[21:0] + 22'd1;
    return line;
  endfunction

  function automatic logic is_poison(logic [39:0] address);
    return address[39:24] == POISON_BASE[39:24];
  endfunction

endpackage
