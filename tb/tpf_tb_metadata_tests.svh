  // regions that software configured, where every metadata command must go
  bit region_check = 0;
  logic [39:0] region_base [$];
  int region_lines [$];
  int region_faults = 0;
  bit region_valid_before = 0;
  bit region_transfer_before = 0;

  task automatic allow_regions(setup_t value);
    region_base = '{value.hist_base, value.index_base};
    region_lines = '{value.hist_size < 2 ? 2 : value.hist_size, INDEX_SETS};
  endtask

  function automatic bit in_configured_region(logic [39:0] address);
    foreach (region_base[index]) begin
      logic [39:0] offset;
      offset = address - region_base[index];
      if (offset < 40'(region_lines[index])) begin
        return 1;
      end
    end
    return 0;
  endfunction

  always @(posedge clk_mc) begin
    bit command_new;
    command_new = mc_md_valid && (!region_valid_before || region_transfer_before);
    if (region_check && rst_mc_n && command_new && !in_configured_region(mc_md_addr)) begin
      region_faults++;
      if (region_faults <= 8) begin
        fail($sformatf("metadata %s of %h lies outside the regions that software configured", mc_md_write ? "write" : "read", mc_md_addr));
      end
    end
    region_valid_before = mc_md_valid;
    region_transfer_before = mc_md_valid && mc_md_ready;
  end

  // one miss every given number of clk_mesh cycles
  task automatic send_spaced(logic [39:0] addresses [$], int first, int last, int mesh_cycles);
    u_mesh.enable = 1;
    for (int index = first; index <= last; index++) begin
      send(addresses[index]);
      repeat (mesh_cycles) @(posedge clk_mesh);
    end
  endtask

  // history starts again from line 0 once clk_mc holds a new region
  task automatic restart_history(setup_t value);
    u_model.mc_reset();
    apply_setup(value);
    allow_regions(value);
  endtask

  // queued history lines and bucket operations across rst_fab_n alone
  task automatic test_fab_reset_queue();
    setup_t value;
    logic [39:0] misses [$];
    logic [39:0] more [$];
    logic [10:0] sets [4];
    logic [31:0] status;
    watchdog_us = 80.0;
    value = default_setup();
    value.ctrl = CTRL_RECORD | CTRL_REPLAY | CTRL_INDEX | (32'd0 << 4);
    value.hist_base = 40'h5c_2000_0000;
    value.index_base = $urandom_range(1) ? 40'hff_ffff_fc04 : 40'h70_6450_f30d;
    foreach (sets[index]) begin
      sets[index] = 11'($urandom_range(2047));
    end
    for (int index = 0; index < 400; index++) begin
      misses.push_back(address_in_set(sets[index % 4], 100 + index % 4, index));
    end
    power_on(value);
    allow_regions(value);
    region_check = 1;

    // lines and evictions queue behind a controller that holds mc_md_ready low
    u_mesh.enable = 1;
    foreach (misses[index]) begin
      send(misses[index]);
    end
    wait_mc(100 + $urandom_range(200));
    u_controller.md_ready_percent = 0;
    wait_mc(50 + $urandom_range(150));
    $display("bench: %0t rst_fab_n with mc_md_ready low", $time);
    u_model.uncertain = 1;
    u_model.loosen_recent(24);
    rst_fab_n = 1'b0;
    #(40.0 + 0.1 * $urandom_range(350));
    rst_fab_n = 1'b1;
    wait_mc(40);
    u_model.recording = 0;
    u_model.uncertain = 0;
    wait_mc(160);
    u_controller.md_ready_percent = 100;

    // bases written back in two halves while the queued work drains
    wait_mc($urandom_range(40));
    u_ahb.set(REG_HIST_BASE_LO, value.hist_base[31:0]);
    u_ahb.set(REG_HIST_BASE_HI, {24'b0, value.hist_base[39:32]});
    u_ahb.set(REG_INDEX_BASE_LO, value.index_base[31:0]);
    u_ahb.set(REG_INDEX_BASE_HI, {24'b0, value.index_base[39:32]});
    u_ahb.set(REG_SCHED, sched_value(value));
    read_status(status);
    if (status[STATUS_INIT_BUSY]) begin
      $display("bench: %0t a half-written base reached clk_mc after the queued work", $time);
      restart_history(value);
      wait_ready();
    end
    drain();
    wait_md_idle();
    if (u_controller.history_writes == 0) begin
      fail("no history line was written across the reset");
    end

    // recording again, at the same region
    value.ctrl = CTRL_RECORD | CTRL_REPLAY | CTRL_INDEX | (32'd0 << 4);
    set_ctrl(value.ctrl);
    u_model.recording = 1;
    more = make_group(104, 120);
    foreach (more[index]) begin
      send(more[index]);
    end
    u_mesh.enable = 1;
    drain();
    final_history_check();
    check_counters();
  endtask

  // new HIST_BASE, then new HIST_SIZE, each with the enables clear and md_idle set
  task automatic test_region_change();
    setup_t value;
    logic [39:0] misses [$];
    logic [39:0] foreign [$];
    logic [39:0] more [$];
    logic [39:0] trigger;
    logic [511:0] copied;
    logic [511:0] planted;
    bit set_used [logic [10:0]];
    int lines;
    int extra;
    watchdog_us = 120.0;
    value = default_setup();
    value.ctrl = CTRL_RECORD | CTRL_REPLAY | (32'd0 << 4);

    // 270 lines, so that lines 10 and 11 have left the metadata cache; the
    // trigger, entry 5 of line 10, is the only miss of its index set
    misses = make_group(110, 12 * 270, 0);
    foreach (misses[index]) begin
      set_used[index_set(misses[index])] = 1;
    end
    for (int index = 0; index < 4096; index++) begin
      trigger = address_in_set(11'($urandom_range(2047)), 111, index);
      if (!set_used.exists(index_set(trigger))) begin
        break;
      end
    end
    misses[12 * 10 + 5] = trigger;
    power_on(value);
    allow_regions(value);
    region_check = 1;
    u_mesh.enable = 1;
    foreach (misses[index]) begin
      send(misses[index]);
    end
    drain();
    set_ctrl(32'h0);
    u_model.recording = 0;
    wait_md_idle();

    // a new base whose lines 10 and 11 the block never wrote
    copied = u_controller.dram_value(value.hist_base + 40'd10);
    if (line_entry(copied, 5) != trigger) begin
      fail($sformatf("line 10 entry 5 holds %h, expected the trigger %h", line_entry(copied, 5), trigger));
    end
    foreign = make_group(112, 12, 0);
    planted = '0;
    foreach (foreign[position]) begin
      planted[40 * position +: 40] = foreign[position];
    end
    planted[511:480] = {22'h3f_fff0, 5'd0, 1'b0, 4'd12};
    value.hist_base = 40'h00_6000_0000;
    u_controller.dram[value.hist_base + 40'd10] = copied;
    u_controller.dram[value.hist_base + 40'd11] = planted;
    $display("bench: %0t HIST_BASE moved to %h", $time, value.hist_base);
    u_ahb.set(REG_HIST_BASE_LO, value.hist_base[31:0]);
    u_ahb.set(REG_HIST_BASE_HI, {24'b0, value.hist_base[39:32]});
    restart_history(value);
    wait_ready();
    set_ctrl(value.ctrl);
    u_model.recording = 1;
    send(trigger);
    u_mesh.enable = 1;
    drain();
    wait_mc(300);
    foreach (foreign[position]) begin
      if (u_model.prefetched(foreign[position]) != 0) begin
        fail($sformatf("%h, entry %0d of a line that the block never wrote, was prefetched", foreign[position], position));
      end
    end
    more = make_group(113, 71, 0);
    send_spaced(more, 0, more.size() - 1, 3);
    drain();
    final_history_check();

    // line n open, then a region of 4 to 20 lines
    value.ctrl = CTRL_RECORD | (32'd5 << 4);
    set_ctrl(value.ctrl);
    lines = 25 + $urandom_range(35);
    extra = 1 + $urandom_range(10);
    misses = make_group(114, 12 * lines + extra, 0);
    send_spaced(misses, 0, misses.size() - 1, 3);
    drain();
    set_ctrl(32'h0);
    u_model.recording = 0;
    wait_md_idle();
    value.hist_size = 4 + $urandom_range(16);
    $display("bench: %0t HIST_SIZE %0d with line %0d open", $time, value.hist_size, 6 + lines);
    u_ahb.set(REG_HIST_SIZE, 32'(value.hist_size));
    restart_history(value);
    wait_ready();
    set_ctrl(value.ctrl);
    u_model.recording = 1;
    more = make_group(115, 72, 0);
    send_spaced(more, 0, more.size() - 1, 3);
    drain();
    final_history_check();
    if (u_model.line_sequence != 6) begin
      fail($sformatf("%0d lines written in the region of %0d lines, expected 6", u_model.line_sequence, value.hist_size));
    end

    // a bucket entry kept in DRAM from the larger region comes back in a swap
    set_ctrl(32'h0);
    u_model.recording = 0;
    wait_md_idle();
    more = make_group(116, 1, 0);
    trigger = more[0];
    planted = '0;
    planted[38:0] = {1'b1, index_tag(trigger), 22'd300, 4'd0};
    u_controller.dram[value.index_base + 40'(index_set(trigger))] = planted;
    set_ctrl(CTRL_REPLAY | CTRL_INDEX | (32'd5 << 4));
    send_spaced(more, 0, 0, 3);
    drain();
    wait_mc(200);
    send_spaced(more, 0, 0, 3);
    drain();
    wait_mc(200);
    if (u_controller.bucket_reads == 0) begin
      fail("the bucket of the kept entry was never read");
    end
    final_history_check();
    check_counters();
  endtask

  // a confirmed sampled miss reads the index and is no lookup
  task automatic test_lookup_count();
    setup_t value;
    logic [39:0] misses [$];
    logic [31:0] lookups;
    watchdog_us = 40.0;
    value = default_setup();
    value.ctrl = CTRL_RECORD | CTRL_REPLAY | (32'd0 << 4);
    misses = make_group(120, 24);
    power_on(value);
    u_mesh.enable = 1;
    send_spaced(misses, 0, 23, 12);
    wait_mc(100);
    send_spaced(misses, 0, 23, 20);
    drain();
    wait_mc(100);
    expect_prefetched("second pass", misses, 1, 23);
    wait_mc(SNAPSHOT_AGE + SNAPSHOT_LAG);
    read_counter(COUNT_LOOKUPS, lookups);
    if (lookups != 32'd25) begin
      fail($sformatf("lookups %0d, expected 25: 24 misses of the first pass and the trigger", lookups));
    end
    final_history_check();
    check_counters();
  endtask
