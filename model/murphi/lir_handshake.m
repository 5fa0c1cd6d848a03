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

type
  Count   : 0 .. CLK_EDGES_MIN;
  Id      : 0 .. ID_COUNT - 1;
  Kind    : enum { K_STATUS, K_DATA, K_NODE, K_COMMIT };
  NodeSet : 0 .. 1;
  Root    : enum { ROOT_NONE, ROOT_SET0, ROOT_SET1 };

  Master  : enum { M_IDLE, M_WAIT };
  Bridge  : enum { A_SETTLE, A_IDLE, A_REQ, A_WAITLOW };
  Core    : enum { C_UNARMED, C_IDLE, C_BUSY, C_ACKED };
  Token   : enum { T_NONE, T_PENDING, T_FLIGHT };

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
  req          : boolean;
  held_kind    : Kind;
  held_id      : Id;
  held_set     : NodeSet;
  ack_sync1    : boolean;
  ack_sync2    : boolean;
  down_sync1   : boolean;
  down_sync2   : boolean;

  -- core side (clk)
  req_sync1    : boolean;
  req_sync2    : boolean;
  core         : Core;
  core_ack     : boolean;
  core_kind    : Kind;
  core_id      : Id;
  core_set     : NodeSet;
  core_issued  : boolean;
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

procedure MasterDone();
begin
  master := M_IDLE;
  undefine m_kind;
  undefine m_id;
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

-- A transfer that completes without pslverr must carry the answer the core
-- gave to exactly this transfer.
procedure CompleteOk();
begin
  assert resp_valid "completed with no answer from the core";
  assert resp_id = m_id "completed with the answer of another transfer";
  assert held_id = m_id "held request is not the open transfer";
  assert !core_rst & core_sync2 "completed while the core is in reset";
  if IsCommand(m_kind) then
    assert taken_valid & taken_id = m_id "command completed before its token was taken";
  end;
  if m_kind = K_COMMIT then
    sw_live := held_set;
    commit_open := false;
  end;
  MasterDone();
end;

procedure CompleteError();
begin
  MasterDone();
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
  req := false;
  undefine held_kind;
  undefine held_id;
  undefine held_set;
  ack_sync1 := false;
  ack_sync2 := false;
  down_sync1 := false;
  down_sync2 := false;

  req_sync1 := false;
  req_sync2 := false;
  core := C_UNARMED;
  core_ack := false;
  undefine core_kind;
  undefine core_id;
  undefine core_set;
  core_issued := false;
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
end;

-- -----------------------------------------------------------------------------
-- Resets
-- -----------------------------------------------------------------------------

rule "apb_rst_n asserted"
  !quiet & !apb_rst & !core_rst
==>
begin
  apb_rst := true;
  apb_sync1 := false;
  apb_sync2 := false;

  -- The master shares the reset, so an open transfer is dropped. Software
  -- keeps commit_open and repeats the commit.
  if master = M_WAIT then
    MasterDone();
  end;
end;

rule "apb_rst_n released"
  apb_rst
==>
begin
  apb_rst := false;
end;

rule "rst_n asserted"
  !quiet & !core_rst & !apb_rst
==>
begin
  core_rst := true;
  core_sync1 := false;
  core_sync2 := false;

  -- core-in-reset flag, cleared at once
  down_sync1 := false;
  down_sync2 := false;
end;

rule "rst_n released"
  core_rst
==>
begin
  core_rst := false;
end;

rule "resets end"
  !quiet & !apb_rst & !core_rst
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
  in_reset  : boolean;
  ack_seen  : boolean;
  core_down : boolean;
begin
  in_reset := !apb_sync2;
  ack_seen := ack_sync2;
  core_down := !down_sync2;

  -- synchronizers
  ack_sync2 := ack_sync1;
  ack_sync1 := core_ack;
  if core_rst then
    down_sync1 := false;
    down_sync2 := false;
  else
    down_sync2 := down_sync1;
    down_sync1 := true;
  end;
  if apb_rst then
    apb_sync1 := false;
    apb_sync2 := false;
  else
    apb_sync2 := apb_sync1;
    apb_sync1 := true;
  end;
  clk_edges := 0;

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

      -- held registers keep their value, but no core can read them now
      if !req_sync1 & !req_sync2 then
        undefine held_kind;
        undefine held_id;
        undefine held_set;
      end;
      if master = M_WAIT then
        if core_down then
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
          bridge := A_REQ;
        end;
      end;
    case A_REQ:
      if core_down then
        req := false;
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
    (sweep_end -> !sweep_done & !core_rst & core_sync2)
  ==>
  var
    in_reset  : boolean;
    req_seen  : boolean;
    old_token : Token;
  begin
    in_reset := !core_sync2;
    req_seen := req_sync2;
    old_token := token;

    -- synchronizers
    req_sync2 := req_sync1;
    req_sync1 := req;
    if core_rst then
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
      core := C_UNARMED;
      core_ack := false;
      core_issued := false;
      undefine core_kind;
      undefine core_id;
      undefine core_set;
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

      -- request
      switch core
      case C_UNARMED:
        if !req_seen then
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
              end;
            elsif old_token != T_PENDING then
              core := C_ACKED;
            end;
          end;
          if core = C_ACKED then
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

-- Once the resets stop, every transfer and command must be able to finish.
liveness "transfers end"
  !quiet |
  (master = M_IDLE & bridge = A_IDLE & core = C_IDLE & token = T_NONE &
   sweep_done);
