-- Loop circuit protocol

const
  DEPTH: 2;
  COMMANDS: 2;
  PARTNER_FRAMES: 1;
  ENGINE_BUFFERS: 3;
  PARTNER_BUFFERS: 1;

  -- Fault switches. Each one breaks a single rule and must make the check fail.
  BUG_CREDIT_SAME_CYCLE: false;
  BUG_OPEN_ALL_BUFFERS: false;
  BUG_PROMISED_AT_CLS: false;
  BUG_KEEP_CREDIT: false;
  BUG_HANDOVER_POP: false;
  BUG_CLS_CROSSING: false;

type
  -- port 0 is the engine, 1 and 2 the link partners
  port_t: 0..2;
  partner_t: 1..2;
  command_t: 0..COMMANDS-1;
  command_count_t: 0..COMMANDS;
  sequence_t: 0..1;
  kind_t: enum { IDLE, ARB, OPN, CLS, RRDY, FRAME };
  action_t: enum { A_NONE, A_RRDY, A_FRAME, A_CLS };

  word_t: record
    kind: kind_t;
    dest: port_t;
    source: port_t;
    sequence: sequence_t;
  end;

  link_t: record
    count: 0..DEPTH;
    words: array [0..DEPTH-1] of word_t;
  end;

  state_t: enum { MONITORING, ARBITRATING, ARB_WON, OPEN, OPENED, XMITTED_CLOSE };

  node_t: record
    state: state_t;
    partner: port_t;
    credit: 0..3;
    promised: 0..3;
    full: 0..3;
  end;

var
  -- link[p] carries words from port p to port p+1 (mod 3)
  link: array [port_t] of link_t;
  node: array [port_t] of node_t;
  commands: command_count_t;
  command_dest: array [command_t] of partner_t;
  command_ready: array [command_t] of boolean;
  head: command_count_t;
  sent: array [command_t] of boolean;
  delivered: array [command_t] of boolean;
  partner_frames: 0..PARTNER_FRAMES;
  partner_sent: 0..PARTNER_FRAMES;
  engine_received: 0..PARTNER_FRAMES;
  responder_closes: boolean;
  shadow_credit: 0..3;

-- Port attributes

function priority(p: port_t): port_t;
begin
  -- partner 1 wins over the engine, the engine over partner 2
  if p = 1 then return 0; elsif p = 0 then return 1; else return 2; end;
end;

function buffers(p: port_t): 0..3;
begin
  if p = 0 then return ENGINE_BUFFERS; elsif p = 1 then return PARTNER_BUFFERS; else return 1; end;
end;

function input(p: port_t): port_t;
begin
  return (p + 2) % 3;
end;

function in_circuit(s: state_t): boolean;
begin
  return s = OPEN | s = OPENED | s = XMITTED_CLOSE;
end;

function has_work(p: port_t): boolean;
begin
  if p = 0 then
    return head < commands & command_ready[head];
  elsif p = 1 then
    return partner_sent < partner_frames;
  else
    return false;
  end;
end;

-- Link words

function is_fill(w: word_t): boolean;
begin
  return w.kind = IDLE | w.kind = ARB;
end;

function can_push(l: link_t): boolean;
begin
  return l.count < DEPTH | is_fill(l.words[DEPTH-1]);
end;

procedure push(var l: link_t; w: word_t);
begin
  -- Fill words form a stream, so a new fill word replaces a fill word at the tail.
  if is_fill(w) then
    if l.count > 0 & is_fill(l.words[l.count-1]) then
      l.words[l.count-1] := w;
    elsif l.count < DEPTH then
      l.words[l.count] := w;
      l.count := l.count + 1;
    end;
  elsif l.count < DEPTH then
    l.words[l.count] := w;
    l.count := l.count + 1;
  else
    -- delete the tail fill word, as an elasticity buffer may
    l.words[DEPTH-1] := w;
  end;
end;

procedure pop(var l: link_t);
begin
  -- The last fill word stays: the sender keeps repeating it.
  if l.count = 1 & is_fill(l.words[0]) then
    return;
  end;
  for i: 0..DEPTH-2 do
    if i + 1 < l.count then
      l.words[i] := l.words[i+1];
    end;
  end;
  undefine l.words[l.count-1];
  l.count := l.count - 1;
end;

procedure send(p: port_t; k: kind_t; d: port_t; s: port_t; q: sequence_t);
var w: word_t;
begin
  undefine w;
  w.kind := k;
  if k = ARB | k = OPN | k = FRAME then
    w.dest := d;
  end;
  if k = OPN | k = FRAME then
    w.source := s;
  end;
  if k = FRAME then
    w.sequence := q;
  end;
  push(link[p], w);
end;

-- Circuit state

procedure open_circuit(p: port_t; s: state_t; partner: port_t);
begin
  node[p].state := s;
  node[p].partner := partner;
  if !(BUG_KEEP_CREDIT & !isundefined(node[p].credit)) then
    node[p].credit := 0;
  end;
  node[p].promised := 0;
  if p = 0 then
    shadow_credit := 0;
  end;
end;

procedure close_circuit(p: port_t);
begin
  if p = 0 then
    undefine shadow_credit;
  end;
  node[p].state := MONITORING;
  undefine node[p].partner;
  if !BUG_KEEP_CREDIT | p != 0 then
    undefine node[p].credit;
  end;
  undefine node[p].promised;
end;

function owed(p: port_t): boolean;
begin
  if p = 0 & BUG_OPEN_ALL_BUFFERS then
    return node[p].promised < buffers(p);
  end;
  return buffers(p) - node[p].full > node[p].promised;
end;

-- Frame reception

procedure receive(p: port_t; w: word_t);
begin
  if w.dest != p | w.source != node[p].partner then
    error "frame inside a circuit that is not from the circuit partner";
  end;
  if node[p].promised = 0 then
    error "frame arrived without credit";
  end;
  if node[p].full = buffers(p) then
    error "frame arrived with no free buffer";
  end;
  node[p].promised := node[p].promised - 1;
  node[p].full := node[p].full + 1;

  -- check order and completeness
  if p = 0 then
    if w.sequence != engine_received then
      error "partner frame out of order at the engine";
    end;
    engine_received := engine_received + 1;
  else
    if delivered[w.sequence] | command_dest[w.sequence] != p then
      error "engine frame duplicated or misdelivered";
    end;
    for j: command_t do
      if j < w.sequence & !delivered[j] then
        error "engine frame overtook an earlier one";
      end;
    end;
    delivered[w.sequence] := true;
  end;
end;

-- Repeat and arbitration (MONITORING, ARBITRATING)

function monitor_pushes(p: port_t; w: word_t): boolean;
begin
  if is_fill(w) then
    return false;
  end;
  return !(w.kind = OPN & w.dest = p);
end;

procedure monitor(p: port_t; w: word_t);
begin
  switch w.kind
  case IDLE:
    if node[p].state = ARBITRATING then
      send(p, ARB, p, p, 0);
    else
      push(link[p], w);
    end;
  case ARB:
    if w.dest = p then
      if node[p].state = ARBITRATING then
        node[p].state := ARB_WON;
      else
        error "own ARB received while not arbitrating";
      end;
    elsif node[p].state = ARBITRATING & priority(p) < priority(w.dest) then
      send(p, ARB, p, p, 0);
    else
      push(link[p], w);
    end;
  case OPN:
    if w.dest = p then
      open_circuit(p, OPENED, w.source);
    else
      push(link[p], w);
    end;
  case FRAME:
    if w.dest = p then
      error "frame for this port arrived outside a circuit";
    end;
    push(link[p], w);
  else
    push(link[p], w);
  end;
end;

ruleset p: port_t do
  rule "port repeats a word"
    (node[p].state = MONITORING | node[p].state = ARBITRATING)
    & link[input(p)].count > 0
    & (!monitor_pushes(p, link[input(p)].words[0]) | can_push(link[p]))
  ==>
  var w: word_t;
  begin
    w := link[input(p)].words[0];
    pop(link[input(p)]);
    monitor(p, w);
  end;

  rule "port starts arbitration"
    node[p].state = MONITORING & has_work(p)
  ==>
  begin
    node[p].state := ARBITRATING;
  end;

  rule "host releases a receive buffer"
    node[p].full > 0
  ==>
  begin
    node[p].full := node[p].full - 1;
  end;
end;

-- Engine cycle in a circuit

function engine_decision(credit: 0..4; prefer_rrdy: boolean): kind_t;
var for_partner: boolean;
var sendable: boolean;
var decision: kind_t;
begin
  for_partner := head < commands & command_dest[head] = node[0].partner;
  sendable := for_partner & command_ready[head] & credit > 0;
  if sendable then
    decision := FRAME;
  elsif for_partner then
    decision := IDLE;
  elsif node[0].state = OPEN then
    decision := CLS;
  else
    decision := IDLE;
  end;
  if owed(0) & (prefer_rrdy | decision = IDLE) then
    return RRDY;
  end;
  return decision;
end;

-- Output of the engine's cycle, counting the word received in the same cycle
function engine_plan(take: boolean; prefer_rrdy: boolean): kind_t;
var w: word_t;
var credit: 0..4;
begin
  if node[0].state = ARB_WON then
    return OPN;
  end;
  credit := node[0].credit;
  if take then
    w := link[2].words[0];
    if w.kind = CLS then
      if node[0].state = XMITTED_CLOSE & !BUG_CLS_CROSSING then
        return IDLE;
      end;
      return CLS;
    end;
    if w.kind = RRDY & node[0].state != XMITTED_CLOSE & !BUG_CREDIT_SAME_CYCLE then
      credit := credit + 1;
    end;
  end;
  if node[0].state = XMITTED_CLOSE then
    return IDLE;
  end;
  return engine_decision(credit, prefer_rrdy);
end;

ruleset prefer_rrdy: boolean do
  rule "engine cycle"
    (node[0].state = ARB_WON | in_circuit(node[0].state))
    & (engine_plan(link[2].count > 0, prefer_rrdy) = IDLE | can_push(link[0]))
  ==>
  var take: boolean;
  var plan: kind_t;
  var w: word_t;
  var got_rrdy: boolean;
  var got_cls: boolean;
  begin
    -- a cycle takes the received word, if any, together with its own transmit word
    take := link[2].count > 0;
    plan := engine_plan(take, prefer_rrdy);
    got_rrdy := false;
    got_cls := false;

    -- receive side
    if take then
      w := link[2].words[0];
      pop(link[2]);
      switch w.kind
      case IDLE, ARB:
      case RRDY:
        if node[0].state = ARB_WON then
          error "R_RDY before the engine's OPN";
        elsif node[0].state != XMITTED_CLOSE then
          got_rrdy := true;
        end;
      case FRAME:
        if node[0].state = ARB_WON then
          error "frame before the engine's OPN";
        end;
        receive(0, w);
      case CLS:
        if node[0].state = ARB_WON then
          error "CLS before the engine's OPN";
        end;
        got_cls := true;
      case OPN:
        error "OPN received inside a circuit";
      end;
    end;

    -- credit count, R_RDY and SOF of one cycle
    if got_rrdy then
      shadow_credit := shadow_credit + 1;
    end;
    if plan = FRAME then
      shadow_credit := shadow_credit - 1;
    end;
    if got_rrdy then
      if BUG_CREDIT_SAME_CYCLE & plan = FRAME then
        node[0].credit := node[0].credit - 1;
      else
        node[0].credit := node[0].credit + 1;
        if plan = FRAME then
          node[0].credit := node[0].credit - 1;
        end;
      end;
    elsif plan = FRAME then
      node[0].credit := node[0].credit - 1;
    end;

    -- transmit side
    switch plan
    case OPN:
      send(0, OPN, command_dest[head], 0, 0);
      open_circuit(0, OPEN, command_dest[head]);
    case RRDY:
      send(0, RRDY, 0, 0, 0);
      node[0].promised := node[0].promised + 1;
    case FRAME:
      send(0, FRAME, node[0].partner, 0, head);
      sent[head] := true;
      head := head + 1;
    case CLS:
      send(0, CLS, 0, 0, 0);
      if got_cls then
        close_circuit(0);
      else
        node[0].state := XMITTED_CLOSE;
        if BUG_PROMISED_AT_CLS then
          node[0].promised := 0;
        end;
        if BUG_HANDOVER_POP & head < commands then
          head := head + 1;
        end;
      end;
    case IDLE:
      send(0, IDLE, 0, 0, 0);
      if got_cls then
        close_circuit(0);
      end;
    end;
  end;
end;

-- Partner cycle in a circuit

function partner_allowed(p: partner_t; take: boolean; action: action_t): boolean;
var s: state_t;
begin
  s := node[p].state;
  if s = ARB_WON then
    return action = A_NONE & can_push(link[p]);
  end;
  if !in_circuit(s) then
    return false;
  end;
  if take & link[input(p)].words[0].kind = CLS then
    return action = A_NONE & (s = XMITTED_CLOSE | can_push(link[p]));
  end;
  -- an owed R_RDY goes first; the host release already gives it any delay
  if s != XMITTED_CLOSE & owed(p) & can_push(link[p]) & action != A_RRDY & action != A_CLS then
    return false;
  end;
  switch action
  case A_NONE:
    return true;
  case A_RRDY:
    return s != XMITTED_CLOSE & owed(p) & can_push(link[p]);
  case A_FRAME:
    return p = 1 & s != XMITTED_CLOSE & node[p].partner = 0
      & partner_sent < partner_frames & node[p].credit > 0 & can_push(link[p]);
  case A_CLS:
    return (s = OPEN | s = OPENED & responder_closes) & can_push(link[p]);
  end;
  return false;
end;

ruleset p: partner_t; action: action_t do
  rule "partner cycle"
    partner_allowed(p, link[input(p)].count > 0, action)
  ==>
  var take: boolean;
  var w: word_t;
  var got_cls: boolean;
  begin
    take := link[input(p)].count > 0;
    got_cls := false;
    if node[p].state = ARB_WON then
      send(p, OPN, 0, p, 0);
      open_circuit(p, OPEN, 0);
      return;
    end;

    -- receive side
    if take then
      w := link[input(p)].words[0];
      pop(link[input(p)]);
      switch w.kind
      case IDLE, ARB:
      case RRDY:
        if node[p].state != XMITTED_CLOSE then
          node[p].credit := node[p].credit + 1;
        end;
      case FRAME:
        receive(p, w);
      case CLS:
        got_cls := true;
      case OPN:
        error "OPN received inside a circuit";
      end;
    end;

    -- transmit side
    if got_cls then
      if node[p].state != XMITTED_CLOSE then
        send(p, CLS, 0, 0, 0);
      end;
      close_circuit(p);
      return;
    end;
    switch action
    case A_NONE:
      send(p, IDLE, 0, 0, 0);
    case A_RRDY:
      send(p, RRDY, 0, 0, 0);
      node[p].promised := node[p].promised + 1;
    case A_FRAME:
      send(p, FRAME, 0, p, partner_sent);
      partner_sent := partner_sent + 1;
      node[p].credit := node[p].credit - 1;
    case A_CLS:
      send(p, CLS, 0, 0, 0);
      node[p].state := XMITTED_CLOSE;
    end;
  end;
end;

-- Host side of the engine

rule "payload of the next command completes"
  exists k: command_t do k < commands & !command_ready[k] end
==>
begin
  for k: command_t do
    if k < commands & !command_ready[k] & (k = 0 | command_ready[k-1]) then
      command_ready[k] := true;
      return;
    end;
  end;
end;

-- Start states: queued commands and partner frames
-- Every receive buffer starts full, as an earlier circuit may leave it. A host release
-- can come first, so these states also cover every emptier start.

ruleset count: 1..COMMANDS; first: partner_t; second: partner_t; frames: 0..PARTNER_FRAMES;
        may_close: boolean do
  startstate "loop idle"
  begin
    undefine link;
    undefine node;
    undefine shadow_credit;
    for p: port_t do
      link[p].count := 1;
      link[p].words[0].kind := IDLE;
      node[p].state := MONITORING;
    end;
    for p: port_t do
      node[p].full := buffers(p);
    end;

    undefine command_dest;
    commands := count;
    command_dest[0] := first;
    if count > 1 then
      command_dest[1] := second;
    end;
    for k: command_t do
      command_ready[k] := false;
      sent[k] := k >= count;
      delivered[k] := k >= count;
    end;
    head := 0;
    partner_frames := frames;
    partner_sent := 0;
    engine_received := 0;
    responder_closes := may_close;
  end;
end;

-- Properties

invariant "promised never exceeds free buffers"
  forall p: port_t do
    in_circuit(node[p].state) -> node[p].promised <= buffers(p) - node[p].full
  end;

invariant "every command ahead of the head has been sent"
  forall k: command_t do k < head -> sent[k] end;

invariant "transmit credit matches R_RDYs received less frames sent"
  node[0].state = OPEN | node[0].state = OPENED -> node[0].credit = shadow_credit;

invariant "transmit credit never exceeds the partner's buffers"
  in_circuit(node[0].state) -> node[0].credit <= buffers(node[0].partner);

liveness "the loop returns to idle with every frame delivered"
  head = commands & engine_received = partner_frames
  & forall k: command_t do delivered[k] end
  & forall p: port_t do
      node[p].state = MONITORING
      & forall i: 0..DEPTH-1 do i < link[p].count -> is_fill(link[p].words[i]) end
    end;
