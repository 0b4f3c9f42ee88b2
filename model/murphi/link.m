-- SIZES
const
  FITTERS : 2;
  FRAMES : 4;               -- frames started between two core resets
  CLUSTERS : 2;             -- closed clusters in one frame
  LNK_GRANT : 3;            -- lnk credits granted by a fitter
  RES_GRANT : 2;            -- res credits granted by the top to one fitter
  FITTER_QUEUE : 2;         -- clusters queued at one fitter at most
  EVENT_QUEUE : 1;          -- events held for one open frame
  REQUESTS : 3;             -- APB accesses in one run
  CORE_RESETS : 1;
  APB_RESETS : 1;

  -- Rules under test. Each one set to false gives a known counterexample.
  RESERVE_CONFIG_CREDIT : true;
  LIMIT_OPEN_FRAMES : true;
  WAIT_FOR_RESULTS : true;
  GRANT_AFTER_SENDER_RESET : true;
  BRIDGE_WAITS_FOR_CSR : true;
  TABLE_WRITE_NEEDS_IDLE : true;

type
  fitter_t : 0..FITTERS-1;
  domain_t : 0..FITTERS;    -- 0 the top, f+1 fitter f
  frame_t : 0..FRAMES-1;
  frame_count_t : 0..FRAMES;
  cluster_count_t : 0..CLUSTERS;
  event_count_t : 0..2*CLUSTERS;
  id_t : 0..REQUESTS;       -- 0 is the APB side's reset value
  tag_t : 0..REQUESTS;
  phase_t : enum { RUNNING, ASSERTED, RELEASED };

  lnk_kind_t : enum { HEADER, PIXELS, CONFIG };
  lnk_flit_t : record
    kind : lnk_kind_t;
    frame : frame_t;
    write : boolean;
    tag : tag_t;
    id : id_t;              -- ghost
  end;
  lnk_slot_t : 0..LNK_GRANT-1;
  lnk_fifo_t : record
    count : 0..LNK_GRANT;
    slot : array [lnk_slot_t] of lnk_flit_t;
  end;

  res_kind_t : enum { EVENT, ANSWER };
  res_flit_t : record
    kind : res_kind_t;
    frame : frame_t;
    last : boolean;
    tag : tag_t;
    id : id_t;              -- ghost
  end;
  res_slot_t : 0..RES_GRANT-1;
  res_fifo_t : record
    count : 0..RES_GRANT;
    slot : array [res_slot_t] of res_flit_t;
  end;

  queue_slot_t : 0..FITTER_QUEUE-1;
  fitter_state_t : record
    count : 0..FITTER_QUEUE;
    frame : array [queue_slot_t] of frame_t;
    left : 0..2;            -- events of the head cluster still to send, 0 before its fit
    partial : boolean;      -- header taken, pixel flit not yet
    partial_frame : frame_t;
    answer : boolean;
    answer_tag : tag_t;
    answer_id : id_t;
    res_credits : 0..RES_GRANT;
    grants_left : 0..LNK_GRANT;
  end;

  frame_state_t : record
    begun : boolean;
    admitted : boolean;
    ended : boolean;
    dispatched : cluster_count_t;
    done : cluster_count_t;
    queue : 0..EVENT_QUEUE;
    incomplete : boolean;
    created : event_count_t;  -- ghost
    sent : event_count_t;     -- ghost
    loss : boolean;           -- ghost
  end;

  cluster_kind_t : enum { LOCAL, FIT };
  send_state_t : enum { SEND_IDLE, SEND_HEADER, SEND_PIXELS };
  access_t : enum { READ_ID, HOLD_ON, HOLD_OFF, TABLE_READ, TABLE_WRITE, TABLE_BROADCAST };
  csr_state_t : enum { CSR_IDLE, CSR_EXEC, CSR_SEND, CSR_WAIT };
  bridge_state_t : enum { BRIDGE_IDLE, BRIDGE_TAKEN, BRIDGE_FORWARDED };
  evt_mode_t : enum { EVT_FREE, EVT_MAY_STICK };

var
  -- EVENT RECEIVER
  evt_mode : evt_mode_t;
  evt_stuck : boolean;

  -- RESETS
  core_phase : phase_t;
  core_reset : array [domain_t] of boolean;
  core_resets_left : 0..CORE_RESETS;
  apb_phase : phase_t;
  apb_side_reset : boolean;
  bridge_reset : boolean;
  apb_resets_left : 0..APB_RESETS;

  -- CLASSIFIER
  class_frame : frame_count_t;
  class_clusters : cluster_count_t;
  class_begun : boolean;
  class_admitted : boolean;
  send_state : send_state_t;
  send_fitter : fitter_t;
  send_frame : frame_t;
  lnk_credits : array [fitter_t] of 0..LNK_GRANT;
  queued : array [fitter_t] of 0..FITTER_QUEUE;
  hold_applied : boolean;

  -- LINKS
  lnk : array [fitter_t] of lnk_fifo_t;
  res : array [fitter_t] of res_fifo_t;
  res_grants_left : array [fitter_t] of 0..RES_GRANT;

  -- FITTERS
  fitter : array [fitter_t] of fitter_state_t;

  -- MERGER
  frame : array [frame_t] of frame_state_t;
  marker_frame : frame_count_t;

  -- CSR
  hold : boolean;
  csr_state : csr_state_t;
  csr_access : access_t;
  csr_fitter : fitter_t;
  csr_id : id_t;
  csr_tag : tag_t;
  next_tag : tag_t;

  -- APB BRIDGE, CORE HALF
  bridge_state : bridge_state_t;
  bridge_access : access_t;
  bridge_fitter : fitter_t;
  bridge_id : id_t;
  bridge_ack : boolean;
  bridge_req_sync : boolean;
  bridge_error : boolean;
  bridge_answer_id : id_t;

  -- APB SIDE AND HOST
  apb_busy : boolean;
  apb_req : boolean;
  apb_ack_sync : boolean;
  apb_access : access_t;
  apb_fitter : fitter_t;
  apb_id : id_t;
  apb_issued : 0..REQUESTS;
  apb_answers : 0..REQUESTS;    -- ghost

-- HELPERS
function top_running() : boolean;
begin
  return !core_reset[0];
end;

function fitter_running(f : fitter_t) : boolean;
begin
  return !core_reset[f + 1];
end;

function open_frames() : frame_count_t;
var n : frame_count_t;
begin
  n := 0;
  for f : frame_t do
    if f >= marker_frame & frame[f].admitted then
      n := n + 1;
    end;
  end;
  return n;
end;

function cluster_flit_ok(f : fitter_t) : boolean;
begin
  if RESERVE_CONFIG_CREDIT then
    return lnk_credits[f] >= 2;
  else
    return lnk_credits[f] >= 1;
  end;
end;

function event_flit_ok(f : fitter_t) : boolean;
begin
  if RESERVE_CONFIG_CREDIT then
    return fitter[f].res_credits >= 2;
  else
    return fitter[f].res_credits >= 1;
  end;
end;

function all_idle() : boolean;
begin
  return forall f : fitter_t do queued[f] = 0 end;
end;

function clusters_held(f : fitter_t) : 0..4 * FITTER_QUEUE;
var n : 0..4 * FITTER_QUEUE;
begin
  n := fitter[f].count;
  if send_state = SEND_HEADER & send_fitter = f then
    n := n + 1;
  end;
  if fitter[f].partial then
    n := n + 1;
  end;
  for i : lnk_slot_t do
    if i < lnk[f].count then
      if lnk[f].slot[i].kind = HEADER then
        n := n + 1;
      end;
    end;
  end;
  for i : res_slot_t do
    if i < res[f].count then
      if res[f].slot[i].kind = EVENT then
        if res[f].slot[i].last then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

procedure push_lnk(f : fitter_t; kind : lnk_kind_t; fr : frame_t; write : boolean; tag : tag_t; id : id_t);
begin
  assert lnk_credits[f] >= 1 "lnk flit sent without a credit";
  assert lnk[f].count < LNK_GRANT "lnk receive buffer overflow";
  lnk_credits[f] := lnk_credits[f] - 1;
  lnk[f].slot[lnk[f].count].kind := kind;
  lnk[f].slot[lnk[f].count].frame := fr;
  lnk[f].slot[lnk[f].count].write := write;
  lnk[f].slot[lnk[f].count].tag := tag;
  lnk[f].slot[lnk[f].count].id := id;
  lnk[f].count := lnk[f].count + 1;
end;

procedure pop_lnk(f : fitter_t);
begin
  for i : lnk_slot_t do
    if i < LNK_GRANT - 1 then
      lnk[f].slot[i] := lnk[f].slot[i + 1];
    end;
  end;
  undefine lnk[f].slot[LNK_GRANT - 1];
  lnk[f].count := lnk[f].count - 1;
end;

procedure push_res(f : fitter_t; kind : res_kind_t; fr : frame_t; last : boolean; tag : tag_t; id : id_t);
begin
  assert fitter[f].res_credits >= 1 "res flit sent without a credit";
  assert res[f].count < RES_GRANT "res receive buffer overflow";
  fitter[f].res_credits := fitter[f].res_credits - 1;
  res[f].slot[res[f].count].kind := kind;
  if kind = EVENT then
    res[f].slot[res[f].count].frame := fr;
    res[f].slot[res[f].count].last := last;
  else
    res[f].slot[res[f].count].tag := tag;
    res[f].slot[res[f].count].id := id;
  end;
  res[f].count := res[f].count + 1;
end;

procedure remove_res(f : fitter_t; position : res_slot_t);
begin
  for i : res_slot_t do
    if i >= position & i < RES_GRANT - 1 then
      res[f].slot[i] := res[f].slot[i + 1];
    end;
  end;
  undefine res[f].slot[RES_GRANT - 1];
  res[f].count := res[f].count - 1;
end;

procedure clear_frame(f : frame_t);
begin
  frame[f].begun := false;
  frame[f].admitted := false;
  frame[f].ended := false;
  frame[f].dispatched := 0;
  frame[f].done := 0;
  frame[f].queue := 0;
  frame[f].incomplete := false;
  frame[f].created := 0;
  frame[f].sent := 0;
  frame[f].loss := false;
end;

procedure mark_loss(f : frame_t);
begin
  frame[f].incomplete := true;
  frame[f].loss := true;
end;

-- core half of the bridge gives its answer and toggles the acknowledge
procedure bridge_answer(failed : boolean);
begin
  bridge_error := failed;
  bridge_answer_id := bridge_id;
  bridge_ack := !bridge_ack;
  bridge_state := BRIDGE_IDLE;
  undefine bridge_access;
  undefine bridge_fitter;
  bridge_id := 0;
end;

procedure csr_finish(failed : boolean);
begin
  if !bridge_reset & bridge_state = BRIDGE_FORWARDED then
    assert bridge_id = csr_id "csr answer completes another request";
    bridge_answer(failed);
  end;
  csr_state := CSR_IDLE;
  undefine csr_access;
  undefine csr_fitter;
  csr_id := 0;
  csr_tag := 0;
end;

-- RESET VALUES
procedure reset_top();
begin
  class_frame := 0;
  class_clusters := 0;
  class_begun := false;
  class_admitted := false;
  send_state := SEND_IDLE;
  undefine send_fitter;
  undefine send_frame;
  hold_applied := false;
  for f : fitter_t do
    lnk_credits[f] := 0;
    queued[f] := 0;
    res_grants_left[f] := RES_GRANT;
  end;
  for f : frame_t do
    clear_frame(f);
  end;
  marker_frame := 0;
  hold := false;
  csr_state := CSR_IDLE;
  undefine csr_access;
  undefine csr_fitter;
  csr_id := 0;
  csr_tag := 0;
  next_tag := 0;
end;

procedure reset_fitter(f : fitter_t);
begin
  fitter[f].count := 0;
  for i : queue_slot_t do
    undefine fitter[f].frame[i];
  end;
  fitter[f].left := 0;
  fitter[f].partial := false;
  undefine fitter[f].partial_frame;
  fitter[f].answer := false;
  fitter[f].answer_tag := 0;
  fitter[f].answer_id := 0;
  fitter[f].res_credits := 0;
  fitter[f].grants_left := LNK_GRANT;
end;

procedure clear_links();
begin
  for f : fitter_t do
    lnk[f].count := 0;
    for i : lnk_slot_t do
      undefine lnk[f].slot[i];
    end;
    res[f].count := 0;
    for i : res_slot_t do
      undefine res[f].slot[i];
    end;
  end;
end;

procedure reset_bridge();
begin
  bridge_state := BRIDGE_IDLE;
  undefine bridge_access;
  undefine bridge_fitter;
  bridge_id := 0;
  bridge_ack := false;
  bridge_req_sync := false;
  bridge_error := false;
  bridge_answer_id := 0;
end;

-- The APB side's held request resets to a read of ID, because the core half
-- can still take it while only the APB side is in reset.
procedure reset_apb_side();
begin
  apb_busy := false;
  apb_req := false;
  apb_ack_sync := false;
  apb_access := READ_ID;
  apb_fitter := 0;
  apb_id := 0;
end;

procedure power_on();
begin
  core_phase := RUNNING;
  for d : domain_t do
    core_reset[d] := false;
  end;
  core_resets_left := CORE_RESETS;
  apb_phase := RUNNING;
  apb_side_reset := false;
  bridge_reset := false;
  apb_resets_left := APB_RESETS;
  reset_top();
  for f : fitter_t do
    reset_fitter(f);
  end;
  clear_links();
  reset_bridge();
  reset_apb_side();
  apb_issued := 0;
  apb_answers := 0;
  evt_stuck := false;
end;

startstate "evt_ready free"
begin
  power_on();
  evt_mode := EVT_FREE;
end;

startstate "evt_ready may stay low for good"
begin
  power_on();
  evt_mode := EVT_MAY_STICK;
end;

rule "evt_ready stays low from now on"
  evt_mode = EVT_MAY_STICK & !evt_stuck
==>
begin
  evt_stuck := true;
end;

-- CORE RESET
-- Each level enters and leaves reset on its own synchronizer, so the levels
-- take both edges in any order. Every level is in reset before any leaves it.
rule "rst_n falls"
  core_phase = RUNNING & core_resets_left > 0
==>
begin
  core_phase := ASSERTED;
  core_resets_left := core_resets_left - 1;
end;

ruleset d : domain_t do
  rule "level enters core reset"
    core_phase = ASSERTED & !core_reset[d]
  ==>
  begin
    core_reset[d] := true;
    if d = 0 then
      -- the core half of the bridge is alive and ends an access the core lost
      if !bridge_reset & bridge_state = BRIDGE_FORWARDED then
        bridge_answer(true);
      end;
      reset_top();
    else
      reset_fitter(d - 1);
    end;
  end;

  rule "level leaves core reset"
    core_phase = RELEASED & core_reset[d]
  ==>
  begin
    core_reset[d] := false;
    if forall e : domain_t do !core_reset[e] end then
      core_phase := RUNNING;
    end;
  end;
endruleset;

rule "rst_n rises"
  core_phase = ASSERTED & forall d : domain_t do core_reset[d] end
==>
begin
  core_phase := RELEASED;
  clear_links();
end;

-- APB RESET
rule "presetn falls"
  apb_phase = RUNNING & apb_resets_left > 0
==>
begin
  apb_phase := ASSERTED;
  apb_resets_left := apb_resets_left - 1;
end;

rule "APB side enters reset"
  apb_phase = ASSERTED & !apb_side_reset
==>
begin
  apb_side_reset := true;
  reset_apb_side();
end;

rule "bridge core half enters reset"
  apb_phase = ASSERTED & !bridge_reset
==>
begin
  bridge_reset := true;
  reset_bridge();
end;

rule "presetn rises"
  apb_phase = ASSERTED & apb_side_reset & bridge_reset
==>
begin
  apb_phase := RELEASED;
end;

rule "APB side leaves reset"
  apb_phase = RELEASED & apb_side_reset
==>
begin
  apb_side_reset := false;
  if !bridge_reset then
    apb_phase := RUNNING;
  end;
end;

rule "bridge core half leaves reset"
  apb_phase = RELEASED & bridge_reset
==>
begin
  bridge_reset := false;
  if !apb_side_reset then
    apb_phase := RUNNING;
  end;
end;

-- CREDIT GRANTS AND RETURNS
-- A pulse that reaches a sender in reset is lost.
procedure return_lnk_credit(f : fitter_t);
begin
  if top_running() then
    lnk_credits[f] := lnk_credits[f] + 1;
  end;
end;

procedure return_res_credit(f : fitter_t);
begin
  if fitter_running(f) then
    fitter[f].res_credits := fitter[f].res_credits + 1;
  end;
end;

ruleset f : fitter_t do
  -- The grants after a reset are one step, to keep the state count down.
  rule "fitter grants its lnk credits"
    fitter_running(f) & fitter[f].grants_left > 0
    & (!GRANT_AFTER_SENDER_RESET | top_running())
  ==>
  begin
    while fitter[f].grants_left > 0 do
      fitter[f].grants_left := fitter[f].grants_left - 1;
      return_lnk_credit(f);
    end;
  end;

  rule "top grants the res credits"
    top_running() & res_grants_left[f] > 0
    & (!GRANT_AFTER_SENDER_RESET | fitter_running(f))
  ==>
  begin
    while res_grants_left[f] > 0 do
      res_grants_left[f] := res_grants_left[f] - 1;
      return_res_credit(f);
    end;
  end;
endruleset;

-- CLASSIFIER
rule "classifier applies hold"
  top_running() & send_state = SEND_IDLE & hold_applied != hold
==>
begin
  hold_applied := hold;
end;

-- The first record of a frame decides its admission. The classifier keeps
-- the decision to the frame's end, because a dropped frame's marker can leave
-- before that.
procedure begin_frame();
begin
  if !class_begun then
    class_begun := true;
    class_admitted := !LIMIT_OPEN_FRAMES | open_frames() <= 1;
    frame[class_frame].begun := true;
    frame[class_frame].admitted := class_admitted;
    if !class_admitted then
      mark_loss(class_frame);
    end;
  end;
end;

ruleset kind : cluster_kind_t do
  rule "cluster closes"
    top_running() & class_frame < FRAMES & class_clusters < CLUSTERS
    & send_state = SEND_IDLE
  ==>
  var
    target : fitter_t;
    found : boolean;
  begin
    begin_frame();
    class_clusters := class_clusters + 1;
    if class_admitted then
      if kind = LOCAL then
        if frame[class_frame].queue < EVENT_QUEUE then
          frame[class_frame].queue := frame[class_frame].queue + 1;
          frame[class_frame].created := frame[class_frame].created + 1;
        else
          mark_loss(class_frame);
        end;
      elsif hold_applied then
        mark_loss(class_frame);
      else
        -- fitter with the fewest queued clusters among those that can take it
        found := false;
        target := 0;
        for f : fitter_t do
          if queued[f] < FITTER_QUEUE & cluster_flit_ok(f) then
            if !found then
              target := f;
              found := true;
            elsif queued[f] < queued[target] then
              target := f;
            end;
          end;
        end;
        if found then
          queued[target] := queued[target] + 1;
          frame[class_frame].dispatched := frame[class_frame].dispatched + 1;
          send_state := SEND_HEADER;
          send_fitter := target;
          send_frame := class_frame;
        else
          mark_loss(class_frame);
        end;
      end;
    end;
  end;
endruleset;

rule "frame ends"
  top_running() & class_frame < FRAMES & send_state = SEND_IDLE
==>
begin
  begin_frame();
  if class_admitted then
    frame[class_frame].ended := true;
  end;
  class_frame := class_frame + 1;
  class_clusters := 0;
  class_begun := false;
  class_admitted := false;
end;

rule "classifier sends a header"
  top_running() & send_state = SEND_HEADER & cluster_flit_ok(send_fitter)
==>
begin
  push_lnk(send_fitter, HEADER, send_frame, false, 0, 0);
  send_state := SEND_PIXELS;
end;

rule "classifier sends a pixel flit"
  top_running() & send_state = SEND_PIXELS & cluster_flit_ok(send_fitter)
==>
begin
  push_lnk(send_fitter, PIXELS, send_frame, false, 0, 0);
  send_state := SEND_IDLE;
  undefine send_fitter;
  undefine send_frame;
end;

-- Configuration flits go between clusters and may take the last credit.
rule "classifier sends a configuration flit"
  top_running() & csr_state = CSR_SEND & send_state = SEND_IDLE
  & lnk_credits[csr_fitter] >= 1
==>
begin
  push_lnk(csr_fitter, CONFIG, 0, csr_access != TABLE_READ, csr_tag, csr_id);
  csr_state := CSR_WAIT;
end;

-- FITTERS
ruleset f : fitter_t do
  rule "fitter takes a lnk flit"
    fitter_running(f) & lnk[f].count > 0
  ==>
  var
    flit : lnk_flit_t;
  begin
    flit := lnk[f].slot[0];
    pop_lnk(f);
    return_lnk_credit(f);
    switch flit.kind
    case HEADER:
      assert !fitter[f].partial "header inside a cluster";
      fitter[f].partial := true;
      fitter[f].partial_frame := flit.frame;
    case PIXELS:
      assert fitter[f].partial "pixel flit without a header";
      assert fitter[f].partial_frame = flit.frame "pixel flit of another cluster";
      assert fitter[f].count < FITTER_QUEUE "fitter queue bound exceeded";
      fitter[f].frame[fitter[f].count] := flit.frame;
      fitter[f].count := fitter[f].count + 1;
      fitter[f].partial := false;
      undefine fitter[f].partial_frame;
    case CONFIG:
      assert !fitter[f].partial "configuration flit inside a cluster";
      assert !fitter[f].answer "second configuration flit before the answer";
      assert !flit.write | (fitter[f].count = 0 & fitter[f].left = 0)
        "table write while a fit is queued";
      fitter[f].answer := true;
      fitter[f].answer_tag := flit.tag;
      fitter[f].answer_id := flit.id;
    end;
  end;

  ruleset electrons : 1..2 do
    rule "fitter fits its head cluster"
      fitter_running(f) & fitter[f].count > 0 & fitter[f].left = 0
    ==>
    begin
      fitter[f].left := electrons;
    end;
  endruleset;

  rule "fitter sends an event"
    fitter_running(f) & fitter[f].left > 0 & event_flit_ok(f)
  ==>
  var
    fr : frame_t;
  begin
    fr := fitter[f].frame[0];
    push_res(f, EVENT, fr, fitter[f].left = 1, 0, 0);
    if top_running() then
      frame[fr].created := frame[fr].created + 1;
    end;
    fitter[f].left := fitter[f].left - 1;
    if fitter[f].left = 0 then
      for i : queue_slot_t do
        if i < FITTER_QUEUE - 1 then
          if isundefined(fitter[f].frame[i + 1]) then
            undefine fitter[f].frame[i];
          else
            fitter[f].frame[i] := fitter[f].frame[i + 1];
          end;
        end;
      end;
      undefine fitter[f].frame[FITTER_QUEUE - 1];
      fitter[f].count := fitter[f].count - 1;
    end;
  end;

  rule "fitter sends a configuration answer"
    fitter_running(f) & fitter[f].answer & fitter[f].res_credits >= 1
  ==>
  begin
    push_res(f, ANSWER, 0, false, fitter[f].answer_tag, fitter[f].answer_id);
    fitter[f].answer := false;
    fitter[f].answer_tag := 0;
    fitter[f].answer_id := 0;
  end;
endruleset;

-- MERGER
-- An answer is taken from any place in the receive buffer, so it passes
-- events that wait for room in their frame's queue.
ruleset f : fitter_t do
  ruleset position : res_slot_t do
    rule "merger takes a configuration answer"
      top_running() & position < res[f].count & res[f].slot[position].kind = ANSWER
    ==>
    var
      flit : res_flit_t;
    begin
      flit := res[f].slot[position];
      remove_res(f, position);
      return_res_credit(f);
      assert csr_state = CSR_WAIT & csr_fitter = f & csr_tag = flit.tag
        "configuration answer that no request waits for";
      assert csr_id = flit.id "answer of another request";
      if csr_access = TABLE_BROADCAST & csr_fitter < FITTERS - 1 then
        csr_fitter := csr_fitter + 1;
        csr_tag := next_tag;
        next_tag := (next_tag + 1) % (REQUESTS + 1);
        csr_state := CSR_SEND;
      else
        csr_finish(false);
      end;
    end;
  endruleset;

  rule "merger takes an event"
    top_running() & res[f].count > 0 & res[f].slot[0].kind = EVENT
    & frame[res[f].slot[0].frame].queue < EVENT_QUEUE
  ==>
  var
    flit : res_flit_t;
  begin
    flit := res[f].slot[0];
    assert flit.frame >= marker_frame "event after its frame's end marker";
    assert frame[flit.frame].admitted "event of a frame that was not admitted";
    remove_res(f, 0);
    return_res_credit(f);
    frame[flit.frame].queue := frame[flit.frame].queue + 1;
    if flit.last then
      frame[flit.frame].done := frame[flit.frame].done + 1;
      queued[f] := queued[f] - 1;
    end;
  end;
endruleset;

rule "merger sends an event"
  top_running() & !evt_stuck & marker_frame < FRAMES & frame[marker_frame].queue > 0
==>
begin
  frame[marker_frame].queue := frame[marker_frame].queue - 1;
  frame[marker_frame].sent := frame[marker_frame].sent + 1;
end;

rule "merger sends an end marker"
  top_running() & !evt_stuck & marker_frame < FRAMES & frame[marker_frame].begun
  & (!frame[marker_frame].admitted
     | (frame[marker_frame].ended & frame[marker_frame].queue = 0
        & (!WAIT_FOR_RESULTS | frame[marker_frame].done = frame[marker_frame].dispatched)))
==>
begin
  assert frame[marker_frame].incomplete = frame[marker_frame].loss
    "incomplete flag does not match the frame's losses";
  assert frame[marker_frame].sent = frame[marker_frame].created
    "end marker before every event of its frame";
  if !frame[marker_frame].admitted then
    assert frame[marker_frame].created = 0 "event of a dropped frame";
  end;
  clear_frame(marker_frame);
  marker_frame := marker_frame + 1;
end;

-- CSR
rule "csr executes an access"
  top_running() & csr_state = CSR_EXEC
==>
begin
  switch csr_access
  case READ_ID:
    csr_finish(false);
  case HOLD_ON:
    hold := true;
    csr_finish(false);
  case HOLD_OFF:
    hold := false;
    csr_finish(false);
  case TABLE_READ:
    csr_tag := next_tag;
    next_tag := (next_tag + 1) % (REQUESTS + 1);
    csr_state := CSR_SEND;
  case TABLE_WRITE, TABLE_BROADCAST:
    if TABLE_WRITE_NEEDS_IDLE & !(hold & hold_applied & all_idle()) then
      csr_finish(true);
    else
      if csr_access = TABLE_BROADCAST then
        csr_fitter := 0;
      end;
      csr_tag := next_tag;
      next_tag := (next_tag + 1) % (REQUESTS + 1);
      csr_state := CSR_SEND;
    end;
  end;
end;

-- APB BRIDGE, CORE HALF
rule "bridge syncs the request toggle"
  !bridge_reset & bridge_req_sync != apb_req
==>
begin
  bridge_req_sync := apb_req;
end;

rule "bridge takes a request"
  !bridge_reset & bridge_state = BRIDGE_IDLE & bridge_req_sync != bridge_ack
==>
begin
  bridge_access := apb_access;
  bridge_fitter := apb_fitter;
  bridge_id := apb_id;
  bridge_state := BRIDGE_TAKEN;
end;

rule "bridge refuses while the core is in reset"
  !bridge_reset & bridge_state = BRIDGE_TAKEN & !top_running()
==>
begin
  bridge_answer(true);
end;

rule "bridge forwards to the csr"
  !bridge_reset & bridge_state = BRIDGE_TAKEN & top_running()
  & (!BRIDGE_WAITS_FOR_CSR | csr_state = CSR_IDLE)
==>
begin
  if csr_state = CSR_IDLE then
    csr_access := bridge_access;
    csr_fitter := bridge_fitter;
    csr_id := bridge_id;
    csr_state := CSR_EXEC;
  end;
  bridge_state := BRIDGE_FORWARDED;
end;

-- APB SIDE AND HOST
rule "APB side syncs the acknowledge toggle"
  !apb_side_reset & apb_ack_sync != bridge_ack
==>
begin
  apb_ack_sync := bridge_ack;
end;

ruleset access : access_t do
  ruleset f : fitter_t do
    rule "host starts an access"
      apb_phase != ASSERTED & !apb_side_reset & !apb_busy & apb_req = apb_ack_sync
      & apb_issued < REQUESTS
      & access != READ_ID
      & (f = 0 | access = TABLE_READ | access = TABLE_WRITE)
    ==>
    begin
      apb_issued := apb_issued + 1;
      apb_access := access;
      apb_fitter := f;
      apb_id := apb_issued;
      apb_req := !apb_req;
      apb_busy := true;
    end;
  endruleset;
endruleset;

-- The host is an APB master on presetn too, so it sees nothing while presetn is low.
rule "access completes"
  apb_phase != ASSERTED & !apb_side_reset & apb_busy & apb_ack_sync = apb_req
==>
begin
  assert bridge_answer_id = apb_id "an answer completes a newer request";
  apb_answers := apb_answers + 1;
  apb_busy := false;
end;

-- PROPERTIES
invariant "at most two open frames"
  open_frames() <= 2;

invariant "lnk credits conserved"
  core_phase = RUNNING ->
  forall f : fitter_t do
    lnk_credits[f] + lnk[f].count + fitter[f].grants_left = LNK_GRANT
  end;

invariant "res credits conserved"
  core_phase = RUNNING ->
  forall f : fitter_t do
    fitter[f].res_credits + res[f].count + res_grants_left[f] = RES_GRANT
  end;

invariant "queue count matches the fitter"
  core_phase = RUNNING ->
  forall f : fitter_t do queued[f] = clusters_held(f) end;

-- Once the host stops, every frame gets its marker and every access its
-- answer, whatever evt_ready did before.
liveness "every frame and access completes"
  evt_mode = EVT_MAY_STICK
  | (core_phase = RUNNING & apb_phase = RUNNING
     & class_frame = FRAMES & marker_frame = FRAMES
     & !apb_busy & bridge_state = BRIDGE_IDLE & csr_state = CSR_IDLE);

-- An access completes even with evt_ready low for good.
liveness "access completes while evt_ready is low"
  !apb_busy & bridge_state = BRIDGE_IDLE & csr_state = CSR_IDLE;
