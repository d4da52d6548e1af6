-- ----------------------------------------------------------------------------
-- bank.m : one bank, its queues, bypass and collectors, per cycle
-- ----------------------------------------------------------------------------

-- One rule is one clk_core cycle. Its parameters are the inputs of that
-- cycle: the instruction issued, the ALU and load returns, and the traffic of
-- collectors outside the model. Two registers of one warp live in the bank,
-- each of two lanes. A write carries all ones when it is the single marked
-- write and all zeros otherwise, which suffices to tell any write from any
-- other. Operands are checked where they are read (bank read or bypass)
-- against the ghost register file as it stood at the issue handshake.
--
-- Cut to finish in minutes: one source per instruction, at most three writes
-- per run and one write between its issue and its handshake, one-entry issue
-- buffer and dispatch skid with dispatch_ready high, no budget stalls, and no
-- RD/XB delay between the bank read and the slot. ALU results and load
-- returns come back in any cycle after dispatch.

const
  CREDITS     : 2;    -- write credits, equal to the write queue entries
  ISSUE_DEPTH : 1;    -- issue buffer entries (2 in the design)
  SKID_DEPTH  : 1;    -- dispatch skid entries (2 in the design)
  SHAPES      : 33;
  WRITES      : 3;    -- writes issued in one run

type
  reg_t     : 0 .. 1;
  lane_t    : 0 .. 1;
  entry_t   : 0 .. 1;
  issue_t   : 0 .. ISSUE_DEPTH - 1;
  skid_i    : 0 .. SKID_DEPTH - 1;
  col_t     : 0 .. 1;
  count_t   : 0 .. 4;
  credit_t  : 0 .. CREDITS;
  word_t    : array [lane_t] of boolean;
  kind_t    : enum { NONE, ALU, LOAD };
  action_t  : enum { IDLE, MERGE, WRITE, RMW_ALU, LOAD_WRITE, RMW_LOAD, READ };

  inst_t : record
    valid  : boolean;
    src    : array [reg_t] of boolean;
    kind   : kind_t;
    dst    : reg_t;
    mask   : word_t;
    expect : array [reg_t] of word_t;
  end;

  collector_t : record
    valid  : boolean;
    src    : array [reg_t] of boolean;
    kind   : kind_t;
    dst    : reg_t;
    mask   : word_t;
    expect : array [reg_t] of word_t;
    wait   : array [reg_t] of boolean;
  end;

  write_t : record
    valid  : boolean;
    reg    : reg_t;
    mask   : word_t;
    data   : word_t;
    older  : count_t;
    busy   : boolean;
  end;

  skid_t : record
    valid : boolean;
    kind  : kind_t;
    dst   : reg_t;
    mask  : word_t;
  end;

  returning_t : record
    kind : kind_t;
    mask : word_t;
  end;

var
  -- lane side and ghost state
  returning   : array [reg_t] of returning_t;
  arch        : array [reg_t] of word_t;
  mark_used   : boolean;
  outstanding : array [reg_t] of boolean;
  writes_left : 0 .. WRITES;
  draining    : boolean;

  -- issue buffer, collectors, dispatch skid
  issue_buffer : array [issue_t] of inst_t;
  issue_ready  : boolean;
  collector    : array [col_t] of collector_t;
  older_col    : col_t;
  skid         : array [skid_i] of skid_t;

  -- bank
  storage      : array [reg_t] of word_t;
  alu_bus      : write_t;
  write_queue  : array [entry_t] of write_t;
  credits      : credit_t;
  rmw_valid    : boolean;
  rmw_phase    : 1 .. 2;
  rmw_load     : boolean;
  rmw_old      : word_t;
  load_buffer  : array [entry_t] of write_t;
  load_ready   : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function full(mask : word_t) : boolean;
begin
  return mask[0] & mask[1];
end;

function zero(mask : word_t) : boolean;
begin
  return !mask[0] & !mask[1];
end;

function merged(old : word_t; data : word_t; mask : word_t) : word_t;
var result : word_t;
begin
  for l : lane_t do
    if mask[l] then result[l] := data[l]; else result[l] := old[l]; end;
  end;
  return result;
end;

function word(value : boolean) : word_t;
var result : word_t;
begin
  for l : lane_t do result[l] := value; end;
  return result;
end;

function mask_of(code : 0 .. 3) : word_t;
var result : word_t;
begin
  result[0] := code % 2 = 1;
  result[1] := code / 2 = 1;
  return result;
end;

-- pending write to r: ALU bus register, write queue or load buffer
function pending(r : reg_t) : boolean;
begin
  return (alu_bus.valid & alu_bus.reg = r)
       | (exists i : entry_t do write_queue[i].valid & write_queue[i].reg = r end)
       | (exists i : entry_t do load_buffer[i].valid & load_buffer[i].reg = r end);
end;

function pending_count(r : reg_t) : count_t;
var n : count_t;
begin
  n := 0;
  if alu_bus.valid & alu_bus.reg = r then n := n + 1; end;
  for i : entry_t do
    if write_queue[i].valid & write_queue[i].reg = r then n := n + 1; end;
    if load_buffer[i].valid & load_buffer[i].reg = r then n := n + 1; end;
  end;
  return n;
end;

-- decoded issue choice: no source, R0 or R1, then no write, an ALU
-- write with mask 11, 01 or 00, or a load with mask 11 or 10
function shape_src(pick : 1 .. SHAPES; r : reg_t) : boolean;
begin
  return (pick - 1) % 3 = r + 1;
end;

function shape_kind(pick : 1 .. SHAPES) : kind_t;
var d : 0 .. 10;
begin
  d := (pick - 1) / 3;
  if d = 0 then return NONE; elsif d <= 6 then return ALU; else return LOAD; end;
end;

function shape_dst(pick : 1 .. SHAPES) : reg_t;
var d : 0 .. 10;
begin
  d := (pick - 1) / 3;
  if d = 0 then return 0; elsif d <= 6 then return (d - 1) / 3; else return (d - 7) / 2; end;
end;

function shape_mask(pick : 1 .. SHAPES) : word_t;
var d : 0 .. 10;
begin
  d := (pick - 1) / 3;
  if d = 0 then
    return mask_of(3);
  elsif d <= 6 then
    if (d - 1) % 3 = 0 then return mask_of(3); elsif (d - 1) % 3 = 1 then return mask_of(1); else return mask_of(0); end;
  else
    if (d - 7) % 2 = 0 then return mask_of(3); else return mask_of(2); end;
  end;
end;

function skid_alu_count() : count_t;
var n : count_t;
begin
  n := 0;
  for i : skid_i do
    if skid[i].valid & skid[i].kind = ALU then n := n + 1; end;
  end;
  return n;
end;

-- scheduler rule, with this cycle's write handshakes already counted
function issue_legal(pick : 1 .. SHAPES; alu_pick : 0 .. 2; load_pick : 0 .. 2) : boolean;
begin
  if shape_kind(pick) != NONE & writes_left = 0 then return false; end;
  for r : reg_t do
    if outstanding[r] & alu_pick != r + 1 & load_pick != r + 1 then
      if shape_src(pick, r) then return false; end;

      -- at most one write between its issue and its handshake, to bound the states
      if shape_kind(pick) != NONE then return false; end;
    end;
  end;
  return true;
end;

procedure pop_write_queue();
var r : reg_t;
begin
  assert write_queue[0].valid "write queue underflow";
  r := write_queue[0].reg;
  write_queue[0] := write_queue[1];
  undefine write_queue[1];
  write_queue[1].valid := false;
  assert credits < CREDITS "credit returned twice";
  credits := credits + 1;
  for i : entry_t do
    if load_buffer[i].valid & load_buffer[i].reg = r & load_buffer[i].older > 0 then
      load_buffer[i].older := load_buffer[i].older - 1;
    end;
  end;
end;

procedure pop_load_buffer();
var r : reg_t;
begin
  assert load_buffer[0].valid "load buffer underflow";
  r := load_buffer[0].reg;
  load_buffer[0] := load_buffer[1];
  undefine load_buffer[1];
  load_buffer[1].valid := false;
  for i : entry_t do
    if write_queue[i].valid & write_queue[i].reg = r & write_queue[i].older > 0 then
      write_queue[i].older := write_queue[i].older - 1;
    end;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "after reset"
  for r : reg_t do
    returning[r].kind := NONE;
    undefine returning[r].mask;
    arch[r] := word(false);
    outstanding[r] := false;
    storage[r] := word(false);
  end;
  mark_used := false;
  writes_left := WRITES;
  draining := false;

  for i : issue_t do
    undefine issue_buffer[i];
    issue_buffer[i].valid := false;
  end;
  for i : skid_i do
    undefine skid[i];
    skid[i].valid := false;
  end;
  for i : entry_t do
    undefine write_queue[i];
    write_queue[i].valid := false;
    undefine load_buffer[i];
    load_buffer[i].valid := false;
  end;
  issue_ready := true;
  for c : col_t do
    undefine collector[c];
    collector[c].valid := false;
  end;
  older_col := 0;

  undefine alu_bus;
  alu_bus.valid := false;
  credits := CREDITS;
  rmw_valid := false;
  undefine rmw_phase;
  undefine rmw_load;
  undefine rmw_old;
  load_ready := true;
end;

-- ============================================================================
-- One cycle
-- ============================================================================

procedure cycle(issue_pick : 0 .. SHAPES; alu_pick : 0 .. 2; load_pick : 0 .. 2; mark : 0 .. 2;
                ready : boolean; foreign : boolean; aged : boolean);
var
  alu_reg, load_reg   : reg_t;
  alu_data, load_data : word_t;
  alu_mask, load_mask : word_t;
  issued              : inst_t;
  ds_valid            : boolean;
  ds_col              : col_t;
  dispatched          : boolean;
  action              : action_t;
  retire              : boolean;
  read_col            : col_t;
  read_reg            : reg_t;
  found               : boolean;
  load_ok             : boolean;
  bc_grant            : boolean;
  bc_col              : col_t;
  head                : inst_t;
  new_write           : write_t;
  pushed              : skid_t;
  n                   : count_t;
begin
  -- lane side handshakes, applied to the ghost register file first
  if alu_pick != 0 then
    alu_reg := alu_pick - 1;
    alu_mask := returning[alu_reg].mask;
    alu_data := word(mark = 1);
    arch[alu_reg] := merged(arch[alu_reg], alu_data, alu_mask);
    returning[alu_reg].kind := NONE;
    undefine returning[alu_reg].mask;
    outstanding[alu_reg] := false;
  end;
  if load_pick != 0 then
    load_reg := load_pick - 1;
    load_mask := returning[load_reg].mask;
    load_data := word(mark = 2);
    arch[load_reg] := merged(arch[load_reg], load_data, load_mask);
    returning[load_reg].kind := NONE;
    undefine returning[load_reg].mask;
    outstanding[load_reg] := false;
  end;
  if mark != 0 then mark_used := true; end;

  -- issue handshake, operands expected as of this cycle
  undefine issued;
  issued.valid := false;
  if issue_pick != 0 then
    issued.valid := true;
    for r : reg_t do
      issued.src[r] := shape_src(issue_pick, r);
      if issued.src[r] then issued.expect[r] := arch[r]; else undefine issued.expect[r]; end;
    end;
    issued.kind := shape_kind(issue_pick);
    if issued.kind != NONE then
      issued.dst := shape_dst(issue_pick);
      issued.mask := shape_mask(issue_pick);
      outstanding[issued.dst] := true;
      writes_left := writes_left - 1;
    else
      undefine issued.dst;
      undefine issued.mask;
    end;
  end;

  -- DS: oldest allocated collector, if complete and the skid has room
  ds_valid := false;
  ds_col := 0;
  read_col := 0;
  read_reg := 0;
  if !skid[SKID_DEPTH - 1].valid then
    if collector[0].valid & collector[1].valid then
      ds_col := older_col;
      ds_valid := true;
    elsif collector[0].valid then
      ds_col := 0;
      ds_valid := true;
    elsif collector[1].valid then
      ds_col := 1;
      ds_valid := true;
    end;
    if ds_valid then
      for r : reg_t do
        if collector[ds_col].wait[r] then ds_valid := false; end;
      end;
    end;
  end;
  dispatched := skid[0].valid & ready;

  -- bank arbiter, from registered state
  action := IDLE;
  retire := false;
  load_ok := load_buffer[0].valid & !load_buffer[0].busy & load_buffer[0].older = 0
             & (full(load_buffer[0].mask) | !rmw_valid);
  if rmw_valid & rmw_phase = 2 then
    action := MERGE;
  else
    if write_queue[0].valid & !write_queue[0].busy then
      if write_queue[0].older > 0 then
        if load_ok then
          if full(load_buffer[0].mask) then action := LOAD_WRITE; else action := RMW_LOAD; end;
        end;
      elsif zero(write_queue[0].mask) then
        retire := true;
      elsif full(write_queue[0].mask) then
        action := WRITE;
      elsif !rmw_valid then
        action := RMW_ALU;
      end;
    end;
    -- the load buffer head's W-cycle wait is free: any W is covered
    if action = IDLE & load_ok & aged then
      if full(load_buffer[0].mask) then action := LOAD_WRITE; else action := RMW_LOAD; end;
    end;
    if action = IDLE then
      found := false;
      -- oldest collector first, then lowest register
      for k : col_t do
        if !found then
          if collector[0].valid & collector[1].valid then
            if k = 0 then read_col := older_col; else read_col := 1 - older_col; end;
          else
            read_col := k;
          end;
          for r : reg_t do
            if !found & collector[read_col].valid & collector[read_col].wait[r] & !pending(r) then
              found := true;
              action := READ;
              read_reg := r;
            end;
          end;
        end;
      end;
    end;
    -- a read of a collector outside the model may take the last slot
    if action = IDLE & load_ok & !foreign then
      if full(load_buffer[0].mask) then action := LOAD_WRITE; else action := RMW_LOAD; end;
    end;
  end;

  -- BC: grant from registered state
  bc_grant := false;
  if issue_buffer[0].valid then
    head := issue_buffer[0];
    bc_grant := true;
    if head.kind = ALU & credits = 0 then bc_grant := false; end;
    if !collector[0].valid | (ds_valid & ds_col = 0) then
      bc_col := 0;
    elsif !collector[1].valid | (ds_valid & ds_col = 1) then
      bc_col := 1;
    else
      bc_grant := false;
    end;
  end;

  -- ------------------------------------------------------------------------
  -- end of cycle
  -- ------------------------------------------------------------------------

  -- bank access
  if retire then
    pop_write_queue();
  end;
  if action = MERGE then
    if rmw_load then
      storage[load_buffer[0].reg] := merged(rmw_old, load_buffer[0].data, load_buffer[0].mask);
      pop_load_buffer();
    else
      storage[write_queue[0].reg] := merged(rmw_old, write_queue[0].data, write_queue[0].mask);
      pop_write_queue();
    end;
    rmw_valid := false;
    undefine rmw_phase;
    undefine rmw_load;
    undefine rmw_old;
  elsif action = WRITE then
    storage[write_queue[0].reg] := write_queue[0].data;
    pop_write_queue();
  elsif action = RMW_ALU then
    write_queue[0].busy := true;
    rmw_valid := true;
    rmw_phase := 1;
    rmw_load := false;
    rmw_old := storage[write_queue[0].reg];
  elsif action = LOAD_WRITE then
    storage[load_buffer[0].reg] := load_buffer[0].data;
    pop_load_buffer();
  elsif action = RMW_LOAD then
    load_buffer[0].busy := true;
    rmw_valid := true;
    rmw_phase := 1;
    rmw_load := true;
    rmw_old := storage[load_buffer[0].reg];
  elsif action = READ then
    assert storage[read_reg] = collector[read_col].expect[read_reg] "bank read differs from the newest write at issue";
    collector[read_col].wait[read_reg] := false;
  end;
  if rmw_valid & rmw_phase = 1 & action != RMW_ALU & action != RMW_LOAD then
    rmw_phase := 2;
  end;

  -- dispatch handshake, then DS into the skid
  if dispatched then
    if skid[0].kind != NONE then
      assert returning[skid[0].dst].kind = NONE "second write outstanding to one register";
      returning[skid[0].dst].kind := skid[0].kind;
      returning[skid[0].dst].mask := skid[0].mask;
    end;
    for i : skid_i do
      if i < SKID_DEPTH - 1 then skid[i] := skid[i + 1]; end;
    end;
    undefine skid[SKID_DEPTH - 1];
    skid[SKID_DEPTH - 1].valid := false;
  end;
  if ds_valid then
    pushed.valid := true;
    pushed.kind := collector[ds_col].kind;
    if pushed.kind != NONE then
      pushed.dst := collector[ds_col].dst;
      pushed.mask := collector[ds_col].mask;
    else
      undefine pushed.dst;
      undefine pushed.mask;
    end;
    found := false;
    for i : skid_i do
      if !found & !skid[i].valid then
        skid[i] := pushed;
        found := true;
      end;
    end;
    undefine collector[ds_col];
    collector[ds_col].valid := false;
  end;

  -- BC: allocate, bypass, request reads, take the credit
  if bc_grant then
    collector[bc_col].valid := true;
    collector[bc_col].src := head.src;
    collector[bc_col].kind := head.kind;
    collector[bc_col].mask := head.mask;
    collector[bc_col].expect := head.expect;
    if head.kind != NONE then
      collector[bc_col].dst := head.dst;
    else
      undefine collector[bc_col].dst;
    end;
    for r : reg_t do
      collector[bc_col].wait[r] := false;
      if head.src[r] then
        if alu_bus.valid & alu_bus.reg = r then
          if full(alu_bus.mask) then
            assert alu_bus.data = head.expect[r] "ALU bypass differs from the newest write at issue";
          else
            collector[bc_col].wait[r] := true;
          end;
        elsif load_buffer[0].valid & load_buffer[0].reg = r & full(load_buffer[0].mask)
              & pending_count(r) = 1 then
          assert load_buffer[0].data = head.expect[r] "load bypass differs from the newest write at issue";
        else
          collector[bc_col].wait[r] := true;
        end;
      end;
    end;
    if collector[1 - bc_col].valid then older_col := 1 - bc_col; else older_col := bc_col; end;
    if head.kind = ALU then
      assert credits > 0 "credit underflow";
      credits := credits - 1;
    end;
    for i : issue_t do
      if i < ISSUE_DEPTH - 1 then issue_buffer[i] := issue_buffer[i + 1]; end;
    end;
    undefine issue_buffer[ISSUE_DEPTH - 1];
    issue_buffer[ISSUE_DEPTH - 1].valid := false;
  end;
  if !(collector[0].valid & collector[1].valid) then
    older_col := 0;
  end;

  -- ALU bus register into the write queue
  if alu_bus.valid then
    n := 0;
    for i : entry_t do
      if load_buffer[i].valid & load_buffer[i].reg = alu_bus.reg then n := n + 1; end;
    end;
    alu_bus.older := n;
    assert !write_queue[1].valid "write queue overflow";
    if write_queue[0].valid then write_queue[1] := alu_bus; else write_queue[0] := alu_bus; end;
    undefine alu_bus;
    alu_bus.valid := false;
  end;
  if alu_pick != 0 then
    alu_bus.valid := true;
    alu_bus.reg := alu_reg;
    alu_bus.mask := alu_mask;
    alu_bus.data := alu_data;
    alu_bus.older := 0;
    alu_bus.busy := false;
  end;

  -- load buffer accept
  if load_pick != 0 then
    new_write.valid := true;
    new_write.reg := load_reg;
    new_write.mask := load_mask;
    new_write.data := load_data;
    n := 0;
    for i : entry_t do
      if write_queue[i].valid & write_queue[i].reg = load_reg then n := n + 1; end;
    end;
    new_write.older := n;
    new_write.busy := false;
    assert !load_buffer[1].valid "load buffer overflow";
    if load_buffer[0].valid then load_buffer[1] := new_write; else load_buffer[0] := new_write; end;
  end;
  load_ready := !load_buffer[1].valid;

  -- issue buffer
  if issued.valid then
    assert !issue_buffer[ISSUE_DEPTH - 1].valid "issue buffer overflow";
    found := false;
    for i : issue_t do
      if !found & !issue_buffer[i].valid then
        issue_buffer[i] := issued;
        found := true;
      end;
    end;
  end;
  issue_ready := !issue_buffer[ISSUE_DEPTH - 1].valid;
end;

function drained() : boolean;
begin
  return !issue_buffer[0].valid & !collector[0].valid & !collector[1].valid & !skid[0].valid
         & returning[0].kind = NONE & returning[1].kind = NONE
         & !alu_bus.valid & !write_queue[0].valid & !load_buffer[0].valid;
end;

-- traffic: 0 none, 1 a foreign read takes the last slot, 2 the load buffer head
-- has waited W cycles
ruleset issue_pick : 0 .. SHAPES; alu_pick : 0 .. 2; load_pick : 0 .. 2; mark : 0 .. 2;
        traffic : 0 .. 2 do
rule "cycle"
  !draining
  & (alu_pick = 0 | returning[alu_pick - 1].kind = ALU)
  & (load_pick = 0 | (load_ready & returning[load_pick - 1].kind = LOAD))
  & (mark = 0 | (!mark_used & ((mark = 1 & alu_pick != 0) | (mark = 2 & load_pick != 0))))
  & (traffic = 0 | load_buffer[0].valid)
  & (issue_pick = 0 | (issue_ready & issue_legal(issue_pick, alu_pick, load_pick)))
==>
  cycle(issue_pick, alu_pick, load_pick, mark, true, traffic = 1, traffic = 2);
end;
end;

-- ============================================================================
-- Drain
-- ============================================================================

-- From any state the lane side may stop issuing, return every result at once
-- and hold dispatch_ready high. The block must then empty. A drain cycle that
-- leaves the state unchanged is reported as a deadlock.

rule "drain starts"
  !draining & !drained()
==>
  draining := true;
end;

rule "drain cycle"
  draining & !drained()
==>
var alu_pick, load_pick : 0 .. 2;
begin
  alu_pick := 0;
  load_pick := 0;
  for r : reg_t do
    if alu_pick = 0 & returning[r].kind = ALU then alu_pick := r + 1; end;
    if load_pick = 0 & load_ready & returning[r].kind = LOAD then load_pick := r + 1; end;
  end;
  cycle(0, alu_pick, load_pick, 0, true, false, true);
end;

rule "drain ends"
  draining & drained()
==>
  draining := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "idle register holds its newest write"
  forall r : reg_t do
    !pending(r) -> storage[r] = arch[r]
  end;

invariant "credits match ALU writes in flight"
  credits + (alu_bus.valid ? 1 : 0)
    + (write_queue[0].valid ? 1 : 0) + (write_queue[1].valid ? 1 : 0)
    + (returning[0].kind = ALU ? 1 : 0) + (returning[1].kind = ALU ? 1 : 0)
    + skid_alu_count()
    + (collector[0].valid & collector[0].kind = ALU ? 1 : 0)
    + (collector[1].valid & collector[1].kind = ALU ? 1 : 0)
    = CREDITS;

