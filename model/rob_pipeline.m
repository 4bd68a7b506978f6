-- sizes
const
  SLOTS: 4;
  BAND: 2;
  LINES: 2;
  BEATS: 2;
  NONE_BEAT: SLOTS + 1;
  TABLE_BEAT: SLOTS;

type
  slot_t: 0..SLOTS-1;
  parity_t: 0..1;
  address_t: 0..SLOTS/2-1;
  beat_t: 0..BEATS-1;
  count_t: 0..BEATS;
  ring_count_t: 0..SLOTS;
  outstanding_t: 0..SLOTS+1;
  line_t: 0..LINES-1;
  column_t: 0..BAND-1;
  release_t: 0..BAND;
  age_t: 0..4;
  choice_t: 0..SLOTS+1;

  order_t: enum { ROWS_UP, ROWS_DOWN, COLUMNS };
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

  distribution_t: record
    valid: boolean;
    slot: slot_t;
    row: beat_t;
    gen: boolean;
    beat: beat_t;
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
    contended: boolean;
  end;

var
  order: order_t;

  -- scoreboard and scheduler (ss)
  en_ss: boolean;
  allocated: array [slot_t] of boolean;
  gen: array [slot_t] of boolean;
  count: array [slot_t] of count_t;
  head: slot_t;
  tail: slot_t;
  used: ring_count_t;
  outstanding: outstanding_t;
  ar: ar_t;

  -- return path (rp) and banks (rb)
  port: port_t;
  distribution: distribution_t;
  bank: array [parity_t] of array [beat_t] of array [address_t] of cell_t;

  -- readout (ro)
  access: access_t;
  base: slot_t;
  line: line_t;
  column: column_t;
  release: release_t;

  -- memory
  burst: array [slot_t] of burst_t;
  table_out: boolean;

  watch: watch_t;

function reads_row(a: access_t; row: beat_t): boolean;
begin
  return a.all | a.row = row;
end;

function next_slot(): slot_t;
begin
  return (base + column) % SLOTS;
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

function next_is_last(): boolean;
begin
  return line = LINES - 1 & column = BAND - 1;
end;

function table_busy(): boolean;
begin
  return table_out | (ar.valid & ar.table) | (port.valid & port.table);
end;

function rready(): boolean;
begin
  return !(port.valid & port.table);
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

procedure clear_distribution();
begin
  distribution.valid := false;
  undefine distribution.slot;
  undefine distribution.row;
  undefine distribution.gen;
  undefine distribution.beat;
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
  undefine watch.contended;
end;

ruleset first_order: order_t do
  startstate "reset"
  begin
    order := first_order;

    en_ss := true;
    for s: slot_t do
      allocated[s] := false;
      gen[s] := false;
      count[s] := 0;
      burst[s].issued := false;
      undefine burst[s].gen;
      undefine burst[s].sent;
    endfor;
    head := 0;
    tail := 0;
    used := 0;
    outstanding := 0;
    clear_ar();

    clear_port();
    clear_distribution();
    undefine bank;

    clear_access();
    base := 0;
    line := 0;
    column := 0;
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
    & (!accept | ar.valid)
    & (!take | (port.valid & port.table))
  ==>
  var
    gate: boolean;
    conflict: boolean;
    read: boolean;
    landed: boolean;
    held: boolean;
    ready: boolean;
    rd_last: boolean;
    taken: boolean;
    row: 0..BEATS+1;
    cell: cell_t;
    next: access_t;
    old_port: port_t;
    old_distribution: distribution_t;
    old_access: access_t;
    old_count: array [slot_t] of count_t;
    old_ar: ar_t;
    old_used: ring_count_t;
    old_outstanding: outstanding_t;
    old_release: release_t;
    old_base: slot_t;
  begin
    old_port := port;
    old_distribution := distribution;
    old_access := access;
    old_count := count;
    old_ar := ar;
    old_used := used;
    old_outstanding := outstanding;
    old_release := release;
    old_base := base;
    gate := en_ss;

    -- write-first bank port
    conflict := old_distribution.valid & old_access.valid
              & old_distribution.slot % 2 = old_access.slot % 2
              & reads_row(old_access, old_distribution.row);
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
        release := BAND;
      end;
    end;

    -- bank write and beat count
    if old_distribution.valid then
      if !allocated[old_distribution.slot] | gen[old_distribution.slot] != old_distribution.gen
         | old_distribution.row != old_distribution.beat then
        error "beat written to another slot or row";
      end;
      bank[old_distribution.slot % 2][old_distribution.row][old_distribution.slot / 2].gen
        := old_distribution.gen;
      bank[old_distribution.slot % 2][old_distribution.row][old_distribution.slot / 2].beat
        := old_distribution.beat;
      if !gate then
        error "beat count update at a closed ss";
      end;
      cover "the last beat lands as ss closes"
        old_used = SLOTS & !old_ar.valid & old_outstanding = 0 & old_release = 0;
      count[old_distribution.slot] := old_count[old_distribution.slot] + 1;
    end;

    -- readout registers the next read address
    landed := old_count[next_slot()] >= (next_all() ? BEATS : next_row() + 1);
    held := landed & next_is_last() & old_release > 0;
    ready := landed & !held;
    if (!old_access.valid | read) & ready then
      next.valid := true;
      next.slot := next_slot();
      next.gen := gen[next_slot()];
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
        end;
      end;
    elsif read then
      clear_access();
    end;

    -- distribution registers with the beat-count bypass
    if old_port.valid & !old_port.table then
      row := old_count[old_port.slot];
      if old_distribution.valid & old_distribution.slot = old_port.slot then
        row := row + 1;
      end;
      if row >= BEATS then
        error "beat number beyond the tile";
      end;
      distribution.valid := true;
      distribution.slot := old_port.slot;
      distribution.row := row;
      distribution.gen := old_port.gen;
      distribution.beat := old_port.beat;
    else
      clear_distribution();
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

    -- outstanding reads
    rd_last := old_port.valid & old_port.fresh
             & (old_port.table | old_port.beat = BEATS - 1);
    if (rd_last | accept) & !gate then
      error "read issue or completion at a closed ss";
    end;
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
    outstanding := old_outstanding + (accept ? 1 : 0) - (rd_last ? 1 : 0);

    -- one release per open edge
    taken := gate & old_release > 0;
    if taken then
      if old_count[tail] != BEATS | count[tail] != BEATS | burst[tail].issued
         | (old_port.valid & !old_port.table & old_port.slot = tail)
         | (old_distribution.valid & old_distribution.slot = tail) then
        error "slot released with a beat in flight";
      end;
      if tail != (old_base + SLOTS - old_release) % SLOTS then
        error "slot released out of ring order";
      end;
      allocated[tail] := false;
      count[tail] := 0;
      tail := (tail + 1) % SLOTS;
      release := release - 1;
    end;

    -- allocation
    if request = PIXEL then
      if allocated[head] | old_count[head] != 0 then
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

    -- ss enable register for the next edge
    -- count a request issued at this edge as busy, because with arvalid alone
    -- a request issued on the last open edge would wait at a closed ss
    en_ss := !(old_used = SLOTS & !old_ar.valid & request = IDLE & old_outstanding = 0)
           | old_release > 0;

    -- five-edge watch
    if watch.active then
      watch.age := watch.age + 1;
      if watch.age = 3 & held then
        watch.contended := true;
      end;
      if watch.age = 3 & !watch.contended
         & !(access.valid & access.slot = watch.slot & (access.all | access.row = watch.beat)) then
        error "read address not registered at the fourth edge";
      end;
      if watch.age = 4 then
        if old_distribution.valid & old_distribution.slot % 2 = watch.slot % 2
           & (order = COLUMNS | old_distribution.row = watch.beat) then
          cover "a write-first wait delays a watched read" !watch.contended;
          watch.contended := true;
        end;
        cover "a watched beat is read at the fifth edge" !watch.contended;
        if !watch.contended
           & !(read & old_access.slot = watch.slot
               & (old_access.all | old_access.row = watch.beat)) then
          error "beat not read at the fifth edge";
        end;
        clear_watch();
      end;
    elsif port.valid & !port.table & !access.valid
          & next_slot() = port.slot & count[port.slot] = port.beat
          & (next_all() ? BEATS - 1 : next_row()) = port.beat
          & !(next_is_last() & release > 0) then
      watch.active := true;
      watch.age := 0;
      watch.slot := port.slot;
      watch.beat := port.beat;
      watch.contended := false;
    end;
  end;
endruleset;

-- properties
invariant "a free slot has no landed beat"
  forall s: slot_t do !allocated[s] -> count[s] = 0 endforall;

invariant "the ring holds the slots from the tail"
  forall s: slot_t do
    allocated[s] = ((s + SLOTS - tail) % SLOTS < used)
  endforall;

liveness "the readout returns to the first slot"
  base = 0 & line = 0 & column = 0 & !access.valid;

cover "beats of two slots interleave"
  exists s1: slot_t do exists s2: slot_t do
    s1 != s2 & count[s1] > 0 & count[s1] < BEATS & count[s2] > 0 & count[s2] < BEATS
  endexists endexists;

cover "back-to-back beats of one slot take the bypass"
  port.valid & !port.table & distribution.valid & port.slot = distribution.slot;

cover "a read meets a write at its bank"
  distribution.valid & access.valid & distribution.slot % 2 = access.slot % 2
  & reads_row(access, distribution.row);

cover "a page-table beat holds the r port"
  port.valid & port.table & !port.fresh & exists s: slot_t do burst[s].issued endexists;

cover "ss closed on a full ring"
  !en_ss & used = SLOTS;

cover "a slot is reissued while the next band is read"
  exists s: slot_t do allocated[s] & burst[s].issued & count[s] = 0 endexists
  & release = 0 & access.valid;
