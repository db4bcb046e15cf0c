-- Exchange cache pipeline

const
  EXCHANGES: 3;
  ENTRIES: 2;
  ENGINE_REQUESTS: 2;
  HOST_ACCESSES: 4;
  LAST_VALUE: 4;

  -- Fault switches. Each one breaks a single rule and must make the check fail.
  BUG_NO_BUSY: false;
  BUG_NO_FETCH_LOCK: false;
  BUG_NO_CAPTURE: false;
  BUG_LOCK_AFTER_BUSY: false;

  -- Each of these drops a rule of table_access or of the write-back that the fetch lock
  -- makes redundant for the exchange table. The checks still pass with any one of them.
  BUG_NO_COLLISION_HOLD: false;
  BUG_SPLIT_WRITE: false;
  BUG_SPLIT_MISS_READ: false;
  BUG_WRITEBACK_SNAPSHOT: false;

type
  exchange_t: 0..EXCHANGES-1;
  slot_t: 0..ENTRIES-1;
  value_t: 0..LAST_VALUE;
  half_t: 0..1;
  pair_t: array [half_t] of value_t;
  address_t: 0..2*EXCHANGES-1;
  owner_t: enum { NOBODY, ENGINE, HOST };

  entry_t: record
    valid: boolean;
    tag: exchange_t;
    data: pair_t;
    dirty: boolean;
  end;

  engine_phase_t: enum { E_IDLE, E_WRITE_LOW, E_WRITE_HIGH, E_READ_LOW, E_READ_HIGH, E_INSTALL };

  engine_t: record
    phase: engine_phase_t;
    exchange: exchange_t;
    slot: slot_t;
    saved: pair_t;
    low: value_t;
  end;

  request_t: record
    pending: boolean;
    exchange: exchange_t;
    high: boolean;
  end;

  host_phase_t: enum { R_IDLE, R_LOOKUP, R_WRITE_LOW, R_WRITE_HIGH, R_READ_LOW, R_READ_HIGH, R_READ_DONE };

  host_t: record
    phase: host_phase_t;
    write: boolean;
    half: half_t;
    exchange: exchange_t;
    data: value_t;
    pair: boolean;
    low: value_t;
    snapshot: pair_t;
    expected: value_t;
  end;

  register_t: record
    valid: boolean;
    exchange: exchange_t;
    data: value_t;
  end;

  port_request_t: record
    active: boolean;
    address: address_t;
    data: value_t;
  end;

var
  table: array [exchange_t] of pair_t;
  truth: array [exchange_t] of pair_t;

  cache: array [slot_t] of entry_t;
  victim: slot_t;
  engine: engine_t;
  transmit: request_t;
  receive: request_t;
  requests_left: 0..ENGINE_REQUESTS;

  host: host_t;
  holding: register_t;
  capture: register_t;
  accesses_left: 0..HOST_ACCESSES;

  -- table_access state
  read_owner: owner_t;
  read_data: value_t;
  read_address: address_t;
  write_reserved: owner_t;
  read_reserved: owner_t;

-- Cache lookups

function address(x: exchange_t; h: half_t): address_t;
begin
  return 2 * x + h;
end;

function hit(x: exchange_t): boolean;
begin
  return exists s: slot_t do cache[s].valid & cache[s].tag = x end;
end;

function slot_of(x: exchange_t): slot_t;
begin
  for s: slot_t do
    if cache[s].valid & cache[s].tag = x then
      return s;
    end;
  end;
  error "slot_of without a hit";
  return 0;
end;

-- An entry is busy from the engine's miss decision until its install, and a victim
-- from that decision until its write-back completes.
function busy(x: exchange_t): boolean;
begin
  if engine.phase = E_IDLE then
    return false;
  end;
  if engine.exchange = x then
    return true;
  end;
  return (engine.phase = E_WRITE_LOW | engine.phase = E_WRITE_HIGH)
    & cache[engine.slot].tag = x;
end;

-- The register port has a table access of this exchange in flight.
function host_table_access(x: exchange_t): boolean;
begin
  return host.phase != R_IDLE & host.phase != R_LOOKUP & host.exchange = x;
end;

-- Values are versions per word. A new value is the lowest one that no copy of that word
-- holds, so equal values always mean the same write.
function in_use(x: exchange_t; h: half_t; v: value_t): boolean;
begin
  if table[x][h] = v | truth[x][h] = v then
    return true;
  end;
  for s: slot_t do
    if !isundefined(cache[s].tag) & cache[s].tag = x & !isundefined(cache[s].data[h]) then
      if cache[s].data[h] = v then
        return true;
      end;
    end;
  end;
  if engine.phase != E_IDLE & !isundefined(engine.saved[h]) & cache[engine.slot].tag = x then
    if engine.saved[h] = v then
      return true;
    end;
  end;
  if h = 0 & engine.phase != E_IDLE & engine.exchange = x & !isundefined(engine.low) then
    if engine.low = v then
      return true;
    end;
  end;
  if h = 0 & holding.valid & holding.exchange = x & holding.data = v then
    return true;
  end;
  if h = 1 & capture.valid & capture.exchange = x & capture.data = v then
    return true;
  end;
  if host.phase != R_IDLE & host.exchange = x then
    if h = 1 & host.write & host.data = v then
      return true;
    end;
    if h = 1 & !isundefined(host.expected) then
      if host.expected = v then
        return true;
      end;
    end;
    if h = 0 & !isundefined(host.low) then
      if host.low = v then
        return true;
      end;
    end;
    if !isundefined(host.snapshot[h]) then
      if host.snapshot[h] = v then
        return true;
      end;
    end;
  end;
  if read_owner != NOBODY then
    if read_address = address(x, h) & read_data = v then
      return true;
    end;
  end;
  return false;
end;

function fresh(x: exchange_t; h: half_t): value_t;
begin
  for v: value_t do
    if !in_use(x, h, v) then
      return v;
    end;
  end;
  error "no free value";
  return 0;
end;

-- Inputs between clock edges

ruleset source: 1..2; x: exchange_t; high: boolean do
  rule "engine request"
    requests_left > 0 & (source = 1 -> !transmit.pending) & (source = 2 -> !receive.pending)
  ==>
  begin
    requests_left := requests_left - 1;
    if source = 1 then
      transmit.pending := true; transmit.exchange := x; transmit.high := high;
    else
      receive.pending := true; receive.exchange := x; receive.high := high;
    end;
  end;
end;

ruleset operation: 1..4; y: exchange_t do
  rule "register access"
    accesses_left > 0 & host.phase = R_IDLE
  ==>
  var value: value_t;
  begin
    accesses_left := accesses_left - 1;
    if operation = 1 then
      -- a low word write goes to the holding register only
      value := fresh(y, 0);
      holding.valid := true;
      holding.exchange := y;
      holding.data := value;
      capture.valid := false;
      undefine capture.exchange;
      undefine capture.data;
    elsif operation = 4 & capture.valid & capture.exchange = y & !BUG_NO_CAPTURE then
      -- a high word read right after the low word read of the same entry
      capture.valid := false;
      undefine capture.exchange;
      undefine capture.data;
    else
      -- a high word read after the low word read must match the captured pair
      if operation = 4 & capture.valid & capture.exchange = y then
        host.expected := capture.data;
      end;
      capture.valid := false;
      undefine capture.exchange;
      undefine capture.data;
      if operation = 2 then
        host.data := fresh(y, 1);
      end;
      host.phase := R_LOOKUP;
      host.exchange := y;
      host.write := operation = 2;
      host.half := (operation = 3) ? 0 : 1;
    end;
  end;
end;

-- Clock edge
-- stall 1 holds the register port's table request in this cycle, stall 2 the engine's

ruleset stall: 0..2 do
  rule "clock"
    true
  ==>
  var engine_write: port_request_t;
  var engine_read: port_request_t;
  var host_write: port_request_t;
  var host_read: port_request_t;
  var write_owner: owner_t;
  var write: port_request_t;
  var granted_read: owner_t;
  var read: port_request_t;
  var arrived: owner_t;
  var arrived_data: value_t;
  var s: slot_t;
  var r: request_t;
  var from_transmit: boolean;
  var value: value_t;
  begin
    undefine engine_write; engine_write.active := false;
    undefine engine_read; engine_read.active := false;
    undefine host_write; host_write.active := false;
    undefine host_read; host_read.active := false;
    undefine write; undefine read;
    undefine arrived_data;

    -- data read in the last cycle
    arrived := read_owner;
    if arrived != NOBODY then
      arrived_data := read_data;
    end;

    -- exchange engine
    switch engine.phase
    case E_IDLE:
      if receive.pending | transmit.pending then
        from_transmit := !receive.pending;
        if from_transmit then
          r := transmit;
        else
          r := receive;
        end;
        if hit(r.exchange) then
          -- resolve or update in the cache
          s := slot_of(r.exchange);
          if cache[s].data[0] != truth[r.exchange][0] | cache[s].data[1] != truth[r.exchange][1] then
            error "engine works on a stale copy";
          end;
          value := fresh(r.exchange, 0);
          cache[s].data[0] := value;
          if r.high then
            value := fresh(r.exchange, 1);
            cache[s].data[1] := value;
          end;
          cache[s].dirty := true;
          truth[r.exchange] := cache[s].data;
          if from_transmit then
            transmit.pending := false; undefine transmit.exchange; undefine transmit.high;
          else
            receive.pending := false; undefine receive.exchange; undefine receive.high;
          end;
        elsif BUG_NO_FETCH_LOCK | !host_table_access(r.exchange) then
          -- miss: evict the round-robin victim, then fetch
          engine.exchange := r.exchange;
          engine.slot := victim;
          victim := (victim + 1) % ENTRIES;
          if cache[engine.slot].valid & cache[engine.slot].dirty then
            engine.saved := cache[engine.slot].data;
            engine.phase := E_WRITE_LOW;
          else
            undefine cache[engine.slot];
            cache[engine.slot].valid := false;
            engine.phase := E_READ_LOW;
          end;
        end;
      end;
    case E_WRITE_LOW:
      engine_write.active := true;
      engine_write.address := address(cache[engine.slot].tag, 0);
      engine_write.data := BUG_WRITEBACK_SNAPSHOT ? engine.saved[0] : cache[engine.slot].data[0];
    case E_WRITE_HIGH:
      engine_write.active := true;
      engine_write.address := address(cache[engine.slot].tag, 1);
      engine_write.data := BUG_WRITEBACK_SNAPSHOT ? engine.saved[1] : cache[engine.slot].data[1];
    case E_READ_LOW:
      if !(BUG_LOCK_AFTER_BUSY & host.phase != R_IDLE & host.exchange = engine.exchange) then
        engine_read.active := true;
        engine_read.address := address(engine.exchange, 0);
      end;
    case E_READ_HIGH:
      if arrived = ENGINE then
        engine.low := arrived_data;
      end;
      engine_read.active := true;
      engine_read.address := address(engine.exchange, 1);
    case E_INSTALL:
      assert arrived = ENGINE "fetch data missing";
      cache[engine.slot].valid := true;
      cache[engine.slot].tag := engine.exchange;
      cache[engine.slot].data[0] := engine.low;
      cache[engine.slot].data[1] := arrived_data;
      cache[engine.slot].dirty := false;
      undefine engine;
      engine.phase := E_IDLE;
    end;

    if stall = 2 & write_reserved != ENGINE then
      engine_write.active := false;
      engine_read.active := false;
    end;

    -- register port
    switch host.phase
    case R_IDLE:
    case R_LOOKUP:
      if BUG_NO_BUSY | !busy(host.exchange) then
        if hit(host.exchange) then
          s := slot_of(host.exchange);
          if host.write then
            cache[s].data[1] := host.data;
            if holding.valid & holding.exchange = host.exchange then
              cache[s].data[0] := holding.data;
            end;
            cache[s].dirty := true;
            truth[host.exchange] := cache[s].data;
          elsif host.half = 0 then
            if cache[s].data[0] != truth[host.exchange][0] | cache[s].data[1] != truth[host.exchange][1] then
              error "register read of a cached entry returns a value that is not current";
            end;
            capture.valid := true; capture.exchange := host.exchange; capture.data := cache[s].data[1];
          else
            if cache[s].data[1] != truth[host.exchange][1] then
              error "register read of a cached entry returns a value that is not current";
            end;
            if !isundefined(host.expected) then
              if cache[s].data[1] != host.expected then
                error "register read returns half old and half new";
              end;
            end;
          end;
          undefine host;
          host.phase := R_IDLE;
        elsif host.write then
          host.pair := holding.valid & holding.exchange = host.exchange;
          host.phase := host.pair ? R_WRITE_LOW : R_WRITE_HIGH;
        else
          host.snapshot := truth[host.exchange];
          host.pair := host.half = 0;
          host.phase := host.pair ? R_READ_LOW : R_READ_HIGH;
        end;
      end;
    case R_WRITE_LOW:
      host_write.active := true;
      host_write.address := address(host.exchange, 0);
      host_write.data := holding.data;
    case R_WRITE_HIGH:
      host_write.active := true;
      host_write.address := address(host.exchange, 1);
      host_write.data := host.data;
    case R_READ_LOW:
      host_read.active := true;
      host_read.address := address(host.exchange, 0);
    case R_READ_HIGH:
      if arrived = HOST then
        host.low := arrived_data;
      end;
      host_read.active := true;
      host_read.address := address(host.exchange, 1);
    case R_READ_DONE:
      assert arrived = HOST "register read data missing";
      if host.pair then
        if !((host.low = host.snapshot[0] & arrived_data = host.snapshot[1])
             | (host.low = truth[host.exchange][0] & arrived_data = truth[host.exchange][1])) then
          error "register read returns half old and half new";
        end;
        capture.valid := true; capture.exchange := host.exchange; capture.data := arrived_data;
      elsif arrived_data != host.snapshot[1] & arrived_data != truth[host.exchange][1] then
        error "register read returns a value that is not current";
      elsif !isundefined(host.expected) then
        if arrived_data != host.expected then
          error "register read returns half old and half new";
        end;
      end;
      undefine host;
      host.phase := R_IDLE;
    end;

    if stall = 1 & write_reserved != HOST & read_reserved != HOST then
      host_write.active := false;
      host_read.active := false;
    end;

    -- table_access: port 0 writes, engine first, second word of a pair reserved
    if write_reserved = HOST & host_write.active then
      write_owner := HOST;
    elsif write_reserved = ENGINE & engine_write.active then
      write_owner := ENGINE;
    elsif engine_write.active then
      write_owner := ENGINE;
    elsif host_write.active then
      write_owner := HOST;
    else
      write_owner := NOBODY;
    end;
    write_reserved := NOBODY;
    if write_owner = ENGINE then
      write := engine_write;
    elsif write_owner = HOST then
      write := host_write;
    end;

    -- table_access: port 1 reads, engine first, held on a same-cycle write of that word
    if read_reserved = HOST & host_read.active then
      granted_read := HOST;
    elsif engine_read.active then
      granted_read := ENGINE;
    elsif host_read.active then
      granted_read := HOST;
    else
      granted_read := NOBODY;
    end;
    read_reserved := NOBODY;
    if granted_read = ENGINE then
      read := engine_read;
    elsif granted_read = HOST then
      read := host_read;
    end;
    if granted_read != NOBODY & write_owner != NOBODY & read.address = write.address then
      if BUG_NO_COLLISION_HOLD then
        error "table read and write of one word in one cycle";
      end;
      granted_read := NOBODY;
    end;

    -- macro port 1 reads before the write of this cycle
    read_owner := NOBODY;
    undefine read_data;
    undefine read_address;
    if granted_read != NOBODY then
      read_owner := granted_read;
      read_address := read.address;
      read_data := table[read.address / 2][read.address % 2];
    end;
    if write_owner != NOBODY then
      table[write.address / 2][write.address % 2] := write.data;
    end;

    -- advance the engine on a grant
    if write_owner = ENGINE then
      if engine.phase = E_WRITE_LOW then
        if !BUG_SPLIT_WRITE then
          write_reserved := ENGINE;
        end;
        engine.phase := E_WRITE_HIGH;
      else
        -- write-back done, the slot now fetches the new entry
        undefine cache[engine.slot];
        cache[engine.slot].valid := false;
        undefine engine.saved;
        engine.phase := E_READ_LOW;
      end;
    end;
    if granted_read = ENGINE then
      engine.phase := engine.phase = E_READ_LOW ? E_READ_HIGH : E_INSTALL;
    end;

    -- advance the register port on a grant
    if write_owner = HOST then
      if host.phase = R_WRITE_LOW then
        if !BUG_SPLIT_WRITE then
          write_reserved := HOST;
        end;
        host.phase := R_WRITE_HIGH;
      else
        truth[host.exchange][1] := host.data;
        if host.pair then
          truth[host.exchange][0] := holding.data;
        end;
        undefine host;
        host.phase := R_IDLE;
      end;
    end;
    if granted_read = HOST then
      if host.phase = R_READ_LOW then
        if !BUG_SPLIT_MISS_READ then
          read_reserved := HOST;
        end;
        host.phase := R_READ_HIGH;
      else
        host.phase := R_READ_DONE;
      end;
    end;
  end;
end;

-- Start with a full cache, each entry clean or dirty, so that the first miss evicts.
ruleset first_dirty: boolean; second_dirty: boolean do
  startstate "full cache"
  begin
    for x: exchange_t do
      table[x][0] := 0;
      table[x][1] := 0;
      truth[x][0] := 0;
      truth[x][1] := 0;
    end;
    for s: slot_t do
      undefine cache[s];
      cache[s].valid := true;
      cache[s].tag := s;
      cache[s].dirty := s = 0 ? first_dirty : second_dirty;
      if cache[s].dirty then
        truth[s][0] := 1;
        truth[s][1] := 1;
      end;
      cache[s].data := truth[s];
    end;
    victim := 0;
    undefine engine;
    engine.phase := E_IDLE;
    undefine transmit;
    transmit.pending := false;
    undefine receive;
    receive.pending := false;
    requests_left := ENGINE_REQUESTS;
    undefine host;
    host.phase := R_IDLE;
    undefine holding;
    holding.valid := false;
    undefine capture;
    capture.valid := false;
    accesses_left := HOST_ACCESSES;
    read_owner := NOBODY;
    undefine read_data;
    undefine read_address;
    write_reserved := NOBODY;
    read_reserved := NOBODY;
  end;
end;

-- Properties

invariant "one cache entry per exchange"
  forall s: slot_t do forall t: slot_t do
    s != t & cache[s].valid & cache[t].valid -> cache[s].tag != cache[t].tag
  end end;

invariant "the cache holds the current value of a cached entry"
  forall s: slot_t do
    cache[s].valid -> cache[s].data[0] = truth[cache[s].tag][0] & cache[s].data[1] = truth[cache[s].tag][1]
  end;

invariant "the table holds the current value of a clean or uncached entry"
  forall x: exchange_t do
    ((hit(x) -> !cache[slot_of(x)].dirty)
     & !(host.phase = R_WRITE_HIGH & host.exchange = x & host.pair))
    -> table[x][0] = truth[x][0] & table[x][1] = truth[x][1]
  end;

liveness "every request and access completes"
  requests_left = 0 & accesses_left = 0 & !transmit.pending & !receive.pending
  & engine.phase = E_IDLE & host.phase = R_IDLE;
