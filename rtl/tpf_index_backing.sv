module tpf_index_backing
  import tpf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  config_t      cfg,

  input  logic         bucket_request_valid,
  input  logic [10:0]  bucket_request_set,
  input  logic [11:0]  bucket_request_tag,
  input  index_entry_t bucket_request_victim,
  input  logic         bucket_request_stale,
  output logic         bucket_request_ready,

  input  logic         eviction_valid,
  input  logic [10:0]  eviction_set,
  input  index_entry_t eviction_entry,
  output logic         eviction_ready,

  input  logic         update_valid,
  input  logic [10:0]  update_set,

  output logic         swap_valid,
  output logic [10:0]  swap_set,
  output index_entry_t swap_entry,
  input  logic         swap_ready,
  input  logic         swap_accept,

  output logic         bucket_read_valid,
  output logic [39:0]  bucket_read_addr,
  output logic         bucket_read_buffer,
  input  logic         bucket_read_ready,

  output logic         bucket_write_valid,
  output logic [39:0]  bucket_write_addr,
  output logic         bucket_write_buffer,
  output logic [511:0] bucket_write_data,
  input  logic         bucket_write_ready,
  input  logic         bucket_write_done,

  input  logic         bucket_return_valid,
  input  logic         bucket_return_buffer,
  input  logic [511:0] return_data,

  output logic         idle,
  output logic         event_index_dropped
);

  localparam int EVICTIONS = 4;
  localparam int BUFFERS = 2;
  localparam int WAYS = 8;
  localparam int ENTRY_BITS = $bits(index_entry_t);

  typedef enum logic [2:0] {
    BUFFER_IDLE,
    BUFFER_READ,
    BUFFER_WAIT,
    BUFFER_OFFER,
    BUFFER_WRITE,
    BUFFER_ISSUED
  } buffer_state_t;

  // eviction buffer
  logic [EVICTIONS-1:0] eviction_held;
  logic [10:0]          eviction_held_set [EVICTIONS];
  index_entry_t         eviction_held_entry [EVICTIONS];
  logic [1:0]           eviction_head;
  logic [1:0]           eviction_tail;
  logic                 eviction_push;
  logic                 eviction_pop;

  assign eviction_ready = ~eviction_held[eviction_tail];
  assign eviction_push = eviction_valid & eviction_ready & cfg.index_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eviction_held <= '0;
      eviction_head <= '0;
      eviction_tail <= '0;
    end else begin
      if (eviction_push) begin
        eviction_held[eviction_tail] <= 1'b1;
        eviction_tail <= eviction_tail + 2'd1;
      end
      if (eviction_pop) begin
        eviction_held[eviction_head] <= 1'b0;
        eviction_head <= eviction_head + 2'd1;
      end
    end
  end

  for (genvar i = 0; i < EVICTIONS; i++) begin : g_eviction_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = eviction_push & (eviction_tail == 2'(i));

    tpf_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [10:0]  held_set;
    index_entry_t held_entry;

    always_ff @(posedge entry_clk) begin
      held_set <= eviction_set;
      held_entry <= eviction_entry;
    end

    assign eviction_held_set[i] = held_set;
    assign eviction_held_entry[i] = held_entry;
  end

  // merge buffers
  buffer_state_t buffer_state [BUFFERS];
  logic          buffer_eviction [BUFFERS];
  logic          buffer_stale [BUFFERS];
  logic [10:0]   buffer_set [BUFFERS];
  logic [39:0]   buffer_addr [BUFFERS];
  logic [11:0]   buffer_tag [BUFFERS];
  index_entry_t  buffer_victim [BUFFERS];
  logic [WAYS*ENTRY_BITS-1:0] buffer_bucket [BUFFERS];
  index_entry_t  buffer_swap [BUFFERS];

  logic [BUFFERS-1:0] buffer_free;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      buffer_free[b] = buffer_state[b] == BUFFER_IDLE;
    end
  end

  // sets in flight
  logic [10:0] eviction_head_set;
  logic        eviction_set_busy;
  logic        request_set_busy;

  always_comb begin
    eviction_set_busy = 1'b0;
    request_set_busy = 1'b0;
    for (int b = 0; b < BUFFERS; b++) begin
      eviction_set_busy = eviction_set_busy | (~buffer_free[b] & (buffer_set[b] == eviction_head_set));
      request_set_busy = request_set_busy | (~buffer_free[b] & (buffer_set[b] == bucket_request_set));
    end
  end

  // buffer allocation, evictions first
  logic               eviction_start;
  logic               eviction_buffer;
  logic [BUFFERS-1:0] request_free;
  logic               request_start;
  logic               request_buffer;

  assign eviction_head_set = eviction_held_set[eviction_head];
  assign eviction_start = eviction_held[eviction_head] & (|buffer_free) & ~eviction_set_busy;
  assign eviction_buffer = ~buffer_free[0];
  assign eviction_pop = eviction_start;

  always_comb begin
    request_free = buffer_free;
    if (eviction_start) begin
      request_free[eviction_buffer] = 1'b0;
    end
  end

  assign bucket_request_ready = cfg.index_enable
                              & (|request_free)
                              & ~request_set_busy
                              & ~(eviction_start & (eviction_head_set == bucket_request_set));
  assign request_start = bucket_request_valid & bucket_request_ready;
  assign request_buffer = ~request_free[0];

  // port choice, held while its request waits
  logic read_choice;
  logic write_choice;
  logic swap_choice;
  logic read_owner;
  logic write_owner;
  logic swap_owner;

  assign read_owner = (buffer_state[read_choice] == BUFFER_READ) ? read_choice : ~read_choice;
  assign write_owner = (buffer_state[write_choice] == BUFFER_WRITE) ? write_choice : ~write_choice;
  assign swap_owner = (buffer_state[swap_choice] == BUFFER_OFFER) ? swap_choice : ~swap_choice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_choice <= 1'b0;
      write_choice <= 1'b0;
      swap_choice <= 1'b0;
    end else begin
      read_choice <= read_owner;
      write_choice <= write_owner;
      swap_choice <= swap_owner;
    end
  end

  assign bucket_read_valid = buffer_state[read_owner] == BUFFER_READ;
  assign bucket_read_addr = buffer_addr[read_owner];
  assign bucket_read_buffer = read_owner;

  assign bucket_write_valid = buffer_state[write_owner] == BUFFER_WRITE;
  assign bucket_write_addr = buffer_addr[write_owner];
  assign bucket_write_buffer = write_owner;

  always_comb begin
    bucket_write_data = '0;
    for (int way = 0; way < WAYS; way++) begin
      bucket_write_data[64*way +: ENTRY_BITS] = buffer_bucket[write_owner][ENTRY_BITS*way +: ENTRY_BITS];
    end
  end

  assign swap_valid = (buffer_state[swap_owner] == BUFFER_OFFER) & ~buffer_stale[swap_owner];
  assign swap_set = buffer_set[swap_owner];
  assign swap_entry = buffer_swap[swap_owner];

  // bucket merge
  // The returned bucket is merged as if the swap were accepted: the matching
  // entry is removed and the victim goes in front, so a rejected swap only frees the buffer.
  localparam int BUCKET_BITS = WAYS * ENTRY_BITS;

  logic [BUCKET_BITS+ENTRY_BITS-1:0] old_bucket;
  logic [BUCKET_BITS-1:0]            compact_bucket;
  logic [BUCKET_BITS-1:0]            merged_bucket;
  logic [WAYS-1:0]                   way_match;
  logic [WAYS-1:0]                   leading_match;
  logic [WAYS-1:0]                   removed_below;
  logic                              return_eviction;
  logic [11:0]                       return_tag;
  index_entry_t                      return_victim;
  logic                              match_found;
  index_entry_t                      matched_entry;

  assign return_eviction = buffer_eviction[bucket_return_buffer];
  assign return_tag = buffer_tag[bucket_return_buffer];
  assign return_victim = buffer_victim[bucket_return_buffer];

  always_comb begin
    old_bucket = '0;
    for (int way = 0; way < WAYS; way++) begin
      old_bucket[ENTRY_BITS*way +: ENTRY_BITS] = return_data[64*way +: ENTRY_BITS];
      way_match[way] = ~return_eviction & return_data[64*way + 38] & (return_data[64*way + 26 +: 12] == return_tag);
    end
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      removed_below[way] = |(way_match & WAYS'((2 << way) - 1));
    end
  end

  assign leading_match = way_match & ~{removed_below[WAYS-2:0], 1'b0};

  always_comb begin
    matched_entry = '0;
    for (int way = 0; way < WAYS; way++) begin
      matched_entry = matched_entry | ({ENTRY_BITS{leading_match[way]}} & old_bucket[ENTRY_BITS*way +: ENTRY_BITS]);
    end
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (removed_below[way]) begin
        compact_bucket[ENTRY_BITS*way +: ENTRY_BITS] = old_bucket[ENTRY_BITS*(way + 1) +: ENTRY_BITS];
      end else begin
        compact_bucket[ENTRY_BITS*way +: ENTRY_BITS] = old_bucket[ENTRY_BITS*way +: ENTRY_BITS];
      end
    end
  end

  assign merged_bucket = return_victim.valid ? {compact_bucket[BUCKET_BITS-ENTRY_BITS-1:0], return_victim} : compact_bucket;

  assign match_found = |way_match;

  // buffer state
  logic [BUFFERS-1:0] buffer_returned;

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    logic        allocate_eviction;
    logic        allocate_request;
    logic        allocate;
    logic        allocate_clk;
    logic        bucket_clk;
    logic        update_hit;
    logic [10:0] allocate_set;

    assign allocate_eviction = eviction_start & (eviction_buffer == 1'(b));
    assign allocate_request = request_start & (request_buffer == 1'(b));
    assign allocate = allocate_eviction | allocate_request;
    assign allocate_set = allocate_eviction ? eviction_head_set : bucket_request_set;
    assign update_hit = update_valid & (update_set == buffer_set[b]);
    assign buffer_returned[b] = bucket_return_valid & (bucket_return_buffer == 1'(b)) & (buffer_state[b] == BUFFER_WAIT);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_state[b] <= BUFFER_IDLE;
      end else begin
        case (buffer_state[b])
          BUFFER_IDLE: begin
            if (allocate) begin
              buffer_state[b] <= BUFFER_READ;
            end
          end
          BUFFER_READ: begin
            if (bucket_read_ready && read_owner == 1'(b)) begin
              buffer_state[b] <= BUFFER_WAIT;
            end
          end
          BUFFER_WAIT: begin
            if (buffer_returned[b]) begin
              if (buffer_eviction[b]) begin
                buffer_state[b] <= BUFFER_WRITE;
              end else if (match_found && !buffer_stale[b] && !update_hit) begin
                buffer_state[b] <= BUFFER_OFFER;
              end else begin
                buffer_state[b] <= BUFFER_IDLE;
              end
            end
          end
          BUFFER_OFFER: begin
            if (buffer_stale[b]) begin
              buffer_state[b] <= BUFFER_IDLE;
            end else if (swap_ready && swap_owner == 1'(b) && swap_accept) begin
              buffer_state[b] <= BUFFER_WRITE;
            end else if (swap_ready && swap_owner == 1'(b)) begin
              buffer_state[b] <= BUFFER_IDLE;
            end
          end
          BUFFER_WRITE: begin
            if (bucket_write_ready && write_owner == 1'(b)) begin
              buffer_state[b] <= BUFFER_ISSUED;
            end
          end
          // The set stays busy until the controller has taken the write, and
          // only one bucket write can be at the port at a time.
          BUFFER_ISSUED: begin
            if (bucket_write_done) begin
              buffer_state[b] <= BUFFER_IDLE;
            end
          end
          default: begin
            buffer_state[b] <= BUFFER_IDLE;
          end
        endcase
      end
    end

    // An update of the set that is queued in the request cycle or later makes
    // the swap stale, also when it was queued before and is written later.
    always_ff @(posedge clk) begin
      if (allocate) begin
        buffer_stale[b] <= allocate_request & (bucket_request_stale | (update_valid & (update_set == bucket_request_set)));
      end else if (update_hit) begin
        buffer_stale[b] <= 1'b1;
      end
    end

    tpf_clock_gate u_allocate_gate (
      .clk         (clk),
      .enable      (allocate),
      .test_enable (scan_en),
      .gclk        (allocate_clk)
    );

    logic         eviction;
    logic [10:0]  set;
    logic [39:0]  addr;
    logic [11:0]  tag;
    index_entry_t victim;

    // bucket address, so that the scheduler registers it without an adder
    always_ff @(posedge allocate_clk) begin
      eviction <= allocate_eviction;
      set <= allocate_set;
      addr <= cfg.index_base + 40'(allocate_set);
      tag <= bucket_request_tag;
      victim <= allocate_eviction ? eviction_held_entry[eviction_head] : bucket_request_victim;
    end

    assign buffer_eviction[b] = eviction;
    assign buffer_set[b] = set;
    assign buffer_addr[b] = addr;
    assign buffer_tag[b] = tag;
    assign buffer_victim[b] = victim;

    tpf_clock_gate u_bucket_gate (
      .clk         (clk),
      .enable      (buffer_returned[b]),
      .test_enable (scan_en),
      .gclk        (bucket_clk)
    );

    logic [BUCKET_BITS-1:0] bucket;
    index_entry_t           swap;

    always_ff @(posedge bucket_clk) begin
      bucket <= merged_bucket;
      swap <= matched_entry;
    end

    assign buffer_bucket[b] = bucket;
    assign buffer_swap[b] = swap;
  end

  // nothing held or in flight
  assign idle = ~|eviction_held & (&buffer_free);

  // dropped index commands
  // A refused eviction is counted once, in the first cycle of its refusal. Two
  // drops in one cycle leave one count owed for the next cycle.
  logic       eviction_refused;
  logic       drop_request;
  logic       drop_eviction;
  logic [1:0] drops_owed;
  logic [2:0] drops_total;

  assign drop_request = bucket_request_valid & ~bucket_request_ready & cfg.index_enable;
  assign drop_eviction = eviction_valid & ~eviction_ready & ~eviction_refused & cfg.index_enable;
  assign drops_total = 3'(drops_owed) + 3'(drop_request) + 3'(drop_eviction);
  assign event_index_dropped = drops_total != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eviction_refused <= 1'b0;
      drops_owed <= '0;
    end else begin
      eviction_refused <= eviction_valid & ~eviction_ready;
      if (drops_total != 3'd0) begin
        drops_owed <= (drops_total > 3'd3) ? 2'd3 : 2'(drops_total - 3'd1);
      end
    end
  end

endmodule
