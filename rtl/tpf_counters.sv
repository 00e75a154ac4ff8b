module tpf_counters
  import tpf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      halt,
  input  logic [COUNTERS-1:0]       events,
  input  logic [3:0]                status,
  input  logic                      busy,
  output logic                      send,
  output logic [3:0]                snapshot_status,
  output logic [COUNTERS-1:0][31:0] snapshot_counts
);

  logic [COUNTERS-1:0]       event_pulse;
  logic [COUNTERS-1:0][31:0] count;
  logic                      snapshot_clk;

  // event register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pulse <= '0;
    end else begin
      event_pulse <= events;
    end
  end

  // wrapping counters
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        count_clk;
    logic [31:0] value;

    // The gate opens during reset, so that the synchronous clear reaches the bank.
    tpf_clock_gate u_gate (
      .clk         (clk),
      .enable      (event_pulse[i] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count[i] = value;
  end

  // snapshot for the status crossing
  assign send = ~halt & ~busy;

  tpf_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_status <= status;
    snapshot_counts <= count;
  end

endmodule
