-- Lane bank pipeline of the SACK range merger from stepping E0 on, cycle by cycle, at two banks of two lines.

-- A line's data is abstracted to the number of merges a copy of it misses
-- (its lag), so a merge is correct when its input has lag 0. Any write may
-- store an uncorrectable codeword, as ECC injection does. Single-bit errors,
-- the merge arithmetic and the update fields are left out. The lane holds at
-- most IN_FLIGHT ranges and its FIFO FIFO_DEPTH, against the specification's
-- 8 and 8. A range that can never issue leaves the lane in a state whose only
-- successor is itself, which the verifier reports as a deadlock.

const
  LINES: 2;                   -- lines per bank
  FIFO_DEPTH: 3;
  IN_FLIGHT: 4;
  QUEUE: 2;                   -- write queue entries, shared by both banks
  STALE: 3;                   -- lag of a copy that misses this many merges or more
  WBUF_ONE_CYCLE: true;       -- write buffer forwards only in the cycle after its write

type
  bank_t: scalarset(2);
  line_t: scalarset(LINES);
  kind_t: enum { RANGE, OPEN };
  lag_t: 0..STALE;
  rank_t: 0..IN_FLIGHT - 1;
  count_t: 0..16;
  slot_t: 0..QUEUE;           -- QUEUE for none

  op_t: record
    valid: boolean;
    bank: bank_t;
    line: line_t;
    kind: kind_t;
    rank: rank_t;             -- ranges ahead of it in the lane
    read: boolean;            -- issued with an SRAM read
  end;

  -- stored copies: bad is an uncorrectable codeword; decoded copies: bad is poison
  copy_t: record
    valid: boolean;           -- false for data that no read produced
    lag: lag_t;
    bad: boolean;
  end;

  wbuf_t: record
    valid: boolean;
    line: line_t;
    lag: lag_t;
  end;

  -- a queued write holds the stored word, so bad is an uncorrectable codeword
  entry_t: record
    valid: boolean;
    bank: bank_t;
    line: line_t;
    lag: lag_t;
    bad: boolean;
  end;

var
  -- INPUT
  l0: op_t;
  fifo: array [0..FIFO_DEPTH - 1] of op_t;
  fifo_count: 0..FIFO_DEPTH;

  -- STAGES
  r_op: op_t;                 -- R, with the SRAM output
  r_data: copy_t;
  d_op: op_t;                 -- D, with the captured read data
  d_data: copy_t;
  m_op: op_t;                 -- M, with the D register
  m_data: copy_t;
  w_op: op_t;                 -- W, with the merged line
  w_data: copy_t;

  -- BANKS
  sram: array [bank_t] of array [line_t] of copy_t;
  wbuf: array [bank_t] of wbuf_t;
  queue: array [0..QUEUE - 1] of entry_t;   -- oldest first

  -- CHECKER
  poisoned: array [bank_t] of array [line_t] of boolean;

function same_line(a: op_t; b: op_t): boolean;
begin
  return a.valid & b.valid & a.bank = b.bank & a.line = b.line;
end;

function occupancy(): count_t;
var n: count_t;
begin
  n := fifo_count;
  if l0.valid then n := n + 1 end;
  if r_op.valid then n := n + 1 end;
  if d_op.valid then n := n + 1 end;
  if m_op.valid then n := n + 1 end;
  if w_op.valid then n := n + 1 end;
  return n;
end;

function queued(b: bank_t): slot_t;
var n: slot_t;
begin
  n := 0;
  for i: 0..QUEUE - 1 do
    if queue[i].valid & queue[i].bank = b then n := n + 1 end;
  end;
  return n;
end;

function oldest(b: bank_t): slot_t;
var found: slot_t;
begin
  found := QUEUE;
  for i: 0..QUEUE - 1 do
    if found = QUEUE & queue[i].valid & queue[i].bank = b then found := i end;
  end;
  return found;
end;

function queued_line(i: slot_t; op: op_t): boolean;
begin
  return queue[i].valid & op.valid & queue[i].bank = op.bank & queue[i].line = op.line;
end;

function writes(): boolean;
begin
  return w_op.valid & !w_data.bad;
end;

function fifo_head(): op_t;
begin
  if fifo_count > 0 then return fifo[0] else return l0 end;
end;

-- a range for the connection issued in the previous cycle takes the loop
function follows(op: op_t): boolean;
begin
  return same_line(r_op, op);
end;

-- both entries and W's write would be of the read's bank
function stalled(op: op_t): boolean;
begin
  return queued(op.bank) = QUEUE & writes() & w_op.bank = op.bank;
end;

function reads(): boolean;
var head: op_t;
begin
  head := fifo_head();
  return head.valid & !follows(head) & !stalled(head);
end;

function read_bank(b: bank_t): boolean;
var head: op_t;
begin
  head := fifo_head();
  return reads() & head.bank = b;
end;

function head_held(): boolean;
var head: op_t;
begin
  head := fifo_head();
  return head.valid & !follows(head) & stalled(head);
end;

function read_hits_w(): boolean;
var head: op_t;
begin
  head := fifo_head();
  return reads() & writes() & same_line(w_op, head);
end;

function read_hits_queue(): boolean;
var head: op_t;
begin
  head := fifo_head();
  return reads() & !(writes() & same_line(w_op, head))
         & exists i: 0..QUEUE - 1 do queued_line(i, head) end;
end;

procedure move_up(var op: op_t);
begin
  if op.valid then
    if op.rank = 0 then error "ranges left the lane out of order" end;
    op.rank := op.rank - 1;
  end;
end;

function older(lag: lag_t): lag_t;
begin
  if lag < STALE then return lag + 1 else return STALE end;
end;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_copy(var data: copy_t);
begin
  undefine data;
  data.valid := false;
end;

procedure clear_entry(var entry: entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

function stored(entry: entry_t): copy_t;
var data: copy_t;
begin
  data.valid := true;
  data.lag := entry.lag;
  data.bad := entry.bad;
  return data;
end;

procedure store(b: bank_t; l: line_t; lag: lag_t; bad: boolean);
begin
  if sram[b][l].lag = lag then error "line version written twice" end;
  sram[b][l].lag := lag;
  sram[b][l].bad := bad;
end;

-- one clock cycle of the lane
procedure step(arrival: op_t; inject: boolean);
var
  head: op_t;
  issue: boolean;
  read: boolean;
  writing: boolean;
  straight: boolean;
  enter: boolean;
  merged: boolean;
  rank: rank_t;
  word: entry_t;
  leave: array [bank_t] of slot_t;
  written: array [bank_t] of boolean;
  kept: array [0..QUEUE - 1] of entry_t;
  count: slot_t;
  input: copy_t;
  next_r: op_t;
  next_r_data: copy_t;
  next_m_data: copy_t;
  next_w_data: copy_t;
begin
  -- UPDATE OUTPUT
  writing := writes();
  if w_op.valid then
    if w_op.rank != 0 then error "ranges left the lane out of order" end;
    move_up(l0);
    for i: 0..FIFO_DEPTH - 1 do move_up(fifo[i]) end;
    move_up(r_op);
    move_up(d_op);
    move_up(m_op);
  end;

  -- ISSUE
  head := fifo_head();
  issue := false;
  read := false;
  if head.valid then
    if follows(head) then
      issue := true;
    elsif !stalled(head) then
      issue := true;
      read := true;
    end;
  end;

  -- BANK PORTS
  -- A read takes the port first, then the bank's oldest queued write, then W's write.
  for b: bank_t do
    leave[b] := QUEUE;
    if !(read & head.bank = b) then leave[b] := oldest(b) end;
    written[b] := leave[b] != QUEUE;
  end;
  straight := writing & oldest(w_op.bank) = QUEUE & !(read & head.bank = w_op.bank);
  enter := writing & !straight;
  if straight then written[w_op.bank] := true end;
  clear_entry(word);
  if writing then
    word.valid := true;
    word.bank := w_op.bank;
    word.line := w_op.line;
    word.lag := w_data.lag;
    word.bad := inject;
  end;

  -- READ
  -- A read in a cycle that writes its bank gets no data. A pending write of
  -- the line replaces the SRAM data, and W's write is newer than any queued one.
  clear_op(next_r);
  clear_copy(next_r_data);
  if issue then
    next_r := head;
    next_r.read := read;
  end;
  if read then
    if !written[head.bank] then
      next_r_data := sram[head.bank][head.line];
    end;
    for i: 0..QUEUE - 1 do
      if queued_line(i, head) then next_r_data := stored(queue[i]) end;
    end;
    if enter & same_line(w_op, head) then next_r_data := stored(word) end;
  end;

  -- MERGE
  merged := false;
  clear_copy(next_w_data);
  if m_op.valid then
    if same_line(w_op, m_op) then
      input := w_data;
    else
      input := m_data;
    end;
    if m_op.kind = OPEN then
      merged := true;
      poisoned[m_op.bank][m_op.line] := false;
    elsif !input.valid then
      error "merge of undefined line data";
    elsif input.bad then
      poisoned[m_op.bank][m_op.line] := true;
      next_w_data := input;
    elsif poisoned[m_op.bank][m_op.line] then
      error "poisoned line merged as good";
    elsif input.lag != 0 then
      error "merge of a stale line";
    else
      merged := true;
    end;
    if merged then
      next_w_data.valid := true;
      next_w_data.lag := 0;
      next_w_data.bad := false;
    end;
  end;

  -- FORWARD SELECT
  clear_copy(next_m_data);
  if d_op.valid then
    if same_line(w_op, d_op) then
      next_m_data := w_data;
    elsif wbuf[d_op.bank].valid & wbuf[d_op.bank].line = d_op.line then
      next_m_data.valid := true;
      next_m_data.lag := wbuf[d_op.bank].lag;
      next_m_data.bad := false;
    else
      next_m_data := d_data;
    end;

    -- A stored uncorrectable error may be passed over only for a newer copy.
    if d_op.read & d_data.valid & d_data.bad & !next_m_data.bad
       & next_m_data.lag >= d_data.lag then
      error "stored uncorrectable error hidden by an equally old copy";
    end;
  end;

  -- WRITE QUEUE
  for b: bank_t do
    if leave[b] != QUEUE then
      for i: 0..QUEUE - 1 do
        if i < leave[b] & queue[i].valid & queue[i].bank = b then
          error "writes of one bank left out of order";
        end;
      end;
      store(b, queue[leave[b]].line, queue[leave[b]].lag, queue[leave[b]].bad);
    end;
  end;
  if straight then
    if queued(w_op.bank) > 0 then error "writes of one bank left out of order" end;
    store(w_op.bank, w_op.line, w_data.lag, inject);
  end;
  count := 0;
  for i: 0..QUEUE - 1 do
    clear_entry(kept[i]);
  end;
  for i: 0..QUEUE - 1 do
    if queue[i].valid & leave[queue[i].bank] != i then
      kept[count] := queue[i];
      count := count + 1;
    end;
  end;
  if enter then
    if count = QUEUE then error "write queue overflow" end;
    kept[count] := word;
  end;
  queue := kept;

  -- The read must hold the newest version that is not yet in the SRAM.
  if read & next_r_data.valid then
    for i: 0..QUEUE - 1 do
      if queued_line(i, head) & queue[i].lag < next_r_data.lag then
        error "read missed a pending write of its line";
      end;
    end;
  end;

  -- WRITE BUFFER
  if writing then
    wbuf[w_op.bank].valid := true;
    wbuf[w_op.bank].line := w_op.line;
    wbuf[w_op.bank].lag := w_data.lag;
  end;
  if WBUF_ONE_CYCLE then
    for b: bank_t do
      if !(writing & w_op.bank = b) then
        undefine wbuf[b];
        wbuf[b].valid := false;
      end;
    end;
  end;

  -- SHIFT
  w_op := m_op;
  w_data := next_w_data;
  m_op := d_op;
  m_data := next_m_data;
  d_op := r_op;
  d_data := r_data;
  r_op := next_r;
  r_data := next_r_data;
  if !w_op.valid then clear_copy(w_data) end;
  if !m_op.valid then clear_copy(m_data) end;
  if !d_op.valid then clear_copy(d_data) end;

  -- INPUT FIFO
  if issue then
    if fifo_count > 0 then
      for i: 0..FIFO_DEPTH - 2 do fifo[i] := fifo[i + 1] end;
      clear_op(fifo[FIFO_DEPTH - 1]);
      fifo_count := fifo_count - 1;
    else
      clear_op(l0);
    end;
  end;
  if l0.valid then
    if fifo_count = FIFO_DEPTH then error "input FIFO overflow" end;
    fifo[fifo_count] := l0;
    fifo_count := fifo_count + 1;
  end;
  clear_op(l0);
  if arrival.valid then
    rank := occupancy();
    l0 := arrival;
    l0.rank := rank;
  end;

  -- AGEING
  -- Every copy of the merged line other than the merge result is now one merge behind.
  if merged then
    alias b: w_op.bank; l: w_op.line do
      sram[b][l].lag := older(sram[b][l].lag);
      if wbuf[b].valid & wbuf[b].line = l then
        wbuf[b].lag := older(wbuf[b].lag);
      end;
      for i: 0..QUEUE - 1 do
        if queued_line(i, w_op) then queue[i].lag := older(queue[i].lag) end;
      end;
      if same_line(r_op, w_op) & r_data.valid then r_data.lag := older(r_data.lag) end;
      if same_line(d_op, w_op) & d_data.valid then d_data.lag := older(d_data.lag) end;
      if same_line(m_op, w_op) & m_data.valid then m_data.lag := older(m_data.lag) end;
    end;
  end;
end;

function idle(): boolean;
begin
  return occupancy() = 0 & forall i: 0..QUEUE - 1 do !queue[i].valid end;
end;

-- RULES
ruleset b: bank_t; l: line_t; kind: kind_t; inject: boolean do
  rule "range or open connection arrives"
    occupancy() < IN_FLIGHT & (!inject | writes())
  ==>
  var arrival: op_t;
  begin
    clear_op(arrival);
    arrival.valid := true;
    arrival.bank := b;
    arrival.line := l;
    arrival.kind := kind;
    step(arrival, inject);
  end;
end;

ruleset inject: boolean do
  rule "no arrival"
    !inject | writes()
  ==>
  var arrival: op_t;
  begin
    clear_op(arrival);
    step(arrival, inject);
  end;
end;

startstate
begin
  clear_op(l0);
  for i: 0..FIFO_DEPTH - 1 do clear_op(fifo[i]) end;
  fifo_count := 0;
  clear_op(r_op);
  clear_op(d_op);
  clear_op(m_op);
  clear_op(w_op);
  clear_copy(r_data);
  clear_copy(d_data);
  clear_copy(m_data);
  clear_copy(w_data);
  for i: 0..QUEUE - 1 do clear_entry(queue[i]) end;
  for b: bank_t do
    for l: line_t do
      sram[b][l].valid := true;
      sram[b][l].lag := 0;
      sram[b][l].bad := false;
      poisoned[b][l] := false;
    end;
    undefine wbuf[b];
    wbuf[b].valid := false;
  end;
end;

-- PROPERTIES
invariant "an idle lane has written every merge"
  forall b: bank_t do forall l: line_t do
    idle() -> (sram[b][l].lag = 0 | poisoned[b][l])
  end end;

-- COVERAGE
cover "issue held by a full write queue"
  head_held();

cover "range issued without a read"
  r_op.valid & !r_op.read & r_op.kind = RANGE;

cover "read takes W's write"
  read_hits_w();

cover "read takes a queued write"
  read_hits_queue();

cover "W's write queued behind a write of its bank"
  writes() & queued(w_op.bank) > 0 & !read_bank(w_op.bank);

cover "both banks written in one cycle"
  forall b: bank_t do
    !read_bank(b) & (queued(b) > 0 | writes() & w_op.bank = b)
  end;

cover "D selects the W-stage line"
  d_op.valid & same_line(w_op, d_op) & !same_line(m_op, d_op);

cover "D selects the write buffer"
  d_op.valid & d_op.read & !same_line(w_op, d_op) & !same_line(m_op, d_op)
  & wbuf[d_op.bank].valid & wbuf[d_op.bank].line = d_op.line;

cover "poisoned line forwarded by the loop"
  m_op.valid & m_op.kind = RANGE & same_line(w_op, m_op) & w_data.bad;

cover "open connection followed by a range of its line"
  m_op.valid & m_op.kind = RANGE & same_line(w_op, m_op) & w_op.kind = OPEN;
