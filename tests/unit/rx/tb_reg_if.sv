// Register port unit testbench

`timescale 1ns / 1ps

module tb_reg_if;

  logic        clk_reg = 1'b0;
  logic        clk_core = 1'b0;
  logic        pin_rst_reg_n = 1'b1;
  logic        pin_rst_core_n = 1'b1;
  logic        rst_reg_n;
  logic        rst_core_n;
  logic        core_rst_reg;
  logic        reg_rst_core;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        core_req;
  logic        core_we;
  logic [7:0]  core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic [31:0] core_rdata;

  logic [7:0]       cfg_enable;
  logic [7:0][1:0]  cfg_rx;
  logic [7:0][1:0]  cfg_vc;
  logic [7:0][5:0]  cfg_dt;
  logic [7:0][3:0]  cfg_ep;
  logic [7:0][7:0]  cfg_quota;
  logic [7:0][15:0] cfg_quantum;
  logic [7:0][9:0]  cfg_maxpayload_words;
  logic [3:0]       ev_rx = '0;
  logic [7:0]       ev_line = '0;
  logic [7:0][1:0]  ev_drop = '0;
  logic             clear_race = 1'b0;

  int failures = 0;
  int checks = 0;
  int rdata_leaks = 0;

  always #20 clk_reg = ~clk_reg;
  always #6.25 clk_core = ~clk_core;

  // Build the resets as the top does
  reset_sync u_reg_reset (.clk (clk_reg), .rst_in_n (pin_rst_reg_n), .scan_mode (1'b0), .rst_n (rst_reg_n));
  reset_sync u_core_reset (.clk (clk_core), .rst_in_n (pin_rst_core_n), .scan_mode (1'b0), .rst_n (rst_core_n));
  sync_2ff u_core_to_reg (.clk (clk_reg), .rst_n (rst_reg_n), .d (!rst_core_n), .q (core_rst_reg));
  sync_2ff u_reg_to_core (.clk (clk_core), .rst_n (rst_core_n), .d (!rst_reg_n), .q (reg_rst_core));

  reg_if u_if (
    .clk_reg (clk_reg), .rst_reg_n (rst_reg_n), .core_rst_reg (core_rst_reg),
    .reg_req (reg_req), .reg_we (reg_we), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_ack (reg_ack), .reg_rdata (reg_rdata),
    .clk_core (clk_core), .rst_core_n (rst_core_n), .reg_rst_core (reg_rst_core), .scan_en (1'b0),
    .core_req (core_req), .core_we (core_we), .core_addr (core_addr), .core_wdata (core_wdata),
    .core_done (core_done), .core_rdata (core_rdata)
  );

  reg_file #(.POOL_CHUNKS(64)) u_file (
    .clk (clk_core), .rst_n (rst_core_n), .scan_en (1'b0),
    .req (core_req), .we (core_we), .addr (core_addr), .wdata (core_wdata),
    .done (core_done), .rdata (core_rdata),
    .cfg_enable (cfg_enable), .cfg_rx (cfg_rx), .cfg_vc (cfg_vc), .cfg_dt (cfg_dt), .cfg_ep (cfg_ep),
    .cfg_quota (cfg_quota), .cfg_quantum (cfg_quantum), .cfg_maxpayload_words (cfg_maxpayload_words),
    .pool_free (8'd61), .pool_held (8'd3), .sof_count (11'd1234), .stc (32'hCAFE0001),
    .stream_held ({8{8'd2}}), .stream_queued ({8{3'd1}}), .stream_fid (8'h0F), .stream_payload_open (8'hF0),
    .ev_rx_packet (ev_rx), .ev_ecc_corrected (4'd0), .ev_ecc_uncorrectable (4'd0), .ev_crc_error (4'd0),
    .ev_unmatched (4'd0), .ev_overflow (4'd0), .ev_line (ev_line), .ev_payload (8'd0), .ev_drop (ev_drop)
  );

  // Read data must be zero while the acknowledge is low
  always @(posedge clk_reg) begin
    if (!reg_ack && reg_rdata != 32'd0) begin
      rdata_leaks++;
    end
  end

  // Raise an event in the cycle in which its counter is cleared
  always @(negedge clk_core) begin
    ev_line[2] = clear_race && core_req;
  end

  task automatic expect_value(input string name, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got === want) begin
      $display("PASS %s (%h)", name, got);
    end else begin
      failures++;
      $display("FAIL %s: got %h, expected %h", name, got, want);
    end
  endtask

  // One four-phase access
  task automatic access(input logic we, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int wait_cycles;
    @(posedge clk_reg);
    #1;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge clk_reg);
      wait_cycles++;
    end while (!reg_ack && wait_cycles < 200);
    if (wait_cycles > 16) begin
      checks++;
      failures++;
      $display("FAIL acknowledge after %0d cycles at address %h", wait_cycles, addr);
    end
    rdata = reg_rdata;
    #1 reg_req = 1'b0;
    do begin
      @(posedge clk_reg);
    end while (reg_ack);
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    access(1'b1, addr, value, rdata);
    if (rdata != 32'd0) begin
      checks++;
      failures++;
      $display("FAIL read data %h after a write", rdata);
    end
  endtask

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] value);
    access(1'b0, addr, 32'd0, value);
  endtask

  initial begin
    logic [31:0] value;
    int          wait_cycles;

    $display("tb_reg_if: start");

    // Release, then assert, so that every asynchronous reset sees an edge
    #100;
    pin_rst_reg_n  = 1'b0;
    pin_rst_core_n = 1'b0;
    #400;
    pin_rst_reg_n  = 1'b1;
    pin_rst_core_n = 1'b1;
    repeat (4) @(posedge clk_reg);

    // Fixed and status registers
    read_reg(8'h00, value);
    expect_value("ID", value, 32'h43534147);
    read_reg(8'h01, value);
    expect_value("POOL", value, 32'h003F033D);
    read_reg(8'h02, value);
    expect_value("SOF", value, 32'd1234);
    read_reg(8'h03, value);
    expect_value("STC", value, 32'hCAFE0001);
    read_reg(8'h47 + 8 * 5, value);
    expect_value("STREAM_STATUS 5", value, 32'h00001102);
    read_reg(8'h10, value);
    expect_value("unused address", value, 32'd0);

    // Reset values
    read_reg(8'h42 + 8 * 3, value);
    expect_value("STREAM_QUANTUM reset", value, 32'd1024);
    read_reg(8'h43 + 8 * 7, value);
    expect_value("STREAM_MAXPAYLOAD reset", value, 32'd1024);

    // Back-to-back writes and reads
    for (int k = 0; k < 6; k++) begin
      write_reg(8'h04, 32'h1000_0000 * k + 32'h0123_4567);
      read_reg(8'h04, value);
      expect_value($sformatf("SCRATCH back-to-back %0d", k), value, 32'h1000_0000 * k + 32'h0123_4567);
    end

    // Stream descriptor fields
    write_reg(8'h40 + 8 * 6, {17'd0, 4'd9, 6'h2A, 2'd3, 2'd2, 1'b1});
    read_reg(8'h40 + 8 * 6, value);
    expect_value("STREAM_CFG 6", value, {17'd0, 4'd9, 6'h2A, 2'd3, 2'd2, 1'b1});
    expect_value("cfg fields 6", {cfg_ep[6], cfg_dt[6], cfg_vc[6], cfg_rx[6], 7'd0, cfg_enable[6]}, {4'd9, 6'h2A, 2'd3, 2'd2, 7'd0, 1'b1});
    write_reg(8'h43 + 8 * 2, 32'd8);
    read_reg(8'h43 + 8 * 2, value);
    expect_value("STREAM_MAXPAYLOAD 8 reads back", value, 32'd8);
    expect_value("maximum payload clamped to 4 words", 32'(cfg_maxpayload_words[2]), 32'd4);
    write_reg(8'h41 + 8 * 1, 32'hFFFF_FF21);
    read_reg(8'h41 + 8 * 1, value);
    expect_value("STREAM_QUOTA keeps bits 7:0", value, 32'h21);

    // Counters count, saturate and clear
    for (int k = 0; k < 5; k++) begin
      @(negedge clk_core);
      ev_line[3] = 1'b1;
      @(negedge clk_core);
      ev_line[3] = 1'b0;
    end
    read_reg(8'h44 + 8 * 3, value);
    expect_value("STREAM_LINES counts", value, 32'd5);
    write_reg(8'h44 + 8 * 3, 32'd0);
    read_reg(8'h44 + 8 * 3, value);
    expect_value("STREAM_LINES cleared", value, 32'd0);
    @(negedge clk_core);
    ev_drop[4] = 2'd2;
    repeat (33000) @(negedge clk_core);
    ev_drop[4] = 2'd0;
    read_reg(8'h45 + 8 * 4, value);
    expect_value("STREAM_DROPS saturates", value, 32'hFFFF);
    @(negedge clk_core);
    ev_rx[1] = 1'b1;
    repeat (3) @(negedge clk_core);
    ev_rx[1] = 1'b0;
    read_reg(8'h20 + 4 * 1, value);
    expect_value("RX_PACKETS 1", value, 32'd3);

    // Clear wins over an event in the same cycle
    for (int k = 0; k < 4; k++) begin
      @(negedge clk_core);
      ev_line[2] = 1'b1;
      @(negedge clk_core);
      ev_line[2] = 1'b0;
    end
    clear_race = 1'b1;
    write_reg(8'h44 + 8 * 2, 32'd0);
    clear_race = 1'b0;
    read_reg(8'h44 + 8 * 2, value);
    expect_value("clear wins over a coincident event", value, 32'd0);

    // Register reset alone before the request reaches the core
    write_reg(8'h04, 32'h1111_1111);
    @(posedge clk_reg);
    #1;
    reg_we    = 1'b1;
    reg_addr  = 8'h04;
    reg_wdata = 32'h2222_2222;
    reg_req   = 1'b1;
    @(posedge clk_reg);
    #5 pin_rst_reg_n = 1'b0;
    #1;
    expect_value("reg_ack low at once", 32'(reg_ack), 32'd0);
    reg_req = 1'b0;
    #400 pin_rst_reg_n = 1'b1;
    @(posedge clk_reg);
    read_reg(8'h04, value);
    checks++;
    if (value == 32'h1111_1111 || value == 32'h2222_2222) begin
      $display("PASS read in the first cycle after register reset (%h)", value);
    end else begin
      failures++;
      $display("FAIL read after register reset: %h", value);
    end

    // Register reset alone after the write reached the core
    @(posedge clk_reg);
    #1;
    reg_we    = 1'b1;
    reg_addr  = 8'h04;
    reg_wdata = 32'h3333_3333;
    reg_req   = 1'b1;
    wait (core_req === 1'b1);
    #3 pin_rst_reg_n = 1'b0;
    #1;
    expect_value("reg_ack low at once, mid-request", 32'(reg_ack), 32'd0);
    reg_req = 1'b0;
    #400 pin_rst_reg_n = 1'b1;
    @(posedge clk_reg);
    read_reg(8'h04, value);
    expect_value("write that reached the core completes", value, 32'h3333_3333);

    // Request raised during core reset
    write_reg(8'h04, 32'h4444_4444);
    #7 pin_rst_core_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    #1;
    reg_we    = 1'b1;
    reg_addr  = 8'h04;
    reg_wdata = 32'h5555_5555;
    reg_req   = 1'b1;
    #400 pin_rst_core_n = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge clk_reg);
      wait_cycles++;
    end while (!reg_ack && wait_cycles < 100);
    expect_value("request held over core reset is acknowledged", 32'(reg_ack), 32'd1);
    #1 reg_req = 1'b0;
    do begin
      @(posedge clk_reg);
    end while (reg_ack);
    read_reg(8'h04, value);
    expect_value("held write done after core reset", value, 32'h5555_5555);

    // Core reset while a request is in flight
    write_reg(8'h42, 32'd77);
    @(posedge clk_reg);
    #1;
    reg_we    = 1'b1;
    reg_addr  = 8'h04;
    reg_wdata = 32'h6666_6666;
    reg_req   = 1'b1;
    repeat (2) @(posedge clk_reg);
    #13 pin_rst_core_n = 1'b0;
    #400 pin_rst_core_n = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge clk_reg);
      wait_cycles++;
    end while (!reg_ack && wait_cycles < 100);
    expect_value("request in flight over core reset completes", 32'(reg_ack), 32'd1);
    #1 reg_req = 1'b0;
    do begin
      @(posedge clk_reg);
    end while (reg_ack);
    read_reg(8'h04, value);
    expect_value("write in flight done after core reset", value, 32'h6666_6666);
    read_reg(8'h42, value);
    expect_value("core reset restored STREAM_QUANTUM", value, 32'd1024);

    checks++;
    if (rdata_leaks != 0) begin
      failures++;
      $display("FAIL reg_rdata nonzero while reg_ack low in %0d cycles", rdata_leaks);
    end else begin
      $display("PASS reg_rdata zero while reg_ack low");
    end

    $display("tb_reg_if: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $error("tb_reg_if failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("tb_reg_if: time-out");
    $finish;
  end

endmodule
