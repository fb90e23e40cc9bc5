// Pool SRAM wrapper

module sram_512x32 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        write_en,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data
);

  logic write_select_n;
  logic read_select_n;

  // Deselect both ports in test mode
  assign write_select_n = ~write_en | scan_mode;
  assign read_select_n  = ~read_en | scan_mode;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (read_addr),
    .dout1  (read_data)
  );

endmodule
