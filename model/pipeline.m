-- counter read-modify-write pipeline of one shard, one rule per clk edge

const
  SLOTS: 3;
  GROUPS: 2;
  TOP: 3;
  LIMIT: 1;
  FIFO_DEPTH: 16;
  FIFO_THRESHOLD: 8;
  DATA_FILLS: 4;
  KINDS: 16;
  FORWARD_PREVIOUS: true;

type
  Lane: 0..1;
  Bank: 0..1;
  Slot: 0..SLOTS-1;
  Group: 0..GROUPS-1;
  Count: 0..TOP;
  Seq: 0..3;
  Depth: 0..FIFO_DEPTH+1;
  Offer: 0..KINDS;
  Code: 0..SLOTS;
  Mode: enum { DATA, FLOW };

  Party: record
    present: boolean;
    slot: Slot;
    class_read: Count;
    group_read: Count;
    tripped: boolean;
    expect_class: Count;
    expect_group: Count;
    expect_trip: boolean;
  end;

  Stage: record
    valid: boolean;
    seq: Seq;
    party: Party;
  end;

  Lanes: array [Lane] of Stage;
  Flags: array [Lane] of boolean;

  Result: record
    valid: boolean;
    entry: Slot;
    value: Count;
  end;

var
  mode: Mode;
  fills_left: 0..DATA_FILLS;
  config_left: boolean;
  fill_ready: boolean;
  skid: Lanes;
  port: Lanes;
  s0: Lanes;
  s1: Lanes;
  s2: Lanes;
  s3: Lanes;
  s4: Lanes;
  s5: Lanes;
  fifo: array [Lane] of Depth;

  class_result: array [Bank] of Result;
  class_previous: array [Bank] of Result;
  group_result: array [Bank] of Result;
  group_previous: array [Bank] of Result;
  class_ram: array [Slot] of Count;
  group_ram: array [Group] of Count;
  class_valid: array [Slot] of boolean;
  group_valid: array [Group] of boolean;
  class_tripped: array [Slot] of boolean;
  group_tripped: array [Group] of boolean;

  next_seq: Seq;
  verdict_seq: Seq;
  model_class: array [Slot] of Count;
  model_group: array [Group] of Count;
  model_class_tripped: array [Slot] of boolean;
  model_group_tripped: array [Group] of boolean;

-- slot bit 0 picks the class bank and slot bit 1 the group, so slots 0 and 1
-- meet on a group bank and slots 0 and 2 on a class bank
function group_of(s: Slot): Group;
begin
  return s / 2;
end;

function class_bank(s: Slot): Bank;
begin
  return s % 2;
end;

function group_bank(g: Group): Bank;
begin
  return g % 2;
end;

function add(v: Count): Count;
begin
  if v = TOP then return TOP; else return v + 1; end;
end;

procedure empty(var st: Stage);
begin
  st.valid := false;
  undefine st.seq;
  undefine st.party;
end;

procedure empty_lanes(var st: Lanes);
begin
  for l: Lane do empty(st[l]); end;
end;

function lanes_empty(st: Lanes): boolean;
begin
  return !st[0].valid & !st[1].valid;
end;

-- both lanes carry the two parties of one fill and meet on a bank
function same_fill(st: Lanes): boolean;
begin
  return st[0].valid & st[1].valid & st[0].seq = st[1].seq
         & st[0].party.present & st[1].party.present;
end;

function class_conflict(st: Lanes): boolean;
begin
  return same_fill(st)
         & class_bank(st[0].party.slot) = class_bank(st[1].party.slot);
end;

function group_conflict(st: Lanes): boolean;
begin
  return same_fill(st)
         & group_bank(group_of(st[0].party.slot)) = group_bank(group_of(st[1].party.slot));
end;

-- reference: the parties applied one at a time in fill order
procedure apply_model(var p: Party);
var g: Group;
begin
  g := group_of(p.slot);
  model_class[p.slot] := add(model_class[p.slot]);
  model_group[g] := add(model_group[g]);
  p.expect_class := model_class[p.slot];
  p.expect_group := model_group[g];
  p.expect_trip := false;
  if model_class[p.slot] > LIMIT & !model_class_tripped[p.slot] then
    model_class_tripped[p.slot] := true;
    p.expect_trip := true;
  end;
  if model_group[g] > LIMIT & !model_group_tripped[g] then
    model_group_tripped[g] := true;
    p.expect_trip := true;
  end;
end;

procedure make_party(code: Code; var p: Party);
begin
  undefine p;
  p.present := code != 0;
  if code != 0 then
    p.slot := code - 1;
    apply_model(p);
  end;
end;

function menu(kind: Offer): boolean;
begin
  -- flow mode: slots 1 and 2 (no conflict) or 0 and 1 (group conflict)
  return kind = 11 | kind = 6;
end;

function drained(): boolean;
begin
  return lanes_empty(skid) & lanes_empty(port) & lanes_empty(s0)
         & lanes_empty(s1) & lanes_empty(s2) & lanes_empty(s3)
         & lanes_empty(s4) & lanes_empty(s5) & fifo[0] = 0 & fifo[1] = 0;
end;

procedure reset(start_mode: Mode);
begin
  mode := start_mode;
  fills_left := DATA_FILLS;
  config_left := true;
  fill_ready := true;
  empty_lanes(skid);
  empty_lanes(port);
  empty_lanes(s0);
  empty_lanes(s1);
  empty_lanes(s2);
  empty_lanes(s3);
  empty_lanes(s4);
  empty_lanes(s5);
  for l: Lane do fifo[l] := 0; end;
  for bk: Bank do
    class_result[bk].valid := false;
    undefine class_result[bk].entry;
    undefine class_result[bk].value;
    group_result[bk] := class_result[bk];
    class_previous[bk] := class_result[bk];
    group_previous[bk] := class_result[bk];
  end;
  -- SRAM contents are unknown after power-up
  undefine class_ram;
  undefine group_ram;
  for s: Slot do
    class_valid[s] := false;
    class_tripped[s] := false;
    model_class[s] := 0;
    model_class_tripped[s] := false;
  end;
  for g: Group do
    group_valid[g] := false;
    group_tripped[g] := false;
    model_group[g] := 0;
    model_group_tripped[g] := false;
  end;
  next_seq := 0;
  verdict_seq := 0;
end;

procedure clock(offer: Offer; top_ready: Flags; config: boolean);
var
  n_skid, n_port, n0, n1, n2, n3, n4, n5: Lanes;
  n_class_result, n_group_result: array [Bank] of Result;
  n_fifo: array [Lane] of Depth;
  s1_moves, accept: boolean;
  fill: Lanes;
  b: Bank;
  g: Group;
  old: Count;
begin
  n5 := s5;

  -- verdict
  if s5[0].valid & s5[1].valid then
    if s5[0].seq != s5[1].seq then error "verdict lanes hold different fills"; end;
    if s5[0].seq != verdict_seq then error "verdict out of fill order"; end;
    for l: Lane do
      if s5[l].party.present & s5[l].party.tripped != s5[l].party.expect_trip then
        error "tripped bit differs from the reference";
      end;
    end;
    verdict_seq := (verdict_seq + 1) % 4;
    empty_lanes(n5);
  end;

  -- S4: party result, firm update, bank writes
  for l: Lane do
    n_fifo[l] := fifo[l];
    if top_ready[l] & fifo[l] > 0 then n_fifo[l] := fifo[l] - 1; end;
    if s4[l].valid then
      if n5[l].valid then error "verdict register overrun"; end;
      n5[l] := s4[l];
      undefine n5[l].party.class_read;
      undefine n5[l].party.group_read;
      undefine n5[l].party.expect_class;
      undefine n5[l].party.expect_group;
      if s4[l].party.present then n_fifo[l] := n_fifo[l] + 1; end;
      if n_fifo[l] > FIFO_DEPTH then error "firm update FIFO overflow"; end;
    end;
  end;
  for bk: Bank do
    if class_result[bk].valid then
      class_ram[class_result[bk].entry] := class_result[bk].value;
      class_valid[class_result[bk].entry] := true;
    end;
    if group_result[bk].valid then
      group_ram[group_result[bk].entry] := group_result[bk].value;
      group_valid[group_result[bk].entry] := true;
    end;
  end;

  -- S3: forward, add, trip
  for bk: Bank do
    n_class_result[bk].valid := false;
    undefine n_class_result[bk].entry;
    undefine n_class_result[bk].value;
    n_group_result[bk] := n_class_result[bk];
  end;
  for l: Lane do
    n4[l] := s3[l];
    if s3[l].valid & s3[l].party.present then
      b := class_bank(s3[l].party.slot);
      if class_result[b].valid & class_result[b].entry = s3[l].party.slot then
        old := class_result[b].value;
      elsif FORWARD_PREVIOUS & class_previous[b].valid & class_previous[b].entry = s3[l].party.slot then
        old := class_previous[b].value;
      elsif class_valid[s3[l].party.slot] then
        if isundefined(s3[l].party.class_read) then error "class counter read undefined data"; end;
        old := s3[l].party.class_read;
      else
        old := 0;
      end;
      if add(old) != s3[l].party.expect_class then error "class counter differs from the reference"; end;
      if n_class_result[b].valid then error "two class writes to one bank"; end;
      n_class_result[b].valid := true;
      n_class_result[b].entry := s3[l].party.slot;
      n_class_result[b].value := add(old);
      n4[l].party.tripped := false;
      if add(old) > LIMIT & !class_tripped[s3[l].party.slot] then
        class_tripped[s3[l].party.slot] := true;
        n4[l].party.tripped := true;
      end;

      g := group_of(s3[l].party.slot);
      b := group_bank(g);
      if group_result[b].valid & group_result[b].entry = g then
        old := group_result[b].value;
      elsif FORWARD_PREVIOUS & group_previous[b].valid & group_previous[b].entry = g then
        old := group_previous[b].value;
      elsif group_valid[g] then
        if isundefined(s3[l].party.group_read) then error "group counter read undefined data"; end;
        old := s3[l].party.group_read;
      else
        old := 0;
      end;
      if add(old) != s3[l].party.expect_group then error "group counter differs from the reference"; end;
      if n_group_result[b].valid then error "two group writes to one bank"; end;
      n_group_result[b].valid := true;
      n_group_result[b].entry := g;
      n_group_result[b].value := add(old);
      if add(old) > LIMIT & !group_tripped[g] then
        group_tripped[g] := true;
        n4[l].party.tripped := true;
      end;
    end;
  end;

  -- S2: counter read, undefined when the entry is written at this edge
  for l: Lane do
    n3[l] := s2[l];
    if s2[l].valid & s2[l].party.present then
      b := class_bank(s2[l].party.slot);
      if (class_result[b].valid & class_result[b].entry = s2[l].party.slot)
         | isundefined(class_ram[s2[l].party.slot]) then
        undefine n3[l].party.class_read;
      else
        n3[l].party.class_read := class_ram[s2[l].party.slot];
      end;
      g := group_of(s2[l].party.slot);
      b := group_bank(g);
      if (group_result[b].valid & group_result[b].entry = g)
         | isundefined(group_ram[g]) then
        undefine n3[l].party.group_read;
      else
        n3[l].party.group_read := group_ram[g];
      end;
    end;
  end;

  -- S1: group conflict issues party 0 first
  n2 := s1;
  n1 := s1;
  s1_moves := !group_conflict(s1);
  if s1_moves then
    empty_lanes(n1);
  else
    empty(n2[1]);
    empty(n1[0]);
  end;

  -- S0: class conflict issues party 0 first
  n0 := s0;
  if s1_moves & !config then
    if class_conflict(s0) then
      n1[0] := s0[0];
      empty(n0[0]);
    else
      n1 := s0;
      empty_lanes(n0);
    end;
  end;

  -- port register and skid
  n_port := port;
  n_skid := skid;
  if lanes_empty(n0) then
    n0 := port;
    empty_lanes(n_port);
  end;
  if lanes_empty(n_port) then
    n_port := skid;
    empty_lanes(n_skid);
  end;

  accept := offer < KINDS;
  if accept then
    for l: Lane do
      fill[l].valid := true;
      fill[l].seq := next_seq;
    end;
    make_party(offer / (SLOTS + 1), fill[0].party);
    make_party(offer % (SLOTS + 1), fill[1].party);
    next_seq := (next_seq + 1) % 4;
    if mode = DATA then fills_left := fills_left - 1; end;
    if lanes_empty(n_port) then
      n_port := fill;
    elsif lanes_empty(n_skid) then
      n_skid := fill;
    else
      error "fill accepted with the skid full";
    end;
  end;

  fill_ready := lanes_empty(n_skid) & n_fifo[0] <= FIFO_THRESHOLD & n_fifo[1] <= FIFO_THRESHOLD;

  skid := n_skid;
  port := n_port;
  s0 := n0;
  s1 := n1;
  s2 := n2;
  s3 := n3;
  s4 := n4;
  s5 := n5;
  fifo := n_fifo;
  class_previous := class_result;
  group_previous := group_result;
  class_result := n_class_result;
  group_result := n_group_result;
end;

ruleset offer: Offer; ready0: boolean; ready1: boolean; config: boolean do
  rule "clk"
    (offer = KINDS
     | (fill_ready & (mode = DATA -> fills_left > 0) & (mode = FLOW -> menu(offer))))
    & (mode = DATA -> ready0 & ready1 & (config -> config_left))
    & (mode = FLOW -> ready0 = ready1 & !config)
  ==>
  var top_ready: Flags;
  begin
    top_ready[0] := ready0;
    top_ready[1] := ready1;
    -- a drained data run ends in a core reset so that it does not stutter
    if mode = DATA & fills_left = 0 & drained() then
      reset(DATA);
    else
      clock(offer, top_ready, config);
      if config then config_left := false; end;
    end;
  end;
endruleset;

ruleset start_mode: Mode do
  startstate "reset"
  begin
    reset(start_mode);
  end;
endruleset;

invariant "firm update FIFO keeps one entry free"
  fifo[0] < FIFO_DEPTH & fifo[1] < FIFO_DEPTH;

invariant "S2 holds one fill"
  (s2[0].valid & s2[1].valid) -> s2[0].seq = s2[1].seq;

