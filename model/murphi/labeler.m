-- SIZES
const
  LABELS : 4;
  PAIRS : 4;                -- pairs in a row, at least four
  WIDTH : 8;                -- 2 * PAIRS
  ROWS : 3;
  PIXELS : 24;              -- WIDTH * ROWS
  BUBBLES : 0;              -- cycles with pix_valid low inside the frame
  LAST_PAIR_P1 : false;     -- pixel 2 * PAIRS - 1 may be above threshold
  CLOSE_DELAY : true;       -- the close reader may be kept off its port
  DRAIN_CHECK : true;       -- check the liveness of the drain

  -- Rules under test. Each one set to false gives a known counterexample.
  BYPASS_IN_B : true;
  BYPASS_IN_K : true;
  BYPASS_CARRIED : true;
  SECOND_RUN_MERGE : true;
  LATE_ABSORBED_FREE : true;

type
  label_t : 0..LABELS-1;
  pair_t : 0..PAIRS-1;
  x_t : 0..WIDTH-1;
  row_t : 0..ROWS-1;
  row_count_t : 0..ROWS;
  gid_t : 0..PIXELS-1;      -- ghost cluster, named by its first pixel
  count_t : 0..PIXELS;

  label_state_t : enum { FREE, ROOT, ABSORBED, ABSORBED_OLD, CLOSING };
  run_state_t : enum { NO_RUN, IN_RUN, IN_MISS };

  above_t : record          -- a pixel above, as looked up and bypassed
    valid : boolean;
    root : label_t;
  end;

  merge_t : record
    valid : boolean;
    absorbed : label_t;
    surviving : label_t;
  end;

  stage_t : record
    valid : boolean;
    p0 : boolean;
    p1 : boolean;
    row : row_t;
    pair : pair_t;
    u2 : above_t;
    u3 : above_t;
  end;

  k_out_t : record          -- stage K results registered for stage X
    valid : boolean;
    row : row_t;
    pair : pair_t;
    joined0 : boolean;
    joined1 : boolean;
    root : label_t;
    new : boolean;
    merge : merge_t;
  end;

  entry_t : record          -- row buffer, one pair
    valid0 : boolean;
    label0 : label_t;
    valid1 : boolean;
    label1 : label_t;
  end;

  record_t : record         -- label record, kept whole at stage X
    count : count_t;
    x_min : x_t;
    x_max : x_t;
    y_min : row_t;
    y_max : row_t;
    x_first : x_t;
  end;

  ghost_t : record
    live : boolean;
    complete : boolean;
    count : count_t;
    x_min : x_t;
    x_max : x_t;
    y_min : row_t;
    y_max : row_t;
  end;

  pixel_gid_t : record
    valid : boolean;
    gid : gid_t;
  end;

var
  -- INPUT
  in_row : row_count_t;     -- ROWS once the frame's last pair has entered
  in_pair : pair_t;
  bubbles_left : 0..BUBBLES;

  -- PIPELINE
  l_stage : stage_t;
  b_stage : stage_t;
  k_stage : stage_t;
  x_stage : k_out_t;

  -- STAGE K STATE
  run : run_state_t;
  run_root : label_t;
  carried2 : above_t;       -- previous valid pair's u2 and u3 as corrected in K
  carried3 : above_t;
  merge1 : merge_t;
  merge2 : merge_t;
  merge_last : merge_t;
  next_valid : boolean;
  next_label : label_t;
  alloc_prev_valid : boolean;
  alloc_prev : label_t;

  -- TABLES
  row_buffer : array [pair_t] of entry_t;
  eq : array [label_t] of label_t;
  state : array [label_t] of label_state_t;
  touched : array [label_t] of boolean;
  records : array [label_t] of record_t;
  frame_ended : boolean;

  -- GHOST
  owner : array [label_t] of gid_t;
  ghost : array [gid_t] of ghost_t;
  ghost_above : array [x_t] of pixel_gid_t;
  ghost_row : array [x_t] of pixel_gid_t;

-- HELPERS
procedure clear_above(var a : above_t);
begin
  a.valid := false;
  undefine a.root;
end;

procedure clear_merge(var m : merge_t);
begin
  m.valid := false;
  undefine m.absorbed;
  undefine m.surviving;
end;

procedure clear_stage(var s : stage_t);
begin
  s.valid := false;
  undefine s.p0;
  undefine s.p1;
  undefine s.row;
  undefine s.pair;
  clear_above(s.u2);
  clear_above(s.u3);
end;

procedure clear_k_out(var s : k_out_t);
begin
  s.valid := false;
  undefine s.row;
  undefine s.pair;
  undefine s.joined0;
  undefine s.joined1;
  undefine s.root;
  undefine s.new;
  clear_merge(s.merge);
end;

function bypass(a : above_t; m : merge_t) : above_t;
var r : above_t;
begin
  r := a;
  if a.valid & m.valid then
    if a.root = m.absorbed then
      r.root := m.surviving;
    end;
  end;
  return r;
end;

function lookup(valid : boolean; l : label_t) : above_t;
var r : above_t;
begin
  if valid then
    r.valid := true;
    r.root := eq[l];
  else
    clear_above(r);
  end;
  return r;
end;

procedure free_label(l : label_t);
begin
  state[l] := FREE;
  touched[l] := false;
  undefine eq[l];
  undefine records[l];
  undefine owner[l];
end;

function same_merge(m : merge_t; l : label_t) : boolean;
begin
  return m.valid & (m.absorbed = l | m.surviving = l);
end;

function names(a : above_t; l : label_t) : boolean;
begin
  return a.valid & a.root = l;
end;

-- Can any row buffer entry, table entry or pipeline register still reach l?
-- After the frame end the row buffer, the carried pixels and the merge
-- registers are dead, because row 0 masks every pixel above.
function reachable(l : label_t) : boolean;
begin
  if !frame_ended then
    for p : pair_t do
      if (row_buffer[p].valid0 & row_buffer[p].label0 = l)
         | (row_buffer[p].valid1 & row_buffer[p].label1 = l) then
        return true;
      end;
    end;
  end;
  for m : label_t do
    if m != l & state[m] != FREE then
      if eq[m] = l then
        return true;
      end;
    end;
  end;
  if names(b_stage.u2, l) | names(b_stage.u3, l) | names(k_stage.u2, l) | names(k_stage.u3, l) then
    return true;
  end;
  if !frame_ended & (names(carried2, l) | names(carried3, l)) then
    return true;
  end;
  if run = IN_RUN & run_root = l then
    return true;
  end;
  if !frame_ended & (same_merge(merge1, l) | same_merge(merge2, l) | same_merge(merge_last, l)) then
    return true;
  end;
  if x_stage.valid then
    if ((x_stage.joined0 | x_stage.joined1) & x_stage.root = l) | same_merge(x_stage.merge, l) then
      return true;
    end;
  end;
  return false;
end;

procedure fold_pixel(var r : record_t; x : x_t; y : row_t);
begin
  if r.count = 0 then
    r.x_min := x;
    r.x_max := x;
    r.y_min := y;
    r.y_max := y;
    r.x_first := x;
  else
    if x < r.x_min then r.x_min := x; end;
    if x > r.x_max then r.x_max := x; end;
    if y > r.y_max then r.y_max := y; end;
    if y < r.y_min | (y = r.y_min & x < r.x_first) then
      r.y_min := y;
      r.x_first := x;
    end;
  end;
  r.count := r.count + 1;
end;

procedure fold_record(var r : record_t; a : record_t);
begin
  if a.x_min < r.x_min then r.x_min := a.x_min; end;
  if a.x_max > r.x_max then r.x_max := a.x_max; end;
  if a.y_max > r.y_max then r.y_max := a.y_max; end;
  if a.y_min < r.y_min | (a.y_min = r.y_min & a.x_first < r.x_first) then
    r.y_min := a.y_min;
    r.x_first := a.x_first;
  end;
  r.count := r.count + a.count;
end;

-- GHOST LABELING
-- The ghost labels the joined pixels again, one pixel at a time and with
-- immediate unions, and names each cluster after its first pixel.
procedure ghost_rename(from : gid_t; into : gid_t);
begin
  for x : x_t do
    if ghost_above[x].valid & ghost_above[x].gid = from then
      ghost_above[x].gid := into;
    end;
    if ghost_row[x].valid & ghost_row[x].gid = from then
      ghost_row[x].gid := into;
    end;
  end;
  if ghost[from].x_min < ghost[into].x_min then ghost[into].x_min := ghost[from].x_min; end;
  if ghost[from].x_max > ghost[into].x_max then ghost[into].x_max := ghost[from].x_max; end;
  if ghost[from].y_max > ghost[into].y_max then ghost[into].y_max := ghost[from].y_max; end;
  ghost[into].count := ghost[into].count + ghost[from].count;
  for l : label_t do
    if !isundefined(owner[l]) then
      if owner[l] = from then
        owner[l] := into;
      end;
    end;
  end;
  undefine ghost[from];
  ghost[from].live := false;
end;

procedure ghost_join(x : x_t; y : row_t);
var
  found : boolean;
  g : gid_t;
  n : pixel_gid_t;
begin
  found := false;
  g := y * WIDTH + x;
  -- smallest neighbouring cluster survives
  for d : 0..3 do
    n.valid := false;
    if d = 0 then
      if x > 0 then n := ghost_row[x - 1]; end;
    elsif y > 0 then
      if d = 1 & x > 0 then n := ghost_above[x - 1]; end;
      if d = 2 then n := ghost_above[x]; end;
      if d = 3 & x < WIDTH - 1 then n := ghost_above[x + 1]; end;
    end;
    if n.valid then
      if !found | n.gid < g then
        g := n.gid;
      end;
      found := true;
    end;
  end;
  if !found then
    ghost[g].live := true;
    ghost[g].complete := false;
    ghost[g].count := 0;
    ghost[g].x_min := x;
    ghost[g].x_max := x;
    ghost[g].y_min := y;
    ghost[g].y_max := y;
  end;
  for d : 0..3 do
    n.valid := false;
    if d = 0 then
      if x > 0 then n := ghost_row[x - 1]; end;
    elsif y > 0 then
      if d = 1 & x > 0 then n := ghost_above[x - 1]; end;
      if d = 2 then n := ghost_above[x]; end;
      if d = 3 & x < WIDTH - 1 then n := ghost_above[x + 1]; end;
    end;
    if n.valid then
      if n.gid != g then
        ghost_rename(n.gid, g);
      end;
    end;
  end;
  ghost_row[x].valid := true;
  ghost_row[x].gid := g;
  if x < ghost[g].x_min then ghost[g].x_min := x; end;
  if x > ghost[g].x_max then ghost[g].x_max := x; end;
  if y > ghost[g].y_max then ghost[g].y_max := y; end;
  ghost[g].count := ghost[g].count + 1;
end;

procedure ghost_row_end(last : boolean);
begin
  for g : gid_t do
    if ghost[g].live & !ghost[g].complete then
      if last | !(exists x : x_t do ghost_row[x].valid & ghost_row[x].gid = g end) then
        ghost[g].complete := true;
      end;
    end;
  end;
  for x : x_t do
    ghost_above[x] := ghost_row[x];
    ghost_row[x].valid := false;
    undefine ghost_row[x].gid;
  end;
end;

-- STAGE X
procedure stage_x();
var
  root : label_t;
  a : label_t;
  y : row_t;
  g : gid_t;
begin
  if !x_stage.valid then
    return;
  end;
  y := x_stage.row;
  if x_stage.joined0 | x_stage.joined1 then
    root := x_stage.root;
  end;

  if x_stage.joined0 | x_stage.joined1 then
    if x_stage.new then
      assert state[root] = FREE "new label was not free";
      state[root] := ROOT;
      records[root].count := 0;
      undefine records[root].x_min;
      undefine records[root].x_max;
      undefine records[root].y_min;
      undefine records[root].y_max;
      undefine records[root].x_first;
    else
      assert state[root] = ROOT "pixel joins a label that is not a root";
    end;
    touched[root] := true;
  end;

  -- merge: table rewrite and record fold
  if x_stage.merge.valid then
    a := x_stage.merge.absorbed;
    assert x_stage.merge.surviving = root "merge does not survive in the pair's root";
    assert state[a] = ROOT "merge absorbs a label that is not a root";
    assert a != root "label merged into itself";
    state[a] := ABSORBED;
    for m : label_t do
      if state[m] != FREE then
        if eq[m] = a then
          eq[m] := root;
        end;
      end;
    end;
    fold_record(records[root], records[a]);
    undefine records[a];
  end;

  -- pixels, with the ghost in step
  if x_stage.joined0 then
    fold_pixel(records[root], 2 * x_stage.pair, y);
    ghost_join(2 * x_stage.pair, y);
  end;
  if x_stage.joined1 then
    fold_pixel(records[root], 2 * x_stage.pair + 1, y);
    ghost_join(2 * x_stage.pair + 1, y);
  end;
  if x_stage.joined0 | x_stage.joined1 then
    g := x_stage.joined0 ? ghost_row[2 * x_stage.pair].gid : ghost_row[2 * x_stage.pair + 1].gid;
    if x_stage.new then
      owner[root] := g;
    end;
    assert owner[root] = g "pixel joins a label of another cluster";
    if x_stage.joined0 & x_stage.joined1 then
      assert ghost_row[2 * x_stage.pair + 1].gid = g "pair split over two clusters";
    end;
  end;
  if x_stage.merge.valid then
    assert owner[a] = owner[root] "merge of two separate clusters";
    undefine owner[a];
  end;

  -- row end and frame end
  if x_stage.pair = PAIRS - 1 then
    if x_stage.row = ROWS - 1 then
      for l : label_t do
        if state[l] = ROOT then
          state[l] := CLOSING;
        elsif state[l] = ABSORBED | state[l] = ABSORBED_OLD then
          free_label(l);
        end;
        touched[l] := false;
      end;
      frame_ended := true;
      ghost_row_end(true);
    else
      for l : label_t do
        if state[l] = ABSORBED_OLD then
          free_label(l);
        end;
      end;
      for l : label_t do
        if state[l] = ABSORBED then
          if LATE_ABSORBED_FREE then
            state[l] := ABSORBED_OLD;
          else
            free_label(l);
          end;
        elsif state[l] = ROOT & !touched[l] then
          state[l] := CLOSING;
        end;
        touched[l] := false;
      end;
      ghost_row_end(false);
    end;
  end;
end;

-- CLOSE READER
procedure close_read();
var
  l : label_t;
  found : boolean;
  g : gid_t;
begin
  found := false;
  l := 0;
  for m : label_t do
    if !found & state[m] = CLOSING then
      l := m;
      found := true;
    end;
  end;
  if !found then
    return;
  end;
  assert !reachable(l) "closing label still reachable";
  g := records[l].y_min * WIDTH + records[l].x_first;
  assert owner[l] = g "record names another cluster";
  assert ghost[g].live "cluster reported twice or never formed";
  assert ghost[g].complete "cluster closed before its last pixel";
  assert ghost[g].count = records[l].count "pixel count differs";
  assert ghost[g].x_min = records[l].x_min & ghost[g].x_max = records[l].x_max
    & ghost[g].y_min = records[l].y_min & ghost[g].y_max = records[l].y_max
    "bounding box differs";
  undefine ghost[g];
  ghost[g].live := false;
  free_label(l);
end;

-- STAGE K
procedure stage_k(free_now : array [label_t] of boolean);
var
  u0 : above_t;
  u1 : above_t;
  u2 : above_t;
  u3 : above_t;
  c2 : above_t;
  c3 : above_t;
  p0 : boolean;
  p1 : boolean;
  root : label_t;
  have_root : boolean;
  second : above_t;
  out : k_out_t;
  allocated : boolean;
  miss : boolean;
  candidate : label_t;
  found : boolean;
begin
  clear_k_out(out);
  allocated := false;
  if k_stage.valid then
    p0 := k_stage.p0;
    p1 := k_stage.p1;

    -- bypass
    if BYPASS_IN_K then
      c2 := bypass(k_stage.u2, merge1);
      c3 := bypass(k_stage.u3, merge1);
    else
      c2 := k_stage.u2;
      c3 := k_stage.u3;
    end;
    if k_stage.pair = 0 then
      clear_above(u0);
      if BYPASS_CARRIED then
        u1 := bypass(carried3, merge_last);
      else
        u1 := carried3;
      end;
      run := NO_RUN;
      undefine run_root;
    elsif BYPASS_CARRIED then
      u0 := bypass(carried2, merge_last);
      u1 := bypass(carried3, merge_last);
    else
      u0 := carried2;
      u1 := carried3;
    end;
    u2 := c2;
    u3 := c3;
    if k_stage.pair = PAIRS - 1 then
      clear_above(u3);
    end;
    if k_stage.row = 0 then
      clear_above(u0);
      clear_above(u1);
      clear_above(u2);
      clear_above(u3);
    end;

    -- label choice and merge
    have_root := false;
    clear_above(second);
    miss := false;
    if p0 & run = IN_MISS then
      miss := true;
    elsif p0 & run = IN_RUN then
      root := run_root;
      have_root := true;
      if u2.valid then
        second := u2;
      elsif p1 & u3.valid then
        second := u3;
      end;
    elsif p0 then
      if u0.valid then
        root := u0.root;
        have_root := true;
        if !u1.valid & u2.valid then
          second := u2;
        elsif p1 & !u2.valid & u3.valid then
          second := u3;
        end;
      elsif u1.valid then
        root := u1.root;
        have_root := true;
        if p1 & !u2.valid & u3.valid then
          second := u3;
        end;
      elsif u2.valid then
        root := u2.root;
        have_root := true;
      elsif p1 & u3.valid then
        root := u3.root;
        have_root := true;
      end;
    elsif p1 then
      if u1.valid then
        root := u1.root;
        have_root := true;
        if !u2.valid & u3.valid then
          second := u3;
        end;
      elsif u2.valid then
        root := u2.root;
        have_root := true;
      elsif u3.valid then
        root := u3.root;
        have_root := true;
      end;
    end;
    if !SECOND_RUN_MERGE then
      clear_above(second);
    end;

    -- new label or miss
    if (p0 | p1) & !miss & !have_root then
      if next_valid then
        root := next_label;
        have_root := true;
        allocated := true;
        -- Written here, not in X, so that the last pair's lookup of pixel 0 of
        -- a four-pair row sees it. A full row leaves 127 cycles for this.
        eq[root] := root;
      else
        miss := true;
      end;
    end;

    out.valid := true;
    out.row := k_stage.row;
    out.pair := k_stage.pair;
    out.joined0 := p0 & !miss;
    out.joined1 := p1 & !miss;
    out.new := allocated;
    if have_root then
      out.root := root;
    end;
    if have_root & second.valid then
      if second.root != root then
        out.merge.valid := true;
        out.merge.absorbed := second.root;
        out.merge.surviving := root;
      end;
    end;

    -- run state for the next pair, which starts a new row after the last pair
    if k_stage.pair = PAIRS - 1 then
      run := NO_RUN;
      undefine run_root;
    elsif p1 & miss then
      run := IN_MISS;
      undefine run_root;
    elsif p1 then
      run := IN_RUN;
      run_root := root;
    else
      run := NO_RUN;
      undefine run_root;
    end;

    -- row buffer write
    row_buffer[k_stage.pair].valid0 := out.joined0;
    row_buffer[k_stage.pair].valid1 := out.joined1;
    if out.joined0 then
      row_buffer[k_stage.pair].label0 := root;
    else
      undefine row_buffer[k_stage.pair].label0;
    end;
    if out.joined1 then
      row_buffer[k_stage.pair].label1 := root;
    else
      undefine row_buffer[k_stage.pair].label1;
    end;

    -- pair 0 takes no u0, so the last pair's u2 is dropped here
    if k_stage.pair = PAIRS - 1 then
      clear_above(carried2);
    else
      carried2 := c2;
    end;
    carried3 := c3;
    merge_last := out.merge;
  end;

  -- merge registers
  merge2 := merge1;
  merge1 := out.merge;

  -- next label
  if allocated | !next_valid then
    found := false;
    candidate := 0;
    for l : label_t do
      if !found & free_now[l] & !(next_valid & l = next_label)
         & !(alloc_prev_valid & l = alloc_prev) then
        candidate := l;
        found := true;
      end;
    end;
    next_valid := found;
    if found then
      next_label := candidate;
    else
      undefine next_label;
    end;
  end;
  alloc_prev_valid := allocated;
  if allocated then
    alloc_prev := root;
  else
    undefine alloc_prev;
  end;

  x_stage := out;
end;

procedure reset_all();
begin
  in_row := 0;
  in_pair := 0;
  bubbles_left := BUBBLES;
  clear_stage(l_stage);
  clear_stage(b_stage);
  clear_stage(k_stage);
  clear_k_out(x_stage);
  run := NO_RUN;
  undefine run_root;
  clear_above(carried2);
  clear_above(carried3);
  clear_merge(merge1);
  clear_merge(merge2);
  clear_merge(merge_last);
  next_valid := true;
  next_label := 0;
  alloc_prev_valid := false;
  undefine alloc_prev;
  for p : pair_t do
    row_buffer[p].valid0 := false;
    undefine row_buffer[p].label0;
    row_buffer[p].valid1 := false;
    undefine row_buffer[p].label1;
  end;
  for l : label_t do
    state[l] := FREE;
    touched[l] := false;
    undefine eq[l];
    undefine records[l];
    undefine owner[l];
  end;
  frame_ended := false;
  for g : gid_t do
    undefine ghost[g];
    ghost[g].live := false;
  end;
  for x : x_t do
    ghost_above[x].valid := false;
    undefine ghost_above[x].gid;
    ghost_row[x].valid := false;
    undefine ghost_row[x].gid;
  end;
end;

startstate "frame start"
begin
  reset_all();
end;

-- CLOCK
-- One rule is one clock cycle. Input 4 is a bubble (pix_valid low); the close
-- reader may be kept off its port in any cycle. Bubbles after the frame's
-- last pair are free, so the pipeline drains.
ruleset input : 0..4 do
  ruleset close_now : boolean do
    rule "cycle"
      ((input < 4 & in_row < ROWS & (LAST_PAIR_P1 | input < 2 | in_pair != PAIRS - 1))
       | (input = 4 & (in_row = ROWS | bubbles_left > 0)))
      & (!close_now | exists l : label_t do state[l] = CLOSING end)
      & (CLOSE_DELAY | close_now | !exists l : label_t do state[l] = CLOSING end)
    ==>
    var
      free_now : array [label_t] of boolean;
      b_next : stage_t;
      k_next : stage_t;
      l_next : stage_t;
    begin
      for l : label_t do
        free_now[l] := state[l] = FREE;
      end;

      -- stage L lookup, against the table as it stands before this cycle's rewrite
      b_next := l_stage;
      if l_stage.valid then
        b_next.u2 := lookup(row_buffer[l_stage.pair].valid1, row_buffer[l_stage.pair].label1);
        if l_stage.pair = PAIRS - 1 then
          b_next.u3 := lookup(row_buffer[0].valid0, row_buffer[0].label0);
        else
          b_next.u3 := lookup(row_buffer[l_stage.pair + 1].valid0, row_buffer[l_stage.pair + 1].label0);
        end;
      end;

      -- stage B bypass
      k_next := b_stage;
      if b_stage.valid & BYPASS_IN_B then
        k_next.u2 := bypass(bypass(b_stage.u2, merge2), merge1);
        k_next.u3 := bypass(bypass(b_stage.u3, merge2), merge1);
      end;

      if close_now then
        close_read();
      end;
      stage_x();
      stage_k(free_now);

      -- stage S
      if input < 4 then
        l_next.valid := true;
        l_next.p0 := input % 2 = 1;
        l_next.p1 := input >= 2;
        l_next.row := in_row;
        l_next.pair := in_pair;
        clear_above(l_next.u2);
        clear_above(l_next.u3);
        if in_pair = PAIRS - 1 then
          in_pair := 0;
          in_row := in_row + 1;
        else
          in_pair := in_pair + 1;
        end;
      else
        clear_stage(l_next);
        if in_row < ROWS then
          bubbles_left := bubbles_left - 1;
        end;
      end;

      l_stage := l_next;
      b_stage := b_next;
      k_stage := k_next;
    end;
  endruleset;
endruleset;

-- PROPERTIES
function drained() : boolean;
begin
  return in_row = ROWS & !l_stage.valid & !b_stage.valid & !k_stage.valid & !x_stage.valid
    & forall l : label_t do state[l] != CLOSING end;
end;

invariant "label owned by one cluster"
  forall a : label_t do forall b : label_t do
    (a != b & state[a] = ROOT & state[b] = ROOT) -> owner[a] != owner[b]
  end end;

invariant "root owns a live cluster"
  forall a : label_t do
    state[a] = ROOT -> ghost[owner[a]].live
  end;

invariant "next label is free"
  next_valid -> state[next_label] = FREE;

invariant "no label leaks at the frame end"
  drained() ->
    (forall l : label_t do state[l] = FREE end)
    & (forall g : gid_t do !ghost[g].live end);

liveness "frame drains"
  !DRAIN_CHECK | drained();
