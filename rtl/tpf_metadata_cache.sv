module tpf_metadata_cache
  import tpf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         restart,

  input  logic         lookup_valid,
  input  logic         lookup_hit,
  input  logic [25:0]  lookup_pointer,
  input  logic [39:0]  lookup_addr,
  input  logic [21:0]  open_line,

  output logic [511:0] result_data,
  output logic         alloc_valid,
  output logic [21:0]  alloc_line,
  output logic [3:0]   alloc_offset,
  output logic         md_miss_valid,
  output logic [21:0]  md_miss_line,
  output logic [3:0]   md_miss_offset,
  output logic [39:0]  md_miss_addr,

  input  logic         fill_valid,
  input  logic [21:0]  fill_line,
  input  logic [511:0] fill_data,

  input  logic         pack_valid,
  input  logic [21:0]  pack_line,
  input  logic [511:0] pack_data,
  output logic         pack_ready,

  input  logic         wb_valid,
  input  logic [21:0]  wb_line,
  output logic         wb_ready,
  output logic         wb_data_valid,

  input  logic         chain_valid,
  input  logic [21:0]  chain_line,
  input  logic [3:0]   chain_stream,
  output logic         chain_ready,
  output logic         chain_result_valid,
  output logic         chain_result_hit,
  output logic [3:0]   chain_result_stream,
  output logic [21:0]  chain_result_line,

  output logic         init_busy,
  output logic         dirty_any,
  output logic         event_md_hit,
  output logic         event_md_dropped
);

  localparam int SLOTS = 256;

  // startup sweep
  logic       sweep_active;
  logic [7:0] sweep_slot;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      sweep_active <= 1'b1;
      sweep_slot <= '0;
    end else if (sweep_active) begin
      sweep_slot <= sweep_slot + 8'd1;
      if (sweep_slot == 8'(SLOTS - 1)) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign init_busy = sweep_active;

  // dirty state per slot
  // The dirty bits live in flops rather than in the tag array, because a fill
  // must decide in its single port cycle whether it may write the slot.
  logic [SLOTS-1:0] dirty;
  logic [7:0]       fill_slot;
  logic [7:0]       pack_slot;
  logic [7:0]       wb_slot;
  logic [7:0]       chain_slot;
  logic [7:0]       lookup_slot;
  logic             fill_slot_dirty;
  logic             pack_slot_dirty;

  assign fill_slot = fill_line[7:0];
  assign pack_slot = pack_line[7:0];
  assign wb_slot = wb_line[7:0];
  assign chain_slot = chain_line[7:0];
  assign lookup_slot = lookup_pointer[11:4];
  assign fill_slot_dirty = dirty[fill_slot];
  assign pack_slot_dirty = dirty[pack_slot];

  // port arbiter
  logic lookup_request;
  logic pack_request;
  logic wb_request;
  logic pack_first;
  logic fill_take;
  logic fill_write;
  logic grant_pack;
  logic grant_wb;
  logic grant_chain;
  logic grant_lookup;
  logic chain_access;

  assign lookup_request = lookup_valid & lookup_hit;
  assign pack_request = pack_valid & ~pack_slot_dirty & ~sweep_active;
  assign wb_request = wb_valid & ~sweep_active;

  // A full line that a fill kept off the port takes it in the next cycle, and
  // a fill in that cycle is not written, because a return cannot wait. Its
  // requester still takes the line from the return.
  assign fill_take = fill_valid & ~pack_first;
  assign fill_write = fill_take & ~fill_slot_dirty & ~sweep_active;

  assign grant_pack = pack_request & ~fill_take;
  assign grant_wb = wb_request & ~fill_take & ~pack_request;
  assign grant_chain = chain_valid & ~fill_take & ~pack_request & ~wb_request;
  assign grant_lookup = lookup_request & ~fill_take & ~pack_request & ~wb_request & ~chain_valid & ~sweep_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_first <= 1'b0;
    end else begin
      pack_first <= pack_request & fill_take;
    end
  end

  // A chain read during the sweep is granted, reads nothing and reports a miss.
  assign chain_access = grant_chain & ~sweep_active;

  assign pack_ready = grant_pack;
  assign wb_ready = grant_wb;
  assign chain_ready = grant_chain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (grant_pack && pack_slot == 8'(slot)) begin
          dirty[slot] <= 1'b1;
        end else if (grant_wb && wb_slot == 8'(slot)) begin
          dirty[slot] <= 1'b0;
        end
      end
    end
  end

  assign dirty_any = |dirty;

  // macro address and write data
  logic         read_access;
  logic         line_write;
  logic         tag_enable;
  logic         tag_write;
  logic         bank_enable;
  logic [7:0]   port_slot;
  logic [13:0]  write_tag;
  logic [511:0] write_data;
  logic [33:0]  tag_write_data;

  assign read_access = grant_wb | chain_access | grant_lookup;
  assign line_write = fill_write | grant_pack;
  assign tag_write = line_write | sweep_active;
  assign tag_enable = tag_write | read_access;
  assign bank_enable = line_write | read_access;

  always_comb begin
    if (sweep_active) begin
      port_slot = sweep_slot;
    end else if (fill_take) begin
      port_slot = fill_slot;
    end else if (pack_request) begin
      port_slot = pack_slot;
    end else if (wb_request) begin
      port_slot = wb_slot;
    end else if (chain_valid) begin
      port_slot = chain_slot;
    end else begin
      port_slot = lookup_slot;
    end
  end

  assign write_tag = fill_take ? fill_line[21:8] : pack_line[21:8];
  assign write_data = fill_take ? fill_data : pack_data;

  // tag entry: zero above bit 20, generation, reserved bit 15, valid, tag
  always_comb begin
    tag_write_data = '0;
    if (!sweep_active) begin
      tag_write_data[13:0] = write_tag;
      tag_write_data[14] = 1'b1;
      tag_write_data[20:16] = write_data[489:485];
    end
  end

  // tag array and data banks
  logic [33:0]  tag_read_data;
  logic [511:0] line_read_data;

  tpf_sram_256x34 u_tag_array (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (port_slot),
    .write_data (tag_write_data),
    .read_data  (tag_read_data)
  );

  tpf_sram_256x128 u_data_bank0 (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (line_write),
    .address    (port_slot),
    .write_data (write_data[127:0]),
    .read_data  (line_read_data[127:0])
  );

  tpf_sram_256x128 u_data_bank1 (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (line_write),
    .address    (port_slot),
    .write_data (write_data[255:128]),
    .read_data  (line_read_data[255:128])
  );

  tpf_sram_256x128 u_data_bank2 (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (line_write),
    .address    (port_slot),
    .write_data (write_data[383:256]),
    .read_data  (line_read_data[383:256])
  );

  tpf_sram_256x128 u_data_bank3 (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (line_write),
    .address    (port_slot),
    .write_data (write_data[511:384]),
    .read_data  (line_read_data[511:384])
  );

  // access stage
  logic        access_lookup;
  logic        access_open;
  logic        access_chain;
  logic        access_wb;
  logic        access_chain_sweep;
  logic [21:0] access_line;
  logic [3:0]  access_offset;
  logic [11:0] access_select;
  logic        access_offset_ok;
  logic [39:0] access_addr;
  logic [3:0]  access_stream;
  logic        access_load;
  logic        access_clk;
  logic [21:0] granted_line;
  logic [3:0]  granted_offset;

  assign access_load = read_access | grant_chain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_lookup <= 1'b0;
      access_open <= 1'b0;
      access_chain <= 1'b0;
      access_wb <= 1'b0;
      access_chain_sweep <= 1'b0;
    end else begin
      access_lookup <= grant_lookup;
      access_open <= lookup_pointer[25:4] == open_line;
      access_chain <= grant_chain;
      access_wb <= grant_wb;
      access_chain_sweep <= grant_chain & sweep_active;
    end
  end

  always_comb begin
    if (grant_wb) begin
      granted_line = wb_line;
    end else if (grant_chain) begin
      granted_line = chain_line;
    end else begin
      granted_line = lookup_pointer[25:4];
    end
  end

  assign granted_offset = lookup_pointer[3:0];

  tpf_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_load),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_line <= granted_line;
    access_offset <= granted_offset;
    access_addr <= lookup_addr;
    access_stream <= chain_stream;
    access_offset_ok <= granted_offset < 4'(ENTRIES_PER_LINE);
    for (int entry = 0; entry < ENTRIES_PER_LINE; entry++) begin
      access_select[entry] <= granted_offset == 4'(entry);
    end
  end

  // tag compare and trigger check
  logic        tag_match;
  logic [39:0] trigger_entry;
  logic        trigger_match;

  assign tag_match = tag_read_data[14] & (tag_read_data[13:0] == access_line[21:8]) & ~access_chain_sweep;

  always_comb begin
    trigger_entry = '0;
    for (int entry = 0; entry < ENTRIES_PER_LINE; entry++) begin
      trigger_entry = trigger_entry | ({40{access_select[entry]}} & line_read_data[40*entry +: 40]);
    end
  end

  assign trigger_match = access_offset_ok & (trigger_entry == access_addr);

  // results
  logic        result_load;
  logic        result_clk;
  logic [21:0] result_line;
  logic [3:0]  result_offset;

  assign result_load = access_lookup | access_chain | access_wb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      md_miss_valid <= 1'b0;
      chain_result_valid <= 1'b0;
      chain_result_hit <= 1'b0;
      wb_data_valid <= 1'b0;
      event_md_dropped <= 1'b0;
    end else begin
      // the open line is not written yet, so a pointer into it starts nothing
      alloc_valid <= access_lookup & ~access_open & tag_match & trigger_match;
      md_miss_valid <= access_lookup & ~access_open & ~tag_match;
      chain_result_valid <= access_chain;
      chain_result_hit <= access_chain & tag_match;
      wb_data_valid <= access_wb;
      event_md_dropped <= lookup_request & ~grant_lookup;
    end
  end

  tpf_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= line_read_data;
    result_line <= access_line;
    result_offset <= access_offset;
    md_miss_addr <= access_addr;
    chain_result_stream <= access_stream;
  end

  assign alloc_line = result_line;
  assign alloc_offset = result_offset;
  assign md_miss_line = result_line;
  assign md_miss_offset = result_offset;
  assign chain_result_line = result_line;
  assign event_md_hit = alloc_valid;

endmodule
