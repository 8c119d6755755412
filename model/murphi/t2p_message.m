-- -----------------------------------------------------------------------------
-- t2p_message.m : dispatcher, decoders, reorder pool, AXI read drain
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes
-- =============================================================================
const
  DECODERS      : 2;
  PRECINCTS     : 3;
  LAYERS        : 2;
  RECORDS       : 2;       -- records per packet at most, the last one flagged
  CHUNKS        : 3;
  ENTRIES       : 2;       -- records per chunk
  BEATS         : 2;       -- beats of every burst
  MARKER_BURSTS : 1;       -- header fetches before the dispatcher starts
  RESETS        : 1;       -- core resets (alone or with the fabric) per run
  IDS           : DECODERS + 1;
  DEPTH         : 4;       -- bursts the fabric holds per ID

  -- Behaviour of the plan before the second review, for the mutant runs
  PLAN_AR_RESET    : false;  -- core reset clears the AR output register
  PLAN_COUNT_RESET : false;  -- core reset with presetn clears the burst counts

type
  decoder_t  : 0..DECODERS-1;
  precinct_t : 0..PRECINCTS-1;
  layer_t    : 0..LAYERS-1;
  index_t    : 0..RECORDS-1;
  chunk_t    : 0..CHUNKS-1;
  entry_t    : 0..ENTRIES-1;
  fill_t     : 0..ENTRIES;
  id_t       : 0..IDS-1;
  half_t     : 0..1;
  epoch_t    : 0..RESETS;
  beats_t    : 0..BEATS;
  depth_t    : 0..DEPTH;

  record_t : record
    precinct : precinct_t;
    layer    : layer_t;
    index    : index_t;
    last     : boolean;
    epoch    : epoch_t;
  end;

  -- Ghost fields say who asked for a burst; the design does not carry them.
  burst_t : record
    epoch : epoch_t;
    half  : half_t;
    beats : beats_t;
  end;

  half_state_t : enum { H_FREE, H_REQUEST, H_FETCH, H_READY };

  half_buffer_t : record
    state    : half_state_t;
    precinct : precinct_t;
    layer    : layer_t;
    beats    : beats_t;
    next     : index_t;
  end;

  decoder_state_t : record
    queue       : array [half_t] of precinct_t;
    queued      : 0..2;
    issued      : array [half_t] of 0..LAYERS;
    half        : array [half_t] of half_buffer_t;
    head        : half_t;
    used        : 0..2;
    request     : boolean;
    request_to  : half_t;
    out_valid   : boolean;
    out         : record_t;
  end;

  marker_state_t : enum { M_REQUEST, M_WAIT, M_FETCH, M_DONE };

  ar_t : record
    valid  : boolean;
    id     : id_t;
    burst  : burst_t;
    orphan : boolean;
  end;

-- =============================================================================
-- State
-- =============================================================================
var
  epoch      : epoch_t;
  resets     : 0..RESETS;

  -- marker reader
  marker     : marker_state_t;
  marker_got : 0..MARKER_BURSTS;
  marker_left: beats_t;

  -- dispatcher
  next_assign : 0..PRECINCTS;
  owner       : array [precinct_t] of decoder_t;

  decoder : array [decoder_t] of decoder_state_t;

  -- reorder pool
  chunk_data : array [chunk_t] of array [entry_t] of record_t;
  chunk_wr   : array [chunk_t] of fill_t;
  chunk_rd   : array [chunk_t] of fill_t;
  chunk_free : array [chunk_t] of boolean;
  list       : array [decoder_t] of array [chunk_t] of chunk_t;
  list_n     : array [decoder_t] of 0..CHUNKS;

  -- merge
  expect_p : 0..PRECINCTS;
  expect_l : layer_t;
  expect_i : index_t;

  -- AXI read unit and fabric
  ar          : ar_t;
  outstanding : array [id_t] of depth_t;
  stale       : array [id_t] of depth_t;
  fabric      : array [id_t] of array [0..DEPTH-1] of burst_t;
  fabric_n    : array [id_t] of depth_t;

-- =============================================================================
-- Helpers
-- =============================================================================
function free_chunks() : 0..CHUNKS;
var n : 0..CHUNKS;
begin
  n := 0;
  for c : chunk_t do
    if chunk_free[c] then n := n + 1; endif;
  endfor;
  return n;
end;

function owner_defined() : boolean;
begin
  return expect_p < PRECINCTS & !isundefined(owner[expect_p]);
end;

function is_owner(d : decoder_t) : boolean;
begin
  return owner_defined() & owner[expect_p] = d;
end;

function buffered(d : decoder_t) : boolean;
begin
  if list_n[d] = 0 then return false; endif;
  return chunk_rd[list[d][0]] < chunk_wr[list[d][0]];
end;

function prec_ready(d : decoder_t) : boolean;
begin
  return decoder[d].queued = 0
       | (decoder[d].queued = 1 & decoder[d].issued[0] = LAYERS);
end;

procedure clear_half(d : decoder_t; h : half_t);
begin
  decoder[d].half[h].state := H_FREE;
  undefine decoder[d].half[h].precinct;
  undefine decoder[d].half[h].layer;
  undefine decoder[d].half[h].beats;
  undefine decoder[d].half[h].next;
end;

procedure clear_decoder(d : decoder_t);
begin
  undefine decoder[d].queue;
  decoder[d].queued := 0;
  undefine decoder[d].issued;
  for h : half_t do clear_half(d, h); endfor;
  decoder[d].head := 0;
  decoder[d].used := 0;
  decoder[d].request := false;
  undefine decoder[d].request_to;
  decoder[d].out_valid := false;
  undefine decoder[d].out;
end;

procedure clear_core();
begin
  marker := M_REQUEST;
  marker_got := 0;
  undefine marker_left;
  next_assign := 0;
  undefine owner;
  for d : decoder_t do clear_decoder(d); endfor;
  undefine chunk_data;
  for c : chunk_t do
    chunk_wr[c] := 0;
    chunk_rd[c] := 0;
    chunk_free[c] := true;
  endfor;
  undefine list;
  for d : decoder_t do list_n[d] := 0; endfor;
  expect_p := 0;
  expect_l := 0;
  expect_i := 0;
end;

procedure clear_fabric_side();
begin
  ar.valid := false;
  undefine ar.id;
  undefine ar.burst;
  ar.orphan := false;
  for i : id_t do
    outstanding[i] := 0;
    stale[i] := 0;
    fabric_n[i] := 0;
  endfor;
  undefine fabric;
end;

procedure fabric_push(i : id_t; b : burst_t);
begin
  assert fabric_n[i] < DEPTH "fabric depth too small for the model";
  fabric[i][fabric_n[i]] := b;
  fabric_n[i] := fabric_n[i] + 1;
end;

procedure fabric_pop(i : id_t);
begin
  for k : 0..DEPTH-2 do
    if k + 1 < fabric_n[i] then
      fabric[i][k] := fabric[i][k + 1];
    endif;
  endfor;
  fabric_n[i] := fabric_n[i] - 1;
  undefine fabric[i][fabric_n[i]];
end;

procedure release(r : record_t);
begin
  assert r.epoch = epoch "record of an earlier frame released";
  assert r.precinct = expect_p & r.layer = expect_l & r.index = expect_i
         "record released out of codestream order";
  if r.last then
    expect_i := 0;
    if expect_l = LAYERS - 1 then
      expect_l := 0;
      expect_p := expect_p + 1;
    else
      expect_l := expect_l + 1;
    endif;
  else
    assert expect_i < RECORDS - 1 "packet without an end record";
    expect_i := expect_i + 1;
  endif;
end;

-- =============================================================================
-- Resets
-- =============================================================================
startstate "reset"
begin
  epoch := 0;
  resets := 0;
  clear_core();
  clear_fabric_side();
end;

-- Core reset alone, or together with presetn (same effect on the core).
ruleset with_apb : boolean do
  rule "core reset"
    resets < RESETS
  ==>
  begin
    resets := resets + 1;
    epoch := epoch + 1;
    clear_core();
    if PLAN_COUNT_RESET & with_apb then
      for i : id_t do
        outstanding[i] := 0;
        stale[i] := 0;
      endfor;
    else
      for i : id_t do
        stale[i] := outstanding[i];
      endfor;
    endif;
    if ar.valid then
      if PLAN_AR_RESET then
        -- The fabric may sample ARVALID in the cycle it falls.
        if with_apb then
          fabric_push(ar.id, ar.burst);
        endif;
        ar.valid := false;
        undefine ar.id;
        undefine ar.burst;
      else
        ar.orphan := true;
      endif;
    endif;
  end;
end;

rule "fabric and core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  epoch := epoch + 1;
  clear_core();
  clear_fabric_side();
end;

-- =============================================================================
-- AXI read unit and fabric
-- =============================================================================
rule "arbiter: marker reader request"
  marker = M_REQUEST & !ar.valid & stale[0] = 0
==>
begin
  ar.valid := true;
  ar.id := 0;
  ar.burst.epoch := epoch;
  ar.burst.half := 0;
  ar.burst.beats := BEATS;
  ar.orphan := false;
  marker := M_WAIT;
  marker_left := BEATS;
end;

ruleset d : decoder_t do
  rule "arbiter: dispatcher request"
    decoder[d].request & !ar.valid & stale[d + 1] = 0
  ==>
  var h : half_t;
  begin
    h := decoder[d].request_to;
    ar.valid := true;
    ar.id := d + 1;
    ar.burst.epoch := epoch;
    ar.burst.half := h;
    ar.burst.beats := BEATS;
    ar.orphan := false;
    decoder[d].request := false;
    undefine decoder[d].request_to;
    assert decoder[d].half[h].state = H_REQUEST "grant for a half that asked for nothing";
    decoder[d].half[h].state := H_FETCH;
    decoder[d].half[h].beats := BEATS;
  end;
end;

rule "fabric: ARREADY"
  ar.valid
==>
begin
  fabric_push(ar.id, ar.burst);
  outstanding[ar.id] := outstanding[ar.id] + 1;
  if ar.orphan then
    stale[ar.id] := stale[ar.id] + 1;
  endif;
  if ar.id = 0 & !ar.orphan & marker = M_WAIT then
    marker := M_FETCH;
  endif;
  ar.valid := false;
  undefine ar.id;
  undefine ar.burst;
  ar.orphan := false;
end;

ruleset i : id_t do
  rule "fabric: R beat"
    fabric_n[i] > 0
  ==>
  var b : burst_t;
      last : boolean;
      d : decoder_t;
      h : half_t;
  begin
    b := fabric[i][0];
    last := b.beats = 1;
    if last then
      fabric_pop(i);
    else
      fabric[i][0].beats := b.beats - 1;
    endif;

    if stale[i] > 0 then
      -- discard
      assert b.epoch != epoch "beat of the current frame discarded";
      if last then
        stale[i] := stale[i] - 1;
        outstanding[i] := outstanding[i] - 1;
      endif;
    else
      if last & outstanding[i] > 0 then
        outstanding[i] := outstanding[i] - 1;
      endif;
      if i = 0 then
        assert marker = M_FETCH & b.epoch = epoch "beat the marker reader does not expect";
        marker_left := marker_left - 1;
        if marker_left = 0 then
          undefine marker_left;
          marker_got := marker_got + 1;
          if marker_got = MARKER_BURSTS then
            marker := M_DONE;
          else
            marker := M_REQUEST;
          endif;
        endif;
      else
        d := i - 1;
        -- the oldest half still fetching takes the beat
        h := decoder[d].head;
        if decoder[d].half[h].state != H_FETCH then
          h := 1 - h;
        endif;
        assert decoder[d].half[h].state = H_FETCH & b.epoch = epoch & b.half = h
               "beat the decoder does not expect";
        decoder[d].half[h].beats := decoder[d].half[h].beats - 1;
        if decoder[d].half[h].beats = 0 then
          decoder[d].half[h].state := H_READY;
          undefine decoder[d].half[h].beats;
          decoder[d].half[h].next := 0;
        endif;
      endif;
    endif;
  end;
end;

-- =============================================================================
-- Dispatcher
-- =============================================================================
ruleset d : decoder_t do
  rule "dispatcher: assign precinct"
    marker = M_DONE & next_assign < PRECINCTS & prec_ready(d)
  ==>
  var q : 0..2;
  begin
    q := decoder[d].queued;
    decoder[d].queue[q] := next_assign;
    decoder[d].issued[q] := 0;
    decoder[d].queued := q + 1;
    owner[next_assign] := d;
    next_assign := next_assign + 1;
  end;

  rule "dispatcher: issue packet"
    decoder[d].used < 2 & !decoder[d].request
    & ((decoder[d].queued >= 1 & decoder[d].issued[0] < LAYERS)
     | (decoder[d].queued = 2 & decoder[d].issued[0] = LAYERS & decoder[d].issued[1] < LAYERS))
  ==>
  var s : half_t;
      h : half_t;
  begin
    if decoder[d].issued[0] < LAYERS then s := 0; else s := 1; endif;
    h := (decoder[d].head + decoder[d].used) % 2;
    assert decoder[d].half[h].state = H_FREE "packet into a busy half";
    decoder[d].half[h].state := H_REQUEST;
    decoder[d].half[h].precinct := decoder[d].queue[s];
    decoder[d].half[h].layer := decoder[d].issued[s];
    decoder[d].issued[s] := decoder[d].issued[s] + 1;
    decoder[d].used := decoder[d].used + 1;
    decoder[d].request := true;
    decoder[d].request_to := h;
  end;
end;

-- =============================================================================
-- Header decoders
-- =============================================================================
ruleset d : decoder_t; more : boolean do
  rule "decoder: emit record"
    decoder[d].used > 0
    & decoder[d].half[decoder[d].head].state = H_READY
    & !decoder[d].out_valid
    & (!more | decoder[d].half[decoder[d].head].next < RECORDS - 1)
  ==>
  var h : half_t;
      r : record_t;
  begin
    h := decoder[d].head;
    r.precinct := decoder[d].half[h].precinct;
    r.layer := decoder[d].half[h].layer;
    r.index := decoder[d].half[h].next;
    r.last := !more;
    r.epoch := epoch;
    decoder[d].out := r;
    decoder[d].out_valid := true;
    if more then
      decoder[d].half[h].next := decoder[d].half[h].next + 1;
    else
      clear_half(d, h);
      decoder[d].head := 1 - h;
      decoder[d].used := decoder[d].used - 1;
      if r.layer = LAYERS - 1 then
        assert decoder[d].queue[0] = r.precinct & decoder[d].issued[0] = LAYERS
               "decoder finished a precinct it does not hold";
        if decoder[d].queued = 2 then
          decoder[d].queue[0] := decoder[d].queue[1];
          decoder[d].issued[0] := decoder[d].issued[1];
        else
          undefine decoder[d].issued[0];
        endif;
        undefine decoder[d].queue[1];
        undefine decoder[d].issued[1];
        decoder[d].queued := decoder[d].queued - 1;
        if decoder[d].queued = 0 then
          undefine decoder[d].queue[0];
        endif;
      endif;
    endif;
  end;
end;

-- =============================================================================
-- Reorder pool
-- =============================================================================
ruleset d : decoder_t do
  rule "pool: write record"
    decoder[d].out_valid & !(is_owner(d) & !buffered(d))
    & list_n[d] > 0 & chunk_wr[list[d][list_n[d] - 1]] < ENTRIES
  ==>
  var c : chunk_t;
  begin
    c := list[d][list_n[d] - 1];
    assert !chunk_free[c] "write into a free chunk";
    chunk_data[c][chunk_wr[c]] := decoder[d].out;
    chunk_wr[c] := chunk_wr[c] + 1;
    decoder[d].out_valid := false;
    undefine decoder[d].out;
  end;
end;

ruleset d : decoder_t; c : chunk_t do
  rule "pool: take chunk"
    decoder[d].out_valid & !(is_owner(d) & !buffered(d))
    & (list_n[d] = 0 | chunk_wr[list[d][list_n[d] - 1]] = ENTRIES)
    & chunk_free[c]
    & (free_chunks() >= 2 | is_owner(d))
  ==>
  begin
    chunk_free[c] := false;
    chunk_wr[c] := 0;
    chunk_rd[c] := 0;
    list[d][list_n[d]] := c;
    list_n[d] := list_n[d] + 1;
  end;
end;

-- =============================================================================
-- Merge
-- =============================================================================
rule "merge: release from pool"
  owner_defined() & buffered(owner[expect_p])
==>
var d : decoder_t;
    c : chunk_t;
    r : record_t;
begin
  d := owner[expect_p];
  c := list[d][0];
  r := chunk_data[c][chunk_rd[c]];
  undefine chunk_data[c][chunk_rd[c]];
  chunk_rd[c] := chunk_rd[c] + 1;
  if chunk_rd[c] = ENTRIES then
    chunk_free[c] := true;
    chunk_wr[c] := 0;
    chunk_rd[c] := 0;
    for k : 0..CHUNKS-2 do
      if k + 1 < list_n[d] then
        list[d][k] := list[d][k + 1];
      endif;
    endfor;
    list_n[d] := list_n[d] - 1;
    undefine list[d][list_n[d]];
  endif;
  release(r);
end;

rule "merge: bypass"
  owner_defined() & !buffered(owner[expect_p]) & decoder[owner[expect_p]].out_valid
==>
var d : decoder_t;
begin
  d := owner[expect_p];
  release(decoder[d].out);
  decoder[d].out_valid := false;
  undefine decoder[d].out;
end;

rule "frame complete"
  expect_p = PRECINCTS
==>
begin
end;

-- =============================================================================
-- Properties
-- =============================================================================
invariant "chunk owned once"
  forall c : chunk_t do
    (chunk_free[c] ->
       forall d : decoder_t do
         forall k : chunk_t do k < list_n[d] -> list[d][k] != c endforall
       endforall)
    & (!chunk_free[c] ->
       exists d : decoder_t do
         exists k : chunk_t do k < list_n[d] & list[d][k] = c endexists
       endexists)
  endforall;

invariant "chunk in one list"
  forall d : decoder_t do
    forall e : decoder_t do
      forall k : chunk_t do
        forall m : chunk_t do
          (k < list_n[d] & m < list_n[e] & !(d = e & k = m)) -> list[d][k] != list[e][m]
        endforall
      endforall
    endforall
  endforall;

invariant "only the owner takes the last chunk"
  free_chunks() = 0 ->
    exists d : decoder_t do is_owner(d) & list_n[d] > 0 endexists;

invariant "buffered records belong to their decoder"
  forall d : decoder_t do
    forall k : chunk_t do
      k < list_n[d] ->
        forall e : entry_t do
          (e >= chunk_rd[list[d][k]] & e < chunk_wr[list[d][k]])
            -> owner[chunk_data[list[d][k]][e].precinct] = d
        endforall
    endforall
  endforall;

-- The mutant runs skip this bookkeeping check, so they fail on what the
-- design would deliver instead.
invariant "burst counts match the fabric"
  PLAN_AR_RESET | PLAN_COUNT_RESET |
  forall i : id_t do
    outstanding[i] = fabric_n[i] & stale[i] <= outstanding[i]
  endforall;

liveness "frame completes"
  expect_p = PRECINCTS;
