module tpf_replay_engine
  import tpf_pkg::*;
#(
  parameter int STREAMS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  config_t      cfg,

  input  logic         miss_valid,
  input  logic [39:0]  miss_addr,
  output logic         confirm_hit,

  input  logic [511:0] result_data,
  input  logic         alloc_valid,
  input  logic [21:0]  alloc_line,
  input  logic [3:0]   alloc_offset,

  input  logic [511:0] return_data,
  input  logic [21:0]  fill_line,
  input  logic         fill_alloc_valid,
  input  logic [3:0]   fill_alloc_offset,
  input  logic [39:0]  fill_alloc_addr,
  input  logic         fill_chain_valid,
  input  logic [3:0]   fill_chain_stream,

  output logic         chain_valid,
  output logic [21:0]  chain_line,
  output logic [3:0]   chain_stream,
  input  logic         chain_ready,
  input  logic         chain_result_valid,
  input  logic         chain_result_hit,
  input  logic [3:0]   chain_result_stream,
  input  logic [21:0]  chain_result_line,

  output logic         chain_miss_valid,
  output logic [21:0]  chain_miss_line,
  output logic [3:0]   chain_miss_stream,
  input  logic         chain_miss_accept,

  input  logic [21:0]  open_line,
  input  logic [4:0]   open_generation,
  input  logic         wrapped,

  output logic         mc_pf_valid,
  output logic [39:0]  mc_pf_addr,
  input  logic         mc_pf_ready,

  output logic         event_allocation,
  output logic         event_allocation_dropped,
  output logic         event_prefetch
);

  logic replay_on;

  assign replay_on = cfg.loaded & cfg.replay_enable;

  // stream signals
  logic [STREAMS-1:0] stream_match;
  logic [STREAMS-1:0] stream_confirm;
  logic [STREAMS-1:0] stream_read_request;
  logic [STREAMS-1:0] stream_queue_write;
  logic [STREAMS-1:0] stream_can_take;
  logic [STREAMS-1:0] stream_idle;
  logic [STREAMS-1:0] stream_skip;
  logic [STREAMS-1:0] stream_push;
  logic [STREAMS-1:0] stream_allocate;
  logic [STREAMS-1:0] stream_allocate_push;
  logic [STREAMS-1:0] stream_chain_take;
  logic [STREAMS-1:0] stream_chain_clear;
  logic [STREAMS-1:0] stream_chain_load;
  logic [STREAMS-1:0] stream_chain_end;
  logic [STREAMS-1:0] stream_chain_need;
  logic [STREAMS-1:0] stream_pending;
  logic [STREAMS-1:0] stream_duplicate;
  logic [STREAMS-1:0] stream_duplicate_next;
  logic [STREAMS-1:0] stream_ahead;
  logic [3:0]         stream_ahead_offset [STREAMS];
  logic [STREAMS-1:0] stream_covered;
  logic [STREAMS-1:0] stream_near;
  logic [STREAMS-1:0] stream_owns;
  logic [STREAMS-1:0] stream_live;
  logic [STREAMS-1:0] stream_release;
  logic [STREAMS-1:0] stream_oldest;
  logic [STREAMS-1:0] stream_touch_confirm;
  logic [2:0]         stream_read_row [STREAMS];
  logic [2:0]         stream_write_row [STREAMS];
  logic [21:0]        stream_fetch_line [STREAMS];
  logic [4:0]         stream_fetch_generation [STREAMS];
  logic [3:0]         stream_age [STREAMS];

  // returns, registered at the pins because the data is valid in one cycle only
  logic         return_alloc;
  logic         return_chain;
  logic [21:0]  return_line;
  logic [3:0]   return_offset;
  logic [39:0]  return_trigger;
  logic [3:0]   return_stream;
  logic [511:0] return_line_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_alloc <= 1'b0;
      return_chain <= 1'b0;
    end else begin
      return_alloc <= fill_alloc_valid;
      return_chain <= fill_chain_valid;
    end
  end

  logic gclk_return;

  tpf_clock_gate u_gate_return (
    .clk         (clk),
    .enable      (fill_alloc_valid | fill_chain_valid),
    .test_enable (scan_en),
    .gclk        (gclk_return)
  );

  always_ff @(posedge gclk_return) begin
    return_line <= fill_line;
    return_offset <= fill_alloc_offset;
    return_trigger <= fill_alloc_addr;
    return_stream <= fill_chain_stream;
    return_line_data <= return_data;
  end

  // line arriving this cycle
  logic         source_result;
  logic         source_return;
  logic [511:0] load_data;
  logic [21:0]  load_line;
  logic [3:0]   load_count;
  logic         load_break;
  logic [4:0]   load_generation;
  logic [21:0]  load_next_line;
  logic [4:0]   load_next_generation;
  logic [3:0]   load_end;
  logic         load_last;

  assign source_result = alloc_valid | (chain_result_valid & chain_result_hit);
  assign source_return = return_alloc | return_chain;
  assign load_data = source_result ? result_data : return_line_data;

  always_comb begin
    if (alloc_valid) begin
      load_line = alloc_line;
    end else if (source_result) begin
      load_line = chain_result_line;
    end else begin
      load_line = return_line;
    end
  end

  assign load_count = load_data[483:480];
  assign load_break = load_data[484];
  assign load_generation = load_data[489:485];
  assign load_next_line = load_data[511:490];
  assign load_end = (load_count > 4'd12) ? 4'd12 : load_count;
  assign load_last = (load_count < 4'd12);
  assign load_next_generation = (load_next_line < load_line) ? load_generation + 5'd1 : load_generation;

  // line registers
  logic [1:0]  line_busy;
  logic [1:0]  line_active;
  logic [3:0]  line_owner [2];
  logic [21:0] line_index [2];
  logic [3:0]  line_offset [2];
  logic [39:0] line_entry [2];
  logic [39:0] line_entry_after [2];
  logic [1:0]  line_first;
  logic [1:0]  line_low;
  logic [1:0]  line_last;
  logic [1:0]  line_after_last;
  logic [1:0]  line_push;
  logic [1:0]  line_issue_after;
  logic [1:0]  line_truncate;
  logic [1:0]  line_held;
  logic [1:0]  line_available;
  logic [1:0]  line_target;
  logic [1:0]  line_commit;
  logic [1:0]  line_issue;
  logic [1:0]  line_activate;
  logic [1:0]  line_release;
  logic [1:0]  line_drop;
  logic [1:0]  line_skip;
  logic [1:0]  line_entry_match;
  logic [1:0]  line_chained;
  logic        line_open;

  // a line is loaded on arrival into a register that stays held until its commit
  assign line_available = ~line_busy & ~line_held;
  assign line_target[0] = line_available[0];
  assign line_target[1] = !line_available[0] & line_available[1];
  assign line_open = !line_busy[0] | !line_busy[1];

  // chain results
  logic        result_expected;
  logic        fill_expected;
  logic [4:0]  result_generation;
  logic [4:0]  fill_generation;

  always_comb begin
    result_expected = 1'b0;
    fill_expected = 1'b0;
    result_generation = 5'd0;
    fill_generation = 5'd0;
    for (int s = 0; s < STREAMS; s++) begin
      if (chain_result_stream == 4'(s)) begin
        result_expected = stream_pending[s] & (stream_fetch_line[s] == chain_result_line);
        result_generation = stream_fetch_generation[s];
      end
      if (return_stream == 4'(s)) begin
        fill_expected = stream_pending[s] & (stream_fetch_line[s] == return_line);
        fill_generation = stream_fetch_generation[s];
      end
    end
  end

  logic        chain_hit;
  logic        chain_fill;
  logic        chain_fill_displaced;
  logic        chain_miss_refused;
  logic        chain_arrival;
  logic [3:0]  arrival_stream;
  logic        header_ok;

  assign chain_hit = chain_result_valid & chain_result_hit & result_expected;
  assign chain_fill = return_chain & fill_expected & !source_result;
  assign chain_fill_displaced = return_chain & fill_expected & source_result;
  assign chain_arrival = chain_hit | chain_fill;
  assign arrival_stream = chain_hit ? chain_result_stream : return_stream;

  assign chain_miss_valid = chain_result_valid & !chain_result_hit & result_expected;
  assign chain_miss_line = chain_result_line;
  assign chain_miss_stream = chain_result_stream;
  assign chain_miss_refused = chain_miss_valid & !chain_miss_accept;

  assign header_ok = (load_generation == (chain_hit ? result_generation : fill_generation))
                   & !load_break
                   & (load_count != 4'd0);

  // allocation, decided on arrival
  logic        allocation_valid;
  logic        allocation_candidate;
  logic        allocation_meets_result;
  logic        from_start;
  logic        first_valid;
  logic [3:0]  first_offset;
  logic [39:0] first_addr;
  logic        second_valid;
  logic [39:0] second_addr;
  logic        current_pass;

  assign allocation_valid = replay_on & (alloc_valid | (return_alloc & !source_result));
  assign allocation_meets_result = replay_on & return_alloc & source_result;

  // the kind of line, not the stream check, picks the start, to keep the stream state out of the compare
  assign from_start = source_result ? !alloc_valid : return_chain;

  tpf_replay_catch_up u_catch_up (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .miss_valid     (miss_valid),
    .miss_addr      (miss_addr),
    .line_data      (load_data[479:0]),
    .trigger_offset (alloc_valid ? alloc_offset : return_offset),
    .line_end       (load_end),
    .from_start     (from_start),
    .compare_misses (alloc_valid | from_start),
    .check_trigger  (return_alloc & !source_result),
    .trigger_addr   (return_trigger),
    .first_valid    (first_valid),
    .first_offset   (first_offset),
    .first_addr     (first_addr),
    .second_valid   (second_valid),
    .second_addr    (second_addr)
  );

  // a line of the pass being recorded, never the open line or one from before a reset
  assign current_pass = ((load_line < open_line) & (load_generation == open_generation))
                      | (wrapped & (load_line > open_line) & (load_generation == open_generation - 5'd1));

  assign allocation_candidate = allocation_valid & first_valid & current_pass;

  // allocation decision register
  logic        candidate_allocate;
  logic        candidate_near;
  logic        candidate_dropped;
  logic [1:0]  candidate_target;
  logic        candidate_late;
  logic [21:0] candidate_line;
  logic [3:0]  candidate_end;
  logic        candidate_last;
  logic [21:0] candidate_next_line;
  logic [4:0]  candidate_next_generation;
  logic [3:0]  candidate_first_offset;
  logic [39:0] candidate_first_addr;
  logic        candidate_second_valid;
  logic [39:0] candidate_second_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_allocate <= 1'b0;
      candidate_near <= 1'b0;
      candidate_dropped <= 1'b0;
      candidate_target <= 2'd0;
    end else begin
      candidate_allocate <= allocation_candidate;
      candidate_near <= |stream_near;
      candidate_dropped <= allocation_meets_result;
      candidate_target <= allocation_candidate ? line_target : 2'd0;
    end
  end

  logic gclk_candidate;

  tpf_clock_gate u_gate_candidate (
    .clk         (clk),
    .enable      (allocation_valid),
    .test_enable (scan_en),
    .gclk        (gclk_candidate)
  );

  always_ff @(posedge gclk_candidate) begin
    candidate_late <= alloc_valid;
    candidate_line <= load_line;
    candidate_end <= load_end;
    candidate_last <= load_last;
    candidate_next_line <= load_next_line;
    candidate_next_generation <= load_next_generation;
    candidate_first_offset <= first_offset;
    candidate_first_addr <= first_addr;
    candidate_second_valid <= second_valid;
    candidate_second_addr <= second_addr;
  end

  assign line_held = candidate_target;

  // allocation, committed a cycle after arrival
  // A miss in the commit cycle equal to the first entry to issue moves the start
  // on by one, because the line is first issued and confirmed in the cycle after.
  logic        late_match;
  logic        late_seen;
  logic        start_valid;
  logic [39:0] start_addr;
  logic [3:0]  start_offset;
  logic        duplicate;
  logic        register_free;
  logic        allocation_want;
  logic        allocation_accept;
  logic        allocation_commit;
  logic        bypass;
  logic        port_full;
  logic        writer_push;

  assign late_match = miss_valid & (miss_addr == candidate_first_addr);
  assign late_seen = late_match & candidate_allocate & candidate_late;
  assign start_valid = !late_seen | candidate_second_valid;
  assign start_addr = late_seen ? candidate_second_addr : candidate_first_addr;
  assign start_offset = candidate_first_offset + {3'd0, late_seen};

  // A chained line claims its whole line from its commit, before the first
  // entry moves its stream's issue position there.
  logic [1:0] line_on_candidate;
  logic [1:0] line_claim;
  logic       claimed;

  for (genvar r = 0; r < 2; r++) begin : g_claim
    assign line_on_candidate[r] = line_busy[r] & !line_drop[r] & (line_index[r] == candidate_line);
    assign line_claim[r] = line_on_candidate[r] & line_chained[r];
  end

  assign claimed = |line_claim;
  assign duplicate = claimed | (late_seen ? (|stream_duplicate_next) : (|stream_duplicate));
  assign stream_covered = (late_seen ? stream_duplicate_next : stream_duplicate)
                        & {STREAMS{candidate_allocate & start_valid}};
  assign register_free = |candidate_target;

  assign allocation_want = candidate_allocate & replay_on & start_valid & !duplicate;
  assign allocation_accept = allocation_want & register_free;
  assign bypass = allocation_accept & !port_full & !writer_push;
  assign allocation_commit = allocation_accept & (!bypass | ({1'b0, start_offset} + 5'd1 < {1'b0, candidate_end}));

  // A line register behind the new stream on its line ends before the start,
  // and its stream's chain ends. One that would reach the start in the next
  // cycle is freed.
  assign line_truncate = line_on_candidate & ~candidate_target & {2{allocation_accept}};

  // A new stream behind a live one on its line ends before that stream's first
  // issued position, and its chain ends there. Its register is left free if
  // nothing remains to issue.
  logic [12:0] position_taken;
  logic [3:0]  allocation_end;
  logic        allocation_busy;

  always_comb begin
    for (int i = 0; i <= 12; i++) begin
      position_taken[i] = (4'(i) >= candidate_end);
      for (int s = 0; s < STREAMS; s++) begin
        position_taken[i] = position_taken[i] | (stream_ahead[s] & (4'(i) >= stream_ahead_offset[s]));
      end
    end
    allocation_end = 4'd12;
    for (int i = 11; i >= 0; i--) begin
      if (position_taken[i]) begin
        allocation_end = 4'(i);
      end
    end
  end

  assign event_allocation = allocation_accept;
  assign event_allocation_dropped = (allocation_want & !register_free) | candidate_dropped;

  // streams untouched for two windows of 64 cycles are freed
  logic [5:0] window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= 6'd0;
    end else begin
      window <= window + 6'd1;
    end
  end

  // stream slot, the lowest free one or else the least recently used
  logic [STREAMS-1:0] stream_free;
  logic [STREAMS-1:0] stream_chosen;
  logic [STREAMS-1:0] stream_victim;
  logic [3:0]         chosen_index;

  assign stream_free = ~stream_live;
  assign stream_chosen = (|stream_free) ? (stream_free & ~(stream_free - STREAMS'(1))) : stream_oldest;
  assign stream_allocate = allocation_accept ? stream_chosen : '0;
  assign stream_allocate_push = bypass ? stream_chosen : '0;
  assign stream_victim = stream_allocate & stream_live;

  always_comb begin
    chosen_index = 4'd0;
    for (int s = 0; s < STREAMS; s++) begin
      chosen_index = chosen_index | ({4{stream_chosen[s]}} & 4'(s));
    end
  end

  // register ownership
  logic [STREAMS-1:0] stream_owns_active;
  logic [STREAMS-1:0] stream_owns_low;
  logic [STREAMS-1:0] stream_owns_waiting;
  logic [STREAMS-1:0] stream_keeps_active;
  logic [STREAMS-1:0] stream_owns_last;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      stream_owns[s] = 1'b0;
      stream_owns_active[s] = 1'b0;
      stream_owns_low[s] = 1'b0;
      stream_owns_waiting[s] = 1'b0;
      stream_keeps_active[s] = 1'b0;
      stream_owns_last[s] = 1'b0;
      for (int r = 0; r < 2; r++) begin
        if (line_busy[r] & (line_owner[r] == 4'(s))) begin
          stream_owns[s] = 1'b1;
          stream_owns_active[s] = stream_owns_active[s] | line_active[r];
          stream_owns_low[s] = stream_owns_low[s] | (line_active[r] & line_low[r]);
          stream_owns_waiting[s] = stream_owns_waiting[s] | !line_active[r];
          stream_owns_last[s] = stream_owns_last[s] | (line_active[r] & line_last[r]);
          stream_keeps_active[s] = stream_keeps_active[s]
                                 | (line_active[r] & !(line_issue[r] & line_last[r]) & !line_drop[r]);
        end
      end
    end
  end

  // the victim of an allocation only frees its lines, which keeps the
  // allocation out of the skip and confirm path
  logic [1:0] line_victim;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      line_drop[r] = !replay_on;
      line_victim[r] = 1'b0;
      for (int s = 0; s < STREAMS; s++) begin
        if (line_owner[r] == 4'(s)) begin
          line_drop[r] = line_drop[r] | stream_release[s];
          line_victim[r] = stream_victim[s];
        end
      end
      line_drop[r] = line_busy[r] & line_drop[r];
    end
  end

  assign line_release = line_drop | (line_busy & line_victim);

  // A chained line is committed on arrival, because a cycle more at each line
  // end costs a skipped entry per stream. A stream replaced by the allocation
  // committed in the same cycle drops its line.
  logic arrival_release;
  logic arrival_victim;
  logic chain_commit;
  logic chain_stop;

  always_comb begin
    arrival_release = 1'b0;
    arrival_victim = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      if (arrival_stream == 4'(s)) begin
        arrival_release = stream_release[s];
        arrival_victim = stream_chosen[s];
      end
    end
  end

  // A chained line that another live stream has reached ends the chain, because
  // that stream was allocated on it while this one waited at its line end.
  logic [STREAMS-1:0] stream_arriving;
  logic               chain_covered;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      stream_arriving[s] = (arrival_stream == 4'(s));
    end
  end

  // the same holds for a line that another stream holds in a register, or
  // that the allocation committed in this cycle starts on
  logic [1:0] line_held_other;

  for (genvar r = 0; r < 2; r++) begin : g_held_other
    assign line_held_other[r] = line_busy[r] & !line_drop[r] & (line_owner[r] != arrival_stream)
                              & (line_index[r] == load_line);
  end

  assign chain_covered = (|(stream_near & ~stream_arriving))
                       | (|line_held_other)
                       | (allocation_accept & (candidate_line == load_line));

  assign chain_commit = chain_arrival & replay_on & header_ok & !chain_covered & (|line_target) & !arrival_release
                      & !(allocation_accept & arrival_victim);
  assign chain_stop = chain_arrival & (!header_ok | chain_covered);

  // chain request
  logic [STREAMS-1:0] stream_wants;
  logic [STREAMS-1:0] stream_request;
  logic               request_open;
  logic [21:0]        request_line;
  logic [3:0]         request_stream;
  logic               request_stop;
  logic               request_take;

  // A stream that waits for confirmations keeps one line register at most.
  // A stream whose own line is at its last entry asks without a free register,
  // because that register is free by the time the line arrives. This stops for
  // the rest of a 64-cycle window once an allocation finds no free register, so
  // that chained lines do not keep both registers from new streams.
  logic starved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starved <= 1'b0;
    end else if (allocation_want & !register_free) begin
      starved <= 1'b1;
    end else if (window == 6'd63) begin
      starved <= 1'b0;
    end
  end

  assign stream_wants = stream_chain_need & stream_can_take & ~stream_owns_waiting
                      & (~stream_owns_active | stream_owns_low)
                      & ({STREAMS{line_open}} | (stream_owns_last & {STREAMS{!starved}}))
                      & {STREAMS{replay_on}};
  assign stream_request = stream_wants & ~(stream_wants - STREAMS'(1));
  assign request_open = !chain_valid | chain_ready;

  always_comb begin
    request_line = 22'd0;
    request_stream = 4'd0;
    for (int s = 0; s < STREAMS; s++) begin
      request_line = request_line | ({22{stream_request[s]}} & stream_fetch_line[s]);
      request_stream = request_stream | ({4{stream_request[s]}} & 4'(s));
    end
  end

  // a chain never enters the open line, nor a line not yet written since reset
  assign request_stop = (request_line == open_line) | (!wrapped & (request_line > open_line));
  assign request_take = request_open & (|stream_wants) & !request_stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_valid <= 1'b0;
    end else if (request_take) begin
      chain_valid <= 1'b1;
    end else if (chain_ready) begin
      chain_valid <= 1'b0;
    end
  end

  logic gclk_request;

  tpf_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (request_take),
    .test_enable (scan_en),
    .gclk        (gclk_request)
  );

  always_ff @(posedge gclk_request) begin
    chain_line <= request_line;
    chain_stream <= request_stream;
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      stream_chain_take[s] = request_take & stream_request[s];
      stream_chain_load[s] = chain_commit & (arrival_stream == 4'(s));
      stream_chain_end[s] = (chain_stop & (arrival_stream == 4'(s)))
                          | (request_open & request_stop & stream_request[s])
                          | (line_truncate[0] & (line_owner[0] == 4'(s)))
                          | (line_truncate[1] & (line_owner[1] == 4'(s)));
      stream_chain_clear[s] = (chain_arrival & (arrival_stream == 4'(s)))
                            | (chain_miss_refused & (chain_result_stream == 4'(s)))
                            | (chain_fill_displaced & (return_stream == 4'(s)));
    end
  end

  // queue writer
  // A line whose stream has nothing outstanding skips an entry equal to the
  // current miss instead of issuing it late. The skip needs no port slot, so
  // a stream that fell behind at a line end gains one entry on its misses.
  logic [1:0]  line_owner_can_take;
  logic [1:0]  line_owner_idle;
  logic [1:0]  line_skip_candidate;
  logic [1:0]  line_eligible;
  logic        writer_open;
  logic        pick_second;
  logic        served_first;
  logic [3:0]  writer_stream;
  logic [39:0] writer_entry;
  logic        writer_first;
  logic [21:0] writer_line;
  logic [3:0]  writer_offset;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      line_owner_can_take[r] = 1'b0;
      line_owner_idle[r] = 1'b0;
      for (int s = 0; s < STREAMS; s++) begin
        if (line_owner[r] == 4'(s)) begin
          line_owner_can_take[r] = stream_can_take[s];
          line_owner_idle[r] = stream_idle[s];
        end
      end
    end
  end

  // A skipping line issues its next entry in the same cycle, so that a stream
  // confirmed in every cycle gets ahead again. Not on the last two entries, nor
  // in an allocation cycle, so that the skip never ends a line nor passes the
  // start of a new stream.
  logic [1:0] line_skip_issue;

  for (genvar r = 0; r < 2; r++) begin : g_skip
    assign line_skip_candidate[r] = line_busy[r] & line_active[r] & !line_drop[r] & line_owner_idle[r]
                                  & miss_valid & line_entry_match[r];
  end

  assign line_skip_issue[0] = !line_last[0] & !line_after_last[0] & !candidate_allocate;
  assign line_skip_issue[1] = !line_last[1] & !line_after_last[1] & !candidate_allocate & !line_skip_candidate[0];

  assign line_skip[0] = line_skip_candidate[0];
  assign line_skip[1] = line_skip_candidate[1] & !line_skip_candidate[0];

  // confirmation, lowest matching stream only, and a skipped miss counts as predicted
  assign confirm_hit = (|stream_match) | (|line_skip);
  assign stream_confirm = stream_match & ~(stream_match - STREAMS'(1));

  assign line_eligible = line_busy & line_active & ~line_drop & line_owner_can_take
                       & ~(line_skip_candidate & ~line_skip_issue);

  // An allocation candidate closes the writer unless a live stream is on its
  // line, where it is most likely a duplicate. If it starts all the same, the
  // writer keeps the port and the first successor waits in the line register.
  assign writer_open = !(candidate_allocate & !candidate_near) & !port_full;
  assign writer_push = writer_open & (|line_eligible);
  assign pick_second = line_eligible[1] & (!line_eligible[0] | served_first);
  assign line_push[0] = writer_open & line_eligible[0] & !pick_second;
  assign line_push[1] = writer_open & pick_second;
  assign line_issue = line_push | line_skip;
  assign line_issue_after = line_push & line_skip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served_first <= 1'b0;
    end else if (writer_push) begin
      served_first <= !pick_second;
    end
  end

  logic [39:0] line_issue_entry [2];
  logic [1:0]  line_issue_first;
  logic [3:0]  line_issue_offset [2];

  for (genvar r = 0; r < 2; r++) begin : g_issue_entry
    assign line_issue_entry[r] = line_skip[r] ? line_entry_after[r] : line_entry[r];
    assign line_issue_first[r] = line_first[r] & !line_skip[r];
    assign line_issue_offset[r] = line_offset[r] + {3'd0, line_skip[r]};
  end

  assign writer_stream = pick_second ? line_owner[1] : line_owner[0];
  assign writer_entry = pick_second ? line_issue_entry[1] : line_issue_entry[0];
  assign writer_first = pick_second ? line_issue_first[1] : line_issue_first[0];
  assign writer_line = pick_second ? line_index[1] : line_index[0];
  assign writer_offset = pick_second ? line_issue_offset[1] : line_issue_offset[0];

  // the waiting line of a stream takes over when its active line ends
  assign line_activate[0] = line_issue[1] & line_last[1] & line_busy[0] & !line_active[0]
                          & (line_owner[0] == line_owner[1]);
  assign line_activate[1] = line_issue[0] & line_last[0] & line_busy[1] & !line_active[1]
                          & (line_owner[0] == line_owner[1]);

  // one address a cycle to the prefetch port, first successor of an allocation first
  logic        port_push;
  logic [39:0] port_addr;

  assign port_push = bypass | writer_push;
  assign port_addr = bypass ? start_addr : writer_entry;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      stream_push[s] = writer_push & (writer_stream == 4'(s));
      stream_skip[s] = (line_skip[0] & (line_owner[0] == 4'(s))) | (line_skip[1] & (line_owner[1] == 4'(s)));
    end
  end

  // line register commits, the allocation into its held register
  logic arrival_active;

  always_comb begin
    arrival_active = 1'b1;
    for (int s = 0; s < STREAMS; s++) begin
      if (arrival_stream == 4'(s)) begin
        arrival_active = !stream_keeps_active[s];
      end
    end
  end

  assign line_commit = (candidate_target & {2{allocation_commit}}) | (line_target & {2{chain_commit}});

  logic [3:0] allocation_offset;
  logic [3:0] chain_offset;

  assign allocation_offset = start_offset + {3'd0, bypass};

  // both cases from start_offset, so that bypass only selects
  logic start_free;
  logic after_start_free;

  assign start_free = !position_taken[start_offset];
  assign after_start_free = (start_offset < 4'd12) & !position_taken[start_offset + 4'd1];
  assign allocation_busy = bypass ? after_start_free : start_free;

  // a chained line also starts after the entries its stream's misses have passed
  assign chain_offset = first_valid ? first_offset : 4'd0;

  for (genvar r = 0; r < 2; r++) begin : g_line
    tpf_replay_line u_line (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .load           (replay_on & (source_result | source_return) & line_target[r]),
      .load_data      (load_data[479:0]),
      .commit         (line_commit[r]),
      .commit_busy    (!candidate_target[r] | allocation_busy),
      .commit_owner   (candidate_target[r] ? chosen_index : arrival_stream),
      .commit_line    (candidate_target[r] ? candidate_line : load_line),
      .commit_offset  (candidate_target[r] ? allocation_offset : chain_offset),
      .commit_end     (candidate_target[r] ? allocation_end : load_end),
      .commit_active  (candidate_target[r] | arrival_active),
      .commit_chained (!candidate_target[r]),
      .issue          (line_issue[r]),
      .issue_after    (line_issue_after[r]),
      .activate       (line_activate[r]),
      .release_line   (line_release[r]),
      .truncate       (line_truncate[r]),
      .truncate_end   (start_offset),
      .miss_addr      (miss_addr),
      .entry_match    (line_entry_match[r]),
      .busy           (line_busy[r]),
      .active         (line_active[r]),
      .owner          (line_owner[r]),
      .line           (line_index[r]),
      .offset         (line_offset[r]),
      .entry          (line_entry[r]),
      .entry_after    (line_entry_after[r]),
      .first          (line_first[r]),
      .low            (line_low[r]),
      .last           (line_last[r]),
      .after_last     (line_after_last[r]),
      .chained        (line_chained[r])
    );
  end

  // replay buffer, rows 8s to 8s+7 for stream s
  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] buffer_data;
  logic [40:0] read_data;
  logic        write_enable;
  logic [6:0]  write_address;

  always_comb begin
    read_address = 7'd0;
    write_address = 7'd0;
    for (int s = 0; s < STREAMS; s++) begin
      read_address = read_address | ({7{stream_read_request[s]}} & {4'(s), stream_read_row[s]});
      write_address = write_address | ({7{stream_queue_write[s]}} & {4'(s), stream_write_row[s]});
    end
  end

  assign read_enable = |stream_read_request;
  assign write_enable = |stream_queue_write;

  // write stage ahead of the macro
  logic        stage_write;
  logic [6:0]  stage_address;
  logic [40:0] stage_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write <= 1'b0;
    end else begin
      stage_write <= write_enable;
    end
  end

  logic gclk_stage;

  tpf_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gclk        (gclk_stage)
  );

  always_ff @(posedge gclk_stage) begin
    stage_address <= write_address;
    stage_data <= {writer_first, writer_entry};
  end

  tpf_rf_128x64 u_replay_buffer (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (buffer_data),
    .write_enable  (stage_write),
    .write_address (stage_address),
    .write_data    ({23'd0, stage_data})
  );

  // The macro returns the old word for a row written at the same edge, so a
  // read of the row in the write stage takes the staged word instead.
  logic        forward_take;
  logic        forward_valid;
  logic [40:0] forward_data;

  assign forward_take = read_enable & stage_write & (stage_address == read_address);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= forward_take;
    end
  end

  logic gclk_forward;

  tpf_clock_gate u_gate_forward (
    .clk         (clk),
    .enable      (forward_take),
    .test_enable (scan_en),
    .gclk        (gclk_forward)
  );

  always_ff @(posedge gclk_forward) begin
    forward_data <= stage_data;
  end

  assign read_data = forward_valid ? forward_data : buffer_data[40:0];

  // recency
  logic       touch_confirm;
  logic [3:0] touch_allocate_age;
  logic [3:0] touch_confirm_age;

  // A refused allocation renews the lowest stream whose range holds it, as an
  // allocation would, but in the cycle after the commit to keep the range
  // compare off the ages. An allocation accepted in that cycle takes its place.
  // A confirmation of the renewed stream in that cycle adds no second touch,
  // which keeps the confirmation compare off the renewal's select.
  localparam int STREAM_BITS = $clog2(STREAMS);

  logic                   refresh_valid;
  logic [STREAM_BITS-1:0] refresh_stream;
  logic [STREAM_BITS-1:0] covered_index;
  logic                   refresh_on;
  logic [3:0]             refresh_age;
  logic [STREAMS-1:0]     stream_refresh;

  always_comb begin
    covered_index = '0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (stream_covered[s]) begin
        covered_index = STREAM_BITS'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_valid <= 1'b0;
    end else begin
      refresh_valid <= |stream_covered;
    end
  end

  always_ff @(posedge clk) begin
    refresh_stream <= covered_index;
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_refresh
    assign stream_refresh[s] = (refresh_stream == STREAM_BITS'(s));
  end

  assign refresh_on = refresh_valid;
  assign refresh_age = stream_age[refresh_stream];
  assign stream_touch_confirm = stream_confirm & ~stream_allocate
                              & ~(stream_refresh & {STREAMS{refresh_valid & !allocation_accept}});
  assign touch_confirm = |stream_touch_confirm;

  always_comb begin
    touch_allocate_age = 4'd0;
    touch_confirm_age = 4'd0;
    for (int s = 0; s < STREAMS; s++) begin
      touch_allocate_age = touch_allocate_age | ({4{stream_chosen[s]}} & stream_age[s]);
      touch_confirm_age = touch_confirm_age | ({4{stream_touch_confirm[s]}} & stream_age[s]);
    end
  end

  logic [3:0] depth_reload;

  assign depth_reload = (cfg.chain_depth == 4'd0) ? 4'd1 : cfg.chain_depth;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    tpf_replay_stream #(
      .STREAMS (STREAMS),
      .INDEX   (s)
    ) u_stream (
      .clk                  (clk),
      .rst_n                (rst_n),
      .scan_en              (scan_en),
      .enable               (replay_on),
      .tick                 (window == 6'd63),
      .miss_valid           (miss_valid),
      .miss_addr            (miss_addr),
      .match                (stream_match[s]),
      .confirm              (stream_confirm[s]),
      .read_request         (stream_read_request[s]),
      .read_row             (stream_read_row[s]),
      .read_data            (read_data),
      .push                 (stream_push[s]),
      .push_addr            (writer_entry),
      .push_flag            (writer_first),
      .push_line            (writer_line),
      .push_offset          (writer_offset),
      .queue_write          (stream_queue_write[s]),
      .write_row            (stream_write_row[s]),
      .can_take             (stream_can_take[s]),
      .idle                 (stream_idle[s]),
      .skip                 (stream_skip[s]),
      .skip_line            (line_skip[0] ? line_index[0] : line_index[1]),
      .skip_offset          (line_skip[0] ? line_offset[0] : line_offset[1]),
      .allocate             (stream_allocate[s]),
      .allocate_push        (stream_allocate_push[s]),
      .allocate_addr        (start_addr),
      .allocate_line        (candidate_line),
      .allocate_offset      (start_offset),
      .load_next_line       (candidate_next_line),
      .load_next_generation (candidate_next_generation),
      .load_last            (candidate_last | (|stream_ahead)),
      .chain_next_line      (load_next_line),
      .chain_next_generation (load_next_generation),
      .chain_last           (load_last),
      .depth_reload         (depth_reload),
      .chain_take           (stream_chain_take[s]),
      .chain_clear          (stream_chain_clear[s]),
      .chain_load           (stream_chain_load[s]),
      .chain_end            (stream_chain_end[s]),
      .chain_need           (stream_chain_need[s]),
      .fetch_line           (stream_fetch_line[s]),
      .fetch_generation     (stream_fetch_generation[s]),
      .pending              (stream_pending[s]),
      .candidate_line       (candidate_line),
      .candidate_offset     (candidate_first_offset),
      .candidate_next_offset (candidate_first_offset + 4'd1),
      .duplicate            (stream_duplicate[s]),
      .duplicate_next       (stream_duplicate_next[s]),
      .ahead                (stream_ahead[s]),
      .ahead_offset         (stream_ahead_offset[s]),
      .covered              (stream_covered[s]),
      .arrival_line         (load_line),
      .arrival_near         (stream_near[s]),
      .owns_register        (stream_owns[s]),
      .live                 (stream_live[s]),
      .release_registers    (stream_release[s]),
      .touch_allocate       (allocation_accept),
      .touch_allocate_age   (touch_allocate_age),
      .refresh              (stream_refresh[s]),
      .touch_refresh        (refresh_on),
      .touch_refresh_age    (refresh_age),
      .touch_confirm        (touch_confirm),
      .touch_confirm_age    (touch_confirm_age),
      .age                  (stream_age[s]),
      .oldest               (stream_oldest[s])
    );
  end

  // prefetch port
  tpf_replay_port u_port (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .push           (port_push),
    .push_addr      (port_addr),
    .full           (port_full),
    .mc_pf_valid    (mc_pf_valid),
    .mc_pf_addr     (mc_pf_addr),
    .mc_pf_ready    (mc_pf_ready),
    .event_prefetch (event_prefetch)
  );

endmodule
