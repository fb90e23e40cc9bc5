// Pool write crossbar

module write_xbar
  import csi_agg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // writer requests
  input  logic [RECEIVERS-1:0] write_valid,
  input  logic [RECEIVERS-1:0][BANK_BITS-1:0] write_bank,
  input  logic [RECEIVERS-1:0][ROW_BITS-1:0] write_row,
  input  logic [RECEIVERS-1:0][31:0] write_data,
  output logic [RECEIVERS-1:0] write_accept,

  // registered bank commands
  output logic [BANKS-1:0] bank_write,
  output logic [BANKS-1:0][ROW_BITS-1:0] bank_row,
  output logic [BANKS-1:0][31:0] bank_data
);

  logic [BANKS-1:0][1:0] last_winner;
  logic [BANKS-1:0] bank_busy;
  logic [BANKS-1:0][1:0] winner;

  // Pick one writer per bank, starting after the last winner
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_busy[b] = 1'b0;
      winner[b] = '0;
      for (int offset = RECEIVERS; offset >= 1; offset--) begin
        logic [1:0] candidate;
        candidate = last_winner[b] + 2'(offset);
        if (write_valid[candidate] && write_bank[candidate] == BANK_BITS'(b)) begin
          bank_busy[b] = 1'b1;
          winner[b] = candidate;
        end
      end
    end
  end

  always_comb begin
    write_accept = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_busy[b]) begin
        write_accept[winner[b]] = 1'b1;
      end
    end
  end

  // Register the bank commands at the head of the write channels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write <= '0;
      last_winner <= '0;
    end else begin
      bank_write <= bank_busy;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_busy[b]) begin
          last_winner[b] <= winner[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (bank_busy[b]) begin
        bank_row[b] <= write_row[winner[b]];
        bank_data[b] <= write_data[winner[b]];
      end
    end
  end

endmodule
