`timescale 1ns / 1ps

module tpf_tb_mesh (
  input  logic        clk_mesh,
  output logic        mesh_miss_valid,
  output logic [39:0] mesh_miss_addr,
  input  logic        mesh_miss_ready
);

  logic [39:0] pending [$];

  // percent of cycles without a new miss
  int idle_percent = 0;
  bit enable = 0;

  initial begin
    mesh_miss_valid = 1'b0;
    mesh_miss_addr = '0;
  end

  always @(posedge clk_mesh) begin
    if (!mesh_miss_valid || mesh_miss_ready) begin
      if (enable && pending.size() > 0 && (idle_percent == 0 || $urandom_range(99) >= idle_percent)) begin
        mesh_miss_valid <= 1'b1;
        mesh_miss_addr <= pending.pop_front();
      end else begin
        mesh_miss_valid <= 1'b0;
      end
    end
  end

  function automatic void push(logic [39:0] address);
    pending.push_back(address);
  endfunction

  function automatic void clear();
    pending.delete();
  endfunction

  function automatic int backlog();
    return pending.size() + (mesh_miss_valid ? 1 : 0);
  endfunction

endmodule
