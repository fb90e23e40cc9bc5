// Stream writer

module stream_writer
  import csi_agg_pkg::*;
#(
  parameter logic [1:0] RECEIVER = 2'd0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic abort,

  // receiver entries
  input  logic entry_valid,
  output logic entry_pop,
  input  logic [2:0] entry_kind,
  input  logic entry_flag,
  input  logic [31:0] entry_data,

  // stream descriptors
  input  logic [STREAMS-1:0] cfg_enable,
  input  logic [STREAMS-1:0][1:0] cfg_rx,
  input  logic [STREAMS-1:0][1:0] cfg_vc,
  input  logic [STREAMS-1:0][5:0] cfg_dt,

  // chunk allocation
  output logic alloc_req,
  output logic [STREAM_BITS-1:0] alloc_stream,
  output logic alloc_link,
  output logic [CHUNK_BITS-1:0] alloc_link_chunk,
  input  logic alloc_grant,
  input  logic alloc_deny,
  input  logic [CHUNK_BITS-1:0] alloc_chunk,

  // line end
  output logic line_req,
  output logic line_commit,
  output logic [STREAM_BITS-1:0] line_stream,
  output logic [CHUNK_BITS-1:0] line_head,
  output logic [COUNT_BITS-1:0] line_chunks,
  output logic line_spare,
  output logic [CHUNK_BITS-1:0] line_spare_chunk,
  output logic [CHUNK_BITS-1:0] line_tail,
  output logic [LENGTH_BITS-1:0] line_length,
  input  logic line_ack,

  // frame markers
  output logic marker_valid,
  output logic marker_end,
  output logic [STREAMS-1:0] marker_streams,

  // pool writes
  output logic write_valid,
  output logic [BANK_BITS-1:0] write_bank,
  output logic [ROW_BITS-1:0] write_row,
  output logic [31:0] write_data,
  input  logic write_accept,

  // receiver events
  output logic ev_rx_packet,
  output logic ev_ecc_corrected,
  output logic ev_ecc_uncorrectable,
  output logic ev_crc_error,
  output logic ev_unmatched,
  output logic ev_overflow
);

  // Line state
  logic line_open;
  logic discard;
  logic [STREAM_BITS-1:0] stream;
  logic [LENGTH_BITS-1:0] length;
  logic [CHUNK_BITS-1:0] head;
  logic [CHUNK_BITS-1:0] current;
  logic have_current;
  logic [CHUNK_BITS-1:0] ahead;
  logic have_ahead;
  logic [COUNT_BITS-1:0] chunks;
  logic [WORD_BITS-1:0] word_index;
  logic chunk_full;
  logic op_pending;
  logic op_commit;

  // Decode the entry at the head of the receiver FIFO
  logic is_header;
  logic is_data;
  logic is_end;
  logic is_short;
  logic is_hdrerr;
  logic [7:0] data_id;
  logic [1:0] entry_vc;
  logic [5:0] entry_dt;
  logic [15:0] word_count;
  logic crc_good;
  logic overflow;

  assign is_header = entry_valid && entry_kind == ENTRY_HEADER;
  assign is_data = entry_valid && entry_kind == ENTRY_DATA;
  assign is_end = entry_valid && entry_kind == ENTRY_END;
  assign is_short = entry_valid && entry_kind == ENTRY_SHORT;
  assign is_hdrerr = entry_valid && entry_kind == ENTRY_HDRERR;
  assign data_id = entry_data[23:16];
  assign entry_vc = data_id[7:6];
  assign entry_dt = data_id[5:0];
  assign word_count = entry_data[15:0];
  assign crc_good = entry_data[0];
  assign overflow = entry_data[1];

  // Match streams on receiver, VC and DT
  logic [STREAMS-1:0] vc_match;
  logic [STREAMS-1:0] line_match;
  logic match_found;
  logic [STREAM_BITS-1:0] match_stream;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      vc_match[s] = cfg_enable[s] && cfg_rx[s] == RECEIVER && cfg_vc[s] == entry_vc;
      line_match[s] = vc_match[s] && cfg_dt[s] == entry_dt;
    end
  end

  always_comb begin
    match_found = 1'b0;
    match_stream = '0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (line_match[s]) begin
        match_found = 1'b1;
        match_stream = STREAM_BITS'(s);
      end
    end
  end

  // Drop the open line on abort, disable or a second line start
  logic stream_enabled;
  logic alloc_pending;
  logic kill_line;
  logic close_line;
  logic write_free;
  logic write_full;
  logic need_chunk;
  logic data_ready;

  assign stream_enabled = cfg_enable[stream];
  assign kill_line = line_open && !op_pending && !alloc_pending && (abort || !stream_enabled || is_header);
  assign close_line = line_open && !op_pending && !alloc_pending && is_end && !abort;
  assign write_free = !write_full;
  assign need_chunk = line_open && length != '0;
  assign data_ready = have_current && (!chunk_full || have_ahead) && write_free;

  // Pop entries while no line operation is waiting
  always_comb begin
    entry_pop = 1'b0;
    if (!op_pending && !abort && entry_valid) begin
      if (is_data) begin
        entry_pop = !line_open || discard || !need_chunk || data_ready;
      end else if (is_end) begin
        entry_pop = !line_open || close_line;
      end else if (is_header) begin
        entry_pop = !line_open;
      end else begin
        entry_pop = !line_open || !alloc_pending;
      end
    end
  end

  // Count receiver events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_rx_packet <= 1'b0;
      ev_ecc_corrected <= 1'b0;
      ev_ecc_uncorrectable <= 1'b0;
      ev_crc_error <= 1'b0;
      ev_unmatched <= 1'b0;
      ev_overflow <= 1'b0;
    end else begin
      ev_rx_packet <= entry_pop && (is_header || is_short);
      ev_ecc_corrected <= entry_pop && (is_header || is_short) && entry_flag;
      ev_ecc_uncorrectable <= entry_pop && is_hdrerr;
      ev_crc_error <= entry_pop && is_end && !crc_good;
      ev_unmatched <= entry_pop && is_header && !match_found;
      ev_overflow <= entry_pop && is_end && overflow;
    end
  end

  // Frame markers apply to every enabled stream of this receiver and VC
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_valid <= 1'b0;
      marker_end <= 1'b0;
      marker_streams <= '0;
    end else begin
      marker_valid <= entry_pop && is_short && (entry_dt == DT_FRAME_START || entry_dt == DT_FRAME_END) && |vc_match;
      marker_end <= entry_dt == DT_FRAME_END;
      marker_streams <= vc_match;
    end
  end

  // Track the open line
  logic word_taken;
  logic last_in_chunk;
  logic start_line;
  logic end_line;

  assign word_taken = entry_pop && is_data && line_open && need_chunk && !discard;
  assign last_in_chunk = &word_index;
  assign start_line = entry_pop && is_header && match_found;
  assign end_line = kill_line || close_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_open <= 1'b0;
      discard <= 1'b0;
      stream <= '0;
      length <= '0;
    end else begin
      if (start_line) begin
        line_open <= 1'b1;
        discard <= 1'b0;
        stream <= match_stream;
        length <= word_count;
      end else if (line_open && alloc_deny) begin
        discard <= 1'b1;
      end else if (end_line) begin
        line_open <= 1'b0;
        discard <= 1'b0;
      end
    end
  end

  // Request the first chunk, then keep one chunk fetched ahead
  logic want_chunk;

  assign want_chunk = line_open && need_chunk && !discard && !end_line && !op_pending && !have_ahead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_pending <= 1'b0;
      alloc_link <= 1'b0;
    end else begin
      if (alloc_grant || alloc_deny) begin
        alloc_pending <= 1'b0;
      end else if (want_chunk && !alloc_pending) begin
        alloc_pending <= 1'b1;
        alloc_link <= have_current;
      end
    end
  end

  assign alloc_req = alloc_pending;
  assign alloc_stream = stream;
  assign alloc_link_chunk = current;

  // Chunk chain of the open line; the writer moves into the spare chunk only when a word needs it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      current <= '0;
      have_current <= 1'b0;
      ahead <= '0;
      have_ahead <= 1'b0;
      chunk_full <= 1'b0;
      chunks <= '0;
      word_index <= '0;
    end else begin
      if (start_line || (op_pending && line_ack)) begin
        have_current <= 1'b0;
        have_ahead <= 1'b0;
        chunk_full <= 1'b0;
        chunks <= '0;
        word_index <= '0;
      end else begin
        if (alloc_grant && chunks == '0) begin
          head <= alloc_chunk;
          current <= alloc_chunk;
          have_current <= 1'b1;
          chunks <= COUNT_BITS'(1);
        end else if (alloc_grant) begin
          ahead <= alloc_chunk;
          have_ahead <= 1'b1;
        end

        if (word_taken && chunk_full) begin
          current <= ahead;
          have_ahead <= 1'b0;
          chunks <= chunks + 1'b1;
        end

        if (word_taken) begin
          word_index <= word_index + 1'b1;
          chunk_full <= last_in_chunk;
        end
      end
    end
  end

  // Commit or drop through the line port, one operation at a time
  logic good_line;

  assign good_line = crc_good && !overflow && !discard && length != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_pending <= 1'b0;
      op_commit <= 1'b0;
    end else begin
      if (op_pending && line_ack) begin
        op_pending <= 1'b0;
      end else if (close_line && !discard) begin
        op_pending <= 1'b1;
        op_commit <= good_line;
      end else if (kill_line && !discard) begin
        op_pending <= 1'b1;
        op_commit <= 1'b0;
      end else if (line_open && alloc_deny) begin
        op_pending <= 1'b1;
        op_commit <= 1'b0;
      end
    end
  end

  // Wait for the last word to reach its bank before the line changes hands
  assign line_req = op_pending && !write_valid;
  assign line_commit = op_commit;
  assign line_stream = stream;
  assign line_head = head;
  assign line_chunks = chunks;
  assign line_spare = have_ahead;
  assign line_spare_chunk = ahead;
  assign line_tail = have_ahead ? ahead : current;
  assign line_length = length;

  // Queue two words for the banks
  // The writer fills the queue from its own registers only, so the bank arbitration reaches neither the entry
  // pop nor the word registers. The accept only steps the read slot, and two slots keep one word a cycle.
  logic [1:0][BANK_BITS-1:0] slot_bank;
  logic [1:0][ROW_BITS-1:0] slot_row;
  logic [1:0][31:0] slot_data;
  logic slot_write;
  logic slot_read;

  always_ff @(posedge clk) begin
    if (word_taken) begin
      slot_bank[slot_write] <= word_index[BANK_BITS-1:0];
      slot_row[slot_write] <= {chunk_full ? ahead : current, word_index[WORD_BITS-1:BANK_BITS]};
      slot_data[slot_write] <= entry_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_write <= 1'b0;
      slot_read <= 1'b0;
      write_valid <= 1'b0;
      write_full <= 1'b0;
    end else begin
      if (word_taken) begin
        slot_write <= !slot_write;
      end
      if (write_accept) begin
        slot_read <= !slot_read;
      end
      if (word_taken && !write_accept) begin
        write_valid <= 1'b1;
        write_full <= write_valid;
      end else if (write_accept && !word_taken) begin
        write_valid <= write_full;
        write_full <= 1'b0;
      end
    end
  end

  assign write_bank = slot_bank[slot_read];
  assign write_row = slot_row[slot_read];
  assign write_data = slot_data[slot_read];

endmodule
