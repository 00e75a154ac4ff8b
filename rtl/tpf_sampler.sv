module tpf_sampler
  import tpf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  config_t      cfg,
  input  logic         restart,

  input  logic         miss_valid,
  input  logic [39:0]  miss_addr,
  input  logic         confirm_hit,
  input  logic         hist_position_valid,
  input  logic [25:0]  hist_position,

  input  logic         swap_valid,
  input  logic [10:0]  swap_set,
  input  index_entry_t swap_entry,
  output logic         swap_ready,
  output logic         swap_accept,

  output logic         lookup_valid,
  output logic         lookup_hit,
  output logic [25:0]  lookup_pointer,
  output logic [39:0]  lookup_addr,

  output logic         bucket_request_valid,
  output logic [10:0]  bucket_request_set,
  output logic [11:0]  bucket_request_tag,
  output index_entry_t bucket_request_victim,
  output logic         bucket_request_stale,
  input  logic         bucket_request_ready,

  output logic         eviction_valid,
  output logic [10:0]  eviction_set,
  output index_entry_t eviction_entry,
  input  logic         eviction_ready,

  output logic         update_valid,
  output logic [10:0]  update_set,

  output logic         init_busy,
  output logic         event_lookup,
  output logic         event_index_hit,
  output logic         event_displaced,
  output logic         event_sample_dropped
);

  function automatic logic [SET_BITS-1:0] index_set(input logic [ADDR_BITS-1:0] addr);
    return addr[10:0] ^ addr[21:11] ^ addr[32:22] ^ {4'b0, addr[39:33]};
  endfunction

  function automatic logic [TAG_BITS-1:0] index_tag(input logic [ADDR_BITS-1:0] addr);
    return addr[23:12] ^ addr[35:24] ^ {8'b0, addr[39:36]};
  endfunction

  // cycle 0 hash
  logic [SET_BITS-1:0] miss_set;
  logic [TAG_BITS-1:0] miss_tag;

  assign miss_set = index_set(miss_addr);
  assign miss_tag = index_tag(miss_addr);

  // startup sweep
  logic [SET_BITS-1:0] sweep_set;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      init_busy <= 1'b1;
      sweep_set <= '0;
    end else if (init_busy) begin
      sweep_set <= sweep_set + 1'b1;
      if (&sweep_set) begin
        init_busy <= 1'b0;
      end
    end
  end

  logic lookup_active;

  assign lookup_active = cfg.loaded & cfg.replay_enable & ~init_busy;

  // sampling
  // The count runs modulo 128, so a change of k keeps sampling the recorded
  // misses whose count since the reset or the last new history region is a
  // multiple of 2^k.
  logic [6:0] recorded_count;
  logic [6:0] sample_mask;
  logic       sample_due;
  logic       sample_taken;
  logic       sample_dropped;
  logic       queue_full;

  assign sample_mask = 7'((8'd1 << cfg.sample_shift) - 8'd1);
  assign sample_due = hist_position_valid & ((recorded_count & sample_mask) == '0) & ~init_busy;
  assign sample_taken = sample_due & ~queue_full;
  assign sample_dropped = sample_due & queue_full;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      recorded_count <= '0;
    end else if (hist_position_valid) begin
      recorded_count <= recorded_count + 1'b1;
    end
  end

  // displacement budget
  logic [7:0] lookups_since_displaced;
  logic       displace_due;

  assign displace_due = lookups_since_displaced >= (8'd1 << cfg.sample_shift);

  // update queue
  logic                    forward_valid;
  logic                    forward_hit;
  logic [TAG_BITS-1:0]     forward_tag;
  logic [POINTER_BITS-1:0] forward_pointer;
  logic [1:0]              enqueue_slot;
  logic                    resolve_has_victim;
  logic                    head_ready;
  logic [SET_BITS-1:0]     head_set;
  logic [TAG_BITS-1:0]     head_tag;
  logic [POINTER_BITS-1:0] head_pointer;
  logic                    head_has_victim;
  logic [TAG_BITS-1:0]     head_victim_tag;
  logic [POINTER_BITS-1:0] head_victim_pointer;
  logic                    head_write;
  logic                    swap_conflict;
  logic                    stage_sample;
  logic [1:0]              stage_slot;
  index_entry_t            stage_entry;
  logic                    queue_rst_n;

  // updates of the old region go with it
  assign queue_rst_n = rst_n & ~restart;

  tpf_sampler_update_queue u_update_queue (
    .clk                    (clk),
    .rst_n                  (queue_rst_n),
    .scan_en                (scan_en),
    .lookup_set             (miss_set),
    .lookup_tag             (miss_tag),
    .forward_valid          (forward_valid),
    .forward_hit            (forward_hit),
    .forward_tag            (forward_tag),
    .forward_pointer        (forward_pointer),
    .enqueue                (sample_taken),
    .enqueue_pointer        (hist_position),
    .enqueue_slot           (enqueue_slot),
    .full                   (queue_full),
    .resolve                (stage_sample),
    .resolve_slot           (stage_slot),
    .resolve_has_victim     (resolve_has_victim),
    .resolve_victim_tag     (stage_entry.tag),
    .resolve_victim_pointer (stage_entry.pointer),
    .head_ready             (head_ready),
    .head_set               (head_set),
    .head_tag               (head_tag),
    .head_pointer           (head_pointer),
    .head_has_victim        (head_has_victim),
    .head_victim_tag        (head_victim_tag),
    .head_victim_pointer    (head_victim_pointer),
    .pop                    (head_write),
    .swap_set               (swap_set),
    .swap_conflict          (swap_conflict),
    .request_set            (bucket_request_set),
    .request_conflict       (bucket_request_stale)
  );

  // swap decision
  // A swap waits while a lookup of its set is in cycle 1 or presents its
  // bucket request, since that lookup's victim was read before the swap. The
  // backing's ready is left out to keep its compare off the index address path.
  logic [SET_BITS-1:0] stage_set;
  logic                stage_lookup;
  logic                swap_hold;
  logic                swap_candidate;

  assign swap_hold = (stage_lookup & (stage_set == swap_set))
                   | (bucket_request_valid & (bucket_request_set == swap_set));
  assign swap_candidate = swap_valid & ~swap_conflict & ~swap_hold & ~init_busy;

  // port choice before confirm_hit
  logic displace;
  logic lookup_candidate;
  logic write_candidate;
  logic write_swap;

  assign displace = miss_valid & lookup_active & queue_full & displace_due & head_ready;
  assign lookup_candidate = miss_valid & lookup_active & ~displace;
  assign write_candidate = init_busy | swap_candidate | head_ready;
  assign write_swap = swap_candidate & ~displace;

  // write entry, precomputed
  logic [SET_BITS-1:0] write_set;
  index_entry_t        write_entry;

  always_comb begin
    if (init_busy) begin
      write_set = sweep_set;
      write_entry = '0;
    end else if (write_swap) begin
      write_set = swap_set;
      write_entry = swap_entry;
    end else begin
      write_set = head_set;
      write_entry = {1'b1, head_tag, head_pointer};
    end
  end

  // port choice with confirm_hit
  // confirm_hit arrives late from the stream compare, so it only selects
  // between the two precomputed accesses.
  logic index_read;
  logic lookup;
  logic displaced;

  assign index_read = sample_taken | (lookup_candidate & ~confirm_hit);
  assign lookup = lookup_candidate & ~confirm_hit;
  assign displaced = displace & ~confirm_hit;
  assign head_write = head_ready & ~write_swap & ~index_read;

  // index cache
  logic [38:0] read_data;

  tpf_sram_2048x39 u_index_cache (
    .clk        (clk),
    .enable     (index_read | write_candidate),
    .write      (~index_read),
    .address    (index_read ? miss_set : write_set),
    .write_data (write_entry),
    .read_data  (read_data)
  );

  // swap response
  logic swap_write;

  assign swap_write = write_swap & ~index_read;
  assign swap_ready = swap_valid & (swap_conflict | swap_write);
  assign swap_accept = swap_write;

  // budget counter
  // It starts saturated, because no lookup has been displaced since reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookups_since_displaced <= 8'h80;
    end else if (displaced) begin
      lookups_since_displaced <= '0;
    end else if (index_read & ~lookups_since_displaced[7]) begin
      lookups_since_displaced <= lookups_since_displaced + 1'b1;
    end
  end

  // cycle 1 registers
  logic                 stage_address_clk;
  logic [ADDR_BITS-1:0] stage_addr;
  logic                 stage_displaced;
  logic                 stage_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_lookup <= 1'b0;
      stage_sample <= 1'b0;
      stage_slot <= '0;
      stage_displaced <= 1'b0;
      stage_dropped <= 1'b0;
    end else begin
      stage_lookup <= lookup;
      stage_sample <= sample_taken;
      stage_slot <= enqueue_slot;
      stage_displaced <= displaced;
      stage_dropped <= sample_dropped;
    end
  end

  tpf_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (index_read),
    .test_enable (scan_en),
    .gclk        (stage_address_clk)
  );

  always_ff @(posedge stage_address_clk) begin
    stage_addr <= miss_addr;
  end

  // cycle 1 tag compare and forward
  logic [TAG_BITS-1:0] stage_tag;
  index_entry_t        macro_entry;
  logic                tag_equal;
  logic                stage_hit;

  assign stage_set = index_set(stage_addr);
  assign stage_tag = index_tag(stage_addr);
  assign macro_entry = read_data;

  always_comb begin
    if (forward_valid) begin
      stage_entry = {1'b1, forward_tag, forward_pointer};
      tag_equal = forward_hit;
    end else begin
      stage_entry = macro_entry;
      tag_equal = macro_entry.tag == stage_tag;
    end
  end

  assign stage_hit = stage_entry.valid & tag_equal;
  assign resolve_has_victim = stage_entry.valid & ~tag_equal;

  // lookup result
  logic         lookup_clk;
  index_entry_t lookup_entry;

  tpf_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (stage_lookup),
    .test_enable (scan_en),
    .gclk        (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_addr <= stage_addr;
    lookup_entry <= stage_entry;
  end

  // An update of the same set enqueued by the miss behind this one is newer
  // than the victim read here, so the bucket request is dropped.
  logic request_superseded;

  assign request_superseded = sample_taken & (miss_set == stage_set);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_hit <= 1'b0;
      bucket_request_valid <= 1'b0;
    end else begin
      lookup_valid <= stage_lookup;
      lookup_hit <= stage_lookup & stage_hit;
      bucket_request_valid <= stage_lookup & ~stage_sample & ~stage_hit & cfg.index_enable & ~request_superseded;
    end
  end

  assign lookup_pointer = lookup_entry.pointer;

  // bucket request, held one cycle
  // A request whose set still has an update in the queue goes out marked
  // stale, because that update is written while the fetch is in flight.
  assign bucket_request_set = index_set(lookup_addr);
  assign bucket_request_tag = index_tag(lookup_addr);
  assign bucket_request_victim = lookup_entry;

  // eviction of an overwritten entry
  logic eviction_load;
  logic eviction_clk;

  assign eviction_load = head_write & head_has_victim & cfg.index_enable;

  // offered for one cycle, and lost if the backing has no room then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eviction_valid <= 1'b0;
    end else begin
      eviction_valid <= eviction_load;
    end
  end

  tpf_clock_gate u_eviction_gate (
    .clk         (clk),
    .enable      (eviction_load),
    .test_enable (scan_en),
    .gclk        (eviction_clk)
  );

  logic [TAG_BITS-1:0]     eviction_tag;
  logic [POINTER_BITS-1:0] eviction_pointer;

  always_ff @(posedge eviction_clk) begin
    eviction_set <= head_set;
    eviction_tag <= head_victim_tag;
    eviction_pointer <= head_victim_pointer;
  end

  assign eviction_entry = {1'b1, eviction_tag, eviction_pointer};

  // update notice to the backing
  assign update_valid = stage_sample;
  assign update_set = stage_set;

  // events
  assign event_lookup = stage_lookup;
  assign event_index_hit = lookup_hit;
  assign event_displaced = stage_displaced;
  assign event_sample_dropped = stage_dropped;

endmodule
