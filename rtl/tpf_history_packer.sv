module tpf_history_packer
  import tpf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  config_t      cfg,
  input  logic         restart,

  input  logic         miss_valid,
  input  logic [39:0]  miss_addr,

  output logic         hist_position_valid,
  output logic [25:0]  hist_position,
  output logic [21:0]  open_line,
  output logic [4:0]   open_generation,
  output logic         wrapped,

  output logic         pack_valid,
  output logic [21:0]  pack_line,
  output logic [511:0] pack_data,
  input  logic         pack_ready,

  output logic         write_push_valid,
  output logic [21:0]  write_push_line,
  input  logic         write_push_ready,

  output logic         event_line_lost
);

  logic        append;
  logic [3:0]  open_offset;
  logic        open_break;
  logic [39:0] open_entries [11];
  logic        full_valid;
  logic        full_free;
  logic        complete;

  assign append = miss_valid & cfg.loaded & cfg.record_enable;
  assign hist_position_valid = append;
  assign hist_position = {open_line, open_offset};
  assign complete = append & (open_offset == 4'd11);

  // open line entries, the twelfth goes straight to the full line
  for (genvar i = 0; i < 11; i++) begin : g_entry
    logic gclk_entry;

    tpf_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (append & (open_offset == 4'(i))),
      .test_enable (scan_en),
      .gclk        (gclk_entry)
    );

    logic [39:0] stage;

    always_ff @(posedge gclk_entry) begin
      stage <= miss_addr;
    end

    assign open_entries[i] = stage;
  end

  // line after the open one, sizes below 2 act as 2
  logic [21:0] size;
  logic        wrap;
  logic [21:0] following_line;

  assign size = (cfg.hist_size < 22'd2) ? 22'd2 : cfg.hist_size;
  assign wrap = ({1'b0, open_line} + 23'd1 >= {1'b0, size});
  assign following_line = wrap ? 22'd0 : open_line + 22'd1;

  // full line waiting for the cache port and the write queue
  logic         move;
  logic [511:0] full_data_d;

  assign pack_valid = full_valid & write_push_ready;
  assign write_push_valid = pack_valid & pack_ready;
  assign write_push_line = pack_line;
  assign full_free = !full_valid | write_push_valid;
  assign move = complete & full_free;
  assign event_line_lost = complete & !full_free;

  always_comb begin
    full_data_d[511:480] = {following_line, open_generation, open_break, 4'd12};
    full_data_d[479:440] = miss_addr;
    for (int i = 0; i < 11; i++) begin
      full_data_d[40*i +: 40] = open_entries[i];
    end
  end

  logic gclk_full;

  tpf_clock_gate u_gate_full (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gclk        (gclk_full)
  );

  always_ff @(posedge gclk_full) begin
    pack_data <= full_data_d;
    pack_line <= open_line;
  end

  // line allocation
  // a discarded line keeps its number, and the line that reuses it carries the break
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      open_offset <= 4'd0;
      open_line <= 22'd0;
      open_generation <= 5'd0;
      open_break <= 1'b0;
      wrapped <= 1'b0;
      full_valid <= 1'b0;
    end else begin
      if (complete) begin
        open_offset <= 4'd0;
      end else if (append) begin
        open_offset <= open_offset + 4'd1;
      end

      if (move) begin
        open_line <= following_line;
        open_break <= 1'b0;
      end else if (event_line_lost) begin
        open_break <= 1'b1;
      end

      if (move & wrap) begin
        open_generation <= open_generation + 5'd1;
        wrapped <= 1'b1;
      end

      if (move) begin
        full_valid <= 1'b1;
      end else if (write_push_valid) begin
        full_valid <= 1'b0;
      end
    end
  end

endmodule
