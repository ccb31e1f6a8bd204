-- Link messages at one module

const
  LINES: 2;
  MISSES: 2;
  WCBS: 1;
  CHANNEL: 2;
  FIFO: 2;
  CREDITS: 1;
  RUN: 3;
  SLOTS: 3;
  RESETS: 2;
  REQUESTS: 3;

  -- Rule fixes found by this model. Setting one false brings back its fault.
  FINISH_FILL_ON_INIT: true;
  RELEASE_AFTER_NEXT_HEADER: true;
  RX_RESET_OUTLASTS_ROUND_TRIP: true;

type
  Line: scalarset(LINES);
  MissIndex: scalarset(MISSES);
  WcbIndex: 0..WCBS-1;
  Bit: 0..1;

  Slot: record
    write: boolean;
    miss: MissIndex;
    wcb: WcbIndex;
    line: Line;
    gen: Bit;
  end;

  -- data value 1 is the INIT code on tx and the INIT_ACK code on rx
  TxKind: enum { TX_INIT, TX_HEADER, TX_DATA };
  TxFlit: record
    kind: TxKind;
    count: 0..SLOTS;
    slot: array [0..SLOTS-1] of Slot;
    value: Bit;
    marked: boolean;
  end;

  RxKind: enum { RX_ACK, RX_HEADER, RX_DATA };
  RxFlit: record
    kind: RxKind;
    fill: boolean;
    index: MissIndex;
    gen: Bit;
    credit: boolean;
    value: Bit;
    stale: boolean;
  end;

  Fill: record
    index: MissIndex;
    gen: Bit;
    value: Bit;
  end;

  MissState: enum { MISS_FREE, MISS_QUEUED, MISS_HANDED, MISS_HELD };
  MissEntry: record
    state: MissState;
    line: Line;
    gen: Bit;
    expect: Bit;
    waiting: boolean;
    wait: WcbIndex;
  end;

  WcbState: enum { WCB_FREE, WCB_OPEN, WCB_CLOSED, WCB_HANDED };
  WcbEntry: record
    state: WcbState;
    line: Line;
    data: Bit;
    gen: Bit;
    counted: boolean;
    dropped: boolean;
    waiting: boolean;
    wait: MissIndex;
  end;

  Entry: record
    write: boolean;
    miss: MissIndex;
    wcb: WcbIndex;
  end;

  Row: record
    half0: Bit;
    half1: Bit;
    gen: Bit;
  end;

  LinkState: enum { LINK_DOWN, LINK_UP };
  PackerState: enum { PACK_RESET, PACK_INIT, PACK_HEADER, PACK_DATA0, PACK_DATA1 };
  UnpackerState: enum { UNPACK_RESET, UNPACK_HUNT, UNPACK_RUN, UNPACK_HEADER, UNPACK_DATA0, UNPACK_DATA1 };
  FarState: enum { FAR_HUNT, FAR_RUN, FAR_HEADER, FAR_DATA0, FAR_DATA1, FAR_COMMIT };
  SendState: enum { SEND_HEADER, SEND_DATA0, SEND_DATA1 };

var
  -- L2 view and resets not yet seen by link control
  reference: array [Line] of Bit;
  requests_left: 0..REQUESTS;
  resets_left: 0..RESETS;
  tx_pin: boolean;
  rx_pin: boolean;

  -- link control
  link: LinkState;
  tx_reset: boolean;
  rx_reset: boolean;
  ack_sync: boolean;

  -- core tables
  miss: array [MissIndex] of MissEntry;
  wcb: array [WcbIndex] of WcbEntry;
  read_queue: array [0..MISSES-1] of MissIndex;
  read_count: 0..MISSES;
  write_queue: array [0..WCBS-1] of WcbIndex;
  write_count: 0..WCBS;
  credits: 0..CREDITS;
  fifo: array [0..FIFO-1] of Entry;
  fifo_count: 0..FIFO;
  released: array [WcbIndex] of boolean;
  done: array [MissIndex] of boolean;
  buffer: array [MissIndex] of Row;

  -- flit packer
  packer: PackerState;
  packer_run: 0..RUN;
  packer_write: WcbIndex;
  header_due: boolean;
  release_due: boolean;
  release_index: WcbIndex;

  -- flit unpacker
  unpacker: UnpackerState;
  unpacker_run: 0..RUN;
  unpacker_lost: boolean;
  unpacker_index: MissIndex;
  unpacker_gen: Bit;

  -- channels
  tx_flit: array [0..CHANNEL-1] of TxFlit;
  tx_count: 0..CHANNEL;
  rx_flit: array [0..CHANNEL-1] of RxFlit;
  rx_count: 0..CHANNEL;
  rx_fresh: boolean;

  -- far end
  far: FarState;
  far_run: 0..RUN;
  far_lost: boolean;
  far_write: Slot;
  far_value0: Bit;
  far_value1: Bit;
  far_real0: boolean;
  far_real1: boolean;
  far_hold: array [0..1] of Slot;
  far_hold_count: 0..2;
  far_fill: array [0..MISSES-1] of Fill;
  far_fill_count: 0..MISSES;
  far_send: SendState;
  far_send_fill: Fill;
  far_ack_owed: 0..RUN;
  far_used: 0..CREDITS;
  far_credit_owed: 0..CREDITS;
  memory: array [Line] of Bit;


-- Channels

procedure PushTx(kind: TxKind; value: Bit);
begin
  tx_flit[tx_count].kind := kind;
  tx_flit[tx_count].count := 0;
  if kind = TX_DATA then
    tx_flit[tx_count].value := value;
  end;
  tx_flit[tx_count].marked := kind = TX_INIT & packer = PACK_RESET & unpacker = UNPACK_RESET;
  tx_count := tx_count + 1;
end;

procedure PopTx();
begin
  for k := 0 to CHANNEL - 2 do
    if k + 1 < tx_count then
      tx_flit[k] := tx_flit[k + 1];
    end;
  end;
  tx_count := tx_count - 1;
  undefine tx_flit[tx_count];
end;

procedure PushRx(flit: RxFlit);
begin
  rx_flit[rx_count] := flit;
  rx_flit[rx_count].stale := !rx_fresh;
  rx_count := rx_count + 1;
end;

procedure PopRx();
begin
  for k := 0 to CHANNEL - 2 do
    if k + 1 < rx_count then
      rx_flit[k] := rx_flit[k + 1];
    end;
  end;
  rx_count := rx_count - 1;
  undefine rx_flit[rx_count];
end;

function StaleOnRx(): boolean;
begin
  for k := 0 to CHANNEL - 1 do
    if k < rx_count & rx_flit[k].stale then
      return true;
    end;
  end;
  return false;
end;


-- Core

procedure ClearWaitsOnMiss(m: MissIndex);
begin
  for w: WcbIndex do
    if wcb[w].waiting & wcb[w].wait = m then
      wcb[w].waiting := false;
      undefine wcb[w].wait;
    end;
  end;
end;

procedure ClearWaitsOnWcb(w: WcbIndex);
begin
  for m: MissIndex do
    if miss[m].waiting & miss[m].wait = w then
      miss[m].waiting := false;
      undefine miss[m].wait;
    end;
  end;
end;

procedure FreeMiss(m: MissIndex);
begin
  miss[m].state := MISS_FREE;
  undefine miss[m].line;
  undefine miss[m].expect;
  miss[m].waiting := false;
  undefine miss[m].wait;
end;

procedure FreeWcb(w: WcbIndex);
begin
  wcb[w].state := WCB_FREE;
  undefine wcb[w].line;
  undefine wcb[w].data;
  wcb[w].waiting := false;
  undefine wcb[w].wait;
end;

procedure ClearQueues();
begin
  undefine read_queue;
  read_count := 0;
  undefine write_queue;
  write_count := 0;
  undefine fifo;
  fifo_count := 0;
  for w: WcbIndex do
    released[w] := false;
  end;
  credits := CREDITS;
end;

procedure ResetPacker();
begin
  packer := PACK_RESET;
  packer_run := 0;
  undefine packer_write;
  header_due := false;
  release_due := false;
  undefine release_index;
end;

-- Flits already on the wire, and those that the far end sends before it has
-- answered an INIT sent during this reset, are stale.
procedure ResetUnpacker();
begin
  unpacker := UNPACK_RESET;
  unpacker_run := 0;
  unpacker_lost := false;
  undefine unpacker_index;
  undefine unpacker_gen;
  for k := 0 to CHANNEL - 1 do
    if k < rx_count then
      rx_flit[k].stale := true;
    end;
    if k < tx_count then
      tx_flit[k].marked := false;
    end;
  end;
  rx_fresh := false;
end;

function Framed(): boolean;
begin
  return unpacker = UNPACK_RUN | unpacker = UNPACK_HEADER
       | unpacker = UNPACK_DATA0 | unpacker = UNPACK_DATA1;
end;

function Quiet(): boolean;
begin
  for m: MissIndex do
    if miss[m].state != MISS_FREE then
      return false;
    end;
  end;
  for w: WcbIndex do
    if wcb[w].state != WCB_FREE | released[w] then
      return false;
    end;
  end;
  return true;
end;

function HeaderFits(k: 1..SLOTS): boolean;
var
  writes: 0..SLOTS;
begin
  writes := 0;
  for s := 0 to FIFO - 1 do
    if s < k & fifo[s].write then
      writes := writes + 1;
    end;
  end;
  return writes <= 1 & k - writes <= 2;
end;

function OpenWcb(l: Line): boolean;
begin
  for w: WcbIndex do
    if wcb[w].state = WCB_OPEN & wcb[w].line = l then
      return true;
    end;
  end;
  return false;
end;


-- Far end

-- A write dropped while its line is still held must be counted by the flush
-- that follows, not released.
procedure DropWrite();
var
  w: WcbIndex;
begin
  w := far_write.wcb;
  assert wcb[w].gen = far_write.gen
         & (wcb[w].counted | wcb[w].state != WCB_FREE | released[w])
    "acknowledged write lost without a flush count";
  if !wcb[w].counted then
    wcb[w].dropped := true;
  end;
  undefine far_write;
  undefine far_value0;
  undefine far_value1;
  far_real0 := false;
  far_real1 := false;
  far_used := far_used - 1;
  undefine far_hold;
  far_hold_count := 0;
end;

procedure AddFill(s: Slot);
begin
  for k := 0 to MISSES - 1 do
    assert k >= far_fill_count | far_fill[k].index != s.miss
      "miss index reused while its fill is outstanding";
  end;
  assert far_send = SEND_HEADER | far_send_fill.index != s.miss
    "miss index reused while its fill is sent";
  far_fill[far_fill_count].index := s.miss;
  far_fill[far_fill_count].gen := s.gen;
  far_fill[far_fill_count].value := memory[s.line];
  far_fill_count := far_fill_count + 1;
end;

procedure FarHeader(f: TxFlit);
var
  pending: boolean;
begin
  assert f.kind = TX_HEADER "far end: data flit in header position";
  pending := false;
  for s := 0 to SLOTS - 1 do
    if s < f.count then
      if f.slot[s].write then
        assert !pending "far end: two writes in one header";
        assert far_used < CREDITS "far end: write without a credit";
        far_used := far_used + 1;
        far_write := f.slot[s];
        pending := true;
      elsif pending then
        far_hold[far_hold_count] := f.slot[s];
        far_hold_count := far_hold_count + 1;
      else
        AddFill(f.slot[s]);
      end;
    end;
  end;
  if pending then
    far := FAR_DATA0;
  else
    far := FAR_HEADER;
  end;
end;

procedure CommitWrite();
begin
  assert far_real0 & far_real1 & far_value0 = far_value1 "far end: torn write";
  memory[far_write.line] := far_value1;
  far_used := far_used - 1;
  far_credit_owed := far_credit_owed + 1;
  undefine far_write;
  undefine far_value0;
  undefine far_value1;
  far_real0 := false;
  far_real1 := false;
  for k := 0 to 1 do
    if k < far_hold_count then
      AddFill(far_hold[k]);
    end;
  end;
  undefine far_hold;
  far_hold_count := 0;
end;

procedure FarInit();
begin
  if far = FAR_DATA0 | far = FAR_DATA1 | far = FAR_COMMIT then
    DropWrite();
  end;
  undefine far_hold;
  far_hold_count := 0;
  undefine far_fill;
  far_fill_count := 0;
  if !FINISH_FILL_ON_INIT then
    far_send := SEND_HEADER;
    undefine far_send_fill;
  end;
  far_used := 0;
  far_credit_owed := 0;
  far_ack_owed := RUN;
  far_lost := false;
  far := FAR_RUN;
end;


startstate
begin
  for l: Line do
    reference[l] := 0;
    memory[l] := 0;
  end;
  requests_left := REQUESTS;
  resets_left := RESETS;
  tx_pin := false;
  rx_pin := false;

  link := LINK_DOWN;
  tx_reset := false;
  rx_reset := false;
  ack_sync := false;

  for m: MissIndex do
    miss[m].gen := 0;
    FreeMiss(m);
    done[m] := false;
    undefine buffer[m];
  end;
  for w: WcbIndex do
    wcb[w].gen := 0;
    wcb[w].counted := false;
    wcb[w].dropped := false;
    FreeWcb(w);
  end;
  ClearQueues();

  ResetPacker();
  packer := PACK_INIT;
  undefine tx_flit;
  tx_count := 0;
  undefine rx_flit;
  rx_count := 0;
  ResetUnpacker();
  unpacker := UNPACK_HUNT;
  rx_fresh := true;

  far := FAR_HUNT;
  far_run := 0;
  far_lost := false;
  undefine far_write;
  undefine far_value0;
  undefine far_value1;
  far_real0 := false;
  far_real1 := false;
  undefine far_hold;
  far_hold_count := 0;
  undefine far_fill;
  far_fill_count := 0;
  far_send := SEND_HEADER;
  undefine far_send_fill;
  far_ack_owed := 0;
  far_used := 0;
  far_credit_owed := 0;
end;


-- L2 requests

ruleset l: Line; m: MissIndex do
  rule "accept read"
    requests_left > 0 & link = LINK_UP & !tx_pin & !rx_pin & miss[m].state = MISS_FREE
  ==>
  begin
    requests_left := requests_left - 1;

    -- close the open line, wait for the youngest unsent line
    miss[m].waiting := false;
    for w: WcbIndex do
      if wcb[w].state = WCB_OPEN & wcb[w].line = l then
        wcb[w].state := WCB_CLOSED;
      end;
    end;
    for k := 0 to WCBS - 1 do
      if k < write_count then
        if wcb[write_queue[k]].line = l then
          miss[m].waiting := true;
          miss[m].wait := write_queue[k];
        end;
      end;
    end;

    miss[m].state := MISS_QUEUED;
    miss[m].line := l;
    miss[m].gen := 1 - miss[m].gen;
    miss[m].expect := reference[l];
    read_queue[read_count] := m;
    read_count := read_count + 1;
  end;
end;

ruleset l: Line; v: Bit do
  rule "merge write"
    requests_left > 0 & link = LINK_UP & !tx_pin & !rx_pin & OpenWcb(l)
  ==>
  begin
    requests_left := requests_left - 1;
    for w: WcbIndex do
      if wcb[w].state = WCB_OPEN & wcb[w].line = l then
        wcb[w].data := v;
      end;
    end;
    reference[l] := v;
  end;
end;

ruleset l: Line; v: Bit; w: WcbIndex do
  rule "accept write to new line"
    requests_left > 0 & link = LINK_UP & !tx_pin & !rx_pin & !OpenWcb(l)
    & wcb[w].state = WCB_FREE
  ==>
  begin
    requests_left := requests_left - 1;

    -- wait for the youngest unsent miss of the line
    wcb[w].waiting := false;
    for k := 0 to MISSES - 1 do
      if k < read_count then
        if miss[read_queue[k]].line = l then
          wcb[w].waiting := true;
          wcb[w].wait := read_queue[k];
        end;
      end;
    end;

    wcb[w].state := WCB_OPEN;
    wcb[w].line := l;
    wcb[w].data := v;
    wcb[w].gen := 1 - wcb[w].gen;
    wcb[w].counted := false;
    wcb[w].dropped := false;
    write_queue[write_count] := w;
    write_count := write_count + 1;
    reference[l] := v;
  end;
end;


-- Hand-over to the packer

rule "hand over read"
  read_count > 0 & fifo_count < FIFO & !miss[read_queue[0]].waiting
==>
var
  m: MissIndex;
begin
  m := read_queue[0];
  miss[m].state := MISS_HANDED;
  ClearWaitsOnMiss(m);
  fifo[fifo_count].write := false;
  fifo[fifo_count].miss := m;
  fifo_count := fifo_count + 1;

  for k := 0 to MISSES - 2 do
    if k + 1 < read_count then
      read_queue[k] := read_queue[k + 1];
    end;
  end;
  read_count := read_count - 1;
  undefine read_queue[read_count];
end;

rule "hand over write"
  write_count > 0 & fifo_count < FIFO & credits > 0 & !wcb[write_queue[0]].waiting
==>
var
  w: WcbIndex;
begin
  w := write_queue[0];
  wcb[w].state := WCB_HANDED;
  ClearWaitsOnWcb(w);
  credits := credits - 1;
  fifo[fifo_count].write := true;
  fifo[fifo_count].wcb := w;
  fifo_count := fifo_count + 1;

  for k := 0 to WCBS - 1 do
    if k + 1 < write_count then
      write_queue[k] := write_queue[k + 1];
    end;
  end;
  write_count := write_count - 1;
  undefine write_queue[write_count];
end;

ruleset w: WcbIndex do
  rule "release write-combine line"
    released[w]
  ==>
  begin
    assert !wcb[w].dropped "acknowledged write lost without a flush count";
    released[w] := false;
    FreeWcb(w);
  end;
end;


-- Return engine

ruleset m: MissIndex do
  rule "see fill done"
    done[m]
  ==>
  begin
    done[m] := false;
    if miss[m].state = MISS_HANDED then
      assert buffer[m].gen = miss[m].gen "fill returned to a read that does not own the index";
      assert buffer[m].half0 = miss[m].expect & buffer[m].half1 = miss[m].expect
        "returned line differs from memory at the read";
      FreeMiss(m);
    end;
  end;
end;


-- Resets and link control

-- A reset pin is taken as a pulse: link control holds the link reset after it.
rule "assert tx reset"
  resets_left > 0 & !tx_pin
==>
begin
  resets_left := resets_left - 1;
  tx_pin := true;
  tx_reset := true;
  ResetPacker();
end;

rule "assert rx reset"
  resets_left > 0 & !rx_pin
==>
begin
  resets_left := resets_left - 1;
  rx_pin := true;
  rx_reset := true;
  ResetUnpacker();
end;

rule "assert core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  tx_pin := false;
  rx_pin := false;
  link := LINK_DOWN;
  tx_reset := true;
  rx_reset := true;
  ack_sync := false;
  for m: MissIndex do
    FreeMiss(m);
    done[m] := false;
    undefine buffer[m];
  end;
  -- writes that a core reset drops are allowed to be lost
  for w: WcbIndex do
    FreeWcb(w);
    wcb[w].counted := true;
    wcb[w].dropped := false;
  end;
  ClearQueues();
  ResetPacker();
  ResetUnpacker();
end;

rule "stop resets"
  resets_left > 0
==>
begin
  resets_left := 0;
end;

rule "take link down"
  tx_pin | rx_pin
==>
begin
  tx_pin := false;
  rx_pin := false;
  link := LINK_DOWN;
  if !tx_reset then
    tx_reset := true;
    ResetPacker();
  end;
  if !rx_reset then
    rx_reset := true;
    ResetUnpacker();
  end;
  ack_sync := false;

  -- error returns, write-combine discard with count
  for m: MissIndex do
    if miss[m].state != MISS_FREE then
      miss[m].state := MISS_HELD;
      miss[m].waiting := false;
      undefine miss[m].wait;
    end;
  end;
  for w: WcbIndex do
    if wcb[w].state != WCB_FREE | released[w] then
      wcb[w].counted := true;
      wcb[w].dropped := false;
    end;
    FreeWcb(w);
  end;
  ClearQueues();
end;

-- The INIT_ACK-seen synchronizer into tx settles within the reset.
rule "release tx link reset"
  tx_reset & !tx_pin & !rx_pin & ack_sync = Framed()
==>
begin
  tx_reset := false;
  packer := PACK_INIT;
  packer_run := 0;
end;

-- Hold the rx link reset until the far end has answered an INIT sent during
-- it and every older flit has arrived. Released earlier, the unpacker can
-- frame on a stale INIT_ACK run and take old credits and fills.
rule "release rx link reset"
  rx_reset & !tx_pin & !rx_pin
  & (!RX_RESET_OUTLASTS_ROUND_TRIP | (rx_fresh & !StaleOnRx()))
==>
begin
  rx_reset := false;
  unpacker := UNPACK_HUNT;
  unpacker_run := 0;
end;

rule "synchronize INIT_ACK seen"
  ack_sync != Framed()
==>
begin
  ack_sync := Framed();
end;

-- The core sees each toggle within two cycles, long before link initialization ends.
rule "bring link up"
  link = LINK_DOWN & !tx_pin & !rx_pin & !tx_reset & !rx_reset & ack_sync
  & forall m: MissIndex do !done[m] end
==>
begin
  link := LINK_UP;
  for m: MissIndex do
    if miss[m].state = MISS_HELD then
      FreeMiss(m);
    end;
  end;
  for l: Line do
    reference[l] := memory[l];
  end;
end;


-- Flit packer

rule "send INIT"
  tx_count < CHANNEL
  & (packer = PACK_RESET | (packer = PACK_INIT & !(packer_run = RUN & ack_sync)))
==>
begin
  PushTx(TX_INIT, 0);
  if packer = PACK_INIT & packer_run < RUN then
    packer_run := packer_run + 1;
  end;
end;

rule "start framing"
  packer = PACK_INIT & packer_run = RUN & ack_sync
==>
begin
  packer := PACK_HEADER;
  packer_run := 0;
  header_due := true;
end;

-- Take the first k FIFO entries, at most one write and two reads.
ruleset k: 1..SLOTS do
  rule "send header"
    packer = PACK_HEADER & tx_count < CHANNEL & fifo_count >= k & HeaderFits(k)
  ==>
  var
    writes: boolean;
  begin
    writes := false;
    tx_flit[tx_count].kind := TX_HEADER;
    tx_flit[tx_count].count := k;
    tx_flit[tx_count].marked := false;
    for s := 0 to SLOTS - 1 do
      if s < k then
        tx_flit[tx_count].slot[s].write := fifo[s].write;
        if fifo[s].write then
          tx_flit[tx_count].slot[s].wcb := fifo[s].wcb;
          tx_flit[tx_count].slot[s].line := wcb[fifo[s].wcb].line;
          tx_flit[tx_count].slot[s].gen := wcb[fifo[s].wcb].gen;
          packer_write := fifo[s].wcb;
          writes := true;
        else
          tx_flit[tx_count].slot[s].miss := fifo[s].miss;
          tx_flit[tx_count].slot[s].line := miss[fifo[s].miss].line;
          tx_flit[tx_count].slot[s].gen := miss[fifo[s].miss].gen;
        end;
      end;
    end;
    tx_count := tx_count + 1;

    for j := 0 to FIFO - 1 do
      if j + k < fifo_count then
        fifo[j] := fifo[j + k];
      else
        undefine fifo[j];
      end;
    end;
    fifo_count := fifo_count - k;

    if release_due then
      released[release_index] := true;
      release_due := false;
      undefine release_index;
    end;
    header_due := false;
    if writes then
      packer := PACK_DATA0;
    end;
  end;
end;

rule "send idle header"
  packer = PACK_HEADER & tx_count < CHANNEL & fifo_count = 0 & header_due
==>
begin
  PushTx(TX_HEADER, 0);
  if release_due then
    released[release_index] := true;
    release_due := false;
    undefine release_index;
  end;
  header_due := false;
end;

rule "send first data flit"
  packer = PACK_DATA0 & tx_count < CHANNEL
==>
begin
  PushTx(TX_DATA, wcb[packer_write].data);
  packer := PACK_DATA1;
end;

rule "send second data flit"
  packer = PACK_DATA1 & tx_count < CHANNEL
==>
begin
  PushTx(TX_DATA, wcb[packer_write].data);
  if RELEASE_AFTER_NEXT_HEADER then
    release_due := true;
    release_index := packer_write;
  else
    released[packer_write] := true;
  end;
  undefine packer_write;
  packer := PACK_HEADER;
  header_due := true;
end;


-- Flit unpacker

rule "receive flit"
  rx_count > 0
==>
var
  f: RxFlit;
  ack: boolean;
  run: 0..RUN;
  value: Bit;
begin
  f := rx_flit[0];
  PopRx();
  ack := f.kind = RX_ACK | (f.kind = RX_DATA & f.value = 1);
  if ack then
    value := 1;
  elsif f.kind = RX_DATA then
    value := f.value;
  else
    value := 0;
  end;
  if !ack then
    run := 0;
  elsif unpacker_run < RUN then
    run := unpacker_run + 1;
  else
    run := RUN;
  end;

  if unpacker != UNPACK_RESET then
    unpacker_run := run;
    if run = RUN & unpacker != UNPACK_DATA0 & unpacker != UNPACK_DATA1 then
      unpacker := UNPACK_RUN;
      unpacker_lost := false;
    else
      switch unpacker
      case UNPACK_HUNT:
        assert ack | !unpacker_lost "unpacker: INIT_ACK code in header position without a run";

      case UNPACK_RUN, UNPACK_HEADER:
        if ack then
          unpacker := UNPACK_HUNT;
          unpacker_lost := true;
        else
          assert f.kind = RX_HEADER "unpacker: data flit in header position";
          if f.credit then
            assert credits < CREDITS "unpacker: write credit beyond the limit";
            credits := credits + 1;
          end;
          if f.fill then
            unpacker_index := f.index;
            unpacker_gen := f.gen;
            unpacker := UNPACK_DATA0;
          else
            unpacker := UNPACK_HEADER;
          end;
        end;

      case UNPACK_DATA0:
        assert f.kind = RX_DATA "unpacker: non-data flit in data position";
        buffer[unpacker_index].half0 := value;
        buffer[unpacker_index].gen := unpacker_gen;
        unpacker := UNPACK_DATA1;

      case UNPACK_DATA1:
        assert f.kind = RX_DATA "unpacker: non-data flit in data position";
        buffer[unpacker_index].half1 := value;
        assert !done[unpacker_index] "fill-done toggle flipped twice before the core saw it";
        done[unpacker_index] := true;
        undefine unpacker_index;
        undefine unpacker_gen;
        unpacker := UNPACK_HEADER;
      end;
    end;
  end;
end;


-- Far end receive

rule "far end receive"
  tx_count > 0
==>
var
  f: TxFlit;
  init: boolean;
  run: 0..RUN;
  value: Bit;
begin
  f := tx_flit[0];
  PopTx();
  init := f.kind = TX_INIT | (f.kind = TX_DATA & f.value = 1);
  if init then
    value := 1;
  elsif f.kind = TX_DATA then
    value := f.value;
  else
    value := 0;
  end;
  if !init then
    run := 0;
  elsif far_run < RUN then
    run := far_run + 1;
  else
    run := RUN;
  end;
  far_run := run;
  if f.kind = TX_INIT & f.marked & run = RUN then
    rx_fresh := true;
  end;

  if run = RUN & far != FAR_RUN then
    FarInit();
  else
    switch far
    case FAR_HUNT:
      assert init | !far_lost "far end: INIT code in header position without a run";

    case FAR_RUN:
      if !init then
        FarHeader(f);
      elsif far_ack_owed < RUN then
        far_ack_owed := far_ack_owed + 1;
      end;

    case FAR_HEADER:
      if init then
        far := FAR_HUNT;
        far_lost := true;
      else
        FarHeader(f);
      end;

    case FAR_DATA0:
      far_value0 := value;
      far_real0 := f.kind = TX_DATA;
      far := FAR_DATA1;

    case FAR_DATA1:
      far_value1 := value;
      far_real1 := f.kind = TX_DATA;
      far := FAR_COMMIT;

    case FAR_COMMIT:
      if init then
        DropWrite();
        far := FAR_HUNT;
        far_lost := true;
      else
        CommitWrite();
        FarHeader(f);
      end;
    end;
  end;
end;


-- Far end send

rule "send INIT_ACK"
  rx_count < CHANNEL & far_ack_owed > 0
  & !(FINISH_FILL_ON_INIT & far_send != SEND_HEADER)
==>
var
  f: RxFlit;
begin
  undefine f;
  f.kind := RX_ACK;
  f.stale := false;
  PushRx(f);
  if far_ack_owed > 0 then
    far_ack_owed := far_ack_owed - 1;
  end;
end;

rule "send fill data flit"
  rx_count < CHANNEL & far_send != SEND_HEADER
==>
var
  f: RxFlit;
begin
  undefine f;
  f.kind := RX_DATA;
  f.value := far_send_fill.value;
  f.stale := false;
  PushRx(f);
  if far_send = SEND_DATA0 then
    far_send := SEND_DATA1;
  else
    far_send := SEND_HEADER;
    undefine far_send_fill;
  end;
end;

-- Fills go back in any order.
ruleset j: 0..MISSES-1 do
  rule "send fill header"
    rx_count < CHANNEL & far != FAR_RUN & far_ack_owed = 0 & far_send = SEND_HEADER
    & j < far_fill_count
  ==>
  var
    f: RxFlit;
  begin
    undefine f;
    f.kind := RX_HEADER;
    f.fill := true;
    f.index := far_fill[j].index;
    f.gen := far_fill[j].gen;
    f.credit := far_credit_owed > 0;
    f.stale := false;
    PushRx(f);
    if far_credit_owed > 0 then
      far_credit_owed := far_credit_owed - 1;
    end;

    far_send_fill := far_fill[j];
    far_send := SEND_DATA0;
    for k := 0 to MISSES - 2 do
      if k >= j & k + 1 < far_fill_count then
        far_fill[k] := far_fill[k + 1];
      end;
    end;
    far_fill_count := far_fill_count - 1;
    undefine far_fill[far_fill_count];
  end;
end;

rule "send idle header with credit"
  rx_count < CHANNEL & far != FAR_RUN & far_ack_owed = 0 & far_send = SEND_HEADER
  & far_credit_owed > 0
==>
var
  f: RxFlit;
begin
  undefine f;
  f.kind := RX_HEADER;
  f.fill := false;
  f.credit := true;
  f.stale := false;
  PushRx(f);
  far_credit_owed := far_credit_owed - 1;
end;


-- Checks

invariant "memory holds every acknowledged write once traffic has drained"
  (link = LINK_UP & Quiet() & tx_count = 0 & packer = PACK_HEADER & !release_due
   & far = FAR_HEADER)
  -> forall l: Line do memory[l] = reference[l] end;

-- Keep a finished run alive, so that a state without any enabled rule is a deadlock.
rule "idle when done"
  requests_left = 0 & resets_left = 0 & link = LINK_UP & Quiet() & tx_count = 0 & rx_count = 0
==>
begin
end;
