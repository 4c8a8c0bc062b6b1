-- Segment protocol of the shared buffer

const
  INGRESSES : 2;
  EGRESSES : 2;
  SEGMENTS : 4;
  POSITIONS : 2;
  WORDS : 4;
  FRAMES : 2;
  TOTAL_FRAMES : 3;
  TAGS : 4;
  FIRST_TAG : 3;
  QUEUE_DEPTH : 2;
  SEG_LIMIT : 3;

  -- Protocol rules that a failing run turns off
  HEAD_REFERENCE : true;
  THREE_WAY_COMPARE : true;
  LINK_WALK : true;
  LINK_AFTER_COMMIT : true;
  RELEASE_AFTER_NEXT : true;

  -- Keep the link entry of a freed segment, as the RAM does
  STALE_LINKS : false;

  LAST_INDEX : WORDS / POSITIONS;

type
  Ingress : scalarset(INGRESSES);
  Egress : scalarset(EGRESSES);
  Segment : scalarset(SEGMENTS);
  Tag : 0..TAGS-1;
  Seq : 0..FRAMES-1;
  Position : 0..WORDS;
  Offset : 0..POSITIONS-1;
  Index : 0..LAST_INDEX;
  Count : 0..7;

  Word : record
    src : Ingress;
    seq : Seq;
    pos : Position;
    len : Position;
  end;

  Descriptor : record
    head : Segment;
    src : Ingress;
    tag : Tag;
    seq : Seq;
  end;

  DescriptorQueue : record
    level : 0..QUEUE_DEPTH;
    entry : array[0..QUEUE_DEPTH-1] of Descriptor;
  end;

  IngressState : record
    -- Segment in hand and its allocation request
    hand : Segment;
    alloc_req : boolean;
    keep : Segment;
    started : 0..FRAMES;

    -- Frame being received
    active : boolean;
    seq : Seq;
    tag : Tag;
    head : Segment;
    lookup_req : boolean;
    answered : boolean;
    mask : array[Egress] of boolean;
    ndest : 0..EGRESSES;
    tail : Segment;
    tail_index : Index;
    link_req : boolean;
    next : Segment;

    -- Frame status
    fs_tag : Tag;
    fs_count : Position;
    fs_seg : Segment;
    fs_done : boolean;

    -- Published frame waiting for its end record
    er_pending : boolean;
    er_head : Segment;
    er_seq : Seq;
  end;

  EgressState : record
    busy : boolean;
    desc : Descriptor;
    mode : enum {WAITING, OPEN, STORED};
    known : boolean;
    length : Position;
    position : 0..WORDS+1;
    seg : Segment;
    index : Index;
    holding : boolean;
    next_req : boolean;
  end;

var
  ingress : array[Ingress] of IngressState;
  egress : array[Egress] of EgressState;
  queue : array[Egress] of DescriptorQueue;

  -- Segment manager and buffer
  free_list : array[Segment] of boolean;
  ref_count : array[Segment] of Count;
  link_ram : array[Segment] of Segment;
  buffer : array[Segment] of array[Offset] of Word;
  share : array[Egress] of 0..SEGMENTS;
  offered : 0..TOTAL_FRAMES;

  -- Observer state, not part of the design
  owner_src : array[Segment] of Ingress;
  owner_seq : array[Segment] of Seq;
  egress_ref : array[Segment] of array[Egress] of boolean;
  ingress_ref : array[Segment] of boolean;

-- Tag arithmetic

function tag_plus(t : Tag; n : 0..1) : Tag;
begin
  return (t + n) % TAGS;
end;

function tag_distance(t : Tag; u : Tag) : Tag;
begin
  return (t + TAGS - u) % TAGS;
end;

-- Ownership

function owned_by(s : Segment; i : Ingress; q : Seq) : boolean;
begin
  return !isundefined(owner_src[s]) & owner_src[s] = i & owner_seq[s] = q;
end;

function holders(s : Segment) : 0..EGRESSES+1;
var n : 0..EGRESSES+1;
begin
  n := 0;
  for e : Egress do
    if egress_ref[s][e] then
      n := n + 1;
    endif;
  endfor;
  if ingress_ref[s] then
    n := n + 1;
  endif;
  return n;
end;

function held_for(e : Egress) : 0..SEGMENTS;
var n : 0..SEGMENTS;
begin
  n := 0;
  for s : Segment do
    if egress_ref[s][e] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function free_list_empty() : boolean;
begin
  return forall s : Segment do !free_list[s] endforall;
end;

-- Decrement taken by the count pipeline

procedure apply_dec(s : Segment);
begin
  assert ref_count[s] > 0 "reference count below zero";
  ref_count[s] := ref_count[s] - 1;
  if ref_count[s] = 0 then
    assert holders(s) = 0 "segment freed while referenced";
    free_list[s] := true;
    undefine owner_src[s];
    undefine owner_seq[s];
    undefine buffer[s];
    if !STALE_LINKS then
      undefine link_ram[s];
    endif;
  endif;
end;

-- Egress decisions

function open_here(e : Egress) : boolean;
begin
  return ingress[egress[e].desc.src].fs_tag = egress[e].desc.tag;
end;

function finished_reading(e : Egress) : boolean;
begin
  return egress[e].known & egress[e].position > egress[e].length;
end;

function readable(e : Egress) : boolean;
begin
  alias eg : egress[e]; ig : ingress[egress[e].desc.src] do
    if eg.position = 0 then
      return eg.mode = STORED;
    elsif eg.known then
      return eg.position <= eg.length;
    else
      return eg.mode = OPEN & open_here(e) & eg.position <= ig.fs_count;
    endif;
  endalias;
end;

function needs_next(e : Egress) : boolean;
begin
  alias eg : egress[e] do
    return eg.index < LAST_INDEX
      & eg.position / POSITIONS = eg.index + 1
      & (!eg.known | eg.position <= eg.length);
  endalias;
end;

-- 0 waits, 1 takes fs_seg, 2 reads the link RAM
function next_source(e : Egress) : 0..2;
begin
  alias eg : egress[e]; ig : ingress[egress[e].desc.src] do
    if eg.mode = OPEN & open_here(e) & ig.fs_count / POSITIONS = eg.index + 1 then
      return 1;
    elsif eg.mode = STORED then
      return 2;
    elsif !LINK_WALK then
      return 0;
    elsif eg.known | !LINK_AFTER_COMMIT then
      return 2;
    elsif open_here(e) & ig.fs_count >= eg.position then
      return 2;
    else
      return 0;
    endif;
  endalias;
end;

procedure classify(e : Egress);
var distance : Tag;
begin
  alias eg : egress[e]; d : egress[e].desc; ig : ingress[egress[e].desc.src] do
    distance := tag_distance(d.tag, ig.fs_tag);
    if distance = 0 then
      assert (ig.er_pending & ig.er_seq = d.seq)
           | (!ig.er_pending & ig.active & ig.seq = d.seq)
        "egress takes another frame as open";
      cover "egress takes an open frame" true;
      eg.mode := OPEN;
      eg.position := 1;
      eg.known := ig.fs_done;
      if ig.fs_done then
        eg.length := ig.fs_count;
      endif;
    elsif distance = 1 & THREE_WAY_COMPARE then
      cover "descriptor arrives before its frame opens" true;
      eg.mode := WAITING;
    else
      assert !(ig.er_pending & ig.er_seq = d.seq) & !(ig.active & ig.seq = d.seq)
        "egress takes an unopened frame as stored";
      cover "egress takes a stored frame" true;
      eg.mode := STORED;
      eg.position := 0;
      eg.known := false;
    endif;
    if eg.mode != WAITING then
      eg.seg := d.head;
      eg.index := 0;
      eg.holding := true;
    endif;
  endalias;
end;

procedure release(e : Egress);
begin
  alias eg : egress[e] do
    egress_ref[eg.seg][e] := false;
    assert share[e] > 0 "buffer share below zero";
    share[e] := share[e] - 1;
    apply_dec(eg.seg);
    eg.holding := false;
  endalias;
end;

procedure move_to(e : Egress; s : Segment);
begin
  alias eg : egress[e] do
    if eg.holding then
      release(e);
    endif;
    eg.seg := s;
    eg.index := eg.index + 1;
    eg.holding := true;
    cover "egress reaches the third segment of a frame" eg.index = 2;
  endalias;
end;

-- Ingress steps

procedure end_frame(i : Ingress);
begin
  alias ig : ingress[i] do
    ig.active := false;
    undefine ig.seq;
    undefine ig.tag;
    undefine ig.head;
    ig.answered := false;
    undefine ig.mask;
    undefine ig.ndest;
    undefine ig.tail;
    undefine ig.tail_index;
  endalias;
end;

procedure publish(i : Ingress);
begin
  alias ig : ingress[i] do
    ig.fs_done := true;

    -- Every egress on this open frame latches the end record from fsi
    for e : Egress do
      if egress[e].busy & egress[e].mode = OPEN & egress[e].desc.src = i
         & egress[e].desc.tag = ig.fs_tag & !egress[e].known then
        egress[e].known := true;
        egress[e].length := ig.fs_count;
      endif;
    endfor;

    ig.er_pending := true;
    ig.er_head := ig.head;
    ig.er_seq := ig.seq;
    end_frame(i);
  endalias;
end;

procedure commit(i : Ingress);
var p : Position;
begin
  alias ig : ingress[i] do
    p := ig.fs_count + 1;
    assert owned_by(ig.tail, i, ig.seq) "ingress writes a segment it does not own";
    buffer[ig.tail][p % POSITIONS].src := i;
    buffer[ig.tail][p % POSITIONS].seq := ig.seq;
    buffer[ig.tail][p % POSITIONS].pos := p;
    undefine buffer[ig.tail][p % POSITIONS].len;
    ig.fs_count := p;
    ig.fs_seg := ig.tail;
  endalias;
end;

procedure drop_frame(i : Ingress);
begin
  alias ig : ingress[i] do
    -- The head stays with the ingress for its next frame
    ig.keep := ig.head;
    undefine owner_src[ig.head];
    undefine owner_seq[ig.head];
    undefine buffer[ig.head];
    if !ig.er_pending then
      ig.fs_count := 0;
      undefine ig.fs_seg;
    endif;
    end_frame(i);
  endalias;
end;

-- Allocation

ruleset i : Ingress; s : Segment do
  rule "top grants a segment"
    ingress[i].alloc_req & free_list[s]
  ==>
  begin
    assert ref_count[s] = 0 & holders(s) = 0 "segment allocated while referenced";
    if !isundefined(ingress[i].hand) then
      error "allocation answer not expected";
    endif;
    free_list[s] := false;
    ingress[i].alloc_req := false;
    ingress[i].hand := s;
  end;
endruleset;

-- Frame start and lookup

ruleset i : Ingress do
  rule "ingress starts a frame"
    !ingress[i].active & ingress[i].started < FRAMES & offered < TOTAL_FRAMES
  ==>
  begin
    offered := offered + 1;
    alias ig : ingress[i] do
      ig.seq := ig.started;
      ig.started := ig.started + 1;
      if !isundefined(ig.keep) then
        cover "frame reuses the head kept from the last one" true;
        ig.head := ig.keep;
        undefine ig.keep;
      elsif !isundefined(ig.hand) then
        ig.head := ig.hand;
        undefine ig.hand;
        assert !ig.alloc_req "second allocation request";
        ig.alloc_req := true;
      endif;

      -- Drop the frame when no head is in hand
      if isundefined(ig.head) then
        cover "frame dropped for want of a head" true;
        undefine ig.seq;
      else
        ig.active := true;
        ig.tag := tag_plus(ig.fs_tag, ig.er_pending ? 1 : 0);
        owner_src[ig.head] := i;
        owner_seq[ig.head] := ig.seq;
        ig.tail := ig.head;
        ig.tail_index := 0;
        ig.answered := false;
        ig.lookup_req := true;
      endif;
    endalias;
  end;
endruleset;

ruleset i : Ingress; e1 : Egress; e2 : Egress; e3 : Egress do
  rule "top decides and answers the lookup"
    ingress[i].lookup_req
  ==>
  var n : 0..EGRESSES;
  begin
    alias ig : ingress[i] do
      if !ig.active | ig.answered then
        error "lookup answer not expected";
      endif;
      assert ref_count[ig.head] = 0 & owned_by(ig.head, i, ig.seq)
        "decision on a segment that is not a fresh head";
      n := 0;
      for e : Egress do
        ig.mask[e] := (e = e1 | e = e2 | e = e3)
          & queue[e].level < QUEUE_DEPTH & share[e] < SEG_LIMIT;
        if ig.mask[e] then
          n := n + 1;
        endif;
        cover "decision refuses a full queue"
          (e = e1 | e = e2 | e = e3) & queue[e].level = QUEUE_DEPTH;
        cover "decision refuses a destination at its share limit"
          (e = e1 | e = e2 | e = e3) & share[e] >= SEG_LIMIT;
      endfor;
      cover "multicast to two egresses" n = 2;
      ig.lookup_req := false;

      -- Set the head's count before any descriptor leaves
      if n = 0 then
        cover "frame without destination keeps its head" true;
        drop_frame(i);
      else
        if HEAD_REFERENCE then
          ref_count[ig.head] := n + 1;
          ingress_ref[ig.head] := true;
        else
          ref_count[ig.head] := n;
        endif;
        for e : Egress do
          if ig.mask[e] then
            egress_ref[ig.head][e] := true;
            share[e] := share[e] + 1;
            queue[e].entry[queue[e].level].head := ig.head;
            queue[e].entry[queue[e].level].src := i;
            queue[e].entry[queue[e].level].tag := ig.tag;
            queue[e].entry[queue[e].level].seq := ig.seq;
            queue[e].level := queue[e].level + 1;
          endif;
        endfor;
        ig.answered := true;
        ig.ndest := n;
      endif;
    endalias;
  end;
endruleset;

-- Words and links

ruleset i : Ingress do
  rule "ingress commits a word"
    ingress[i].active & !ingress[i].er_pending
    & ingress[i].fs_count + 1 < WORDS
    & (ingress[i].fs_count + 1) / POSITIONS = ingress[i].tail_index
  ==>
  begin
    commit(i);
  end;

  rule "ingress commits the last word and publishes"
    ingress[i].active & !ingress[i].er_pending & ingress[i].answered
    & (ingress[i].fs_count + 1) / POSITIONS = ingress[i].tail_index
  ==>
  begin
    commit(i);
    publish(i);
  end;

  rule "ingress links the next segment"
    ingress[i].active & !ingress[i].er_pending & ingress[i].answered
    & (ingress[i].fs_count + 1) / POSITIONS = ingress[i].tail_index + 1
    & !ingress[i].link_req
    & !isundefined(ingress[i].hand)
  ==>
  begin
    alias ig : ingress[i] do
      ig.next := ig.hand;
      undefine ig.hand;
      assert !ig.alloc_req "second allocation request";
      ig.alloc_req := true;
      owner_src[ig.next] := i;
      owner_seq[ig.next] := ig.seq;
      ig.link_req := true;
    endalias;
  end;

  rule "ingress cuts the frame short"
    ingress[i].active & !ingress[i].er_pending & ingress[i].answered
    & (ingress[i].fs_count + 1) / POSITIONS = ingress[i].tail_index + 1
    & !ingress[i].link_req
    & isundefined(ingress[i].hand)
    & free_list_empty()
  ==>
  begin
    cover "frame cut short for want of a segment" true;
    publish(i);
  end;

  rule "top links and acknowledges"
    ingress[i].link_req
  ==>
  begin
    alias ig : ingress[i] do
      if !ig.active | isundefined(ig.next) then
        error "link acknowledge not expected";
      endif;
      assert ref_count[ig.next] = 0 & !free_list[ig.next]
        "link message for a segment that is not fresh";
      link_ram[ig.tail] := ig.next;
      ref_count[ig.next] := ig.ndest;
      for e : Egress do
        if ig.mask[e] then
          egress_ref[ig.next][e] := true;
          share[e] := share[e] + 1;
        endif;
      endfor;
      ig.link_req := false;
      ig.tail := ig.next;
      ig.tail_index := ig.tail_index + 1;
      undefine ig.next;
    endalias;
  end;

  rule "ingress writes the end record"
    ingress[i].er_pending
  ==>
  begin
    alias ig : ingress[i] do
      assert owned_by(ig.er_head, i, ig.er_seq)
        "end record written into a segment that the frame does not own";
      buffer[ig.er_head][0].src := i;
      buffer[ig.er_head][0].seq := ig.er_seq;
      buffer[ig.er_head][0].pos := 0;
      buffer[ig.er_head][0].len := ig.fs_count;

      -- Advance the tag, then release the head
      ig.fs_tag := tag_plus(ig.fs_tag, 1);
      ig.fs_done := false;
      ig.fs_count := 0;
      undefine ig.fs_seg;
      if HEAD_REFERENCE then
        ingress_ref[ig.er_head] := false;
        apply_dec(ig.er_head);
      endif;
      ig.er_pending := false;
      undefine ig.er_head;
      undefine ig.er_seq;
    endalias;
  end;
endruleset;

-- Egress

ruleset e : Egress do
  rule "egress takes a descriptor"
    !egress[e].busy & queue[e].level > 0
  ==>
  begin
    alias eg : egress[e]; q : queue[e] do
      -- Frames of one source leave in order
      for k := 1 to QUEUE_DEPTH-1 do
        if k < q.level then
          assert q.entry[k].src != q.entry[0].src | q.entry[k].seq > q.entry[0].seq
            "frames of one source out of order";
        endif;
      endfor;

      eg.busy := true;
      eg.desc := q.entry[0];
      for k := 0 to QUEUE_DEPTH-2 do
        if k + 1 < q.level then
          q.entry[k] := q.entry[k+1];
        else
          undefine q.entry[k];
        endif;
      endfor;
      undefine q.entry[QUEUE_DEPTH-1];
      q.level := q.level - 1;

      classify(e);
    endalias;
  end;

  rule "egress compares the tag again"
    egress[e].busy & egress[e].mode = WAITING
    & tag_distance(egress[e].desc.tag, ingress[egress[e].desc.src].fs_tag) != 1
  ==>
  begin
    classify(e);
  end;

  rule "egress reads the committed positions of its segment"
    egress[e].busy & egress[e].mode != WAITING
    & egress[e].position <= WORDS
    & egress[e].position / POSITIONS = egress[e].index
    & readable(e)
  ==>
  begin
    alias eg : egress[e]; d : egress[e].desc do
      assert owned_by(eg.seg, d.src, d.seq) & egress_ref[eg.seg][e]
        "egress reads a segment that is free or reallocated";

      -- Read every committed position up to the end of the segment
      while eg.position <= WORDS & eg.position / POSITIONS = eg.index & readable(e) do
        alias w : buffer[eg.seg][eg.position % POSITIONS] do
          assert !isundefined(w.src) & w.src = d.src & w.seq = d.seq & w.pos = eg.position
            "egress reads a word of another frame or position";
          if eg.position = 0 then
            eg.known := true;
            eg.length := w.len;
          endif;
        endalias;
        eg.position := eg.position + 1;
      endwhile;
    endalias;
  end;

  rule "egress finds the next segment"
    egress[e].busy & egress[e].mode != WAITING
    & needs_next(e) & !egress[e].next_req
    & next_source(e) != 0
  ==>
  begin
    if next_source(e) = 1 then
      cover "egress takes the next segment from fs_seg" true;
      move_to(e, ingress[egress[e].desc.src].fs_seg);
    else
      cover "egress walks the link RAM of an open frame" egress[e].mode = OPEN;
      egress[e].next_req := true;
    endif;
  end;

  rule "top answers the link RAM read"
    egress[e].next_req
  ==>
  begin
    alias eg : egress[e]; d : egress[e].desc do
      if !eg.busy | !needs_next(e) then
        error "link RAM data not expected";
      endif;
      if !STALE_LINKS then
        assert owned_by(eg.seg, d.src, d.seq)
          "egress reads the link of a segment that is free or reallocated";
      endif;
      assert !isundefined(link_ram[eg.seg]) & owned_by(link_ram[eg.seg], d.src, d.seq)
        "egress reads a link entry that its frame has not written";
      eg.next_req := false;
      move_to(e, link_ram[eg.seg]);
    endalias;
  end;

  rule "egress releases a segment early"
    !RELEASE_AFTER_NEXT
    & egress[e].busy & egress[e].mode != WAITING & egress[e].holding
    & (egress[e].position / POSITIONS > egress[e].index | finished_reading(e))
  ==>
  begin
    release(e);
  end;

  rule "egress ends the frame"
    egress[e].busy & egress[e].mode != WAITING
    & finished_reading(e) & !egress[e].next_req
  ==>
  begin
    alias eg : egress[e] do
      if eg.holding then
        release(e);
      endif;
      eg.busy := false;
      undefine eg.desc;
      undefine eg.mode;
      undefine eg.known;
      undefine eg.length;
      undefine eg.position;
      undefine eg.seg;
      undefine eg.index;
      undefine eg.holding;
    endalias;
  end;
endruleset;

-- End of traffic

function all_done() : boolean;
begin
  return offered = TOTAL_FRAMES
       & (forall i : Ingress do
            !ingress[i].active & !ingress[i].er_pending
          endforall)
       & (forall e : Egress do
            !egress[e].busy & queue[e].level = 0
          endforall);
end;

rule "all frames done"
  all_done()
==>
begin
  cover "all frames done" true;
end;

startstate
begin
  offered := 0;
  for s : Segment do
    free_list[s] := true;
    ref_count[s] := 0;
    undefine link_ram[s];
    undefine buffer[s];
    undefine owner_src[s];
    undefine owner_seq[s];
    ingress_ref[s] := false;
    for e : Egress do
      egress_ref[s][e] := false;
    endfor;
  endfor;

  -- Each ingress asks for its first segment after reset
  for i : Ingress do
    undefine ingress[i];
    ingress[i].alloc_req := true;
    ingress[i].started := 0;
    ingress[i].active := false;
    ingress[i].lookup_req := false;
    ingress[i].answered := false;
    ingress[i].link_req := false;
    ingress[i].fs_tag := FIRST_TAG;
    ingress[i].fs_count := 0;
    ingress[i].fs_done := false;
    ingress[i].er_pending := false;
  endfor;

  for e : Egress do
    undefine egress[e];
    egress[e].busy := false;
    egress[e].next_req := false;
    queue[e].level := 0;
    undefine queue[e].entry;
    share[e] := 0;
  endfor;
end;

-- Invariants

invariant "reference count equals the references held"
  forall s : Segment do
    ref_count[s] = holders(s)
  endforall;

invariant "free segments are unowned"
  forall s : Segment do
    free_list[s] -> (ref_count[s] = 0 & isundefined(owner_src[s]))
  endforall;

invariant "buffer share equals the segments held"
  forall e : Egress do
    share[e] = held_for(e)
  endforall;

invariant "all segments free when all frames are done"
  all_done() ->
    forall s : Segment do
      free_list[s]
      | exists i : Ingress do
          (!isundefined(ingress[i].hand) & ingress[i].hand = s)
          | (!isundefined(ingress[i].keep) & ingress[i].keep = s)
        endexists
    endforall;
