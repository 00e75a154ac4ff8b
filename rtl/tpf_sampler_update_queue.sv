module tpf_sampler_update_queue
  import tpf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [SET_BITS-1:0]     lookup_set,
  input  logic [TAG_BITS-1:0]     lookup_tag,
  output logic                    forward_valid,
  output logic                    forward_hit,
  output logic [TAG_BITS-1:0]     forward_tag,
  output logic [POINTER_BITS-1:0] forward_pointer,

  input  logic                    enqueue,
  input  logic [POINTER_BITS-1:0] enqueue_pointer,
  output logic [1:0]              enqueue_slot,
  output logic                    full,

  input  logic                    resolve,
  input  logic [1:0]              resolve_slot,
  input  logic                    resolve_has_victim,
  input  logic [TAG_BITS-1:0]     resolve_victim_tag,
  input  logic [POINTER_BITS-1:0] resolve_victim_pointer,

  output logic                    head_ready,
  output logic [SET_BITS-1:0]     head_set,
  output logic [TAG_BITS-1:0]     head_tag,
  output logic [POINTER_BITS-1:0] head_pointer,
  output logic                    head_has_victim,
  output logic [TAG_BITS-1:0]     head_victim_tag,
  output logic [POINTER_BITS-1:0] head_victim_pointer,
  input  logic                    pop,

  input  logic [SET_BITS-1:0]     swap_set,
  output logic                    swap_conflict,

  input  logic [SET_BITS-1:0]     request_set,
  output logic                    request_conflict
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0]      valid;
  logic [ENTRIES-1:0]      latest;
  logic [ENTRIES-1:0]      resolved;
  logic [ENTRIES-1:0]      has_victim;
  logic [1:0]              head;
  logic [1:0]              tail;

  logic [SET_BITS-1:0]     entry_set [ENTRIES];
  logic [TAG_BITS-1:0]     entry_tag [ENTRIES];
  logic [POINTER_BITS-1:0] entry_pointer [ENTRIES];
  logic [TAG_BITS-1:0]     victim_tag [ENTRIES];
  logic [POINTER_BITS-1:0] victim_pointer [ENTRIES];

  // set match of the cycle-0 miss
  // Only the newest entry of a set carries latest, so at most one entry
  // matches and the forward needs no priority over age.
  logic [ENTRIES-1:0] set_match;
  logic [ENTRIES-1:0] tag_match;
  logic [ENTRIES-1:0] swap_match;
  logic [ENTRIES-1:0] request_match;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      set_match[i] = valid[i] & latest[i] & (entry_set[i] == lookup_set);
      tag_match[i] = entry_tag[i] == lookup_tag;
      swap_match[i] = valid[i] & (entry_set[i] == swap_set);
      request_match[i] = valid[i] & (entry_set[i] == request_set);
    end
  end

  assign full = &valid;
  assign enqueue_slot = tail;
  assign swap_conflict = |swap_match;
  assign request_conflict = |request_match;

  // forward select for cycle 1
  logic [ENTRIES-1:0] forward_select;
  logic               forward_select_hit;

  always_ff @(posedge clk) begin
    forward_select <= set_match;
    forward_select_hit <= |(set_match & tag_match);
  end

  // Slot data read in cycle 1 is still the data that matched in cycle 0,
  // because a cycle with a lookup never pops and an enqueue only fills a free slot.
  always_comb begin
    forward_tag = '0;
    forward_pointer = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      forward_tag = forward_tag | ({TAG_BITS{forward_select[i]}} & entry_tag[i]);
      forward_pointer = forward_pointer | ({POINTER_BITS{forward_select[i]}} & entry_pointer[i]);
    end
  end

  assign forward_valid = |forward_select;
  assign forward_hit = forward_select_hit;

  // head
  assign head_ready = valid[head] & resolved[head];
  assign head_set = entry_set[head];
  assign head_tag = entry_tag[head];
  assign head_pointer = entry_pointer[head];
  assign head_has_victim = has_victim[head];
  assign head_victim_tag = victim_tag[head];
  assign head_victim_pointer = victim_pointer[head];

  // control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      latest <= '0;
      resolved <= '0;
      has_victim <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      if (enqueue) begin
        valid[tail] <= 1'b1;
        latest <= (latest & ~set_match) | (ENTRIES'(1) << tail);
        resolved[tail] <= 1'b0;
        tail <= tail + 2'd1;
      end

      if (resolve) begin
        resolved[resolve_slot] <= 1'b1;
        has_victim[resolve_slot] <= resolve_has_victim;
      end

      if (pop) begin
        valid[head] <= 1'b0;
        head <= head + 2'd1;
      end
    end
  end

  // entry storage
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                    entry_load;
    logic                    victim_load;
    logic                    entry_clk;
    logic                    victim_clk;
    logic [SET_BITS-1:0]     set_q;
    logic [TAG_BITS-1:0]     tag_q;
    logic [POINTER_BITS-1:0] pointer_q;
    logic [TAG_BITS-1:0]     victim_tag_q;
    logic [POINTER_BITS-1:0] victim_pointer_q;

    assign entry_load = enqueue & (tail == 2'(i));
    assign victim_load = resolve & (resolve_slot == 2'(i));

    tpf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    tpf_clock_gate u_victim_gate (
      .clk         (clk),
      .enable      (victim_load),
      .test_enable (scan_en),
      .gclk        (victim_clk)
    );

    always_ff @(posedge entry_clk) begin
      set_q <= lookup_set;
      tag_q <= lookup_tag;
      pointer_q <= enqueue_pointer;
    end

    always_ff @(posedge victim_clk) begin
      victim_tag_q <= resolve_victim_tag;
      victim_pointer_q <= resolve_victim_pointer;
    end

    assign entry_set[i] = set_q;
    assign entry_tag[i] = tag_q;
    assign entry_pointer[i] = pointer_q;
    assign victim_tag[i] = victim_tag_q;
    assign victim_pointer[i] = victim_pointer_q;
  end

  // queue invariants
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(enqueue && pop));
      assert (!(enqueue && full));
      assert (!(pop && !head_ready));
    end
  end

endmodule
