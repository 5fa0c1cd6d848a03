-- =============================================================================
-- lir_handshake.m      APB to core request and acknowledge handshake
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

-- Every apb_clk edge is preceded by at least this many clk edges (the
-- specification's clocks give 5.5). At 0 the clocks run freely, and a
-- request dropped by apb_rst_n can be missed by the core.
const
  CLK_EDGES_MIN : 2;
  ID_COUNT      : 3;

-- Flag path as built: one apb_clk flop between the core-in-reset flag and
-- the bridge, the core arms on that flop's view of the flag, and a transfer
-- that waits when the bridge first sees the flag is refused. Other values
-- are kept for make model-flag-fails, which must see the checks below fail.
const
  FLAG_FLOPS    : 1;
  ARM_GATE      : true;
  REFUSE_OWED   : true;

-- The checks take two runs. At false the resets never stop and the ghost
-- records are kept for the safety checks. At true the resets can stop and
-- the liveness property is checked without the ghost records, which would
-- double the states of a final pass that runs on one thread.
const
  LIVENESS_RUN  : false;

-- Test mode: the core's flops take rst_n itself as their synchronous reset,
-- and the flag path is as in func mode. The APB side keeps its reset
-- synchronizer here, though test mode bypasses it as well. FLAG_BYPASS gives
-- the flag path before its mend, which followed rst_n in test mode, and is
-- kept for make model-test-mode-fails.
const
  TEST_MODE     : false;
  FLAG_BYPASS   : false;

-- In test mode a rst_n pulse that holds no clk edge resets no core flop, so
-- a DATA or CMD write can take effect and still end with pslverr. The
-- test-mode runs set EFFECT_CHECK to false, which drops that one check, and
-- ask instead that every transfer that ends with pslverr leave CORE_RESET
-- at 1, so that software rewrites the tables.
const
  EFFECT_CHECK  : true;

type
  Count   : 0 .. CLK_EDGES_MIN;
  Age     : 0 .. 2;
  Id      : 0 .. ID_COUNT - 1;
  Kind    : enum { K_STATUS, K_DATA, K_NODE, K_COMMIT };
  NodeSet : 0 .. 1;
  Root    : enum { ROOT_NONE, ROOT_SET0, ROOT_SET1 };

  Master  : enum { M_IDLE, M_WAIT, M_DONE };
  Bridge  : enum { A_SETTLE, A_IDLE, A_REQ, A_WAITLOW };
  Core    : enum { C_UNARMED, C_ARMING, C_IDLE, C_BUSY, C_ACKED };
  Token   : enum { T_NONE, T_PENDING, T_FLIGHT };
  Served  : enum { S_NONE, S_ISSUED, S_ANSWERED, S_LOST };

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  -- clocks and resets
  clk_edges    : Count;
  apb_rst      : boolean;
  apb_sync1    : boolean;
  apb_sync2    : boolean;
  core_rst     : boolean;
  core_sync1   : boolean;
  core_sync2   : boolean;
  quiet        : boolean;

  -- APB master and software
  master       : Master;
  m_kind       : Kind;
  m_id         : Id;
  next_id      : Id;
  commit_open  : boolean;
  sw_live      : NodeSet;

  -- APB side (apb_clk)
  bridge       : Bridge;
  was_down     : boolean;
  owed         : boolean;
  req          : boolean;
  held_kind    : Kind;
  held_id      : Id;
  held_set     : NodeSet;
  ack_sync1    : boolean;
  ack_sync2    : boolean;

  -- core-in-reset flag (apb_clk, cleared by rst_n)
  flag_meta    : boolean;
  core_up      : boolean;

  -- flag as the bridge reads it (apb_clk, no reset)
  core_seen    : boolean;
  core_seen2   : boolean;

  -- core side (clk)
  req_sync1    : boolean;
  req_sync2    : boolean;
  seen_sync1   : boolean;
  seen_sync2   : boolean;
  core         : Core;
  core_ack     : boolean;
  core_kind    : Kind;
  core_id      : Id;
  core_set     : NodeSet;
  core_issued  : boolean;
  reset_seen   : boolean;
  resp_valid   : boolean;
  resp_id      : Id;
  sweep_done   : boolean;

  -- token and pipeline
  token        : Token;
  tok_kind     : Kind;
  tok_id       : Id;
  tok_set      : NodeSet;

  -- ghost records
  taken_valid  : boolean;
  taken_id     : Id;
  root         : Root;
  served       : Served;
  held_void    : boolean;
  m_low        : boolean;
  m_low_edges  : Age;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------

function IsCommand(kind : Kind) : boolean;
begin
  return kind = K_NODE | kind = K_COMMIT;
end;

function RootOf(node_set : NodeSet) : Root;
begin
  if node_set = 0 then
    return ROOT_SET0;
  end;
  return ROOT_SET1;
end;

-- A completed transfer leaves the master busy until the apb_clk edge at
-- which it completes, so that the next one starts after that edge.
procedure MasterDone(completed : boolean);
begin
  if completed then
    master := M_DONE;
  else
    master := M_IDLE;
  end;
  undefine m_kind;
  undefine m_id;
  m_low := false;
  undefine m_low_edges;
  served := S_NONE;
end;

-- The open transfer's effects are lost with the core's state.
procedure CoreStateLost();
begin
  switch served
  case S_ISSUED:
    served := S_NONE;
  case S_ANSWERED:
    served := S_LOST;
  end;
end;

procedure CoreIdle();
begin
  core := C_IDLE;
  core_ack := false;
  core_issued := false;
  undefine core_kind;
  undefine core_id;
  undefine core_set;
  resp_valid := false;
  undefine resp_id;
  taken_valid := false;
  undefine taken_id;
end;

-- A STATUS access is modelled as the write of 1 to CORE_RESET, so that a
-- served access leaves a mark. A command takes effect when its token is
-- raised and is answered when it is acknowledged. A write of 1 that the
-- view's set term overrides in the same edge has no effect.
procedure CorePerforms(answered : boolean; view_up : boolean);
var
  checked : boolean;
  masked  : boolean;
begin
  checked := core_kind = K_STATUS | EFFECT_CHECK;
  masked := core_kind = K_STATUS & ARM_GATE & !view_up;
  if held_void & checked & !masked then
    if core_id = held_id then
      error "a transfer that ended with pslverr took effect after the core reset";
    end;
  end;
  if core_kind = K_STATUS then
    reset_seen := false;
  end;
  if master = M_WAIT & !LIVENESS_RUN then
    if core_id = m_id then
      if answered then
        served := S_ANSWERED;
      else
        served := S_ISSUED;
      end;
    end;
  end;
end;

-- The model completes a transfer at the apb_clk edge that registers
-- apb_pready, and the master sees it one edge later. A transfer open when
-- rst_n fell may therefore complete normally only at the first edge after
-- the fall, which the master sees at the second, and then only on the answer
-- that the core gave before the fall. One that the bridge took while the
-- core was in reset never completes normally.
procedure CompleteOk();
begin
  if m_low then
    assert m_low_edges < 2 "completed normally at the third apb_clk edge after rst_n fell or later";
  end;

  -- The liveness run keeps no ghost records, so there every completion counts.
  cover served = S_LOST | LIVENESS_RUN
    "a lost answer completed normally at the second apb_clk edge";

  if served != S_LOST & !LIVENESS_RUN then
    assert resp_valid "completed with no answer from the core";
    assert resp_id = m_id "completed with the answer of another transfer";
    assert held_id = m_id "held request is not the open transfer";
    -- In test mode the core is in reset once a clk edge has seen rst_n low.
    assert (TEST_MODE | !core_rst) & core_sync2 "completed while the core is in reset";
    if IsCommand(m_kind) then
      assert taken_valid & taken_id = m_id "command completed before its token was taken";
    end;
  end;
  if m_kind = K_COMMIT then
    sw_live := held_set;
    commit_open := false;
  end;
  MasterDone(true);
end;

procedure CompleteError();
begin
  -- The effect of a STATUS write is CORE_RESET at 0.
  if m_kind = K_STATUS then
    assert reset_seen "a STATUS write that ended with pslverr cleared CORE_RESET";
  else
    if EFFECT_CHECK then
      assert served != S_ISSUED & served != S_ANSWERED
        "a transfer that ended with pslverr took effect after the core reset";
    end;
    if TEST_MODE then
      assert reset_seen "a transfer that ended with pslverr left CORE_RESET at 0";
    end;
  end;
  MasterDone(true);
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate "power up"
begin
  clk_edges := 0;
  apb_rst := true;
  apb_sync1 := false;
  apb_sync2 := false;
  core_rst := true;
  core_sync1 := false;
  core_sync2 := false;
  quiet := false;

  master := M_IDLE;
  undefine m_kind;
  undefine m_id;
  next_id := 0;
  commit_open := false;
  sw_live := 0;

  bridge := A_SETTLE;
  was_down := false;
  owed := false;
  req := false;
  undefine held_kind;
  undefine held_id;
  undefine held_set;
  ack_sync1 := false;
  ack_sync2 := false;

  flag_meta := false;
  core_up := false;
  core_seen := false;
  core_seen2 := false;

  req_sync1 := false;
  req_sync2 := false;
  seen_sync1 := false;
  seen_sync2 := false;
  core := C_UNARMED;
  core_ack := false;
  undefine core_kind;
  undefine core_id;
  undefine core_set;
  core_issued := false;
  reset_seen := true;
  resp_valid := false;
  undefine resp_id;
  sweep_done := false;

  token := T_NONE;
  undefine tok_kind;
  undefine tok_id;
  undefine tok_set;

  taken_valid := false;
  undefine taken_id;
  root := ROOT_NONE;
  served := S_NONE;
  held_void := false;
  m_low := false;
  undefine m_low_edges;
end;

-- -----------------------------------------------------------------------------
-- Resets
-- -----------------------------------------------------------------------------

rule "apb_rst_n asserted"
  !quiet & !apb_rst
==>
begin
  apb_rst := true;
  apb_sync1 := false;
  apb_sync2 := false;

  -- The master shares the reset, so an open transfer is dropped. Software
  -- keeps commit_open and repeats the commit.
  if master != M_IDLE then
    MasterDone(false);
  end;
end;

rule "apb_rst_n released"
  apb_rst
==>
begin
  apb_rst := false;
end;

rule "rst_n asserted"
  !quiet & !core_rst
==>
begin
  core_rst := true;

  -- core state lost now, in test mode at a clk edge in reset
  if !TEST_MODE then
    core_sync1 := false;
    core_sync2 := false;
    CoreStateLost();
  end;

  -- flag cleared at once
  flag_meta := false;
  core_up := false;

  -- The open transfer must end with pslverr. Where the bridge still shows
  -- an earlier reset, the transfer counts as started while the core was in
  -- reset, which can be served later.
  if master = M_WAIT & !m_low & !LIVENESS_RUN then
    if FLAG_FLOPS = 1 ? core_seen : core_seen2 then
      m_low := true;
      m_low_edges := 0;
    end;
  end;
end;

rule "rst_n released"
  core_rst
==>
begin
  core_rst := false;
end;

rule "resets end"
  LIVENESS_RUN & !quiet & !apb_rst & !core_rst
==>
begin
  quiet := true;
end;

-- -----------------------------------------------------------------------------
-- APB master
-- -----------------------------------------------------------------------------

ruleset kind : Kind do
  rule "transfer starts"
    master = M_IDLE & !apb_rst & (kind != K_NODE | !commit_open)
  ==>
  begin
    master := M_WAIT;
    m_kind := kind;
    m_id := next_id;
    next_id := (next_id + 1) % ID_COUNT;
    if kind = K_COMMIT then
      commit_open := true;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- APB side, one apb_clk edge
-- -----------------------------------------------------------------------------

rule "apb_clk edge"
  clk_edges >= CLK_EDGES_MIN
==>
var
  in_reset   : boolean;
  ack_seen   : boolean;
  core_down  : boolean;
  first_down : boolean;
  refuse     : boolean;
begin
  in_reset := !apb_sync2;
  ack_seen := ack_sync2;
  core_down := FLAG_FLOPS = 1 ? !core_seen : !core_seen2;
  first_down := core_down & !was_down;
  refuse := bridge = A_IDLE & master = M_WAIT & (core_down | owed);

  -- completion edge of the transfer decided at the edge before
  if master = M_DONE then
    master := M_IDLE;
  end;

  -- synchronizers
  ack_sync2 := ack_sync1;
  ack_sync1 := core_ack;
  if apb_rst then
    apb_sync1 := false;
    apb_sync2 := false;
  else
    apb_sync2 := apb_sync1;
    apb_sync1 := true;
  end;
  clk_edges := 0;

  -- flag path
  if REFUSE_OWED then
    was_down := core_down;
  end;
  if FLAG_FLOPS = 2 then
    core_seen2 := core_seen;
  end;
  if FLAG_BYPASS then
    core_seen := !core_rst;
  else
    core_seen := core_up;
    if core_rst then
      flag_meta := false;
      core_up := false;
    else
      core_up := flag_meta;
      flag_meta := true;
    end;
  end;

  -- The refusal mark has no reset and is kept until the select falls, so a
  -- transfer that waits in the bridge's own reset when the flag is first
  -- seen is marked as well.
  if REFUSE_OWED then
    if refuse | master != M_WAIT then
      owed := false;
    elsif first_down & bridge != A_REQ then
      owed := true;
    end;
  end;

  -- held registers keep their value, but no core can read them now
  if !req & !req_sync1 & !req_sync2 then
    undefine held_kind;
    undefine held_id;
    undefine held_set;
    held_void := false;
  end;

  -- edges since the fall
  if m_low then
    if m_low_edges < 2 then
      m_low_edges := m_low_edges + 1;
    end;
  end;

  -- A transfer that the bridge takes while the core is in reset can have
  -- no answer, so it may never complete normally.
  if bridge = A_IDLE & master = M_WAIT & !in_reset & !LIVENESS_RUN then
    if core_rst | !core_sync2 then
      m_low := true;
      m_low_edges := 2;
    end;
  end;

  -- After its own reset, and after a transfer ended by the core-in-reset
  -- flag, the bridge needs the acknowledge low on two edges in a row. An
  -- acknowledge of the dropped request can still be in the synchronizer, or
  -- rise up to two clk edges after req falls.
  if in_reset then
    req := false;
    bridge := A_SETTLE;
  else
    switch bridge
    case A_SETTLE:
      if !ack_seen then
        bridge := A_WAITLOW;
      end;
    case A_IDLE:
      if ack_seen then
        error "acknowledge rose while no request was open";
      end;

      if master = M_WAIT then
        if refuse then
          CompleteError();
        else
          req := true;
          held_kind := m_kind;
          held_id := m_id;
          if IsCommand(m_kind) then
            held_set := 1 - sw_live;
          else
            undefine held_set;
          end;
          held_void := false;
          bridge := A_REQ;
        end;
      end;
    case A_REQ:
      if core_down then
        req := false;
        held_void := !LIVENESS_RUN;
        CompleteError();
        bridge := A_SETTLE;
      elsif ack_seen then
        CompleteOk();
        req := false;
        bridge := A_WAITLOW;
      end;
    case A_WAITLOW:
      if !ack_seen then
        bridge := A_IDLE;
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Core side, one clk edge
-- -----------------------------------------------------------------------------

-- take, leave and sweep_end choose what the pipeline does at this edge: ROOT
-- takes the pending token, the token leaves at OUT, the sweep ends.
ruleset take : boolean; leave : boolean; sweep_end : boolean do
  rule "clk edge"
    (take -> token = T_PENDING) & (leave -> token = T_FLIGHT) &
    (sweep_end -> !sweep_done & !core_rst & (TEST_MODE | core_sync2))
  ==>
  var
    in_reset  : boolean;
    req_seen  : boolean;
    view_up   : boolean;
    old_token : Token;
  begin
    in_reset := TEST_MODE ? core_rst : !core_sync2;
    req_seen := req_sync2;
    view_up := seen_sync2;
    old_token := token;

    -- synchronizers
    req_sync2 := req_sync1;
    req_sync1 := req;
    if ARM_GATE then
      seen_sync2 := seen_sync1;
      seen_sync1 := core_seen;
    end;
    -- In test mode core_sync2 holds rst_n as the last clk edge saw it, for
    -- the checks of the safety run alone.
    if TEST_MODE then
      if !LIVENESS_RUN then
        core_sync2 := !core_rst;
      end;
    elsif core_rst then
      core_sync1 := false;
      core_sync2 := false;
    else
      core_sync2 := core_sync1;
      core_sync1 := true;
    end;
    if clk_edges < CLK_EDGES_MIN then
      clk_edges := clk_edges + 1;
    end;

    if in_reset then
      if TEST_MODE then
        CoreStateLost();
      end;
      core := C_UNARMED;
      core_ack := false;
      core_issued := false;
      undefine core_kind;
      undefine core_id;
      undefine core_set;
      reset_seen := true;
      resp_valid := false;
      undefine resp_id;
      sweep_done := false;
      token := T_NONE;
      undefine tok_kind;
      undefine tok_id;
      undefine tok_set;
      taken_valid := false;
      undefine taken_id;
      root := ROOT_NONE;
    else

      -- The core arms once the bridge's view has shown it in reset, and
      -- then out of reset with the request low. A view that is still stale
      -- when a short reset ends is passed over by the first wait.
      switch core
      case C_UNARMED:
        if !ARM_GATE then
          if !req_seen then
            CoreIdle();
          end;
        elsif !view_up then
          core := C_ARMING;
        end;
      case C_ARMING:
        if view_up & !req_seen then
          CoreIdle();
        end;
      case C_IDLE:
        if req_seen then
          core := C_BUSY;
          core_kind := held_kind;
          core_id := held_id;
          if IsCommand(held_kind) then
            core_set := held_set;
          end;
        end;
      case C_BUSY:
        if !req_seen then
          -- withdrawn: an issued token goes on, no acknowledge
          CoreIdle();
        else
          switch core_kind
          case K_STATUS:
            core := C_ACKED;
          case K_DATA:
            if old_token = T_NONE & sweep_done then
              core := C_ACKED;
            end;
          case K_NODE, K_COMMIT:
            if !core_issued then
              if old_token = T_NONE & sweep_done then
                token := T_PENDING;
                tok_kind := core_kind;
                tok_id := core_id;
                tok_set := core_set;
                core_issued := true;
                CorePerforms(false, view_up);
              end;
            elsif old_token != T_PENDING then
              core := C_ACKED;
            end;
          end;
          if core = C_ACKED then
            CorePerforms(true, view_up);
            core_ack := true;
            resp_valid := true;
            resp_id := core_id;
          end;
        end;
      case C_ACKED:
        if !req_seen then
          CoreIdle();
        end;
      end;

      -- The view also sets CORE_RESET, ahead of a clear in the same edge.
      -- Without ARM_GATE the view has no synchronizer and no set term.
      if ARM_GATE & !view_up then
        reset_seen := true;
      end;

      -- pipeline
      if leave then
        token := T_NONE;
        undefine tok_kind;
        undefine tok_id;
        undefine tok_set;
      end;
      if take then
        token := T_FLIGHT;
        taken_valid := true;
        taken_id := tok_id;
        if tok_kind = K_NODE then
          assert root != RootOf(tok_set) "node written in the live tree";
        else
          root := RootOf(tok_set);
        end;
      end;
      if sweep_end then
        sweep_done := true;
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "acknowledge only from an acknowledging core"
  core_ack -> core = C_ACKED;

invariant "request held while the bridge waits"
  bridge = A_REQ -> req;

-- Once the resets stop, every transfer and command must be able to finish,
-- and a request must be served. Transfers that all end with pslverr would
-- leave CORE_RESET at 1.
liveness "transfers end and are served"
  !quiet |
  (master = M_IDLE & bridge = A_IDLE & core = C_IDLE & token = T_NONE &
   sweep_done & !reset_seen);
