-- Chunk protocol messages

const
  CHUNKS: 4;
  STREAMS: 2;
  QUEUE_DEPTH: 2;
  CHANNEL_DEPTH: 1;
  LINE_CHUNKS: 2;

type
  chunk_t: scalarset(CHUNKS);
  stream_t: 0..STREAMS-1;
  count_t: 0..CHUNKS;
  length_t: 1..LINE_CHUNKS;
  index_t: 0..LINE_CHUNKS-1;
  owner_t: 0..STREAMS;
  quota_t: 1..CHUNKS;
  slot_t: 0..CHANNEL_DEPTH-1;
  fill_t: 0..CHANNEL_DEPTH;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_fill_t: 0..QUEUE_DEPTH;

  kind_t: enum {
    ALLOCATE, GRANT, DENY, COMMIT, DROP, DROPPED, WRITE, RELEASE,
    DISABLE, ENABLE, CANCEL, RESUME
  };

  message_t: record
    kind: kind_t;
    chunk: chunk_t;
    stream: stream_t;
    first: chunk_t;
    length: length_t;
    index: index_t;
  end;

  channel_t: record
    slot: array [slot_t] of message_t;
    fill: fill_t;
  end;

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

  open_line_t: record
    active: boolean;
    head: chunk_t;
    tail: chunk_t;
    length: length_t;
    spare: chunk_t;
  end;

  writer_state_t: enum { W_IDLE, W_FIRST, W_OPEN, W_DISCARD, W_DROPPING };
  stream_state_t: enum { S_ON, S_DRAIN, S_OFF };
  reader_state_t: enum { R_IDLE, R_PAYLOAD };

var
  -- pool manager
  owner: array [chunk_t] of owner_t;
  held: array [stream_t] of count_t;
  quota: array [stream_t] of quota_t;
  next: array [chunk_t] of chunk_t;
  open: array [stream_t] of open_line_t;
  queue: array [stream_t] of array [queue_index_t] of line_t;
  queued: array [stream_t] of queue_fill_t;
  state: array [stream_t] of stream_state_t;
  enable_pending: array [stream_t] of boolean;

  -- banks
  memory: array [chunk_t] of word_t;
  reading: array [chunk_t] of boolean;

  -- writers, one stream each
  writer: array [stream_t] of writer_state_t;
  accepting: array [stream_t] of boolean;
  first: array [stream_t] of chunk_t;
  current: array [stream_t] of chunk_t;
  index: array [stream_t] of index_t;
  written: array [stream_t] of boolean;
  spare: array [stream_t] of chunk_t;
  asking: array [stream_t] of boolean;

  -- reader, with a read position per stream
  reader: reader_state_t;
  payload_stream: stream_t;
  line: array [stream_t] of line_t;
  read_chunk: array [stream_t] of chunk_t;
  read_index: array [stream_t] of index_t;
  in_flight: boolean;

  -- channels
  request: array [stream_t] of channel_t;
  reply: array [stream_t] of channel_t;
  crossbar: array [stream_t] of message_t;
  release: channel_t;
  control: array [stream_t] of message_t;

  -- commit order seen at the writers
  history: array [stream_t] of array [0..QUEUE_DEPTH] of line_t;
  history_fill: array [stream_t] of 0..QUEUE_DEPTH+1;

  -- enable bit as software last wrote it
  software_enable: boolean;

  stopped: boolean;

-- Channel helpers

function is_full(channel: channel_t): boolean;
begin
  return channel.fill = CHANNEL_DEPTH;
end;

function is_empty(channel: channel_t): boolean;
begin
  return channel.fill = 0;
end;

procedure send(var channel: channel_t; message: message_t);
begin
  assert channel.fill < CHANNEL_DEPTH "channel overflow";
  channel.slot[channel.fill] := message;
  channel.fill := channel.fill + 1;
end;

procedure receive(var channel: channel_t);
begin
  for i: slot_t do
    if i < CHANNEL_DEPTH - 1 then
      channel.slot[i] := channel.slot[i + 1];
    end;
  end;
  undefine channel.slot[CHANNEL_DEPTH - 1];
  channel.fill := channel.fill - 1;
end;

procedure clear_channel(var channel: channel_t);
begin
  undefine channel.slot;
  channel.fill := 0;
end;

function make(kind: kind_t): message_t;
var message: message_t;
begin
  undefine message;
  message.kind := kind;
  return message;
end;

-- Pool helpers

procedure free_chunk(c: chunk_t);
begin
  assert owner[c] != STREAMS "chunk freed twice";
  held[owner[c]] := held[owner[c]] - 1;
  owner[c] := STREAMS;
  undefine next[c];
  undefine memory[c];
end;

procedure free_chain(head: chunk_t; length: length_t);
var c: chunk_t;
var following: chunk_t;
begin
  c := head;
  for i := 1 to length do
    if i < length then
      following := next[c];
    end;
    free_chunk(c);
    if i < length then
      c := following;
    end;
  end;
end;

-- Remove the newest entry, which is the line whose commit was just refused.
procedure forget_newest(s: stream_t; t: chunk_t);
begin
  assert history_fill[s] > 0 & history[s][history_fill[s] - 1].first = t
    "refused line is not the newest commit";
  history_fill[s] := history_fill[s] - 1;
  undefine history[s][history_fill[s]];
end;

procedure drop_open_line(s: stream_t);
begin
  if open[s].active then
    free_chain(open[s].head, open[s].length);
  end;
  if !isundefined(open[s].spare) then
    free_chunk(open[s].spare);
  end;
  undefine open[s];
  open[s].active := false;
end;

function writes_in_flight(s: stream_t): boolean;
begin
  return !isundefined(crossbar[s].kind);
end;

-- References to a chunk from every structure that can hold one

function references(c: chunk_t): 0..16;
var count: 0..16;
var walk: chunk_t;
begin
  count := 0;
  for s: stream_t do
    if open[s].active then
      walk := open[s].head;
      for i := 1 to open[s].length do
        if walk = c then count := count + 1; end;
        if i < open[s].length then walk := next[walk]; end;
      end;
    end;
    if !isundefined(open[s].spare) then
      if open[s].spare = c then count := count + 1; end;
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
  end;
  for i: slot_t do
    if i < release.fill then
      if release.slot[i].chunk = c then count := count + 1; end;
    end;
  end;
  return count;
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

function held_total(): 0..STREAMS*CHUNKS;
var count: 0..STREAMS*CHUNKS;
begin
  count := 0;
  for s: stream_t do
    count := count + held[s];
  end;
  return count;
end;

function free_count(): count_t;
var count: count_t;
begin
  count := 0;
  for c: chunk_t do
    if owner[c] = STREAMS then count := count + 1; end;
  end;
  return count;
end;

function drained(): boolean;
begin
  return free_count() = CHUNKS
    & reader = R_IDLE
    & release.fill = 0
    & forall s: stream_t do
        writer[s] = W_IDLE
        & request[s].fill = 0 & reply[s].fill = 0
        & isundefined(crossbar[s].kind) & isundefined(control[s].kind)
      end;
end;

-- Start

startstate "reset"
begin
  for c: chunk_t do
    owner[c] := STREAMS;
    undefine next[c];
    undefine memory[c];
    reading[c] := false;
  end;
  for s: stream_t do
    held[s] := 0;
    undefine open[s];
    open[s].active := false;
    undefine queue[s];
    queued[s] := 0;
    state[s] := S_ON;
    enable_pending[s] := false;
    writer[s] := W_IDLE;
    accepting[s] := true;
    undefine first[s];
    undefine current[s];
    undefine index[s];
    written[s] := false;
    undefine spare[s];
    asking[s] := false;
    clear_channel(request[s]);
    clear_channel(reply[s]);
    undefine crossbar[s];
    undefine control[s];
    undefine history[s];
    history_fill[s] := 0;
  end;
  quota[0] := 2;
  quota[1] := CHUNKS;
  reader := R_IDLE;
  undefine payload_stream;
  undefine line;
  undefine read_chunk;
  undefine read_index;
  in_flight := false;
  clear_channel(release);
  software_enable := true;
  stopped := false;
end;

-- Sources stop

rule "stop sources"
  !stopped
==>
begin
  stopped := true;
end;

-- Keep a drained pool live, so that the stuck-state check flags only a pool
-- that stopped short of draining.
rule "pool stays drained"
  stopped & drained()
==>
begin
end;

ruleset s: stream_t do

  -- Writer

  rule "writer starts a line"
    !stopped & writer[s] = W_IDLE & accepting[s] & !is_full(request[s])
  ==>
  begin
    send(request[s], make(ALLOCATE));
    asking[s] := true;
    writer[s] := W_FIRST;
  end;

  rule "writer writes its chunk"
    writer[s] = W_OPEN & !written[s] & isundefined(crossbar[s].kind)
  ==>
  var message: message_t;
  begin
    message := make(WRITE);
    message.chunk := current[s];
    message.stream := s;
    message.first := first[s];
    message.index := index[s];
    crossbar[s] := message;
    written[s] := true;
  end;

  rule "writer fetches ahead"
    writer[s] = W_OPEN & isundefined(spare[s]) & !asking[s]
    & index[s] < LINE_CHUNKS - 1 & s = 0 & !is_full(request[s])
  ==>
  begin
    send(request[s], make(ALLOCATE));
    asking[s] := true;
  end;

  rule "writer moves to the next chunk"
    writer[s] = W_OPEN & written[s] & !isundefined(spare[s])
  ==>
  begin
    current[s] := spare[s];
    undefine spare[s];
    index[s] := index[s] + 1;
    written[s] := false;
  end;

  -- Commit only after the crossbar has retired the last write, because a commit
  -- that overtakes it can be dropped at once and free the chunk under it.
  rule "line ends with a good CRC"
    writer[s] = W_OPEN & written[s] & !asking[s] & !writes_in_flight(s)
    & !is_full(request[s])
  ==>
  var message: message_t;
  begin
    message := make(COMMIT);
    message.first := first[s];
    message.length := index[s] + 1;
    send(request[s], message);
    assert history_fill[s] <= QUEUE_DEPTH "more lines in flight than the model tracks";
    history[s][history_fill[s]].first := first[s];
    history[s][history_fill[s]].length := index[s] + 1;
    history_fill[s] := history_fill[s] + 1;
    undefine first[s];
    undefine current[s];
    undefine index[s];
    undefine spare[s];
    written[s] := false;
    writer[s] := W_IDLE;
  end;

  -- Drop only after the crossbar has retired every write of the line, so that no
  -- late write lands in a chunk that was freed and granted again.
  rule "line ends with a bad CRC"
    writer[s] = W_OPEN & written[s] & !writes_in_flight(s) & !is_full(request[s])
  ==>
  begin
    send(request[s], make(DROP));
    writer[s] := W_DROPPING;
  end;

  rule "line is cut by a receiver reset"
    writer[s] = W_OPEN | writer[s] = W_FIRST
  ==>
  begin
    writer[s] := W_DISCARD;
  end;

  rule "writer drops a discarded line"
    writer[s] = W_DISCARD & !writes_in_flight(s) & !is_full(request[s])
  ==>
  begin
    send(request[s], make(DROP));
    writer[s] := W_DROPPING;
  end;

  rule "writer takes a reply"
    !is_empty(reply[s])
  ==>
  var message: message_t;
  begin
    message := reply[s].slot[0];
    receive(reply[s]);
    switch message.kind
    case GRANT:
      assert asking[s] "grant without a request";
      asking[s] := false;
      switch writer[s]
      case W_FIRST:
        first[s] := message.chunk;
        current[s] := message.chunk;
        index[s] := 0;
        written[s] := false;
        writer[s] := W_OPEN;
      case W_OPEN:
        spare[s] := message.chunk;
      case W_DISCARD, W_DROPPING:
        -- the chunk is already linked into the line that is being dropped
      else
        error "grant in an unexpected writer state";
      end;
    case DENY:
      assert asking[s] "deny without a request";
      asking[s] := false;
      switch writer[s]
      case W_FIRST, W_OPEN:
        writer[s] := W_DISCARD;
      case W_DISCARD, W_DROPPING:
      else
        error "deny in an unexpected writer state";
      end;
    case DROPPED:
      if writer[s] != W_DROPPING then
        error "drop acknowledge in an unexpected writer state";
      end;
      assert !asking[s] "drop acknowledged before the last reply";
      undefine first[s];
      undefine current[s];
      undefine index[s];
      undefine spare[s];
      written[s] := false;
      writer[s] := W_IDLE;
    case CANCEL:
      accepting[s] := false;
      switch writer[s]
      case W_FIRST, W_OPEN:
        writer[s] := W_DISCARD;
      else
      end;
    case RESUME:
      accepting[s] := true;
    else
      error "unexpected message at a writer";
    end;
  end;

  -- Crossbar and bank write port

  rule "bank takes a write"
    !isundefined(crossbar[s].kind)
  ==>
  var message: message_t;
  begin
    message := crossbar[s];
    undefine crossbar[s];
    if message.kind != WRITE then
      error "unexpected message at a bank";
    end;
    assert owner[message.chunk] = s "write into a chunk that the stream does not hold";
    assert !reading[message.chunk] "write into a chunk with a read in flight";
    memory[message.chunk].stream := message.stream;
    memory[message.chunk].first := message.first;
    memory[message.chunk].index := message.index;
  end;

  -- Pool manager: writer requests

  ruleset c: chunk_t do
    rule "pool manager grants a chunk"
      !is_empty(request[s]) & request[s].slot[0].kind = ALLOCATE & !is_full(reply[s])
      & state[s] = S_ON & owner[c] = STREAMS & held[s] < quota[s]
    ==>
    var answer: message_t;
    begin
      receive(request[s]);
      owner[c] := s;
      held[s] := held[s] + 1;
      if !open[s].active then
        open[s].active := true;
        open[s].head := c;
        open[s].tail := c;
        open[s].length := 1;
      elsif isundefined(open[s].spare) then
        open[s].spare := c;
      else
        next[open[s].tail] := open[s].spare;
        open[s].tail := open[s].spare;
        open[s].length := open[s].length + 1;
        open[s].spare := c;
      end;
      answer := make(GRANT);
      answer.chunk := c;
      send(reply[s], answer);
    end;
  end;

  rule "pool manager refuses a chunk"
    !is_empty(request[s]) & request[s].slot[0].kind = ALLOCATE & !is_full(reply[s])
    & !(state[s] = S_ON & free_count() > 0 & held[s] < quota[s])
  ==>
  begin
    receive(request[s]);
    send(reply[s], make(DENY));
  end;

  rule "pool manager takes a request"
    !is_empty(request[s]) & request[s].slot[0].kind != ALLOCATE & !is_full(reply[s])
  ==>
  var message: message_t;
  begin
    message := request[s].slot[0];
    receive(request[s]);
    switch message.kind
    case COMMIT:
      assert open[s].active "commit without an open line";
      if message.length = open[s].length + 1 then
        assert !isundefined(open[s].spare) "commit counts a chunk that was never granted";
        next[open[s].tail] := open[s].spare;
        open[s].tail := open[s].spare;
        open[s].length := open[s].length + 1;
        undefine open[s].spare;
      end;
      assert message.length = open[s].length "commit length differs from the chain";
      if !isundefined(open[s].spare) then
        free_chunk(open[s].spare);
        undefine open[s].spare;
      end;
      if state[s] = S_ON & queued[s] < QUEUE_DEPTH then
        queue[s][queued[s]].head := open[s].head;
        queue[s][queued[s]].length := open[s].length;
        queue[s][queued[s]].first := message.first;
        queued[s] := queued[s] + 1;
        undefine open[s];
        open[s].active := false;
      else
        drop_open_line(s);
        forget_newest(s, message.first);
      end;
    case DROP:
      drop_open_line(s);
      send(reply[s], make(DROPPED));
    else
      error "unexpected message at the pool manager";
    end;
  end;

  -- Pool manager: register writes

  rule "pool manager takes a register write"
    !isundefined(control[s].kind) & !is_full(reply[s])
  ==>
  var message: message_t;
  begin
    message := control[s];
    undefine control[s];
    switch message.kind
    case DISABLE:
      if state[s] = S_ON then
        state[s] := S_DRAIN;
        send(reply[s], make(CANCEL));
      end;
      enable_pending[s] := false;
    case ENABLE:
      switch state[s]
      case S_OFF:
        state[s] := S_ON;
        send(reply[s], make(RESUME));
      case S_DRAIN:
        enable_pending[s] := true;
      else
      end;
    else
      error "unexpected message at the register file";
    end;
  end;

  -- Disable completes once the payload has ended, the writer holds nothing and
  -- every release of the stream has reached the pool manager.
  rule "pool manager finishes a disable"
    state[s] = S_DRAIN & !is_full(reply[s])
    & !open[s].active & isundefined(open[s].spare)
    & !(reader = R_PAYLOAD & payload_stream = s)
    & !(exists i: slot_t do i < release.fill & owner[release.slot[i].chunk] = s end)
  ==>
  begin
    assert history_fill[s] = queued[s] "queued lines differ from the commit history";
    for q: queue_index_t do
      if q < queued[s] then
        free_chain(queue[s][q].head, queue[s][q].length);
      end;
    end;
    undefine history[s];
    history_fill[s] := 0;
    undefine queue[s];
    queued[s] := 0;
    if !isundefined(read_chunk[s]) then
      free_chain(read_chunk[s], line[s].length - read_index[s]);
      undefine line[s];
      undefine read_chunk[s];
      undefine read_index[s];
    end;
    assert held[s] = 0 "stream still holds chunks after its disable";
    if enable_pending[s] then
      state[s] := S_ON;
      enable_pending[s] := false;
      send(reply[s], make(RESUME));
    else
      state[s] := S_OFF;
    end;
  end;

  -- Register writes

  rule "disable the stream"
    !stopped & s = 0 & software_enable & isundefined(control[s].kind)
  ==>
  begin
    control[s] := make(DISABLE);
    software_enable := false;
  end;

  rule "enable the stream"
    !stopped & s = 0 & !software_enable & isundefined(control[s].kind)
  ==>
  begin
    control[s] := make(ENABLE);
    software_enable := true;
  end;

  -- Reader

  rule "reader starts a payload"
    reader = R_IDLE & state[s] = S_ON & (queued[s] > 0 | !isundefined(read_chunk[s]))
  ==>
  begin
    payload_stream := s;
    reader := R_PAYLOAD;
  end;

end;

rule "reader takes the next line"
  reader = R_PAYLOAD & isundefined(read_chunk[payload_stream])
  & queued[payload_stream] > 0 & state[payload_stream] = S_ON
==>
var s: stream_t;
begin
  s := payload_stream;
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

rule "reader issues a read"
  reader = R_PAYLOAD & !isundefined(read_chunk[payload_stream]) & !in_flight
==>
begin
  reading[read_chunk[payload_stream]] := true;
  in_flight := true;
end;

rule "reader checks the data and releases the chunk"
  in_flight & !is_full(release)
==>
var s: stream_t;
var message: message_t;
var returned: word_t;
begin
  s := payload_stream;
  returned := memory[read_chunk[s]];
  in_flight := false;
  assert !isundefined(returned.stream) "read of a chunk that was never written";
  assert returned.stream = s & returned.first = line[s].first & returned.index = read_index[s]
    "line read back differs from the line written";
  reading[read_chunk[s]] := false;
  message := make(RELEASE);
  message.chunk := read_chunk[s];
  send(release, message);
  if read_index[s] < line[s].length - 1 then
    read_chunk[s] := next[read_chunk[s]];
    read_index[s] := read_index[s] + 1;
  else
    undefine line[s];
    undefine read_chunk[s];
    undefine read_index[s];
  end;
end;

-- A payload can end between any two chunks, at its maximum size, at a frame
-- boundary or when the stream has no complete line left.
rule "payload ends"
  reader = R_PAYLOAD & !in_flight
==>
begin
  undefine payload_stream;
  reader := R_IDLE;
end;

rule "pool manager takes a release"
  !is_empty(release)
==>
var message: message_t;
begin
  message := release.slot[0];
  receive(release);
  if message.kind != RELEASE then
    error "unexpected message on the release channel";
  end;
  free_chunk(message.chunk);
end;

-- Ownership

invariant "free and held chunks add up to the pool"
  free_count() + held_total() = CHUNKS;

invariant "held count matches the owner table"
  forall s: stream_t do
    held[s] = held_by(s)
  end;

invariant "a chunk is free or held by exactly one structure"
  forall c: chunk_t do
    (owner[c] = STREAMS -> references(c) = 0)
    & (owner[c] != STREAMS -> references(c) = 1)
  end;

