-- one matching lane cycle by cycle: admission, commit with forwarding,
-- node engine with its node cache and walker slot, and the lane's sram
-- request queue

const
  NODES: 4;
  MAXQTY: 2;
  BUYS: 2;
  SELLS: 1;
  ENGQ: 8;
  REQQ: 10;
  WALKQ: 6;
  STALL_LIMIT: 3;
  DENIALS: 0;

  -- 1: the walker's read of b's chain word was uncorrectable, so b is
  -- quarantined instead of cancelled, and its session logs in again
  QUARANTINE: 0;

  -- 1: the aggressor's report queue fills once, so a chase is parked and
  -- younger inserts pass it
  PARK: 0;

  -- hints the node engine may look up in a run: a read of any word into an
  -- entry that no item names, in any cycle
  HINTS: 1;

  -- node 2 belongs to a killed session and gets the walker cancel
  KILLED: 2;

  -- planted bugs, 0 for the design as specified
  --   1 no write-stage forwarding in the commit stage
  --   2 a read response for an entry written since the read is not dropped
  --   3 a cancel adjusts the level total at commit, without the hold
  --   4 a cache entry is released while a read of it is in flight
  --   5 a lookup of a posted chain tail word takes the read without the new link
  --   6 the posted link is not merged into the returned word
  --   7 a walker cancel issues while a chase of its instrument is unapplied
  --   8 a walker cancel takes the quantity read when its slot gathered the word
  --   9 a chase starts while a committed walker cancel is unapplied
  --   10 a walker span unlinks by the neighbours its slot gathered, unchecked
  --   11 a walker span's queue table write misses the live item's table copy
  --   12 a walker span is taken while the live item can compute
  --   13 a walker slot does not pin the words it has gathered
  --   14 an entry is released before its last write has been granted
  --   15 a walker span starts while the live item's queue table read is in flight
  --   16 the quarantine span does not mark the node
  --   17 a write goes to its own port while the word has a write waiting on the other
  --   18 a parked chase resumes with the queue table copy it had when parked
  --   19 a cancel uses its node's word 0 before it has looked at word 1
  --   20 a chase frees a quarantined node that it fills in full
  --   21 a hint of a word that has an entry reads it again into that entry
  BUG: 0;

type
  node_t: 1..NODES;
  link_t: 0..NODES;
  word_t: 0..1;
  qty_t: 0..MAXQTY;
  total_t: 0..NODES * MAXQTY;
  tag_t: 0..1;

  -- word 0 uses prev, next and tag, word 1 uses prev, next, qty, live,
  -- traded and quarantined (live: on its price queue, traded: filled since
  -- its kill barrier, quarantined: its word 0 must not be used)
  image_t: record
    prev: link_t;
    next: link_t;
    tag: tag_t;
    qty: qty_t;
    live: boolean;
    traded: boolean;
    quarantined: boolean;
  end;

  -- writes and walk_writes count the entry's writes not yet granted on the
  -- live and the walker queue; a deferred write waits for the other queue's
  -- count to reach zero
  entry_t: record
    present: boolean;
    valid: boolean;
    reading: boolean;
    written: boolean;
    bad: boolean;
    writes: 0..REQQ;
    walk_writes: 0..WALKQ;
    deferred: boolean;
    deferred_walker: boolean;
    image: image_t;
  end;

  request_t: record
    node: node_t;
    word: word_t;
    write: boolean;
    data: image_t;
  end;

  response_t: record
    valid: boolean;
    node: node_t;
    word: word_t;
    bad: boolean;
    data: image_t;
  end;

  op_kind_t: enum { OP_SELL, OP_BUY, OP_CANCEL, OP_ADJUST, OP_WALK };
  op_t: record
    valid: boolean;
    kind: op_kind_t;
    node: node_t;
    tag: tag_t;
    qty: qty_t;
    read: total_t;
    total: total_t;
    fill: qty_t;
  end;

  item_kind_t: enum { IT_INSERT, IT_CHASE, IT_CANCEL, IT_FREE };
  item_t: record
    kind: item_kind_t;
    node: node_t;
    tag: tag_t;
    qty: qty_t;
    started: boolean;
  end;

  walker_t: enum { WK_IDLE, WK_NODE, WK_NEIGHBOURS, WK_READY, WK_ISSUED, WK_COMMITTED, WK_MARK, WK_DONE };

  -- the arbiter refuses the lane, or grants the head of one of its queues
  grant_t: enum { G_NONE, G_LIVE, G_WALKER };

var
  -- level table
  total: total_t;
  hold: 0..4;
  takes: 0..BUYS;
  commit: array [1..3] of op_t;
  last_write: op_t;
  adjust: op_t;

  -- node engine
  item: array [1..ENGQ] of item_t;
  items: 0..ENGQ;
  cache: array [node_t] of array [word_t] of entry_t;
  queue_head: link_t;
  queue_tail: link_t;
  chain_head: link_t;
  chain_tail: link_t;

  -- the live item's copy of its queue table entry, loaded the cycle after
  -- its read is issued
  copied: boolean;
  copy_head: link_t;
  copy_tail: link_t;
  table_read: boolean;
  landing_head: link_t;
  landing_tail: link_t;

  -- chase parked while its report queue is full
  parked: item_t;
  parked_valid: boolean;
  parked_head: link_t;
  parked_tail: link_t;
  park_used: boolean;

  -- walker slot
  walker: walker_t;
  walker_prev: link_t;
  walker_next: link_t;
  walker_qty: qty_t;

  -- posted chain tail update
  posted: boolean;
  posted_node: node_t;
  posted_link: node_t;

  -- sram, the lane's live request queue and its walker request queue
  sram: array [node_t] of array [word_t] of image_t;
  sram_bad: boolean;
  request: array [1..REQQ] of request_t;
  requests: 0..REQQ;
  walk_request: array [1..WALKQ] of request_t;
  walk_requests: 0..WALKQ;
  response: response_t;

  -- nodes
  free_list: array [1..NODES] of node_t;
  frees: 0..NODES;
  waiting_free: array [node_t] of boolean;
  killed: boolean;
  journal: boolean;
  logged_in: boolean;

  -- ghost state for the checks
  latest: array [node_t] of array [word_t] of image_t;
  cancel_offered: array [node_t] of boolean;
  cancel_sent: array [node_t] of boolean;
  buys: 0..BUYS;
  sells: 0..SELLS;
  stall: 0..STALL_LIMIT;
  denied: 0..DENIALS;
  hints: 0..HINTS;

function quarantine(): boolean;
begin
  return QUARANTINE = 1 | BUG = 16 | BUG = 19 | BUG = 20;
end;

function parking(): boolean;
begin
  return PARK = 1 | BUG = 18;
end;

-- sram request queues

-- the live item's reads and writes go to the live queue, the walker slot's
-- reads and the walker span's writes to the walker queue
procedure issue(n: node_t; w: word_t; write: boolean; walker: boolean);
begin
  if walker then
    assert walk_requests < WALKQ "walker request queue overflow";
    walk_requests := walk_requests + 1;
    walk_request[walk_requests].node := n;
    walk_request[walk_requests].word := w;
    walk_request[walk_requests].write := write;
    if write then
      walk_request[walk_requests].data := cache[n][w].image;
      assert cache[n][w].walk_writes < WALKQ "write count overflow";
      cache[n][w].walk_writes := cache[n][w].walk_writes + 1;
    else
      undefine walk_request[walk_requests].data;
    endif;
  else
    assert requests < REQQ "sram request queue overflow";
    requests := requests + 1;
    request[requests].node := n;
    request[requests].word := w;
    request[requests].write := write;
    if write then
      request[requests].data := cache[n][w].image;
      assert cache[n][w].writes < REQQ "write count overflow";
      cache[n][w].writes := cache[n][w].writes + 1;
    else
      undefine request[requests].data;
    endif;
  endif;
end;

function write_pending(n: node_t): boolean;
begin
  for i: 1..REQQ do
    if i <= requests then
      if request[i].node = n & request[i].write then
        return true;
      endif;
    endif;
  endfor;
  for i: 1..WALKQ do
    if i <= walk_requests then
      if walk_request[i].node = n & walk_request[i].write then
        return true;
      endif;
    endif;
  endfor;
  for w: word_t do
    if cache[n][w].present then
      if cache[n][w].deferred then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function any_deferred(): boolean;
begin
  for n: node_t do
    for w: word_t do
      if cache[n][w].present then
        if cache[n][w].deferred then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- one place is kept for the posted write while its read is in flight
function room(): 0..REQQ;
begin
  if posted then
    return REQQ - 1 - requests;
  endif;
  return REQQ - requests;
end;

function walker_room(): 0..WALKQ;
begin
  return WALKQ - walk_requests;
end;

-- node cache

-- a lookup that finds its request queue full is made again later
procedure lookup(n: node_t; w: word_t; walker: boolean);
begin
  if !cache[n][w].present & ((!walker & room() > 0) | (walker & walker_room() > 0)) then
    cache[n][w].present := true;
    cache[n][w].valid := false;
    cache[n][w].reading := true;
    cache[n][w].written := false;
    cache[n][w].bad := false;
    cache[n][w].writes := 0;
    cache[n][w].walk_writes := 0;
    cache[n][w].deferred := false;
    undefine cache[n][w].deferred_walker;
    undefine cache[n][w].image;
    issue(n, w, false, walker);
  endif;
end;

function usable(n: node_t; w: word_t): boolean;
begin
  return cache[n][w].present & cache[n][w].valid;
end;

procedure use(n: node_t; w: word_t);
begin
  if !usable(n, w) then
    error "item computed with a word that is not in the cache";
  endif;
  if cache[n][w].bad then
    error "uncorrectable word used";
  endif;
  if cache[n][w].image.prev != latest[n][w].prev | cache[n][w].image.next != latest[n][w].next then
    error "stale image used";
  endif;
  if w = 0 then
    if cache[n][w].image.tag != latest[n][w].tag then
      error "stale image used";
    endif;
  else
    if cache[n][w].image.qty != latest[n][w].qty | cache[n][w].image.live != latest[n][w].live
       | cache[n][w].image.traded != latest[n][w].traded
       | cache[n][w].image.quarantined != latest[n][w].quarantined then
      error "stale image used";
    endif;
  endif;
end;

-- every write goes to the cache and a request queue together, unless the
-- word has a write waiting on the other queue: the two queues are granted
-- in either order, so the write is deferred until that one is granted and
-- then sent with the entry's image; a walker write that finds its queue full
-- is deferred too, so a span never waits for the walker queue
procedure store(n: node_t; w: word_t; walker: boolean);
begin
  if !cache[n][w].present then
    cache[n][w].present := true;
    cache[n][w].reading := false;
    cache[n][w].writes := 0;
    cache[n][w].walk_writes := 0;
    cache[n][w].deferred := false;
    undefine cache[n][w].deferred_walker;
  endif;
  cache[n][w].valid := true;
  cache[n][w].bad := false;
  if cache[n][w].reading then
    cache[n][w].written := true;
  endif;
  latest[n][w] := cache[n][w].image;
  if cache[n][w].deferred then
    return;
  endif;
  if (BUG != 17 & ((walker & cache[n][w].writes > 0) | (!walker & cache[n][w].walk_writes > 0)))
     | (walker & walker_room() = 0) then
    cache[n][w].deferred := true;
    cache[n][w].deferred_walker := walker;
  else
    issue(n, w, true, walker);
  endif;
end;

-- a hint reads a word that has no entry into a new one, which no item names
-- and which is therefore released once its read has returned
procedure hint(n: node_t; w: word_t);
begin
  if cache[n][w].present then
    if BUG = 21 & !cache[n][w].reading & room() > 0 then
      cache[n][w].reading := true;
      cache[n][w].written := false;
      issue(n, w, false, false);
    endif;
  else
    lookup(n, w, false);
  endif;
end;

-- words that the walker slot has gathered and pins
function walker_pins(n: node_t; w: word_t): boolean;
begin
  if BUG = 13 | w = 0 then
    return false;
  endif;
  switch walker
  case WK_NODE, WK_MARK:
    return n = KILLED;
  case WK_NEIGHBOURS, WK_READY, WK_ISSUED, WK_COMMITTED:
    return n = KILLED | n = walker_prev | n = walker_next;
  else
    return false;
  endswitch;
end;

function named(n: node_t; w: word_t): boolean;
begin
  if walker_pins(n, w) then
    return true;
  endif;
  for i: 1..ENGQ do
    if i <= items then
      if item[i].kind = IT_CANCEL | (i = 1 & item[i].kind != IT_CHASE) then
        if item[i].node = n then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

-- words the live item needs, known from its table copy and the words it has
function needs(n: node_t; w: word_t): boolean;
var x: link_t;
begin
  if items = 0 | !copied then
    return false;
  endif;
  alias e: item[1] do
  switch e.kind
  case IT_INSERT:
    -- a chain tail word that misses is posted, not looked up
    return (w = 1 & n = copy_tail) | (w = 0 & n = chain_tail & cache[n][w].present);
  case IT_CHASE:
    if copy_head = 0 then
      return false;
    endif;
    if w = 1 & n = copy_head then
      return true;
    endif;
    if usable(copy_head, 1) then
      x := cache[copy_head][1].image.next;
      return w = 1 & n = x & cache[copy_head][1].image.qty <= e.qty;
    endif;
    return false;
  case IT_CANCEL:
    if n = e.node then
      return true;
    endif;
    if usable(e.node, 0) & usable(e.node, 1) then
      if cache[e.node][0].image.tag = e.tag & cache[e.node][1].image.live then
        return w = 1 & (n = cache[e.node][1].image.prev | n = cache[e.node][1].image.next);
      endif;
    endif;
    return false;
  case IT_FREE:
    if n = e.node & w = 0 then
      return true;
    endif;
    if usable(e.node, 0) then
      return w = 0 & (n = cache[e.node][0].image.prev | n = cache[e.node][0].image.next);
    endif;
    return false;
  endswitch;
  endalias;
end;

function head_ready(): boolean;
begin
  if items = 0 | !copied then
    return false;
  endif;

  -- a chase does not start while a committed walker cancel is unapplied
  if item[1].kind = IT_CHASE & !item[1].started & walker = WK_COMMITTED & BUG != 9 then
    return false;
  endif;

  for n: node_t do
    for w: word_t do
      if needs(n, w) & !usable(n, w) then
        return false;
      endif;
    endfor;
  endfor;

  -- one posted update at a time
  if item[1].kind = IT_INSERT & chain_tail != 0 & posted then
    return cache[chain_tail][0].present;
  endif;
  return true;
end;

procedure pop_item();
begin
  for i: 1..ENGQ - 1 do
    if i < items then
      item[i] := item[i + 1];
    endif;
  endfor;
  undefine item[items];
  items := items - 1;
  copied := false;
  undefine copy_head;
  undefine copy_tail;
end;

procedure push_item(kind: item_kind_t; n: link_t; tag: tag_t; qty: qty_t);
begin
  assert items < ENGQ "node engine overflow";
  items := items + 1;
  item[items].kind := kind;
  if n != 0 then
    item[items].node := n;
    item[items].tag := tag;
  endif;
  item[items].qty := qty;
  if kind = IT_CHASE then
    item[items].started := false;
  endif;
  -- a cancel looks up its node's words as it enters
  if kind = IT_CANCEL then
    lookup(n, 0, false);
    lookup(n, 1, false);
  endif;
end;

-- queue table writes of the live item go through its copy
procedure set_head(n: link_t);
begin
  queue_head := n;
  copy_head := n;
end;

procedure set_tail(n: link_t);
begin
  queue_tail := n;
  copy_tail := n;
end;

-- live item computes and writes

procedure queue_unlink(n: node_t; traded: boolean);
var p: link_t; x: link_t;
begin
  p := cache[n][1].image.prev;
  x := cache[n][1].image.next;
  if p = 0 then
    set_head(x);
  else
    use(p, 1);
    cache[p][1].image.next := x;
    store(p, 1, false);
  endif;
  if x = 0 then
    set_tail(p);
  else
    use(x, 1);
    cache[x][1].image.prev := p;
    store(x, 1, false);
  endif;
  -- every table write of a live item rewrites the whole entry from its copy
  queue_head := copy_head;
  queue_tail := copy_tail;
  cache[n][1].image.prev := 0;
  cache[n][1].image.next := 0;
  cache[n][1].image.live := false;
  cache[n][1].image.qty := 0;
  cache[n][1].image.traded := traded;
  store(n, 1, false);
end;

procedure compute();
var n: node_t; h: node_t; take: qty_t; p: link_t; x: link_t;
begin
  alias e: item[1] do
  switch e.kind
  case IT_INSERT:
    n := e.node;
    if copy_tail != 0 then
      use(copy_tail, 1);
    endif;
    if chain_tail != 0 & usable(chain_tail, 0) then
      use(chain_tail, 0);
    endif;
    cache[n][0].image.prev := chain_tail;
    cache[n][0].image.next := 0;
    cache[n][0].image.tag := 1;
    undefine cache[n][0].image.qty;
    undefine cache[n][0].image.live;
    undefine cache[n][0].image.traded;
    undefine cache[n][0].image.quarantined;
    store(n, 0, false);
    cache[n][1].image.prev := copy_tail;
    cache[n][1].image.next := 0;
    cache[n][1].image.qty := e.qty;
    cache[n][1].image.live := true;
    cache[n][1].image.traded := false;
    cache[n][1].image.quarantined := false;
    undefine cache[n][1].image.tag;
    store(n, 1, false);
    if copy_tail = 0 then
      set_head(n);
    else
      cache[copy_tail][1].image.next := n;
      store(copy_tail, 1, false);
    endif;
    set_tail(n);
    queue_head := copy_head;
    if chain_tail = 0 then
      chain_head := n;
    elsif usable(chain_tail, 0) then
      cache[chain_tail][0].image.next := n;
      store(chain_tail, 0, false);
    else
      -- the read goes out and the new link waits in the register
      assert !posted "second posted update";
      lookup(chain_tail, 0, false);
      posted := true;
      posted_node := chain_tail;
      posted_link := n;
      latest[chain_tail][0].next := n;
    endif;
    chain_tail := n;
    pop_item();

  case IT_CHASE:
    if copy_head = 0 then
      error "chase past the end of its price queue";
    endif;
    h := copy_head;
    use(h, 1);
    if cancel_sent[h] then
      error "fill after the node's cancel";
    endif;
    take := cache[h][1].image.qty;
    if take > e.qty then
      take := e.qty;
    endif;
    cache[h][1].image.qty := cache[h][1].image.qty - take;
    e.qty := e.qty - take;
    e.started := true;
    if e.qty = 0 then
      assert takes > 0 "chase without a take";
      takes := takes - 1;
    endif;
    if h = KILLED & killed then
      -- a killing session's node keeps its place on the journal's behalf
      cache[h][1].image.traded := true;
    endif;
    if cache[h][1].image.qty = 0 then
      if cache[h][1].image.quarantined & BUG != 20 then
        -- a quarantined node leaves its queue only and is never freed
        queue_unlink(h, cache[h][1].image.traded);
        if e.qty = 0 then
          pop_item();
        endif;
      elsif h = KILLED & killed then
        -- filled in full, it leaves its queue only and waits for the walker
        queue_unlink(h, true);
        if e.qty = 0 then
          pop_item();
        endif;
      else
        -- the emptied node leaves its chain next, then the chase goes on
        queue_unlink(h, false);
        e.kind := IT_FREE;
        e.node := h;
        undefine e.tag;
        undefine e.started;
      endif;
    else
      store(h, 1, false);
      assert e.qty = 0 "chase left over on a node that is not empty";
      pop_item();
    endif;

  case IT_CANCEL:
    n := e.node;
    use(n, 1);
    -- word 1 first, so a quarantined node is rejected without its word 0
    if !cache[n][1].image.quarantined | BUG = 19 then
      use(n, 0);
    endif;
    if !cache[n][1].image.quarantined & cache[n][0].image.tag = e.tag & cache[n][1].image.live then
      if BUG != 3 then
        adjust.valid := true;
        adjust.kind := OP_ADJUST;
        adjust.qty := cache[n][1].image.qty;
      endif;
      cancel_sent[n] := true;
      queue_unlink(n, false);
      e.kind := IT_FREE;
      undefine e.tag;
      e.qty := 0;
    else
      -- rejected, the hold is still released
      if BUG != 3 then
        adjust.valid := true;
        adjust.kind := OP_ADJUST;
        adjust.qty := 0;
      endif;
      pop_item();
    endif;

  case IT_FREE:
    n := e.node;
    use(n, 0);
    p := cache[n][0].image.prev;
    x := cache[n][0].image.next;
    if p = 0 then
      chain_head := x;
    else
      use(p, 0);
      cache[p][0].image.next := x;
      store(p, 0, false);
    endif;
    if x = 0 then
      chain_tail := p;
    else
      use(x, 0);
      cache[x][0].image.prev := p;
      store(x, 0, false);
    endif;
    cache[n][0].image.prev := 0;
    cache[n][0].image.next := 0;
    store(n, 0, false);
    waiting_free[n] := true;
    if e.qty = 0 then
      pop_item();
    else
      e.kind := IT_CHASE;
      e.started := true;
      undefine e.node;
    endif;
  endswitch;
  endalias;
end;

-- walker slot and walker span

-- the slot gathers its node's word 1, then the words its links name
procedure walker_gather();
begin
  switch walker
  case WK_NODE:
    lookup(KILLED, 1, true);
    if usable(KILLED, 1) & quarantine() then
      walker := WK_MARK;
    elsif usable(KILLED, 1) then
      if cache[KILLED][1].image.live then
        walker_prev := cache[KILLED][1].image.prev;
        walker_next := cache[KILLED][1].image.next;
        walker := WK_NEIGHBOURS;
        if BUG = 8 then
          walker_qty := cache[KILLED][1].image.qty;
        endif;
      else
        walker_prev := 0;
        walker_next := 0;
        walker := WK_READY;
        if BUG = 8 then
          walker_qty := 0;
        endif;
      endif;
    endif;
  case WK_NEIGHBOURS, WK_COMMITTED:
    if walker = WK_COMMITTED & walker_prev = 0 & walker_next = 0 then
      return;
    endif;
    if walker_prev != 0 then
      lookup(walker_prev, 1, true);
    endif;
    if walker_next != 0 then
      lookup(walker_next, 1, true);
    endif;
    if walker = WK_NEIGHBOURS
       & (walker_prev = 0 | usable(walker_prev, 1)) & (walker_next = 0 | usable(walker_next, 1)) then
      walker := WK_READY;
    endif;
  else
  endswitch;
end;

-- a neighbour that the span needs is the one it gathered and is valid; a
-- zero link needs no word
function neighbour_ready(gathered: link_t; now: link_t): boolean;
begin
  if now = 0 then
    return true;
  endif;
  return now = gathered & usable(now, 1);
end;

-- the span needs its node's word and, for a node on its queue, the
-- neighbours its links name; links that differ from the gathered ones end
-- the span at once and are gathered again
function walker_can_span(): boolean;
var p: link_t; x: link_t;
begin
  if walker = WK_MARK then
    return usable(KILLED, 1);
  endif;
  if walker != WK_COMMITTED then
    return false;
  endif;
  if !usable(KILLED, 1) then
    return BUG = 13;
  endif;
  if !cache[KILLED][1].image.live | BUG = 10 then
    return true;
  endif;
  p := cache[KILLED][1].image.prev;
  x := cache[KILLED][1].image.next;
  if (p != 0 & p != walker_prev) | (x != 0 & x != walker_next) then
    return true;
  endif;
  return neighbour_ready(walker_prev, p) & neighbour_ready(walker_next, x);
end;

-- one walker span: the node leaves its price queue and goes to the free
-- list or, once traded since its barrier, to the journal
procedure walker_span();
var p: link_t; x: link_t;
begin
  use(KILLED, 1);
  if walker = WK_MARK then
    -- quarantine: word 1 marked, links, quantity and place kept
    if BUG != 16 then
      cache[KILLED][1].image.quarantined := true;
      store(KILLED, 1, true);
    endif;
    walker := WK_DONE;
    return;
  endif;
  if cache[KILLED][1].image.live then
    p := cache[KILLED][1].image.prev;
    x := cache[KILLED][1].image.next;
    if BUG = 10 then
      p := walker_prev;
      x := walker_next;
    elsif !neighbour_ready(walker_prev, p) | !neighbour_ready(walker_next, x) then
      -- the links changed since the slot gathered them: gather again
      walker_prev := p;
      walker_next := x;
      return;
    endif;
    if p = 0 then
      queue_head := x;
      if copied & BUG != 11 then
        copy_head := x;
      endif;
    else
      use(p, 1);
      cache[p][1].image.next := x;
      store(p, 1, true);
    endif;
    if x = 0 then
      queue_tail := p;
      if copied & BUG != 11 then
        copy_tail := p;
      endif;
    else
      use(x, 1);
      cache[x][1].image.prev := p;
      store(x, 1, true);
    endif;
  endif;
  cache[KILLED][1].image.prev := 0;
  cache[KILLED][1].image.next := 0;
  cache[KILLED][1].image.live := false;
  if cache[KILLED][1].image.traded then
    journal := true;
  else
    cache[KILLED][1].image.qty := 0;
    waiting_free[KILLED] := true;
  endif;
  store(KILLED, 1, true);
  walker := WK_DONE;
  undefine walker_prev;
  undefine walker_next;
  undefine walker_qty;
end;

-- checks on the image that the engine sees

function structure_sound(): boolean;
var x: link_t; p: link_t; steps: 0..NODES; sum: 0..NODES * MAXQTY;
    on_queue: array [node_t] of boolean; on_chain: array [node_t] of boolean;
begin
  for n: node_t do
    on_queue[n] := false;
    on_chain[n] := false;
  endfor;
  x := queue_head;
  p := 0;
  steps := 0;
  sum := 0;
  while x != 0 do
    if steps = NODES | on_queue[x] | latest[x][1].prev != p | !latest[x][1].live then
      return false;
    endif;
    on_queue[x] := true;
    sum := sum + latest[x][1].qty;
    steps := steps + 1;
    p := x;
    x := latest[x][1].next;
  endwhile;
  if queue_tail != p | sum != total then
    return false;
  endif;
  x := chain_head;
  p := 0;
  steps := 0;
  while x != 0 do
    if steps = NODES | on_chain[x] | latest[x][0].prev != p then
      return false;
    endif;
    on_chain[x] := true;
    steps := steps + 1;
    p := x;
    x := latest[x][0].next;
  endwhile;
  if chain_tail != p then
    return false;
  endif;
  for n: node_t do
    -- the killed session's chain is the walker's, so its node is on no chain
    -- here, and a quarantined node stays off every chain for good
    if n = KILLED & (killed | latest[n][1].quarantined) then
      if on_chain[n] | (journal & (on_queue[n] | waiting_free[n]))
         | (latest[n][1].quarantined & waiting_free[n]) then
        return false;
      endif;
    elsif on_queue[n] != on_chain[n] then
      return false;
    endif;
    for i: 1..NODES do
      if i <= frees then
        if free_list[i] = n & (on_queue[n] | waiting_free[n] | (n = KILLED & (journal | latest[n][1].quarantined))) then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

function quiet(): boolean;
begin
  return items = 0 & requests = 0 & walk_requests = 0 & !response.valid & !adjust.valid & !posted
         & !parked_valid & !any_deferred()
         & !commit[1].valid & !commit[2].valid & !commit[3].valid
         & (walker = WK_IDLE | walker = WK_DONE);
end;

-- one clock cycle; the inputs are the operation offered to admission and
-- which of the lane's queues the arbiter grants this cycle, if any

procedure clock(offer: op_t; grant: grant_t);
var o: op_t; base: total_t; before: total_t; live_ready: boolean; spanned: boolean;
    granted: request_t; from_walker: boolean; table_issue: boolean; passes: boolean;
    progress: boolean;
begin
  progress := false;

  -- read response
  if response.valid then
    progress := true;
    alias c: cache[response.node][response.word] do
      if c.present & c.reading then
        c.reading := false;
        if !c.written | BUG = 2 then
          c.image := response.data;
          c.valid := true;
          c.bad := response.bad;
        endif;
        c.written := false;

        -- posted link merged and written in the cycle the read returns
        if posted & response.node = posted_node & response.word = 0 then
          if BUG != 6 then
            c.image.next := posted_link;
          endif;
          issue(posted_node, 0, true, false);
          if BUG = 5 & (named(posted_node, 0) | needs(posted_node, 0)) then
            c.image.next := response.data.next;
          endif;
          posted := false;
          undefine posted_node;
          undefine posted_link;
        endif;
      else
        error "read response for an entry not waiting for it";
      endif;
    endalias;
    undefine response;
    response.valid := false;
  endif;

  -- sram grants one request a cycle and executes each queue in issue order;
  -- the two queues cross into clk_sram apart, so either head may go first
  if grant != G_NONE & (requests > 0 | walk_requests > 0) then
    progress := true;
    from_walker := !(requests > 0 & (grant = G_LIVE | walk_requests = 0));
    if !from_walker then
      granted := request[1];
      for i: 1..REQQ - 1 do
        if i < requests then
          request[i] := request[i + 1];
        endif;
      endfor;
      undefine request[requests];
      requests := requests - 1;
    else
      granted := walk_request[1];
      for i: 1..WALKQ - 1 do
        if i < walk_requests then
          walk_request[i] := walk_request[i + 1];
        endif;
      endfor;
      undefine walk_request[walk_requests];
      walk_requests := walk_requests - 1;
    endif;
    if granted.write then
      sram[granted.node][granted.word] := granted.data;
      if granted.node = KILLED & granted.word = 0 then
        sram_bad := false;
      endif;
      alias c: cache[granted.node][granted.word] do
        if c.present then
          if from_walker & c.walk_writes > 0 then
            c.walk_writes := c.walk_writes - 1;
          elsif !from_walker & c.writes > 0 then
            c.writes := c.writes - 1;
          endif;
        endif;
      endalias;
    else
      response.valid := true;
      response.node := granted.node;
      response.word := granted.word;
      response.data := sram[granted.node][granted.word];
      response.bad := granted.node = KILLED & granted.word = 0 & sram_bad;
    endif;
    undefine granted;
  endif;

  -- a deferred write goes out once the other queue has no write of the word
  for n: node_t do
    for w: word_t do
      alias c: cache[n][w] do
        if c.present then
          if c.deferred then
            if (c.deferred_walker & c.writes = 0 & walker_room() > 0)
               | (!c.deferred_walker & c.walk_writes = 0 & room() > 0) then
              c.deferred := false;
              issue(n, w, true, c.deferred_walker);
              undefine c.deferred_walker;
            endif;
          endif;
        endif;
      endalias;
    endfor;
  endfor;

  -- a parked chase goes back to the head once the head item may not pass it
  if parked_valid then
    passes := false;
    if items > 0 then
      passes := item[1].kind = IT_INSERT;
    endif;
    if !passes then
      assert items < ENGQ "node engine overflow";
      for i: 1..ENGQ do
        if ENGQ + 1 - i <= items then
          item[ENGQ + 2 - i] := item[ENGQ + 1 - i];
        endif;
      endfor;
      item[1] := parked;
      items := items + 1;
      undefine parked;
      parked_valid := false;
      table_read := false;
      undefine landing_head;
      undefine landing_tail;
      if BUG = 18 then
        copied := true;
        copy_head := parked_head;
        copy_tail := parked_tail;
      else
        copied := false;
        undefine copy_head;
        undefine copy_tail;
      endif;
      undefine parked_head;
      undefine parked_tail;
    endif;
  endif;

  -- the live item's queue table read samples the table now and loads its
  -- register in the next cycle
  table_issue := items > 0 & !copied & !table_read;
  if table_issue then
    progress := true;
    landing_head := queue_head;
    landing_tail := queue_tail;
  endif;

  -- node engine: lookups of the live item, then of the walker slot
  if items > 0 then
    for n: node_t do
      for w: word_t do
        if needs(n, w) then
          lookup(n, w, false);
        endif;
      endfor;
    endfor;
  endif;
  walker_gather();

  -- one span a cycle, the live item first, and no walker span while the
  -- live item's table read is in flight
  live_ready := head_ready() & !(adjust.valid & item[1].kind = IT_CANCEL) & room() >= 5;
  spanned := false;
  if walker_can_span() & (!live_ready | BUG = 12) & ((!table_issue & !table_read) | BUG = 15) then
    if live_ready then
      error "live item waited for a walker cancel";
    endif;
    progress := true;
    spanned := true;
    walker_span();
  endif;
  if live_ready & !spanned then
    progress := true;
    compute();
  endif;

  if table_read then
    progress := true;
    copied := true;
    copy_head := landing_head;
    copy_tail := landing_tail;
    table_read := false;
    undefine landing_head;
    undefine landing_tail;
  endif;
  if table_issue then
    table_read := true;
  endif;

  -- commit: stage 2 decides with the level forwarded from the two older
  -- operations, stage 3 writes, stage 1 reads before that write
  before := total;
  if commit[2].valid then
    alias c: commit[2] do
      base := c.read;
      if BUG != 1 then
        if commit[3].valid & (commit[3].kind != OP_CANCEL | BUG = 3) then
          base := commit[3].total;
        elsif last_write.valid & (last_write.kind != OP_CANCEL | BUG = 3) then
          base := last_write.total;
        endif;
      endif;
      switch c.kind
      case OP_SELL:
        c.total := base + c.qty;
      case OP_BUY:
        if base < c.qty then
          c.fill := base;
        else
          c.fill := c.qty;
        endif;
        c.total := base - c.fill;
      case OP_CANCEL:
        -- planted bug 3: the cancel takes the quantity it was sent with
        if BUG = 3 then
          if base < c.qty then
            error "level total negative";
          endif;
          c.total := base - c.qty;
        else
          c.total := base;
        endif;
      case OP_ADJUST, OP_WALK:
        if base < c.qty then
          error "level total negative";
        endif;
        c.total := base - c.qty;
      endswitch;
    endalias;
  endif;

  if commit[3].valid then
    progress := true;
    alias c: commit[3] do
      switch c.kind
      case OP_SELL:
        total := c.total;
        push_item(IT_INSERT, c.node, 1, c.qty);
      case OP_BUY:
        total := c.total;
        if c.fill > 0 then
          takes := takes + 1;
          push_item(IT_CHASE, 0, 0, c.fill);
        endif;
      case OP_CANCEL:
        if BUG = 3 then
          total := c.total;
        endif;
        push_item(IT_CANCEL, c.node, c.tag, 0);
      case OP_ADJUST:
        total := c.total;
      case OP_WALK:
        -- committed with its exact quantity, no hold and no adjustment
        total := c.total;
        cancel_sent[KILLED] := true;
        walker := WK_COMMITTED;
      endswitch;
    endalias;
    last_write := commit[3];
  else
    undefine last_write;
    last_write.valid := false;
  endif;

  commit[3] := commit[2];
  commit[2] := commit[1];
  if commit[2].valid then
    commit[2].read := before;
  endif;

  -- admission: the engine's adjustment first, then the offered operation,
  -- then the walker cancel
  undefine o;
  o.valid := false;
  if adjust.valid then
    o := adjust;
    assert hold > 0 "adjustment without a hold";
    hold := hold - 1;
    undefine adjust;
    adjust.valid := false;
  elsif offer.valid then
    o := offer;
    if o.kind = OP_BUY then
      if hold > 0 & BUG != 3 then
        o.valid := false;
      else
        buys := buys + 1;
      endif;
    endif;
    if o.kind = OP_SELL then
      sells := sells + 1;
      if frees = 0 then
        -- book full, the order is rejected at admission
        o.valid := false;
      else
        o.node := free_list[1];
        for i: 1..NODES - 1 do
          if i < frees then
            free_list[i] := free_list[i + 1];
          endif;
        endfor;
        undefine free_list[frees];
        frees := frees - 1;
        cancel_offered[o.node] := false;
        cancel_sent[o.node] := false;
        if o.node = KILLED then
          killed := false;
        endif;
      endif;
    endif;
    if o.kind = OP_CANCEL then
      cancel_offered[o.node] := true;
      if BUG != 3 then
        hold := hold + 1;
      endif;
    endif;
  endif;

  -- the walker cancel issues with its quantity read now, while no chase of
  -- its instrument is unapplied and no crossing order is in the commit stages
  if !o.valid & walker = WK_READY
     & ((takes = 0
         & !(commit[1].valid & commit[1].kind = OP_BUY)
         & !(commit[2].valid & commit[2].kind = OP_BUY)
         & !(commit[3].valid & commit[3].kind = OP_BUY)) | BUG = 7) then
    if !usable(KILLED, 1) then
      error "item computed with a word that is not in the cache";
    endif;
    o.valid := true;
    o.kind := OP_WALK;
    o.node := KILLED;
    if BUG = 8 then
      o.qty := walker_qty;
    else
      o.qty := cache[KILLED][1].image.qty;
    endif;
    walker := WK_ISSUED;
  endif;

  if o.valid then
    progress := true;
  endif;
  commit[1] := o;
  if !commit[1].valid then
    undefine commit[1];
    commit[1].valid := false;
  endif;
  if commit[2].valid = false then
    undefine commit[2];
    commit[2].valid := false;
  endif;
  if commit[3].valid = false then
    undefine commit[3];
    commit[3].valid := false;
  endif;

  -- release entries that no item or slot names, with no read in flight and
  -- every write granted
  for n: node_t do
    for w: word_t do
      if cache[n][w].present & (!cache[n][w].reading | BUG = 4)
         & ((cache[n][w].writes = 0 & cache[n][w].walk_writes = 0 & !cache[n][w].deferred) | BUG = 14)
         & !named(n, w) & !needs(n, w) then
        undefine cache[n][w];
        cache[n][w].present := false;
      endif;
    endfor;
  endfor;

  -- a node goes to the free list once its writes are granted
  for n: node_t do
    if waiting_free[n] & !write_pending(n) then
      waiting_free[n] := false;
      frees := frees + 1;
      free_list[frees] := n;
    endif;
  endfor;

  if grant != G_NONE | (requests = 0 & walk_requests = 0) then
    denied := 0;
  else
    denied := denied + 1;
  endif;

  if quiet() | progress | grant = G_NONE then
    stall := 0;
  elsif stall < STALL_LIMIT then
    stall := stall + 1;
  else
    error "lane pipeline stalled";
  endif;
end;

startstate "a and c of one session, b of a killed session, on one queue"
begin
  undefine sram;
  undefine latest;
  undefine cache;
  undefine item;
  undefine request;
  undefine walk_request;
  undefine free_list;
  undefine commit;
  undefine last_write;
  undefine adjust;
  undefine response;
  undefine copy_head;
  undefine copy_tail;
  undefine landing_head;
  undefine landing_tail;
  undefine parked;
  undefine parked_head;
  undefine parked_tail;
  undefine walker_prev;
  undefine walker_next;
  undefine walker_qty;

  -- nodes 1 to 3 rest in order with quantities 1, 2, 1 and node 4 is held
  -- elsewhere; nodes 1 and 3 are on the chain, node 2's chain is the walker's
  for n: node_t do
    cache[n][0].present := false;
    cache[n][1].present := false;
    waiting_free[n] := false;
    cancel_offered[n] := false;
    cancel_sent[n] := false;
    if n < NODES then
      if n = KILLED then
        sram[n][0].prev := 0;
        sram[n][0].next := 0;
      else
        sram[n][0].prev := (n = 1 ? 0 : 1);
        sram[n][0].next := (n = 1 ? 3 : 0);
      endif;
      sram[n][0].tag := 0;
      sram[n][1].prev := n - 1;
      sram[n][1].next := (n + 1) % NODES;
      sram[n][1].qty := (n = 2 ? 2 : 1);
      sram[n][1].live := true;
      sram[n][1].traded := false;
      sram[n][1].quarantined := false;
      latest[n][0] := sram[n][0];
      latest[n][1] := sram[n][1];
    endif;
  endfor;
  queue_head := 1;
  queue_tail := NODES - 1;
  chain_head := 1;
  chain_tail := NODES - 1;
  copied := false;
  table_read := false;
  parked_valid := false;
  park_used := false;
  sram_bad := quarantine();
  walker := WK_IDLE;
  killed := true;
  journal := false;
  logged_in := false;
  posted := false;
  undefine posted_node;
  undefine posted_link;
  total := 4;
  hold := 0;
  takes := 0;
  frees := 0;
  items := 0;
  requests := 0;
  walk_requests := 0;
  response.valid := false;
  adjust.valid := false;
  last_write.valid := false;
  for i: 1..3 do
    commit[i].valid := false;
  endfor;
  buys := 0;
  sells := 0;
  stall := 0;
  denied := 0;
  hints := 0;
endstartstate;

-- inputs per cycle

ruleset grant: grant_t do
  rule "idle cycle"
    !quiet() & (grant != G_NONE | denied < DENIALS) & (grant != G_WALKER | (requests > 0 & walk_requests > 0))
  ==>
  var o: op_t;
  begin
    undefine o;
    o.valid := false;
    clock(o, grant);
  endrule;
endruleset;

ruleset n: node_t; w: word_t; grant: grant_t do
  rule "hint"
    !quiet() & hints < HINTS & (grant != G_NONE | denied < DENIALS) & (grant != G_WALKER | (requests > 0 & walk_requests > 0))
  ==>
  var o: op_t;
  begin
    undefine o;
    o.valid := false;
    hints := hints + 1;
    hint(n, w);
    clock(o, grant);
  endrule;
endruleset;

ruleset grant: grant_t do
  rule "walker cancel arrives"
    walker = WK_IDLE & (grant != G_NONE | denied < DENIALS) & (grant != G_WALKER | (requests > 0 & walk_requests > 0))
  ==>
  var o: op_t;
  begin
    undefine o;
    o.valid := false;
    walker := WK_NODE;
    clock(o, grant);
  endrule;
endruleset;

-- the killed session's node gets no client cancel while its session is
-- killed, because its port rejects it
ruleset n: 1..NODES - 1; grant: grant_t do
  rule "cancel"
    (n != KILLED | logged_in) & !cancel_offered[n] & (grant != G_NONE | denied < DENIALS) & (grant != G_WALKER | (requests > 0 & walk_requests > 0))
  ==>
  var o: op_t;
  begin
    undefine o;
    o.valid := true;
    o.kind := OP_CANCEL;
    o.node := n;
    o.tag := 0;
    o.qty := 1;
    clock(o, grant);
  endrule;
endruleset;

ruleset q: 1..MAXQTY; grant: grant_t do
  rule "buy"
    buys < BUYS & (grant != G_NONE | denied < DENIALS) & (grant != G_WALKER | (requests > 0 & walk_requests > 0))
  ==>
  var o: op_t;
  begin
    undefine o;
    o.valid := true;
    o.kind := OP_BUY;
    o.qty := q;
    clock(o, grant);
  endrule;
endruleset;

ruleset grant: grant_t do
  rule "sell"
    sells < SELLS & (grant != G_NONE | denied < DENIALS) & (grant != G_WALKER | (requests > 0 & walk_requests > 0))
  ==>
  var o: op_t;
  begin
    undefine o;
    o.valid := true;
    o.kind := OP_SELL;
    o.qty := 1;
    clock(o, grant);
  endrule;
endruleset;

-- after the walk that quarantined b its session logs in again
ruleset grant: grant_t do
  rule "login"
    quarantine() & walker = WK_DONE & !logged_in & (grant != G_NONE | denied < DENIALS) & (grant != G_WALKER | (requests > 0 & walk_requests > 0))
  ==>
  var o: op_t;
  begin
    undefine o;
    o.valid := false;
    killed := false;
    logged_in := true;
    clock(o, grant);
  endrule;
endruleset;

-- the chase in progress finds its report queue full and is parked
ruleset grant: grant_t do
  rule "report queue full"
    parking() & !park_used & items > 0 & copied & item[1].kind = IT_CHASE & (grant != G_NONE | denied < DENIALS) & (grant != G_WALKER | (requests > 0 & walk_requests > 0))
  ==>
  var o: op_t;
  begin
    park_used := true;
    parked := item[1];
    parked_valid := true;
    if BUG = 18 then
      parked_head := copy_head;
      parked_tail := copy_tail;
    endif;
    pop_item();
    undefine o;
    o.valid := false;
    clock(o, grant);
  endrule;
endruleset;

rule "quiet"
  quiet()
==>
begin
end;

invariant "cache holds the latest image"
  forall n: node_t do forall w: word_t do
    (cache[n][w].present & cache[n][w].valid)
      -> (cache[n][w].image.prev = latest[n][w].prev & cache[n][w].image.next = latest[n][w].next
          & (w = 0 -> cache[n][w].image.tag = latest[n][w].tag)
          & (w = 1 -> cache[n][w].image.qty = latest[n][w].qty & cache[n][w].image.live = latest[n][w].live
                      & cache[n][w].image.traded = latest[n][w].traded
                      & cache[n][w].image.quarantined = latest[n][w].quarantined))
  endforall endforall;

invariant "sram image"
  forall n: node_t do forall w: word_t do
    (!write_pending(n) & !(posted & posted_node = n & w = 0) & !isundefined(latest[n][w].next))
      -> (sram[n][w].prev = latest[n][w].prev & sram[n][w].next = latest[n][w].next)
  endforall endforall;

invariant "queues, chains and totals"
  quiet() -> structure_sound();
