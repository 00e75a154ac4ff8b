module tpf_config_ahb
  import tpf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      ahb_hsel,
  input  logic [11:0]               ahb_haddr,
  input  logic [1:0]                ahb_htrans,
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [31:0]               ahb_hwdata,
  input  logic                      ahb_hready,
  output logic                      ahb_hreadyout,
  output logic [31:0]               ahb_hrdata,
  output logic                      ahb_hresp,

  input  logic                      crossing_halt,
  input  logic                      transfer_busy,
  output logic                      send,
  output logic                      record_enable,
  output logic                      replay_enable,
  output logic                      index_enable,
  output logic [2:0]                sample_shift,
  output logic [39:0]               hist_base,
  output logic [21:0]               hist_size,
  output logic [39:0]               index_base,
  output logic [3:0]                chain_depth,
  output logic [5:0]                dq_threshold,
  output logic [3:0]                row_shift,
  output logic [3:0]                batch_limit,

  input  logic                      status_capture,
  input  logic [3:0]                snapshot_status,
  input  logic [COUNTERS-1:0][31:0] snapshot_counts
);

  localparam logic [31:0] ID_VALUE = 32'h5450_4601;
  localparam int WORD_STATUS = 9;
  localparam int WORD_COUNTERS = 16;
  localparam int CTRL = 0;
  localparam int HIST_BASE_LO = 1;
  localparam int HIST_BASE_HI = 2;
  localparam int HIST_SIZE = 3;
  localparam int INDEX_BASE_LO = 4;
  localparam int INDEX_BASE_HI = 5;
  localparam int CHAIN_DEPTH = 6;
  localparam int SCHED = 7;
  localparam int RW_REGISTERS = 8;

  logic [9:0]                word;
  logic [RW_REGISTERS-1:0]   address_select;
  logic                      address_valid;
  logic                      address_mapped;
  logic                      address_error;
  logic                      read_accept;

  logic                      ready_out;
  logic                      error_out;
  logic                      write_pending;
  logic [RW_REGISTERS-1:0]   write_select;
  logic                      write_done;
  logic [RW_REGISTERS-1:0]   write_strobe;
  logic                      resend_pending;
  logic                      hold;

  logic [31:0]               register_value;
  logic [31:0]               field_mask;
  logic                      forward;
  logic [31:0]               read_data;
  logic                      read_clk;

  logic [31:0]               hist_base_low;
  logic [7:0]                hist_base_high;
  logic [31:0]               index_base_low;
  logic [7:0]                index_base_high;
  logic                      hist_base_low_clk;
  logic                      hist_size_clk;
  logic                      index_base_low_clk;
  logic                      sched_clk;
  logic                      status_clk;
  logic                      status_valid;
  logic [3:0]                status_copy;
  logic [COUNTERS-1:0][31:0] counts_copy;
  logic [4:0]                counter_index;

  // address phase decode
  assign word = ahb_haddr[11:2];
  assign address_valid = ahb_hsel & ahb_hready & ((ahb_htrans == 2'b10) | (ahb_htrans == 2'b11));

  for (genvar i = 0; i < RW_REGISTERS; i++) begin : g_select
    assign address_select[i] = (word == 10'(i + 1));
  end

  assign address_mapped = (word <= 10'(WORD_STATUS)) |
                          ((word >= 10'(WORD_COUNTERS)) & (word < 10'(WORD_COUNTERS + COUNTERS)));

  assign address_error = (ahb_hsize != 3'b010) |
                         (ahb_haddr[1:0] != 2'b00) |
                         ~address_mapped |
                         (ahb_hwrite & ~|address_select);

  // transfer of the settings to clk_mc
  // While the crossing is in reset no write waits, and the resend that
  // follows the reset carries whatever was written meanwhile.
  assign write_done = write_pending & ready_out;
  assign write_strobe = write_select & {RW_REGISTERS{write_done}};
  assign hold = ~crossing_halt & (transfer_busy | write_done | resend_pending);
  assign send = ~crossing_halt & ~transfer_busy & (write_done | resend_pending);

  always_ff @(posedge clk) begin
    if (crossing_halt) begin
      resend_pending <= 1'b1;
    end else if (send) begin
      resend_pending <= 1'b0;
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_out <= 1'b0;
      error_out <= 1'b0;
      write_pending <= 1'b0;
    end else if (!ready_out) begin
      ready_out <= ~(write_pending & hold);
    end else begin
      ready_out <= 1'b1;
      error_out <= 1'b0;
      write_pending <= 1'b0;
      if (address_valid) begin
        if (address_error) begin
          ready_out <= 1'b0;
          error_out <= 1'b1;
        end else if (ahb_hwrite) begin
          ready_out <= ~hold;
          write_pending <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ready_out && address_valid) begin
      write_select <= address_select;
    end
  end

  assign ahb_hreadyout = ready_out;
  assign ahb_hresp = error_out;

  // ctrl
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_enable <= 1'b0;
      replay_enable <= 1'b0;
      index_enable <= 1'b0;
      sample_shift <= 3'd5;
    end else if (write_strobe[CTRL]) begin
      record_enable <= ahb_hwdata[0];
      replay_enable <= ahb_hwdata[1];
      index_enable <= ahb_hwdata[2];
      sample_shift <= ahb_hwdata[6:4];
    end
  end

  // history base
  tpf_clock_gate u_hist_base_low_gate (
    .clk         (clk),
    .enable      (write_strobe[HIST_BASE_LO] | ~rst_n),
    .test_enable (scan_en),
    .gclk        (hist_base_low_clk)
  );

  always_ff @(posedge hist_base_low_clk) begin
    if (!rst_n) begin
      hist_base_low <= '0;
    end else begin
      hist_base_low <= ahb_hwdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_base_high <= '0;
    end else if (write_strobe[HIST_BASE_HI]) begin
      hist_base_high <= ahb_hwdata[7:0];
    end
  end

  // history size
  tpf_clock_gate u_hist_size_gate (
    .clk         (clk),
    .enable      (write_strobe[HIST_SIZE] | ~rst_n),
    .test_enable (scan_en),
    .gclk        (hist_size_clk)
  );

  always_ff @(posedge hist_size_clk) begin
    if (!rst_n) begin
      hist_size <= 22'd4096;
    end else begin
      hist_size <= ahb_hwdata[21:0];
    end
  end

  // index base
  tpf_clock_gate u_index_base_low_gate (
    .clk         (clk),
    .enable      (write_strobe[INDEX_BASE_LO] | ~rst_n),
    .test_enable (scan_en),
    .gclk        (index_base_low_clk)
  );

  always_ff @(posedge index_base_low_clk) begin
    if (!rst_n) begin
      index_base_low <= '0;
    end else begin
      index_base_low <= ahb_hwdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_base_high <= '0;
    end else if (write_strobe[INDEX_BASE_HI]) begin
      index_base_high <= ahb_hwdata[7:0];
    end
  end

  assign hist_base = {hist_base_high, hist_base_low};
  assign index_base = {index_base_high, index_base_low};

  // chain depth
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_depth <= 4'd4;
    end else if (write_strobe[CHAIN_DEPTH]) begin
      chain_depth <= ahb_hwdata[3:0];
    end
  end

  // scheduler settings
  tpf_clock_gate u_sched_gate (
    .clk         (clk),
    .enable      (write_strobe[SCHED] | ~rst_n),
    .test_enable (scan_en),
    .gclk        (sched_clk)
  );

  always_ff @(posedge sched_clk) begin
    if (!rst_n) begin
      dq_threshold <= 6'd48;
      row_shift <= 4'd7;
      batch_limit <= 4'd8;
    end else begin
      dq_threshold <= ahb_hwdata[5:0];
      row_shift <= ahb_hwdata[11:8];
      batch_limit <= ahb_hwdata[19:16];
    end
  end

  // last status snapshot
  tpf_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_capture),
    .test_enable (scan_en),
    .gclk        (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_copy <= snapshot_status;
    counts_copy <= snapshot_counts;
  end

  // counters and status read zero until a snapshot has arrived after a reset
  always_ff @(posedge clk) begin
    if (crossing_halt) begin
      status_valid <= 1'b0;
    end else if (status_capture) begin
      status_valid <= 1'b1;
    end
  end

  // read mux
  assign counter_index = 5'(word - 10'(WORD_COUNTERS));

  always_comb begin
    register_value = '0;
    field_mask = '0;
    case (word)
      10'd0: begin
        register_value = ID_VALUE;
      end
      10'd1: begin
        register_value = {25'd0, sample_shift, 1'b0, index_enable, replay_enable, record_enable};
        field_mask = 32'h0000_0077;
      end
      10'd2: begin
        register_value = hist_base_low;
        field_mask = 32'hffff_ffff;
      end
      10'd3: begin
        register_value = {24'd0, hist_base_high};
        field_mask = 32'h0000_00ff;
      end
      10'd4: begin
        register_value = {10'd0, hist_size};
        field_mask = 32'h003f_ffff;
      end
      10'd5: begin
        register_value = index_base_low;
        field_mask = 32'hffff_ffff;
      end
      10'd6: begin
        register_value = {24'd0, index_base_high};
        field_mask = 32'h0000_00ff;
      end
      10'd7: begin
        register_value = {28'd0, chain_depth};
        field_mask = 32'h0000_000f;
      end
      10'd8: begin
        register_value = {12'd0, batch_limit, 4'd0, row_shift, 2'd0, dq_threshold};
        field_mask = 32'h000f_0f3f;
      end
      10'd9: begin
        register_value = {28'd0, status_copy & {4{status_valid}}};
      end
      default: begin
        if (status_valid && counter_index < 5'(COUNTERS)) begin
          register_value = counts_copy[counter_index];
        end
      end
    endcase
  end

  // A read right after a write to the same register takes the written data,
  // because the register loads at the edge that also loads the read data.
  assign forward = write_done & |(write_select & address_select);
  assign read_data = forward ? (ahb_hwdata & field_mask) : register_value;
  assign read_accept = ready_out & address_valid & ~ahb_hwrite & ~address_error;

  tpf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_accept),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    ahb_hrdata <= read_data;
  end

endmodule
