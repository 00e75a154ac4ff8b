const
  queue_depth: 4;
  token_count: 5;
  lookup_period: 2;

type
  set_t: 0..1;
  tag_t: 0..1;
  token_t: 1..token_count;
  entry_t: 0..token_count;
  miss_t: 0..4;
  fetch_state_t: enum { idle, waiting, presenting };

  update_t: record
    set: set_t;
    token: token_t;
    old: entry_t;
  end;

var
  -- index cache and the one-at-a-time reference
  sram: array [set_t] of entry_t;
  shadow: array [set_t] of entry_t;
  token_tag: array [token_t] of tag_t;
  next_token: 1..token_count + 1;

  -- update queue
  queue: array [0..queue_depth - 1] of update_t;
  queue_count: 0..queue_depth;
  lookups_since_displacement: 0..lookup_period;

  -- cycle 1 register
  stage_valid: boolean;
  stage_set: set_t;
  stage_tag: tag_t;
  stage_read: entry_t;
  stage_displaced: boolean;

  -- index backing
  fetch_state: fetch_state_t;
  fetch_set: set_t;
  fetch_tag: tag_t;
  fetch_victim: entry_t;
  fetch_stale: boolean;
  swap_token: token_t;

function queued_for(set: set_t): boolean;
begin
  return exists i: 0..queue_depth - 1 do i < queue_count & queue[i].set = set endexists;
end;

function newest_queued(set: set_t): entry_t;
var
  entry: entry_t;
begin
  entry := 0;
  for i: 0..queue_depth - 1 do
    if i < queue_count then
      if queue[i].set = set then
        entry := queue[i].token;
      end;
    end;
  end;
  return entry;
end;

procedure clear_fetch();
begin
  fetch_state := idle;
  undefine fetch_set;
  undefine fetch_tag;
  undefine fetch_victim;
  undefine fetch_stale;
  undefine swap_token;
end;

procedure pop_queue();
begin
  for i: 0..queue_depth - 1 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    else
      undefine queue[i];
    end;
  end;
  queue_count := queue_count - 1;
end;

startstate "reset"
begin
  for s: set_t do
    sram[s] := 0;
    shadow[s] := 0;
  end;
  undefine token_tag;
  next_token := 1;
  undefine queue;
  queue_count := 0;
  lookups_since_displacement := lookup_period;
  stage_valid := false;
  undefine stage_set;
  undefine stage_tag;
  undefine stage_read;
  undefine stage_displaced;
  clear_fetch();
end;

-- one rule is one clk_mc cycle: miss 0 is a cycle without a lookup
-- (no miss or a confirmed one), 1 to 4 a lookup of that set and tag
ruleset miss: miss_t; sampled: boolean; fetch: boolean; bucket_return: boolean do
  rule "clock"
    (stage_valid | (!sampled & !fetch))
    & (fetch_state = waiting | !bucket_return)
  ==>
  var
    port_write: boolean;
    write_swap: boolean;
    write_set: set_t;
    write_entry: entry_t;
    displaced: boolean;
    read_entry: entry_t;
    popped: boolean;
    entry: entry_t;
    hit: boolean;
    token: token_t;
  begin
    -- cycle 0 port arbitration
    port_write := false;
    write_swap := false;
    displaced := false;
    popped := false;
    if miss = 0 then
      if fetch_state = presenting & (fetch_stale | queued_for(fetch_set)) then
        -- a queued update to the set would overwrite the swapped entry
        clear_fetch();
      elsif fetch_state = presenting then
        port_write := true;
        write_swap := true;
      elsif queue_count > 0 then
        port_write := true;
      end;
    elsif queue_count = queue_depth & lookups_since_displacement = lookup_period then
      port_write := true;
      displaced := true;
    end;

    if port_write & write_swap then
      write_set := fetch_set;
      write_entry := swap_token;
      assert sram[write_set] = fetch_victim "swap overwrites an entry other than its victim";
      shadow[write_set] := write_entry;
    elsif port_write then
      write_set := queue[0].set;
      write_entry := queue[0].token;
      assert sram[write_set] = queue[0].old "update overwrites an entry other than its victim";
      popped := true;
    end;

    if miss != 0 & !displaced then
      read_entry := sram[(miss - 1) / 2];
    end;

    -- cycle 1 compare and forward
    if stage_valid & !stage_displaced then
      -- newest queued update wins over the entry written this cycle
      entry := stage_read;
      if port_write then
        if write_set = stage_set then
          entry := write_entry;
        end;
      end;
      if queued_for(stage_set) then
        entry := newest_queued(stage_set);
      end;
      assert entry = shadow[stage_set] "lookup differs from the sequential index";
      hit := entry != 0;
      if hit then
        hit := token_tag[entry] = stage_tag;
      end;
    end;

    -- sram write at the clock edge
    if port_write then
      sram[write_set] := write_entry;
    end;
    if popped then
      pop_queue();
    end;

    if stage_valid & !stage_displaced then
      if sampled & next_token <= token_count & queue_count < queue_depth then
        token := next_token;
        next_token := next_token + 1;
        token_tag[token] := stage_tag;
        if fetch_state != idle then
          if fetch_set = stage_set then
            fetch_stale := true;
          end;
        end;
        shadow[stage_set] := token;
        queue[queue_count].set := stage_set;
        queue[queue_count].token := token;
        queue[queue_count].old := entry;
        queue_count := queue_count + 1;
      end;

      -- only an unsampled miss fetches, since a sample replaces the set itself
      if fetch & !sampled & !hit & fetch_state = idle then
        fetch_state := waiting;
        fetch_set := stage_set;
        fetch_tag := stage_tag;
        fetch_victim := entry;
        fetch_stale := false;
      end;
    end;

    -- index backing
    if fetch_state = waiting & bucket_return then
      if fetch_stale | next_token > token_count then
        clear_fetch();
      else
        fetch_state := presenting;
        swap_token := next_token;
        token_tag[next_token] := fetch_tag;
        next_token := next_token + 1;
      end;
    end;
    if write_swap then
      clear_fetch();
    end;

    -- displacement spacing
    if displaced then
      lookups_since_displacement := 0;
    elsif miss != 0 & lookups_since_displacement < lookup_period then
      lookups_since_displacement := lookups_since_displacement + 1;
    end;

    -- cycle 1 register
    if miss = 0 then
      stage_valid := false;
      undefine stage_set;
      undefine stage_tag;
      undefine stage_read;
      undefine stage_displaced;
    else
      stage_valid := true;
      stage_set := (miss - 1) / 2;
      stage_tag := (miss - 1) % 2;
      stage_displaced := displaced;
      if displaced then
        undefine stage_read;
      else
        stage_read := read_entry;
      end;
    end;
  end;
end;

invariant "drained set equals the sequential index"
  forall s: set_t do
    queued_for(s) -> newest_queued(s) = shadow[s]
  endforall
  & forall s: set_t do
    !queued_for(s) -> sram[s] = shadow[s]
  endforall;

invariant "queue keeps program order"
  forall i: 0..queue_depth - 1 do
    forall j: 0..queue_depth - 1 do
      (i < j & j < queue_count) -> queue[i].token < queue[j].token
    endforall
  endforall;

liveness "queue and fetch drain"
  queue_count = 0 & fetch_state = idle;
