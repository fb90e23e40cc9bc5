// Packet parser and entry writer

module rx_packet (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [15:0] in_lo,
  input  logic [15:0] in_hi,
  input  logic        fifo_full,
  output logic        fifo_write,
  output logic [35:0] fifo_entry
);

  localparam logic [2:0] KIND_HEADER = 3'd0;
  localparam logic [2:0] KIND_DATA   = 3'd1;
  localparam logic [2:0] KIND_END    = 3'd2;
  localparam logic [2:0] KIND_SHORT  = 3'd3;
  localparam logic [2:0] KIND_HDRERR = 3'd4;
  localparam logic [15:0] CRC_SEED   = 16'hFFFF;

  typedef enum logic [1:0] {
    IDLE,
    PAYLOAD,
    CRC_HIGH,
    CLOSE
  } state_t;

  logic [1:0]  step;
  logic [15:0] held_hi;
  logic [23:0] ecc_data;
  logic        ecc_corrected;
  logic        ecc_uncorrectable;

  logic        item_valid;
  logic        item_header;
  logic [31:0] item_word;
  logic        item_corrected;
  logic        item_uncorrectable;

  state_t      state;
  state_t      state_next;
  logic [15:0] remaining;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic [15:0] crc_received;
  logic        truncated;
  logic        overflow_pending;
  logic        full_word;
  logic [1:0]  last_byte;
  logic        request;
  logic [2:0]  request_kind;
  logic        request_flag;
  logic [31:0] request_data;
  logic        request_lost;

  // Pair each low half with the previous high half
  hdr_ecc u_ecc (
    .header        ({in_lo, held_hi}),
    .data          (ecc_data),
    .corrected     (ecc_corrected),
    .uncorrectable (ecc_uncorrectable)
  );

  // Flush the last high half when the burst ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step       <= 2'd0;
      item_valid <= 1'b0;
    end else if (abort) begin
      step       <= 2'd0;
      item_valid <= 1'b0;
    end else if (!in_valid) begin
      step       <= 2'd0;
      item_valid <= (step == 2'd2);
    end else if (in_first) begin
      step       <= 2'd1;
      item_valid <= 1'b0;
    end else begin
      step       <= (step == 2'd0) ? 2'd0 : 2'd2;
      item_valid <= (step != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    held_hi            <= in_hi;
    item_header        <= (step == 2'd1);
    item_corrected     <= ecc_corrected;
    item_uncorrectable <= ecc_uncorrectable;
    if (step == 2'd1) begin
      item_word <= {8'd0, ecc_data[7:0], ecc_data[23:8]};
    end else begin
      item_word <= {in_lo, held_hi};
    end
  end

  // Fold the payload bytes of this word
  assign full_word = (remaining[15:2] != 14'd0);
  assign last_byte = full_word ? 2'd3 : (remaining[1:0] - 2'd1);

  crc16_32 u_crc (
    .crc_in    (crc),
    .data      (item_word),
    .last_byte (last_byte),
    .crc_out   (crc_next)
  );

  // Decide the entry for this item
  always_comb begin
    state_next   = state;
    request      = 1'b0;
    request_kind = KIND_DATA;
    request_flag = 1'b0;
    request_data = item_word;
    case (state)
      IDLE: begin
        if (item_valid && item_header) begin
          request      = 1'b1;
          request_flag = item_corrected;
          if (item_uncorrectable) begin
            request_kind = KIND_HDRERR;
            request_flag = 1'b0;
          end else if (item_word[21:20] == 2'b00) begin
            request_kind = KIND_SHORT;
          end else begin
            request_kind = KIND_HEADER;
            state_next   = PAYLOAD;
          end
        end
      end
      PAYLOAD: begin
        if (!item_valid) begin
          state_next = CLOSE;
        end else if (full_word) begin
          request = 1'b1;
        end else if (remaining[1:0] != 2'd0) begin
          request    = 1'b1;
          state_next = (remaining[1:0] == 2'd3) ? CRC_HIGH : CLOSE;
        end else begin
          state_next = CLOSE;
        end
      end
      CRC_HIGH: begin
        state_next = CLOSE;
      end
      default: begin
        request      = 1'b1;
        request_kind = KIND_END;
        request_data = {30'd0, 1'b0, (crc == crc_received) && !truncated};
        state_next   = IDLE;
      end
    endcase
  end

  // Replace an entry that meets a full FIFO by an overflow END
  assign request_lost = request && fifo_full && !overflow_pending;

  always_comb begin
    if (overflow_pending) begin
      fifo_write = !fifo_full;
      fifo_entry = {KIND_END, 1'b0, 30'd0, 1'b1, 1'b0};
    end else begin
      fifo_write = request && !fifo_full;
      fifo_entry = {request_kind, request_flag, request_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      overflow_pending <= 1'b0;
    end else if (abort) begin
      state            <= IDLE;
      overflow_pending <= 1'b0;
    end else if (overflow_pending || request_lost) begin
      state            <= IDLE;
      overflow_pending <= fifo_full;
    end else begin
      state            <= state_next;
    end
  end

  // Track the payload and the received CRC
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      remaining <= item_word[15:0];
      crc       <= CRC_SEED;
      truncated <= 1'b0;
    end else if (state == PAYLOAD) begin
      truncated <= !item_valid;
      remaining <= remaining - 16'd4;
      if (remaining != 16'd0) begin
        crc <= crc_next;
      end
      case (remaining)
        16'd0:   crc_received      <= item_word[15:0];
        16'd1:   crc_received      <= item_word[23:8];
        16'd2:   crc_received      <= item_word[31:16];
        default: crc_received[7:0] <= item_word[31:24];
      endcase
    end else if (state == CRC_HIGH) begin
      truncated          <= !item_valid;
      crc_received[15:8] <= item_word[7:0];
    end
  end

endmodule
