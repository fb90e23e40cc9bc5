// Asynchronous entry FIFO

module cdc_fifo #(
  parameter int WIDTH      = 36,
  parameter int ADDR_WIDTH = 4
) (
  input  logic             clk_write,
  input  logic             rst_write_n,
  input  logic             clear_write,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  input  logic             clk_read,
  input  logic             rst_read_n,
  input  logic             clear_read,
  input  logic             scan_en,
  output logic             read_valid,
  input  logic             read_pop,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic [ADDR_WIDTH:0] write_bin;
  logic [ADDR_WIDTH:0] write_gray;
  logic [ADDR_WIDTH:0] write_bin_next;
  logic [ADDR_WIDTH:0] read_gray_synced;
  logic                write_ok;
  logic [DEPTH-1:0]    entry_clk;
  logic [WIDTH-1:0]    storage [DEPTH];

  logic [ADDR_WIDTH:0] read_bin;
  logic [ADDR_WIDTH:0] read_gray;
  logic [ADDR_WIDTH:0] read_bin_next;
  logic [ADDR_WIDTH:0] write_gray_synced;
  logic                empty;
  logic                load;
  logic                head_valid;
  logic                head_clk;

  // Write side

  assign full     = (write_gray == {~read_gray_synced[ADDR_WIDTH:ADDR_WIDTH-1], read_gray_synced[ADDR_WIDTH-2:0]});
  assign write_ok = write && !full && !clear_write;

  assign write_bin_next = write_bin + 1'b1;

  always_ff @(posedge clk_write or negedge rst_write_n) begin
    if (!rst_write_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (clear_write) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write_ok) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // Write each entry through its own gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk_write),
      .enable      (write_ok && (write_bin[ADDR_WIDTH-1:0] == ADDR_WIDTH'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= write_data;
    end

    assign storage[i] = word;
  end

  // Pointer crossings, one stage more than the reset crossings
  sync_2ff #(.WIDTH(ADDR_WIDTH + 1), .STAGES(3)) u_read_sync (
    .clk   (clk_write),
    .rst_n (rst_write_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  sync_2ff #(.WIDTH(ADDR_WIDTH + 1), .STAGES(3)) u_write_sync (
    .clk   (clk_read),
    .rst_n (rst_read_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  // Read side

  assign empty = (read_gray == write_gray_synced);
  assign load  = !empty && (!head_valid || read_pop) && !clear_read;

  assign read_bin_next = read_bin + 1'b1;

  always_ff @(posedge clk_read or negedge rst_read_n) begin
    if (!rst_read_n) begin
      read_bin   <= '0;
      read_gray  <= '0;
      head_valid <= 1'b0;
    end else if (clear_read) begin
      read_bin   <= '0;
      read_gray  <= '0;
      head_valid <= 1'b0;
    end else begin
      if (load) begin
        read_bin  <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
      end
      if (load) begin
        head_valid <= 1'b1;
      end else if (read_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // Hold the head entry beside the consumer
  clock_gate u_head_gate (
    .clk         (clk_read),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_read_n) begin
    if (!rst_read_n) begin
      read_data <= '0;
    end else begin
      read_data <= storage[read_bin[ADDR_WIDTH-1:0]];
    end
  end

  assign read_valid = head_valid && !clear_read;

endmodule
