// Core unit bench

`timescale 1ns/1ps

module tb_core;

  localparam int POOL_CHUNKS = csi_agg_pkg::POOL_CHUNKS;
  localparam int CHUNK_BYTES = 4 * csi_agg_pkg::CHUNK_WORDS;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_rx = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_rx_n = 1'b1;
  logic rst_reg_n = 1'b1;

  always #6.25 clk_core = !clk_core;
  always #10 clk_rx = !clk_rx;
  always #20 clk_reg = !clk_reg;

  logic [127:0] lane_data = '0;
  logic [7:0] lane_valid = '0;
  logic [31:0] usb_data;
  logic [3:0] usb_keep;
  logic [3:0] usb_ep;
  logic usb_last;
  logic usb_valid;
  logic usb_ready = 1'b1;
  logic usb_sof = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  csi_agg dut (
    .clk_core, .rst_core_n, .clk_rx, .rst_rx_n, .clk_reg, .rst_reg_n,
    .lane_data, .lane_valid,
    .usb_data, .usb_keep, .usb_ep, .usb_last, .usb_valid, .usb_ready, .usb_sof,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(16'd0), .scan_out
  );

  int errors = 0;


  task automatic fail(string text);
    errors++;
    $display("FAIL %0t: %s", $time, text);
  endtask

  // Register port
  task automatic reg_access(input logic we, input logic [7:0] addr, input logic [31:0] data, output logic [31:0] read);
    @(posedge clk_reg);
    #1;
    reg_addr = addr;
    reg_wdata = data;
    reg_we = we;
    reg_req = 1'b1;
    do @(posedge clk_reg); while (!reg_ack);
    read = reg_rdata;
    #1;
    reg_req = 1'b0;
    do @(posedge clk_reg); while (reg_ack);
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'd0, data);
  endtask

  // Header ECC, parity bit P covers the data bits whose mask bit is set
  localparam logic [23:0] PARITY_MASK [6] = '{
    24'hF12CB7, 24'hF2555B, 24'h7499AD, 24'hB8E38E, 24'hDF03F0, 24'hEFFC00
  };

  function automatic logic [7:0] header_ecc(input logic [23:0] bits);
    logic [7:0] ecc;
    ecc = '0;
    for (int p = 0; p < 6; p++) begin
      ecc[p] = ^(bits & PARITY_MASK[p]);
    end
    return ecc;
  endfunction

  function automatic logic [15:0] crc16(input byte unsigned bytes[$]);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (bytes[i]) begin
      for (int b = 0; b < 8; b++) begin
        logic feedback;
        feedback = crc[0] ^ bytes[i][b];
        crc = crc >> 1;
        if (feedback) crc = crc ^ 16'h8408;
      end
    end
    return crc;
  endfunction

  // Send one packet on the two lanes of a receiver
  task automatic send_packet(input int receiver, input byte unsigned packet[$]);
    byte unsigned lane_bytes [2][$];
    int words;
    foreach (packet[k]) lane_bytes[k % 2].push_back(packet[k]);
    words = 1 + (lane_bytes[0].size() + 1) / 2;
    for (int w = 0; w < words; w++) begin
      @(posedge clk_rx);
      for (int lane = 0; lane < 2; lane++) begin
        logic [15:0] word;
        int low;
        int high;
        if (w == 0) begin
          word = {lane_bytes[lane][0], 8'hB8};
        end else begin
          low = 2 * w - 1;
          high = 2 * w;
          word[7:0] = low < lane_bytes[lane].size() ? lane_bytes[lane][low] : 8'h00;
          word[15:8] = high < lane_bytes[lane].size() ? lane_bytes[lane][high] : 8'h00;
        end
        lane_data[32 * receiver + 16 * lane +: 16] <= word;
      end
      lane_valid[2 * receiver +: 2] <= 2'b11;
    end
    @(posedge clk_rx);
    lane_valid[2 * receiver +: 2] <= 2'b00;
    repeat (4) @(posedge clk_rx);
  endtask

  task automatic send_short(input int receiver, input logic [5:0] dt, input logic [1:0] vc);
    byte unsigned packet[$];
    logic [23:0] bits;
    bits = {16'd1, vc, dt};
    packet = {bits[7:0], bits[15:8], bits[23:16], header_ecc(bits)};
    send_packet(receiver, packet);
  endtask

  // Expected payload bytes of each stream, in order
  byte unsigned expected [8][$];
  int lines_sent [8];
  bit any_data [8];

  task automatic send_line(input int receiver, input int stream, input int length, input logic [5:0] dt,
                           input logic [1:0] vc, input bit good);
    byte unsigned payload[$];
    byte unsigned packet[$];
    logic [23:0] bits;
    logic [15:0] crc;
    for (int i = 0; i < length; i++) payload.push_back(byte'($urandom));
    bits = {16'(length), vc, dt};
    crc = crc16(payload);
    packet = {bits[7:0], bits[15:8], bits[23:16], header_ecc(bits)};
    packet = {packet, payload};
    packet.push_back(good ? crc[7:0] : ~crc[7:0]);
    packet.push_back(crc[15:8]);
    if (good && stream >= 0) begin
      foreach (payload[i]) expected[stream].push_back(payload[i]);
      lines_sent[stream]++;
    end
    send_packet(receiver, packet);
  endtask

  // Link monitor: protocol rules, payload headers and data
  int link_words = 0;
  int payloads [8];
  int eof_payloads [8];
  int last_fid [8];
  int data_mismatch = 0;
  bit in_payload = 1'b0;
  int payload_index = 0;
  int payload_ep = 0;
  logic [31:0] held_data;
  logic held_valid = 1'b0;
  logic [3:0] held_ep;
  int max_payload_bytes [8];
  logic [31:0] header_word0;

  always @(posedge clk_core) begin
    if (rst_core_n) begin
      if (!usb_valid && (usb_data != 0 || usb_keep != 0 || usb_ep != 0 || usb_last)) fail("link outputs not zero while idle");
      if (held_valid && (!usb_valid || usb_data != held_data || usb_ep != held_ep)) fail("word changed before it was taken");
      held_valid <= usb_valid && !usb_ready;
      held_data <= usb_data;
      held_ep <= usb_ep;

      if (usb_valid && usb_ready) begin
        link_words++;
        if (!in_payload) begin
          in_payload = 1'b1;
          payload_index = 0;
          payload_ep = usb_ep;
        end else if (usb_ep != payload_ep) begin
          fail("payloads interleave");
        end

        if (payload_index == 0) begin
          header_word0 = usb_data;
          if (usb_data[7:0] != 8'd12) fail($sformatf("HLE %0d", usb_data[7:0]));
          if (usb_data[15] != 1'b1 || usb_data[11:10] != 2'b11 || usb_data[13:12] != 2'b00) fail("header info bits");
          payloads[usb_ep]++;
          if (usb_data[9]) eof_payloads[usb_ep]++;
          last_fid[usb_ep] = usb_data[8];
        end else if (payload_index >= 3) begin
          int count;
          count = usb_last ? (usb_keep == 4'b0001 ? 1 : usb_keep == 4'b0011 ? 2 : usb_keep == 4'b0111 ? 3 : 4) : 4;
          for (int b = 0; b < count; b++) begin
            if (any_data[usb_ep]) begin
            end else if (expected[usb_ep].size() == 0) begin
              if (data_mismatch < 5) fail($sformatf("unexpected data on endpoint %0d", usb_ep));
              data_mismatch++;
            end else begin
              byte unsigned want;
              want = expected[usb_ep].pop_front();
              if (usb_data[8 * b +: 8] != want) begin
                if (data_mismatch < 5) fail($sformatf("endpoint %0d byte %02x, expected %02x", usb_ep, usb_data[8 * b +: 8], want));
                data_mismatch++;
              end
            end
          end
        end
        if (!usb_last && usb_keep != 4'b1111) fail("partial word inside a payload");
        if (usb_last && usb_keep == 4'b0000) fail("empty last word");
        payload_index++;
        if (usb_last) begin
          if (4 * payload_index > max_payload_bytes[usb_ep]) fail($sformatf("payload of %0d bytes", 4 * payload_index));
          in_payload = 1'b0;
        end
      end
    end
  end

  // Busy periods: from a first word to the next cycle without a word
  longint busy_cycles = 0;
  longint busy_words = 0;
  bit measuring = 1'b0;

  always @(posedge clk_core) begin
    if (measuring && usb_valid) begin
      busy_cycles++;
      if (usb_ready) busy_words++;
    end
  end

  // Grant to link at most six cycles, checked on the scheduler grant
  int grant_times[$];
  int cycle = 0;

  always @(posedge clk_core) begin
    cycle++;
    if (rst_core_n && dut.grant) grant_times.push_back(cycle);
    if (rst_core_n && usb_valid && usb_ready) begin
      if (grant_times.size() == 0) begin
        fail("word on the link without a grant");
      end else begin
        int granted;
        granted = grant_times.pop_front();
        if (usb_ready_high_since <= granted && cycle - granted > 6) fail($sformatf("grant to link took %0d cycles", cycle - granted));
      end
    end
  end

  int usb_ready_high_since = 0;

  always @(posedge clk_core) begin
    if (!usb_ready) usb_ready_high_since <= cycle + 1;
  end

  // Configure stream S on receiver S, VC 0, DT 0x1E, endpoint S+1; payload size in bytes
  task automatic configure(input int streams, input int quota, input int maxpayload);
    for (int s = 0; s < streams; s++) begin
      reg_write(8'(8'h40 + 8 * s + 1), quota);
      reg_write(8'(8'h40 + 8 * s + 3), maxpayload);
      reg_write(8'(8'h40 + 8 * s), {17'd0, 4'(s + 1), 6'h1E, 2'd0, 2'(s), 1'b1});
      max_payload_bytes[s + 1] = maxpayload < 16 ? 16 : (maxpayload & 4092);
    end
  endtask

  task automatic wait_idle(input int cycles);
    int quiet;
    quiet = 0;
    while (quiet < cycles) begin
      @(posedge clk_core);
      quiet = (usb_valid || dut.grant) ? 0 : quiet + 1;
    end
  endtask

  task automatic check_pool_free(input string when);
    logic [31:0] value;
    reg_read(8'h01, value);
    $display("pool %s: free %0d, held %0d", when, value[7:0], value[15:8]);
    if (value[23:16] != 8'(POOL_CHUNKS - 1)) fail("POOL bits 23:16");
  endtask

  task automatic check_streams_drained();
    for (int s = 1; s <= 4; s++) begin
      if (expected[s].size() != 0) fail($sformatf("endpoint %0d is missing %0d bytes", s, expected[s].size()));
    end
  endtask

  // Scenarios
  task automatic scenario_basic();
    $display("scenario basic: frames of mixed line lengths on four receivers");
    configure(4, 32, 4092);
    for (int r = 0; r < 4; r++) send_short(r, 6'h00, 2'd0);
    for (int line = 0; line < 6; line++) begin
      fork
        send_line(0, 1, 100 + line, 6'h1E, 2'd0, 1'b1);
        send_line(1, 2, 640, 6'h1E, 2'd0, 1'b1);
        send_line(2, 3, 257 * (line + 1), 6'h1E, 2'd0, 1'b1);
        send_line(3, 4, 4, 6'h1E, 2'd0, 1'b1);
      join
    end
    for (int r = 0; r < 4; r++) send_short(r, 6'h01, 2'd0);
    wait_idle(200);
    check_streams_drained();
    for (int s = 1; s <= 4; s++) begin
      $display("endpoint %0d: %0d payloads, %0d with EOF, FID %0d", s, payloads[s], eof_payloads[s], last_fid[s]);
      if (eof_payloads[s] != 1) fail($sformatf("endpoint %0d EOF payloads %0d", s, eof_payloads[s]));
      if (last_fid[s] != 1) fail($sformatf("endpoint %0d FID", s));
    end
  endtask

  task automatic scenario_split();
    $display("scenario split: maximum payload of 64 bytes across lines");
    configure(2, 32, 64);
    send_short(0, 6'h00, 2'd0);
    for (int line = 0; line < 5; line++) send_line(0, 1, 200 + 4 * line, 6'h1E, 2'd0, 1'b1);
    send_line(0, 1, 61, 6'h1E, 2'd0, 1'b1);
    send_short(0, 6'h01, 2'd0);
    send_short(1, 6'h00, 2'd0);
    send_short(1, 6'h01, 2'd0);
    wait_idle(200);
    check_streams_drained();
    $display("endpoint 1: %0d payloads, %0d EOF; endpoint 2: %0d payloads, %0d EOF", payloads[1], eof_payloads[1], payloads[2], eof_payloads[2]);
    if (payloads[2] != 1 || eof_payloads[2] != 1) fail("empty frame payload");
    if (eof_payloads[1] != 1) fail("EOF on endpoint 1");
  endtask

  task automatic scenario_ready();
    $display("scenario ready: usb_ready toggles at random");
    configure(4, 32, 1024);
    fork
      begin
        repeat (30000) begin
          @(posedge clk_core);
          usb_ready <= ($urandom % 4) != 0;
        end
        usb_ready <= 1'b1;
      end
      for (int line = 0; line < 6; line++) begin
        fork
          send_line(0, 1, 1000, 6'h1E, 2'd0, 1'b1);
          send_line(1, 2, 700, 6'h1E, 2'd0, 1'b1);
          send_line(2, 3, 333, 6'h1E, 2'd0, 1'b1);
          send_line(3, 4, 512, 6'h1E, 2'd0, 1'b1);
        join
        #5000;
      end
    join
    wait_idle(200);
    check_streams_drained();
  endtask

  task automatic scenario_rate();
    $display("scenario rate: four cameras in phase, 2,560-byte lines every 44.44 us");
    configure(4, 64, 4092);
    measuring = 1'b1;
    for (int line = 0; line < 6; line++) begin
      fork
        send_line(0, 1, 2560, 6'h1E, 2'd0, 1'b1);
        send_line(1, 2, 2560, 6'h1E, 2'd0, 1'b1);
        send_line(2, 3, 2560, 6'h1E, 2'd0, 1'b1);
        send_line(3, 4, 2560, 6'h1E, 2'd0, 1'b1);
      join
      #(44440 - 660 * 20);
    end
    wait_idle(200);
    measuring = 1'b0;
    check_streams_drained();
    $display("FIGURE link_permille %0d (%0d words in %0d busy cycles)", busy_words * 1000 / (busy_cycles == 0 ? 1 : busy_cycles), busy_words, busy_cycles);
    if (busy_words * 1000 < 995 * busy_cycles) fail("link rate below 995 per mille");
  endtask

  task automatic scenario_quota();
    logic [31:0] value;
    $display("scenario quota: lines larger than the quota are dropped and their chunks return");
    configure(4, 3, 4092);
    for (int line = 0; line < 3; line++) begin
      fork
        send_line(0, -1, 2 * CHUNK_BYTES + 4, 6'h1E, 2'd0, 1'b1);
        send_line(1, 2, 100, 6'h1E, 2'd0, 1'b1);
        send_line(2, -1, 3 * CHUNK_BYTES, 6'h1E, 2'd0, 1'b1);
        send_line(3, 4, 4, 6'h1E, 2'd0, 1'b1);
      join
    end
    send_line(0, -1, 40, 6'h1E, 2'd0, 1'b0);
    wait_idle(200);
    check_streams_drained();
    reg_read(8'h45, value);
    $display("stream 0 drops %0d", value[15:0]);
    if (value[15:0] != 4) fail("stream 0 drop count");
  endtask

  task automatic scenario_disable();
    logic [31:0] value;
    $display("scenario disable: stream 1 is disabled with lines queued and a payload open");
    configure(4, 100, 4092);
    any_data[2] = 1'b1;
    usb_ready <= 1'b0;
    for (int line = 0; line < 3; line++) begin
      fork
        send_line(0, 1, 2000, 6'h1E, 2'd0, 1'b1);
        send_line(1, -1, 2000, 6'h1E, 2'd0, 1'b1);
      join
    end
    usb_ready <= 1'b1;
    repeat (700) @(posedge clk_core);
    reg_write(8'h48, 32'd0);
    wait_idle(300);
    reg_read(8'h4F, value);
    $display("stream 1 status after disable: lines %0d, chunks %0d", value[10:8], value[7:0]);
    if (value[10:8] != 0 || value[7:0] != 0) fail("stream 1 not drained");
    expected[2].delete();
    check_streams_drained();
  endtask

  task automatic scenario_full();
    logic [31:0] value;
    $display("scenario full: six lines meet a queue of four while the link is stopped");
    configure(1, 32, 4092);
    usb_ready <= 1'b0;
    for (int line = 0; line < 6; line++) send_line(0, line < 4 ? 1 : -1, 64 + 4 * line, 6'h1E, 2'd0, 1'b1);
    reg_read(8'h47, value);
    $display("stream 0 status with the link stopped: lines %0d, chunks %0d", value[10:8], value[7:0]);
    if (value[10:8] != 4) fail("queue does not hold four lines");
    usb_ready <= 1'b1;
    wait_idle(200);
    check_streams_drained();
    reg_read(8'h45, value);
    $display("stream 0 drops %0d", value[15:0]);
    if (value[15:0] != 2) fail("stream 0 drop count");
  endtask

  initial begin
    string name;
    if (!$value$plusargs("scenario=%s", name)) name = "basic";
    // Let the synchronizers settle, then give every domain a real reset edge
    #200;
    rst_core_n = 1'b0;
    rst_rx_n = 1'b0;
    rst_reg_n = 1'b0;
    #400;
    rst_rx_n = 1'b1;
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (10) @(posedge clk_core);
    case (name)
      "basic": scenario_basic();
      "split": scenario_split();
      "ready": scenario_ready();
      "rate": scenario_rate();
      "quota": scenario_quota();
      "disable": scenario_disable();
      "full": scenario_full();
      default: fail({"unknown scenario ", name});
    endcase
    check_pool_free("at the end");
    begin
      logic [31:0] value;
      reg_read(8'h01, value);
      if (value[7:0] != 8'(POOL_CHUNKS)) fail($sformatf("pool leaks: %0d free of %0d", value[7:0], POOL_CHUNKS));
    end
    $display("%s: %0d link words, %0d errors", name, link_words, errors);
    if (errors == 0) $display("PASS %s", name);
    else $display("FAIL %s", name);
    $finish;
  end

  initial begin
    #20ms;
    fail("time-out");
    $finish;
  end

endmodule
