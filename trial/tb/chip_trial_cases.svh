// Chip trial cases

  // Chip bus
  // The words come from a generator of their own, so the block's stimulus draws the same numbers as in the
  // block's testbench.
  logic [15:0] bus_driven[2];
  logic [15:0] bus_expected;
  int unsigned bus_state;
  int bus_edges;
  longint bus_words;

  always @(posedge clk_rx) begin
    #1;
    if (bus_edges == 0)
      bus_state = 32'h9E37_79B9 * (seed + 1);
    bus_edges++;
    if (bus_edges > 2) begin
      bus_expected = bus_driven[1];
      bus_words++;
      if (chip_bus_out !== bus_expected)
        model.fail($sformatf("chip_bus_out %h at %0t, expected %h driven two clk_rx edges earlier", chip_bus_out,
                             $realtime, bus_expected));
    end

    // Step the generator
    bus_state ^= bus_state << 13;
    bus_state ^= bus_state >> 17;
    bus_state ^= bus_state << 5;
    bus_driven[1] = bus_driven[0];
    bus_driven[0] = bus_state[15:0];
    chip_bus_in = bus_driven[0];
  end

  // Check that the bus holds between edges
  always @(negedge clk_rx)
    if (bus_edges > 2 && chip_bus_out !== bus_expected)
      model.fail($sformatf("chip_bus_out changed to %h between clk_rx edges at %0t", chip_bus_out, $realtime));

  // Matching streams that are disabled
  // All eight streams name the receiver, VC and DT of the line but stay disabled, so the line must count as
  // unmatched. One round per receiver checks every writer against every stream's enable.
  task automatic disabled_matches();
    $display("[tb] trial: lines that only disabled streams match, on every receiver");
    for (int r = 0; r < RECEIVERS; r++) begin
      for (int s = 0; s < STREAMS; s++) begin
        stream_config_t value = model.config_table[s];
        value.enable = 0;
        value.receiver = r;
        value.vc = 2;
        value.dt = 6'h2A;
        reg_write(stream_addr(s, ST_CFG), cfg_word(value));
        model.config_table[s] = value;
      end
      send(make_line(r, 2, 6'h2A, r, 1100 + r, 64));
      drain($sformatf("a line on receiver %0d that only disabled streams match", r));
    end
    settle("lines that only disabled streams match");
  endtask

  // Long packets with bit 12 of the word count set
  // No stream takes VC 3, so each packet is parsed to its end and judged by its CRC alone.
  task automatic long_packets();
    $display("[tb] trial: packets of 4,096 bytes and more on every receiver");
    for (int r = 0; r < RECEIVERS; r++)
      send(make_line(r, 3, 6'h2A, r, 1200 + r, 4096 + 4 * r));
    settle("packets of 4,096 bytes and more");
  endtask

  // Link shares of streams four apart
  // The block's runs share the link between streams one, three and five apart. These two are four apart, and
  // their quanta below the payload size leave each one's deficit negative over several visits.
  task automatic offset_shares();
    $display("[tb] trial: link shares of streams 0 and 4");

    // Disable the run's streams, so that only the pair takes lines of its receivers
    for (int s = 0; s < STREAMS; s++)
      if (model.config_table[s].enable)
        disable_stream(s);
    wait_core(50);
    foreach (model.streams[s])
      if (model.streams[s].disabling)
        model.stream_flushed(s);
    check_small_quanta_shares(0, 4);
  endtask

  // Clock phase of clk_reg edges
  // The case that compares acknowledge times needs clocks whose phases repeat, as they do every 200 ns at the
  // bench's periods.
  realtime core_edge_time;

  always @(posedge clk_core)
    core_edge_time = $realtime;

  task automatic wait_reg_phase(realtime phase);
    int edges = 0;
    do begin
      @(posedge clk_reg);
      edges++;
    end while (($realtime - core_edge_time - phase > 0.01 || $realtime - core_edge_time - phase < -0.01) &&
               edges < 64);
    if (edges == 64)
      model.fail($sformatf("no clk_reg edge at %.2f ns after a clk_core edge in 64 edges", phase));
  endtask

  // Read a register and count the clk_reg edges up to the one that samples its acknowledge
  task automatic counted_read(bit [7:0] addr, output bit [31:0] value, output int edges);
    request_write = 0;
    reg_we = 0;
    reg_addr = addr;
    reg_req = 1;
    edges = 0;
    do begin
      @(posedge clk_reg);
      edges++;
    end while (reg_ack !== 1'b1 && edges < 2 * ACK_LIMIT);
    value = reg_rdata;
    if (reg_ack !== 1'b1)
      model.fail($sformatf("no reg_ack for 0x%02h within %0d clk_reg edges", addr, 2 * ACK_LIMIT));
    #1;
    reg_req = 0;
    do
      @(posedge clk_reg);
    while (reg_ack === 1'b1);
    #1;
    reg_addr = 0;
  endtask

  // Set or clear scan mode between clk_reg edges, with scan_en low
  task automatic set_scan_mode(bit value);
    @(negedge clk_reg);
    scan_mode = value;
    wait_core(8);
  endtask

  // Register read behind a core reset in scan mode
  // In scan mode the reset synchronizers pass the pins straight through, so the register port sees the core's
  // release at once. A read raised as rst_core_n rises must be acknowledged after as many clk_reg edges as one
  // raised outside reset at the same phase of the clocks.
  task automatic scan_reset_read();
    bit [31:0] value;
    realtime phase;
    int plain;
    int held;
    $display("[tb] trial: register read as a core reset ends in scan mode");
    set_scan_mode(1);
    @(posedge clk_reg);
    phase = $realtime - core_edge_time;
    #3;
    counted_read(ADDR_ID, value, plain);
    if (value !== ID_VALUE)
      model.fail($sformatf("ID reads 0x%08h in scan mode", value));

    // Release the pin with the next request at the same phase
    #7;
    rst_core_n = 0;
    #(RESET_MIN);
    wait_reg_phase(phase);
    #3;
    rst_core_n = 1;
    counted_read(ADDR_ID, value, held);
    if (value !== ID_VALUE)
      model.fail($sformatf("ID reads 0x%08h after a core reset in scan mode", value));
    $display("[tb] trial: ID read acknowledged after %0d clk_reg edges, %0d as the core reset ends", plain, held);
    if (held != plain)
      model.fail($sformatf("a read raised as a core reset ends in scan mode took %0d clk_reg edges, %0d outside reset",
                           held, plain));
    set_scan_mode(0);
    read_stc_zero();
  endtask

  // Core reset in scan mode with clk_core stopped
  // In scan mode the core reset clears the core and releases it without a clk_core edge, so the core must start
  // from its reset state when the clock runs again. A receive reset and one short packet per receiver first leave
  // every receive FIFO one entry past its clear, which a crossing flop that kept its state would hand on again.
  task automatic scan_reset_stopped_clock();
    $display("[tb] trial: core reset in scan mode with clk_core stopped");
    rx_reset_pulse();
    for (int r = 0; r < RECEIVERS; r++)
      send(make_short(r, 0, 8, 300 + r));
    drain("a short packet on every receiver");
    check_counters("a short packet on every receiver");

    // Stop the clock low, then reset and release the core
    set_scan_mode(1);
    core_clock_held = 1;
    wait (clk_core === 1'b0);
    #(core_period);
    rst_core_n = 0;
    core_in_reset = 1;
    #(RESET_MIN);
    rst_core_n = 1;
    #(core_period);
    core_clock_held = 0;
    set_scan_mode(0);

    // Check the reset state, then send lines on every receiver
    read_stc_zero();
    check_reset_values("core reset in scan mode with clk_core stopped");
    pool_leak_check("core reset in scan mode with clk_core stopped");
    check_idle_status("core reset in scan mode with clk_core stopped");
    for (int r = 0; r < RECEIVERS; r++)
      configure_stream(r, camera(r, 0, DT_YUV422, r + 1, pool_chunks / 4, 1024));
    for (int r = 0; r < RECEIVERS; r++)
      send(make_line(r, 0, DT_YUV422, r, 1300 + r, 200 + 40 * r));
    settle("lines after a core reset in scan mode");
  endtask

  // Trial cases after the block's run of the same name
  task automatic run_trial_selected();
    run_selected();
    case (test_name)
      "errors": begin
        disabled_matches();
        long_packets();
      end
      "backpressure": offset_shares();
      "resets": begin
        scan_reset_read();
        scan_reset_stopped_clock();
      end
      default: ;
    endcase
    $display("[tb] trial: %0d chip bus words checked", bus_words);
    if (bus_words < 100)
      model.fail($sformatf("only %0d chip bus words were checked", bus_words));
  endtask
