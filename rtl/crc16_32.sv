// Payload CRC-16, four bytes a cycle

module crc16_32 (
  input  logic [15:0] crc_in,
  input  logic [31:0] data,
  input  logic [1:0]  last_byte,
  output logic [15:0] crc_out
);

  // Fold one byte into a reflected CCITT remainder
  function automatic logic [15:0] fold_byte(input logic [15:0] crc, input logic [7:0] value);
    logic [7:0] mix;
    mix = crc[7:0] ^ value;
    mix = mix ^ {mix[3:0], 4'd0};
    return {8'd0, crc[15:8]} ^ {mix, 8'd0} ^ {5'd0, mix, 3'd0} ^ {12'd0, mix[7:4]};
  endfunction

  logic [15:0] after_one;
  logic [15:0] after_two;
  logic [15:0] after_three;
  logic [15:0] after_four;

  assign after_one   = fold_byte(crc_in, data[7:0]);
  assign after_two   = fold_byte(after_one, data[15:8]);
  assign after_three = fold_byte(after_two, data[23:16]);
  assign after_four  = fold_byte(after_three, data[31:24]);

  // Take the remainder after byte last_byte
  always_comb begin
    case (last_byte)
      2'd0:    crc_out = after_one;
      2'd1:    crc_out = after_two;
      2'd2:    crc_out = after_three;
      default: crc_out = after_four;
    endcase
  end

endmodule
