// Chip block testbench

`timescale 1ns/1ps

module chip_block_tb;
  import csi_agg_ref_pkg::*;

  localparam realtime RX_PERIOD = 20.0;
  localparam realtime REG_PERIOD = 40.0;
  localparam int ACK_WAIT = 32;
  localparam int VIDEO_DT = 6'h2A;
  localparam int LONG_COUNT = 4096;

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
  logic [csi_agg_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [csi_agg_pkg::SCAN_CHAINS-1:0] scan_out;
  logic [15:0] chip_bus_in = '0;
  logic [15:0] chip_bus_out;

  chip_trial dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_rx       (clk_rx),
    .rst_rx_n     (rst_rx_n),
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .lane_data    (lane_data),
    .lane_valid   (lane_valid),
    .usb_data     (usb_data),
    .usb_keep     (usb_keep),
    .usb_ep       (usb_ep),
    .usb_last     (usb_last),
    .usb_valid    (usb_valid),
    .usb_ready    (usb_ready),
    .usb_sof      (usb_sof),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .chip_bus_in  (chip_bus_in),
    .chip_bus_out (chip_bus_out)
  );

  realtime core_period = 12.5;
  int unsigned seed = 1;
  int errors;
  bit reset_done;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #3.1;
    forever #(core_period / 2) clk_core = !clk_core;
  end

  initial begin
    #1.7;
    forever #(RX_PERIOD / 2) clk_rx = !clk_rx;
  end

  initial begin
    #5.3;
    forever #(REG_PERIOD / 2) clk_reg = !clk_reg;
  end

  // Watchdog
  initial begin
    #200us;
    $display("BENCH FAIL watchdog expired at %0t", $realtime);
    $fatal(1, "watchdog");
  end

  function automatic void miss(string text);
    errors++;
    $display("BENCH FAIL %s", text);
    $error("%s", text);
  endfunction

  // No stream is ever enabled, so the link must stay idle
  always @(posedge clk_core)
    if (reset_done && usb_valid !== 1'b0)
      miss($sformatf("usb_valid is %b at %0t with every stream disabled", usb_valid, $realtime));

  task automatic wait_reg(int cycles);
    repeat (cycles)
      @(posedge clk_reg);
  endtask

  // Run one four-phase access and return the read data
  task automatic access(bit write, bit [7:0] address, bit [31:0] data, string what, output bit [31:0] value);
    int count = 0;
    @(posedge clk_reg);
    #3;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    do begin
      @(posedge clk_reg);
      #2;
      count++;
    end while (reg_ack !== 1'b1 && count < ACK_WAIT);
    value = reg_rdata;
    if (reg_ack !== 1'b1)
      miss($sformatf("%s: no reg_ack within %0d clk_reg edges", what, ACK_WAIT));
    reg_req = 0;
    count = 0;
    while (reg_ack === 1'b1 && count < ACK_WAIT) begin
      @(posedge clk_reg);
      #2;
      count++;
    end
    $display("[tb] %s: 0x%08h", what, value);
  endtask

  task automatic write_register(bit [7:0] address, bit [31:0] data, string what);
    bit [31:0] ignored;
    access(1, address, data, what, ignored);
  endtask

  task automatic expect_register(bit [7:0] address, bit [31:0] mask, bit [31:0] expected, string what);
    bit [31:0] value;
    access(0, address, '0, what, value);
    if ((value & mask) !== expected)
      miss($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h", what, value, expected, mask));
  endtask

  // Send one packet on the two lanes of a receiver, both lanes starting together
  task automatic send_packet(int receiver, bytes_t packet);
    byte unsigned lane_bytes[2][$];
    int words;
    foreach (packet[k])
      lane_bytes[k % 2].push_back(packet[k]);
    while (lane_bytes[1].size() < lane_bytes[0].size())
      lane_bytes[1].push_back(8'h00);
    words = lane_bytes[0].size() / 2 + 1;
    $display("[tb] receiver %0d: %0d bytes in %0d words a lane", receiver, packet.size(), words);

    @(posedge clk_rx);
    #1;
    for (int w = 0; w < words; w++) begin
      for (int lane = 0; lane < 2; lane++) begin
        bit [15:0] word;
        if (w == 0) begin
          word = {lane_bytes[lane][0], 8'hB8};
        end else begin
          word[7:0] = (2 * w - 1 < lane_bytes[lane].size()) ? lane_bytes[lane][2 * w - 1] : 8'h00;
          word[15:8] = (2 * w < lane_bytes[lane].size()) ? lane_bytes[lane][2 * w] : 8'h00;
        end
        lane_data[16 * (2 * receiver + lane) +: 16] = word;
        lane_valid[2 * receiver + lane] = 1'b1;
      end
      @(posedge clk_rx);
      #1;
    end
    lane_valid[2 * receiver +: 2] = 2'b00;
    lane_data[32 * receiver +: 32] = '0;
    repeat (8)
      @(posedge clk_rx);
  endtask

  // Disabled stream that matches receiver 0
  // Stream 7 names receiver 0 and the video type but stays disabled, so the line must count as unmatched.
  task automatic disabled_stream();
    csi_packet packet;
    stream_config_t config_value = '{enable: 0, receiver: 0, vc: 0, dt: VIDEO_DT, endpoint: 7, quota: 8,
                                     quantum: 1024, max_payload: 1024};
    $display("[tb] disabled stream 7 on receiver 0");
    write_register(stream_addr(7, ST_QUOTA), 32'd8, "stream 7 quota");
    write_register(stream_addr(7, ST_CFG), cfg_word(config_value), "stream 7 descriptor, disabled");
    packet = make_line(0, 0, VIDEO_DT, 7, 1, 64);
    send_packet(0, packet.packet_bytes);
    wait_reg(10);
    expect_register(rx_addr(0, RX_PACKETS), 32'hFFFF, 32'd1, "receiver 0 packets");
    expect_register(rx_addr(0, RX_UNMATCHED), 32'hFFFF_FFFF, 32'd1, "receiver 0 unmatched");
    expect_register(rx_addr(0, RX_CRC), 32'hFFFF, 32'd0, "receiver 0 CRC errors");
    expect_register(stream_addr(7, ST_LINES), 32'hFFFF, 32'd0, "stream 7 lines");
    expect_register(stream_addr(7, ST_DROPS), 32'hFFFF, 32'd0, "stream 7 drops");
    expect_register(stream_addr(7, ST_STATUS), 32'h1FFF, 32'd0, "stream 7 status");
    expect_register(ADDR_POOL, 32'hFF00, 32'd0, "pool chunks held");
  endtask

  // Long packet with bit 12 of its word count set
  // The packet matches no stream, so the payload is parsed to its end and only its CRC is judged.
  task automatic long_packet();
    csi_packet packet;
    $display("[tb] %0d-byte packet on receiver 2", LONG_COUNT);
    packet = make_line(2, 1, VIDEO_DT, 2, 1, LONG_COUNT);
    send_packet(2, packet.packet_bytes);
    wait_reg(10);
    expect_register(rx_addr(2, RX_PACKETS), 32'hFFFF, 32'd1, "receiver 2 packets");
    expect_register(rx_addr(2, RX_ECC), 32'hFFFF_FFFF, 32'd0, "receiver 2 ECC");
    expect_register(rx_addr(2, RX_CRC), 32'hFFFF, 32'd0, "receiver 2 CRC errors");
    expect_register(rx_addr(2, RX_UNMATCHED), 32'hFFFF_FFFF, 32'd1, "receiver 2 unmatched");
  endtask

  // Register access in scan mode
  // With scan_mode high each reset synchronizer passes its pin, so the register domain runs while rst_reg_n is
  // high and scan_en is low.
  task automatic scan_mode_access();
    $display("[tb] register access with scan_mode high");
    wait_reg(2);
    #7;
    scan_mode = 1;
    wait_reg(4);
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in scan mode");
    write_register(ADDR_SCRATCH, 32'h5A5A_0F0F, "scratch write in scan mode");
    expect_register(ADDR_SCRATCH, 32'hFFFF_FFFF, 32'h5A5A_0F0F, "scratch in scan mode");
    #7;
    scan_mode = 0;
    wait_reg(4);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("[tb] chip block, seed %0d, core period %.3f ns", seed, core_period);
    if (self_test() != 0)
      miss("reference model codes fail their own check");

    // Reset as the block needs it
    #200;
    rst_core_n = 0;
    rst_rx_n = 0;
    rst_reg_n = 0;
    #400;
    rst_core_n = 1;
    rst_rx_n = 1;
    rst_reg_n = 1;
    wait_reg(4);
    reset_done = 1;

    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    disabled_stream();
    long_packet();
    scan_mode_access();
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after scan mode");

    $display("[tb] %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "chip block failed");
    end
  end

endmodule
