// Pool reader

module pool_reader
  import csi_agg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // configuration
  input  logic [STREAMS-1:0] cfg_enable,
  input  logic [STREAMS-1:0][3:0] cfg_ep,
  input  logic [STREAMS-1:0][9:0] cfg_maxpayload_words,

  // stream queues
  input  queue_entry_t [STREAMS-1:0][QUEUE_DEPTH-1:0] queue,
  input  logic [STREAMS-1:0][2:0] queue_count,
  input  logic [STREAMS-1:0] draining,
  input  logic [STREAMS-1:0] head_dropped,
  input  logic [STREAMS-1:0][1:0] ev_drop,

  // scheduler
  output logic [STREAMS-1:0] ready,
  input  logic grant,
  input  logic grant_start,
  input  logic [STREAM_BITS-1:0] grant_stream,
  output logic word_last,
  output logic [2:0] word_bytes,

  // queue updates
  output logic read_pop,
  output logic read_eof_sent,
  output logic read_advance,
  output logic [CHUNK_BITS-1:0] read_advance_chunk,
  output logic read_clear_start,
  output logic [STREAM_BITS-1:0] read_stream,
  output logic [CHUNK_BITS-1:0] next_query,
  input  logic [CHUNK_BITS-1:0] next_result,
  output logic [STREAMS-1:0] read_busy,

  // chunk release after the last read left the macro
  output logic release_valid,
  output logic [CHUNK_BITS-1:0] release_chunk,
  output logic [STREAM_BITS-1:0] release_stream,

  // E0 read command
  output logic [BANKS-1:0] read_enable,
  output logic [ROW_BITS-1:0] read_row,

  // E0 word description
  output logic e0_valid,
  output logic e0_header,
  output logic [1:0] e0_header_index,
  output logic e0_last,
  output logic [3:0] e0_keep,
  output logic [3:0] e0_ep,
  output logic [BANK_BITS-1:0] e0_bank,

  // header fields of the current payload
  output logic header_fid,
  output logic header_err,
  output logic [31:0] header_pts,
  output logic header_eof,

  // status
  output logic [STREAMS-1:0] stream_fid,
  output logic [STREAMS-1:0] ev_payload
);

  // Per-stream read position
  logic [STREAMS-1:0] started;
  logic [LENGTH_BITS-1:0] line_left [STREAMS];
  logic [WORD_BITS-1:0] word_index [STREAMS];
  logic [CHUNK_BITS-1:0] next_chunk [STREAMS];
  logic [STREAMS-1:0] next_valid;
  logic [STREAMS-1:0] fid;
  logic [31:0] pts [STREAMS];
  logic [STREAMS-1:0] err;

  // Payload state
  logic [STREAM_BITS-1:0] payload_stream;
  logic in_header;
  logic [1:0] header_index;
  logic header_only;
  logic [12:0] bytes_left;
  logic [3:0] payload_ep;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      ready[s] = cfg_enable[s] && !draining[s] && queue_count[s] != '0;
    end
  end

  // Describe the word that a grant would take
  queue_entry_t head_entry;
  logic [LENGTH_BITS-1:0] head_left;
  logic [WORD_BITS-1:0] head_index;
  logic data_grant;
  logic header_grant;
  logic line_end;
  logic chunk_end;
  logic data_last;

  assign head_entry = queue[payload_stream][0];
  assign head_left = started[payload_stream] ? line_left[payload_stream] : head_entry.length;
  assign head_index = word_index[payload_stream];
  assign data_grant = grant && !grant_start && !in_header;
  assign header_grant = grant && (grant_start || in_header);
  assign line_end = head_left <= LENGTH_BITS'(4);
  assign chunk_end = &head_index;
  assign data_last = bytes_left <= 13'd4;

  always_comb begin
    if (grant_start || in_header) begin
      word_last = !grant_start && header_only && header_index == 2'd2;
      word_bytes = 3'd4;
    end else begin
      word_last = data_last;
      word_bytes = data_last ? bytes_left[2:0] : 3'd4;
    end
  end

  // Start a payload: apply a waiting frame start and take the header fields
  queue_entry_t start_entry;
  logic apply_start;

  assign start_entry = queue[grant_stream][0];
  assign apply_start = start_entry.frame_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_stream <= '0;
      in_header <= 1'b0;
      header_index <= '0;
      header_only <= 1'b0;
      fid <= '0;
      err <= '0;
      header_fid <= 1'b0;
      header_err <= 1'b0;
    end else begin
      if (grant_start) begin
        payload_stream <= grant_stream;
        in_header <= 1'b1;
        header_index <= 2'd1;
        header_only <= !start_entry.is_line;
        header_fid <= fid[grant_stream] ^ apply_start;
        header_err <= err[grant_stream];
        fid[grant_stream] <= fid[grant_stream] ^ apply_start;
      end else if (header_grant) begin
        header_index <= header_index + 1'b1;
        in_header <= header_index != 2'd2;
      end

      for (int s = 0; s < STREAMS; s++) begin
        if (ev_drop[s] != '0) begin
          err[s] <= 1'b1;
        end else if (grant_start && grant_stream == STREAM_BITS'(s)) begin
          err[s] <= 1'b0;
        end
      end
    end
  end

  // Hold the endpoint for the whole payload
  // A register write lands between two words, and the endpoint of a payload must not change under it.
  always_ff @(posedge clk) begin
    if (grant_start) begin
      payload_ep <= cfg_ep[grant_stream];
    end
  end

  always_ff @(posedge clk) begin
    if (grant_start) begin
      header_pts <= start_entry.pts_valid ? start_entry.pts : pts[grant_stream];
    end
    if (grant_start && start_entry.pts_valid) begin
      pts[grant_stream] <= start_entry.pts;
    end
  end

  assign stream_fid = fid;

  // Check the PTS flag of the granted entry
  start_has_pts: assert property (@(posedge clk) disable iff (!rst_n) grant_start && apply_start |-> start_entry.pts_valid);
  line_pts_with_start: assert property (@(posedge clk) disable iff (!rst_n) grant_start && start_entry.is_line |-> start_entry.pts_valid == apply_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_payload <= '0;
    end else begin
      ev_payload <= '0;
      if (grant_start) begin
        ev_payload[grant_stream] <= 1'b1;
      end
    end
  end

  // Plan the payload while its header goes out: sum the queued lines up to the first boundary
  logic [LENGTH_BITS+1:0] plan_sum [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-2:0] plan_stop;
  logic [QUEUE_DEPTH-1:0] plan_end;
  logic [12:0] plan_max;
  logic plan_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_armed <= 1'b0;
    end else begin
      plan_armed <= grant_start && start_entry.is_line;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_armed) begin
      queue_entry_t entry [QUEUE_DEPTH];
      logic [QUEUE_DEPTH-1:0] used;
      logic [LENGTH_BITS+1:0] size [QUEUE_DEPTH];
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        entry[i] = queue[payload_stream][i];
        used[i] = 3'(i) < queue_count[payload_stream] && entry[i].is_line;
        size[i] = {2'b00, entry[i].length};
      end
      size[0] = {2'b00, head_left};

      for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
        plan_stop[i] <= !used[i + 1] || entry[i + 1].frame_start || entry[i].frame_end || entry[i].length[1:0] != 2'b00;
        plan_end[i] <= entry[i].frame_end;
      end
      plan_end[QUEUE_DEPTH-1] <= entry[QUEUE_DEPTH-1].frame_end;

      plan_sum[0] <= size[0];
      plan_sum[1] <= size[0] + size[1];
      plan_sum[2] <= size[0] + size[1] + size[2];
      plan_sum[3] <= (size[0] + size[1]) + (size[2] + size[3]);
      plan_max <= {1'b0, cfg_maxpayload_words[payload_stream], 2'b00} - 13'(HEADER_BYTES);
    end
  end

  // Cut the payload at its maximum size; EOF only if the frame end falls inside it
  logic plan_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_ready <= 1'b0;
    end else begin
      plan_ready <= plan_armed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bytes_left <= '0;
      header_eof <= 1'b0;
    end else if (grant_start && !start_entry.is_line) begin
      header_eof <= start_entry.frame_end;
    end else if (plan_ready) begin
      logic [LENGTH_BITS+1:0] total;
      logic frame_ends;
      total = plan_sum[3];
      frame_ends = plan_end[3];
      for (int i = QUEUE_DEPTH - 2; i >= 0; i--) begin
        if (plan_stop[i]) begin
          total = plan_sum[i];
          frame_ends = plan_end[i];
        end
      end
      if (total > {5'd0, plan_max}) begin
        bytes_left <= plan_max;
        header_eof <= 1'b0;
      end else begin
        bytes_left <= total[12:0];
        header_eof <= frame_ends;
      end
    end else if (data_grant) begin
      bytes_left <= bytes_left - 13'd4;
    end
  end

  // Queue updates for the granted word
  assign read_stream = grant_start ? grant_stream : payload_stream;
  assign read_pop = (grant_start && !start_entry.is_line) || (data_grant && line_end);
  assign read_eof_sent = grant_start || header_eof;
  assign read_advance = data_grant && !line_end && chunk_end;
  assign read_advance_chunk = next_chunk[payload_stream];
  assign read_clear_start = grant_start && start_entry.is_line && apply_start;

  // Advance the read position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= '0;
      next_valid <= '0;
      for (int s = 0; s < STREAMS; s++) begin
        line_left[s] <= '0;
        word_index[s] <= '0;
        next_chunk[s] <= '0;
      end
    end else begin
      if (!next_valid[payload_stream] && head_entry.is_line && queue_count[payload_stream] != '0) begin
        next_chunk[payload_stream] <= next_result;
        next_valid[payload_stream] <= 1'b1;
      end

      if (data_grant && line_end) begin
        started[payload_stream] <= 1'b0;
        word_index[payload_stream] <= '0;
        next_valid[payload_stream] <= 1'b0;
      end else if (data_grant) begin
        started[payload_stream] <= 1'b1;
        line_left[payload_stream] <= head_left - LENGTH_BITS'(4);
        word_index[payload_stream] <= head_index + 1'b1;
        if (chunk_end) begin
          next_valid[payload_stream] <= 1'b0;
        end
      end

      for (int s = 0; s < STREAMS; s++) begin
        if (head_dropped[s]) begin
          started[s] <= 1'b0;
          word_index[s] <= '0;
          next_valid[s] <= 1'b0;
        end
      end
    end
  end

  assign next_query = head_entry.head;

  // E0: read command and word description
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= '0;
      e0_valid <= 1'b0;
      e0_header <= 1'b0;
      e0_last <= 1'b0;
    end else begin
      read_enable <= '0;
      if (data_grant) begin
        read_enable[head_index[BANK_BITS-1:0]] <= 1'b1;
      end
      e0_valid <= grant;
      e0_header <= header_grant;
      e0_last <= grant && word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      read_row <= {head_entry.head, head_index[WORD_BITS-1:BANK_BITS]};
      e0_bank <= head_index[BANK_BITS-1:0];
      e0_header_index <= grant_start ? 2'd0 : header_index;
      e0_ep <= grant_start ? cfg_ep[grant_stream] : payload_ep;
      case (word_bytes)
        3'd1: e0_keep <= 4'b0001;
        3'd2: e0_keep <= 4'b0011;
        3'd3: e0_keep <= 4'b0111;
        default: e0_keep <= 4'b1111;
      endcase
    end
  end

  // Release a chunk once its last read has passed the read register
  logic [2:0] release_pending;
  logic [CHUNK_BITS-1:0] release_chunk_pipe [3];
  logic [STREAM_BITS-1:0] release_stream_pipe [3];
  logic [1:0] read_pending;
  logic [STREAM_BITS-1:0] read_pending_stream [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pending <= '0;
      read_pending <= '0;
    end else begin
      release_pending <= {release_pending[1:0], data_grant && (line_end || chunk_end)};
      read_pending <= {read_pending[0], data_grant};
    end
  end

  always_ff @(posedge clk) begin
    release_chunk_pipe[0] <= head_entry.head;
    release_stream_pipe[0] <= payload_stream;
    release_chunk_pipe[1] <= release_chunk_pipe[0];
    release_stream_pipe[1] <= release_stream_pipe[0];
    release_chunk_pipe[2] <= release_chunk_pipe[1];
    release_stream_pipe[2] <= release_stream_pipe[1];
    read_pending_stream[0] <= payload_stream;
    read_pending_stream[1] <= read_pending_stream[0];
  end

  assign release_valid = release_pending[2];
  assign release_chunk = release_chunk_pipe[2];
  assign release_stream = release_stream_pipe[2];

  // A stream is busy while its payload is open or one of its reads or releases is in flight
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      read_busy[s] = (in_header || plan_armed || plan_ready) && payload_stream == STREAM_BITS'(s);
      for (int i = 0; i < 3; i++) begin
        read_busy[s] = read_busy[s] || (release_pending[i] && release_stream_pipe[i] == STREAM_BITS'(s));
      end
      for (int i = 0; i < 2; i++) begin
        read_busy[s] = read_busy[s] || (read_pending[i] && read_pending_stream[i] == STREAM_BITS'(s));
      end
    end
  end

endmodule
