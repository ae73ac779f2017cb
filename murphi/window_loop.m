const
  CUS: 3;
  GROUPS: 8;
  QUEUE_DEPTH: 8;
  WB_STOP_LEVEL: 2;
  FIFO_DEPTH: 2;
  OTHER_BEATS: 3;
  LEFT_DATA: 9;

  -- 0 design, 1 IBC region expected from the start of its CU, 2 writer's slot loses to older write-back
  FAULT: 0;

type
  cu_t: 0..CUS-1;
  cu_pointer_t: 0..CUS;
  group_t: 0..GROUPS-1;
  bank_t: 0..3;
  index_t: 0..1;
  kind_t: enum { palette, ibc, external };
  mode_t: enum { idle, direct, prefetch };
  value_t: 0..LEFT_DATA;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  -- write-back beat: a window group, or a group of a larger external CU that only takes a bank
  beat_t: 0..GROUPS+3;

  stage_t: record
    valid: boolean;
    cu: cu_t;
    index: index_t;
    prefetch: boolean;
  end;

  entry_t: record
    beat: beat_t;
    older_than_slot: boolean;
  end;

var
  kind: array[cu_t] of kind_t;
  start: array[cu_t] of group_t;
  unaligned: array[cu_t] of boolean;
  prefetch_enable: boolean;

  written: array[group_t] of boolean;
  expected: array[group_t] of boolean;
  data: array[group_t] of value_t;
  written_back: array[group_t] of boolean;
  other_beats: 0..OTHER_BEATS;

  front: cu_pointer_t;
  read_index: index_t;
  mode: mode_t;
  look: stage_t;
  look_written: array[index_t] of boolean;
  look_expected: array[index_t] of boolean;
  hold: stage_t;
  lookup_written: array[index_t] of boolean;
  lookup_expected: array[index_t] of boolean;

  r1: stage_t;
  r2: stage_t;
  r3: stage_t;
  w: stage_t;
  slot: stage_t;
  buffered: array[cu_t] of 0..2;
  streamed: array[cu_t] of 0..2;
  passed: array[cu_t] of 0..2;

  queue: array[queue_index_t] of entry_t;
  queue_count: queue_count_t;
  fifo_count: 0..FIFO_DEPTH;
  reserved: 0..FIFO_DEPTH;
  reference_error: boolean;

-- geometry
function bank(g: group_t): bank_t;
begin
  return g % 4;
end;

function next_group(g: group_t): group_t;
begin
  if g % 2 = 0 then
    return g + 1;
  endif;
  return (g + 3) % GROUPS;
end;

function size(u: cu_t): 1..2;
begin
  if u = 0 then return 2; endif;
  return 1;
end;

function region(u: cu_t; i: index_t): group_t;
begin
  if u = 0 then return i; endif;
  return u + 1;
end;

function read_group(u: cu_t; i: index_t; upper: boolean): group_t;
var g: group_t;
begin
  g := start[u];
  if i = 1 then g := next_group(g); endif;
  if upper then g := next_group(g); endif;
  return g;
end;

function region_owner(g: group_t): cu_pointer_t;
begin
  if g >= 4 then return CUS; endif;
  if g < 2 then return 0; endif;
  return g - 1;
end;

-- reference model: a group of an earlier CU or of the left CTU, else zero
function legal_group(u: cu_t; g: group_t): boolean;
begin
  return region_owner(g) = CUS | region_owner(g) < u;
end;

function read_legal(u: cu_t; i: index_t): boolean;
begin
  return legal_group(u, read_group(u, i, false))
       & (!unaligned[u] | legal_group(u, read_group(u, i, true)));
end;

function group_value(g: group_t): value_t;
begin
  if g >= 4 then return LEFT_DATA; endif;
  return region_owner(g) + 1;
end;

function block_cu(u: cu_t): boolean;
begin
  return kind[u] != external;
end;

function earlier_passed(u: cu_t): boolean;
begin
  for v: cu_t do
    if v < u & block_cu(v) & passed[v] < size(v) then
      return false;
    endif;
  endfor;
  return true;
end;

function order_head(): cu_pointer_t;
begin
  for v: cu_t do
    if block_cu(v) & passed[v] < size(v) then
      return v;
    endif;
  endfor;
  return CUS;
end;

function buffers_in_use(): 0..CUS;
var n: 0..CUS;
begin
  n := 0;
  for v: cu_t do
    if kind[v] = ibc & buffered[v] > streamed[v] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function beat_bank(b: beat_t): bank_t;
begin
  if b < GROUPS then return bank(b); endif;
  return b - GROUPS;
end;

procedure window_write(g: group_t; v: value_t);
begin
  assert !written[g] "group written twice";
  data[g] := v;
  written[g] := true;
end;

procedure own_write(g: group_t; v: value_t; var once: boolean);
begin
  assert !once "two block groups written in one cycle";
  window_write(g, v);
  once := true;
end;

function all_done(): boolean;
begin
  if front != CUS | look.valid | hold.valid | r1.valid | r2.valid | r3.valid | w.valid | slot.valid
     | queue_count != 0 | fifo_count != 0 then
    return false;
  endif;
  for g: group_t do
    if !written[g] then
      return false;
    endif;
  endfor;
  return true;
end;

function clear_stage(): stage_t;
var s: stage_t;
begin
  s.valid := false;
  undefine s.cu;
  undefine s.index;
  undefine s.prefetch;
  return s;
end;

function make_stage(u: cu_t; i: index_t; p: boolean): stage_t;
var s: stage_t;
begin
  s.valid := true;
  s.cu := u;
  s.index := i;
  s.prefetch := p;
  return s;
end;

-- scenarios
ruleset k0: 0..3; k1: 0..5; k2: 0..3; left_pending: boolean; enable: boolean do
startstate "scenario"
  for u: cu_t do
    kind[u] := ibc;
    undefine start[u];
    undefine unaligned[u];
    buffered[u] := 0;
    streamed[u] := 0;
    passed[u] := 0;
  endfor;

  -- first CU, two groups
  switch k0
    case 0: kind[0] := palette;
    case 1: kind[0] := external;
    case 2: start[0] := 4; unaligned[0] := false;
    case 3: start[0] := 5; unaligned[0] := true;
  endswitch;

  -- second CU, reads the CU before it, a later CU or the left CTU
  switch k1
    case 0: kind[1] := palette;
    case 1: kind[1] := external;
    case 2: start[1] := 0; unaligned[1] := false;
    case 3: start[1] := 0; unaligned[1] := true;
    case 4: start[1] := 3; unaligned[1] := false;
    case 5: start[1] := 6; unaligned[1] := true;
  endswitch;

  -- third CU
  switch k2
    case 0: kind[2] := palette;
    case 1: kind[2] := external;
    case 2: start[2] := 2; unaligned[2] := false;
    case 3: start[2] := 1; unaligned[2] := true;
  endswitch;

  prefetch_enable := enable;
  for g: group_t do
    if g >= 4 then
      written[g] := !(left_pending & g = 6);
      expected[g] := true;
      if written[g] then data[g] := LEFT_DATA; else undefine data[g]; endif;
    else
      written[g] := false;
      expected[g] := false;
      undefine data[g];
    endif;
    written_back[g] := written[g] | (g < 4 & kind[region_owner(g)] != external);
  endfor;
  other_beats := 0;

  front := 0;
  read_index := 0;
  mode := idle;
  look := clear_stage();
  undefine look_written;
  undefine look_expected;
  hold := clear_stage();
  undefine lookup_written;
  undefine lookup_expected;
  r1 := clear_stage();
  r2 := clear_stage();
  r3 := clear_stage();
  w := clear_stage();
  slot := clear_stage();
  undefine queue;
  queue_count := 0;
  fifo_count := 0;
  reserved := 0;
  reference_error := false;
endstartstate;
endruleset;

-- one clock cycle; the core's write-back beat and out_ready are the inputs
ruleset beat: 0..GROUPS+4; out_ready: boolean do
rule "clock"
  (beat = GROUPS+4
   | (beat < GROUPS & !written_back[beat])
   | (beat >= GROUPS & beat < GROUPS+4 & other_beats < OTHER_BEATS))
  & !all_done()
==>
var
  bank_busy: array[bank_t] of boolean;
  block_write: boolean;
  wrote: array[group_t] of boolean;
  head_writes: boolean;
  arriving: boolean;
  stop: boolean;
  issue: boolean;
  illegal: boolean;
  g: group_t;
  u: cu_t;
  head: cu_pointer_t;
  to_r3: stage_t;
  to_w: stage_t;
  to_r1: stage_t;
  next_slot: stage_t;
  map_written: array[group_t] of boolean;
  map_expected: array[group_t] of boolean;
begin
  map_written := written;
  map_expected := expected;
  for b: bank_t do bank_busy[b] := false; endfor;
  block_write := false;
  head_writes := false;
  next_slot := clear_stage();
  arriving := beat < GROUPS+4;

  -- a full queue drops the beat even when its head leaves in this cycle
  assert !arriving | queue_count < QUEUE_DEPTH "write-back queue overflow";

  -- writer: the slot first, then the head of the queue, then W
  if slot.valid then
    g := region(slot.cu, slot.index);
    if FAULT = 2 & queue_count > 0 & queue[0].older_than_slot & beat_bank(queue[0].beat) = bank(g) then
      error "block group written more than one cycle after W";
    endif;
    bank_busy[bank(g)] := true;
    own_write(g, slot.cu + 1, block_write);
  endif;

  if queue_count > 0 & !bank_busy[beat_bank(queue[0].beat)] then
    bank_busy[beat_bank(queue[0].beat)] := true;
    if queue[0].beat < GROUPS then
      window_write(queue[0].beat, group_value(queue[0].beat));
    endif;
    head_writes := true;
  endif;

  -- the block has one write port, so the group in W moves into a full slot even when its
  -- own bank is free
  if w.valid then
    g := region(w.cu, w.index);
    if slot.valid | bank_busy[bank(g)] then
      assert !slot.valid | block_write "writer slot overflow";
      next_slot := w;
    else
      bank_busy[bank(g)] := true;
      own_write(g, w.cu + 1, block_write);
    endif;
  endif;
  for h: group_t do
    wrote[h] := written[h] & !map_written[h];
  endfor;

  -- write-back queue
  if head_writes then
    for i: queue_index_t do
      if i + 1 < queue_count then
        queue[i] := queue[i+1];
      else
        undefine queue[i];
      endif;
    endfor;
    queue_count := queue_count - 1;
  endif;
  if next_slot.valid then
    for i: queue_index_t do
      if i < queue_count then
        queue[i].older_than_slot := true;
      endif;
    endfor;
  endif;

  -- the stop is registered from the next count, so it already sees this cycle's pop and
  -- the beat that arrives
  stop := queue_count + (arriving ? 1 : 0) > WB_STOP_LEVEL;

  -- output port and merge
  if fifo_count > 0 & out_ready then
    fifo_count := fifo_count - 1;
  endif;
  if w.valid then
    assert reserved > 0 "output group without a credit";
    reserved := reserved - 1;
    fifo_count := fifo_count + 1;
  endif;

  -- adder and prefetch buffers
  to_r3 := clear_stage();
  to_w := clear_stage();
  if r3.valid then
    to_w := r3;
  endif;
  if r2.valid & r2.prefetch then
    buffered[r2.cu] := buffered[r2.cu] + 1;
  elsif r2.valid then
    to_r3 := r2;
  endif;
  head := order_head();
  if head < CUS & !stop & fifo_count + reserved < FIFO_DEPTH then
    if kind[head] = palette & !to_w.valid & passed[head] + (w.valid & w.cu = head ? 1 : 0) < size(head) then
      to_w := make_stage(head, passed[head] + (w.valid & w.cu = head ? 1 : 0), false);
      reserved := reserved + 1;
    elsif kind[head] = ibc & streamed[head] < buffered[head] & !to_r3.valid then
      to_r3 := make_stage(head, streamed[head], false);
      streamed[head] := streamed[head] + 1;
      reserved := reserved + 1;
    endif;
  endif;
  if w.valid then
    passed[w.cu] := passed[w.cu] + 1;
  endif;

  -- issue stage
  issue := false;
  to_r1 := clear_stage();
  if hold.valid then
    u := hold.cu;
    illegal := !lookup_expected[0] | (unaligned[u] & !lookup_expected[1]);
    if stop | (!hold.prefetch & fifo_count + reserved >= FIFO_DEPTH) then
      issue := false;
    elsif illegal then
      assert !read_legal(u, hold.index) "legal read taken as an illegal reference";
      reference_error := true;
      issue := true;
    elsif lookup_written[0] & (!unaligned[u] | lookup_written[1])
          & !bank_busy[bank(read_group(u, hold.index, false))]
          & !(unaligned[u] & bank_busy[bank(read_group(u, hold.index, true))]) then
      assert read_legal(u, hold.index) "illegal read issued";
      assert data[read_group(u, hold.index, false)] = group_value(read_group(u, hold.index, false))
        "read does not return the latest write of its group";
      if unaligned[u] then
        assert data[read_group(u, hold.index, true)] = group_value(read_group(u, hold.index, true))
          "read does not return the latest write of its group";
      endif;
      issue := true;
    endif;
    if issue then
      to_r1 := make_stage(u, hold.index, hold.prefetch);
      if !hold.prefetch then
        reserved := reserved + 1;
      endif;
    endif;
  endif;

  -- pipeline registers
  w := to_w;
  r3 := to_r3;
  r2 := r1;
  r1 := to_r1;
  slot := next_slot;

  -- The lookup stage holds the next read with its map bits, which take every write while it
  -- waits, and passes them to the issue stage with the writes of this cycle ORed in.
  if !hold.valid | issue then
    hold := look;
    for i: index_t do
      if look.valid & (i = 0 | unaligned[look.cu]) then
        g := read_group(look.cu, look.index, i = 1);
        lookup_written[i] := look_written[i] | wrote[g];
        lookup_expected[i] := look_expected[i];
      else
        undefine lookup_written[i];
        undefine lookup_expected[i];
      endif;
    endfor;
    look := clear_stage();
    undefine look_written;
    undefine look_expected;
  else
    for i: index_t do
      if i = 0 | unaligned[hold.cu] then
        g := read_group(hold.cu, hold.index, i = 1);
        lookup_written[i] := lookup_written[i] | wrote[g];
      endif;
    endfor;
    if look.valid then
      for i: index_t do
        if i = 0 | unaligned[look.cu] then
          g := read_group(look.cu, look.index, i = 1);
          look_written[i] := look_written[i] | wrote[g];
        endif;
      endfor;
    endif;
  endif;

  -- engine front, row lookup two stages ahead of issue
  if front < CUS & kind[front] != ibc then
    for i: index_t do
      if i < size(front) then
        expected[region(front, i)] := true;
      endif;
    endfor;
    front := front + 1;
  elsif front < CUS & mode = idle then
    if prefetch_enable & buffers_in_use() < 2 & !earlier_passed(front) then
      mode := prefetch;
    elsif earlier_passed(front) then
      mode := direct;
    endif;
    if FAULT = 1 & mode != idle then
      for i: index_t do
        if i < size(front) then
          expected[region(front, i)] := true;
        endif;
      endfor;
    endif;
  elsif front < CUS & !look.valid then
    u := front;
    look := make_stage(u, read_index, mode = prefetch);
    for i: index_t do
      if i = 0 | unaligned[u] then
        g := read_group(u, read_index, i = 1);
        look_written[i] := map_written[g] | wrote[g];
        look_expected[i] := map_expected[g];
      else
        undefine look_written[i];
        undefine look_expected[i];
      endif;
    endfor;
    if read_index + 1 < size(u) then
      read_index := read_index + 1;
    else
      -- the CU's own region is expected only after its last lookup
      for i: index_t do
        if i < size(u) then
          expected[region(u, i)] := true;
        endif;
      endfor;
      read_index := 0;
      mode := idle;
      front := front + 1;
    endif;
  endif;

  -- write-back arrives, never refused
  if arriving then
    queue[queue_count].beat := beat;
    queue[queue_count].older_than_slot := false;
    queue_count := queue_count + 1;
    if beat < GROUPS then
      written_back[beat] := true;
    else
      other_beats := other_beats + 1;
    endif;
  endif;
endrule;
endruleset;

invariant "block group past W is written or in the writer's slot"
  forall u: cu_t do
    forall i: index_t do
      (block_cu(u) & i < passed[u])
      -> (written[region(u, i)] | (slot.valid & slot.cu = u & slot.index = i))
    endforall
  endforall;

invariant "writer's slot holds an unwritten group"
  slot.valid -> !written[region(slot.cu, slot.index)];

liveness "every CU completes"
  all_done();
