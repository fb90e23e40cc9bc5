-- Pool manager pipeline

const
  CHUNKS: 3;
  STREAMS: 2;
  QUEUE_DEPTH: 2;
  LINE_CHUNKS: 2;
  DRAIN_CYCLES: 16;

type
  chunk_t: 0..CHUNKS-1;
  stream_t: 0..STREAMS-1;
  count_t: 0..CHUNKS;
  length_t: 1..LINE_CHUNKS;
  index_t: 0..LINE_CHUNKS-1;
  owner_t: 0..STREAMS;
  quota_t: 1..CHUNKS;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_fill_t: 0..QUEUE_DEPTH;

  word_t: record
    stream: stream_t;
    first: chunk_t;
    index: index_t;
  end;

  line_t: record
    head: chunk_t;
    length: length_t;
    first: chunk_t;
  end;

  -- a chunk list that is being handed back one chunk per cycle
  return_t: record
    chunk: chunk_t;
    left: count_t;
    spare: chunk_t;
  end;

  read_t: record
    chunk: chunk_t;
    stream: stream_t;
    first: chunk_t;
    index: index_t;
  end;

  write_t: record
    chunk: chunk_t;
    data: word_t;
  end;

  writer_state_t: enum { W_IDLE, W_OPEN, W_DISCARD };
  stream_state_t: enum { S_ON, S_DRAIN, S_OFF };

  -- inputs of one cycle
  lane_t: enum { L_NONE, L_START, L_WORD, L_GOOD, L_BAD, L_RESET };
  link_t: enum { K_GRANT, K_END };
  register_t: enum { G_NONE, G_DISABLE, G_ENABLE };
  short_lane_t: enum { T_NONE, T_START, T_WORD, T_GOOD };

var
  -- pool manager
  owner: array [chunk_t] of owner_t;
  held: array [stream_t] of count_t;
  quota: array [stream_t] of quota_t;
  next: array [chunk_t] of chunk_t;
  queue: array [stream_t] of array [queue_index_t] of line_t;
  queued: array [stream_t] of queue_fill_t;
  state: array [stream_t] of stream_state_t;
  enable_pending: array [stream_t] of boolean;
  grant_turn: stream_t;
  write_turn: stream_t;
  returning: array [stream_t] of return_t;
  return_turn: stream_t;

  -- writers, one stream each
  writer: array [stream_t] of writer_state_t;
  head: array [stream_t] of chunk_t;
  current: array [stream_t] of chunk_t;
  index: array [stream_t] of index_t;
  written: array [stream_t] of boolean;
  spare: array [stream_t] of chunk_t;
  bank_command: array [stream_t] of write_t;

  -- banks
  memory: array [chunk_t] of word_t;

  -- scheduler and read pipeline
  payload_open: boolean;
  payload_stream: stream_t;
  line: array [stream_t] of line_t;
  read_chunk: array [stream_t] of chunk_t;
  read_index: array [stream_t] of index_t;
  e0: read_t;
  e1: read_t;
  e2: read_t;

  -- commit order seen at the writers
  history: array [stream_t] of array [0..QUEUE_DEPTH] of line_t;
  history_fill: array [stream_t] of 0..QUEUE_DEPTH+1;


-- Pool helpers

function free_count(): count_t;
var count: count_t;
begin
  count := 0;
  for c: chunk_t do
    if owner[c] = STREAMS then count := count + 1; end;
  end;
  return count;
end;

function lowest_free(): chunk_t;
begin
  for c: chunk_t do
    if owner[c] = STREAMS then return c; end;
  end;
  error "no free chunk";
end;

function held_by(s: stream_t): count_t;
var count: count_t;
begin
  count := 0;
  for c: chunk_t do
    if owner[c] = s then count := count + 1; end;
  end;
  return count;
end;

function read_pending(c: chunk_t): boolean;
begin
  return (!isundefined(e0.chunk) & e0.chunk = c)
       | (!isundefined(e1.chunk) & e1.chunk = c);
end;

function stream_in_pipeline(s: stream_t): boolean;
begin
  return (!isundefined(e0.chunk) & e0.stream = s)
       | (!isundefined(e1.chunk) & e1.stream = s)
       | (!isundefined(e2.chunk) & e2.stream = s);
end;

function busy_returning(s: stream_t): boolean;
begin
  return !isundefined(returning[s].left) | !isundefined(returning[s].spare);
end;

function drained(): boolean;
begin
  return free_count() = CHUNKS & !payload_open
    & isundefined(e0.chunk) & isundefined(e1.chunk) & isundefined(e2.chunk)
    & forall s: stream_t do
        writer[s] = W_IDLE & isundefined(bank_command[s].chunk) & !busy_returning(s)
      end;
end;

-- Skip lane events that a writer state ignores, to keep the rules per state down.
function short_lane(lane: short_lane_t): lane_t;
begin
  switch lane
  case T_NONE: return L_NONE;
  case T_START: return L_START;
  case T_WORD: return L_WORD;
  else return L_GOOD;
  end;
end;

function lane_matters(lane: lane_t; state: writer_state_t): boolean;
begin
  switch state
  case W_IDLE: return lane = L_NONE | lane = L_START;
  case W_OPEN: return lane != L_START;
  else return lane = L_NONE;
  end;
end;

-- Hand a writer's open line and spare to the return engine.
procedure drop_line(s: stream_t);
begin
  assert !busy_returning(s) "second drop while chunks are still being returned";
  undefine returning[s];
  if writer[s] = W_OPEN | writer[s] = W_DISCARD then
    if !isundefined(head[s]) then
      returning[s].chunk := head[s];
      returning[s].left := index[s] + 1;
    end;
  end;
  if !isundefined(spare[s]) then
    returning[s].spare := spare[s];
  end;
  undefine head[s];
  undefine current[s];
  undefine index[s];
  undefine spare[s];
  written[s] := false;
  writer[s] := W_IDLE;
end;

-- Start

startstate "reset"
begin
  for c: chunk_t do
    owner[c] := STREAMS;
    undefine next[c];
    undefine memory[c];
  end;
  for s: stream_t do
    held[s] := 0;
    undefine queue[s];
    queued[s] := 0;
    state[s] := S_ON;
    enable_pending[s] := false;
    undefine returning[s];
    writer[s] := W_IDLE;
    undefine head[s];
    undefine current[s];
    undefine index[s];
    written[s] := false;
    undefine spare[s];
    undefine bank_command[s];
    undefine line[s];
    undefine read_chunk[s];
    undefine read_index[s];
    undefine history[s];
    history_fill[s] := 0;
  end;
  quota[0] := 2;
  quota[1] := CHUNKS;
  grant_turn := 0;
  write_turn := 0;
  return_turn := 0;
  payload_open := false;
  undefine payload_stream;
  undefine e0;
  undefine e1;
  undefine e2;
end;

-- One clock cycle

procedure cycle(lane0: lane_t; lane1: lane_t; link: link_t; link_stream: stream_t;
                register: register_t; draining: boolean);
var lane: array [stream_t] of lane_t;
var want: array [stream_t] of boolean;
var chosen: stream_t;
var held_before: array [stream_t] of count_t;
var free_before: count_t;
var release: chunk_t;
var released: boolean;
var fresh: chunk_t;
var s: stream_t;
var slot: 0..QUEUE_DEPTH;
var landed: boolean;
var action: link_t;
var target: stream_t;
begin
  lane[0] := lane0;
  lane[1] := lane1;
  for k: stream_t do
    held_before[k] := held[k];
  end;
  free_before := free_count();
  released := false;
  landed := false;

  -- Read pipeline: a chunk holds one word, so every read is its last
  if !isundefined(e2.chunk) then
    release := e2.chunk;
    released := true;
  end;
  e2 := e1;
  e1 := e0;
  undefine e0;

  -- Check the word when the macro samples it at E1, since nothing can change it later.
  if !isundefined(e1.chunk) then
    assert !isundefined(memory[e1.chunk].stream) "read of a chunk that was never written";
    assert memory[e1.chunk].stream = e1.stream & memory[e1.chunk].first = e1.first
      & memory[e1.chunk].index = e1.index
      "line read back differs from the line written";
    undefine e1.first;
    undefine e1.index;
  end;

  -- Bank write port: one write per cycle, round robin
  for turn := 0 to STREAMS - 1 do
    s := (write_turn + turn) % STREAMS;
    if !isundefined(bank_command[s].chunk) & !landed then
      assert owner[bank_command[s].chunk] = s "write into a chunk that the stream does not hold";
      assert !read_pending(bank_command[s].chunk) "write into a chunk with a read in flight";
      memory[bank_command[s].chunk] := bank_command[s].data;
      undefine bank_command[s];
      landed := true;
      write_turn := (s + 1) % STREAMS;
    end;
  end;

  -- Return engine: drops and disables share the port left over by E2
  for turn := 0 to STREAMS - 1 do
    s := (return_turn + turn) % STREAMS;
    if !released & busy_returning(s) then
      if !isundefined(returning[s].left) then
        release := returning[s].chunk;
        if returning[s].left > 1 then
          returning[s].chunk := next[returning[s].chunk];
          returning[s].left := returning[s].left - 1;
        else
          undefine returning[s].chunk;
          undefine returning[s].left;
        end;
      else
        release := returning[s].spare;
        undefine returning[s].spare;
      end;
      released := true;
      return_turn := (s + 1) % STREAMS;
    end;
  end;

  -- Scheduler grant at E0, with a link that is always ready once sources stop
  action := link;
  target := link_stream;
  if draining then
    if payload_open then
      s := payload_stream;
      if isundefined(read_chunk[s]) & !(queued[s] > 0 & state[s] = S_ON) then
        action := K_END;
      end;
    else
      for k: stream_t do
        if state[k] = S_ON & (queued[k] > 0 | !isundefined(read_chunk[k])) then
          target := k;
        end;
      end;
    end;
  end;
  if action = K_END then
    payload_open := false;
    undefine payload_stream;
  elsif action = K_GRANT then
    if !payload_open & state[target] = S_ON
       & (queued[target] > 0 | !isundefined(read_chunk[target])) then
      payload_open := true;
      payload_stream := target;
    end;
    if payload_open then
      s := payload_stream;
      if isundefined(read_chunk[s]) & queued[s] > 0 & state[s] = S_ON then
        line[s] := queue[s][0];
        for q: queue_index_t do
          if q < QUEUE_DEPTH - 1 then
            queue[s][q] := queue[s][q + 1];
          end;
        end;
        undefine queue[s][QUEUE_DEPTH - 1];
        queued[s] := queued[s] - 1;
        assert history_fill[s] > 0 "line read that was never committed";
        assert history[s][0].first = line[s].first & history[s][0].length = line[s].length
          "lines of a stream leave out of commit order";
        for i := 0 to QUEUE_DEPTH - 1 do
          history[s][i] := history[s][i + 1];
        end;
        undefine history[s][QUEUE_DEPTH];
        history_fill[s] := history_fill[s] - 1;
        read_chunk[s] := line[s].head;
        read_index[s] := 0;
      end;
      if !isundefined(read_chunk[s]) then
        e0.chunk := read_chunk[s];
        e0.stream := s;
        e0.first := line[s].head;
        e0.index := read_index[s];
        if read_index[s] < line[s].length - 1 then
          read_chunk[s] := next[read_chunk[s]];
          read_index[s] := read_index[s] + 1;
        else
          undefine line[s];
          undefine read_chunk[s];
          undefine read_index[s];
        end;
      end;
    end;
  end;

  -- Writers: lane events
  for k: stream_t do
    if lane[k] = L_RESET then
      if writer[k] != W_IDLE then
        writer[k] := W_DISCARD;
      end;
    end;
    switch writer[k]
    case W_IDLE:
      if lane[k] = L_START & state[k] = S_ON & !busy_returning(k) then
        writer[k] := W_OPEN;
        written[k] := false;
      end;
    case W_OPEN:
      if lane[k] = L_WORD & !isundefined(current[k]) & isundefined(bank_command[k].chunk) then
        if written[k] & !isundefined(spare[k]) & index[k] < LINE_CHUNKS - 1 then
          next[current[k]] := spare[k];
          current[k] := spare[k];
          undefine spare[k];
          index[k] := index[k] + 1;
          written[k] := false;
        end;
        if !written[k] then
          bank_command[k].chunk := current[k];
          bank_command[k].data.stream := k;
          bank_command[k].data.first := head[k];
          bank_command[k].data.index := index[k];
          written[k] := true;
        end;
      elsif lane[k] = L_BAD & isundefined(bank_command[k].chunk) then
        writer[k] := W_DISCARD;
      elsif lane[k] = L_GOOD & written[k] & isundefined(bank_command[k].chunk)
            & !busy_returning(k) then
        assert history_fill[k] <= QUEUE_DEPTH "more lines in flight than the model tracks";
        if state[k] = S_ON & queued[k] < QUEUE_DEPTH then
          slot := queued[k];
          queue[k][slot].head := head[k];
          queue[k][slot].length := index[k] + 1;
          queue[k][slot].first := head[k];
          queued[k] := queued[k] + 1;
          history[k][history_fill[k]] := queue[k][slot];
          history_fill[k] := history_fill[k] + 1;
          undefine head[k];
          undefine current[k];
          undefine index[k];
          written[k] := false;
          if !isundefined(spare[k]) then
            undefine returning[k];
            returning[k].spare := spare[k];
            undefine spare[k];
          end;
          writer[k] := W_IDLE;
        else
          drop_line(k);
        end;
      end;
    else
    end;
    if writer[k] = W_DISCARD & isundefined(bank_command[k].chunk) & !busy_returning(k) then
      drop_line(k);
    end;
  end;

  -- Chunk requests: first chunk of a line, then one fetched ahead
  for k: stream_t do
    want[k] := writer[k] = W_OPEN & state[k] = S_ON
      & (isundefined(current[k])
         | (k = 0 & isundefined(spare[k]) & index[k] < LINE_CHUNKS - 1));
  end;
  if want[grant_turn] then
    chosen := grant_turn;
  else
    chosen := (grant_turn + 1) % STREAMS;
  end;
  if want[chosen] then
    -- Check against the count and free list from before this cycle's release.
    if held_before[chosen] < quota[chosen] & free_before > 0 then
      fresh := lowest_free();
      owner[fresh] := chosen;
      held[chosen] := held[chosen] + 1;
      if isundefined(current[chosen]) then
        head[chosen] := fresh;
        current[chosen] := fresh;
        index[chosen] := 0;
      else
        spare[chosen] := fresh;
      end;
    else
      writer[chosen] := W_DISCARD;
    end;
    grant_turn := (chosen + 1) % STREAMS;
  end;

  -- Release port: the freed chunk can be granted from the next cycle
  if released then
    assert owner[release] != STREAMS "chunk freed twice";
    held[owner[release]] := held[owner[release]] - 1;
    owner[release] := STREAMS;
    undefine next[release];
    undefine memory[release];
  end;

  -- Register writes
  s := 0;
  if register = G_DISABLE then
    enable_pending[s] := false;
    if state[s] = S_ON then
      state[s] := S_DRAIN;
      if writer[s] != W_IDLE then
        writer[s] := W_DISCARD;
      end;
    end;
  elsif register = G_ENABLE then
    if state[s] = S_OFF then
      state[s] := S_ON;
    elsif state[s] = S_DRAIN then
      enable_pending[s] := true;
    end;
  end;

  -- Disable completes after the payload and its reads have left the pipeline
  for k: stream_t do
    if state[k] = S_DRAIN & writer[k] = W_IDLE & !busy_returning(k)
       & !(payload_open & payload_stream = k) & !stream_in_pipeline(k) then
      if queued[k] > 0 then
        undefine returning[k];
        returning[k].chunk := queue[k][0].head;
        returning[k].left := queue[k][0].length;
        for q: queue_index_t do
          if q < QUEUE_DEPTH - 1 then
            queue[k][q] := queue[k][q + 1];
          end;
        end;
        undefine queue[k][QUEUE_DEPTH - 1];
        queued[k] := queued[k] - 1;
        for i := 0 to QUEUE_DEPTH - 1 do
          history[k][i] := history[k][i + 1];
        end;
        undefine history[k][QUEUE_DEPTH];
        history_fill[k] := history_fill[k] - 1;
      elsif !isundefined(read_chunk[k]) then
        undefine returning[k];
        returning[k].chunk := read_chunk[k];
        returning[k].left := line[k].length - read_index[k];
        undefine line[k];
        undefine read_chunk[k];
        undefine read_index[k];
      else
        assert held[k] = 0 "stream still holds chunks after its disable";
        if enable_pending[k] then
          state[k] := S_ON;
          enable_pending[k] := false;
        else
          state[k] := S_OFF;
        end;
      end;
    end;
  end;
end;

-- Stream 1 sends one-chunk lines and is never reset or disabled.
ruleset
  lane0: lane_t; lane1: short_lane_t; link: link_t; link_stream: stream_t;
  register: register_t
do
  rule "clock"
    lane_matters(lane0, writer[0])
    & lane_matters(short_lane(lane1), writer[1])
    & (link = K_END -> payload_open)
    & (link = K_GRANT & payload_open -> link_stream = 0)
    & (link != K_GRANT -> link_stream = 0)
    & (register = G_DISABLE -> state[0] = S_ON | enable_pending[0])
    & (register = G_ENABLE -> state[0] != S_ON & !enable_pending[0])
  ==>
  begin
    cycle(lane0, short_lane(lane1), link, link_stream, register, false);
  end;
end;

-- Run the stopped sources to the end in one step, so that the drain cycles
-- add no states. The lanes are reset and the link takes every word offered.
rule "sources stop and the pool drains"
  !drained()
==>
begin
  for i := 1 to DRAIN_CYCLES do
    if !drained() then
      cycle(L_RESET, L_RESET, K_GRANT, 0, G_NONE, true);
    end;
  end;
  assert drained() "pool did not drain after the sources stopped";
end;


-- Ownership

function claims(c: chunk_t; s: stream_t): 0..16;
var count: 0..16;
var walk: chunk_t;
begin
  count := 0;
  if writer[s] != W_IDLE & !isundefined(head[s]) then
    walk := head[s];
    for i := 0 to index[s] do
      if walk = c then count := count + 1; end;
      if i < index[s] then walk := next[walk]; end;
    end;
  end;
  if !isundefined(spare[s]) then
    if spare[s] = c then count := count + 1; end;
  end;
  for q: queue_index_t do
    if q < queued[s] then
      walk := queue[s][q].head;
      for i := 1 to queue[s][q].length do
        if walk = c then count := count + 1; end;
        if i < queue[s][q].length then walk := next[walk]; end;
      end;
    end;
  end;
  if !isundefined(read_chunk[s]) then
    walk := read_chunk[s];
    for i := read_index[s] to line[s].length - 1 do
      if walk = c then count := count + 1; end;
      if i < line[s].length - 1 then walk := next[walk]; end;
    end;
  end;
  if !isundefined(returning[s].left) then
    walk := returning[s].chunk;
    for i := 1 to returning[s].left do
      if walk = c then count := count + 1; end;
      if i < returning[s].left then walk := next[walk]; end;
    end;
  end;
  if !isundefined(returning[s].spare) then
    if returning[s].spare = c then count := count + 1; end;
  end;
  -- a chunk whose last read is still in the pipeline
  if !isundefined(e0.chunk) then
    if e0.chunk = c & e0.stream = s then count := count + 1; end;
  end;
  if !isundefined(e1.chunk) then
    if e1.chunk = c & e1.stream = s then count := count + 1; end;
  end;
  if !isundefined(e2.chunk) then
    if e2.chunk = c & e2.stream = s then count := count + 1; end;
  end;
  return count;
end;

invariant "a chunk is free or held by exactly one structure of its own stream"
  forall c: chunk_t do
    forall s: stream_t do
      owner[c] = s ? claims(c, s) = 1 : claims(c, s) = 0
    end
  end;

invariant "free and held chunks add up to the pool"
  free_count() + (held[0] + held[1]) = CHUNKS;

invariant "held count matches the owner table"
  forall s: stream_t do held[s] = held_by(s) end;
