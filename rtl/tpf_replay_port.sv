module tpf_replay_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [39:0] push_addr,
  output logic        full,

  output logic        mc_pf_valid,
  output logic [39:0] mc_pf_addr,
  input  logic        mc_pf_ready,

  output logic        event_prefetch
);

  // two waiting slots ahead of the output register
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [39:0] slot [2];
  logic        empty;

  assign empty = (write_pointer == read_pointer);
  assign full = (write_pointer == {~read_pointer[1], read_pointer[0]});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
    end else if (push) begin
      write_pointer <= write_pointer + 2'd1;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic gclk_slot;

    tpf_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (push & (write_pointer[0] == 1'(i))),
      .test_enable (scan_en),
      .gclk        (gclk_slot)
    );

    logic [39:0] stage;

    always_ff @(posedge gclk_slot) begin
      stage <= push_addr;
    end

    assign slot[i] = stage;
  end

  // output register
  // mc_pf_ready is only the load enable here. The read pointer and the
  // acceptance toggle load with it, so the streams learn of a transfer from
  // flops a cycle later and never see the pin in their logic.
  logic        valid_d;
  logic [39:0] addr_d;
  logic [1:0]  read_pointer_d;
  logic        accepted;
  logic        accepted_seen;

  assign valid_d = !empty | push;
  assign addr_d = empty ? push_addr : slot[read_pointer[0]];
  assign read_pointer_d = read_pointer + {1'b0, valid_d};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_pf_valid <= 1'b0;
      read_pointer <= 2'd0;
      accepted <= 1'b0;
    end else if (mc_pf_ready) begin
      mc_pf_valid <= valid_d;
      read_pointer <= read_pointer_d;
      accepted <= accepted ^ mc_pf_valid;
    end
  end

  logic gclk_addr;

  tpf_clock_gate u_gate_addr (
    .clk         (clk),
    .enable      (mc_pf_ready),
    .test_enable (scan_en),
    .gclk        (gclk_addr)
  );

  always_ff @(posedge gclk_addr) begin
    mc_pf_addr <= addr_d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_seen <= 1'b0;
    end else begin
      accepted_seen <= accepted;
    end
  end

  assign event_prefetch = accepted ^ accepted_seen;

endmodule
