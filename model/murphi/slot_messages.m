-- slot ownership of the buffer manager as messages between the owners of slots

const
  SLOTS: 3;
  VCS: 2;
  QUEUES: 2;
  CHAIN_MAX: 2;

type
  slot_t: scalarset(SLOTS);
  place_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  cells_t: 0..CHAIN_MAX;
  vc_t: scalarset(VCS);
  queue_t: scalarset(QUEUES);

  -- first and index are ghost fields: the cell's frame or packet and its place in it
  link_t: record
    next: slot_t;
    last: boolean;
    first: slot_t;
    index: place_t;
  end;

  list_t: record
    head: slot_t;
    tail: slot_t;
    count: count_t;
  end;

  rx_ctx_t: record
    head: slot_t;
    tail: slot_t;
    cells: cells_t;
    queue: queue_t;
  end;

  tx_ctx_t: record
    head: slot_t;
    tail: slot_t;
    packets: count_t;
  end;

  -- ghost record of frames or packets in the order they were completed
  entry_t: record
    first: slot_t;
    cells: count_t;
  end;
  fifo_t: record
    entry: array [place_t] of entry_t;
    length: count_t;
  end;

  kind_t: enum { POP, SLOT, EMPTY, FREE, RELINK, APPEND, QPOP, READ, DATA, WRITE };
  channel_t: enum { RX_BM, SCAN_BM, SEG_BM, SCHED_BM, READ_BM, BM_RX, BM_SEG, SEG_TX, REG_CTX, CTX_REG };
  cell_t: enum { MIDDLE, GOOD_LAST, BAD_LAST };

  seen_t: array [slot_t] of 0..SLOTS;

  msg_t: record
    kind: kind_t;
    head: slot_t;
    tail: slot_t;
    count: count_t;
    queue: queue_t;
    vc: vc_t;
    tx: boolean;
    rx_word: rx_ctx_t;
    tx_word: tx_ctx_t;
  end;

var
  link: array [slot_t] of link_t;
  free: list_t;
  queue: array [queue_t] of list_t;
  rx: array [vc_t] of rx_ctx_t;
  tx: array [vc_t] of tx_ctx_t;
  chan: array [channel_t] of msg_t;

  rx_state: enum { RX_IDLE, RX_WAIT, RX_HELD };
  rx_vc: vc_t;
  rx_cell: cell_t;

  tx_state: enum { TX_IDLE, TX_HELD };
  tx_vc: vc_t;

  seg_state: enum { SEG_READY, SEG_WAIT };
  seg_vc: vc_t;
  seg_last: boolean;
  seg: list_t;

  reader_busy: boolean;
  reader_queue: queue_t;
  reader_first: slot_t;
  reader_slot: slot_t;
  reader_cells: count_t;

  reg_busy: boolean;

  rx_order: array [queue_t] of fifo_t;
  tx_order: array [vc_t] of fifo_t;
  tx_sent: array [vc_t] of place_t;

-- messages

function empty(c: channel_t): boolean;
begin
  return isundefined(chan[c].kind);
end;

procedure send(c: channel_t; kind: kind_t);
begin
  assert empty(c) "message into a full channel";
  chan[c].kind := kind;
end;

procedure send_chain(c: channel_t; kind: kind_t; head: slot_t; tail: slot_t; count: count_t);
begin
  send(c, kind);
  chan[c].head := head;
  chan[c].tail := tail;
  chan[c].count := count;
end;

procedure consume(c: channel_t);
begin
  undefine chan[c];
end;

-- lists

procedure push(var l: list_t; head: slot_t; tail: slot_t; n: count_t);
begin
  if l.count = 0 then
    l.head := head;
  else
    link[l.tail].next := head;
  endif;
  l.tail := tail;
  l.count := l.count + n;
end;

procedure free_chain(head: slot_t; tail: slot_t; n: count_t);
var s: slot_t;
begin
  s := head;
  for i: count_t do
    if i < n then
      undefine link[s].last;
      undefine link[s].first;
      undefine link[s].index;
      if i + 1 < n then
        s := link[s].next;
      endif;
    endif;
  endfor;
  undefine link[tail].next;
  push(free, head, tail, n);
end;

procedure fifo_push(var f: fifo_t; first: slot_t; cells: count_t);
begin
  assert f.length < SLOTS "order record overflow";
  f.entry[f.length].first := first;
  f.entry[f.length].cells := cells;
  f.length := f.length + 1;
end;

procedure fifo_pop(var f: fifo_t);
begin
  for i: place_t do
    if i < SLOTS - 1 then
      f.entry[i] := f.entry[i + 1];
    endif;
  endfor;
  undefine f.entry[SLOTS - 1];
  f.length := f.length - 1;
end;

-- receive chains

procedure rx_clear(v: vc_t);
begin
  undefine rx[v].head;
  undefine rx[v].tail;
  rx[v].cells := 0;
end;

procedure rx_drop_chain(c: channel_t; v: vc_t);
begin
  if rx[v].cells > 0 then
    send_chain(c, FREE, rx[v].head, rx[v].tail, rx[v].cells);
  endif;
  rx_clear(v);
end;

ruleset v: vc_t; cell: cell_t do
  rule "cell arrives"
    rx_state = RX_IDLE & empty(RX_BM)
  ==>
  begin
    -- a full chain is freed by the next cell, last or not
    if rx[v].cells = CHAIN_MAX then
      rx_drop_chain(RX_BM, v);
    else
      send(RX_BM, POP);
      rx_state := RX_WAIT;
      rx_vc := v;
      rx_cell := cell;
    endif;
  end;
end;

rule "receive takes the free list's answer"
  !empty(BM_RX)
==>
var m: msg_t; v: vc_t; s: slot_t;
begin
  m := chan[BM_RX];
  consume(BM_RX);
  if rx_state != RX_WAIT then
    error "receive: answer without a request";
  endif;
  v := rx_vc;

  if m.kind = EMPTY then
    rx_drop_chain(RX_BM, v);
  elsif m.kind = SLOT then
    s := m.head;
    undefine link[s].next;
    link[s].last := rx_cell != MIDDLE;
    link[s].index := rx[v].cells;
    if rx[v].cells = 0 then
      rx[v].head := s;
    else
      link[rx[v].tail].next := s;
    endif;
    link[s].first := rx[v].head;
    rx[v].tail := s;
    rx[v].cells := rx[v].cells + 1;

    if rx_cell = GOOD_LAST then
      send_chain(RX_BM, RELINK, rx[v].head, rx[v].tail, rx[v].cells);
      chan[RX_BM].queue := rx[v].queue;
      rx_clear(v);
    elsif rx_cell = BAD_LAST then
      rx_drop_chain(RX_BM, v);
    endif;
  else
    error "receive: unexpected answer";
  endif;

  rx_state := RX_IDLE;
  undefine rx_vc;
  undefine rx_cell;
end;

ruleset v: vc_t do
  rule "scanner frees a stale chain"
    rx_state = RX_IDLE & rx[v].cells > 0 & empty(SCAN_BM)
  ==>
  begin
    rx_drop_chain(SCAN_BM, v);
  end;
end;

-- segmenter and transmit chains

procedure seg_close();
begin
  undefine seg;
  seg.count := 0;
  undefine seg_vc;
end;

ruleset v: vc_t; last: boolean do
  rule "segmenter has a cell"
    seg_state = SEG_READY & (seg.count = 0 | seg_vc = v) & empty(SEG_BM)
  ==>
  begin
    if seg.count = CHAIN_MAX then
      send_chain(SEG_BM, FREE, seg.head, seg.tail, seg.count);
      seg_close();
    else
      send(SEG_BM, POP);
      seg_state := SEG_WAIT;
      seg_vc := v;
      seg_last := last;
    endif;
  end;
end;

rule "segmenter drops its packet"
  seg_state = SEG_READY & seg.count > 0 & empty(SEG_BM)
==>
begin
  send_chain(SEG_BM, FREE, seg.head, seg.tail, seg.count);
  seg_close();
end;

rule "segmenter takes the free list's answer"
  !empty(BM_SEG) & empty(SEG_TX)
==>
var m: msg_t; s: slot_t;
begin
  m := chan[BM_SEG];
  consume(BM_SEG);
  if seg_state != SEG_WAIT then
    error "segmenter: answer without a request";
  endif;
  seg_state := SEG_READY;

  if m.kind = EMPTY then
    if seg.count > 0 then
      send_chain(SEG_BM, FREE, seg.head, seg.tail, seg.count);
    endif;
    seg_close();
  elsif m.kind = SLOT then
    s := m.head;
    undefine link[s].next;
    link[s].last := seg_last;
    link[s].index := seg.count;
    push(seg, s, s, 1);
    link[s].first := seg.head;
    if seg_last then
      send_chain(SEG_TX, APPEND, seg.head, seg.tail, seg.count);
      chan[SEG_TX].vc := seg_vc;
      seg_close();
    endif;
  else
    error "segmenter: unexpected answer";
  endif;
  undefine seg_last;
end;

rule "transmit chain takes a packet"
  !empty(SEG_TX) & tx_state = TX_IDLE
==>
var m: msg_t;
begin
  m := chan[SEG_TX];
  consume(SEG_TX);
  if m.kind != APPEND then
    error "transmit chain: unexpected message";
  endif;
  if tx[m.vc].packets = 0 then
    tx[m.vc].head := m.head;
  else
    link[tx[m.vc].tail].next := m.head;
  endif;
  tx[m.vc].tail := m.tail;
  tx[m.vc].packets := tx[m.vc].packets + 1;
  fifo_push(tx_order[m.vc], m.head, m.count);
end;

ruleset v: vc_t do
  rule "scheduler sends the head cell"
    tx_state = TX_IDLE & tx[v].packets > 0 & empty(SCHED_BM)
  ==>
  var s: slot_t;
  begin
    s := tx[v].head;
    assert link[s].first = tx_order[v].entry[0].first & link[s].index = tx_sent[v] "transmit order";
    assert link[s].last = (tx_sent[v] + 1 = tx_order[v].entry[0].cells) "transmit packet length";

    if link[s].last then
      tx[v].packets := tx[v].packets - 1;
      fifo_pop(tx_order[v]);
      tx_sent[v] := 0;
    else
      tx_sent[v] := tx_sent[v] + 1;
    endif;
    if tx[v].packets = 0 then
      undefine tx[v].head;
      undefine tx[v].tail;
    else
      tx[v].head := link[s].next;
    endif;

    undefine link[s].last;
    undefine link[s].first;
    undefine link[s].index;
    send_chain(SCHED_BM, FREE, s, s, 1);
  end;
end;

-- frame reader

ruleset q: queue_t do
  rule "reader starts a frame"
    !reader_busy & queue[q].count > 0 & empty(READ_BM)
  ==>
  begin
    reader_busy := true;
    reader_queue := q;
    reader_first := queue[q].head;
    reader_slot := queue[q].head;
    reader_cells := 0;
  end;
end;

rule "reader reads a cell"
  reader_busy
==>
var s: slot_t;
begin
  s := reader_slot;
  assert link[s].first = reader_first & link[s].index = reader_cells "frame data";
  reader_cells := reader_cells + 1;
  if link[s].last then
    send_chain(READ_BM, QPOP, reader_first, s, reader_cells);
    chan[READ_BM].queue := reader_queue;
    reader_busy := false;
    undefine reader_queue;
    undefine reader_first;
    undefine reader_slot;
    undefine reader_cells;
  else
    reader_slot := link[s].next;
  endif;
end;

-- buffer manager: free list and output queues

ruleset c: channel_t do
  rule "buffer manager takes a request"
    (c = RX_BM | c = SCAN_BM | c = SEG_BM | c = SCHED_BM | c = READ_BM) & !empty(c)
  ==>
  var m: msg_t; answer: channel_t; q: queue_t;
  begin
    m := chan[c];
    consume(c);
    switch m.kind
    case POP:
      if c = RX_BM then answer := BM_RX; else answer := BM_SEG; endif;
      if c != RX_BM & c != SEG_BM then
        error "buffer manager: pop from an engine that never pops";
      endif;
      if free.count = 0 then
        send(answer, EMPTY);
      else
        send_chain(answer, SLOT, free.head, free.head, 1);
        free.count := free.count - 1;
        if free.count = 0 then
          undefine free.head;
          undefine free.tail;
        else
          free.head := link[free.head].next;
        endif;
      endif;

    case FREE:
      if c = READ_BM then
        error "buffer manager: free from the reader without a pop";
      endif;
      free_chain(m.head, m.tail, m.count);

    case RELINK:
      if c != RX_BM then
        error "buffer manager: relink from an engine other than receive";
      endif;
      push(queue[m.queue], m.head, m.tail, 1);
      fifo_push(rx_order[m.queue], m.head, m.count);

    case QPOP:
      if c != READ_BM then
        error "buffer manager: queue pop from an engine other than the reader";
      endif;
      q := m.queue;
      if queue[q].count = 0 then
        error "buffer manager: pop of an empty queue";
      endif;
      assert queue[q].head = m.head "queue pop of a frame that is not the head";
      assert rx_order[q].entry[0].first = m.head & rx_order[q].entry[0].cells = m.count "frame order";
      fifo_pop(rx_order[q]);

      -- the last slot's link word is read in the same window as the pop
      queue[q].count := queue[q].count - 1;
      if queue[q].count = 0 then
        undefine queue[q].head;
        undefine queue[q].tail;
      else
        queue[q].head := link[m.tail].next;
      endif;
      free_chain(m.head, m.tail, m.count);

    else
      error "buffer manager: unexpected request";
    endswitch;
  end;
end;

-- register port: read-modify-write of RX_CTX or TX_CTX

ruleset v: vc_t; to_tx: boolean do
  rule "register port reads a context word"
    !reg_busy & empty(REG_CTX)
  ==>
  begin
    send(REG_CTX, READ);
    chan[REG_CTX].vc := v;
    chan[REG_CTX].tx := to_tx;
    reg_busy := true;
  end;
end;

ruleset q: queue_t do
  rule "register port writes the merged word"
    !empty(CTX_REG) & empty(REG_CTX)
  ==>
  var m: msg_t;
  begin
    m := chan[CTX_REG];
    consume(CTX_REG);
    if !reg_busy | m.kind != DATA then
      error "register port: unexpected message";
    endif;
    m.kind := WRITE;
    if !m.tx then
      m.rx_word.queue := q;
    endif;
    chan[REG_CTX] := m;
  end;
end;

rule "receive context serves the register port"
  !empty(REG_CTX) & !chan[REG_CTX].tx & rx_state != RX_WAIT & empty(CTX_REG)
==>
var m: msg_t;
begin
  m := chan[REG_CTX];
  consume(REG_CTX);
  if m.kind = READ & rx_state = RX_IDLE then
    m.kind := DATA;
    m.rx_word := rx[m.vc];
    chan[CTX_REG] := m;
    rx_state := RX_HELD;
    rx_vc := m.vc;
  elsif m.kind = WRITE & rx_state = RX_HELD & rx_vc = m.vc then
    rx[m.vc] := m.rx_word;
    rx_state := RX_IDLE;
    undefine rx_vc;
    reg_busy := false;
  else
    error "receive context: unexpected register message";
  endif;
end;

rule "transmit context serves the register port"
  !empty(REG_CTX) & chan[REG_CTX].tx & empty(CTX_REG)
==>
var m: msg_t;
begin
  m := chan[REG_CTX];
  consume(REG_CTX);
  if m.kind = READ & tx_state = TX_IDLE then
    m.kind := DATA;
    m.tx_word := tx[m.vc];
    chan[CTX_REG] := m;
    tx_state := TX_HELD;
    tx_vc := m.vc;
  elsif m.kind = WRITE & tx_state = TX_HELD & tx_vc = m.vc then
    tx[m.vc] := m.tx_word;
    tx_state := TX_IDLE;
    undefine tx_vc;
    reg_busy := false;
  else
    error "transmit context: unexpected register message";
  endif;
end;

-- initialization pass

ruleset first_queue: queue_t do
startstate "initialization pass"
begin
  undefine link;
  undefine free;
  free.count := 0;
  for s: slot_t do
    push(free, s, s, 1);
  endfor;
  for q: queue_t do
    undefine queue[q];
    queue[q].count := 0;
    undefine rx_order[q];
    rx_order[q].length := 0;
  endfor;
  for v: vc_t do
    rx_clear(v);
    rx[v].queue := first_queue;
    undefine tx[v];
    tx[v].packets := 0;
    undefine tx_order[v];
    tx_order[v].length := 0;
    tx_sent[v] := 0;
  endfor;
  undefine chan;
  rx_state := RX_IDLE;
  undefine rx_vc;
  undefine rx_cell;
  tx_state := TX_IDLE;
  undefine tx_vc;
  seg_state := SEG_READY;
  undefine seg_vc;
  undefine seg_last;
  undefine seg;
  seg.count := 0;
  reader_busy := false;
  undefine reader_queue;
  undefine reader_first;
  undefine reader_slot;
  undefine reader_cells;
  reg_busy := false;
end;
end;

-- ownership: every slot on exactly one list, chain or message

function walk(var seen: seen_t; head: slot_t; n: count_t; frames: boolean): slot_t;
var s: slot_t; done: count_t; steps: 0..SLOTS;
begin
  s := head;
  done := 0;
  steps := 0;
  while done < n do
    if steps = SLOTS then
      return s;
    endif;
    steps := steps + 1;
    if seen[s] < SLOTS then
      seen[s] := seen[s] + 1;
    endif;
    if !frames then
      done := done + 1;
    elsif link[s].last then
      done := done + 1;
    endif;
    if done < n then
      s := link[s].next;
    endif;
  end;
  return s;
end;

function owned_once(): boolean;
var seen: seen_t; ok: boolean;
begin
  for s: slot_t do seen[s] := 0; endfor;
  ok := true;

  if free.count > 0 then
    ok := ok & walk(seen, free.head, free.count, false) = free.tail;
  endif;
  for v: vc_t do
    if rx[v].cells > 0 then
      ok := ok & walk(seen, rx[v].head, rx[v].cells, false) = rx[v].tail;
    endif;
    if tx[v].packets > 0 then
      ok := ok & walk(seen, tx[v].head, tx[v].packets, true) = tx[v].tail;
    endif;
  endfor;
  for q: queue_t do
    if queue[q].count > 0 then
      ok := ok & walk(seen, queue[q].head, queue[q].count, true) = queue[q].tail;
    endif;
  endfor;
  if seg.count > 0 then
    ok := ok & walk(seen, seg.head, seg.count, false) = seg.tail;
  endif;
  for c: channel_t do
    if !empty(c) then
      if chan[c].kind = FREE | chan[c].kind = RELINK | chan[c].kind = APPEND | chan[c].kind = SLOT then
        ok := ok & walk(seen, chan[c].head, chan[c].count, false) = chan[c].tail;
      endif;
    endif;
  endfor;

  for s: slot_t do
    ok := ok & seen[s] = 1;
  endfor;
  return ok;
end;

invariant "every slot has exactly one owner"
  owned_once();

liveness "every slot can return to the free list"
  free.count = SLOTS;
