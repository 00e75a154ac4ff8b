`timescale 1ns / 1ps

module tpf_tb
  import tpf_model_pkg::*;
();

  // clocks and resets
  logic clk_mc = 1'b0;
  logic clk_mesh = 1'b0;
  logic clk_fab = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_mc_n = 1'b0;
  logic rst_mesh_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  real period_mc = 1.25;
  real phase_mc = 0.0;
  real phase_mesh = 0.0;
  real phase_fab = 0.0;

  // ports
  logic         mesh_miss_valid;
  logic [39:0]  mesh_miss_addr;
  logic         mesh_miss_ready;
  logic         mc_pf_valid;
  logic [39:0]  mc_pf_addr;
  logic         mc_pf_ready;
  logic         mc_md_valid;
  logic         mc_md_write;
  logic [3:0]   mc_md_tag;
  logic [39:0]  mc_md_addr;
  logic [511:0] mc_md_wdata;
  logic         mc_md_ready;
  logic [5:0]   mc_dq_level;
  logic         mc_rd_valid;
  logic [3:0]   mc_rd_tag;
  logic [511:0] mc_rd_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  tpf dut (
    .clk_mc          (clk_mc),
    .rst_mc_n        (rst_mc_n),
    .clk_mesh        (clk_mesh),
    .rst_mesh_n      (rst_mesh_n),
    .clk_fab         (clk_fab),
    .rst_fab_n       (rst_fab_n),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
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
    .ahb_hresp       (ahb_hresp)
  );

  tpf_model u_model ();

  tpf_tb_mesh u_mesh (
    .clk_mesh        (clk_mesh),
    .mesh_miss_valid (mesh_miss_valid),
    .mesh_miss_addr  (mesh_miss_addr),
    .mesh_miss_ready (mesh_miss_ready)
  );

  tpf_tb_controller u_controller (
    .clk_mc      (clk_mc),
    .mc_pf_valid (mc_pf_valid),
    .mc_pf_addr  (mc_pf_addr),
    .mc_pf_ready (mc_pf_ready),
    .mc_md_valid (mc_md_valid),
    .mc_md_write (mc_md_write),
    .mc_md_tag   (mc_md_tag),
    .mc_md_addr  (mc_md_addr),
    .mc_md_wdata (mc_md_wdata),
    .mc_md_ready (mc_md_ready),
    .mc_dq_level (mc_dq_level),
    .mc_rd_valid (mc_rd_valid),
    .mc_rd_tag   (mc_rd_tag),
    .mc_rd_data  (mc_rd_data)
  );

  tpf_tb_ahb u_ahb (
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  int errors = 0;
  bit trace = 0;
  string test_name = "workload";
  int seed = 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("BENCH FAIL %0t tb: %s", $time, message);
    end
  endfunction

  function automatic int total_errors();
    return errors + u_model.errors + u_controller.errors + u_ahb.errors;
  endfunction

  // clock generators
  initial begin
    void'($value$plusargs("period_ns=%f", period_mc));
    #(phase_mc);
    forever begin
      #(period_mc / 2.0);
      clk_mc = ~clk_mc;
    end
  end

  initial begin
    #(phase_mesh);
    forever begin
      #0.454;
      clk_mesh = 1'b1;
      #0.455;
      clk_mesh = 1'b0;
    end
  end

  initial begin
    #(phase_fab);
    forever begin
      #1.25;
      clk_fab = ~clk_fab;
    end
  end

  // edge counts and reset windows
  longint mc_edges = 0;
  longint mesh_edges = 0;
  longint fab_edges = 0;
  int mc_low_edges = 0;
  int mc_high_edges = 0;
  int link_low_edges = 0;
  int link_high_edges = 0;
  int fab_low_edges = 0;
  bit started = 0;
  bit mesh_monitor = 0;
  longint taken_since_mc_reset = 0;
  longint prefetches_since_mc_reset = 0;
  longint reads_since_mc_reset = 0;
  longint writes_since_mc_reset = 0;

  // prefetch count at each recent clk_mc edge
  localparam int RING = 64;
  longint prefetch_ring [RING];

  // first prefetch after a trigger
  bit latency_armed = 0;
  logic [39:0] latency_trigger;
  logic [39:0] latency_expected;
  longint latency_accept_edge = -1;
  int latency_cycles = -1;

  // returns in the quiet period
  longint quiet_returns = 0;
  int quiet_dropped = 0;
  longint returns_after_release = 0;

  always @(posedge clk_mesh) begin
    bit link_in_reset;
    mesh_edges++;
    link_in_reset = !rst_mesh_n || !rst_mc_n;
    if (link_in_reset) begin
      link_low_edges++;
      link_high_edges = 0;
    end else begin
      link_low_edges = 0;
      link_high_edges++;
    end
    if (started && mesh_miss_ready && ((link_in_reset && link_low_edges >= 4) || (!link_in_reset && link_high_edges <= 10))) begin
      fail($sformatf("mesh_miss_ready high %0d edges into or %0d edges after a fifo reset", link_low_edges, link_high_edges));
    end
    if (!rst_mc_n) begin
      taken_since_mc_reset = 0;
    end
    if (mesh_monitor && mesh_miss_valid && mesh_miss_ready) begin
      if (trace) begin
        $display("trace %0t miss %h", $time, mesh_miss_addr);
      end
      u_model.miss(mesh_miss_addr, u_controller.cycle);
      taken_since_mc_reset++;
      if (latency_armed && latency_accept_edge < 0 && mesh_miss_addr == latency_trigger) begin
        latency_accept_edge = mc_edges;
      end
    end
  end

  // reads of the first history lines
  int low_line_limit = 0;
  longint low_line_reads = 0;

  always @(posedge clk_mc) begin
    if (mc_md_valid && mc_md_ready && !mc_md_write && mc_md_addr - setup.hist_base < 40'(low_line_limit)) begin
      low_line_reads++;
    end
  end

  // clk_mc loses its configuration while rst_fab_n is low
  int fab_reset_mc_edges = 0;
  int fab_reset_prefetches = 0;
  bit md_valid_seen = 0;

  always @(posedge clk_mc) begin
    if (!rst_fab_n) begin
      fab_reset_mc_edges++;
    end else begin
      fab_reset_mc_edges = 0;
      fab_reset_prefetches = 0;
    end
    if (started && rst_mc_n && fab_reset_mc_edges >= 6) begin
      if (mc_md_valid && !md_valid_seen) begin
        fail($sformatf("metadata command to %h presented %0d edges into rst_fab_n", mc_md_addr, fab_reset_mc_edges));
      end
      if (mc_pf_valid && mc_pf_ready) begin
        fab_reset_prefetches++;
        if (fab_reset_prefetches == 4) begin
          fail($sformatf("prefetch %h is the fourth %0d edges into rst_fab_n", mc_pf_addr, fab_reset_mc_edges));
        end
      end
    end
    md_valid_seen = mc_md_valid;
  end

  always @(posedge clk_mc) begin
    mc_edges++;
    if (!rst_mc_n) begin
      mc_low_edges++;
      mc_high_edges = 0;
    end else begin
      mc_low_edges = 0;
      mc_high_edges++;
    end
    if (started) begin
      if ((!rst_mc_n && mc_low_edges >= 4) || (rst_mc_n && mc_high_edges <= SWEEP_CYCLES)) begin
        if (mc_pf_valid) begin
          fail($sformatf("mc_pf_valid high %0d edges into or %0d edges after rst_mc_n", mc_low_edges, mc_high_edges));
        end
        if (mc_md_valid) begin
          fail($sformatf("mc_md_valid high %0d edges into or %0d edges after rst_mc_n", mc_low_edges, mc_high_edges));
        end
      end
      u_controller.mc_reset_window = (!rst_mc_n || mc_high_edges <= 2);
      if (!rst_mc_n) begin
        prefetches_since_mc_reset = 0;
        reads_since_mc_reset = 0;
        writes_since_mc_reset = 0;
      end
      u_controller.commands_allowed = rst_mc_n && mc_high_edges > SWEEP_CYCLES;
      if (mc_rd_valid && rst_mc_n) begin
        returns_after_release++;
        if (mc_high_edges > 4 && mc_high_edges < QUIET_CYCLES - 4) begin
          quiet_returns++;
        end
      end
      if (trace && mc_pf_valid && mc_pf_ready) begin
        $display("trace %0t prefetch %h", $time, mc_pf_addr);
      end
      if (trace && mc_md_valid && mc_md_ready) begin
        $display("trace %0t metadata %s %h tag %0d", $time, mc_md_write ? "write" : "read", mc_md_addr, mc_md_tag);
      end
      if (trace && mc_rd_valid) begin
        $display("trace %0t return tag %0d", $time, mc_rd_tag);
      end
      if (mc_pf_valid && mc_pf_ready && !u_controller.mc_reset_window) begin
        prefetches_since_mc_reset++;
      end
      prefetch_ring[mc_edges % RING] = prefetches_since_mc_reset;
      if (mc_md_valid && mc_md_ready && !u_controller.mc_reset_window) begin
        if (mc_md_write) begin
          writes_since_mc_reset++;
        end else begin
          reads_since_mc_reset++;
        end
      end
    end
    if (latency_armed && latency_accept_edge >= 0 && mc_pf_valid) begin
      latency_cycles = int'(mc_edges - 1 - latency_accept_edge);
      latency_armed = 0;
      if (mc_pf_addr != latency_expected) begin
        fail($sformatf("first prefetch after trigger %h is %h, expected %h", latency_trigger, mc_pf_addr, latency_expected));
      end
    end
  end

  always @(posedge clk_fab) begin
    fab_edges++;
    if (!rst_fab_n) begin
      fab_low_edges++;
    end else begin
      fab_low_edges = 0;
    end
    if (started && !rst_fab_n && fab_low_edges >= 4 && (ahb_hreadyout || ahb_hresp)) begin
      fail("ahb_hreadyout high or ahb_hresp set during rst_fab_n");
    end
  end

  // watchdog
  real watchdog_us = 60.0;

  initial begin
    #1;
    forever begin
      #1000;
      if ($realtime > watchdog_us * 1000.0) begin
        fail($sformatf("watchdog after %0.1f us in test %s", watchdog_us, test_name));
        finish_run();
      end
    end
  end

  // settings written to the registers
  typedef struct {
    logic [31:0] ctrl;
    logic [39:0] hist_base;
    int          hist_size;
    logic [39:0] index_base;
    int          chain_depth;
    int          dq_threshold;
    int          row_shift;
    int          batch_limit;
  } setup_t;

  setup_t setup;

  function automatic setup_t default_setup();
    setup_t value;
    value.ctrl = CTRL_RECORD | CTRL_REPLAY | (32'd5 << 4);
    value.hist_base = 40'h00_4000_0000;
    value.hist_size = 4096;
    value.index_base = 40'h00_8000_0000;
    value.chain_depth = 4;
    value.dq_threshold = 48;
    value.row_shift = 7;
    value.batch_limit = 8;
    return value;
  endfunction

  function automatic logic [31:0] sched_value(setup_t value);
    return 32'(value.dq_threshold) | (32'(value.row_shift) << 8) | (32'(value.batch_limit) << 16);
  endfunction

  // distinct addresses with spread hashes
  function automatic logic [39:0] make_address(int group, int index);
    logic [31:0] low;
    low = 32'(index + 1) * 32'h9E37_79B1 ^ 32'(group * 32'h85EB_CA6B);
    return {8'(group + 1), low};
  endfunction

  // an address of a chosen index set
  function automatic logic [39:0] address_in_set(logic [10:0] set, int group, int index);
    logic [39:0] address;
    address = make_address(group, index);
    address[10:0] = set ^ address[21:11] ^ address[32:22] ^ {4'b0, address[39:33]};
    return address;
  endfunction

  task automatic wait_mc(int cycles);
    repeat (cycles) @(posedge clk_mc);
  endtask

  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge clk_fab);
  endtask

  task automatic write_setup(setup_t value);
    u_ahb.set(REG_HIST_BASE_LO, value.hist_base[31:0]);
    u_ahb.set(REG_HIST_BASE_HI, {24'b0, value.hist_base[39:32]});
    u_ahb.set(REG_HIST_SIZE, 32'(value.hist_size));
    u_ahb.set(REG_INDEX_BASE_LO, value.index_base[31:0]);
    u_ahb.set(REG_INDEX_BASE_HI, {24'b0, value.index_base[39:32]});
    u_ahb.set(REG_CHAIN_DEPTH, 32'(value.chain_depth));
    u_ahb.set(REG_SCHED, sched_value(value));
    u_ahb.set(REG_CTRL, value.ctrl);

    // a new history region sweeps the index and metadata caches again
    wait_ready();
  endtask

  // model belief follows the registers once clk_mc has them
  task automatic apply_setup(setup_t value);
    bit recording;

    // a new history region starts the history at line 0
    if (value.hist_base != u_model.hist_base || (value.hist_size < 2 ? 2 : value.hist_size) != u_model.hist_size) begin
      recording = u_model.recording;
      u_model.mc_reset();
      u_model.recording = recording;
    end
    setup = value;
    u_model.hist_base = value.hist_base;
    u_model.hist_size = value.hist_size < 2 ? 2 : value.hist_size;
    u_model.index_base = value.index_base;
    u_controller.dq_threshold = value.dq_threshold;
  endtask

  task automatic read_status(output logic [31:0] status);
    u_ahb.get(REG_STATUS, status);
  endtask

  // cfg_loaded, sweep and quiet period done
  task automatic wait_ready(int limit_cycles = 8000);
    logic [31:0] status;
    longint start;
    start = mc_edges;
    do begin
      wait_fab(16);
      read_status(status);
      if (mc_edges - start > limit_cycles) begin
        fail($sformatf("STATUS 0x%0h not ready after %0d cycles", status, limit_cycles));
        return;
      end
    end while (!status[STATUS_CFG_LOADED] || status[STATUS_INIT_BUSY] || status[STATUS_QUIET]);
  endtask

  // no dirty line, no read outstanding, nothing waiting
  bit md_idle_missing = 0;

  task automatic wait_md_idle(int limit_cycles = 6000);
    logic [31:0] status;
    longint start;
    start = mc_edges;
    wait_mc(40);

    // reported once, later waits only give the traffic time to settle
    if (md_idle_missing) begin
      wait_mc(1500);
      return;
    end
    do begin
      wait_fab(16);
      read_status(status);
      if (mc_edges - start > limit_cycles) begin
        fail($sformatf("STATUS.md_idle not set after %0d cycles", limit_cycles));
        md_idle_missing = 1;
        return;
      end
    end while (!status[STATUS_MD_IDLE]);
  endtask

  task automatic read_counter(int number, output logic [31:0] value);
    u_ahb.get(REG_COUNTERS + 12'(4 * number), value);
  endtask

  // stop the mesh and wait until every miss is in
  task automatic drain();
    while (u_mesh.enable && u_mesh.pending.size() > 0) begin
      @(posedge clk_mesh);
    end
    u_mesh.enable = 0;
    while (mesh_miss_valid) begin
      @(posedge clk_mesh);
    end
    wait_mc(40);
  endtask

  task automatic send(logic [39:0] address);
    u_mesh.push(address);
  endtask

  // reset at the start of every run, then configuration
  task automatic power_on(setup_t value);
    rst_mc_n = 1'b0;
    rst_mesh_n = 1'b0;
    rst_fab_n = 1'b0;
    #100;
    started = 1;
    rst_fab_n = 1'b1;
    #3.1;
    rst_mesh_n = 1'b1;
    #1.7;
    rst_mc_n = 1'b1;
    u_controller.active = 1;
    mesh_monitor = 1;
    apply_setup(value);
    write_setup(value);
    wait_ready();
    u_model.recording = value.ctrl[0];
    u_model.uncertain = 0;
  endtask

  // the snapshot is up to 22 cycles old, an event is registered before it is
  // counted, and the bench takes up to two clk_fab cycles to sample a read
  localparam int SNAPSHOT_AGE = 22;
  localparam int SNAPSHOT_LAG = 7;

  // a configuration write is applied within four clk_mc edges, five with metastability
  localparam int CONFIG_EDGES = 5;

  // counters against what the ports saw since the last reset of clk_mc
  task automatic check_counters(int spurious = 0);
    logic [31:0] value;
    wait_mc(SNAPSHOT_AGE + SNAPSHOT_LAG);
    read_counter(COUNT_MISSES, value);
    if (value != 32'(taken_since_mc_reset)) begin
      fail($sformatf("misses counter %0d, %0d misses taken", value, taken_since_mc_reset));
    end
    read_counter(COUNT_PREFETCHES, value);
    if (value != 32'(prefetches_since_mc_reset)) begin
      fail($sformatf("prefetches counter %0d, %0d transfers seen", value, prefetches_since_mc_reset));
    end
    read_counter(COUNT_MD_READS, value);
    if (value != 32'(reads_since_mc_reset)) begin
      fail($sformatf("md_reads counter %0d, %0d reads seen", value, reads_since_mc_reset));
    end
    read_counter(COUNT_MD_WRITES, value);
    if (value != 32'(writes_since_mc_reset)) begin
      fail($sformatf("md_writes counter %0d, %0d writes seen", value, writes_since_mc_reset));
    end
    read_counter(COUNT_RETURNS_DROPPED, value);
    if (value != 32'(spurious + quiet_dropped)) begin
      fail($sformatf("returns_dropped counter %0d, expected %0d", value, spurious + quiet_dropped));
    end
  endtask

  task automatic final_history_check();
    logic [31:0] lost;
    wait_md_idle();
    read_counter(COUNT_LINES_LOST, lost);
    u_model.final_check(int'(lost));
  endtask

  task automatic finish_run();
    int total;
    total = total_errors();
    $display("bench: test %s, %0d history lines checked, %0d prefetches checked, %0d clk_mc cycles", test_name, u_model.checked_lines, u_model.checked_prefetches, mc_edges);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total);
    end
    $finish;
  endtask

  // feed whole passes of a sequence while the flag is set
  bit feeding = 0;
  logic [39:0] feed_sequence [$];

  task automatic start_feeding();
    feeding = 1;
    fork
      begin
        while (feeding) begin
          if (u_mesh.pending.size() < feed_sequence.size()) begin
            foreach (feed_sequence[index]) begin
              send(feed_sequence[index]);
            end
          end
          wait_mc(64);
        end
      end
    join_none
  endtask

  task automatic stop_feeding();
    feeding = 0;
    u_mesh.clear();
    drain();
  endtask

  // addresses whose index sets differ from each other and from earlier lists
  bit used_sets [logic [10:0]];

  typedef logic [39:0] address_list_t [$];

  function automatic address_list_t make_group(int group, int count, bit distinct = 1);
    address_list_t addresses;
    int index;
    index = 0;
    while (addresses.size() < count) begin
      logic [39:0] address;
      address = make_address(group, index);
      index++;
      if (!used_sets.exists(index_set(address))) begin
        if (distinct) begin
          used_sets[index_set(address)] = 1;
        end
        addresses.push_back(address);
      end
    end
    return addresses;
  endfunction

  task automatic send_paced(logic [39:0] addresses [$], int first, int last, int gap);
    for (int index = first; index <= last; index++) begin
      send(addresses[index]);
      wait_mc(gap);
    end
  endtask

  task automatic set_ctrl(logic [31:0] value);
    u_ahb.set(REG_CTRL, value);
    setup.ctrl = value;
    wait_mc(16);
  endtask

  // a change of record_enable while misses flow
  task automatic set_ctrl_in_traffic(logic [31:0] value);
    u_model.uncertain = 1;
    u_model.loosen_recent(24);
    u_ahb.set(REG_CTRL, value);
    setup.ctrl = value;
    wait_mc(48);
    u_model.recording = value[0];
    u_model.uncertain = 0;
  endtask

  // about one entry per stream and line can be skipped at a line end
  task automatic expect_prefetched(string what, logic [39:0] addresses [$], int first, int last);
    int missing;
    int allowed;
    missing = 0;
    allowed = (last - first + ENTRIES_PER_LINE) / ENTRIES_PER_LINE + 1;
    for (int index = first; index <= last; index++) begin
      if (u_model.prefetched(addresses[index]) == 0) begin
        missing++;
        if (trace) begin
          $display("bench: %s: %h (position %0d) was never prefetched", what, addresses[index], index);
        end
      end
    end
    if (missing > allowed) begin
      fail($sformatf("%s: %0d of %0d addresses never prefetched, at most %0d may be skipped", what, missing, last - first + 1, allowed));
    end
  endtask

  task automatic expect_counter_at_least(int number, string name, longint minimum);
    logic [31:0] value;
    read_counter(number, value);
    if (longint'(value) < minimum) begin
      fail($sformatf("counter %s is %0d, expected at least %0d", name, value, minimum));
    end
  endtask

  task automatic expect_counter_unchanged(int number, string name, logic [31:0] earlier);
    logic [31:0] value;
    read_counter(number, value);
    if (value != earlier) begin
      fail($sformatf("counter %s moved from %0d to %0d", name, earlier, value));
    end
  endtask

  // sustained one miss and one prefetch per cycle on a learnt sequence
  task automatic test_workload();
    setup_t value;
    longint edge_start;
    longint edge_end;
    longint taken_start;
    longint taken_end;
    longint prefetch_start;
    longint prefetch_end;
    real start_ns;
    real end_ns;
    int misses_per_kcycle;
    int prefetches_per_kcycle;
    int gap;
    watchdog_us = 200.0;
    value = default_setup();
    value.ctrl = CTRL_RECORD | CTRL_REPLAY | CTRL_INDEX | (32'd5 << 4);
    feed_sequence = make_group(0, 1200);
    u_model.repeat_window = feed_sequence.size() / 2;
    u_controller.latency_min = 40;
    u_controller.latency_max = 120;
    u_controller.dq_level = 6'd8;
    power_on(value);

    // warm up
    u_mesh.enable = 1;
    start_feeding();
    wait_mc(4 * feed_sequence.size());

    // measured window
    @(posedge clk_mc);
    edge_start = mc_edges;
    start_ns = $realtime;
    taken_start = u_model.taken_total();
    prefetch_start = u_controller.pf_transfers;
    u_controller.md_gap_min = 1000000;
    wait_mc(52000);
    edge_end = mc_edges;
    end_ns = $realtime;
    taken_end = u_model.taken_total();
    prefetch_end = u_controller.pf_transfers;
    gap = int'(u_controller.md_gap_min);
    misses_per_kcycle = int'(real'(taken_end - taken_start) * 1000.0 / real'(edge_end - edge_start) + 0.5);
    prefetches_per_kcycle = int'(real'(prefetch_end - prefetch_start) * 1000.0 / real'(edge_end - edge_start) + 0.5);
    $display("FIGURE misses_per_kcycle %0d", misses_per_kcycle);
    $display("FIGURE prefetches_per_kcycle %0d", prefetches_per_kcycle);
    $display("FIGURE metadata_gap_min_cycles %0d", gap);
    $display("FIGURE window_start_ns %0d", int'(start_ns));
    $display("FIGURE window_end_ns %0d", int'(end_ns));
    if (misses_per_kcycle < 1000) begin
      fail($sformatf("misses_per_kcycle %0d below 1000", misses_per_kcycle));
    end
    if (prefetches_per_kcycle < 1000) begin
      fail($sformatf("prefetches_per_kcycle %0d below 1000", prefetches_per_kcycle));
    end
    if (gap < 4) begin
      fail($sformatf("metadata_gap_min_cycles %0d below 4", gap));
    end

    stop_feeding();
    final_history_check();
    check_counters();
  endtask

  // index and metadata hits, latency of the first prefetch, back-pressure
  task automatic test_replay();
    setup_t value;
    logic [39:0] sequence_a [$];
    logic [31:0] count;
    watchdog_us = 40.0;
    value = default_setup();
    value.ctrl = CTRL_RECORD | CTRL_REPLAY | (32'd0 << 4);
    sequence_a = make_group(1, 48);
    power_on(value);

    // learn four lines, slowly so that every update is written
    u_mesh.idle_percent = 75;
    u_mesh.enable = 1;
    foreach (sequence_a[index]) begin
      send(sequence_a[index]);
    end
    wait_mc(300);
    drain();
    wait_md_idle();

    // trigger alone into an empty fifo
    u_mesh.idle_percent = 0;
    u_mesh.enable = 1;
    u_model.clear_outstanding();
    u_model.repeat_window = 40;
    latency_trigger = sequence_a[0];
    latency_expected = sequence_a[1];
    latency_accept_edge = -1;
    latency_cycles = -1;
    latency_armed = 1;
    send(sequence_a[0]);
    wait_mc(40);
    if (latency_cycles < 0) begin
      fail("no prefetch within 40 cycles of the trigger");
    end else begin
      $display("bench: first prefetch valid %0d clk_mc cycles after the trigger was taken", latency_cycles);
      if (latency_cycles > 13) begin
        fail($sformatf("first prefetch %0d cycles after the trigger, limit 13", latency_cycles));
      end
    end
    latency_armed = 0;

    // the rest of the pass confirms the stream
    send_paced(sequence_a, 1, 47, 10);
    wait_mc(100);
    expect_prefetched("replay", sequence_a, 1, 47);
    if (u_model.outstanding_max > 9) begin
      fail($sformatf("%0d prefetches outstanding for one stream, limit 9", u_model.outstanding_max));
    end
    read_counter(COUNT_INDEX_HITS, count);
    if (count == 0) begin
      fail("index_hits is zero after a replay");
    end
    read_counter(COUNT_MD_LOOKUP_HITS, count);
    if (count == 0) begin
      fail("md_lookup_hits is zero after a replay");
    end
    read_counter(COUNT_ALLOCATIONS, count);
    if (count == 0) begin
      fail("allocations is zero after a replay");
    end

    // a second pass against prefetch back-pressure
    drain();
    wait_md_idle();
    u_model.forget_prefetches();
    u_mesh.enable = 1;
    u_model.clear_outstanding();
    u_controller.pf_ready_percent = 30;
    send(sequence_a[0]);
    wait_mc(60);
    send_paced(sequence_a, 1, 47, 16);
    wait_mc(200);
    if (u_model.outstanding_max > 9) begin
      fail($sformatf("%0d prefetches outstanding under back-pressure, limit 9", u_model.outstanding_max));
    end
    u_controller.pf_ready_percent = 100;
    wait_mc(100);
    drain();
    final_history_check();
    check_counters();
  endtask

  // bucket content against a list of entries, newest first
  task automatic expect_bucket(string what, logic [10:0] set, logic [38:0] entries [$]);
    logic [511:0] bucket;
    logic [511:0] expected;
    logic [39:0] address;
    address = setup.index_base + 40'(set);
    bucket = u_controller.dram_value(address);
    expected = '0;
    foreach (entries[slot]) begin
      if (slot < 8) begin
        expected[64*slot +: 39] = entries[slot];
      end
    end
    if (bucket != expected) begin
      fail($sformatf("%s: bucket %0d holds %h, expected %h", what, set, bucket, expected));
    end
  endtask

  // one more recorded miss when the count since the reset is odd
  task automatic pad_to_even();
    if (u_model.recorded_count % 2 != 0) begin
      send(make_address(56, u_model.recorded_count));
      u_mesh.enable = 1;
      drain();
    end
  endtask

  // eviction into a bucket, then a fetch that swaps the entry back
  task automatic test_index_swap();
    setup_t value;
    logic [10:0] set;
    logic [39:0] triggers [$];
    logic [39:0] successors [10] [$];
    logic [39:0] burst [$];
    logic [39:0] fillers [$];
    logic [39:0] probe_early;
    logic [39:0] others [3];
    logic [39:0] pair [3];
    logic [10:0] pair_set;
    logic [38:0] mirror [$];
    logic [31:0] dropped_before;
    logic [39:0] probe_sampled;
    logic [511:0] expected;
    logic [511:0] bucket;
    logic [39:0] bucket_address;
    longint writes_before;
    logic [31:0] misses_before;
    logic [31:0] lookups_before;
    logic [31:0] displaced_before;
    logic [31:0] misses_after;
    logic [31:0] lookups_after;
    logic [31:0] displaced_after;
    logic [31:0] dropped;
    bit tags [logic [11:0]];
    int index;
    watchdog_us = 60.0;
    value = default_setup();
    value.ctrl = CTRL_RECORD | CTRL_REPLAY | CTRL_INDEX | (32'd0 << 4);
    value.hist_size = 512;
    u_controller.latency_min = 20;
    u_controller.latency_max = 60;
    set = 11'h2A5;
    used_sets[set] = 1;
    index = 0;
    while (triggers.size() < 10) begin
      logic [39:0] address;
      address = address_in_set(set, 2, index);
      index++;
      if (!tags.exists(index_tag(address))) begin
        tags[index_tag(address)] = 1;
        triggers.push_back(address);
      end
    end
    for (int group = 0; group < 10; group++) begin
      successors[group] = make_group(3 + group, 11);
    end
    power_on(value);

    // every miss sampled, so each trigger evicts the one before
    u_mesh.idle_percent = 75;
    u_mesh.enable = 1;
    for (int group = 0; group < 10; group++) begin
      send(triggers[group]);
      foreach (successors[group][position]) begin
        send(successors[group][position]);
      end
      wait_mc(260);
    end
    drain();
    wait_md_idle();

    // eight newest victims, newest first
    bucket_address = value.index_base + 40'(set);
    expected = '0;
    for (int slot = 0; slot < 8; slot++) begin
      expected[64*slot +: 39] = make_entry(triggers[8 - slot], 22'(8 - slot), 4'd0);
    end
    bucket = u_controller.dram_value(bucket_address);
    if (bucket != expected) begin
      fail($sformatf("bucket %0d after eight evictions: %h, expected %h", set, bucket, expected));
    end

    // one recorded miss in 128 is sampled, counted since the reset: 120 misses so far
    set_ctrl(CTRL_RECORD | CTRL_REPLAY | CTRL_INDEX | (32'd7 << 4));
    u_mesh.idle_percent = 70;
    u_mesh.enable = 1;
    probe_early = address_in_set(index_set(successors[0][0]), 50, 0);
    probe_sampled = address_in_set(index_set(successors[1][0]), 50, 1);
    fillers = make_group(51, 28);
    send(probe_early);
    for (int position = 0; position < 7; position++) begin
      send(fillers[position]);
    end
    send(probe_sampled);
    for (int position = 7; position < 28; position++) begin
      send(fillers[position]);
    end
    drain();
    wait_mc(300);

    // only the miss counted 128 evicts its set's entry
    bucket = u_controller.dram_value(value.index_base + 40'(index_set(successors[0][0])));
    if (bucket != '0) begin
      fail($sformatf("miss %h counted 120 was sampled at k = 7: its set's entry was evicted", probe_early));
    end
    bucket = u_controller.dram_value(value.index_base + 40'(index_set(successors[1][0])));
    if (bucket_entry(bucket, 0) != make_entry(successors[1][0], 22'd1, 4'd1)) begin
      fail($sformatf("miss %h counted 128 at k = 7 did not evict its set's entry: slot 0 holds %h", probe_sampled, bucket_entry(bucket, 0)));
    end

    // a trigger counted 149, not sampled, fetches its bucket and swaps
    u_mesh.idle_percent = 0;
    u_mesh.enable = 1;
    writes_before = u_controller.bucket_writes;
    send(triggers[3]);
    wait_mc(300);
    if (u_controller.bucket_writes != writes_before + 1) begin
      fail($sformatf("%0d bucket writes after a fetch that matches, expected 1", u_controller.bucket_writes - writes_before));
    end
    expected = '0;
    begin
      int slot;
      slot = 0;
      expected[64*slot +: 39] = make_entry(triggers[9], 22'd9, 4'd0);
      slot++;
      for (int group = 8; group >= 1; group--) begin
        if (group != 3) begin
          expected[64*slot +: 39] = make_entry(triggers[group], 22'(group), 4'd0);
          slot++;
        end
      end
    end
    bucket = u_controller.dram_value(bucket_address);
    if (bucket != expected) begin
      fail($sformatf("bucket %0d after the swap: %h, expected %h", set, bucket, expected));
    end

    // the swapped entry now hits and starts a stream
    send(triggers[3]);
    wait_mc(60);
    if (u_model.prefetched(successors[3][0]) == 0) begin
      fail($sformatf("no prefetch of %h after the swapped trigger %h", successors[3][0], triggers[3]));
    end
    drain();
    wait_md_idle();

    // sampled index miss whose old entry sits in the bucket: an eviction, no fetch
    set_ctrl(CTRL_RECORD | CTRL_REPLAY | CTRL_INDEX | (32'd0 << 4));
    mirror.delete();
    for (int slot = 0; slot < 8; slot++) begin
      mirror.push_back(bucket_entry(expected, slot));
    end
    mirror.push_front(make_entry(triggers[3], 22'd3, 4'd0));
    mirror = mirror[0:7];
    send(triggers[4]);
    u_mesh.enable = 1;
    wait_mc(300);
    expect_bucket("sampled miss with its tag in the bucket", set, mirror);

    // one in two sampled from here, in step with the count since the reset
    pad_to_even();
    set_ctrl(CTRL_RECORD | CTRL_REPLAY | CTRL_INDEX | (32'd1 << 4));
    fillers = make_group(52, 40);

    // fetch in flight, then an update of its set: no swap
    others[0] = address_in_set(set, 53, 0);
    others[1] = address_in_set(set, 53, 1);
    others[2] = address_in_set(set, 53, 2);
    mirror.push_front(u_model.entry_for(triggers[4]));
    mirror = mirror[0:7];
    send(fillers[0]);
    send(triggers[5]);
    send(others[0]);
    u_mesh.enable = 1;
    wait_mc(300);
    expect_bucket("fetch made stale by a later update", set, mirror);

    // update queued before the fetch: no swap
    mirror.push_front(u_model.entry_for(others[0]));
    mirror = mirror[0:7];
    send(fillers[1]);
    send(others[1]);
    send(triggers[6]);
    for (int position = 2; position < 32; position++) begin
      send(fillers[position]);
    end
    u_mesh.enable = 1;
    wait_mc(400);
    expect_bucket("fetch behind a queued update", set, mirror);

    // eviction merged and held at the port, then a fetch of the same set
    pad_to_even();
    mirror.push_front(u_model.entry_for(others[1]));
    mirror = mirror[0:7];
    read_counter(COUNT_INDEX_DROPPED, dropped_before);
    u_controller.bucket_returned[int'(set)] = 0;
    send(others[2]);
    u_mesh.enable = 1;
    for (int cycle = 0; cycle < 600 && !u_controller.bucket_returned[int'(set)]; cycle++) begin
      wait_mc(1);
    end
    u_controller.md_ready_percent = 0;
    send(triggers[7]);
    wait_mc(150);
    u_controller.md_ready_percent = 100;
    wait_mc(300);
    expect_bucket("fetch while the set's eviction waits", set, mirror);
    read_counter(COUNT_INDEX_DROPPED, dropped);
    if (dropped == dropped_before) begin
      fail("a fetch of a set whose eviction waits was not dropped and counted");
    end

    // two sampled misses on a fresh set around confirmed misses: the second sees the first
    fillers = make_group(54, 1);
    pair_set = index_set(fillers[0]);
    pair[0] = address_in_set(pair_set, 55, 0);
    pair[1] = address_in_set(pair_set, 55, 1);
    pair[2] = address_in_set(pair_set, 55, 2);
    send(successors[5][0]);
    u_mesh.enable = 1;
    wait_mc(40);
    pad_to_even();
    send(pair[0]);
    send(successors[5][1]);
    send(pair[1]);
    send(successors[5][2]);
    send(pair[2]);
    send(successors[5][3]);
    u_mesh.enable = 1;
    drain();
    wait_mc(300);
    mirror.delete();
    mirror.push_back(u_model.entry_for(pair[1]));
    mirror.push_back(u_model.entry_for(pair[0]));
    for (int slot = 2; slot < 8; slot++) begin
      mirror.push_back('0);
    end
    expect_bucket("updates forwarded between sampled misses of one set", pair_set, mirror);
    drain();
    wait_md_idle();

    // unpredictable misses at full rate: updates displace at most one lookup in 2^k
    set_ctrl(CTRL_RECORD | CTRL_REPLAY | CTRL_INDEX | (32'd2 << 4));
    read_counter(COUNT_MISSES, misses_before);
    read_counter(COUNT_LOOKUPS, lookups_before);
    read_counter(COUNT_LOOKUPS_DISPLACED, displaced_before);
    burst = make_group(20, 1500, 0);
    u_mesh.enable = 1;
    foreach (burst[position]) begin
      send(burst[position]);
    end
    wait_mc(1600);
    drain();
    wait_mc(80);
    read_counter(COUNT_MISSES, misses_after);
    read_counter(COUNT_LOOKUPS, lookups_after);
    read_counter(COUNT_LOOKUPS_DISPLACED, displaced_after);
    if ((lookups_after - lookups_before) + (displaced_after - displaced_before) != misses_after - misses_before) begin
      fail($sformatf("%0d lookups and %0d displaced for %0d unconfirmed misses", lookups_after - lookups_before, displaced_after - displaced_before, misses_after - misses_before));
    end
    if (displaced_after == displaced_before) begin
      fail($sformatf("no lookup displaced in %0d misses at full rate with the update queue full", misses_after - misses_before));
    end
    if ((displaced_after - displaced_before) * 4 > (lookups_after - lookups_before) + 8) begin
      fail($sformatf("%0d lookups displaced against %0d lookups at k = 2", displaced_after - displaced_before, lookups_after - lookups_before));
    end
    read_counter(COUNT_INDEX_DROPPED, dropped);
    $display("bench: burst of %0d misses, %0d lookups, %0d displaced, %0d index commands dropped", misses_after - misses_before, lookups_after - lookups_before, displaced_after - displaced_before, dropped);
    final_history_check();
    check_counters();
  endtask

  // history reads through the controller, out of order, with tags reused
  task automatic test_md_miss();
    setup_t value;
    logic [39:0] groups [4] [$];
    logic [39:0] filler [$];
    logic [39:0] decoy [$];
    logic [39:0] decoy_line_addr;
    logic [511:0] decoy_line;
    int decoy_issued;
    logic [39:0] cold [6] [$];
    logic [39:0] waiting [$];
    logic [39:0] ends [$];
    int not_started;
    int accounted;
    int cold_reads;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    longint history_reads_before;
    watchdog_us = 60.0;
    value = default_setup();
    value.ctrl = CTRL_RECORD | CTRL_REPLAY | (32'd0 << 4);
    value.hist_size = 1024;
    u_controller.latency_min = 30;
    u_controller.latency_max = 200;
    u_controller.out_of_order = 1;
    u_controller.md_ready_percent = 60;
    for (int group = 0; group < 4; group++) begin
      groups[group] = make_group(4 + group, 36);
    end
    decoy = make_group(8, 12);
    foreach (cold[line]) begin
      cold[line] = make_group(60 + line, 12);
    end
    waiting = make_group(66, 24);
    ends = make_group(67, 12);
    filler = make_group(9, 3120, 0);
    power_on(value);

    // learn a decoy line and the four sequences
    u_mesh.idle_percent = 75;
    u_mesh.enable = 1;
    decoy_line_addr = setup.hist_base + 40'(u_model.recorded_count / ENTRIES_PER_LINE);
    foreach (decoy[position]) begin
      send(decoy[position]);
    end
    foreach (cold[line]) begin
      foreach (cold[line][position]) begin
        send(cold[line][position]);
      end
    end
    for (int group = 0; group < 4; group++) begin
      foreach (groups[group][position]) begin
        send(groups[group][position]);
      end
    end
    wait_mc(500);
    drain();
    u_mesh.idle_percent = 0;
    u_mesh.enable = 1;
    send_paced(waiting, 0, waiting.size() - 1, 3);
    drain();
    wait_md_idle();

    // push their lines out of the metadata cache
    set_ctrl(CTRL_RECORD | CTRL_REPLAY | (32'd7 << 4));
    u_mesh.idle_percent = 0;
    u_mesh.enable = 1;
    foreach (filler[position]) begin
      send(filler[position]);
    end
    wait_mc(3300);
    drain();
    wait_md_idle();
    test_chain_wait(waiting, ends);

    // the decoy line now holds another address at its trigger position
    decoy_line = u_controller.dram[decoy_line_addr];
    u_controller.dram[decoy_line_addr][39:0] = decoy[0] ^ 40'h10_0000;

    // replay all four at once, each trigger missing the cache
    u_controller.spurious_percent = 2;
    u_mesh.enable = 1;
    send(groups[0][0]);
    send(groups[0][0]);
    for (int group = 1; group < 4; group++) begin
      send(groups[group][0]);
    end
    wait_mc(400);
    for (int position = 1; position < 36; position++) begin
      for (int group = 0; group < 4; group++) begin
        send(groups[group][position]);
        wait_mc(60);
      end
    end
    wait_mc(300);
    u_controller.spurious_percent = 0;
    for (int group = 0; group < 4; group++) begin
      expect_prefetched($sformatf("sequence %0d from DRAM", group), groups[group], 1, 35);
    end
    drain();
    wait_md_idle();

    // the decoy trigger alone, with every stream and line register free
    // Its count is 6 as well, so the return register holds a short line while
    // the next replay issues whole lines from the cache.
    u_controller.dram[decoy_line_addr][483:480] = 4'd6;
    u_mesh.enable = 1;
    send(decoy[0]);
    wait_mc(400);
    decoy_issued = 0;
    for (int position = 1; position < ENTRIES_PER_LINE; position++) begin
      decoy_issued += (u_model.prefetched(decoy[position]) != 0);
    end
    if (decoy_issued != 0) begin
      fail($sformatf("%0d decoy entries prefetched after a return whose trigger entry differs from the miss", decoy_issued));
    end
    u_controller.dram[decoy_line_addr] = decoy_line;
    drain();

    // the fills stay in the cache, so a second replay reads no history line
    set_ctrl(CTRL_REPLAY | (32'd7 << 4));
    u_model.recording = 0;
    wait_mc(300);
    u_model.forget_prefetches();
    low_line_limit = 19;
    history_reads_before = low_line_reads;
    u_mesh.enable = 1;
    for (int group = 0; group < 4; group++) begin
      send(groups[group][0]);
      wait_mc(40);
      send_paced(groups[group], 1, 35, 8);
      wait_mc(60);
      expect_prefetched($sformatf("sequence %0d from the cache", group), groups[group], 1, 35);
    end
    if (low_line_reads != history_reads_before) begin
      fail($sformatf("%0d reads of history lines 0 to 18, which were filled into the cache", low_line_reads - history_reads_before));
    end
    drain();

    // cold returns among trigger hits inside a live range
    wait_mc(300);
    read_counter(COUNT_ALLOCATIONS_DROPPED, dropped_before);
    low_line_limit = 1 + $size(cold);
    history_reads_before = low_line_reads;
    u_mesh.enable = 1;
    send(groups[0][0]);
    foreach (cold[line]) begin
      for (int round = 0; round < 20; round++) begin
        send(groups[0][2]);
        send(groups[0][3]);
      end
      send(cold[line][0]);
    end
    for (int round = 0; round < 150; round++) begin
      send(groups[0][2]);
      send(groups[0][3]);
    end
    drain();
    wait_mc(300);
    not_started = 0;
    foreach (cold[line]) begin
      int started;
      started = 0;
      for (int position = 1; position < ENTRIES_PER_LINE; position++) begin
        started += (u_model.prefetched(cold[line][position]) != 0);
      end
      not_started += (started == 0);
    end
    cold_reads = int'(low_line_reads - history_reads_before);
    read_counter(COUNT_ALLOCATIONS_DROPPED, dropped_after);
    accounted = int'(dropped_after - dropped_before);
    $display("bench: %0d of %0d cold lines read, %0d cold triggers started no stream, %0d allocations dropped", cold_reads, $size(cold), not_started, accounted);

    // a line that was read and started no stream had its allocation dropped
    if (not_started - ($size(cold) - cold_reads) > accounted) begin
      fail($sformatf("%0d of %0d cold lines read, %0d started no stream, but only %0d allocations counted as dropped", cold_reads, $size(cold), not_started, accounted));
    end
    set_ctrl(CTRL_RECORD | CTRL_REPLAY | (32'd7 << 4));
    u_model.recording = 1;

    // new lines land in the slots of the replayed ones while their writes are held
    filler = make_group(57, 512 * 12 - u_model.recorded_count, 0);
    u_mesh.enable = 1;
    foreach (filler[position]) begin
      send(filler[position]);
    end
    drain();
    wait_md_idle();
    u_controller.md_ready_percent = 15;
    u_mesh.enable = 1;
    for (int position = 0; position < 36; position++) begin
      for (int group = 0; group < 4; group++) begin
        send(groups[group][position]);
        wait_mc(30);
      end
    end
    u_controller.md_ready_percent = 100;
    drain();
    final_history_check();
    check_counters(int'(u_controller.returns_spurious));
  endtask

  // A chain read of stream 3 waits in dram while the stream has room to ask
  // again. Nothing else uses the metadata cache port then, so no lookup may lose it.
  task automatic test_chain_wait(logic [39:0] waiting [$], logic [39:0] ends [$]);
    logic [39:0] waiting_address;
    logic [31:0] hits_before;
    logic [31:0] hits_after;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    int last_line;
    int probes;
    int latency_min;
    int latency_max;
    bit issued;

    // a full line in the cache just before the open line, every miss sampled
    set_ctrl(CTRL_RECORD | CTRL_REPLAY | (32'd0 << 4));
    u_mesh.idle_percent = 0;
    u_mesh.enable = 1;
    while (u_model.recorded_count % ENTRIES_PER_LINE != 0) begin
      send(make_address(68, u_model.recorded_count));
      wait_mc(3);
    end
    send_paced(ends, 0, ends.size() - 1, 3);
    drain();
    wait_md_idle();
    last_line = u_model.recorded_count / ENTRIES_PER_LINE - 1;
    set_ctrl(CTRL_REPLAY | (32'd7 << 4));
    u_model.recording = 0;
    wait_mc(300);
    read_counter(COUNT_INDEX_HITS, hits_before);
    read_counter(COUNT_MD_LOOKUPS_DROPPED, dropped_before);

    // streams 0 to 2 end at the open line, the allocation of stream 3 reads its line from dram
    latency_min = u_controller.latency_min;
    latency_max = u_controller.latency_max;
    u_controller.latency_min = 20;
    u_controller.latency_max = 20;
    u_controller.md_ready_percent = 100;
    u_mesh.idle_percent = 0;
    u_mesh.enable = 1;
    for (int position = 10; position >= 8; position--) begin
      send(ends[position]);
      wait_mc(12);
    end
    waiting_address = setup.hist_base + 40'(u_model.taken_record[u_model.last_taken[waiting[0]]] / ENTRIES_PER_LINE);
    send(waiting[0]);
    issued = 0;
    for (int cycle = 0; cycle < 100 && !issued; cycle++) begin
      wait_mc(1);
      for (int tag = 0; tag < 16; tag++) begin
        issued |= u_controller.read_busy[tag] && u_controller.read_address[tag] == waiting_address;
      end
    end

    // the read of the chained line stays out for 200 cycles
    u_controller.latency_min = 200;
    u_controller.latency_max = 200;
    for (int cycle = 0; cycle < 100 && u_model.prefetched(waiting[1]) == 0; cycle++) begin
      wait_mc(1);
    end
    if (!issued || u_model.prefetched(waiting[1]) == 0 || u_model.prefetched(ends[11]) == 0 || u_model.prefetched(ends[9]) == 0) begin
      fail("four triggers did not start four streams, the last from a read of its line");
    end

    // confirmations make room in its queue, then lookups that start nothing
    send_paced(waiting, 1, 4, 2);
    probes = 24;
    for (int probe = 0; probe < probes; probe++) begin
      send(waiting[4]);
    end
    wait_mc(probes + SNAPSHOT_AGE + SNAPSHOT_LAG);
    read_counter(COUNT_INDEX_HITS, hits_after);
    read_counter(COUNT_MD_LOOKUPS_DROPPED, dropped_after);
    if (hits_after - hits_before < 32'(probes)) begin
      fail($sformatf("%0d index hits for %0d lookups of %h", hits_after - hits_before, probes, waiting[4]));
    end
    if (dropped_after != dropped_before) begin
      fail($sformatf("%0d lookups lost the metadata cache port while only a chain read waited in dram", dropped_after - dropped_before));
    end
    u_controller.latency_min = latency_min;
    u_controller.latency_max = latency_max;
    drain();
    wait_md_idle();
    set_ctrl(CTRL_RECORD | CTRL_REPLAY | (32'd7 << 4));
    u_model.recording = 1;
  endtask

  // The region ends 8 lines past 256, so history lines 0 to 7 share their cache
  // slots with lines 256 to 263 and are read from dram after the wrap.
  localparam int HELD_REGION = 264;

  function automatic bit history_read_presented(int line);
    return mc_md_valid && !mc_md_write && mc_md_addr == setup.hist_base + 40'(line);
  endfunction

  // a trigger into a history line of the last pass, then the misses that complete it
  task automatic held_read_case(string what, logic [39:0] trigger, int line, int misses, int group, int expected_lost);
    logic [39:0] after [$];
    logic [31:0] lost_before;
    logic [31:0] lost;
    int waited;
    after = make_group(group, misses, 0);
    read_counter(COUNT_LINES_LOST, lost_before);
    u_mesh.enable = 1;
    send(trigger);
    waited = 0;
    while (!history_read_presented(line) && waited < 200) begin
      wait_mc(1);
      waited++;
    end
    if (waited >= 200) begin
      fail($sformatf("%s: no read of history line %0d after its trigger", what, line));
    end
    foreach (after[position]) begin
      send(after[position]);
    end
    drain();
    wait_mc(20);
    read_counter(COUNT_LINES_LOST, lost);
    $display("bench: %s: %0d lines lost, read of line %0d %s", what, lost - lost_before, line,
             history_read_presented(line) ? "still presented" : "transferred");
    if (lost - lost_before != 32'(expected_lost)) begin
      fail($sformatf("%s: %0d lines lost, expected %0d", what, lost - lost_before, expected_lost));
    end
  endtask

  // reads of lines that the packer reaches while the read waits at the port or in dram
  task automatic held_read_phase();
    logic [39:0] first [$];
    logic [39:0] second [$];
    logic [39:0] filler [$];

    // lines 1 and 2 and lines 5 and 6 of the first pass hold the two triggers and their successors
    set_ctrl(CTRL_RECORD | (32'd0 << 4));
    first = make_group(70, 24);
    second = make_group(71, 24);
    filler = make_group(72, HELD_REGION * ENTRIES_PER_LINE - 48, 0);

    // Every miss is sampled, and a sample holds its update queue entry until
    // the index port is free for its write, so random gaps can fill the queue
    // and drop a trigger's sample. One miss per three cycles keeps it short.
    u_mesh.idle_percent = 0;
    u_mesh.enable = 1;
    send_paced(filler, 0, 11, 3);
    send_paced(first, 0, first.size() - 1, 3);
    send_paced(filler, 12, 35, 3);
    send_paced(second, 0, second.size() - 1, 3);
    drain();
    u_mesh.idle_percent = 0;
    u_mesh.enable = 1;
    for (int position = 36; position < filler.size(); position++) begin
      send(filler[position]);
    end
    drain();
    wait_md_idle();
    set_ctrl(CTRL_RECORD | CTRL_REPLAY | (32'd0 << 4));

    // Line 1 of the second pass waits while the read of its old copy is held,
    // so the next line to fill is lost and the one after it has break set.
    u_controller.md_ready_percent = 0;
    wait_mc(4);
    held_read_case("read held at the port", first[2], 1, 40, 73, 1);
    if (!history_read_presented(1)) begin
      fail("the read of history line 1 was not held at the port");
    end
    u_controller.md_ready_percent = 100;
    wait_md_idle();

    // return withheld for 900 cycles while the packer completes lines 3 to 5
    u_controller.latency_min = 900;
    u_controller.latency_max = 900;
    held_read_case("return withheld", second[2], 5, 32, 74, 0);
    if (u_controller.reads_outstanding() == 0) begin
      fail("the read of history line 5 returned before its line was completed");
    end
    wait_mc(1000);
    wait_md_idle();
    if (u_model.broken_lines != 1) begin
      fail($sformatf("%0d lines with break after one line lost, expected 1", u_model.broken_lines));
    end
  endtask

  // metadata commands held back by the controller's queue level
  task automatic test_yield();
    setup_t value;
    logic [31:0] lost_before;
    logic [31:0] lost;
    logic [31:0] yield_cycles;
    watchdog_us = 80.0;
    value = default_setup();
    value.ctrl = CTRL_RECORD | CTRL_REPLAY | CTRL_INDEX | (32'd5 << 4);
    value.dq_threshold = 30;
    value.hist_size = HELD_REGION;
    u_controller.dq_level = 6'd10;
    power_on(value);
    held_read_phase();
    read_counter(COUNT_LINES_LOST, lost_before);
    u_controller.latency_min = 30;
    u_controller.latency_max = 90;
    set_ctrl(value.ctrl);
    feed_sequence = make_group(10, 600);
    u_mesh.enable = 1;
    start_feeding();
    wait_mc(1500);

    // above the threshold for 100 cycles
    u_controller.dq_level = 6'd40;
    wait_mc(100);
    u_controller.dq_level = 6'd10;
    wait_mc(200);
    read_counter(COUNT_LINES_LOST, lost);
    if (lost != lost_before) begin
      fail($sformatf("lines_lost %0d after a yield of 100 cycles", lost - lost_before));
    end
    read_counter(COUNT_YIELD_CYCLES, yield_cycles);
    if (yield_cycles == 0) begin
      fail("yield_cycles is zero after a yield of 100 cycles");
    end

    // level moving around the threshold every cycle
    for (int cycle = 0; cycle < 2000; cycle++) begin
      u_controller.dq_level = 6'(28 + $urandom_range(5));
      wait_mc(1);
    end
    u_controller.dq_level = 6'd10;
    wait_mc(300);
    read_counter(COUNT_LINES_LOST, lost);
    if (lost != lost_before) begin
      fail($sformatf("lines_lost %0d with the level near the threshold", lost - lost_before));
    end

    // a long yield, in which lines may be lost
    u_controller.dq_level = 6'd63;
    wait_mc(500);
    u_controller.dq_level = 6'd10;
    wait_mc(1500);
    read_counter(COUNT_LINES_LOST, lost);
    lost = lost - lost_before;
    $display("bench: %0d lines lost in a yield of 500 cycles, %0d lines with break", lost, u_model.broken_lines - 1);
    if (lost > 0 && u_model.broken_lines == 1) begin
      fail("lines were lost but no line has break set");
    end
    stop_feeding();
    final_history_check();
    check_counters();
  endtask

  // history wrap, generations, chain across the wrap and the open line
  task automatic test_wrap();
    setup_t value;
    logic [39:0] history [$];
    logic [39:0] more [$];
    longint prefetches_before;
    watchdog_us = 40.0;
    value = default_setup();
    value.ctrl = CTRL_RECORD | CTRL_REPLAY | (32'd0 << 4);
    value.hist_size = 4;
    value.chain_depth = 0;
    history = make_group(11, 103);
    more = make_group(12, 12);
    power_on(value);

    // two turns of a region of four lines, seven misses left open
    u_mesh.idle_percent = 75;
    u_mesh.enable = 1;
    foreach (history[position]) begin
      send(history[position]);
    end
    wait_mc(600);
    drain();
    wait_md_idle();
    if (u_model.checked_lines != 8) begin
      fail($sformatf("%0d history lines written for 103 misses in a region of 4, expected 8", u_model.checked_lines));
    end

    // replay from line 2 of the second turn: the chain stops at the open line
    set_ctrl(CTRL_REPLAY);
    u_model.recording = 0;
    u_mesh.idle_percent = 0;
    u_mesh.enable = 1;
    send(history[74]);
    wait_mc(40);
    send_paced(history, 75, 95, 12);
    wait_mc(100);
    expect_prefetched("line 2 to the open line", history, 75, 95);
    for (int position = 96; position < 103; position++) begin
      if (u_model.prefetched(history[position]) != 0) begin
        fail($sformatf("%h of the open line was prefetched", history[position]));
      end
    end

    // an index entry into an overwritten line starts nothing
    wait_mc(100);
    prefetches_before = u_controller.pf_transfers;
    send(history[30]);
    wait_mc(80);
    if (u_controller.pf_transfers != prefetches_before) begin
      fail($sformatf("%0d prefetches after a trigger whose line was overwritten", u_controller.pf_transfers - prefetches_before));
    end

    // fill two more lines, then follow the chain across the wrap
    drain();
    set_ctrl(CTRL_RECORD | CTRL_REPLAY | (32'd0 << 4));
    u_model.recording = 1;
    u_mesh.idle_percent = 75;
    u_mesh.enable = 1;
    foreach (more[position]) begin
      send(more[position]);
      history.push_back(more[position]);
    end
    more = make_group(13, 5);
    foreach (more[position]) begin
      send(more[position]);
      history.push_back(more[position]);
    end
    wait_mc(200);
    drain();
    wait_md_idle();
    set_ctrl(CTRL_REPLAY);
    u_model.recording = 0;
    u_mesh.idle_percent = 0;
    u_mesh.enable = 1;
    send(history[86]);
    wait_mc(40);
    send_paced(history, 87, 119, 12);
    wait_mc(100);
    expect_prefetched("across the wrap", history, 87, 119);
    drain();
    final_history_check();
    check_counters();
  endtask

  // eight streams side by side, then more sequences than streams
  localparam int STREAMS = 8;
  localparam int EXTRA_SEQUENCES = 4;

  task automatic test_streams();
    setup_t value;
    logic [39:0] groups [STREAMS + EXTRA_SEQUENCES] [$];
    logic [31:0] dropped;
    logic [31:0] allocations;
    int covered;
    int counted;
    watchdog_us = 60.0;
    value = default_setup();
    value.ctrl = CTRL_RECORD | CTRL_REPLAY | (32'd0 << 4);
    for (int group = 0; group < STREAMS + EXTRA_SEQUENCES; group++) begin
      groups[group] = make_group(14 + group, 48);
    end
    power_on(value);

    // learn one sequence per stream, one after the other
    u_mesh.idle_percent = 75;
    u_mesh.enable = 1;
    for (int group = 0; group < STREAMS; group++) begin
      foreach (groups[group][position]) begin
        send(groups[group][position]);
      end
    end
    wait_mc(1300);
    drain();
    wait_md_idle();

    // two interleaved at full rate
    set_ctrl(CTRL_REPLAY);
    u_model.recording = 0;
    u_model.repeat_window = 48;
    u_mesh.idle_percent = 0;
    u_mesh.enable = 1;
    for (int position = 0; position < 48; position++) begin
      send(groups[0][position]);
      send(groups[1][position]);
    end
    wait_mc(2 * 48 + 100);
    expect_prefetched("two interleaved, sequence 0", groups[0], 4, 47);
    expect_prefetched("two interleaved, sequence 1", groups[1], 4, 47);
    drain();

    // idle until both streams are freed
    wait_mc(200);
    u_model.forget_prefetches();

    // all eight at full rate: eight trigger hits in consecutive cycles
    u_model.repeat_window = STREAMS * 48 / 2;
    u_mesh.enable = 1;
    for (int pass = 0; pass < 2; pass++) begin
      for (int position = 0; position < 48; position++) begin
        for (int group = 0; group < STREAMS; group++) begin
          send(groups[group][position]);
        end
      end
    end
    wait_mc(STREAMS * 48 * 2 + 200);
    read_counter(COUNT_ALLOCATIONS, allocations);
    read_counter(COUNT_ALLOCATIONS_DROPPED, dropped);
    $display("bench: %0d allocations, %0d dropped for want of a line register", allocations, dropped);
    if (allocations < STREAMS + 2) begin
      fail($sformatf("only %0d allocations for %0d sequences after two others", allocations, STREAMS));
    end
    covered = 0;
    counted = 0;
    for (int group = 0; group < STREAMS; group++) begin
      for (int position = 4; position < 48; position++) begin
        counted++;
        covered += (u_model.prefetched(groups[group][position]) != 0);
      end
    end
    $display("bench: %0d of %0d positions prefetched with %0d interleaved streams", covered, counted, STREAMS);

    // two line registers serve eight streams, so only a part is covered
    if (covered * 4 < counted) begin
      fail($sformatf("only %0d of %0d positions prefetched with %0d streams", covered, counted, STREAMS));
    end
    for (int group = 0; group < STREAMS; group++) begin
      int followed;
      followed = 0;
      foreach (groups[group][position]) begin
        followed += (u_model.prefetched(groups[group][position]) != 0);
      end
      if (followed == 0) begin
        fail($sformatf("no stream followed sequence %0d of %0d", group, STREAMS));
      end
    end
    drain();

    // more sequences than streams: replacement
    set_ctrl(CTRL_RECORD | CTRL_REPLAY | (32'd0 << 4));
    u_model.recording = 1;
    u_model.repeat_window = 0;
    u_mesh.idle_percent = 75;
    u_mesh.enable = 1;
    for (int group = STREAMS; group < STREAMS + EXTRA_SEQUENCES; group++) begin
      foreach (groups[group][position]) begin
        send(groups[group][position]);
      end
    end
    wait_mc(700);
    drain();
    wait_md_idle();
    set_ctrl(CTRL_REPLAY);
    u_model.recording = 0;
    u_mesh.idle_percent = 0;
    u_mesh.enable = 1;
    for (int position = 0; position < 48; position++) begin
      for (int group = 0; group < STREAMS + EXTRA_SEQUENCES; group++) begin
        send(groups[group][position]);
      end
    end
    wait_mc((STREAMS + EXTRA_SEQUENCES) * 48 + 200);
    for (int group = STREAMS; group < STREAMS + EXTRA_SEQUENCES; group++) begin
      covered = 0;
      foreach (groups[group][position]) begin
        covered += (u_model.prefetched(groups[group][position]) != 0);
      end
      if (covered == 0) begin
        fail($sformatf("no stream followed sequence %0d, added beyond %0d", group, STREAMS));
      end
    end
    drain();
    test_slots();
    final_history_check();
    check_counters();
  endtask

  // eight streams on one line, then slots after idle windows
  task automatic test_slots();
    logic [39:0] sequence_a [$];
    int prefetch_count;
    logic [31:0] allocations;
    logic [31:0] dropped;
    logic [31:0] samples_dropped;
    watchdog_us += 20.0;
    sequence_a = make_group(40, 48);
    wait_mc(300);
    u_ahb.set(REG_CHAIN_DEPTH, 32'd1);
    setup.chain_depth = 1;
    set_ctrl(CTRL_RECORD | (32'd0 << 4));
    set_ctrl(CTRL_RECORD | CTRL_REPLAY | (32'd0 << 4));
    u_model.recording = 1;
    u_model.repeat_window = 0;

    // learn four whole lines after the open line of the last pass
    // Every miss must reach the index, so the misses are spaced at least two
    // cycles apart. A burst of five samples would find the update queue full.
    read_counter(COUNT_SAMPLES_DROPPED, samples_dropped);
    u_mesh.idle_percent = 0;
    u_mesh.enable = 1;
    foreach (sequence_a[index]) begin
      send(sequence_a[index]);
      wait_mc($urandom_range(2, 4));
    end
    wait_mc(300);
    drain();
    wait_md_idle();
    expect_counter_unchanged(COUNT_SAMPLES_DROPPED, "samples_dropped", samples_dropped);
    set_ctrl(CTRL_REPLAY);
    u_model.recording = 0;

    // one stream per trigger, each starting below the ranges of the others
    u_mesh.idle_percent = 0;
    u_mesh.enable = 1;
    for (int position = 46; position >= 39; position--) begin
      send(sequence_a[position]);
      wait_mc(8);
    end
    wait_mc(40);
    expect_prefetched("eight streams on line 3", sequence_a, 40, 47);

    // every stream is idle for two windows, so none is live
    wait_mc(300);
    prefetch_count = u_model.prefetched(sequence_a[40]);
    send(sequence_a[39]);
    wait_mc(40);
    if (u_model.prefetched(sequence_a[40]) == prefetch_count) begin
      fail("no stream started where a stream ended before two idle windows");
    end

    // nor does a stream left with its first position unconfirmed
    wait_mc(300);
    prefetch_count = u_model.prefetched(sequence_a[43]);
    send(sequence_a[42]);
    wait_mc(40);
    if (u_model.prefetched(sequence_a[43]) == prefetch_count) begin
      fail("no stream started at the first issued position of a stream idle for two windows");
    end

    // five streams on line 3, a sixth at the start of line 1
    wait_mc(300);
    for (int position = 46; position >= 42; position--) begin
      send(sequence_a[position]);
      wait_mc(8);
    end
    send(sequence_a[12]);
    wait_mc(60);
    read_counter(COUNT_ALLOCATIONS, allocations);
    read_counter(COUNT_ALLOCATIONS_DROPPED, dropped);
    prefetch_count = u_model.prefetched(sequence_a[23]);
    send(sequence_a[21]);
    wait_mc(60);
    if (u_model.prefetched(sequence_a[23]) != prefetch_count) begin
      fail("a stream started inside the range of a live stream");
    end
    expect_counter_unchanged(COUNT_ALLOCATIONS, "allocations", allocations);
    expect_counter_unchanged(COUNT_ALLOCATIONS_DROPPED, "allocations_dropped", dropped);
    drain();
  endtask

  task automatic test_slots_alone();
    setup_t value;
    value = default_setup();
    value.ctrl = CTRL_RECORD | CTRL_REPLAY | (32'd0 << 4);
    value.chain_depth = 1;
    power_on(value);
    test_slots();
    final_history_check();
    check_counters();
  endtask

  function automatic logic [39:0] written_entry(int line, int position);
    return line_entry(u_controller.dram_value(setup.hist_base + 40'(line)), position);
  endfunction

  // a chain that ends at a break, beside a stream that carries on
  task automatic test_chains();
    setup_t value;
    logic [39:0] beside [$];
    logic [39:0] held [$];
    logic [39:0] after [$];
    logic [39:0] ending [$];
    logic [39:0] parked [2];
    logic [31:0] lost;
    int break_line;
    int last_line;
    int prefetch_count;
    watchdog_us = 40.0;
    value = default_setup();
    value.ctrl = CTRL_RECORD | CTRL_REPLAY | (32'd7 << 4);
    beside = make_group(73, 48);
    held = make_group(74, 22 * ENTRIES_PER_LINE);
    after = make_group(75, 2 * ENTRIES_PER_LINE);
    power_on(value);

    // four lines at k = 7, so only their first miss is in the index
    u_mesh.idle_percent = 75;
    u_mesh.enable = 1;
    foreach (beside[index]) begin
      send(beside[index]);
    end
    drain();
    wait_md_idle();

    // Every miss is sampled while the controller takes no command, until lines
    // are lost. Misses three cycles apart leave the index port free for every update.
    set_ctrl(CTRL_RECORD | CTRL_REPLAY | (32'd0 << 4));
    u_controller.md_ready_percent = 0;
    u_mesh.idle_percent = 0;
    u_mesh.enable = 1;
    send_paced(held, 0, held.size() - 1, 3);
    drain();
    u_controller.md_ready_percent = 100;
    u_mesh.enable = 1;
    send_paced(after, 0, after.size() - 1, 3);
    drain();
    wait_md_idle();

    // the line with break and the last full line, as written to dram
    read_counter(COUNT_LINES_LOST, lost);
    break_line = -1;
    last_line = -1;
    for (int line = 4; line < 64; line++) begin
      logic [511:0] data;
      data = u_controller.dram_value(setup.hist_base + 40'(line));
      if (line_count(data) == 4'd12) begin
        last_line = line;
        if (line_break(data) && break_line < 0) begin
          break_line = line;
        end
      end
    end
    $display("bench: %0d lines lost in a hold of %0d lines, break at line %0d, last line %0d", lost, held.size() / ENTRIES_PER_LINE, break_line, last_line);
    if (lost == 0 || break_line < 6 || last_line <= break_line) begin
      fail("no line with break between two full lines after the hold");
      return;
    end
    for (int line = break_line - 2; line < break_line; line++) begin
      for (int position = 0; position < ENTRIES_PER_LINE; position++) begin
        ending.push_back(written_entry(line, position));
      end
    end
    parked[0] = written_entry(last_line, 10);
    parked[1] = written_entry(last_line, 9);
    set_ctrl(CTRL_REPLAY);
    u_model.recording = 0;
    wait_mc(300);

    // streams 0 and 1 end at the open line, stream 2 runs towards the break, stream 3 beside it
    u_mesh.idle_percent = 0;
    u_mesh.enable = 1;
    send(parked[0]);
    wait_mc(12);
    send(parked[1]);
    wait_mc(12);
    send(ending[2]);
    wait_mc(12);
    send(beside[0]);
    wait_mc(20);
    if (u_model.prefetched(written_entry(last_line, 11)) == 0 || u_model.prefetched(written_entry(last_line, 10)) == 0
        || u_model.prefetched(ending[3]) == 0 || u_model.prefetched(beside[1]) == 0) begin
      fail("four triggers with free line registers did not start four streams");
    end

    // stream 2 reads the line with break at the end of its second line, stream 3 runs on
    for (int position = 0; position < 12; position++) begin
      send(ending[3 + position]);
      wait_mc(2);
      if (position % 2 == 1) begin
        send(beside[1 + position / 2]);
        wait_mc(2);
      end
    end

    // its range starts at its expected entry
    prefetch_count = u_model.prefetched(ending[17]);
    send(ending[16]);
    wait_mc(30);
    if (u_model.prefetched(ending[17]) != prefetch_count) begin
      fail($sformatf("a stream started at %h, inside the range of a stream confirmed up to %h", ending[17], ending[14]));
    end

    // stream 3 follows its chain
    send_paced(beside, 7, 47, 4);
    wait_mc(60);
    expect_prefetched("stream beside a chain that ended", beside, 1, 47);
    for (int position = 0; position < ENTRIES_PER_LINE; position++) begin
      if (u_model.prefetched(written_entry(break_line, position)) != 0) begin
        fail($sformatf("%h of line %0d, which has break set, was prefetched", written_entry(break_line, position), break_line));
      end
    end
    wait_mc(300);
    test_drained_slot(break_line - 1, last_line);
    drain();
    final_history_check();
    check_counters();
  endtask

  // Eight streams start, the one in slot 3 drains and a ninth trigger follows,
  // all within one 64-cycle window so that no stream is freed as idle. Every
  // miss but the triggers confirms a stream, so a replaced stream shows as one
  // lookup more.
  task automatic test_drained_slot(int ending_line, int last_line);
    logic [39:0] triggers [$];
    logic [31:0] lookups_before;
    logic [31:0] lookups_after;
    read_counter(COUNT_LOOKUPS, lookups_before);
    for (int position = 10; position >= 8; position--) begin
      triggers.push_back(written_entry(last_line, position));
    end
    triggers.push_back(written_entry(ending_line, 10));
    for (int position = 7; position >= 3; position--) begin
      triggers.push_back(written_entry(last_line, position));
    end

    // The chain read of slot 3 takes the cache port about eleven cycles after
    // its trigger, so the next trigger waits eight cycles to keep its lookup.
    u_mesh.enable = 1;
    for (int index = 0; index < 8; index++) begin
      send(triggers[index]);
      wait_mc(index == 3 ? 8 : 5);
    end

    // slot 3 ends at the break and drains, then the ninth takes the free slot
    wait_mc(3);
    send(written_entry(ending_line, 11));
    wait_mc(2);
    send(triggers[8]);
    wait_mc(12);

    // the first stream still expects the end of the last line
    send(written_entry(last_line, 11));
    wait_mc(SNAPSHOT_AGE + SNAPSHOT_LAG);
    read_counter(COUNT_LOOKUPS, lookups_after);
    if (lookups_after - lookups_before != 32'(triggers.size())) begin
      fail($sformatf("%0d lookups for %0d triggers among confirmed misses: a live stream was replaced while a slot was free", lookups_after - lookups_before, triggers.size()));
    end
  endtask

  task automatic expect_error(string what, logic [11:0] address, logic write, logic [31:0] data, logic [2:0] size);
    int number;
    number = u_ahb.post(address, write, data, size);
    u_ahb.finish(number);
    if (!u_ahb.result_error[number]) begin
      fail($sformatf("%s at 0x%03h got OKAY, expected ERROR", what, address));
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    u_ahb.get(address, data);
    if (data != expected) begin
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data, expected));
    end
  endtask

  // a counter read in traffic lies between the count at the read and the count a snapshot age before
  task automatic check_snapshot_age();
    logic [31:0] value;
    longint posted;
    longint oldest;
    longint newest;
    for (int sample = 0; sample < 8; sample++) begin
      wait_mc(1 + $urandom_range(20));
      posted = mc_edges;
      oldest = prefetch_ring[(posted - SNAPSHOT_AGE - 3) % RING];
      read_counter(COUNT_PREFETCHES, value);
      newest = prefetches_since_mc_reset;
      if (longint'(value) < oldest || longint'(value) > newest) begin
        fail($sformatf("prefetches counter %0d read at edge %0d, count was %0d %0d edges before and is %0d now", value, posted, oldest, SNAPSHOT_AGE + 3, newest));
      end
      if (oldest == newest) begin
        fail("no prefetch traffic for the snapshot age check");
      end
    end
  endtask

  // register map, access rules and error responses
  task automatic test_registers();
    setup_t value;
    register_t info;
    logic [31:0] data;
    logic [31:0] status;
    int numbers [$];
    longint prefetches_before;
    logic [11:0] unmapped [6] = '{12'h028, 12'h02C, 12'h03C, 12'h084, 12'h100, 12'hFFC};
    watchdog_us = 60.0;
    value = default_setup();

    // reset values, before any write
    rst_mc_n = 1'b0;
    rst_mesh_n = 1'b0;
    rst_fab_n = 1'b0;
    #100;
    started = 1;
    rst_fab_n = 1'b1;
    rst_mesh_n = 1'b1;
    rst_mc_n = 1'b1;
    u_controller.active = 1;
    mesh_monitor = 1;
    apply_setup(value);
    u_model.hist_base = '0;
    u_model.index_base = '0;
    for (int register = 0; register < REGISTERS - 1; register++) begin
      info = register_info(register);
      expect_register(info.offset, info.reset);
    end
    wait_ready();
    read_status(status);
    if (!status[STATUS_CFG_LOADED] || status[STATUS_INIT_BUSY] || status[STATUS_QUIET] || !status[STATUS_MD_IDLE] || status[31:4] != 0) begin
      fail($sformatf("STATUS 0x%08h after startup, expected cfg_loaded and md_idle only", status));
    end
    for (int counter = 0; counter < COUNTERS; counter++) begin
      expect_register(REG_COUNTERS + 12'(4 * counter), 32'h0);
    end

    // read and write, reserved bits read zero
    for (int register = 1; register < REGISTERS - 1; register++) begin
      info = register_info(register);
      u_ahb.set(info.offset, 32'hFFFF_FFFF);
      expect_register(info.offset, info.mask);
      u_ahb.set(info.offset, 32'hA5C3_5A3C);
      expect_register(info.offset, 32'hA5C3_5A3C & info.mask);
      u_ahb.set(info.offset, 32'h0);
      expect_register(info.offset, 32'h0);
    end

    // a lone write with no transfer in flight has no wait state
    wait_fab(40);
    numbers.delete();
    numbers.push_back(u_ahb.post(REG_CHAIN_DEPTH, 1'b1, 32'h5, 3'd2));
    u_ahb.finish(numbers[0]);
    if (u_ahb.result_waits[numbers[0]] != 0) begin
      fail($sformatf("lone write took %0d wait states", u_ahb.result_waits[numbers[0]]));
    end
    wait_fab(40);

    // errors change nothing
    u_ahb.set(REG_CTRL, 32'h0000_0020);
    expect_error("write to ID", REG_ID, 1'b1, 32'h1234_5678, 3'd2);
    expect_error("write to STATUS", REG_STATUS, 1'b1, 32'hFFFF_FFFF, 3'd2);
    expect_error("write to a counter", REG_COUNTERS, 1'b1, 32'h1, 3'd2);
    expect_error("write to a counter", REG_COUNTERS + 12'h03C, 1'b1, 32'h1, 3'd2);
    expect_error("write to a counter", REG_COUNTERS + 12'h040, 1'b1, 32'h1, 3'd2);
    foreach (unmapped[index]) begin
      expect_error("read of an unmapped offset", unmapped[index], 1'b0, 32'h0, 3'd2);
      expect_error("write to an unmapped offset", unmapped[index], 1'b1, 32'h1, 3'd2);
    end
    expect_error("byte write", REG_CTRL, 1'b1, 32'h7, 3'd0);
    expect_error("halfword write", REG_CTRL, 1'b1, 32'h7, 3'd1);
    expect_error("doubleword write", REG_CTRL, 1'b1, 32'h7, 3'd3);
    expect_error("byte read", REG_ID, 1'b0, 32'h0, 3'd0);
    expect_error("unaligned write", REG_CTRL + 12'h1, 1'b1, 32'h7, 3'd2);
    expect_error("unaligned read", REG_ID + 12'h2, 1'b0, 32'h0, 3'd2);
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_CTRL, 32'h0000_0020);
    expect_register(REG_COUNTERS, 32'h0);

    // IDLE and BUSY are zero-wait OKAY and write nothing
    numbers.delete();
    numbers.push_back(u_ahb.post(REG_CTRL, 1'b1, 32'h7, 3'd2, 2'b00));
    numbers.push_back(u_ahb.post(REG_CTRL, 1'b1, 32'h7, 3'd2, 2'b01));
    u_ahb.finish(numbers[1]);
    wait_fab(4);
    expect_register(REG_CTRL, 32'h0000_0020);

    // reads are zero-wait, back-to-back writes wait for the crossing
    numbers.delete();
    for (int depth = 1; depth <= 6; depth++) begin
      numbers.push_back(u_ahb.post(REG_CHAIN_DEPTH, 1'b1, 32'(depth), 3'd2));
    end
    numbers.push_back(u_ahb.post(REG_CHAIN_DEPTH, 1'b0, 32'h0, 3'd2));
    numbers.push_back(u_ahb.post(REG_ID, 1'b0, 32'h0, 3'd2));
    u_ahb.finish(numbers[numbers.size() - 1]);
    foreach (numbers[index]) begin
      if (u_ahb.result_error[numbers[index]]) begin
        fail($sformatf("pipelined transfer %0d got an error", index));
      end
      if (u_ahb.result_waits[numbers[index]] > 6) begin
        fail($sformatf("pipelined transfer %0d held %0d cycles, limit 6", index, u_ahb.result_waits[numbers[index]]));
      end
    end
    if (u_ahb.result_data[numbers[6]] != 32'd6 || u_ahb.result_waits[numbers[6]] != 0) begin
      fail($sformatf("CHAIN_DEPTH read 0x%0h after %0d waits, expected 6 with none", u_ahb.result_data[numbers[6]], u_ahb.result_waits[numbers[6]]));
    end
    if (u_ahb.result_data[numbers[7]] != ID_VALUE || u_ahb.result_waits[numbers[7]] != 0) begin
      fail("ID read in a pipeline wrong or delayed");
    end

    // configuration written while misses flow
    write_setup(value);
    apply_setup(value);
    wait_mc(16);
    u_model.recording = 1;
    feed_sequence = make_group(30, 240);
    u_mesh.enable = 1;
    start_feeding();
    wait_mc(1200);
    u_ahb.set(REG_CHAIN_DEPTH, 32'd9);
    check_snapshot_age();

    // threshold lowered below the queue level, checked from one edge after the latest apply
    u_controller.dq_level = 6'd44;
    wait_mc(8);
    value.dq_threshold = 40;
    u_ahb.set(REG_SCHED, sched_value(value));
    wait_mc(CONFIG_EDGES + 1);
    u_controller.dq_threshold = 40;
    wait_mc(100);
    u_controller.dq_level = 6'd0;
    wait_mc(300);

    // replay off frees the streams, only the three requests in the port may follow
    u_ahb.set(REG_CTRL, CTRL_RECORD | (32'd5 << 4));
    wait_mc(CONFIG_EDGES + 1);
    prefetches_before = u_controller.pf_transfers;
    wait_mc(300);
    if (u_controller.pf_transfers > prefetches_before + 3) begin
      fail($sformatf("%0d prefetches after replay_enable was cleared, at most 3 may follow", u_controller.pf_transfers - prefetches_before));
    end
    u_ahb.set(REG_CTRL, CTRL_RECORD | CTRL_REPLAY | (32'd5 << 4));
    prefetches_before = u_controller.pf_transfers;
    wait_mc(1500);
    if (u_controller.pf_transfers == prefetches_before) begin
      fail("no prefetch after replay_enable was set again");
    end

    // recording off and on again
    set_ctrl_in_traffic(CTRL_REPLAY | (32'd5 << 4));
    wait_mc(500);
    set_ctrl_in_traffic(CTRL_RECORD | CTRL_REPLAY | (32'd5 << 4));
    wait_mc(800);
    stop_feeding();
    final_history_check();
    check_counters();
  endtask

  // pulse one reset pin, its edges placed in real time
  task automatic pulse_mesh_reset(real length_ns);
    rst_mesh_n = 1'b0;
    #(length_ns);
    rst_mesh_n = 1'b1;
  endtask

  // misses still in the fifo when its reset acts are open
  task automatic mesh_reset_in_traffic(real length_ns);
    fork
      pulse_mesh_reset(length_ns);
      begin
        repeat (4) @(posedge clk_mesh);
        u_model.loosen_recent(20);
      end
    join
  endtask

  // the clk_mc side forgets everything, dram keeps it
  task automatic mc_reset_begin();
    u_model.mc_reset();
    u_model.uncertain = 0;
    u_controller.mc_reset();
    quiet_returns = 0;
    quiet_dropped = 0;
    returns_after_release = 0;
  endtask

  // after the sweep, history starts again from a clean epoch
  task automatic mc_reset_settle();
    logic [31:0] dropped;
    wait_ready();
    u_mesh.enable = 0;
    drain();
    read_counter(COUNT_RETURNS_DROPPED, dropped);
    if (longint'(dropped) < quiet_returns || longint'(dropped) > returns_after_release) begin
      fail($sformatf("returns_dropped %0d after rst_mc_n, %0d returns in the quiet period, %0d in all", dropped, quiet_returns, returns_after_release));
    end
    quiet_dropped = int'(dropped);
    u_model.mc_reset();
    u_model.recording = setup.ctrl[0];
  endtask

  task automatic history_burst(int group, int count);
    logic [39:0] addresses [$];
    addresses = make_group(group, count, 0);
    foreach (addresses[index]) begin
      send(addresses[index]);
    end
    u_mesh.enable = 1;
    drain();
  endtask

  // six sequences interleaved at one miss every one to three cycles, every miss sampled
  localparam int INTERLEAVED = 6;

  // a gap of 0 draws each gap from 1 to 3 cycles
  task automatic interleaved_pass(logic [39:0] groups [INTERLEAVED] [$], int gap);
    for (int position = 0; position < 48; position++) begin
      for (int group = 0; group < INTERLEAVED; group++) begin
        send(groups[group][position]);
        wait_mc(gap > 0 ? gap : 1 + $urandom_range(2));
      end
    end
  endtask

  task automatic test_interleaved();
    setup_t value;
    logic [39:0] groups [INTERLEAVED] [$];
    int earlier [INTERLEAVED] [48];
    int covered;
    int counted;
    watchdog_us = 60.0;
    value = default_setup();
    value.ctrl = CTRL_RECORD | CTRL_REPLAY | (32'd0 << 4);
    for (int group = 0; group < INTERLEAVED; group++) begin
      groups[group] = make_group(14 + group, 48);
    end
    power_on(value);

    // learn the sequences one after the other
    u_mesh.idle_percent = 75;
    u_mesh.enable = 1;
    for (int group = 0; group < INTERLEAVED; group++) begin
      foreach (groups[group][position]) begin
        send(groups[group][position]);
      end
    end
    wait_mc(1300);
    drain();
    wait_md_idle();

    // two rounds of one pass per gap, the last with a random gap of one to three cycles
    set_ctrl(CTRL_REPLAY);
    u_model.recording = 0;
    u_model.repeat_window = INTERLEAVED * 48 / 2;
    u_mesh.idle_percent = 0;
    u_mesh.enable = 1;
    for (int pass = 0; pass < 8; pass++) begin
      int gap;
      string pace;
      gap = (pass % 4 == 3) ? 0 : pass % 4 + 1;
      pace = (gap == 0) ? "1 to 3" : $sformatf("%0d", gap);
      for (int group = 0; group < INTERLEAVED; group++) begin
        for (int position = 0; position < 48; position++) begin
          earlier[group][position] = u_model.prefetched(groups[group][position]);
        end
      end
      interleaved_pass(groups, gap);
      wait_mc(100);
      covered = 0;
      counted = 0;
      for (int group = 0; group < INTERLEAVED; group++) begin
        for (int position = 4; position < 48; position++) begin
          counted++;
          covered += (u_model.prefetched(groups[group][position]) > earlier[group][position]);
        end
      end
      $display("bench: gap %s, %0d of %0d positions prefetched with %0d interleaved streams", pace, covered, counted, INTERLEAVED);
      if (covered * 4 < counted) begin
        fail($sformatf("gap %s: only %0d of %0d positions prefetched with %0d streams", pace, covered, counted, INTERLEAVED));
      end

      // every stream is freed before the next pass
      wait_mc(200);
      u_model.forget_prefetches();
    end
    drain();
    final_history_check();
    check_counters();
  endtask

  // each reset alone and together, in traffic and across crossings
  task automatic test_resets();
    setup_t value;
    logic [31:0] data;
    logic [31:0] misses_before;
    logic error;
    int number;
    watchdog_us = 320.0;
    value = default_setup();
    value.ctrl = CTRL_RECORD | CTRL_REPLAY | (32'd5 << 4);
    value.hist_base = '0;
    value.index_base = 40'h00_0001_0000;
    u_controller.latency_min = 100;
    u_controller.latency_max = 700;
    feed_sequence = make_group(40, 300);
    power_on(value);
    u_mesh.enable = 1;
    start_feeding();
    wait_mc(900);

    // rst_mesh_n alone in traffic, at its minimum length
    $display("bench: %0t rst_mesh_n alone in traffic, at its minimum length", $time);
    mesh_reset_in_traffic(20.0);
    wait_mc(400 + $urandom_range(20));
    mesh_reset_in_traffic(20.0);
    wait_mc(300);

    // rst_mesh_n swept across the transfer of one miss
    $display("bench: %0t rst_mesh_n swept across the transfer of one miss", $time);
    stop_feeding();
    for (int step = 0; step < 12; step++) begin
      longint taken;
      taken = u_model.taken_total();
      send(make_address(41, step));
      u_mesh.enable = 1;
      while (u_model.taken_total() == taken) begin
        @(posedge clk_mesh);
      end
      #(0.45 * step);
      mesh_reset_in_traffic(20.0);
      wait_mc(30);
      history_burst(42 + step, 11);
    end
    drain();
    final_history_check();

    // rst_mc_n alone in traffic, with bucket reads in flight
    $display("bench: %0t rst_mc_n alone in traffic, with bucket reads in flight", $time);
    set_ctrl(CTRL_RECORD | CTRL_REPLAY | CTRL_INDEX | (32'd2 << 4));
    feed_sequence = make_group(60, 2000, 0);
    u_mesh.enable = 1;
    start_feeding();
    wait_mc(1500);
    for (int cycle = 0; cycle < 3000 && u_controller.reads_outstanding() < 2; cycle++) begin
      wait_mc(1);
    end
    $display("bench: rst_mc_n with %0d reads outstanding", u_controller.reads_outstanding());
    mc_reset_begin();
    rst_mc_n = 1'b0;
    #40;
    rst_mc_n = 1'b1;
    wait_mc(600);
    stop_feeding();
    mc_reset_settle();
    u_mesh.enable = 1;
    start_feeding();
    wait_mc(1500);
    stop_feeding();
    final_history_check();
    check_counters();

    // rst_fab_n alone in traffic, without index traffic
    $display("bench: %0t rst_fab_n alone in traffic, without index traffic", $time);
    set_ctrl(CTRL_RECORD | CTRL_REPLAY | (32'd5 << 4));
    feed_sequence = make_group(61, 300, 0);
    u_mesh.enable = 1;
    start_feeding();
    wait_mc(800);
    read_counter(COUNT_MISSES, misses_before);
    u_model.uncertain = 1;
    u_model.loosen_recent(24);
    rst_fab_n = 1'b0;
    #40;
    rst_fab_n = 1'b1;
    number = u_ahb.post(REG_ID, 1'b0, 32'h0);
    u_ahb.finish(number);
    if (u_ahb.result_error[number] || u_ahb.result_data[number] != ID_VALUE) begin
      fail("ID read in the first cycle after rst_fab_n failed");
    end
    expect_register(REG_CTRL, 32'h0000_0050);
    expect_register(REG_HIST_SIZE, 32'h0000_1000);
    wait_ready();
    wait_mc(64);
    read_counter(COUNT_MISSES, data);
    if (data <= misses_before) begin
      fail($sformatf("misses counter %0d after rst_fab_n, %0d before: counters must keep counting", data, misses_before));
    end
    u_model.recording = 0;
    wait_mc(40);
    u_model.uncertain = 0;
    apply_setup(value);
    u_model.uncertain = 1;
    write_setup(value);
    wait_mc(48);
    u_model.recording = 1;
    u_model.uncertain = 0;
    wait_mc(1000);
    stop_feeding();
    final_history_check();

    // reset swept across a configuration transfer
    $display("bench: %0t reset swept across a configuration transfer", $time);
    for (int step = 0; step < 16; step++) begin
      bit fabric;
      logic [39:0] base;
      fabric = step[0];
      set_ctrl(32'd5 << 4);
      wait_md_idle();
      base = 40'h00_0100_0000 + 40'(step) * 40'h1_0000;
      number = u_ahb.post(REG_HIST_BASE_LO, 1'b1, base[31:0]);
      u_ahb.finish(number);
      #(1.4 * (step / 2));
      if (fabric) begin
        rst_fab_n = 1'b0;
        #40;
        rst_fab_n = 1'b1;
        wait_fab(4);
        expect_register(REG_HIST_BASE_LO, 32'h0);
        base = 40'h00_0200_0000 + 40'(step) * 40'h1_0000;
        value.hist_base = base;
        write_setup(value);
        apply_setup(value);
        wait_mc(16);
        u_model.recording = 1;
      end else begin
        mc_reset_begin();
        rst_mc_n = 1'b0;
        #20;
        // a write while the crossing is in reset completes at once and is resent
        base = base + 40'h100;
        number = u_ahb.post(REG_HIST_BASE_LO, 1'b1, base[31:0]);
        u_ahb.finish(number);
        if (u_ahb.result_waits[number] != 0 || u_ahb.result_error[number]) begin
          fail($sformatf("write during rst_mc_n took %0d waits", u_ahb.result_waits[number]));
        end
        expect_register(REG_STATUS, 32'h0);
        expect_register(REG_COUNTERS + 12'(4 * COUNT_MISSES), 32'h0);
        #20;
        rst_mc_n = 1'b1;
        value.hist_base = base;
        apply_setup(value);
        setup.ctrl = 32'd5 << 4;
        mc_reset_settle();
        set_ctrl(CTRL_RECORD | CTRL_REPLAY | (32'd5 << 4));
        u_model.recording = 1;
      end
      history_burst(70 + step, 24);
      wait_md_idle();
      final_history_check();
    end

    // all three together at their minimum lengths, from traffic
    $display("bench: %0t all three together at their minimum lengths, from traffic", $time);
    for (int round = 0; round < 2; round++) begin
      set_ctrl(CTRL_RECORD | CTRL_REPLAY | CTRL_INDEX | (32'd3 << 4));
      feed_sequence = make_group(90 + round, 400, 0);
      u_mesh.enable = 1;
      start_feeding();
      wait_mc(700 + $urandom_range(300));
      mc_reset_begin();
      u_model.uncertain = 1;
      fork
        begin
          #(0.1 * $urandom_range(50));
          rst_mesh_n = 1'b0;
          #20;
          rst_mesh_n = 1'b1;
        end
        begin
          #(0.1 * $urandom_range(50));
          rst_mc_n = 1'b0;
          #40;
          rst_mc_n = 1'b1;
        end
        begin
          #(0.1 * $urandom_range(50));
          rst_fab_n = 1'b0;
          #40;
          rst_fab_n = 1'b1;
          number = u_ahb.post(REG_ID, 1'b0, 32'h0);
        end
      join
      u_ahb.finish(number);
      if (u_ahb.result_error[number] || u_ahb.result_data[number] != ID_VALUE) begin
        fail("ID read in the first cycle after all resets failed");
      end
      wait_mc(300);
      stop_feeding();
      value.hist_base = 40'h00_0300_0000 + 40'(round) * 40'h1_0000;
      apply_setup(value);
      write_setup(value);
      setup = value;
      mc_reset_settle();
      u_model.uncertain = 0;
      u_model.recording = 1;
      history_burst(95 + round, 60);
      wait_md_idle();
      final_history_check();
      check_counters();
    end
  endtask


  // repaired rules of replay, metadata and configuration
  `include "tpf_tb_replay_tests.svh"
  `include "tpf_tb_metadata_tests.svh"
  `include "tpf_tb_return_tests.svh"

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    phase_mc = 0.01 * $urandom_range(100);
    phase_mesh = 0.01 * $urandom_range(90);
    phase_fab = 0.01 * $urandom_range(250);
    case (test_name)
      "workload": test_workload();
      "replay": test_replay();
      "index_swap": test_index_swap();
      "md_miss": test_md_miss();
      "yield": test_yield();
      "wrap": test_wrap();
      "streams": test_streams();
      "interleaved": test_interleaved();
      "slots": test_slots_alone();
      "chains": test_chains();
      "registers": test_registers();
      "resets": test_resets();
      "catch_up": test_catch_up();
      "one_issue": test_one_issue();
      "lookup_count": test_lookup_count();
      "fab_reset_queue": test_fab_reset_queue();
      "region_change": test_region_change();
      "return_burst": test_return_burst();
      "five_streams": test_five_streams();
      "eight_streams": test_eight_streams();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
