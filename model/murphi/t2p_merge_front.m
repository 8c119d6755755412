-- -----------------------------------------------------------------------------
-- t2p_merge_front.m : merge write path and chunk pool, cycle by cycle
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes
-- =============================================================================
const
  DECODERS  : 2;
  PRECINCTS : 3;
  RECORDS   : 3;        -- records of a precinct at most, the last one flagged
  CHUNKS    : 3;        -- one kept for the owner, two for the others
  ENTRIES   : 2;        -- entries of a chunk
  BANKS     : 2;        -- chunk c lies in bank c / 2
  RB_DEPTH  : 3;        -- release buffer, bypass with two entries free
  RF_DEPTH  : 2;        -- return FIFO of the owner's reads

  -- Mutants: each removes one rule of the specification
  NO_EMPTY_GUARD : false;   -- a list that empties may take a chunk
  NO_FULL_AFTER  : false;   -- a last write does not count its chunk as full in its own cycle
  NO_REWIND      : false;   -- reads of an old owner are not given back at its precinct end

type
  dec_t    : 0..DECODERS-1;
  prec_t   : 0..PRECINCTS-1;
  index_t  : 0..RECORDS-1;
  chunk_t  : 0..CHUNKS-1;
  entry_t  : 0..ENTRIES-1;
  off_t    : 0..ENTRIES;          -- ENTRIES: past the end, waiting for the successor
  bank_t   : 0..BANKS-1;
  count_t  : 0..CHUNKS*ENTRIES;
  rb_t     : 0..RB_DEPTH;
  rf_t     : 0..RF_DEPTH;
  pos_t    : record chunk : chunk_t; entry : entry_t; end;

  record_t : record
    precinct : prec_t;
    index    : index_t;
    last     : boolean;
  end;

  list_t : record
    has_chunk : boolean;
    tail_c    : chunk_t;
    wr_off    : off_t;
    rd_c      : chunk_t;
    rd_off    : off_t;
    rel_c     : chunk_t;
    rel_off   : off_t;
    cnt_buf   : count_t;
    cnt_avail : count_t;
  end;

  read_t : record
    valid : boolean;
    pos   : pos_t;
    data  : record_t;
  end;

  write_t : record
    valid : boolean;
    pos   : pos_t;
    data  : record_t;
  end;

-- =============================================================================
-- State
-- =============================================================================
var
  -- decoders: precinct owners, the record each one presents
  owner      : array [prec_t] of dec_t;
  rec_valid  : array [dec_t] of boolean;
  rec        : array [dec_t] of record_t;
  next_p     : array [dec_t] of 0..PRECINCTS;
  next_i     : array [dec_t] of index_t;

  -- merge
  own_valid  : boolean;
  own_p      : 0..PRECINCTS;
  ready_q    : array [dec_t] of boolean;
  bypass_q   : array [dec_t] of boolean;
  last_write : array [bank_t] of dec_t;
  last_alloc : dec_t;
  list       : array [dec_t] of list_t;
  chunk_free : array [chunk_t] of boolean;
  free_count : 0..CHUNKS;
  released   : array [chunk_t] of boolean;   -- released last cycle, counted now
  next_chunk : array [chunk_t] of chunk_t;
  memory     : array [chunk_t] of array [entry_t] of record_t;
  w          : array [bank_t] of write_t;
  read_a     : read_t;                        -- address register
  read_b     : read_t;                        -- capture register
  rf         : array [0..RF_DEPTH-1] of record_t;
  rf_count   : rf_t;
  rb_count   : rb_t;

  -- ghost state for the checks
  expect_p   : 0..PRECINCTS;
  expect_i   : index_t;
  stored     : array [chunk_t] of array [entry_t] of boolean;
  idle_phase : boolean;

-- =============================================================================
-- Helpers
-- =============================================================================
function bank_of(c : chunk_t) : bank_t;
begin
  return c / 2;
end;

-- A pointer past the end of its chunk moves to the successor when it is used.
function resolve(c : chunk_t; off : off_t) : pos_t;
var p : pos_t;
begin
  if off = ENTRIES then
    p.chunk := next_chunk[c];
    p.entry := 0;
  else
    p.chunk := c;
    p.entry := off;
  endif;
  return p;
end;

function own_dec() : dec_t;
begin
  assert own_valid "no owner";
  return owner[own_p];
end;

function is_owner(d : dec_t) : boolean;
begin
  if !own_valid then return false; endif;
  return owner[own_p] = d;
end;

function in_list(d : dec_t; c : chunk_t) : boolean;
var k : chunk_t;
    n : 0..CHUNKS;
begin
  if !list[d].has_chunk then return false; endif;
  k := list[d].rel_c;
  n := 0;
  while n < CHUNKS do
    if k = c then return true; endif;
    if k = list[d].tail_c then return false; endif;
    k := next_chunk[k];
    n := n + 1;
  endwhile;
  return false;
end;

function done() : boolean;
begin
  return expect_p = PRECINCTS & rb_count = 0
       & forall d : dec_t do !rec_valid[d] & list[d].cnt_buf = 0 endforall;
end;

-- =============================================================================
-- Start: every owner pattern in which each decoder holds its precincts in order
-- =============================================================================
ruleset pattern : 0..7 do
  startstate "reset"
  begin
    for p : prec_t do
      if (pattern / (1 << p)) % 2 = 1 then owner[p] := 1; else owner[p] := 0; endif;
    endfor;
    for d : dec_t do
      rec_valid[d] := false;
      undefine rec[d];
      next_p[d] := PRECINCTS;
      for p : prec_t do
        if next_p[d] = PRECINCTS & owner[p] = d then next_p[d] := p; endif;
      endfor;
      next_i[d] := 0;
      ready_q[d] := false;
      bypass_q[d] := false;
      list[d].has_chunk := false;
      undefine list[d].tail_c;
      undefine list[d].rd_c;
      undefine list[d].rel_c;
      list[d].wr_off := 0;
      list[d].rd_off := 0;
      list[d].rel_off := 0;
      list[d].cnt_buf := 0;
      list[d].cnt_avail := 0;
    endfor;
    own_valid := true;
    own_p := 0;
    for b : bank_t do last_write[b] := 0; endfor;
    last_alloc := 0;
    for c : chunk_t do
      chunk_free[c] := true;
      released[c] := false;
    endfor;
    free_count := CHUNKS;
    undefine next_chunk;
    undefine memory;
    for b : bank_t do
      w[b].valid := false;
      undefine w[b].pos;
      undefine w[b].data;
    endfor;
    read_a.valid := false;
    undefine read_a.pos;
    undefine read_a.data;
    read_b.valid := false;
    undefine read_b.pos;
    undefine read_b.data;
    undefine rf;
    rf_count := 0;
    rb_count := 0;
    expect_p := 0;
    expect_i := 0;
    for c : chunk_t do
      for e : entry_t do stored[c][e] := false; endfor;
    endfor;
    idle_phase := false;
  end;
end;

-- =============================================================================
-- One core_clk edge
-- =============================================================================
-- offer[d]: 0 nothing new, 1 a last record, 2 a record with more to follow.
-- pop: the queue takes the head of the release buffer.
ruleset offer0 : 0..2; offer1 : 0..2; pop : boolean do
  rule "clock"
    (pop -> rb_count > 0)
    & (offer0 > 0 -> (!rec_valid[0] | ready_q[0]) & next_p[0] < PRECINCTS)
    & (offer1 > 0 -> (!rec_valid[1] | ready_q[1]) & next_p[1] < PRECINCTS)
    & (offer0 = 2 -> next_i[0] < RECORDS - 1)
    & (offer1 = 2 -> next_i[1] < RECORDS - 1)
  ==>
  var xfer         : array [dec_t] of boolean;
      xfer_write   : array [dec_t] of boolean;
      xfer_bypass  : array [dec_t] of boolean;
      push_rob     : boolean;
      push         : boolean;
      push_rec     : record_t;
      prec_end     : boolean;
      own_valid_n  : boolean;
      own_p_n      : 0..PRECINCTS;
      flush        : boolean;
      rb_room      : boolean;
      push_from    : array [dec_t] of boolean;
      zero_next    : array [dec_t] of boolean;
      empty_now    : array [dec_t] of boolean;
      full_after   : array [dec_t] of boolean;
      need_chunk   : array [dec_t] of boolean;
      alloc_now    : array [dec_t] of boolean;
      space_next   : array [dec_t] of boolean;
      bypass_next  : array [dec_t] of boolean;
      write_cand   : array [dec_t] of boolean;
      idle_cand    : array [dec_t] of boolean;
      write_bank   : array [dec_t] of bank_t;
      grant        : array [dec_t] of boolean;
      grant_bypass : array [dec_t] of boolean;
      taken        : boolean;
      any_free     : boolean;
      alloc_c      : chunk_t;
      alloc_d      : dec_t;
      alloc_any    : boolean;
      want_bank    : bank_t;
      found        : boolean;
      rel_pos      : pos_t;
      rd_pos       : pos_t;
      can_issue    : boolean;
      inflight     : 0..2;
      rewind       : count_t;
      o            : dec_t;
      r            : record_t;
      c            : chunk_t;
      n            : 0..CHUNKS;
      cand         : array [dec_t] of boolean;
      pick         : dec_t;
      any          : boolean;
      offer        : array [dec_t] of 0..2;
  begin
    idle_phase := done() & !idle_phase;
    offer[0] := offer0;
    offer[1] := offer1;

    -- transfers of this cycle
    for d : dec_t do
      xfer[d] := rec_valid[d] & ready_q[d];
      xfer_bypass[d] := xfer[d] & bypass_q[d];
      xfer_write[d] := xfer[d] & !bypass_q[d];
    endfor;

    -- release: from the return FIFO, else the bypass
    push_rob := own_valid & rf_count > 0 & rb_count < RB_DEPTH;
    push := push_rob;
    if push_rob then push_rec := rf[0]; endif;
    for d : dec_t do
      if xfer_bypass[d] then
        assert !push_rob "bypass record and reorder-buffer record released in one cycle";
        assert is_owner(d) "bypass of a decoder that does not own the expected packet";
        push := true;
        push_rec := rec[d];
      endif;
    endfor;
    if push then
      assert push_rec.precinct = expect_p & push_rec.index = expect_i "record released out of order";
      assert rb_count < RB_DEPTH "release buffer overrun";
      if push_rec.last then
        expect_p := expect_p + 1;
        expect_i := 0;
      else
        expect_i := expect_i + 1;
      endif;
    endif;
    prec_end := push & push_rec.last;

    -- owner of the next cycle
    own_valid_n := own_valid;
    own_p_n := own_p;
    if prec_end then
      own_p_n := own_p + 1;
      own_valid_n := own_p_n < PRECINCTS;
    endif;
    flush := false;
    if prec_end then
      if own_p_n = PRECINCTS then
        flush := true;
      elsif owner[own_p_n] != own_dec() then
        flush := true;
      endif;
    endif;

    -- per-decoder decisions
    rb_room := rb_count <= RB_DEPTH - 2;
    alloc_any := exists k : chunk_t do chunk_free[k] endexists;
    for d : dec_t do
      push_from[d] := is_owner(d) & push_rob;
      if push_from[d] then
        assert list[d].cnt_buf > 0 "release without a buffered record";
      endif;
      zero_next[d] := !xfer_write[d] & (list[d].cnt_buf = 0 | (list[d].cnt_buf = 1 & push_from[d]));
      empty_now[d] := push_from[d] & zero_next[d];
      full_after[d] := list[d].wr_off = ENTRIES
                     | (!NO_FULL_AFTER & xfer_write[d] & list[d].wr_off = ENTRIES - 1);
      need_chunk[d] := rec_valid[d] & (NO_EMPTY_GUARD | !empty_now[d])
                     & (!list[d].has_chunk | full_after[d])
                     & !(is_owner(d) & list[d].cnt_buf = 0 & rb_room)
                     & alloc_any
                     & (free_count >= 2 | is_owner(d));
    endfor;

    -- one allocation a cycle, round robin after the last winner
    for d : dec_t do alloc_now[d] := false; endfor;
    if need_chunk[0] & need_chunk[1] then
      alloc_d := 1 - last_alloc;
      alloc_now[alloc_d] := true;
    elsif need_chunk[0] | need_chunk[1] then
      if need_chunk[0] then alloc_d := 0; else alloc_d := 1; endif;
      alloc_now[alloc_d] := true;
    endif;
    if alloc_now[0] | alloc_now[1] then
      -- even decoders prefer bank 0, odd ones bank 1
      want_bank := alloc_d % BANKS;
      found := false;
      for k : chunk_t do
        if !found & chunk_free[k] & bank_of(k) = want_bank then alloc_c := k; found := true; endif;
      endfor;
      for k : chunk_t do
        if !found & chunk_free[k] then alloc_c := k; found := true; endif;
      endfor;
    endif;

    for d : dec_t do
      space_next[d] := alloc_now[d] | (list[d].has_chunk & !full_after[d] & !empty_now[d]);
      if alloc_now[d] then
        write_bank[d] := bank_of(alloc_c);
      elsif list[d].has_chunk then
        write_bank[d] := bank_of(list[d].tail_c);
      else
        write_bank[d] := 0;
      endif;
      bypass_next[d] := false;
      if own_valid_n then
        bypass_next[d] := owner[own_p_n] = d & zero_next[d];
      endif;
      write_cand[d] := rec_valid[d] & space_next[d] & (!bypass_next[d] | !rb_room);
      idle_cand[d] := !rec_valid[d] & list[d].has_chunk & list[d].wr_off < ENTRIES & !empty_now[d]
                    & !bypass_next[d];
      grant[d] := false;
      grant_bypass[d] := bypass_next[d] & rb_room;
    endfor;

    -- one writer a bank: decoders with a record first, then those waiting
    for b : bank_t do
      any := false;
      for d : dec_t do
        cand[d] := write_cand[d] & write_bank[d] = b;
        any := any | cand[d];
      endfor;
      if !any then
        for d : dec_t do
          cand[d] := idle_cand[d] & write_bank[d] = b;
        endfor;
      endif;
      if cand[0] & cand[1] then
        pick := 1 - last_write[b];
        grant[pick] := true;
        last_write[b] := pick;
      elsif cand[0] | cand[1] then
        if cand[0] then pick := 0; else pick := 1; endif;
        grant[pick] := true;
        last_write[b] := pick;
      endif;
    endfor;

    -- reads of the owner's oldest unread record
    inflight := 0;
    if read_a.valid then inflight := inflight + 1; endif;
    if read_b.valid then inflight := inflight + 1; endif;
    can_issue := false;
    if own_valid then
      o := own_dec();
      can_issue := !flush & list[o].cnt_avail > 0 & rf_count + inflight < RF_DEPTH;
    endif;
    if can_issue then
      rd_pos := resolve(list[o].rd_c, list[o].rd_off);
      if list[o].rd_off = ENTRIES then
        assert !isundefined(next_chunk[list[o].rd_c]) & in_list(o, next_chunk[list[o].rd_c])
               "read past a chunk that has no successor";
      endif;
    endif;
    rewind := rf_count + inflight;
    if push_rob then rewind := rewind - 1; endif;

    -- return FIFO: pop the release, push the capture unless flushed
    if push_rob then
      for k : 0..RF_DEPTH-2 do
        if k + 1 < rf_count then rf[k] := rf[k + 1]; endif;
      endfor;
      rf_count := rf_count - 1;
      undefine rf[rf_count];
    endif;
    if flush then
      rf_count := 0;
      undefine rf;
    elsif read_b.valid then
      rf[rf_count] := read_b.data;
      rf_count := rf_count + 1;
    endif;
    if read_a.valid & !flush then
      assert stored[read_a.pos.chunk][read_a.pos.entry] "read of an entry never written";
      read_b.valid := true;
      read_b.pos := read_a.pos;
      read_b.data := memory[read_a.pos.chunk][read_a.pos.entry];
    else
      read_b.valid := false;
      undefine read_b.pos;
      undefine read_b.data;
    endif;
    read_a.valid := false;
    undefine read_a.pos;
    undefine read_a.data;
    if can_issue then
      read_a.valid := true;
      read_a.pos := rd_pos;
    endif;

    -- writes reach the macros at this edge, after the read of the same edge
    for b : bank_t do
      if w[b].valid then
        assert !stored[w[b].pos.chunk][w[b].pos.entry] "entry overwritten before it was released";
        memory[w[b].pos.chunk][w[b].pos.entry] := w[b].data;
        stored[w[b].pos.chunk][w[b].pos.entry] := true;
      endif;
    endfor;

    -- new write registers
    for b : bank_t do
      w[b].valid := false;
      undefine w[b].pos;
      undefine w[b].data;
    endfor;
    for d : dec_t do
      if xfer_write[d] then
        assert list[d].has_chunk & list[d].wr_off < ENTRIES "write outside the tail chunk";
        assert !w[bank_of(list[d].tail_c)].valid "two writes on one bank";
        w[bank_of(list[d].tail_c)].valid := true;
        w[bank_of(list[d].tail_c)].pos.chunk := list[d].tail_c;
        w[bank_of(list[d].tail_c)].pos.entry := list[d].wr_off;
        w[bank_of(list[d].tail_c)].data := rec[d];
      endif;
    endfor;

    -- chunk pool: releases are counted a cycle late
    n := 0;
    for k : chunk_t do
      if released[k] then n := n + 1; endif;
      released[k] := false;
    endfor;
    for d : dec_t do
      if push_from[d] then
        rel_pos := resolve(list[d].rel_c, list[d].rel_off);
        if list[d].rel_off = ENTRIES then
          released[list[d].rel_c] := true;
        endif;
        assert stored[rel_pos.chunk][rel_pos.entry]
               & memory[rel_pos.chunk][rel_pos.entry].precinct = push_rec.precinct
               & memory[rel_pos.chunk][rel_pos.entry].index = push_rec.index
               "release pointer not at the released record";
        stored[rel_pos.chunk][rel_pos.entry] := false;
        undefine memory[rel_pos.chunk][rel_pos.entry];
        if empty_now[d] then
          released[rel_pos.chunk] := true;
          released[list[d].tail_c] := true;
        endif;
      endif;
    endfor;
    if alloc_now[0] | alloc_now[1] then
      assert chunk_free[alloc_c] "allocation of a chunk that is not free";
      assert free_count + n >= 1 "free count below the free chunks";
      chunk_free[alloc_c] := false;
      free_count := free_count + n - 1;
    else
      free_count := free_count + n;
    endif;
    for k : chunk_t do
      if released[k] then chunk_free[k] := true; endif;
    endfor;
    for d : dec_t do
      if alloc_now[d] & list[d].has_chunk then
        next_chunk[list[d].tail_c] := alloc_c;
      endif;
    endfor;

    -- per-decoder pointers and counts
    for d : dec_t do
      if alloc_now[d] then
        list[d].tail_c := alloc_c;
        list[d].wr_off := 0;
        if !list[d].has_chunk then
          list[d].has_chunk := true;
          list[d].rd_c := alloc_c;
          list[d].rd_off := 0;
          list[d].rel_c := alloc_c;
          list[d].rel_off := 0;
        endif;
      elsif xfer_write[d] then
        list[d].wr_off := list[d].wr_off + 1;
      endif;
      if is_owner(d) & can_issue then
        list[d].rd_c := rd_pos.chunk;
        list[d].rd_off := rd_pos.entry + 1;
      endif;
      if push_from[d] then
        rel_pos := resolve(list[d].rel_c, list[d].rel_off);
        list[d].rel_c := rel_pos.chunk;
        list[d].rel_off := rel_pos.entry + 1;
        if empty_now[d] then
          list[d].has_chunk := false;
        endif;
      endif;
      if xfer_write[d] then list[d].cnt_buf := list[d].cnt_buf + 1; endif;
      if push_from[d] then list[d].cnt_buf := list[d].cnt_buf - 1; endif;
      if flush & is_owner(d) & push_from[d] & !NO_REWIND then
        list[d].rd_c := list[d].rel_c;
        list[d].rd_off := list[d].rel_off;
        list[d].cnt_avail := list[d].cnt_avail + rewind;
        if xfer_write[d] then list[d].cnt_avail := list[d].cnt_avail + 1; endif;
      else
        if xfer_write[d] then list[d].cnt_avail := list[d].cnt_avail + 1; endif;
        if is_owner(d) & can_issue then list[d].cnt_avail := list[d].cnt_avail - 1; endif;
      endif;
      if !list[d].has_chunk then
        undefine list[d].tail_c;
        undefine list[d].rd_c;
        undefine list[d].rel_c;
        list[d].wr_off := 0;
        list[d].rd_off := 0;
        list[d].rel_off := 0;
      endif;
    endfor;
    for k : chunk_t do
      if chunk_free[k] then undefine next_chunk[k]; endif;
    endfor;

    -- release buffer
    if pop then rb_count := rb_count - 1; endif;
    if push then rb_count := rb_count + 1; endif;

    -- owner and grants of the next cycle
    own_valid := own_valid_n;
    own_p := own_p_n;
    if !own_valid then own_p := PRECINCTS; endif;
    for d : dec_t do
      ready_q[d] := grant[d] | grant_bypass[d];
      bypass_q[d] := grant_bypass[d];
    endfor;
    if alloc_now[0] | alloc_now[1] then last_alloc := alloc_d; endif;

    -- decoder outputs
    for d : dec_t do
      taken := xfer[d];
      if taken then
        rec_valid[d] := false;
        undefine rec[d];
      endif;
      if offer[d] > 0 then
        assert !rec_valid[d] "record offered over one not taken";
        r.precinct := next_p[d];
        r.index := next_i[d];
        r.last := offer[d] = 1;
        rec[d] := r;
        rec_valid[d] := true;
        if r.last then
          next_i[d] := 0;
          next_p[d] := PRECINCTS;
          for p : prec_t do
            if next_p[d] = PRECINCTS & p > r.precinct & owner[p] = d then next_p[d] := p; endif;
          endfor;
        else
          next_i[d] := next_i[d] + 1;
        endif;
      endif;
    endfor;
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================
invariant "chunk free or in exactly one list"
  forall c : chunk_t do
    (chunk_free[c] -> forall d : dec_t do !in_list(d, c) endforall)
    & (!chunk_free[c] -> ((in_list(0, c) | in_list(1, c)) & !(in_list(0, c) & in_list(1, c))))
  endforall;

invariant "free count never above the free chunks"
  free_count <= (chunk_free[0] ? 1 : 0) + (chunk_free[1] ? 1 : 0) + (chunk_free[2] ? 1 : 0);

invariant "a list without a chunk holds no record"
  forall d : dec_t do
    !list[d].has_chunk -> list[d].cnt_buf = 0
  endforall;

-- A decoder granted the bypass in the cycle it takes a chunk keeps that chunk
-- unwritten until it next writes.
invariant "a list with nothing buffered holds one unwritten chunk"
  forall d : dec_t do
    (list[d].has_chunk & list[d].cnt_buf = 0)
      -> (list[d].wr_off = 0 & list[d].rel_off = 0 & list[d].rel_c = list[d].tail_c)
  endforall;

liveness "frame completes"
  expect_p = PRECINCTS;
