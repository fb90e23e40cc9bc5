// Configuration and status registers

module reg_file #(
  parameter int POOL_CHUNKS = 64
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              req,
  input  logic              we,
  input  logic [7:0]        addr,
  input  logic [31:0]       wdata,
  output logic              done,
  output logic [31:0]       rdata,
  output logic [7:0]        cfg_enable,
  output logic [7:0][1:0]   cfg_rx,
  output logic [7:0][1:0]   cfg_vc,
  output logic [7:0][5:0]   cfg_dt,
  output logic [7:0][3:0]   cfg_ep,
  output logic [7:0][7:0]   cfg_quota,
  output logic [7:0][15:0]  cfg_quantum,
  output logic [7:0][9:0]   cfg_maxpayload_words,
  input  logic [7:0]        pool_free,
  input  logic [7:0]        pool_held,
  input  logic [10:0]       sof_count,
  input  logic [31:0]       stc,
  input  logic [7:0][7:0]   stream_held,
  input  logic [7:0][2:0]   stream_queued,
  input  logic [7:0]        stream_fid,
  input  logic [7:0]        stream_payload_open,
  input  logic [3:0]        ev_rx_packet,
  input  logic [3:0]        ev_ecc_corrected,
  input  logic [3:0]        ev_ecc_uncorrectable,
  input  logic [3:0]        ev_crc_error,
  input  logic [3:0]        ev_unmatched,
  input  logic [3:0]        ev_overflow,
  input  logic [7:0]        ev_line,
  input  logic [7:0]        ev_payload,
  input  logic [7:0][1:0]   ev_drop
);

  localparam logic [31:0] ID_VALUE         = 32'h43534147;
  localparam logic [7:0]  ADDR_ID          = 8'h00;
  localparam logic [7:0]  ADDR_POOL        = 8'h01;
  localparam logic [7:0]  ADDR_SOF         = 8'h02;
  localparam logic [7:0]  ADDR_STC         = 8'h03;
  localparam logic [7:0]  ADDR_SCRATCH     = 8'h04;
  localparam logic [15:0] QUANTUM_RESET    = 16'd1024;
  localparam logic [9:0]  MAXPAYLOAD_RESET = 10'd256;
  localparam logic [9:0]  MAXPAYLOAD_FLOOR = 10'd4;

  logic              write;
  logic              rx_group;
  logic              stream_group;
  logic [1:0]        rx_index;
  logic [2:0]        stream_index;
  logic [31:0]       scratch;
  logic              scratch_clk;
  logic              rdata_clk;
  logic [31:0]       read_value;

  logic [3:0][15:0]  rx_packets;
  logic [3:0][15:0]  rx_corrected;
  logic [3:0][15:0]  rx_uncorrectable;
  logic [3:0][15:0]  rx_crc;
  logic [3:0][15:0]  rx_unmatched;
  logic [3:0][15:0]  rx_overflow;
  logic [7:0][14:0]  stream_cfg;
  logic [7:0][9:0]   stream_maxpayload;
  logic [7:0][15:0]  stream_lines;
  logic [7:0][15:0]  stream_drops;
  logic [7:0][15:0]  stream_payloads;

  // Decode the address
  assign write        = req && we;
  assign rx_group     = (addr[7:4] == 4'h2);
  assign stream_group = (addr[7:6] == 2'b01);
  assign rx_index     = addr[3:2];
  assign stream_index = addr[5:3];

  // Scratch register
  clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (write && addr == ADDR_SCRATCH),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else begin
      scratch <= wdata;
    end
  end

  // Receiver counters
  for (genvar r = 0; r < 4; r++) begin : g_rx
    logic hit;

    assign hit = write && rx_group && (rx_index == 2'(r));

    sat_counter u_packets (
      .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
      .clear (hit && addr[1:0] == 2'd0), .increment ({1'b0, ev_rx_packet[r]}), .count (rx_packets[r])
    );

    sat_counter u_corrected (
      .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
      .clear (hit && addr[1:0] == 2'd1), .increment ({1'b0, ev_ecc_corrected[r]}), .count (rx_corrected[r])
    );

    sat_counter u_uncorrectable (
      .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
      .clear (hit && addr[1:0] == 2'd1), .increment ({1'b0, ev_ecc_uncorrectable[r]}), .count (rx_uncorrectable[r])
    );

    sat_counter u_crc (
      .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
      .clear (hit && addr[1:0] == 2'd2), .increment ({1'b0, ev_crc_error[r]}), .count (rx_crc[r])
    );

    sat_counter u_unmatched (
      .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
      .clear (hit && addr[1:0] == 2'd3), .increment ({1'b0, ev_unmatched[r]}), .count (rx_unmatched[r])
    );

    sat_counter u_overflow (
      .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
      .clear (hit && addr[1:0] == 2'd3), .increment ({1'b0, ev_overflow[r]}), .count (rx_overflow[r])
    );
  end

  // Stream configuration and counters
  for (genvar s = 0; s < 8; s++) begin : g_stream
    logic hit;
    logic cfg_clk;
    logic quota_clk;
    logic quantum_clk;
    logic maxpayload_clk;
    logic [14:0] descriptor;
    logic [7:0]  quota;
    logic [15:0] quantum;
    logic [9:0]  maxpayload;

    assign hit = write && stream_group && (stream_index == 3'(s));

    clock_gate u_cfg_gate (
      .clk (clk), .enable (hit && addr[2:0] == 3'd0), .test_enable (scan_en), .gated_clk (cfg_clk)
    );

    clock_gate u_quota_gate (
      .clk (clk), .enable (hit && addr[2:0] == 3'd1), .test_enable (scan_en), .gated_clk (quota_clk)
    );

    clock_gate u_quantum_gate (
      .clk (clk), .enable (hit && addr[2:0] == 3'd2), .test_enable (scan_en), .gated_clk (quantum_clk)
    );

    clock_gate u_maxpayload_gate (
      .clk (clk), .enable (hit && addr[2:0] == 3'd3), .test_enable (scan_en), .gated_clk (maxpayload_clk)
    );

    always_ff @(posedge cfg_clk or negedge rst_n) begin
      if (!rst_n) begin
        descriptor <= 15'd0;
      end else begin
        descriptor <= wdata[14:0];
      end
    end

    always_ff @(posedge quota_clk or negedge rst_n) begin
      if (!rst_n) begin
        quota <= 8'd0;
      end else begin
        quota <= wdata[7:0];
      end
    end

    always_ff @(posedge quantum_clk or negedge rst_n) begin
      if (!rst_n) begin
        quantum <= QUANTUM_RESET;
      end else begin
        quantum <= wdata[15:0];
      end
    end

    always_ff @(posedge maxpayload_clk or negedge rst_n) begin
      if (!rst_n) begin
        maxpayload <= MAXPAYLOAD_RESET;
      end else begin
        maxpayload <= wdata[11:2];
      end
    end

    sat_counter u_lines (
      .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
      .clear (hit && addr[2:0] == 3'd4), .increment ({1'b0, ev_line[s]}), .count (stream_lines[s])
    );

    sat_counter u_drops (
      .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
      .clear (hit && addr[2:0] == 3'd5), .increment (ev_drop[s]), .count (stream_drops[s])
    );

    sat_counter u_payloads (
      .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
      .clear (hit && addr[2:0] == 3'd6), .increment ({1'b0, ev_payload[s]}), .count (stream_payloads[s])
    );

    // Split the descriptor and clamp the payload size
    assign stream_cfg[s]        = descriptor;
    assign cfg_quota[s]         = quota;
    assign cfg_quantum[s]       = quantum;
    assign stream_maxpayload[s] = maxpayload;

    assign cfg_enable[s] = stream_cfg[s][0];
    assign cfg_rx[s]     = stream_cfg[s][2:1];
    assign cfg_vc[s]     = stream_cfg[s][4:3];
    assign cfg_dt[s]     = stream_cfg[s][10:5];
    assign cfg_ep[s]     = stream_cfg[s][14:11];

    assign cfg_maxpayload_words[s] = (stream_maxpayload[s] < MAXPAYLOAD_FLOOR) ? MAXPAYLOAD_FLOOR : stream_maxpayload[s];
  end

  // Select the read value
  always_comb begin
    read_value = 32'd0;
    if (stream_group) begin
      case (addr[2:0])
        3'd0:    read_value = {17'd0, stream_cfg[stream_index]};
        3'd1:    read_value = {24'd0, cfg_quota[stream_index]};
        3'd2:    read_value = {16'd0, cfg_quantum[stream_index]};
        3'd3:    read_value = {20'd0, stream_maxpayload[stream_index], 2'b00};
        3'd4:    read_value = {16'd0, stream_lines[stream_index]};
        3'd5:    read_value = {16'd0, stream_drops[stream_index]};
        3'd6:    read_value = {16'd0, stream_payloads[stream_index]};
        default: read_value = {19'd0, stream_payload_open[stream_index], stream_fid[stream_index],
                               stream_queued[stream_index], stream_held[stream_index]};
      endcase
    end else if (rx_group) begin
      case (addr[1:0])
        2'd0:    read_value = {16'd0, rx_packets[rx_index]};
        2'd1:    read_value = {rx_uncorrectable[rx_index], rx_corrected[rx_index]};
        2'd2:    read_value = {16'd0, rx_crc[rx_index]};
        default: read_value = {rx_overflow[rx_index], rx_unmatched[rx_index]};
      endcase
    end else begin
      case (addr)
        ADDR_ID:      read_value = ID_VALUE;
        ADDR_POOL:    read_value = {8'd0, 8'(POOL_CHUNKS - 1), pool_held, pool_free};
        ADDR_SOF:     read_value = {21'd0, sof_count};
        ADDR_STC:     read_value = stc;
        ADDR_SCRATCH: read_value = scratch;
        default:      read_value = 32'd0;
      endcase
    end
  end

  // Answer one cycle after the request
  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (req),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= 32'd0;
    end else begin
      rdata <= read_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= req;
    end
  end

endmodule
