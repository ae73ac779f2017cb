const
  CTUS: 3;
  CUS_PER_CTU: 2;
  CUS: 6;
  FIFO_DEPTH: 1;

  -- 0 design, 1 release counts external CUs only, 2 written bit alone makes a read legal
  FAULT: 0;

type
  ctu_t: 0..CTUS-1;
  cu_t: 0..CUS-1;
  slot_t: 0..1;
  pos_t: 0..CUS_PER_CTU-1;
  window_t: 0..3;
  kind_t: enum { palette, ibc, external };
  value_t: 0..CUS;
  owner_t: 0..CTUS;
  command_t: 0..CTUS*(CUS_PER_CTU+1);
  count_t: 0..CUS_PER_CTU;
  fifo_index_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;
  pointer_t: 0..CUS;

var
  kind: array[cu_t] of kind_t;
  reference: array[cu_t] of window_t;

  front: command_t;

  owner: array[slot_t] of owner_t;
  written: array[slot_t] of array[pos_t] of boolean;
  expected: array[slot_t] of array[pos_t] of boolean;
  data: array[slot_t] of array[pos_t] of value_t;
  written_count: array[slot_t] of count_t;
  announced_count: array[slot_t] of count_t;
  releases: 0..CTUS;

  prediction: array[cu_t] of value_t;
  ready: array[cu_t] of boolean;
  merged: array[cu_t] of boolean;
  written_back: array[cu_t] of boolean;

  fifo: array[fifo_index_t] of cu_t;
  fifo_count: fifo_count_t;
  output_next: pointer_t;
  reference_error: boolean;

-- command stream
function command_ctu(c: command_t): ctu_t;
begin
  return c / (CUS_PER_CTU+1);
end;

function is_ctu_start(c: command_t): boolean;
begin
  return c % (CUS_PER_CTU+1) = 0;
end;

function command_cu(c: command_t): cu_t;
begin
  return command_ctu(c) * CUS_PER_CTU + c % (CUS_PER_CTU+1) - 1;
end;

function cu_ctu(u: cu_t): ctu_t;
begin
  return u / CUS_PER_CTU;
end;

function ctu_slot(c: ctu_t): slot_t;
begin
  return c % 2;
end;

-- reference model
function reference_value(u: cu_t): value_t;
var target_slot: slot_t; target_ctu: 0..CTUS; target: 0..CUS*2;
begin
  target_slot := reference[u] / CUS_PER_CTU;
  if target_slot = ctu_slot(cu_ctu(u)) then
    target_ctu := cu_ctu(u);
  elsif cu_ctu(u) > 0 then
    target_ctu := cu_ctu(u) - 1;
  else
    return 0;
  endif;
  target := target_ctu * CUS_PER_CTU + reference[u] % CUS_PER_CTU;
  if target < u then
    return target + 1;
  endif;
  return 0;
end;

function is_block_cu(u: cu_t): boolean;
begin
  return kind[u] != external;
end;

function earlier_block_work(u: cu_t): boolean;
begin
  for v: cu_t do
    if v < u & is_block_cu(v) & !merged[v] then
      return true;
    endif;
  endfor;
  return false;
end;

function buffers_in_use(): 0..CUS;
var n: 0..CUS;
begin
  n := 0;
  for v: cu_t do
    if kind[v] = ibc & ready[v] & !merged[v] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function external_complete(s: slot_t): boolean;
begin
  for v: cu_t do
    if cu_ctu(v) = owner[s] & kind[v] = external & !written_back[v] then
      return false;
    endif;
  endfor;
  return true;
end;

function release_allowed(s: slot_t): boolean;
begin
  if owner[s] = CTUS then
    return true;
  endif;
  if FAULT = 1 then
    return external_complete(s);
  endif;
  return written_count[s] >= announced_count[s];
end;

procedure window_write(u: cu_t);
var s: slot_t; p: pos_t;
begin
  s := ctu_slot(cu_ctu(u));
  p := u % CUS_PER_CTU;
  assert owner[s] = cu_ctu(u) "write lands in a slot owned by another CTU";
  data[s][p] := u + 1;
  if !written[s][p] then
    written[s][p] := true;
    written_count[s] := written_count[s] + 1;
  endif;
end;

procedure announce(u: cu_t);
var s: slot_t;
begin
  s := ctu_slot(cu_ctu(u));
  assert owner[s] = cu_ctu(u) "announcement before its CTU owns a slot";
  announced_count[s] := announced_count[s] + 1;
  expected[s][u % CUS_PER_CTU] := true;
end;

function all_done(): boolean;
begin
  if front != CTUS*(CUS_PER_CTU+1) | fifo_count != 0 then
    return false;
  endif;
  for v: cu_t do
    if (is_block_cu(v) & !merged[v]) | (kind[v] = external & !written_back[v]) then
      return false;
    endif;
  endfor;
  return true;
end;

-- streams
ruleset k0: kind_t; k1: kind_t; k2: kind_t; k3: kind_t; k4: kind_t; k5: kind_t do
startstate "stream"
  kind[0] := k0; kind[1] := k1; kind[2] := k2;
  kind[3] := k3; kind[4] := k4; kind[5] := k5;
  for u: cu_t do
    undefine reference[u];
    undefine prediction[u];
    ready[u] := false;
    merged[u] := false;
    written_back[u] := false;
  endfor;
  front := 0;
  for s: slot_t do
    owner[s] := CTUS;
    written_count[s] := 0;
    announced_count[s] := 0;
    for p: pos_t do
      written[s][p] := false;
      expected[s][p] := false;
      undefine data[s][p];
    endfor;
  endfor;
  releases := 0;
  undefine fifo;
  fifo_count := 0;
  output_next := 0;
  reference_error := false;
endstartstate;
endruleset;

-- block vectors are chosen when the stream is generated, once per IBC CU
ruleset u: cu_t; r: window_t do
rule "choose block vector"
  kind[u] = ibc & isundefined(reference[u]) & (u = 0 | kind[u-1] != ibc | !isundefined(reference[u-1]))
==>
  reference[u] := r;
endrule;
endruleset;

function references_chosen(): boolean;
begin
  for v: cu_t do
    if kind[v] = ibc & isundefined(reference[v]) then
      return false;
    endif;
  endfor;
  return true;
end;

-- in-order front
rule "ctu start"
  references_chosen() & front < CTUS*(CUS_PER_CTU+1) & is_ctu_start(front)
  & release_allowed(ctu_slot(command_ctu(front)))
==>
var s: slot_t;
begin
  s := ctu_slot(command_ctu(front));
  owner[s] := command_ctu(front);
  written_count[s] := 0;
  announced_count[s] := 0;
  for p: pos_t do
    written[s][p] := false;
    expected[s][p] := false;
  endfor;
  releases := releases + 1;
  front := front + 1;
endrule;

rule "external or palette"
  front < CTUS*(CUS_PER_CTU+1) & !is_ctu_start(front) & kind[command_cu(front)] != ibc
==>
  announce(command_cu(front));
  ready[command_cu(front)] := kind[command_cu(front)] = palette;
  front := front + 1;
endrule;

rule "ibc read"
  front < CTUS*(CUS_PER_CTU+1) & !is_ctu_start(front) & kind[command_cu(front)] = ibc
  & ((buffers_in_use() < 2 & earlier_block_work(command_cu(front)))
     | !earlier_block_work(command_cu(front)))
==>
var u: cu_t; s: slot_t; p: pos_t; legal: boolean; issue: boolean;
begin
  u := command_cu(front);
  s := reference[u] / CUS_PER_CTU;
  p := reference[u] % CUS_PER_CTU;
  if FAULT = 2 then
    legal := written[s][p] | expected[s][p];
    issue := written[s][p];
  else
    legal := expected[s][p];
    issue := expected[s][p] & written[s][p];
  endif;

  if !legal then
    prediction[u] := 0;
    reference_error := true;
  elsif issue then
    prediction[u] := data[s][p];
  endif;

  -- a legal group that is not written yet stalls the front
  if !legal | issue then
    assert prediction[u] = reference_value(u) "read does not return the latest write of its group";
    assert (prediction[u] = 0) = (reference_value(u) = 0) "reference error differs from the reference model";
    ready[u] := true;
    announce(u);
    front := front + 1;
  endif;
endrule;

-- output merge in decoding order
ruleset u: cu_t do
rule "merge"
  is_block_cu(u) & ready[u] & !merged[u] & fifo_count < FIFO_DEPTH
  & forall v: cu_t do (v < u & is_block_cu(v)) -> merged[v] endforall
==>
  fifo[fifo_count] := u;
  fifo_count := fifo_count + 1;
  merged[u] := true;
  window_write(u);
endrule;
endruleset;

-- output port, out_ready high
rule "output beat"
  fifo_count > 0
==>
  while output_next < CUS & !is_block_cu(output_next) do
    output_next := output_next + 1;
  endwhile;
  assert output_next < CUS & fifo[0] = output_next "output beat out of decoding order";
  output_next := output_next + 1;
  for i: fifo_index_t do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i+1];
    else
      undefine fifo[i];
    endif;
  endfor;
  fifo_count := fifo_count - 1;
endrule;

-- core
ruleset u: cu_t do
rule "core write-back"
  kind[u] = external & !written_back[u] & releases > cu_ctu(u)
==>
  assert owner[ctu_slot(cu_ctu(u))] = cu_ctu(u) "write-back into a slot its CTU does not own";
  window_write(u);
  written_back[u] := true;
endrule;
endruleset;

invariant "counts within the slot"
  forall s: slot_t do written_count[s] <= CUS_PER_CTU & announced_count[s] <= CUS_PER_CTU endforall;

liveness "every CU completes"
  all_done();
