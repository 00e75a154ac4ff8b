module tpf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // both edges are synchronized, so every register of the domain sees
  // assertion and release in the same timed cycle
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // held released in test mode so that shift is not disturbed
  assign rst_out_n = stage2 | test_mode;

endmodule
