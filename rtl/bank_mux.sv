// Pool read mux

module bank_mux
  import csi_agg_pkg::*;
(
  input  logic clk,
  input  logic enable,
  input  logic [BANK_BITS-1:0] select,
  input  logic [BANKS-1:0][31:0] bank_data,
  output logic [31:0] data
);

  always_ff @(posedge clk) begin
    if (enable) begin
      data <= bank_data[select];
    end
  end

endmodule
