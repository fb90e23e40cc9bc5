// Receiver unit testbench

`timescale 1ns / 1ps

module tb_csi_rx;

  localparam int KIND_HEADER = 0;
  localparam int KIND_DATA   = 1;
  localparam int KIND_END    = 2;
  localparam int KIND_SHORT  = 3;
  localparam int KIND_HDRERR = 4;

  logic        clk_rx = 1'b0;
  logic        clk_core = 1'b0;
  logic        pin_rst_rx_n = 1'b1;
  logic        pin_rst_core_n = 1'b1;
  logic        rst_rx_n;
  logic        rst_core_n;
  logic        core_rst_rx;
  logic        rx_rst_core;
  logic [31:0] lane_data = '0;
  logic [1:0]  lane_valid = '0;
  logic        entry_valid;
  logic        entry_pop;
  logic [2:0]  entry_kind;
  logic        entry_flag;
  logic [31:0] entry_data;
  logic        pop_enable = 1'b1;

  int          failures = 0;
  int          checks = 0;
  logic [35:0] seen[$];
  logic [35:0] expected[$];
  logic [35:0] expected_mask[$];
  int          stale_after_clear = 0;

  always #10 clk_rx = ~clk_rx;
  always #6.25 clk_core = ~clk_core;

  // Build the resets as the top does
  reset_sync u_rx_reset (.clk (clk_rx), .rst_in_n (pin_rst_rx_n), .scan_mode (1'b0), .rst_n (rst_rx_n));
  reset_sync u_core_reset (.clk (clk_core), .rst_in_n (pin_rst_core_n), .scan_mode (1'b0), .rst_n (rst_core_n));
  sync_2ff u_core_to_rx (.clk (clk_rx), .rst_n (rst_rx_n), .d (!rst_core_n), .q (core_rst_rx));
  sync_2ff u_rx_to_core (.clk (clk_core), .rst_n (rst_core_n), .d (!rst_rx_n), .q (rx_rst_core));

  csi_rx dut (
    .clk_rx      (clk_rx),
    .rst_rx_n    (rst_rx_n),
    .core_rst_rx (core_rst_rx),
    .lane_data   (lane_data),
    .lane_valid  (lane_valid),
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .rx_rst_core (rx_rst_core),
    .scan_en     (1'b0),
    .entry_valid (entry_valid),
    .entry_pop   (entry_pop),
    .entry_kind  (entry_kind),
    .entry_flag  (entry_flag),
    .entry_data  (entry_data)
  );

  assign entry_pop = entry_valid && pop_enable;

  // Collect entries on the core side
  always @(posedge clk_core) begin
    if (rx_rst_core && entry_valid) begin
      stale_after_clear++;
    end
    if (entry_valid && entry_pop) begin
      seen.push_back({entry_kind, entry_flag, entry_data});
    end
  end

  // Parity table as written in the interface document
  function automatic logic [5:0] parity_of(input logic [23:0] d);
    int table_bits [6][$] = '{
      '{0, 1, 2, 4, 5, 7, 10, 11, 13, 16, 20, 21, 22, 23},
      '{0, 1, 3, 4, 6, 8, 10, 12, 14, 17, 20, 21, 22, 23},
      '{0, 2, 3, 5, 6, 9, 11, 12, 15, 18, 20, 21, 22},
      '{1, 2, 3, 7, 8, 9, 13, 14, 15, 19, 20, 21, 23},
      '{4, 5, 6, 7, 8, 9, 16, 17, 18, 19, 20, 22, 23},
      '{10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 21, 22, 23}
    };
    logic [5:0] p;
    p = '0;
    for (int i = 0; i < 6; i++) begin
      foreach (table_bits[i][j]) begin
        p[i] = p[i] ^ d[table_bits[i][j]];
      end
    end
    return p;
  endfunction

  // Compare the bits that the mask selects
  function automatic bit entry_matches(input logic [35:0] got, input logic [35:0] want, input logic [35:0] mask);
    return ((got ^ want) & mask) == 36'd0;
  endfunction

  task automatic expect_entry(input logic [35:0] want, input logic [35:0] mask = {36{1'b1}});
    expected.push_back(want);
    expected_mask.push_back(mask);
  endtask

  // Bit-serial CRC in the reflected form
  function automatic logic [15:0] crc_of(input byte unsigned bytes[$]);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    foreach (bytes[k]) begin
      for (int b = 0; b < 8; b++) begin
        feedback = crc[0] ^ bytes[k][b];
        crc = crc >> 1;
        if (feedback) begin
          crc = crc ^ 16'h8408;
        end
      end
    end
    return crc;
  endfunction

  function automatic logic [31:0] header_of(input logic [7:0] di, input logic [15:0] wc);
    logic [23:0] d;
    d = {wc, di};
    return {2'b00, parity_of(d), d};
  endfunction

  // Build a long packet and its expected entries
  task automatic make_long(input logic [7:0] di, input int wc, input logic [31:0] header_flip,
                           input bit bad_crc, input bit avoid_sync, output byte unsigned bytes[$]);
    byte unsigned payload[$];
    logic [31:0]  header;
    logic [15:0]  crc;
    logic [31:0]  word;
    logic [35:0]  mask;
    for (int k = 0; k < wc; k++) begin
      byte unsigned value;
      value = 8'($urandom);
      if (avoid_sync && value == 8'hB8) begin
        value = 8'h47;
      end
      payload.push_back(value);
    end
    crc = crc_of(payload);
    if (bad_crc) begin
      crc = crc ^ 16'h0100;
    end
    header = header_of(di, 16'(wc)) ^ header_flip;
    bytes = {};
    for (int k = 0; k < 4; k++) begin
      bytes.push_back(header[8*k +: 8]);
    end
    bytes = {bytes, payload};
    bytes.push_back(crc[7:0]);
    bytes.push_back(crc[15:8]);
    expect_entry({3'(KIND_HEADER), header_flip != 0, 8'd0, di, 16'(wc)});
    for (int w = 0; w < (wc + 3) / 4; w++) begin
      word = '0;
      mask = {4'hF, 32'd0};
      for (int k = 0; k < 4; k++) begin
        if (4 * w + k < wc) begin
          word[8*k +: 8] = payload[4*w + k];
          mask[8*k +: 8] = 8'hFF;
        end
      end
      expect_entry({3'(KIND_DATA), 1'b0, word}, mask);
    end
    expect_entry({3'(KIND_END), 1'b0, 30'd0, 1'b0, !bad_crc});
  endtask

  // Drive one burst on the two lanes
  task automatic send(input byte unsigned bytes[$], input int skew, input logic [7:0] sync_a,
                      input logic [7:0] sync_b, input int extra_words);
    logic [15:0] words [2][$];
    int          count;
    int          total;
    for (int l = 0; l < 2; l++) begin
      byte unsigned lane_bytes[$];
      for (int k = l; k < bytes.size(); k += 2) begin
        lane_bytes.push_back(bytes[k]);
      end
      count = lane_bytes.size() / 2 + 1 + extra_words;
      for (int w = 0; w < count; w++) begin
        logic [7:0] low;
        logic [7:0] high;
        low  = (w == 0) ? ((l == 0) ? sync_a : sync_b) : ((2*w - 1 < lane_bytes.size()) ? lane_bytes[2*w - 1] : 8'h5A);
        high = (2*w < lane_bytes.size()) ? lane_bytes[2*w] : 8'hA5;
        words[l].push_back({high, low});
      end
    end
    total = (words[0].size() > words[1].size() ? words[0].size() : words[1].size()) + (skew < 0 ? -skew : skew);
    for (int t = 0; t < total + 6; t++) begin
      @(posedge clk_rx);
      for (int l = 0; l < 2; l++) begin
        int index;
        index = t - ((l == 1) ? (skew > 0 ? skew : 0) : (skew < 0 ? -skew : 0));
        if (index >= 0 && index < words[l].size()) begin
          lane_valid[l]         <= 1'b1;
          lane_data[16*l +: 16] <= words[l][index];
        end else begin
          lane_valid[l]         <= 1'b0;
          lane_data[16*l +: 16] <= 16'hDEAD;
        end
      end
    end
  endtask

  task automatic settle();
    repeat (60) @(posedge clk_core);
  endtask

  // Compare what arrived with what was expected
  task automatic check(input string name);
    bit ok;
    settle();
    checks++;
    ok = (seen.size() == expected.size());
    for (int k = 0; ok && k < seen.size(); k++) begin
      if (!entry_matches(seen[k], expected[k], expected_mask[k])) begin
        ok = 0;
        $display("  entry %0d: got %h, expected %h", k, seen[k], expected[k]);
      end
    end
    if (ok) begin
      $display("PASS %s (%0d entries)", name, seen.size());
    end else begin
      failures++;
      $display("FAIL %s: %0d entries, expected %0d", name, seen.size(), expected.size());
      foreach (seen[k]) $display("  seen %0d: %h", k, seen[k]);
    end
    seen = {};
    expected = {};
    expected_mask = {};
  endtask

  task automatic send_long(input logic [7:0] di, input int wc, input int skew);
    byte unsigned bytes[$];
    make_long(di, wc, 32'd0, 1'b0, 1'b0, bytes);
    send(bytes, skew, 8'hB8, 8'hB8, 0);
  endtask

  // Reset one or both domains while a long burst runs
  task automatic reset_mid_packet(input int which, input int position, input real phase);
    byte unsigned bytes[$];
    string        name;
    name = (which == 0) ? "receive reset" : (which == 1) ? "core reset" : "both resets";
    make_long(8'h2F, 200, 32'd0, 1'b0, 1'b1, bytes);
    fork
      send(bytes, position % 9 - 4, 8'hB8, 8'hB8, 0);
      begin
        repeat (position) @(posedge clk_rx);
        #(phase);
        if (which != 1) pin_rst_rx_n = 1'b0;
        if (which != 0) pin_rst_core_n = 1'b0;
        #400;
        pin_rst_rx_n   = 1'b1;
        pin_rst_core_n = 1'b1;
        if (which == 0) begin
          wait (rx_rst_core === 1'b1);
        end else begin
          wait (rst_core_n === 1'b1);
        end
        seen = {};
      end
    join
    expected = {};
    expected_mask = {};
    check($sformatf("%s at word %0d: no entry of the cut packet", name, position));
    send_long(8'h30, position % 13, position % 9 - 4);
    check($sformatf("%s at word %0d: next packet intact", name, position));
  endtask

  initial begin
    byte unsigned bytes[$];
    logic [31:0]  header;
    logic         ovf_end;
    int           data_words;

    $display("tb_csi_rx: start");

    // Release, then assert, so that every asynchronous reset sees an edge
    #100;
    pin_rst_rx_n   = 1'b0;
    pin_rst_core_n = 1'b0;
    #400;
    pin_rst_rx_n   = 1'b1;
    pin_rst_core_n = 1'b1;
    repeat (10) @(posedge clk_rx);

    // Lengths over every WC mod 4, at every skew
    for (int skew = -4; skew <= 4; skew++) begin
      for (int wc = 0; wc < 10; wc++) begin
        send_long(8'h2A, wc, skew);
      end
      check($sformatf("long packets WC 0..9, skew %0d", skew));
    end
    send_long(8'h6B, 997, 2);
    check("long packet WC 997");

    // Trailing words after the CRC
    make_long(8'h1E, 6, 32'd0, 1'b0, 1'b0, bytes);
    send(bytes, -1, 8'hB8, 8'hB8, 3);
    check("trailing words ignored");

    // Short packets
    for (int dt = 0; dt < 16; dt += 5) begin
      header = header_of({2'(dt), 6'(dt)}, 16'(100 + dt));
      bytes = {header[7:0], header[15:8], header[23:16], header[31:24]};
      expect_entry({3'(KIND_SHORT), 1'b0, 8'd0, 2'(dt), 6'(dt), 16'(100 + dt)});
      send(bytes, dt % 5 - 2, 8'hB8, 8'hB8, 1);
    end
    check("short packets");

    // Single-bit header errors on all 30 bits
    for (int b = 0; b < 30; b++) begin
      make_long(8'h52, 5, 32'd1 << b, 1'b0, 1'b0, bytes);
      send(bytes, b % 9 - 4, 8'hB8, 8'hB8, 0);
    end
    check("ECC single-bit errors on every bit");

    // Double errors are uncorrectable
    for (int b = 0; b < 29; b += 7) begin
      make_long(8'h52, 5, (32'd1 << b) | (32'd1 << (b + 1)), 1'b0, 1'b0, bytes);
      expected = {};
      expected_mask = {};
      send(bytes, 0, 8'hB8, 8'hB8, 0);
      settle();
      checks++;
      if (seen.size() == 1 && seen[0][35:32] == {3'(KIND_HDRERR), 1'b0}) begin
        $display("PASS double error on bits %0d and %0d", b, b + 1);
      end else begin
        failures++;
        $display("FAIL double error on bits %0d and %0d: %0d entries", b, b + 1, seen.size());
      end
      seen = {};
      expected = {};
      expected_mask = {};
    end

    // CRC error
    make_long(8'h2B, 13, 32'd0, 1'b1, 1'b0, bytes);
    send(bytes, 3, 8'hB8, 8'hB8, 0);
    check("CRC error");

    // Bad sync byte or skew past the limit loses the packet
    make_long(8'h2B, 8, 32'd0, 1'b0, 1'b0, bytes);
    expected = {};
    expected_mask = {};
    send(bytes, 0, 8'hB9, 8'hB8, 0);
    send(bytes, -2, 8'hB8, 8'h38, 0);
    send(bytes, 5, 8'hB8, 8'hB8, 0);
    send(bytes, -5, 8'hB8, 8'hB8, 0);
    check("bad sync and skew 5 dropped");
    send_long(8'h2C, 11, -3);
    check("recovery after dropped bursts");

    // Overflow with the core side held
    @(negedge clk_core) pop_enable = 1'b0;
    make_long(8'h2D, 120, 32'd0, 1'b0, 1'b0, bytes);
    send(bytes, 1, 8'hB8, 8'hB8, 0);
    repeat (10) @(posedge clk_core);
    @(negedge clk_core) pop_enable = 1'b1;
    settle();
    checks++;
    data_words = 0;
    foreach (seen[k]) begin
      if (seen[k][35:33] == 3'(KIND_DATA)) begin
        data_words++;
      end
    end
    // Expect at most 16 stored entries, the head register and the END
    ovf_end = (seen.size() > 0) && (seen[$] == {3'(KIND_END), 1'b0, 30'd0, 2'b10});
    if (ovf_end && entry_matches(seen[0], expected[0], expected_mask[0]) && data_words < 30 && seen.size() <= 18) begin
      $display("PASS overflow: %0d entries, last is END with overflow set", seen.size());
    end else begin
      failures++;
      $display("FAIL overflow: %0d entries, %0d data words, overflow END %0d", seen.size(), data_words, ovf_end);
    end
    for (int k = 0; k < seen.size() - 1; k++) begin
      if (!entry_matches(seen[k], expected[k], expected_mask[k])) begin
        failures++;
        $display("FAIL overflow: entry %0d differs from the packet, got %h, expected %h", k, seen[k], expected[k]);
      end
    end
    seen = {};
    expected = {};
    expected_mask = {};
    send_long(8'h2E, 21, 0);
    check("clean packet after overflow");

    // Resets alone and together in mid-packet, at several phases
    for (int which = 0; which < 3; which++) begin
      for (int position = 12; position < 40; position += 9) begin
        reset_mid_packet(which, position, 1.7 * position);
      end
    end

    checks++;
    if (stale_after_clear != 0) begin
      failures++;
      $display("FAIL entry offered while rx_rst_core was high (%0d cycles)", stale_after_clear);
    end else begin
      $display("PASS no entry offered while rx_rst_core was high");
    end

    $display("tb_csi_rx: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $error("tb_csi_rx failed");
    end
    $finish;
  end

  // Bound the run
  initial begin
    #2ms;
    $error("tb_csi_rx: time-out");
    $finish;
  end

endmodule
