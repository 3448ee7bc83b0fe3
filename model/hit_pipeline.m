-- CONSTANTS

const
  BANKS: 2;                             -- word w of a line lives in bank w
  WAYS: 2;
  LINES: 3;                             -- all in one set
  BEAT_LINES: 2;                        -- the others reach the cache by prefetch only
  SKID: 2;
  WBUF: 2;
  QUEUE: 8;

-- TYPES

type
  Bank: 0..BANKS-1;
  Way: 0..WAYS-1;
  Line: 0..LINES-1;
  Look: enum {NONE, HIT, MISS};

  -- data, value: the word equals the last value combined into it
  Beat: record
    valid: boolean;
    line: Line;                         -- up to S3
    word: Bank;
    look: Look;                         -- S2
    way: Way;                           -- S2 on a hit, S3 to S7
    data: boolean;                      -- S4: bank read, S5: or the write that landed after it
    value: boolean;                     -- S6, S7
  end;

  Write: record
    way: Way;
    value: boolean;
  end;

  MshrState: enum {FREE, VICTIM, WRITEBACK, WAIT, FILL, TAG};

  -- all inputs free at once is too large, so each run takes one regime
  Regime: enum {
    WORDS,                              -- one line, both words, input gaps
    STALLS,                             -- one line, both words, decoder stalls
    LINES2                              -- two lines, one word, gaps and stalls
  };

-- STATE

var
  regime: Regime;
  dm_ready: boolean;
  skid: record n: 0..SKID; beat: array[0..SKID-1] of Beat; end;
  s0, s1, s2, s3, s4, s5, s6, s7: Beat;
  write_buffer: array[Bank] of record n: 0..WBUF; slot: array[0..WBUF-1] of Write; end;
  queue: 0..QUEUE;

  tag: array[Way] of record valid: boolean; line: Line; end;
  bank: array[Bank] of array[Way] of boolean;
  saved: record valid: boolean; line: Line; look: Look; way: Way; end;
  s2_waiting: boolean;                  -- S2 missed in the last cycle
  engine_waited: boolean;               -- tag write refused in the last cycle

  mshr: record
    state: MshrState;
    line: Line;
    way: Way;
    done: array[Bank] of boolean;
  end;

-- FUNCTIONS

procedure Empty(var b: Beat);
begin
  undefine b;
  b.valid := false;
end;

function Busy(w: Way): boolean;
begin
  return mshr.state != FREE & mshr.state != VICTIM & mshr.way = w;
end;

function Cached(l: Line): boolean;
begin
  for w: Way do
    if tag[w].valid & tag[w].line = l then
      return true;
    endif;
  endfor;
  return false;
end;

procedure Compare(var b: Beat);
begin
  b.look := MISS;
  undefine b.way;
  for w: Way do
    if tag[w].valid & tag[w].line = b.line then
      b.look := HIT;
      b.way := w;
    endif;
  endfor;
  saved.valid := true;
  saved.line := b.line;
  saved.look := b.look;
  if b.look = HIT then
    saved.way := b.way;
  else
    undefine saved.way;
  endif;
end;

function Uses(var b: Beat; w: Way): boolean;
begin
  return b.valid & !isundefined(b.way) & b.way = w;
end;

-- a way with a combine between S1 and its bank write is never chosen
function Eligible(w: Way): boolean;
begin
  if s1.valid & saved.valid & saved.line = s1.line & saved.look = HIT & saved.way = w then
    return false;
  endif;
  if s2.valid & s2.look = HIT & s2.way = w then
    return false;
  endif;
  if Uses(s3, w) | Uses(s4, w) | Uses(s5, w) | Uses(s6, w) | Uses(s7, w) then
    return false;
  endif;
  for b: Bank do
    for i: 0..WBUF-1 do
      if i < write_buffer[b].n then
        if write_buffer[b].slot[i].way = w then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

function Preferred(w: Way): boolean;
begin
  if !Eligible(w) then
    return false;
  endif;
  if tag[w].valid then
    for v: Way do
      if Eligible(v) & !tag[v].valid then
        return false;
      endif;
    endfor;
  endif;
  return true;
end;

function InFlight(): 0..SKID+6;
var n: 0..SKID+6;
begin
  n := skid.n;
  if s0.valid then n := n + 1; endif;
  if s1.valid then n := n + 1; endif;
  if s2.valid then n := n + 1; endif;
  if s3.valid then n := n + 1; endif;
  if s4.valid then n := n + 1; endif;
  if s5.valid then n := n + 1; endif;
  return n;
end;

procedure Outdate(var b: Beat; word: Bank; way: Way);
begin
  if b.valid & b.word = word & b.way = way then
    if !isundefined(b.value) then
      b.value := false;
    endif;
    if !isundefined(b.data) then
      b.data := false;
    endif;
  endif;
end;

-- every copy of the word but the one just combined is out of date
procedure Stale(word: Bank; way: Way);
begin
  if !isundefined(bank[word][way]) then
    bank[word][way] := false;
  endif;
  for i: 0..WBUF-1 do
    if i < write_buffer[word].n then
      if write_buffer[word].slot[i].way = way then
        write_buffer[word].slot[i].value := false;
      endif;
    endif;
  endfor;
  Outdate(s4, word, way);
  Outdate(s6, word, way);
  Outdate(s7, word, way);
end;

-- S5 bypass: newest value of the word among the combines younger than the read
function Forward(): boolean;
var found: boolean; value: boolean;
begin
  if s6.valid & s6.word = s5.word & s6.way = s5.way then
    return s6.value;
  endif;
  if s7.valid & s7.word = s5.word & s7.way = s5.way then
    return s7.value;
  endif;
  found := false;
  for i: 0..WBUF-1 do
    if i < write_buffer[s5.word].n then
      if write_buffer[s5.word].slot[i].way = s5.way then
        found := true;
        value := write_buffer[s5.word].slot[i].value;
      endif;
    endif;
  endfor;
  if found then
    return value;
  endif;
  return s5.data;
end;

-- CYCLE

procedure Cycle(take: boolean; line: Line; word: Bank; dec_ready: boolean; event: 0..LINES);
var
  tag_request, replay2, want1, engine_first, waiting: boolean;
  tag_write, hold3, move3, free3, move2, free2, reread2, reuse2, reuse_saved, reuse1, move1, free1, move0, free0: boolean;
  drain_skid, held: boolean;
  read, drain, direct, push, idle, written: array[Bank] of boolean;
  landed: array[Bank] of Write;
  incoming: Beat;
begin
  -- TAG PORT
  -- A pending tag write stops S1 from reusing the saved lookup, so S1 asks
  -- for the port instead and the write waits behind it.
  tag_request := mshr.state = TAG;
  reuse2 := s1.valid & s2.valid & s2.line = s1.line;
  reuse_saved := s1.valid & !s2.valid & saved.valid & saved.line = s1.line & !tag_request;
  reuse1 := reuse2 | reuse_saved;
  replay2 := s2.valid & s2.look = NONE;
  want1 := s1.valid & !reuse1 & !s2_waiting;
  engine_first := tag_request & engine_waited;
  tag_write := tag_request & (engine_first | (!replay2 & !want1));
  waiting := s2.valid & s2.look = MISS & !tag_write;

  -- STAGE MOVES
  -- a full write buffer of the bank read at S3 holds S0 to S3
  hold3 := s3.valid & write_buffer[s3.word].n = WBUF;
  move3 := s3.valid & !hold3;
  free3 := !s3.valid | move3;
  move2 := s2.valid & s2.look = HIT & !Busy(s2.way) & free3;
  free2 := !s2.valid | move2;
  reread2 := replay2 & !tag_write & !hold3;
  move1 := s1.valid & free2 & !hold3 & (reuse1 | (want1 & !tag_write & !replay2));
  free1 := !s1.valid | move1;
  move0 := s0.valid & free1 & !hold3;
  free0 := (!s0.valid & !hold3) | move0;
  drain_skid := skid.n > 0 & free0;
  held := (s0.valid & !move0) | (s1.valid & !move1) | (s2.valid & !move2);

  -- BANK ARBITRATION
  -- reads first, a full buffer before reads, fills and writebacks in idle cycles
  for b: Bank do
    read[b] := move3 & s3.word = b;
    drain[b] := write_buffer[b].n > 0 & !read[b];
    direct[b] := s7.valid & s7.word = b & write_buffer[b].n = 0 & !read[b];
    push[b] := s7.valid & s7.word = b & !direct[b];
    idle[b] := !read[b] & !drain[b] & !direct[b];
  endfor;

  -- S5 COMBINE
  if s5.valid then
    assert Forward() "combine read a stale word";
    Stale(s5.word, s5.way);
    assert queue < QUEUE | (dec_ready & queue > 0) "output queue overflow";
  endif;

  -- BANK WRITES AT THE EDGE
  for b: Bank do
    written[b] := false;
    undefine landed[b];
    if drain[b] then
      landed[b] := write_buffer[b].slot[0];
      written[b] := true;
      for i: 1..WBUF-1 do
        if i < write_buffer[b].n then
          write_buffer[b].slot[i-1] := write_buffer[b].slot[i];
        endif;
      endfor;
      write_buffer[b].n := write_buffer[b].n - 1;
      undefine write_buffer[b].slot[write_buffer[b].n];
    endif;
    if direct[b] then
      landed[b].way := s7.way;
      landed[b].value := s7.value;
      written[b] := true;
    endif;
    if push[b] then
      assert write_buffer[b].n < WBUF "write buffer overflow";
      write_buffer[b].slot[write_buffer[b].n].way := s7.way;
      write_buffer[b].slot[write_buffer[b].n].value := s7.value;
      write_buffer[b].n := write_buffer[b].n + 1;
    endif;
    if written[b] then
      bank[b][landed[b].way] := landed[b].value;
    endif;
    if idle[b] & mshr.state = WRITEBACK & !mshr.done[b] then
      assert !isundefined(bank[b][mshr.way]) & bank[b][mshr.way] "writeback read a stale word";
      mshr.done[b] := true;
    elsif idle[b] & mshr.state = FILL & !mshr.done[b] then
      bank[b][mshr.way] := true;
      mshr.done[b] := true;
    endif;
  endfor;

  -- S7, S6, S5
  s7 := s6;
  if s5.valid then
    s6 := s5;
    undefine s6.data;
    s6.value := true;
  else
    Empty(s6);
  endif;
  -- a combine write that lands on the word after its read replaces the read data
  s5 := s4;
  if s4.valid & written[s4.word] then
    if landed[s4.word].way = s4.way then
      s5.data := landed[s4.word].value;
    endif;
  endif;

  -- S4 BANK READ
  if move3 then
    assert tag[s3.way].valid & tag[s3.way].line = s3.line & !Busy(s3.way) "beat uses stale tag data";
    s4 := s3;
    undefine s4.line;
    s4.data := bank[s3.word][s3.way];
  else
    Empty(s4);
  endif;

  -- S3
  if move2 then
    s3 := s2;
    undefine s3.look;
  elsif move3 then
    Empty(s3);
  endif;

  -- S2 TAG COMPARE OR SAVED LOOKUP
  -- A beat that follows S2 without a saved lookup of its line replays.
  if move1 then
    s2 := s1;
    if reuse1 & !(saved.valid & saved.line = s1.line) then
      s2.look := NONE;
    elsif reuse1 then
      s2.look := saved.look;
      if saved.look = HIT then
        s2.way := saved.way;
      endif;
    else
      Compare(s2);
    endif;
  elsif reread2 then
    Compare(s2);
  elsif move2 then
    Empty(s2);
  endif;

  -- S1, S0, SKID
  if move0 then
    s1 := s0;
  elsif move1 then
    Empty(s1);
  endif;
  Empty(incoming);
  if dm_ready & take then
    incoming.valid := true;
    incoming.line := line;
    incoming.word := word;
  endif;
  if drain_skid then
    s0 := skid.beat[0];
    for i: 0..SKID-1 do
      if i + 1 < skid.n then
        skid.beat[i] := skid.beat[i+1];
      endif;
    endfor;
    skid.n := skid.n - 1;
    undefine skid.beat[skid.n];
  elsif free0 & incoming.valid then
    s0 := incoming;
    incoming.valid := false;
  elsif move0 then
    Empty(s0);
  endif;
  if incoming.valid then
    assert skid.n < SKID "dm beat lost";
    skid.beat[skid.n] := incoming;
    skid.n := skid.n + 1;
  endif;

  -- LINE ENGINE
  -- A tag write replays the S1 and S2 beats of its set and discards the saved
  -- lookup, and so does the choice of a victim.
  if tag_write then
    tag[mshr.way].valid := true;
    tag[mshr.way].line := mshr.line;
    saved.valid := false;
    if s2.valid then
      s2.look := NONE;
      undefine s2.way;
    endif;
    undefine mshr;
    mshr.state := FREE;
  elsif mshr.state = VICTIM then
    if event > 0 then
      if Preferred(event - 1) then
        mshr.way := event - 1;
        for b: Bank do
          mshr.done[b] := false;
        endfor;
        if tag[mshr.way].valid then
          mshr.state := WRITEBACK;
        else
          mshr.state := WAIT;
        endif;
        saved.valid := false;
      endif;
    endif;
  elsif mshr.state = WRITEBACK & forall b: Bank do mshr.done[b] endforall then
    mshr.state := WAIT;
  elsif mshr.state = WAIT & event = 1 then
    mshr.state := FILL;
    for b: Bank do
      mshr.done[b] := false;
    endfor;
  elsif mshr.state = FILL & forall b: Bank do mshr.done[b] endforall then
    assert !Cached(mshr.line) "line filled into a second way";
    mshr.state := TAG;
  elsif mshr.state = FREE then
    if s2.valid & s2.look = MISS then
      mshr.state := VICTIM;
      mshr.line := s2.line;
    elsif event > 0 then
      if !Cached(event - 1) then
        mshr.state := VICTIM;
        mshr.line := event - 1;
      endif;
    endif;
  endif;
  if !saved.valid then
    undefine saved.line;
    undefine saved.look;
    undefine saved.way;
  endif;
  s2_waiting := waiting;
  engine_waited := tag_request & !tag_write;

  -- OUTPUT QUEUE AND dm_ready
  if s6.valid then
    queue := queue + 1;
  endif;
  if dec_ready & queue > 0 then
    queue := queue - 1;
  endif;
  dm_ready := !held & skid.n = 0 & InFlight() + queue + 1 <= QUEUE;
end;

-- START

ruleset r: Regime do
  startstate
  begin
    regime := r;
    dm_ready := false;
    skid.n := 0;
    undefine skid.beat;
    Empty(s0);
    Empty(s1);
    Empty(s2);
    Empty(s3);
    Empty(s4);
    Empty(s5);
    Empty(s6);
    Empty(s7);
    for b: Bank do
      write_buffer[b].n := 0;
      undefine write_buffer[b].slot;
    endfor;
    queue := 0;
    for w: Way do
      tag[w].valid := false;
      undefine tag[w].line;
      for b: Bank do
        undefine bank[b][w];
      endfor;
    endfor;
    undefine saved;
    saved.valid := false;
    s2_waiting := false;
    engine_waited := false;
    undefine mshr;
    mshr.state := FREE;
  end;
end;

-- CLOCK

-- The beat is chosen when it is taken, and inputs that do not matter in a
-- state are tied to zero, so that each distinct cycle fires once.
function Inputs(take: boolean; line: Line; word: Bank; dec_ready: boolean): boolean;
begin
  return ((!dm_ready | !take) -> (line = 0 & word = 0))
    & (queue = 0 -> !dec_ready)
    & (regime = WORDS -> (line = 0 & dec_ready = (queue > 0)))
    & (regime = STALLS -> (line = 0 & take = dm_ready))
    & (regime = LINES2 -> word = 0);
end;

-- event: victim way + 1, fill arrival 1, or prefetch line + 1
function Event(event: 0..LINES): boolean;
begin
  return event = 0
    | (mshr.state = VICTIM & event <= WAYS)
    | (mshr.state = WAIT & event = 1)
    | (mshr.state = FREE & !(s2.valid & s2.look = MISS) & !Cached(event - 1)
       & (regime != LINES2 -> event <= 2));
end;

ruleset take: boolean; line: 0..BEAT_LINES-1; word: Bank; dec_ready: boolean; event: 0..LINES do
  rule "cycle"
    Inputs(take, line, word, dec_ready) & Event(event)
  ==>
  begin
    Cycle(take, line, word, dec_ready, event);
  end;
end;
