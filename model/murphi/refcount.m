-- Reference count pipeline of the segment manager

const
  SEGMENTS : 2;
  PARTITIONS : 4;
  DEC_DEPTH : 2;
  MAX_SET : 4;

  -- The pending count is passed to the next operation on the same segment
  FORWARDING : true;

type
  Segment : scalarset(SEGMENTS);
  Partition : 0..PARTITIONS-1;
  Count : 0..7;

  Operation : record
    valid : boolean;
    set : boolean;
    seg : Segment;
    value : Count;
  end;

  DecrementQueue : record
    level : 0..DEC_DEPTH;
    entry : array[0..DEC_DEPTH-1] of Segment;
  end;

  Phase : enum {FREE, SETTING, ACTIVE};

var
  -- Design
  ram : array[Segment] of Count;
  read_stage : Operation;
  write_stage : Operation;
  decision : Operation;
  link_req : array[Partition] of Operation;
  dec_queue : array[Partition] of DecrementQueue;
  pointer : Partition;

  -- Inputs of the current cycle
  sent_this_cycle : array[Partition] of boolean;

  -- Observer state, not part of the design
  phase : array[Segment] of Phase;
  references : array[Segment] of 0..MAX_SET;
  issued : array[Segment] of 0..MAX_SET;
  applied : array[Segment] of 0..MAX_SET;

-- Select the decision set, then a link set, then a decrement in rotation

procedure select_operation(var selected : Operation);
var p : Partition; found : boolean;
begin
  undefine selected;
  selected.valid := false;
  if decision.valid then
    cover "link message waits behind a decision set"
      exists q : Partition do link_req[q].valid endexists;
    selected := decision;
    undefine decision;
    decision.valid := false;
  else
    found := false;
    for q : Partition do
      if !found & link_req[q].valid then
        selected := link_req[q];
        undefine link_req[q];
        link_req[q].valid := false;
        found := true;
      endif;
    endfor;
    for k := 0 to PARTITIONS-1 do
      p := (pointer + k) % PARTITIONS;
      if !found & dec_queue[p].level > 0 then
        selected.valid := true;
        selected.set := false;
        selected.seg := dec_queue[p].entry[0];
        for j := 0 to DEC_DEPTH-2 do
          if j + 1 < dec_queue[p].level then
            dec_queue[p].entry[j] := dec_queue[p].entry[j+1];
          else
            undefine dec_queue[p].entry[j];
          endif;
        endfor;
        undefine dec_queue[p].entry[DEC_DEPTH-1];
        dec_queue[p].level := dec_queue[p].level - 1;
        pointer := (p + 1) % PARTITIONS;
        found := true;
      endif;
    endfor;
  endif;
  cover "decrement waits behind a set"
    selected.valid & selected.set
    & exists q : Partition do dec_queue[q].level > 0 endexists;
end;

-- Check the value written against the references still held

procedure observe_write(s : Segment; set : boolean; written : Count);
begin
  if set then
    assert phase[s] = SETTING "set of a segment that is not being set";
    assert written = references[s] "set writes the wrong count";
    cover "count set to four" written = 4;
    phase[s] := ACTIVE;
  else
    assert phase[s] = ACTIVE "decrement of a free segment";
    assert applied[s] < references[s] "more decrements than references";
    applied[s] := applied[s] + 1;
    assert written = references[s] - applied[s] "decrement lost";

    -- Free exactly when the last reference goes
    if written = 0 then
      phase[s] := FREE;
      undefine references[s];
      undefine issued[s];
      undefine applied[s];
    endif;
  endif;
end;

-- Inputs

ruleset s : Segment; v : 1..MAX_SET do
  rule "decision sets a head"
    !decision.valid & phase[s] = FREE
  ==>
  begin
    decision.valid := true;
    decision.set := true;
    decision.seg := s;
    decision.value := v;
    phase[s] := SETTING;
    references[s] := v;
    issued[s] := 0;
    applied[s] := 0;
  end;
endruleset;

ruleset p : Partition; s : Segment; v : 1..MAX_SET do
  rule "ingress sends a link message"
    !link_req[p].valid & phase[s] = FREE
  ==>
  begin
    link_req[p].valid := true;
    link_req[p].set := true;
    link_req[p].seg := s;
    link_req[p].value := v;
    phase[s] := SETTING;
    references[s] := v;
    issued[s] := 0;
    applied[s] := 0;
  end;
endruleset;

ruleset p : Partition; s : Segment do
  rule "partition sends a decrement"
    !sent_this_cycle[p] & dec_queue[p].level < DEC_DEPTH
    & phase[s] = ACTIVE & issued[s] < references[s]
  ==>
  begin
    dec_queue[p].entry[dec_queue[p].level] := s;
    dec_queue[p].level := dec_queue[p].level + 1;
    issued[s] := issued[s] + 1;
    sent_this_cycle[p] := true;
  end;
endruleset;

-- One core clock edge

rule "clock edge"
  true
==>
var written : Count; base : Count; next_write : Operation; pair : boolean;
begin
  undefine next_write;
  next_write.valid := false;

  -- Write stage computes from the count it read or was forwarded
  if write_stage.valid then
    if write_stage.set then
      written := write_stage.value;
    else
      assert write_stage.value > 0 "reference count below zero";
      written := write_stage.value - 1;
    endif;
  endif;

  pair := read_stage.valid & write_stage.valid & !read_stage.set & !write_stage.set
          & read_stage.seg = write_stage.seg;
  cover "decrements of one segment in consecutive cycles" pair;

  -- Read stage sees the RAM before this edge's write
  if read_stage.valid then
    next_write := read_stage;
    if !read_stage.set then
      if FORWARDING & write_stage.valid & write_stage.seg = read_stage.seg then
        base := written;
      else
        base := ram[read_stage.seg];
      endif;
      next_write.value := base;
    endif;
  endif;

  if write_stage.valid then
    ram[write_stage.seg] := written;
    observe_write(write_stage.seg, write_stage.set, written);
  endif;

  write_stage := next_write;
  select_operation(read_stage);
  cover "three decrements of one segment in consecutive cycles"
    pair & read_stage.valid & !read_stage.set & read_stage.seg = write_stage.seg;

  for p : Partition do
    sent_this_cycle[p] := false;
  endfor;
end;

startstate
begin
  for s : Segment do
    ram[s] := 0;
    phase[s] := FREE;
    undefine references[s];
    undefine issued[s];
    undefine applied[s];
  endfor;
  undefine read_stage;
  read_stage.valid := false;
  undefine write_stage;
  write_stage.valid := false;
  undefine decision;
  decision.valid := false;
  for p : Partition do
    undefine link_req[p];
    link_req[p].valid := false;
    dec_queue[p].level := 0;
    undefine dec_queue[p].entry;
    sent_this_cycle[p] := false;
  endfor;
  pointer := 0;
end;

-- Invariants

invariant "free segments have a zero count"
  forall s : Segment do
    phase[s] = FREE -> ram[s] = 0
  endforall;

invariant "count equals the references not yet taken"
  forall s : Segment do
    phase[s] = ACTIVE -> ram[s] = references[s] - applied[s]
  endforall;
