#!/bin/bash
set -e

cd "$(dirname "$0")/.."
output=build/model
mkdir -p "$output"

# build and run one model, the log goes to build/model
verify() {
  local name=$1
  local source=$2
  rumur --quiet --deadlock-detection off --output "$output/$name.c" "$source"
  cc -O2 -mcx16 -o "$output/$name" "$output/$name.c" -lpthread
  timeout 300 "$output/$name" > "$output/$name.log" 2>&1
}

# put a rule back as first written and expect its counterexample
replay() {
  local model=$1
  local name=$2
  local expected=$3
  local old=$4
  local new=$5
  python3 - "model/$model.m" "$output/$name.m" "$old" "$new" <<'EOF'
import sys
source, target, old, new = sys.argv[1:]
text = open(source).read()
if old not in text:
    sys.exit(f"{target}: rule text not found")
open(target, "w").write(text.replace(old, new))
EOF
  if verify "$name" "$output/$name.m"; then
    echo "FAIL $name: no counterexample"
    return 1
  fi
  if ! grep -q "$expected" "$output/$name.log"; then
    echo "FAIL $name: expected \"$expected\""
    return 1
  fi
  echo "found $name: $expected"
}

# models
for model in history_protocol lookup_pipeline; do
  start=$SECONDS
  if ! verify "$model" "model/$model.m"; then
    echo "FAIL $model, see $output/$model.log"
    exit 1
  fi
  grep -q "No error found" "$output/$model.log"
  echo "pass $model: $(grep -o '[0-9]* states' "$output/$model.log" | tail -1) in $((SECONDS - start)) s"
done

# counterexamples
replay history_protocol read_during_held_write "cached line is the dram or the newest copy" \
  "  & !write_held(read_queue[0].line)
" ""
replay history_protocol fill_after_packer_write "cached line is the dram or the newest copy" \
  "      miss[t].fill := false;" "      miss[t].fill := true;"
replay history_protocol queued_read_after_packer_write "cached line is the dram or the newest copy" \
  "      read_queue[i].fill := false;" "      read_queue[i].fill := true;"
replay history_protocol stale_swap "swap overwrites an entry other than its victim" \
  "if !found | merge[b].stale then" "if !found then"
replay history_protocol set_released_at_merge "one operation per set" \
  "merge[b].state != idle & merge[b].set = set endexists" \
  "merge[b].state != idle & merge[b].state != writing & merge[b].set = set endexists"
replay history_protocol no_quiet_period "one owner per read tag" \
  "      controller[t].old := true;" "      controller[t].old := false;"
replay history_protocol packer_over_dirty_slot "newest copy is kept until written" \
  "  & !slot_dirty(slot_of(packer_line))
" ""
replay history_protocol fill_over_dirty_slot "newest copy is kept until written" \
  "     & !slot_dirty(slot)
" ""
replay lookup_pipeline forward_written_over_queue "lookup differs from the sequential index" \
  "      if port_write then
        if write_set = stage_set then
          entry := write_entry;
        end;
      end;
      if queued_for(stage_set) then
        entry := newest_queued(stage_set);
      end;" "      if queued_for(stage_set) then
        entry := newest_queued(stage_set);
      end;
      if port_write then
        if write_set = stage_set then
          entry := write_entry;
        end;
      end;"
replay lookup_pipeline swap_over_queued_update "overwrites an entry other than its victim" \
  "fetch_state = presenting & (fetch_stale | queued_for(fetch_set))" \
  "fetch_state = presenting & fetch_stale"
replay lookup_pipeline sampled_miss_fetches "overwrites an entry other than its victim" \
  "if fetch & !sampled & !hit" "if fetch & !hit"
