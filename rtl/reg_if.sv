// Register port crossing

module reg_if (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        core_rst_reg,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        reg_rst_core,
  input  logic        scan_en,
  output logic        core_req,
  output logic        core_we,
  output logic [7:0]  core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata
);

  logic        request_toggle;
  logic        busy;
  logic        launch;
  logic        ready;
  logic        complete;
  logic        release_ack;
  logic        ack_synced;
  logic        hold_clk;
  logic        reply_clk;
  logic        request_synced;
  logic        request_seen;
  logic        ack_toggle;
  logic        start;
  logic        capture_clk;
  logic [31:0] read_hold;
  logic [31:0] reply_data;

  // Register clock side

  // Complete only while the core is out of reset
  // core_rst_reg rises as soon as the core reset does, so an acknowledge that was already crossing when the reset
  // fell cannot complete the access. It is held and sent again after the release.
  assign launch      = reg_req && !busy && !reg_ack && !core_rst_reg;
  assign ready       = busy && (ack_synced == request_toggle);
  assign complete    = ready && !core_rst_reg;
  assign release_ack = reg_ack && !reg_req;

  // Hold the request for the core, without reset
  clock_gate u_hold_gate (
    .clk         (clk_reg),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    core_we    <= reg_we;
    core_addr  <= reg_addr;
    core_wdata <= reg_wdata;
  end

  // Send the toggle, or take it back to zero while the core is in reset
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request_toggle <= 1'b0;
      busy           <= 1'b0;
      reg_ack        <= 1'b0;
    end else begin
      if (core_rst_reg) begin
        request_toggle <= 1'b0;
        busy           <= 1'b0;
      end else if (launch) begin
        request_toggle <= !request_toggle;
        busy           <= 1'b1;
      end else if (complete) begin
        busy           <= 1'b0;
      end
      if (complete) begin
        reg_ack <= 1'b1;
      end else if (release_ack) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Sample the read data once the acknowledge says it is stable
  // The gate and the data follow the synchronized toggle alone, and the port shows them only with reg_ack, so a
  // reset that lands on the edge never leaves read data on the port without its acknowledge.
  clock_gate u_reply_gate (
    .clk         (clk_reg),
    .enable      (ready || release_ack),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reply_data <= 32'd0;
    end else if (ready && !core_we) begin
      reply_data <= read_hold;
    end else begin
      reply_data <= 32'd0;
    end
  end

  assign reg_rdata = reply_data & {32{reg_ack}};

  // Toggle crossings, one stage more than the reset crossings
  sync_2ff #(.WIDTH(1), .STAGES(3)) u_ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (ack_toggle),
    .q     (ack_synced)
  );

  sync_2ff #(.WIDTH(1), .STAGES(3)) u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request_toggle),
    .q     (request_synced)
  );

  // Core clock side

  assign start = (request_synced != request_seen) && !reg_rst_core;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_seen <= 1'b0;
      ack_toggle   <= 1'b0;
      core_req     <= 1'b0;
    end else begin
      core_req <= start;
      if (reg_rst_core) begin
        request_seen <= 1'b0;
        ack_toggle   <= 1'b0;
      end else begin
        if (start) begin
          request_seen <= request_synced;
        end
        if (core_done) begin
          ack_toggle <= request_seen;
        end
      end
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (core_done),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_hold <= core_rdata;
  end

endmodule
