-- -----------------------------------------------------------------------------
-- t2p_merge_pipeline.m : merge, queue and drain, cycle by cycle
-- -----------------------------------------------------------------------------

-- =============================================================================
-- Sizes
-- =============================================================================
const
  BLOCKS      : 2;        -- code-blocks of a precinct (one table word)
  LAYERS      : 4;        -- smallest count at which a list needs two groups
  PRECINCTS   : 2;
  GROUPS      : 4;        -- one precinct fills the store
  TABLE_SLOTS : 1;        -- finished precincts the table holds
  BANKS       : 2;        -- fewest banks at which the drain meets the appends
  DRAIN_SPACE : 3;        -- node buffer of the drain
  CHAIN       : 2;        -- groups of one list, (LAYERS + 2) / 3

  -- Mutants: each removes one rule of the specification
  NO_FORWARD  : false;    -- no forwarding of the last write-back
  NO_STICKY   : false;    -- forwarding only from the cycle right before
  NO_BANK_ARB : false;    -- drain read and append write on one bank
  EAGER_AHEAD : false;    -- allocate ahead without the later-layer test

type
  block_t  : 0..BLOCKS-1;
  layer_t  : 0..LAYERS-1;
  prec_t   : 0..PRECINCTS-1;
  group_t  : 0..GROUPS-1;
  slot_t   : 0..2;
  node_t   : 0..3*GROUPS-1;
  count_t  : 0..LAYERS;
  pos_t    : 0..LAYERS-1;
  chain_t  : 0..CHAIN-1;

  record_t : record
    precinct : prec_t;
    layer    : layer_t;
    block    : block_t;
    empty    : boolean;
    last     : boolean;
  end;

  entry_t : record
    count     : count_t;
    head      : group_t;
    tail      : group_t;
    ahead     : group_t;
    has_ahead : boolean;
  end;

  node_data_t : record
    precinct : prec_t;
    block    : block_t;
    layer    : layer_t;
    pointer  : group_t;      -- slot 0 of every group
  end;

  table_entry_t : record
    count : count_t;
    head  : group_t;
  end;

  append_kind_t : enum { A_NONE, A_STORE, A_STRAIGHT };

  read_t : record
    valid : boolean;
    pos   : pos_t;
  end;

  drain_state_t : enum { D_IDLE, D_TABLE, D_WALK };

  descriptor_t : record
    precinct : prec_t;
    block    : block_t;
    layer    : layer_t;
    first    : boolean;
    last     : boolean;
  end;

-- =============================================================================
-- State
-- =============================================================================
var
  -- record source (the reorder buffer's in-order output)
  source_p    : 0..PRECINCTS;
  source_l    : layer_t;
  source_next : 0..BLOCKS;
  source_any  : boolean;

  -- merge pipeline
  merge_valid : boolean;
  merge_rec   : record_t;
  stage_valid : boolean;
  stage_rec   : record_t;
  stage_entry : entry_t;
  append_kind : append_kind_t;
  append_rec  : record_t;
  wb_valid    : boolean;       -- last head/tail write-back, for forwarding
  wb_block    : block_t;
  wb_entry    : entry_t;

  -- queue
  entry       : array [block_t] of entry_t;
  free        : array [group_t] of boolean;
  store       : array [node_t] of node_data_t;
  table       : array [block_t] of table_entry_t;
  copy_active : boolean;
  copy_p      : prec_t;

  -- finished precincts (one table slot)
  finished       : boolean;
  finished_p     : prec_t;
  finished_lists : boolean;

  -- drain
  drain          : drain_state_t;
  table_wait     : 0..2;
  walk_block     : 0..BLOCKS;
  walk_count     : count_t;
  walk_groups    : array [chain_t] of group_t;
  walk_issued    : 0..LAYERS;
  walk_out       : 0..LAYERS;
  walk_have      : array [pos_t] of boolean;
  walk_node      : array [pos_t] of node_data_t;
  read_1         : read_t;
  read_2         : read_t;
  straight_valid : boolean;
  straight_rec   : record_t;
  desc_valid     : boolean;
  desc           : descriptor_t;

  -- ghost state for the checks
  idle_phase : boolean;      -- toggles once idle, so only a stuck pipeline stutters
  included : array [prec_t] of array [block_t] of array [layer_t] of boolean;
  sent     : array [prec_t] of array [block_t] of 0..LAYERS;

-- =============================================================================
-- Helpers
-- =============================================================================
function node_of(g : group_t; s : slot_t) : node_t;
begin
  return 3 * g + s;
end;

-- The three nodes of a group lie in one bank.
function bank_of(g : group_t; s : slot_t) : 0..BANKS-1;
begin
  return g % BANKS;
end;

function free_groups() : 0..GROUPS;
var n : 0..GROUPS;
begin
  n := 0;
  for g : group_t do
    if free[g] then n := n + 1; endif;
  endfor;
  return n;
end;

function lowest_free() : group_t;
begin
  for g : group_t do
    if free[g] then return g; endif;
  endfor;
  error "no free group";
end;

function group_empty(g : group_t) : boolean;
begin
  return forall s : slot_t do isundefined(store[node_of(g, s)].layer) endforall;
end;

function is_ahead(g : group_t) : boolean;
begin
  return exists b : block_t do entry[b].has_ahead & entry[b].ahead = g endexists;
end;

function pointer_position(j : chain_t) : pos_t;
begin
  return 3 * j;
end;

function max_position(j : chain_t; n : count_t) : pos_t;
begin
  if 3 * j + 2 < n - 1 then return 3 * j + 2; endif;
  return n - 1;
end;

function walk_busy() : boolean;
begin
  return drain != D_IDLE | finished | copy_active;
end;

function drain_room() : boolean;
begin
  return !walk_busy() & !straight_valid & append_kind != A_STRAIGHT;
end;

-- Entry seen by the append decision: the last write-back overrides the
-- entry read when the record entered the stage.
function stage_view() : entry_t;
begin
  if !NO_FORWARD & wb_valid & wb_block = stage_rec.block then
    return wb_entry;
  endif;
  return stage_entry;
end;

-- A group is taken ahead at slot 0 only if a later layer can still reach it.
function needs_ahead(e : entry_t; r : record_t) : boolean;
begin
  return e.count % 3 = 0 & (EAGER_AHEAD | LAYERS - 1 - r.layer >= 3);
end;

function groups_needed(e : entry_t; r : record_t) : 0..2;
var n : 0..2;
begin
  n := 0;
  if e.count = 0 then n := 1; endif;
  if needs_ahead(e, r) then n := n + 1; endif;
  return n;
end;

function goes_straight(e : entry_t; r : record_t) : boolean;
begin
  return !r.empty & r.layer = LAYERS - 1 & e.count = 0 & drain_room();
end;

function precinct_end(r : record_t) : boolean;
begin
  return r.last & r.layer = LAYERS - 1;
end;

function stage_stall() : boolean;
var e : entry_t;
begin
  if !stage_valid then return false; endif;
  if precinct_end(stage_rec) & (finished | copy_active) then return true; endif;
  if stage_rec.empty then return false; endif;
  e := stage_view();
  if goes_straight(e, stage_rec) then return false; endif;
  return groups_needed(e, stage_rec) > free_groups();
end;

-- A record of the next precinct enters the head/tail stage only after its
-- entry has been copied out, and never beside its precinct's end record.
function input_stall() : boolean;
begin
  if !merge_valid then return false; endif;
  if stage_valid & precinct_end(stage_rec) then return true; endif;
  return copy_active;
end;

function done() : boolean;
begin
  return source_p = PRECINCTS & !merge_valid & !stage_valid & append_kind = A_NONE
       & !copy_active & !finished & drain = D_IDLE & !straight_valid & !desc_valid;
end;

procedure check_descriptor(d : descriptor_t);
var l : 0..LAYERS;
    highest : 0..LAYERS;
begin
  l := sent[d.precinct][d.block];
  while l < LAYERS & !included[d.precinct][d.block][l] do l := l + 1; endwhile;
  assert l < LAYERS & d.layer = l "segment out of layer order or repeated";
  assert d.first = (forall k : layer_t do k < l -> !included[d.precinct][d.block][k] endforall)
         "first flag wrong";
  highest := 0;
  for k : layer_t do
    if included[d.precinct][d.block][k] then highest := k; endif;
  endfor;
  assert d.last = (l = highest) "last flag wrong";
  sent[d.precinct][d.block] := l + 1;
end;

-- =============================================================================
-- Start
-- =============================================================================
startstate "reset"
begin
  idle_phase := false;
  source_p := 0;
  source_l := 0;
  source_next := 0;
  source_any := false;
  merge_valid := false;
  undefine merge_rec;
  stage_valid := false;
  undefine stage_rec;
  undefine stage_entry;
  append_kind := A_NONE;
  undefine append_rec;
  wb_valid := false;
  undefine wb_block;
  undefine wb_entry;
  for b : block_t do
    entry[b].count := 0;
    undefine entry[b].head;
    undefine entry[b].tail;
    undefine entry[b].ahead;
    entry[b].has_ahead := false;
  endfor;
  for g : group_t do free[g] := true; endfor;
  undefine store;
  undefine table;
  copy_active := false;
  undefine copy_p;
  finished := false;
  undefine finished_p;
  finished_lists := false;
  drain := D_IDLE;
  table_wait := 0;
  walk_block := 0;
  walk_count := 0;
  undefine walk_groups;
  walk_issued := 0;
  walk_out := 0;
  for p : pos_t do walk_have[p] := false; endfor;
  undefine walk_node;
  read_1.valid := false;
  undefine read_1.pos;
  read_2.valid := false;
  undefine read_2.pos;
  straight_valid := false;
  undefine straight_rec;
  desc_valid := false;
  undefine desc;
  for p : prec_t do
    for b : block_t do
      for l : layer_t do included[p][b][l] := false; endfor;
      sent[p][b] := 0;
    endfor;
  endfor;
end;

-- =============================================================================
-- One core_clk edge
-- =============================================================================
-- offer: the source presents a record; pick: its code-block (BLOCKS = an
-- end-only record); more: another record of the packet follows; ready: desc_ready.
-- Gaps in the record stream come only between packets, where they decide
-- whether the next record of one code-block is forwarded.
ruleset offer : boolean; pick : 0..BLOCKS; more : boolean; ready : boolean do
  rule "clock"
    (desc_valid | !ready)
    & ((!offer & pick = 0 & !more & (source_next = 0 | source_p = PRECINCTS))
     | (offer & source_p < PRECINCTS
        & ((pick < BLOCKS & pick >= source_next & (!more | pick < BLOCKS - 1))
         | (pick = BLOCKS & !source_any & !more))))
  ==>
  var stall       : boolean;
      in_stall    : boolean;
      view        : entry_t;
      straight    : boolean;
      old_entry   : array [block_t] of entry_t;
      table_write : boolean;
      write_valid : boolean;
      write_g     : group_t;
      write_s     : slot_t;
      e           : entry_t;
      r           : record_t;
      n           : node_data_t;
      g           : group_t;
      k           : pos_t;
      j           : chain_t;
      p           : pos_t;
      d           : descriptor_t;
      issue_ok    : boolean;
  begin
    idle_phase := done() & !idle_phase;

    -- decisions on the state before the edge
    stall := stage_stall();
    in_stall := input_stall();
    old_entry := entry;
    straight := false;
    if stage_valid & !stage_rec.empty then
      view := stage_view();
      straight := goes_straight(view, stage_rec);
    endif;
    table_write := false;
    write_valid := false;
    if !stall & stage_valid & !stage_rec.empty & !straight then
      write_valid := true;
      if view.count = 0 then
        write_g := lowest_free();
        write_s := 0;
      elsif view.count % 3 = 0 then
        assert view.has_ahead "ahead group missing";
        write_g := view.ahead;
        write_s := 0;
      else
        write_g := view.tail;
        write_s := view.count % 3;
      endif;
    endif;

    -- descriptor port
    if desc_valid & ready then
      check_descriptor(desc);
      desc_valid := false;
      undefine desc;
    endif;

    -- drain output register
    if !desc_valid then
      if straight_valid then
        d.precinct := straight_rec.precinct;
        d.block := straight_rec.block;
        d.layer := straight_rec.layer;
        d.first := true;
        d.last := true;
        desc := d;
        desc_valid := true;
        straight_valid := false;
        undefine straight_rec;
      elsif drain = D_WALK & walk_out < walk_count then
        if walk_have[walk_out] then
          n := walk_node[walk_out];
          assert n.precinct = finished_p & n.block = walk_block "node of another list";
          d.precinct := n.precinct;
          d.block := n.block;
          d.layer := n.layer;
          d.first := walk_out = 0;
          d.last := walk_out = walk_count - 1;
          desc := d;
          desc_valid := true;
          walk_have[walk_out] := false;
          undefine walk_node[walk_out];
          walk_out := walk_out + 1;
        endif;
      endif;
    endif;

    -- copy of the finished precinct into the table, ahead of the drain
    if copy_active then
      table_write := true;
      finished_lists := false;
      for b : block_t do
        if entry[b].count > 0 then
          table[b].count := entry[b].count;
          table[b].head := entry[b].head;
          finished_lists := true;
        else
          undefine table[b];
        endif;
        if entry[b].has_ahead then
          assert group_empty(entry[b].ahead) "unused ahead group holds a node";
          free[entry[b].ahead] := true;
        endif;
        entry[b].count := 0;
        undefine entry[b].head;
        undefine entry[b].tail;
        undefine entry[b].ahead;
        entry[b].has_ahead := false;
      endfor;
      wb_valid := false;
      undefine wb_block;
      undefine wb_entry;
      finished := true;
      finished_p := copy_p;
      copy_active := false;
      undefine copy_p;
    endif;

    -- read capture, pointer and group release
    if read_2.valid then
      p := read_2.pos;
      j := p / 3;
      g := walk_groups[j];
      n := store[node_of(g, p % 3)];
      assert !isundefined(n.layer) "read of a node that was never written";
      walk_node[p] := n;
      walk_have[p] := true;
      if j < CHAIN - 1 then
        if p = pointer_position(j) & walk_count > 3 * (j + 1) then
          assert !isundefined(n.pointer) "list pointer missing";
          walk_groups[j + 1] := n.pointer;
        endif;
      endif;
      if p = max_position(j, walk_count) then
        for s : slot_t do undefine store[node_of(g, s)]; endfor;
        free[g] := true;
        undefine walk_groups[j];
      endif;
    endif;
    read_2 := read_1;
    undefine read_1.pos;
    read_1.valid := false;

    -- drain: table word, then one read per cycle
    if drain = D_IDLE & finished then
      if !finished_lists then
        finished := false;
        undefine finished_p;
      elsif !table_write then
        drain := D_TABLE;
        table_wait := 2;
      endif;
    elsif drain = D_TABLE then
      table_wait := table_wait - 1;
      if table_wait = 0 then
        drain := D_WALK;
        walk_block := BLOCKS;
        for b : block_t do
          if walk_block = BLOCKS & !isundefined(table[b].count) then walk_block := b; endif;
        endfor;
        walk_count := table[walk_block].count;
        walk_groups[0] := table[walk_block].head;
        undefine table[walk_block];
        walk_issued := 0;
        walk_out := 0;
      endif;
    elsif drain = D_WALK then
      if walk_out = walk_count & !read_2.valid then
        -- next list of the word, or the precinct is done
        walk_block := BLOCKS;
        for b : block_t do
          if walk_block = BLOCKS & !isundefined(table[b].count) then walk_block := b; endif;
        endfor;
        if walk_block = BLOCKS then
          drain := D_IDLE;
          walk_block := 0;
          walk_count := 0;
          walk_issued := 0;
          walk_out := 0;
          finished := false;
          undefine finished_p;
          finished_lists := false;
        else
          walk_count := table[walk_block].count;
          walk_groups[0] := table[walk_block].head;
          undefine table[walk_block];
          walk_issued := 0;
          walk_out := 0;
        endif;
      elsif walk_issued < walk_count & walk_issued - walk_out < DRAIN_SPACE then
        k := walk_issued;
        j := k / 3;
        if !isundefined(walk_groups[j]) then
          issue_ok := true;
          if write_valid then
            if bank_of(walk_groups[j], k % 3) = bank_of(write_g, write_s) then
              assert !NO_BANK_ARB "read and write on one single-port bank";
              issue_ok := false;
            endif;
          endif;
          if issue_ok then
            read_1.valid := true;
            read_1.pos := k;
            walk_issued := walk_issued + 1;
          endif;
        endif;
      endif;
    endif;

    -- append register and head/tail write-back
    if append_kind = A_STRAIGHT then
      straight_valid := true;
      straight_rec := append_rec;
    endif;
    append_kind := A_NONE;
    undefine append_rec;
    if NO_STICKY then
      wb_valid := false;
      undefine wb_block;
      undefine wb_entry;
    endif;
    if !stall & stage_valid then
      r := stage_rec;
      if !r.empty then
        append_rec := r;
        if straight then
          append_kind := A_STRAIGHT;
        else
          append_kind := A_STORE;
          e := view;
          n.precinct := r.precinct;
          n.block := r.block;
          n.layer := r.layer;
          undefine n.pointer;
          if e.count = 0 then
            assert group_empty(write_g) & !is_ahead(write_g) "group allocated twice";
            free[write_g] := false;
            e.head := write_g;
            e.tail := write_g;
          elsif e.count % 3 = 0 then
            e.tail := write_g;
            e.has_ahead := false;
            undefine e.ahead;
          endif;
          if needs_ahead(e, r) then
            g := lowest_free();
            assert group_empty(g) & !is_ahead(g) "group allocated twice";
            free[g] := false;
            e.ahead := g;
            e.has_ahead := true;
            n.pointer := g;
          endif;
          assert isundefined(store[node_of(write_g, write_s)].layer) "node overwritten";
          store[node_of(write_g, write_s)] := n;
          e.count := e.count + 1;
          entry[r.block] := e;
          wb_valid := true;
          wb_block := r.block;
          wb_entry := e;
        endif;
      endif;
      if precinct_end(r) then
        wb_valid := false;
        undefine wb_block;
        undefine wb_entry;
        copy_active := true;
        copy_p := r.precinct;
      endif;
    endif;

    -- head/tail stage: the entry is read once, when the record enters
    if stall then
    elsif in_stall then
      stage_valid := false;
      undefine stage_rec;
      undefine stage_entry;
    else
      stage_valid := merge_valid;
      if merge_valid then
        stage_rec := merge_rec;
        if merge_rec.empty then
          undefine stage_entry;
        else
          stage_entry := old_entry[merge_rec.block];
        endif;
      else
        undefine stage_rec;
        undefine stage_entry;
      endif;

      -- merge register
      merge_valid := false;
      undefine merge_rec;
      if offer then
        r.precinct := source_p;
        r.layer := source_l;
        r.empty := pick = BLOCKS;
        r.last := !more;
        if pick = BLOCKS then r.block := 0; else r.block := pick; endif;
        merge_valid := true;
        merge_rec := r;
        if pick < BLOCKS then
          included[source_p][pick][source_l] := true;
          source_next := pick + 1;
          source_any := true;
        endif;
        if !more then
          source_next := 0;
          source_any := false;
          if source_l = LAYERS - 1 then
            source_l := 0;
            source_p := source_p + 1;
          else
            source_l := source_l + 1;
          endif;
        endif;
      endif;
    endif;
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================
invariant "free groups hold nothing"
  forall g : group_t do
    free[g] -> (group_empty(g) & !is_ahead(g))
  endforall;

invariant "every group free when idle"
  done() ->
    forall g : group_t do free[g] endforall;

invariant "every segment sent when idle"
  done() ->
    forall p : prec_t do
      forall b : block_t do
        forall l : layer_t do
          included[p][b][l] -> sent[p][b] > l
        endforall
      endforall
    endforall;
