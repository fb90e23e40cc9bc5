// CSI aggregator bench runs

  localparam realtime LINE_PERIOD = 44444.4;
  localparam int LINE_BYTES = 2560;
  localparam bit [5:0] DT_YUV422 = 6'h1E;
  localparam bit [5:0] DT_EMBEDDED = 6'h12;

  int frame_number;

  // Queue a frame of lines on one camera
  task automatic queue_frame(int receiver, int vc, int dt, int tag, int first_serial, int lines, int length,
                             realtime first_start, realtime period, bit with_markers = 1);
    if (with_markers)
      send(make_short(receiver, vc, 0, frame_number), first_start - 1500);
    for (int line = 0; line < lines; line++)
      send(make_line(receiver, vc, dt, tag, first_serial + line, length), first_start + line * period);
    if (with_markers)
      send(make_short(receiver, vc, 1, frame_number), first_start + (lines - 1) * period + 14000);
  endtask

  task automatic wait_until(realtime when);
    if ($realtime < when)
      #(when - $realtime);
  endtask

  function automatic void report_link(longint words, longint cycles);
    int permille = cycles > 0 ? int'((1000 * words) / cycles) : 0;
    $display("FIGURE link_permille %0d", permille);
    $display("[tb] busy periods: %0d words in %0d cycles", words, cycles);
    if (cycles == 0)
      model.fail("no busy period was measured");
    else if (permille < 995)
      model.fail($sformatf("link_permille %0d is below 995", permille));
  endfunction

  // Four 720p30 cameras, line bursts in phase
  task automatic test_workload();
    realtime start;
    longint load_words;
    longint load_cycles;
    int lines = 10;
    start_up();
    sof_period = 10000;
    for (int cam = 0; cam < 4; cam++)
      configure_stream(cam, camera(cam, 0, DT_YUV422, cam + 1, pool_chunks / 4, LINE_BYTES + 12));
    frame_number = 1;
    start = $realtime + 4000;
    for (int cam = 0; cam < 4; cam++)
      queue_frame(cam, 0, DT_YUV422, cam, 0, lines, LINE_BYTES, start, LINE_PERIOD);
    $display("[tb] %0d lines of %0d bytes per camera, in phase", lines, LINE_BYTES);

    // Load over whole line periods in steady state
    wait_until(start + LINE_PERIOD);
    load_words = words_sent;
    load_cycles = core_cycle;
    wait_until(start + 9 * LINE_PERIOD);
    load_words = words_sent - load_words;
    load_cycles = core_cycle - load_cycles;
    $display("FIGURE link_load_permille %0d", int'((1000 * load_words) / load_cycles));
    settle("workload");
    report_link(busy_words, busy_cycles);
    $display("FIGURE fill_cycles %0d", max_fill);
    $display("FIGURE header_lag_cycles %0d", model.max_grant);
    if (max_fill == 0)
      model.fail("fill latency was never measured");
  endtask

  bit [31:0] scratch_patterns[$] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0123_4567};

  // Registers: reset values, access types and back-to-back requests
  task automatic test_registers();
    bit [31:0] value;
    bit [31:0] dump[256];
    bit [31:0] stc_first;
    longint stc_cycle;
    sof_period = 1 << 30;
    start_up();

    // Check every reset value
    $display("[tb] reset values");
    for (int addr = 0; addr < 256; addr++) begin
      reg_read(8'(addr), dump[addr]);
      if (addr != ADDR_STC && dump[addr] !== reset_value(addr))
        model.fail($sformatf("register 0x%02h resets to 0x%08h, expected 0x%08h", addr, dump[addr],
                             reset_value(addr)));
    end

    // Count the source time counter
    reg_read(ADDR_STC, stc_first);
    stc_cycle = core_cycle;
    wait_core(500);
    reg_read(ADDR_STC, value);
    if (value - stc_first < 500 || value - stc_first > 500 + (core_cycle - stc_cycle - 500) + 40)
      model.fail($sformatf("STC advanced %0d in %0d core cycles", value - stc_first, core_cycle - stc_cycle));

    // Writes to unused and read-only addresses change nothing
    $display("[tb] unused and read-only addresses");
    for (int addr = 0; addr < 256; addr++)
      if (!writable(addr))
        reg_write(8'(addr), 32'hFFFF_FFFF);
    for (int addr = 0; addr < 256; addr++)
      if (addr != ADDR_STC) begin
        reg_read(8'(addr), value);
        if (value !== reset_value(addr))
          model.fail($sformatf("register 0x%02h reads 0x%08h after writes to read-only addresses", addr, value));
      end

    // Read and write every field, with a different value per stream
    $display("[tb] read-write fields");
    foreach (scratch_patterns[i]) begin
      reg_write(ADDR_SCRATCH, scratch_patterns[i]);
      expect_reg(ADDR_SCRATCH, scratch_patterns[i], "SCRATCH");
    end
    for (int s = 0; s < STREAMS; s++)
      for (int k = ST_CFG; k <= ST_MAXPAYLOAD; k++)
        reg_write(stream_addr(s, k), stream_pattern(s, k));
    for (int s = 0; s < STREAMS; s++)
      for (int k = ST_CFG; k <= ST_MAXPAYLOAD; k++)
        expect_reg(stream_addr(s, k), stream_pattern(s, k) & field_mask(k), "stream register");
    for (int s = 0; s < STREAMS; s++)
      for (int k = ST_CFG; k <= ST_MAXPAYLOAD; k++) begin
        reg_write(stream_addr(s, k), 32'hFFFF_FFFF);
        expect_reg(stream_addr(s, k), field_mask(k), "stream register all ones");
        reg_write(stream_addr(s, k), reset_value(stream_addr(s, k)));
      end
    expect_reg(ADDR_SCRATCH, scratch_patterns[scratch_patterns.size() - 1], "SCRATCH kept");

    // Counters count, saturate nowhere near here and clear on write
    $display("[tb] counters");
    counter_traffic();
    check_counters("counter traffic", 0);
    for (int r = 0; r < RECEIVERS; r++)
      for (int k = 0; k < 4; k++) begin
        reg_write(rx_addr(r, k), 32'h1);
        expect_reg(rx_addr(r, k), 0, "cleared receiver counter");
      end
    for (int s = 0; s < STREAMS; s++)
      for (int k = ST_LINES; k <= ST_PAYLOADS; k++) begin
        reg_write(stream_addr(s, k), 32'h0);
        expect_reg(stream_addr(s, k), 0, "cleared stream counter");
      end
    for (int r = 0; r < RECEIVERS; r++)
      model.clear_rx_counts(r);
    foreach (model.streams[s])
      model.streams[s].clear_counts();
    check_counters("after clear", 0);

    // SOF count wraps at 2048
    $display("[tb] SOF count");
    sof_period = 2;
    wait_until($realtime + 2049 * 3 * core_period);
    sof_period = 1 << 30;
    wait_core(8);
    reg_read(ADDR_SOF, value);
    if (value != (model.sof_cycles.size() & 11'h7FF))
      model.fail($sformatf("SOF reads %0d after %0d pulses", value, model.sof_cycles.size()));
    if (model.sof_cycles.size() < 2048)
      model.fail($sformatf("only %0d SOF pulses were sent", model.sof_cycles.size()));

    // A SOF pulse lands in the next header
    sof_period = 600;
    configure_stream(0, camera(0, 0, DT_YUV422, 9, pool_chunks / 2, 256));
    for (int line = 0; line < 6; line++)
      send(make_line(0, 0, DT_YUV422, 1, 100 + line, 200), $realtime + 1000 + line * 5000);
    settle("registers");
    counters_past_bit_10(0);
    counters_past_bit_10(4);

    // Slow host
    $display("[tb] slow host handshake");
    slow_host_access(0, ADDR_ID, 0, ID_VALUE, 3);
    slow_host_access(1, ADDR_SCRATCH, 32'h3C3C_C3C3, 0, 5);
    slow_host_access(0, ADDR_SCRATCH, 0, 32'h3C3C_C3C3, 1);

    sof_across_core_release();
  endtask

  // Over 1,024 short lines on four streams at once carry the line, payload and packet counters past bit 10
  task automatic counters_past_bit_10(int first_stream);
    localparam int LINES = 1100;
    bit [5:0] dt = first_stream == 0 ? DT_YUV422 : DT_EMBEDDED;
    $display("[tb] %0d lines on each of streams %0d to %0d", LINES, first_stream, first_stream + 3);
    for (int r = 0; r < RECEIVERS; r++)
      configure_stream(first_stream + r, camera(r, 2, dt, first_stream + r + 1, pool_chunks / 4, 1024));
    drop_mask = 8'hF << first_stream;
    for (int line = 0; line < LINES; line++)
      for (int r = 0; r < RECEIVERS; r++)
        send(make_line(r, 2, dt, first_stream + r, line, 4));
    drain($sformatf("%0d lines on streams %0d to %0d", LINES, first_stream, first_stream + 3));
    drop_mask = 0;
    for (int r = 0; r < RECEIVERS; r++)
      if (model.streams[first_stream + r].lines_delivered < 1024)
        model.fail($sformatf("stream %0d delivered only %0d lines", first_stream + r,
                             model.streams[first_stream + r].lines_delivered));
    check_counters($sformatf("counters past bit 10 on streams %0d to %0d", first_stream, first_stream + 3));
    pool_leak_check("counters past bit 10");
  endtask

  // Hold reg_req for some cycles after reg_ack rises. The acknowledge must stay high, with its read data,
  // until the request falls, and fall only after that.
  task automatic slow_host_access(bit write, bit [7:0] addr, bit [31:0] wdata, bit [31:0] expected, int hold);
    int waited = 0;
    @(posedge clk_reg);
    while (reg_ack === 1'b1)
      @(posedge clk_reg);
    #1;
    request_write = write;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1;

    // Wait for the acknowledge
    do begin
      @(posedge clk_reg);
      #1;
      waited++;
    end while (reg_ack !== 1'b1 && waited <= ACK_LIMIT + 1);
    if (reg_ack !== 1'b1)
      model.fail($sformatf("slow host: no reg_ack for 0x%02h", addr));

    // Keep the request up
    for (int cycle = 0; cycle < hold; cycle++) begin
      if (reg_ack !== 1'b1)
        model.fail($sformatf("slow host: reg_ack fell %0d cycles after rising while reg_req was still high", cycle));
      if (reg_rdata !== expected)
        model.fail($sformatf("slow host: reg_rdata 0x%08h for 0x%02h, expected 0x%08h", reg_rdata, addr, expected));
      @(posedge clk_reg);
      #1;
    end
    if (reg_ack !== 1'b1)
      model.fail("slow host: reg_ack fell before reg_req");

    // Drop the request and see the acknowledge follow
    reg_req = 0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      #1;
      waited++;
    end while (reg_ack === 1'b1 && waited <= ACK_LIMIT);
    if (reg_ack !== 1'b0 || reg_rdata !== 32'h0)
      model.fail($sformatf("slow host: reg_ack %b reg_rdata 0x%08h after reg_req fell", reg_ack, reg_rdata));
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
  endtask

  // The core reset release takes three clk_core cycles. Pulse usb_sof in the second cycle after the pin rises,
  // which must be ignored, and in the fifth, which must be counted.
  task automatic sof_across_core_release();
    bit [31:0] value;
    $display("[tb] SOF pulses across the core reset release");
    sof_manual = 1;
    @(posedge clk_core);
    #1;
    usb_sof = 0;
    rst_core_n = 0;
    #(RESET_MIN);

    // Release the pin just after an edge
    @(posedge clk_core);
    #2;
    rst_core_n = 1;

    // Pulse sampled by the second edge
    @(posedge clk_core);
    #1;
    usb_sof = 1;
    @(posedge clk_core);
    #1;
    usb_sof = 0;

    // Pulse sampled by the fifth edge
    repeat (2)
      @(posedge clk_core);
    #1;
    usb_sof = 1;
    @(posedge clk_core);
    #1;
    usb_sof = 0;
    model.sof_pulse(core_cycle);
    sof_manual = 0;
    sof_period = 1 << 30;

    wait_core(8);
    reg_read(ADDR_SOF, value);
    if (value != 1)
      model.fail($sformatf("SOF reads %0d after pulses in the second and fifth core cycles of the release, expected 1",
                           value));
  endtask

  function automatic bit writable(int addr);
    if (addr == ADDR_SCRATCH)
      return 1;
    if (addr >= 'h40 && addr < 'h80)
      return (addr - 'h40) % 8 <= ST_MAXPAYLOAD;
    return 0;
  endfunction

  function automatic bit [31:0] field_mask(int offset);
    case (offset)
      ST_CFG: return 32'h0000_7FFF;
      ST_QUOTA: return 32'h0000_00FF;
      ST_QUANTUM: return 32'h0000_FFFF;
      ST_MAXPAYLOAD: return 32'h0000_0FFC;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit [31:0] stream_pattern(int stream, int offset);
    bit [31:0] value = 32'h9E37_79B9 * (stream * 8 + offset + 1);
    // Keep streams disabled so no traffic starts
    if (offset == ST_CFG)
      value[0] = 0;
    return value;
  endfunction

  function automatic bit [31:0] reset_value(int addr);
    if (addr == ADDR_ID)
      return ID_VALUE;
    if (addr == ADDR_POOL)
      return {8'h0, 8'(pool_chunks - 1), 8'h0, 8'(pool_chunks)};
    if (addr >= 'h40 && addr < 'h80)
      case ((addr - 'h40) % 8)
        ST_QUANTUM: return 1024;
        ST_MAXPAYLOAD: return 1024;
        default: return 0;
      endcase
    return 0;
  endfunction

  // Packets that move every receiver and stream counter
  task automatic counter_traffic();
    for (int r = 0; r < RECEIVERS; r++)
      configure_stream(r, camera(r, r, DT_YUV422, r + 1, pool_chunks / 4, 1024));
    for (int r = 0; r < RECEIVERS; r++) begin
      csi_packet packet;
      send(make_short(r, r, 0, 7));
      for (int i = 0; i <= r; i++)
        send(make_line(r, r, DT_YUV422, r, i, 64 + 4 * i));
      packet = make_line(r, r, DT_YUV422, r, 50, 48);
      packet.header_flip = 32'h1 << (3 + r);
      packet.build();
      send(packet);
      packet = make_line(r, r, DT_YUV422, r, 60, 48);
      packet.header_flip = 32'h3 << (8 + r);
      packet.build();
      send(packet);
      packet = make_line(r, r, DT_YUV422, r, 70, 48);
      packet.crc_bad = 1;
      packet.build();
      send(packet);
      send(make_line(r, (r + 1) % 4, DT_YUV422, r, 80, 32));
      send(make_line(r, r, DT_YUV422, r, 0, 0));
      send(make_short(r, r, 1, 7));
    end
    drain("counter traffic");
  endtask

  // Status bounds while traffic runs
  task automatic check_status_bounds(int stream, string where);
    bit [31:0] value;
    reg_read(stream_addr(stream, ST_STATUS), value);
    if (value[7:0] > model.config_table[stream].quota)
      model.fail($sformatf("%s: stream %0d holds %0d chunks, quota %0d", where, stream, value[7:0],
                           model.config_table[stream].quota));
    if (value[10:8] > 4)
      model.fail($sformatf("%s: stream %0d queues %0d lines", where, stream, value[10:8]));
  endtask

  task automatic watch_pool(int stream, int count, string where);
    int free;
    int held;
    for (int i = 0; i < count; i++) begin
      check_status_bounds(stream, where);
      read_pool(free, held);
    end
  endtask

  // Staggered cameras, then a fast camera beside a slow one
  task automatic test_stagger();
    realtime start;
    start_up();
    for (int cam = 0; cam < 4; cam++)
      configure_stream(cam, camera(cam, cam, DT_YUV422, cam + 1, pool_chunks / 4, LINE_BYTES + 12));
    frame_number = 3;
    start = $realtime + 3000;
    for (int cam = 0; cam < 4; cam++)
      queue_frame(cam, cam, DT_YUV422, cam, 0, 4, LINE_BYTES, start + cam * LINE_PERIOD / 4, LINE_PERIOD);
    $display("[tb] four cameras a quarter line apart");
    settle("staggered phases");
    report_stagger();

    // Quotas keep a fast camera from starving a slow one
    $display("[tb] fast camera beside a slow one");
    for (int cam = 0; cam < 4; cam++)
      disable_stream(cam);
    wait_core(50);
    foreach (model.streams[s])
      if (model.streams[s].disabling)
        model.stream_flushed(s);
    configure_stream(4, camera(0, 1, DT_YUV422, 5, pool_chunks / 2, 512));
    configure_stream(5, camera(1, 2, DT_YUV422, 6, pool_chunks / 4, 512));
    drop_mask = 8'b0001_0000;
    ready_percent = 45;
    start = $realtime + 1000;
    for (int line = 0; line < 24; line++) begin
      csi_packet packet = make_line(0, 1, DT_YUV422, 4, line, 500);
      send(packet, start);
    end
    for (int line = 0; line < 12; line++)
      send(make_line(1, 2, DT_YUV422, 5, line, 500), start + line * 10000);
    watch_pool(4, 20, "fast camera");
    wait_until(start + 125000);
    ready_percent = 100;
    drain("fast and slow cameras");
    drop_mask = 0;
    if (model.streams[4].drops_sure == 0)
      model.fail("the fast camera never reached its quota");
    check_counters("fast and slow cameras");
    pool_leak_check("fast and slow cameras");
    check_quantum_shares();
    check_small_quanta_shares(6, 7);

    // Repeat with the larger quantum on stream 2, since the stream with the larger quantum starts most of its
    // payloads by a wrap
    check_small_quanta_shares(5, 2);
    check_shares_every_stream(0, '{1024, 512, 256, 768});
    check_shares_every_stream(4, '{256, 1024, 768, 512});
  endtask

  // Two streams that always have a line share the link by their quanta
  task automatic check_quantum_shares();
    stream_config_t value;
    realtime start;
    longint low_words;
    longint high_words;
    int ratio;
    $display("[tb] link shares by quantum");
    value = camera(2, 0, DT_YUV422, 7, pool_chunks / 2, 256);
    configure_stream(6, value);
    value = camera(3, 0, DT_YUV422, 8, pool_chunks / 2, 256);
    value.quantum = 3072;
    configure_stream(7, value);
    drop_mask = 8'b1100_0000;
    ready_percent = 60;
    start = $realtime + 1000;
    for (int line = 0; line < 48; line++) begin
      send(make_line(2, 0, DT_YUV422, 6, line, 1020), start);
      send(make_line(3, 0, DT_YUV422, 7, line, 1020), start);
    end
    wait_until(start + 20000);
    low_words = endpoint_words[7];
    high_words = endpoint_words[8];
    wait_until(start + 100000);
    low_words = endpoint_words[7] - low_words;
    high_words = endpoint_words[8] - high_words;
    ratio = low_words > 0 ? int'((100 * high_words) / low_words) : 0;
    $display("[tb] quanta 1024 and 3072 gave %0d and %0d words, ratio %0d.%02d", low_words, high_words,
             ratio / 100, ratio % 100);
    if (ratio < 250 || ratio > 350)
      model.fail($sformatf("link shares %0d and %0d words for quanta 1024 and 3072", low_words, high_words));
    ready_percent = 100;
    drain("link shares");
    drop_mask = 0;
    check_counters("link shares");
    pool_leak_check("link shares");
  endtask

  // Quanta far below the payload size leave the deficits negative for several visits, so most starts come
  // from repeated visits and wraps. Each stream must still get its quantum's share of the bytes. With R rounds,
  // a stream sends R times its quantum to within one maximum payload, which bounds the bytes of the
  // triple-quantum stream to three times the other's, plus or minus four maximum payloads.
  task automatic check_small_quanta_shares(int low_stream, int high_stream);
    localparam int PAYLOAD = 1032;
    stream_config_t value;
    realtime start;
    longint low_bytes;
    longint high_bytes;
    longint error;
    $display("[tb] link shares of streams %0d and %0d with quanta below the payload size", low_stream, high_stream);
    value = camera(2, 0, DT_YUV422, low_stream + 1, pool_chunks / 2, PAYLOAD);
    value.quantum = 256;
    configure_stream(low_stream, value);
    value = camera(3, 0, DT_YUV422, high_stream + 1, pool_chunks / 2, PAYLOAD);
    value.quantum = 768;
    configure_stream(high_stream, value);
    drop_mask = (8'b1 << low_stream) | (8'b1 << high_stream);
    ready_percent = 50;
    start = $realtime + 1000;
    for (int line = 0; line < 48; line++) begin
      send(make_line(2, 0, DT_YUV422, low_stream, 100 + line, PAYLOAD - 12), start);
      send(make_line(3, 0, DT_YUV422, high_stream, 100 + line, PAYLOAD - 12), start);
    end

    // Measure after the queues have filled
    wait_until(start + 30000);
    low_bytes = endpoint_words[low_stream + 1];
    high_bytes = endpoint_words[high_stream + 1];
    wait_until(start + 230000);
    low_bytes = 4 * (endpoint_words[low_stream + 1] - low_bytes);
    high_bytes = 4 * (endpoint_words[high_stream + 1] - high_bytes);
    error = high_bytes - 3 * low_bytes;
    $display("[tb] quanta 256 and 768 gave %0d and %0d bytes, off by %0d", low_bytes, high_bytes, error);
    if (error > 4 * PAYLOAD || error < -4 * PAYLOAD || low_bytes == 0)
      model.fail($sformatf("link shares %0d and %0d bytes for quanta 256 and 768", low_bytes, high_bytes));
    ready_percent = 100;
    drain("small quanta");
    drop_mask = 0;
    check_counters("small quanta");
    pool_leak_check("small quanta");
  endtask

  // Four streams, one per receiver, each always holding lines, share the link by their quanta. Payloads carry one
  // line each. The measuring window may cut a visit at each end, so every stream must get its quantum's share of
  // all bytes to within twice the largest quantum plus two maximum payloads.
  task automatic check_shares_every_stream(int first_stream, int quanta[4]);
    localparam int PAYLOAD = 256;
    stream_config_t value;
    realtime start;
    longint bytes[4];
    longint total;
    int quantum_sum;
    int quantum_max;
    int tolerance;
    $display("[tb] link shares of streams %0d to %0d", first_stream, first_stream + 3);
    quantum_sum = 0;
    quantum_max = 0;
    for (int r = 0; r < RECEIVERS; r++) begin
      value = camera(r, 3, first_stream == 0 ? DT_YUV422 : DT_EMBEDDED, first_stream + r + 1, pool_chunks / 4,
                     PAYLOAD);
      value.quantum = quanta[r];
      configure_stream(first_stream + r, value);
      quantum_sum += quanta[r];
      if (quanta[r] > quantum_max)
        quantum_max = quanta[r];
    end
    tolerance = 2 * (quantum_max + PAYLOAD);
    drop_mask = 8'hF << first_stream;
    start = $realtime + 1000;
    for (int line = 0; line < 130; line++)
      for (int r = 0; r < RECEIVERS; r++)
        send(make_line(r, 3, first_stream == 0 ? DT_YUV422 : DT_EMBEDDED, first_stream + r, 200 + line,
                       PAYLOAD - 12), start);

    // Measure after the queues have filled
    wait_until(start + 20000);
    for (int r = 0; r < RECEIVERS; r++)
      bytes[r] = endpoint_words[first_stream + r + 1];
    wait_until(start + 170000);
    total = 0;
    for (int r = 0; r < RECEIVERS; r++) begin
      bytes[r] = 4 * (endpoint_words[first_stream + r + 1] - bytes[r]);
      total += bytes[r];
    end
    for (int r = 0; r < RECEIVERS; r++) begin
      longint share = total * quanta[r] / quantum_sum;
      $display("[tb] stream %0d quantum %0d: %0d bytes, share %0d", first_stream + r, quanta[r], bytes[r], share);
      if (bytes[r] > share + tolerance || bytes[r] < share - tolerance)
        model.fail($sformatf("stream %0d with quantum %0d sent %0d of %0d bytes, expected %0d within %0d",
                             first_stream + r, quanta[r], bytes[r], total, share, tolerance));
    end
    drain($sformatf("link shares of streams %0d to %0d", first_stream, first_stream + 3));
    drop_mask = 0;
    check_counters("link shares of every stream");
    pool_leak_check("link shares of every stream");
  endtask

  longint stagger_words;
  longint stagger_cycles;

  function automatic void report_stagger();
    int permille = busy_cycles > 0 ? int'((1000 * busy_words) / busy_cycles) : 0;
    $display("[tb] staggered busy periods: %0d words in %0d cycles, %0d per mille", busy_words, busy_cycles, permille);
    if (permille < 995)
      model.fail($sformatf("staggered link_permille %0d is below 995", permille));
    $display("FIGURE fill_cycles %0d", max_fill);
  endfunction

  // Header errors, CRC errors, unmatched and short packets
  task automatic test_errors();
    int serial = 0;
    start_up();
    for (int r = 0; r < RECEIVERS; r++)
      configure_stream(r, camera(r, 1, 6'h2A, r + 1, pool_chunks / 4, 512));

    // Stream 5 matches what stream 1 matches, and the lower number must win
    configure_stream(5, camera(1, 1, 6'h2A, 12, pool_chunks / 4, 512));
    frame_number = 9;

    // Space the packets so that the link never limits the lines
    pace_gap = 100;
    for (int r = 0; r < RECEIVERS; r++)
      send(make_short(r, 1, 0, frame_number));

    // Every header bit alone, the two unchecked ECC bits too
    $display("[tb] single header errors at every bit");
    for (int position = 0; position < 32; position++) begin
      int r = position % RECEIVERS;
      csi_packet packet = make_line(r, 1, 6'h2A, r, serial++, 40 + position);
      packet.header_flip = 32'h1 << position;
      packet.trailing = position % 3;
      packet.build();
      send(packet);
    end

    // Double errors are never corrected
    $display("[tb] double header errors");
    for (int i = 0; i < 12; i++) begin
      int r = i % RECEIVERS;
      int first = prng_range(0, 29);
      int second = (first + prng_range(1, 29)) % 30;
      csi_packet packet = make_line(r, 1, 6'h2A, r, 900 + i, 32);
      packet.header_flip = (32'h1 << first) | (32'h1 << second);
      packet.build();
      send(packet);
    end

    // CRC errors, unmatched packets, empty lines and bad sync bytes
    $display("[tb] CRC errors, unmatched and short packets");
    for (int r = 0; r < RECEIVERS; r++) begin
      csi_packet packet = make_line(r, 1, 6'h2A, r, 950 + r, 64 + r);
      packet.crc_bad = 1;
      packet.build();
      send(packet);
      send(make_line(r, 1, 6'h2A, r, serial++, 20));
      send(make_line(r, 2, 6'h2A, r, 960 + r, 24));
      send(make_line(r, 1, 6'h2B, r, 970 + r, 24));
      send(make_short(r, 1, 2 + r, 100 + r));
      send(make_short(r, 1, 15 - r, 200 + r));
      send(make_line(r, 1, 6'h2A, r, serial++, 0));
      packet = make_line(r, 1, 6'h2A, r, 980 + r, 48);
      packet.sync_bad = 1;
      send(packet);
      send(make_line(r, 1, 6'h2A, r, serial++, 3 + r));
      send(make_short(r, 1, 1, frame_number));
    end
    settle("header and payload errors");
    pace_gap = 0;
    fifo_overflow();
  endtask

  // Legal traffic never fills a receive FIFO, so the bench breaks the interface here. It stops clk_core while
  // every receiver sends one long line at full lane rate. Each FIFO fills after 16 entries and the rest of its
  // line is lost, which must drop the line and count one overflow and one CRC error on every receiver.
  task automatic fifo_overflow();
    csi_packet cut[RECEIVERS];
    realtime start;
    int serial = 0;
    $display("[tb] receive FIFO overflow on every receiver");
    for (int r = 0; r < RECEIVERS; r++)
      configure_stream(r, camera(r, 1, 6'h2A, r + 1, pool_chunks / 4, 512));

    // Lines before the overflow
    for (int r = 0; r < RECEIVERS; r++)
      send(make_line(r, 1, 6'h2A, r, 500 + serial++, 96));
    drain("lines before the overflow");

    // Stop the core clock across one line per receiver
    start = $realtime + 1000;
    for (int r = 0; r < RECEIVERS; r++) begin
      cut[r] = make_line(r, 1, 6'h2A, r, 600 + r, 400);
      cut[r].overflow = 1;
      send(cut[r], start);
    end
    wait_until(start - 300);
    core_clock_held = 1;
    wait_until(start + packet_time(400) + 600);
    if (!lanes_idle())
      model.fail("the overflow lines were still on the lanes when clk_core restarted");
    core_clock_held = 0;

    // The lost words leave the FIFO once the core runs again, so the drop is dated from here
    wait_core(64);
    for (int r = 0; r < RECEIVERS; r++)
      cut[r].end_cycle = core_cycle;

    // Each receiver carries on with the next line
    for (int r = 0; r < RECEIVERS; r++)
      for (int line = 0; line < 2; line++)
        send(make_line(r, 1, 6'h2A, r, 700 + 10 * r + line, 120 + 4 * line));
    drain("receive FIFO overflow");
    for (int r = 0; r < RECEIVERS; r++)
      if (model.streams[r].drops_sure != 1)
        model.fail($sformatf("FIFO overflow: stream %0d has %0d sure drops, expected 1", r,
                             model.streams[r].drops_sure));
    check_counters("receive FIFO overflow");
    pool_leak_check("receive FIFO overflow");
    check_idle_status("receive FIFO overflow");
  endtask

  // Four cameras on one VC and DT with embedded data, lanes skewed
  task automatic test_same_vc();
    realtime start;
    start_up();
    for (int cam = 0; cam < 4; cam++) begin
      configure_stream(cam, camera(cam, 0, DT_YUV422, cam + 1, pool_chunks / 4, 1024));
      configure_stream(4 + cam, camera(cam, 0, DT_EMBEDDED, cam + 9, pool_chunks / 8, 256));
    end
    start = $realtime + 2000;
    for (int frame = 0; frame < 2; frame++) begin
      frame_number = 20 + frame;
      for (int cam = 0; cam < 4; cam++) begin
        csi_packet packet;
        realtime frame_start = start + frame * 40000;
        packet = make_short(cam, 0, 0, frame_number);
        packet.skew = cam % 2 ? 4 : -4;
        send(packet, frame_start);
        packet = make_line(cam, 0, DT_EMBEDDED, 8 + cam, frame, 96);
        packet.skew = cam % 2 ? -4 : 4;
        send(packet, frame_start);
        for (int line = 0; line < 3; line++) begin
          packet = make_line(cam, 0, DT_YUV422, cam, 3 * frame + line, 640);
          packet.skew = prng_range(-4, 4);
          packet.gap = 4;
          send(packet, frame_start);
        end
        packet = make_short(cam, 0, 1, frame_number);
        packet.skew = 4 - 8 * (frame % 2);
        send(packet, frame_start);
      end
    end
    settle("same VC and DT");
  endtask

  // Writers in lockstep on the banks, payload sizes and ragged lines
  int ragged_lengths[$] = '{37, 250, 1001, 2047, 1, 2, 3, 4, 5, 6, 7, 130, 515, 64};
  int payload_sizes[4] = '{100, 4092, 1024, 64};

  task automatic test_banks();
    realtime start;
    start_up();
    for (int cam = 0; cam < 4; cam++)
      configure_stream(cam, camera(cam, 0, DT_YUV422, cam + 1, pool_chunks / 4, 1024));
    start = $realtime + 2000;
    frame_number = 30;
    $display("[tb] lockstep writers");
    for (int line = 0; line < 6; line++)
      for (int cam = 0; cam < 4; cam++)
        send(make_line(cam, 0, DT_YUV422, cam, line, 1024), start + line * 14000);
    wait_until(start + 6 * 14000);
    drain("lockstep lines");
    $display("[tb] ragged lines and payload sizes");
    for (int cam = 0; cam < 4; cam++) begin
      reg_write(stream_addr(cam, ST_MAXPAYLOAD), payload_sizes[cam]);
      model.config_table[cam].max_payload = payload_sizes[cam];
    end
    start = $realtime + 1000;
    for (int cam = 0; cam < 4; cam++) begin
      send(make_short(cam, 0, 0, frame_number), start);
      foreach (ragged_lengths[i])
        send(make_line(cam, 0, DT_YUV422, cam, 100 + i, ragged_lengths[(i + cam) % ragged_lengths.size()]),
             start + i * 11000);
      send(make_short(cam, 0, 1, frame_number), start);
    end
    settle("ragged lines");
    for (int cam = 0; cam < 4; cam++) begin
      bit [31:0] value;
      reg_write(stream_addr(cam, ST_MAXPAYLOAD), payload_sizes[3 - cam]);
      model.config_table[cam].max_payload = payload_sizes[3 - cam];
    end
    start = $realtime + 1000;
    for (int cam = 0; cam < 4; cam++)
      for (int line = 0; line < 4; line++)
        send(make_line(cam, 0, DT_YUV422, cam, 200 + line, 1200 + 4 * line), start + line * 25000);
    drain("payload sizes swapped");

    // A maximum below 16 bytes acts as 16, one data word a payload
    reg_write(stream_addr(0, ST_MAXPAYLOAD), 8);
    model.config_table[0].max_payload = 8;
    send(make_line(0, 0, DT_YUV422, 0, 300, 20));
    send(make_line(0, 0, DT_YUV422, 0, 301, 7));
    settle("smallest payload");
  endtask

  // Random and withheld usb_ready
  task automatic test_backpressure();
    realtime start;
    start_up();
    for (int cam = 0; cam < 4; cam++)
      configure_stream(cam, camera(cam, 0, DT_YUV422, cam + 1, pool_chunks / 4, 1024));
    $display("[tb] random usb_ready");
    ready_percent = 60;
    start = $realtime + 1000;
    for (int cam = 0; cam < 4; cam++)
      queue_frame(cam, 0, DT_YUV422, cam, 0, 4, 1500, start + cam * 500, 40000);
    wait_until(start + 4 * 40000);
    ready_percent = 100;
    settle("random usb_ready");

    $display("[tb] usb_ready held low beyond the queues");
    drop_mask = 8'h0F;
    ready_hold_low = 1;
    start = $realtime + 1000;
    for (int frame = 0; frame < 4; frame++) begin
      frame_number = 40 + frame;
      for (int cam = 0; cam < 4; cam++)
        queue_frame(cam, 0, DT_YUV422, cam, 10 + 3 * frame, 3, 700, start + frame * 30000 + 1500, 7000);
    end
    for (int i = 0; i < 8; i++) begin
      wait_until(start + i * 15000);
      check_status_bounds(i % 4, "usb_ready low");
    end
    wait_until(start + 4 * 30000);
    ready_hold_low = 0;
    ready_percent = 80;
    drain("usb_ready released");
    ready_percent = 100;
    drop_mask = 0;
    check_counters("usb_ready released");
    pool_leak_check("usb_ready released");
    check_idle_status("usb_ready released");
  endtask

  // Frame rules
  task automatic test_frames();
    realtime start;
    start_up();
    configure_stream(0, camera(0, 2, DT_YUV422, 3, pool_chunks / 2, 1024));
    configure_stream(1, camera(0, 2, DT_EMBEDDED, 4, pool_chunks / 4, 256));

    $display("[tb] empty frames");
    for (int frame = 0; frame < 3; frame++) begin
      send(make_short(0, 2, 0, frame));
      send(make_short(0, 2, 1, frame));
    end
    drain("empty frames");

    $display("[tb] frame end after the last payload");
    send(make_short(0, 2, 0, 5));
    send(make_line(0, 2, DT_YUV422, 0, 1, 400));
    send(make_line(0, 2, DT_EMBEDDED, 1, 1, 64));
    send(make_line(0, 2, DT_YUV422, 0, 2, 400));
    drain("lines before the frame end");
    send(make_short(0, 2, 1, 5));
    send(make_short(0, 2, 1, 5));
    drain("late frame end");

    $display("[tb] frame start behind queued lines");
    ready_hold_low = 1;
    send(make_short(0, 2, 0, 6));
    send(make_line(0, 2, DT_YUV422, 0, 3, 800));
    send(make_line(0, 2, DT_YUV422, 0, 4, 800));
    send(make_short(0, 2, 1, 6));
    send(make_short(0, 2, 0, 7));
    send(make_line(0, 2, DT_YUV422, 0, 5, 800));
    send(make_line(0, 2, DT_EMBEDDED, 1, 5, 32));
    send(make_short(0, 2, 1, 7));
    send(make_short(0, 2, 0, 8));
    send(make_short(0, 2, 1, 8));
    wait_until($realtime + 30000);
    ready_hold_low = 0;
    drain("frame start behind lines");

    $display("[tb] empty frames with room in the queue while usb_ready is low");
    ready_hold_low = 1;
    for (int frame = 0; frame < 3; frame++) begin
      send(make_short(0, 2, 0, 14 + frame));
      send(make_short(0, 2, 1, 14 + frame));
    end
    wait_until($realtime + 5000);
    ready_hold_low = 0;
    drain("empty frames under backpressure");

    // The first line's payload is granted alone, so its entry may leave at that grant. The fifth line then
    // drops or not, and the model requires the merge only where four entries surely stayed.
    // Wait until STC bit 15 is set, so that the merged frame's PTS carries every bit from 15 up
    $display("[tb] empty frames beside a full queue");
    while (((core_cycle - model.core_release) & 64'hFFFF) < 64'h8000 ||
           ((core_cycle - model.core_release) & 64'hFFFF) > 64'hE000)
      @(posedge clk_core);
    ready_hold_low = 1;
    start = $realtime + 1000;
    send(make_short(0, 2, 0, 18), start);
    send(make_line(0, 2, DT_YUV422, 0, 40, 200), start + 1000);
    for (int line = 1; line < 5; line++)
      send(make_line(0, 2, DT_YUV422, 0, 40 + line, 200), start + 4000 + 3000 * line);
    send(make_short(0, 2, 1, 18), start + 20000);
    for (int frame = 0; frame < 3; frame++) begin
      send(make_short(0, 2, 0, 19 + frame), start + 22000 + 3000 * frame);
      send(make_short(0, 2, 1, 19 + frame), start + 23000 + 3000 * frame);
    end
    wait_until(start + 4000 + 3000 * 4 - 500);
    drop_mask = 8'b0000_0001;
    wait_until(start + 4000 + 3000 * 4 + 2500);
    drop_mask = 0;
    wait_until(start + 40000);
    ready_hold_low = 0;
    drain("empty frames beside a full queue");
    beside_full_queue(0);
    beside_full_queue(4);
    configure_stream(0, camera(0, 2, DT_YUV422, 3, pool_chunks / 2, 1024));
    configure_stream(1, camera(0, 2, DT_EMBEDDED, 4, pool_chunks / 4, 256));
    check_counters("empty frames on every stream");
    pool_leak_check("empty frames on every stream");

    $display("[tb] frame end right behind the last line");
    for (int frame = 0; frame < 3; frame++) begin
      send(make_short(0, 2, 0, 10 + frame));
      for (int line = 0; line < 3; line++)
        send(make_line(0, 2, DT_YUV422, 0, 20 + 3 * frame + line, 256 + 4 * line));
      send(make_short(0, 2, 1, 10 + frame));
    end
    settle("frames");
  endtask

  // Empty frames beside a full queue on four streams at once, one per receiver. Each queue takes four lines and
  // the fifth may drop, then a frame end and three empty frames wait beside the queue and merge. A stream holds up
  // to six chunks here (four queued lines, the line being written and the chunk fetched ahead), so only four
  // streams fit the pool at once and the other four take the second call.
  task automatic beside_full_queue(int first_stream);
    realtime start;
    int vc = first_stream == 0 ? 2 : 3;
    $display("[tb] empty frames beside a full queue on streams %0d to %0d", first_stream, first_stream + 3);
    for (int r = 0; r < RECEIVERS; r++)
      configure_stream(first_stream + r, camera(r, vc, DT_YUV422, first_stream + r + 1, pool_chunks / 4, 1024));

    // Keep STC bit 15 set for the PTS of every merged frame
    while (((core_cycle - model.core_release) & 64'hFFFF) < 64'h8000 ||
           ((core_cycle - model.core_release) & 64'hFFFF) > 64'hC000)
      @(posedge clk_core);
    ready_hold_low = 1;
    start = $realtime + 1000;
    for (int r = 0; r < RECEIVERS; r++) begin
      int tag = first_stream + r;
      send(make_short(r, vc, 0, 50 + tag), start);
      send(make_line(r, vc, DT_YUV422, tag, 40, 200), start + 1000);
      for (int line = 1; line < 5; line++)
        send(make_line(r, vc, DT_YUV422, tag, 40 + line, 200), start + 4000 + 3000 * line);
      send(make_short(r, vc, 1, 50 + tag), start + 20000);
      for (int frame = 0; frame < 3; frame++) begin
        send(make_short(r, vc, 0, 60 + 4 * tag + frame), start + 22000 + 3000 * frame);
        send(make_short(r, vc, 1, 60 + 4 * tag + frame), start + 23000 + 3000 * frame);
      end
    end
    wait_until(start + 4000 + 3000 * 4 - 500);
    drop_mask = 8'hF << first_stream;
    wait_until(start + 4000 + 3000 * 4 + 2500);
    drop_mask = 0;
    wait_until(start + 40000);
    ready_hold_low = 0;
    drain($sformatf("empty frames beside full queues of streams %0d to %0d", first_stream, first_stream + 3));
  endtask

  // Packets on the lanes of a receiver around a reset may or may not arrive
  function automatic void mark_receiver_uncertain(int receiver, longint from_cycle);
    for (int i = 0; i < model.rx_log[receiver].size(); i++)
      if (!model.rx_log[receiver][i].finished || model.rx_log[receiver][i].end_cycle + RX_LATENCY >= from_cycle)
        model.packet_uncertain(model.rx_log[receiver][i]);
    for (int i = 0; i < tx_queue[receiver].size(); i++)
      tx_queue[receiver][i].uncertain = 1;
  endfunction

  task automatic rx_reset_pulse(realtime length = RESET_MIN);
    longint cycle = core_cycle;
    for (int r = 0; r < RECEIVERS; r++)
      mark_receiver_uncertain(r, cycle);
    rst_rx_n = 0;
    #(length);
    rst_rx_n = 1;
    mark_rx_release();
  endtask

  // Wait for the n-th word of a payload of one endpoint
  task automatic wait_payload_word(int endpoint, int word);
    int waited = 0;
    forever begin
      @(posedge clk_core);
      waited++;
      if (usb_valid && usb_ready && usb_ep == endpoint && payload_words.size() == word)
        break;
      if (waited > 100000) begin
        model.fail($sformatf("no payload word %0d of ep %0d appeared", word, endpoint));
        break;
      end
    end
  endtask

  // Each reset alone in mid-traffic, then all three at the minimum length
  task automatic test_resets();
    bit [31:0] value;
    bit [31:0] kept;
    bit done;
    realtime start;
    start_up();
    configure_stream(0, camera(0, 0, DT_YUV422, 1, pool_chunks / 2, 1024));
    configure_stream(1, camera(1, 0, DT_YUV422, 2, pool_chunks / 2, 1024));

    // Receive reset in the middle of a long line
    $display("[tb] receive reset mid-line");
    send(make_line(0, 0, DT_YUV422, 0, 0, LINE_BYTES));
    send(make_line(1, 0, DT_YUV422, 1, 0, 2000));
    wait_ns(6000);
    rx_reset_pulse();
    send(make_line(0, 0, DT_YUV422, 0, 1, 1500));
    send(make_line(1, 0, DT_YUV422, 1, 1, 300));
    settle("receive reset mid-line");

    // Register reset in the middle of a write, then a read in the first cycle
    $display("[tb] register reset mid-request");
    for (int phase = 0; phase < 8; phase++) begin
      reg_write(ADDR_SCRATCH, 32'h1111_0000 + phase);
      fork
        reg_access(1, ADDR_SCRATCH, 32'h2222_0000 + phase, value, done);
        begin
          wait (reg_req === 1'b1);
          repeat (phase)
            @(posedge clk_reg);
          #3;
          rst_reg_n = 0;
          #(RESET_MIN);
          @(negedge clk_reg);
          rst_reg_n = 1;
        end
      join
      reg_read(ADDR_SCRATCH, kept);
      if (kept != 32'h1111_0000 + phase && kept != 32'h2222_0000 + phase)
        model.fail($sformatf("SCRATCH reads 0x%08h after a register reset at phase %0d", kept, phase));
    end

    // Core reset with a register read in flight
    $display("[tb] core reset with a request in flight");
    reg_write(ADDR_SCRATCH, 32'h5555_AAAA);
    fork
      reg_access(0, ADDR_SCRATCH, 0, value, done);
      begin
        @(posedge clk_reg);
        rst_core_n = 0;
        #(RESET_MIN);
        rst_core_n = 1;
      end
    join
    if (!done)
      model.fail("a read in flight during a core reset did not complete");
    else if (value != 0 && value != 32'h5555_AAAA)
      model.fail($sformatf("a read held over a core reset returned 0x%08h", value));
    expect_reg(ADDR_SCRATCH, 0, "SCRATCH after core reset");
    pool_leak_check("core reset with a request in flight");

    // All three resets at the minimum length in every cycle of a register transfer
    $display("[tb] all resets together across a register transfer");
    for (int phase = 0; phase < 12; phase++) begin
      configure_stream(0, camera(0, 0, DT_YUV422, 1, pool_chunks / 2, 1024));
      reg_write(ADDR_SCRATCH, 32'h7700_0000 + phase);
      send(make_line(0, 0, DT_YUV422, 0, 10 + phase, 600));
      wait_ns(2000 + 150 * phase);
      fork
        reg_access(1, ADDR_SCRATCH, 32'h9900_0000 + phase, value, done);
        begin
          wait (reg_req === 1'b1);
          repeat (phase)
            @(posedge clk_reg);
          #(7 + 3 * phase);
          mark_receiver_uncertain(0, core_cycle);
          reset_all();
        end
      join
      if (done && phase > 8)
        model.note($sformatf("write completed before the resets at phase %0d", phase));
      reg_read(ADDR_SCRATCH, value);
      if (value != 0)
        model.fail($sformatf("SCRATCH reads 0x%08h after all resets at phase %0d", value, phase));
      pool_leak_check($sformatf("all resets at phase %0d", phase));
      check_idle_status("all resets");
    end

    // Traffic resumes in the first allowed cycle after a receive reset
    $display("[tb] burst at the earliest cycle after a receive reset");
    configure_stream(0, camera(0, 0, DT_YUV422, 1, pool_chunks / 2, 1024));
    configure_stream(1, camera(1, 0, DT_YUV422, 2, pool_chunks / 2, 1024));
    rx_reset_pulse();
    send(make_line(0, 0, DT_YUV422, 0, 40, 200));
    send(make_line(1, 0, DT_YUV422, 1, 40, 200));
    settle("resets");
  endtask

  // Core reset at every word position of a payload
  task automatic test_core_reset();
    start_up();
    for (int word = 0; word < 16; word++) begin
      configure_stream(0, camera(0, 0, DT_YUV422, 7, pool_chunks / 2, 64));
      configure_stream(1, camera(1, 0, DT_YUV422, 8, pool_chunks / 2, 64));

      // Receivers 2 and 3 write long lines in lockstep, so their writers meet at the banks when the reset comes
      configure_stream(2, camera(2, 0, DT_YUV422, 9, pool_chunks / 4, 1024));
      configure_stream(3, camera(3, 0, DT_YUV422, 10, pool_chunks / 4, 1024));
      send(make_line(0, 0, DT_YUV422, 0, word, 104));
      send(make_line(1, 0, DT_YUV422, 1, word, 220));
      send(make_line(2, 0, DT_YUV422, 2, word, 1200), $realtime + 100);
      send(make_line(3, 0, DT_YUV422, 3, word, 1200), $realtime + 100);
      ready_percent = word % 2 ? 70 : 100;
      wait_payload_word(7, word);
      #1;
      for (int r = 0; r < RECEIVERS; r++)
        mark_receiver_uncertain(r, core_cycle);
      rst_core_n = 0;
      #(RESET_MIN);
      rst_core_n = 1;
      ready_percent = 100;
      wait_core(8);
      read_stc_zero();
      drain($sformatf("core reset at word %0d", word));
      pool_leak_check($sformatf("core reset at word %0d", word));

      // A line after the reset arrives whole and alone, and every writer takes a line again
      configure_stream(0, camera(0, 0, DT_YUV422, 7, pool_chunks / 2, 64));
      send(make_line(0, 0, DT_YUV422, 0, 100 + word, 52));
      drain($sformatf("line after core reset at word %0d", word));
      configure_stream(2, camera(2, 0, DT_YUV422, 9, pool_chunks / 4, 1024));
      configure_stream(3, camera(3, 0, DT_YUV422, 10, pool_chunks / 4, 1024));
      send(make_line(2, 0, DT_YUV422, 2, 100 + word, 200));
      send(make_line(3, 0, DT_YUV422, 3, 100 + word, 200));
      drain($sformatf("line after core reset at word %0d", word));
      check_counters($sformatf("core reset at word %0d", word));
    end
    pool_leak_check("core resets");
  endtask

  // Disable a stream with lines queued and a payload open
  task automatic test_disable();
    bit [31:0] value;
    int polls;
    start_up();
    configure_stream(0, camera(0, 0, DT_YUV422, 1, pool_chunks / 2, 512));
    configure_stream(1, camera(1, 0, DT_YUV422, 2, pool_chunks / 4, 1024));
    ready_percent = 50;
    send(make_short(0, 0, 0, 1));
    send(make_short(1, 0, 0, 1));
    for (int line = 0; line < 4; line++) begin
      send(make_line(0, 0, DT_YUV422, 0, line, 2048));
      send(make_line(1, 0, DT_YUV422, 1, line, 1000));
    end
    send(make_short(0, 0, 1, 1));
    wait_payload_word(1, 40);
    $display("[tb] disabling stream 0 inside a payload");
    disable_stream(0);
    for (int line = 4; line < 8; line++)
      send(make_line(1, 0, DT_YUV422, 1, line, 1000));
    send(make_short(1, 0, 1, 1));

    // Wait for the open payload to end and the queue to empty
    while (open_payload_ep == 1)
      @(posedge clk_core);
    polls = 0;
    do begin
      reg_read(stream_addr(0, ST_STATUS), value);
      polls++;
    end while ((value[7:0] != 0 || value[10:8] != 0 || value[12]) && polls < 200);
    if (polls >= 200)
      model.fail($sformatf("disabled stream still reports status 0x%08h", value));
    model.stream_flushed(0);
    ready_percent = 100;
    drain("stream disable");
    check_counters("stream disable");
    pool_leak_check("stream disable");
    check_idle_status("stream disable");

    // Enabled again, the stream starts empty and keeps its FID
    $display("[tb] stream enabled again");
    configure_stream(0, camera(0, 0, DT_YUV422, 1, pool_chunks / 2, 512));
    send(make_short(0, 0, 0, 2));
    send(make_line(0, 0, DT_YUV422, 0, 20, 300));
    send(make_short(0, 0, 1, 2));
    settle("stream enabled again");

    disable_behind_payload(5, 3, 3, 2);

    // Every stream in turn, its lines committed into an empty queue
    for (int stream = 0; stream < STREAMS; stream++)
      if (model.config_table[stream].enable)
        switch_off(stream);
    for (int victim = 0; victim < STREAMS; victim++) begin
      int blocker = (victim + 5) % STREAMS;
      disable_behind_payload(victim, victim % RECEIVERS, blocker, (victim + 1) % RECEIVERS);
      switch_off(blocker);
    end
  endtask

  // Disable a stream whose lines wait behind another stream's open payload. The queue must empty and the
  // chunks return while the other payload is still on the link, since nothing of the disabled stream may be sent.
  task automatic disable_behind_payload(int victim, int victim_receiver, int blocker, int blocker_receiver);
    bit [31:0] value;
    int polls;
    longint words_before;
    $display("[tb] disable stream %0d with lines waiting behind an open payload of stream %0d", victim, blocker);
    configure_stream(blocker, camera(blocker_receiver, 1, DT_YUV422, blocker + 1, pool_chunks / 2, 1024));
    configure_stream(victim, camera(victim_receiver, 1, DT_YUV422, victim + 1, pool_chunks / 4, 256));
    send(make_line(blocker_receiver, 1, DT_YUV422, blocker, 0, 2000));
    wait_payload_word(blocker + 1, 8);
    ready_percent = 5;
    words_before = endpoint_words[victim + 1];

    // Queue two lines on the victim
    send(make_line(victim_receiver, 1, DT_YUV422, victim, 0, 64));
    send(make_line(victim_receiver, 1, DT_YUV422, victim, 1, 64));
    polls = 0;
    do begin
      reg_read(stream_addr(victim, ST_STATUS), value);
      polls++;
    end while (value[10:8] != 2 && polls < 40);
    if (value[10:8] != 2)
      model.fail($sformatf("stream %0d never queued its two lines, status 0x%08h", victim, value));
    if (open_payload_ep != blocker + 1)
      model.fail($sformatf("the payload of stream %0d ended before stream %0d was disabled", blocker, victim));

    disable_stream(victim);
    polls = 0;
    do begin
      reg_read(stream_addr(victim, ST_STATUS), value);
      polls++;
    end while ((value[7:0] != 0 || value[10:8] != 0) && polls < 40);
    if (value[7:0] != 0 || value[10:8] != 0)
      model.fail($sformatf("disabled stream %0d still holds its queue, status 0x%08h", victim, value));
    if (open_payload_ep != blocker + 1)
      model.fail($sformatf("the payload of stream %0d ended before the disable of stream %0d completed", blocker,
                           victim));
    if (endpoint_words[victim + 1] != words_before)
      model.fail("a disabled stream sent words");
    model.stream_flushed(victim);

    ready_percent = 100;
    drain("disable behind a payload");
    check_counters("disable behind a payload");
    pool_leak_check("disable behind a payload");
    check_idle_status("disable behind a payload");
  endtask

  // Switch off an idle stream
  task automatic switch_off(int stream);
    stream_config_t value = model.config_table[stream];
    value.enable = 0;
    configure_stream(stream, value);
  endtask

  // Time for a packet of the given payload size to leave the lanes
  function automatic realtime packet_time(int payload_bytes);
    return (1 + (payload_bytes + 6 + 1) / 4) * RX_PERIOD;
  endfunction

  task automatic expect_drops(int stream, int expected, string where);
    bit [31:0] value;
    reg_read(stream_addr(stream, ST_DROPS), value);
    if (value != expected)
      model.fail($sformatf("%s: STREAM_DROPS of stream %0d is %0d, expected %0d", where, stream, value, expected));
  endtask

  task automatic wait_stream_empty(int stream, string where);
    bit [31:0] value;
    int polls = 0;
    do begin
      reg_read(stream_addr(stream, ST_STATUS), value);
      polls++;
    end while ((value[7:0] != 0 || value[10:8] != 0) && polls < 100);
    if (polls >= 100)
      model.fail($sformatf("%s: stream %0d status stays 0x%08h", where, stream, value));
  endtask

  // Scenarios from the protocol models
  task automatic test_models();
    int chunk_bytes;
    realtime start;
    realtime finish;
    start_up();
    chunk_bytes = 16384 / pool_chunks;

    // T1: disable lands in the last cycles of a line whose last word meets a bank collision
    $display("[tb] T1 disable across the commit of a line");
    for (int step = 0; step < 24; step++) begin
      configure_stream(0, camera(0, 0, DT_YUV422, 1, pool_chunks / 2, 1024));
      configure_stream(1, camera(1, 0, DT_YUV422, 2, pool_chunks / 2, 1024));
      ready_hold_low = 1;
      start = $realtime + 1000;
      finish = start + packet_time(512);
      send(make_line(1, 0, DT_YUV422, 1, step, 520), start);
      send(make_line(0, 0, DT_YUV422, 0, step, 512), start);
      wait_until(finish - 200 + 8.3 * step);
      disable_stream(0);
      wait_ns(1000);
      ready_hold_low = 0;
      while (open_payload_ep == 1)
        @(posedge clk_core);
      wait_stream_empty(0, "T1");
      model.stream_flushed(0);
      drain("T1");
      expect_drops(0, 1, $sformatf("T1 step %0d", step));
      reg_write(stream_addr(0, ST_DROPS), 0);
      reg_write(stream_addr(0, ST_LINES), 0);
      model.streams[0].clear_counts();
    end
    check_counters("T1");
    pool_leak_check("T1");

    // T2: a fifth line on a full queue, its last word beside a write of receiver 1
    $display("[tb] T2 commit into a full queue");
    configure_stream(0, camera(0, 0, DT_YUV422, 1, pool_chunks / 2, 1024));
    ready_hold_low = 1;
    drop_mask = 8'b0000_0001;
    for (int line = 0; line < 4; line++)
      send(make_line(0, 0, DT_YUV422, 0, 40 + line, 64));
    wait_ns(8000);
    start = $realtime + 500;
    send(make_line(0, 0, DT_YUV422, 0, 44, 256), start);
    send(make_line(1, 0, DT_YUV422, 1, 44, 256), start);
    wait_ns(8000);
    expect_drops(0, 1, "T2");
    ready_hold_low = 0;
    drain("T2");
    drop_mask = 0;
    check_counters("T2");
    pool_leak_check("T2");

    // T3: quota refusal during a line, the next line right behind it
    $display("[tb] T3 quota refusal and a line at once");
    configure_stream(0, camera(0, 0, DT_YUV422, 1, 2, 1024));
    ready_hold_low = 1;
    drop_mask = 8'b0000_0001;
    send(make_line(0, 0, DT_YUV422, 0, 50, 3 * chunk_bytes - 8));
    send(make_line(0, 0, DT_YUV422, 0, 51, chunk_bytes / 2));
    wait_ns(packet_time(4 * chunk_bytes) + 2000);
    expect_drops(0, 1, "T3");
    ready_hold_low = 0;
    drain("T3");
    drop_mask = 0;
    if (model.streams[0].drops_sure != 1)
      model.fail($sformatf("T3: %0d lines missing, expected the first alone", model.streams[0].drops_sure));
    check_counters("T3");
    pool_leak_check("T3");

    // T4: disable inside a payload with a ready pulse, then enable again at once
    $display("[tb] T4 disable inside a payload");
    configure_stream(0, camera(0, 0, DT_YUV422, 1, pool_chunks / 2, 256));
    for (int line = 0; line < 3; line++)
      send(make_line(0, 0, DT_YUV422, 0, 60 + line, 600));
    wait_payload_word(1, 20);
    disable_stream(0);
    ready_hold_low = 1;
    @(posedge clk_core);
    ready_hold_low = 0;
    while (open_payload_ep == 1)
      @(posedge clk_core);
    model.stream_flushed(0);
    configure_stream(0, camera(0, 0, DT_YUV422, 1, pool_chunks / 2, 256));
    wait_stream_empty(0, "T4");
    send(make_line(0, 0, DT_YUV422, 0, 70, 300));
    drain("T4");
    check_counters("T4");
    pool_leak_check("T4");

    // T5: chunk requests around the release of the last free chunk
    $display("[tb] T5 chunk request at the last release");
    configure_stream(0, camera(0, 0, DT_YUV422, 1, pool_chunks, 1024));
    configure_stream(1, camera(1, 0, DT_YUV422, 2, pool_chunks, 1024));
    drop_mask = 8'b0000_0011;
    for (int step = 0; step < 8; step++) begin
      ready_hold_low = 1;
      for (int line = 0; line < 4; line++)
        send(make_line(1, 0, DT_YUV422, 1, 80 + 4 * step + line, (pool_chunks / 4 - 1) * chunk_bytes - 16));
      wait_ns(4 * packet_time((pool_chunks / 4 - 1) * chunk_bytes) + 2000);
      watch_pool(1, 1, "T5 full");
      ready_hold_low = 0;
      wait_ns(2000 + 12.5 * step);
      send(make_line(0, 0, DT_YUV422, 0, 120 + step, 2 * chunk_bytes));
      watch_pool(0, 2, "T5");
      drain($sformatf("T5 step %0d", step));
    end
    drop_mask = 0;
    check_counters("T5");
    pool_leak_check("T5");

    // T6: receive reset at the first, second and third chunk of a line
    $display("[tb] T6 receive reset inside a line");
    configure_stream(0, camera(0, 0, DT_YUV422, 1, pool_chunks / 2, 1024));
    for (int chunk = 0; chunk < 3; chunk++) begin
      start = $realtime + 1000;
      send(make_line(0, 0, DT_YUV422, 0, 130 + chunk, 3 * chunk_bytes - 4), start);
      wait_until(start + packet_time(chunk_bytes * chunk + chunk_bytes / 2));
      rx_reset_pulse();
      send(make_line(0, 0, DT_YUV422, 0, 140 + chunk, chunk_bytes + 12));
      drain($sformatf("T6 chunk %0d", chunk));
      pool_leak_check($sformatf("T6 chunk %0d", chunk));
    end
    check_counters("T6");

    pool_limits();
    settle("models");
  endtask

  // Quota, free list and queue limits
  task automatic pool_limits();
    bit [31:0] status;
    int free;
    int held;

    // Lines of one chunk each fill the quota while usb_ready is low
    $display("[tb] quota of four chunks");
    configure_stream(0, camera(0, 0, DT_YUV422, 1, 4, 1024));
    ready_hold_low = 1;
    drop_mask = 8'b0000_0001;
    for (int line = 0; line < 6; line++)
      send(make_line(0, 0, DT_YUV422, 0, 150 + line, 16384 / pool_chunks - 8));
    wait_ns(6 * packet_time(16384 / pool_chunks) + 2000);
    reg_read(stream_addr(0, ST_STATUS), status);
    read_pool(free, held);
    $display("[tb] stream 0 holds %0d chunks in %0d lines", status[7:0], status[10:8]);
    // A line being written holds its chunk and one fetched ahead, so the fourth line would need five
    if (status[7:0] != 3 || status[10:8] != 3)
      model.fail($sformatf("stream 0 holds %0d chunks in %0d lines under a quota of 4, expected 3 in 3",
                           status[7:0], status[10:8]));
    if (held != status[7:0])
      model.fail($sformatf("POOL counts %0d held chunks, the only busy stream holds %0d", held, status[7:0]));
    ready_hold_low = 0;
    drain("quota of four chunks");
    drop_mask = 0;
    check_counters("quota of four chunks");
    pool_leak_check("quota of four chunks");

    configure_stream(0, camera(0, 0, DT_YUV422, 1, 3, 1024));
    configure_stream(1, camera(1, 0, DT_YUV422, 2, pool_chunks, 1024));
    drop_mask = 8'b0000_0001;

    // A line longer than its quota drops whole and returns every chunk
    $display("[tb] line over its quota");
    send(make_line(0, 0, DT_YUV422, 0, 0, 16384 / pool_chunks * 4));
    send(make_line(0, 0, DT_YUV422, 0, 1, 16));
    drain("line over quota");
    drop_mask = 0;
    if (model.streams[0].drops_sure != 1)
      model.fail($sformatf("line over its quota: %0d drops seen, expected 1", model.streams[0].drops_sure));
    check_counters("line over quota");
    pool_leak_check("line over quota");

    // The free list runs dry while a second writer asks
    $display("[tb] free list exhausted");
    configure_stream(0, camera(0, 0, DT_YUV422, 1, pool_chunks, 1024));
    drop_mask = 8'b0000_0011;
    ready_hold_low = 1;
    for (int line = 0; line < 3; line++) begin
      send(make_line(0, 0, DT_YUV422, 0, 10 + line, 16384 / 3));
      send(make_line(1, 0, DT_YUV422, 1, 10 + line, 16384 / 3));
    end
    wait_ns(60000);
    ready_hold_low = 0;
    drain("free list exhausted");
    drop_mask = 0;
    check_counters("free list exhausted");
    pool_leak_check("free list exhausted");

    // A queue of four lines takes no fifth
    $display("[tb] fifth line on a full queue");
    ready_hold_low = 1;
    drop_mask = 8'b0000_0001;
    for (int line = 0; line < 6; line++)
      send(make_line(0, 0, DT_YUV422, 0, 30 + line, 64));
    wait_ns(15000);
    check_status_bounds(0, "full queue");
    ready_hold_low = 0;
    drain("full queue");
    drop_mask = 0;
    if (model.streams[0].drops_sure != 2)
      model.fail($sformatf("full queue: %0d drops, expected 2", model.streams[0].drops_sure));
    check_counters("full queue");
    pool_leak_check("full queue");
  endtask

  int xcheck_cycles;

  // Control outputs are known in every cycle after reset
  task automatic test_xcheck();
    bit [31:0] value;
    start_up();
    configure_stream(0, camera(0, 0, DT_YUV422, 1, pool_chunks / 2, 256));
    send(make_short(0, 0, 0, 1));
    send(make_line(0, 0, DT_YUV422, 0, 0, 300));
    send(make_short(0, 0, 1, 1));
    ready_percent = 60;
    drain("xcheck");
    reg_read(ADDR_POOL, value);
    $display("[tb] %0d control cycles checked", xcheck_cycles);
  endtask

  always @(posedge clk_core)
    if (armed && rst_core_n && !core_in_reset) begin
      xcheck_cycles++;
      if ($isunknown({usb_valid, usb_last, usb_keep, usb_ep}))
        model.fail($sformatf("control output unknown at cycle %0d: valid %b last %b keep %b ep %b",
                             core_cycle, usb_valid, usb_last, usb_keep, usb_ep));
    end

  always @(posedge clk_reg)
    if (armed && rst_reg_n && $isunknown(reg_ack))
      model.fail($sformatf("reg_ack unknown at %0t", $realtime));

  // Every register but STC reads its reset value
  task automatic check_reset_values(string where);
    bit [31:0] value;
    for (int addr = 0; addr < 256; addr++)
      if (addr != ADDR_STC) begin
        reg_read(8'(addr), value);
        if (value !== reset_value(addr))
          model.fail($sformatf("%s: register 0x%02h reads 0x%08h, expected its reset value 0x%08h", where, addr, value,
                               reset_value(addr)));
      end
  endtask

  // Random start state, then the named reset
  // The simulator draws every flop and SRAM word at time zero. The reset pins stay high for the first 200 ns, so
  // that each synchronized reset falls with an edge that reaches the flops behind closed clock gates. The design
  // runs from its random state until then and nothing is judged. The RTL assertions are switched off as well,
  // because a synchronized reset that starts high leaves their reset conditions open.
  task automatic test_random_start(string which);
    bit core_named = which == "core" || which == "all";
    bit rx_named = which == "rx" || which == "all";
    bit reg_named = which == "reg" || which == "all";
    bit [31:0] value;
    bit [31:0] drawn = 0;
    bit unknown = 0;
    realtime start;
    $assertoff;
    sof_period = 1 << 30;

    // Check that the start state was drawn
    repeat (14) begin
      @(posedge clk_core);
      unknown |= $isunknown({usb_data, reg_rdata});
      drawn |= usb_data | reg_rdata;
    end
    if (unknown)
      model.fail("the outputs are unknown before the first reset, so the start state was not drawn");
    else if (drawn == 0)
      model.fail("the outputs stay zero before the first reset, so the start state was not drawn");
    else
      $display("[tb] random start state, outputs OR to 0x%08h before the first reset", drawn);
    wait_until(200);

    // Reset the other domains first, as if they had been reset before the start
    if (which != "all") begin
      $display("[tb] %s domain left random while the other domains reset", which);
      rst_core_n = core_named;
      rst_rx_n = rx_named;
      rst_reg_n = reg_named;
      #(RESET_MIN);
    end

    // Apply the named reset alone at the minimum length, with the other domains released in the same instant
    $display("[tb] reset %s at the minimum length", which);
    rst_core_n = !core_named;
    rst_rx_n = !rx_named;
    rst_reg_n = !reg_named;
    mark_rx_release();
    $asserton;
    armed = 1;
    #(RESET_MIN);
    rst_core_n = 1;
    rst_rx_n = 1;
    rst_reg_n = 1;
    mark_rx_release();

    // Check the registers, the pool and the streams at reset
    wait_core(8);
    reg_read(ADDR_ID, value);
    if (value != ID_VALUE)
      model.fail($sformatf("ID reads 0x%08h after a random start", value));
    reg_read(ADDR_POOL, value);
    pool_chunks = value[23:16] + 1;
    if (pool_chunks != 32 && pool_chunks != 64 && pool_chunks != 128)
      model.fail($sformatf("POOL_CHUNKS %0d is not 32, 64 or 128 after a random start", pool_chunks));
    pool_leak_check($sformatf("a random start and reset %s", which));
    read_stc_zero();
    check_reset_values($sformatf("random start, reset %s", which));
    check_idle_status($sformatf("random start, reset %s", which));
    sof_period = 2000;

    // Send lines on every receiver
    for (int cam = 0; cam < 4; cam++)
      configure_stream(cam, camera(cam, cam, DT_YUV422, cam + 1, pool_chunks / 4, 1024));
    frame_number = 50;
    start = $realtime + 2000;
    for (int cam = 0; cam < 4; cam++)
      queue_frame(cam, cam, DT_YUV422, cam, 0, 3, 400 + 100 * cam, start, 10000);
    settle($sformatf("traffic after a random start and reset %s", which));
  endtask

  // Receive FIFO crossing under a reset
  // Receiver 0 sends an 8-byte line, and the reset falls at a later offset from its first lane word each time.
  // The line's header entry is written 99 ns after that word and popped at about 159 ns, its read pointer is back
  // on the write side at about 199 ns, and the END entry is popped at about 234 ns. Steps of 2.5 ns from 80 to
  // 280 ns put every clk_rx and clk_core cycle of those transfers under the reset at several phases.
  localparam realtime SWEEP_FIRST = 80.0;
  localparam realtime SWEEP_STEP = 2.5;
  localparam int SWEEP_STEPS = 81;

  task automatic fifo_sweep(bit core);
    string name = core ? "core" : "receive";
    int kept = 0;
    $display("[tb] %s reset at %0d offsets across a receive FIFO transfer", name, SWEEP_STEPS);
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      realtime offset = SWEEP_FIRST + step * SWEEP_STEP;
      string where = $sformatf("%s reset %.1f ns after the first lane word", name, offset);
      longint swept_words = endpoint_words[1];
      sweep_streams();
      send(make_line(0, 0, DT_YUV422, 0, step, 8));
      wait (lane_valid[0] === 1'b1);
      #(offset);

      // Mark the line uncertain and measure no fill time for it, since the reset may lose it
      mark_receiver_uncertain(0, core_cycle);
      fill_armed = 0;
      if (core)
        rst_core_n = 0;
      else
        rst_rx_n = 0;
      #(RESET_MIN);
      rst_core_n = 1;
      rst_rx_n = 1;
      mark_rx_release();
      wait_core(8);
      if (core) begin
        read_stc_zero();
        sweep_streams();
      end

      // Send lines behind the reset on the same receiver and on another
      send(make_line(0, 0, DT_EMBEDDED, 2, 1000 + step, 40 + step % 8));
      send(make_line(0, 0, DT_EMBEDDED, 2, 2000 + step, 12));
      send(make_line(1, 0, DT_YUV422, 1, 1000 + step, 64));
      settle(where);
      if (endpoint_words[1] != swept_words)
        kept++;
    end
    $display("[tb] the swept line arrived after %0d of %0d %s resets", kept, SWEEP_STEPS, name);
  endtask

  // The swept line goes to endpoint 1 and the lines behind it to endpoint 3
  task automatic sweep_streams();
    configure_stream(0, camera(0, 0, DT_YUV422, 1, pool_chunks / 4, 1024));
    configure_stream(1, camera(1, 0, DT_YUV422, 2, pool_chunks / 4, 1024));
    configure_stream(2, camera(0, 0, DT_EMBEDDED, 3, pool_chunks / 4, 1024));
  endtask

  task automatic test_fifo_sweep(bit core);

    // Lengthen the watchdog before it starts at 1 ns, since 81 resets take up to 4 ms
    watchdog_ns = 20_000_000;
    start_up();
    fifo_sweep(core);
  endtask

  // Accesses in the first cycle that each reset allows
  // A pin is released 2 ns after an edge of the clock that the access uses, so the edges that follow are counted
  // from there. The interface takes a burst, a request or a SOF pulse from the fourth edge after its own reset pin
  // rises. After rst_core_n the receivers wait for the core's release to pass two clk_rx stages, which the
  // specification bounds at the sixth clk_rx edge.
  localparam int CORE_LANE_EDGE = 6;

  task automatic test_first_cycle();
    bit [31:0] value;
    bit done;
    start_up();
    configure_stream(0, camera(0, 0, DT_YUV422, 1, pool_chunks / 4, 1024));
    configure_stream(1, camera(1, 0, DT_YUV422, 2, pool_chunks / 4, 1024));
    configure_stream(2, camera(2, 0, DT_YUV422, 3, pool_chunks / 4, 4092));
    reg_write(ADDR_SCRATCH, 32'h600D_F00D);

    // Reset the receivers while a payload is on the link
    $display("[tb] receive reset: burst at the fourth clk_rx edge, register write in the first clk_reg cycle");
    send(make_line(2, 0, DT_YUV422, 2, 0, 2400));
    wait_payload_word(3, 40);
    @(posedge clk_rx);
    #2;
    rst_rx_n = 0;
    #(RESET_MIN);
    @(posedge clk_rx);
    #2;
    rst_rx_n = 1;
    mark_rx_release();
    fork
      begin
        repeat (2)
          @(posedge clk_rx);
        drive_packet(0, make_line(0, 0, DT_YUV422, 0, 1, 200));
      end
      begin
        reg_access(1, ADDR_SCRATCH, 32'h1234_0001, value, done);
        if (!done)
          model.fail("a write in the first clk_reg cycle after a receive reset was abandoned");
      end
    join
    expect_reg(ADDR_SCRATCH, 32'h1234_0001, "write in the first clk_reg cycle after a receive reset");
    settle("first cycle after a receive reset");

    // Reset the register port while a payload is on the link and a burst is on the lanes
    $display("[tb] register reset: request at the fourth clk_reg edge, burst in the first clk_rx cycle");
    for (int phase = 0; phase < 2; phase++) begin
      send(make_line(2, 0, DT_YUV422, 2, 10 + phase, 2400));
      wait_payload_word(3, 40);
      @(posedge clk_reg);
      #2;
      rst_reg_n = 0;
      #(RESET_MIN);
      @(posedge clk_reg);
      #2;
      rst_reg_n = 1;
      fork
        begin
          repeat (2)
            @(posedge clk_reg);
          reg_access(phase, ADDR_SCRATCH, 32'h1234_0010, value, done);
          if (!done)
            model.fail($sformatf("a %s at the fourth clk_reg edge after a register reset was abandoned",
                                 phase ? "write" : "read"));
          else if (phase == 0 && value != 32'h1234_0001)
            model.fail($sformatf("a read at the fourth clk_reg edge after a register reset returned 0x%08h", value));
        end
        drive_packet(1, make_line(1, 0, DT_YUV422, 1, 1 + phase, 120));
      join
      expect_reg(ADDR_SCRATCH, phase ? 32'h1234_0010 : 32'h1234_0001, "SCRATCH after the register reset");
      settle($sformatf("first cycle after a register reset, phase %0d", phase));
    end

    // Reset the core with usb_ready low, then raise ready and SOF at the fourth clk_core edge
    $display("[tb] core reset: SOF and ready at the fourth clk_core edge, write in the first clk_reg cycle");
    sof_manual = 1;
    usb_sof = 0;
    ready_hold_low = 1;
    @(posedge clk_core);
    #2;
    rst_core_n = 0;
    #(RESET_MIN);
    @(posedge clk_core);
    #2;
    rst_core_n = 1;
    fork
      begin
        repeat (3)
          @(posedge clk_core);
        #1;
        ready_hold_low = 0;
        usb_ready = 1;
        usb_sof = 1;
        @(posedge clk_core);
        #1;
        usb_sof = 0;
        model.sof_pulse(core_cycle);
      end
      begin
        reg_access(1, ADDR_SCRATCH, 32'h1234_0100, value, done);
        if (!done)
          model.fail("a write in the first clk_reg cycle after a core reset was abandoned");
      end
    join
    sof_manual = 0;
    sof_period = 1 << 30;
    wait_core(8);
    read_stc_zero();
    expect_reg(ADDR_SCRATCH, 32'h1234_0100, "write in the first clk_reg cycle after a core reset");
    expect_reg(ADDR_SOF, 1, "SOF pulse at the fourth clk_core edge after a core reset");

    // Check that a line after the core reset carries that SOF count
    configure_stream(0, camera(0, 0, DT_YUV422, 1, pool_chunks / 4, 1024));
    send(make_line(0, 0, DT_YUV422, 0, 20, 300));
    settle("SOF after a core reset");

    // Count bursts after a core reset in RX_PACKETS
    // Five clk_rx edges span 100 ns, after which the two clocks' edges repeat, so releasing after each of five
    // successive edges meets every phase of clk_core that the run can give.
    $display("[tb] core reset: a short packet at clk_rx edge %0d after the release, at five core phases",
             CORE_LANE_EDGE);
    for (int phase = 0; phase < 5; phase++) begin
      @(posedge clk_core);
      #2;
      rst_core_n = 0;
      #(RESET_MIN);
      do
        @(posedge clk_rx);
      while (rx_cycle % 5 != phase);
      #2;
      rst_core_n = 1;
      repeat (CORE_LANE_EDGE - 2)
        @(posedge clk_rx);
      drive_packet(0, make_short(0, 0, 8, phase));
      wait_core(RX_LATENCY + 8);
      read_stc_zero();
      reg_read(rx_addr(0, RX_PACKETS), value);
      if (value != 1)
        model.fail($sformatf("a short packet at clk_rx edge %0d after a core reset counted %0d times (phase %0d)",
                             CORE_LANE_EDGE, value, phase));
      for (int r = 0; r < RECEIVERS; r++)
        model.clear_rx_counts(r);
      reg_write(rx_addr(0, RX_PACKETS), 0);
    end
    configure_stream(0, camera(0, 0, DT_YUV422, 1, pool_chunks / 4, 1024));
    send(make_line(0, 0, DT_YUV422, 0, 30, 200));
    settle("first cycles after core resets");
  endtask

  // Error counters saturate at 0xFFFF
  // Short packets arrive at the shortest legal spacing, a 2-word burst and four idle cycles, which is one count
  // per 120 ns. Receivers 0 and 2 send uncorrectable headers and receivers 1 and 3 corrected ones, and each
  // first sends ten of the other kind, so both halves of RX_ECC hold a count when the write clears them.
  localparam int SATURATE_BELOW = 65530;

  function automatic csi_packet header_error(int receiver, int serial, bit uncorrectable);
    csi_packet packet = make_short(receiver, 0, 8, serial);
    int first = serial % 24;
    packet.header_flip = 32'h1 << first;
    if (uncorrectable)
      packet.header_flip |= 32'h1 << ((first + 1 + serial % 23) % 24);
    packet.gap = 3;
    packet.build();
    return packet;
  endfunction

  // Send header errors on every receiver, then check the counters against the model, held at 0xFFFF
  task automatic header_errors(int count, string where);
    bit [31:0] value;
    string ecc_values = "";
    for (int i = 0; i < count; i++)
      for (int r = 0; r < RECEIVERS; r++)
        send(header_error(r, i, r % 2 == 0));
    drain(where);
    for (int r = 0; r < RECEIVERS; r++)
      for (int offset = RX_PACKETS; offset <= RX_ECC; offset++) begin
        reg_read(rx_addr(r, offset), value);
        for (int half = 0; half < 2; half++) begin
          count_range_t range = model.rx_count(r, offset, half);
          int expected = range.low > 16'hFFFF ? 16'hFFFF : range.low;
          int seen = half ? value[31:16] : value[15:0];
          if (offset == RX_PACKETS && half)
            expected = 0;
          else if (range.low != range.high)
            model.fail($sformatf("%s: receiver %0d register 0x%02h has an uncertain count", where, r,
                                 rx_addr(r, offset)));
          if (seen != expected)
            model.fail($sformatf("%s: receiver %0d register 0x%02h bits %s read %0d, expected %0d", where, r,
                                 rx_addr(r, offset), half ? "31:16" : "15:0", seen, expected));
        end
        if (offset == RX_ECC)
          ecc_values = {ecc_values, $sformatf(" 0x%08h", value)};
      end
    $display("[tb] %s: RX_ECC of the receivers reads%s", where, ecc_values);
  endtask

  task automatic test_saturate();
    bit [31:0] value;

    // Lengthen the watchdog before it starts at 1 ns, since the errors take about 8 ms
    watchdog_ns = 20_000_000;
    start_up();
    for (int r = 0; r < RECEIVERS; r++)
      for (int i = 0; i < 10; i++)
        send(header_error(r, i, r % 2 == 1));
    header_errors(SATURATE_BELOW, $sformatf("ten and %0d header errors", SATURATE_BELOW));

    // Reach 0xFFFF exactly, then hold it
    header_errors(5, "five more header errors");
    for (int r = 0; r < RECEIVERS; r++) begin
      reg_read(rx_addr(r, RX_ECC), value);
      if ((r % 2 == 0 ? value[31:16] : value[15:0]) != 16'hFFFF)
        model.fail($sformatf("RX_ECC of receiver %0d reads 0x%08h after 65,535 errors", r, value));
    end
    header_errors(40, "40 header errors beyond saturation");

    // Clear both halves of RX_ECC and RX_PACKETS with writes
    for (int r = 0; r < RECEIVERS; r++) begin
      reg_write(rx_addr(r, RX_ECC), 32'hFFFF_FFFF);
      reg_write(rx_addr(r, RX_PACKETS), 0);
      model.clear_rx_counts(r);
    end
    header_errors(0, "the clearing writes");
    header_errors(3, "three header errors after the clearing writes");
    check_counters("saturation");
    pool_leak_check("saturation");
  endtask

  task automatic run_selected();
    case (test_name)
      "workload": test_workload();
      "stagger": test_stagger();
      "errors": test_errors();
      "samevc": test_same_vc();
      "banks": test_banks();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "resets": test_resets();
      "corereset": test_core_reset();
      "disable": test_disable();
      "frames": test_frames();
      "models": test_models();
      "xcheck": test_xcheck();
      "randomall", "randomcore", "randomrx", "randomreg": test_random_start(test_name.substr(6, test_name.len() - 1));
      "rxsweep", "coresweep": test_fifo_sweep(test_name == "coresweep");
      "firstcycle": test_first_cycle();
      "saturate": test_saturate();
      default: begin
        $display("BENCH FAIL unknown run %s", test_name);
        model.errors++;
      end
    endcase
  endtask
