module tpf_ingress_fifo
  import tpf_pkg::*;
(
  input  logic                 clk_mesh,
  input  logic                 clk_mc,
  input  logic                 rst_mesh_n,
  input  logic                 rst_mc_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic                 mesh_miss_valid,
  input  logic [ADDR_BITS-1:0] mesh_miss_addr,
  output logic                 mesh_miss_ready,
  output logic                 miss_valid,
  output logic [ADDR_BITS-1:0] miss_addr
);

  localparam int DEPTH = 16;
  localparam int INDEX_BITS = 4;

  logic link_rst_n;
  logic mesh_halt;
  logic mesh_clear;
  logic mc_halt;
  logic mc_clear;

  logic                  accept;
  logic                  input_clk;
  logic                  input_valid;
  logic [ADDR_BITS-1:0]  input_addr;
  logic                  write_enable;
  logic [INDEX_BITS:0]   write_binary;
  logic [INDEX_BITS:0]   write_binary_next;
  logic [INDEX_BITS:0]   write_gray;
  logic [INDEX_BITS:0]   read_gray_mesh;
  logic [INDEX_BITS:0]   read_binary_mesh;
  logic [INDEX_BITS:0]   occupancy;
  logic                  ready;

  logic [ADDR_BITS-1:0]  entry [DEPTH];

  logic [INDEX_BITS:0]   write_gray_mc;
  logic                  pop;
  logic                  output_clk;
  logic [INDEX_BITS:0]   read_binary;
  logic [INDEX_BITS:0]   read_binary_next;
  logic [INDEX_BITS:0]   read_gray;

  // link reset from either pin
  assign link_rst_n = rst_mesh_n & rst_mc_n;

  tpf_crossing_reset u_reset_mesh (
    .clk       (clk_mesh),
    .rst_in_n  (link_rst_n),
    .test_mode (test_mode),
    .halt      (mesh_halt),
    .clear     (mesh_clear)
  );

  tpf_crossing_reset u_reset_mc (
    .clk       (clk_mc),
    .rst_in_n  (link_rst_n),
    .test_mode (test_mode),
    .halt      (mc_halt),
    .clear     (mc_clear)
  );

  // mesh pin registers
  assign accept = mesh_miss_valid & ready;

  always_ff @(posedge clk_mesh) begin
    if (mesh_halt) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  tpf_clock_gate u_input_gate (
    .clk         (clk_mesh),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_addr <= mesh_miss_addr;
  end

  // entry write
  assign write_enable = input_valid & ~mesh_halt;
  assign write_binary_next = write_binary + {{INDEX_BITS{1'b0}}, write_enable};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = write_enable & (write_binary[INDEX_BITS-1:0] == INDEX_BITS'(i));

    tpf_clock_gate u_gate (
      .clk         (clk_mesh),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [ADDR_BITS-1:0] addr;

    always_ff @(posedge entry_clk) begin
      addr <= input_addr;
    end

    assign entry[i] = addr;
  end

  always_ff @(posedge clk_mesh) begin
    if (mesh_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // read pointer into clk_mesh
  tpf_sync #(
    .WIDTH (INDEX_BITS + 1)
  ) u_read_sync (
    .clk   (clk_mesh),
    .rst_n (~mesh_clear),
    .d     (read_gray),
    .q     (read_gray_mesh)
  );

  for (genvar i = 0; i <= INDEX_BITS; i++) begin : g_read_binary
    assign read_binary_mesh[i] = ^read_gray_mesh[INDEX_BITS:i];
  end

  // free space
  // Ready assumes that a miss is taken whenever ready is high, so the valid
  // pin feeds only its pin registers. The cost is one lost ready cycle when
  // the fifo is one entry short of full and the mesh sends nothing.
  assign occupancy = write_binary_next + {{INDEX_BITS{1'b0}}, ready} - read_binary_mesh;

  always_ff @(posedge clk_mesh) begin
    if (mesh_halt) begin
      ready <= 1'b0;
    end else begin
      ready <= ~occupancy[INDEX_BITS];
    end
  end

  assign mesh_miss_ready = ready;

  // write pointer into clk_mc
  tpf_sync #(
    .WIDTH (INDEX_BITS + 1)
  ) u_write_sync (
    .clk   (clk_mc),
    .rst_n (~mc_clear),
    .d     (write_gray),
    .q     (write_gray_mc)
  );

  // pop one entry a cycle
  assign pop = ~mc_halt & (read_gray != write_gray_mc);
  assign read_binary_next = read_binary + {{INDEX_BITS{1'b0}}, pop};

  always_ff @(posedge clk_mc) begin
    if (mc_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  always_ff @(posedge clk_mc) begin
    if (mc_halt) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= pop;
    end
  end

  tpf_clock_gate u_output_gate (
    .clk         (clk_mc),
    .enable      (pop),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    miss_addr <= entry[read_binary[INDEX_BITS-1:0]];
  end

endmodule
