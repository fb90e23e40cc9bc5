// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 96;
  localparam int MIN_WINDOW = 32;

  // Test cycle of 50 ns
  // scan_in is applied 5 ns after the falling edge and scan_out is strobed 5 ns before the rising edge. In this
  // frame a chain whose falling-edge flops come first shifts one place per cycle, like a chain of rising-edge flops.
  // Note that with scan_in applied just after the rising edge, such a chain would return the pattern one cycle early.
  localparam realtime STROBE = 15ns;
  localparam realtime RISE = 20ns;
  localparam realtime FALL = 45ns;
  localparam realtime PERIOD = 50ns;

  typedef enum int {RX, CORE, REG} domain_t;
  string domain_names [3] = '{"clk_rx", "clk_core", "clk_reg"};

  logic clk_core = 1'b0;
  logic clk_rx = 1'b0;
  logic clk_reg = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  wire reg_ack, usb_last, usb_valid;
  wire [31:0] reg_rdata, usb_data;
  wire [3:0] usb_ep, usb_keep;

  // Hold every functional input low, so that scan_en alone must open the clock gates
  csi_agg dut (
    .clk_core(clk_core), .rst_core_n(1'b1),
    .clk_rx(clk_rx), .rst_rx_n(1'b1),
    .clk_reg(clk_reg), .rst_reg_n(1'b1),
    .lane_data(128'b0), .lane_valid(8'b0),
    .usb_data(usb_data), .usb_keep(usb_keep), .usb_ep(usb_ep), .usb_last(usb_last), .usb_valid(usb_valid),
    .usb_ready(1'b0), .usb_sof(1'b0),
    .reg_req(1'b0), .reg_we(1'b0), .reg_addr(8'b0), .reg_wdata(32'b0), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  int length [CHAINS];
  bit pattern [CHAINS][$];
  logic strobed [CHAINS][$];
  int passed = 0;
  int failed = 0;

  function automatic domain_t chain_domain(int chain);
    if (chain < 5) return RX;
    if (chain < 15) return CORE;
    return REG;
  endfunction

  // Pulse one clock port, the others stay low
  task automatic pulse(domain_t domain, logic level);
    case (domain)
      RX: clk_rx = level;
      CORE: clk_core = level;
      REG: clk_reg = level;
    endcase
  endtask

  // Find the delay after which scan_out repeats scan_in
  function automatic int measured_delay(int chain);
    int cycles = strobed[chain].size();
    for (int delay = 1; delay <= cycles - MIN_WINDOW; delay++) begin
      bit match = 1'b1;
      for (int cycle = delay; cycle < cycles && match; cycle++) begin
        if (strobed[chain][cycle] !== logic'(pattern[chain][cycle - delay])) match = 1'b0;
      end
      if (match) return delay;
    end
    return -1;
  endfunction

  // Judge one chain against its length
  task automatic judge(int chain);
    int cycles = strobed[chain].size();
    int wrong = 0;
    int unknown = 0;
    int delay;
    string verdict;

    for (int cycle = length[chain]; cycle < cycles; cycle++) begin
      if ($isunknown(strobed[chain][cycle])) unknown++;
      else if (strobed[chain][cycle] !== logic'(pattern[chain][cycle - length[chain]])) wrong++;
    end
    delay = measured_delay(chain);

    if (wrong == 0 && unknown == 0 && delay == length[chain]) begin
      passed++;
      verdict = "passed";
    end else begin
      failed++;
      verdict = $sformatf("FAILED, %0d wrong and %0d X of %0d bits, %s", wrong, unknown, cycles - length[chain],
                          delay < 0 ? "pattern never returns" : $sformatf("pattern returns after %0d cycles", delay));
    end
    $display("chain %0d %s length %0d: %s", chain, domain_names[chain_domain(chain)], length[chain], verdict);
  endtask

  // Shift every chain of one domain on its own clock
  task automatic shift_domain(domain_t domain);
    int cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_domain(chain) == domain && length[chain] + MARGIN > cycles) cycles = length[chain] + MARGIN;
    end
    $display("shift %s for %0d cycles", domain_names[domain], cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_domain(chain) == domain) begin
          pattern[chain].push_back(1'($urandom));
          scan_in[chain] = pattern[chain][cycle];
        end
      end

      #(STROBE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_domain(chain) == domain) strobed[chain].push_back(scan_out[chain]);
      end

      #(RISE - STROBE);
      pulse(domain, 1'b1);
      #(FALL - RISE);
      pulse(domain, 1'b0);
      #(PERIOD - FALL);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_domain(chain) == domain) judge(chain);
    end
  endtask

  initial begin
    int seed;

    // Read the chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("bench: no length given for chain %0d", chain);
        $fatal(1);
      end
    end
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    // Let the gates settle in test mode
    #(PERIOD);

    shift_domain(RX);
    shift_domain(CORE);
    shift_domain(REG);

    $display("bench: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
