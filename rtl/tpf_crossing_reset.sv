module tpf_crossing_reset (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic halt,
  output logic clear
);

  logic       rst_sync_n;
  logic [7:0] clear_delay;

  tpf_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sync_n)
  );

  // The port stops at once, and the shared state clears eight cycles later,
  // by which time the other side has stopped as well. The same delay holds
  // the port after the release, until the other side has cleared.
  always_ff @(posedge clk) begin
    clear_delay <= {clear_delay[6:0], ~rst_sync_n};
  end

  assign clear = clear_delay[7];
  assign halt = ~rst_sync_n | clear;

endmodule
