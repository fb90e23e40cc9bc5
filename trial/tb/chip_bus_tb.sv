// Chip bus testbench

`timescale 1ns/1ps

module chip_bus_tb;
  import csi_agg_pkg::*;

  localparam realtime RX_PERIOD = 20.0;
  localparam realtime REG_PERIOD = 40.0;
  localparam int WORDS = 400;
  localparam bit [31:0] ID_VALUE = 32'h4353_4147;
  localparam int ACK_WAIT = 32;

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
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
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
  int checked;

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
    #(WORDS * REG_PERIOD * 4);
    $display("BENCH FAIL watchdog expired at %0t", $realtime);
    $fatal(1, "watchdog");
  end

  function automatic void miss(string text);
    errors++;
    $display("BENCH FAIL %s", text);
    $error("%s", text);
  endfunction

  // Words driven after the last two clk_rx edges, newest first
  logic [15:0] driven[2];
  logic [15:0] expected;
  int edges;

  always @(posedge clk_rx) begin
    #1;
    edges++;
    if (edges > 2) begin
      expected = driven[1];
      checked++;
      if (chip_bus_out !== expected)
        miss($sformatf("chip_bus_out %h at %0t, expected %h driven two edges earlier", chip_bus_out, $realtime,
                       expected));
    end
    driven[1] = driven[0];
    driven[0] = 16'($urandom);
    chip_bus_in = driven[0];
  end

  // Check that the bus holds between edges
  always @(negedge clk_rx)
    if (edges > 2 && chip_bus_out !== expected)
      miss($sformatf("chip_bus_out changed to %h between clk_rx edges at %0t", chip_bus_out, $realtime));

  task automatic wait_reg(int cycles);
    repeat (cycles)
      @(posedge clk_reg);
  endtask

  // Wait for a clk_reg edge at the phase of all three clocks that repeats every 200 ns
  task automatic align_clocks();
    do begin
      @(posedge clk_reg);
      #3;
    end while (edges % 5 != 0);
  endtask

  // Count clk_reg edges until reg_ack shows, then take the read data and close the handshake
  task automatic finish_read(string what, output bit [31:0] value, output int count);
    count = 0;
    do begin
      @(posedge clk_reg);
      #2;
      count++;
    end while (reg_ack !== 1'b1 && count < ACK_WAIT);
    value = reg_rdata;
    if (reg_ack !== 1'b1)
      miss($sformatf("%s: no reg_ack within %0d clk_reg edges", what, ACK_WAIT));
    reg_req = 0;
    while (reg_ack === 1'b1)
      @(posedge clk_reg);
    $display("[tb] %s: 0x%08h after %0d clk_reg edges", what, value, count);
  endtask

  task automatic read_register(bit [7:0] address, string what, output bit [31:0] value);
    int count;
    @(posedge clk_reg);
    #3;
    reg_we = 0;
    reg_addr = address;
    reg_req = 1;
    finish_read(what, value, count);
  endtask

  // Hold a request through a register reset
  // The reset clears the request register, which stays clear until the local synchronizer releases two clk_reg
  // edges after rst_reg_n rises. The request then reaches the block two edges later than one raised at the same
  // phase outside reset.
  task automatic request_through_reset();
    bit [31:0] value;
    int plain;
    int held;
    align_clocks();
    reg_we = 0;
    reg_addr = 8'h00;
    reg_req = 1;
    finish_read("ID read", value, plain);
    if (value !== ID_VALUE)
      miss($sformatf("ID reads 0x%08h, expected 0x%08h", value, ID_VALUE));

    wait_reg(3);
    #7;
    reg_req = 1;
    wait_reg(1);
    #7;
    rst_reg_n = 0;
    wait_reg(12);
    align_clocks();
    rst_reg_n = 1;
    finish_read("ID read held through a register reset", value, held);
    if (value !== ID_VALUE)
      miss($sformatf("ID reads 0x%08h through a register reset, expected 0x%08h", value, ID_VALUE));
    if (held != plain + 2)
      miss($sformatf("request held through a register reset acknowledged after %0d clk_reg edges, expected %0d",
                     held, plain + 2));
  endtask

  // Raise usb_sof into a core reset
  // The core reset clears link_sof just after it has taken the pulse, so the SOF count must read zero after the
  // release.
  task automatic sof_into_core_reset();
    bit [31:0] value;
    @(posedge clk_core);
    #1;
    usb_sof = 1;
    @(posedge clk_core);
    #2;
    rst_core_n = 0;
    usb_sof = 0;
    #400;
    rst_core_n = 1;
    repeat (20)
      @(posedge clk_core);
    read_register(8'h02, "SOF count after a pulse into a core reset", value);
    if (value !== 32'h0)
      miss($sformatf("SOF reads 0x%08h after a pulse into a core reset, expected 0", value));
  endtask

  // Pulse one reset or all of them while the bus runs
  task automatic pulse_resets(bit core, bit rx, bit register, int cycles);
    $display("[tb] resets core %0b rx %0b reg %0b for %0d clk_reg cycles", core, rx, register, cycles);
    #7;
    if (core)
      rst_core_n = 0;
    if (rx)
      rst_rx_n = 0;
    if (register)
      rst_reg_n = 0;
    wait_reg(cycles);
    #7;
    rst_core_n = 1;
    rst_rx_n = 1;
    rst_reg_n = 1;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("[tb] chip bus, seed %0d, core period %.3f ns", seed, core_period);

    // Reset as the block needs it
    #200;
    rst_core_n = 0;
    rst_rx_n = 0;
    rst_reg_n = 0;
    #400;
    rst_core_n = 1;
    rst_rx_n = 1;
    rst_reg_n = 1;

    // Random words, then each reset in turn and all together
    wait_reg(WORDS / 2);
    pulse_resets(1, 0, 0, 20);
    pulse_resets(0, 1, 0, 20);
    pulse_resets(0, 0, 1, 20);
    pulse_resets(1, 1, 1, 40);
    wait_reg(10);
    request_through_reset();
    sof_into_core_reset();
    wait_reg(WORDS / 4);

    $display("[tb] %0d words checked, %0d errors", checked, errors);
    if (errors == 0 && checked >= WORDS) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL %0d errors in %0d words", errors, checked);
      $fatal(1, "chip bus failed");
    end
  end

endmodule
