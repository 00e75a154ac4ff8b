module tpf_replay_line (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         load,
  input  logic [479:0] load_data,

  input  logic         commit,
  input  logic         commit_busy,
  input  logic [3:0]   commit_owner,
  input  logic [21:0]  commit_line,
  input  logic [3:0]   commit_offset,
  input  logic [3:0]   commit_end,
  input  logic         commit_active,
  input  logic         commit_chained,

  input  logic         issue,
  input  logic         issue_after,
  input  logic         activate,
  input  logic         release_line,
  input  logic         truncate,
  input  logic [3:0]   truncate_end,

  input  logic [39:0]  miss_addr,
  output logic         entry_match,

  output logic         busy,
  output logic         active,
  output logic [3:0]   owner,
  output logic [21:0]  line,
  output logic [3:0]   offset,
  output logic [39:0]  entry,
  output logic [39:0]  entry_after,
  output logic         first,
  output logic         low,
  output logic         last,
  output logic         after_last,
  output logic         chained
);

  logic [39:0] entries [12];
  logic [3:0]  line_end;

  // line data, loaded whenever a line arrives and this register is the free one
  logic gclk_data;

  tpf_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (gclk_data)
  );

  always_ff @(posedge gclk_data) begin
    for (int i = 0; i < 12; i++) begin
      entries[i] <= load_data[40*i +: 40];
    end
  end

  logic gclk_line;

  tpf_clock_gate u_gate_line (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gclk        (gclk_line)
  );

  always_ff @(posedge gclk_line) begin
    line <= commit_line;
  end

  // a skipped entry issues the one after it in the same cycle
  logic [3:0] offset_after;
  logic [3:0] offset_two;

  assign offset_after = offset + 4'd1;
  assign offset_two = offset + 4'd2;

  // issue pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      active <= 1'b0;
      chained <= 1'b0;
      owner <= 4'd0;
      offset <= 4'd0;
      line_end <= 4'd0;
    end else if (commit) begin
      busy <= commit_busy;
      active <= commit_active;
      chained <= commit_chained;
      owner <= commit_owner;
      offset <= commit_offset;
      line_end <= commit_end;
    end else begin
      if (release_line | (issue & last) | (truncate & ({1'b0, offset} + 5'd1 >= {1'b0, truncate_end}))) begin
        busy <= 1'b0;
      end

      if (activate) begin
        active <= 1'b1;
      end

      if (issue) begin
        offset <= issue_after ? offset_two : offset_after;
      end

      if (truncate & (truncate_end < line_end)) begin
        line_end <= truncate_end;
      end
    end
  end

  assign entry = (offset < 4'd12) ? entries[offset] : 40'd0;
  assign entry_after = (offset_after < 4'd12) ? entries[offset_after] : 40'd0;

  // every entry is compared with the miss, so that the offset selects one bit
  logic [11:0] entry_equal;

  always_comb begin
    entry_match = 1'b0;
    for (int i = 0; i < 12; i++) begin
      entry_equal[i] = (entries[i] == miss_addr);
      entry_match = entry_match | ((offset == 4'(i)) & entry_equal[i]);
    end
  end
  assign first = chained & (offset == 4'd0);
  assign last = (offset + 4'd1 == line_end);
  assign after_last = (offset + 4'd2 == line_end);

  // the next line is asked for six entries before the end, which covers the
  // request register, a lost arbitration at the cache port and the two-cycle read
  assign low = ({1'b0, offset} + 5'd6 >= {1'b0, line_end});

endmodule
