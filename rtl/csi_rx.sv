// CSI-2 receiver

module csi_rx (
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic        core_rst_rx,
  input  logic [31:0] lane_data,
  input  logic [1:0]  lane_valid,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rx_rst_core,
  input  logic        scan_en,
  output logic        entry_valid,
  input  logic        entry_pop,
  output logic [2:0]  entry_kind,
  output logic        entry_flag,
  output logic [31:0] entry_data
);

  logic        aligned_valid;
  logic        aligned_first;
  logic [15:0] aligned_lo;
  logic [15:0] aligned_hi;
  logic        fifo_full;
  logic        fifo_write;
  logic [35:0] fifo_entry;

  rx_lane_align u_align (
    .clk        (clk_rx),
    .rst_n      (rst_rx_n),
    .abort      (core_rst_rx),
    .lane_data  (lane_data),
    .lane_valid (lane_valid),
    .out_valid  (aligned_valid),
    .out_first  (aligned_first),
    .out_lo     (aligned_lo),
    .out_hi     (aligned_hi)
  );

  rx_packet u_packet (
    .clk        (clk_rx),
    .rst_n      (rst_rx_n),
    .abort      (core_rst_rx),
    .in_valid   (aligned_valid),
    .in_first   (aligned_first),
    .in_lo      (aligned_lo),
    .in_hi      (aligned_hi),
    .fifo_full  (fifo_full),
    .fifo_write (fifo_write),
    .fifo_entry (fifo_entry)
  );

  cdc_fifo #(.WIDTH(36), .ADDR_WIDTH(4)) u_fifo (
    .clk_write   (clk_rx),
    .rst_write_n (rst_rx_n),
    .clear_write (core_rst_rx),
    .write       (fifo_write),
    .write_data  (fifo_entry),
    .full        (fifo_full),
    .clk_read    (clk_core),
    .rst_read_n  (rst_core_n),
    .clear_read  (rx_rst_core),
    .scan_en     (scan_en),
    .read_valid  (entry_valid),
    .read_pop    (entry_pop),
    .read_data   ({entry_kind, entry_flag, entry_data})
  );

endmodule
