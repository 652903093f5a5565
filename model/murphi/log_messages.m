-- Log protocol messages

const
  CHANNELS : 2;
  PAGES : 5;
  RING : 3;
  BLOCKS : 4;
  ROWS : 2;
  QUEUE : 2;
  FAULTS : 2;
  FLUSH_LIMIT : 1;
  POOL_TARGET : 2;
  REPLAY_PAGES : 4;
  RECORDS : 5;

  -- Protocol rules found or confirmed by this model. make model also runs the model with each
  -- one taken back and expects the error it prevents.
  FLUSH_INBOUND : true;
  HOLD_UNTIL_NOTICE : true;
  FLUSH_ENDS_AT_ABANDONED_PAGE : true;
  INDEX_BY_TAIL : true;
  PREPARED_START : true;
  WITHDRAW_ERASES_AT_POWER_FAIL : true;
  WITHDRAW_ERASES_AT_STOP : true;

  -- How completions are matched to the current attempt of their page, block or read
  MATCH_NONE : 0;
  MATCH_ADDRESS : 1;
  MATCH_ATTEMPT : 2;
  PROGRAM_MATCH : MATCH_ATTEMPT;
  ERASE_READ_MATCH : MATCH_ATTEMPT;

  -- Start states to explore
  RECORD_START : true;
  REPLAY_START : true;

type
  channel_t : 0..CHANNELS-1;
  page_t : 0..PAGES-1;
  page_count_t : 0..PAGES;
  pair_t : 0..(PAGES-1)/(2*CHANNELS);
  slot_t : 0..RING-1;
  block_t : 0..BLOCKS-1;
  block_count_t : 0..BLOCKS;
  row_t : 0..ROWS-1;
  row_count_t : 0..ROWS;
  plane_t : 0..1;
  cell_t : 0..CHANNELS*BLOCKS*ROWS*2-1;
  attempt_t : 0..FAULTS+1;
  fault_count_t : 0..FAULTS;
  queue_index_t : 0..QUEUE-1;
  queue_count_t : 0..QUEUE;
  record_t : 0..RECORDS;

  mode_t : enum { RECORDING, REPLAYING };
  phase_t : enum { RUNNING, INDEXED, FINISHED };

  -- Record mode: closed, dispatched, acknowledged, released.
  -- Replay mode: to read, read issued, present, consumed.
  page_state_t : enum { UNWRITTEN, WAITING, ISSUED, DONE, RELEASED, DROPPED };
  block_state_t : enum { B_DIRTY, B_ERASING, B_POOL, B_OPEN, B_FULL, B_BAD };
  cell_state_t : enum { OLD, ERASED, PARTIAL, GOOD };
  kind_t : enum { PROGRAM, ERASE, READ };

  cell_s : record
    state : cell_state_t;
    header : page_t;
    data : page_t;
  end;

  op_t : record
    kind : kind_t;
    block : block_t;
    row : row_t;
    plane : plane_t;
    page0 : page_t;
    page1 : page_t;
    attempt0 : attempt_t;
    attempt1 : attempt_t;
    data0 : page_t;
    data1 : page_t;
    ok : boolean;
  end;

  queue_t : record
    count : queue_count_t;
    entry : array [queue_index_t] of op_t;
  end;

var
  mode : mode_t;
  phase : phase_t;
  prepared : boolean;
  written : page_count_t;
  released : page_count_t;
  next_read : page_count_t;
  writing_ended : boolean;
  power_fail : boolean;
  flush_end : page_count_t;
  faults : fault_count_t;
  index_valid : boolean;
  index_record : record_t;
  ring : array [slot_t] of page_t;

  page_state : array [page_t] of page_state_t;
  page_attempt : array [page_t] of attempt_t;
  page_block : array [page_t] of block_t;
  page_row : array [page_t] of row_t;
  page_plane : array [page_t] of plane_t;

  program_queue : array [channel_t] of queue_t;
  command_queue : array [channel_t] of queue_t;
  completion_queue : array [channel_t] of queue_t;
  read_queue : array [channel_t] of queue_t;
  busy : array [channel_t] of boolean;
  current : array [channel_t] of op_t;
  resetting : array [channel_t] of boolean;
  notice : array [channel_t] of boolean;

  block_state : array [channel_t] of array [block_t] of block_state_t;
  erase_attempt : array [channel_t] of array [block_t] of attempt_t;
  open_block : array [channel_t] of block_t;
  next_row : array [channel_t] of row_count_t;
  flash : array [cell_t] of cell_s;

-- Record layout

-- Record 3 starts in page 1, covers page 2 and ends in page 3, so page 2 holds no record end.
function last_end(g : page_t) : record_t;
begin
  switch g
  case 0: return 1;
  case 1: return 2;
  case 2: return 2;
  case 3: return 4;
  else return 5;
  end;
end;

-- Last record that starts in page g or before it
function last_start(g : page_t) : record_t;
begin
  switch g
  case 0: return 2;
  case 1: return 3;
  case 2: return 3;
  case 3: return 5;
  else return 5;
  end;
end;

function tail_page(r : record_t) : page_t;
begin
  for g : page_t do
    if last_end(g) >= r then return g; end;
  end;
  error "record beyond the layout";
  return 0;
end;

-- Addresses and operation fields

function cell(c : channel_t; b : block_t; r : row_t; p : plane_t) : cell_t;
begin
  return ((c * BLOCKS + b) * ROWS + r) * 2 + p;
end;

function channel_of(g : page_t) : channel_t;
begin
  return g % CHANNELS;
end;

function names_page(e : op_t; g : page_t) : boolean;
begin
  if e.kind = ERASE then return false; end;
  if e.page0 = g then return true; end;
  if !isundefined(e.page1) then
    if e.page1 = g then return true; end;
  end;
  return false;
end;

-- Queues

procedure push(var q : queue_t; e : op_t);
begin
  assert q.count < QUEUE "push to a full queue";
  q.entry[q.count] := e;
  q.count := q.count + 1;
end;

procedure pop(var q : queue_t);
begin
  assert q.count > 0 "pop from an empty queue";
  for i : queue_index_t do
    if i < QUEUE-1 then
      q.entry[i] := q.entry[i+1];
    end;
  end;
  undefine q.entry[QUEUE-1];
  q.count := q.count - 1;
end;

procedure flush(var q : queue_t);
begin
  undefine q.entry;
  q.count := 0;
end;

function queue_names_page(q : queue_t; g : page_t) : boolean;
begin
  for i : queue_index_t do
    if i < q.count then
      if names_page(q.entry[i], g) then return true; end;
    end;
  end;
  return false;
end;

-- True while a descriptor, page buffer, read return or controller operation still names page g.
function in_flight(g : page_t) : boolean;
var c : channel_t;
begin
  c := channel_of(g);
  if busy[c] then
    if names_page(current[c], g) then return true; end;
  end;
  return queue_names_page(program_queue[c], g)
       | queue_names_page(command_queue[c], g)
       | queue_names_page(read_queue[c], g);
end;

function erase_count(c : channel_t) : 0..QUEUE+1;
var n : 0..QUEUE+1;
begin
  n := 0;
  if busy[c] then
    if current[c].kind = ERASE then n := n + 1; end;
  end;
  for i : queue_index_t do
    if i < command_queue[c].count then
      if command_queue[c].entry[i].kind = ERASE then n := n + 1; end;
    end;
  end;
  return n;
end;

function channel_idle(c : channel_t) : boolean;
begin
  return !busy[c] & !resetting[c] & !notice[c]
       & program_queue[c].count = 0 & command_queue[c].count = 0
       & completion_queue[c].count = 0 & read_queue[c].count = 0;
end;

-- Block allocation

function pool_count(c : channel_t) : block_count_t;
var n : block_count_t;
begin
  n := 0;
  for b : block_t do
    if block_state[c][b] = B_POOL then n := n + 1; end;
  end;
  return n;
end;

function erase_in_flight(c : channel_t) : boolean;
begin
  return exists b : block_t do block_state[c][b] = B_ERASING end;
end;

function fresh_row(c : channel_t) : boolean;
begin
  if !isundefined(open_block[c]) then
    if next_row[c] < ROWS then return true; end;
  end;
  return pool_count(c) > 0;
end;

-- Take the next row of the open block, or open the lowest block of the pool.
procedure allocate(c : channel_t; var b : block_t; var r : row_t);
var full : boolean;
begin
  full := true;
  if !isundefined(open_block[c]) then
    full := next_row[c] = ROWS;
    if full then
      block_state[c][open_block[c]] := B_FULL;
    end;
  end;
  if full then
    undefine open_block[c];
    for i : block_t do
      if isundefined(open_block[c]) & block_state[c][i] = B_POOL then
        open_block[c] := i;
      end;
    end;
    assert !isundefined(open_block[c]) "allocation with an empty pool";
    block_state[c][open_block[c]] := B_OPEN;
    next_row[c] := 0;
  end;
  b := open_block[c];
  r := next_row[c];
  next_row[c] := next_row[c] + 1;
end;

procedure retire(c : channel_t; b : block_t);
begin
  block_state[c][b] := B_BAD;
  if !isundefined(open_block[c]) then
    if open_block[c] = b then
      undefine open_block[c];
      undefine next_row[c];
    end;
  end;
end;

-- Length of the unbroken run of pages from page 0 that have a clean copy in flash.
function clean_run() : page_count_t;
var n : page_count_t;
begin
  n := 0;
  for g : page_t do
    if n = g then
      if exists i : cell_t do flash[i].state = GOOD & flash[i].header = g end then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Start states

procedure clear_channels();
begin
  for c : channel_t do
    flush(program_queue[c]);
    flush(command_queue[c]);
    flush(completion_queue[c]);
    flush(read_queue[c]);
    busy[c] := false;
    undefine current[c];
    resetting[c] := false;
    notice[c] := false;
    undefine open_block[c];
    undefine next_row[c];
    undefine erase_attempt[c];
  end;
  for i : cell_t do
    flash[i].state := OLD;
    undefine flash[i].header;
    undefine flash[i].data;
  end;
end;

startstate "record"
begin
  mode := RECORDING;
  phase := RUNNING;
  prepared := false;
  written := 0;
  released := 0;
  undefine next_read;
  writing_ended := false;
  power_fail := false;
  flush_end := PAGES;
  faults := 0;
  undefine index_valid;
  undefine index_record;
  undefine ring;
  for g : page_t do
    page_state[g] := UNWRITTEN;
    page_attempt[g] := 0;
    undefine page_block[g];
    undefine page_row[g];
    undefine page_plane[g];
  end;
  clear_channels();
  for c : channel_t do
    for b : block_t do
      block_state[c][b] := B_DIRTY;
      erase_attempt[c][b] := 0;
    end;
  end;
  if !RECORD_START then
    phase := FINISHED;
  end;
end;

-- The recording holds pages 0 to REPLAY_PAGES-1, pair k of a channel in row k of its block 0.
startstate "replay"
begin
  mode := REPLAYING;
  phase := RUNNING;
  undefine prepared;
  written := REPLAY_PAGES;
  released := 0;
  next_read := 0;
  writing_ended := true;
  power_fail := false;
  flush_end := REPLAY_PAGES;
  faults := 0;
  index_valid := true;
  index_record := last_end(REPLAY_PAGES-1);
  undefine ring;
  clear_channels();
  for c : channel_t do
    for b : block_t do
      block_state[c][b] := B_FULL;
    end;
  end;
  for g : page_t do
    if g < REPLAY_PAGES then
      page_state[g] := WAITING;
      page_attempt[g] := 0;
      page_block[g] := 0;
      page_row[g] := g / (2 * CHANNELS);
      page_plane[g] := (g / CHANNELS) % 2;
      alias f : flash[cell(channel_of(g), 0, g / (2 * CHANNELS), (g / CHANNELS) % 2)] do
        f.state := GOOD;
        f.header := g;
        f.data := g;
      end;
    else
      page_state[g] := UNWRITTEN;
      page_attempt[g] := 0;
      undefine page_block[g];
      undefine page_row[g];
      undefine page_plane[g];
    end;
  end;
  if !REPLAY_START then
    phase := FINISHED;
  end;
end;

-- Log writer

rule "writer closes a page"
  mode = RECORDING & phase = RUNNING & !writing_ended
  & (prepared | !PREPARED_START)
  & written < PAGES & written < released + RING
==>
var g : page_t;
begin
  assert prepared "page logged before the preparation ended";
  g := written;
  if !isundefined(ring[g % RING]) then
    assert page_state[ring[g % RING]] = RELEASED "ring page reused before its release";
    assert !in_flight(ring[g % RING]) "ring page overwritten while a program of it is in flight";
  end;
  ring[g % RING] := g;
  page_state[g] := WAITING;
  written := written + 1;
  if power_fail | written = PAGES then
    writing_ended := true;
  end;
end;

-- Power fail

function first_undispatched() : page_count_t;
begin
  for g : page_t do
    if g < written & page_state[g] = WAITING & page_attempt[g] = 0 then
      return g;
    end;
  end;
  return written;
end;

-- Erase descriptors that no channel has taken are withdrawn. An erase already running is left to end.
procedure withdraw_erases(c : channel_t);
var kept : queue_t;
begin
  kept.count := 0;
  undefine kept.entry;
  for i : queue_index_t do
    if i < command_queue[c].count then
      if command_queue[c].entry[i].kind = ERASE then
        cover true "erase descriptor withdrawn";
        block_state[c][command_queue[c].entry[i].block] := B_DIRTY;
      else
        push(kept, command_queue[c].entry[i]);
      end;
    end;
  end;
  command_queue[c] := kept;
end;

rule "power fail"
  mode = RECORDING & phase = RUNNING & !power_fail
==>
begin
  cover !prepared "power fail during the preparation";
  power_fail := true;
  if first_undispatched() + FLUSH_LIMIT < PAGES then
    flush_end := first_undispatched() + FLUSH_LIMIT;
  else
    flush_end := PAGES;
  end;

  -- Close the open page only if the ring had room for one.
  if !prepared | written = released + RING | written = PAGES then
    writing_ended := true;
  end;

  if WITHDRAW_ERASES_AT_POWER_FAIL then
    for c : channel_t do
      withdraw_erases(c);
    end;
  end;
end;

-- A write of idle in the preparation ends the recording as a power fail there does.
rule "stop during the preparation"
  mode = RECORDING & phase = RUNNING & !prepared & !writing_ended
==>
begin
  cover true "stop during the preparation";
  writing_ended := true;
  if WITHDRAW_ERASES_AT_STOP then
    for c : channel_t do
      withdraw_erases(c);
    end;
  end;
end;

function flushable(g : page_t) : boolean;
begin
  return !power_fail | g < flush_end;
end;

-- After a stop a channel erases only the block that a waiting page needs.
function block_needed(c : channel_t) : boolean;
begin
  return !fresh_row(c)
       & exists g : page_t do channel_of(g) = c & page_state[g] = WAITING & flushable(g) end;
end;

-- Page dispatch

-- Page lo waits for its partner lo+CHANNELS only while the partner is still to be written.
function partner_pending(lo : page_t) : boolean;
begin
  if lo + CHANNELS >= PAGES then return false; end;
  if !flushable(lo + CHANNELS) then return false; end;
  return page_state[lo + CHANNELS] = UNWRITTEN & !writing_ended;
end;

function partner_ready(lo : page_t) : boolean;
begin
  if lo + CHANNELS >= PAGES then return false; end;
  if !flushable(lo + CHANNELS) then return false; end;
  return page_state[lo + CHANNELS] = WAITING;
end;

procedure issue_page(g : page_t; b : block_t; r : row_t; p : plane_t);
begin
  page_attempt[g] := page_attempt[g] + 1;
  page_state[g] := ISSUED;
  page_block[g] := b;
  page_row[g] := r;
  page_plane[g] := p;
end;

ruleset c : channel_t; k : pair_t do
  rule "dispatch program"
    mode = RECORDING & phase = RUNNING & prepared
    & c + 2*k*CHANNELS < PAGES
    & page_state[c + 2*k*CHANNELS] = WAITING
    & flushable(c + 2*k*CHANNELS)
    & !partner_pending(c + 2*k*CHANNELS)
    & program_queue[c].count < QUEUE
    & (!notice[c] | !HOLD_UNTIL_NOTICE)
    & fresh_row(c)
  ==>
  var lo : page_t;
      b : block_t;
      r : row_t;
      e : op_t;
  begin
    lo := c + 2*k*CHANNELS;
    if isundefined(open_block[c]) then
      cover page_attempt[lo] > 0 & power_fail "page dispatched again to the reserve in the flush";
      cover page_attempt[lo] > 0 & pool_count(c) = 1 & erase_in_flight(c)
        "reserve opened for a retry while the spare is being erased";
    end;
    allocate(c, b, r);
    undefine e;
    e.kind := PROGRAM;
    e.block := b;
    e.row := r;
    cover partner_ready(lo) "two-plane program dispatched";
    cover !partner_ready(lo) & lo + CHANNELS < PAGES "page dispatched alone at the end of the recording";
    cover page_attempt[lo] > 0 "page dispatched again";
    if partner_ready(lo) then
      issue_page(lo + CHANNELS, b, r, 1);
      e.page1 := lo + CHANNELS;
      e.attempt1 := page_attempt[lo + CHANNELS];
    end;
    issue_page(lo, b, r, 0);
    e.page0 := lo;
    e.attempt0 := page_attempt[lo];
    push(program_queue[c], e);
  end;
end;

-- Preparation and erase ahead

ruleset c : channel_t do
  rule "erase ahead"
    mode = RECORDING & phase = RUNNING & !power_fail
    & ((!writing_ended & pool_count(c) < POOL_TARGET) | (writing_ended & block_needed(c)))
    & !erase_in_flight(c)
    & command_queue[c].count < QUEUE
    & (!notice[c] | !HOLD_UNTIL_NOTICE)
    & exists b : block_t do block_state[c][b] = B_DIRTY end
  ==>
  var e : op_t;
      done : boolean;
  begin
    cover writing_ended "erase after the stop for a waiting page";
    done := false;
    for b : block_t do
      if !done & block_state[c][b] = B_DIRTY then
        done := true;
        block_state[c][b] := B_ERASING;
        erase_attempt[c][b] := erase_attempt[c][b] + 1;
        undefine e;
        e.kind := ERASE;
        e.block := b;
        e.attempt0 := erase_attempt[c][b];
        push(command_queue[c], e);
      end;
    end;
  end;
end;

function channel_prepared(c : channel_t) : boolean;
begin
  return !erase_in_flight(c)
       & (pool_count(c) >= POOL_TARGET | !exists b : block_t do block_state[c][b] = B_DIRTY end);
end;

rule "preparation ends"
  mode = RECORDING & phase = RUNNING & !prepared & !writing_ended
  & forall c : channel_t do channel_prepared(c) end
==>
begin
  cover exists c : channel_t do exists b : block_t do block_state[c][b] = B_BAD end end
    "preparation ends after a failed erase";
  prepared := true;
end;

-- A power fail or a stop in the preparation ends the recording with no page and no closing index, once
-- the erases that the channels had taken have ended.
rule "recording given up in the preparation"
  mode = RECORDING & phase = RUNNING & !prepared & writing_ended
  & forall c : channel_t do !erase_in_flight(c) end
==>
begin
  cover exists c : channel_t do pool_count(c) > 0 end "recording given up after an erase had ended";
  index_valid := false;
  phase := INDEXED;
end;

-- Replay reads

ruleset g : page_t do
  rule "issue read"
    mode = REPLAYING & phase = RUNNING
    & page_state[g] = WAITING & g < released + RING
    & (page_attempt[g] > 0 | g = next_read)
    & command_queue[channel_of(g)].count < QUEUE
    & (!notice[channel_of(g)] | !HOLD_UNTIL_NOTICE)
  ==>
  var e : op_t;
  begin
    page_attempt[g] := page_attempt[g] + 1;
    page_state[g] := ISSUED;
    if g = next_read then next_read := next_read + 1; end;
    undefine e;
    e.kind := READ;
    e.block := page_block[g];
    e.row := page_row[g];
    e.plane := page_plane[g];
    e.page0 := g;
    e.attempt0 := page_attempt[g];
    push(command_queue[channel_of(g)], e);
  end;
end;

-- Channel controller

procedure start_program_cell(c : channel_t; e : op_t; p : plane_t);
begin
  assert flash[cell(c, e.block, e.row, p)].state = ERASED "flash page programmed twice without erase";
  for r : row_t do
    if r > e.row then
      assert flash[cell(c, e.block, r, p)].state = ERASED "flash page programmed after a later page of its block";
    end;
  end;
  flash[cell(c, e.block, e.row, p)].state := PARTIAL;
end;

procedure finish_program_cell(c : channel_t; b : block_t; r : row_t; p : plane_t; g : page_t; d : page_t);
begin
  flash[cell(c, b, r, p)].state := GOOD;
  flash[cell(c, b, r, p)].header := g;
  flash[cell(c, b, r, p)].data := d;
end;

ruleset c : channel_t do
  rule "controller starts a program"
    phase != FINISHED & !busy[c] & !resetting[c] & program_queue[c].count > 0
  ==>
  var e : op_t;
  begin
    e := program_queue[c].entry[0];
    pop(program_queue[c]);

    -- Take the page data when the page buffer is full, the last moment the ring slot is read.
    e.data0 := ring[e.page0 % RING];
    start_program_cell(c, e, 0);
    if !isundefined(e.page1) then
      e.data1 := ring[e.page1 % RING];
      start_program_cell(c, e, 1);
    end;
    current[c] := e;
    busy[c] := true;
  end;

  rule "controller starts a command"
    phase != FINISHED & !busy[c] & !resetting[c] & command_queue[c].count > 0
  ==>
  var e : op_t;
  begin
    e := command_queue[c].entry[0];
    pop(command_queue[c]);
    if e.kind = ERASE then
      assert !power_fail "erase started after power fail";
      assert prepared | !writing_ended "erase started after a stop in the preparation";
      assert block_state[c][e.block] = B_ERASING | block_state[c][e.block] = B_DIRTY
        "erase of a block that is in the pool or holds data";
      for r : row_t do
        for p : plane_t do
          flash[cell(c, e.block, r, p)].state := PARTIAL;
          undefine flash[cell(c, e.block, r, p)].header;
          undefine flash[cell(c, e.block, r, p)].data;
        end;
      end;
    end;
    current[c] := e;
    busy[c] := true;
  end;

  rule "program or erase passes"
    phase != FINISHED & busy[c] & current[c].kind != READ
    & completion_queue[c].count < QUEUE
  ==>
  var e : op_t;
  begin
    e := current[c];
    if e.kind = PROGRAM then
      finish_program_cell(c, e.block, e.row, 0, e.page0, e.data0);
      if !isundefined(e.page1) then
        finish_program_cell(c, e.block, e.row, 1, e.page1, e.data1);
      end;
    else
      for r : row_t do
        for p : plane_t do
          flash[cell(c, e.block, r, p)].state := ERASED;
        end;
      end;
    end;
    undefine e.data0;
    undefine e.data1;
    e.ok := true;
    push(completion_queue[c], e);
    busy[c] := false;
    undefine current[c];
  end;

  rule "program or erase fails"
    phase != FINISHED & busy[c] & current[c].kind != READ
    & completion_queue[c].count < QUEUE & faults < FAULTS
  ==>
  var e : op_t;
  begin
    e := current[c];
    undefine e.data0;
    undefine e.data1;
    e.ok := false;
    push(completion_queue[c], e);
    busy[c] := false;
    undefine current[c];
    faults := faults + 1;
  end;

  rule "read completes"
    phase != FINISHED & busy[c] & current[c].kind = READ
    & read_queue[c].count < QUEUE
  ==>
  var e : op_t;
  begin
    e := current[c];
    alias f : flash[cell(c, e.block, e.row, e.plane)] do
      assert f.state = GOOD "read of a flash page that holds no page";
      assert f.header = e.page0 "read returned another page";
      e.data0 := f.data;
    end;
    push(read_queue[c], e);
    busy[c] := false;
    undefine current[c];
  end;

  rule "controller finishes RESET"
    phase != FINISHED & resetting[c]
  ==>
  begin
    resetting[c] := false;
  end;
end;

-- Resets of one side of a channel

procedure abort_channel(c : channel_t);
begin
  busy[c] := false;
  undefine current[c];
  resetting[c] := true;
  notice[c] := true;
  faults := faults + 1;
end;

ruleset c : channel_t do
  -- The completion FIFO has no ecc_clk side, so it keeps its contents.
  rule "ecc side reset"
    phase != FINISHED & faults < FAULTS
  ==>
  begin
    flush(program_queue[c]);
    flush(read_queue[c]);
    if FLUSH_INBOUND then
      flush(command_queue[c]);
    end;
    abort_channel(c);
  end;

  -- Read pages already past the page buffer are in ecc_clk and sys_clk, so they survive.
  rule "onfi side reset"
    phase != FINISHED & faults < FAULTS
  ==>
  begin
    flush(program_queue[c]);
    flush(command_queue[c]);
    flush(completion_queue[c]);
    abort_channel(c);
  end;
end;

-- Manager: completions, read data and reset notices

-- Only the attempt number decides. A reset notice does not change it, so the completion of the
-- current attempt is still taken while its page waits to be reissued.
function current_attempt(match : 0..2; a : attempt_t; expected : attempt_t; same_address : boolean) : boolean;
begin
  switch match
  case MATCH_ATTEMPT: return a = expected;
  case MATCH_ADDRESS: return same_address;
  else return true;
  end;
end;

function stale_attempt(match : 0..2; a : attempt_t; expected : attempt_t; same_address : boolean) : boolean;
begin
  switch match
  case MATCH_ATTEMPT: return a < expected;
  case MATCH_ADDRESS: return !same_address;
  else return false;
  end;
end;

procedure take_program(c : channel_t; e : op_t; g : page_t; a : attempt_t; p : plane_t);
var same_address : boolean;
begin
  same_address := page_block[g] = e.block & page_row[g] = e.row & page_plane[g] = p;
  if stale_attempt(PROGRAM_MATCH, a, page_attempt[g], same_address) then
    cover true "stale program completion ignored";
  elsif current_attempt(PROGRAM_MATCH, a, page_attempt[g], same_address)
        & (page_state[g] = ISSUED | page_state[g] = WAITING | page_state[g] = DROPPED) then
    assert same_address | PROGRAM_MATCH = MATCH_NONE "completion address differs from the current attempt";
    cover page_state[g] != ISSUED "program completion taken after its page was given up";
    cover !e.ok "program failure taken";
    if e.ok then
      page_state[g] := DONE;
    else
      if page_state[g] = ISSUED then
        page_state[g] := WAITING;
      end;
      if block_state[c][e.block] != B_BAD then
        retire(c, e.block);
      end;
    end;
  else
    error "unexpected program completion";
  end;
end;

ruleset c : channel_t do
  rule "manager takes a completion"
    phase != FINISHED & completion_queue[c].count > 0
  ==>
  var e : op_t;
  begin
    e := completion_queue[c].entry[0];
    pop(completion_queue[c]);
    if e.kind = ERASE then
      if stale_attempt(ERASE_READ_MATCH, e.attempt0, erase_attempt[c][e.block], true) then
        cover true "stale erase completion ignored";
      elsif current_attempt(ERASE_READ_MATCH, e.attempt0, erase_attempt[c][e.block], true)
            & (block_state[c][e.block] = B_ERASING | block_state[c][e.block] = B_DIRTY) then
        cover block_state[c][e.block] = B_DIRTY "erase completion taken after a reset notice";
        cover !e.ok "erase failure taken";
        if e.ok then
          block_state[c][e.block] := B_POOL;
        else
          block_state[c][e.block] := B_BAD;
        end;
      else
        error "unexpected erase completion";
      end;
    else
      take_program(c, e, e.page0, e.attempt0, 0);
      if !isundefined(e.page1) then
        take_program(c, e, e.page1, e.attempt1, 1);
      end;
    end;
  end;

  -- The channel mover writes every read page it receives, and only then does the manager look at it.
  rule "mover writes a read page"
    phase != FINISHED & read_queue[c].count > 0
  ==>
  var e : op_t;
      g : page_t;
  begin
    e := read_queue[c].entry[0];
    pop(read_queue[c]);
    g := e.page0;
    assert g >= released & g < released + RING & page_state[g] != DONE
      "ring page overwritten while it is present or owned by another page";
    ring[g % RING] := e.data0;
    if stale_attempt(ERASE_READ_MATCH, e.attempt0, page_attempt[g], true) then
      cover true "stale read page written but not marked present";
    elsif current_attempt(ERASE_READ_MATCH, e.attempt0, page_attempt[g], true)
          & (page_state[g] = ISSUED | page_state[g] = WAITING) then
      assert ring[g % RING] = g "present page holds another page";
      cover e.attempt0 > 1 "repeated read marked present";
      page_state[g] := DONE;
    else
      error "unexpected read completion";
    end;
  end;

  -- A page cut short by the reset closes the open block, so that it goes to the reserve when it is
  -- dispatched again.
  rule "manager takes a reset notice"
    phase != FINISHED & notice[c]
  ==>
  begin
    notice[c] := false;
    for g : page_t do
      if channel_of(g) = c & page_state[g] = ISSUED then
        page_state[g] := WAITING;
        if !isundefined(open_block[c]) then
          block_state[c][open_block[c]] := B_FULL;
          undefine open_block[c];
          undefine next_row[c];
        end;
      end;
    end;
    for b : block_t do
      if block_state[c][b] = B_ERASING then
        block_state[c][b] := B_DIRTY;
      end;
    end;
  end;
end;

-- Release and replay consumption

rule "release page"
  mode = RECORDING & phase != FINISHED & released < PAGES
  & page_state[released] = DONE
==>
begin
  page_state[released] := RELEASED;
  released := released + 1;
end;

rule "reader consumes a page"
  mode = REPLAYING & phase = RUNNING & released < written
  & page_state[released] = DONE
==>
begin
  assert ring[released % RING] = released "reader got another page";
  page_state[released] := RELEASED;
  released := released + 1;
  if released = written then
    phase := INDEXED;
  end;
end;

-- A power-fail flush ends at the first page that has no erased page left on its channel, because no
-- erase starts after power fail and the index cannot pass that page anyway.
ruleset g : page_t do
  rule "flush ends at a page it cannot program"
    mode = RECORDING & phase = RUNNING & prepared & power_fail
    & page_state[g] = WAITING & flushable(g)
    & !fresh_row(channel_of(g)) & !erase_in_flight(channel_of(g))
  ==>
  begin
    cover true "flush ended at a page it could not program";
    page_state[g] := DROPPED;
    if FLUSH_ENDS_AT_ABANDONED_PAGE then
      flush_end := g;
    end;
  end;
end;

-- Closing index

function flush_complete() : boolean;
begin
  if !writing_ended then return false; end;
  if released < PAGES then
    if page_state[released] = DONE then return false; end;
  end;
  return forall g : page_t do
           page_state[g] = UNWRITTEN | page_state[g] = DONE
           | page_state[g] = RELEASED | page_state[g] = DROPPED
           | (page_state[g] = WAITING & !flushable(g))
         end;
end;

rule "closing index written"
  mode = RECORDING & phase = RUNNING & prepared & flush_complete()
==>
begin
  cover power_fail & flush_end < written "closing index with pages past the flush end";
  cover released = 3 "closing index after a page that holds no record end";
  index_valid := true;
  if released = 0 then
    index_record := 0;
  else
    if INDEX_BY_TAIL then
      index_record := last_end(released - 1);
    else
      index_record := last_start(released - 1);
    end;
  end;
  phase := INDEXED;
end;

rule "closing index lost"
  mode = RECORDING & phase = RUNNING & prepared & flush_complete()
==>
begin
  cover clean_run() > released "rebuild finds more pages than were released";
  index_valid := false;
  phase := INDEXED;
end;

-- Final checks once every channel has drained

rule "recording checked"
  phase = INDEXED & forall c : channel_t do channel_idle(c) end
==>
var run : page_count_t;
begin
  if mode = REPLAYING then
    assert last_end(released - 1) = index_record "replay did not end at the indexed record";
  elsif !prepared then
    assert written = 0 & !index_valid & clean_run() = 0 "recording given up in the preparation holds a page";
  else
    run := clean_run();
    assert run >= released "a released page has no clean copy";
    if index_valid then
      if index_record > 0 then
        assert tail_page(index_record) < run
          "closing index names a record whose tail page was not programmed";
      end;
    end;
  end;
  phase := FINISHED;
end;

rule "recorder at rest"
  phase = FINISHED
==>
begin
end;

-- Properties

invariant "every clean flash page holds the data of its header"
  forall i : cell_t do
    flash[i].state = GOOD -> flash[i].data = flash[i].header
  end;

invariant "a pool block holds no data"
  forall c : channel_t do forall b : block_t do
    block_state[c][b] = B_POOL
    -> forall r : row_t do forall p : plane_t do
         flash[cell(c, b, r, p)].state = ERASED
       end end
  end end;

invariant "at most one erase in flight per channel"
  forall c : channel_t do erase_count(c) <= 1 end;

-- A page to be programmed again goes to the reserve of its channel.
invariant "a retry finds an erased block after at most one fault"
  (mode = RECORDING & faults <= 1)
  -> forall g : page_t do
       (page_state[g] = WAITING & page_attempt[g] > 0 & flushable(g)) -> fresh_row(channel_of(g))
     end;

invariant "an acknowledged page has a clean copy at its address"
  mode = RECORDING ->
  forall g : page_t do
    (page_state[g] = DONE | page_state[g] = RELEASED)
    -> (flash[cell(channel_of(g), page_block[g], page_row[g], page_plane[g])].state = GOOD
        & flash[cell(channel_of(g), page_block[g], page_row[g], page_plane[g])].header = g)
  end;

invariant "pages are released and consumed in page order"
  forall g : page_t do
    (page_state[g] = RELEASED) = (g < released)
  end;

liveness "the recording closes or the replay ends"
  phase = FINISHED;
