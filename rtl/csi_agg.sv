// csi_agg top

module csi_agg
  import csi_agg_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_rx,
  input  logic rst_rx_n,
  input  logic clk_reg,
  input  logic rst_reg_n,

  input  logic [127:0] lane_data,
  input  logic [7:0] lane_valid,

  output logic [31:0] usb_data,
  output logic [3:0] usb_keep,
  output logic [3:0] usb_ep,
  output logic usb_last,
  output logic usb_valid,
  input  logic usb_ready,
  input  logic usb_sof,

  input  logic reg_req,
  input  logic reg_we,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic scan_en,
  input  logic scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Local resets
  logic core_rst_n;
  logic rx_rst_n;
  logic reg_rst_n;

  reset_sync u_reset_core (.clk(clk_core), .rst_in_n(rst_core_n), .scan_mode(scan_mode), .rst_n(core_rst_n));
  reset_sync u_reset_rx (.clk(clk_rx), .rst_in_n(rst_rx_n), .scan_mode(scan_mode), .rst_n(rx_rst_n));
  reset_sync u_reset_reg (.clk(clk_reg), .rst_in_n(rst_reg_n), .scan_mode(scan_mode), .rst_n(reg_rst_n));

  // Foreign resets arrive as synchronized levels
  logic rx_rst_core;
  logic reg_rst_core;
  logic core_rst_rx;
  logic core_rst_reg;

  sync_2ff #(.WIDTH(1)) u_sync_rx_rst_core (.clk(clk_core), .rst_n(core_rst_n), .d(~rx_rst_n), .q(rx_rst_core));
  sync_2ff #(.WIDTH(1)) u_sync_reg_rst_core (.clk(clk_core), .rst_n(core_rst_n), .d(~reg_rst_n), .q(reg_rst_core));
  sync_2ff #(.WIDTH(1)) u_sync_core_rst_rx (.clk(clk_rx), .rst_n(rx_rst_n), .d(~core_rst_n), .q(core_rst_rx));

  // Take the core reset into the register port at once
  // A register acknowledge may already be crossing when the core reset falls, so the port must see the reset
  // before that acknowledge arrives. It is released through two clk_reg flops like the other levels.
  logic core_run_reg_n;

  reset_sync u_sync_core_rst_reg (.clk(clk_reg), .rst_in_n(core_rst_n), .scan_mode(scan_mode), .rst_n(core_run_reg_n));
  assign core_rst_reg = !core_run_reg_n;

  // Configuration and status
  logic [STREAMS-1:0] cfg_enable;
  logic [STREAMS-1:0][1:0] cfg_rx;
  logic [STREAMS-1:0][1:0] cfg_vc;
  logic [STREAMS-1:0][5:0] cfg_dt;
  logic [STREAMS-1:0][3:0] cfg_ep;
  logic [STREAMS-1:0][7:0] cfg_quota;
  logic [STREAMS-1:0][15:0] cfg_quantum;
  logic [STREAMS-1:0][9:0] cfg_maxpayload_words;
  logic [7:0] pool_free;
  logic [7:0] pool_held;
  logic [10:0] sof_count;
  logic [31:0] stc;
  logic [STREAMS-1:0][7:0] stream_held;
  logic [STREAMS-1:0][2:0] stream_queued;
  logic [STREAMS-1:0] stream_fid;
  logic [STREAMS-1:0] payload_open;
  logic [RECEIVERS-1:0] ev_rx_packet;
  logic [RECEIVERS-1:0] ev_ecc_corrected;
  logic [RECEIVERS-1:0] ev_ecc_uncorrectable;
  logic [RECEIVERS-1:0] ev_crc_error;
  logic [RECEIVERS-1:0] ev_unmatched;
  logic [RECEIVERS-1:0] ev_overflow;
  logic [STREAMS-1:0] ev_line;
  logic [STREAMS-1:0] ev_payload;
  logic [STREAMS-1:0][1:0] ev_drop;

  // Register port
  logic core_req;
  logic core_we;
  logic [7:0] core_addr;
  logic [31:0] core_wdata;
  logic core_done;
  logic [31:0] core_rdata;

  reg_if u_reg_if (
    .clk_reg(clk_reg),
    .rst_reg_n(reg_rst_n),
    .core_rst_reg(core_rst_reg),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .reg_rst_core(reg_rst_core),
    .scan_en(scan_en),
    .core_req(core_req),
    .core_we(core_we),
    .core_addr(core_addr),
    .core_wdata(core_wdata),
    .core_done(core_done),
    .core_rdata(core_rdata)
  );

  reg_file #(.POOL_CHUNKS(POOL_CHUNKS)) u_reg_file (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .req(core_req),
    .we(core_we),
    .addr(core_addr),
    .wdata(core_wdata),
    .done(core_done),
    .rdata(core_rdata),
    .cfg_enable(cfg_enable),
    .cfg_rx(cfg_rx),
    .cfg_vc(cfg_vc),
    .cfg_dt(cfg_dt),
    .cfg_ep(cfg_ep),
    .cfg_quota(cfg_quota),
    .cfg_quantum(cfg_quantum),
    .cfg_maxpayload_words(cfg_maxpayload_words),
    .pool_free(pool_free),
    .pool_held(pool_held),
    .sof_count(sof_count),
    .stc(stc),
    .stream_held(stream_held),
    .stream_queued(stream_queued),
    .stream_fid(stream_fid),
    .stream_payload_open(payload_open),
    .ev_rx_packet(ev_rx_packet),
    .ev_ecc_corrected(ev_ecc_corrected),
    .ev_ecc_uncorrectable(ev_ecc_uncorrectable),
    .ev_crc_error(ev_crc_error),
    .ev_unmatched(ev_unmatched),
    .ev_overflow(ev_overflow),
    .ev_line(ev_line),
    .ev_payload(ev_payload),
    .ev_drop(ev_drop)
  );

  // Receiver entries
  logic [RECEIVERS-1:0] entry_valid;
  logic [RECEIVERS-1:0] entry_pop;
  logic [RECEIVERS-1:0][2:0] entry_kind;
  logic [RECEIVERS-1:0] entry_flag;
  logic [RECEIVERS-1:0][31:0] entry_data;

  // Writer side of the pool
  logic [RECEIVERS-1:0] alloc_req;
  logic [RECEIVERS-1:0][STREAM_BITS-1:0] alloc_stream;
  logic [RECEIVERS-1:0] alloc_link;
  logic [RECEIVERS-1:0][CHUNK_BITS-1:0] alloc_link_chunk;
  logic [RECEIVERS-1:0] alloc_grant;
  logic [RECEIVERS-1:0] alloc_deny;
  logic [CHUNK_BITS-1:0] alloc_chunk;
  logic [RECEIVERS-1:0] line_req;
  logic [RECEIVERS-1:0] line_commit;
  logic [RECEIVERS-1:0][STREAM_BITS-1:0] line_stream;
  logic [RECEIVERS-1:0][CHUNK_BITS-1:0] line_head;
  logic [RECEIVERS-1:0][COUNT_BITS-1:0] line_chunks;
  logic [RECEIVERS-1:0] line_spare;
  logic [RECEIVERS-1:0][CHUNK_BITS-1:0] line_spare_chunk;
  logic [RECEIVERS-1:0][CHUNK_BITS-1:0] line_tail;
  logic [RECEIVERS-1:0][LENGTH_BITS-1:0] line_length;
  logic [RECEIVERS-1:0] line_ack;
  logic [RECEIVERS-1:0] marker_valid;
  logic [RECEIVERS-1:0] marker_end;
  logic [RECEIVERS-1:0][STREAMS-1:0] marker_streams;
  logic [RECEIVERS-1:0] write_valid;
  logic [RECEIVERS-1:0][BANK_BITS-1:0] write_bank;
  logic [RECEIVERS-1:0][ROW_BITS-1:0] write_row;
  logic [RECEIVERS-1:0][31:0] write_data;
  logic [RECEIVERS-1:0] write_accept;
  // Receiver 0, lanes 0 and 1
  csi_rx u_rx0 (
    .clk_rx(clk_rx),
    .rst_rx_n(rx_rst_n),
    .core_rst_rx(core_rst_rx),
    .lane_data(lane_data[31:0]),
    .lane_valid(lane_valid[1:0]),
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .rx_rst_core(rx_rst_core),
    .scan_en(scan_en),
    .entry_valid(entry_valid[0]),
    .entry_pop(entry_pop[0]),
    .entry_kind(entry_kind[0]),
    .entry_flag(entry_flag[0]),
    .entry_data(entry_data[0])
  );

  // Writers see a stream as off until its disable has completed
  logic [STREAMS-1:0] writer_enable;

  stream_writer #(.RECEIVER(2'd0)) u_writer0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .abort(rx_rst_core),
    .entry_valid(entry_valid[0]),
    .entry_pop(entry_pop[0]),
    .entry_kind(entry_kind[0]),
    .entry_flag(entry_flag[0]),
    .entry_data(entry_data[0]),
    .cfg_enable(writer_enable),
    .cfg_rx(cfg_rx),
    .cfg_vc(cfg_vc),
    .cfg_dt(cfg_dt),
    .alloc_req(alloc_req[0]),
    .alloc_stream(alloc_stream[0]),
    .alloc_link(alloc_link[0]),
    .alloc_link_chunk(alloc_link_chunk[0]),
    .alloc_grant(alloc_grant[0]),
    .alloc_deny(alloc_deny[0]),
    .alloc_chunk(alloc_chunk),
    .line_req(line_req[0]),
    .line_commit(line_commit[0]),
    .line_stream(line_stream[0]),
    .line_head(line_head[0]),
    .line_chunks(line_chunks[0]),
    .line_spare(line_spare[0]),
    .line_spare_chunk(line_spare_chunk[0]),
    .line_tail(line_tail[0]),
    .line_length(line_length[0]),
    .line_ack(line_ack[0]),
    .marker_valid(marker_valid[0]),
    .marker_end(marker_end[0]),
    .marker_streams(marker_streams[0]),
    .write_valid(write_valid[0]),
    .write_bank(write_bank[0]),
    .write_row(write_row[0]),
    .write_data(write_data[0]),
    .write_accept(write_accept[0]),
    .ev_rx_packet(ev_rx_packet[0]),
    .ev_ecc_corrected(ev_ecc_corrected[0]),
    .ev_ecc_uncorrectable(ev_ecc_uncorrectable[0]),
    .ev_crc_error(ev_crc_error[0]),
    .ev_unmatched(ev_unmatched[0]),
    .ev_overflow(ev_overflow[0])
  );
  // Receiver 1, lanes 2 and 3
  csi_rx u_rx1 (
    .clk_rx(clk_rx),
    .rst_rx_n(rx_rst_n),
    .core_rst_rx(core_rst_rx),
    .lane_data(lane_data[63:32]),
    .lane_valid(lane_valid[3:2]),
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .rx_rst_core(rx_rst_core),
    .scan_en(scan_en),
    .entry_valid(entry_valid[1]),
    .entry_pop(entry_pop[1]),
    .entry_kind(entry_kind[1]),
    .entry_flag(entry_flag[1]),
    .entry_data(entry_data[1])
  );

  stream_writer #(.RECEIVER(2'd1)) u_writer1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .abort(rx_rst_core),
    .entry_valid(entry_valid[1]),
    .entry_pop(entry_pop[1]),
    .entry_kind(entry_kind[1]),
    .entry_flag(entry_flag[1]),
    .entry_data(entry_data[1]),
    .cfg_enable(writer_enable),
    .cfg_rx(cfg_rx),
    .cfg_vc(cfg_vc),
    .cfg_dt(cfg_dt),
    .alloc_req(alloc_req[1]),
    .alloc_stream(alloc_stream[1]),
    .alloc_link(alloc_link[1]),
    .alloc_link_chunk(alloc_link_chunk[1]),
    .alloc_grant(alloc_grant[1]),
    .alloc_deny(alloc_deny[1]),
    .alloc_chunk(alloc_chunk),
    .line_req(line_req[1]),
    .line_commit(line_commit[1]),
    .line_stream(line_stream[1]),
    .line_head(line_head[1]),
    .line_chunks(line_chunks[1]),
    .line_spare(line_spare[1]),
    .line_spare_chunk(line_spare_chunk[1]),
    .line_tail(line_tail[1]),
    .line_length(line_length[1]),
    .line_ack(line_ack[1]),
    .marker_valid(marker_valid[1]),
    .marker_end(marker_end[1]),
    .marker_streams(marker_streams[1]),
    .write_valid(write_valid[1]),
    .write_bank(write_bank[1]),
    .write_row(write_row[1]),
    .write_data(write_data[1]),
    .write_accept(write_accept[1]),
    .ev_rx_packet(ev_rx_packet[1]),
    .ev_ecc_corrected(ev_ecc_corrected[1]),
    .ev_ecc_uncorrectable(ev_ecc_uncorrectable[1]),
    .ev_crc_error(ev_crc_error[1]),
    .ev_unmatched(ev_unmatched[1]),
    .ev_overflow(ev_overflow[1])
  );
  // Receiver 2, lanes 4 and 5
  csi_rx u_rx2 (
    .clk_rx(clk_rx),
    .rst_rx_n(rx_rst_n),
    .core_rst_rx(core_rst_rx),
    .lane_data(lane_data[95:64]),
    .lane_valid(lane_valid[5:4]),
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .rx_rst_core(rx_rst_core),
    .scan_en(scan_en),
    .entry_valid(entry_valid[2]),
    .entry_pop(entry_pop[2]),
    .entry_kind(entry_kind[2]),
    .entry_flag(entry_flag[2]),
    .entry_data(entry_data[2])
  );

  stream_writer #(.RECEIVER(2'd2)) u_writer2 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .abort(rx_rst_core),
    .entry_valid(entry_valid[2]),
    .entry_pop(entry_pop[2]),
    .entry_kind(entry_kind[2]),
    .entry_flag(entry_flag[2]),
    .entry_data(entry_data[2]),
    .cfg_enable(writer_enable),
    .cfg_rx(cfg_rx),
    .cfg_vc(cfg_vc),
    .cfg_dt(cfg_dt),
    .alloc_req(alloc_req[2]),
    .alloc_stream(alloc_stream[2]),
    .alloc_link(alloc_link[2]),
    .alloc_link_chunk(alloc_link_chunk[2]),
    .alloc_grant(alloc_grant[2]),
    .alloc_deny(alloc_deny[2]),
    .alloc_chunk(alloc_chunk),
    .line_req(line_req[2]),
    .line_commit(line_commit[2]),
    .line_stream(line_stream[2]),
    .line_head(line_head[2]),
    .line_chunks(line_chunks[2]),
    .line_spare(line_spare[2]),
    .line_spare_chunk(line_spare_chunk[2]),
    .line_tail(line_tail[2]),
    .line_length(line_length[2]),
    .line_ack(line_ack[2]),
    .marker_valid(marker_valid[2]),
    .marker_end(marker_end[2]),
    .marker_streams(marker_streams[2]),
    .write_valid(write_valid[2]),
    .write_bank(write_bank[2]),
    .write_row(write_row[2]),
    .write_data(write_data[2]),
    .write_accept(write_accept[2]),
    .ev_rx_packet(ev_rx_packet[2]),
    .ev_ecc_corrected(ev_ecc_corrected[2]),
    .ev_ecc_uncorrectable(ev_ecc_uncorrectable[2]),
    .ev_crc_error(ev_crc_error[2]),
    .ev_unmatched(ev_unmatched[2]),
    .ev_overflow(ev_overflow[2])
  );
  // Receiver 3, lanes 6 and 7
  csi_rx u_rx3 (
    .clk_rx(clk_rx),
    .rst_rx_n(rx_rst_n),
    .core_rst_rx(core_rst_rx),
    .lane_data(lane_data[127:96]),
    .lane_valid(lane_valid[7:6]),
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .rx_rst_core(rx_rst_core),
    .scan_en(scan_en),
    .entry_valid(entry_valid[3]),
    .entry_pop(entry_pop[3]),
    .entry_kind(entry_kind[3]),
    .entry_flag(entry_flag[3]),
    .entry_data(entry_data[3])
  );

  stream_writer #(.RECEIVER(2'd3)) u_writer3 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .abort(rx_rst_core),
    .entry_valid(entry_valid[3]),
    .entry_pop(entry_pop[3]),
    .entry_kind(entry_kind[3]),
    .entry_flag(entry_flag[3]),
    .entry_data(entry_data[3]),
    .cfg_enable(writer_enable),
    .cfg_rx(cfg_rx),
    .cfg_vc(cfg_vc),
    .cfg_dt(cfg_dt),
    .alloc_req(alloc_req[3]),
    .alloc_stream(alloc_stream[3]),
    .alloc_link(alloc_link[3]),
    .alloc_link_chunk(alloc_link_chunk[3]),
    .alloc_grant(alloc_grant[3]),
    .alloc_deny(alloc_deny[3]),
    .alloc_chunk(alloc_chunk),
    .line_req(line_req[3]),
    .line_commit(line_commit[3]),
    .line_stream(line_stream[3]),
    .line_head(line_head[3]),
    .line_chunks(line_chunks[3]),
    .line_spare(line_spare[3]),
    .line_spare_chunk(line_spare_chunk[3]),
    .line_tail(line_tail[3]),
    .line_length(line_length[3]),
    .line_ack(line_ack[3]),
    .marker_valid(marker_valid[3]),
    .marker_end(marker_end[3]),
    .marker_streams(marker_streams[3]),
    .write_valid(write_valid[3]),
    .write_bank(write_bank[3]),
    .write_row(write_row[3]),
    .write_data(write_data[3]),
    .write_accept(write_accept[3]),
    .ev_rx_packet(ev_rx_packet[3]),
    .ev_ecc_corrected(ev_ecc_corrected[3]),
    .ev_ecc_uncorrectable(ev_ecc_uncorrectable[3]),
    .ev_crc_error(ev_crc_error[3]),
    .ev_unmatched(ev_unmatched[3]),
    .ev_overflow(ev_overflow[3])
  );
  // Write crossbar
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0][ROW_BITS-1:0] bank_write_row;
  logic [BANKS-1:0][31:0] bank_write_data;

  write_xbar u_xbar (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_row(write_row),
    .write_data(write_data),
    .write_accept(write_accept),
    .bank_write(bank_write),
    .bank_row(bank_write_row),
    .bank_data(bank_write_data)
  );

  // Pool banks
  logic [BANKS-1:0] read_enable;
  logic [ROW_BITS-1:0] read_row;
  logic [BANKS-1:0][31:0] bank_read_data;
  pool_bank u_bank0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .write_enable(bank_write[0]),
    .write_row(bank_write_row[0]),
    .write_data(bank_write_data[0]),
    .read_enable(read_enable[0]),
    .read_row(read_row),
    .read_data(bank_read_data[0])
  );
  pool_bank u_bank1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .write_enable(bank_write[1]),
    .write_row(bank_write_row[1]),
    .write_data(bank_write_data[1]),
    .read_enable(read_enable[1]),
    .read_row(read_row),
    .read_data(bank_read_data[1])
  );
  pool_bank u_bank2 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .write_enable(bank_write[2]),
    .write_row(bank_write_row[2]),
    .write_data(bank_write_data[2]),
    .read_enable(read_enable[2]),
    .read_row(read_row),
    .read_data(bank_read_data[2])
  );
  pool_bank u_bank3 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .write_enable(bank_write[3]),
    .write_row(bank_write_row[3]),
    .write_data(bank_write_data[3]),
    .read_enable(read_enable[3]),
    .read_row(read_row),
    .read_data(bank_read_data[3])
  );
  pool_bank u_bank4 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .write_enable(bank_write[4]),
    .write_row(bank_write_row[4]),
    .write_data(bank_write_data[4]),
    .read_enable(read_enable[4]),
    .read_row(read_row),
    .read_data(bank_read_data[4])
  );
  pool_bank u_bank5 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .write_enable(bank_write[5]),
    .write_row(bank_write_row[5]),
    .write_data(bank_write_data[5]),
    .read_enable(read_enable[5]),
    .read_row(read_row),
    .read_data(bank_read_data[5])
  );
  pool_bank u_bank6 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .write_enable(bank_write[6]),
    .write_row(bank_write_row[6]),
    .write_data(bank_write_data[6]),
    .read_enable(read_enable[6]),
    .read_row(read_row),
    .read_data(bank_read_data[6])
  );
  pool_bank u_bank7 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .write_enable(bank_write[7]),
    .write_row(bank_write_row[7]),
    .write_data(bank_write_data[7]),
    .read_enable(read_enable[7]),
    .read_row(read_row),
    .read_data(bank_read_data[7])
  );
  // Pool manager
  queue_entry_t [STREAMS-1:0][QUEUE_DEPTH-1:0] queue;
  logic [STREAMS-1:0][2:0] queue_count;
  logic [STREAMS-1:0] draining;
  logic [STREAMS-1:0] head_dropped;
  logic read_pop;
  logic read_eof_sent;
  logic read_advance;
  logic [CHUNK_BITS-1:0] read_advance_chunk;
  logic read_clear_start;
  logic [STREAM_BITS-1:0] read_stream;
  logic [CHUNK_BITS-1:0] next_query;
  logic [CHUNK_BITS-1:0] next_result;
  logic [STREAMS-1:0] read_busy;
  logic release_valid;
  logic [CHUNK_BITS-1:0] release_chunk;
  logic [STREAM_BITS-1:0] release_stream;

  assign writer_enable = cfg_enable & ~draining;

  pool_mgr u_pool_mgr (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .stc(stc),
    .cfg_enable(cfg_enable),
    .cfg_quota(cfg_quota),
    .alloc_req(alloc_req),
    .alloc_stream(alloc_stream),
    .alloc_link(alloc_link),
    .alloc_link_chunk(alloc_link_chunk),
    .alloc_grant(alloc_grant),
    .alloc_deny(alloc_deny),
    .alloc_chunk(alloc_chunk),
    .line_req(line_req),
    .line_commit(line_commit),
    .line_stream(line_stream),
    .line_head(line_head),
    .line_chunks(line_chunks),
    .line_spare(line_spare),
    .line_spare_chunk(line_spare_chunk),
    .line_tail(line_tail),
    .line_length(line_length),
    .line_ack(line_ack),
    .marker_valid(marker_valid),
    .marker_end(marker_end),
    .marker_streams(marker_streams),
    .read_pop(read_pop),
    .read_eof_sent(read_eof_sent),
    .read_advance(read_advance),
    .read_advance_chunk(read_advance_chunk),
    .read_clear_start(read_clear_start),
    .read_stream(read_stream),
    .next_query(next_query),
    .next_result(next_result),
    .read_busy(read_busy | payload_open),
    .release_valid(release_valid),
    .release_chunk(release_chunk),
    .release_stream(release_stream),
    .queue(queue),
    .queue_count(queue_count),
    .draining(draining),
    .head_dropped(head_dropped),
    .pool_free(pool_free),
    .pool_held(pool_held),
    .stream_held(stream_held),
    .stream_queued(stream_queued),
    .ev_line(ev_line),
    .ev_drop(ev_drop)
  );

  // Scheduler
  logic [STREAMS-1:0] ready;
  logic credit;
  logic word_last;
  logic [2:0] word_bytes;
  logic grant;
  logic grant_start;
  logic [STREAM_BITS-1:0] grant_stream;

  sched_dwrr u_sched (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .ready(ready),
    .cfg_quantum(cfg_quantum),
    .credit(credit),
    .word_last(word_last),
    .word_bytes(word_bytes),
    .grant(grant),
    .grant_start(grant_start),
    .grant_stream(grant_stream),
    .payload_open(payload_open)
  );

  // Reader
  logic e0_valid;
  logic e0_header;
  logic [1:0] e0_header_index;
  logic e0_last;
  logic [3:0] e0_keep;
  logic [3:0] e0_ep;
  logic [BANK_BITS-1:0] e0_bank;
  logic header_fid;
  logic header_err;
  logic [31:0] header_pts;
  logic header_eof;

  pool_reader u_reader (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .cfg_enable(cfg_enable),
    .cfg_ep(cfg_ep),
    .cfg_maxpayload_words(cfg_maxpayload_words),
    .queue(queue),
    .queue_count(queue_count),
    .draining(draining),
    .head_dropped(head_dropped),
    .ev_drop(ev_drop),
    .ready(ready),
    .grant(grant),
    .grant_start(grant_start),
    .grant_stream(grant_stream),
    .word_last(word_last),
    .word_bytes(word_bytes),
    .read_pop(read_pop),
    .read_eof_sent(read_eof_sent),
    .read_advance(read_advance),
    .read_advance_chunk(read_advance_chunk),
    .read_clear_start(read_clear_start),
    .read_stream(read_stream),
    .next_query(next_query),
    .next_result(next_result),
    .read_busy(read_busy),
    .release_valid(release_valid),
    .release_chunk(release_chunk),
    .release_stream(release_stream),
    .read_enable(read_enable),
    .read_row(read_row),
    .e0_valid(e0_valid),
    .e0_header(e0_header),
    .e0_header_index(e0_header_index),
    .e0_last(e0_last),
    .e0_keep(e0_keep),
    .e0_ep(e0_ep),
    .e0_bank(e0_bank),
    .header_fid(header_fid),
    .header_err(header_err),
    .header_pts(header_pts),
    .header_eof(header_eof),
    .stream_fid(stream_fid),
    .ev_payload(ev_payload)
  );

  // Read mux and link
  logic mux_enable;
  logic [BANK_BITS-1:0] mux_select;
  logic [31:0] mux_data;

  bank_mux u_bank_mux (
    .clk(clk_core),
    .enable(mux_enable),
    .select(mux_select),
    .bank_data(bank_read_data),
    .data(mux_data)
  );

  packetizer u_packetizer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .grant(grant),
    .grant_start(grant_start),
    .e0_valid(e0_valid),
    .e0_header(e0_header),
    .e0_header_index(e0_header_index),
    .e0_last(e0_last),
    .e0_keep(e0_keep),
    .e0_ep(e0_ep),
    .e0_bank(e0_bank),
    .header_fid(header_fid),
    .header_err(header_err),
    .header_pts(header_pts),
    .header_eof(header_eof),
    .mux_enable(mux_enable),
    .mux_select(mux_select),
    .mux_data(mux_data),
    .usb_data(usb_data),
    .usb_keep(usb_keep),
    .usb_ep(usb_ep),
    .usb_last(usb_last),
    .usb_valid(usb_valid),
    .usb_ready(usb_ready),
    .usb_sof(usb_sof),
    .credit(credit),
    .stc(stc),
    .sof_count(sof_count)
  );

endmodule
