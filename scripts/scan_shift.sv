`timescale 1ns / 1ps

module scan_shift;

  logic        scan_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;

  // functional inputs, with the resets asserted, which shift must ignore
  logic        clk_mc = 1'b0;
  logic        clk_mesh = 1'b0;
  logic        clk_fab = 1'b0;
  logic        rst_mc_n = 1'b0;
  logic        rst_mesh_n = 1'b0;
  logic        rst_fab_n = 1'b0;
  logic        mesh_miss_valid = 1'b0;
  logic [39:0] mesh_miss_addr = '0;
  logic        mc_pf_ready = 1'b0;
  logic        mc_md_ready = 1'b0;
  logic [5:0]  mc_dq_level = '0;
  logic        mc_rd_valid = 1'b0;
  logic [3:0]  mc_rd_tag = '0;
  logic [511:0] mc_rd_data = '0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;

  wire         mesh_miss_ready;
  wire         mc_pf_valid;
  wire  [39:0] mc_pf_addr;
  wire         mc_md_valid;
  wire         mc_md_write;
  wire  [3:0]  mc_md_tag;
  wire  [39:0] mc_md_addr;
  wire  [511:0] mc_md_wdata;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;

  tpf dut (
    .clk_mc          (clk_mc),
    .clk_mesh        (clk_mesh),
    .clk_fab         (clk_fab),
    .rst_mc_n        (rst_mc_n),
    .rst_mesh_n      (rst_mesh_n),
    .rst_fab_n       (rst_fab_n),
    .mesh_miss_valid (mesh_miss_valid),
    .mesh_miss_addr  (mesh_miss_addr),
    .mesh_miss_ready (mesh_miss_ready),
    .mc_pf_valid     (mc_pf_valid),
    .mc_pf_addr      (mc_pf_addr),
    .mc_pf_ready     (mc_pf_ready),
    .mc_md_valid     (mc_md_valid),
    .mc_md_write     (mc_md_write),
    .mc_md_tag       (mc_md_tag),
    .mc_md_addr      (mc_md_addr),
    .mc_md_wdata     (mc_md_wdata),
    .mc_md_ready     (mc_md_ready),
    .mc_dq_level     (mc_dq_level),
    .mc_rd_valid     (mc_rd_valid),
    .mc_rd_tag       (mc_rd_tag),
    .mc_rd_data      (mc_rd_data),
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
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // shift
  // Each cycle drives a random bit into every chain ahead of the rising edge.
  // scan_out is sampled twice, while scan_clk is high and at the tester's
  // strobe just ahead of the next rising edge, because the lockup latch at
  // each chain end must hold its bit through the rising edge.
  int cycles;
  int seed = 1;
  logic [7:0] scan_out_high;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift: no +cycles given");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = $random(seed);
      #2 scan_clk = 1'b1;
      #2 scan_out_high = scan_out;
      #3 scan_clk = 1'b0;
      #2 $display("SHIFT %0d %b %b %b", cycle, scan_in, scan_out_high, scan_out);
      #1;
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
