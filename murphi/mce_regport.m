-- Apiary-MCE register-port crossing from reg_clk into clk, across core and port resets

const
  -- 41 gives the clk side of release 4.1 for the fault run
  RELEASE     : 42;

  ACCESSES    : 4;
  CORE_RESETS : 3;
  PORT_RESETS : 1;

  -- At 909 ps against 4 ns, every reg_clk period holds at least four clk
  -- edges. The model sets no upper limit, so reg_clk may be slower still.
  CLK_PER_REG : 4;

  -- a write may be repeated when its reg_ack rose fewer clk cycles than this
  -- before the core reset
  REPEAT_CYCLES : 3;

type
  -- a write stores its own number, and 0 is the reset value
  id_t    : 0..ACCESSES;
  value_t : 0..ACCESSES;

  access_t : enum { ACCESS_NEW, ACCESS_WAITING, ACCESS_ACKED, ACCESS_ABANDONED };
  block_t  : enum { BLOCK_IDLE, BLOCK_WAIT };

  -- read data with the number of the access that produced it
  data_t : record
    value : value_t;
    id    : id_t;
  end;

var
  -- resets
  rst_n             : boolean;
  rst_stage         : boolean;
  reset             : boolean;
  rst_held          : boolean;
  core_resets       : 0..CORE_RESETS;
  reg_rst_n         : boolean;
  reg_rst_stage     : boolean;
  reg_reset         : boolean;
  reg_rst_clk_stage : boolean;
  reg_reset_on_clk  : boolean;
  reg_rst_held      : boolean;
  reg_rst_new_reg   : boolean;
  reg_rst_new_clk   : boolean;
  port_resets       : 0..PORT_RESETS;

  -- clocks
  clk_edges         : 0..CLK_PER_REG;

  -- requester
  reg_req           : boolean;
  current           : id_t;
  issued            : id_t;
  is_write          : array [1..ACCESSES] of boolean;

  -- reg_clk side
  request           : boolean;
  reg_ack           : boolean;
  ack_stage         : boolean;
  ack_seen          : boolean;
  hold_id           : id_t;
  reg_rdata         : data_t;

  -- clk side
  req_stage         : boolean;
  request_seen      : boolean;
  acknowledge       : boolean;
  acc_valid         : boolean;
  in_flight         : boolean;
  dropped           : boolean;
  repeat_pending    : boolean;
  repeating         : boolean;
  acc_id            : id_t;
  read_data         : data_t;

  -- register block
  block             : block_t;
  acc_done          : boolean;
  acc_rdata         : data_t;
  register          : value_t;

  -- inputs that changed since the last edge of the clock that samples them
  request_new       : boolean;
  acknowledge_new   : boolean;
  hold_new          : boolean;
  read_data_new     : boolean;

  -- record of accesses
  state             : array [1..ACCESSES] of access_t;
  owed              : array [1..ACCESSES] of boolean;
  may_repeat        : array [1..ACCESSES] of boolean;
  last_performed    : id_t;
  answered          : boolean;
  reset_since       : boolean;
  ack_id            : id_t;
  ack_age           : 0..REPEAT_CYCLES;

-- clk side, as either release

function core_start() : boolean;
begin
  if RELEASE = 41 then
    return request_seen & !acknowledge & !in_flight;
  endif;
  return request_seen & !acknowledge & !in_flight & !repeat_pending & !reset;
end;

function repeat_start() : boolean;
begin
  return RELEASE != 41 & repeat_pending & !in_flight & !reset;
end;

function acc_abort() : boolean;
begin
  if RELEASE = 41 then
    return dropped | !request_seen;
  endif;
  return (dropped | !request_seen) & !repeating;
end;

function acc_write() : boolean;
begin
  if acc_id = 0 then return false; endif;
  return is_write[acc_id];
end;

function block_choice() : boolean;
begin
  return !reset & ((block = BLOCK_IDLE & acc_valid) | (block = BLOCK_WAIT & !acc_abort()));
end;

-- record of accesses

procedure perform(a : id_t);
begin
  assert a != 0 & state[a] != ACCESS_NEW "access performed that was never issued";
  assert a >= last_performed "access performed after a later one";
  assert a != last_performed | reset_since "access performed twice with no core reset between";
  if state[a] = ACCESS_ACKED then
    assert owed[a] | may_repeat[a] "acknowledged access performed again";
  endif;
  for b : 1..ACCESSES do
    assert b >= a | !owed[b] "access performed ahead of a write that the core reset undid";
  endfor;
  last_performed := a;
  answered := false;
  reset_since := false;
  owed[a] := false;
  may_repeat[a] := false;

  if is_write[a] then
    register := a;
    acc_rdata.value := 0;
  else
    acc_rdata.value := register;
  endif;
  acc_rdata.id := a;
end;

-- The reset has begun once rst_n falls. A write that is not acknowledged by
-- then must be in effect after it. One acknowledged just before may be
-- performed once more, and so may one whose repeat the reset cuts before the
-- register block has answered it.
procedure core_reset_begins();
var acked : boolean;
begin
  for a : 1..ACCESSES do
    acked := state[a] = ACCESS_ACKED | (reg_ack & ack_id = a);
    if is_write[a] & state[a] = ACCESS_WAITING & !acked then
      owed[a] := true;
    endif;
    if is_write[a] & acked
       & ((a = ack_id & ack_age < REPEAT_CYCLES) | (a = last_performed & !answered)) then
      may_repeat[a] := true;
    endif;
  endfor;
  reset_since := true;
end;

-- requester

procedure present(write : boolean);
begin
  issued := issued + 1;
  current := issued;
  is_write[current] := write;
  state[current] := ACCESS_WAITING;
  reg_req := true;
end;

procedure take_ack();
begin
  assert current != 0 "reg_ack with no access in flight";
  assert ack_id = current "reg_ack for another access";
  if !is_write[current] then
    assert reg_rdata.id = current "read returns the data of another access";
  endif;
  state[current] := ACCESS_ACKED;
  current := 0;
  reg_req := false;
end;

-- clk edge

ruleset old_request : boolean; old_reg_rst : boolean; wait : boolean do
  rule "clk"
    (!old_request | (request_new & req_stage != request))
    & (!old_reg_rst | (reg_rst_new_clk & reg_rst_clk_stage))
    & (!wait | block_choice())
  ==>
  var start : boolean; again : boolean; abort : boolean; sync_reset : boolean;
      next_acknowledge : boolean; next_repeat_pending : boolean;
      next_in_flight : boolean; next_dropped : boolean; next_repeating : boolean;
      next_read_data : data_t;
  begin
    start := core_start();
    again := repeat_start();
    abort := acc_abort();
    assert !start | !hold_new "holding registers taken in the cycle they change";
    if acc_done & !reset then
      answered := true;
    endif;

    -- handshake and access flops
    next_in_flight := in_flight;
    next_dropped := dropped;
    next_repeating := repeating;
    next_acknowledge := acknowledge;
    next_repeat_pending := repeat_pending;
    next_read_data := read_data;

    if start | again then
      next_in_flight := true;
    elsif acc_done then
      next_in_flight := false;
    endif;

    if again then
      next_repeating := true;
    elsif acc_done then
      next_repeating := false;
    endif;

    if acc_done then
      next_dropped := false;
    elsif in_flight & !repeating & !request_seen then
      next_dropped := true;
    endif;

    if RELEASE = 41 then
      if !request_seen then
        next_acknowledge := false;
      elsif acc_done & !dropped then
        next_acknowledge := true;
      endif;
      if acc_done then
        next_read_data := acc_rdata;
      endif;
    else
      if reg_reset_on_clk then
        next_repeat_pending := false;
      elsif reset then
        if (acknowledge & request_seen & acc_write()) | repeating then
          next_repeat_pending := true;
        endif;
      elsif again then
        next_repeat_pending := false;
      endif;

      if reg_reset_on_clk | !request_seen then
        next_acknowledge := false;
      elsif acc_done & !dropped & !repeating & !reset then
        next_acknowledge := true;
      endif;
      if acc_done & !repeating then
        next_read_data := acc_rdata;
      endif;
    endif;

    if reset then
      next_in_flight := false;
      next_dropped := false;
      next_repeating := false;
      if RELEASE = 41 then
        next_acknowledge := false;
      endif;
    endif;

    -- register block
    if reset then
      block := BLOCK_IDLE;
      acc_done := false;
      register := 0;
    else
      acc_done := false;
      if block = BLOCK_IDLE then
        if acc_valid & wait then
          block := BLOCK_WAIT;
        elsif acc_valid then
          perform(acc_id);
          acc_done := true;
        endif;
      elsif abort then
        acc_done := true;
        block := BLOCK_IDLE;
      elsif !wait then
        perform(acc_id);
        acc_done := true;
        block := BLOCK_IDLE;
      endif;
    endif;

    acc_valid := !reset & (start | again);
    if start then
      acc_id := hold_id;
    endif;
    acknowledge_new := acknowledge_new | next_acknowledge != acknowledge;
    read_data_new := read_data_new | next_read_data.value != read_data.value
                     | next_read_data.id != read_data.id;
    in_flight := next_in_flight;
    dropped := next_dropped;
    repeating := next_repeating;
    acknowledge := next_acknowledge;
    repeat_pending := next_repeat_pending;
    read_data := next_read_data;

    -- request synchroniser
    if RELEASE = 41 then
      sync_reset := reset;
    else
      sync_reset := reg_reset_on_clk;
    endif;
    if sync_reset then
      req_stage := false;
      request_seen := false;
    else
      request_seen := req_stage;
      if !old_request then
        req_stage := request;
      endif;
    endif;
    request_new := false;

    -- The release of rst_n is free in the model, so its synchroniser needs
    -- no choice of its own.
    if rst_n then
      reset := rst_stage;
      rst_stage := false;
    else
      rst_held := true;
    endif;

    if reg_rst_n then
      reg_reset_on_clk := reg_rst_clk_stage;
      if !old_reg_rst then
        reg_rst_clk_stage := false;
      endif;
    endif;
    reg_rst_new_clk := false;

    if clk_edges < CLK_PER_REG then
      clk_edges := clk_edges + 1;
    endif;
    if ack_age < REPEAT_CYCLES then
      ack_age := ack_age + 1;
    endif;
    hold_new := false;
  endrule;
endruleset;

-- reg_clk edge and requester

ruleset old_ack : boolean; old_reg_rst : boolean; issue : boolean; write : boolean do
  rule "reg_clk"
    clk_edges >= CLK_PER_REG
    & (!old_ack | (acknowledge_new & ack_stage != acknowledge))
    & (!old_reg_rst | (reg_rst_new_reg & reg_rst_stage))
    & (!issue | (reg_rst_n & issued < ACCESSES & (current = 0 | reg_ack)))
    & (!write | issue)
  ==>
  var take : boolean; idle : boolean; sampled_req : boolean; sampled_id : id_t;
  begin
    take := request & ack_seen;
    idle := !request & !ack_seen;
    sampled_req := reg_req;
    sampled_id := current;

    -- requester
    if reg_rst_n then
      if reg_ack then
        take_ack();
      endif;
      if issue then
        present(write);
      endif;
    endif;

    -- handshake
    if take then
      assert !read_data_new "read data taken in the cycle it changes";
      reg_rdata := read_data;
    endif;
    if idle & sampled_req then
      hold_new := hold_new | hold_id != sampled_id;
      hold_id := sampled_id;
    endif;
    if reg_reset then
      request := false;
      reg_ack := false;
    else
      if take then
        request_new := request_new | request;
        request := false;
      elsif idle & sampled_req then
        request_new := request_new | !request;
        request := true;
      endif;
      reg_ack := take;
      if take then
        ack_id := hold_id;
        ack_age := 0;
      endif;
    endif;

    -- acknowledge synchroniser
    if reg_reset then
      ack_stage := true;
      ack_seen := true;
    else
      ack_seen := ack_stage;
      if !old_ack then
        ack_stage := acknowledge;
      endif;
    endif;
    acknowledge_new := false;
    read_data_new := false;

    if reg_rst_n then
      reg_reset := reg_rst_stage;
      if !old_reg_rst then
        reg_rst_stage := false;
      endif;
    else
      reg_rst_held := true;
    endif;
    reg_rst_new_reg := false;

    clk_edges := 0;
  endrule;
endruleset;

-- resets

rule "rst_n falls"
  rst_n & core_resets < CORE_RESETS
==>
begin
  core_resets := core_resets + 1;
  if !reset then
    core_reset_begins();
  endif;
  rst_n := false;
  rst_held := false;
  rst_stage := true;
  reset := true;
endrule;

rule "rst_n rises"
  !rst_n & rst_held
==>
begin
  rst_n := true;
endrule;

-- The requester shares reg_rst_n and gives up its access.
rule "reg_rst_n falls"
  reg_rst_n & port_resets < PORT_RESETS
==>
begin
  port_resets := port_resets + 1;
  reg_rst_n := false;
  reg_rst_held := false;
  reg_rst_stage := true;
  reg_reset := true;
  reg_rst_clk_stage := true;
  reg_reset_on_clk := true;
  if current != 0 then
    state[current] := ACCESS_ABANDONED;
    owed[current] := false;
    current := 0;
  endif;
  reg_req := false;
endrule;

rule "reg_rst_n rises"
  !reg_rst_n & reg_rst_held
==>
begin
  reg_rst_n := true;
  reg_rst_new_reg := true;
  reg_rst_new_clk := true;
endrule;

-- Both resets have just been released, and the acknowledge synchroniser
-- still shows its reset value.
startstate "after reset"
begin
  rst_n := true;
  rst_stage := false;
  reset := false;
  rst_held := false;
  core_resets := 0;
  reg_rst_n := true;
  reg_rst_stage := false;
  reg_reset := false;
  reg_rst_clk_stage := false;
  reg_reset_on_clk := false;
  reg_rst_held := false;
  reg_rst_new_reg := false;
  reg_rst_new_clk := false;
  port_resets := 0;
  clk_edges := CLK_PER_REG;

  reg_req := false;
  current := 0;
  issued := 0;
  for a : 1..ACCESSES do
    is_write[a] := false;
    state[a] := ACCESS_NEW;
    owed[a] := false;
    may_repeat[a] := false;
  endfor;

  request := false;
  reg_ack := false;
  ack_stage := true;
  ack_seen := true;
  hold_id := 0;
  reg_rdata.value := 0;
  reg_rdata.id := 0;

  req_stage := false;
  request_seen := false;
  acknowledge := false;
  acc_valid := false;
  in_flight := false;
  dropped := false;
  repeat_pending := false;
  repeating := false;
  acc_id := 0;
  read_data.value := 0;
  read_data.id := 0;

  block := BLOCK_IDLE;
  acc_done := false;
  acc_rdata.value := 0;
  acc_rdata.id := 0;
  register := 0;

  request_new := false;
  acknowledge_new := false;
  hold_new := false;
  read_data_new := false;
  last_performed := 0;
  answered := true;
  reset_since := false;
  ack_id := 0;
  ack_age := REPEAT_CYCLES;
endstartstate;

liveness "every access is acknowledged" current = 0;

liveness "every write acknowledged after a core reset began is in effect"
  forall a : 1..ACCESSES do !owed[a] endforall;
