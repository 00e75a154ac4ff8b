module tpf_model
  import tpf_model_pkg::*;
();

  // kinds of taken miss
  localparam byte EXCLUDED = 0;
  localparam byte REQUIRED = 1;
  localparam byte OPTIONAL = 2;

  int errors = 0;
  int checked_lines = 0;
  int checked_prefetches = 0;
  int broken_lines = 0;

  // configuration as clk_mc holds it
  int hist_size = 4096;
  logic [39:0] hist_base = '0;
  logic [39:0] index_base = '0;

  // what the bench believes clk_mc does with a miss
  bit recording = 0;
  bit uncertain = 0;

  // prefetch checks
  int successor_distance = 16;
  int recent_window = 1024;
  int repeat_window = 0;

  // taken misses
  logic [39:0] taken_address [$];
  byte taken_kind [$];
  longint taken_cycle [$];
  int taken_record [$];
  int last_taken [logic [39:0]];
  int taken_positions [logic [39:0]] [$];
  int last_prefetch [logic [39:0]];
  int prefetch_count [logic [39:0]];
  bit outstanding [logic [39:0]];
  int outstanding_max = 0;

  // current epoch, from the last reset of clk_mc
  int epoch_first = 0;
  int match_pointer = 0;
  int recorded_count = 0;
  bit epoch_exact = 1;
  int line_sequence = 0;
  logic [511:0] written_lines [int] [$];
  bit sequence_written [int];
  logic [39:0] pointer_addresses [logic [25:0]] [$];

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("BENCH FAIL %0t model: %s", $time, message);
    end
  endfunction

  function automatic logic [25:0] pointer_of(int record);
    int line;
    line = (record / ENTRIES_PER_LINE) % hist_size;
    return {line[21:0], 4'(record % ENTRIES_PER_LINE)};
  endfunction

  function automatic void remember_pointer(logic [25:0] pointer, logic [39:0] address);
    if (pointer_addresses.exists(pointer)) begin
      foreach (pointer_addresses[pointer][slot]) begin
        if (pointer_addresses[pointer][slot] == address) begin
          return;
        end
      end
      if (pointer_addresses[pointer].size() >= 4) begin
        void'(pointer_addresses[pointer].pop_front());
      end
    end
    pointer_addresses[pointer].push_back(address);
  endfunction

  // miss taken on the mesh link
  function automatic void miss(logic [39:0] address, longint cycle);
    int number;
    byte kind;
    number = taken_address.size();
    if (!recording && !uncertain) begin
      kind = EXCLUDED;
    end else if (uncertain) begin
      kind = OPTIONAL;
    end else begin
      kind = REQUIRED;
    end
    taken_address.push_back(address);
    taken_kind.push_back(kind);
    taken_cycle.push_back(cycle);
    if (kind == OPTIONAL) begin
      epoch_exact = 0;
    end
    if (kind == REQUIRED && epoch_exact) begin
      taken_record.push_back(recorded_count);
      remember_pointer(pointer_of(recorded_count), address);
      recorded_count++;
    end else begin
      taken_record.push_back(-1);
    end
    last_taken[address] = number;
    if (outstanding.exists(address)) begin
      outstanding.delete(address);
    end
    if (!taken_positions.exists(address)) begin
      taken_positions[address] = {};
    end

    // misses outside recording never source a prefetch, so they keep no slot
    if (kind != EXCLUDED) begin
      if (taken_positions[address].size() >= 16) begin
        void'(taken_positions[address].pop_front());
      end
      taken_positions[address].push_back(number);
    end
  endfunction

  function automatic int taken_total();
    return taken_address.size();
  endfunction

  // index entry of the last recorded occurrence of a miss
  function automatic logic [38:0] entry_for(logic [39:0] address);
    int record;
    record = taken_record[last_taken[address]];
    if (record < 0) begin
      fail($sformatf("%h has no exact history position", address));
    end
    return {1'b1, index_tag(address), pointer_of(record)};
  endfunction

  function automatic int prefetched(logic [39:0] address);
    return prefetch_count.exists(address) ? prefetch_count[address] : 0;
  endfunction

  // streams idle for two 64-cycle windows are freed, and a new one may issue the same positions
  function automatic void forget_prefetches();
    last_prefetch.delete();
  endfunction

  function automatic void clear_outstanding();
    outstanding.delete();
    outstanding_max = 0;
  endfunction

  // the last misses taken may still sit in the fifo, so their fate is open
  function automatic void loosen_recent(int depth);
    int first;
    first = taken_address.size() - depth;
    if (first < match_pointer) begin
      first = match_pointer;
    end
    for (int number = first; number < taken_address.size(); number++) begin
      if (taken_kind[number] != OPTIONAL) begin
        if (taken_kind[number] == REQUIRED) begin
          epoch_exact = 0;
        end
        taken_kind[number] = OPTIONAL;
      end
    end
  endfunction

  // history restarts at line 0, generation 0
  function automatic void mc_reset();
    epoch_first = taken_address.size();
    match_pointer = epoch_first;
    recorded_count = 0;
    epoch_exact = 1;
    line_sequence = 0;
    written_lines.delete();
    sequence_written.delete();
    recording = 0;
  endfunction

  // a history line write seen on the metadata port
  function automatic void history_write(int line, logic [511:0] data);
    written_lines[line].push_back(data);
    while (written_lines.exists(line_sequence % hist_size) && written_lines[line_sequence % hist_size].size() > 0) begin
      check_line(written_lines[line_sequence % hist_size].pop_front());
    end
  endfunction

  function automatic void check_line(logic [511:0] data);
    int line;
    int generation;
    int next;
    int allowance;
    line = line_sequence % hist_size;
    generation = (line_sequence / hist_size) % 32;
    next = (line + 1 >= hist_size) ? 0 : line + 1;
    checked_lines++;
    if (line_count(data) != 4'd12) begin
      fail($sformatf("line %0d count %0d, expected 12", line, line_count(data)));
    end
    if (line_generation(data) != 5'(generation)) begin
      fail($sformatf("line %0d generation %0d, expected %0d", line, line_generation(data), generation));
    end
    if (line_next(data) != 22'(next)) begin
      fail($sformatf("line %0d next %0d, expected %0d", line, line_next(data), next));
    end
    if (line_break(data)) begin
      broken_lines++;
      epoch_exact = 0;
    end
    // lost lines can be many in a row, so a break allows any gap
    allowance = line_break(data) ? taken_address.size() : 0;
    for (int position = 0; position < ENTRIES_PER_LINE; position++) begin
      logic [39:0] entry;
      int search;
      int skipped;
      bit found;
      entry = line_entry(data, position);
      search = match_pointer;
      skipped = 0;
      found = 0;
      while (search < taken_address.size()) begin
        if (taken_kind[search] != EXCLUDED && taken_address[search] == entry) begin
          found = 1;
          break;
        end
        if (taken_kind[search] == REQUIRED) begin
          skipped++;
          if (skipped > allowance) begin
            break;
          end
        end
        search++;
      end
      if (!found) begin
        if (match_pointer < taken_address.size()) begin
          fail($sformatf("line %0d entry %0d holds %h, expected %h (miss %0d)", line, position, entry, taken_address[match_pointer], match_pointer));
        end else begin
          fail($sformatf("line %0d entry %0d holds %h, no such miss was taken", line, position, entry));
        end
        resync(line, data);
        return;
      end
      match_pointer = search + 1;
      remember_pointer({22'(line), 4'(position)}, entry);
    end
    sequence_written[line_sequence] = 1;
    line_sequence++;
  endfunction

  // after a mismatch, carry on behind the line's last entry so that one fault is reported once
  function automatic void resync(int line, logic [511:0] data);
    for (int number = epoch_first; number < taken_address.size(); number++) begin
      if (taken_kind[number] == EXCLUDED) begin
        taken_kind[number] = OPTIONAL;
      end
    end
    for (int search = match_pointer; search < taken_address.size(); search++) begin
      if (taken_address[search] == line_entry(data, ENTRIES_PER_LINE - 1)) begin
        match_pointer = search + 1;
        break;
      end
    end
    epoch_exact = 0;
    sequence_written[line_sequence] = 1;
    line_sequence++;
  endfunction

  // a read of a history line must wait for the write of a full line in that slot
  function automatic void history_read(int line, longint cycle);
    int line_number;
    int last_miss;
    if (!epoch_exact) begin
      return;
    end
    line_number = (recorded_count / ENTRIES_PER_LINE) - 1;
    while (line_number >= 0 && line_number % hist_size != line) begin
      line_number--;
    end
    if (line_number < 0 || sequence_written.exists(line_number)) begin
      return;
    end
    for (int number = taken_record.size() - 1; number >= epoch_first; number--) begin
      if (taken_record[number] == line_number * ENTRIES_PER_LINE + ENTRIES_PER_LINE - 1) begin
        last_miss = number;
        if (cycle - taken_cycle[last_miss] > 64) begin
          fail($sformatf("read of history line %0d while its write waits", line));
        end
        return;
      end
    end
  endfunction

  // every prefetch follows a recent miss in the history as taken
  function automatic void prefetch(logic [39:0] address);
    bit valid;
    int total;
    checked_prefetches++;
    total = taken_address.size();
    if (is_poison(address)) begin
      fail($sformatf("prefetch %h comes from data that must be ignored", address));
      return;
    end
    if (!taken_positions.exists(address)) begin
      fail($sformatf("prefetch %h was never a miss", address));
      return;
    end
    valid = 0;
    foreach (taken_positions[address][slot]) begin
      int number;
      number = taken_positions[address][slot];
      if (taken_kind[number] == EXCLUDED) begin
        continue;
      end
      if (number >= epoch_first && epoch_exact && taken_record[number] >= 0) begin
        int line_end;
        line_end = (taken_record[number] / ENTRIES_PER_LINE + 1) * ENTRIES_PER_LINE;
        if (line_end > recorded_count) begin
          continue;
        end
      end
      // predecessors in recorded order, skipping misses that were not recorded
      begin
        int distance;
        int earlier_number;
        distance = 0;
        earlier_number = number - 1;
        while (earlier_number >= 0 && distance < successor_distance && number - earlier_number < 8192) begin
          if (taken_kind[earlier_number] != EXCLUDED) begin
            distance++;
            if (last_taken[taken_address[earlier_number]] >= total - recent_window) begin
              valid = 1;
              break;
            end
          end
          earlier_number--;
        end
      end
      if (valid) begin
        break;
      end
    end
    if (!valid) begin
      fail($sformatf("prefetch %h follows no recent miss in a full recorded line", address));
    end
    if (repeat_window > 0 && last_prefetch.exists(address) && total - last_prefetch[address] < repeat_window) begin
      fail($sformatf("prefetch %h issued twice within %0d misses", address, total - last_prefetch[address]));
    end
    last_prefetch[address] = total;
    if (prefetch_count.exists(address)) begin
      prefetch_count[address]++;
    end else begin
      prefetch_count[address] = 1;
    end
    outstanding[address] = 1;
    if (outstanding.size() > outstanding_max) begin
      outstanding_max = outstanding.size();
    end
  endfunction

  // an index entry names a recorded miss of its set and tag
  function automatic bit entry_known(logic [38:0] entry, logic [10:0] set);
    logic [25:0] pointer;
    pointer = entry[25:0];
    if (!pointer_addresses.exists(pointer)) begin
      // without exact positions a pointer into a line not yet written cannot be judged
      return !epoch_exact;
    end
    foreach (pointer_addresses[pointer][slot]) begin
      logic [39:0] address;
      address = pointer_addresses[pointer][slot];
      if (index_set(address) == set && index_tag(address) == entry[37:26]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int pending_lines();
    int count;
    count = 0;
    foreach (written_lines[line]) begin
      count += written_lines[line].size();
    end
    return count;
  endfunction

  // every full recorded line has been written and checked
  function automatic void final_check(int lost);
    int full;
    if (!epoch_exact) begin
      return;
    end
    full = recorded_count / ENTRIES_PER_LINE;
    if (line_sequence + lost != full) begin
      fail($sformatf("%0d full lines recorded, %0d written in order, %0d lost", full, line_sequence, lost));
    end
    if (pending_lines() != 0) begin
      fail($sformatf("%0d history writes out of order", pending_lines()));
    end
  endfunction

endmodule
