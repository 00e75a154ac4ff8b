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
  logic [STREAMS-1:0] stream_chain_take;
  logic [STREAMS-1:0] stream_chain_clear;
  logic [STREAMS-1:0] stream_chain_load;
  logic [STREAMS-1:0] stream_chain_end;
  logic [STREAMS-1:0] stream_chain_need;
  logic [STREAMS-1:0] stream_pending;
  logic [STREAMS-1:0] stream_duplicate;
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
  assign source_return = fill_alloc_valid | fill_chain_valid;
  assign load_data = source_result ? result_data : return_data;

  always_comb begin
    if (alloc_valid) begin
      load_line = alloc_line;
    end else if (chain_result_valid) begin
      load_line = chain_result_line;
    end else begin
      load_line = fill_line;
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
  logic [1:0]  line_first;
  logic [1:0]  line_low;
  logic [1:0]  line_last;
  logic [1:0]  line_target;
  logic [1:0]  line_commit;
  logic [1:0]  line_issue;
  logic [1:0]  line_activate;
  logic [1:0]  line_release;
  logic [1:0]  line_drop;
  logic [1:0]  line_skip;
  logic        register_free;

  assign line_target[0] = !line_busy[0];
  assign line_target[1] = line_busy[0] & !line_busy[1];
  assign register_free = !line_busy[0] | !line_busy[1];

  // chained lines accepted this cycle
  logic        chain_hit;
  logic        chain_fill;

  // allocation
  logic        allocation_valid;
  logic [3:0]  allocation_offset;
  logic        first_valid;
  logic [3:0]  first_offset;
  logic [39:0] first_addr;
  logic        current_pass;
  logic        allocation_want;
  logic        allocation_accept;
  logic        allocation_commit;
  logic        bypass;
  logic        port_full;

  assign allocation_valid = replay_on & (alloc_valid | (fill_alloc_valid & !source_result));
  assign allocation_offset = alloc_valid ? alloc_offset : fill_alloc_offset;

  tpf_replay_catch_up u_catch_up (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .miss_valid     (miss_valid),
    .miss_addr      (miss_addr),
    .line_data      (load_data[479:0]),
    .trigger_offset (allocation_offset),
    .line_end       (load_end),
    .from_start     (chain_hit | chain_fill),
    .compare_misses (alloc_valid | chain_hit | chain_fill),
    .check_trigger  (fill_alloc_valid & !source_result),
    .trigger_addr   (fill_alloc_addr),
    .first_valid    (first_valid),
    .first_offset   (first_offset),
    .first_addr     (first_addr)
  );

  // a line of the pass being recorded, never the open line or one from before a reset
  assign current_pass = ((load_line < open_line) & (load_generation == open_generation))
                      | (wrapped & (load_line > open_line) & (load_generation == open_generation - 5'd1));

  assign allocation_want = allocation_valid & first_valid & current_pass & !(|stream_duplicate);
  assign allocation_accept = allocation_want & register_free;
  assign bypass = allocation_accept & !port_full;
  assign allocation_commit = allocation_accept & (!bypass | ({1'b0, first_offset} + 5'd1 < {1'b0, load_end}));

  assign event_allocation = allocation_accept;
  assign event_allocation_dropped = (allocation_want & !register_free) | (replay_on & fill_alloc_valid & source_result);

  // stream slot, the lowest free one or else the least recently used
  logic [STREAMS-1:0] stream_free;
  logic [STREAMS-1:0] stream_chosen;
  logic [STREAMS-1:0] stream_victim;
  logic [3:0]         chosen_index;

  assign stream_free = ~stream_live;
  assign stream_chosen = (|stream_free) ? (stream_free & ~(stream_free - STREAMS'(1))) : stream_oldest;
  assign stream_allocate = allocation_accept ? stream_chosen : '0;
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

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      stream_owns[s] = 1'b0;
      stream_owns_active[s] = 1'b0;
      stream_owns_low[s] = 1'b0;
      stream_owns_waiting[s] = 1'b0;
      stream_keeps_active[s] = 1'b0;
      for (int r = 0; r < 2; r++) begin
        if (line_busy[r] & (line_owner[r] == 4'(s))) begin
          stream_owns[s] = 1'b1;
          stream_owns_active[s] = stream_owns_active[s] | line_active[r];
          stream_owns_low[s] = stream_owns_low[s] | (line_active[r] & line_low[r]);
          stream_owns_waiting[s] = stream_owns_waiting[s] | !line_active[r];
          stream_keeps_active[s] = stream_keeps_active[s]
                                 | (line_active[r] & !(line_issue[r] & line_last[r]) & !line_drop[r]);
        end
      end
    end
  end

  // the victim of an allocation only frees its lines, because the writer is
  // closed in that cycle, which keeps the allocation out of the skip and confirm path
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

  // chain results
  logic        result_expected;
  logic        fill_expected;
  logic        result_release;
  logic        fill_release;
  logic [4:0]  result_generation;
  logic [4:0]  fill_generation;

  always_comb begin
    result_expected = 1'b0;
    fill_expected = 1'b0;
    result_release = 1'b0;
    fill_release = 1'b0;
    result_generation = 5'd0;
    fill_generation = 5'd0;
    for (int s = 0; s < STREAMS; s++) begin
      if (chain_result_stream == 4'(s)) begin
        result_expected = stream_pending[s] & (stream_fetch_line[s] == chain_result_line);
        result_release = stream_release[s];
        result_generation = stream_fetch_generation[s];
      end
      if (fill_chain_stream == 4'(s)) begin
        fill_expected = stream_pending[s] & (stream_fetch_line[s] == fill_line);
        fill_release = stream_release[s];
        fill_generation = stream_fetch_generation[s];
      end
    end
  end

  logic        chain_fill_displaced;
  logic        chain_miss_refused;
  logic        chain_arrival;
  logic [3:0]  arrival_stream;
  logic        arrival_release;
  logic        header_ok;
  logic        chain_commit;
  logic        chain_stop;

  assign chain_hit = chain_result_valid & chain_result_hit & result_expected;
  assign chain_fill = fill_chain_valid & fill_expected & !source_result;
  assign chain_fill_displaced = fill_chain_valid & fill_expected & source_result;
  assign chain_arrival = chain_hit | chain_fill;
  assign arrival_stream = chain_hit ? chain_result_stream : fill_chain_stream;
  assign arrival_release = chain_hit ? result_release : fill_release;

  assign chain_miss_valid = chain_result_valid & !chain_result_hit & result_expected;
  assign chain_miss_line = chain_result_line;
  assign chain_miss_stream = chain_result_stream;
  assign chain_miss_refused = chain_miss_valid & !chain_miss_accept;

  assign header_ok = (load_generation == (chain_hit ? result_generation : fill_generation))
                   & !load_break
                   & (load_count != 4'd0);
  assign chain_commit = chain_arrival & header_ok & register_free & !arrival_release;
  assign chain_stop = chain_arrival & !header_ok;

  // chain request
  logic [STREAMS-1:0] stream_wants;
  logic [STREAMS-1:0] stream_request;
  logic               request_open;
  logic [21:0]        request_line;
  logic [3:0]         request_stream;
  logic               request_stop;
  logic               request_take;

  // a stream that waits for confirmations keeps one line register at most
  assign stream_wants = stream_chain_need & stream_can_take & ~stream_owns_waiting
                      & (~stream_owns_active | stream_owns_low)
                      & {STREAMS{register_free & replay_on}};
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
                          | (request_open & request_stop & stream_request[s]);
      stream_chain_clear[s] = (chain_arrival & (arrival_stream == 4'(s)))
                            | (chain_miss_refused & (chain_result_stream == 4'(s)))
                            | (chain_fill_displaced & (fill_chain_stream == 4'(s)));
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
  logic        writer_push;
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

  for (genvar r = 0; r < 2; r++) begin : g_skip
    assign line_skip_candidate[r] = line_busy[r] & line_active[r] & !line_drop[r] & line_owner_idle[r]
                                  & miss_valid & (line_entry[r] == miss_addr);
  end

  assign line_skip[0] = line_skip_candidate[0];
  assign line_skip[1] = line_skip_candidate[1] & !line_skip_candidate[0];

  // confirmation, lowest matching stream only, and a skipped miss counts as predicted
  assign confirm_hit = (|stream_match) | (|line_skip);
  assign stream_confirm = stream_match & ~(stream_match - STREAMS'(1));

  assign line_eligible = line_busy & line_active & ~line_drop & line_owner_can_take & ~line_skip_candidate;

  assign writer_open = !allocation_accept & !port_full;
  assign writer_push = writer_open & (|line_eligible);
  assign pick_second = line_eligible[1] & (!line_eligible[0] | served_first);
  assign line_issue[0] = (writer_open & line_eligible[0] & !pick_second) | line_skip[0];
  assign line_issue[1] = (writer_open & pick_second) | line_skip[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served_first <= 1'b0;
    end else if (writer_push) begin
      served_first <= !pick_second;
    end
  end

  assign writer_stream = pick_second ? line_owner[1] : line_owner[0];
  assign writer_entry = pick_second ? line_entry[1] : line_entry[0];
  assign writer_first = pick_second ? line_first[1] : line_first[0];
  assign writer_line = pick_second ? line_index[1] : line_index[0];
  assign writer_offset = pick_second ? line_offset[1] : line_offset[0];

  // the waiting line of a stream takes over when its active line ends
  assign line_activate[0] = line_issue[1] & line_last[1] & line_busy[0] & !line_active[0]
                          & (line_owner[0] == line_owner[1]);
  assign line_activate[1] = line_issue[0] & line_last[0] & line_busy[1] & !line_active[1]
                          & (line_owner[0] == line_owner[1]);

  // one address a cycle to the prefetch port, first successor of an allocation first
  logic        push;
  logic [39:0] push_addr;
  logic        push_flag;
  logic [21:0] push_line;
  logic [3:0]  push_offset;

  assign push = bypass | writer_push;
  assign push_addr = bypass ? first_addr : writer_entry;
  assign push_flag = !bypass & writer_first;
  assign push_line = allocation_accept ? load_line : writer_line;
  assign push_offset = allocation_accept ? first_offset : writer_offset;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      stream_push[s] = bypass ? stream_allocate[s] : (writer_push & (writer_stream == 4'(s)));
      stream_skip[s] = (line_skip[0] & (line_owner[0] == 4'(s))) | (line_skip[1] & (line_owner[1] == 4'(s)));
    end
  end

  // line register loads
  logic [3:0] arrival_owner;
  logic       arrival_active;

  assign arrival_owner = allocation_accept ? chosen_index : arrival_stream;

  always_comb begin
    arrival_active = 1'b1;
    for (int s = 0; s < STREAMS; s++) begin
      if (arrival_stream == 4'(s)) begin
        arrival_active = !stream_keeps_active[s];
      end
    end
  end

  assign line_commit = line_target & {2{allocation_commit | chain_commit}};

  // a chained line also starts after the entries its stream's misses have passed
  logic [3:0] commit_offset;

  always_comb begin
    if (allocation_accept) begin
      commit_offset = first_offset + {3'd0, bypass};
    end else if (first_valid) begin
      commit_offset = first_offset;
    end else begin
      commit_offset = 4'd0;
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_line
    tpf_replay_line u_line (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .load           (replay_on & (source_result | source_return) & line_target[r]),
      .load_data      (load_data[479:0]),
      .commit         (line_commit[r]),
      .commit_owner   (arrival_owner),
      .commit_line    (load_line),
      .commit_offset  (commit_offset),
      .commit_end     (load_end),
      .commit_active  (allocation_accept | arrival_active),
      .commit_chained (!allocation_accept),
      .issue          (line_issue[r]),
      .activate       (line_activate[r]),
      .release_line   (line_release[r]),
      .busy           (line_busy[r]),
      .active         (line_active[r]),
      .owner          (line_owner[r]),
      .line           (line_index[r]),
      .offset         (line_offset[r]),
      .entry          (line_entry[r]),
      .first          (line_first[r]),
      .low            (line_low[r]),
      .last           (line_last[r])
    );
  end

  // replay buffer, rows 8s to 8s+7 for stream s
  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;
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

  tpf_rf_128x64 u_replay_buffer (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({23'd0, push_flag, push_addr})
  );

  // recency
  logic       touch_confirm;
  logic [3:0] touch_allocate_age;
  logic [3:0] touch_confirm_age;

  assign stream_touch_confirm = stream_confirm & ~stream_allocate;
  assign touch_confirm = |stream_touch_confirm;

  always_comb begin
    touch_allocate_age = 4'd0;
    touch_confirm_age = 4'd0;
    for (int s = 0; s < STREAMS; s++) begin
      touch_allocate_age = touch_allocate_age | ({4{stream_chosen[s]}} & stream_age[s]);
      touch_confirm_age = touch_confirm_age | ({4{stream_touch_confirm[s]}} & stream_age[s]);
    end
  end

  // streams untouched for two windows of 64 cycles are freed
  logic [5:0] window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= 6'd0;
    end else begin
      window <= window + 6'd1;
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
      .read_data            (read_data[40:0]),
      .push                 (stream_push[s]),
      .push_addr            (push_addr),
      .push_flag            (push_flag),
      .push_line            (push_line),
      .push_offset          (push_offset),
      .queue_write          (stream_queue_write[s]),
      .write_row            (stream_write_row[s]),
      .can_take             (stream_can_take[s]),
      .idle                 (stream_idle[s]),
      .skip                 (stream_skip[s]),
      .skip_line            (line_skip[0] ? line_index[0] : line_index[1]),
      .skip_offset          (line_skip[0] ? line_offset[0] : line_offset[1]),
      .allocate             (stream_allocate[s]),
      .load_next_line       (load_next_line),
      .load_next_generation (load_next_generation),
      .load_last            (load_last),
      .depth_reload         (depth_reload),
      .chain_take           (stream_chain_take[s]),
      .chain_clear          (stream_chain_clear[s]),
      .chain_load           (stream_chain_load[s]),
      .chain_end            (stream_chain_end[s]),
      .chain_need           (stream_chain_need[s]),
      .fetch_line           (stream_fetch_line[s]),
      .fetch_generation     (stream_fetch_generation[s]),
      .pending              (stream_pending[s]),
      .candidate_line       (load_line),
      .candidate_offset     (first_offset),
      .duplicate            (stream_duplicate[s]),
      .owns_register        (stream_owns[s]),
      .live                 (stream_live[s]),
      .release_registers    (stream_release[s]),
      .touch_allocate       (allocation_accept),
      .touch_allocate_age   (touch_allocate_age),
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
    .push           (push),
    .push_addr      (push_addr),
    .full           (port_full),
    .mc_pf_valid    (mc_pf_valid),
    .mc_pf_addr     (mc_pf_addr),
    .mc_pf_ready    (mc_pf_ready),
    .event_prefetch (event_prefetch)
  );

endmodule
