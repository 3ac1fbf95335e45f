-- slot ownership of the buffer manager, cycle by cycle through the cell-time schedule

const
  SLOTS: 4;
  VCS: 2;
  QUEUES: 2;
  CHAIN_MAX: 3;

type
  slot_t: scalarset(SLOTS);
  place_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  cells_t: 0..CHAIN_MAX;
  vc_t: scalarset(VCS);
  queue_t: scalarset(QUEUES);
  phase_t: 0..47;
  cell_t: enum { MIDDLE, GOOD_LAST, BAD_LAST };

  -- length holds the frame's cell count in place of its byte count
  link_t: record
    next: slot_t;
    last: boolean;
    length: count_t;
  end;

  -- ghost contents of a payload slot
  bank_t: record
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

  entry_t: record
    first: slot_t;
    cells: count_t;
  end;
  fifo_t: record
    entry: array [place_t] of entry_t;
    length: count_t;
  end;

  seen_t: array [slot_t] of 0..SLOTS;

var
  phase: phase_t;

  -- RAMs and their capture registers; a read's data sits in *_out during p+1
  link: array [slot_t] of link_t;
  bank: array [slot_t] of bank_t;
  ctxb: array [vc_t] of rx_ctx_t;
  ctxt: array [vc_t] of tx_ctx_t;
  link_out: link_t;
  link_q: link_t;
  ctxb_out: rx_ctx_t;
  ctxb_q: rx_ctx_t;
  ctxt_out: tx_ctx_t;
  ctxt_q: tx_ctx_t;

  -- buffer manager registers
  free: list_t;
  queue: array [queue_t] of list_t;

  -- receive window
  rx_on: boolean;
  rx_vc: vc_t;
  rx_cell: cell_t;
  rx_take: boolean;
  rx_slot: slot_t;
  rx_old: rx_ctx_t;
  rx_new: rx_ctx_t;

  -- segmenter: open packet and its window
  seg: list_t;
  seg_vc: vc_t;
  seg_on: boolean;
  seg_drop: boolean;
  seg_last: boolean;
  seg_slot: slot_t;
  seg_ctx: tx_ctx_t;

  -- scheduler window
  sched_on: boolean;
  sched_vc: vc_t;
  sched_slot: slot_t;

  -- frame reader: frame being read and its window
  rd_busy: boolean;
  rd_on: boolean;
  rd_queue: queue_t;
  rd_first: slot_t;
  rd_slot: slot_t;
  rd_cells: count_t;
  rd_length: count_t;
  rd_done: boolean;

  -- scanner and register port windows
  scan_on: boolean;
  scan_vc: vc_t;
  reg_on: boolean;
  reg_tx: boolean;
  reg_vc: vc_t;

  -- ghost order of completed frames and packets
  rx_order: array [queue_t] of fifo_t;
  tx_order: array [vc_t] of fifo_t;
  tx_sent: array [vc_t] of place_t;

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

-- pop of the free list's head, next being the head's link word read in the window
procedure pop_free();
begin
  free.count := free.count - 1;
  if free.count = 0 then
    undefine free.head;
    undefine free.tail;
  else
    free.head := link_q.next;
  endif;
end;

procedure free_chain(head: slot_t; tail: slot_t; n: count_t);
var s: slot_t;
begin
  s := head;
  for i: count_t do
    if i < n then
      undefine link[s].last;
      undefine link[s].length;
      undefine bank[s];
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

-- the buffer manager reads LINK[free_head] at pin cycles 0 and 10
procedure read_free_head();
begin
  if free.count > 0 then
    link_out := link[free.head];
  else
    undefine link_out;
  endif;
end;

procedure capture_link();
begin
  link_q := link_out;
  undefine link_out;
end;

-- receive: phases 0 to 6

ruleset v: vc_t; cell: cell_t do
  rule "0: receive has a cell, reads its context and the free-list head"
    phase = 0
  ==>
  begin
    rx_on := true;
    rx_vc := v;
    rx_cell := cell;
    ctxb_out := ctxb[v];
    read_free_head();
    phase := 1;
  end;
end;

rule "0: receive has no cell, free-list head read"
  phase = 0
==>
begin
  rx_on := false;
  read_free_head();
  phase := 1;
end;

rule "1: capture"
  phase = 1
==>
begin
  capture_link();
  ctxb_q := ctxb_out;
  undefine ctxb_out;
  phase := 2;
end;

rule "2: receive decides and pops the free list"
  phase = 2
==>
begin
  if rx_on then
    rx_old := ctxb_q;
    rx_new := rx_old;
    -- a full chain is freed by the next cell, last or not
    rx_take := rx_old.cells < CHAIN_MAX & free.count > 0;
    if rx_take then
      rx_slot := free.head;
      pop_free();
      if rx_old.cells = 0 then
        rx_new.head := rx_slot;
      endif;
      rx_new.tail := rx_slot;
      rx_new.cells := rx_old.cells + 1;
    endif;
    if !rx_take | rx_cell != MIDDLE then
      undefine rx_new.head;
      undefine rx_new.tail;
      rx_new.cells := 0;
    endif;
  endif;
  undefine link_q;
  undefine ctxb_q;
  phase := 3;
end;

function rx_new_first(): slot_t;
begin
  if rx_old.cells = 0 then
    return rx_slot;
  endif;
  return rx_old.head;
end;

rule "3: receive writes its context, the new slot's link word and payload"
  phase = 3
==>
begin
  if rx_on then
    ctxb[rx_vc] := rx_new;
    if rx_take then
      undefine link[rx_slot];
      link[rx_slot].last := rx_cell != MIDDLE;
      bank[rx_slot].first := rx_new_first();
      bank[rx_slot].index := rx_old.cells;
    endif;
  endif;
  phase := 4;
end;

rule "4: receive links the old tail to the new slot"
  phase = 4
==>
begin
  if rx_on & rx_take & rx_old.cells > 0 then
    link[rx_old.tail].next := rx_slot;
  endif;
  phase := 5;
end;

rule "5: receive writes the frame length into the first slot"
  phase = 5
==>
var first: slot_t;
begin
  if rx_on & rx_take & rx_cell = GOOD_LAST then
    first := rx_new_first();
    link[first].length := rx_old.cells + 1;
    link[first].last := rx_old.cells = 0;
  endif;
  phase := 6;
end;

rule "6: receive relinks the frame onto its queue or frees the chain"
  phase = 6
==>
var first: slot_t;
begin
  if rx_on then
    if rx_take then
      first := rx_new_first();
      if rx_cell = GOOD_LAST then
        push(queue[rx_old.queue], first, rx_slot, 1);
        fifo_push(rx_order[rx_old.queue], first, rx_old.cells + 1);
      elsif rx_cell = BAD_LAST then
        free_chain(first, rx_slot, rx_old.cells + 1);
      endif;
    elsif rx_old.cells > 0 then
      free_chain(rx_old.head, rx_old.tail, rx_old.cells);
    endif;
  endif;
  undefine rx_on;
  undefine rx_vc;
  undefine rx_cell;
  undefine rx_take;
  undefine rx_slot;
  undefine rx_old;
  undefine rx_new;
  phase := 10;
end;

-- segmenter: phases 10 to 16

ruleset v: vc_t; last: boolean do
  rule "10: segmenter has a cell, reads the transmit context and the free-list head"
    phase = 10 & (seg.count = 0 | seg_vc = v)
  ==>
  begin
    seg_on := true;
    seg_drop := false;
    seg_vc := v;
    seg_last := last;
    ctxt_out := ctxt[v];
    read_free_head();
    phase := 11;
  end;
end;

rule "10: segmenter drops its open packet"
  phase = 10 & seg.count > 0
==>
begin
  seg_on := true;
  seg_drop := true;
  read_free_head();
  phase := 11;
end;

rule "10: segmenter idle, free-list head read"
  phase = 10
==>
begin
  seg_on := false;
  read_free_head();
  phase := 11;
end;

rule "11: capture"
  phase = 11
==>
begin
  capture_link();
  ctxt_q := ctxt_out;
  undefine ctxt_out;
  phase := 12;
end;

rule "12: segmenter decides and pops the free list"
  phase = 12
==>
begin
  if seg_on & !seg_drop then
    seg_ctx := ctxt_q;
    if seg.count < CHAIN_MAX & free.count > 0 then
      seg_slot := free.head;
      pop_free();
    else
      seg_drop := true;
    endif;
  endif;
  undefine link_q;
  undefine ctxt_q;
  phase := 13;
end;

rule "13: segmenter writes the new slot's link word and payload"
  phase = 13
==>
begin
  if seg_on & !seg_drop then
    undefine link[seg_slot];
    link[seg_slot].last := seg_last;
    if seg.count = 0 then
      bank[seg_slot].first := seg_slot;
    else
      bank[seg_slot].first := seg.head;
    endif;
    bank[seg_slot].index := seg.count;
  endif;
  phase := 14;
end;

rule "14: segmenter links the previous slot to the new one"
  phase = 14
==>
begin
  if seg_on & !seg_drop then
    push(seg, seg_slot, seg_slot, 1);
  endif;
  phase := 15;
end;

rule "15: segmenter appends the packet to the VC chain or frees it"
  phase = 15
==>
begin
  if seg_on then
    if seg_drop then
      if seg.count > 0 then
        free_chain(seg.head, seg.tail, seg.count);
      endif;
      undefine seg;
      seg.count := 0;
      undefine seg_vc;
    elsif seg_last & seg_ctx.packets > 0 then
      link[seg_ctx.tail].next := seg.head;
    endif;
  endif;
  phase := 16;
end;

rule "16: segmenter writes the transmit context at packet end"
  phase = 16
==>
begin
  if seg_on & !seg_drop & seg_last then
    if seg_ctx.packets = 0 then
      seg_ctx.head := seg.head;
    endif;
    seg_ctx.tail := seg.tail;
    seg_ctx.packets := seg_ctx.packets + 1;
    ctxt[seg_vc] := seg_ctx;
    fifo_push(tx_order[seg_vc], seg.head, seg.count);
    undefine seg;
    seg.count := 0;
    undefine seg_vc;
  endif;
  undefine seg_on;
  undefine seg_drop;
  undefine seg_last;
  undefine seg_slot;
  undefine seg_ctx;
  phase := 18;
end;

-- cell scheduler: phases 18 to 24

ruleset v: vc_t do
  rule "18: calendar slot names a VC whose PHY has room"
    phase = 18
  ==>
  begin
    sched_on := true;
    sched_vc := v;
    ctxt_out := ctxt[v];
    phase := 19;
  end;
end;

rule "18: calendar slot passes unused"
  phase = 18
==>
begin
  sched_on := false;
  phase := 19;
end;

rule "19: capture"
  phase = 19
==>
begin
  ctxt_q := ctxt_out;
  undefine ctxt_out;
  phase := 20;
end;

rule "20: scheduler takes the head slot"
  phase = 20
==>
begin
  if sched_on then
    if ctxt_q.packets > 0 then
      sched_slot := ctxt_q.head;
    else
      sched_on := false;
    endif;
  endif;
  phase := 21;
end;

rule "21: scheduler reads the head slot's link word and payload"
  phase = 21
==>
var v: vc_t; s: slot_t;
begin
  if sched_on then
    v := sched_vc;
    s := sched_slot;
    link_out := link[s];
    assert bank[s].first = tx_order[v].entry[0].first & bank[s].index = tx_sent[v] "transmit order";
  endif;
  phase := 22;
end;

rule "22: capture"
  phase = 22
==>
begin
  capture_link();
  phase := 24;
end;

rule "24: scheduler writes the transmit context and frees the sent slot"
  phase = 24
==>
var v: vc_t; ctx: tx_ctx_t;
begin
  if sched_on then
    v := sched_vc;
    ctx := ctxt_q;
    assert link_q.last = (tx_sent[v] + 1 = tx_order[v].entry[0].cells) "transmit packet length";
    if link_q.last then
      ctx.packets := ctx.packets - 1;
      fifo_pop(tx_order[v]);
      tx_sent[v] := 0;
    else
      tx_sent[v] := tx_sent[v] + 1;
    endif;
    if ctx.packets = 0 then
      undefine ctx.head;
      undefine ctx.tail;
    else
      ctx.head := link_q.next;
    endif;
    ctxt[v] := ctx;
    free_chain(sched_slot, sched_slot, 1);
  endif;
  undefine ctxt_q;
  undefine link_q;
  undefine sched_on;
  undefine sched_vc;
  undefine sched_slot;
  phase := 28;
end;

-- frame reader: phases 28 to 31

procedure reader_read();
var s: slot_t;
begin
  s := rd_slot;
  rd_on := true;
  link_out := link[s];
  assert bank[s].first = rd_first & bank[s].index = rd_cells "frame data";
end;

ruleset q: queue_t do
  rule "28: reader starts a frame"
    phase = 28 & !rd_busy & queue[q].count > 0
  ==>
  begin
    rd_busy := true;
    rd_queue := q;
    rd_first := queue[q].head;
    rd_slot := queue[q].head;
    rd_cells := 0;
    reader_read();
    phase := 29;
  end;
end;

rule "28: reader reads the next cell of its frame"
  phase = 28 & rd_busy
==>
begin
  reader_read();
  phase := 29;
end;

rule "28: reader waits for room"
  phase = 28
==>
begin
  rd_on := false;
  phase := 29;
end;

rule "29: capture"
  phase = 29
==>
begin
  capture_link();
  phase := 30;
end;

rule "30: reader takes the link word"
  phase = 30
==>
begin
  if rd_on then
    if rd_cells = 0 then
      rd_length := link_q.length;
    endif;
    rd_cells := rd_cells + 1;
    rd_done := link_q.last;
    if !rd_done then
      rd_slot := link_q.next;
    endif;
  endif;
  phase := 31;
end;

rule "31: reader pops the queue and frees the frame"
  phase = 31
==>
var q: queue_t;
begin
  if rd_on & rd_done then
    q := rd_queue;
    assert rd_cells = rd_length "frame length";
    assert queue[q].head = rd_first "queue pop of a frame that is not the head";
    assert rx_order[q].entry[0].first = rd_first & rx_order[q].entry[0].cells = rd_cells "frame order";
    fifo_pop(rx_order[q]);
    queue[q].count := queue[q].count - 1;
    if queue[q].count = 0 then
      undefine queue[q].head;
      undefine queue[q].tail;
    else
      queue[q].head := link_q.next;
    endif;
    free_chain(rd_first, rd_slot, rd_cells);
    rd_busy := false;
    undefine rd_queue;
    undefine rd_first;
    undefine rd_slot;
    undefine rd_cells;
    undefine rd_length;
  endif;
  undefine rd_on;
  undefine rd_done;
  undefine link_q;
  phase := 36;
end;

-- timeout scanner: phases 36 to 39

ruleset v: vc_t do
  rule "36: scanner reads a VC whose chain may be stale"
    phase = 36
  ==>
  begin
    scan_on := true;
    scan_vc := v;
    ctxb_out := ctxb[v];
    phase := 37;
  end;
end;

rule "36: scanner finds nothing stale"
  phase = 36
==>
begin
  scan_on := false;
  phase := 37;
end;

rule "37: capture"
  phase = 37
==>
begin
  ctxb_q := ctxb_out;
  undefine ctxb_out;
  phase := 39;
end;

rule "39: scanner clears the context and frees the stale chain"
  phase = 39
==>
var ctx: rx_ctx_t;
begin
  if scan_on then
    ctx := ctxb_q;
    if ctx.cells > 0 then
      free_chain(ctx.head, ctx.tail, ctx.cells);
      undefine ctx.head;
      undefine ctx.tail;
      ctx.cells := 0;
      ctxb[scan_vc] := ctx;
    endif;
  endif;
  undefine ctxb_q;
  undefine scan_on;
  undefine scan_vc;
  phase := 41;
end;

-- register port: read at 41, write at 44

ruleset v: vc_t; to_tx: boolean do
  rule "41: register port reads a context word"
    phase = 41
  ==>
  begin
    reg_on := true;
    reg_tx := to_tx;
    reg_vc := v;
    if to_tx then
      ctxt_out := ctxt[v];
    else
      ctxb_out := ctxb[v];
    endif;
    phase := 42;
  end;
end;

rule "41: register port idle"
  phase = 41
==>
begin
  reg_on := false;
  phase := 42;
end;

rule "42: capture"
  phase = 42
==>
begin
  ctxb_q := ctxb_out;
  ctxt_q := ctxt_out;
  undefine ctxb_out;
  undefine ctxt_out;
  phase := 44;
end;

ruleset q: queue_t do
  rule "44: register port writes the merged word"
    phase = 44
  ==>
  var word: rx_ctx_t;
  begin
    if reg_on then
      if reg_tx then
        ctxt[reg_vc] := ctxt_q;
      else
        word := ctxb_q;
        word.queue := q;
        ctxb[reg_vc] := word;
      endif;
    endif;
    undefine ctxb_q;
    undefine ctxt_q;
    undefine reg_on;
    undefine reg_tx;
    undefine reg_vc;
    phase := 0;
  end;
end;

-- initialization pass

ruleset first_queue: queue_t do
  startstate "initialization pass"
  begin
    phase := 0;
    undefine link;
    undefine bank;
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
      undefine ctxb[v];
      ctxb[v].cells := 0;
      ctxb[v].queue := first_queue;
      undefine ctxt[v];
      ctxt[v].packets := 0;
      undefine tx_order[v];
      tx_order[v].length := 0;
      tx_sent[v] := 0;
    endfor;
    undefine link_out;
    undefine link_q;
    undefine ctxb_out;
    undefine ctxb_q;
    undefine ctxt_out;
    undefine ctxt_q;
    undefine seg;
    seg.count := 0;
    undefine seg_vc;
    rd_busy := false;
  end;
end;

-- ownership: between cell times every slot is on exactly one list or chain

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
    if ctxb[v].cells > 0 then
      ok := ok & walk(seen, ctxb[v].head, ctxb[v].cells, false) = ctxb[v].tail;
    endif;
    if ctxt[v].packets > 0 then
      ok := ok & walk(seen, ctxt[v].head, ctxt[v].packets, true) = ctxt[v].tail;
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
  for s: slot_t do
    ok := ok & seen[s] = 1;
  endfor;
  return ok;
end;

invariant "every slot has exactly one owner at each cell-time boundary"
  phase = 0 -> owned_once();

liveness "every slot can return to the free list"
  free.count = SLOTS;
