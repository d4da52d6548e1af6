-- ----------------------------------------------------------------------------
-- register_port.m : register port handshake across clk_cfg and clk_core
-- ----------------------------------------------------------------------------

-- Each rule is one edge of one clock, or one move of the requester or of a
-- reset pin. The two clocks are fully asynchronous: any interleaving of edges
-- is explored. A request is named by a tag that stands for cfg_write,
-- cfg_addr and cfg_wdata, which the requester holds from req rise to ack rise.

const
  TAGS : 3;

type
  tag_t       : 0 .. TAGS - 1;
  count_t     : 0 .. 2;
  edges_t     : 0 .. 3;
  requester_t : enum { IDLE, REQUEST, RELEASE };

var
  -- pins and requester (clk_cfg side of the boundary)
  rst_cfg_pin      : boolean;
  rst_core_pin     : boolean;
  requester        : requester_t;
  cfg_req          : boolean;
  tag              : tag_t;

  -- cfg_port and u_reset_cfg (clk_cfg)
  rst_cfg_sync1    : boolean;
  rst_cfg_sync2    : boolean;
  req_register     : boolean;
  tag_register     : tag_t;
  ack_sync1        : boolean;
  ack_sync2        : boolean;
  cfg_ack          : boolean;
  cfg_rdata        : tag_t;

  -- cfg_registers, u_reset_cfg_core and u_reset_core (clk_core)
  rst_cfg_core_sync1 : boolean;
  rst_cfg_core_sync2 : boolean;
  rst_core_sync1   : boolean;
  rst_core_sync2   : boolean;
  req_sync1        : boolean;
  req_sync2        : boolean;
  done             : boolean;
  ack              : boolean;
  core_rdata       : tag_t;

  -- edges of each destination clock since a reset pin was asserted
  cfg_side_reset   : edges_t;
  cfg_core_reset   : edges_t;
  core_reset       : edges_t;
  resets_allowed   : boolean;

  -- ghost: how often each request was performed
  performed        : array [tag_t] of count_t;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "both resets asserted"
  rst_cfg_pin := true;
  rst_core_pin := true;
  requester := IDLE;
  cfg_req := false;
  tag := 0;

  rst_cfg_sync1 := false;
  rst_cfg_sync2 := false;
  req_register := false;
  undefine tag_register;
  ack_sync1 := false;
  ack_sync2 := false;
  cfg_ack := false;
  undefine cfg_rdata;

  rst_cfg_core_sync1 := false;
  rst_cfg_core_sync2 := false;
  rst_core_sync1 := false;
  rst_core_sync2 := false;
  req_sync1 := false;
  req_sync2 := false;
  done := false;
  ack := false;
  undefine core_rdata;

  cfg_side_reset := 0;
  cfg_core_reset := 0;
  core_reset := 0;
  resets_allowed := true;

  for t : tag_t do
    performed[t] := 0;
  end;
end;

-- ============================================================================
-- Requester
-- ============================================================================

rule "requester raises a request"
  requester = IDLE & !rst_cfg_pin & !cfg_ack
==>
  tag := (tag + 1) % TAGS;
  performed[tag] := 0;
  cfg_req := true;
  requester := REQUEST;
end;

rule "requester sees the acknowledge"
  requester = REQUEST & cfg_ack
==>
  assert !isundefined(cfg_rdata) & cfg_rdata = tag "acknowledge of another request";
  assert performed[tag] = 1 "request acknowledged without being performed once";
  cfg_req := false;
  requester := RELEASE;
end;

rule "requester sees the acknowledge fall"
  requester = RELEASE & !cfg_ack
==>
  requester := IDLE;
end;

-- ============================================================================
-- Reset pins
-- ============================================================================

-- A pin is released only after three edges of every clock it is synchronized
-- to, so that each domain has been held in reset for at least one edge.

rule "cfg reset asserted"
  resets_allowed & !rst_cfg_pin
==>
  rst_cfg_pin := true;
  cfg_side_reset := 0;
  cfg_core_reset := 0;

  -- the requester sits in the same reset domain and abandons its request
  cfg_req := false;
  requester := IDLE;
end;

rule "cfg reset released"
  rst_cfg_pin & cfg_side_reset = 3 & cfg_core_reset = 3
==>
  rst_cfg_pin := false;
end;

rule "core reset asserted"
  resets_allowed & !rst_core_pin
==>
  rst_core_pin := true;
  core_reset := 0;
end;

rule "core reset released"
  rst_core_pin & core_reset = 3
==>
  rst_core_pin := false;
end;

rule "no further resets"
  resets_allowed & !rst_cfg_pin & !rst_core_pin
==>
  resets_allowed := false;
end;

-- ============================================================================
-- clk_cfg edge
-- ============================================================================

procedure cfg_edge(ack_capture : boolean);
var
  request_before : boolean;
begin
  request_before := req_register;
  if rst_cfg_pin & cfg_side_reset < 3 then
    cfg_side_reset := cfg_side_reset + 1;
  end;
  if rst_cfg_sync2 then
    req_register := false;
    ack_sync1 := false;
    ack_sync2 := false;
    cfg_ack := false;
  else
    req_register := cfg_req;
    -- the reset synchronizer lets an acknowledge through for two edges after
    -- the pin falls, while the requester is already in reset
    if ack_sync2 & !cfg_ack then
      assert requester = REQUEST | rst_cfg_pin "acknowledge without an open request";
      cfg_rdata := core_rdata;
    end;
    cfg_ack := ack_sync2;
    ack_sync2 := ack_sync1;
    if ack_capture then
      ack_sync1 := ack;
    end;
  end;
  -- the port holds the fields while its request register is high
  if !request_before then
    tag_register := tag;
  end;
  rst_cfg_sync2 := rst_cfg_sync1;
  rst_cfg_sync1 := rst_cfg_pin;
end;

rule "clk_cfg edge"
  true
==>
  cfg_edge(true);
end;

rule "clk_cfg edge, ack synchronizer resolves late"
  !rst_cfg_sync2 & ack_sync1 != ack
==>
  cfg_edge(false);
end;

-- ============================================================================
-- clk_core edge
-- ============================================================================

procedure core_edge(req_capture : boolean);
begin
  if rst_cfg_pin & cfg_core_reset < 3 then
    cfg_core_reset := cfg_core_reset + 1;
  end;
  if rst_core_pin & core_reset < 3 then
    core_reset := core_reset + 1;
  end;
  if rst_cfg_core_sync2 then
    req_sync1 := false;
    req_sync2 := false;
    done := false;
    ack := false;
  else
    if !req_sync2 then
      done := false;
      ack := false;
    elsif !rst_core_sync2 then
      if !done then
        assert !isundefined(tag_register) "request performed without address";
        assert performed[tag_register] = 0 "request performed twice";
        performed[tag_register] := performed[tag_register] + 1;
        core_rdata := tag_register;
        done := true;
      else
        ack := true;
      end;
    end;
    req_sync2 := req_sync1;
    if req_capture then
      req_sync1 := req_register;
    end;
  end;
  rst_cfg_core_sync2 := rst_cfg_core_sync1;
  rst_cfg_core_sync1 := rst_cfg_pin;
  rst_core_sync2 := rst_core_sync1;
  rst_core_sync1 := rst_core_pin;
end;

rule "clk_core edge"
  true
==>
  core_edge(true);
end;

rule "clk_core edge, request synchronizer resolves late"
  !rst_cfg_core_sync2 & req_sync1 != req_register
==>
  core_edge(false);
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "acknowledge only while the request is high or just dropped"
  ack -> done;

liveness "every request completes once resets stop"
  !resets_allowed & requester = IDLE & !rst_cfg_pin & !rst_core_pin;
