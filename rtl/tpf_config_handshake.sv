module tpf_config_handshake (
  input  logic clk_source,
  input  logic source_clear,
  input  logic send,
  output logic busy,
  input  logic clk_destination,
  input  logic destination_halt,
  input  logic destination_clear,
  output logic capture
);

  logic request;
  logic request_synced;
  logic seen;
  logic seen_synced;

  // request toggle
  always_ff @(posedge clk_source) begin
    if (source_clear) begin
      request <= 1'b0;
    end else if (send) begin
      request <= ~request;
    end
  end

  tpf_sync u_request_sync (
    .clk   (clk_destination),
    .rst_n (~destination_clear),
    .d     (request),
    .q     (request_synced)
  );

  // capture and acknowledge
  assign capture = ~destination_halt & (request_synced ^ seen);

  always_ff @(posedge clk_destination) begin
    if (destination_clear) begin
      seen <= 1'b0;
    end else if (capture) begin
      seen <= request_synced;
    end
  end

  tpf_sync u_acknowledge_sync (
    .clk   (clk_source),
    .rst_n (~source_clear),
    .d     (seen),
    .q     (seen_synced)
  );

  assign busy = request ^ seen_synced;

endmodule
