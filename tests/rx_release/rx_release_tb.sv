// Receive reset release testbench

`timescale 1ns/1ps

module rx_release_tb;

  localparam int RECEIVERS = 4;
  localparam int PHASES = 8;
  localparam realtime RX_PERIOD = 20.0;
  localparam realtime REG_PERIOD = 40.0;
  localparam realtime DRIVE_DELAY = 1.0;
  localparam bit [7:0] SYNC = 8'hB8;
  localparam bit [31:0] ID_VALUE = 32'h43534147;

  // Register map
  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_POOL = 8'h01;
  localparam int RX_PACKETS = 0;
  localparam int ST_CFG = 0;
  localparam int ST_QUOTA = 1;
  localparam int ST_LINES = 4;
  localparam int ST_DROPS = 5;
  localparam int ST_PAYLOADS = 6;
  localparam int ST_STATUS = 7;
  localparam int ENDPOINT_BASE = 1;
  localparam int QUOTA = 4;
  localparam int LINE_DT = 'h2A;

  // The reset is asserted 7 ns after an edge and released RESET_EDGES edges later, so it lasts at least 433 ns
  localparam int RESET_EDGES = 22;
  localparam realtime RESET_ASSERT = 7.0;
  localparam int BURST_FIRST_EDGE = 3;

  // The bench does not measure the register port's latency, so it allows more than the interface's 16 cycles
  localparam int ACK_LIMIT = 24;
  localparam int LINE_TIMEOUT = 4000;

  logic clk_core = 0;
  logic clk_rx = 0;
  logic clk_reg = 0;
  logic rst_core_n = 1;
  logic rst_rx_n = 1;
  logic rst_reg_n = 1;
  logic [127:0] lane_data = '0;
  logic [7:0] lane_valid = '0;
  logic [31:0] usb_data;
  logic [3:0] usb_keep;
  logic [3:0] usb_ep;
  logic usb_last;
  logic usb_valid;
  logic usb_ready = 1;
  logic usb_sof = 0;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  csi_agg dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_rx     (clk_rx),
    .rst_rx_n   (rst_rx_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .usb_data   (usb_data),
    .usb_keep   (usb_keep),
    .usb_ep     (usb_ep),
    .usb_last   (usb_last),
    .usb_valid  (usb_valid),
    .usb_ready  (usb_ready),
    .usb_sof    (usb_sof),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Options
  realtime core_period = 12.5;
  realtime watchdog_ns = 1_000_000;
  int unsigned seed = 1;
  int phase_count = PHASES;

  // Release offsets after a clk_rx rising edge, the near-edge ones first
  realtime release_offsets[PHASES] = '{0.2, 19.8, 10.0, 0.8, 19.2, 4.5, 15.5, 7.0};

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #2.3;
    forever #(core_period / 2) clk_core = !clk_core;
  end

  initial begin
    #0.9;
    forever #(RX_PERIOD / 2) clk_rx = !clk_rx;
  end

  initial begin
    #4.1;
    forever #(REG_PERIOD / 2) clk_reg = !clk_reg;
  end

  // Watchdog
  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("BENCH FAIL watchdog expired at %.1f ns", $realtime);
    $fatal(1, "rx_release_tb: watchdog");
  end

  // Failures
  int errors;
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    if (first_error == "")
      first_error = message;
    if (errors <= 40)
      $display("BENCH FAIL %s", message);
  endfunction

  // Pseudo-random bytes
  int unsigned random_state;

  function automatic bit [7:0] random_byte();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[15:8];
  endfunction

  // Header ECC
  function automatic bit [5:0] parity(bit [23:0] d);
    bit [5:0] p;
    p[0] = d[0] ^ d[1] ^ d[2] ^ d[4] ^ d[5] ^ d[7] ^ d[10] ^ d[11] ^ d[13] ^ d[16] ^ d[20] ^ d[21] ^ d[22] ^ d[23];
    p[1] = d[0] ^ d[1] ^ d[3] ^ d[4] ^ d[6] ^ d[8] ^ d[10] ^ d[12] ^ d[14] ^ d[17] ^ d[20] ^ d[21] ^ d[22] ^ d[23];
    p[2] = d[0] ^ d[2] ^ d[3] ^ d[5] ^ d[6] ^ d[9] ^ d[11] ^ d[12] ^ d[15] ^ d[18] ^ d[20] ^ d[21] ^ d[22];
    p[3] = d[1] ^ d[2] ^ d[3] ^ d[7] ^ d[8] ^ d[9] ^ d[13] ^ d[14] ^ d[15] ^ d[19] ^ d[20] ^ d[21] ^ d[23];
    p[4] = d[4] ^ d[5] ^ d[6] ^ d[7] ^ d[8] ^ d[9] ^ d[16] ^ d[17] ^ d[18] ^ d[19] ^ d[20] ^ d[22] ^ d[23];
    p[5] = d[10] ^ d[11] ^ d[12] ^ d[13] ^ d[14] ^ d[15] ^ d[16] ^ d[17] ^ d[18] ^ d[19] ^ d[21] ^ d[22] ^ d[23];
    return p;
  endfunction

  typedef enum int {HEADER_GOOD, HEADER_PARITY_FIXED, HEADER_DATA_FIXED, HEADER_UNCORRECTABLE} header_kind_t;

  function automatic header_kind_t header_kind(bit [23:0] data, bit [5:0] received);
    bit [5:0] syndrome = received ^ parity(data);
    if (syndrome == 0)
      return HEADER_GOOD;
    if ($countones(syndrome) == 1)
      return HEADER_PARITY_FIXED;
    for (int bit_index = 0; bit_index < 24; bit_index++)
      if (syndrome == parity(24'(1) << bit_index))
        return HEADER_DATA_FIXED;
    return HEADER_UNCORRECTABLE;
  endfunction

  // CRC-16 of a payload
  function automatic bit [15:0] crc16(bit [7:0] bytes[$]);
    bit [15:0] crc = 16'hFFFF;
    foreach (bytes[i])
      for (int b = 0; b < 8; b++) begin
        bit feedback = crc[0] ^ bytes[i][b];
        crc = crc >> 1;
        if (feedback)
          crc ^= 16'h8408;
      end
    return crc;
  endfunction

  // Burst words across the release
  // Every burst word holds the sync byte on both lanes and a fixed high byte per lane, so a receiver that takes
  // the burst as a packet reads the header {DI, WC low, 0xB8, 0xB8} at whichever word it starts. Each receiver's
  // pair is chosen for another failure of that header: a long packet of its stream that fails its CRC, a frame
  // start with a corrected ECC byte, a good long packet that matches no stream, and an uncorrectable header.
  bit [7:0] stream_di[RECEIVERS];
  bit [7:0] burst_di[RECEIVERS];
  bit [7:0] burst_count_low[RECEIVERS];
  string burst_story[RECEIVERS];

  function automatic int burst_low_byte(bit [7:0] di, header_kind_t wanted);
    for (int value = 0; value < 256; value++)
      if (header_kind({SYNC, 8'(value), di}, SYNC[5:0]) == wanted)
        return value;
    return -1;
  endfunction

  // Find a long data type of one VC whose burst header can decode as wanted
  function automatic int burst_data_type(bit [1:0] vc, int first, int skip, header_kind_t wanted);
    for (int step = 0; step < 48; step++) begin
      int dt = 16 + (first - 16 + step) % 48;
      if (dt != skip && burst_low_byte({vc, 6'(dt)}, wanted) >= 0)
        return dt;
    end
    return -1;
  endfunction

  function automatic void plan_receiver(int receiver, bit [7:0] line_di, bit [7:0] di, header_kind_t wanted,
                                        string story);
    int low = burst_low_byte(di, wanted);
    stream_di[receiver] = line_di;
    burst_di[receiver] = di;
    burst_count_low[receiver] = 8'(low);
    burst_story[receiver] = story;
    if (low < 0)
      fail($sformatf("receiver %0d: no burst word gives a %s", receiver, story));
  endfunction

  function automatic void plan_bursts();
    int own_type = burst_data_type(2'd0, LINE_DT, -1, HEADER_GOOD);
    int other_type = burst_data_type(2'd2, 16, LINE_DT, HEADER_GOOD);
    plan_receiver(0, {2'd0, 6'(own_type)}, {2'd0, 6'(own_type)}, HEADER_GOOD, "long packet of its stream");
    plan_receiver(1, {2'd1, 6'(LINE_DT)}, {2'd1, 6'h00}, HEADER_PARITY_FIXED, "frame start, ECC corrected");
    plan_receiver(2, {2'd2, 6'(LINE_DT)}, {2'd2, 6'(other_type)}, HEADER_GOOD, "long packet of no stream");
    plan_receiver(3, {2'd3, 6'(LINE_DT)}, {2'd3, 6'(LINE_DT)}, HEADER_UNCORRECTABLE, "uncorrectable header");
    if (own_type < 0 || other_type < 0)
      fail("no long data type gives a good burst header");
    for (int r = 0; r < RECEIVERS; r++)
      $display("[rx_release] receiver %0d: stream DI 0x%02h, burst words 0x%02h%02h and 0x%02h%02h (%s)", r,
               stream_di[r], burst_di[r], SYNC, burst_count_low[r], SYNC, burst_story[r]);
  endfunction

  // USB link monitor
  bit link_armed;
  bit [31:0] link_words[$];
  bit [3:0] link_keeps[$];
  logic [3:0] link_endpoint;
  bit [7:0] expected_line[RECEIVERS][$];
  bit line_pending[RECEIVERS];
  string line_context = "start";
  int payloads_seen;

  function automatic void check_payload();
    int receiver = int'(link_endpoint) - ENDPOINT_BASE;
    int length;
    int data_words;
    bit [7:0] flags;
    string where;

    payloads_seen++;
    if (receiver < 0 || receiver >= RECEIVERS || !line_pending[receiver]) begin
      fail($sformatf("payload of %0d words on endpoint %0d at %.1f ns, while no line of that endpoint was sent",
                     link_words.size(), link_endpoint, $realtime));
      return;
    end
    line_pending[receiver] = 0;
    where = $sformatf("%s, receiver %0d", line_context, receiver);
    length = expected_line[receiver].size();
    data_words = (length + 3) / 4;
    if (link_words.size() != 3 + data_words) begin
      fail($sformatf("%s: payload of %0d words, expected 3 header and %0d data words", where,
                     link_words.size(), data_words));
      return;
    end

    // Check the header: FID 0, no EOF, no ERR
    // No frame start is ever sent, so the PTS bytes (2 to 5) hold no defined value and are left unchecked.
    flags = link_words[0][15:8];
    if ($isunknown({link_words[0][15:0], link_words[1][31:16], link_words[2]}))
      fail($sformatf("%s: unknown bits in the header outside PTS: %h %h %h", where, link_words[0],
                     link_words[1], link_words[2]));
    if (link_words[0][7:0] != 8'd12)
      fail($sformatf("%s: header length %0d", where, link_words[0][7:0]));
    if (flags != 8'h8C)
      fail($sformatf("%s: header flags 0x%02h (FID %0d, EOF %0d, ERR %0d), expected 0x8c", where,
                     flags, flags[0], flags[1], flags[6]));
    if (link_words[2][31:27] != 0)
      fail($sformatf("%s: SOF field bits 15:11 are 0x%02h", where, link_words[2][31:27]));
    for (int w = 0; w < 3; w++)
      if (link_keeps[w] != 4'hF)
        fail($sformatf("%s: keep %b on header word %0d", where, link_keeps[w], w));

    // Check the data words and their byte enables
    for (int w = 0; w < data_words; w++) begin
      int valid_bytes = length - 4 * w > 4 ? 4 : length - 4 * w;
      bit [3:0] keep = 4'((1 << valid_bytes) - 1);
      if (link_keeps[3 + w] != keep)
        fail($sformatf("%s: keep %b on data word %0d, expected %b", where, link_keeps[3 + w], w, keep));
      for (int b = 0; b < valid_bytes; b++)
        if (link_words[3 + w][8 * b +: 8] !== expected_line[receiver][4 * w + b]) begin
          fail($sformatf("%s: data byte %0d is 0x%02h, expected 0x%02h", where, 4 * w + b,
                         link_words[3 + w][8 * b +: 8], expected_line[receiver][4 * w + b]));
          return;
        end
    end
  endfunction

  always @(posedge clk_core) begin
    if (link_armed) begin
      if (usb_valid === 1'b1) begin
        if ($isunknown({usb_keep, usb_ep, usb_last}))
          fail($sformatf("unknown usb_keep, usb_ep or usb_last at %.1f ns", $realtime));
        if (link_words.size() == 0)
          link_endpoint = usb_ep;
        else if (usb_ep !== link_endpoint)
          fail($sformatf("usb_ep changed from %0d to %0d inside a payload at %.1f ns", link_endpoint, usb_ep,
                         $realtime));
        if (usb_ready) begin
          link_words.push_back(usb_data);
          link_keeps.push_back(usb_keep);
          if (usb_last) begin
            check_payload();
            link_words.delete();
            link_keeps.delete();
          end
        end
      end
      else if (usb_valid !== 1'b0)
        fail($sformatf("usb_valid is %b at %.1f ns", usb_valid, $realtime));
      else if (usb_data !== '0 || usb_keep !== '0 || usb_ep !== '0 || usb_last !== 1'b0)
        fail($sformatf("link outputs not zero while usb_valid is low at %.1f ns", $realtime));
    end
  end

  // Register host
  task automatic reg_access(input bit write, input bit [7:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata);
    int waited = 0;
    rdata = '0;
    @(posedge clk_reg);
    #(DRIVE_DELAY);
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack within %0d clk_reg cycles for address 0x%02h", ACK_LIMIT, addr));
    else if ($isunknown(reg_rdata))
      fail($sformatf("unknown read data from address 0x%02h", addr));
    rdata = reg_rdata;
    #(DRIVE_DELAY);
    reg_req = 0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stayed high after address 0x%02h", addr));
    #(DRIVE_DELAY);
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  task automatic reg_write(bit [7:0] addr, bit [31:0] value);
    bit [31:0] unused;
    reg_access(1, addr, value, unused);
  endtask

  task automatic reg_read(bit [7:0] addr, output bit [31:0] value);
    reg_access(0, addr, '0, value);
  endtask

  function automatic bit [7:0] rx_addr(int receiver, int offset);
    return 8'('h20 + 4 * receiver + offset);
  endfunction

  function automatic bit [7:0] stream_addr(int stream, int offset);
    return 8'('h40 + 8 * stream + offset);
  endfunction

  // Streams
  // Stream R takes receiver R's lines at endpoint R + 1, with the defaults of quantum and maximum payload.
  task automatic configure_streams();
    for (int r = 0; r < RECEIVERS; r++) begin
      bit [31:0] config_word = '0;
      config_word[0] = 1'b1;
      config_word[2:1] = 2'(r);
      config_word[4:3] = stream_di[r][7:6];
      config_word[10:5] = stream_di[r][5:0];
      config_word[14:11] = 4'(ENDPOINT_BASE + r);
      reg_write(stream_addr(r, ST_QUOTA), QUOTA);
      reg_write(stream_addr(r, ST_CFG), config_word);
    end
  endtask

  // Counters
  bit [31:0] rx_base[RECEIVERS][4];
  bit [31:0] rx_now[RECEIVERS][4];
  bit [31:0] stream_base[RECEIVERS][3];
  bit [31:0] stream_now[RECEIVERS][3];
  string rx_names[4] = '{"RX_PACKETS", "RX_ECC", "RX_CRC", "RX_UNMATCHED"};
  string stream_names[3] = '{"STREAM_LINES", "STREAM_DROPS", "STREAM_PAYLOADS"};

  task automatic read_counters();
    for (int r = 0; r < RECEIVERS; r++) begin
      for (int k = 0; k < 4; k++)
        reg_read(rx_addr(r, k), rx_now[r][k]);
      for (int k = 0; k < 3; k++)
        reg_read(stream_addr(r, ST_LINES + k), stream_now[r][k]);
    end
  endtask

  // Compare with the last reading: a packet, a line and a payload for every line sent, nothing else
  function automatic void compare_counters(int phase, int lines);
    for (int r = 0; r < RECEIVERS; r++) begin
      for (int k = 0; k < 4; k++) begin
        bit [31:0] expected = rx_base[r][k] + (k == RX_PACKETS ? lines : 0);
        if (rx_now[r][k] != expected)
          fail($sformatf("phase %0d: receiver %0d %s reads 0x%08h, expected 0x%08h", phase, r, rx_names[k],
                         rx_now[r][k], expected));
      end
      for (int k = 0; k < 3; k++) begin
        bit [31:0] expected = stream_base[r][k] + (k == ST_DROPS - ST_LINES ? 0 : lines);
        if (stream_now[r][k] != expected)
          fail($sformatf("phase %0d: stream %0d %s reads %0d, expected %0d", phase, r, stream_names[k],
                         stream_now[r][k], expected));
      end
    end
    rx_base = rx_now;
    stream_base = stream_now;
  endfunction

  // Pool and stream status after a phase
  int pool_chunks;

  task automatic check_idle(int phase);
    bit [31:0] value;
    reg_read(ADDR_POOL, value);
    if (int'(value[7:0]) != pool_chunks || value[15:8] != 0)
      fail($sformatf("phase %0d: POOL reads %0d free and %0d held of %0d chunks", phase, value[7:0], value[15:8],
                     pool_chunks));
    for (int r = 0; r < RECEIVERS; r++) begin
      reg_read(stream_addr(r, ST_STATUS), value);
      if (value != 0)
        fail($sformatf("phase %0d: STREAM_STATUS of stream %0d is 0x%08h (FID %0d), expected 0", phase, r,
                       value, value[11]));
    end
  endtask

  // Lane drive
  task automatic drive_lanes(int receiver, bit valid0, bit [15:0] word0, bit valid1, bit [15:0] word1);
    lane_valid[2 * receiver] = valid0;
    lane_valid[2 * receiver + 1] = valid1;
    lane_data[32 * receiver +: 16] = valid0 ? word0 : 16'h0;
    lane_data[32 * receiver + 16 +: 16] = valid1 ? word1 : 16'h0;
  endtask

  // Send one long packet whose payload is expected_line of the receiver
  task automatic send_line(int receiver);
    bit [7:0] packet[$];
    bit [7:0] lane_bytes[2][$];
    bit [15:0] lane_words[2][$];
    bit [15:0] count = 16'(expected_line[receiver].size());
    bit [15:0] crc = crc16(expected_line[receiver]);
    int cycles;

    packet.push_back(stream_di[receiver]);
    packet.push_back(count[7:0]);
    packet.push_back(count[15:8]);
    packet.push_back({2'b00, parity({count, stream_di[receiver]})});
    for (int i = 0; i < expected_line[receiver].size(); i++)
      packet.push_back(expected_line[receiver][i]);
    packet.push_back(crc[7:0]);
    packet.push_back(crc[15:8]);

    // Spread the bytes over the lanes and pack them behind each lane's sync byte
    foreach (packet[k])
      lane_bytes[k % 2].push_back(packet[k]);
    for (int lane = 0; lane < 2; lane++) begin
      lane_words[lane].push_back({lane_bytes[lane][0], SYNC});
      for (int j = 1; j < lane_bytes[lane].size(); j += 2)
        lane_words[lane].push_back({j + 1 < lane_bytes[lane].size() ? lane_bytes[lane][j + 1] : 8'h00,
                                    lane_bytes[lane][j]});
    end

    line_pending[receiver] = 1;
    cycles = lane_words[0].size() > lane_words[1].size() ? lane_words[0].size() : lane_words[1].size();
    for (int t = 0; t < cycles; t++) begin
      drive_lanes(receiver, t < lane_words[0].size(), t < lane_words[0].size() ? lane_words[0][t] : 16'h0,
                  t < lane_words[1].size(), t < lane_words[1].size() ? lane_words[1][t] : 16'h0);
      @(posedge clk_rx);
      #(DRIVE_DELAY);
    end
    drive_lanes(receiver, 0, 16'h0, 0, 16'h0);
  endtask

  // One receiver behind a burst: a burst from inside the reset to `past` edges after the release, the gap, a line
  task automatic line_behind_burst(int receiver, int past, int gap);
    repeat (BURST_FIRST_EDGE)
      @(posedge clk_rx);
    #(DRIVE_DELAY);
    drive_lanes(receiver, 1, {burst_di[receiver], SYNC}, 1, {burst_count_low[receiver], SYNC});
    repeat (RESET_EDGES - BURST_FIRST_EDGE + past)
      @(posedge clk_rx);
    #(DRIVE_DELAY);
    drive_lanes(receiver, 0, 16'h0, 0, 16'h0);
    repeat (gap)
      @(posedge clk_rx);
    #(DRIVE_DELAY);
    send_line(receiver);
  endtask

  // One receiver after a clean release: a line whose first word is sampled at the fourth edge after the release
  task automatic line_at_first_cycle(int receiver);
    repeat (RESET_EDGES + 3)
      @(posedge clk_rx);
    #(DRIVE_DELAY);
    send_line(receiver);
  endtask

  task automatic release_after(realtime offset);
    repeat (RESET_EDGES)
      @(posedge clk_rx);
    #(offset);
    rst_rx_n = 1;
  endtask

  task automatic draw_lines(int phase, int part);
    for (int r = 0; r < RECEIVERS; r++) begin
      int length = 20 + (7 * phase + 5 * r + 3 * part) % 17;
      expected_line[r].delete();
      repeat (length)
        expected_line[r].push_back(random_byte());
    end
  endtask

  task automatic wait_lines(int phase, string part);
    int waited = 0;
    bit pending;
    do begin
      @(posedge clk_core);
      waited++;
      pending = 0;
      foreach (line_pending[r])
        pending |= line_pending[r];
    end while (pending && waited < LINE_TIMEOUT);
    foreach (line_pending[r])
      if (line_pending[r]) begin
        fail($sformatf("phase %0d: the line of receiver %0d %s did not reach the link", phase, r, part));
        line_pending[r] = 0;
      end
  endtask

  // Phase
  // Each phase releases the receive reset twice at its offset: once with a burst running across the release and
  // a line behind it, then with idle lanes and a line in the first cycle that the interface allows.
  int failed_phases;

  task automatic run_phase(int phase);
    realtime offset = release_offsets[phase];
    int past = 10 + 4 * (phase % 3);
    int gap = 4 + 5 * (phase % 4);
    int errors_before = errors;

    // Run the bursts across the release, then the lines
    draw_lines(phase, 0);
    line_context = $sformatf("phase %0d, line behind the burst", phase);
    @(posedge clk_rx);
    #(RESET_ASSERT);
    rst_rx_n = 0;
    fork
      release_after(offset);
      line_behind_burst(0, past, gap);
      line_behind_burst(1, past + 1, gap);
      line_behind_burst(2, past + 2, gap);
      line_behind_burst(3, past + 3, gap);
    join
    wait_lines(phase, "behind the burst");

    // Release with idle lanes and send the lines at once
    draw_lines(phase, 1);
    line_context = $sformatf("phase %0d, line in the first cycle", phase);
    @(posedge clk_rx);
    #(RESET_ASSERT);
    rst_rx_n = 0;
    fork
      release_after(offset);
      line_at_first_cycle(0);
      line_at_first_cycle(1);
      line_at_first_cycle(2);
      line_at_first_cycle(3);
    join
    wait_lines(phase, "in the first cycle");

    // Let any late payload or count arrive, then read the counters
    repeat (200)
      @(posedge clk_core);
    read_counters();
    compare_counters(phase, 2);
    check_idle(phase);

    if (errors != errors_before)
      failed_phases++;
    $display("[rx_release] phase %0d: release %4.1f ns after a clk_rx edge, burst %0d to %0d edges past it, gap %0d, %s",
             phase, offset, past, past + 3, gap, errors == errors_before ? "passed" :
             $sformatf("FAILED (%0d errors)", errors - errors_before));
  endtask

  // Run
  initial begin
    bit [31:0] value;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phases=%d", phase_count));
    if (phase_count < 1 || phase_count > PHASES)
      phase_count = PHASES;
    random_state = seed ^ 32'h2545F491;
    if (random_state == 0)
      random_state = 1;
    $display("[rx_release] seed %0d, %0d phases, core period %.3f ns", seed, phase_count, core_period);
    plan_bursts();

    // Reset every domain, holding the pins high first so that the synchronizers see a falling edge
    // The design's assertions stay off until then, because a random start state can break them before any reset.
    $assertoff;
    #200;
    rst_core_n = 0;
    rst_rx_n = 0;
    rst_reg_n = 0;
    #1;
    $asserton;
    #499;
    rst_core_n = 1;
    rst_rx_n = 1;
    rst_reg_n = 1;
    repeat (16)
      @(posedge clk_core);
    link_armed = 1;

    // Identify the block and set up the streams
    reg_read(ADDR_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads 0x%08h", value));
    reg_read(ADDR_POOL, value);
    pool_chunks = int'(value[23:16]) + 1;
    $display("[rx_release] block out of reset, %0d pool chunks", pool_chunks);
    configure_streams();
    read_counters();
    rx_base = rx_now;
    stream_base = stream_now;

    for (int phase = 0; phase < phase_count; phase++)
      run_phase(phase);

    $display("[rx_release] %0d payloads seen", payloads_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL %0d errors in %0d of %0d phases, first: %s", errors, failed_phases, phase_count,
               first_error);
      $fatal(1, "rx_release_tb failed");
    end
  end

endmodule
