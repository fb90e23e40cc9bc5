// Generated from tb/csi_agg_tb.sv by trial/tb/generate_chip_trial_tb.py. Do not edit.
// CSI aggregator testbench

`timescale 1ns/1ps

module chip_trial_tb;
  import csi_agg_ref_pkg::*;

  localparam realtime RX_PERIOD = 20.0;
  localparam realtime REG_PERIOD = 40.0;
  localparam realtime RESET_MIN = 400.0;
  localparam int FILL_BOUND = RX_LATENCY + FILL_LIMIT;

  // Writers of other receivers contend for the banks, which delays the last words of a line
  localparam int FILL_BOUND_SHARED = FILL_BOUND + 8;
  localparam int ACK_LIMIT = 16;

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
  logic usb_ready = 0;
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
  logic [15:0] chip_bus_in = '0;
  logic [15:0] chip_bus_out;

  chip_trial dut (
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
    .scan_out   (scan_out),
    .chip_bus_in  (chip_bus_in),
    .chip_bus_out (chip_bus_out)
  );

  csi_agg_ref model = new();
  string test_name = "workload";
  int unsigned seed = 1;
  realtime core_period = 12.5;
  int pool_chunks;

  // Clocks
  // core_clock_held stops clk_core low, which only the receive FIFO overflow check uses.
  bit core_clock_held;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #3.1;
    forever begin
      #(core_period / 2);
      if (!core_clock_held || clk_core)
        clk_core = !clk_core;
    end
  end

  initial begin
    #1.7;
    forever #(RX_PERIOD / 2) clk_rx = !clk_rx;
  end

  initial begin
    #5.3;
    forever #(REG_PERIOD / 2) clk_reg = !clk_reg;
  end

  // Core cycle count and reset bookkeeping
  longint core_cycle;
  longint rx_cycle;
  bit armed;
  bit core_in_reset = 1;
  longint core_quiet_until;

  always @(posedge clk_rx)
    rx_cycle <= rx_cycle + 1;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (!rst_core_n)
      core_in_reset <= 1;
    else if (core_in_reset) begin
      core_in_reset <= 0;
      model.core_released(core_cycle);
      core_quiet_until = core_cycle + 16;
    end
  end

  // Watchdog
  realtime watchdog_ns = 3_000_000;

  initial begin
    #1;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("BENCH FAIL watchdog expired at %0t in run %s", $realtime, test_name);
    $fatal(1, "watchdog");
  end

  // Lane drivers
  csi_packet tx_queue[RECEIVERS][$];
  bit driver_busy[RECEIVERS];
  longint rx_ready_cycle[RECEIVERS];
  bit [7:0] drop_mask;
  bit lane_noise = 1;

  task automatic drive_packet(int receiver, csi_packet packet);
    bytes_t lane_bytes[2];
    bit [15:0] lane_words[2][$];
    int words[2];
    int first[2];
    int total;
    for (int i = 0; i < packet.packet_bytes.size(); i++)
      lane_bytes[i % 2].push_back(packet.packet_bytes[i]);
    for (int lane = 0; lane < 2; lane++) begin
      words[lane] = 1 + (lane_bytes[lane].size()) / 2 + packet.trailing;
      for (int index = 0; index < words[lane]; index++) begin
        bit [15:0] word = 16'(prng());
        if (index == 0) begin
          word[7:0] = packet.sync_bad && lane == 0 ? 8'hB9 : 8'hB8;
          if (lane_bytes[lane].size() > 0)
            word[15:8] = lane_bytes[lane][0];
        end
        else begin
          if (2 * index - 1 < lane_bytes[lane].size())
            word[7:0] = lane_bytes[lane][2 * index - 1];
          if (2 * index < lane_bytes[lane].size())
            word[15:8] = lane_bytes[lane][2 * index];
        end
        lane_words[lane].push_back(word);
      end
    end
    first[0] = packet.skew < 0 ? -packet.skew : 0;
    first[1] = packet.skew > 0 ? packet.skew : 0;
    total = first[0] + words[0] > first[1] + words[1] ? first[0] + words[0] : first[1] + words[1];
    // Drive one time unit after the edge, away from the sampling edge
    for (int t = 0; t < total; t++) begin
      @(posedge clk_rx);
      #1;

      // A receive reset ends the burst
      if (!rst_rx_n && packet.started) begin
        model.packet_uncertain(packet);
        break;
      end
      if (t == 0) begin
        packet.start_cycle = core_cycle;
        packet.started = 1;
        model.packet_started(packet, drop_mask);
      end
      if (t == (first[0] > first[1] ? first[0] : first[1]) + 1)
        packet.header_cycle = core_cycle;
      for (int lane = 0; lane < 2; lane++) begin
        int index = t - first[lane];
        int line = 2 * receiver + lane;
        if (index >= 0 && index < words[lane]) begin
          lane_valid[line] = 1;
          lane_data[16 * line +: 16] = lane_words[lane][index];
        end
        else begin
          lane_valid[line] = 0;
          lane_data[16 * line +: 16] = lane_noise ? 16'(prng()) : 16'h0;
        end
      end
    end
    @(posedge clk_rx);
    #1;
    for (int lane = 0; lane < 2; lane++)
      lane_valid[2 * receiver + lane] = 0;
    if (packet.header_cycle < 0)
      packet.header_cycle = core_cycle;
    packet.end_cycle = core_cycle;
    packet.finished = 1;
    last_end_cycle[receiver] = core_cycle;
    arm_fill(packet);
    repeat (packet.gap - 1)
      @(posedge clk_rx);
  endtask

  for (genvar r = 0; r < RECEIVERS; r++) begin : g_driver
    initial begin
      forever begin
        csi_packet packet;
        @(posedge clk_rx);
        if (tx_queue[r].size() == 0 || !rst_rx_n || rx_cycle < rx_ready_cycle[r] ||
            $realtime < tx_queue[r][0].start_ns) begin
          driver_busy[r] = tx_queue[r].size() > 0;
          continue;
        end
        driver_busy[r] = 1;
        packet = tx_queue[r].pop_front();
        drive_packet(r, packet);
        driver_busy[r] = tx_queue[r].size() > 0;
      end
    end
  end

  function automatic bit lanes_idle();
    foreach (driver_busy[r])
      if (driver_busy[r] || tx_queue[r].size() > 0)
        return 0;
    return 1;
  endfunction

  int pace_gap;

  function automatic void send(csi_packet packet, realtime start_ns = 0);
    packet.start_ns = start_ns;
    if (pace_gap > packet.gap)
      packet.gap = pace_gap;
    tx_queue[packet.receiver].push_back(packet);
  endfunction

  // USB link monitor
  bit [31:0] payload_words[$];
  bit [3:0] payload_keeps[$];
  int payload_endpoint;
  longint payload_start;
  longint payload_ready_cycles;
  longint offer_cycle;
  longint offer_ready_cycles;
  logic [31:0] last_data;
  logic [3:0] last_keep;
  logic [3:0] last_ep;
  logic last_last;
  logic last_valid;
  logic last_ready;
  int ready_run;
  longint words_sent;
  longint busy_cycles;
  longint busy_words;
  bit busy_open;
  bit fill_armed;
  longint fill_start;
  int fill_bound;
  longint last_end_cycle[RECEIVERS];
  int max_fill;
  int payloads_seen;
  int open_payload_ep = -1;
  bit endpoint_reported;
  longint endpoint_words[16];

  function automatic void arm_fill(csi_packet packet);
    int stream;
    bit [23:0] unused;
    if (!packet.is_long() || packet.crc_bad || packet.overflow || packet.word_count == 0 || packet.uncertain ||
        fill_armed)
      return;
    if (packet.sync_bad || ecc_decode(packet.header_word() ^ packet.header_flip, unused) == ECC_UNCORRECTABLE)
      return;
    stream = model.match_stream(packet.receiver, packet.vc, packet.dt);
    if (stream < 0 || drop_mask[stream] || !armed || core_in_reset)
      return;
    if (usb_valid || payload_words.size() > 0 || !usb_ready || ready_run < 16)
      return;
    fill_armed = 1;
    fill_start = packet.end_cycle;
    fill_bound = FILL_BOUND;
    foreach (driver_busy[r])
      if (r != packet.receiver && (driver_busy[r] || last_end_cycle[r] + 64 > core_cycle))
        fill_bound = FILL_BOUND_SHARED;
  endfunction

  always @(posedge clk_core) begin
    bit transfer;
    transfer = usb_valid && usb_ready;
    ready_run <= usb_ready ? ready_run + 1 : 0;
    if (armed && rst_core_n && !core_in_reset && core_cycle > model.core_release + 1) begin
      // Outputs rest at zero while no word is offered
      if (usb_valid !== 1'b1) begin
        if (usb_valid !== 1'b0)
          model.fail($sformatf("usb_valid unknown at cycle %0d", core_cycle));
        if (usb_data !== 32'h0 || usb_keep !== 4'h0 || usb_ep !== 4'h0 || usb_last !== 1'b0)
          model.fail($sformatf("link outputs not zero while usb_valid is low at cycle %0d (data %h keep %b ep %0d last %b)",
                               core_cycle, usb_data, usb_keep, usb_ep, usb_last));
      end

      // An offered word holds until it is taken
      if (last_valid && !last_ready) begin
        if (!usb_valid)
          model.fail($sformatf("usb_valid withdrawn without a transfer at cycle %0d", core_cycle));
        else if (usb_data !== last_data || usb_keep !== last_keep || usb_ep !== last_ep || usb_last !== last_last)
          model.fail($sformatf("offered word changed before its transfer at cycle %0d", core_cycle));
      end

      // Note when each word first appears and how long usb_ready had been high before it
      if (usb_valid === 1'b1 && !(last_valid && !last_ready)) begin
        offer_cycle = core_cycle;
        offer_ready_cycles = ready_run;
      end

      if (usb_valid === 1'b1) begin
        if (usb_keep !== 4'hF && !(usb_last && (usb_keep == 4'h1 || usb_keep == 4'h3 || usb_keep == 4'h7)))
          model.fail($sformatf("usb_keep %b on a word with usb_last %b at cycle %0d", usb_keep, usb_last, core_cycle));
        if (payload_words.size() == 0 && fill_armed) begin
          int latency;
          latency = int'(core_cycle - fill_start);
          if (latency > max_fill)
            max_fill = latency;
          if (latency > fill_bound)
            model.fail($sformatf("first word %0d cycles after the line ended on the lanes, bound %0d",
                                 latency, fill_bound));
          fill_armed = 0;
        end
      end

      // Collect payloads
      if (transfer) begin
        if (payload_words.size() == 0) begin
          payload_endpoint = usb_ep;
          payload_start = offer_cycle;
          payload_ready_cycles = offer_ready_cycles;
          open_payload_ep = usb_ep;
        end
        else if (usb_ep != payload_endpoint && !endpoint_reported) begin
          model.fail($sformatf("usb_ep changed from %0d to %0d inside a payload at cycle %0d",
                               payload_endpoint, usb_ep, core_cycle));
          endpoint_reported = 1;
        end
        payload_words.push_back(usb_data);
        payload_keeps.push_back(usb_keep);
        words_sent++;
        endpoint_words[usb_ep]++;
        if (usb_last) begin
          endpoint_reported = 0;
          payloads_seen++;
          model.check_payload(payload_endpoint, payload_words, payload_keeps, payload_start, payload_ready_cycles,
                              core_cycle);
          payload_words.delete();
          payload_keeps.delete();
          open_payload_ep = -1;
        end
      end

      // Busy periods count every cycle that had a word or had work waiting
      if (transfer) begin
        busy_open = 1;
        busy_cycles++;
        busy_words++;
      end
      else if (busy_open) begin
        if (usb_ready && (model.work_pending(core_cycle) || payload_words.size() > 0))
          busy_cycles++;
        else
          busy_open = 0;
      end
      if (!usb_ready)
        fill_armed = 0;
    end
    last_data <= usb_data;
    last_keep <= usb_keep;
    last_ep <= usb_ep;
    last_last <= usb_last;
    last_valid <= usb_valid === 1'b1;
    last_ready <= usb_ready;
  end

  // Core reset cuts the open payload
  always @(negedge rst_core_n) begin
    if (payload_words.size() > 0)
      model.note($sformatf("core reset cut a payload of ep %0d after %0d words", payload_endpoint,
                           payload_words.size()));
    payload_words.delete();
    payload_keeps.delete();
    open_payload_ep = -1;
    busy_open = 0;
    fill_armed = 0;
    model.reset_core(core_cycle);
  end

  // usb_valid must be low within one edge of a core reset
  int core_reset_edges;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_edges <= core_reset_edges + 1;
      if (armed && core_reset_edges >= 1 && usb_valid !== 1'b0)
        model.fail($sformatf("usb_valid %b during core reset at %0t", usb_valid, $realtime));
    end
    else
      core_reset_edges <= 0;
  end

  // Ready and SOF stimulus
  int ready_percent = 100;
  bit ready_hold_low;
  int sof_period = 2000;
  int sof_timer;
  bit sof_manual;

  always @(posedge clk_core) begin
    if (ready_hold_low)
      usb_ready <= 0;
    else if (ready_percent >= 100)
      usb_ready <= 1;
    else
      usb_ready <= int'(prng() % 100) < ready_percent;
    sof_timer <= sof_timer + 1;
    if (sof_manual)
      ;
    else if (sof_timer >= sof_period && rst_core_n && !core_in_reset && core_cycle > core_quiet_until) begin
      usb_sof <= 1;
      sof_timer <= 0;
      model.sof_pulse(core_cycle + 1);
    end
    else
      usb_sof <= 0;
  end

  always @(negedge rst_core_n)
    model.sof_cycles.delete();

  // Register port monitor
  int ack_wait;
  bit request_write;
  logic last_ack;

  always @(posedge clk_reg) begin
    if (armed && rst_reg_n) begin
      if (reg_ack === 1'b1 && !reg_req && !last_ack)
        model.fail($sformatf("reg_ack rose without a request at %0t", $realtime));
      if (reg_ack !== 1'b1 && reg_rdata !== 32'h0)
        model.fail($sformatf("reg_rdata 0x%h while reg_ack is low at %0t", reg_rdata, $realtime));
      if (reg_ack === 1'b1 && request_write && reg_rdata !== 32'h0)
        model.fail($sformatf("reg_rdata 0x%h after a write at %0t", reg_rdata, $realtime));
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        model.fail($sformatf("reg_ack unknown at %0t", $realtime));
      if (!rst_core_n || !rst_rx_n)
        ack_wait <= 0;
      else if (reg_req && reg_ack !== 1'b1) begin
        ack_wait <= ack_wait + 1;
        if (ack_wait == ACK_LIMIT)
          model.fail($sformatf("reg_ack not raised within %0d clk_reg cycles of reg_req at %0t",
                               ACK_LIMIT, $realtime));
      end
      else if (!reg_req || reg_ack)
        ack_wait <= 0;
    end
    else
      ack_wait <= 0;
    if (armed && !rst_reg_n && reg_ack !== 1'b0)
      model.fail($sformatf("reg_ack %b during register reset at %0t", reg_ack, $realtime));
    last_ack <= reg_ack === 1'b1;
  end

  // Register host
  realtime ack_low_seen = -1;
  longint request_cycle;
  longint ack_cycle;

  task automatic reg_access(input bit write, input bit [7:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit done);
    done = 0;
    rdata = 0;
    if ($realtime != ack_low_seen + 1)
      @(posedge clk_reg);
    while (!rst_reg_n || reg_ack === 1'b1)
      @(posedge clk_reg);
    #1;
    request_write = write;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1;
    request_cycle = core_cycle;
    forever begin
      @(posedge clk_reg);
      if (!rst_reg_n)
        break;
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        ack_cycle = core_cycle;
        done = 1;
        break;
      end
    end
    #1;
    reg_req = 0;
    if (!done) begin
      reg_we = 0;
      return;
    end
    forever begin
      @(posedge clk_reg);
      if (!rst_reg_n || reg_ack !== 1'b1)
        break;
    end
    ack_low_seen = $realtime;
    #1;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
  endtask

  task automatic reg_write(bit [7:0] addr, bit [31:0] value);
    bit [31:0] unused;
    bit done;
    reg_access(1, addr, value, unused, done);
    if (!done)
      model.fail($sformatf("write to 0x%02h abandoned", addr));
  endtask

  task automatic reg_read(bit [7:0] addr, output bit [31:0] value);
    bit done;
    reg_access(0, addr, 0, value, done);
    if (!done)
      model.fail($sformatf("read of 0x%02h abandoned", addr));
  endtask

  task automatic expect_reg(bit [7:0] addr, bit [31:0] expected, string what);
    bit [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      model.fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, addr, value, expected));
  endtask

  // Pool accounting
  task automatic read_pool(output int free, output int held);
    bit [31:0] value;
    reg_read(ADDR_POOL, value);
    free = value[7:0];
    held = value[15:8];
    if (pool_chunks != 0 && value[23:16] + 1 != pool_chunks)
      model.fail($sformatf("POOL size field changed to %0d", value[23:16] + 1));
    if (value[31:24] != 0)
      model.fail($sformatf("POOL unused bits 0x%08h", value));
    if (pool_chunks != 0 && free + held != pool_chunks)
      model.fail($sformatf("POOL free %0d plus held %0d is not %0d", free, held, pool_chunks));
  endtask

  task automatic pool_leak_check(string where);
    int free;
    int held;
    read_pool(free, held);
    if (free != pool_chunks || held != 0)
      model.fail($sformatf("pool leak after %s: free %0d held %0d of %0d", where, free, held, pool_chunks));
    else
      $display("[tb] pool whole after %s: %0d chunks free", where, free);
  endtask

  // Resets
  task automatic reset_all(realtime length = RESET_MIN);
    rst_core_n = 0;
    rst_rx_n = 0;
    rst_reg_n = 0;
    #(length);
    rst_core_n = 1;
    rst_rx_n = 1;
    rst_reg_n = 1;
    mark_rx_release();
  endtask

  function automatic void mark_rx_release();
    foreach (rx_ready_cycle[r])
      rx_ready_cycle[r] = rx_cycle + 4;
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles)
      @(posedge clk_core);
  endtask

  task automatic wait_ns(realtime delay);
    #(delay);
  endtask

  // Configuration
  // Write the enable last. Verilator copies a task's body into every caller and compiles each wait in it as a
  // point of one large coroutine, so a task that many runs call reaches the register port from one place only.
  task automatic configure_stream(int stream, stream_config_t value);
    int order[4] = '{ST_QUOTA, ST_QUANTUM, ST_MAXPAYLOAD, ST_CFG};
    bit [31:0] fields[4] = '{value.quota, value.quantum, value.max_payload, 0};

    // Set the enable word on its own line, since Verilator 5.046 reads a function call in an array pattern as 0
    fields[3] = cfg_word(value);
    foreach (order[i])
      reg_write(stream_addr(stream, order[i]), fields[i]);
    model.config_table[stream] = value;
  endtask

  function automatic stream_config_t camera(int receiver, int vc, int dt, int endpoint, int quota,
                                            int max_payload);
    return '{enable: 1, receiver: receiver, vc: vc, dt: dt, endpoint: endpoint, quota: quota,
             quantum: 1024, max_payload: max_payload};
  endfunction

  task automatic disable_stream(int stream);
    stream_config_t value = model.config_table[stream];
    value.enable = 0;
    reg_write(stream_addr(stream, ST_CFG), cfg_word(value));

    // A packet on the lanes during the write may match before or after it
    for (int i = 0; i < model.rx_log[value.receiver].size(); i++)
      if (!model.rx_log[value.receiver][i].finished ||
          model.rx_log[value.receiver][i].end_cycle + RX_LATENCY + 40 >= core_cycle)
        model.packet_uncertain(model.rx_log[value.receiver][i]);
    model.stream_disabled(stream, core_cycle);
  endtask

  // Wait until every expected word has left and the link is idle
  task automatic drain(string where, int timeout_cycles = 40000);
    int idle = 0;
    int waited = 0;
    while (idle < 64 && waited < timeout_cycles) begin
      @(posedge clk_core);
      if (lanes_idle())
        waited++;
      if (lanes_idle() && !usb_valid && payload_words.size() == 0 && !model.work_pending(core_cycle))
        idle++;
      else
        idle = 0;
    end
    if (waited >= timeout_cycles)
      model.fail($sformatf("traffic did not drain after %s", where));
    model.drained(where);
  endtask

  // Counters against the model, then cleared
  task automatic check_range(bit [7:0] addr, int value, count_range_t range, string what);
    if (value < range.low || value > range.high)
      model.fail($sformatf("%s (0x%02h) is %0d, expected %0d..%0d", what, addr, value, range.low, range.high));
  endtask

  task automatic check_counters(string where, bit clear = 1);
    bit [31:0] value;
    for (int r = 0; r < RECEIVERS; r++) begin
      for (int k = RX_PACKETS; k <= RX_UNMATCHED; k++) begin
        reg_read(rx_addr(r, k), value);
        case (k)
          RX_PACKETS: begin
            check_range(rx_addr(r, RX_PACKETS), value, model.rx_count(r, RX_PACKETS, 0),
                        $sformatf("%s: RX_PACKETS of receiver %0d", where, r));
            if (value[31:16] != 0)
              model.fail($sformatf("%s: RX_PACKETS of receiver %0d has upper bits 0x%08h", where, r, value));
          end
          RX_ECC: begin
            check_range(rx_addr(r, RX_ECC), value[15:0], model.rx_count(r, RX_ECC, 0),
                        $sformatf("%s: RX_ECC corrected of receiver %0d", where, r));
            check_range(rx_addr(r, RX_ECC), value[31:16], model.rx_count(r, RX_ECC, 1),
                        $sformatf("%s: RX_ECC uncorrectable of receiver %0d", where, r));
          end
          RX_CRC:
            check_range(rx_addr(r, RX_CRC), value, model.rx_count(r, RX_CRC, 0),
                        $sformatf("%s: RX_CRC of receiver %0d", where, r));
          default: begin
            check_range(rx_addr(r, RX_UNMATCHED), value[15:0], model.rx_count(r, RX_UNMATCHED, 0),
                        $sformatf("%s: RX_UNMATCHED of receiver %0d", where, r));
            check_range(rx_addr(r, RX_UNMATCHED), value[31:16], model.rx_count(r, RX_UNMATCHED, 1),
                        $sformatf("%s: RX_UNMATCHED FIFO overflows of receiver %0d", where, r));
          end
        endcase
      end
      if (clear) begin
        for (int k = 0; k < 4; k++)
          reg_write(rx_addr(r, k), 0);
        model.clear_rx_counts(r);
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      for (int k = ST_LINES; k <= ST_PAYLOADS; k++) begin
        reg_read(stream_addr(s, k), value);
        check_range(stream_addr(s, k), value, model.stream_count(s, k),
                    $sformatf("%s: stream %0d %s", where, s,
                              k == ST_LINES ? "STREAM_LINES" : k == ST_DROPS ? "STREAM_DROPS" : "STREAM_PAYLOADS"));
        if (clear)
          reg_write(stream_addr(s, k), 0);
      end
      if (clear)
        model.streams[s].clear_counts();
    end
  endtask

  // Status of idle streams
  task automatic check_idle_status(string where);
    bit [31:0] value;
    for (int s = 0; s < STREAMS; s++) begin
      reg_read(stream_addr(s, ST_STATUS), value);
      if (value[7:0] != 0 || value[10:8] != 0 || value[12] != 0 || value[31:13] != 0)
        model.fail($sformatf("%s: STREAM_STATUS of stream %0d is 0x%08h on an idle stream", where, s, value));
      if (value[11] != model.streams[s].fid)
        model.fail($sformatf("%s: STREAM_STATUS FID of stream %0d is %0d, expected %0d", where, s, value[11],
                             model.streams[s].fid));
    end
  endtask

  // Bring-up after a full reset
  task automatic start_up();
    bit [31:0] value;

    // Let the reset synchronizers settle high first. Flops on gated clocks then see a real falling reset
    // edge, which a two-state start from zero would not give them.
    #200;
    reset_all();
    armed = 1;
    wait_core(8);
    reg_read(ADDR_ID, value);
    if (value != ID_VALUE)
      model.fail($sformatf("ID reads 0x%08h", value));
    reg_read(ADDR_POOL, value);
    pool_chunks = value[23:16] + 1;
    $display("[tb] POOL_CHUNKS %0d", pool_chunks);
    if (pool_chunks != 32 && pool_chunks != 64 && pool_chunks != 128)
      model.fail($sformatf("POOL_CHUNKS %0d is not 32, 64 or 128", pool_chunks));
    pool_leak_check("reset");
    read_stc_zero();
  endtask

  // Narrow the source time counter's zero with an STC read
  task automatic read_stc_zero();
    bit [31:0] value;
    reg_read(ADDR_STC, value);
    model.stc_read(value, request_cycle, ack_cycle);
    $display("[tb] STC zero %0d to %0d cycles after the core reset release", model.stc_zero_low - model.core_release,
             model.stc_zero_high - model.core_release);
  endtask

  // Finish a phase: drain, counters, pool and status
  task automatic settle(string where, bit idle_status = 1);
    drain(where);
    check_counters(where);
    pool_leak_check(where);
    if (idle_status)
      check_idle_status(where);
  endtask

  `include "csi_agg_tests.svh"
  `include "chip_trial_cases.svh"

  // Run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    prng_seed(seed);
    model.run_name = test_name;
    model.trace = $test$plusargs("trace");
    $display("[tb] run %s seed %0d core period %.3f ns", test_name, seed, core_period);

    // Check the model's own codes once here, since Verilator copies every call with its loops unrolled
    if (self_test() != 0)
      model.fail("the model's CRC or ECC code disagrees with known values");
    run_trial_selected();
    $display("[tb] %0d payloads, %0d link words", payloads_seen, words_sent);
    $display("[tb] worst header lag %0d cycles, STC zero %0d to %0d cycles after the last core reset release",
             model.max_grant, model.stc_zero_low - model.core_release, model.stc_zero_high - model.core_release);
    if (model.errors == 0 && armed) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL %0d errors in run %s", model.errors, test_name);
      $fatal(1, "run failed");
    end
  end

endmodule
