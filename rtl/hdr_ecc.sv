// Packet header ECC

module hdr_ecc (
  input  logic [31:0] header,
  output logic [23:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  localparam logic [5:0][23:0] PARITY_MASK = {
    24'hEFFC00,
    24'hDF03F0,
    24'hB8E38E,
    24'h749A6D,
    24'hF2555B,
    24'hF12CB7
  };

  logic [23:0] received;
  logic [5:0]  syndrome;
  logic [23:0] flip;
  logic        parity_bit_error;

  assign received = header[23:0];

  // Compare received and computed parity
  always_comb begin
    for (int p = 0; p < 6; p++) begin
      syndrome[p] = header[24+p] ^ (^(received & PARITY_MASK[p]));
    end
  end

  // Match the syndrome against each data column
  always_comb begin
    for (int b = 0; b < 24; b++) begin
      logic [5:0] column;
      for (int p = 0; p < 6; p++) begin
        column[p] = PARITY_MASK[p][b];
      end
      flip[b] = (syndrome == column);
    end
  end

  assign parity_bit_error = (syndrome != 6'd0) && ((syndrome & (syndrome - 6'd1)) == 6'd0);

  assign data          = received ^ flip;
  assign corrected     = (flip != 24'd0) || parity_bit_error;
  assign uncorrectable = (syndrome != 6'd0) && !corrected;

endmodule
