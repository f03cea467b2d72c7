-- ==========================================================================
-- edge_pipeline.m : refresh engine edge words, cycle by cycle
-- ==========================================================================

-- --------------------------------------------------------------------------
-- Sizes
-- --------------------------------------------------------------------------

const
  WORDS     : 4;
  GROUPS    : 2;
  SEGMENTS  : 2;
  LOOKUP    : 3;
  READ      : 3;

  -- A port context waits at its descriptor while the other port context
  -- holds the same station. Set to false, a station that arrives on both
  -- ports can end with words of a failed segment and its flag set.
  INTERLOCK : true;

type
  word_t    : 0..WORDS-1;
  group_t   : 0..GROUPS-1;
  port_t    : 0..1;
  context_t : 0..2;
  station_t : 0..1;
  index_t   : 0..1;
  slot_t    : 0..3;
  stage_t   : 0..3;
  area_t    : enum {NoArea, AreaA, AreaB, AreaC};
  value_t   : enum {Stale, Front, Port0First, Port0Second, Port1First, Port1Second};
  kind_t    : enum {Good, Bad};
  word_data : array [group_t] of value_t;

  slot_state : enum {Unused, Wanted, Pending, Held};
  slot_r : record
    state     : slot_state;
    word      : word_t;
    count     : 1..READ;
    overtaken : boolean;
    read_data : word_data;
    data      : word_data;
  end;

  context_state : enum {Idle, Lookup, Reading, Stream, Drain};
  context_r : record
    state   : context_state;
    station : station_t;
    value   : value_t;
    kind    : kind_t;
    area    : index_t;
    word    : word_t;
    count   : 1..LOOKUP;
    slot    : array [slot_t] of slot_r;
  end;

  stage_r : record
    valid   : boolean;
    context : context_t;
    area    : area_t;
    word    : word_t;
    value   : value_t;
  end;

  write_r : record
    valid : boolean;
    word  : word_t;
    data  : word_data;
  end;

  segment_r : record
    station : station_t;
    kind    : kind_t;
  end;

  port_r : record
    count   : 0..SEGMENTS;
    next    : 0..SEGMENTS;
    segment : array [0..SEGMENTS-1] of segment_r;
  end;

  phase_t : enum {Refresh, CopyForward, Done};

-- --------------------------------------------------------------------------
-- State
-- --------------------------------------------------------------------------

var
  back      : array [word_t] of word_data;
  port      : array [port_t] of port_r;
  context   : array [context_t] of context_r;
  pipe      : array [stage_t] of stage_r;
  last      : write_r;
  turn      : port_t;
  refreshed : array [station_t] of boolean;
  expected  : array [station_t] of value_t;
  cf_next   : 0..2;
  phase     : phase_t;

-- --------------------------------------------------------------------------
-- Area layout
-- --------------------------------------------------------------------------

-- Groups in word order are [-, A] [A, A] [A, B] [B, C]. Station 0 owns A,
-- and station 1 owns B and C, which share word 3.
function owner(w : word_t; g : group_t) : area_t;
begin
  switch w * GROUPS + g
    case 0:          return NoArea;
    case 1, 2, 3, 4: return AreaA;
    case 5, 6:       return AreaB;
  else
    return AreaC;
  endswitch;
end;

function first_word(a : area_t) : word_t;
begin
  switch a
    case AreaA: return 0;
    case AreaB: return 2;
  else
    return 3;
  endswitch;
end;

function last_word(a : area_t) : word_t;
begin
  switch a
    case AreaA: return 2;
  else
    return 3;
  endswitch;
end;

function station_of(a : area_t) : station_t;
begin
  switch a
    case AreaA: return 0;
  else
    return 1;
  endswitch;
end;

function last_area(s : station_t) : index_t;
begin
  return s;
end;

function area_of(s : station_t; i : index_t) : area_t;
begin
  switch s * 2 + i
    case 0, 1: return AreaA;
    case 2:    return AreaB;
  else
    return AreaC;
  endswitch;
end;

function segment_value(p : port_t; n : index_t) : value_t;
begin
  switch p * 2 + n
    case 0: return Port0First;
    case 1: return Port0Second;
    case 2: return Port1First;
  else
    return Port1Second;
  endswitch;
end;

-- Slot 2i holds the first word of area i and slot 2i+1 its last word
function edge_slot(a : area_t; w : word_t) : slot_t;
var i : index_t;
begin
  i := 0;
  if a = AreaC then
    i := 1;
  endif;
  if w = first_word(a) then
    return 2 * i;
  endif;
  return 2 * i + 1;
end;

function partial(a : area_t; w : word_t) : boolean;
begin
  return exists g : group_t do owner(w, g) != a endexists;
end;

-- --------------------------------------------------------------------------
-- Helpers
-- --------------------------------------------------------------------------

procedure clear_context(var c : context_r);
begin
  undefine c;
  c.state := Idle;
  for k : slot_t do
    c.slot[k].state := Unused;
  endfor;
end;

procedure clear_stage(var s : stage_r);
begin
  undefine s;
  s.valid := false;
end;

function holds_word(n : context_t) : boolean;
begin
  return exists k : stage_t do pipe[k].valid & pipe[k].context = n endexists;
end;

function station_busy(s : station_t; n : port_t) : boolean;
begin
  return exists m : port_t do
    m != n & context[m].state != Idle & context[m].station = s
  endexists;
end;

procedure start_reads(var c : context_r);
var a : area_t;
begin
  for i : index_t do
    if i <= last_area(c.station) then
      a := area_of(c.station, i);
      c.slot[2 * i].state := Wanted;
      c.slot[2 * i].word := first_word(a);
      c.slot[2 * i].overtaken := false;
      if last_word(a) != first_word(a) then
        c.slot[2 * i + 1].state := Wanted;
        c.slot[2 * i + 1].word := last_word(a);
        c.slot[2 * i + 1].overtaken := false;
      endif;
    endif;
  endfor;
  undefine c.count;
  c.area := 0;
  c.word := first_word(area_of(c.station, 0));
  c.state := Reading;
end;

procedure fail(s : station_t);
begin
  refreshed[s] := false;
  undefine expected[s];
end;

-- --------------------------------------------------------------------------
-- One clk_core cycle
-- --------------------------------------------------------------------------

procedure cycle(avail : array [port_t] of boolean; cut : array [port_t] of boolean);
var
  write    : write_r;
  edge     : word_data;
  busy     : array [0..1] of boolean;
  issued   : boolean;
  pick     : context_t;
  picked   : boolean;
  selected : stage_r;
  a        : area_t;
  s        : station_t;
begin
  -- Merge and write
  undefine write;
  write.valid := false;
  busy[0] := false;
  busy[1] := false;
  if pipe[3].valid then
    a := pipe[3].area;
    write.valid := true;
    write.word := pipe[3].word;
    if partial(a, write.word) then
      if last.valid & last.word = write.word then
        edge := last.data;
      else
        alias slot : context[pipe[3].context].slot[edge_slot(a, write.word)] do
          assert slot.state = Held "merge without a held edge word";
          edge := slot.data;
        endalias;
      endif;
      assert edge = back[write.word] "merge with a stale edge word";
    endif;
    for g : group_t do
      if owner(write.word, g) = a then
        write.data[g] := pipe[3].value;
      else
        write.data[g] := edge[g];
      endif;
    endfor;
    back[write.word] := write.data;
    busy[write.word % 2] := true;
  endif;

  -- Held edge words take the write of the previous cycle
  if last.valid then
    for n : context_t do
      for j : slot_t do
        alias slot : context[n].slot[j] do
          if (slot.state = Pending | slot.state = Held) & slot.word = last.word then
            slot.data := last.data;
            if slot.state = Pending then
              slot.overtaken := true;
            endif;
          endif;
        endalias;
      endfor;
    endfor;
  endif;

  -- Edge read returns
  for n : context_t do
    for j : slot_t do
      alias slot : context[n].slot[j] do
        if slot.state = Pending & slot.count > 1 then
          slot.count := slot.count - 1;
        elsif slot.state = Pending then
          if !slot.overtaken then
            slot.data := slot.read_data;
          endif;
          undefine slot.read_data;
          undefine slot.count;
          slot.state := Held;
        endif;
      endalias;
    endfor;
  endfor;

  -- Edge read issue, one per context, in a bank cycle that no write takes
  for n : context_t do
    issued := false;
    for j : slot_t do
      alias slot : context[n].slot[j] do
        if !issued & context[n].state = Reading & slot.state = Wanted
           & !busy[slot.word % 2] then
          busy[slot.word % 2] := true;
          slot.state := Pending;
          slot.count := READ;
          slot.read_data := back[slot.word];
          undefine slot.data;
          issued := true;
        endif;
      endalias;
    endfor;
  endfor;

  -- Word select, alternating between the port contexts
  picked := false;
  undefine pick;
  if context[2].state = Stream then
    pick := 2;
    picked := true;
  elsif context[0].state = Stream & avail[0] & context[1].state = Stream & avail[1] then
    pick := turn;
    picked := true;
  elsif context[0].state = Stream & avail[0] then
    pick := 0;
    picked := true;
  elsif context[1].state = Stream & avail[1] then
    pick := 1;
    picked := true;
  endif;

  clear_stage(selected);
  if picked then
    alias c : context[pick] do
      if pick != 2 then
        turn := 1 - pick;
      endif;
      s := c.station;
      a := area_of(s, c.area);
      -- A bad segment never delivers its last word
      if pick != 2 & c.kind = Bad
         & (cut[pick] | (c.word = last_word(a) & c.area = last_area(s))) then
        fail(s);
        c.state := Drain;
      else
        selected.valid := true;
        selected.context := pick;
        selected.area := a;
        selected.word := c.word;
        selected.value := c.value;
        if c.word != last_word(a) then
          c.word := c.word + 1;
        elsif c.area != last_area(s) then
          c.area := c.area + 1;
          c.word := first_word(area_of(s, c.area));
        else
          if pick != 2 then
            refreshed[s] := true;
            expected[s] := c.value;
          endif;
          c.state := Drain;
        endif;
      endif;
    endalias;
  endif;

  -- Aligner, merge slice and write stages
  pipe[3] := pipe[2];
  pipe[2] := pipe[1];
  pipe[1] := pipe[0];
  pipe[0] := selected;

  -- Port contexts
  for n : port_t do
    alias c : context[n] do
      switch c.state
        case Idle:
          if port[n].next < port[n].count & avail[n]
             & !(INTERLOCK & station_busy(port[n].segment[port[n].next].station, n)) then
            c.station := port[n].segment[port[n].next].station;
            c.kind := port[n].segment[port[n].next].kind;
            c.value := segment_value(n, port[n].next);
            c.count := LOOKUP;
            c.state := Lookup;
            port[n].next := port[n].next + 1;
          endif;
        case Lookup:
          if c.count > 1 then
            c.count := c.count - 1;
          elsif c.kind = Bad & cut[n] then
            -- Counts differ from the entry, so nothing is written
            fail(c.station);
            clear_context(c);
          else
            start_reads(c);
          endif;
        case Reading:
          if !exists j : slot_t do c.slot[j].state = Wanted endexists then
            c.state := Stream;
          endif;
        case Drain:
          if !holds_word(n) then
            clear_context(c);
          endif;
      else
      endswitch;
    endalias;
  endfor;

  -- Copy-forward context
  alias c : context[2] do
    switch c.state
      case Idle:
        if phase = Refresh
           & forall n : port_t do
               port[n].next = port[n].count & context[n].state = Idle
             endforall then
          phase := CopyForward;
        endif;
        if phase = CopyForward then
          while cf_next < 2 & refreshed[cf_next] do
            cf_next := cf_next + 1;
          endwhile;
          if cf_next < 2 then
            c.station := cf_next;
            c.kind := Good;
            c.value := Front;
            c.count := LOOKUP;
            c.state := Lookup;
            cf_next := cf_next + 1;
          else
            phase := Done;
          endif;
        endif;
      case Lookup:
        if c.count > 1 then
          c.count := c.count - 1;
        else
          start_reads(c);
        endif;
      case Reading:
        if !exists j : slot_t do c.slot[j].state = Wanted endexists then
          c.state := Stream;
        endif;
      case Drain:
        if !holds_word(2) then
          clear_context(c);
        endif;
    else
    endswitch;
  endalias;

  last := write;
end;

-- --------------------------------------------------------------------------
-- Start
-- --------------------------------------------------------------------------

procedure start(count0 : 0..SEGMENTS; station00 : station_t; kind00 : kind_t;
                station01 : station_t; kind01 : kind_t;
                count1 : 0..SEGMENTS; station10 : station_t; kind10 : kind_t;
                station11 : station_t; kind11 : kind_t);
begin
  for w : word_t do
    for g : group_t do
      back[w][g] := Stale;
    endfor;
  endfor;

  undefine port;
  port[0].count := count0;
  port[0].next := 0;
  if count0 >= 1 then
    port[0].segment[0].station := station00;
    port[0].segment[0].kind := kind00;
  endif;
  if count0 >= 2 then
    port[0].segment[1].station := station01;
    port[0].segment[1].kind := kind01;
  endif;
  port[1].count := count1;
  port[1].next := 0;
  if count1 >= 1 then
    port[1].segment[0].station := station10;
    port[1].segment[0].kind := kind10;
  endif;
  if count1 >= 2 then
    port[1].segment[1].station := station11;
    port[1].segment[1].kind := kind11;
  endif;

  for n : context_t do
    clear_context(context[n]);
  endfor;
  for k : stage_t do
    clear_stage(pipe[k]);
  endfor;
  undefine last;
  last.valid := false;
  turn := 0;
  for s : station_t do
    fail(s);
  endfor;
  cf_next := 0;
  phase := Refresh;
end;

-- Each port carries up to two segments in the cycle, each good or bad
ruleset count0 : 0..SEGMENTS; station00 : station_t; kind00 : kind_t;
        station01 : station_t; kind01 : kind_t;
        count1 : 0..SEGMENTS; station10 : station_t; kind10 : kind_t;
        station11 : station_t; kind11 : kind_t do
  startstate "segments"
  begin
    start(count0, station00, kind00, station01, kind01,
          count1, station10, kind10, station11, kind11);
  end;
endruleset;

-- --------------------------------------------------------------------------
-- Cycle
-- --------------------------------------------------------------------------

-- A port can hold back its next descriptor or word, and a bad segment fails
-- at lookup or in place of any word. Choices that a port cannot use in this
-- cycle are held false.
function uses_avail(n : port_t) : boolean;
begin
  return (context[n].state = Idle & port[n].next < port[n].count)
         | context[n].state = Stream;
end;

function uses_cut(n : port_t; avail : boolean) : boolean;
begin
  return context[n].state != Idle & context[n].kind = Bad
         & ((context[n].state = Lookup & context[n].count = 1)
            | (context[n].state = Stream & avail));
end;

ruleset avail0 : boolean; avail1 : boolean; cut0 : boolean; cut1 : boolean do
  rule "cycle"
    phase != Done
    & (avail0 -> uses_avail(0)) & (avail1 -> uses_avail(1))
    & (cut0 -> uses_cut(0, avail0)) & (cut1 -> uses_cut(1, avail1))
  ==>
  var
    avail : array [port_t] of boolean;
    cut   : array [port_t] of boolean;
  begin
    avail[0] := avail0;
    avail[1] := avail1;
    cut[0] := cut0;
    cut[1] := cut1;
    cycle(avail, cut);
  end;
endruleset;

-- A finished cycle starts again, so that a stuck pipeline is the only state
-- without a way out
rule "swap"
  phase = Done
==>
begin
  start(0, 0, Good, 0, Good, 0, 0, Good, 0, Good);
end;

-- --------------------------------------------------------------------------
-- Checks
-- --------------------------------------------------------------------------

invariant "area data at the swap"
  phase = Done ->
  forall w : word_t do
    forall g : group_t do
      (owner(w, g) = NoArea -> back[w][g] = Stale)
      & (owner(w, g) != NoArea & refreshed[station_of(owner(w, g))]
         -> back[w][g] = expected[station_of(owner(w, g))])
      & (owner(w, g) != NoArea & !refreshed[station_of(owner(w, g))]
         -> back[w][g] = Front)
    endforall
  endforall;
