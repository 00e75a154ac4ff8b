  // lines completed and written while sixteen returns arrive back to back
  longint burst_history_writes = 0;
  longint burst_breaks = 0;
  longint burst_waiting_max = 0;
  bit burst_monitor = 0;

  // The estimate counts every line completed by a taken miss and not yet
  // written, less one per line written with break, so it is never below the
  // lines that wait in the packer and the write queue.
  always @(posedge clk_mc) begin
    if (burst_monitor) begin
      longint waiting;
      if (mc_md_valid && mc_md_ready && mc_md_write && mc_md_addr - setup.hist_base < 40'(setup.hist_size)) begin
        burst_history_writes++;
        if (line_break(mc_md_wdata)) begin
          burst_breaks++;
        end
      end
      waiting = taken_since_mc_reset / ENTRIES_PER_LINE - burst_history_writes - burst_breaks;
      if (waiting > burst_waiting_max) begin
        burst_waiting_max = waiting;
      end
    end
  end

  task automatic test_return_burst();
    setup_t value;
    logic [39:0] learnt [$];
    logic [39:0] shift [$];
    int shift_used;
    logic [31:0] lost;
    longint bursts_before;
    watchdog_us = 200.0;
    value = default_setup();
    value.ctrl = CTRL_RECORD | CTRL_REPLAY | (32'd3 << 4);
    learnt = make_group(80, 400 * ENTRIES_PER_LINE, 0);
    shift = make_group(81, 6 * ENTRIES_PER_LINE, 0);
    power_on(value);
    burst_monitor = 1;

    // learn 400 lines, more than the cache holds, so that streams chain through dram
    u_mesh.enable = 1;
    foreach (learnt[index]) begin
      send(learnt[index]);
      repeat ($urandom_range(20, 6)) @(posedge clk_mesh);
    end
    drain();
    wait_md_idle();

    // Six passes at one miss per cycle while recording continues. Reads follow
    // the line ends of the learnt pass, so a few other misses ahead of each
    // pass move the new line ends against the bursts, by two more each pass.
    u_controller.burst_returns = 1;
    bursts_before = u_controller.bursts;
    shift_used = 0;
    for (int pass = 0; pass < 6; pass++) begin
      repeat ((pass == 0) ? $urandom_range(11) : 2) begin
        send(shift[shift_used]);
        shift_used++;
      end
      foreach (learnt[index]) begin
        send(learnt[index]);
      end
    end
    u_mesh.enable = 1;
    drain();
    u_controller.burst_returns = 0;
    wait_md_idle();

    // The controller takes every command at once, so no read waits at the
    // port, and with fewer than sixteen lines waiting no packer slot can hold
    // a dirty line of 256 lines earlier.
    read_counter(COUNT_LINES_LOST, lost);
    $display("bench: %0d bursts of sixteen returns, %0d lines lost, %0d lines written with break, at most %0d lines waiting",
             u_controller.bursts - bursts_before, lost, u_model.broken_lines, burst_waiting_max);
    if (u_controller.bursts - bursts_before < 50) begin
      fail($sformatf("only %0d bursts of sixteen returns in six passes", u_controller.bursts - bursts_before));
    end
    if (burst_waiting_max >= 16) begin
      fail($sformatf("up to %0d lines waited, so the write queue may have been full", burst_waiting_max));
    end
    if (lost != 0) begin
      fail($sformatf("%0d history lines lost while the write queue had room", lost));
    end
    if (u_model.broken_lines != 0) begin
      fail($sformatf("%0d history lines written with break while the write queue had room", u_model.broken_lines));
    end
    final_history_check();
    check_counters();
  endtask
