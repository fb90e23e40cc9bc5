// CSI aggregator reference model

package csi_agg_ref_pkg;

  typedef byte unsigned bytes_t[$];

  localparam int STREAMS = 8;
  localparam int RECEIVERS = 4;

  // Bound from the last lane word of a packet to its arrival in the core, in core cycles: the receive pipeline,
  // a two-stage pointer synchronizer with its edge and the writer. With FILL_LIMIT it makes the testbench's
  // bound of 23 cycles on a line's first USB word. The block takes up to 22 of them, for a line of one payload
  // byte whose second lane starts after its first, and 21 for every other line, which leaves one cycle for a
  // one-word USB stage in front of the link.
  localparam int RX_LATENCY = 17;

  // The interface lets the source time counter start anywhere from the first cycle after rst_core_n rises to
  // the first cycle out of the three-stage reset synchronizer, so its zero is known to within three cycles.
  localparam int STC_SLIP = 3;

  localparam int FILL_LIMIT = 6;
  localparam int GRANT_LIMIT = 6;
  localparam int QUEUE_ENTRIES = 4;

  // Register map
  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_POOL = 8'h01;
  localparam bit [7:0] ADDR_SOF = 8'h02;
  localparam bit [7:0] ADDR_STC = 8'h03;
  localparam bit [7:0] ADDR_SCRATCH = 8'h04;
  localparam bit [31:0] ID_VALUE = 32'h4353_4147;

  localparam int RX_PACKETS = 0;
  localparam int RX_ECC = 1;
  localparam int RX_CRC = 2;
  localparam int RX_UNMATCHED = 3;

  localparam int ST_CFG = 0;
  localparam int ST_QUOTA = 1;
  localparam int ST_QUANTUM = 2;
  localparam int ST_MAXPAYLOAD = 3;
  localparam int ST_LINES = 4;
  localparam int ST_DROPS = 5;
  localparam int ST_PAYLOADS = 6;
  localparam int ST_STATUS = 7;

  function automatic bit [7:0] rx_addr(int receiver, int offset);
    return 8'(8'h20 + 4 * receiver + offset);
  endfunction

  function automatic bit [7:0] stream_addr(int stream, int offset);
    return 8'(8'h40 + 8 * stream + offset);
  endfunction

  // Pseudo-random numbers, identical in every simulator
  bit [31:0] prng_state = 32'h1234_5678;

  function automatic void prng_seed(int unsigned seed);
    prng_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (prng_state == 0)
      prng_state = 32'h1;
  endfunction

  function automatic int unsigned prng();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 17;
    prng_state ^= prng_state << 5;
    return prng_state;
  endfunction

  function automatic int prng_range(int low, int high);
    return low + int'(prng() % (high - low + 1));
  endfunction

  // Header ECC
  localparam bit [23:0] PARITY_MASK[6] = '{
    24'hF12CB7, 24'hF2555B, 24'h749A6D, 24'hB8E38E, 24'hDF03F0, 24'hEFFC00
  };

  function automatic bit [5:0] ecc_parity(bit [23:0] data);
    bit [5:0] parity;
    for (int p = 0; p < 6; p++)
      parity[p] = ^(data & PARITY_MASK[p]);
    return parity;
  endfunction

  function automatic bit [5:0] ecc_column(int bit_index);
    bit [5:0] column;
    for (int p = 0; p < 6; p++)
      column[p] = PARITY_MASK[p][bit_index];
    return column;
  endfunction

  typedef enum int { ECC_CLEAN, ECC_CORRECTED, ECC_UNCORRECTABLE } ecc_result_t;

  // Decode a received header, correcting a single error
  function automatic ecc_result_t ecc_decode(bit [31:0] header, output bit [23:0] data);
    bit [5:0] syndrome;
    data = header[23:0];
    syndrome = header[29:24] ^ ecc_parity(header[23:0]);
    if (syndrome == 0)
      return ECC_CLEAN;
    if ($countones(syndrome) == 1)
      return ECC_CORRECTED;
    for (int i = 0; i < 24; i++)
      if (ecc_column(i) == syndrome) begin
        data[i] = !data[i];
        return ECC_CORRECTED;
      end
    return ECC_UNCORRECTABLE;
  endfunction

  // CRC-16 over payload bytes, reflected form
  function automatic bit [15:0] crc16(const ref bytes_t data);
    bit [15:0] crc = 16'hFFFF;
    for (int i = 0; i < data.size(); i++)
      for (int b = 0; b < 8; b++) begin
        bit feedback = crc[0] ^ data[i][b];
        crc = crc >> 1;
        if (feedback)
          crc ^= 16'h8408;
      end
    return crc;
  endfunction

  // Check the model's own codes against known values
  function automatic int self_test();
    bytes_t digits;
    bit [23:0] data;
    int failures = 0;
    for (int i = 0; i < 9; i++)
      digits.push_back(8'h31 + i);
    if (crc16(digits) != 16'h6F91)
      failures++;
    for (int i = 0; i < 30; i++)
      if (ecc_decode((32'h0012_3456 | {2'b00, ecc_parity(24'h12_3456), 24'h0}) ^ (32'h1 << i), data)
          != ECC_CORRECTED || data != 24'h12_3456)
        failures++;
    return failures;
  endfunction

  // Line contents carry their tag and serial number in the first bytes so
  // that a dropped line is recognised by the next one.
  function automatic bytes_t line_bytes(int tag, int serial, int length);
    bytes_t data;
    bit [31:0] hash = 32'h2545_F491 ^ (tag << 24) ^ (serial << 8);
    for (int i = 0; i < length; i++) begin
      hash ^= hash << 13;
      hash ^= hash >> 17;
      hash ^= hash << 5;
      data.push_back(hash[7:0]);
    end
    if (length > 0)
      data[0] = serial[7:0];
    if (length > 1)
      data[1] = {tag[3:0], serial[11:8]};
    return data;
  endfunction

  // One packet as sent on the lanes of a receiver
  class csi_packet;
    int receiver;
    bit [1:0] vc;
    bit [5:0] dt;
    int word_count;
    bytes_t payload;
    bit [31:0] header_flip;
    bit crc_bad;
    bit sync_bad;
    bit across_release;
    bit overflow;
    int skew;
    int trailing;
    int gap = 4;
    realtime start_ns;
    int tag;
    int serial;

    bytes_t packet_bytes;
    longint start_cycle = -1;
    longint header_cycle = -1;
    longint end_cycle = -1;
    bit started;
    bit finished;
    bit uncertain;

    function bit is_long();
      return dt >= 6'h10;
    endfunction

    function bit [31:0] header_word();
      bit [23:0] data = {word_count[15:0], vc, dt};
      return {2'b00, ecc_parity(data), data};
    endfunction

    function void build();
      bit [31:0] header = header_word() ^ header_flip;
      packet_bytes.delete();
      for (int i = 0; i < 4; i++)
        packet_bytes.push_back(header[8*i +: 8]);
      if (is_long()) begin
        bit [15:0] crc = crc16(payload);
        if (crc_bad)
          crc ^= 16'h0001 << prng_range(0, 15);
        foreach (payload[i])
          packet_bytes.push_back(payload[i]);
        packet_bytes.push_back(crc[7:0]);
        packet_bytes.push_back(crc[15:8]);
      end
    endfunction
  endclass

  function automatic csi_packet make_short(int receiver, int vc, int dt, int value);
    csi_packet packet = new();
    packet.receiver = receiver;
    packet.vc = 2'(vc);
    packet.dt = 6'(dt);
    packet.word_count = value & 16'hFFFF;
    packet.build();
    return packet;
  endfunction

  function automatic csi_packet make_line(int receiver, int vc, int dt, int tag, int serial, int length);
    csi_packet packet = new();
    packet.receiver = receiver;
    packet.vc = 2'(vc);
    packet.dt = 6'(dt);
    packet.word_count = length;
    packet.tag = tag;
    packet.serial = serial;
    packet.payload = line_bytes(tag, serial, length);
    packet.build();
    return packet;
  endfunction

  typedef struct {
    bit enable;
    int receiver;
    int vc;
    int dt;
    int endpoint;
    int quota;
    int quantum;
    int max_payload;
  } stream_config_t;

  function automatic bit [31:0] cfg_word(stream_config_t config_value);
    return {17'b0, 4'(config_value.endpoint), 6'(config_value.dt), 2'(config_value.vc),
            2'(config_value.receiver), config_value.enable};
  endfunction

  typedef enum int { ITEM_LINE, ITEM_FS, ITEM_FE } item_kind_t;

  class stream_item;
    item_kind_t kind;
    csi_packet packet;
    bit droppable;
    longint merge_due = -1;
  endclass

  typedef struct {
    longint grant_low;
    longint grant_high;
    bit err;
    bit checked;
  } header_record_t;

  typedef struct {
    longint low;
    longint high;
    bit required;
  } drop_record_t;

  // Cycles in which a queue entry may have entered and left its stream's queue
  typedef struct {
    longint enter_low;
    longint enter_high;
    longint leave_low;
    longint leave_high;
  } queue_entry_t;

  typedef struct {
    int low;
    int high;
  } count_range_t;

  class stream_model;
    int index;
    stream_item items[$];
    int offset;
    bit fid;
    bit pts_known;
    longint pts_low;
    longint pts_high;
    bit pts_seen;
    bit [31:0] pts_value;
    bit last_marker_fe = 1;
    header_record_t headers[$];
    drop_record_t drops[$];
    queue_entry_t entries[$];
    longint line_grant;
    int lines_delivered;
    int lines_maybe;
    int drops_sure;
    int drops_maybe;
    int payloads;
    bit disabling;
    longint disable_cycle;

    function new(int index);
      this.index = index;
    endfunction

    function void clear();
      items.delete();
      offset = 0;
      fid = 0;
      pts_known = 0;
      pts_seen = 0;
      last_marker_fe = 1;
      headers.delete();
      drops.delete();
      entries.delete();
      disabling = 0;
      clear_counts();
    endfunction

    function void clear_counts();
      lines_delivered = 0;
      lines_maybe = 0;
      drops_sure = 0;
      drops_maybe = 0;
      payloads = 0;
    endfunction
  endclass

  // Receiver packet record for the counter checks
  typedef struct {
    ecc_result_t ecc;
    bit usable;
    bit long_packet;
    bit crc_bad;
    bit unmatched;
    bit lost;
    bit overflow;
  } rx_record_t;

  class csi_agg_ref;
    stream_config_t config_table[STREAMS];
    stream_model streams[STREAMS];
    csi_packet rx_log[RECEIVERS][$];
    rx_record_t rx_records[RECEIVERS][$];
    longint core_release;
    longint stc_zero_low;
    longint stc_zero_high;
    longint steady_lag_worst;
    bit steady_lag_seen;
    int errors;
    int reported;
    bit trace;
    string run_name;

    // Figures
    int max_fill;
    int max_grant;

    function new();
      foreach (streams[s])
        streams[s] = new(s);
      reset_core(0);
    endfunction

    function void fail(string message);
      errors++;
      if (reported < 40)
        $display("BENCH FAIL %s", message);
      reported++;
    endfunction

    function void note(string message);
      $display("[model] %s", message);
    endfunction

    // Core reset: every stream, counter and configuration returns to reset
    function void reset_core(longint cycle);
      check_header_lag();
      steady_lag_seen = 0;
      foreach (config_table[s]) begin
        config_table[s] = '{enable: 0, receiver: 0, vc: 0, dt: 0, endpoint: 0,
                            quota: 0, quantum: 1024, max_payload: 1024};
        streams[s].clear();
      end

      // Keep packets still on their way as uncertain, since they may count after the reset
      foreach (rx_records[r]) begin
        csi_packet kept[$];
        rx_record_t kept_records[$];
        for (int i = 0; i < rx_log[r].size(); i++)
          if (!rx_log[r][i].finished || rx_log[r][i].end_cycle + RX_LATENCY >= cycle) begin
            rx_log[r][i].uncertain = 1;
            kept.push_back(rx_log[r][i]);
            kept_records.push_back(rx_records[r][i]);
          end
        rx_log[r] = kept;
        rx_records[r] = kept_records;
      end
    endfunction

    function void clear_rx_counts(int receiver);
      rx_records[receiver].delete();
      rx_log[receiver].delete();
    endfunction

    // The register value is in bytes with bits 1:0 zero, and values below 16 act as 16
    function int payload_limit(int stream);
      int limit = config_table[stream].max_payload & 12'hFFC;
      if (limit < 16)
        limit = 16;
      return limit;
    endfunction

    function int match_stream(int receiver, int vc, int dt);
      for (int s = 0; s < STREAMS; s++)
        if (config_table[s].enable && config_table[s].receiver == receiver &&
            config_table[s].vc == vc && config_table[s].dt == dt)
          return s;
      return -1;
    endfunction

    function int stream_of_endpoint(int endpoint);
      for (int s = 0; s < STREAMS; s++)
        if ((config_table[s].enable || streams[s].disabling) && config_table[s].endpoint == endpoint)
          return s;
      return -1;
    endfunction

    // A packet's header has arrived on the lanes
    function void packet_started(csi_packet packet, bit [STREAMS-1:0] drop_mask);
      rx_record_t record;
      bit [23:0] data;
      int vc;
      int dt;
      int word_count;
      record = '{ecc: ECC_CLEAN, usable: 1, long_packet: 0, crc_bad: 0, unmatched: 0, lost: 0, overflow: 0};
      rx_log[packet.receiver].push_back(packet);
      // A bad sync byte, or a burst already running when rst_rx_n released, gives no entry and no count
      if (packet.sync_bad || packet.across_release) begin
        record.lost = 1;
        record.usable = 0;
        rx_records[packet.receiver].push_back(record);
        return;
      end
      record.ecc = ecc_decode(packet.header_word() ^ packet.header_flip, data);
      if (record.ecc == ECC_UNCORRECTABLE) begin
        record.usable = 0;
        rx_records[packet.receiver].push_back(record);
        return;
      end
      vc = data[7:6];
      dt = data[5:0];
      word_count = data[23:8];
      record.long_packet = dt >= 'h10;
      if (dt == 0 || dt == 1) begin
        for (int s = 0; s < STREAMS; s++)
          if (config_table[s].enable && config_table[s].receiver == packet.receiver &&
              config_table[s].vc == vc)
            add_marker(s, dt == 0 ? ITEM_FS : ITEM_FE, packet);
      end
      else if (record.long_packet) begin
        int stream = match_stream(packet.receiver, vc, dt);
        record.crc_bad = packet.crc_bad || packet.overflow;
        record.unmatched = stream < 0;
        record.overflow = packet.overflow;
        if (stream >= 0) begin
          if (packet.overflow) begin
            streams[stream].drops_sure++;
            streams[stream].drops.push_back('{low: -1, high: -1, required: 1});
            packet_drop_window(stream, packet);
          end
          else if (packet.crc_bad) begin
            streams[stream].drops_maybe++;
            streams[stream].drops.push_back('{low: -1, high: -1, required: 0});
            packet_drop_window(stream, packet);
          end
          else if (word_count == 0) begin
            streams[stream].drops_sure++;
            streams[stream].drops.push_back('{low: -1, high: -1, required: 1});
            packet_drop_window(stream, packet);
          end
          else begin
            stream_item item = new();
            item.kind = ITEM_LINE;
            item.packet = packet;
            item.droppable = drop_mask[stream] || packet.uncertain;
            streams[stream].items.push_back(item);
            streams[stream].last_marker_fe = 0;
          end
        end
      end
      rx_records[packet.receiver].push_back(record);
    endfunction

    // Drop windows of packets are filled in when the packet ends
    csi_packet drop_packets[STREAMS][$];

    function void packet_drop_window(int stream, csi_packet packet);
      drop_packets[stream].push_back(packet);
    endfunction

    function void settle_drop_windows();
      foreach (streams[s]) begin
        int k = 0;
        foreach (streams[s].drops[d])
          if (streams[s].drops[d].low < 0 && k < drop_packets[s].size()) begin
            streams[s].drops[d].low = drop_packets[s][k].start_cycle;
            streams[s].drops[d].high = drop_packets[s][k].end_cycle + RX_LATENCY;
            k++;
          end
        drop_packets[s].delete();
      end
    endfunction

    function void add_marker(int stream, item_kind_t kind, csi_packet packet);
      stream_item item;
      stream_model state = streams[stream];
      // A frame end after a frame end is ignored by the block
      if (kind == ITEM_FE && state.last_marker_fe)
        return;
      item = new();
      item.kind = kind;
      item.packet = packet;
      state.items.push_back(item);
      state.last_marker_fe = kind == ITEM_FE;
    endfunction

    // Lines lost to a receive reset or a cut packet may or may not arrive
    function void packet_uncertain(csi_packet packet);
      packet.uncertain = 1;
      foreach (streams[s])
        foreach (streams[s].items[i])
          if (streams[s].items[i].packet == packet && streams[s].items[i].kind == ITEM_LINE &&
              !streams[s].items[i].droppable) begin
            streams[s].items[i].droppable = 1;
          end
    endfunction

    // Skip a line that did not arrive
    function void skip_line(int stream, string reason);
      stream_model state = streams[stream];
      stream_item item = state.items.pop_front();
      if (!item.droppable)
        fail($sformatf("stream %0d line seq %0d (tag %0d, %0d bytes) lost: %s", stream,
                       item.packet.serial, item.packet.tag, item.packet.word_count, reason));
      if (item.packet.uncertain) begin
        state.drops_maybe++;
        state.drops.push_back('{low: item.packet.start_cycle, high: item.packet.end_cycle + RX_LATENCY, required: 0});
      end
      else begin
        state.drops_sure++;
        state.drops.push_back('{low: item.packet.start_cycle, high: item.packet.end_cycle + RX_LATENCY, required: 1});
      end
    endfunction

    // Does the payload data at position start begin the given line
    bytes_t data;

    function bit line_prefix_matches(stream_item item, int start);
      int length = item.packet.payload.size();
      int count = data.size() - start;
      if (count > length)
        count = length;
      if (count > 4)
        count = 4;
      for (int i = 0; i < count; i++)
        if (data[start + i] != item.packet.payload[i])
          return 0;
      return 1;
    endfunction

    function string show_bytes(int start);
      string text = "";
      for (int i = start; i < start + 6 && i < data.size(); i++)
        text = {text, $sformatf("%02h ", data[i])};
      return text;
    endfunction

    function bit later_line_matches(int stream, int start);
      foreach (streams[stream].items[i])
        if (streams[stream].items[i].kind == ITEM_LINE &&
            line_prefix_matches(streams[stream].items[i], start))
          return 1;
      return 0;
    endfunction

    // First core cycle after rst_core_n rises
    function void core_released(longint cycle);
      core_release = cycle;
      stc_zero_low = cycle;
      stc_zero_high = cycle + STC_SLIP;
    endfunction

    // An STC read was sampled between the cycle of the request and the cycle in which the acknowledge was seen
    function void stc_read(bit [31:0] value, longint request_cycle, longint ack_cycle);
      if (request_cycle - longint'(value) > stc_zero_low)
        stc_zero_low = request_cycle - longint'(value);
      if (ack_cycle - longint'(value) < stc_zero_high)
        stc_zero_high = ack_cycle - longint'(value);
      if (stc_zero_low > stc_zero_high)
        fail($sformatf("STC reads %0d between cycles %0d and %0d, outside what the reset release at %0d allows",
                       value, request_cycle, ack_cycle, core_release));
    endfunction

    // Recheck the worst steady header against the zero as narrowed since
    function void check_header_lag();
      int lag;
      if (!steady_lag_seen)
        return;
      lag = int'(steady_lag_worst - stc_zero_high);
      if (lag > max_grant)
        max_grant = lag;
      if (lag > GRANT_LIMIT)
        fail($sformatf("a header appeared %0d cycles after its grant, limit %0d (STC zero at cycle %0d at the latest)",
                       lag, GRANT_LIMIT, stc_zero_high));
    endfunction

    // Check one payload seen on the link
    function void check_payload(int endpoint, const ref bit [31:0] words[$], const ref bit [3:0] keeps[$],
                                longint appear_cycle, longint ready_cycles, longint last_cycle);
      int stream;
      stream_model state;
      bit [7:0] header_bytes[12];
      bit hdr_fid;
      bit hdr_eof;
      bit hdr_err;
      bit [31:0] hdr_pts;
      bit [31:0] hdr_stc;
      bit [15:0] hdr_sof;
      longint grant_low;
      longint grant_high;
      int position;
      int limit;
      int total;
      bit new_frame;
      bit aborted;
      int last_length;
      string where;

      stream = stream_of_endpoint(endpoint);
      where = $sformatf("payload ep %0d at cycle %0d", endpoint, appear_cycle);
      if (stream < 0) begin
        fail($sformatf("%s: no enabled stream has this endpoint", where));
        return;
      end
      state = streams[stream];
      where = $sformatf("stream %0d %s", stream, where);

      if (words.size() < 3) begin
        fail($sformatf("%s: %0d words, shorter than the header", where, words.size()));
        return;
      end
      for (int i = 0; i < 12; i++)
        header_bytes[i] = words[i / 4][8 * (i % 4) +: 8];
      total = 4 * (words.size() - 1) + $countones(keeps[keeps.size() - 1]);
      data.delete();
      for (int i = 12; i < total; i++)
        data.push_back(words[i / 4][8 * (i % 4) +: 8]);
      if (keeps[2] != 4'hF)
        fail($sformatf("%s: header word 2 keep %b", where, keeps[2]));

      // Fixed header fields
      if (header_bytes[0] != 12)
        fail($sformatf("%s: HLE %0d", where, header_bytes[0]));
      if ((header_bytes[1] & 8'hBC) != 8'h8C)
        fail($sformatf("%s: BFH 0x%02h has wrong fixed bits", where, header_bytes[1]));
      hdr_fid = header_bytes[1][0];
      hdr_eof = header_bytes[1][1];
      hdr_err = header_bytes[1][6];
      hdr_pts = {header_bytes[5], header_bytes[4], header_bytes[3], header_bytes[2]};
      hdr_stc = {header_bytes[9], header_bytes[8], header_bytes[7], header_bytes[6]};
      hdr_sof = {header_bytes[11], header_bytes[10]};
      if (hdr_sof[15:11] != 0)
        fail($sformatf("%s: SOF bits 15:11 set (0x%04h)", where, hdr_sof));

      // Grant time from the source time counter, which also narrows the zero since no header appears before its grant
      grant_low = hdr_stc + stc_zero_low;
      if (grant_low > appear_cycle)
        fail($sformatf("%s: STC %0d lies after the header appeared", where, hdr_stc));
      else if (appear_cycle - hdr_stc < stc_zero_high)
        stc_zero_high = appear_cycle - hdr_stc;
      grant_high = hdr_stc + stc_zero_high;

      // Check the grant-to-link bound where usb_ready stayed high from the earliest possible grant
      if (ready_cycles >= appear_cycle - grant_low) begin
        int lag = int'(appear_cycle - grant_high);
        if (lag > max_grant)
          max_grant = lag;
        if (lag > GRANT_LIMIT)
          fail($sformatf("%s: header appeared %0d cycles after its grant, limit %0d (STC zero at cycle %0d at the latest)",
                         where, lag, GRANT_LIMIT, stc_zero_high));
        if (!steady_lag_seen || appear_cycle - hdr_stc > steady_lag_worst)
          steady_lag_worst = appear_cycle - hdr_stc;
        steady_lag_seen = 1;
      end
      check_sof(where, hdr_sof, grant_low - 1, appear_cycle);

      // Disabled streams send no new payload
      if (state.disabling && grant_low > state.disable_cycle + 2)
        fail($sformatf("%s: payload granted %0d cycles after the stream was disabled", where,
                       grant_low - state.disable_cycle));

      if (trace)
        note($sformatf("%s: FID %0d EOF %0d ERR %0d PTS %0d STC %0d, %0d data bytes%s", where, hdr_fid, hdr_eof,
                       hdr_err, hdr_pts, hdr_stc, total - 12,
                       total > 13 ? $sformatf(", first line byte %02h %02h", data[0], data[1]) : ""));
      limit = payload_limit(stream);
      if (total > limit)
        fail($sformatf("%s: %0d bytes, above the maximum payload of %0d", where, total, limit));
      state.payloads++;

      if (state.disabling) begin
        // Only the payload open at the disable write remains to check
        check_open_remainder(stream, hdr_fid, hdr_pts, where);
        state.headers.push_back('{grant_low: grant_low, grant_high: grant_high, err: hdr_err, checked: 0});
        return;
      end

      // Header-only payloads close a frame
      if (data.size() == 0) begin
        check_header_only(stream, hdr_fid, hdr_eof, hdr_pts, grant_low, grant_high, last_cycle, where);
        state.headers.push_back('{grant_low: grant_low, grant_high: grant_high, err: hdr_err, checked: 0});
        return;
      end

      // Walk frame markers ahead of the data
      new_frame = 0;
      if (state.offset == 0) begin
        while (state.items.size() > 0) begin
          stream_item item = state.items[0];
          if (item.kind == ITEM_LINE) begin
            if (line_prefix_matches(item, 0))
              break;
            skip_line(stream, $sformatf("%s starts with other data", where));
          end
          else if (item.kind == ITEM_FS) begin
            take_frame_start(stream, item);
            void'(state.items.pop_front());
            new_frame = 1;
          end
          else begin
            if (!later_line_matches(stream, 0))
              break;
            fail($sformatf("%s: frame end before this data was never closed by an EOF header", where));
            void'(state.items.pop_front());
          end
        end
      end

      check_fid_pts(stream, hdr_fid, hdr_pts, where);

      // Compare the data against the queued lines
      position = 0;
      aborted = 0;
      last_length = 0;
      while (position < data.size() && !aborted) begin
        stream_item item;
        int length;
        if (state.items.size() == 0 || state.items[0].kind != ITEM_LINE) begin
          fail($sformatf("%s: %0d data bytes at offset %0d with no line expected%s", where,
                         data.size() - position, position,
                         state.items.size() > 0 ? " before a frame marker" : ""));
          aborted = 1;
          break;
        end
        item = state.items[0];
        if (state.offset == 0 && !line_prefix_matches(item, position)) begin
          skip_line(stream, $sformatf("%s does not carry it at offset %0d (%s)", where, position,
                                      show_bytes(position)));
          continue;
        end
        if (state.offset == 0) begin
          state.lines_delivered++;
          state.line_grant = grant_low;
          clear_merge_due(stream);
        end
        length = item.packet.payload.size();
        while (state.offset < length && position < data.size()) begin
          if (data[position] != item.packet.payload[state.offset]) begin
            fail($sformatf("%s: byte %0d of line seq %0d is 0x%02h, expected 0x%02h", where,
                           state.offset, item.packet.serial, data[position],
                           item.packet.payload[state.offset]));
            aborted = 1;
            break;
          end
          state.offset++;
          position++;
        end
        if (aborted)
          break;
        if (state.offset == length) begin
          last_length = length;
          add_entry(stream, item.packet.end_cycle, item.packet.end_cycle + RX_LATENCY, state.line_grant, last_cycle);
          void'(state.items.pop_front());
          state.offset = 0;
          if (position < data.size() && length % 4 != 0)
            fail($sformatf("%s: continues past the end of a %0d-byte line", where, length));
        end
      end
      if (aborted) begin
        // Resynchronise on the next line
        if (state.items.size() > 0 && state.items[0].kind == ITEM_LINE)
          void'(state.items.pop_front());
        state.offset = 0;
      end

      // End-of-payload rules
      if (state.offset != 0 && total != limit)
        fail($sformatf("%s: ends inside a line at %0d bytes, below the maximum of %0d", where, total, limit));
      check_eof(stream, hdr_eof, grant_low, grant_high, total < limit && last_length % 4 == 0, where);
      state.headers.push_back('{grant_low: grant_low, grant_high: grant_high, err: hdr_err, checked: 0});
    endfunction

    // PTS is the counter one cycle after the writer takes the frame start
    function void pts_window(stream_item item, output longint low, output longint high);
      longint last_word = item.packet.finished ? item.packet.end_cycle : item.packet.header_cycle;
      low = item.packet.header_cycle - stc_zero_high;
      high = last_word + RX_LATENCY + 1 - stc_zero_low;
    endfunction

    function void take_frame_start(int stream, stream_item item);
      stream_model state = streams[stream];
      state.fid = !state.fid;
      state.pts_known = 1;
      state.pts_seen = 0;
      pts_window(item, state.pts_low, state.pts_high);
    endfunction

    function void check_fid_pts(int stream, bit hdr_fid, bit [31:0] hdr_pts, string where);
      stream_model state = streams[stream];
      if (hdr_fid != state.fid)
        fail($sformatf("%s: FID %0d, expected %0d", where, hdr_fid, state.fid));
      if (!state.pts_known)
        return;
      if (state.pts_seen) begin
        if (hdr_pts != state.pts_value)
          fail($sformatf("%s: PTS %0d changed within the frame (was %0d)", where, hdr_pts, state.pts_value));
      end
      else begin
        if (longint'(hdr_pts) < state.pts_low || longint'(hdr_pts) > state.pts_high)
          fail($sformatf("%s: PTS %0d outside %0d..%0d from the frame start arrival", where, hdr_pts,
                         state.pts_low, state.pts_high));
        state.pts_seen = 1;
        state.pts_value = hdr_pts;
      end
    endfunction

    // Skip lines that can drop and look at the next marker
    function int next_marker(int stream, int from = 0);
      for (int i = from; i < streams[stream].items.size(); i++)
        if (streams[stream].items[i].kind != ITEM_LINE)
          return i;
        else if (!streams[stream].items[i].droppable)
          return -1;
      return -2;
    endfunction

    function void check_eof(int stream, bit hdr_eof, longint grant_low, longint grant_high,
                            bit short_payload, string where);
      stream_model state = streams[stream];
      int marker;
      if (state.offset != 0) begin
        if (hdr_eof)
          fail($sformatf("%s: EOF set on a payload that ends inside a line", where));
        return;
      end
      marker = next_marker(stream);
      if (hdr_eof) begin
        if (marker < 0 || state.items[marker].kind != ITEM_FE) begin
          fail($sformatf("%s: EOF set but the frame has more lines", where));
          return;
        end
        if (!state.items[marker].packet.finished || state.items[marker].packet.header_cycle >= grant_high)
          fail($sformatf("%s: EOF set before the frame end arrived", where));
        for (int i = 0; i < marker; i++)
          skip_line(stream, $sformatf("%s closed the frame with EOF", where));
        void'(state.items.pop_front());
        return;
      end
      // EOF was due if the frame end had surely arrived at the grant
      if (marker >= 0 && state.items[marker].kind == ITEM_FE && marker == 0 &&
          state.items[marker].packet.finished &&
          state.items[marker].packet.header_cycle + RX_LATENCY < grant_low)
        fail($sformatf("%s: EOF missing, the frame end arrived %0d cycles before the grant", where,
                       grant_low - state.items[marker].packet.header_cycle));
      // A queued line must extend a short payload
      if (short_payload && state.items.size() > 0 && state.items[0].kind == ITEM_LINE &&
          !state.items[0].droppable && state.items[0].packet.finished &&
          state.items[0].packet.end_cycle + RX_LATENCY < grant_low)
        check_line_was_queued(stream, grant_low, where);
    endfunction

    function void check_line_was_queued(int stream, longint grant_low, string where);
      fail($sformatf("%s: ended below the maximum size although line seq %0d was complete %0d cycles before the grant",
                     where, streams[stream].items[0].packet.serial,
                     grant_low - streams[stream].items[0].packet.end_cycle));
    endfunction

    function void check_header_only(int stream, bit hdr_fid, bit hdr_eof, bit [31:0] hdr_pts,
                                    longint grant_low, longint grant_high, longint last_cycle, string where);
      stream_model state = streams[stream];
      stream_item frame_end;
      int marker;
      bit empty_frame = 0;
      if (!hdr_eof)
        fail($sformatf("%s: header-only payload without EOF", where));
      if (state.offset != 0) begin
        fail($sformatf("%s: header-only payload inside a line", where));
        return;
      end
      marker = next_marker(stream);
      if (marker < 0) begin
        fail($sformatf("%s: header-only payload with no frame marker queued", where));
        return;
      end
      for (int i = 0; i < marker; i++)
        skip_line(stream, $sformatf("%s closed the frame", where));
      if (state.items[0].kind == ITEM_FS) begin
        // Empty frame, possibly after dropped lines
        empty_frame = 1;
        check_merge_due(stream, state.items[0], where);
        take_frame_start(stream, state.items[0]);
        void'(state.items.pop_front());
        marker = next_marker(stream);
        if (marker < 0 || state.items[marker].kind != ITEM_FE) begin
          fail($sformatf("%s: header-only payload after a frame start that has lines", where));
          check_fid_pts(stream, hdr_fid, hdr_pts, where);
          return;
        end
        for (int i = 0; i < marker; i++)
          skip_line(stream, $sformatf("%s closed an empty frame", where));
      end
      if (!state.items[0].packet.finished || state.items[0].packet.header_cycle >= grant_high)
        fail($sformatf("%s: EOF payload granted before its frame end arrived", where));
      frame_end = state.items.pop_front();
      if (empty_frame)
        merge_empty_frames(stream, frame_end, hdr_fid, hdr_pts, grant_low, grant_high, where);
      check_fid_pts(stream, hdr_fid, hdr_pts, where);

      // Count the payload in the queue from the frame end that made it
      add_entry(stream, frame_end.packet.header_cycle, frame_end.packet.end_cycle + RX_LATENCY, grant_low, last_cycle);
    endfunction

    // A queue entry leaves no earlier than the grant of the first payload that reads it and no later than the
    // transfer of the last word that carries it. Only the entries just ahead of a new one can fill the queue.
    function void add_entry(int stream, longint enter_low, longint enter_high, longint leave_low, longint leave_high);
      stream_model state = streams[stream];
      state.entries.push_back('{enter_low: enter_low, enter_high: enter_high,
                                leave_low: leave_low, leave_high: leave_high});
      if (state.entries.size() > 2 * QUEUE_ENTRIES)
        void'(state.entries.pop_front());
    endfunction

    // Queue entries held in one cycle, counting only those surely there or all that may be
    function int queue_held(int stream, longint cycle, bit sure);
      int count = 0;
      foreach (streams[stream].entries[i]) begin
        queue_entry_t entry = streams[stream].entries[i];
        if (sure ? entry.enter_high < cycle && entry.leave_low > cycle
                 : entry.enter_low <= cycle && entry.leave_high >= cycle)
          count++;
      end
      return count;
    endfunction

    function bit queue_full_over(int stream, longint first, longint last, bit sure);
      for (longint cycle = first; cycle <= last; cycle++)
        if (queue_held(stream, cycle, sure) < QUEUE_ENTRIES)
          return 0;
      return 1;
    endfunction

    // Empty frames merge only into one that waits beside a full queue, and that one enters the queue as soon as
    // an entry leaves. The ports show an entry's commit and departure only to within a window (lines count when
    // committed, within RX_LATENCY of their end on the lanes, and leave between the grant that reads them and
    // their last word), so a later empty frame must merge where the queue was surely full from the first frame
    // end to its own, must not merge where the queue surely had room, and may do either only in between. The
    // header's FID and PTS then tell how many merged.
    function void merge_empty_frames(int stream, stream_item first_end, bit hdr_fid, bit [31:0] hdr_pts,
                                     longint grant_low, longint grant_high, string where);
      stream_model state = streams[stream];
      stream_item starts[$];
      bit timing_sure[$];
      longint first_low = first_end.packet.header_cycle;
      longint first_high = first_end.packet.end_cycle + RX_LATENCY;
      int position = 0;
      int sure = 0;
      bit chain_sure = 1;
      int merged;

      // List the empty frames that may have arrived while the first one waited
      forever begin
        int start = next_marker(stream, position);
        int finish;
        stream_item frame_end;
        longint end_low;
        longint end_high;
        bit waited_sure;
        if (start < 0 || state.items[start].kind != ITEM_FS)
          break;
        finish = next_marker(stream, start + 1);
        if (finish < 0 || state.items[finish].kind != ITEM_FE)
          break;
        frame_end = state.items[finish];
        if (!frame_end.packet.finished || frame_end.packet.header_cycle >= grant_high)
          break;
        end_low = frame_end.packet.header_cycle;
        end_high = frame_end.packet.end_cycle + RX_LATENCY;
        if (!may_wait_until(stream, first_low, first_high, end_low, end_high))
          break;
        waited_sure = queue_full_over(stream, first_low, end_high, 1);
        chain_sure &= start == position && finish == start + 1 && waited_sure;
        if (chain_sure)
          sure++;
        starts.push_back(state.items[start]);
        timing_sure.push_back(waited_sure);
        position = finish + 1;
      end

      // Pick the count that gives the header's FID and PTS
      merged = sure;
      for (int count = sure; count <= starts.size(); count++)
        if (merge_fits(stream, count, starts, hdr_fid, hdr_pts)) begin
          merged = count;
          break;
        end
      if (trace && starts.size() > 0)
        note($sformatf("%s: %0d more empty frames merged, %0d had to and %0d could", where, merged, sure,
                       starts.size()));

      // Frames left out whose lines may have dropped must not turn out empty later
      for (int count = merged; count < starts.size(); count++) begin
        if (!timing_sure[count])
          break;
        starts[count].merge_due = grant_low;
      end

      // Consume the merged frames
      for (int count = 0; count < merged; count++) begin
        while (state.items[0].kind == ITEM_LINE)
          skip_line(stream, $sformatf("%s merged an empty frame", where));
        take_frame_start(stream, state.items[0]);
        void'(state.items.pop_front());
        while (state.items[0].kind == ITEM_LINE)
          skip_line(stream, $sformatf("%s merged an empty frame", where));
        void'(state.items.pop_front());
      end
    endfunction

    // Could the first empty frame have found the queue full and still be waiting when a later frame end arrived
    function bit may_wait_until(int stream, longint first_low, longint first_high, longint end_low, longint end_high);
      longint from = end_low > first_low ? end_low : first_low;
      longint to = end_high < first_high ? end_high : first_high;

      // Check both frame ends in one cycle
      for (longint cycle = from; cycle <= to; cycle++)
        if (queue_held(stream, cycle, 0) >= QUEUE_ENTRIES)
          return 1;

      // Check a full queue from the latest first frame end to the earliest later one
      from = end_low > first_high + 1 ? end_low : first_high + 1;
      return from <= end_high && queue_full_over(stream, first_high, from, 0);
    endfunction

    function void check_merge_due(int stream, stream_item item, string where);
      if (item.merge_due >= 0)
        fail($sformatf("%s: empty frame %0d from cycle %0d was left out of the header-only payload granted near cycle %0d",
                       where, item.packet.word_count, item.packet.header_cycle, item.merge_due));
    endfunction

    // A delivered line shows that its frame was not empty, and no later frame could merge past it
    function void clear_merge_due(int stream);
      foreach (streams[stream].items[i])
        streams[stream].items[i].merge_due = -1;
    endfunction

    function bit merge_fits(int stream, int count, stream_item starts[$], bit hdr_fid, bit [31:0] hdr_pts);
      stream_model state = streams[stream];
      longint low = state.pts_low;
      longint high = state.pts_high;
      if (hdr_fid != (state.fid ^ count[0]))
        return 0;
      if (count > 0)
        pts_window(starts[count - 1], low, high);
      return longint'(hdr_pts) >= low && longint'(hdr_pts) <= high;
    endfunction

    // Data of a payload that was open when its stream was disabled
    function void check_open_remainder(int stream, bit hdr_fid, bit [31:0] hdr_pts, string where);
      stream_model state = streams[stream];
      int position = 0;
      while (state.offset == 0 && state.items.size() > 0 && state.items[0].kind == ITEM_FS) begin
        take_frame_start(stream, state.items[0]);
        void'(state.items.pop_front());
      end
      check_fid_pts(stream, hdr_fid, hdr_pts, where);
      while (position < data.size() && state.items.size() > 0) begin
        stream_item item = state.items[0];
        if (item.kind != ITEM_LINE) begin
          if (item.kind == ITEM_FS)
            fail($sformatf("%s: payload crosses a frame start after disable", where));
          void'(state.items.pop_front());
          continue;
        end
        if (state.offset == 0 && !line_prefix_matches(item, position)) begin
          void'(state.items.pop_front());
          continue;
        end
        if (state.offset == 0)
          state.lines_delivered++;
        while (state.offset < item.packet.payload.size() && position < data.size()) begin
          if (data[position] != item.packet.payload[state.offset]) begin
            fail($sformatf("%s: byte %0d of line seq %0d wrong after disable", where, state.offset,
                           item.packet.serial));
            return;
          end
          state.offset++;
          position++;
        end
        if (state.offset == item.packet.payload.size()) begin
          void'(state.items.pop_front());
          state.offset = 0;
        end
      end
      if (position < data.size())
        fail($sformatf("%s: %0d unexpected bytes after disable", where, data.size() - position));
    endfunction

    // Stream disable written: the open payload ends, the rest is dropped
    function void stream_disabled(int stream, longint cycle);
      streams[stream].disabling = 1;
      streams[stream].disable_cycle = cycle;
      config_table[stream].enable = 0;
    endfunction

    // The disable has completed: queued lines and markers are gone
    function void stream_flushed(int stream);
      stream_model state = streams[stream];
      int lines;
      foreach (state.items[i])
        if (state.items[i].kind == ITEM_LINE) begin
          lines++;
          state.drops_maybe++;
          state.lines_maybe++;
        end
      if (state.offset != 0)
        state.drops_maybe++;
      if (lines > 0)
        state.drops.push_back('{low: state.disable_cycle, high: state.disable_cycle + RX_LATENCY, required: 0});
      state.items.delete();
      state.entries.delete();
      state.offset = 0;
      state.disabling = 0;
      state.pts_seen = 0;
      state.last_marker_fe = 1;
      note($sformatf("stream %0d flushed %0d queued lines", stream, lines));
    endfunction

    // SOF history for the header check
    longint sof_cycles[$];
    int sof_base;

    function void sof_pulse(longint cycle);
      sof_cycles.push_back(cycle);
    endfunction

    function int sof_count_at(longint cycle);
      int count = 0;
      foreach (sof_cycles[i])
        if (sof_cycles[i] < cycle)
          count++;
      return count & 11'h7FF;
    endfunction

    function void check_sof(string where, bit [15:0] value, longint low, longint high);
      for (longint c = low; c <= high; c++)
        if (sof_count_at(c) == value[10:0] || sof_count_at(c + 1) == value[10:0])
          return;
      fail($sformatf("%s: SOF count %0d, expected %0d near the grant", where, value[10:0], sof_count_at(high)));
    endfunction

    // Lines that the block should have queued by now
    function bit work_pending(longint cycle);
      foreach (streams[s]) begin
        stream_item item;
        int i = 0;
        while (i < streams[s].items.size() && streams[s].items[i].kind == ITEM_FS)
          i++;
        if (i == streams[s].items.size())
          continue;
        item = streams[s].items[i];
        if (item.kind == ITEM_LINE && item.droppable)
          continue;
        if (item.packet.finished && item.packet.end_cycle + RX_LATENCY <= cycle)
          return 1;
      end
      return 0;
    endfunction

    function bit anything_pending();
      foreach (streams[s])
        if (streams[s].items.size() > 0)
          return 1;
      return 0;
    endfunction

    // Traffic has drained: whatever is still queued did not arrive
    function void drained(string context_name);
      foreach (streams[s]) begin
        stream_model state = streams[s];
        if (state.offset != 0) begin
          fail($sformatf("stream %0d: line seq %0d cut after %0d bytes (%s)", s,
                         state.items[0].packet.serial, state.offset, context_name));
          void'(state.items.pop_front());
          state.offset = 0;
        end
        while (state.items.size() > 0) begin
          if (state.items[0].kind == ITEM_LINE)
            skip_line(s, context_name);
          else begin
            if (state.items[0].kind == ITEM_FE)
              fail($sformatf("stream %0d: frame end %0d from cycle %0d never closed by an EOF payload (%s)", s,
                             state.items[0].packet.word_count, state.items[0].packet.header_cycle, context_name));
            else
              take_frame_start(s, state.items[0]);
            void'(state.items.pop_front());
          end
        end
      end
      settle_drop_windows();
      check_err_bits();
      check_header_lag();
    endfunction

    // Every ERR header has a drop behind it, and every sure drop is reported
    function void check_err_bits();
      foreach (streams[s]) begin
        stream_model state = streams[s];
        foreach (state.drops[d]) begin
          bit seen = 0;
          bit due = 0;
          if (!state.drops[d].required)
            continue;
          foreach (state.headers[h]) begin
            if (state.headers[h].grant_high < state.drops[d].low)
              continue;
            if (state.headers[h].err)
              seen = 1;
            if (state.headers[h].grant_low > state.drops[d].high) begin
              due = 1;
              break;
            end
          end
          if (due && !seen)
            fail($sformatf("stream %0d: a line dropped in cycles %0d..%0d set ERR in no header", s,
                           state.drops[d].low, state.drops[d].high));
        end
        foreach (state.headers[h]) begin
          bit found = 0;
          longint previous = h > 0 ? state.headers[h - 1].grant_low : -1;
          if (!state.headers[h].err || state.headers[h].checked)
            continue;
          foreach (state.drops[d])
            if (state.drops[d].low <= state.headers[h].grant_high && state.drops[d].high >= previous)
              found = 1;
          if (!found)
            fail($sformatf("stream %0d: ERR set in the header granted at %0d with no drop since the last header",
                           s, state.headers[h].grant_low));
        end

        // Keep the last header and the drops after it, since ERR may show in a later phase
        if (state.headers.size() > 0) begin
          header_record_t last = state.headers[state.headers.size() - 1];
          drop_record_t kept[$];
          foreach (state.drops[d])
            if (state.drops[d].high >= last.grant_low)
              kept.push_back(state.drops[d]);
          last.checked = 1;
          state.headers.delete();
          state.headers.push_back(last);
          state.drops = kept;
        end
      end
    endfunction

    // Expected counter ranges
    function count_range_t rx_count(int receiver, int which, bit high_half);
      count_range_t range = '{0, 0};
      for (int i = 0; i < rx_records[receiver].size(); i++) begin
        rx_record_t record = rx_records[receiver][i];
        bit hit;
        case (which)
          RX_PACKETS: hit = record.usable;
          RX_ECC: hit = high_half ? record.ecc == ECC_UNCORRECTABLE && !record.lost
                                  : record.ecc == ECC_CORRECTED && !record.lost;
          RX_CRC: hit = record.usable && record.long_packet && record.crc_bad;
          RX_UNMATCHED: hit = high_half ? record.overflow : record.usable && record.long_packet && record.unmatched;
          default: hit = 0;
        endcase

        // Only a packet that the bench cut by stopping the core clock may overflow a FIFO
        if (which == RX_UNMATCHED && high_half) begin
          if (hit) begin
            range.low++;
            range.high++;
          end
          continue;
        end

        // A packet cut by a reset may count anywhere or nowhere
        if (rx_log[receiver][i].uncertain)
          range.high++;
        else if (hit) begin
          range.high++;
          range.low++;
        end
      end
      return range;
    endfunction

    function count_range_t stream_count(int stream, int which);
      stream_model state = streams[stream];
      case (which)
        ST_LINES: return '{state.lines_delivered, state.lines_delivered + state.lines_maybe};
        ST_DROPS: return '{state.drops_sure, state.drops_sure + state.drops_maybe};
        ST_PAYLOADS: return '{state.payloads, state.payloads};
        default: return '{0, 0};
      endcase
    endfunction
  endclass

endpackage
