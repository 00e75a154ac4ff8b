  // prefetches accepted against misses taken over a measured window
  task automatic measure_rate(string what, int warm_cycles, int measured_cycles, int percent);
    longint taken_start;
    longint prefetch_start;
    longint taken;
    longint prefetches;
    wait_mc(warm_cycles);
    taken_start = u_model.taken_total();
    prefetch_start = u_controller.pf_transfers;
    wait_mc(measured_cycles);
    taken = u_model.taken_total() - taken_start;
    prefetches = u_controller.pf_transfers - prefetch_start;
    $display("bench: %s, %0d misses and %0d prefetches in %0d cycles", what, taken, prefetches, measured_cycles);
    if (taken * 10 < 9 * longint'(measured_cycles)) begin
      fail($sformatf("%s: %0d misses in %0d cycles, not one a cycle", what, taken, measured_cycles));
    end
    if (prefetches * 100 < taken * percent) begin
      fail($sformatf("%s: %0d prefetches for %0d misses, below %0d%%", what, prefetches, taken, percent));
    end
  endtask

  // a learnt sequence at one miss per clk_mc cycle
  localparam int CATCH_UP_SEQUENCES = 3;

  task automatic test_catch_up();
    setup_t value;
    watchdog_us = 250.0;
    value = default_setup();
    value.ctrl = CTRL_RECORD | CTRL_REPLAY | (32'd5 << 4);
    u_controller.latency_min = 40;
    u_controller.latency_max = 40;
    u_controller.dq_level = 6'd0;
    power_on(value);

    // sample_shift 5, each sequence learnt from its own first passes
    for (int round = 0; round < CATCH_UP_SEQUENCES; round++) begin
      feed_sequence = make_group(90 + round, 1200, 0);
      u_model.repeat_window = feed_sequence.size() / 2;
      u_mesh.idle_percent = 0;
      u_mesh.enable = 1;
      start_feeding();
      measure_rate($sformatf("sample_shift 5, sequence %0d", round), 6000, 12000, 90);
      stop_feeding();
      u_model.forget_prefetches();
      wait_mc(300);
    end

    // sample_shift 0, learnt slowly, then back to back
    set_ctrl(CTRL_RECORD | CTRL_REPLAY | (32'd0 << 4));
    for (int round = 0; round < CATCH_UP_SEQUENCES; round++) begin
      feed_sequence = make_group(100 + round, 600, 0);
      u_model.repeat_window = 0;
      u_mesh.idle_percent = 0;
      u_mesh.enable = 1;
      foreach (feed_sequence[index]) begin
        send(feed_sequence[index]);
        repeat ($urandom_range(6, 20)) @(posedge clk_mesh);
      end
      drain();
      u_model.forget_prefetches();
      u_model.repeat_window = feed_sequence.size() / 2;
      u_mesh.enable = 1;
      start_feeding();
      measure_rate($sformatf("sample_shift 0, sequence %0d", round), 1200, 4800, 90);
      stop_feeding();
      u_model.forget_prefetches();
      wait_mc(300);
    end
    final_history_check();
    check_counters();
  endtask

  // prefetches of one address with no miss of it in between
  localparam int STREAM_IDLE_CYCLES = 64;
  localparam int FIFO_CYCLES = 8;

  bit repeat_watch = 0;
  int repeat_seen = 0;
  longint repeat_last_prefetch [logic [39:0]];
  longint repeat_last_miss [logic [39:0]];

  always @(posedge clk_mesh) begin
    if (repeat_watch && mesh_miss_valid && mesh_miss_ready) begin
      repeat_last_miss[mesh_miss_addr] = mc_edges;
    end
  end

  // A stream is freed after 64 idle cycles at the earliest, and then a new one
  // may issue its positions again, so only closer repeats are a fault. A miss
  // taken up to FIFO_CYCLES before a prefetch can leave the FIFO after it and
  // confirm it, so it counts as a miss in between.
  always @(posedge clk_mc) begin
    if (repeat_watch && mc_pf_valid && mc_pf_ready) begin
      if (repeat_last_prefetch.exists(mc_pf_addr)
          && mc_edges - repeat_last_prefetch[mc_pf_addr] < STREAM_IDLE_CYCLES
          && !(repeat_last_miss.exists(mc_pf_addr)
               && repeat_last_miss[mc_pf_addr] + FIFO_CYCLES >= repeat_last_prefetch[mc_pf_addr])) begin
        repeat_seen++;
        fail($sformatf("prefetch %h again %0d cycles after the last, with no miss of it in between", mc_pf_addr, mc_edges - repeat_last_prefetch[mc_pf_addr]));
      end
      repeat_last_prefetch[mc_pf_addr] = mc_edges;
    end
  end

  // one random interleaving of whole sequences, one miss every 0 to 4 clk_mesh cycles
  task automatic random_interleaving(address_list_t groups [$]);
    int next [$];
    int open [$];
    foreach (groups[group]) begin
      next.push_back(0);
      open.push_back(group);
    end
    while (open.size() > 0) begin
      int pick;
      int group;
      pick = $urandom_range(open.size() - 1);
      group = open[pick];
      send(groups[group][next[group]]);
      next[group]++;
      if (next[group] == groups[group].size()) begin
        open.delete(pick);
      end
      while (u_mesh.pending.size() > 0) begin
        @(posedge clk_mesh);
      end
      repeat ($urandom_range(0, 4)) @(posedge clk_mesh);
    end
  endtask

  // interleaved sequences recorded once and replayed in other orders
  localparam int ISSUE_ROUNDS = 3;
  localparam int ISSUE_SEQUENCES = 5;
  localparam int ISSUE_PASSES = 3;

  // A trigger behind a live stream must not run on into the positions that
  // the stream has issued and had confirmed, while that stream stays live.
  task automatic behind_start_phase();
    address_list_t learnt;
    address_list_t filler;
    learnt = make_group(140, 48);
    filler = make_group(141, 14);
    set_ctrl(CTRL_RECORD | CTRL_REPLAY);
    u_model.recording = 1;
    u_mesh.idle_percent = 0;
    u_mesh.enable = 1;
    send_paced(learnt, 0, 47, 4);
    send_paced(filler, 0, 13, 4);
    drain();
    wait_md_idle();

    // the first stream starts near position 25, the second near 7
    set_ctrl(CTRL_REPLAY);
    u_model.recording = 0;
    u_model.repeat_window = 60;
    u_mesh.enable = 1;
    for (int index = 20; index <= 40; index++) begin
      send(learnt[index]);
    end
    for (int index = 2; index <= 40; index++) begin
      send(learnt[index]);
    end
    drain();
    wait_mc(300);
    u_model.repeat_window = 0;
    u_model.forget_prefetches();
  endtask

  task automatic test_one_issue();
    setup_t value;
    address_list_t groups [$];
    watchdog_us = 120.0;
    value = default_setup();
    value.ctrl = CTRL_RECORD | CTRL_REPLAY | (32'd1 << 4);
    u_controller.latency_min = 4;
    u_controller.latency_max = 60;
    power_on(value);
    u_mesh.idle_percent = 0;
    for (int round = 0; round < ISSUE_ROUNDS; round++) begin
      groups.delete();
      for (int group = 0; group < ISSUE_SEQUENCES; group++) begin
        groups.push_back(make_group(110 + ISSUE_SEQUENCES * round + group, 100));
      end

      // record once
      if (round > 0) begin
        set_ctrl(CTRL_RECORD | CTRL_REPLAY | (32'd1 << 4));
        u_model.recording = 1;
      end
      u_mesh.enable = 1;
      random_interleaving(groups);
      drain();
      wait_md_idle();

      // replay three times
      set_ctrl(CTRL_REPLAY | (32'd1 << 4));
      u_model.recording = 0;
      repeat_watch = 1;
      u_mesh.enable = 1;
      for (int pass = 0; pass < ISSUE_PASSES; pass++) begin
        random_interleaving(groups);
      end
      drain();
      wait_mc(200);
      repeat_watch = 0;
      repeat_last_prefetch.delete();
      repeat_last_miss.delete();
      u_model.forget_prefetches();
    end
    $display("bench: %0d prefetches repeated with no miss in between", repeat_seen);
    behind_start_phase();
    final_history_check();
    check_counters();
  endtask

  // four streams parked at line ends, then a fifth that follows a sequence
  localparam int PARKED_STREAMS = 4;
  localparam int FOLLOWED_LINES = 3;

  function automatic int parked_trigger(int stream);
    return (PARKED_STREAMS - 1 - stream) * ENTRIES_PER_LINE + 2;
  endfunction

  task automatic test_five_streams();
    setup_t value;
    address_list_t followed;
    address_list_t parked;
    logic [31:0] lookups_before;
    logic [31:0] lookups_after;
    int unconfirmed;
    watchdog_us = 40.0;
    value = default_setup();
    value.ctrl = CTRL_RECORD | (32'd5 << 4);
    followed = make_group(150, FOLLOWED_LINES * ENTRIES_PER_LINE);
    parked = make_group(151, PARKED_STREAMS * ENTRIES_PER_LINE);
    power_on(value);

    // Lines 0 to 2 are learnt at k = 5, so only their entries 0 and 32 are
    // triggers, and a stream that stops on them is not restarted nearby.
    u_mesh.idle_percent = 0;
    u_mesh.enable = 1;
    foreach (followed[index]) begin
      send(followed[index]);
      wait_mc($urandom_range(2, 4));
    end

    // lines 3 to 6 at k = 0, line 7 stays open
    set_ctrl(CTRL_RECORD | (32'd0 << 4));
    foreach (parked[index]) begin
      send(parked[index]);
      wait_mc($urandom_range(2, 4));
    end
    wait_mc(100);
    drain();
    wait_md_idle();
    set_ctrl(CTRL_REPLAY);
    u_model.recording = 0;
    wait_mc(SNAPSHOT_AGE + SNAPSHOT_LAG);
    read_counter(COUNT_LOOKUPS, lookups_before);

    // Streams 0 to 3 start at offset 3 of lines 6 down to 3. Each issues the
    // nine entries to its line end and holds no line register, and its chain
    // ends at the open line or at the line of the stream before it.
    u_mesh.enable = 1;
    for (int stream = 0; stream < PARKED_STREAMS; stream++) begin
      send(parked[parked_trigger(stream)]);
      wait_mc(10);
    end

    // stream 4 follows lines 0 to 2 within the first idle window of the others
    wait_mc(6);
    send(followed[0]);
    wait_mc(20);
    send_paced(followed, 1, followed.size() - 1, 4);
    wait_mc(60);
    drain();

    for (int stream = 0; stream < PARKED_STREAMS; stream++) begin
      if (u_model.prefetched(parked[parked_trigger(stream) + 1]) == 0) begin
        fail($sformatf("trigger %h on line %0d started no stream", parked[parked_trigger(stream)],
                       FOLLOWED_LINES + PARKED_STREAMS - 1 - stream));
      end
    end
    expect_prefetched("fifth stream", followed, 1, followed.size() - 1);

    // only the five triggers go unconfirmed, so only they count as lookups
    wait_mc(SNAPSHOT_AGE + SNAPSHOT_LAG);
    read_counter(COUNT_LOOKUPS, lookups_after);
    unconfirmed = int'(lookups_after - lookups_before) - (PARKED_STREAMS + 1);
    if (unconfirmed != 0) begin
      fail($sformatf("%0d lookups for %0d triggers: %0d misses of the followed lines were not confirmed by the fifth stream",
                     lookups_after - lookups_before, PARKED_STREAMS + 1, unconfirmed));
    end
    final_history_check();
    check_counters();
  endtask

  // seven streams parked at line ends, then stream 7 follows a sequence in bursts
  localparam int FULL_PARKED_STREAMS = 7;
  localparam int BURST_MISSES = 4;
  localparam int BURST_GAP = 12;

  function automatic int full_parked_trigger(int stream);
    return (FULL_PARKED_STREAMS - 1 - stream) * ENTRIES_PER_LINE + 2;
  endfunction

  task automatic test_eight_streams();
    setup_t value;
    address_list_t followed;
    address_list_t parked;
    logic [31:0] lookups_before;
    logic [31:0] lookups_after;
    int unconfirmed;
    watchdog_us = 40.0;
    value = default_setup();
    value.ctrl = CTRL_RECORD | (32'd5 << 4);
    followed = make_group(160, FOLLOWED_LINES * ENTRIES_PER_LINE);
    parked = make_group(161, FULL_PARKED_STREAMS * ENTRIES_PER_LINE);
    power_on(value);

    // lines 0 to 2 at k = 5, lines 3 to 9 at k = 0, line 10 stays open
    u_mesh.idle_percent = 0;
    u_mesh.enable = 1;
    foreach (followed[index]) begin
      send(followed[index]);
      wait_mc($urandom_range(2, 4));
    end
    set_ctrl(CTRL_RECORD | (32'd0 << 4));
    foreach (parked[index]) begin
      send(parked[index]);
      wait_mc($urandom_range(2, 4));
    end
    wait_mc(100);
    drain();
    wait_md_idle();
    set_ctrl(CTRL_REPLAY);
    u_model.recording = 0;
    wait_mc(SNAPSHOT_AGE + SNAPSHOT_LAG);
    read_counter(COUNT_LOOKUPS, lookups_before);

    // Streams 0 to 6 start at offset 3 of lines 9 down to 3. The triggers are
    // ten cycles apart, because closer ones find both line registers taken.
    u_mesh.enable = 1;
    for (int stream = 0; stream < FULL_PARKED_STREAMS; stream++) begin
      send(parked[full_parked_trigger(stream)]);
      wait_mc(10);
    end

    // Stream 7 issues nine ahead before the first burst. Each burst confirms
    // it in consecutive cycles while it refills its queue.
    send(followed[0]);
    wait_mc(20);
    for (int index = 1; index < followed.size(); index += BURST_MISSES) begin
      for (int burst = index; burst < index + BURST_MISSES && burst < followed.size(); burst++) begin
        send(followed[burst]);
      end
      wait_mc(BURST_GAP);
    end
    wait_mc(60);
    drain();

    for (int stream = 0; stream < FULL_PARKED_STREAMS; stream++) begin
      if (u_model.prefetched(parked[full_parked_trigger(stream) + 1]) == 0) begin
        fail($sformatf("trigger %h on line %0d started no stream", parked[full_parked_trigger(stream)],
                       FOLLOWED_LINES + FULL_PARKED_STREAMS - 1 - stream));
      end
    end
    expect_prefetched("eighth stream", followed, 1, followed.size() - 1);

    // misses in order of what stream 7 issued all confirm it
    wait_mc(SNAPSHOT_AGE + SNAPSHOT_LAG);
    read_counter(COUNT_LOOKUPS, lookups_after);
    unconfirmed = int'(lookups_after - lookups_before) - (FULL_PARKED_STREAMS + 1);
    if (unconfirmed != 0) begin
      fail($sformatf("%0d lookups for %0d triggers: %0d misses of the followed lines were not confirmed by the eighth stream",
                     lookups_after - lookups_before, FULL_PARKED_STREAMS + 1, unconfirmed));
    end
    final_history_check();
    check_counters();
  endtask
