`timescale 1ns / 1ps

module tpf_tb_controller
  import tpf_model_pkg::*;
(
  input  logic         clk_mc,
  input  logic         mc_pf_valid,
  input  logic [39:0]  mc_pf_addr,
  output logic         mc_pf_ready,
  input  logic         mc_md_valid,
  input  logic         mc_md_write,
  input  logic [3:0]   mc_md_tag,
  input  logic [39:0]  mc_md_addr,
  input  logic [511:0] mc_md_wdata,
  output logic         mc_md_ready,
  output logic [5:0]   mc_dq_level,
  output logic         mc_rd_valid,
  output logic [3:0]   mc_rd_tag,
  output logic [511:0] mc_rd_data
);

  int errors = 0;
  longint cycle = 0;

  // knobs set by the test
  bit active = 0;
  int pf_ready_percent = 100;
  int md_ready_percent = 100;
  int latency_min = 20;
  int latency_max = 20;
  bit out_of_order = 0;
  int spurious_percent = 0;
  logic [5:0] dq_level = 6'd0;
  int dq_threshold = 48;
  bit commands_allowed = 0;
  bit mc_reset_window = 0;
  bit check_history = 1;
  bit check_read_order = 1;
  bit burst_returns = 0;

  // dram and reads outstanding
  logic [511:0] dram [logic [39:0]];
  bit read_busy [16];
  logic [39:0] read_address [16];
  logic [511:0] read_data [16];
  longint read_due [16];
  longint read_returned [16];
  bit read_stale [16];

  // buckets: the data of the last return and whether a write may follow
  bit bucket_reading [int];
  bit bucket_returned [int];
  logic [511:0] bucket_old [int];

  // measurements
  longint pf_transfers = 0;
  longint md_transfers = 0;
  longint md_reads = 0;
  longint md_writes = 0;
  longint history_writes = 0;
  longint bucket_reads = 0;
  longint bucket_writes = 0;
  longint returns = 0;
  longint returns_stale = 0;
  longint returns_spurious = 0;
  longint md_gap_min = 1000000;
  longint md_last_transfer = -1000000;

  // port samples of the previous edge
  bit md_valid_before = 0;
  bit md_transfer_before = 0;
  logic md_write_before;
  logic [3:0] md_tag_before;
  logic [39:0] md_addr_before;
  logic [511:0] md_wdata_before;
  bit pf_valid_before = 0;
  bit pf_transfer_before = 0;
  logic [39:0] pf_addr_before;
  logic [5:0] dq_sample [3];
  logic [511:0] last_wdata = '0;
  bit wrote_since_reset = 0;

  // tags of the burst being returned
  bit burst_tags [16];
  int burst_left = 0;
  longint bursts = 0;

  // run of edges at which the yield kept mc_md_valid low
  bit yield_held = 0;
  longint yield_start = 0;

  initial begin
    mc_pf_ready = 1'b0;
    mc_md_ready = 1'b0;
    mc_dq_level = '0;
    mc_rd_valid = 1'b0;
    mc_rd_tag = '0;
    mc_rd_data = '0;
    for (int tag = 0; tag < 16; tag++) begin
      read_busy[tag] = 0;
      read_stale[tag] = 0;
      read_returned[tag] = -1000;
    end
    for (int index = 0; index < 3; index++) begin
      dq_sample[index] = '0;
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("BENCH FAIL %0t controller: %s", $time, message);
    end
  endfunction

  function automatic bit in_history(logic [39:0] address, output int line);
    logic [39:0] offset;
    offset = address - tpf_tb.u_model.hist_base;
    line = int'(offset[21:0]);
    return offset < 40'(tpf_tb.u_model.hist_size);
  endfunction

  function automatic bit in_index(logic [39:0] address, output int set);
    logic [39:0] offset;
    offset = address - tpf_tb.u_model.index_base;
    set = int'(offset[10:0]);
    return offset < 40'(INDEX_SETS);
  endfunction

  // reads in flight across a reset of clk_mc are returned with poison
  function automatic void mc_reset();
    for (int tag = 0; tag < 16; tag++) begin
      if (read_busy[tag]) begin
        read_stale[tag] = 1;
        read_data[tag] = poison_line(read_address[tag]);
      end
    end
    bucket_reading.delete();
    bucket_returned.delete();
    wrote_since_reset = 0;
    md_valid_before = 0;
    md_transfer_before = 0;
    pf_valid_before = 0;
    pf_transfer_before = 0;
  endfunction

  // a conditional expression would create the key, so read it this way
  function automatic logic [511:0] dram_value(logic [39:0] address);
    if (dram.exists(address)) begin
      return dram[address];
    end
    return '0;
  endfunction

  function automatic logic [511:0] dram_read(logic [39:0] address);
    int line;
    if (dram.exists(address)) begin
      return dram[address];
    end
    if (in_history(address, line)) begin
      return poison_line(address);
    end
    return '0;
  endfunction

  // a bucket write keeps the old entries in order behind one new front entry
  function automatic void check_bucket(int set, logic [511:0] old, logic [511:0] data);
    logic [38:0] old_entries [$];
    logic [38:0] new_entries [$];
    bit matched;
    for (int slot = 0; slot < 8; slot++) begin
      if (bucket_pad(data, slot) != '0) begin
        fail($sformatf("bucket %0d slot %0d has nonzero padding", set, slot));
      end
      if (bucket_entry(old, slot) [38]) begin
        old_entries.push_back(bucket_entry(old, slot));
      end
      if (bucket_entry(data, slot) [38]) begin
        new_entries.push_back(bucket_entry(data, slot));
      end else if (bucket_entry(data, slot) != '0) begin
        fail($sformatf("bucket %0d slot %0d invalid but not zero", set, slot));
      end
    end
    for (int slot = 1; slot < 8; slot++) begin
      if (!bucket_entry(data, slot - 1)[38] && bucket_entry(data, slot)[38]) begin
        fail($sformatf("bucket %0d has a gap before slot %0d", set, slot));
      end
    end
    matched = 0;
    // eviction: victim in front, oldest entry dropped
    if (new_entries.size() > 0 && new_entries.size() == ((old_entries.size() + 1 > 8) ? 8 : old_entries.size() + 1)) begin
      matched = 1;
      for (int slot = 1; slot < new_entries.size(); slot++) begin
        if (new_entries[slot] != old_entries[slot - 1]) begin
          matched = 0;
        end
      end
    end
    // swap: one old entry removed, current entry in front if valid
    for (int removed = 0; removed < old_entries.size() && !matched; removed++) begin
      logic [38:0] rest [$];
      rest = old_entries;
      rest.delete(removed);
      if (new_entries == rest) begin
        matched = 1;
      end else if (new_entries.size() == rest.size() + 1) begin
        matched = 1;
        for (int slot = 0; slot < rest.size(); slot++) begin
          if (new_entries[slot + 1] != rest[slot]) begin
            matched = 0;
          end
        end
      end
    end
    if (!matched) begin
      fail($sformatf("bucket %0d written %0d entries that do not follow its %0d old ones", set, new_entries.size(), old_entries.size()));
    end
    foreach (new_entries[slot]) begin
      if (!tpf_tb.u_model.entry_known(new_entries[slot], 11'(set))) begin
        bit from_old;
        from_old = 0;
        foreach (old_entries[index]) begin
          if (old_entries[index] == new_entries[slot]) begin
            from_old = 1;
          end
        end
        if (!from_old) begin
          fail($sformatf("bucket %0d entry %h names no recorded miss of that set", set, new_entries[slot]));
        end
      end
    end
  endfunction

  always @(posedge clk_mc) begin
    bit md_transfer;
    bit pf_transfer;
    bit md_new;
    bit all_outstanding;
    cycle++;
    all_outstanding = reads_outstanding() == 16;
    dq_sample[2] = dq_sample[1];
    dq_sample[1] = dq_sample[0];
    dq_sample[0] = mc_dq_level;
    md_transfer = active && mc_md_valid && mc_md_ready;
    pf_transfer = active && mc_pf_valid && mc_pf_ready;

    if (active && !mc_reset_window) begin
      // prefetch port
      if (pf_valid_before && !pf_transfer_before && (!mc_pf_valid || mc_pf_addr != pf_addr_before)) begin
        fail($sformatf("prefetch %h withdrawn or changed before its transfer", pf_addr_before));
      end
      if (mc_pf_valid && !commands_allowed) begin
        fail($sformatf("prefetch %h presented while the clk_mc side may not issue", mc_pf_addr));
      end

      // metadata port
      md_new = mc_md_valid && (!md_valid_before || md_transfer_before);
      if (md_valid_before && !md_transfer_before) begin
        if (!mc_md_valid || mc_md_write != md_write_before || mc_md_addr != md_addr_before || mc_md_tag != md_tag_before || (md_write_before && mc_md_wdata != md_wdata_before)) begin
          fail($sformatf("metadata command to %h withdrawn or changed before its transfer", md_addr_before));
        end
      end
      if (mc_md_valid && !commands_allowed) begin
        fail($sformatf("metadata command to %h presented while the clk_mc side may not issue", mc_md_addr));
      end
      if (md_new && dq_sample[2] > 6'(dq_threshold)) begin
        fail($sformatf("metadata command to %h presented after mc_dq_level %0d above threshold %0d", mc_md_addr, dq_sample[2], dq_threshold));
      end
      if (md_new && !mc_md_write) begin
        longint presentable;
        // A read chosen before a yield keeps its tag through it, so tags are
        // judged at the first edge at which the read could have been presented.
        presentable = cycle;
        if (yield_held) begin
          presentable = (yield_start > md_last_transfer + 4) ? yield_start : md_last_transfer + 4;
        end
        if (read_busy[mc_md_tag]) begin
          fail($sformatf("read of %h on tag %0d, which has a read outstanding", mc_md_addr, mc_md_tag));
        end
        for (int tag = 0; tag < 16; tag++) begin
          if (read_busy[tag] && !read_stale[tag] && read_address[tag] == mc_md_addr) begin
            fail($sformatf("second read of %h while tag %0d has it outstanding", mc_md_addr, tag));
          end
        end
        for (int tag = 0; tag < int'(mc_md_tag); tag++) begin
          if (!read_busy[tag] && read_returned[tag] < presentable - 6) begin
            fail($sformatf("read of %h on tag %0d while tag %0d is free", mc_md_addr, mc_md_tag, tag));
            break;
          end
        end
      end
      if (md_new && mc_md_write && mc_md_tag != '0) begin
        fail($sformatf("write to %h with tag %0d", mc_md_addr, mc_md_tag));
      end
      if (mc_md_valid && !mc_md_write && wrote_since_reset && mc_md_wdata != last_wdata) begin
        fail($sformatf("mc_md_wdata changed during the read of %h", mc_md_addr));
      end
      if (md_new && !mc_md_write) begin
        int line;
        int set;
        if (in_history(mc_md_addr, line)) begin
          if (check_read_order) begin
            tpf_tb.u_model.history_read(line, cycle);
          end
        end else if (in_index(mc_md_addr, set)) begin
          if (bucket_reading.exists(set) && bucket_reading[set]) begin
            fail($sformatf("second read of bucket %0d while one is outstanding", set));
          end
        end
      end
    end

    // metadata transfer
    if (md_transfer && !mc_reset_window) begin
      int line;
      int set;
      md_transfers++;
      if (cycle - md_last_transfer < 4) begin
        fail($sformatf("metadata transfers %0d cycles apart", cycle - md_last_transfer));
      end else if (mc_md_write && in_history(mc_md_addr, line) && cycle - md_last_transfer < 5) begin
        fail($sformatf("history write to %h %0d cycles after the previous transfer, limit 5", mc_md_addr, cycle - md_last_transfer));
      end
      if (cycle - md_last_transfer < md_gap_min) begin
        md_gap_min = cycle - md_last_transfer;
      end
      md_last_transfer = cycle;
      if (mc_md_write) begin
        md_writes++;
        last_wdata = mc_md_wdata;
        wrote_since_reset = 1;
        dram[mc_md_addr] = mc_md_wdata;
        if (in_history(mc_md_addr, line)) begin
          history_writes++;
          if (check_history) begin
            tpf_tb.u_model.history_write(line, mc_md_wdata);
          end
        end else if (in_index(mc_md_addr, set)) begin
          bucket_writes++;
          if (!bucket_returned.exists(set) || !bucket_returned[set]) begin
            fail($sformatf("write of bucket %0d without a read returned before it", set));
          end else begin
            check_bucket(set, bucket_old[set], mc_md_wdata);
          end
          bucket_returned[set] = 0;
        end else begin
          fail($sformatf("write to %h outside the history and the index table", mc_md_addr));
        end
      end else begin
        md_reads++;
        read_busy[mc_md_tag] = 1;
        read_stale[mc_md_tag] = 0;
        read_address[mc_md_tag] = mc_md_addr;
        read_data[mc_md_tag] = dram_read(mc_md_addr);
        read_due[mc_md_tag] = cycle + $urandom_range(latency_max, latency_min);
        if (in_index(mc_md_addr, set)) begin
          bucket_reads++;
          bucket_reading[set] = 1;
          bucket_returned[set] = 0;
        end else if (!in_history(mc_md_addr, line)) begin
          fail($sformatf("read of %h outside the history and the index table", mc_md_addr));
        end
      end
    end else if (md_transfer) begin
      if (mc_md_write) begin
        dram[mc_md_addr] = mc_md_wdata;
      end else begin
        read_busy[mc_md_tag] = 1;
        read_stale[mc_md_tag] = 1;
        read_address[mc_md_tag] = mc_md_addr;
        read_data[mc_md_tag] = poison_line(mc_md_addr);
        read_due[mc_md_tag] = cycle + $urandom_range(latency_max, latency_min);
      end
    end

    // prefetch transfer
    if (pf_transfer && !mc_reset_window) begin
      pf_transfers++;
      tpf_tb.u_model.prefetch(mc_pf_addr);
    end

    if (dq_sample[2] > 6'(dq_threshold) && !yield_held) begin
      yield_start = cycle;
    end
    yield_held = dq_sample[2] > 6'(dq_threshold);

    md_valid_before = mc_md_valid;
    md_transfer_before = md_transfer;
    md_write_before = mc_md_write;
    md_tag_before = mc_md_tag;
    md_addr_before = mc_md_addr;
    md_wdata_before = mc_md_wdata;
    pf_valid_before = mc_pf_valid;
    pf_transfer_before = pf_transfer;
    pf_addr_before = mc_pf_addr;

    // Burst returns wait until every tag was outstanding at the edge before,
    // then those sixteen return on consecutive edges, and reads made meanwhile
    // wait for the next burst.
    if (burst_returns && burst_left == 0 && all_outstanding) begin
      for (int tag = 0; tag < 16; tag++) begin
        burst_tags[tag] = 1;
      end
      burst_left = 16;
      bursts++;
    end
    if (!burst_returns) begin
      burst_left = 0;
    end

    // read return for the next edge
    begin
      int chosen;
      int candidates;
      chosen = -1;
      candidates = 0;
      for (int tag = 0; tag < 16; tag++) begin
        if (read_busy[tag] && (burst_returns ? (burst_left > 0 && burst_tags[tag]) : read_due[tag] <= cycle)) begin
          candidates++;
          if (chosen < 0 || (out_of_order ? ($urandom_range(candidates - 1) == 0) : (read_due[tag] < read_due[chosen]))) begin
            chosen = tag;
          end
        end
      end
      if (chosen >= 0) begin
        int set;
        mc_rd_valid <= 1'b1;
        mc_rd_tag <= 4'(chosen);
        mc_rd_data <= read_data[chosen];
        read_busy[chosen] = 0;
        read_returned[chosen] = cycle + 1;
        if (burst_left > 0) begin
          burst_tags[chosen] = 0;
          burst_left--;
        end
        returns++;
        if (read_stale[chosen]) begin
          returns_stale++;
        end else if (in_index(read_address[chosen], set)) begin
          bucket_reading[set] = 0;
          bucket_returned[set] = 1;
          bucket_old[set] = read_data[chosen];
        end
        read_stale[chosen] = 0;
      end else if (active && spurious_percent > 0 && $urandom_range(99) < spurious_percent) begin
        int tag;
        int free_below;
        // tag 15 with free tags below it, so that no new read can take it first
        tag = 15;
        free_below = 0;
        for (int lower = 0; lower < 15; lower++) begin
          free_below += !read_busy[lower];
        end
        if (!read_busy[tag] && read_returned[tag] < cycle - 8 && free_below >= 2) begin
          mc_rd_valid <= 1'b1;
          mc_rd_tag <= 4'(tag);
          mc_rd_data <= poison_line(40'(cycle));
          returns_spurious++;
        end else begin
          mc_rd_valid <= 1'b0;
        end
      end else begin
        mc_rd_valid <= 1'b0;
      end
    end

    // ready and queue level
    mc_pf_ready <= active && (pf_ready_percent >= 100 || $urandom_range(99) < pf_ready_percent);
    mc_md_ready <= active && (md_ready_percent >= 100 || $urandom_range(99) < md_ready_percent);
    mc_dq_level <= dq_level;
  end

  function automatic int reads_outstanding();
    int count;
    count = 0;
    for (int tag = 0; tag < 16; tag++) begin
      count += read_busy[tag];
    end
    return count;
  endfunction

  function automatic void clear_measurements();
    pf_transfers = 0;
    md_transfers = 0;
    md_gap_min = 1000000;
  endfunction

endmodule
