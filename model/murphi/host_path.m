-- ==========================================================================
-- host_path.m : host requests and responses across both resets
-- ==========================================================================

-- --------------------------------------------------------------------------
-- Sizes
-- --------------------------------------------------------------------------

const
  TRANSACTIONS : 3;
  TABLE        : 2;
  FIFO         : 2;
  HELD         : 2;
  CORE_RESETS  : 2;
  HOST_RESETS  : 1;

type
  tag_t   : 0..TRANSACTIONS-1;
  beat_t  : 0..1;
  words_t : 1..2;
  data_t  : 0..TRANSACTIONS;
  kind_t  : enum {Read, Write};
  resp_t  : enum {Okay, SlvErr};

  -- Tags are model bookkeeping and not carried by the hardware. Read data
  -- is the tag of its request plus one, and 0 stands for zero data.
  message_r : record
    kind : kind_t;
    tag  : tag_t;
    beat : beat_t;
  end;

  fifo_r : record
    count : 0..FIFO;
    entry : array [0..FIFO-1] of message_r;
  end;

  entry_r : record
    kind   : kind_t;
    tag    : tag_t;
    words  : words_t;
    data   : 0..2;
    issued : 0..2;
    done   : 0..2;
    failed : boolean;
  end;

  order_r : record
    count : 0..TABLE;
    entry : array [0..TABLE-1] of entry_r;
  end;

  access_r : record
    message : message_r;
    ready   : boolean;
  end;

  held_r : record
    count : 0..HELD;
    entry : array [0..HELD-1] of access_r;
  end;

  pending_r : record
    kind     : kind_t;
    tag      : tag_t;
    words    : words_t;
    sent     : 0..2;
    received : 0..2;
    reset    : boolean;
  end;

  master_r : record
    issued  : 0..TRANSACTIONS;
    count   : 0..TRANSACTIONS;
    pending : array [tag_t] of pending_r;
  end;

-- --------------------------------------------------------------------------
-- State
-- --------------------------------------------------------------------------

var
  -- Reset inputs and synchronizer outputs
  rst_core_low    : boolean;
  rst_host_low    : boolean;
  core_reset      : boolean;
  host_reset      : boolean;
  fifo_core_reset : boolean;
  fifo_host_reset : boolean;
  core_resets     : 0..CORE_RESETS;
  host_resets     : 0..HOST_RESETS;

  -- Memory clear and its view in clk_host
  core_ready      : boolean;
  host_core_ready : boolean;

  master   : master_r;
  order    : order_r;
  request  : fifo_r;
  response : fifo_r;
  held     : held_r;

-- --------------------------------------------------------------------------
-- Queues
-- --------------------------------------------------------------------------

procedure fifo_clear(var f : fifo_r);
begin
  undefine f;
  f.count := 0;
end;

procedure fifo_push(var f : fifo_r; m : message_r);
begin
  f.entry[f.count] := m;
  f.count := f.count + 1;
end;

procedure fifo_pop(var f : fifo_r);
begin
  for i : 0..FIFO-2 do
    f.entry[i] := f.entry[i + 1];
  endfor;
  undefine f.entry[FIFO - 1];
  f.count := f.count - 1;
end;

procedure order_pop(index : 0..TABLE-1);
begin
  for i : 0..TABLE-2 do
    if i >= index then
      order.entry[i] := order.entry[i + 1];
    endif;
  endfor;
  undefine order.entry[TABLE - 1];
  order.count := order.count - 1;
end;

procedure master_pop(index : tag_t);
begin
  for i : 0..TRANSACTIONS-2 do
    if i >= index then
      master.pending[i] := master.pending[i + 1];
    endif;
  endfor;
  undefine master.pending[TRANSACTIONS - 1];
  master.count := master.count - 1;
end;

procedure held_clear();
begin
  undefine held;
  held.count := 0;
end;

-- --------------------------------------------------------------------------
-- Resets
-- --------------------------------------------------------------------------

-- Either reset clears both FIFOs, host_port and the clk_host copy of
-- core_ready at once, since every reset synchronizer asserts asynchronously.
procedure fifo_reset();
begin
  fifo_core_reset := true;
  fifo_host_reset := true;
  fifo_clear(request);
  fifo_clear(response);
  held_clear();
  host_core_ready := false;
  for i : 0..TABLE-1 do
    if i < order.count then
      order.entry[i].failed := true;
    endif;
  endfor;
end;

procedure master_clear();
begin
  undefine master.pending;
  master.count := 0;
end;

-- --------------------------------------------------------------------------
-- Host master checks on each response
-- --------------------------------------------------------------------------

function oldest(kind : kind_t) : 0..TRANSACTIONS;
begin
  for i : tag_t do
    if i < master.count then
      if master.pending[i].kind = kind & master.pending[i].received < master.pending[i].words then
        return i;
      endif;
    endif;
  endfor;
  return TRANSACTIONS;
end;

function unsent() : 0..TRANSACTIONS;
begin
  for i : tag_t do
    if i < master.count then
      if master.pending[i].kind = Write & master.pending[i].sent < master.pending[i].words then
        return i;
      endif;
    endif;
  endfor;
  return TRANSACTIONS;
end;

procedure master_read(id : tag_t; resp : resp_t; data : data_t; beat : beat_t);
var i : 0..TRANSACTIONS;
begin
  i := oldest(Read);
  assert i < TRANSACTIONS "read beat that no read expects";
  assert master.pending[i].tag = id "read beat with another ID";
  if resp = Okay then
    assert data = id + 1 & beat = master.pending[i].received "read data of another request";
  else
    assert data = 0 "error beat with data";
    assert master.pending[i].reset "error beat without a core reset";
  endif;
  master.pending[i].received := master.pending[i].received + 1;
  if master.pending[i].received = master.pending[i].words then
    master_pop(i);
  endif;
end;

procedure master_write(id : tag_t; resp : resp_t);
var i : 0..TRANSACTIONS;
begin
  i := oldest(Write);
  assert i < TRANSACTIONS "write response that no write expects";
  assert master.pending[i].tag = id "write response with another ID";
  assert master.pending[i].sent = master.pending[i].words "write response before its data";
  if resp = SlvErr then
    assert master.pending[i].reset "error response without a core reset";
  endif;
  master.pending[i].received := master.pending[i].words;
  master_pop(i);
end;

-- --------------------------------------------------------------------------
-- Host bridge helpers
-- --------------------------------------------------------------------------

-- Responses of one kind leave in order, so an entry answers only when every
-- older entry of its kind has finished
function first_open(index : 0..TABLE-1) : boolean;
begin
  return forall i : 0..TABLE-1 do
    i >= index | order.entry[i].kind != order.entry[index].kind
  endforall;
end;

function target(kind : kind_t) : 0..TABLE;
begin
  for i : 0..TABLE-1 do
    if i < order.count then
      if !order.entry[i].failed & order.entry[i].kind = kind
         & order.entry[i].done < order.entry[i].issued then
        return i;
      endif;
    endif;
  endfor;
  return TABLE;
end;

procedure answer(index : 0..TABLE-1; resp : resp_t; data : data_t; beat : beat_t);
begin
  if order.entry[index].kind = Read then
    master_read(order.entry[index].tag, resp, data, beat);
    order.entry[index].done := order.entry[index].done + 1;
    if order.entry[index].done = order.entry[index].words then
      order_pop(index);
    endif;
  elsif order.entry[index].done + 1 = order.entry[index].words then
    master_write(order.entry[index].tag, resp);
    order_pop(index);
  else
    order.entry[index].done := order.entry[index].done + 1;
  endif;
end;

function core_side_idle() : boolean;
begin
  return request.count = 0 & response.count = 0 & held.count = 0;
end;

-- --------------------------------------------------------------------------
-- Start
-- --------------------------------------------------------------------------

procedure start();
begin
  rst_core_low := false;
  rst_host_low := false;
  core_reset := false;
  host_reset := false;
  fifo_core_reset := false;
  fifo_host_reset := false;
  core_resets := CORE_RESETS;
  host_resets := HOST_RESETS;
  core_ready := true;
  host_core_ready := true;
  master.issued := 0;
  master_clear();
  undefine order;
  order.count := 0;
  fifo_clear(request);
  fifo_clear(response);
  held_clear();
end;

startstate "ready"
begin
  start();
end;

-- --------------------------------------------------------------------------
-- rst_core_n
-- --------------------------------------------------------------------------

rule "assert rst_core_n"
  !rst_core_low & core_resets > 0
==>
begin
  rst_core_low := true;
  core_resets := core_resets - 1;
  core_reset := true;
  core_ready := false;
  fifo_reset();
  for i : tag_t do
    if i < master.count then
      master.pending[i].reset := true;
    endif;
  endfor;
end;

rule "release rst_core_n"
  rst_core_low
==>
begin
  rst_core_low := false;
end;

rule "core synchronizer releases"
  !rst_core_low & core_reset
==>
begin
  core_reset := false;
end;

rule "memory clear ends"
  !core_reset & !core_ready
==>
begin
  core_ready := true;
end;

-- --------------------------------------------------------------------------
-- rst_host_n
-- --------------------------------------------------------------------------

-- The master shares rst_host_n, so what it had outstanding is dropped
rule "assert rst_host_n"
  !rst_host_low & host_resets > 0
==>
begin
  rst_host_low := true;
  host_resets := host_resets - 1;
  host_reset := true;
  undefine order;
  order.count := 0;
  master_clear();
  fifo_reset();
end;

rule "release rst_host_n"
  rst_host_low
==>
begin
  rst_host_low := false;
end;

rule "host synchronizer releases"
  !rst_host_low & host_reset
==>
begin
  host_reset := false;
end;

-- --------------------------------------------------------------------------
-- FIFO reset release, each side on its own synchronizer
-- --------------------------------------------------------------------------

rule "FIFO core side releases"
  !rst_core_low & !rst_host_low & fifo_core_reset
==>
begin
  fifo_core_reset := false;
end;

rule "FIFO host side releases"
  !rst_core_low & !rst_host_low & fifo_host_reset
==>
begin
  fifo_host_reset := false;
end;

rule "core_ready reaches clk_host"
  !host_reset & !fifo_host_reset & host_core_ready != core_ready
==>
begin
  host_core_ready := core_ready;
end;

-- --------------------------------------------------------------------------
-- Host master and bridge address channels
-- --------------------------------------------------------------------------

ruleset kind : kind_t; words : words_t do
  rule "bridge accepts an address"
    !host_reset & master.issued < TRANSACTIONS & order.count < TABLE
    & !fifo_host_reset & host_core_ready
  ==>
  begin
    assert core_ready & !core_reset "transaction accepted while the core is in reset";
    order.entry[order.count].kind := kind;
    order.entry[order.count].tag := master.issued;
    order.entry[order.count].words := words;
    order.entry[order.count].data := 0;
    order.entry[order.count].issued := 0;
    order.entry[order.count].done := 0;
    order.entry[order.count].failed := false;
    order.count := order.count + 1;
    master.pending[master.count].kind := kind;
    master.pending[master.count].tag := master.issued;
    master.pending[master.count].words := words;
    master.pending[master.count].sent := 0;
    master.pending[master.count].received := 0;
    master.pending[master.count].reset := false;
    master.count := master.count + 1;
    master.issued := master.issued + 1;
  end;
endruleset;

-- Write data beats follow the addresses in order, and the bridge takes them
-- even for a failed entry, so that the master can finish its burst.
ruleset index : 0..TABLE-1 do
  rule "bridge takes write data"
    !host_reset & index < order.count
    & order.entry[index].kind = Write
    & order.entry[index].data < order.entry[index].words
    & forall i : 0..TABLE-1 do
        i >= index | order.entry[i].kind = Read | order.entry[i].data = order.entry[i].words
      endforall
  ==>
  var j : 0..TRANSACTIONS;
  begin
    j := unsent();
    assert j < TRANSACTIONS "write data without a write";
    assert master.pending[j].tag = order.entry[index].tag "write data out of order";
    master.pending[j].sent := master.pending[j].sent + 1;
    order.entry[index].data := order.entry[index].data + 1;
  end;
endruleset;

-- --------------------------------------------------------------------------
-- Bridge to request FIFO, in table order
-- --------------------------------------------------------------------------

ruleset index : 0..TABLE-1 do
  rule "bridge sends a request"
    !host_reset & !fifo_host_reset & request.count < FIFO
    & index < order.count
    & !order.entry[index].failed
    & order.entry[index].issued < order.entry[index].words
    & (order.entry[index].kind = Read | order.entry[index].issued < order.entry[index].data)
    & forall i : 0..TABLE-1 do
        i >= index | order.entry[i].failed | order.entry[i].issued = order.entry[i].words
      endforall
  ==>
  var m : message_r;
  begin
    m.kind := order.entry[index].kind;
    m.tag := order.entry[index].tag;
    m.beat := order.entry[index].issued;
    fifo_push(request, m);
    order.entry[index].issued := order.entry[index].issued + 1;
  end;
endruleset;

-- --------------------------------------------------------------------------
-- host_port
-- --------------------------------------------------------------------------

rule "host_port takes a request"
  !fifo_core_reset & request.count > 0 & held.count < HELD
==>
begin
  held.entry[held.count].message := request.entry[0];
  held.entry[held.count].ready := false;
  held.count := held.count + 1;
  fifo_pop(request);
end;

ruleset index : 0..HELD-1 do
  rule "memory access"
    !fifo_core_reset & index < held.count & !held.entry[index].ready
    & (index = 0 | held.entry[0].ready)
  ==>
  begin
    assert core_ready "host request reaches a memory in clear";
    held.entry[index].ready := true;
  end;
endruleset;

rule "host_port responds"
  !fifo_core_reset & held.count > 0 & held.entry[0].ready & response.count < FIFO
==>
begin
  fifo_push(response, held.entry[0].message);
  for i : 0..HELD-2 do
    held.entry[i] := held.entry[i + 1];
  endfor;
  undefine held.entry[HELD - 1];
  held.count := held.count - 1;
end;

-- --------------------------------------------------------------------------
-- Bridge responses
-- --------------------------------------------------------------------------

rule "bridge takes a response"
  !host_reset & !fifo_host_reset & response.count > 0
  & target(response.entry[0].kind) < TABLE
  & first_open(target(response.entry[0].kind))
==>
var
  m : message_r;
  i : 0..TABLE-1;
begin
  m := response.entry[0];
  fifo_pop(response);
  i := target(m.kind);
  answer(i, Okay, m.tag + 1, m.beat);
end;

rule "response that no request expects"
  !host_reset & !fifo_host_reset & response.count > 0
  & target(response.entry[0].kind) = TABLE
==>
begin
  error "response that no request expects";
end;

-- A failed entry answers its open beats itself, and a write waits for its data
ruleset index : 0..TABLE-1 do
  rule "bridge answers a failed entry"
    !host_reset & index < order.count & order.entry[index].failed
    & first_open(index)
    & (order.entry[index].kind = Read | order.entry[index].data = order.entry[index].words)
  ==>
  begin
    answer(index, SlvErr, 0, 0);
  end;
endruleset;

-- --------------------------------------------------------------------------
-- End of a run
-- --------------------------------------------------------------------------

-- A finished run starts again, so that a hang is the only state without a
-- way out
rule "run ends"
  master.issued = TRANSACTIONS & master.count = 0
  & !rst_core_low & !rst_host_low & !core_reset & !host_reset
  & !fifo_core_reset & !fifo_host_reset & core_ready & host_core_ready
==>
begin
  assert order.count = 0 "bridge entry left open";
  assert core_side_idle() "message left in flight";
  start();
end;
