-- Hazard pipeline, one module, cycle by cycle

const
  LINES: 2;
  MISSES: 2;
  WCBS: 2;
  FIFO: 2;

  -- How a queue entry's wait ends:
  -- 0, the head tests its target's state (not unsent);
  -- 1, the target's FIFO write clears every wait that points at it;
  -- 2, as 1, and the clear also reaches the entry that S2 writes on that edge.
  -- Rules 0 and 1 can leave both queues waiting for ever.
  WAIT_RULE: 2;

  -- cycles allowed to drain once the L2 stops and the far end answers at once
  DRAIN: 40;

type
  Line: 0..LINES-1;
  MissIndex: 0..MISSES-1;
  WcbIndex: 0..WCBS-1;
  Node: 0..MISSES+WCBS-1;

  Request: record
    valid: boolean;
    line: Line;
  end;

  Hits: record
    valid: boolean;
    line: Line;
    miss: array [MissIndex] of boolean;
    wcb: array [WcbIndex] of boolean;
  end;

  MissState: enum { MISS_FREE, MISS_QUEUED, MISS_HANDED, MISS_FLIGHT, MISS_READY, MISS_HELD };
  Miss: record
    state: MissState;
    line: Line;
    pred_valid: boolean;
    pred: MissIndex;
    succ_valid: boolean;
    succ: MissIndex;
    waiting: boolean;
    wait: WcbIndex;
    deferred: boolean;
  end;

  WcbState: enum { WCB_FREE, WCB_OPEN, WCB_CLOSED, WCB_CLOSING, WCB_HANDED, WCB_SENT };
  Wcb: record
    state: WcbState;
    line: Line;
    waiting: boolean;
    wait: MissIndex;
  end;

  Entry: record
    write: boolean;
    miss: MissIndex;
    wcb: WcbIndex;
  end;

  MissTable: array [MissIndex] of Miss;
  WcbTable: array [WcbIndex] of Wcb;
  Order: array [Node] of array [Node] of boolean;

  State: record
    -- pipeline registers
    s0_read: Request;
    s0_write: Request;
    s1_read: Hits;
    s1_write: Hits;
    s3_valid: boolean;
    s3_wcb: WcbIndex;

    -- hazard table
    miss: MissTable;
    wcb: WcbTable;

    -- send queues and hand-over FIFO
    read_queue: array [0..MISSES-1] of MissIndex;
    read_count: 0..MISSES;
    write_queue: array [0..WCBS-1] of WcbIndex;
    write_count: 0..WCBS;
    fifo: array [0..FIFO-1] of Entry;
    fifo_count: 0..FIFO;

    -- return engine
    returning: boolean;
    return_miss: MissIndex;

    -- link control
    link_up: boolean;
    flushed: boolean;

    -- acceptance order of live entries (misses, then write-combine lines)
    older: Order;
  end;

var
  now: State;
  events_on: boolean;
  drain: 0..DRAIN;


-- Entry kinds

function MissNode(m: MissIndex): Node;
begin
  return m;
end;

function WcbNode(w: WcbIndex): Node;
begin
  return MISSES + w;
end;

function MissLive(ms: MissTable; m: MissIndex): boolean;
begin
  return ms[m].state != MISS_FREE & ms[m].state != MISS_HELD;
end;

function MissUnsent(ms: MissTable; m: MissIndex): boolean;
begin
  return ms[m].state = MISS_QUEUED;
end;

function WcbUnsent(ws: WcbTable; w: WcbIndex): boolean;
begin
  return ws[w].state = WCB_OPEN | ws[w].state = WCB_CLOSED | ws[w].state = WCB_CLOSING;
end;

function NodeLive(ms: MissTable; ws: WcbTable; n: Node): boolean;
begin
  if n < MISSES then
    return MissLive(ms, n);
  else
    return ws[n - MISSES].state != WCB_FREE;
  end;
end;

function NodeUnsent(ms: MissTable; ws: WcbTable; n: Node): boolean;
begin
  if n < MISSES then
    return MissUnsent(ms, n);
  else
    return WcbUnsent(ws, n - MISSES);
  end;
end;

function NodeLine(ms: MissTable; ws: WcbTable; n: Node): Line;
begin
  if n < MISSES then
    return ms[n].line;
  else
    return ws[n - MISSES].line;
  end;
end;

function NodeWaits(ms: MissTable; ws: WcbTable; n: Node): boolean;
begin
  if n < MISSES then
    return ms[n].waiting;
  else
    return ws[n - MISSES].waiting;
  end;
end;

function NodeWait(ms: MissTable; ws: WcbTable; n: Node): Node;
begin
  if n < MISSES then
    return WcbNode(ms[n].wait);
  else
    return MissNode(ws[n - MISSES].wait);
  end;
end;


-- Table updates

procedure ClearMiss(var m: Miss);
begin
  m.state := MISS_FREE;
  undefine m.line;
  m.pred_valid := false;
  undefine m.pred;
  m.succ_valid := false;
  undefine m.succ;
  m.waiting := false;
  undefine m.wait;
  m.deferred := false;
end;

procedure ClearWcb(var w: Wcb);
begin
  w.state := WCB_FREE;
  undefine w.line;
  w.waiting := false;
  undefine w.wait;
end;

procedure Born(var s: State; n: Node);
begin
  for x: Node do
    s.older[x][n] := x != n & NodeLive(s.miss, s.wcb, x);
    s.older[n][x] := false;
  end;
end;

procedure Forget(var s: State; n: Node);
begin
  for x: Node do
    s.older[x][n] := false;
    s.older[n][x] := false;
  end;
end;

-- Every entry of the line must be handed over ahead of a younger one,
-- reads among themselves excepted.
procedure CheckHandOver(ms: MissTable; ws: WcbTable; older: Order; n: Node);
begin
  for x: Node do
    if x != n & NodeLive(ms, ws, x) & NodeUnsent(ms, ws, x) & older[x][n]
       & NodeLine(ms, ws, x) = NodeLine(ms, ws, n) & (x >= MISSES | n >= MISSES) then
      error "entry handed over ahead of an older entry of its line";
    end;
  end;
end;

procedure ClearRequest(var r: Request);
begin
  r.valid := false;
  undefine r.line;
end;

procedure ClearHits(var h: Hits);
begin
  h.valid := false;
  undefine h.line;
  for m: MissIndex do
    h.miss[m] := false;
  end;
  for w: WcbIndex do
    h.wcb[w] := false;
  end;
end;


startstate
begin
  ClearRequest(now.s0_read);
  ClearRequest(now.s0_write);
  ClearHits(now.s1_read);
  ClearHits(now.s1_write);
  now.s3_valid := false;
  undefine now.s3_wcb;
  for m: MissIndex do
    ClearMiss(now.miss[m]);
  end;
  for w: WcbIndex do
    ClearWcb(now.wcb[w]);
  end;
  undefine now.read_queue;
  now.read_count := 0;
  undefine now.write_queue;
  now.write_count := 0;
  undefine now.fifo;
  now.fifo_count := 0;
  now.returning := false;
  undefine now.return_miss;
  now.link_up := true;
  now.flushed := false;
  for x: Node do
    for y: Node do
      now.older[x][y] := false;
    end;
  end;
  events_on := true;
  drain := 0;
end;


function Quiet(): boolean;
begin
  return now.link_up & !now.s0_read.valid & !now.s0_write.valid
    & !now.s1_read.valid & !now.s1_write.valid & !now.returning
    & (forall m: MissIndex do now.miss[m].state = MISS_FREE end)
    & (forall w: WcbIndex do now.wcb[w].state = WCB_FREE end);
end;

function FlushDue(): boolean;
begin
  return !now.link_up & !now.flushed & !now.s0_read.valid & !now.s0_write.valid
    & !now.s1_read.valid & !now.s1_write.valid & !now.s3_valid & !now.returning;
end;

-- While draining, link control, the tx side, the far end, the release FIFO and the return
-- engine act as soon as they can.
function FirstFlight(): 0..MISSES;
begin
  for m: MissIndex do
    if now.miss[m].state = MISS_FLIGHT then
      return m;
    end;
  end;
  return MISSES;
end;

function FirstSent(): 0..WCBS;
begin
  for w: WcbIndex do
    if now.wcb[w].state = WCB_SENT then
      return w;
    end;
  end;
  return WCBS;
end;

function FirstReady(): 0..MISSES;
begin
  if now.returning then
    return MISSES;
  end;
  for m: MissIndex do
    if now.miss[m].state = MISS_READY & !now.miss[m].deferred then
      return m;
    end;
  end;
  return MISSES;
end;


-- One core cycle. Each parameter picks what the L2, the tx side, the far end
-- and the release FIFO do in it; LINES, MISSES or WCBS means nothing.
ruleset rd: 0..LINES; wr: 0..LINES; pop: boolean; fill: 0..MISSES; release: 0..WCBS;
        pick: 0..MISSES do
rule "cycle"
  (fill = MISSES | now.miss[fill].state = MISS_FLIGHT)
  & (release = WCBS | now.wcb[release].state = WCB_SENT)
  & (pick = MISSES | (!now.returning & now.miss[pick].state = MISS_READY & !now.miss[pick].deferred))
  & (!pop | now.fifo_count > 0)
  & (drain = 0 | (!FlushDue() & !(!now.link_up & now.flushed) & rd = LINES & wr = LINES & pop = (now.fifo_count > 0)
                  & fill = FirstFlight() & release = FirstSent() & pick = FirstReady()))
==>
var
  old: State;
  free_misses: 0..MISSES;
  free_wcbs: 0..WCBS;
  pending: 0..2;
  read_ready: boolean;
  write_ready: boolean;

  -- S2 write
  write_valid: boolean;
  write_line: Line;
  write_merge: boolean;
  write_index: WcbIndex;
  write_waits: boolean;
  write_wait: MissIndex;
  found: boolean;

  -- S2 read
  read_valid: boolean;
  read_line: Line;
  read_index: MissIndex;
  read_closes: boolean;
  read_close: WcbIndex;
  read_waits: boolean;
  read_wait: WcbIndex;
  read_pred_valid: boolean;
  read_pred: MissIndex;

  -- send queues
  write_handed: boolean;
  handed_wcb: WcbIndex;
  close: boolean;
  read_handed: boolean;
  handed_miss: MissIndex;
  head_clear: boolean;

  -- return engine
  completed: boolean;
  p: MissIndex;
begin
  old := now;
  if drain > 0 & !Quiet() then
    assert drain < DRAIN "a request never returns";
    drain := drain + 1;
  end;

  -- Reservation: free entries at the start of the cycle less the requests in S0 to S2.
  free_misses := 0;
  for m: MissIndex do
    if old.miss[m].state = MISS_FREE then
      free_misses := free_misses + 1;
    end;
  end;
  free_wcbs := 0;
  for w: WcbIndex do
    if old.wcb[w].state = WCB_FREE then
      free_wcbs := free_wcbs + 1;
    end;
  end;
  pending := 0;
  if old.s0_read.valid then pending := pending + 1; end;
  if old.s1_read.valid then pending := pending + 1; end;
  read_ready := old.link_up & free_misses > pending;
  pending := 0;
  if old.s0_write.valid then pending := pending + 1; end;
  if old.s1_write.valid then pending := pending + 1; end;
  write_ready := old.link_up & free_wcbs > pending;

  -- S2 write: merge into the open line, else take a new line
  write_valid := old.s1_write.valid;
  write_merge := false;
  write_waits := false;
  undefine write_line;
  undefine write_index;
  undefine write_wait;
  if write_valid then
    write_line := old.s1_write.line;
    for w: WcbIndex do
      if old.s1_write.wcb[w] & old.wcb[w].state = WCB_OPEN then
        assert !write_merge "two open lines hit";
        assert old.wcb[w].line = write_line "masked hit on another line";
        write_merge := true;
        write_index := w;
      end;
    end;
    if !write_merge then
      found := false;
      for w: WcbIndex do
        if !found & old.wcb[w].state = WCB_FREE then
          found := true;
          write_index := w;
        end;
      end;
      assert found "write reservation overrun";

      -- wait for the youngest unsent miss of the line
      for k := 0 to MISSES - 1 do
        if k < old.read_count then
          if old.s1_write.miss[old.read_queue[k]] & MissUnsent(old.miss, old.read_queue[k]) then
            assert old.miss[old.read_queue[k]].line = write_line "masked hit on another line";
            write_waits := true;
            write_wait := old.read_queue[k];
          end;
        end;
      end;
    end;
  end;

  -- S2 read: close the open line, take a miss, wait for the youngest unsent line
  read_valid := old.s1_read.valid;
  read_closes := false;
  read_waits := false;
  read_pred_valid := false;
  undefine read_line;
  undefine read_index;
  undefine read_close;
  undefine read_wait;
  undefine read_pred;
  if read_valid then
    read_line := old.s1_read.line;
    found := false;
    for m: MissIndex do
      if !found & old.miss[m].state = MISS_FREE then
        found := true;
        read_index := m;
      end;
    end;
    assert found "read reservation overrun";

    for w: WcbIndex do
      if old.s1_read.wcb[w] & old.wcb[w].state = WCB_OPEN then
        assert old.wcb[w].line = read_line "masked hit on another line";
        read_closes := true;
        read_close := w;
      end;
    end;
    for k := 0 to WCBS - 1 do
      if k < old.write_count then
        if old.s1_read.wcb[old.write_queue[k]] & WcbUnsent(old.wcb, old.write_queue[k]) then
          assert old.wcb[old.write_queue[k]].line = read_line "masked hit on another line";
          read_waits := true;
          read_wait := old.write_queue[k];
        end;
      end;
    end;

    -- the write of the same cycle is older
    if write_valid & write_line = read_line then
      read_closes := true;
      read_close := write_index;
      read_waits := true;
      read_wait := write_index;
    end;

    -- order link: the outstanding miss of the line without a successor
    for m: MissIndex do
      if old.s1_read.miss[m] & MissLive(old.miss, m) & !old.miss[m].succ_valid then
        assert old.miss[m].line = read_line "masked hit on another line";
        assert !read_pred_valid "two youngest misses of one line";
        read_pred_valid := true;
        read_pred := m;
      end;
    end;
  end;

  -- Write queue: FIFO write of the closed head, or close the head
  write_handed := false;
  close := false;
  undefine handed_wcb;
  if old.write_count > 0 then
    if old.wcb[old.write_queue[0]].state = WCB_CLOSING then
      write_handed := true;
      handed_wcb := old.write_queue[0];
    else
      if WAIT_RULE = 0 then
        head_clear := !old.wcb[old.write_queue[0]].waiting
                      | !MissUnsent(old.miss, old.wcb[old.write_queue[0]].wait);
      else
        head_clear := !old.wcb[old.write_queue[0]].waiting;
      end;
      close := head_clear & old.fifo_count < FIFO;
    end;
  end;

  -- Read queue: hand over the head when the FIFO port is free
  read_handed := false;
  undefine handed_miss;
  if old.read_count > 0 & !write_handed then
    if WAIT_RULE = 0 then
      head_clear := !old.miss[old.read_queue[0]].waiting
                    | !WcbUnsent(old.wcb, old.miss[old.read_queue[0]].wait);
    else
      head_clear := !old.miss[old.read_queue[0]].waiting;
    end;
    read_handed := head_clear & old.fifo_count + (close ? 1 : 0) < FIFO;
    if read_handed then
      handed_miss := old.read_queue[0];
    end;
  end;

  -- Return engine: the second beat completes a fill
  completed := old.returning;


  -- commit the edge

  -- S3 macro write lands
  if old.s3_valid then
    assert WcbUnsent(old.wcb, old.s3_wcb) "merge lands after its line was handed over";
  end;
  now.s3_valid := write_valid;
  if write_valid then
    now.s3_wcb := write_index;
  else
    undefine now.s3_wcb;
  end;

  -- hand-over and close
  if write_handed then
    CheckHandOver(old.miss, old.wcb, old.older, WcbNode(handed_wcb));
    assert !(write_merge & write_index = handed_wcb) "merge decided in the cycle of its line's FIFO write";
    now.wcb[handed_wcb].state := WCB_HANDED;
    now.fifo[now.fifo_count].write := true;
    now.fifo[now.fifo_count].wcb := handed_wcb;
    now.fifo_count := now.fifo_count + 1;
    for k := 0 to WCBS - 2 do
      if k + 1 < now.write_count then
        now.write_queue[k] := now.write_queue[k + 1];
      end;
    end;
    now.write_count := now.write_count - 1;
    undefine now.write_queue[now.write_count];
  end;
  if close then
    now.wcb[old.write_queue[0]].state := WCB_CLOSING;
  end;
  if read_handed then
    CheckHandOver(old.miss, old.wcb, old.older, MissNode(handed_miss));
    now.miss[handed_miss].state := MISS_HANDED;
    now.fifo[now.fifo_count].write := false;
    now.fifo[now.fifo_count].miss := handed_miss;
    now.fifo_count := now.fifo_count + 1;
    for k := 0 to MISSES - 2 do
      if k + 1 < now.read_count then
        now.read_queue[k] := now.read_queue[k + 1];
      end;
    end;
    now.read_count := now.read_count - 1;
    undefine now.read_queue[now.read_count];
  end;

  -- waits end on hand-over
  if WAIT_RULE > 0 then
    for m: MissIndex do
      if write_handed & now.miss[m].waiting & now.miss[m].wait = handed_wcb then
        now.miss[m].waiting := false;
        undefine now.miss[m].wait;
      end;
    end;
    for w: WcbIndex do
      if read_handed & now.wcb[w].waiting & now.wcb[w].wait = handed_miss then
        now.wcb[w].waiting := false;
        undefine now.wcb[w].wait;
      end;
    end;
  end;
  if WAIT_RULE = 2 then
    if write_waits & read_handed & write_wait = handed_miss then
      write_waits := false;
    end;
    if read_waits & write_handed & read_wait = handed_wcb then
      read_waits := false;
    end;
  end;

  -- tx side takes the FIFO head
  if pop then
    if old.fifo[0].write then
      now.wcb[old.fifo[0].wcb].state := WCB_SENT;
    else
      now.miss[old.fifo[0].miss].state := MISS_FLIGHT;
    end;
    for k := 0 to FIFO - 2 do
      if k + 1 < now.fifo_count then
        now.fifo[k] := now.fifo[k + 1];
      end;
    end;
    now.fifo_count := now.fifo_count - 1;
    undefine now.fifo[now.fifo_count];
  end;

  -- fill arrives, line released
  if fill < MISSES then
    now.miss[fill].state := MISS_READY;
    now.miss[fill].deferred := false;
  end;
  if release < WCBS then
    ClearWcb(now.wcb[release]);
    Forget(now, WcbNode(release));
  end;

  -- return engine: finish, then pick
  if completed then
    for x: Node do
      if x != MissNode(old.return_miss) & MissLive(old.miss, old.return_miss)
         & old.older[x][MissNode(old.return_miss)] & x < MISSES then
        if MissLive(old.miss, x) & old.miss[x].line = old.miss[old.return_miss].line then
          error "same-line misses returned out of order";
        end;
      end;
    end;
    ClearMiss(now.miss[old.return_miss]);
    Forget(now, MissNode(old.return_miss));
    now.returning := false;
    undefine now.return_miss;
    -- retry deferred fills
    for m: MissIndex do
      now.miss[m].deferred := false;
    end;
  end;
  if pick < MISSES then
    if old.miss[pick].pred_valid then
      p := old.miss[pick].pred;
    end;
    if old.miss[pick].pred_valid & MissLive(old.miss, p) & old.miss[p].succ_valid
       & old.miss[p].succ = pick then
      now.miss[pick].deferred := true;
    else
      now.returning := true;
      now.return_miss := pick;
    end;
  end;

  -- S2 results into the table, write first
  if write_valid & !write_merge then
    now.wcb[write_index].state := WCB_OPEN;
    now.wcb[write_index].line := write_line;
    now.wcb[write_index].waiting := write_waits;
    if write_waits then
      now.wcb[write_index].wait := write_wait;
    else
      undefine now.wcb[write_index].wait;
    end;
    Born(now, WcbNode(write_index));
    now.write_queue[now.write_count] := write_index;
    now.write_count := now.write_count + 1;
  end;
  -- A merge makes its line as young as the write.
  if write_valid & write_merge then
    for m: MissIndex do
      if MissLive(now.miss, m) & now.miss[m].line = write_line then
        now.older[MissNode(m)][WcbNode(write_index)] := true;
        now.older[WcbNode(write_index)][MissNode(m)] := false;
      end;
    end;
  end;
  if read_valid then
    if read_closes then
      assert now.wcb[read_close].state = WCB_OPEN | now.wcb[read_close].state = WCB_CLOSING
        "read closes a line that is not open";
      if now.wcb[read_close].state = WCB_OPEN then
        now.wcb[read_close].state := WCB_CLOSED;
      end;
    end;
    ClearMiss(now.miss[read_index]);
    now.miss[read_index].state := MISS_QUEUED;
    now.miss[read_index].line := read_line;
    now.miss[read_index].waiting := read_waits;
    if read_waits then
      now.miss[read_index].wait := read_wait;
    end;
    now.miss[read_index].pred_valid := read_pred_valid;
    if read_pred_valid then
      now.miss[read_index].pred := read_pred;
      if now.miss[read_pred].state != MISS_FREE then
        now.miss[read_pred].succ_valid := true;
        now.miss[read_pred].succ := read_index;
      end;
    end;
    Born(now, MissNode(read_index));
    now.read_queue[now.read_count] := read_index;
    now.read_count := now.read_count + 1;
  end;

  -- S1: compare S0 with the table at the start of the cycle and with S2
  ClearHits(now.s1_read);
  ClearHits(now.s1_write);
  if old.s0_read.valid then
    now.s1_read.valid := true;
    now.s1_read.line := old.s0_read.line;
  end;
  if old.s0_write.valid then
    now.s1_write.valid := true;
    now.s1_write.line := old.s0_write.line;
  end;
  for m: MissIndex do
    if old.miss[m].state != MISS_FREE then
      if old.s0_read.valid then
        now.s1_read.miss[m] := old.miss[m].line = old.s0_read.line;
      end;
      if old.s0_write.valid then
        now.s1_write.miss[m] := old.miss[m].line = old.s0_write.line;
      end;
    end;
  end;
  for w: WcbIndex do
    if old.wcb[w].state != WCB_FREE then
      if old.s0_read.valid then
        now.s1_read.wcb[w] := old.wcb[w].line = old.s0_read.line;
      end;
      if old.s0_write.valid then
        now.s1_write.wcb[w] := old.wcb[w].line = old.s0_write.line;
      end;
    end;
  end;
  if write_valid then
    if old.s0_read.valid & old.s0_read.line = write_line then
      now.s1_read.wcb[write_index] := true;
    end;
    if old.s0_write.valid & old.s0_write.line = write_line then
      now.s1_write.wcb[write_index] := true;
    end;
  end;
  if read_valid then
    if old.s0_read.valid & old.s0_read.line = read_line then
      now.s1_read.miss[read_index] := true;
    end;
    if old.s0_write.valid & old.s0_write.line = read_line then
      now.s1_write.miss[read_index] := true;
    end;
  end;

  -- S0: accept
  ClearRequest(now.s0_read);
  ClearRequest(now.s0_write);
  if rd < LINES & read_ready then
    now.s0_read.valid := true;
    now.s0_read.line := rd;
  end;
  if wr < LINES & write_ready then
    now.s0_write.valid := true;
    now.s0_write.line := wr;
  end;
end;
end;


-- Link control

rule "take link down"
  events_on & now.link_up
==>
begin
  now.link_up := false;
  now.flushed := false;
end;

-- The flush runs once S0 to S3 have drained into the tables.
rule "flush"
  FlushDue()
==>
begin
  for m: MissIndex do
    if now.miss[m].state != MISS_FREE then
      ClearMiss(now.miss[m]);
      now.miss[m].state := MISS_HELD;
      Forget(now, MissNode(m));
    end;
  end;
  for w: WcbIndex do
    ClearWcb(now.wcb[w]);
    Forget(now, WcbNode(w));
  end;
  undefine now.read_queue;
  now.read_count := 0;
  undefine now.write_queue;
  now.write_count := 0;
  undefine now.fifo;
  now.fifo_count := 0;
  now.flushed := true;
end;

rule "bring link up"
  !now.link_up & now.flushed
==>
begin
  for m: MissIndex do
    if now.miss[m].state = MISS_HELD then
      now.miss[m].state := MISS_FREE;
    end;
  end;
  now.link_up := true;
  now.flushed := false;
end;

rule "stop requests and link events"
  drain = 0
==>
begin
  events_on := false;
  drain := 1;
end;


-- Checks

invariant "at most one open line per address"
  forall v: WcbIndex do forall w: WcbIndex do
    v = w | now.wcb[v].state != WCB_OPEN | now.wcb[w].state != WCB_OPEN
    | now.wcb[v].line != now.wcb[w].line
  end end;

-- An unsent entry's wait blocks while its flag is set, and under the level
-- test only while its target also looks unsent.
function Blocked(n: Node): boolean;
begin
  return NodeUnsent(now.miss, now.wcb, n) & NodeWaits(now.miss, now.wcb, n)
    & (WAIT_RULE > 0 | NodeUnsent(now.miss, now.wcb, NodeWait(now.miss, now.wcb, n)));
end;

invariant "every wait points to an older entry"
  forall n: Node do
    !Blocked(n) | !NodeLive(now.miss, now.wcb, NodeWait(now.miss, now.wcb, n))
    | now.older[NodeWait(now.miss, now.wcb, n)][n]
  end;

invariant "the oldest unsent entry never waits"
  forall n: Node do
    !NodeUnsent(now.miss, now.wcb, n) | !Blocked(n)
    | exists x: Node do NodeLive(now.miss, now.wcb, x) & NodeUnsent(now.miss, now.wcb, x) & now.older[x][n] end
  end;

invariant "a wait targets an unsent entry"
  forall n: Node do
    !Blocked(n) | NodeUnsent(now.miss, now.wcb, NodeWait(now.miss, now.wcb, n))
  end;
