// Saturating event counter

module sat_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [1:0]  increment,
  output logic [15:0] count
);

  logic [16:0] sum;
  logic        count_clk;

  assign sum = {1'b0, count} + {15'd0, increment};

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clear || (increment != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // Clear wins over a coincident event
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 16'd0;
    end else if (clear) begin
      count <= 16'd0;
    end else if (sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
