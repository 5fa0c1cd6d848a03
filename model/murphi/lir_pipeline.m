-- =============================================================================
-- lir_pipeline.m      Lookup pipeline with update tokens, cycle by cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  EXACT_ENTRIES : 2;
  STEPS         : 17;
  RESETS        : 1;

type
  Key      : 0 .. 1;
  L0Index  : 0 .. 2;
  L1Index  : 0 .. 3;
  Subif    : 0 .. 2;
  ExactIdx : 0 .. EXACT_ENTRIES - 1;
  Sweep    : 0 .. EXACT_ENTRIES;
  Step     : 0 .. STEPS;
  ResetCnt : 0 .. RESETS;

  Version  : enum { V_A, V_B, V_C };
  L0Word   : enum { L0_X, L0_A, L0_B, L0_C };
  L1Word   : enum { L1_X, L1_A, L1_BL, L1_BR, L1_C, L1_C2 };
  ExWord   : enum { EX_JUNK, EX_INVALID, EX_E0 };
  RecWord  : enum { REC_X, REC_0, REC_1 };
  Word     : enum { W_L0_A, W_L0_B, W_L0_C, W_L1_A, W_L1_BL, W_L1_BR, W_L1_C,
                    W_L1_C2,
                    W_E0, W_REC_0, W_REC_1, W_SUBIF_1, W_SUBIF_2, W_ROOT_1,
                    W_ROOT_2 };
  Op       : enum { OP_CLEAR, OP_NODE0, OP_NODE1, OP_EXACT, OP_RECORD,
                    OP_DEFAULT, OP_ROOT };
  ResKind  : enum { R_NONE, R_DEFAULT, R_RANGE, R_EXACT };
  SlotKind : enum { S_IDLE, S_LOOKUP, S_TOKEN };

  Result : record
    kind  : ResKind;
    subif : Subif;
    rec   : RecWord;
  end;

  Tables : record
    root    : L0Index;
    level0  : array [L0Index] of L0Word;
    level1  : array [L1Index] of L1Word;
    exact   : array [ExactIdx] of ExWord;
    records : array [Subif] of RecWord;
    default : Subif;
  end;

  -- Lookup fields are defined only from the stage that produces them on.
  Slot : record
    kind     : SlotKind;
    key      : Key;
    exact_en : boolean;
    swept    : boolean;
    index0   : L0Index;
    index1   : L1Index;
    version  : Version;
    range    : Subif;
    exact    : Subif;
    result   : Result;
    expected : Result;
    op       : Op;
    target   : L1Index;
  end;

  -- The R and P stages of a level are one PICK stage, since neither touches a
  -- table, and L1_ADDR is also EX.A. OUT is not kept because nothing reads
  -- it again, and lookups are checked as they leave REC_ADDR.
  Stage : enum { IN, ROOT, L0_ADDR, L0_PICK, L1_ADDR, L1_PICK, MERGE, REC_ADDR };

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  pipe        : array [Stage] of Slot;
  table       : Tables;

  -- control unit
  tok_pending : boolean;
  tok_op      : Op;
  tok_target  : L1Index;
  in_flight   : boolean;
  wbus        : Word;
  sweep_count : Sweep;
  exact_ready : boolean;
  step        : Step;
  resets_left : ResetCnt;

  -- ghost tables with every write whose token has entered at ROOT
  entered     : Tables;
  sweep_taken : Sweep;

-- -----------------------------------------------------------------------------
-- Program
-- -----------------------------------------------------------------------------

-- Build tree A, commit it, build tree B (a split into two level-1 nodes)
-- in free nodes, commit it, then reuse A's nodes at once for tree C (the
-- merge back into one node) and commit that. The last steps rewrite a
-- record, a node of the live tree and the default in place.
function StepOp(s : Step) : Op;
begin
  switch s
  case 0, 1, 14:        return OP_RECORD;
  case 2, 16:           return OP_DEFAULT;
  case 3, 7, 8, 11, 15: return OP_NODE1;
  case 4, 9, 12:        return OP_NODE0;
  case 5, 10, 13:       return OP_ROOT;
  else                  return OP_EXACT;
  end;
end;

function StepTarget(s : Step) : L1Index;
begin
  switch s
  case 0, 3, 4, 11, 12, 14, 15: return 1;
  case 1, 7, 9:             return 2;
  case 8:                   return 3;
  else                      return 0;
  end;
end;

function StepData(s : Step) : Word;
begin
  switch s
  case 0, 1:  return W_REC_0;
  case 2:     return W_SUBIF_2;
  case 3:     return W_L1_A;
  case 4:     return W_L0_A;
  case 5, 13: return W_ROOT_1;
  case 6:     return W_E0;
  case 7:     return W_L1_BL;
  case 8:     return W_L1_BR;
  case 9:     return W_L0_B;
  case 10:    return W_ROOT_2;
  case 11:    return W_L1_C;
  case 12:    return W_L0_C;
  case 14:    return W_REC_1;
  case 15:    return W_L1_C2;
  else        return W_SUBIF_1;
  end;
end;

-- -----------------------------------------------------------------------------
-- Table contents
-- -----------------------------------------------------------------------------

function L0Version(w : L0Word) : Version;
begin
  switch w
  case L0_A: return V_A;
  case L0_B: return V_B;
  else       return V_C;
  end;
end;

-- tree B splits at key 1, A and C have one child
function L0Child(w : L0Word; k : Key) : L1Index;
begin
  if w = L0_B then
    if k = 0 then
      return 2;
    end;
    return 3;
  end;
  return 1;
end;

function L1Version(w : L1Word) : Version;
begin
  switch w
  case L1_A:         return V_A;
  case L1_BL, L1_BR: return V_B;
  else               return V_C;
  end;
end;

function L1Range(w : L1Word) : Subif;
begin
  switch w
  case L1_A, L1_BR, L1_C2: return 1;
  else                     return 2;
  end;
end;

-- entry 0 holds key 0; the power-up contents hit every key
function ExactHit(w : ExWord; k : Key) : Subif;
begin
  switch w
  case EX_JUNK:
    return 2;
  case EX_E0:
    if k = 0 then
      return 1;
    end;
    return 0;
  else
    return 0;
  end;
end;

procedure Write(var t : Tables; op : Op; target : L1Index; w : Word);
begin
  switch op
  case OP_CLEAR:
    t.exact[target] := EX_INVALID;
  case OP_NODE0:
    switch w
    case W_L0_A: t.level0[target] := L0_A;
    case W_L0_B: t.level0[target] := L0_B;
    case W_L0_C: t.level0[target] := L0_C;
    else         error "node write with a word of another table";
    end;
  case OP_NODE1:
    switch w
    case W_L1_A:  t.level1[target] := L1_A;
    case W_L1_BL: t.level1[target] := L1_BL;
    case W_L1_BR: t.level1[target] := L1_BR;
    case W_L1_C:  t.level1[target] := L1_C;
    case W_L1_C2: t.level1[target] := L1_C2;
    else          error "node write with a word of another table";
    end;
  case OP_EXACT:
    if w != W_E0 then
      error "exact write with a word of another table";
    end;
    t.exact[target] := EX_E0;
  case OP_RECORD:
    switch w
    case W_REC_0: t.records[target] := REC_0;
    case W_REC_1: t.records[target] := REC_1;
    else          error "record write with a word of another table";
    end;
  case OP_DEFAULT:
    switch w
    case W_SUBIF_1: t.default := 1;
    case W_SUBIF_2: t.default := 2;
    else            error "default write with a word of another table";
    end;
  case OP_ROOT:
    switch w
    case W_ROOT_1: t.root := 1;
    case W_ROOT_2: t.root := 2;
    else           error "root commit with a word of another table";
    end;
  end;
end;

-- Lookup as the specification defines it, on one set of tables.
function Reference(t : Tables; k : Key; exact_en : boolean) : Result;
var
  r       : Result;
  index1  : L1Index;
  range   : Subif;
  exact   : Subif;
begin
  range := 0;
  if t.root != 0 then
    index1 := L0Child(t.level0[t.root], k);
    range := L1Range(t.level1[index1]);
  end;
  exact := 0;
  if exact_en then
    exact := ExactHit(t.exact[k], k);
  end;
  if exact != 0 then
    r.kind := R_EXACT;
    r.subif := exact;
  elsif range != 0 then
    r.kind := R_RANGE;
    r.subif := range;
  elsif t.default != 0 then
    r.kind := R_DEFAULT;
    r.subif := t.default;
  else
    r.kind := R_NONE;
    r.subif := 0;
  end;
  r.rec := t.records[r.subif];
  return r;
end;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

procedure IdleSlot(var s : Slot);
begin
  undefine s;
  s.kind := S_IDLE;
end;

-- Roots, defaults, slots and the control unit reset. Nodes, the exact table
-- and records keep their contents, and the tokens in flight are lost.
procedure CoreReset();
begin
  for s : Stage do
    IdleSlot(pipe[s]);
  end;
  table.root := 0;
  table.default := 0;
  tok_pending := false;
  undefine tok_op;
  undefine tok_target;
  in_flight := false;
  undefine wbus;
  sweep_count := 0;
  exact_ready := false;
  step := 0;
  entered := table;
  sweep_taken := 0;
end;

startstate "power up"
begin
  for i : L0Index do
    table.level0[i] := L0_X;
  end;
  for i : L1Index do
    table.level1[i] := L1_X;
  end;
  for i : ExactIdx do
    table.exact[i] := EX_JUNK;
  end;
  for i : Subif do
    table.records[i] := REC_X;
  end;
  resets_left := RESETS;
  CoreReset();
end;

rule "rst_n pulse"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  CoreReset();
end;

-- -----------------------------------------------------------------------------
-- One clk edge
-- -----------------------------------------------------------------------------

-- key_in: 0 idle slot, 1 key 0, 2 key 1. issue: the control unit starts the
-- next command at this edge if it may.
ruleset key_in : 0 .. 2; issue : boolean do
  rule "clk edge"
    issue -> (step < STEPS & exact_ready & !in_flight & !tok_pending)
  ==>
  var
    s      : Slot;
    taken  : boolean;
  begin

    -- OUT: compare with the reference taken at ROOT
    s := pipe[REC_ADDR];
    if s.kind = S_LOOKUP then
      assert s.result = s.expected "lookup saw a write behind it or missed one ahead";
    elsif s.kind = S_TOKEN & s.op != OP_CLEAR then
      in_flight := false;
    end;

    -- REC.A: record read or write
    s := pipe[MERGE];
    if s.kind = S_LOOKUP then
      s.result.rec := table.records[s.result.subif];
    elsif s.kind = S_TOKEN & s.op = OP_RECORD then
      Write(table, s.op, s.target, wbus);
    end;
    pipe[REC_ADDR] := s;

    -- MERGE: exact, range or default
    s := pipe[L1_PICK];
    if s.kind = S_LOOKUP then
      if s.exact != 0 then
        assert s.swept "exact hit used before the last sweep token";
        s.result.kind := R_EXACT;
        s.result.subif := s.exact;
      elsif s.range != 0 then
        s.result.kind := R_RANGE;
        s.result.subif := s.range;
      elsif table.default != 0 then
        s.result.kind := R_DEFAULT;
        s.result.subif := table.default;
      else
        s.result.kind := R_NONE;
        s.result.subif := 0;
      end;
      undefine s.exact;
      undefine s.range;
      undefine s.key;
      undefine s.exact_en;
      undefine s.swept;
    elsif s.kind = S_TOKEN & s.op = OP_DEFAULT then
      Write(table, s.op, s.target, wbus);
    end;
    pipe[MERGE] := s;

    pipe[L1_PICK] := pipe[L1_ADDR];

    -- L1.A and EX.A: level-1 node and exact way
    s := pipe[L0_PICK];
    if s.kind = S_LOOKUP then
      s.range := 0;
      if s.index1 != 0 then
        assert table.level1[s.index1] != L1_X "read of a node never written";
        assert L1Version(table.level1[s.index1]) = s.version "lookup walked two trees";
        s.range := L1Range(table.level1[s.index1]);
      end;
      s.exact := 0;
      if s.exact_en then
        s.exact := ExactHit(table.exact[s.key], s.key);
      end;
      undefine s.index1;
      undefine s.version;
    elsif s.kind = S_TOKEN then
      switch s.op
      case OP_NODE1, OP_EXACT:
        Write(table, s.op, s.target, wbus);
      case OP_CLEAR:
        Write(table, s.op, s.target, W_E0);
      end;
    end;
    pipe[L1_ADDR] := s;

    pipe[L0_PICK] := pipe[L0_ADDR];

    -- L0.A: level-0 node
    s := pipe[ROOT];
    if s.kind = S_LOOKUP then
      s.index1 := 0;
      if s.index0 != 0 then
        assert table.level0[s.index0] != L0_X "read of a node never written";
        s.index1 := L0Child(table.level0[s.index0], s.key);
        s.version := L0Version(table.level0[s.index0]);
      end;
      undefine s.index0;
    elsif s.kind = S_TOKEN & s.op = OP_NODE0 then
      Write(table, s.op, s.target, wbus);
    end;
    pipe[L0_ADDR] := s;

    -- ROOT: lookup reads the root, or a pending token takes the idle slot
    s := pipe[IN];
    taken := false;
    if s.kind = S_LOOKUP then
      s.index0 := table.root;
      s.exact_en := exact_ready;
      s.swept := sweep_taken = EXACT_ENTRIES;
      s.expected := Reference(entered, s.key, s.swept);
    elsif tok_pending then
      taken := true;
      undefine s;
      s.kind := S_TOKEN;
      s.op := tok_op;
      s.target := tok_target;
      if s.op = OP_ROOT then
        Write(table, s.op, s.target, wbus);
      end;
      if s.op = OP_CLEAR then
        Write(entered, s.op, s.target, W_E0);
        sweep_taken := sweep_taken + 1;
      else
        Write(entered, s.op, s.target, wbus);
      end;
    end;
    pipe[ROOT] := s;

    -- IN
    undefine s;
    if key_in = 0 then
      s.kind := S_IDLE;
    else
      s.kind := S_LOOKUP;
      s.key := key_in - 1;
    end;
    pipe[IN] := s;

    -- control unit
    if taken then
      tok_pending := false;
      if tok_op = OP_CLEAR then
        sweep_count := sweep_count + 1;
        if sweep_count = EXACT_ENTRIES then
          exact_ready := true;
        end;
      end;
      undefine tok_op;
      undefine tok_target;
    elsif !tok_pending & sweep_count < EXACT_ENTRIES then
      tok_pending := true;
      tok_op := OP_CLEAR;
      tok_target := sweep_count;
    elsif issue then
      tok_pending := true;
      tok_op := StepOp(step);
      tok_target := StepTarget(step);
      wbus := StepData(step);
      in_flight := true;
      step := step + 1;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "write bus stable while a command is in flight"
  in_flight -> !isundefined(wbus);

liveness "commands complete"
  step = STEPS & !in_flight & !tok_pending;
