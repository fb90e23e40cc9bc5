// Pool manager

module pool_mgr
  import csi_agg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [31:0] stc,

  input  logic [STREAMS-1:0] cfg_enable,
  input  logic [STREAMS-1:0][7:0] cfg_quota,

  // chunk requests
  input  logic [RECEIVERS-1:0] alloc_req,
  input  logic [RECEIVERS-1:0][STREAM_BITS-1:0] alloc_stream,
  input  logic [RECEIVERS-1:0] alloc_link,
  input  logic [RECEIVERS-1:0][CHUNK_BITS-1:0] alloc_link_chunk,
  output logic [RECEIVERS-1:0] alloc_grant,
  output logic [RECEIVERS-1:0] alloc_deny,
  output logic [CHUNK_BITS-1:0] alloc_chunk,

  // line commits and drops
  input  logic [RECEIVERS-1:0] line_req,
  input  logic [RECEIVERS-1:0] line_commit,
  input  logic [RECEIVERS-1:0][STREAM_BITS-1:0] line_stream,
  input  logic [RECEIVERS-1:0][CHUNK_BITS-1:0] line_head,
  input  logic [RECEIVERS-1:0][COUNT_BITS-1:0] line_chunks,
  input  logic [RECEIVERS-1:0] line_spare,
  input  logic [RECEIVERS-1:0][CHUNK_BITS-1:0] line_spare_chunk,
  input  logic [RECEIVERS-1:0][CHUNK_BITS-1:0] line_tail,
  input  logic [RECEIVERS-1:0][LENGTH_BITS-1:0] line_length,
  output logic [RECEIVERS-1:0] line_ack,

  // frame markers
  input  logic [RECEIVERS-1:0] marker_valid,
  input  logic [RECEIVERS-1:0] marker_end,
  input  logic [RECEIVERS-1:0][STREAMS-1:0] marker_streams,

  // reader
  input  logic read_pop,
  input  logic read_eof_sent,
  input  logic read_advance,
  input  logic [CHUNK_BITS-1:0] read_advance_chunk,
  input  logic read_clear_start,
  input  logic [STREAM_BITS-1:0] read_stream,
  input  logic [CHUNK_BITS-1:0] next_query,
  output logic [CHUNK_BITS-1:0] next_result,
  input  logic [STREAMS-1:0] read_busy,
  input  logic release_valid,
  input  logic [CHUNK_BITS-1:0] release_chunk,
  input  logic [STREAM_BITS-1:0] release_stream,

  // stream queues
  output queue_entry_t [STREAMS-1:0][QUEUE_DEPTH-1:0] queue,
  output logic [STREAMS-1:0][2:0] queue_count,
  output logic [STREAMS-1:0] draining,
  output logic [STREAMS-1:0] head_dropped,

  // status and events
  output logic [7:0] pool_free,
  output logic [7:0] pool_held,
  output logic [STREAMS-1:0][7:0] stream_held,
  output logic [STREAMS-1:0][2:0] stream_queued,
  output logic [STREAMS-1:0] ev_line,
  output logic [STREAMS-1:0][1:0] ev_drop
);

  localparam int FREE_BITS = CHUNK_BITS + 1;

  // Free chunks, the chunk chain table and the count that each stream holds
  logic [POOL_CHUNKS-1:0] free_map;
  logic [FREE_BITS-1:0] free_count;
  logic [CHUNK_BITS-1:0] next_table [POOL_CHUNKS];
  logic [COUNT_BITS-1:0] held [STREAMS];

  assign next_result = next_table[next_query];

  // Find the lowest free chunk
  // It is taken from the registers alone, so it runs beside the request pick and the quota check.
  logic [CHUNK_BITS-1:0] lowest_free;

  always_comb begin
    lowest_free = '0;
    for (int c = POOL_CHUNKS - 1; c >= 0; c--) begin
      if (free_map[c]) begin
        lowest_free = CHUNK_BITS'(c);
      end
    end
  end

  // Check every chunk request against its quota and the free count from the start of the cycle
  logic [STREAMS-1:0] active;
  logic [RECEIVERS-1:0] alloc_ok;

  assign active = cfg_enable & ~draining;

  always_comb begin
    for (int r = 0; r < RECEIVERS; r++) begin
      alloc_ok[r] = free_count != '0 && held[alloc_stream[r]] < cfg_quota[alloc_stream[r]] && active[alloc_stream[r]];
    end
  end

  // Pick one chunk request, round robin
  logic [1:0] alloc_last;
  logic alloc_any;
  logic [1:0] alloc_pick;
  logic alloc_take;
  logic [STREAM_BITS-1:0] alloc_pick_stream;

  always_comb begin
    alloc_any = 1'b0;
    alloc_pick = '0;
    for (int offset = RECEIVERS; offset >= 1; offset--) begin
      logic [1:0] candidate;
      candidate = alloc_last + 2'(offset);
      if (alloc_req[candidate]) begin
        alloc_any = 1'b1;
        alloc_pick = candidate;
      end
    end
  end

  assign alloc_take = alloc_any && alloc_ok[alloc_pick];
  assign alloc_pick_stream = alloc_stream[alloc_pick];
  assign alloc_chunk = lowest_free;

  always_comb begin
    alloc_grant = '0;
    alloc_deny = '0;
    alloc_grant[alloc_pick] = alloc_take;
    alloc_deny[alloc_pick] = alloc_any && !alloc_ok[alloc_pick];
  end

  // Chunks on their way back, one chain per stream
  // A line operation puts its chunks in front of the stream's chain at once, so no writer waits for a return.
  logic [CHUNK_BITS-1:0] return_chunk [STREAMS];
  logic [COUNT_BITS-1:0] return_left [STREAMS];
  logic [STREAMS-1:0] return_busy;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      return_busy[s] = return_left[s] != '0;
    end
  end

  // Pick one line operation, round robin
  // The writer is answered at once and the operation is applied a cycle later from registers, so a stream with an
  // operation in flight counts as busy.
  logic [1:0] line_last;
  logic line_any;
  logic [1:0] line_pick;
  logic [STREAMS-1:0] line_blocked;

  logic op_valid;
  logic op_line_commit;
  logic [STREAM_BITS-1:0] op_stream;
  logic [CHUNK_BITS-1:0] op_head;
  logic [COUNT_BITS-1:0] op_chunks;
  logic op_spare;
  logic [CHUNK_BITS-1:0] op_spare_chunk;
  logic [CHUNK_BITS-1:0] op_tail;
  logic [LENGTH_BITS-1:0] op_length;

  always_comb begin
    line_blocked = '0;
    if (op_valid) begin
      line_blocked[op_stream] = 1'b1;
    end
  end

  always_comb begin
    line_any = 1'b0;
    line_pick = '0;
    for (int offset = RECEIVERS; offset >= 1; offset--) begin
      logic [1:0] candidate;
      candidate = line_last + 2'(offset);
      if (line_req[candidate] && !line_blocked[line_stream[candidate]]) begin
        line_any = 1'b1;
        line_pick = candidate;
      end
    end
  end

  always_comb begin
    line_ack = '0;
    line_ack[line_pick] = line_any;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= line_any;
    end
  end

  always_ff @(posedge clk) begin
    if (line_any) begin
      op_line_commit <= line_commit[line_pick];
      op_stream <= line_stream[line_pick];
      op_head <= line_head[line_pick];
      op_chunks <= line_chunks[line_pick];
      op_spare <= line_spare[line_pick];
      op_spare_chunk <= line_spare_chunk[line_pick];
      op_tail <= line_tail[line_pick];
      op_length <= line_length[line_pick];
    end
  end

  // Empty frame waiting for a queue slot
  // A frame end may find the queue full of lines, and frame markers are never dropped. Its header-only entry
  // waits here, later empty frames merge into it, and it enters the queue ahead of any later line.
  // late_start is the parity of the merged frame starts and reads 0 after an even number of them. The entry
  // carries late_pts_valid as well, which makes the reader load late_pts in that case too.
  logic [STREAMS-1:0] late_valid;
  logic [STREAMS-1:0] late_start;
  logic [STREAMS-1:0] late_pts_valid;
  logic [31:0] late_pts [STREAMS];

  // Commit the line if its queue has room and the stream is on, else drop it
  logic op_room;
  logic op_commit;
  logic op_drop;

  assign op_room = 4'(queue_count[op_stream]) + 4'(late_valid[op_stream]) < 4'(QUEUE_DEPTH) && active[op_stream];
  assign op_commit = op_valid && op_line_commit && op_room;
  assign op_drop = op_valid && !op_commit;

  // Drain one queued line of a disabled stream once its reads are done
  logic [STREAMS-1:0] drain_ready;
  logic drain_any;
  logic [STREAM_BITS-1:0] drain_stream;
  logic drain_step;
  queue_entry_t drain_entry;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      drain_ready[s] = draining[s] && queue_count[s] != '0 && !read_busy[s] && !return_busy[s];
    end
  end

  always_comb begin
    drain_any = 1'b0;
    drain_stream = '0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (drain_ready[s]) begin
        drain_any = 1'b1;
        drain_stream = STREAM_BITS'(s);
      end
    end
  end

  assign drain_step = drain_any && !line_any && !op_valid;
  assign drain_entry = queue[drain_stream][0];

  // Chunks that a line operation gives back: a dropped line with its spare, or the spare of a committed line
  // The writer links its spare behind its last chunk when it fetches it, so either is one chain.
  logic [CHUNK_BITS-1:0] op_return_head;
  logic [COUNT_BITS-1:0] op_return_count;
  logic op_return;

  assign op_return_head = op_drop ? op_head : op_spare_chunk;
  assign op_return_count = op_drop ? op_chunks + COUNT_BITS'(op_spare) : COUNT_BITS'(op_spare);
  assign op_return = op_valid && op_return_count != '0;

  // Release port: a read that has left E2 first, else one returned chunk, round robin between streams
  // A stream whose chain takes new chunks in this cycle returns none.
  logic [STREAM_BITS-1:0] return_turn;
  logic [STREAMS-1:0] return_ready;
  logic return_any;
  logic [STREAM_BITS-1:0] return_stream;
  logic free_valid;
  logic [CHUNK_BITS-1:0] free_chunk;
  logic [STREAM_BITS-1:0] free_stream;

  always_comb begin
    return_ready = return_busy;
    if (op_valid) begin
      return_ready[op_stream] = 1'b0;
    end
  end

  always_comb begin
    return_any = 1'b0;
    return_stream = '0;
    for (int offset = STREAMS; offset >= 1; offset--) begin
      logic [STREAM_BITS-1:0] candidate;
      candidate = return_turn + STREAM_BITS'(offset);
      if (return_ready[candidate]) begin
        return_any = 1'b1;
        return_stream = candidate;
      end
    end
  end

  always_comb begin
    free_valid = release_valid;
    free_chunk = release_chunk;
    free_stream = release_stream;
    if (!release_valid && return_any) begin
      free_valid = 1'b1;
      free_chunk = return_chunk[return_stream];
      free_stream = return_stream;
    end
  end

  // Update the free map and the chain table
  // A freed chunk joins the map at the end of the cycle, so it can be granted from the next cycle on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= '1;
      free_count <= FREE_BITS'(POOL_CHUNKS);
      for (int c = 0; c < POOL_CHUNKS; c++) begin
        next_table[c] <= '0;
      end
    end else begin
      if (alloc_take) begin
        free_map[lowest_free] <= 1'b0;
      end
      if (free_valid) begin
        free_map[free_chunk] <= 1'b1;
      end
      free_count <= free_count - FREE_BITS'(alloc_take) + FREE_BITS'(free_valid);

      if (alloc_take && alloc_link[alloc_pick]) begin
        next_table[alloc_link_chunk[alloc_pick]] <= lowest_free;
      end

      // Link the returned chunks in front of the chain still on its way back
      if (op_return && return_busy[op_stream]) begin
        next_table[op_tail] <= return_chunk[op_stream];
      end
    end
  end

  // Load and step the return slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_turn <= '0;
      for (int s = 0; s < STREAMS; s++) begin
        return_chunk[s] <= '0;
        return_left[s] <= '0;
      end
    end else begin
      if (!release_valid && return_any) begin
        return_turn <= return_stream;
        return_chunk[return_stream] <= next_table[return_chunk[return_stream]];
        return_left[return_stream] <= return_left[return_stream] - 1'b1;
      end

      if (op_return) begin
        return_chunk[op_stream] <= op_return_head;
        return_left[op_stream] <= return_left[op_stream] + op_return_count;
      end else if (drain_step && drain_entry.is_line) begin
        return_chunk[drain_stream] <= drain_entry.head;
        return_left[drain_stream] <= drain_entry.chunks;
      end
    end
  end

  // Chunks held by each stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        held[s] <= '0;
      end
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        logic grown;
        logic shrunk;
        grown = alloc_take && alloc_pick_stream == STREAM_BITS'(s);
        shrunk = free_valid && free_stream == STREAM_BITS'(s);
        if (grown && !shrunk) begin
          held[s] <= held[s] + 1'b1;
        end else if (shrunk && !grown) begin
          held[s] <= held[s] - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_last <= '0;
      line_last <= '0;
    end else begin
      if (alloc_any) begin
        alloc_last <= alloc_pick;
      end
      if (line_any) begin
        line_last <= line_pick;
      end
    end
  end

  // Frame markers per stream; a second writer on one stream only happens with a bad configuration
  logic [STREAMS-1:0] mark_start;
  logic [STREAMS-1:0] mark_end;

  always_comb begin
    mark_start = '0;
    mark_end = '0;
    for (int r = RECEIVERS - 1; r >= 0; r--) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (marker_valid[r] && marker_streams[r][s]) begin
          mark_start[s] = !marker_end[r];
          mark_end[s] = marker_end[r];
        end
      end
    end
  end

  // A disable completes once the stream holds nothing and no writer asks for it
  logic [STREAMS-1:0] drain_done;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      drain_done[s] = held[s] == '0 && !return_busy[s] && !read_busy[s] && !(op_valid && op_stream == STREAM_BITS'(s));
      for (int r = 0; r < RECEIVERS; r++) begin
        if ((alloc_req[r] && alloc_stream[r] == STREAM_BITS'(s)) || (line_req[r] && line_stream[r] == STREAM_BITS'(s))) begin
          drain_done[s] = 1'b0;
        end
      end
    end
  end

  // Stream queues
  logic [STREAMS-1:0] enabled_before;
  logic [STREAMS-1:0] start_pending;
  logic [31:0] start_pts [STREAMS];
  logic [STREAMS-1:0] end_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled_before <= '0;
    end else begin
      enabled_before <= cfg_enable;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
      queue_count <= '0;
      draining <= '0;
      start_pending <= '0;
      end_seen <= '0;
      late_valid <= '0;
      late_start <= '0;
      late_pts_valid <= '0;
      head_dropped <= '0;
      ev_line <= '0;
      ev_drop <= '0;
      for (int s = 0; s < STREAMS; s++) begin
        start_pts[s] <= '0;
        late_pts[s] <= '0;
      end
    end else begin
      head_dropped <= '0;
      ev_line <= '0;
      ev_drop <= '0;

      for (int s = 0; s < STREAMS; s++) begin
        queue_entry_t entries [QUEUE_DEPTH];
        logic [2:0] count;
        logic reader_here;
        logic commit_here;
        logic drop_here;
        logic drain_here;
        logic pop;
        logic [1:0] drops;
        logic waiting;
        logic late;

        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          entries[i] = queue[s][i];
        end
        count = queue_count[s];
        reader_here = read_stream == STREAM_BITS'(s);
        commit_here = op_commit && op_stream == STREAM_BITS'(s);
        drop_here = op_drop && op_stream == STREAM_BITS'(s);
        drain_here = drain_step && drain_stream == STREAM_BITS'(s);
        drops = 2'(drop_here) + 2'(drain_here && entries[0].is_line);
        late = 1'b0;

        // Reader updates to the head entry
        if (reader_here && read_clear_start) begin
          entries[0].frame_start = 1'b0;
          entries[0].pts_valid = 1'b0;
        end
        if (reader_here && read_advance) begin
          entries[0].head = read_advance_chunk;
          entries[0].chunks = entries[0].chunks - 1'b1;
        end

        // Pop the head; a line whose frame end came after its header went out leaves an EOF payload behind
        pop = (reader_here && read_pop) || drain_here;
        if (pop && !drain_here && entries[0].is_line && entries[0].frame_end && !read_eof_sent) begin
          entries[0].is_line = 1'b0;
          entries[0].frame_start = 1'b0;
          entries[0].pts_valid = 1'b0;
          pop = 1'b0;
        end
        if (pop) begin
          for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
            entries[i] = entries[i + 1];
          end
          entries[QUEUE_DEPTH-1] = '0;
          count = count - 1'b1;
        end

        // Move a waiting empty frame into the queue
        waiting = late_valid[s];
        if (waiting && count != 3'(QUEUE_DEPTH)) begin
          entries[count[1:0]] = '0;
          entries[count[1:0]].frame_start = late_start[s];
          entries[count[1:0]].pts_valid = late_pts_valid[s];
          entries[count[1:0]].pts = late_pts[s];
          entries[count[1:0]].frame_end = 1'b1;
          count = count + 1'b1;
          waiting = 1'b0;
        end

        // Frame end: attach to the last entry, queue a header-only payload, or let it wait
        if (mark_end[s] && !end_seen[s] && active[s]) begin
          if (start_pending[s] || count == '0 || waiting) begin
            if (count != 3'(QUEUE_DEPTH) && !waiting) begin
              entries[count[1:0]] = '0;
              entries[count[1:0]].frame_start = start_pending[s];
              entries[count[1:0]].pts_valid = start_pending[s];
              entries[count[1:0]].pts = start_pts[s];
              entries[count[1:0]].frame_end = 1'b1;
              count = count + 1'b1;
            end else begin
              late = 1'b1;
            end
          end else begin
            entries[2'(count - 1'b1)].frame_end = 1'b1;
          end
        end

        // Commit a line behind the others
        if (commit_here && count != 3'(QUEUE_DEPTH)) begin
          entries[count[1:0]] = '0;
          entries[count[1:0]].is_line = 1'b1;
          entries[count[1:0]].head = op_head;
          entries[count[1:0]].chunks = op_chunks;
          entries[count[1:0]].length = op_length;
          entries[count[1:0]].frame_start = start_pending[s];
          entries[count[1:0]].pts_valid = start_pending[s];
          entries[count[1:0]].pts = start_pts[s];
          count = count + 1'b1;
        end

        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          queue[s][i] <= entries[i];
        end
        queue_count[s] <= count;
        head_dropped[s] <= drain_here;
        ev_line[s] <= commit_here;
        ev_drop[s] <= drops;

        // Keep or merge the waiting empty frame
        if (!active[s]) begin
          late_valid[s] <= 1'b0;
        end else if (late) begin
          late_valid[s] <= 1'b1;
          late_start[s] <= (waiting && late_start[s]) ^ start_pending[s];
          late_pts_valid[s] <= (waiting && late_pts_valid[s]) || start_pending[s];
          if (start_pending[s]) begin
            late_pts[s] <= start_pts[s];
          end
        end else begin
          late_valid[s] <= waiting;
        end

        // Waiting frame start and the frame end filter
        if (!active[s]) begin
          start_pending[s] <= 1'b0;
        end else if (mark_start[s]) begin
          start_pending[s] <= 1'b1;
          start_pts[s] <= stc;
        end else if (commit_here || (mark_end[s] && !end_seen[s])) begin
          start_pending[s] <= 1'b0;
        end

        if (mark_start[s]) begin
          end_seen[s] <= 1'b0;
        end else if (mark_end[s] && active[s]) begin
          end_seen[s] <= 1'b1;
        end

        // Disable drains the queue after the open payload
        // A pending enable waits for the drain, and only the reader and the writers see it then.
        if (enabled_before[s] && !cfg_enable[s]) begin
          draining[s] <= 1'b1;
        end else if (draining[s] && count == '0 && drain_done[s]) begin
          draining[s] <= 1'b0;
        end
      end
    end
  end

  // Check the pool bookkeeping in simulation
  logic [FREE_BITS:0] accounted;

  always_comb begin
    accounted = (FREE_BITS+1)'(free_count);
    for (int s = 0; s < STREAMS; s++) begin
      accounted = accounted + (FREE_BITS+1)'(held[s]);
    end
  end

  // The linter would read the reset in these checks as a synchronous use of an asynchronous one
  // verilator lint_off SYNCASYNCNET
  grant_is_free: assert property (@(posedge clk) disable iff (!rst_n) alloc_take |-> free_map[lowest_free]);
  release_was_held: assert property (@(posedge clk) disable iff (!rst_n) free_valid |-> !free_map[free_chunk]);

  // Skip the check while the counts are unknown, which they are before the first reset
  chunks_conserved: assert property (@(posedge clk) disable iff (!rst_n || $isunknown(accounted)) accounted == (FREE_BITS+1)'(POOL_CHUNKS));
  // verilator lint_on SYNCASYNCNET

  // Status
  logic [COUNT_BITS-1:0] held_total;

  always_comb begin
    held_total = '0;
    for (int s = 0; s < STREAMS; s++) begin
      held_total = held_total + held[s];
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      logic [2:0] lines;
      lines = '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (3'(i) < queue_count[s] && queue[s][i].is_line) begin
          lines = lines + 1'b1;
        end
      end
      stream_held[s] = held[s];
      stream_queued[s] = lines;
    end
  end

  assign pool_free = 8'(free_count);
  assign pool_held = held_total;

endmodule
