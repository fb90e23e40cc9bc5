// Wrapper unit testbench

`timescale 1ns / 1ps

module tb_wrappers;

  logic        clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        write_en = 1'b0;
  logic [8:0]  write_addr = '0;
  logic [31:0] write_data = '0;
  logic        read_en = 1'b0;
  logic [8:0]  read_addr = '0;
  logic [31:0] read_data;
  logic        pin_rst_n = 1'b1;
  logic        rst_n;
  logic        enable = 1'b0;
  logic        test_enable = 1'b0;
  logic        gated_clk;
  int          gated_edges = 0;
  int          failures = 0;
  int          checks = 0;

  always #6.25 clk = ~clk;

  sram_512x32 u_sram (
    .clk (clk), .scan_mode (scan_mode),
    .write_en (write_en), .write_addr (write_addr), .write_data (write_data),
    .read_en (read_en), .read_addr (read_addr), .read_data (read_data)
  );

  reset_sync u_reset (.clk (clk), .rst_in_n (pin_rst_n), .scan_mode (scan_mode), .rst_n (rst_n));

  clock_gate u_gate (.clk (clk), .enable (enable), .test_enable (test_enable), .gated_clk (gated_clk));

  always @(posedge gated_clk) gated_edges++;

  task automatic expect_value(input string name, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got === want) begin
      $display("PASS %s (%h)", name, got);
    end else begin
      failures++;
      $display("FAIL %s: got %h, expected %h", name, got, want);
    end
  endtask

  // Read one word, registered beside the macro after the falling edge
  task automatic read_word(input logic [8:0] addr, output logic [31:0] value);
    @(posedge clk);
    #1 read_en = 1'b1;
    read_addr = addr;
    @(posedge clk);
    #1 read_en = 1'b0;
    @(posedge clk);
    value = read_data;
  endtask

  initial begin
    logic [31:0] value;

    $display("tb_wrappers: start");

    // Write and read back through the two ports
    for (int k = 0; k < 8; k++) begin
      @(posedge clk);
      #1 write_en = 1'b1;
      write_addr = 9'(k * 61);
      write_data = 32'hA5000000 + k;
    end
    @(posedge clk);
    #1 write_en = 1'b0;
    for (int k = 0; k < 8; k++) begin
      read_word(9'(k * 61), value);
      expect_value($sformatf("SRAM word %0d", k * 61), value, 32'hA5000000 + k);
    end

    // Deselect both ports in test mode
    scan_mode = 1'b1;
    @(posedge clk);
    #1 write_en = 1'b1;
    write_addr = 9'd61;
    write_data = 32'h0BAD0BAD;
    @(posedge clk);
    #1 write_en = 1'b0;
    scan_mode = 1'b0;
    read_word(9'd61, value);
    expect_value("SRAM write ignored in test mode", value, 32'hA5000001);

    // Release after two edges, assert at once, bypass in test mode
    pin_rst_n = 1'b0;
    #1;
    expect_value("reset asserts at once", 32'(rst_n), 32'd0);
    @(posedge clk);
    #1 pin_rst_n = 1'b1;
    @(posedge clk);
    #1;
    expect_value("reset held after one edge", 32'(rst_n), 32'd0);
    @(posedge clk);
    #1;
    expect_value("reset released after two edges", 32'(rst_n), 32'd1);
    scan_mode = 1'b1;
    pin_rst_n = 1'b0;
    #1;
    expect_value("test mode passes the pin low", 32'(rst_n), 32'd0);
    #1 pin_rst_n = 1'b1;
    #1;
    expect_value("test mode passes the pin high", 32'(rst_n), 32'd1);
    scan_mode = 1'b0;

    // Gate opens on enable or test enable
    @(posedge clk);
    gated_edges = 0;
    repeat (4) @(posedge clk);
    expect_value("gate closed", gated_edges, 0);
    #1 enable = 1'b1;
    repeat (4) @(posedge clk);
    #1 enable = 1'b0;
    expect_value("gate open for four edges", gated_edges, 4);
    test_enable = 1'b1;
    repeat (3) @(posedge clk);
    #1 test_enable = 1'b0;
    expect_value("gate open in test", gated_edges, 7);

    $display("tb_wrappers: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $error("tb_wrappers failed");
    end
    $finish;
  end

endmodule
