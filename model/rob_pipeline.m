-- sizes
const
  SLOTS: 4;
  GROUP: 2;
  BAND: 2;
  LINES: 2;
  BEATS: 2;
  READS: SLOTS + 1;
  NONE_BEAT: SLOTS + 1;
  TABLE_BEAT: SLOTS;

type
  slot_t: 0..SLOTS-1;
  group_t: 0..SLOTS-1;
  entry_t: 0..GROUP-1;
  group_size_t: 1..GROUP;
  parity_t: 0..1;
  address_t: 0..SLOTS/2-1;
  beat_t: 0..BEATS-1;
  count_t: 0..BEATS;
  lookup_t: 0..BEATS+1;
  ring_count_t: 0..SLOTS;
  outstanding_t: 0..SLOTS+1;
  line_t: 0..LINES-1;
  column_t: 0..BAND-1;
  scan_t: 0..BAND;
  release_t: 0..SLOTS;
  age_t: 0..4;
  choice_t: 0..SLOTS+1;

  order_t: enum { ROWS_UP, ROWS_DOWN, COLUMNS };
  grouping_t: enum { PAIRED, SINGLE };
  request_t: enum { IDLE, PIXEL, TABLE };

  cell_t: record
    gen: boolean;
    beat: beat_t;
  end;

  port_t: record
    valid: boolean;
    table: boolean;
    fresh: boolean;
    slot: slot_t;
    gen: boolean;
    beat: beat_t;
  end;

  landing_t: record
    valid: boolean;
    last: boolean;
    slot: slot_t;
    gen: boolean;
    beat: beat_t;
  end;

  distribution_t: record
    valid: boolean;
    slot: slot_t;
    row: beat_t;
    gen: boolean;
    beat: beat_t;
  end;

  copy_t: record
    valid: boolean;
    slot: slot_t;
    row: beat_t;
  end;

  pending_t: record
    valid: boolean;
    slot: slot_t;
  end;

  writes_t: record
    valid: boolean;
    parity: parity_t;
    row: beat_t;
  end;

  group_lookup_t: record
    group: group_t;
    count: array [entry_t] of lookup_t;
  end;

  slot_lookup_t: record
    slot: slot_t;
    group_match: boolean;
    count: lookup_t;
  end;

  access_t: record
    valid: boolean;
    slot: slot_t;
    gen: boolean;
    all: boolean;
    row: beat_t;
    last: boolean;
  end;

  ar_t: record
    valid: boolean;
    table: boolean;
    slot: slot_t;
    gen: boolean;
  end;

  burst_t: record
    issued: boolean;
    gen: boolean;
    sent: beat_t;
  end;

  watch_t: record
    active: boolean;
    age: age_t;
    slot: slot_t;
    beat: beat_t;
    moved: boolean;
    contended: boolean;
  end;

var
  order: order_t;
  grouping: grouping_t;

  -- scoreboard and scheduler (ss)
  allocated: array [slot_t] of boolean;
  gen: array [slot_t] of boolean;
  count: array [slot_t] of count_t;
  written: pending_t;
  coordinate: array [slot_t] of boolean;
  head: slot_t;
  tail: slot_t;
  used: ring_count_t;
  outstanding: outstanding_t;
  ar: ar_t;
  copy_port: pending_t;
  copy_landing: copy_t;
  coordinate_request: pending_t;
  coordinate_busy: pending_t;
  coordinate_result: pending_t;

  -- return path (rp) and banks (rb)
  port: port_t;
  landing: landing_t;
  distribution: distribution_t;
  bank: array [parity_t] of array [beat_t] of array [address_t] of cell_t;

  -- ungated clk_core
  en_ss: boolean;
  free_seen: boolean;
  group_lookup: group_lookup_t;
  writes: writes_t;

  -- readout (ro)
  slot_lookup: slot_lookup_t;
  access: access_t;
  base: slot_t;
  line: line_t;
  column: column_t;
  lap: boolean;
  scan: scan_t;
  release: release_t;

  -- memory
  burst: array [slot_t] of burst_t;
  table_out: boolean;

  watch: watch_t;

function group_size(): group_size_t;
begin
  return grouping = PAIRED ? GROUP : 1;
end;

function group_of(s: slot_t): group_t;
begin
  return s / group_size();
end;

function entry_of(s: slot_t): entry_t;
begin
  return s % group_size();
end;

function reads_row(a: access_t; row: beat_t): boolean;
begin
  return a.all | a.row = row;
end;

function next_slot(): slot_t;
begin
  return (base + column) % SLOTS;
end;

function scan_slot(): slot_t;
begin
  return (base + scan) % SLOTS;
end;

function next_all(): boolean;
begin
  return order = COLUMNS;
end;

function next_row(): beat_t;
begin
  switch order
  case ROWS_UP: return line;
  case ROWS_DOWN: return BEATS - 1 - line;
  else return BEATS - 1;
  end;
end;

function last_needed(): beat_t;
begin
  return next_all() ? BEATS - 1 : next_row();
end;

function next_is_last(): boolean;
begin
  return line = LINES - 1 & column = BAND - 1;
end;

function write_meets(w: writes_t; a: access_t): boolean;
begin
  return w.valid & a.valid & w.parity = a.slot % 2 & reads_row(a, w.row);
end;

function table_busy(): boolean;
begin
  return table_out | (ar.valid & ar.table) | (port.valid & port.table);
end;

function rready(): boolean;
begin
  return !(port.valid & port.table);
end;

function coordinate_wanted(): boolean;
begin
  return scan < BAND;
end;

function coordinate_done(): boolean;
begin
  return coordinate_result.valid & coordinate_result.slot = scan_slot();
end;

procedure clear_port();
begin
  port.valid := false;
  undefine port.table;
  undefine port.fresh;
  undefine port.slot;
  undefine port.gen;
  undefine port.beat;
end;

procedure clear_landing(last: boolean);
begin
  landing.valid := false;
  landing.last := last;
  undefine landing.slot;
  undefine landing.gen;
  undefine landing.beat;
end;

procedure clear_distribution();
begin
  distribution.valid := false;
  undefine distribution.slot;
  undefine distribution.row;
  undefine distribution.gen;
  undefine distribution.beat;
end;

procedure clear_copy_landing();
begin
  copy_landing.valid := false;
  undefine copy_landing.slot;
  undefine copy_landing.row;
end;

procedure clear_pending(var p: pending_t);
begin
  p.valid := false;
  undefine p.slot;
end;

procedure set_pending(var p: pending_t; s: slot_t);
begin
  p.valid := true;
  p.slot := s;
end;

procedure clear_writes();
begin
  writes.valid := false;
  undefine writes.parity;
  undefine writes.row;
end;

procedure clear_access();
begin
  access.valid := false;
  undefine access.slot;
  undefine access.gen;
  undefine access.all;
  undefine access.row;
  undefine access.last;
end;

procedure clear_ar();
begin
  ar.valid := false;
  undefine ar.table;
  undefine ar.slot;
  undefine ar.gen;
end;

procedure clear_watch();
begin
  watch.active := false;
  undefine watch.age;
  undefine watch.slot;
  undefine watch.beat;
  undefine watch.moved;
  undefine watch.contended;
end;

ruleset first_order: order_t; first_grouping: grouping_t do
  startstate "reset"
  begin
    order := first_order;
    grouping := first_grouping;

    en_ss := true;
    free_seen := false;
    for s: slot_t do
      allocated[s] := false;
      gen[s] := false;
      count[s] := 0;
      burst[s].issued := false;
      undefine burst[s].gen;
      undefine burst[s].sent;
    endfor;
    clear_pending(written);
    undefine coordinate;
    head := 0;
    tail := 0;
    used := 0;
    outstanding := 0;
    clear_ar();
    clear_pending(copy_port);
    clear_copy_landing();
    clear_pending(coordinate_request);
    clear_pending(coordinate_busy);
    clear_pending(coordinate_result);

    clear_port();
    clear_landing(false);
    clear_distribution();
    undefine bank;

    group_lookup.group := 0;
    for e: entry_t do
      group_lookup.count[e] := 0;
    endfor;
    clear_writes();

    slot_lookup.slot := 0;
    slot_lookup.group_match := false;
    slot_lookup.count := 0;
    clear_access();
    base := 0;
    line := 0;
    column := 0;
    lap := false;
    scan := 0;
    release := 0;

    table_out := false;
    clear_watch();
  end;
endruleset;

ruleset choice: choice_t; request: request_t; accept: boolean; take: boolean do
  rule "clock edge"
    (choice = NONE_BEAT
     | (rready() & choice = TABLE_BEAT & table_out)
     | (rready() & choice < SLOTS & burst[choice].issued))
    & (request = IDLE
       | (en_ss & request = PIXEL & used < SLOTS & !ar.valid)
       | (en_ss & request = TABLE & !ar.valid & !table_busy()))
    & (!accept | (ar.valid & outstanding < READS))
    & (!take | (port.valid & port.table))
  ==>
  var
    gate: boolean;
    conflict: boolean;
    read: boolean;
    landed: boolean;
    known: boolean;
    rd_last: boolean;
    taken: boolean;
    issue: boolean;
    requested: boolean;
    done: boolean;
    row: 0..BEATS+1;
    cell: cell_t;
    slot: slot_t;
    next: access_t;
    old_port: port_t;
    old_landing: landing_t;
    old_distribution: distribution_t;
    old_writes: writes_t;
    old_copy_port: pending_t;
    old_copy_landing: copy_t;
    old_written: pending_t;
    old_request: pending_t;
    old_busy: pending_t;
    old_result: pending_t;
    old_group_lookup: group_lookup_t;
    old_slot_lookup: slot_lookup_t;
    old_access: access_t;
    old_count: array [slot_t] of count_t;
    old_allocated: array [slot_t] of boolean;
    old_ar: ar_t;
    old_used: ring_count_t;
    old_outstanding: outstanding_t;
    old_release: release_t;
    old_base: slot_t;
    old_slot: slot_t;
    old_scan_slot: slot_t;
    old_free_seen: boolean;
  begin
    old_port := port;
    old_landing := landing;
    old_distribution := distribution;
    old_writes := writes;
    old_copy_port := copy_port;
    old_copy_landing := copy_landing;
    old_written := written;
    old_request := coordinate_request;
    old_busy := coordinate_busy;
    old_result := coordinate_result;
    old_group_lookup := group_lookup;
    old_slot_lookup := slot_lookup;
    old_access := access;
    old_count := count;
    old_allocated := allocated;
    old_ar := ar;
    old_used := used;
    old_outstanding := outstanding;
    old_release := release;
    old_base := base;
    old_slot := next_slot();
    old_scan_slot := scan_slot();
    old_free_seen := free_seen;
    requested := coordinate_wanted();
    done := coordinate_done();
    gate := en_ss;

    -- write-first bank port
    -- the readout stalls on its own copy of the write enables, the banks on the distribution registers
    conflict := write_meets(old_writes, old_access);
    if conflict != (old_distribution.valid & old_access.valid
                    & old_distribution.slot % 2 = old_access.slot % 2
                    & reads_row(old_access, old_distribution.row)) then
      error "the readout's copy of the bank writes differs from the banks";
    end;
    read := old_access.valid & !conflict;

    -- bank read
    if read then
      if !allocated[old_access.slot] | gen[old_access.slot] != old_access.gen then
        error "slot reissued under a pending read";
      end;
      for b: beat_t do
        if reads_row(old_access, b) then
          cell := bank[old_access.slot % 2][b][old_access.slot / 2];
          if isundefined(cell.gen) | cell.gen != old_access.gen | cell.beat != b then
            error "read sees a beat before it is written";
          end;
        end;
      endfor;
      if old_access.last then
        if old_release + BAND >= SLOTS then
          error "release point laps the tail";
        end;
        release := old_release + BAND;
      end;
    end;

    -- bank write
    if old_distribution.valid then
      if !allocated[old_distribution.slot] | gen[old_distribution.slot] != old_distribution.gen
         | old_distribution.row != old_distribution.beat then
        error "beat written to another slot or row";
      end;
      bank[old_distribution.slot % 2][old_distribution.row][old_distribution.slot / 2].gen
        := old_distribution.gen;
      bank[old_distribution.slot % 2][old_distribution.row][old_distribution.slot / 2].beat
        := old_distribution.beat;
    end;

    -- distribution registers and the readout's copy of their write enables
    if old_landing.valid then
      distribution.valid := true;
      distribution.slot := old_landing.slot;
      distribution.row := old_copy_landing.row;
      distribution.gen := old_landing.gen;
      distribution.beat := old_landing.beat;
      writes.valid := true;
      writes.parity := old_landing.slot % 2;
      writes.row := old_copy_landing.row;
    else
      clear_distribution();
      clear_writes();
    end;

    -- landing registers
    rd_last := old_port.valid & old_port.fresh
             & (old_port.table | old_port.beat = BEATS - 1);
    if old_port.valid & !old_port.table then
      landing.valid := true;
      landing.last := rd_last;
      landing.slot := old_port.slot;
      landing.gen := old_port.gen;
      landing.beat := old_port.beat;
    else
      clear_landing(rd_last);
    end;

    -- group lookup, first level, with the landing beat added
    group_lookup.group := group_of(old_slot);
    for e: entry_t do
      if e < group_size() then
        slot := group_of(old_slot) * group_size() + e;
        group_lookup.count[e] := old_count[slot]
          + (old_copy_landing.valid & old_copy_landing.slot = slot ? 1 : 0);
      end;
    endfor;

    -- slot lookup, second level, with the landing beat added again
    slot_lookup.slot := old_slot;
    slot_lookup.group_match := old_group_lookup.group = group_of(old_slot);
    slot_lookup.count := old_group_lookup.count[entry_of(old_slot)]
      + (old_landing.valid & old_landing.slot = old_slot ? 1 : 0);

    -- readout registers the next read address
    known := column < scan;
    if known & (!old_access.valid | read) then
      landed := old_slot_lookup.slot = old_slot & old_slot_lookup.group_match
              & old_slot_lookup.count >= (next_all() ? BEATS : next_row() + 1);
    else
      landed := false;
    end;
    if landed then
      if !allocated[old_slot] | gen[old_slot] = lap then
        error "readout finds another tile in its slot";
      end;
      next.valid := true;
      next.slot := old_slot;
      next.gen := gen[old_slot];
      next.all := next_all();
      next.row := next_row();
      next.last := next_is_last();
      access := next;
      if column < BAND - 1 then
        column := column + 1;
      else
        column := 0;
        if line < LINES - 1 then
          line := line + 1;
        else
          line := 0;
          base := (base + BAND) % SLOTS;
          scan := 0;
          if base = 0 then
            lap := !lap;
          end;
        end;
      end;
    elsif read then
      clear_access();
    end;

    -- band scan, one coordinate read at a time
    if requested & done then
      scan := scan + 1;
    end;

    -- r port registers
    if !rready() then
      if take then
        clear_port();
      else
        port.fresh := false;
      end;
    elsif choice < SLOTS then
      port.valid := true;
      port.table := false;
      port.fresh := true;
      port.slot := choice;
      port.gen := burst[choice].gen;
      port.beat := burst[choice].sent;
      if burst[choice].sent = BEATS - 1 then
        burst[choice].issued := false;
        undefine burst[choice].gen;
        undefine burst[choice].sent;
      else
        burst[choice].sent := burst[choice].sent + 1;
      end;
    elsif choice = TABLE_BEAT then
      port.valid := true;
      port.table := true;
      port.fresh := true;
      undefine port.slot;
      undefine port.gen;
      undefine port.beat;
      table_out := false;
    else
      clear_port();
    end;

    -- events that need an open ss
    if old_copy_landing.valid & !gate then
      error "beat count update at a closed ss";
    end;
    if (old_landing.last | accept) & !gate then
      error "read issue or completion at a closed ss";
    end;

    -- scoreboard copies of the r port and landing registers, beat number with the landing bypass
    if gate & old_copy_port.valid then
      row := old_count[old_copy_port.slot];
      if old_copy_landing.valid & old_copy_landing.slot = old_copy_port.slot then
        row := row + 1;
      end;
      if row >= BEATS then
        error "beat number beyond the tile";
      end;
      copy_landing.valid := true;
      copy_landing.slot := old_copy_port.slot;
      copy_landing.row := row;
    elsif gate then
      clear_copy_landing();
    end;
    if gate & port.valid & !port.table & port.fresh then
      set_pending(copy_port, port.slot);
    elsif gate then
      clear_pending(copy_port);
    end;

    -- coordinate read, which waits for an allocation write at the same macro
    if gate then
      issue := old_request.valid & old_allocated[old_request.slot]
             & !(old_result.valid & old_result.slot = old_request.slot)
             & !(old_busy.valid & old_busy.slot = old_request.slot)
             & !(old_written.valid & old_written.slot % 2 = old_request.slot % 2);
      if issue then
        if isundefined(coordinate[old_request.slot])
           | coordinate[old_request.slot] != gen[old_request.slot] then
          error "coordinate read sees an old entry";
        end;
        set_pending(coordinate_busy, old_request.slot);
      else
        clear_pending(coordinate_busy);
      end;
      if old_busy.valid then
        set_pending(coordinate_result, old_busy.slot);
      elsif issue then
        clear_pending(coordinate_result);
      end;
      if requested then
        set_pending(coordinate_request, old_scan_slot);
      else
        clear_pending(coordinate_request);
      end;
      if request = PIXEL then
        set_pending(written, head);
      else
        clear_pending(written);
      end;
    end;

    -- beat count, and the allocation write one edge late
    cover "the last beat lands just before ss closes"
      old_copy_landing.valid & old_landing.last & old_used = SLOTS & !old_ar.valid
      & old_outstanding = 1 & request = IDLE & !old_free_seen & old_release = 0;
    if gate & old_written.valid then
      if old_copy_landing.valid & old_copy_landing.slot = old_written.slot then
        error "beat lands in the cycle of its slot's allocation write";
      end;
      count[old_written.slot] := 0;
      coordinate[old_written.slot] := gen[old_written.slot];
    end;
    if old_copy_landing.valid then
      count[old_copy_landing.slot] := old_count[old_copy_landing.slot] + 1;
    end;

    -- outstanding reads
    if accept then
      if old_ar.table then
        table_out := true;
      else
        burst[old_ar.slot].issued := true;
        burst[old_ar.slot].gen := old_ar.gen;
        burst[old_ar.slot].sent := 0;
      end;
      clear_ar();
    end;
    outstanding := old_outstanding + (accept ? 1 : 0) - (old_landing.last ? 1 : 0);

    -- one release per open edge
    taken := gate & old_release > 0;
    if taken then
      if old_count[tail] != BEATS | count[tail] != BEATS | burst[tail].issued
         | (old_port.valid & !old_port.table & old_port.slot = tail)
         | (old_landing.valid & old_landing.slot = tail)
         | (old_distribution.valid & old_distribution.slot = tail) then
        error "slot released with a beat in flight";
      end;
      if tail != (old_base + 2 * SLOTS - old_release
                  - (old_access.valid & old_access.last ? BAND : 0)) % SLOTS then
        error "slot released out of ring order";
      end;
      allocated[tail] := false;
      undefine coordinate[tail];
      for b: beat_t do
        undefine bank[tail % 2][b][tail / 2];
      endfor;
      tail := (tail + 1) % SLOTS;
      release := release - 1;
    end;

    -- allocation
    if request = PIXEL then
      if allocated[head] then
        error "slot reissued before it is free";
      end;
      allocated[head] := true;
      gen[head] := !gen[head];
      ar.valid := true;
      ar.table := false;
      ar.slot := head;
      ar.gen := gen[head];
      head := (head + 1) % SLOTS;
    elsif request = TABLE then
      ar.valid := true;
      ar.table := true;
      undefine ar.slot;
      undefine ar.gen;
    end;
    used := old_used + (request = PIXEL ? 1 : 0) - (taken ? 1 : 0);

    -- copies in the scoreboard follow the return path
    if copy_port.valid != (port.valid & !port.table & port.fresh)
       | (copy_port.valid & copy_port.slot != port.slot)
       | copy_landing.valid != landing.valid
       | (copy_landing.valid & copy_landing.slot != landing.slot) then
      error "the scoreboard's copy differs from the return path";
    end;

    -- enable registers for the next edge
    -- count a request issued at this edge as busy, because with arvalid alone
    -- a request issued on the last open edge would wait at a closed ss
    free_seen := old_release > 0 | (requested & !done);
    en_ss := !(old_used = SLOTS & !old_ar.valid & request = IDLE & old_outstanding = 0)
           | old_free_seen;

    -- the slot lookup is unused at the next edge
    if column >= scan | write_meets(writes, access) then
      undefine slot_lookup;
    end;

    -- five-edge watch
    if watch.active then
      watch.age := watch.age + 1;
      if watch.age = 3
         & !(access.valid & access.slot = watch.slot & (access.all | access.row = watch.beat)) then
        error "read address not registered at the fourth edge";
      end;
      if watch.age = 4 then
        if old_distribution.valid & old_distribution.slot % 2 = watch.slot % 2
           & (order = COLUMNS | old_distribution.row = watch.beat) then
          cover "a write-first wait delays a watched read" true;
          watch.contended := true;
        end;
        cover "a watched beat is read at the fifth edge" !watch.contended;
        cover "a watched beat is read at the fifth edge after a move into another group"
          !watch.contended & watch.moved;
        if !watch.contended
           & !(read & old_access.slot = watch.slot
               & (old_access.all | old_access.row = watch.beat)) then
          error "beat not read at the fifth edge";
        end;
        clear_watch();
      end;
    elsif port.valid & !port.table & port.fresh
          & next_slot() = port.slot & port.gen != lap & port.beat = last_needed()
          & column < scan
          & (!access.valid | !write_meets(writes, access)) then
      watch.active := true;
      watch.age := 0;
      watch.slot := port.slot;
      watch.beat := port.beat;
      watch.moved := group_lookup.group != group_of(port.slot);
      watch.contended := false;
    end;
  end;
endruleset;

-- properties
invariant "a free slot has no read or beat in flight"
  forall s: slot_t do
    !allocated[s] ->
      (!burst[s].issued & !(ar.valid & !ar.table & ar.slot = s)
       & !(port.valid & !port.table & port.slot = s)
       & !(landing.valid & landing.slot = s)
       & !(distribution.valid & distribution.slot = s))
  endforall;

invariant "the ring holds the slots from the tail"
  forall s: slot_t do
    allocated[s] = ((s + SLOTS - tail) % SLOTS < used)
  endforall;

liveness "the readout can always register another read"
  access.valid;

cover "beats of two slots interleave"
  exists s1: slot_t do exists s2: slot_t do
    s1 != s2 & count[s1] > 0 & count[s1] < BEATS & count[s2] > 0 & count[s2] < BEATS
    & allocated[s1] & allocated[s2]
  endexists endexists;

cover "back-to-back beats of one slot take the landing bypass"
  copy_port.valid & copy_landing.valid & copy_port.slot = copy_landing.slot;

cover "a read meets a write at its bank"
  write_meets(writes, access);

cover "a page-table beat holds the r port"
  port.valid & port.table & !port.fresh & exists s: slot_t do burst[s].issued endexists;

cover "ss closed on a full ring"
  !en_ss & used = SLOTS;

cover "ss is closed while the readout waits for a coordinate read"
  !en_ss & scan < BAND & release = 0;

cover "a coordinate read waits for the allocation write"
  coordinate_request.valid & written.valid & allocated[coordinate_request.slot]
  & written.slot % 2 = coordinate_request.slot % 2;

cover "a slot is reissued while the next band is read"
  exists s: slot_t do allocated[s] & burst[s].issued & count[s] = 0 endexists
  & release = 0 & access.valid;
