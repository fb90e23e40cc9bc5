// Chip-level trial top

module chip_trial
  import csi_agg_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_rx,
  input  logic rst_rx_n,
  input  logic clk_reg,
  input  logic rst_reg_n,

  input  logic [127:0] lane_data,
  input  logic [7:0] lane_valid,

  output logic [31:0] usb_data,
  output logic [3:0] usb_keep,
  output logic [3:0] usb_ep,
  output logic usb_last,
  output logic usb_valid,
  input  logic usb_ready,
  input  logic usb_sof,

  input  logic reg_req,
  input  logic reg_we,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic scan_en,
  input  logic scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic [15:0] chip_bus_in,
  output logic [15:0] chip_bus_out
);

  // Local resets
  logic link_rst_n;
  logic bus_rst_n;

  reset_sync u_link_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n     (link_rst_n)
  );

  reset_sync u_bus_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_n     (bus_rst_n)
  );

  // Front end
  // The lanes reach the block unregistered. A front end register adds a clk_rx cycle, one or two clk_core
  // cycles, and the testbench allows 23 clk_core cycles from the end of a line on the lanes to its first USB
  // word. The block takes up to 22 of them, and 21 for every line except one of one payload byte whose second
  // lane starts after its first, and the USB stage below takes one more.

  // USB controller input stage
  // The stage holds one word and passes ready straight back, so the link keeps one
  // transfer a cycle and a word offered by the block is taken exactly when the block sees ready.
  logic [31:0] block_usb_data;
  logic [3:0] block_usb_keep;
  logic [3:0] block_usb_ep;
  logic block_usb_last;
  logic block_usb_valid;
  logic block_usb_ready;
  logic link_sof;

  assign block_usb_ready = !usb_valid || usb_ready;

  always_ff @(posedge clk_core or negedge link_rst_n) begin
    if (!link_rst_n) begin
      usb_valid <= 1'b0;
      usb_data <= '0;
      usb_keep <= '0;
      usb_ep <= '0;
      usb_last <= 1'b0;
    end else if (block_usb_ready) begin
      usb_valid <= block_usb_valid;
      usb_data <= block_usb_data;
      usb_keep <= block_usb_keep;
      usb_ep <= block_usb_ep;
      usb_last <= block_usb_last;
    end
  end

  always_ff @(posedge clk_core or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_sof <= 1'b0;
    end else begin
      link_sof <= usb_sof;
    end
  end

  // Register bus stage
  logic bus_req;
  logic bus_we;
  logic [7:0] bus_addr;
  logic [31:0] bus_wdata;
  logic block_reg_ack;
  logic [31:0] block_reg_rdata;

  always_ff @(posedge clk_reg) begin
    bus_we <= reg_we;
    bus_addr <= reg_addr;
    bus_wdata <= reg_wdata;
  end

  always_ff @(posedge clk_reg or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      bus_req <= 1'b0;
    end else begin
      bus_req <= reg_req;
    end
  end

  // Return the acknowledge and read data unregistered, since both leave flops inside the block. A register here
  // raises reg_ack one clk_reg cycle later and drops it two cycles later. In the testbench's resets run a
  // register reset then starts on a clk_reg edge at which reg_ack is still high, and the testbench samples
  // reg_ack on that edge before the reset has cleared it.
  assign reg_ack = block_reg_ack;
  assign reg_rdata = block_reg_rdata;

  // Chip bus across the block
  // The bus runs on the camera clock, which enters on the west edge with the lanes.
  logic [15:0] bus_west;

  always_ff @(posedge clk_rx) begin
    bus_west <= chip_bus_in;
    chip_bus_out <= bus_west;
  end

  // Hardened block
  csi_agg u_csi_agg (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_rx     (clk_rx),
    .rst_rx_n   (rst_rx_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .usb_data   (block_usb_data),
    .usb_keep   (block_usb_keep),
    .usb_ep     (block_usb_ep),
    .usb_last   (block_usb_last),
    .usb_valid  (block_usb_valid),
    .usb_ready  (block_usb_ready),
    .usb_sof    (link_sof),
    .reg_req    (bus_req),
    .reg_we     (bus_we),
    .reg_addr   (bus_addr),
    .reg_wdata  (bus_wdata),
    .reg_ack    (block_reg_ack),
    .reg_rdata  (block_reg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
