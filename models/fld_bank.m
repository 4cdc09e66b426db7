-- One tracking bank, cycle by cycle

const
  FAULT: 0;                   -- seeded fault, 0 is the design (see model.mk)

  TAGS: 2;                    -- entries, so the clear after reset takes 2 cycles
  SKID: 2;
  WBUF: 3;                    -- write-back buffer
  ALLOCQ: 4;                  -- allocation FIFO
  RESQ: 4;                    -- result queue
  READY_FREE: (FAULT = 6) ? 0 : 2; -- s_alloc_ready falls while this many or fewer are free

  RESET: true;                -- core reset in mid-traffic

  XIN: 1 + 2 * TAGS;          -- response input codes, 0 is none
  AIN: 1 + TAGS;              -- allocation input codes, 0 is none
  AGES: SKID + 1 + RESQ;

type
  Tag: 0..TAGS-1;
  Kind: enum { DAT1, DAT2 };
  Result: enum { PASS, LAST, FAIL };

  -- entry value: invalid, or data expected with 1 or 2 flits left
  Val: enum { INV, D1, D2 };

  Age: 0..AGES-1;             -- responses ahead in this bank, 0 is the oldest
  XCode: 0..XIN-1;
  ACode: 0..AIN-1;
  Port: enum { IDLE, WRBACK, CLEARING, ALLOCATE, READING };

  Rsp: record
    tag: Tag;
    kind: Kind;
    age: Age;
  end;

  CStage: record
    tag: Tag;
    kind: Kind;
    age: Age;
    data: Val;                -- entry value used for the check
    ref: Val;                 -- value the sequential reference gives
  end;

  WbEntry: record
    tag: Tag;
    val: Val;
  end;

  Alloc: record
    tag: Tag;
    val: Val;
  end;

var
  skid_n: 0..SKID;
  skid: array [0..SKID-1] of Rsp;
  c_valid: boolean;
  c: CStage;
  wb_n: 0..WBUF;
  wb: array [0..WBUF-1] of WbEntry;
  sram: array [Tag] of Val;
  pin_valid: boolean;
  pin: Alloc;
  fifo_n: 0..ALLOCQ;
  fifo: array [0..ALLOCQ-1] of Alloc;
  res_n: 0..RESQ;
  resq: array [0..RESQ-1] of Age;
  clear_n: 0..TAGS;           -- entries cleared since reset
  ready: boolean;             -- s_alloc_ready register

  -- sequential reference, updated at each read and each allocation write
  shadow: array [Tag] of Val;

-- TRACKING CHECK

function Outcome(v: Val; k: Kind): Result;
begin
  switch v
  case D1: return (k = DAT1) ? LAST : FAIL;
  case D2: return (k = DAT1) ? PASS : LAST;
  else return FAIL;
  endswitch;
end;

function Apply(v: Val; k: Kind): Val;
begin
  switch Outcome(v, k)
  case LAST: return INV;
  case PASS: return D1;
  else return v;
  endswitch;
end;

-- INPUT DECODING

function XTag(x: XCode): Tag;
begin
  return (x - 1) / 2;
end;

function XKind(x: XCode): Kind;
begin
  return ((x - 1) % 2 = 0) ? DAT1 : DAT2;
end;

-- every allocation expects two data flits
function ATag(a: ACode): Tag;
begin
  return a - 1;
end;

-- HELPERS

-- a response to this entry is between its read and its write-back
function Busy(t: Tag): boolean;
begin
  if c_valid then
    if c.tag = t then
      return true;
    endif;
  endif;
  return exists i: 0..WBUF-1 do i < wb_n & wb[i].tag = t endexists;
end;

function NewestWb(t: Tag): Val;
var v: Val;
begin
  undefine v;
  for i := 0 to WBUF - 1 do
    if i < wb_n then
      if wb[i].tag = t then
        v := wb[i].val;
      endif;
    endif;
  endfor;
  return v;
end;

function HasWb(t: Tag): boolean;
begin
  return exists i: 0..WBUF-1 do i < wb_n & wb[i].tag = t endexists;
end;

-- newest value of an entry anywhere in the bank
function Visible(t: Tag): Val;
begin
  if c_valid then
    if c.tag = t then
      return Apply(c.data, c.kind);
    endif;
  endif;
  if HasWb(t) then
    return NewestWb(t);
  endif;
  return sram[t];
end;

function Idle(): boolean;
begin
  return skid_n = 0 & !c_valid & wb_n = 0 & !pin_valid & fifo_n = 0 & res_n = 0 & clear_n = TAGS;
end;

-- work left, counted in port and pipeline steps
function Work(): 0..64;
begin
  return 4 * skid_n + 3 * (c_valid ? 1 : 0) + wb_n + res_n
         + 2 * (pin_valid ? 1 : 0) + fifo_n + TAGS - clear_n;
end;

function InBank(): 0..AGES;
begin
  return skid_n + (c_valid ? 1 : 0) + res_n;
end;

procedure AgeDown();
begin
  for i := 0 to SKID - 1 do
    if i < skid_n then
      skid[i].age := skid[i].age - 1;
    endif;
  endfor;
  if c_valid then
    c.age := c.age - 1;
  endif;
  for i := 0 to RESQ - 1 do
    if i < res_n then
      resq[i] := resq[i] - 1;
    endif;
  endfor;
end;

procedure Flush();
begin
  skid_n := 0;
  undefine skid;
  c_valid := false;
  undefine c;
  wb_n := 0;
  undefine wb;
  pin_valid := false;
  undefine pin;
  fifo_n := 0;
  undefine fifo;
  res_n := 0;
  undefine resq;
  clear_n := 0;
  ready := false;
  for t: Tag do
    shadow[t] := INV;
  endfor;
end;

-- ONE CLOCK CYCLE

procedure Cycle(x: XCode; a: ACode; east: boolean);
var
  port: Port;
  clearing: boolean;
  alloc_go: boolean;
  room: boolean;
  c_new: Val;
  r: Rsp;
  data: Val;
  old_c_valid: boolean;
  old_c_tag: Tag;
  bypass: boolean;
begin
  -- port arbitration on the state at the clock edge
  clearing := clear_n < TAGS;
  alloc_go := false;
  if fifo_n > 0 then
    alloc_go := FAULT = 1 | !Busy(fifo[0].tag);
  endif;
  room := FAULT = 4 | InBank() - skid_n < RESQ;

  if wb_n = WBUF & FAULT != 5 then
    port := WRBACK;
  elsif clearing then
    port := CLEARING;
  elsif alloc_go then
    port := ALLOCATE;
  elsif (skid_n > 0 | x != 0) & room then
    port := READING;
  elsif wb_n > 0 then
    port := WRBACK;
  else
    port := IDLE;
  endif;

  -- East takes the oldest result
  if east then
    assert resq[0] = 0 "results leave out of order";
    for i := 0 to RESQ - 2 do
      if i + 1 < res_n then
        resq[i] := resq[i + 1];
      endif;
    endfor;
    res_n := res_n - 1;
    undefine resq[res_n];
    AgeDown();
  endif;

  -- stage C: compare against the entry value that R captured
  old_c_valid := c_valid;
  if c_valid then
    old_c_tag := c.tag;
    assert c.data = c.ref "response checked against a stale entry";
    c_new := Apply(c.data, c.kind);
    assert res_n < RESQ "result queue overrun";
    resq[res_n] := c.age;
    res_n := res_n + 1;
  endif;

  -- stage R: read, with the newest entry from C or the write-back buffer
  bypass := false;
  if port = READING then
    if skid_n > 0 then
      r := skid[0];
      for i := 0 to SKID - 2 do
        skid[i] := skid[i + 1];
      endfor;
      undefine skid[SKID - 1];
      skid_n := skid_n - 1;
    else
      r.tag := XTag(x);
      r.kind := XKind(x);
      r.age := InBank() - (c_valid ? 1 : 0);
      bypass := true;
    endif;

    if c_valid & FAULT != 2 & c.tag = r.tag then
      data := c_new;
    elsif HasWb(r.tag) & FAULT != 3 then
      data := NewestWb(r.tag);
    else
      data := sram[r.tag];
    endif;

    c.tag := r.tag;
    c.kind := r.kind;
    c.age := r.age;
    c.data := data;
    c.ref := shadow[r.tag];
    shadow[r.tag] := Apply(shadow[r.tag], r.kind);
    c_valid := true;
  else
    c_valid := false;
    undefine c;
  endif;

  -- the port's write
  switch port
  case WRBACK:
    sram[wb[0].tag] := wb[0].val;
    for i := 0 to WBUF - 2 do
      wb[i] := wb[i + 1];
    endfor;
    undefine wb[WBUF - 1];
    wb_n := wb_n - 1;
  case CLEARING:
    sram[clear_n] := INV;
    clear_n := clear_n + 1;
  case ALLOCATE:
    sram[fifo[0].tag] := fifo[0].val;
    shadow[fifo[0].tag] := fifo[0].val;
    for i := 0 to ALLOCQ - 2 do
      fifo[i] := fifo[i + 1];
    endfor;
    undefine fifo[ALLOCQ - 1];
    fifo_n := fifo_n - 1;
  else
  endswitch;

  -- write-back of the response that left C
  if old_c_valid then
    assert wb_n < WBUF "write-back buffer overrun";
    wb[wb_n].tag := old_c_tag;
    wb[wb_n].val := c_new;
    wb_n := wb_n + 1;
  endif;

  -- allocation pin register into the FIFO, then the next allocation
  if pin_valid then
    assert fifo_n < ALLOCQ "allocation lost";
    fifo[fifo_n] := pin;
    fifo_n := fifo_n + 1;
  endif;
  if a != 0 then
    pin_valid := true;
    pin.tag := ATag(a);
    pin.val := D2;
  else
    pin_valid := false;
    undefine pin;
  endif;
  ready := clear_n = TAGS & ALLOCQ - fifo_n > READY_FREE;

  -- new response from the crossbar
  if x != 0 & !bypass then
    assert skid_n < SKID "skid buffer overrun";
    skid[skid_n].tag := XTag(x);
    skid[skid_n].kind := XKind(x);
    skid[skid_n].age := InBank();
    skid_n := skid_n + 1;
  endif;
end;

-- power-up leaves any value in the macro
ruleset v0: Val; v1: Val do
  startstate "power-up"
  begin
    Flush();
    sram[0] := v0;
    sram[1] := v1;
  end;
endruleset;

ruleset x: XCode; a: ACode; east: boolean do
  rule "cycle"
    (x = 0 | (skid_n < SKID & clear_n = TAGS))
    & (a = 0 | ready)
    & (!east | res_n > 0)
  ==>
  var
    before: 0..64;
    drain: boolean;
  begin
    before := Work();
    drain := x = 0 & a = 0 & east = (res_n > 0) & !Idle();
    Cycle(x, a, east);

    -- with no input and East ready, every cycle must make progress
    assert !drain | Work() < before "bank makes no progress";
  end;
endruleset;

-- the macro keeps its contents through a core reset
rule "core reset"
  RESET
==>
begin
  Flush();
end;

-- PROPERTIES

invariant "no write lost"
  forall t: Tag do
    t < clear_n -> Visible(t) = shadow[t]
  endforall;

-- REACHED

cover "next read takes the entry from C"
  c_valid & skid_n > 0 & skid[0].tag = c.tag;

cover "read while the entry's write-back is pending"
  c_valid & HasWb(c.tag);

cover "allocation waits for a write-back"
  fifo_n > 0 & Busy(fifo[0].tag);

cover "write-back buffer full"
  wb_n = WBUF;

cover "result queue full"
  res_n = RESQ;

cover "three allocations queued"
  fifo_n >= 3;
