-- Messages and credits of one link, from the link layer to the East agents

const
  FAULT: 0;                   -- seeded fault, 0 is the design (see model.mk)
  NODES: 1;                   -- banks, one tag each (2 takes responses only)

  QSIZE: 2;                   -- home, snoop and response queue entries
  DSIZE: (FAULT = 3) ? 3 : 2; -- data queue entries and data credits
  NUMS: 4;                    -- data numbers (2 bits)
  MAXP: 2;                    -- data flits announced by one header flit
  SKID: 2;
  RESQ: (FAULT = 9) ? 2 : 3;  -- bank result queue, holds a whole flit's responses
  ORDQ: 2;

  ROGUE: true;                -- link may send a message without a credit
  RESET: true;                -- core reset in mid-traffic

  FLITS: 13;

type
  Class: enum { HOME, SNP, RSP, DAT };
  Node: 0..NODES-1;
  Num: 0..NUMS-1;
  GNum: 0..2*NUMS-1;          -- data number and one ghost bit above it
  Age: 0..3;                  -- response flits ahead of this one
  Crd: 0..3;
  FlitId: 0..FLITS-1;

  -- slot contents: home read or write with 1 or 2 data flits, snoop, response
  -- from node 0 or 1 that completes or carries one data flit
  Code: enum { EMPTY, HRD, HWR1, HWR2, SNPR, R0C, R0D, R1C, R1D };
  Kind: enum { CMP, DAT1 };
  Result: enum { PASS, LAST, FAIL };

  HomeMsg: record
    cnt: 0..2;
    num: GNum;
  end;

  Response: record
    node: Node;
    kind: Kind;
  end;

  RspFlit: record
    age: Age;
    first: GNum;              -- data number of the first data response
    n: 0..3;
    slot: array [0..2] of Response;
  end;

  Entry: record
    valid: boolean;
    cls: Kind;
    rem: 0..3;
  end;

  AgentState: enum { FREE, PAYLOAD, EXPECT };
  AgentSlot: record
    state: AgentState;
    number: GNum;
  end;

var
  -- LINK LAYER
  link_credits: array [Class] of Crd;

  -- DECODER
  copy: array [Class] of Crd;                 -- the link's credits as the decoder counts them
  owed: array [Class] of Crd;                 -- freed, pulse not yet sent
  pending: 0..MAXP;                           -- data flits owed, in arrival order
  pending_drop: array [0..MAXP-1] of boolean;
  next_number: GNum;
  next_age: 0..4;

  home_n: 0..QSIZE;
  home_q: array [0..QSIZE-1] of HomeMsg;
  snp_n: 0..QSIZE;
  rsp_n: 0..QSIZE;
  rsp_q: array [0..QSIZE-1] of RspFlit;
  head_started: boolean;
  head_next: 0..3;
  dat_n: 0..3;
  dat_q: array [0..2] of GNum;

  -- data credit retirement
  header_left: array [Num] of boolean;        -- header of this number has left
  data_left: array [Num] of boolean;          -- data flit of this number has left
  retire_at: Num;
  dat_held: Crd;

  -- RESPONSE PATH
  ord_n: 0..ORDQ;
  ord_q: array [0..ORDQ-1] of RspFlit;
  skid_n: array [Node] of 0..SKID;
  skid: array [Node] of array [0..SKID-1] of Kind;
  res_n: array [Node] of 0..RESQ;
  resq: array [Node] of array [0..RESQ-1] of Result;
  entry: array [Node] of Entry;

  -- TRANSMIT SIDE AND AGENTS
  busy: array [Node] of boolean;
  agent: array [Num] of AgentSlot;

-- HELPERS

function Total(c: Class): Crd;
begin
  return (c = DAT) ? DSIZE : QSIZE;
end;

function Held(c: Class): Crd;
begin
  switch c
  case HOME: return home_n;
  case SNP: return snp_n;
  case RSP: return rsp_n;
  else return dat_n + dat_held;
  endswitch;
end;

function IsHome(c: Code): boolean;
begin
  return c = HRD | c = HWR1 | c = HWR2;
end;

function IsRsp(c: Code): boolean;
begin
  return c = R0C | c = R0D | c = R1C | c = R1D;
end;

function DataOf(c: Code): 0..2;
begin
  switch c
  case HWR1, R0D, R1D: return 1;
  case HWR2: return 2;
  else return 0;
  endswitch;
end;

function RspOf(c: Code): Response;
var r: Response;
begin
  r.node := (c = R0C | c = R0D) ? 0 : 1;
  r.kind := (c = R0D | c = R1D) ? DAT1 : CMP;
  return r;
end;

-- header flit shapes
function SlotOf(f: FlitId; i: 0..2): Code;
begin
  switch i
  case 0:
    switch f
    case 0, 7: return HWR1;
    case 1: return HWR2;
    case 2, 5, 6: return SNPR;
    case 3, 8, 9: return R0C;
    case 4: return R0D;
    else return R1C;
    endswitch;
  case 1:
    switch f
    case 5: return SNPR;
    case 6, 8: return HWR1;
    case 7, 11: return R0D;
    case 9, 12: return R0C;
    else return EMPTY;
    endswitch;
  else
    switch f
    case 8: return R0D;
    case 9: return R0C;
    case 12: return R1C;
    else return EMPTY;
    endswitch;
  endswitch;
end;

-- one bank takes every class, two banks take responses only
function Used(f: FlitId): boolean;
begin
  if NODES = 1 then
    return f <= 9;
  endif;
  return f = 3 | f = 4 | f >= 10;
end;

function ClassUsed(c: Class): boolean;
begin
  return NODES = 1 | c = RSP | c = DAT;
end;

-- credits a flit's messages take
function Need(c: Class; c0: Code; c1: Code; c2: Code): Crd;
var n: Crd;
begin
  n := 0;
  switch c
  case HOME:
    n := (IsHome(c0) ? 1 : 0) + (IsHome(c1) ? 1 : 0);
  case SNP:
    n := ((c0 = SNPR) ? 1 : 0) + ((c1 = SNPR) ? 1 : 0);
  case RSP:
    n := (IsRsp(c0) | IsRsp(c1) | IsRsp(c2)) ? 1 : 0;
  else
  endswitch;
  return n;
end;

function NeedOf(f: FlitId; c: Class): Crd;
begin
  switch c
  case HOME: return (f <= 1 | (f >= 6 & f <= 8)) ? 1 : 0;
  case SNP: return (f = 2 | f = 6) ? 1 : ((f = 5) ? 2 : 0);
  case RSP: return (f = 3 | f = 4 | f >= 7) ? 1 : 0;
  else return 0;
  endswitch;
end;

function OnBank(f: RspFlit; b: Node): 0..3;
var n: 0..3;
begin
  n := 0;
  for i := 0 to 2 do
    if i < f.n then
      if f.slot[i].node = b then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- the decoder's credit check on one message
function TakeCredit(c: Class): boolean;
begin
  if copy[c] > 0 then
    copy[c] := copy[c] - 1;
    return true;
  endif;
  return FAULT = 6;
end;

procedure GiveBack(c: Class);
begin
  owed[c] := owed[c] + 1;
end;

procedure PendAdd(n: 0..2; drop: boolean);
begin
  for i := 1 to 2 do
    if i <= n then
      assert pending < MAXP "pending data count overflow";
      pending_drop[pending] := drop;
      pending := pending + 1;
    endif;
  endfor;
end;

function Plus(g: GNum; n: 0..MAXP): GNum;
begin
  return (g + n) % (2 * NUMS);
end;

-- DECODER STAGE D

procedure DecodeHeader(c0: Code; c1: Code; c2: Code);
var
  code: Code;
  keep: 0..MAXP;
  rsp_ok: boolean;
  legal: boolean;
  ok: boolean;
  r: RspFlit;
begin
  -- a header while data is owed is dropped whole, its credits come back
  if pending > 0 then
    for c: Class do
      for i := 1 to 2 do
        if i <= Need(c, c0, c1, c2) then
          if TakeCredit(c) then
            GiveBack(c);
          endif;
        endif;
      endfor;
    endfor;
    return;
  endif;

  keep := 0;
  undefine r;
  r.n := 0;
  rsp_ok := false;
  if Need(RSP, c0, c1, c2) = 1 then
    rsp_ok := TakeCredit(RSP);
  endif;

  for i := 0 to 2 do
    code := (i = 0) ? c0 : ((i = 1) ? c1 : c2);

    if IsHome(code) then
      legal := i = 0;
      ok := TakeCredit(HOME);
      if ok & legal then
        assert home_n < QSIZE "credit overrun of the home queue";
        home_q[home_n].cnt := DataOf(code);
        if DataOf(code) > 0 then
          home_q[home_n].num := Plus(next_number, keep);
        endif;
        home_n := home_n + 1;
        keep := keep + DataOf(code);
        PendAdd(DataOf(code), false);
      else
        if ok then
          GiveBack(HOME);
        endif;
        PendAdd(DataOf(code), true);
      endif;

    elsif code = SNPR then
      legal := i = 0 | (i = 1 & !IsHome(c0) & c0 != SNPR);
      ok := TakeCredit(SNP);
      if ok & legal then
        assert snp_n < QSIZE "credit overrun of the snoop queue";
        snp_n := snp_n + 1;
      elsif ok then
        GiveBack(SNP);
      endif;

    elsif IsRsp(code) then
      if rsp_ok then
        r.slot[r.n] := RspOf(code);
        if DataOf(code) > 0 then
          if isundefined(r.first) then
            r.first := Plus(next_number, keep);
          endif;
          keep := keep + 1;
        endif;
        r.n := r.n + 1;
        PendAdd(DataOf(code), false);
      else
        PendAdd(DataOf(code), true);
      endif;
    endif;
  endfor;

  -- one drop flag for all of the flit's data
  if FAULT = 5 & exists i: 0..MAXP-1 do i < pending & pending_drop[i] endexists then
    for i := 0 to MAXP - 1 do
      if i < pending then
        pending_drop[i] := true;
      endif;
    endfor;
  endif;

  if r.n > 0 then
    assert rsp_n < QSIZE "credit overrun of the response queue";
    r.age := next_age;
    next_age := next_age + 1;
    rsp_q[rsp_n] := r;
    rsp_n := rsp_n + 1;
  endif;
end;

procedure DecodeData();
var
  drop: boolean;
begin
  -- orphan
  if pending = 0 then
    if TakeCredit(DAT) then
      GiveBack(DAT);
    endif;
    return;
  endif;

  drop := pending_drop[0];
  if MAXP > 1 & pending > 1 then
    pending_drop[0] := pending_drop[1];
  endif;
  pending := pending - 1;
  undefine pending_drop[pending];

  if TakeCredit(DAT) then
    if drop then
      GiveBack(DAT);
      if FAULT = 7 then
        next_number := Plus(next_number, 1);
      endif;
    else
      assert dat_n < DSIZE "credit overrun of the data queue";
      dat_q[dat_n] := next_number;
      dat_n := dat_n + 1;
      next_number := Plus(next_number, 1);
    endif;
  else
    assert drop "numbered data flit without a credit";
  endif;
end;

-- STATE NORMALIZATION

-- Only differences of data numbers matter, so every number moves down by one
-- when the agent takes a data flit. The agent's next data number is then always 0.
function Down(g: GNum): GNum;
begin
  return (g + 2 * NUMS - 1) % (2 * NUMS);
end;

procedure RotateNumbers();
var
  a: AgentSlot;
  h: boolean;
  d: boolean;
begin
  next_number := Down(next_number);
  for i := 0 to QSIZE - 1 do
    if i < home_n then
      if home_q[i].cnt > 0 then
        home_q[i].num := Down(home_q[i].num);
      endif;
    endif;
    if i < rsp_n then
      if !isundefined(rsp_q[i].first) then
        rsp_q[i].first := Down(rsp_q[i].first);
      endif;
    endif;
  endfor;
  for i := 0 to ORDQ - 1 do
    if i < ord_n then
      if !isundefined(ord_q[i].first) then
        ord_q[i].first := Down(ord_q[i].first);
      endif;
    endif;
  endfor;
  for i := 0 to 2 do
    if i < dat_n then
      dat_q[i] := Down(dat_q[i]);
    endif;
  endfor;

  a := agent[0];
  h := header_left[0];
  d := data_left[0];
  for s := 0 to NUMS - 2 do
    agent[s] := agent[s + 1];
    header_left[s] := header_left[s + 1];
    data_left[s] := data_left[s + 1];
  endfor;
  agent[NUMS - 1] := a;
  header_left[NUMS - 1] := h;
  data_left[NUMS - 1] := d;
  for s := 0 to NUMS - 1 do
    if agent[s].state != FREE then
      agent[s].number := Down(agent[s].number);
    endif;
  endfor;
  retire_at := (retire_at + NUMS - 1) % NUMS;
end;

-- response flit ages move down by one when the agent takes a beat
procedure AgeResponses();
begin
  for i := 0 to QSIZE - 1 do
    if i < rsp_n then
      rsp_q[i].age := rsp_q[i].age - 1;
    endif;
  endfor;
  for i := 0 to ORDQ - 1 do
    if i < ord_n then
      ord_q[i].age := ord_q[i].age - 1;
    endif;
  endfor;
  next_age := next_age - 1;
end;

-- AGENTS

procedure AgentHeader(first: GNum; cnt: 0..2);
var
  g: GNum;
  s: Num;
begin
  for i := 0 to 1 do
    if i < cnt then
      g := Plus(first, i);
      s := g % NUMS;
      switch agent[s].state
      case FREE:
        agent[s].state := EXPECT;
        agent[s].number := g;
      case PAYLOAD:
        assert agent[s].number = g "agent pairs a header with another header's payload";
        agent[s].state := FREE;
        undefine agent[s].number;
      case EXPECT:
        error "two headers wait on one data number";
      endswitch;

      if FAULT != 1 then
        header_left[s] := true;
      endif;
    endif;
  endfor;
end;

procedure AgentPayload(g: GNum);
begin
  assert g % NUMS = 0 "agent and decoder number data differently";
  switch agent[0].state
  case FREE:
    agent[0].state := PAYLOAD;
    agent[0].number := g;
  case EXPECT:
    assert agent[0].number = g "agent pairs a header with another header's payload";
    agent[0].state := FREE;
    undefine agent[0].number;
  case PAYLOAD:
    error "payload arrives while an older payload with its number waits";
  endswitch;
end;

-- PROGRESS

function CanDispatch(): boolean;
begin
  if rsp_n = 0 then
    return false;
  endif;
  if FAULT = 4 then
    return ord_n < ORDQ
           & forall b: Node do skid_n[b] + OnBank(rsp_q[0], b) <= SKID endforall;
  endif;
  return (head_started | ord_n < ORDQ)
         & skid_n[rsp_q[0].slot[head_next].node] < SKID;
end;

function CanMerge(): boolean;
begin
  if ord_n = 0 then
    return false;
  endif;
  return forall b: Node do res_n[b] >= OnBank(ord_q[0], b) endforall;
end;

function CanRetire(): boolean;
begin
  if FAULT = 1 then
    return false;
  elsif FAULT = 2 then
    return exists s: Num do header_left[s] & data_left[s] endexists;
  endif;
  return header_left[retire_at] & data_left[retire_at];
end;

-- steps left before every credit is back at the link
function Work(): 0..127;
var total: 0..127;
begin
  total := 2 * home_n + 2 * snp_n + 3 * dat_n + 2 * dat_held + ord_n;
  for c: Class do
    total := total + owed[c];
  endfor;
  for i := 0 to QSIZE - 1 do
    if i < rsp_n then
      total := total + 2 + 5 * (rsp_q[i].n - ((i = 0) ? head_next : 0));
    endif;
  endfor;
  for b: Node do
    total := total + 3 * skid_n[b] + 2 * res_n[b];
  endfor;
  return total;
end;

function Quiet(): boolean;
begin
  return Work() = 0;
end;

-- RESET

procedure Init(agents: boolean);
begin
  for c: Class do
    link_credits[c] := 0;
    copy[c] := 0;
    owed[c] := Total(c);
  endfor;
  pending := 0;
  undefine pending_drop;
  next_number := 0;
  next_age := 0;
  home_n := 0;
  undefine home_q;
  snp_n := 0;
  rsp_n := 0;
  undefine rsp_q;
  head_started := false;
  head_next := 0;
  dat_n := 0;
  undefine dat_q;
  for s: Num do
    header_left[s] := false;
    data_left[s] := false;
  endfor;
  retire_at := 0;
  dat_held := 0;
  ord_n := 0;
  undefine ord_q;
  for b: Node do
    skid_n[b] := 0;
    undefine skid[b];
    res_n[b] := 0;
    undefine resq[b];
    entry[b].valid := false;
    undefine entry[b].cls;
    undefine entry[b].rem;
    busy[b] := false;
  endfor;

  -- agents that keep their halves see them as another epoch's numbers
  for s: Num do
    if agents then
      agent[s].state := FREE;
      undefine agent[s].number;
    elsif agent[s].state != FREE then
      agent[s].number := (agent[s].number + NUMS) % (2 * NUMS);
    endif;
  endfor;
end;

startstate "reset"
begin
  undefine agent;
  for s: Num do
    agent[s].state := FREE;
  endfor;
  Init(true);
end;

rule "core reset"
  RESET
==>
begin
  Init(FAULT != 8);
end;

-- LINK LAYER

ruleset f: FlitId do
  rule "link sends a header flit"
    Used(f)
    & link_credits[HOME] >= NeedOf(f, HOME)
    & link_credits[SNP] >= NeedOf(f, SNP)
    & link_credits[RSP] >= NeedOf(f, RSP)
  ==>
  begin
    for c: Class do
      link_credits[c] := link_credits[c] - NeedOf(f, c);
    endfor;
    DecodeHeader(SlotOf(f, 0), SlotOf(f, 1), SlotOf(f, 2));
  end;
endruleset;

rule "link sends a data flit"
  link_credits[DAT] > 0
==>
begin
  link_credits[DAT] := link_credits[DAT] - 1;
  DecodeData();
end;

-- a link that has lost count sends with no credit left
ruleset c: Class do
  rule "link sends without a credit"
    ROGUE & ClassUsed(c) & link_credits[c] = 0 & (c != DAT | pending = 0)
  ==>
  begin
    switch c
    case HOME: DecodeHeader(HRD, EMPTY, EMPTY);
    case SNP: DecodeHeader(SNPR, EMPTY, EMPTY);
    case RSP: DecodeHeader(R0C, EMPTY, EMPTY);
    case DAT: DecodeData();
    endswitch;
  end;
endruleset;

ruleset c: Class do
  rule "credit pulse"
    owed[c] > 0
  ==>
  var before: 0..127;
  begin
    before := Work();
    owed[c] := owed[c] - 1;
    copy[c] := copy[c] + 1;
    link_credits[c] := link_credits[c] + 1;
    assert Work() < before "no progress";
  end;
endruleset;

-- RESPONSE DISPATCH, BANKS AND MERGE

procedure ToSkid(r: Response);
begin
  assert skid_n[r.node] < SKID "skid buffer overrun";
  skid[r.node][skid_n[r.node]] := r.kind;
  skid_n[r.node] := skid_n[r.node] + 1;
end;

rule "dispatch"
  CanDispatch()
==>
var
  before: 0..127;
begin
  before := Work();
  if !head_started then
    ord_q[ord_n] := rsp_q[0];
    ord_n := ord_n + 1;
    head_started := true;
  endif;

  if FAULT = 4 then
    -- the plan before the fix: the whole flit once every bank has room
    for i := 0 to 2 do
      if i < rsp_q[0].n then
        ToSkid(rsp_q[0].slot[i]);
      endif;
    endfor;
    head_next := rsp_q[0].n;
  else
    ToSkid(rsp_q[0].slot[head_next]);
    head_next := head_next + 1;
  endif;

  if head_next = rsp_q[0].n then
    for i := 0 to QSIZE - 2 do
      rsp_q[i] := rsp_q[i + 1];
    endfor;
    undefine rsp_q[QSIZE - 1];
    rsp_n := rsp_n - 1;
    head_started := false;
    head_next := 0;
    GiveBack(RSP);
  endif;
  assert Work() < before "no progress";
end;

ruleset b: Node do
  rule "bank checks a response"
    skid_n[b] > 0 & res_n[b] < RESQ
  ==>
  var
    k: Kind;
    cnt: 0..1;
    before: 0..127;
  begin
    before := Work();
    k := skid[b][0];
    if SKID > 1 & skid_n[b] > 1 then
      skid[b][0] := skid[b][1];
    endif;
    skid_n[b] := skid_n[b] - 1;
    undefine skid[b][skid_n[b]];

    cnt := (k = DAT1) ? 1 : 0;
    if entry[b].valid & entry[b].cls = k & cnt <= entry[b].rem then
      entry[b].rem := entry[b].rem - cnt;
      if entry[b].rem = 0 then
        entry[b].valid := false;
        undefine entry[b].cls;
        undefine entry[b].rem;
        resq[b][res_n[b]] := LAST;
      else
        resq[b][res_n[b]] := PASS;
      endif;
    else
      resq[b][res_n[b]] := FAIL;
    endif;
    res_n[b] := res_n[b] + 1;
    assert Work() < before "no progress";
  end;
endruleset;

rule "merge sends a response beat"
  CanMerge()
==>
var
  f: RspFlit;
  b: Node;
  e: Result;
  k: 0..MAXP;
  before: 0..127;
begin
  before := Work();
  f := ord_q[0];
  for i := 0 to ORDQ - 2 do
    ord_q[i] := ord_q[i + 1];
  endfor;
  undefine ord_q[ORDQ - 1];
  ord_n := ord_n - 1;

  assert f.age = 0 "response flits reach the agent out of order";

  k := 0;
  for i := 0 to 2 do
    if i < f.n then
      b := f.slot[i].node;
      e := resq[b][0];
      for j := 0 to RESQ - 2 do
        if j + 1 < res_n[b] then
          resq[b][j] := resq[b][j + 1];
        endif;
      endfor;
      res_n[b] := res_n[b] - 1;
      undefine resq[b][res_n[b]];

      if e = LAST then
        assert busy[b] "final response for a tag that is not outstanding";
        busy[b] := false;
      endif;

      if f.slot[i].kind = DAT1 then
        AgentHeader(Plus(f.first, k), 1);
        k := k + 1;
      endif;
    endif;
  endfor;

  AgeResponses();
  assert Work() < before "no progress";
end;

-- HOME, SNOOP AND DATA TO THE AGENTS

rule "agent takes a home request"
  home_n > 0
==>
var
  m: HomeMsg;
  before: 0..127;
begin
  before := Work();
  m := home_q[0];
  for i := 0 to QSIZE - 2 do
    home_q[i] := home_q[i + 1];
  endfor;
  undefine home_q[QSIZE - 1];
  home_n := home_n - 1;
  GiveBack(HOME);
  if m.cnt > 0 then
    AgentHeader(m.num, m.cnt);
  endif;
  assert Work() < before "no progress";
end;

rule "agent takes a snoop"
  snp_n > 0
==>
var before: 0..127;
begin
  before := Work();
  snp_n := snp_n - 1;
  GiveBack(SNP);
  assert Work() < before "no progress";
end;

rule "agent takes a data flit"
  dat_n > 0
==>
var
  g: GNum;
  before: 0..127;
begin
  before := Work();
  g := dat_q[0];
  for i := 0 to 1 do
    if i + 1 < dat_n then
      dat_q[i] := dat_q[i + 1];
    endif;
  endfor;
  dat_n := dat_n - 1;
  undefine dat_q[dat_n];
  AgentPayload(g);

  if FAULT = 1 then
    GiveBack(DAT);
  else
    data_left[g % NUMS] := true;
    dat_held := dat_held + 1;
  endif;

  RotateNumbers();
  assert Work() < before "no progress";
end;

-- a data credit retires once its flit and its header have both left, in number order
rule "data credit retires"
  CanRetire()
==>
var
  s: Num;
  before: 0..127;
begin
  before := Work();
  if FAULT = 2 then
    for t: Num do
      if header_left[t] & data_left[t] then
        s := t;
      endif;
    endfor;
  else
    s := retire_at;
    retire_at := (retire_at + 1) % NUMS;
  endif;
  header_left[s] := false;
  data_left[s] := false;
  dat_held := dat_held - 1;
  GiveBack(DAT);
  assert Work() < before "no progress";
end;

-- TRANSMIT SIDE

-- node 0 is asked for one data flit and node 1 for a completion
ruleset b: Node do
  rule "transmit side allocates"
    !busy[b]
  ==>
  begin
    assert !entry[b].valid "allocation over an outstanding entry";
    entry[b].valid := true;
    entry[b].cls := (b = 0) ? DAT1 : CMP;
    entry[b].rem := (b = 0) ? 1 : 0;
    busy[b] := true;
  end;
endruleset;

-- PROPERTIES

invariant "decoder copy matches the link"
  forall c: Class do
    copy[c] = link_credits[c]
  endforall;

invariant "credit conservation"
  forall c: Class do
    link_credits[c] + owed[c] + Held(c) = Total(c)
  endforall;

invariant "valid entry is outstanding"
  forall b: Node do
    entry[b].valid -> busy[b]
  endforall;

-- with the link silent, the decoder can always take a step until every credit is back
invariant "decoder drains"
  Quiet()
  | CanDispatch()
  | (exists b: Node do skid_n[b] > 0 & res_n[b] < RESQ endexists)
  | CanMerge()
  | home_n > 0
  | snp_n > 0
  | dat_n > 0
  | CanRetire()
  | (exists c: Class do owed[c] > 0 endexists);

invariant "nothing half paired when quiet"
  (Quiet() & pending = 0)
  -> forall s: Num do agent[s].state = FREE endforall;

-- REACHED

cover "payload waits for its header"
  exists s: Num do agent[s].state = PAYLOAD endexists;

cover "header waits for its payload"
  exists s: Num do agent[s].state = EXPECT endexists;

cover "every data number in use"
  NODES = 2
  | forall s: Num do agent[s].state != FREE endforall;

cover "data credit held behind an older number"
  exists s: Num do s != retire_at & header_left[s] & data_left[s] endexists;

cover "three responses of one flit checked on one bank"
  exists b: Node do res_n[b] = 3 endexists;

cover "younger flit checked while the oldest waits"
  NODES = 1
  | (ord_n = 2 & !CanMerge() & exists b: Node do res_n[b] > OnBank(ord_q[0], b) endexists);
