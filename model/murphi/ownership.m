-- ownership protocol of the matching lanes, walkers and sessions as messages

const
  LANES: 2;
  SESSIONS: 2;
  NODES: 4;
  WALKERS: 2;

  ORDERS: 2;
  CANCELS: 1;
  KILLS: 2;
  LOGINS: 1;
  MAXQTY: 2;

  PORTQ: 2;
  WALKQ: 1;
  ENGQ: 2;
  WRITEQ: 2;
  ADJQ: 2;
  UNRESOLVED: 2;

  -- planted bugs, 0 for the design as specified
  --   1 a kill of a killing session starts a second walk
  --   2 a node is freed before its writes are granted
  --   3 the barrier is acknowledged before older writes are granted
  --   4 an operation that crosses is admitted while the hold count is non-zero
  --   5 login is accepted while the session's walk runs
  --   6 a fill that empties a killing session's node frees it
  --   7 a rejected cancel, or a walker cancel of a filled node, leaves its hold
  BUG: 0;

  -- 1 marks the session killing when its barrier marker commits, 0 when the
  -- marker reaches the head of the node engine
  MARK_AT_COMMIT: 0;

type
  lane_t: 0..LANES-1;
  session_t: 0..SESSIONS-1;
  walker_t: 0..WALKERS-1;
  node_t: 1..NODES;
  link_t: 0..NODES;
  side_t: 0..1;
  qty_t: 0..MAXQTY;
  total_t: 0..NODES*MAXQTY;
  tag_t: 1..ORDERS + 2;

  op_kind_t: enum { OP_NEW, OP_CANCEL, OP_BARRIER, OP_JOURNAL };
  op_t: record
    kind: op_kind_t;
    side: side_t;
    qty: qty_t;
    node: node_t;
    tag: tag_t;
  end;
  port_queue_t: record
    entry: array [1..PORTQ] of op_t;
    count: 0..PORTQ;
  end;

  -- a walker request is a chain read or a walker cancel, and names its walker
  walker_cancel_t: record
    read: boolean;
    walker: walker_t;
    node: node_t;
    tag: tag_t;
    side: side_t;
    session: session_t;
  end;
  walk_queue_t: record
    entry: array [1..WALKQ] of walker_cancel_t;
    count: 0..WALKQ;
  end;

  item_kind_t: enum { IT_INSERT, IT_CHASE, IT_CANCEL, IT_WALKER, IT_CHAINS, IT_MARKER, IT_JOURNAL };
  item_t: record
    kind: item_kind_t;
    node: node_t;
    tag: tag_t;
    side: side_t;
    qty: qty_t;
    session: session_t;
    walker: walker_t;
  end;
  engine_t: record
    entry: array [1..ENGQ] of item_t;
    count: 0..ENGQ;
  end;

  adjust_t: record
    side: side_t;
    qty: qty_t;
  end;
  adjust_queue_t: record
    entry: array [1..ADJQ] of adjust_t;
    count: 0..ADJQ;
  end;

  word0_t: record
    prev: link_t;
    next: link_t;
    tag: tag_t;
    side: side_t;
  end;
  -- the writes of one node engine item, granted together
  batch_t: record
    touched: array [node_t] of boolean;
    image: array [node_t] of word0_t;
  end;
  write_queue_t: record
    entry: array [1..WRITEQ] of batch_t;
    count: 0..WRITEQ;
  end;

  list_t: record
    entry: array [1..NODES] of node_t;
    count: 0..NODES;
  end;

  chain_t: record
    head: link_t;
    tail: link_t;
  end;

  -- where a node is: allocated with its insert queued, resting on a price
  -- queue and a chain, resting and traded since the barrier, filled and left
  -- on its chain, on a journal, waiting for its writes before it is freed,
  -- or on the free list
  place_t: enum { P_ALLOC, P_REST, P_TRADED, P_FILLED, P_JOURNAL, P_WAIT, P_FREE };

  node_view_t: record
    place: place_t;
    lane: lane_t;
    prev: link_t;
    next: link_t;
    tag: tag_t;
    side: side_t;
    qty: qty_t;
    session: session_t;
    cancelled: boolean;
  end;

  lane_state_t: record
    port: array [session_t] of port_queue_t;
    walk: walk_queue_t;
    engine: engine_t;
    adjust: adjust_queue_t;
    writes: write_queue_t;
    touched: array [node_t] of boolean;
    total: array [side_t] of total_t;
    hold: 0..ENGQ + ADJQ;
    queue: array [side_t] of list_t;
    chain: array [session_t] of chain_t;
    journal: array [session_t] of list_t;
    killing: array [session_t] of boolean;
  end;

  session_state_t: enum { S_OUT, S_IN, S_LOGIN, S_KILLING };
  session_rec_t: record
    state: session_state_t;
    marker: array [lane_t] of boolean;
    ack: array [lane_t] of boolean;
    journal: array [lane_t] of boolean;
    walk_request: boolean;
    walks: 0..2;
  end;

  -- per lane, the walker sends its chain read, waits for the chain entry, then chases from the cursor to
  -- the tail that the entry gave
  chase_t: enum { C_READ, C_ENTRY, C_CHASE };
  walker_rec_t: record
    busy: boolean;
    session: session_t;
    phase: array [lane_t] of chase_t;
    cursor: array [lane_t] of link_t;
    tail: array [lane_t] of link_t;
    outstanding: array [lane_t] of 0..UNRESOLVED;
    cancelled: 0..NODES;
    traded: 0..NODES;
  end;

var
  lane: array [lane_t] of lane_state_t;
  node: array [node_t] of node_view_t;
  sram: array [node_t] of word0_t;
  free_list: list_t;
  sess: array [session_t] of session_rec_t;
  walker: array [walker_t] of walker_rec_t;
  orders: 0..ORDERS;
  allocations: 0..ORDERS + 2;
  cancels: 0..CANCELS;
  kills: 0..KILLS;
  logins: 0..LOGINS;

-- list operations

procedure list_append(var l: list_t; n: node_t);
begin
  assert l.count < NODES "list overflow";
  l.count := l.count + 1;
  l.entry[l.count] := n;
end;

function list_find(l: list_t; n: node_t): 0..NODES;
begin
  for i: 1..NODES do
    if i <= l.count & l.entry[i] = n then
      return i;
    endif;
  endfor;
  return 0;
end;

procedure list_remove(var l: list_t; n: node_t);
var at: 0..NODES;
begin
  at := list_find(l, n);
  assert at != 0 "node missing from its list";
  for i: 1..NODES - 1 do
    if i >= at & i < l.count then
      l.entry[i] := l.entry[i + 1];
    endif;
  endfor;
  undefine l.entry[l.count];
  l.count := l.count - 1;
end;

function list_count(l: list_t; n: node_t): 0..NODES;
var c: 0..NODES;
begin
  c := 0;
  for i: 1..NODES do
    if i <= l.count & l.entry[i] = n then
      c := c + 1;
    endif;
  endfor;
  return c;
end;

-- queue operations

procedure engine_push(k: lane_t; kind: item_kind_t; n: link_t; tag: 0..ORDERS + 2;
                      side: side_t; qty: qty_t; s: session_t);
var e: item_t;
begin
  assert lane[k].engine.count < ENGQ "engine overflow";
  undefine e;
  e.kind := kind;
  if n != 0 then e.node := n; endif;
  if tag != 0 then e.tag := tag; endif;
  e.side := side;
  e.qty := qty;
  e.session := s;
  if kind = IT_MARKER | kind = IT_JOURNAL | kind = IT_CHAINS then
    undefine e.side;
    undefine e.qty;
  endif;
  lane[k].engine.count := lane[k].engine.count + 1;
  lane[k].engine.entry[lane[k].engine.count] := e;
end;

procedure engine_pop(k: lane_t);
begin
  for i: 1..ENGQ - 1 do
    if i < lane[k].engine.count then
      lane[k].engine.entry[i] := lane[k].engine.entry[i + 1];
    endif;
  endfor;
  undefine lane[k].engine.entry[lane[k].engine.count];
  lane[k].engine.count := lane[k].engine.count - 1;
end;

procedure port_pop(k: lane_t; s: session_t);
begin
  for i: 1..PORTQ - 1 do
    if i < lane[k].port[s].count then
      lane[k].port[s].entry[i] := lane[k].port[s].entry[i + 1];
    endif;
  endfor;
  undefine lane[k].port[s].entry[lane[k].port[s].count];
  lane[k].port[s].count := lane[k].port[s].count - 1;
end;

procedure port_push(k: lane_t; s: session_t; o: op_t);
begin
  assert lane[k].port[s].count < PORTQ "port queue overflow";
  lane[k].port[s].count := lane[k].port[s].count + 1;
  lane[k].port[s].entry[lane[k].port[s].count] := o;
end;

procedure adjust_push(k: lane_t; side: side_t; qty: qty_t);
begin
  assert lane[k].adjust.count < ADJQ "adjustment overflow";
  lane[k].adjust.count := lane[k].adjust.count + 1;
  lane[k].adjust.entry[lane[k].adjust.count].side := side;
  lane[k].adjust.entry[lane[k].adjust.count].qty := qty;
end;

-- sram writes

procedure touch(k: lane_t; n: link_t);
begin
  if n != 0 then
    lane[k].touched[n] := true;
  endif;
end;

procedure flush_writes(k: lane_t);
var b: batch_t;
begin
  undefine b;
  for n: node_t do
    b.touched[n] := lane[k].touched[n];
    if lane[k].touched[n] & node[n].place != P_FREE then
      b.image[n].prev := node[n].prev;
      b.image[n].next := node[n].next;
      b.image[n].tag := node[n].tag;
      b.image[n].side := node[n].side;
    endif;
    lane[k].touched[n] := false;
  endfor;
  if exists n: node_t do b.touched[n] endexists then
    assert lane[k].writes.count < WRITEQ "write queue overflow";
    lane[k].writes.count := lane[k].writes.count + 1;
    lane[k].writes.entry[lane[k].writes.count] := b;
  endif;
end;

function writes_pending(k: lane_t; n: node_t): boolean;
begin
  for i: 1..WRITEQ do
    if i <= lane[k].writes.count then
      if lane[k].writes.entry[i].touched[n] then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function lane_quiet_writes(k: lane_t): boolean;
begin
  return lane[k].writes.count = 0;
end;

-- node moves

procedure free_node(n: node_t);
begin
  if list_find(free_list, n) != 0 then
    error "node freed twice";
  endif;
  list_append(free_list, n);
  undefine node[n];
  node[n].place := P_FREE;
  undefine sram[n];
end;

procedure retire_to_free(k: lane_t; n: node_t);
begin
  touch(k, n);
  node[n].place := P_WAIT;
  if BUG = 2 then
    free_node(n);
  endif;
end;

procedure chain_unlink(k: lane_t; n: node_t);
var s: session_t; p: link_t; x: link_t;
begin
  s := node[n].session;
  p := node[n].prev;
  x := node[n].next;
  if p = 0 then
    lane[k].chain[s].head := x;
  else
    node[p].next := x;
    touch(k, p);
  endif;
  if x = 0 then
    lane[k].chain[s].tail := p;
  else
    node[x].prev := p;
    touch(k, x);
  endif;
  node[n].prev := 0;
  node[n].next := 0;
end;

procedure chain_append(k: lane_t; n: node_t);
var s: session_t; t: link_t;
begin
  s := node[n].session;
  t := lane[k].chain[s].tail;
  node[n].prev := t;
  node[n].next := 0;
  if t = 0 then
    lane[k].chain[s].head := n;
  else
    node[t].next := n;
    touch(k, t);
  endif;
  lane[k].chain[s].tail := n;
  touch(k, n);
end;

procedure queue_unlink(k: lane_t; n: node_t);
var at: 0..NODES; side: side_t;
begin
  side := node[n].side;
  at := list_find(lane[k].queue[side], n);
  assert at != 0 "node missing from its price queue";
  if at > 1 then
    touch(k, lane[k].queue[side].entry[at - 1]);
  endif;
  if at < lane[k].queue[side].count then
    touch(k, lane[k].queue[side].entry[at + 1]);
  endif;
  list_remove(lane[k].queue[side], n);
  touch(k, n);
end;

-- session unit and walkers

procedure raise_kill(s: session_t);
var marker: op_t;
begin
  if sess[s].state = S_KILLING & BUG != 1 then
    return;
  endif;
  if sess[s].state = S_OUT then
    return;
  endif;
  if sess[s].walks = 2 then
    return;
  endif;
  sess[s].walks := sess[s].walks + 1;
  sess[s].state := S_KILLING;
  undefine marker;
  marker.kind := OP_BARRIER;
  for k: lane_t do
    sess[s].ack[k] := false;
    if lane[k].port[s].count < PORTQ then
      port_push(k, s, marker);
      sess[s].marker[k] := false;
    else
      sess[s].marker[k] := true;
    endif;
  endfor;
  sess[s].walk_request := false;
end;

-- functions for the invariants

function chain_sound(k: lane_t; s: session_t): boolean;
var x: link_t; p: link_t; steps: 0..NODES + 1;
begin
  x := lane[k].chain[s].head;
  p := 0;
  steps := 0;
  while x != 0 do
    if steps = NODES then
      return false;
    endif;
    if node[x].place = P_FREE | node[x].place = P_WAIT | node[x].place = P_JOURNAL then
      return false;
    endif;
    if node[x].lane != k | node[x].session != s | node[x].prev != p then
      return false;
    endif;
    steps := steps + 1;
    p := x;
    x := node[x].next;
  endwhile;
  return lane[k].chain[s].tail = p;
end;

-- the part of a chain that the walker still has to read, from its cursor to the tail of the chain entry
function walker_chain_sound(w: walker_t; k: lane_t): boolean;
var x: link_t; p: link_t; steps: 0..NODES + 1;
begin
  if !walker[w].busy then
    return true;
  endif;
  if walker[w].phase[k] != C_CHASE then
    return true;
  endif;
  x := walker[w].cursor[k];
  p := 0;
  steps := 0;
  while x != 0 do
    if steps = NODES then
      return false;
    endif;
    if node[x].place = P_FREE | node[x].place = P_WAIT | node[x].place = P_JOURNAL | node[x].place = P_ALLOC then
      return false;
    endif;
    if node[x].lane != k | node[x].session != walker[w].session then
      return false;
    endif;
    if steps > 0 & node[x].prev != p then
      return false;
    endif;
    steps := steps + 1;
    p := x;
    x := node[x].next;
  endwhile;
  if p = 0 then
    return true;
  endif;
  return walker[w].tail[k] = p;
end;

-- walker cancels that name a node, queued for a lane or in its node engine
function walker_requests(n: node_t): 0..2 * (WALKQ + ENGQ);
var c: 0..2 * (WALKQ + ENGQ);
begin
  c := 0;
  for k: lane_t do
    for i: 1..WALKQ do
      if i <= lane[k].walk.count then
        if !lane[k].walk.entry[i].read then
          if lane[k].walk.entry[i].node = n then
            c := c + 1;
          endif;
        endif;
      endif;
    endfor;
    for i: 1..ENGQ do
      if i <= lane[k].engine.count then
        if lane[k].engine.entry[i].kind = IT_WALKER then
          if lane[k].engine.entry[i].node = n then
            c := c + 1;
          endif;
        endif;
      endif;
    endfor;
  endfor;
  return c;
end;

function journal_count(s: session_t): 0..LANES * NODES;
var c: 0..LANES * NODES;
begin
  c := 0;
  for k: lane_t do
    c := c + lane[k].journal[s].count;
  endfor;
  return c;
end;

function pending_insert(k: lane_t; n: node_t): 0..ENGQ;
var c: 0..ENGQ;
begin
  c := 0;
  for i: 1..ENGQ do
    if i <= lane[k].engine.count then
      if lane[k].engine.entry[i].kind = IT_INSERT & lane[k].engine.entry[i].node = n then
        c := c + 1;
      endif;
    endif;
  endfor;
  return c;
end;

function level_balance(k: lane_t; side: side_t): boolean;
var sum: 0..4 * NODES * MAXQTY; debit: 0..2 * NODES * MAXQTY; n: node_t;
begin
  sum := lane[k].total[side];
  debit := 0;
  for i: 1..NODES do
    if i <= lane[k].queue[side].count then
      n := lane[k].queue[side].entry[i];
      debit := debit + node[n].qty;
    endif;
  endfor;
  for i: 1..ENGQ do
    if i <= lane[k].engine.count then
      if lane[k].engine.entry[i].kind = IT_INSERT & node[lane[k].engine.entry[i].node].side = side then
        debit := debit + node[lane[k].engine.entry[i].node].qty;
      endif;
      if lane[k].engine.entry[i].kind = IT_CHASE & lane[k].engine.entry[i].side = side then
        sum := sum + lane[k].engine.entry[i].qty;
      endif;
    endif;
  endfor;
  for i: 1..ADJQ do
    if i <= lane[k].adjust.count then
      if lane[k].adjust.entry[i].side = side then
        sum := sum - lane[k].adjust.entry[i].qty;
      endif;
    endif;
  endfor;
  return sum = debit;
end;

function quiet(): boolean;
begin
  for k: lane_t do
    if lane[k].walk.count != 0 | lane[k].engine.count != 0 | lane[k].adjust.count != 0 then
      return false;
    endif;
    if !lane_quiet_writes(k) then
      return false;
    endif;
    for s: session_t do
      if lane[k].port[s].count != 0 then
        return false;
      endif;
    endfor;
  endfor;
  for s: session_t do
    if sess[s].state = S_KILLING | sess[s].state = S_LOGIN then
      return false;
    endif;
  endfor;
  for n: node_t do
    if node[n].place = P_WAIT then
      return false;
    endif;
  endfor;
  return true;
end;

function ownership_sound(): boolean;
var queues: array [node_t] of 0..NODES; chains: array [node_t] of 0..NODES + 2 * (WALKQ + ENGQ);
    journals: array [node_t] of 0..NODES; frees: array [node_t] of 0..NODES;
    x: link_t; steps: 0..NODES;
begin
  for n: node_t do
    queues[n] := 0;
    chains[n] := 0;
    journals[n] := 0;
    frees[n] := 0;
  endfor;
  for i: 1..NODES do
    if i <= free_list.count then
      frees[free_list.entry[i]] := frees[free_list.entry[i]] + 1;
    endif;
  endfor;
  for k: lane_t do
    for side: side_t do
      for i: 1..NODES do
        if i <= lane[k].queue[side].count then
          x := lane[k].queue[side].entry[i];
          if node[x].lane != k | node[x].side != side then
            return false;
          endif;
          queues[x] := queues[x] + 1;
        endif;
      endfor;
    endfor;
    for s: session_t do
      for i: 1..NODES do
        if i <= lane[k].journal[s].count then
          x := lane[k].journal[s].entry[i];
          if node[x].lane != k | node[x].session != s then
            return false;
          endif;
          journals[x] := journals[x] + 1;
        endif;
      endfor;
      x := lane[k].chain[s].head;
      steps := 0;
      while x != 0 do
        if steps = NODES | chains[x] != 0 then
          return false;
        endif;
        chains[x] := 1;
        steps := steps + 1;
        x := node[x].next;
      endwhile;
    endfor;
  endfor;
  -- after the chain read a node's chain place is held by the walker, first as part of the chain still to be
  -- read and then as its walker cancel
  for w: walker_t do
    if walker[w].busy then
      for k: lane_t do
        if walker[w].phase[k] = C_CHASE then
          x := walker[w].cursor[k];
          steps := 0;
          while x != 0 do
            if steps = NODES | chains[x] != 0 then
              return false;
            endif;
            if node[x].place = P_FREE | node[x].place = P_WAIT | node[x].place = P_JOURNAL then
              return false;
            endif;
            chains[x] := 1;
            steps := steps + 1;
            x := node[x].next;
          endwhile;
        endif;
      endfor;
    endif;
  endfor;
  for n: node_t do
    chains[n] := chains[n] + walker_requests(n);
  endfor;

  for n: node_t do
    switch node[n].place
    case P_FREE:
      if frees[n] != 1 | queues[n] + chains[n] + journals[n] != 0 then return false; endif;
    case P_WAIT:
      if frees[n] + queues[n] + chains[n] + journals[n] != 0 then return false; endif;
    case P_JOURNAL:
      if journals[n] != 1 | frees[n] + queues[n] + chains[n] != 0 then return false; endif;
    case P_ALLOC:
      if frees[n] + queues[n] + chains[n] + journals[n] != 0 | pending_insert(node[n].lane, n) != 1 then
        return false;
      endif;
    case P_FILLED:
      if chains[n] != 1 | frees[n] + queues[n] + journals[n] != 0 then return false; endif;
    else
      if queues[n] != 1 | chains[n] != 1 | frees[n] + journals[n] != 0 then return false; endif;
    endswitch;
  endfor;
  return true;
end;

function port_admissible(k: lane_t; s: session_t): boolean;
begin
  if lane[k].adjust.count != 0 | lane[k].port[s].count = 0 then
    return false;
  endif;
  alias o: lane[k].port[s].entry[1] do
    if o.kind = OP_NEW then
      -- an operation that crosses waits while a cancel is unresolved
      if lane[k].total[1 - o.side] > 0 & lane[k].hold > 0 & BUG != 4 then
        return false;
      endif;
      if lane[k].total[1 - o.side] > 0 & lane[k].total[1 - o.side] < o.qty then
        return lane[k].engine.count + 2 <= ENGQ;
      endif;
      return lane[k].engine.count < ENGQ;
    endif;
  endalias;
  return lane[k].engine.count < ENGQ;
end;

function engine_ready(k: lane_t): boolean;
begin
  if lane[k].engine.count = 0 | lane[k].writes.count = WRITEQ | lane[k].adjust.count = ADJQ then
    return false;
  endif;
  if lane[k].engine.entry[1].kind = IT_MARKER & !lane_quiet_writes(k) & BUG != 3 then
    return false;
  endif;
  return true;
end;

startstate "reset"
begin
  undefine lane;
  for k: lane_t do
    for s: session_t do
      lane[k].port[s].count := 0;
      lane[k].chain[s].head := 0;
      lane[k].chain[s].tail := 0;
      lane[k].journal[s].count := 0;
      lane[k].killing[s] := false;
    endfor;
    lane[k].walk.count := 0;
    lane[k].engine.count := 0;
    lane[k].adjust.count := 0;
    lane[k].writes.count := 0;
    for n: node_t do
      lane[k].touched[n] := false;
    endfor;
    for side: side_t do
      lane[k].total[side] := 0;
      lane[k].queue[side].count := 0;
    endfor;
    lane[k].hold := 0;
  endfor;
  undefine node;
  undefine sram;
  undefine free_list;
  free_list.count := 0;
  for n: node_t do
    node[n].place := P_FREE;
    if n <= NODES - 2 then
      list_append(free_list, n);
    endif;
  endfor;

  -- one resting order per session, so that all four nodes take part
  for s: session_t do
    alias n: NODES - 1 + s; k: s do
      node[n].place := P_REST;
      node[n].lane := k;
      node[n].prev := 0;
      node[n].next := 0;
      node[n].tag := s + 1;
      node[n].side := 1 - s;
      node[n].qty := MAXQTY - s;
      node[n].session := s;
      node[n].cancelled := false;
      sram[n].prev := 0;
      sram[n].next := 0;
      sram[n].tag := s + 1;
      sram[n].side := 1 - s;
      list_append(lane[k].queue[1 - s], n);
      lane[k].chain[s].head := n;
      lane[k].chain[s].tail := n;
      lane[k].total[1 - s] := MAXQTY - s;
    endalias;
  endfor;
  undefine sess;
  for s: session_t do
    sess[s].state := S_IN;
    sess[s].walks := 0;
    for k: lane_t do
      sess[s].marker[k] := false;
      sess[s].ack[k] := false;
      sess[s].journal[k] := false;
    endfor;
    sess[s].walk_request := false;
  endfor;
  undefine walker;
  for w: walker_t do
    walker[w].busy := false;
  endfor;
  orders := 0;
  allocations := SESSIONS;
  cancels := 0;
  kills := 0;
  logins := 0;
endstartstate;

-- gateway messages through the dispatcher

-- session 0 sells and session 1 buys
ruleset s: session_t; k: lane_t; q: 1..MAXQTY do
  rule "new order"
    sess[s].state = S_IN & orders < ORDERS & lane[k].port[s].count < PORTQ
  ==>
  var o: op_t;
  begin
    undefine o;
    o.kind := OP_NEW;
    o.side := 1 - s;
    o.qty := q;
    port_push(k, s, o);
    orders := orders + 1;
  endrule;
endruleset;

ruleset s: session_t; n: node_t do
  rule "client cancel"
    sess[s].state = S_IN & cancels < CANCELS
    & (node[n].place = P_ALLOC | node[n].place = P_REST)
    & node[n].session = s & lane[node[n].lane].port[s].count < PORTQ
  ==>
  var o: op_t;
  begin
    undefine o;
    o.kind := OP_CANCEL;
    o.node := n;
    o.tag := node[n].tag;
    port_push(node[n].lane, s, o);
    cancels := cancels + 1;
  endrule;
endruleset;

-- kill sources: register kill, link down, heartbeat lapse
-- session 1 stays up as the counterparty of the killed session 0
ruleset s: 0..0; source: 3..5 do
  rule "kill"
    kills < KILLS & (sess[s].state = S_IN | sess[s].state = S_LOGIN | sess[s].state = S_KILLING)
  ==>
  begin
    kills := kills + 1;
    raise_kill(s);
  endrule;
endruleset;

ruleset s: session_t; k: lane_t do
  rule "send barrier marker"
    sess[s].marker[k] & lane[k].port[s].count < PORTQ
  ==>
  var o: op_t;
  begin
    undefine o;
    o.kind := OP_BARRIER;
    port_push(k, s, o);
    sess[s].marker[k] := false;
  endrule;
endruleset;

ruleset s: session_t do
  rule "login"
    logins < LOGINS & (sess[s].state = S_OUT | (BUG = 5 & sess[s].state = S_KILLING))
    & forall k: lane_t do lane[k].port[s].count < PORTQ endforall
  ==>
  var o: op_t;
  begin
    logins := logins + 1;
    sess[s].state := S_LOGIN;
    undefine o;
    o.kind := OP_JOURNAL;
    for k: lane_t do
      port_push(k, s, o);
      sess[s].journal[k] := true;
    endfor;
  endrule;
endruleset;

ruleset w: walker_t; s: session_t do
  rule "walker takes session"
    !walker[w].busy & sess[s].walk_request
    & forall v: walker_t do v >= w | walker[v].busy endforall
  ==>
  begin
    sess[s].walk_request := false;
    walker[w].busy := true;
    walker[w].session := s;
    for k: lane_t do
      walker[w].phase[k] := C_READ;
      walker[w].cursor[k] := 0;
      walker[w].outstanding[k] := 0;
    endfor;
    walker[w].cancelled := 0;
    walker[w].traded := 0;
  endrule;
endruleset;

ruleset w: walker_t; k: lane_t do
  rule "walker chain read"
    walker[w].busy & walker[w].phase[k] = C_READ & lane[k].walk.count < WALKQ
  ==>
  var c: walker_cancel_t;
  begin
    undefine c;
    c.read := true;
    c.walker := w;
    c.session := walker[w].session;
    lane[k].walk.count := lane[k].walk.count + 1;
    lane[k].walk.entry[lane[k].walk.count] := c;
    walker[w].phase[k] := C_ENTRY;
  endrule;
endruleset;

ruleset w: walker_t; k: lane_t do
  rule "walker chase"
    walker[w].busy & walker[w].phase[k] = C_CHASE & walker[w].cursor[k] != 0 & lane[k].walk.count < WALKQ
    & walker[w].outstanding[k] < UNRESOLVED
  ==>
  var x: node_t; c: walker_cancel_t;
  begin
    x := walker[w].cursor[k];
    if isundefined(sram[x].next) then
      error "walker read a chain word that was never written";
    endif;
    if node[x].place = P_FREE | node[x].place = P_WAIT | node[x].place = P_JOURNAL
       | sram[x].next != node[x].next | sram[x].tag != node[x].tag | sram[x].side != node[x].side then
      error "walker read a stale chain word";
    endif;
    if (x = walker[w].tail[k]) != (sram[x].next = 0) then
      error "chain word disagrees with the tail of the chain entry";
    endif;
    c.read := false;
    c.walker := w;
    c.node := x;
    c.tag := sram[x].tag;
    c.side := sram[x].side;
    c.session := walker[w].session;
    lane[k].walk.count := lane[k].walk.count + 1;
    lane[k].walk.entry[lane[k].walk.count] := c;
    walker[w].cursor[k] := sram[x].next;
    if sram[x].next = 0 then
      undefine walker[w].tail[k];
    endif;
    walker[w].outstanding[k] := walker[w].outstanding[k] + 1;
  endrule;
endruleset;

ruleset w: walker_t do
  rule "walk done"
    walker[w].busy
    & forall k: lane_t do
        walker[w].phase[k] = C_CHASE & walker[w].cursor[k] = 0 & walker[w].outstanding[k] = 0
      endforall
  ==>
  var s: session_t;
  begin
    s := walker[w].session;
    for k: lane_t do
      if lane[k].chain[s].head != 0 then
        error "walk ended with nodes left on the session chain";
      endif;
    endfor;
    for n: node_t do
      if node[n].place = P_REST | node[n].place = P_TRADED | node[n].place = P_FILLED | node[n].place = P_ALLOC then
        if node[n].session = s then
          error "walk ended with nodes of the session left on the book";
        endif;
      endif;
    endfor;
    if walker[w].traded != journal_count(s) then
      error "walk counts disagree with the journals";
    endif;
    if sess[s].state != S_KILLING then
      error "walk done for a session that is not killing";
    endif;
    undefine walker[w];
    walker[w].busy := false;
    if forall v: walker_t do !walker[v].busy | walker[v].session != s endforall then
      sess[s].state := S_OUT;
    endif;
  endrule;
endruleset;

-- lane admission and commit

ruleset k: lane_t do
  rule "admit adjustment"
    lane[k].adjust.count > 0
  ==>
  var a: adjust_t;
  begin
    a := lane[k].adjust.entry[1];
    if lane[k].total[a.side] < a.qty then
      error "level total negative";
    endif;
    lane[k].total[a.side] := lane[k].total[a.side] - a.qty;
    assert lane[k].hold > 0 "adjustment without a hold";
    lane[k].hold := lane[k].hold - 1;
    if lane[k].adjust.count = 2 then
      lane[k].adjust.entry[1] := lane[k].adjust.entry[2];
    endif;
    undefine lane[k].adjust.entry[lane[k].adjust.count];
    lane[k].adjust.count := lane[k].adjust.count - 1;
  endrule;
endruleset;

ruleset k: lane_t; s: session_t do
  rule "admit port operation"
    port_admissible(k, s)
  ==>
  var fill: qty_t; rest: qty_t; opposite: side_t; n: node_t;
  begin
    alias o: lane[k].port[s].entry[1] do
    switch o.kind
    case OP_NEW:
      opposite := 1 - o.side;
      if lane[k].total[opposite] > o.qty then
        fill := o.qty;
      else
        fill := lane[k].total[opposite];
      endif;
      rest := o.qty - fill;
      if fill > 0 then
        lane[k].total[opposite] := lane[k].total[opposite] - fill;
        engine_push(k, IT_CHASE, 0, 0, opposite, fill, s);
      endif;
      if rest > 0 & free_list.count > 0 then
        n := free_list.entry[1];
        list_remove(free_list, n);
        undefine node[n];
        node[n].place := P_ALLOC;
        node[n].lane := k;
        allocations := allocations + 1;
        node[n].tag := allocations;
        node[n].side := o.side;
        node[n].qty := rest;
        node[n].session := s;
        node[n].cancelled := false;
        node[n].prev := 0;
        node[n].next := 0;
        lane[k].total[o.side] := lane[k].total[o.side] + rest;
        engine_push(k, IT_INSERT, n, 0, o.side, rest, s);
      endif;
    case OP_CANCEL:
      lane[k].hold := lane[k].hold + 1;
      engine_push(k, IT_CANCEL, o.node, o.tag, 0, 0, s);
    case OP_BARRIER:
      if MARK_AT_COMMIT = 1 then
        lane[k].killing[s] := true;
      endif;
      engine_push(k, IT_MARKER, 0, 0, 0, 0, s);
    case OP_JOURNAL:
      engine_push(k, IT_JOURNAL, 0, 0, 0, 0, s);
    endswitch;
    endalias;
    port_pop(k, s);
  endrule;
endruleset;

ruleset k: lane_t do
  rule "admit walker request"
    lane[k].adjust.count = 0 & lane[k].walk.count > 0 & lane[k].engine.count < ENGQ
  ==>
  var c: walker_cancel_t;
  begin
    c := lane[k].walk.entry[1];
    -- a chain read takes no hold
    if c.read then
      engine_push(k, IT_CHAINS, 0, 0, 0, 0, c.session);
    else
      lane[k].hold := lane[k].hold + 1;
      engine_push(k, IT_WALKER, c.node, c.tag, c.side, 0, c.session);
    endif;
    lane[k].engine.entry[lane[k].engine.count].walker := c.walker;
    if lane[k].walk.count = 2 then
      lane[k].walk.entry[1] := lane[k].walk.entry[2];
    endif;
    undefine lane[k].walk.entry[lane[k].walk.count];
    lane[k].walk.count := lane[k].walk.count - 1;
  endrule;
endruleset;

-- node engine, oldest item only

ruleset k: lane_t do
  rule "node engine"
    engine_ready(k)
  ==>
  var e: item_t; h: node_t; take: qty_t; n: node_t; s: session_t; w: walker_t;
  begin
    e := lane[k].engine.entry[1];
    switch e.kind
    case IT_INSERT:
      n := e.node;
      assert node[n].place = P_ALLOC "insert of a node not allocated";
      if lane[k].killing[node[n].session] & MARK_AT_COMMIT = 0 then
        error "insert for a killing session after its marker";
      endif;
      if lane[k].queue[node[n].side].count > 0 then
        touch(k, lane[k].queue[node[n].side].entry[lane[k].queue[node[n].side].count]);
      endif;
      list_append(lane[k].queue[node[n].side], n);
      touch(k, n);
      chain_append(k, n);
      node[n].place := P_REST;
      engine_pop(k);

    case IT_CHASE:
      if lane[k].queue[e.side].count = 0 then
        error "chase past the end of its price queue";
      endif;
      h := lane[k].queue[e.side].entry[1];
      if node[h].cancelled then
        error "fill after the node's cancel";
      endif;
      take := node[h].qty;
      if take > e.qty then
        take := e.qty;
      endif;
      node[h].qty := node[h].qty - take;
      s := node[h].session;
      if node[h].qty = 0 then
        queue_unlink(k, h);
        if lane[k].killing[s] & BUG != 6 then
          node[h].place := P_FILLED;
        else
          chain_unlink(k, h);
          retire_to_free(k, h);
        endif;
      else
        touch(k, h);
        if lane[k].killing[s] then
          node[h].place := P_TRADED;
        endif;
      endif;
      if take = e.qty then
        engine_pop(k);
      else
        lane[k].engine.entry[1].qty := e.qty - take;
      endif;

    case IT_CANCEL:
      n := e.node;
      if node[n].place = P_REST & node[n].lane = k & node[n].tag = e.tag & node[n].session = e.session then
        queue_unlink(k, n);
        chain_unlink(k, n);
        node[n].cancelled := true;
        adjust_push(k, node[n].side, node[n].qty);
        retire_to_free(k, n);
      else
        if (node[n].place = P_TRADED | node[n].place = P_FILLED) & node[n].tag = e.tag & MARK_AT_COMMIT = 0 then
          error "client cancel reached a node of a killing session";
        endif;
        -- rejected with reason 8 or 9, the hold is still released
        if BUG != 7 then
          adjust_push(k, 0, 0);
        endif;
      endif;
      engine_pop(k);

    -- the lane answers every walker cancel: cancelled, kept on the journal, or fault, which the walker
    -- never expects. a walker cancel leaves the session chain as it is.
    case IT_WALKER:
      n := e.node;
      s := e.session;
      w := e.walker;
      if !walker[w].busy then
        error "walker answer the walker does not expect";
      endif;
      if walker[w].session != s | walker[w].outstanding[k] = 0 then
        error "walker answer the walker does not expect";
      endif;
      if node[n].place = P_FREE | node[n].place = P_WAIT | node[n].place = P_JOURNAL | node[n].place = P_ALLOC then
        error "walker fault: node not held for the walk";
      endif;
      if node[n].lane != k | node[n].tag != e.tag | node[n].session != s then
        error "walker fault: tag or session mismatch";
      endif;
      if !lane[k].killing[s] then
        error "walker cancel for a session the lane has not marked killing";
      endif;
      switch node[n].place
      case P_REST:
        queue_unlink(k, n);
        node[n].cancelled := true;
        adjust_push(k, node[n].side, node[n].qty);
        retire_to_free(k, n);
        walker[w].cancelled := walker[w].cancelled + 1;
      case P_TRADED:
        queue_unlink(k, n);
        node[n].cancelled := true;
        adjust_push(k, node[n].side, node[n].qty);
        node[n].place := P_JOURNAL;
        list_append(lane[k].journal[s], n);
        walker[w].traded := walker[w].traded + 1;
      case P_FILLED:
        if BUG != 7 then
          adjust_push(k, 0, 0);
        endif;
        node[n].place := P_JOURNAL;
        list_append(lane[k].journal[s], n);
        touch(k, n);
        walker[w].traded := walker[w].traded + 1;
      endswitch;
      walker[w].outstanding[k] := walker[w].outstanding[k] - 1;
      engine_pop(k);

    -- the chain read hands the session's chain entry to the walker and leaves it empty
    case IT_CHAINS:
      s := e.session;
      w := e.walker;
      if !walker[w].busy then
        error "chain entry the walker does not expect";
      endif;
      if walker[w].session != s | walker[w].phase[k] != C_ENTRY then
        error "chain entry the walker does not expect";
      endif;
      if !lane[k].killing[s] then
        error "chain read for a session the lane has not marked killing";
      endif;
      walker[w].cursor[k] := lane[k].chain[s].head;
      if lane[k].chain[s].head != 0 then
        walker[w].tail[k] := lane[k].chain[s].tail;
      endif;
      walker[w].phase[k] := C_CHASE;
      lane[k].chain[s].head := 0;
      lane[k].chain[s].tail := 0;
      engine_pop(k);

    case IT_MARKER:
      s := e.session;
      lane[k].killing[s] := true;
      if sess[s].state != S_KILLING | sess[s].ack[k] | sess[s].walk_request then
        error "barrier acknowledgement the session does not expect";
      endif;
      sess[s].ack[k] := true;
      if forall v: lane_t do sess[s].ack[v] endforall then
        sess[s].walk_request := true;
        for v: lane_t do
          sess[s].ack[v] := false;
        endfor;
      endif;
      engine_pop(k);

    case IT_JOURNAL:
      s := e.session;
      if !sess[s].journal[k] then
        error "journal read the session does not expect";
      endif;
      while lane[k].journal[s].count > 0 do
        n := lane[k].journal[s].entry[1];
        list_remove(lane[k].journal[s], n);
        retire_to_free(k, n);
      endwhile;
      lane[k].killing[s] := false;
      sess[s].journal[k] := false;
      if sess[s].state = S_LOGIN & forall v: lane_t do !sess[s].journal[v] endforall then
        sess[s].state := S_IN;
      endif;
      engine_pop(k);
    endswitch;
    flush_writes(k);
  endrule;
endruleset;

-- sram grants, in issue order within a lane

ruleset k: lane_t do
  rule "grant writes"
    lane[k].writes.count > 0
  ==>
  begin
    for n: node_t do
      if lane[k].writes.entry[1].touched[n] then
        if node[n].place = P_FREE | node[n].lane != k then
          error "write granted to a node the lane does not hold";
        endif;
        if !isundefined(lane[k].writes.entry[1].image[n].next) then
          sram[n] := lane[k].writes.entry[1].image[n];
        endif;
      endif;
    endfor;
    for i: 1..WRITEQ - 1 do
      if i < lane[k].writes.count then
        lane[k].writes.entry[i] := lane[k].writes.entry[i + 1];
      endif;
    endfor;
    undefine lane[k].writes.entry[lane[k].writes.count];
    lane[k].writes.count := lane[k].writes.count - 1;

    -- a node is handed to the free list once its last write is granted
    for n: node_t do
      if node[n].place = P_WAIT then
        if node[n].lane = k & !writes_pending(k, n) then
          free_node(n);
        endif;
      endif;
    endfor;
  endrule;
endruleset;

rule "idle"
  quiet()
==>
begin
endrule;

-- invariants

invariant "ownership"
  ownership_sound();

invariant "chains doubly linked"
  forall k: lane_t do forall s: session_t do chain_sound(k, s) endforall endforall
  & forall w: walker_t do forall k: lane_t do walker_chain_sound(w, k) endforall endforall;

invariant "level totals"
  forall k: lane_t do forall side: side_t do level_balance(k, side) endforall endforall;

invariant "no orphaned node"
  forall n: node_t do
    (node[n].place = P_REST | node[n].place = P_TRADED | node[n].place = P_FILLED)
      -> sess[node[n].session].state != S_OUT
  endforall;
