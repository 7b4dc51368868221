-- Read-pointer commit pipeline, cycle by cycle

-- One subcarrier with two lanes, a frame of four symbols (an overhead symbol,
-- the marker symbol that ends the overhead, then two payload symbols) and
-- buffer addresses modulo 8. Symbols are numbered modulo 8, so a frame's
-- multiframe count is its symbol number divided by 4.

const
  LANES: 2;
  FRAME: 4;
  MARKER: 1;          -- symbol of the frame that carries the marker
  ADDRESSES: 8;
  OVERFLOW: 6;        -- fill that counts as an overflow
  SKEW_LIMIT: 2;
  FAULTS: 2;          -- slips and lock changes in one run
  COVER_CHECK: true;  -- commit only on markers the write pointer has passed
  WAIT_OVERFLOW: true; -- check the fill while the map acknowledge is awaited

type
  lane_t: scalarset(LANES);
  address_t: 0..ADDRESSES-1;
  delay_t: 0..2;        -- skew stays within SKEW_LIMIT
  count_t: 0..1;
  counter_t: 0..FRAME;

  report_t: record
    locked: boolean;
    address: address_t;
    count: count_t;
  end;

var
  faults: 0..FAULTS;
  link_turn: boolean;            -- the core runs at least as often as the link

  -- link domain
  write_pointer: address_t;
  delay_new: array [lane_t] of delay_t;   -- delay of words from boundary on
  delay_old: array [lane_t] of delay_t;   -- delay of words before it
  boundary: array [lane_t] of address_t;  -- first word with the new delay
  locked: array [lane_t] of boolean;
  lock_boundary: array [lane_t] of address_t;  -- first word of the lock state
  pending: array [lane_t] of boolean;
  held: array [lane_t] of report_t;
  owed: array [lane_t] of boolean;          -- loss report waiting for the channel

  -- core domain
  write_sync: address_t;
  latest: array [lane_t] of report_t;
  committed: boolean;
  map_wait: boolean;
  squelch_valid: boolean;
  squelch_count: count_t;
  read_pointer: array [lane_t] of address_t;
  holding: array [lane_t] of boolean;
  frame_counter: counter_t;
  expected: 0..7;                 -- symbol number the aligned lanes must show
  since_release: array [lane_t] of boolean;  -- lane slipped in this frame

function after(a: address_t; b: address_t): boolean;
begin
  -- word a was written at or after word b
  return (a + ADDRESSES - b) % ADDRESSES < (write_pointer + ADDRESSES - b) % ADDRESSES;
end;

function delay(k: lane_t; a: address_t): delay_t;
begin
  if !isundefined(boundary[k]) & !after(a, boundary[k]) then return delay_old[k]; endif;
  return delay_new[k];
end;

function symbol(k: lane_t; a: address_t): 0..7;
begin
  return (a + 8 - delay(k, a)) % 8;
end;

function locked_at(k: lane_t; a: address_t): boolean;
begin
  if !isundefined(lock_boundary[k]) & !after(a, lock_boundary[k]) then return !locked[k]; endif;
  return locked[k];
end;

function marker(k: lane_t; a: address_t): boolean;
begin
  return locked_at(k, a) & symbol(k, a) % FRAME = MARKER;
end;

function fill(k: lane_t): address_t;
begin
  return (write_sync + ADDRESSES - read_pointer[k]) % ADDRESSES;
end;

function covered(k: lane_t): boolean;
var d: address_t;
begin
  -- the synchronized write pointer has passed the marker by 1 to 3 words
  d := (write_sync + ADDRESSES - latest[k].address) % ADDRESSES;
  return d >= 1 & d <= ADDRESSES / 2 - 1;
end;

function spread(j: lane_t; k: lane_t): address_t;
var d: address_t;
begin
  d := (latest[j].address + ADDRESSES - latest[k].address) % ADDRESSES;
  if d > ADDRESSES / 2 then return ADDRESSES - d; endif;
  return d;
end;

procedure squelch();
begin
  if committed then
    squelch_valid := true;
    squelch_count := expected / FRAME;
  endif;
  committed := false;
  map_wait := false;
  for k: lane_t do
    undefine read_pointer[k];
    undefine holding[k];
    undefine since_release[k];
  endfor;
  undefine frame_counter;
  undefine expected;
end;

ruleset late: lane_t; skew: 0..2 do
startstate "locked lanes"
begin
  faults := FAULTS;
  link_turn := true;
  write_pointer := 0;
  write_sync := 0;
  for k: lane_t do
    delay_new[k] := 0;
    delay_old[k] := 0;
    undefine boundary[k];
    locked[k] := true;
    undefine lock_boundary[k];
    pending[k] := false;
    undefine held[k];
    owed[k] := false;
    undefine latest[k];
  endfor;
  -- one lane starts up to two symbols late
  delay_new[late] := skew;
  delay_old[late] := skew;
  committed := false;
  map_wait := false;
  squelch_valid := false;
  undefine squelch_count;
  squelch();
end;
endruleset;

-- link cycle: every lane writes one word at the shared write address

-- The Gray-coded pointer reaches the core within two words.
rule "link cycle"
  link_turn & (write_pointer + ADDRESSES - write_sync) % ADDRESSES <= 1
==>
var a: address_t;
begin
  a := write_pointer;
  write_pointer := (write_pointer + 1) % ADDRESSES;
  link_turn := false;
  for k: lane_t do
    -- a boundary as old as the buffer is forgotten
    if !isundefined(boundary[k]) & boundary[k] = write_pointer then
      delay_old[k] := delay_new[k];
      undefine boundary[k];
    endif;
    if !isundefined(lock_boundary[k]) & lock_boundary[k] = write_pointer then
      undefine lock_boundary[k];
    endif;
    if !pending[k] & owed[k] then
      pending[k] := true;
      held[k].locked := false;
      owed[k] := false;
    elsif marker(k, a) & !pending[k] then
      pending[k] := true;
      held[k].locked := true;
      held[k].address := a;
      held[k].count := symbol(k, a) / FRAME;
    endif;
  endfor;
end;

ruleset k: lane_t; step: 0..1 do
  rule "slip"
    faults > 0 & link_turn & isundefined(boundary[k])
    & (step = 0 -> delay_new[k] > 0) & (step = 1 -> delay_new[k] < 2)
  ==>
  begin
    -- drop (delay down) or repeat (delay up) one symbol from the next word on
    faults := faults - 1;
    delay_old[k] := delay_new[k];
    if step = 0 then delay_new[k] := delay_new[k] - 1; else delay_new[k] := delay_new[k] + 1; endif;
    boundary[k] := write_pointer;
  end;
endruleset;

ruleset k: lane_t do
  rule "lose or regain lock"
    faults > 0 & link_turn & isundefined(lock_boundary[k])
  ==>
  begin
    faults := faults - 1;
    locked[k] := !locked[k];
    lock_boundary[k] := write_pointer;
    if !locked[k] then owed[k] := true; endif;
  end;

  rule "relock"
    faults = 0 & link_turn & !locked[k] & isundefined(lock_boundary[k])
  ==>
  begin
    locked[k] := true;
    lock_boundary[k] := write_pointer;
  end;
endruleset;

-- core cycle



procedure check_and_advance(k: lane_t);
begin
  -- every lane that did not slip in this frame shows the same symbol
  if !isundefined(boundary[k]) & read_pointer[k] = boundary[k] then
    since_release[k] := true;
  endif;
  if !since_release[k] then
    assert symbol(k, read_pointer[k]) = expected "symbol dropped or repeated";
  endif;
  read_pointer[k] := (read_pointer[k] + 1) % ADDRESSES;
end;

ruleset t: count_t do
  rule "commit"
    !committed
    & forall k: lane_t do
        !isundefined(latest[k].locked) & latest[k].locked & latest[k].count = t
        & (!COVER_CHECK | covered(k))
      endforall
    & !(squelch_valid & squelch_count = t)
    & forall j: lane_t do forall k: lane_t do
        spread(j, k) <= SKEW_LIMIT
      endforall endforall
  ==>
  begin
    committed := true;
    map_wait := true;
    for k: lane_t do
      read_pointer[k] := latest[k].address;
      holding[k] := false;
      since_release[k] := false;
    endfor;
    frame_counter := FRAME - 1;
    expected := t * FRAME + MARKER;
  end;
endruleset;

rule "map acknowledged"
  map_wait
==>
begin
  map_wait := false;
end;

-- The readers take one step on every core cycle on which each lane holds a
-- word, and the link writes at most one word per core cycle. The Gray-coded
-- write pointer moves by one word on the core cycles that see it change.
ruleset sync: boolean do
rule "core cycle"
  true
==>
var all_markers: boolean; any_marker: boolean; mismatch: boolean;
begin
  link_turn := true;
  if sync & write_sync != write_pointer then
    write_sync := (write_sync + 1) % ADDRESSES;
  endif;

  -- reports reach the arbiter within a core cycle
  for k: lane_t do
    if pending[k] then
      if held[k].locked then latest[k] := held[k]; else undefine latest[k]; latest[k].locked := false; endif;
      pending[k] := false;
      undefine held[k];
    endif;
  endfor;
  if WAIT_OVERFLOW & committed & map_wait & exists k: lane_t do fill(k) >= OVERFLOW endexists then
    squelch();
    return;
  endif;
  if !committed | map_wait | exists k: lane_t do fill(k) = 0 endexists then return; endif;

  all_markers := forall k: lane_t do marker(k, read_pointer[k]) endforall;
  any_marker := exists k: lane_t do marker(k, read_pointer[k]) endexists;
  mismatch := exists k: lane_t do fill(k) >= OVERFLOW endexists;

  if !mismatch & all_markers then
    if frame_counter < FRAME - 2 then
      mismatch := true;
    else
      -- release: every lane is aligned again from the next payload symbol
      for j: lane_t do
        for k: lane_t do
          assert symbol(j, read_pointer[j]) = symbol(k, read_pointer[k]) "markers of different frames";
        endfor;
      endfor;
      for k: lane_t do
        expected := (symbol(k, read_pointer[k]) + 1) % 8;
        read_pointer[k] := (read_pointer[k] + 1) % ADDRESSES;
        holding[k] := false;
        since_release[k] := false;
      endfor;
      frame_counter := 0;
    endif;
  elsif !mismatch & any_marker then
    if frame_counter < FRAME - 2 | frame_counter >= FRAME
       | exists k: lane_t do marker(k, read_pointer[k]) & holding[k] endexists then
      mismatch := true;
    else
      for k: lane_t do
        if marker(k, read_pointer[k]) then
          holding[k] := true;
        else
          check_and_advance(k);
        endif;
      endfor;
      frame_counter := frame_counter + 1;
      expected := (expected + 1) % 8;
    endif;
  elsif !mismatch then
    if frame_counter >= FRAME then
      mismatch := true;
    else
      -- payload leaves on the bus; every lane that did not slip shows the same symbol
      for k: lane_t do check_and_advance(k); endfor;
      frame_counter := frame_counter + 1;
      expected := (expected + 1) % 8;
    endif;
  endif;

  if mismatch then squelch(); endif;
end;
endruleset;

invariant "read pointers live only while committed"
  forall k: lane_t do isundefined(read_pointer[k]) = !committed endforall;

liveness "subcarrier can commit and read again"
  faults > 0 | (committed & !map_wait);
