-- sizes
const
  SLOTS: 3;
  BAND: 2;
  BANDS: 2;
  TILES: BAND * BANDS;
  LINES: 2;
  BEATS: 2;
  TAGS: 2;
  FIFO_DEPTH: 1;

type
  slot_t: 0..SLOTS-1;
  tile_t: 0..TILES-1;
  walk_t: 0..TILES;
  band_t: 0..BANDS;
  line_t: 0..LINES-1;
  column_t: 0..BAND-1;
  beat_t: 0..BEATS-1;
  count_t: 0..BEATS;
  tag_t: 0..TAGS-1;
  ring_count_t: 0..SLOTS;
  fifo_t: 0..FIFO_DEPTH;
  release_t: 0..BAND;

  frame_t: enum { STOPPED, DRAINING, STARTING, RUNNING };
  entry_t: enum { EMPTY, PENDING, MAPPED, FAULTED };

  slot_entry_t: record
    allocated: boolean;
    gen: boolean;
    tile: tile_t;
    count: count_t;
    fault: boolean;
  end;

  cell_t: record
    gen: boolean;
    tile: tile_t;
    beat: beat_t;
  end;

  pixel_read_t: record
    busy: boolean;
    gen: boolean;
    tile: tile_t;
    next: beat_t;
  end;

  table_read_t: record
    busy: boolean;
    gen: boolean;
    tile: tile_t;
  end;

  ar_t: record
    valid: boolean;
    table: boolean;
    slot: slot_t;
    tag: tag_t;
    gen: boolean;
    tile: tile_t;
  end;

  table_request_t: record
    valid: boolean;
    tag: tag_t;
    tile: tile_t;
  end;

  table_beat_t: record
    valid: boolean;
    tag: tag_t;
    gen: boolean;
    tile: tile_t;
    fault: boolean;
  end;

  readout_t: record
    active: boolean;
    columns: boolean;
    band: band_t;
    line: line_t;
    column: column_t;
    release: release_t;
  end;

var
  -- environment
  environment: boolean;
  enable: boolean;
  vblank: boolean;
  start_request: boolean;
  stop_request: boolean;

  -- frame control and scoreboard (ss)
  frame: frame_t;
  gen: boolean;
  slot: array [slot_t] of slot_entry_t;
  head: slot_t;
  tail: slot_t;
  allocated: ring_count_t;
  ar: ar_t;

  -- walk and translation (wt)
  walk: walk_t;
  prefetch: walk_t;
  entry: array [tile_t] of entry_t;
  tag_busy: array [tag_t] of boolean;
  table_request: table_request_t;

  -- return path and banks (rp, rb)
  held: table_beat_t;
  bank: array [slot_t] of array [beat_t] of cell_t;

  -- readout and egress (ro)
  readout: readout_t;
  fifo: fifo_t;

  -- memory
  pixel_read: array [slot_t] of pixel_read_t;
  table_read: array [tag_t] of table_read_t;

-- region state
function reads_outstanding(): boolean;
begin
  return (exists s: slot_t do pixel_read[s].busy endexists)
       | (exists t: tag_t do table_read[t].busy endexists);
end;

function ss_idle(): boolean;
begin
  return !ar.valid & !reads_outstanding();
end;

function wt_idle(): boolean;
begin
  return ss_idle() & !table_request.valid;
end;

function ring_full(): boolean;
begin
  return allocated = SLOTS;
end;

function wt_open(): boolean;
begin
  return !((frame = STOPPED | ring_full()) & wt_idle()) | held.valid;
end;

function ss_open(): boolean;
begin
  -- held open while draining, so that the drain never waits for the readout
  return !((frame = STOPPED | ring_full()) & ss_idle())
       | frame = DRAINING | readout.release > 0 | start_request | stop_request;
end;

function rp_open(): boolean;
begin
  return frame != STOPPED;
end;

function ro_open(): boolean;
begin
  -- held open while draining and starting, so that the ring clear and the
  -- frame start reach the readout even in blanking with a full fifo
  return frame = DRAINING | frame = STARTING
       | !(frame = STOPPED | (vblank & fifo = FIFO_DEPTH));
end;

-- readout functions
function current_tile(): tile_t;
begin
  return readout.band * BAND + readout.column;
end;

function needed_count(): count_t;
begin
  if readout.columns then
    return BEATS;
  else
    return readout.line + 1;
  end;
end;

function first_release(): tile_t;
begin
  return readout.band * BAND - readout.release;
end;

function awaiting_release(t: tile_t): boolean;
begin
  return exists p: tile_t do
    readout.release > 0 & p >= first_release() & p < readout.band * BAND
    & p % SLOTS = t % SLOTS
  endexists;
end;

function settled(): boolean;
begin
  return !start_request & !stop_request
       & (frame = STOPPED
          | (frame = RUNNING & readout.band = BANDS & readout.release = 0
             & allocated = 0));
end;

procedure free_slot(s: slot_t);
begin
  slot[s].allocated := false;
  undefine slot[s].gen;
  undefine slot[s].tile;
  slot[s].count := 0;
  slot[s].fault := false;
  undefine bank[s];
end;

procedure clear_readout();
begin
  readout.active := false;
  undefine readout.columns;
  undefine readout.band;
  undefine readout.line;
  undefine readout.column;
  readout.release := 0;
end;

startstate "reset"
begin
  environment := true;
  enable := false;
  vblank := false;
  start_request := false;
  stop_request := false;

  frame := STOPPED;
  gen := false;
  for s: slot_t do
    free_slot(s);
    pixel_read[s].busy := false;
    undefine pixel_read[s].gen;
    undefine pixel_read[s].tile;
    undefine pixel_read[s].next;
  endfor;
  head := 0;
  tail := 0;
  allocated := 0;
  ar.valid := false;
  undefine ar.table;
  undefine ar.slot;
  undefine ar.tag;
  undefine ar.gen;
  undefine ar.tile;

  walk := 0;
  prefetch := 0;
  for t: tile_t do
    entry[t] := EMPTY;
  endfor;
  for t: tag_t do
    tag_busy[t] := false;
    table_read[t].busy := false;
    undefine table_read[t].gen;
    undefine table_read[t].tile;
  endfor;
  table_request.valid := false;
  undefine table_request.tag;
  undefine table_request.tile;

  held.valid := false;
  undefine held.tag;
  undefine held.gen;
  undefine held.tile;
  undefine held.fault;

  clear_readout();
  fifo := 0;
end;

-- environment
rule "vblank rises"
  environment & !vblank
==>
begin
  vblank := true;
  if enable then
    start_request := true;
  end;
end;

rule "vblank falls"
  environment & vblank
==>
begin
  vblank := false;
end;

rule "enable"
  environment & !enable
==>
begin
  enable := true;
end;

rule "disable"
  environment & enable
==>
begin
  enable := false;
  start_request := false;
  stop_request := true;
end;

rule "pixel reset"
  environment & !stop_request
==>
begin
  start_request := false;
  stop_request := true;
  fifo := 0;
end;

rule "environment goes quiet"
  environment
==>
begin
  environment := false;
end;

rule "blender takes a pair"
  fifo > 0
==>
begin
  fifo := fifo - 1;
end;

rule "settled"
  !environment & settled() & fifo = 0
==>
begin
end;

-- frame control
rule "stop request"
  ss_open() & stop_request & frame != STARTING
==>
begin
  stop_request := false;
  if frame = RUNNING then
    frame := DRAINING;
  end;
end;

rule "frame start request"
  ss_open() & start_request & (frame = STOPPED | frame = RUNNING)
==>
begin
  if frame = STOPPED then
    start_request := false;
    frame := STARTING;
  else
    frame := DRAINING;
  end;
end;

ruleset columns: boolean do
  rule "frame start"
    ss_open() & frame = STARTING
  ==>
  begin
    if !ro_open() then
      error "frame start sent into a closed ro";
    end;

    gen := !gen;
    for t: tile_t do
      entry[t] := EMPTY;
    endfor;
    walk := 0;
    prefetch := 0;

    readout.active := true;
    readout.columns := columns;
    readout.band := 0;
    readout.line := 0;
    readout.column := 0;
    readout.release := 0;

    frame := RUNNING;
  end;
endruleset;

-- a held page-table beat counts as outstanding, so that it cannot reach the
-- cache after the next frame start has cleared it
rule "drain completes"
  ss_open() & frame = DRAINING & !ar.valid & !reads_outstanding() & !held.valid
==>
begin
  if !ro_open() then
    error "ring clear sent into a closed ro";
  end;

  for s: slot_t do
    free_slot(s);
  endfor;
  head := 0;
  tail := 0;
  allocated := 0;

  if table_request.valid then
    tag_busy[table_request.tag] := false;
    table_request.valid := false;
    undefine table_request.tag;
    undefine table_request.tile;
  end;

  clear_readout();
  frame := STOPPED;
end;

-- translation
rule "prefetch"
  wt_open() & frame = RUNNING & prefetch < TILES & prefetch < walk + BAND
  & !table_request.valid & exists t: tag_t do !tag_busy[t] endexists
==>
var
  tag: tag_t;
begin
  tag := 0;
  while tag_busy[tag] do
    tag := tag + 1;
  end;
  tag_busy[tag] := true;
  table_request.valid := true;
  table_request.tag := tag;
  table_request.tile := prefetch;
  entry[prefetch] := PENDING;
  prefetch := prefetch + 1;
end;

rule "page-table fill"
  wt_open() & held.valid
==>
begin
  if !tag_busy[held.tag] then
    error "page-table beat for a free tag";
  end;
  if held.gen != gen | entry[held.tile] != PENDING then
    error "page-table beat of an earlier frame reaches the cache";
  end;

  if held.fault then
    entry[held.tile] := FAULTED;
  else
    entry[held.tile] := MAPPED;
  end;
  tag_busy[held.tag] := false;

  held.valid := false;
  undefine held.tag;
  undefine held.gen;
  undefine held.tile;
  undefine held.fault;
end;

-- scheduler
rule "issue"
  ss_open() & wt_open() & frame = RUNNING & walk < TILES
  & (entry[walk] = FAULTED | (entry[walk] = MAPPED & !ar.valid))
  & allocated < SLOTS
==>
begin
  if slot[head].allocated then
    error "slot allocated while it has an owner";
  end;
  if head != walk % SLOTS then
    error "tile allocated out of ring order";
  end;

  slot[head].allocated := true;
  slot[head].gen := gen;
  slot[head].tile := walk;
  if entry[walk] = FAULTED then
    slot[head].count := BEATS;
    slot[head].fault := true;
  else
    ar.valid := true;
    ar.table := false;
    ar.slot := head;
    ar.gen := gen;
    ar.tile := walk;
  end;

  entry[walk] := EMPTY;
  walk := walk + 1;
  head := (head + 1) % SLOTS;
  allocated := allocated + 1;
end;

rule "page-table request"
  ss_open() & frame = RUNNING & table_request.valid & !ar.valid
==>
begin
  ar.valid := true;
  ar.table := true;
  ar.tag := table_request.tag;
  ar.gen := gen;
  ar.tile := table_request.tile;

  table_request.valid := false;
  undefine table_request.tag;
  undefine table_request.tile;
end;

rule "slot release"
  ss_open() & readout.release > 0
==>
var
  t: tile_t;
begin
  t := first_release();
  if !slot[tail].allocated | slot[tail].gen != gen | slot[tail].tile != t then
    error "slot freed out of ring order";
  end;
  if slot[tail].count != BEATS | pixel_read[tail].busy then
    error "slot freed before its beats landed";
  end;

  free_slot(tail);
  tail := (tail + 1) % SLOTS;
  allocated := allocated - 1;
  readout.release := readout.release - 1;
end;

-- memory
rule "ar handshake"
  ar.valid
==>
begin
  if !ss_open() then
    error "ar handshake at a closed ss";
  end;

  if ar.table then
    if table_read[ar.tag].busy then
      error "page-table tag reused while outstanding";
    end;
    table_read[ar.tag].busy := true;
    table_read[ar.tag].gen := ar.gen;
    table_read[ar.tag].tile := ar.tile;
  else
    if pixel_read[ar.slot].busy then
      error "slot id reused while outstanding";
    end;
    pixel_read[ar.slot].busy := true;
    pixel_read[ar.slot].gen := ar.gen;
    pixel_read[ar.slot].tile := ar.tile;
    pixel_read[ar.slot].next := 0;
  end;

  ar.valid := false;
  undefine ar.table;
  undefine ar.slot;
  undefine ar.tag;
  undefine ar.gen;
  undefine ar.tile;
end;

ruleset s: slot_t; failed: boolean do
  rule "pixel beat"
    pixel_read[s].busy & !held.valid
  ==>
  var
    row: beat_t;
  begin
    if !rp_open() | !ss_open() then
      error "beat at a closed return path";
    end;
    if !slot[s].allocated | slot[s].gen != pixel_read[s].gen
       | slot[s].tile != pixel_read[s].tile then
      error "beat lands in a slot that another tile owns";
    end;

    row := slot[s].count;
    if row != pixel_read[s].next then
      error "beat lands in another beat row";
    end;
    bank[s][row].gen := pixel_read[s].gen;
    bank[s][row].tile := pixel_read[s].tile;
    bank[s][row].beat := pixel_read[s].next;
    slot[s].count := slot[s].count + 1;
    if failed then
      slot[s].fault := true;
    end;

    if pixel_read[s].next = BEATS - 1 then
      pixel_read[s].busy := false;
      undefine pixel_read[s].gen;
      undefine pixel_read[s].tile;
      undefine pixel_read[s].next;
    else
      pixel_read[s].next := pixel_read[s].next + 1;
    end;
  end;
endruleset;

ruleset t: tag_t; failed: boolean do
  rule "page-table beat"
    table_read[t].busy & !held.valid
  ==>
  begin
    if !rp_open() then
      error "beat at a closed return path";
    end;

    held.valid := true;
    held.tag := t;
    held.gen := table_read[t].gen;
    held.tile := table_read[t].tile;
    held.fault := failed;

    table_read[t].busy := false;
    undefine table_read[t].gen;
    undefine table_read[t].tile;
  end;
endruleset;

-- readout
-- a slot whose release is still held shows the landed count of its old tile,
-- so the readout must not read it until the scoreboard has taken the release
rule "readout reads a tile"
  ro_open() & readout.active & frame = RUNNING
  & readout.band < BANDS & fifo < FIFO_DEPTH
  & slot[current_tile() % SLOTS].count >= needed_count()
  & !awaiting_release(current_tile())
  & !(readout.line = LINES - 1 & readout.column = BAND - 1 & readout.release > 0)
==>
var
  t: tile_t;
  s: slot_t;
begin
  t := current_tile();
  s := t % SLOTS;
  if !slot[s].allocated | slot[s].gen != gen | slot[s].tile != t then
    error "readout finds another tile in its slot";
  end;
  if !slot[s].fault then
    for b: beat_t do
      if (readout.columns | b = readout.line)
         & (isundefined(bank[s][b].gen) | bank[s][b].gen != gen
           | bank[s][b].tile != t | bank[s][b].beat != b) then
        error "readout reads a beat that is not its own";
      end;
    endfor;
  end;
  fifo := fifo + 1;

  if readout.column < BAND - 1 then
    readout.column := readout.column + 1;
  else
    readout.column := 0;
    if readout.line < LINES - 1 then
      readout.line := readout.line + 1;
    else
      readout.line := 0;
      readout.band := readout.band + 1;
      readout.release := BAND;
    end;
  end;
end;

-- properties
invariant "the ring holds consecutive tiles from the tail"
  forall s: slot_t do
    slot[s].allocated =
      ((s + SLOTS - tail) % SLOTS < allocated)
  endforall
  & (tail + allocated) % SLOTS = head;

invariant "a stopped plane holds no slot and no read"
  frame = STOPPED -> (allocated = 0 & !reads_outstanding() & !ar.valid & !held.valid);

liveness "the plane settles once the environment is quiet"
  environment | settled();

cover "beats of two slots interleave"
  exists s1: slot_t do exists s2: slot_t do
    s1 != s2 & slot[s1].count > 0 & slot[s1].count < BEATS
    & slot[s2].count > 0 & slot[s2].count < BEATS
  endexists endexists;

cover "a slot is reissued within a frame"
  exists s: slot_t do slot[s].allocated & slot[s].tile >= SLOTS & pixel_read[s].busy endexists;

cover "a page-table beat holds back pixel beats"
  held.valid & exists s: slot_t do pixel_read[s].busy endexists;

cover "a faulted tile holds a slot"
  exists s: slot_t do slot[s].allocated & slot[s].fault & !pixel_read[s].busy endexists;

cover "the ring is full"
  ring_full() & frame = RUNNING;

cover "the readout waits for the release of its slot"
  readout.active & readout.band < BANDS & awaiting_release(current_tile());

cover "a stop with reads in flight"
  frame = DRAINING & reads_outstanding() & ar.valid;

cover "a stop with releases held"
  frame = DRAINING & readout.release > 0 & !ar.valid & !reads_outstanding();

cover "ss closed on a full ring"
  frame = RUNNING & !ss_open();

cover "wt closed on a full ring"
  frame = RUNNING & !wt_open();

cover "ro closed in blanking"
  frame = RUNNING & !ro_open();
