module tpf_replay_catch_up (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         miss_valid,
  input  logic [39:0]  miss_addr,

  input  logic [479:0] line_data,
  input  logic [3:0]   trigger_offset,
  input  logic [3:0]   line_end,
  input  logic         from_start,
  input  logic         compare_misses,
  input  logic         check_trigger,
  input  logic [39:0]  trigger_addr,

  output logic         first_valid,
  output logic [3:0]   first_offset,
  output logic [39:0]  first_addr,
  output logic         second_valid,
  output logic [39:0]  second_addr
);

  // misses of the three cycles before this one, oldest last
  logic [2:0]  history_valid;
  logic [39:0] history_addr [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= 3'd0;
    end else begin
      history_valid <= {history_valid[1:0], miss_valid};
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_history
    logic        source_valid;
    logic [39:0] source_addr;
    logic        gclk_history;

    if (i == 0) begin : g_first
      assign source_valid = miss_valid;
      assign source_addr = miss_addr;
    end else begin : g_later
      assign source_valid = history_valid[i-1];
      assign source_addr = history_addr[i-1];
    end

    tpf_clock_gate u_gate_history (
      .clk         (clk),
      .enable      (source_valid),
      .test_enable (scan_en),
      .gclk        (gclk_history)
    );

    logic [39:0] stage;

    always_ff @(posedge gclk_history) begin
      stage <= source_addr;
    end

    assign history_addr[i] = stage;
  end

  // misses that left the FIFO in the four cycles after the trigger
  logic        after_valid [4];
  logic [39:0] after_addr [4];

  assign after_valid[0] = history_valid[2];
  assign after_addr[0] = history_addr[2];
  assign after_valid[1] = history_valid[1];
  assign after_addr[1] = history_addr[1];
  assign after_valid[2] = history_valid[0];
  assign after_addr[2] = history_addr[0];
  assign after_valid[3] = miss_valid;
  assign after_addr[3] = miss_addr;

  // Every entry is compared with the misses before the trigger offset is
  // known, and only the one-bit results are selected by offset. This keeps the
  // wide offset select out of the compare path.
  logic [39:0] entries [12];
  logic [11:0] entry_seen;

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      entries[i] = line_data[40*i +: 40];
      entry_seen[i] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        if (after_valid[c] & (entries[i] == after_addr[c])) begin
          entry_seen[i] = 1'b1;
        end
      end
    end
  end

  // the trigger entry and the six entries after it
  logic [39:0] successor [7];
  logic [3:0]  successor_offset [7];
  logic [6:1]  in_line;
  logic [4:1]  seen;

  for (genvar j = 0; j < 7; j++) begin : g_successor
    logic [4:0] index;

    // a chained line is taken from its entry 0, as if the trigger were entry -1
    assign index = from_start ? 5'(j) - 5'd1 : {1'b0, trigger_offset} + 5'(j);

    always_comb begin
      successor[j] = 40'd0;
      for (int i = 0; i < 12; i++) begin
        successor[j] = successor[j] | ({40{index == 5'(i)}} & entries[i]);
      end
    end

    assign successor_offset[j] = index[3:0];

    if (j > 0) begin : g_in_line
      assign in_line[j] = (index < {1'b0, line_end});
    end

    // any order, because misses of other streams come in between
    if (j > 0 && j < 5) begin : g_seen
      logic hit;

      always_comb begin
        hit = 1'b0;
        for (int i = 0; i < 12; i++) begin
          hit = hit | ((index == 5'(i)) & entry_seen[i]);
        end
      end

      assign seen[j] = compare_misses & in_line[j] & hit;
    end
  end

  // start after the furthest successor already seen
  logic trigger_ok;

  assign trigger_ok = !check_trigger | (successor[0] == trigger_addr);

  // the entry after the first one to issue, for a miss in the commit cycle
  always_comb begin
    if (seen[4]) begin
      first_addr = successor[5];
      first_offset = successor_offset[5];
      first_valid = in_line[5];
      second_addr = successor[6];
      second_valid = in_line[6];
    end else if (seen[3]) begin
      first_addr = successor[4];
      first_offset = successor_offset[4];
      first_valid = in_line[4];
      second_addr = successor[5];
      second_valid = in_line[5];
    end else if (seen[2]) begin
      first_addr = successor[3];
      first_offset = successor_offset[3];
      first_valid = in_line[3];
      second_addr = successor[4];
      second_valid = in_line[4];
    end else if (seen[1]) begin
      first_addr = successor[2];
      first_offset = successor_offset[2];
      first_valid = in_line[2];
      second_addr = successor[3];
      second_valid = in_line[3];
    end else begin
      first_addr = successor[1];
      first_offset = successor_offset[1];
      first_valid = in_line[1];
      second_addr = successor[2];
      second_valid = in_line[2];
    end
    first_valid = first_valid & trigger_ok;
  end

endmodule
