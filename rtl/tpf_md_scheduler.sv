module tpf_md_scheduler
  import tpf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  config_t      cfg,

  output logic         mc_md_valid,
  output logic         mc_md_write,
  output logic [3:0]   mc_md_tag,
  output logic [39:0]  mc_md_addr,
  output logic [511:0] mc_md_wdata,
  input  logic         mc_md_ready,
  input  logic [5:0]   mc_dq_level,

  input  logic         mc_rd_valid,
  input  logic [3:0]   mc_rd_tag,
  input  logic [511:0] mc_rd_data,

  input  logic         md_miss_valid,
  input  logic [21:0]  md_miss_line,
  input  logic [3:0]   md_miss_offset,
  input  logic [39:0]  md_miss_addr,

  input  logic         chain_miss_valid,
  input  logic [21:0]  chain_miss_line,
  input  logic [3:0]   chain_miss_stream,
  output logic         chain_miss_accept,

  output logic [511:0] return_data,
  output logic         fill_valid,
  output logic [21:0]  fill_line,
  output logic         fill_alloc_valid,
  output logic [3:0]   fill_alloc_offset,
  output logic [39:0]  fill_alloc_addr,
  output logic         fill_chain_valid,
  output logic [3:0]   fill_chain_stream,

  input  logic         pack_valid,
  input  logic         write_push_valid,
  input  logic [21:0]  write_push_line,
  output logic         write_push_ready,

  output logic         wb_valid,
  output logic [21:0]  wb_line,
  input  logic         wb_ready,
  input  logic         wb_data_valid,
  input  logic [511:0] wb_data,

  input  logic         bucket_read_valid,
  input  logic [39:0]  bucket_read_addr,
  input  logic         bucket_read_buffer,
  output logic         bucket_read_ready,

  input  logic         bucket_write_valid,
  input  logic [39:0]  bucket_write_addr,
  input  logic         bucket_write_buffer,
  input  logic [511:0] bucket_write_data,
  output logic         bucket_write_ready,
  output logic         bucket_write_done,

  output logic         bucket_return_valid,
  output logic         bucket_return_buffer,

  output logic         quiet,
  output logic         idle,
  output logic         event_md_read,
  output logic         event_md_write,
  output logic         event_return_dropped,
  output logic         event_yield,
  output logic         event_md_miss_dropped
);

  localparam int READ_DEPTH = 8;
  localparam int WRITE_DEPTH = 16;
  localparam int TAGS = 16;
  localparam int STARTUP_CYCLES = 2048;
  localparam int WRITES_FIRST = 12;

  // pin registers
  logic         return_valid;
  logic [3:0]   return_tag;
  logic [511:0] return_pin_data;
  logic [5:0]   dq_level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_tag <= '0;
      dq_level <= '0;
    end else begin
      return_valid <= mc_rd_valid;
      return_tag <= mc_rd_tag;
      dq_level <= mc_dq_level;
    end
  end

  always_ff @(posedge clk) begin
    return_pin_data <= mc_rd_data;
  end

  // quiet period and startup hold
  // Commands wait for 2,048 cycles, the length of the index sweep, and reads
  // and returns for the first 1,024 of them.
  logic [10:0] startup_count;
  logic        startup_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup_count <= '0;
      startup_done <= 1'b0;
    end else if (!startup_done) begin
      startup_count <= startup_count + 11'd1;
      if (startup_count == 11'(STARTUP_CYCLES - 1)) begin
        startup_done <= 1'b1;
      end
    end
  end

  assign quiet = ~startup_done & ~startup_count[10];

  // command state
  logic        command_pending;
  logic        command_history;
  logic        command_data_wait;
  logic [21:0] command_line;
  logic        command_presented;
  logic        port_busy;
  logic        port_history_read;
  logic        port_history_write;
  logic        transfer;

  assign port_busy = command_pending | mc_md_valid;
  assign port_history_read = port_busy & command_history & ~mc_md_write;
  assign port_history_write = port_busy & command_history & mc_md_write;

  // mc_md_valid falls only at a transfer, and the spacing keeps it low for the next two cycles.
  assign transfer = command_presented & ~mc_md_valid;

  // miss table
  logic [TAGS-1:0] table_valid;
  logic [TAGS-1:0] table_issued;
  logic [TAGS-1:0] table_fill;
  logic            table_chain [TAGS];
  logic            table_bucket [TAGS];
  logic [21:0]     table_line [TAGS];
  logic [3:0]      table_aux [TAGS];
  logic [39:0]     table_addr [TAGS];

  // read queue
  logic [READ_DEPTH-1:0] read_valid;
  logic [READ_DEPTH-1:0] read_fill;
  logic [READ_DEPTH-1:0] read_blocked;
  logic                  read_chain [READ_DEPTH];
  logic [21:0]           read_line [READ_DEPTH];
  logic [3:0]            read_aux [READ_DEPTH];
  logic [39:0]           read_addr [READ_DEPTH];
  logic [2:0]            read_head;
  logic [2:0]            read_tail;

  // write queue
  logic [WRITE_DEPTH-1:0] write_valid;
  logic [21:0]            write_line [WRITE_DEPTH];
  logic [3:0]             write_head;
  logic [3:0]             write_tail;
  logic [4:0]             write_count;

  // write push
  logic write_push;

  assign write_push_ready = ~write_valid[write_tail] & ~(port_history_read & (command_line == write_push_line));
  assign write_push = write_push_valid & write_push_ready;

  // line requests
  logic                   request_valid;
  logic                   request_chain;
  logic [21:0]            request_line;
  logic [3:0]             request_aux;
  logic [READ_DEPTH-1:0]  request_match_read;
  logic [TAGS-1:0]        request_match_table;
  logic [WRITE_DEPTH-1:0] request_match_write;
  logic                   request_conflict;
  logic                   read_full;
  logic                   read_push;
  logic                   md_miss_outside;

  assign request_valid = md_miss_valid | chain_miss_valid;
  assign request_chain = ~md_miss_valid;
  assign request_line = md_miss_valid ? md_miss_line : chain_miss_line;
  assign request_aux = md_miss_valid ? md_miss_offset : chain_miss_stream;

  always_comb begin
    for (int i = 0; i < READ_DEPTH; i++) begin
      request_match_read[i] = read_valid[i] & (read_line[i] == request_line);
    end
    for (int t = 0; t < TAGS; t++) begin
      request_match_table[t] = table_valid[t] & ~table_bucket[t] & (table_line[t] == request_line);
    end
    for (int i = 0; i < WRITE_DEPTH; i++) begin
      request_match_write[i] = write_valid[i] & (write_line[i] == request_line);
    end
  end

  assign request_conflict = (|request_match_read)
                          | (|request_match_table)
                          | (|request_match_write)
                          | (port_history_write & (command_line == request_line))
                          | (write_push & (write_push_line == request_line));

  // An index entry swapped in from DRAM can still name a line of an older
  // region, so a read beyond the history size is refused.
  assign md_miss_outside = md_miss_valid & (md_miss_line >= cfg.hist_size);

  assign read_full = read_valid[read_tail];
  assign read_push = request_valid & ~read_full & ~request_conflict & ~md_miss_outside;
  assign chain_miss_accept = chain_miss_valid & ~md_miss_valid & read_push;
  assign event_md_miss_dropped = md_miss_valid & ~read_push;

  // write push against queued and issued reads
  logic [READ_DEPTH-1:0] push_match_read;
  logic [TAGS-1:0]       push_match_table;
  logic                  write_pending;

  always_comb begin
    for (int i = 0; i < READ_DEPTH; i++) begin
      push_match_read[i] = write_push & read_valid[i] & (read_line[i] == write_push_line);
    end
    for (int t = 0; t < TAGS; t++) begin
      push_match_table[t] = write_push & table_valid[t] & ~table_bucket[t] & (table_line[t] == write_push_line);
    end
  end

  assign write_pending = (|write_valid) | port_history_write;

  // candidate addresses
  // Each head's DRAM address is registered after the head changes, which keeps
  // the adders out of the selection path. A queue head registers its line first
  // and its address a cycle later, because the select from the queue and the
  // adder together do not fit in one cycle.
  logic        read_head_staged;
  logic        read_head_fresh;
  logic [21:0] read_head_line;
  logic        read_head_clk;
  logic [39:0] read_head_addr;
  logic        read_address_clk;
  logic        write_head_staged;
  logic        write_head_fresh;
  logic [21:0] write_head_line;
  logic        write_head_clk;
  logic [39:0] write_head_addr;
  logic        write_address_clk;
  logic        bucket_read_fresh;
  logic [39:0] bucket_read_head_addr;
  logic        bucket_read_clk;
  logic        bucket_write_fresh;
  logic [39:0] bucket_write_head_addr;
  logic        bucket_write_clk;
  logic        read_pop;
  logic        write_pop;

  tpf_clock_gate u_read_head_gate (
    .clk         (clk),
    .enable      (read_valid[read_head]),
    .test_enable (scan_en),
    .gclk        (read_head_clk)
  );

  always_ff @(posedge read_head_clk) begin
    read_head_line <= read_line[read_head];
  end

  tpf_clock_gate u_read_address_gate (
    .clk         (clk),
    .enable      (read_head_staged),
    .test_enable (scan_en),
    .gclk        (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_head_addr <= cfg.hist_base + 40'(read_head_line);
  end

  tpf_clock_gate u_write_head_gate (
    .clk         (clk),
    .enable      (write_valid[write_head]),
    .test_enable (scan_en),
    .gclk        (write_head_clk)
  );

  always_ff @(posedge write_head_clk) begin
    write_head_line <= write_line[write_head];
  end

  tpf_clock_gate u_write_address_gate (
    .clk         (clk),
    .enable      (write_head_staged),
    .test_enable (scan_en),
    .gclk        (write_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    write_head_addr <= cfg.hist_base + 40'(write_head_line);
  end

  tpf_clock_gate u_bucket_read_gate (
    .clk         (clk),
    .enable      (bucket_read_valid),
    .test_enable (scan_en),
    .gclk        (bucket_read_clk)
  );

  always_ff @(posedge bucket_read_clk) begin
    bucket_read_head_addr <= bucket_read_addr;
  end

  tpf_clock_gate u_bucket_write_gate (
    .clk         (clk),
    .enable      (bucket_write_valid),
    .test_enable (scan_en),
    .gclk        (bucket_write_clk)
  );

  always_ff @(posedge bucket_write_clk) begin
    bucket_write_head_addr <= bucket_write_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_head_staged <= 1'b0;
      read_head_fresh <= 1'b0;
      write_head_staged <= 1'b0;
      write_head_fresh <= 1'b0;
      bucket_read_fresh <= 1'b0;
      bucket_write_fresh <= 1'b0;
    end else begin
      read_head_staged <= read_valid[read_head] & ~read_pop;
      read_head_fresh <= read_head_staged & read_valid[read_head] & ~read_pop;
      write_head_staged <= write_valid[write_head] & ~write_pop;
      write_head_fresh <= write_head_staged & write_valid[write_head] & ~write_pop;
      bucket_read_fresh <= bucket_read_valid & ~bucket_read_ready;
      bucket_write_fresh <= bucket_write_valid & ~bucket_write_ready;
    end
  end

  // free read tag, lowest first
  logic            tag_free;
  logic [3:0]      free_tag;

  always_comb begin
    tag_free = 1'b0;
    free_tag = '0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (!table_valid[t]) begin
        tag_free = 1'b1;
        free_tag = 4'(t);
      end
    end
  end

  // candidates: 0 stream read, 1 history write, 2 bucket write, 3 bucket read
  logic [3:0]  candidate;
  logic [3:0]  row_hit;
  logic [3:0]  eligible;
  logic [39:0] row_mask;
  logic [39:0] last_addr;
  logic        last_valid;
  logic [3:0]  batch_count;
  logic        prefer_row;
  logic        writes_first;
  logic        read_head_pushed;

  // The head waits while the packer offers its line, whether or not the cache
  // takes the push in that cycle, to keep the cache port out of the selection.
  assign read_head_pushed = pack_valid & (read_head_line == write_push_line);

  assign candidate[0] = read_valid[read_head] & read_head_fresh & ~read_blocked[read_head] & ~read_head_pushed & tag_free;
  assign candidate[1] = write_valid[write_head] & write_head_fresh;
  assign candidate[2] = bucket_write_valid & bucket_write_fresh;
  assign candidate[3] = bucket_read_valid & bucket_read_fresh & tag_free;

  assign row_mask = {40{1'b1}} << cfg.row_shift;
  assign row_hit[0] = last_valid & ~|((read_head_addr ^ last_addr) & row_mask);
  assign row_hit[1] = last_valid & ~|((write_head_addr ^ last_addr) & row_mask);
  assign row_hit[2] = last_valid & ~|((bucket_write_head_addr ^ last_addr) & row_mask);
  assign row_hit[3] = last_valid & ~|((bucket_read_head_addr ^ last_addr) & row_mask);

  assign prefer_row = batch_count < cfg.batch_limit;
  assign writes_first = write_count >= 5'(WRITES_FIRST);
  assign eligible = (prefer_row && |(candidate & row_hit)) ? (candidate & row_hit) : candidate;

  // selection
  logic        commit_allowed;
  logic        commit;
  logic        pick_read;
  logic        pick_write;
  logic        pick_bucket_write;
  logic        pick_bucket_read;
  logic [39:0] pick_addr;
  logic        pick_row_hit;

  assign commit_allowed = ~port_busy & cfg.loaded & startup_done;
  assign pick_read = eligible[0] & (~writes_first | ~eligible[1]);
  assign pick_write = eligible[1] & (writes_first | ~eligible[0]);
  assign pick_bucket_write = eligible[2] & ~eligible[0] & ~eligible[1];
  assign pick_bucket_read = eligible[3] & ~eligible[0] & ~eligible[1] & ~eligible[2];
  assign commit = commit_allowed & (|eligible);

  always_comb begin
    if (pick_read) begin
      pick_addr = read_head_addr;
    end else if (pick_write) begin
      pick_addr = write_head_addr;
    end else if (pick_bucket_write) begin
      pick_addr = bucket_write_head_addr;
    end else begin
      pick_addr = bucket_read_head_addr;
    end
  end

  assign pick_row_hit = |(row_hit & {pick_bucket_read, pick_bucket_write, pick_write, pick_read});

  assign read_pop = commit & pick_read;
  assign write_pop = commit & pick_write;
  assign bucket_write_ready = commit & pick_bucket_write;
  assign bucket_read_ready = commit & pick_bucket_read;

  // row batching
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      batch_count <= '0;
    end else if (commit) begin
      last_valid <= 1'b1;
      if (pick_row_hit) begin
        if (batch_count != 4'hf) begin
          batch_count <= batch_count + 4'd1;
        end
      end else begin
        batch_count <= 4'd1;
      end
    end
  end

  // command registers
  logic commit_clk;

  tpf_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gclk        (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    mc_md_addr <= pick_addr;
    last_addr <= pick_addr;
    command_line <= pick_read ? read_line[read_head] : write_line[write_head];
  end

  assign wb_line = command_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_md_write <= 1'b0;
      mc_md_tag <= '0;
      command_history <= 1'b0;
    end else if (commit) begin
      mc_md_write <= pick_write | pick_bucket_write;
      mc_md_tag <= (pick_read | pick_bucket_read) ? free_tag : 4'd0;
      command_history <= pick_read | pick_write;
    end
  end

  // write data
  logic wdata_load;
  logic wdata_clk;

  assign wdata_load = (wb_data_valid & command_data_wait) | bucket_write_ready;

  tpf_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (wdata_load),
    .test_enable (scan_en),
    .gclk        (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    mc_md_wdata <= command_data_wait ? wb_data : bucket_write_data;
  end

  // presentation
  logic [1:0] spacing;
  logic       dq_clear;
  logic       command_ready;
  logic       present_allowed;
  logic       present;

  assign dq_clear = dq_level <= cfg.dq_threshold;
  assign command_ready = command_pending & (~command_data_wait | wb_data_valid);
  assign present_allowed = command_ready & (spacing == 2'd2 || spacing == 2'd3) & cfg.loaded & startup_done;
  assign present = present_allowed & dq_clear;
  assign event_yield = present_allowed & ~dq_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mc_md_valid <= 1'b0;
      command_presented <= 1'b0;
      command_pending <= 1'b0;
      command_data_wait <= 1'b0;
      wb_valid <= 1'b0;
      spacing <= '0;
    end else begin
      mc_md_valid <= present | (mc_md_valid & ~mc_md_ready);
      command_presented <= mc_md_valid;
      if (commit) begin
        command_pending <= 1'b1;
      end else if (present) begin
        command_pending <= 1'b0;
      end
      if (commit) begin
        command_data_wait <= pick_write;
      end else if (wb_data_valid) begin
        command_data_wait <= 1'b0;
      end
      if (commit) begin
        wb_valid <= pick_write;
      end else if (wb_ready) begin
        wb_valid <= 1'b0;
      end
      if (mc_md_valid) begin
        spacing <= '0;
      end else if (spacing != 2'd3) begin
        spacing <= spacing + 2'd1;
      end
    end
  end

  assign event_md_read = transfer & ~mc_md_write;
  assign event_md_write = transfer & mc_md_write;
  assign bucket_write_done = transfer & mc_md_write & ~command_history;

  // read queue control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_blocked <= '0;
      read_head <= '0;
      read_tail <= '0;
    end else begin
      for (int i = 0; i < READ_DEPTH; i++) begin
        if (push_match_read[i]) begin
          read_blocked[i] <= 1'b1;
        end else if (!write_pending) begin
          read_blocked[i] <= 1'b0;
        end
      end
      if (read_push) begin
        read_valid[read_tail] <= 1'b1;
        read_blocked[read_tail] <= 1'b0;
        read_tail <= read_tail + 3'd1;
      end
      if (read_pop) begin
        read_valid[read_head] <= 1'b0;
        read_head <= read_head + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < READ_DEPTH; i++) begin
      if (read_push && read_tail == 3'(i)) begin
        read_fill[i] <= 1'b1;
      end else if (push_match_read[i]) begin
        read_fill[i] <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < READ_DEPTH; i++) begin : g_read_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = read_push & (read_tail == 3'(i));

    tpf_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic        chain;
    logic [21:0] line;
    logic [3:0]  aux;
    logic [39:0] addr;

    always_ff @(posedge entry_clk) begin
      chain <= request_chain;
      line <= request_line;
      aux <= request_aux;
      addr <= md_miss_addr;
    end

    assign read_chain[i] = chain;
    assign read_line[i] = line;
    assign read_aux[i] = aux;
    assign read_addr[i] = addr;
  end

  // write queue control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
      write_head <= '0;
      write_tail <= '0;
      write_count <= '0;
    end else begin
      if (write_push) begin
        write_valid[write_tail] <= 1'b1;
        write_tail <= write_tail + 4'd1;
      end
      if (write_pop) begin
        write_valid[write_head] <= 1'b0;
        write_head <= write_head + 4'd1;
      end
      if (write_push && !write_pop) begin
        write_count <= write_count + 5'd1;
      end else if (write_pop && !write_push) begin
        write_count <= write_count - 5'd1;
      end
    end
  end

  for (genvar i = 0; i < WRITE_DEPTH; i++) begin : g_write_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = write_push & (write_tail == 4'(i));

    tpf_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [21:0] line;

    always_ff @(posedge entry_clk) begin
      line <= write_push_line;
    end

    assign write_line[i] = line;
  end

  // return qualification
  // The table entry of a taken return is freed a cycle later, from the route
  // registers, so a second return with that tag in the next cycle is dropped here.
  logic       table_write;
  logic       return_taken;
  logic       return_history;
  logic       return_pushed;
  logic       routed_taken;
  logic [3:0] routed_tag;

  assign table_write = commit & (pick_read | pick_bucket_read);
  assign return_taken = return_valid
                      & ~quiet
                      & table_valid[return_tag]
                      & table_issued[return_tag]
                      & ~(routed_taken & (routed_tag == return_tag));
  assign return_history = return_taken & ~table_bucket[return_tag];

  // a push in the return cycle still marks the line no fill
  assign return_pushed = write_push & (write_push_line == table_line[return_tag]);

  assign event_return_dropped = return_valid & ~return_taken;

  // route registers
  logic       route_clk;
  logic [3:0] routed_aux;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      routed_taken <= 1'b0;
      routed_tag <= '0;
      fill_valid <= 1'b0;
      fill_alloc_valid <= 1'b0;
      fill_chain_valid <= 1'b0;
      bucket_return_valid <= 1'b0;
    end else begin
      routed_taken <= return_taken;
      routed_tag <= return_tag;
      fill_valid <= return_history & table_fill[return_tag] & ~return_pushed;
      fill_alloc_valid <= return_history & ~table_chain[return_tag];
      fill_chain_valid <= return_history & table_chain[return_tag];
      bucket_return_valid <= return_taken & table_bucket[return_tag];
    end
  end

  tpf_clock_gate u_route_gate (
    .clk         (clk),
    .enable      (return_taken),
    .test_enable (scan_en),
    .gclk        (route_clk)
  );

  always_ff @(posedge route_clk) begin
    fill_line <= table_line[return_tag];
    fill_alloc_addr <= table_addr[return_tag];
    routed_aux <= table_aux[return_tag];
    bucket_return_buffer <= table_bucket[return_tag] & table_aux[return_tag][0];
    return_data <= return_pin_data;
  end

  assign fill_alloc_offset = routed_aux;
  assign fill_chain_stream = routed_aux;

  // miss table control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= '0;
      table_issued <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (table_write && free_tag == 4'(t)) begin
          table_valid[t] <= 1'b1;
          table_issued[t] <= 1'b0;
        end else if (routed_taken && routed_tag == 4'(t)) begin
          table_valid[t] <= 1'b0;
          table_issued[t] <= 1'b0;
        end else if (event_md_read && mc_md_tag == 4'(t)) begin
          table_issued[t] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (table_write && free_tag == 4'(t)) begin
        table_fill[t] <= pick_read & read_fill[read_head];
      end else if (push_match_table[t]) begin
        table_fill[t] <= 1'b0;
      end
    end
  end

  for (genvar t = 0; t < TAGS; t++) begin : g_table_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = table_write & (free_tag == 4'(t));

    tpf_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic        chain;
    logic        bucket;
    logic [21:0] line;
    logic [3:0]  aux;
    logic [39:0] addr;

    always_ff @(posedge entry_clk) begin
      chain <= read_chain[read_head];
      bucket <= pick_bucket_read;
      line <= read_line[read_head];
      aux <= pick_bucket_read ? {3'b000, bucket_read_buffer} : read_aux[read_head];
      addr <= read_addr[read_head];
    end

    assign table_chain[t] = chain;
    assign table_bucket[t] = bucket;
    assign table_line[t] = line;
    assign table_aux[t] = aux;
    assign table_addr[t] = addr;
  end

  // nothing queued, outstanding or waiting at the port
  assign idle = ~|read_valid
              & ~|table_valid
              & ~|write_valid
              & ~command_pending
              & ~mc_md_valid
              & ~bucket_read_valid
              & ~bucket_write_valid;

endmodule
