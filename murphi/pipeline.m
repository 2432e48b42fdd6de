-- SIZES
-- Each line ends where the next one starts, and the last ends in a jump, so a
-- stream is at most LINES lookups long. Every line falls in the one set.

const
  WAYS: 2;
  LINES: 2;
  PRIVILEGES: 2;
  ASIDS: 1;
  KEYS: LINES * PRIVILEGES * ASIDS;  -- start, privilege and ASID
  REDIRECTS: 3;
  BIST_REQUESTS: 1;
  QUEUE_DEPTH: 8;
  LINE_OPS: 8;
  BUNDLE_OPS: 6;

type
  Way: 0..WAYS-1;
  Asid: 0..ASIDS-1;
  Privilege: enum { USER, SUPERVISOR };
  Start: 0..LINES-1;
  KeyIndex: 0..KEYS;  -- KEYS stands for no key
  OpCount: 1..LINE_OPS;
  HeldOps: 0..QUEUE_DEPTH + LINE_OPS;

  Key: record
    start: Start;
    asid: Asid;
    privilege: Privilege;
  end;

  Word: array [Way] of Key;

  Line: record
    key: Key;
    stale: boolean;  -- decoded before the last flush
  end;

  Lookup: record
    valid: boolean;
    key: Key;
  end;

  Hit: record
    valid: boolean;
    key: Key;
    way: Way;
  end;

  Address: record
    key: Key;
    way: Way;
  end;

  OpWrite: record
    owed: boolean;
    line: Line;
    way: Way;
  end;

  FillState: enum { FILL_IDLE, FILL_WAITING, FILL_READING, FILL_MERGED };
  BistState: enum { BIST_OFF, BIST_HOLD, BIST_RUN, BIST_DONE };

var
  -- LINE CACHE
  tag: Word;
  valid: array [Way] of boolean;
  recent: Way;
  data: array [Way] of Line;
  tag_out: Word;
  data_out: Line;

  -- FILL ENGINE
  fill_state: FillState;
  buffer: Line;
  fill_victim: Way;
  fill_word: Word;
  staged: OpWrite;
  valid_pending: boolean;
  flushed: boolean;

  -- HIT PATH
  start: Lookup;
  compare: Lookup;
  access: Hit;
  transfer: Hit;
  dropped: boolean;
  previous: Address;
  back: Hit;

  -- LINE REGISTER AND QUEUE
  -- The ops are counted, not named. held is the line register's held_ops, the
  -- ops in the line register and the queue together, which is all that the
  -- accept and the bundle depend on.
  held: HeldOps;
  counting: boolean;
  output_valid: boolean;

  -- CHECKER
  expected: Lookup;
  missed: Lookup;

  -- BIST
  bist: BistState;
  bist_request: boolean;

  -- ENVIRONMENT
  redirects_left: 0..REDIRECTS;
  requests_left: 0..BIST_REQUESTS;

-- FUNCTIONS

function key_of(index: KeyIndex): Key;
var
  key: Key;
begin
  key.start := index % LINES;
  if (index / LINES) % PRIVILEGES = 0 then
    key.privilege := USER;
  else
    key.privilege := SUPERVISOR;
  end;
  key.asid := index / (PRIVILEGES * LINES);
  return key;
end;

function same_key(a: Key; b: Key): boolean;
begin
  return a.start = b.start & a.asid = b.asid & a.privilege = b.privilege;
end;

function next_key(key: Key): Key;
var
  next: Key;
begin
  next := key;
  next.start := key.start + 1;
  return next;
end;

function ends_stream(key: Key): boolean;
begin
  return key.start = LINES - 1;
end;

function one(condition: boolean): 0..1;
begin
  if condition then
    return 1;
  end;
  return 0;
end;

function min(a: HeldOps; b: HeldOps): HeldOps;
begin
  if a < b then
    return a;
  end;
  return b;
end;

function other_way(w: Way): Way;
begin
  return WAYS - 1 - w;
end;

function entry_hit(word: Word; w: Way; key: Key): boolean;
begin
  return valid[w] & !isundefined(word[w].start) & same_key(word[w], key);
end;

procedure clear_fill();
begin
  fill_state := FILL_IDLE;
  undefine buffer;
  undefine fill_victim;
  undefine fill_word;
end;

procedure clear_staged();
begin
  staged.owed := false;
  undefine staged.line;
  undefine staged.way;
  valid_pending := false;
end;

procedure clear_lookup(var stage: Lookup);
begin
  stage.valid := false;
  undefine stage.key;
end;

procedure clear_hit(var stage: Hit);
begin
  stage.valid := false;
  undefine stage.key;
  undefine stage.way;
end;

procedure clear_drop();
begin
  dropped := false;
  undefine previous;
  clear_hit(back);
end;

procedure clear_valid();
begin
  for w: Way do
    valid[w] := false;
  end;
end;

-- INITIAL STATE

startstate "reset"
begin
  undefine tag;
  clear_valid();
  recent := 0;
  undefine data;
  undefine tag_out;
  undefine data_out;
  clear_fill();
  clear_staged();
  flushed := false;
  clear_lookup(start);
  clear_lookup(compare);
  clear_hit(access);
  clear_hit(transfer);
  clear_drop();
  held := 0;
  counting := false;
  output_valid := false;
  clear_lookup(expected);
  clear_lookup(missed);
  bist := BIST_OFF;
  bist_request := false;
  redirects_left := REDIRECTS;
  requests_left := BIST_REQUESTS;
end;

-- CLOCK EDGE
-- One rule firing is one cycle and the edge that ends it. The inputs are the
-- values sampled at that edge. Every macro address and enable is formed from
-- registers, because redirect_valid and uop_ready come too late in the cycle.
-- An input that the state ignores is held at one value, so that equal
-- transitions are not explored twice.

ruleset redirect: KeyIndex; flush: boolean; offer: KeyIndex; ready: boolean; request: boolean do
  rule "cycle"
    !counting
    & (redirect = KEYS | redirects_left > 0)
    & (redirect < KEYS | !flush)
    & (offer = KEYS | fill_state != FILL_WAITING & bist = BIST_OFF)
    & (!ready | output_valid)
    & (request = bist_request
       | (request & bist = BIST_OFF & requests_left > 0)
       | (!request & bist = BIST_DONE))
  ==>
  var
    hits: 0..WAYS;
    hit_way: Way;
    load: boolean;
    bundle: HeldOps;
    accepts: boolean;
    takes: boolean;
    drops: boolean;
    advance: boolean;
    back_reads: boolean;
    access_reads: boolean;
    transfer_rereads: boolean;
    access_free: boolean;
    compare_accepts: boolean;
    compare_holds: boolean;
    lookup_drive: boolean;
    lookup_key: Key;
    hit_path_busy: boolean;
    fill_read_drive: boolean;
    fill_write_drive: boolean;
    data_write_drive: boolean;
    bist_drive: boolean;
    line_ready: boolean;
    tag_owners: 0..4;
    data_owners: 0..6;
    cache_idle: boolean;
    match: boolean;
    victim: Way;
    loaded: Line;
    remaining: HeldOps;
    queue_count: HeldOps;
    line_count: HeldOps;
    read_word: Word;
    merged_word: Word;
    write_word: Word;
    write_way: Way;
    read_line: Line;
  begin
    -- CYCLE 1 COMPARE
    hits := 0;
    if compare.valid & bist = BIST_OFF then
      for w: Way do
        if entry_hit(tag_out, w, compare.key) then
          hits := hits + 1;
          hit_way := w;
        end;
      end;
    end;
    assert hits <= 1 "data: two ways hold one line";

    -- CYCLE 3 AND LINE REGISTER
    -- read_accept steers the op-slot address, so it comes from registers and
    -- assumes that a bundle leaves at the edge. Without stream breaks the
    -- bundle is min(6, held), so a line fits when held is at most the depth
    -- plus six. The output register loads unless it is full and rename
    -- stalls, and a line that fits only with the bundle gone is then dropped.
    load := !output_valid | ready;
    bundle := 0;
    if load then
      bundle := min(held, BUNDLE_OPS);
    end;
    accepts := transfer.valid & !dropped & held <= QUEUE_DEPTH + BUNDLE_OPS;
    takes := accepts & (load | held <= QUEUE_DEPTH);
    drops := accepts & !takes;

    -- DATA READ
    -- The cycle after a drop reads the dropped line again from the previous
    -- register. Otherwise a line that was not accepted reads its way again,
    -- and an advance reads the back register before cycle 2.
    advance := !dropped & (!transfer.valid | accepts);
    transfer_rereads := transfer.valid & !dropped & !accepts;
    back_reads := advance & back.valid;
    access_reads := advance & !back.valid & access.valid;
    access_free := !access.valid | access_reads;
    compare_accepts := compare.valid & hits = 1 & access_free;
    compare_holds := compare.valid & hits = 1 & !access_free;

    -- CYCLE 0 TAG ADDRESS
    lookup_drive := false;
    undefine lookup_key;
    if start.valid then
      lookup_drive := true;
      lookup_key := start.key;
    elsif compare_accepts & !ends_stream(tag_out[hit_way]) then
      lookup_drive := true;
      lookup_key := next_key(tag_out[hit_way]);
    elsif compare_holds then
      lookup_drive := true;
      lookup_key := compare.key;
    end;

    -- FILL COMPARE AND MERGE
    match := false;
    undefine victim;
    undefine merged_word;
    if fill_state = FILL_READING then
      for w: Way do
        if entry_hit(tag_out, w, buffer.key) then
          match := true;
        end;
      end;
      victim := other_way(recent);
      for w: Way do
        if !valid[w] & valid[victim] then
          victim := w;
        end;
      end;
      merged_word := tag_out;
      merged_word[victim] := buffer.key;
    end;

    -- FILL ENGINE PORTS
    -- A fill writes its tag word in its compare cycle when it may, or else
    -- from the fill write register. The write also waits for a hit in cycle
    -- 1, since that hit is accepted at the same edge and reads its way at the
    -- edge of the op write, and for a dropped or backed-up line, which is
    -- read again later. A duplicate writes nothing.
    hit_path_busy := compare.valid | access.valid | transfer.valid | dropped | back.valid;
    fill_read_drive := fill_state = FILL_WAITING & !lookup_drive;
    fill_write_drive := (fill_state = FILL_MERGED | fill_state = FILL_READING & !match)
                        & !lookup_drive & !hit_path_busy;
    undefine write_word;
    undefine write_way;
    if fill_state = FILL_READING & !match then
      write_word := merged_word;
      write_way := victim;
    elsif fill_state = FILL_MERGED then
      write_word := fill_word;
      write_way := fill_victim;
    end;
    -- The hold cancels an owed op write with its valid bit.
    data_write_drive := staged.owed & bist = BIST_OFF;
    bist_drive := bist = BIST_RUN;
    line_ready := fill_state = FILL_IDLE | fill_write_drive | fill_state = FILL_READING & match;

    -- OWNERS
    tag_owners := one(lookup_drive) + one(fill_read_drive) + one(fill_write_drive) + one(bist_drive);
    assert tag_owners <= 1 "ownership: two owners of the tag macro port";

    data_owners := one(access_reads) + one(back_reads) + one(transfer_rereads) + one(dropped)
                   + one(data_write_drive) + one(bist_drive);
    assert data_owners <= 1 "ownership: two owners of the data macro port";

    assert !fill_write_drive | !(access.valid | transfer.valid | dropped | back.valid)
      "ownership: the fill writes while an accepted hit waits to read its line";

    cache_idle := !access.valid & !transfer.valid & !dropped & !back.valid & fill_state = FILL_IDLE
                  & !staged.owed;

    -- REACH
    -- Rumur fails a cover that is never met. A line is dropped only behind
    -- two others of its stream, has one behind it only in a stream of four,
    -- and has two only in a stream of five. A redirect meets a drop only
    -- after the one that started the stream. Runs too small for a cover, or
    -- without a BIST request, meet it by their size alone.
    cover LINES < 3 | drops "a line is dropped";
    cover LINES < 4 | dropped & transfer.valid "a line waits in the back register";
    cover LINES < 5 | back.valid & access.valid "cycle 2 waits behind the back register";
    cover LINES < 3 | REDIRECTS < 2 | drops & redirect < KEYS "a redirect at the edge of a drop";
    cover LINES < 3 | REDIRECTS < 2 | dropped & redirect < KEYS "a redirect in the cycle after a drop";
    cover LINES < 3 | BIST_REQUESTS < 1 | (dropped | back.valid) & bist = BIST_HOLD "BIST waits for a dropped line";
    cover LINES < 3 | (dropped | back.valid) & (fill_state = FILL_MERGED | fill_state = FILL_READING & !match)
      "a fill waits for a dropped line";
    cover LINES < 3 | takes & !load "the line register takes a line while rename stalls";
    cover data_write_drive & fill_read_drive "the next fill reads at the edge of an op write";
    cover data_write_drive & lookup_drive & same_key(lookup_key, staged.line.key)
      "a lookup reads the tag word of a line whose ops are written at the same edge";
    cover staged.owed & !valid_pending "a flush at the tag write leaves the ops without their valid bit";
    cover BIST_REQUESTS < 1 | staged.owed & bist = BIST_HOLD "the hold cancels an op write";

    -- EDGE: LINE REGISTER AND QUEUE
    -- The queue takes what the bundle leaves, up to its depth, and the line
    -- register keeps the rest. A line taken replaces what the register keeps.
    remaining := held - bundle;
    queue_count := min(remaining, QUEUE_DEPTH);
    line_count := remaining - queue_count;
    if takes then
      loaded := data_out;
      if isundefined(loaded.key.start) then
        error "data: a hit loads a line that no macro read";
      end;
      assert same_key(loaded.key, transfer.key) "data: a hit returns another line's ops";
      assert !loaded.stale "data: a hit returns ops decoded before a flush";
      assert line_count = 0 "order: the line register takes a line over ops the queue has no room for";
      if !expected.valid then
        error "order: a line after the end of the stream";
      end;
      assert same_key(loaded.key, expected.key) "order: lines out of order, repeated or missing";
      if ends_stream(expected.key) then
        clear_lookup(expected);
      else
        expected.key := next_key(expected.key);
      end;
      counting := true;
    end;
    held := queue_count + line_count;
    if load then
      output_valid := bundle > 0;
    end;

    -- EDGE: MACROS
    read_word := tag;
    if access_reads then
      read_line := data[access.way];
    elsif back_reads then
      read_line := data[back.way];
    elsif transfer_rereads then
      read_line := data[transfer.way];
    elsif dropped then
      read_line := data[previous.way];
    else
      undefine read_line;
    end;
    -- The victim's valid bit and old ops are undefined from the tag write to
    -- the op write. No decision may use them in between, and Rumur stops on
    -- any read of an undefined value.
    if fill_write_drive then
      tag := write_word;
      undefine valid[write_way];
      undefine data[write_way];
    end;
    if data_write_drive then
      data[staged.way] := staged.line;
      if valid_pending then
        valid[staged.way] := true;
      end;
    end;
    if bist_drive then
      undefine tag;
      undefine data;
    end;
    if lookup_drive | fill_read_drive then
      tag_out := read_word;
    else
      undefine tag_out;
    end;
    data_out := read_line;

    -- EDGE: HIT PATH
    -- The line on the bank mux in the cycle after a drop was read after the
    -- dropped line, so it waits in the back register.
    if dropped then
      back := transfer;
      transfer.valid := true;
      transfer.key := previous.key;
      transfer.way := previous.way;
      dropped := false;
      undefine previous;
    elsif advance then
      if drops then
        dropped := true;
        previous.key := transfer.key;
        previous.way := transfer.way;
      end;
      if back_reads then
        transfer := back;
        clear_hit(back);
      elsif access_reads then
        transfer := access;
      else
        clear_hit(transfer);
      end;
    end;
    if compare_accepts then
      access.valid := true;
      access.key := compare.key;
      access.way := hit_way;
      recent := hit_way;
    elsif access_reads then
      clear_hit(access);
    end;
    if compare.valid & hits = 0 then
      missed := compare;
    end;
    if lookup_drive then
      compare.valid := true;
      compare.key := lookup_key;
    else
      clear_lookup(compare);
    end;
    clear_lookup(start);

    -- EDGE: FILL ENGINE
    -- The staging register takes the ops at the tag write, since the engine
    -- may take the next line into the buffer at the same edge.
    clear_staged();
    if fill_write_drive then
      staged.owed := true;
      staged.line := buffer;
      staged.way := write_way;
      valid_pending := true;
    end;
    switch fill_state
    case FILL_WAITING:
      if fill_read_drive then
        fill_state := FILL_READING;
      end;
    case FILL_READING:
      if match | fill_write_drive then
        clear_fill();
      else
        fill_victim := victim;
        fill_word := merged_word;
        fill_state := FILL_MERGED;
      end;
      if !match then
        recent := victim;
      end;
    case FILL_MERGED:
      if fill_write_drive then
        clear_fill();
      end;
    end;

    -- The build path learns of a redirect one cycle after the edge that
    -- sampled it, so a line offered in that cycle was built before it.
    if line_ready & offer < KEYS & bist = BIST_OFF & !flushed then
      fill_state := FILL_WAITING;
      buffer.key := key_of(offer);
      buffer.stale := flushed;
    end;

    -- EDGE: BIST
    switch bist
    case BIST_OFF:
      if bist_request then
        bist := BIST_HOLD;
        clear_fill();
        clear_valid();
      end;
    case BIST_HOLD:
      clear_valid();
      if cache_idle then
        bist := BIST_RUN;
      end;
    case BIST_RUN:
      bist := BIST_DONE;
    case BIST_DONE:
      if !bist_request then
        bist := BIST_OFF;
        clear_valid();
      end;
    end;
    if request & !bist_request then
      requests_left := requests_left - 1;
    end;
    bist_request := request;

    -- EDGE: REDIRECT
    flushed := false;
    if redirect < KEYS then
      redirects_left := redirects_left - 1;
      clear_lookup(start);
      clear_lookup(missed);
      if bist = BIST_OFF then
        start.valid := true;
        start.key := key_of(redirect);
      else
        missed.valid := true;
        missed.key := key_of(redirect);
      end;
      clear_lookup(compare);
      clear_hit(access);
      clear_hit(transfer);
      clear_drop();
      held := 0;
      counting := false;
      output_valid := false;
      expected.valid := true;
      expected.key := key_of(redirect);

      if flush then
        for w: Way do
          if !isundefined(data[w].stale) then
            data[w].stale := true;
          end;
        end;
        if fill_state != FILL_IDLE then
          buffer.stale := true;
        end;
        -- An owed op write still goes at the next edge, as in the design,
        -- which cancels only its valid bit.
        if staged.owed then
          staged.line.stale := true;
        end;
        valid_pending := false;
        clear_valid();
        clear_fill();
        flushed := true;
      end;

      undefine data_out;
      if fill_state != FILL_READING then
        undefine tag_out;
      end;
    end;
  end;
end;

-- LINE LENGTH
-- No decision before the edge that takes a line depends on its op count, so
-- the count is chosen after that edge by a rule of its own, which keeps the
-- cycle rule's instances few.

ruleset ops: OpCount do
  rule "line length"
    counting
  ==>
  begin
    held := held + ops;
    counting := false;
  end;
end;

-- PROPERTIES

invariant "ownership: BIST owns the macros while a hit waits"
  bist = BIST_RUN -> (!access.valid & !transfer.valid & !dropped & !back.valid);

-- A stream that the hit path has let go of has missed at the line that the
-- line register expects next, so no line of it was lost on the way.
invariant "order: the hit path loses a line of the stream"
  (expected.valid & !start.valid & !compare.valid & !access.valid & !transfer.valid
   & !dropped & !back.valid)
  -> (missed.valid & same_key(missed.key, expected.key));

-- Redirects and the BIST request are bounded, so a stuck state is also
-- reached with none left.
liveness "deadlock: the hit path, the fill and BIST finish"
  !start.valid & !compare.valid & !access.valid & !transfer.valid & !dropped & !back.valid
  & held = 0 & !output_valid & fill_state = FILL_IDLE & !staged.owed & bist = BIST_OFF;
