// Lane sync and deskew

module rx_lane_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic [31:0] lane_data,
  input  logic [1:0]  lane_valid,
  output logic        out_valid,
  output logic        out_first,
  output logic [15:0] out_lo,
  output logic [15:0] out_hi
);

  localparam int MAX_SKEW = 4;
  localparam logic [7:0] SYNC_BYTE = 8'hB8;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN,
    DRAIN
  } state_t;

  state_t state;
  state_t state_next;

  logic [1:0][MAX_SKEW:0]       tap_valid;
  logic [1:0][MAX_SKEW:0][15:0] tap_data;
  logic [1:0]                   start;
  logic [1:0]                   sync_good;
  logic                         early_lane;
  logic [2:0]                   wait_count;
  logic [1:0][2:0]              select_q;
  logic [1:0][2:0]              select_now;
  logic [1:0]                   pick_valid;
  logic [1:0][15:0]             pick_data;
  logic                         emit;
  logic                         emit_first;

  // Register the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        tap_valid[l] <= {tap_valid[l][MAX_SKEW-1:0], lane_valid[l]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      tap_data[l] <= {tap_data[l][MAX_SKEW-1:0], lane_data[16*l +: 16]};
    end
  end

  // Detect burst starts
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      start[l]     = tap_valid[l][0] && !tap_valid[l][1];
      sync_good[l] = start[l] && (tap_data[l][0][7:0] == SYNC_BYTE);
    end
  end

  // Choose the tap of each lane
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      if (state == RUN) begin
        select_now[l] = select_q[l];
      end else if (state == WAIT && early_lane == l[0]) begin
        select_now[l] = wait_count;
      end else begin
        select_now[l] = 3'd0;
      end
      case (select_now[l])
        3'd0:    pick_valid[l] = tap_valid[l][0];
        3'd1:    pick_valid[l] = tap_valid[l][1];
        3'd2:    pick_valid[l] = tap_valid[l][2];
        3'd3:    pick_valid[l] = tap_valid[l][3];
        default: pick_valid[l] = tap_valid[l][4];
      endcase
      case (select_now[l])
        3'd0:    pick_data[l] = tap_data[l][0];
        3'd1:    pick_data[l] = tap_data[l][1];
        3'd2:    pick_data[l] = tap_data[l][2];
        3'd3:    pick_data[l] = tap_data[l][3];
        default: pick_data[l] = tap_data[l][4];
      endcase
    end
  end

  // Step the alignment state
  always_comb begin
    state_next = state;
    emit       = 1'b0;
    emit_first = 1'b0;
    case (state)
      IDLE: begin
        if (start != 2'b00) begin
          if ((start & ~sync_good) != 2'b00) begin
            state_next = DRAIN;
          end else if (sync_good == 2'b11) begin
            state_next = RUN;
            emit       = 1'b1;
            emit_first = 1'b1;
          end else begin
            state_next = WAIT;
          end
        end
      end
      WAIT: begin
        if (start[!early_lane]) begin
          if (sync_good[!early_lane]) begin
            state_next = RUN;
            emit       = 1'b1;
            emit_first = 1'b1;
          end else begin
            state_next = DRAIN;
          end
        end else if (wait_count == 3'(MAX_SKEW)) begin
          state_next = DRAIN;
        end
      end
      RUN: begin
        if (pick_valid == 2'b11) begin
          emit = 1'b1;
        end else begin
          state_next = DRAIN;
        end
      end
      default: begin
        if (tap_valid[0][0] == 1'b0 && tap_valid[1][0] == 1'b0) begin
          state_next = IDLE;
        end
      end
    endcase
    if (abort) begin
      state_next = DRAIN;
      emit       = 1'b0;
      emit_first = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      early_lane <= 1'b0;
      wait_count <= 3'd0;
      select_q   <= '0;
    end else begin
      state <= state_next;
      if (state == IDLE) begin
        early_lane <= sync_good[1];
        wait_count <= 3'd1;
      end else if (state == WAIT) begin
        wait_count <= wait_count + 3'd1;
      end
      if (emit_first) begin
        select_q <= select_now;
      end
    end
  end

  // Register the aligned pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= emit;
      out_first <= emit_first;
    end
  end

  always_ff @(posedge clk) begin
    out_lo <= {pick_data[1][7:0], pick_data[0][7:0]};
    out_hi <= {pick_data[1][15:8], pick_data[0][15:8]};
  end

endmodule
