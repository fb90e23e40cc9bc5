// Pool bank

module pool_bank
  import csi_agg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,

  input  logic write_enable,
  input  logic [ROW_BITS-1:0] write_row,
  input  logic [31:0] write_data,

  input  logic read_enable,
  input  logic [ROW_BITS-1:0] read_row,
  output logic [31:0] read_data
);

  logic [31:0] macro_data;
  logic read_pending;

  // Commands come straight from registers, so the macro input register is the next stage
  sram_512x32 u_sram (
    .clk(clk),
    .scan_mode(scan_mode),
    .write_en(write_enable),
    .write_addr(write_row),
    .write_data(write_data),
    .read_en(read_enable),
    .read_addr(read_row),
    .read_data(macro_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  // Capture read data beside the macro, half a cycle after it appears
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
