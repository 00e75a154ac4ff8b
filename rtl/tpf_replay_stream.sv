module tpf_replay_stream #(
  parameter int STREAMS = 16,
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        tick,

  input  logic        miss_valid,
  input  logic [39:0] miss_addr,
  output logic        match,
  input  logic        confirm,

  output logic        read_request,
  output logic [2:0]  read_row,
  input  logic [40:0] read_data,

  input  logic        push,
  input  logic [39:0] push_addr,
  input  logic        push_flag,
  input  logic [21:0] push_line,
  input  logic [3:0]  push_offset,
  output logic        queue_write,
  output logic [2:0]  write_row,
  output logic        can_take,
  output logic        idle,
  input  logic        skip,
  input  logic [21:0] skip_line,
  input  logic [3:0]  skip_offset,

  input  logic        allocate,
  input  logic        allocate_push,
  input  logic [39:0] allocate_addr,
  input  logic [21:0] allocate_line,
  input  logic [3:0]  allocate_offset,
  input  logic [21:0] load_next_line,
  input  logic [4:0]  load_next_generation,
  input  logic        load_last,
  input  logic [21:0] chain_next_line,
  input  logic [4:0]  chain_next_generation,
  input  logic        chain_last,
  input  logic [3:0]  depth_reload,
  input  logic        chain_take,
  input  logic        chain_clear,
  input  logic        chain_load,
  input  logic        chain_end,
  output logic        chain_need,
  output logic [21:0] fetch_line,
  output logic [4:0]  fetch_generation,
  output logic        pending,

  input  logic [21:0] candidate_line,
  input  logic [3:0]  candidate_offset,
  input  logic [3:0]  candidate_next_offset,
  output logic        duplicate,
  output logic        duplicate_next,
  output logic        ahead,
  output logic [3:0]  ahead_offset,
  input  logic        covered,
  input  logic [21:0] arrival_line,
  output logic        arrival_near,

  input  logic        owns_register,
  output logic        live,
  output logic        release_registers,

  input  logic        touch_allocate,
  input  logic [3:0]  touch_allocate_age,
  input  logic        refresh,
  input  logic        touch_refresh,
  input  logic [3:0]  touch_refresh_age,
  input  logic        touch_confirm,
  input  logic [3:0]  touch_confirm_age,
  output logic [3:0]  age,
  output logic        oldest
);

  logic        expected_valid;
  logic [39:0] expected;
  logic        next_valid;
  logic        next_flag;
  logic [39:0] next;
  logic        arriving;
  logic [2:0]  head;
  logic [2:0]  count;
  logic [21:0] expected_line;
  logic [3:0]  expected_offset;
  logic [21:0] issue_line;
  logic [3:0]  issue_offset;
  logic [3:0]  depth;
  logic        ended;
  logic        recent_now;
  logic        recent_before;

  // confirmation
  assign match = live & expected_valid & miss_valid & (expected == miss_addr);

  assign read_request = confirm & (count != 3'd0);
  assign read_row = head;
  assign write_row = head + count;
  assign can_take = (count != 3'd7);
  assign idle = !expected_valid;

  // where a pushed address goes
  logic        next_slot;
  logic        push_any;
  logic [21:0] entry_line;
  logic [3:0]  entry_offset;
  logic        push_expected;
  logic        push_next;
  logic        write_expected;
  logic        write_next;

  assign next_slot = next_valid | arriving;
  assign push_any = allocate ? allocate_push : push;
  assign entry_line = allocate ? allocate_line : push_line;
  assign entry_offset = allocate ? allocate_offset : push_offset;

  always_comb begin
    if (confirm) begin
      push_expected = push_any & !next_slot;
      push_next = push_any & next_slot & (count == 3'd0);
      write_expected = !next_slot;
      write_next = next_slot & (count == 3'd0);
    end else begin
      push_expected = push_any & !expected_valid;
      push_next = push_any & expected_valid & !next_slot & (count == 3'd0);
      write_expected = !expected_valid;
      write_next = expected_valid & !next_slot & (count == 3'd0);
    end
  end

  // the writer is closed in an allocation cycle, so only its own push writes a row
  assign queue_write = push & !write_expected & !write_next;

  // expected address
  logic        expected_load;
  logic [39:0] expected_d;
  logic        expected_valid_d;
  logic        popped_flag;

  assign expected_load = allocate | confirm | push_expected;
  assign popped_flag = next_valid ? next_flag : read_data[40];

  always_comb begin
    if (allocate) begin
      expected_d = allocate_addr;
    end else if (confirm & next_valid) begin
      expected_d = next;
    end else if (confirm & arriving) begin
      expected_d = read_data[39:0];
    end else begin
      expected_d = push_addr;
    end
  end

  always_comb begin
    if (allocate) begin
      expected_valid_d = allocate_push;
    end else if (confirm) begin
      expected_valid_d = next_slot | push;
    end else begin
      expected_valid_d = expected_valid | push_expected;
    end
  end

  logic gclk_expected;

  tpf_clock_gate u_gate_expected (
    .clk         (clk),
    .enable      (expected_load),
    .test_enable (scan_en),
    .gclk        (gclk_expected)
  );

  always_ff @(posedge gclk_expected) begin
    expected <= expected_d;
  end

  // address after the expected one
  logic        next_load;
  logic [39:0] next_d;

  assign next_load = arriving | push_next;
  assign next_d = push_next ? push_addr : read_data[39:0];

  logic gclk_next;

  tpf_clock_gate u_gate_next (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gclk        (gclk_next)
  );

  always_ff @(posedge gclk_next) begin
    next <= next_d;
  end

  // positions
  logic [21:0] expected_line_d;
  logic [3:0]  expected_offset_d;
  logic [21:0] issue_line_d;
  logic [3:0]  issue_offset_d;
  logic        position_load;

  assign position_load = allocate | confirm | push | skip;

  always_comb begin
    expected_line_d = expected_line;
    expected_offset_d = expected_offset;
    if (allocate | push_expected) begin
      expected_line_d = entry_line;
      expected_offset_d = entry_offset;
    end else if (confirm & next_slot & popped_flag) begin
      expected_line_d = issue_line;
      expected_offset_d = 4'd0;
    end else if (confirm & next_slot) begin
      expected_offset_d = expected_offset + 4'd1;
    end else if (confirm) begin
      expected_line_d = issue_line;
      expected_offset_d = issue_offset;
    end else if (skip) begin
      expected_line_d = skip_line;
      expected_offset_d = skip_offset + 4'd1;
    end
  end

  always_comb begin
    issue_line_d = issue_line;
    issue_offset_d = issue_offset;
    if (push_any) begin
      issue_line_d = entry_line;
      issue_offset_d = entry_offset + 4'd1;
    end else if (allocate) begin
      issue_line_d = allocate_line;
      issue_offset_d = allocate_offset;
    end else if (skip) begin
      issue_line_d = skip_line;
      issue_offset_d = skip_offset + 4'd1;
    end
  end

  logic gclk_position;

  tpf_clock_gate u_gate_position (
    .clk         (clk),
    .enable      (position_load),
    .test_enable (scan_en),
    .gclk        (gclk_position)
  );

  always_ff @(posedge gclk_position) begin
    expected_line <= expected_line_d;
    expected_offset <= expected_offset_d;
    issue_line <= issue_line_d;
    issue_offset <= issue_offset_d;
  end

  // first position issued, the lower end of the range that no other stream issues
  logic [21:0] start_line;
  logic [3:0]  start_offset;

  always_ff @(posedge gclk_position) begin
    if (allocate) begin
      start_line <= allocate_line;
      start_offset <= allocate_offset;
    end
  end

  // chain position
  logic gclk_fetch;

  tpf_clock_gate u_gate_fetch (
    .clk         (clk),
    .enable      (allocate | chain_load),
    .test_enable (scan_en),
    .gclk        (gclk_fetch)
  );

  always_ff @(posedge gclk_fetch) begin
    if (allocate) begin
      fetch_line <= load_next_line;
      fetch_generation <= load_next_generation;
    end else begin
      fetch_line <= chain_next_line;
      fetch_generation <= chain_next_generation;
    end
  end

  // duplicate range from the first issued to the issue position
  logic line_above_start;
  logic line_at_start;
  logic line_below_issue;
  logic line_at_issue;
  logic above_start;
  logic below_issue;
  logic next_above_start;
  logic next_below_issue;
  logic range_wraps;

  assign line_above_start = (candidate_line > start_line);
  assign line_at_start = (candidate_line == start_line);
  assign line_below_issue = (candidate_line < issue_line);
  assign line_at_issue = (candidate_line == issue_line);
  assign range_wraps = (start_line > issue_line);

  assign above_start = line_above_start | (line_at_start & (candidate_offset >= start_offset));
  assign below_issue = line_below_issue | (line_at_issue & (candidate_offset <= issue_offset));
  assign duplicate = live & (range_wraps ? (above_start | below_issue) : (above_start & below_issue));

  assign next_above_start = line_above_start | (line_at_start & (candidate_next_offset >= start_offset));
  assign next_below_issue = line_below_issue | (line_at_issue & (candidate_next_offset <= issue_offset));
  assign arrival_near = live & ((arrival_line == start_line) | (arrival_line == expected_line) | (arrival_line == issue_line));

  assign duplicate_next = live & (range_wraps ? (next_above_start | next_below_issue)
                                              : (next_above_start & next_below_issue));

  // an allocation behind this stream on its line stops before its first issued position
  assign ahead = live & line_at_start & (start_offset > candidate_offset);
  assign ahead_offset = start_offset;

  // end of life
  logic drained;
  logic stale;
  logic live_d;

  assign drained = ended & !expected_valid & !next_slot & (count == 3'd0) & !owns_register & !pending;
  assign stale = !recent_now & !recent_before;
  assign live_d = enable & (allocate | (live & !drained & !stale));
  assign release_registers = !enable | stale;

  assign chain_need = live & !pending & !ended & (depth != 4'd0);

  // A stream that fell behind at a line end is never confirmed, but it stays
  // live while misses lie in its range, so that no new stream issues its
  // entries again.
  logic touched;

  assign touched = allocate | confirm | skip | chain_load | covered;

  // control state
  logic [3:0] depth_base;

  assign depth_base = (allocate | confirm | skip) ? depth_reload : depth;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= 1'b0;
      expected_valid <= 1'b0;
      next_valid <= 1'b0;
      next_flag <= 1'b0;
      arriving <= 1'b0;
      head <= 3'd0;
      count <= 3'd0;
      depth <= 4'd0;
      ended <= 1'b0;
      pending <= 1'b0;
      recent_now <= 1'b0;
      recent_before <= 1'b0;
    end else begin
      live <= live_d;

      if (!live_d) begin
        expected_valid <= 1'b0;
        next_valid <= 1'b0;
        arriving <= 1'b0;
        count <= 3'd0;
      end else if (allocate) begin
        expected_valid <= expected_valid_d;
        next_valid <= 1'b0;
        arriving <= 1'b0;
        count <= 3'd0;
      end else begin
        expected_valid <= expected_valid_d;
        next_valid <= push_next | (next_valid & !confirm) | (arriving & !confirm);
        arriving <= read_request;
        count <= count - {2'd0, read_request} + {2'd0, queue_write};
      end

      if (push_next) begin
        next_flag <= push_flag;
      end else if (arriving) begin
        next_flag <= read_data[40];
      end

      if (read_request) begin
        head <= head + 3'd1;
      end

      if (chain_load & !allocate) begin
        depth <= depth_base - 4'd1;
      end else begin
        depth <= depth_base;
      end

      if (allocate) begin
        ended <= load_last;
      end else if (chain_end | (chain_load & chain_last)) begin
        ended <= 1'b1;
      end

      if (!live_d | allocate | chain_clear) begin
        pending <= 1'b0;
      end else if (chain_take) begin
        pending <= 1'b1;
      end

      if (tick) begin
        recent_before <= recent_now | touched;
        recent_now <= touched;
      end else if (touched) begin
        recent_now <= 1'b1;
      end
    end
  end

  // least recently used order, a permutation of 0 to STREAMS-1
  logic [3:0] age_step;
  logic       touch_first;
  logic       first_step;

  // touch_allocate settles late, so it selects after both compares
  assign touch_first = touch_allocate | touch_refresh;
  assign first_step = touch_allocate ? (age < touch_allocate_age) : (touch_refresh & (age < touch_refresh_age));
  assign age_step = {3'd0, first_step}
                  + {3'd0, touch_confirm & (age < touch_confirm_age)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= 4'(INDEX);
    end else if (allocate | (refresh & touch_refresh & !touch_allocate)) begin
      age <= 4'd0;
    end else if (confirm & touch_confirm) begin
      age <= {3'd0, touch_first};
    end else begin
      age <= age + age_step;
    end
  end

  assign oldest = (age == 4'(STREAMS - 1));

endmodule
