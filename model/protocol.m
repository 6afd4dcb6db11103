-- trip, fence, purge acknowledge, re-arm and BIST drain of one shard

const
  LIMIT: 1;
  TOP: 2;
  FILLS: 3;
  REARMS: 1;
  FIFO_DEPTH: 8;
  REARM_KILLS_RESULTS: true;
  IDLE_FROM_NEXT_STATE: true;
  FIRST_PARTY_IS_EARLIER: true;
  GROUP_PURGE_RAISED_AT_READ: true;
  FIRM_FENCE_COVERS_FILLS_IN_FLIGHT: true;

type
  Slot: 0..1;
  Firm: 0..1;
  Count: 0..TOP;
  Depth: 0..FIFO_DEPTH;
  Offer: 0..6;
  Event: enum { NONE, STALL, FIRM_TRIP0, FIRM_TRIP1,
                REARM_CLASS0, REARM_CLASS1, REARM_GROUP, BIST };
  Read: enum { IDLE, GROUP_READ, FIRM_READ };

  Party: record
    present: boolean;
    slot: Slot;
    second: boolean;
    fenced: boolean;
    owed: boolean;
    firm_may: boolean;
    firm_must: boolean;
  end;

  Fill: record
    valid: boolean;
    party: array [0..1] of Party;
  end;

  Result: record
    valid: boolean;
    value: Count;
  end;

  FirmJob: record
    valid: boolean;
    firm: Firm;
  end;

  PurgeOut: record
    valid: boolean;
    slot: Slot;
  end;

var
  port: Fill;
  s0: Fill;
  s1: Fill;
  s2: Party;
  s3: Party;

  class_write: array [Slot] of Result;
  group_write: Result;
  class_ram: array [Slot] of Count;
  group_ram: Count;
  class_valid: array [Slot] of boolean;
  group_valid: boolean;
  class_tripped: array [Slot] of boolean;
  group_tripped: boolean;

  fence: array [Slot] of boolean;
  group_pending: boolean;
  membership_read: Read;
  firm_job: FirmJob;
  purge: PurgeOut;

  fifo: Depth;
  top_buffer: boolean;
  top_purge: FirmJob;

  bist_start: boolean;
  bist_idle: boolean;

  fills_left: 0..FILLS;
  rearms_left: 0..REARMS;
  firm_trip_left: boolean;

  model_class: array [Slot] of Count;
  model_group: Count;
  own_class: array [Slot] of boolean;
  own_wait: array [Slot] of boolean;
  own_group: array [Slot] of boolean;
  firm_wait: array [Slot] of boolean;
  firm_active: array [Slot] of boolean;

-- both class slots are members of the one group slot, slot c belongs to firm c
function firm_of(c: Slot): Firm;
begin
  return c;
end;

function add(v: Count): Count;
begin
  if v = TOP then return TOP; else return v + 1; end;
end;

function own_active(c: Slot): boolean;
begin
  return own_class[c] | own_wait[c] | own_group[c];
end;

procedure no_party(var p: Party);
begin
  undefine p;
  p.present := false;
end;

procedure no_fill(var f: Fill);
begin
  undefine f;
  f.valid := false;
  no_party(f.party[0]);
  no_party(f.party[1]);
end;

function shard_idle(): boolean;
begin
  return !port.valid & !s0.valid & !s1.valid & !s2.present & !s3.present
         & !class_write[0].valid & !class_write[1].valid & !group_write.valid
         & fifo = 0 & !fence[0] & !fence[1] & !group_pending
         & membership_read = IDLE & !firm_job.valid & !purge.valid;
end;

function top_empty(): boolean;
begin
  return !top_buffer & !top_purge.valid;
end;

procedure reset();
begin
  no_fill(port);
  no_fill(s0);
  no_fill(s1);
  no_party(s2);
  no_party(s3);
  for c: Slot do
    class_write[c].valid := false;
    undefine class_write[c].value;
    class_valid[c] := false;
    class_tripped[c] := false;
    fence[c] := false;
    model_class[c] := 0;
    own_class[c] := false;
    own_wait[c] := false;
    own_group[c] := false;
    firm_wait[c] := false;
    firm_active[c] := false;
  end;
  group_write.valid := false;
  undefine group_write.value;
  undefine class_ram;
  undefine group_ram;
  group_valid := false;
  group_tripped := false;
  group_pending := false;
  membership_read := IDLE;
  firm_job.valid := false;
  undefine firm_job.firm;
  purge.valid := false;
  undefine purge.slot;
  fifo := 0;
  top_buffer := false;
  top_purge.valid := false;
  undefine top_purge.firm;
  bist_start := false;
  bist_idle := false;
  fills_left := FILLS;
  rearms_left := REARMS;
  firm_trip_left := true;
  model_group := 0;
end;

-- a trip raised at S3 is owed a fence by every party behind it on the slot
procedure owe(var f: Fill; c: Slot);
begin
  for k: 0..1 do
    if f.valid & f.party[k].present & f.party[k].slot = c then
      f.party[k].owed := true;
    end;
  end;
end;

procedure owe_all(c: Slot; var incoming: Fill);
begin
  owe(port, c);
  owe(s0, c);
  owe(s1, c);
  owe(incoming, c);
  if s2.present & s2.slot = c then s2.owed := true; end;
end;

-- the live fence and group-pending bits reach a party in every stage up to S3
procedure carry(var p: Party; group_stage: boolean);
begin
  if p.present then
    p.fenced := p.fenced | fence[p.slot] | (group_stage & group_pending);
    p.firm_may := p.firm_may
                  | (FIRM_FENCE_COVERS_FILLS_IN_FLIGHT
                     & (firm_wait[p.slot] | firm_active[p.slot]));
  end;
end;

procedure carry_fill(var f: Fill);
begin
  carry(f.party[0], false);
  carry(f.party[1], false);
end;

procedure take(var p: Party; code: 0..2; second: boolean);
begin
  no_party(p);
  if code != 0 then
    p.present := true;
    p.slot := code - 1;
    p.second := second;
    p.fenced := fence[p.slot];
    p.owed := own_active(p.slot);
    p.firm_may := firm_wait[p.slot] | firm_active[p.slot];
    p.firm_must := purge.valid & purge.slot = p.slot & firm_active[p.slot];
  end;
end;

function s1_leaves(): boolean;
begin
  return s1.valid & !(s1.party[0].present & s1.party[1].present);
end;

function room(): boolean;
var s0_free: boolean;
begin
  s0_free := !s0.valid | !s1.valid | s1_leaves();
  return !port.valid | s0_free;
end;

procedure clock(offer: Offer; purge_ready: boolean; event: Event; pick: Slot);
var
  accepted: boolean;
  set_fence: array [Slot] of boolean;
  clear_fence: array [Slot] of boolean;
  set_group_pending: boolean;
  n_class_write: array [Slot] of Result;
  n_group_write: Result;
  n_read: Read;
  incoming: Fill;
  p: Party;
  old: Count;
  fenced: boolean;
  push: boolean;
  c: Slot;
  idle_now: boolean;
begin
  for k: Slot do
    set_fence[k] := false;
    clear_fence[k] := false;
  end;
  set_group_pending := false;
  push := false;
  idle_now := shard_idle();

  -- live fence and group-pending bits as seen in each stage this cycle
  carry_fill(port);
  carry_fill(s0);
  carry_fill(s1);
  carry(s2, true);
  carry(s3, true);

  -- fill taken at this edge
  no_fill(incoming);
  if offer < 6 then
    incoming.valid := true;
    take(incoming.party[0], offer / 3 + 1, false);
    take(incoming.party[1], offer % 3, true);
    fills_left := fills_left - 1;
  end;

  -- purge acknowledge
  accepted := purge.valid & purge_ready;
  if accepted then
    c := purge.slot;
    if !fence[c] then error "purge presented for a slot with no fence"; end;
    clear_fence[c] := true;
    own_class[c] := false;
    own_group[c] := false;
    firm_active[c] := false;
    if !GROUP_PURGE_RAISED_AT_READ then own_wait[c] := false; end;
  end;

  -- membership read completes
  switch membership_read
  case GROUP_READ:
    for k: Slot do
      set_fence[k] := true;
      if own_wait[k] then
        own_wait[k] := false;
        own_group[k] := true;
      end;
    end;
  case FIRM_READ:
    for k: Slot do
      if firm_of(k) = firm_job.firm then
        set_fence[k] := true;
        firm_wait[k] := false;
        firm_active[k] := true;
      end;
    end;
    firm_job.valid := false;
    undefine firm_job.firm;
  end;

  -- S4 writes the counter banks
  for k: Slot do
    if class_write[k].valid then
      class_ram[k] := class_write[k].value;
      class_valid[k] := true;
    end;
    n_class_write[k].valid := false;
    undefine n_class_write[k].value;
  end;
  if group_write.valid then
    group_ram := group_write.value;
    group_valid := true;
  end;
  n_group_write.valid := false;
  undefine n_group_write.value;

  -- S3 fence decision and update
  if s3.present then
    p := s3;
    fenced := p.fenced;
    if (p.owed | p.firm_must) & !fenced then error "fill escaped its fence"; end;
    if fenced & !(p.owed | p.firm_must | p.firm_may) then error "fill fenced without cause"; end;

    if !fenced then
      c := p.slot;
      if class_write[c].valid then
        old := class_write[c].value;
      elsif class_valid[c] then
        old := class_ram[c];
      else
        old := 0;
      end;
      if old != model_class[c] then error "class counter differs from the reference"; end;
      model_class[c] := add(old);
      n_class_write[c].valid := true;
      n_class_write[c].value := add(old);
      if add(old) > LIMIT & !class_tripped[c] then
        class_tripped[c] := true;
        set_fence[c] := true;
        own_class[c] := true;
        owe_all(c, incoming);
      end;

      if group_write.valid then
        old := group_write.value;
      elsif group_valid then
        old := group_ram;
      else
        old := 0;
      end;
      if old != model_group then error "group counter differs from the reference"; end;
      model_group := add(old);
      n_group_write.valid := true;
      n_group_write.value := add(old);
      if add(old) > LIMIT & !group_tripped then
        group_tripped := true;
        set_group_pending := true;
        for k: Slot do
          own_wait[k] := true;
          owe_all(k, incoming);
        end;
      end;
      push := true;
    end;

    -- the second party of the fill is not owed the first party's fence
    if !FIRST_PARTY_IS_EARLIER & p.second = false then
      if s2.present & s2.second then s2.owed := false; end;
      if s1.valid & s1.party[1].present then s1.party[1].owed := false; end;
    end;
  end;

  -- re-arm, ordered after the update of this edge
  switch event
  case REARM_CLASS0, REARM_CLASS1:
    if event = REARM_CLASS0 then c := 0; else c := 1; end;
    class_tripped[c] := false;
    class_valid[c] := false;
    model_class[c] := 0;
    if REARM_KILLS_RESULTS then
      n_class_write[c].valid := false;
      undefine n_class_write[c].value;
    end;
    rearms_left := rearms_left - 1;
  case REARM_GROUP:
    group_tripped := false;
    group_valid := false;
    model_group := 0;
    if REARM_KILLS_RESULTS then
      n_group_write.valid := false;
      undefine n_group_write.value;
    end;
    rearms_left := rearms_left - 1;
  case BIST:
    bist_start := true;
  end;
  class_write := n_class_write;
  group_write := n_group_write;

  -- membership port, group trips before firm purges
  n_read := IDLE;
  if event != STALL then
    if group_pending & membership_read != GROUP_READ then
      n_read := GROUP_READ;
    elsif firm_job.valid & membership_read != FIRM_READ then
      n_read := FIRM_READ;
    end;
  end;
  if membership_read = GROUP_READ then group_pending := false; end;
  if set_group_pending then group_pending := true; end;
  membership_read := n_read;

  -- fence bits, a set wins over the acknowledge
  for k: Slot do
    if clear_fence[k] then fence[k] := false; end;
    if set_fence[k] then fence[k] := true; end;
  end;

  -- purge register
  if !purge.valid | accepted then
    purge.valid := false;
    undefine purge.slot;
    if fence[pick] then
      purge.valid := true;
      purge.slot := pick;
    elsif fence[1 - pick] then
      purge.valid := true;
      purge.slot := 1 - pick;
    end;
  end;

  -- firm purge from the top
  if top_purge.valid & !firm_job.valid & membership_read != FIRM_READ then
    firm_job := top_purge;
    top_purge.valid := false;
    undefine top_purge.firm;
    for k: Slot do
      if firm_of(k) = firm_job.firm then
        firm_wait[k] := true;
        for m: 0..1 do
          if incoming.party[m].present & incoming.party[m].slot = k then
            incoming.party[m].firm_may := true;
          end;
        end;
      end;
    end;
  end;

  -- top firm level
  if top_buffer then
    if event = FIRM_TRIP0 | event = FIRM_TRIP1 then
      top_purge.valid := true;
      if event = FIRM_TRIP0 then top_purge.firm := 0; else top_purge.firm := 1; end;
      firm_trip_left := false;
    end;
  end;
  top_buffer := fifo > 0;
  if fifo > 0 then fifo := fifo - 1; end;
  if push then
    if fifo = FIFO_DEPTH then error "firm update FIFO overflow"; end;
    fifo := fifo + 1;
  end;

  -- pipeline
  s3 := s2;
  no_party(s2);
  if s1.valid then
    s2 := s1.party[0];
    if s1.party[1].present & s1.party[0].present then
      no_party(s1.party[0]);
    else
      if !s1.party[0].present then s2 := s1.party[1]; end;
      no_fill(s1);
    end;
  end;
  if s0.valid & !s1.valid then
    s1 := s0;
    no_fill(s0);
  end;
  if port.valid & !s0.valid then
    s0 := port;
    no_fill(port);
  end;
  if incoming.valid then
    if port.valid then error "fill accepted with no room"; end;
    port := incoming;
  end;

  if IDLE_FROM_NEXT_STATE then
    bist_idle := shard_idle();
  else
    bist_idle := idle_now;
  end;
end;

ruleset offer: Offer; purge_ready: boolean; event: Event; pick: Slot do
  rule "clk"
    (offer = 6 | (fills_left > 0 & !bist_start & room()))
    & ((event = FIRM_TRIP0 | event = FIRM_TRIP1) -> (firm_trip_left & top_buffer & !top_purge.valid))
    & ((event = REARM_CLASS0 | event = REARM_CLASS1 | event = REARM_GROUP) -> (rearms_left > 0 & !bist_start))
    & (event = BIST -> !bist_start)
    & (pick = 1 -> (fence[0] & fence[1] & (!purge.valid | purge_ready)))
  ==>
  begin
    -- the collars switch when the top sees every level empty
    if bist_start & bist_idle & top_empty() then
      if !shard_idle() then error "collars switched with work in the shard"; end;
      reset();
    else
      clock(offer, purge_ready, event, pick);
    end;
  end;
endruleset;

startstate "reset"
begin
  reset();
end;

invariant "a presented purge has its fence"
  purge.valid -> fence[purge.slot];

invariant "no firm update left at the BIST switch"
  (bist_start & bist_idle & top_empty()) -> fifo = 0;
