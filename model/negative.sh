#!/usr/bin/env bash
set -u

build=${1:-../build/model}/negative
threads=${THREADS:-1}
only=${ONLY:-}
mkdir -p "$build"
passed=0
failed=0

# a mutant is a copy with the sed edits applied, and must fail with the message given
mutant() {
  local name=$1 source=$2 expected=$3
  shift 3
  [[ -n $only && " $only " != *" $name "* ]] && return
  local copy=$build/$name.${source##*.}
  local log=$build/$name.log
  rm -f "$log"

  sed "$@" "$source" > "$copy"
  if cmp -s "$source" "$copy"; then
    echo "FAIL $name: the edit did not apply"
    failed=$((failed + 1))
    return
  fi

  if [[ $source == *.py ]]; then
    python3 "$copy" --check > "$log" 2>&1
  else
    rumur --threads "$threads" --deadlock-detection stuck --pack-state off \
        "$copy" -o "$build/$name.c" > /dev/null \
      && gcc -O2 -mcx16 -std=c11 "$build/$name.c" -o "$build/$name" -lpthread \
      && timeout 600 "$build/$name" > "$log" 2>&1
  fi
  local status=$?

  if [[ $status -ne 0 ]] && grep -qF -- "$expected" "$log"; then
    echo "ok   $name: $expected"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, expected '$expected' in $log"
    failed=$((failed + 1))
  fi
}

# reference model
mutant walk_table hydrus_model.py "FAIL Surface(" \
  -e 's/(270, True): lambda u, v: (tw - 1 - v, 3 - u),/(270, True): lambda u, v: (tw - 1 - v, u),/'
mutant widen_green hydrus_model.py "FAIL widen" \
  -e 's/g << 4 | g >> 2/g << 4 | g \& 0xF/'

# message model, literal readings of the specification
mutant ro_closed_in_drain rob_messages.m "ring clear sent into a closed ro" \
  -e 's/^  return frame = DRAINING | frame = STARTING$/  return frame = STARTING/'
mutant ro_closed_at_start rob_messages.m "frame start sent into a closed ro" \
  -e 's/^  return frame = DRAINING | frame = STARTING$/  return frame = DRAINING/'
mutant drain_with_held_beat rob_messages.m 'invariant "a stopped plane holds no slot and no read" failed' \
  -e '/rule "drain completes"/,/==>/s/ & !held.valid//'
mutant stale_table_fill rob_messages.m "page-table beat of an earlier frame reaches the cache" \
  -e '/rule "drain completes"/,/==>/s/ & !held.valid//' \
  -e 's/!ar.valid & !held.valid);/!ar.valid);/'
mutant read_before_release rob_messages.m "readout finds another tile in its slot" \
  -e '/^  & !awaiting_release(current_tile())$/d'
mutant ss_closed_in_drain rob_messages.m "deadlock" \
  -e 's/^       | frame = DRAINING | readout.release > 0 | start_request | stop_request;/       | readout.release > 0 | start_request | stop_request;/'

# message model, seeded faults
mutant release_not_an_event rob_messages.m "deadlock" \
  -e 's/^       | frame = DRAINING | readout.release > 0 | start_request/       | frame = DRAINING | start_request/'
mutant release_not_an_event_live rob_messages.m "liveness property" \
  -e 's/^       | frame = DRAINING | readout.release > 0 | start_request/       | frame = DRAINING | start_request/' \
  -e '/rule "settled"/,/==>/s/!environment & settled() & fifo = 0/!environment/'
mutant table_beat_not_an_event rob_messages.m "deadlock" \
  -e 's/^  return !((frame = STOPPED | ring_full()) \& wt_idle()) | held.valid;/  return !((frame = STOPPED | ring_full()) \& wt_idle());/'
mutant no_credit rob_messages.m "slot allocated while it has an owner" \
  -e '/^  & allocated < SLOTS$/d'
mutant id_reuse rob_messages.m "slot id reused while outstanding" \
  -e 's/^    pixel_read\[ar.slot\].next := 0;/    pixel_read[ar.slot].next := 0;\n    return;/'
mutant tag_reuse rob_messages.m "page-table tag reused while outstanding" \
  -e 's/^  while tag_busy\[tag\] do/  while false do/'
mutant tag_unmarked rob_messages.m "page-table beat for a free tag" \
  -e '/^  tag_busy\[tag\] := true;$/d'
mutant walk_offset rob_messages.m "tile allocated out of ring order" \
  -e 's/^    walk := 0;$/    walk := 1;/'
mutant slot_owner rob_messages.m "beat lands in a slot that another tile owns" \
  -e 's/^    ar.tile := walk;/    ar.tile := 0;/'
mutant beat_row rob_messages.m "beat lands in another beat row" \
  -e 's/^    row := slot\[s\].count;/    row := 0;/'
mutant early_read rob_messages.m "readout reads a beat that is not its own" \
  -e 's/^    return BEATS;/    return BEATS - 1;/'
mutant short_release rob_messages.m "slot freed out of ring order" \
  -e 's/^      readout.release := BAND;/      readout.release := BAND - 1;/'
mutant fault_skips_count rob_messages.m "slot freed before its beats landed" \
  -e 's/^  & slot\[current_tile() % SLOTS\].count >= needed_count()$/  \& (slot[current_tile() % SLOTS].count >= needed_count() | slot[current_tile() % SLOTS].fault)/'
mutant arvalid_not_busy rob_messages.m "ar handshake at a closed ss" \
  -e 's/^  return !ar.valid & !reads_outstanding();/  return !reads_outstanding();/'
mutant rp_closed_in_drain rob_messages.m "beat at a closed return path" \
  -e 's/^  return frame != STOPPED;/  return frame = RUNNING;/'
mutant tail_stuck rob_messages.m 'invariant "the ring holds consecutive tiles from the tail" failed' \
  -e 's/^  tail := (tail + 1) % SLOTS;/  tail := tail;/'

# pipeline model, seeded faults
mutant issue_not_busy rob_pipeline.m "read issue or completion at a closed ss" \
  -e 's/ & request = IDLE & old_outstanding = 0)/ \& old_outstanding = 0)/'
mutant rd_last_at_take rob_pipeline.m "beat count update at a closed ss" \
  -e 's/^    if (old_landing.last | accept) \& !gate then/    if ((port.valid \& port.fresh \& (port.table | port.beat = BEATS - 1)) | accept) \& !gate then/' \
  -e 's/^    outstanding := old_outstanding + (accept ? 1 : 0) - (old_landing.last ? 1 : 0);/    outstanding := old_outstanding + (accept ? 1 : 0) - (port.valid \& port.fresh \& (port.table | port.beat = BEATS - 1) ? 1 : 0);/'
mutant no_bypass rob_pipeline.m "beat written to another slot or row" \
  -e 's/^        row := row + 1;/        row := row;/'
mutant bypass_two rob_pipeline.m "beat number beyond the tile" \
  -e 's/^        row := row + 1;/        row := row + 2;/'
mutant no_first_level_bypass rob_pipeline.m "read address not registered at the fourth edge" \
  -e 's/^          + (old_copy_landing.valid \& old_copy_landing.slot = slot ? 1 : 0);/          + 0;/'
mutant no_second_level_bypass rob_pipeline.m "read address not registered at the fourth edge" \
  -e 's/^      + (old_landing.valid \& old_landing.slot = old_slot ? 1 : 0);/      + 0;/'
mutant group_tag_ignored rob_pipeline.m "read sees a beat before it is written" \
  -e 's/^    slot_lookup.group_match := old_group_lookup.group = group_of(old_slot);/    slot_lookup.group_match := true;/'
mutant read_waits_for_landing rob_pipeline.m "beat not read at the fifth edge" \
  -e 's/^    read := old_access.valid \& !conflict;/    read := old_access.valid \& !conflict \& !old_landing.valid;/'
mutant write_copy_row rob_pipeline.m "the readout's copy of the bank writes differs from the banks" \
  -e 's/^      writes.row := old_copy_landing.row;/      writes.row := 0;/'
mutant copy_landing_slot rob_pipeline.m "the scoreboard's copy differs from the return path" \
  -e 's/^      copy_landing.slot := old_copy_port.slot;/      copy_landing.slot := (old_copy_port.slot + 1) % SLOTS;/'
mutant read_one_row_early rob_pipeline.m "read sees a beat before it is written" \
  -e 's/>= (next_all() ? BEATS : next_row() + 1)/>= (next_all() ? BEATS - 1 : next_row() + 1)/'
mutant read_two_edges_early rob_pipeline.m "read sees a beat before it is written" \
  -e 's/^      landed := old_slot_lookup.slot = old_slot \& old_slot_lookup.group_match$/      landed := old_group_lookup.group = group_of(old_slot)/' \
  -e 's/^              \& old_slot_lookup.count >= (next_all() ? BEATS : next_row() + 1);/              \& old_group_lookup.count[entry_of(old_slot)] + (old_landing.valid \& old_landing.slot = old_slot ? 1 : 0) + (old_port.valid \& !old_port.table \& old_port.slot = old_slot ? 1 : 0) >= (next_all() ? BEATS : next_row() + 1);/'
mutant release_at_register rob_pipeline.m "slot released out of ring order" \
  -e 's/^      if old_access.last then/      if false then/' \
  -e 's/^      access := next;/      access := next;\n      if next.last then release := BAND; end;/'
mutant no_allocation_write rob_pipeline.m "beat number beyond the tile" \
  -e '/^      count\[old_written.slot\] := 0;/d'
mutant allocation_write_held rob_pipeline.m "beat lands in the cycle of its slot's allocation write" \
  -e 's/^        clear_pending(written);/        written := written;/'
mutant coordinate_before_write rob_pipeline.m "coordinate read sees an old entry" \
  -e 's/^             \& !(old_written.valid \& old_written.slot % 2 = old_request.slot % 2);/             ;/'
mutant no_band_scan rob_pipeline.m "readout finds another tile in its slot" \
  -e 's/^    known := column < scan;/    known := true;/' \
  -e 's/^    if column >= scan | write_meets(writes, access) then/    if write_meets(writes, access) then/'
mutant read_unscanned_slot rob_pipeline.m "slot reissued under a pending read" \
  -e 's/^    known := column < scan;/    known := true;/' \
  -e 's/^    if column >= scan | write_meets(writes, access) then/    if write_meets(writes, access) then/' \
  -e '/^      if !allocated\[old_slot\] | gen\[old_slot\] = lap then/,+2d'
mutant rows_down_first_only rob_pipeline.m "slot released with a beat in flight" \
  -e 's/^  case ROWS_DOWN: return BEATS - 1 - line;/  case ROWS_DOWN: return 0;/'
mutant short_band_release rob_pipeline.m "slot released out of ring order" \
  -e 's/^        release := old_release + BAND;/        release := old_release + BAND - 1;/'
mutant pipeline_no_credit rob_pipeline.m "slot reissued before it is free" \
  -e 's/ & request = PIXEL & used < SLOTS & !ar.valid)/ \& request = PIXEL \& !ar.valid)/'
mutant pipeline_tail_stuck rob_pipeline.m 'invariant "the ring holds the slots from the tail" failed' \
  -e 's/^      tail := (tail + 1) % SLOTS;/      tail := tail;/'
mutant allocation_unmarked rob_pipeline.m 'invariant "a free slot has no read or beat in flight" failed' \
  -e 's/^      allocated\[head\] := true;/      allocated[head] := allocated[head];/'
mutant nothing_opens_ss rob_pipeline.m "liveness property" \
  -e 's/^    free_seen := old_release > 0 | (requested \& !done);/    free_seen := false;/'

echo "negative: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
