const
  line_count: 3;
  version_max: 1;
  read_tags: 2;
  read_depth: 1;
  write_depth: 1;
  eviction_depth: 1;
  token_count: 3;

type
  line_t: 0..line_count - 1;
  slot_t: 0..1;
  version_t: 0..version_max;
  read_tag_t: 0..read_tags - 1;
  set_t: 0..1;
  index_tag_t: 0..1;
  token_t: 1..token_count;
  entry_t: 0..token_count;
  way_t: 0..1;
  buffer_t: 0..1;
  kind_t: enum { history, bucket };
  operation_t: enum { eviction, swap };
  merge_state_t: enum { idle, reading, waiting, writing };
  bucket_t: array [way_t] of entry_t;

  line_read_t: record
    line: line_t;
    fill: boolean;
  end;

  cache_slot_t: record
    valid: boolean;
    line: line_t;
    version: version_t;
    dirty: boolean;
  end;

  miss_entry_t: record
    valid: boolean;
    kind: kind_t;
    line: line_t;
    fill: boolean;
    buffer: buffer_t;
  end;

  dram_read_t: record
    busy: boolean;
    old: boolean;
    kind: kind_t;
    line: line_t;
    version: version_t;
    set: set_t;
    data: bucket_t;
  end;

  merge_buffer_t: record
    state: merge_state_t;
    operation: operation_t;
    set: set_t;
    wanted: index_tag_t;
    victim: entry_t;
    stale: boolean;
    read_tag: read_tag_t;
    data: bucket_t;
  end;

var
  -- dram
  dram_line: array [line_t] of version_t;
  dram_bucket: array [set_t] of bucket_t;
  controller: array [read_tag_t] of dram_read_t;

  -- history packer
  newest: array [line_t] of version_t;
  packer_valid: boolean;
  packer_line: line_t;
  packer_in_cache: boolean;
  packer_next: line_t;

  -- metadata cache
  cache: array [slot_t] of cache_slot_t;

  -- metadata scheduler
  read_queue: array [0..read_depth - 1] of line_read_t;
  read_count: 0..read_depth;
  write_queue: array [0..write_depth - 1] of line_t;
  write_count: 0..write_depth;
  held_valid: boolean;
  held_line: line_t;
  held_version: version_t;
  miss: array [read_tag_t] of miss_entry_t;
  quiet: boolean;

  -- sampler and index cache
  index: array [set_t] of entry_t;
  next_token: 1..token_count + 1;

  -- index backing
  eviction_queue: array [0..eviction_depth - 1] of token_t;
  eviction_count: 0..eviction_depth;
  merge: array [buffer_t] of merge_buffer_t;

  resets: 0..1;

function slot_of(line: line_t): slot_t;
begin
  return line / 2;
end;

-- tokens alternate between the two tags
function token_tag(token: token_t): index_tag_t;
begin
  return (token + 1) % 2;
end;

function buffer_free(): boolean;
begin
  return merge[0].state = idle | merge[1].state = idle;
end;

function tag_free(): boolean;
begin
  return !miss[0].valid | !miss[1].valid;
end;

function free_buffer(): buffer_t;
begin
  return merge[0].state = idle ? 0 : 1;
end;

function free_tag(): read_tag_t;
begin
  return miss[0].valid ? 1 : 0;
end;

function set_busy(set: set_t): boolean;
begin
  return exists b: buffer_t do merge[b].state != idle & merge[b].set = set endexists;
end;

function line_requested(line: line_t): boolean;
begin
  return (exists i: 0..read_depth - 1 do i < read_count & read_queue[i].line = line endexists)
    | (exists t: read_tag_t do miss[t].valid & miss[t].kind = history & miss[t].line = line endexists);
end;

function line_cached(line: line_t): boolean;
begin
  return cache[slot_of(line)].valid & cache[slot_of(line)].line = line;
end;

function slot_dirty(slot: slot_t): boolean;
begin
  return cache[slot].valid & cache[slot].dirty;
end;

function write_held(line: line_t): boolean;
begin
  return held_valid & held_line = line;
end;

procedure clear_miss(tag: read_tag_t);
begin
  miss[tag].valid := false;
  undefine miss[tag].kind;
  undefine miss[tag].line;
  undefine miss[tag].fill;
  undefine miss[tag].buffer;
end;

procedure clear_controller(tag: read_tag_t);
begin
  controller[tag].busy := false;
  undefine controller[tag].old;
  undefine controller[tag].kind;
  undefine controller[tag].line;
  undefine controller[tag].version;
  undefine controller[tag].set;
  undefine controller[tag].data;
end;

procedure clear_merge(b: buffer_t);
begin
  merge[b].state := idle;
  undefine merge[b].operation;
  undefine merge[b].set;
  undefine merge[b].wanted;
  undefine merge[b].victim;
  undefine merge[b].stale;
  undefine merge[b].read_tag;
  undefine merge[b].data;
end;

procedure clear_packer();
begin
  packer_valid := false;
  undefine packer_line;
  undefine packer_in_cache;
end;

procedure clear_held();
begin
  held_valid := false;
  undefine held_line;
  undefine held_version;
end;

procedure pop_read_queue();
begin
  for i: 0..read_depth - 1 do
    if i + 1 < read_count then
      read_queue[i] := read_queue[i + 1];
    else
      undefine read_queue[i];
    end;
  end;
  read_count := read_count - 1;
end;

procedure pop_write_queue();
begin
  for i: 0..write_depth - 1 do
    if i + 1 < write_count then
      write_queue[i] := write_queue[i + 1];
    else
      undefine write_queue[i];
    end;
  end;
  write_count := write_count - 1;
end;

procedure pop_eviction_queue();
begin
  for i: 0..eviction_depth - 1 do
    if i + 1 < eviction_count then
      eviction_queue[i] := eviction_queue[i + 1];
    else
      undefine eviction_queue[i];
    end;
  end;
  eviction_count := eviction_count - 1;
end;

procedure clear_clk_mc();
begin
  for s: slot_t do
    cache[s].valid := false;
    undefine cache[s].line;
    undefine cache[s].version;
    undefine cache[s].dirty;
  end;
  clear_packer();
  packer_next := 0;
  undefine read_queue;
  read_count := 0;
  undefine write_queue;
  write_count := 0;
  clear_held();
  for t: read_tag_t do
    clear_miss(t);
  end;
  for s: set_t do
    index[s] := 0;
  end;
  undefine eviction_queue;
  eviction_count := 0;
  for b: buffer_t do
    clear_merge(b);
  end;
end;

startstate "reset"
begin
  for l: line_t do
    dram_line[l] := 0;
    newest[l] := 0;
  end;
  for s: set_t do
    for w: way_t do
      dram_bucket[s][w] := 0;
    end;
  end;
  for t: read_tag_t do
    clear_controller(t);
  end;
  clear_clk_mc();
  quiet := false;
  next_token := 1;
  resets := 0;
end;

-- history packer

rule "packer completes a line"
  !packer_valid & newest[packer_next] < version_max
==>
begin
  packer_valid := true;
  packer_line := packer_next;
  packer_in_cache := false;
  packer_next := (packer_next + 1) % line_count;
end;

-- a dirty slot is never replaced, so the packer waits for its write
rule "packer writes the cache"
  packer_valid & !packer_in_cache
  & !slot_dirty(slot_of(packer_line))
==>
var
  slot: slot_t;
begin
  slot := slot_of(packer_line);
  newest[packer_line] := newest[packer_line] + 1;
  cache[slot].valid := true;
  cache[slot].line := packer_line;
  cache[slot].version := newest[packer_line];
  cache[slot].dirty := true;
  packer_in_cache := true;

  -- reads of the old copy must not fill
  for i: 0..read_depth - 1 do
    if i < read_count & read_queue[i].line = packer_line then
      read_queue[i].fill := false;
    end;
  end;
  for t: read_tag_t do
    if miss[t].valid & miss[t].kind = history & miss[t].line = packer_line then
      miss[t].fill := false;
    end;
  end;
end;

rule "packer pushes the write"
  packer_valid & packer_in_cache & write_count < write_depth
==>
begin
  write_queue[write_count] := packer_line;
  write_count := write_count + 1;
  clear_packer();
end;

-- replay engine reads

ruleset l: line_t do
  rule "stream reads a line"
    !line_cached(l) & !line_requested(l) & read_count < read_depth
  ==>
  begin
    read_queue[read_count].line := l;
    read_queue[read_count].fill := true;
    read_count := read_count + 1;
  end;
end;

-- metadata scheduler

rule "issue line read"
  read_count > 0 & !quiet & tag_free()
  & !write_held(read_queue[0].line)
==>
var
  t: read_tag_t;
  line: line_t;
begin
  t := free_tag();
  assert !controller[t].busy "read tag reused while in flight";
  line := read_queue[0].line;
  controller[t].busy := true;
  controller[t].old := false;
  controller[t].kind := history;
  controller[t].line := line;
  controller[t].version := dram_line[line];
  miss[t].valid := true;
  miss[t].kind := history;
  miss[t].line := line;
  miss[t].fill := read_queue[0].fill;
  pop_read_queue();
end;

rule "write reads its dirty line"
  write_count > 0 & !held_valid
==>
var
  slot: slot_t;
begin
  slot := slot_of(write_queue[0]);
  assert cache[slot].valid & cache[slot].line = write_queue[0] & cache[slot].dirty
    "queued write finds no dirty line";
  held_valid := true;
  held_line := write_queue[0];
  held_version := cache[slot].version;
  cache[slot].dirty := false;
  pop_write_queue();
end;

rule "issue line write"
  held_valid
==>
begin
  dram_line[held_line] := held_version;
  clear_held();
end;

ruleset b: buffer_t do
  rule "issue bucket read"
    merge[b].state = reading & !quiet & tag_free()
  ==>
  var
    t: read_tag_t;
  begin
    t := free_tag();
    assert !controller[t].busy "read tag reused while in flight";
    controller[t].busy := true;
    controller[t].old := false;
    controller[t].kind := bucket;
    controller[t].set := merge[b].set;
    controller[t].data := dram_bucket[merge[b].set];
    miss[t].valid := true;
    miss[t].kind := bucket;
    miss[t].buffer := b;
    merge[b].state := waiting;
    merge[b].read_tag := t;
  end;
end;

ruleset b: buffer_t do
  rule "issue bucket write"
    merge[b].state = writing
  ==>
  begin
    dram_bucket[merge[b].set] := merge[b].data;
    clear_merge(b);
  end;
end;

-- read return, in any order

procedure return_line(t: read_tag_t);
var
  slot: slot_t;
begin
  assert miss[t].kind = history & miss[t].line = controller[t].line
    "line return taken for another read";
  slot := slot_of(controller[t].line);
  if miss[t].fill
     & !slot_dirty(slot)
     & !(cache[slot].valid & cache[slot].line = controller[t].line) then
    cache[slot].valid := true;
    cache[slot].line := controller[t].line;
    cache[slot].version := controller[t].version;
    cache[slot].dirty := false;
  end;
end;

procedure return_bucket(t: read_tag_t);
var
  b: buffer_t;
  set: set_t;
  found: boolean;
  way: way_t;
  entry: entry_t;
  other: entry_t;
begin
  assert miss[t].kind = bucket "bucket return taken for a line read";
  b := miss[t].buffer;
  assert merge[b].state = waiting & merge[b].read_tag = t & merge[b].set = controller[t].set
    "bucket return merged into another operation";
  set := merge[b].set;

  if merge[b].operation = eviction then
    merge[b].data[0] := merge[b].victim;
    merge[b].data[1] := controller[t].data[0];
    merge[b].state := writing;
    undefine merge[b].victim;
    return;
  end;

  found := false;
  for w: way_t do
    entry := controller[t].data[w];
    if !found & entry != 0 then
      if token_tag(entry) = merge[b].wanted then
        found := true;
        way := w;
      end;
    end;
  end;

  if !found | merge[b].stale then
    clear_merge(b);
    return;
  end;

  -- swap write to the index cache
  assert index[set] = merge[b].victim "swap overwrites an entry other than its victim";
  entry := controller[t].data[way];
  other := controller[t].data[1 - way];
  index[set] := entry;
  if merge[b].victim = 0 then
    merge[b].data[0] := other;
    merge[b].data[1] := 0;
  else
    merge[b].data[0] := merge[b].victim;
    merge[b].data[1] := other;
  end;
  merge[b].state := writing;
  undefine merge[b].wanted;
  undefine merge[b].victim;
  undefine merge[b].stale;
end;

ruleset t: read_tag_t do
  rule "read return"
    controller[t].busy
  ==>
  begin
    if controller[t].old then
      assert quiet "old return after the quiet period";
      clear_controller(t);
      quiet := exists u: read_tag_t do controller[u].busy endexists;
      return;
    end;

    assert miss[t].valid "return for a tag with no read";
    if controller[t].kind = history then
      return_line(t);
    else
      return_bucket(t);
    end;
    clear_miss(t);
    clear_controller(t);
  end;
end;

-- sampler

-- every update goes to set 0, set 1 only competes for buffers and tags
rule "sampled update"
  next_token <= token_count
==>
var
  token: token_t;
  old: entry_t;
begin
  token := next_token;
  next_token := next_token + 1;
  old := index[0];
  index[0] := token;

  -- a newer entry of the same tag replaces the old one in place
  if old != 0 then
    if token_tag(old) != token_tag(token) & eviction_count < eviction_depth then
      eviction_queue[eviction_count] := old;
      eviction_count := eviction_count + 1;
    end;
  end;

  for b: buffer_t do
    if merge[b].state != idle & merge[b].set = 0 then
      if merge[b].operation = swap then
        merge[b].stale := true;
      end;
    end;
  end;
end;

ruleset s: set_t; g: index_tag_t do
  rule "bucket fetch on an index miss"
    buffer_free() & !set_busy(s) & (s = 0 | g = 0)
    & (index[s] = 0 | (index[s] != 0 & token_tag(index[s]) != g))
  ==>
  var
    b: buffer_t;
  begin
    b := free_buffer();
    merge[b].state := reading;
    merge[b].operation := swap;
    merge[b].set := s;
    merge[b].wanted := g;
    merge[b].victim := index[s];
    merge[b].stale := false;
  end;
end;

-- index backing

rule "eviction starts"
  eviction_count > 0 & buffer_free()
  & !set_busy(0)
==>
var
  b: buffer_t;
begin
  b := free_buffer();
  merge[b].state := reading;
  merge[b].operation := eviction;
  merge[b].set := 0;
  merge[b].victim := eviction_queue[0];
  pop_eviction_queue();
end;

-- controller reset

rule "rst_mc_n pulse"
  resets = 0
==>
begin
  resets := 1;
  clear_clk_mc();
  for l: line_t do
    newest[l] := dram_line[l];
  end;
  for t: read_tag_t do
    if controller[t].busy then
      controller[t].old := true;
    end;
  end;
  quiet := exists t: read_tag_t do controller[t].busy endexists;
end;

-- data

invariant "cached line is the dram or the newest copy"
  forall s: slot_t do
    cache[s].valid ->
      (cache[s].version = dram_line[cache[s].line] | cache[s].version = newest[cache[s].line])
  endforall;

invariant "dirty line is the newest copy"
  forall s: slot_t do
    (cache[s].valid & cache[s].dirty) -> cache[s].version = newest[cache[s].line]
  endforall;

invariant "newest copy is kept until written"
  forall l: line_t do
    newest[l] = dram_line[l]
    | (cache[slot_of(l)].valid & cache[slot_of(l)].line = l & cache[slot_of(l)].dirty
       & cache[slot_of(l)].version = newest[l])
    | (held_valid & held_line = l & held_version = newest[l])
  endforall;

function token_places(token: token_t): 0..16;
var
  count: 0..16;
begin
  count := 0;
  for s: set_t do
    if index[s] = token then
      count := count + 1;
    end;
  end;
  for i: 0..eviction_depth - 1 do
    if i < eviction_count & eviction_queue[i] = token then
      count := count + 1;
    end;
  end;
  for b: buffer_t do
    if merge[b].state != idle & merge[b].operation = eviction & merge[b].state != writing then
      if merge[b].victim = token then
        count := count + 1;
      end;
    end;
  end;
  for s: set_t do
    for w: way_t do
      if exists b: buffer_t do merge[b].state = writing & merge[b].set = s endexists then
        for b: buffer_t do
          if merge[b].state = writing & merge[b].set = s & merge[b].data[w] = token then
            count := count + 1;
          end;
        end;
      elsif dram_bucket[s][w] = token then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

invariant "index entry held in one place"
  forall token: token_t do
    token < next_token -> token_places(token) <= 1
  endforall;

-- ownership

invariant "one operation per set"
  forall b: buffer_t do
    forall c: buffer_t do
      (b != c & merge[b].state != idle & merge[c].state != idle) -> merge[b].set != merge[c].set
    endforall
  endforall;

invariant "one owner per read tag"
  forall t: read_tag_t do
    (miss[t].valid -> (controller[t].busy & !controller[t].old))
    & ((controller[t].busy & !controller[t].old) -> miss[t].valid)
    & ((controller[t].busy & controller[t].old) -> quiet)
  endforall;

-- deadlock

liveness "every request completes"
  !packer_valid & write_count = 0 & !held_valid & read_count = 0 & eviction_count = 0 & !quiet
  & (forall s: slot_t do !(cache[s].valid & cache[s].dirty) endforall)
  & (forall t: read_tag_t do !controller[t].busy & !miss[t].valid endforall)
  & (forall b: buffer_t do merge[b].state = idle endforall);
