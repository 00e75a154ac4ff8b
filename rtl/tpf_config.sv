module tpf_config
  import tpf_pkg::*;
(
  input  logic                clk_fab,
  input  logic                clk_mc,
  input  logic                rst_fab_n,
  input  logic                rst_mc_n,
  input  logic                rst_fab_sync_n,
  input  logic                rst_mc_sync_n,
  input  logic                test_mode,
  input  logic                scan_en,

  input  logic                ahb_hsel,
  input  logic [11:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic                ahb_hreadyout,
  output logic [31:0]         ahb_hrdata,
  output logic                ahb_hresp,

  output config_t             cfg,
  output logic                region_restart,
  input  logic [COUNTERS-1:0] events,
  input  logic                init_busy,
  input  logic                quiet,
  input  logic                md_idle
);

  logic crossing_rst_n;
  logic fab_halt;
  logic fab_clear;
  logic mc_halt;
  logic mc_clear;

  logic        transfer_send;
  logic        transfer_busy;
  logic        transfer_capture;
  logic        record_enable;
  logic        replay_enable;
  logic        index_enable;
  logic [2:0]  sample_shift;
  logic [39:0] hist_base;
  logic [21:0] hist_size;
  logic [39:0] index_base;
  logic [3:0]  chain_depth;
  logic [5:0]  dq_threshold;
  logic [3:0]  row_shift;
  logic [3:0]  batch_limit;
  logic [21:0] hist_size_limited;
  logic        settings_clk;
  logic        loaded;
  logic        record_copy;
  logic        replay_copy;
  logic        index_copy;
  logic [2:0]  sample_shift_copy;
  logic [39:0] hist_base_copy;
  logic [21:0] hist_size_copy;
  logic [39:0] index_base_copy;
  logic [3:0]  chain_depth_copy;
  logic [5:0]  dq_threshold_copy;
  logic [3:0]  row_shift_copy;
  logic [3:0]  batch_limit_copy;
  logic        region_open;
  logic        region_load;
  logic        region_clk;

  logic                      status_send;
  logic                      status_busy;
  logic                      status_capture;
  logic [3:0]                snapshot_status;
  logic [COUNTERS-1:0][31:0] snapshot_counts;

  // crossing reset from either pin
  assign crossing_rst_n = rst_fab_n & rst_mc_n;

  tpf_crossing_reset u_reset_fab (
    .clk       (clk_fab),
    .rst_in_n  (crossing_rst_n),
    .test_mode (test_mode),
    .halt      (fab_halt),
    .clear     (fab_clear)
  );

  tpf_crossing_reset u_reset_mc (
    .clk       (clk_mc),
    .rst_in_n  (crossing_rst_n),
    .test_mode (test_mode),
    .halt      (mc_halt),
    .clear     (mc_clear)
  );

  // registers on ahb-lite
  tpf_config_ahb u_ahb (
    .clk             (clk_fab),
    .rst_n           (rst_fab_sync_n),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .crossing_halt   (fab_halt),
    .transfer_busy   (transfer_busy),
    .send            (transfer_send),
    .record_enable   (record_enable),
    .replay_enable   (replay_enable),
    .index_enable    (index_enable),
    .sample_shift    (sample_shift),
    .hist_base       (hist_base),
    .hist_size       (hist_size),
    .index_base      (index_base),
    .chain_depth     (chain_depth),
    .dq_threshold    (dq_threshold),
    .row_shift       (row_shift),
    .batch_limit     (batch_limit),
    .status_capture  (status_capture),
    .snapshot_status (snapshot_status),
    .snapshot_counts (snapshot_counts)
  );

  // configuration crossing
  tpf_config_handshake u_transfer (
    .clk_source        (clk_fab),
    .source_clear      (fab_clear),
    .send              (transfer_send),
    .busy              (transfer_busy),
    .clk_destination   (clk_mc),
    .destination_halt  (mc_halt),
    .destination_clear (mc_clear),
    .capture           (transfer_capture)
  );

  // sizes below two lines act as two
  assign hist_size_limited = (hist_size[21:1] == '0) ? 22'd2 : hist_size;

  // clk_mc copy
  // The enables and loaded also clear while the crossing is in reset, so a
  // reset of clk_fab alone stops recording and replay until its reset
  // values have arrived.
  always_ff @(posedge clk_mc) begin
    if (!rst_mc_sync_n || mc_halt) begin
      loaded <= 1'b0;
      record_copy <= 1'b0;
      replay_copy <= 1'b0;
      index_copy <= 1'b0;
    end else if (transfer_capture) begin
      loaded <= 1'b1;
      record_copy <= record_enable;
      replay_copy <= replay_enable;
      index_copy <= index_enable;
    end
  end

  tpf_clock_gate u_settings_gate (
    .clk         (clk_mc),
    .enable      (transfer_capture | ~rst_mc_sync_n),
    .test_enable (scan_en),
    .gclk        (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_mc_sync_n) begin
      sample_shift_copy <= 3'd5;
      chain_depth_copy <= 4'd4;
      dq_threshold_copy <= 6'd48;
      row_shift_copy <= 4'd7;
      batch_limit_copy <= 4'd8;
    end else begin
      sample_shift_copy <= sample_shift;
      chain_depth_copy <= chain_depth;
      dq_threshold_copy <= dq_threshold;
      row_shift_copy <= row_shift;
      batch_limit_copy <= batch_limit;
    end
  end

  // regions
  // The bases and the size are taken only while the enables are clear and no
  // metadata work waits, because queued lines and buckets form their addresses
  // late. Otherwise clk_mc keeps the region in force until a later transfer.
  assign region_open = md_idle & ~record_copy & ~replay_copy & ~index_copy;
  assign region_load = transfer_capture & region_open;

  tpf_clock_gate u_region_gate (
    .clk         (clk_mc),
    .enable      (region_load | ~rst_mc_sync_n),
    .test_enable (scan_en),
    .gclk        (region_clk)
  );

  always_ff @(posedge region_clk) begin
    if (!rst_mc_sync_n) begin
      hist_base_copy <= '0;
      hist_size_copy <= 22'd4096;
      index_base_copy <= '0;
    end else begin
      hist_base_copy <= hist_base;
      hist_size_copy <= hist_size_limited;
      index_base_copy <= index_base;
    end
  end

  // a new history region starts the history and both sweeps again
  always_ff @(posedge clk_mc) begin
    if (!rst_mc_sync_n) begin
      region_restart <= 1'b0;
    end else begin
      region_restart <= region_load & ((hist_base != hist_base_copy) | (hist_size_limited != hist_size_copy));
    end
  end

  assign cfg = {
    loaded,
    record_copy,
    replay_copy,
    index_copy,
    sample_shift_copy,
    hist_base_copy,
    hist_size_copy,
    index_base_copy,
    chain_depth_copy,
    dq_threshold_copy,
    row_shift_copy,
    batch_limit_copy
  };

  // status counters
  tpf_counters u_counters (
    .clk             (clk_mc),
    .rst_n           (rst_mc_sync_n),
    .scan_en         (scan_en),
    .halt            (mc_halt),
    .events          (events),
    .status          ({md_idle, quiet, init_busy, loaded}),
    .busy            (status_busy),
    .send            (status_send),
    .snapshot_status (snapshot_status),
    .snapshot_counts (snapshot_counts)
  );

  // status crossing
  tpf_config_handshake u_status (
    .clk_source        (clk_mc),
    .source_clear      (mc_clear),
    .send              (status_send),
    .busy              (status_busy),
    .clk_destination   (clk_fab),
    .destination_halt  (fab_halt),
    .destination_clear (fab_clear),
    .capture           (status_capture)
  );

endmodule
