// Link scheduler

module sched_dwrr
  import csi_agg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [STREAMS-1:0] ready,
  input  logic [STREAMS-1:0][15:0] cfg_quantum,
  input  logic credit,

  // current payload, from the reader
  input  logic word_last,
  input  logic [2:0] word_bytes,

  output logic grant,
  output logic grant_start,
  output logic [STREAM_BITS-1:0] grant_stream,
  output logic [STREAMS-1:0] payload_open
);

  localparam int DEFICIT_BITS = 18;
  localparam int SUM_BITS = DEFICIT_BITS + 2;

  typedef logic signed [DEFICIT_BITS-1:0] deficit_t;
  typedef logic signed [SUM_BITS-1:0] sum_t;

  logic open;
  logic [STREAM_BITS-1:0] current;
  deficit_t deficit [STREAMS];

  // Register the quanta
  // A quantum write therefore reaches the next visit one cycle later than the register.
  logic [15:0] quantum [STREAMS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        quantum[s] <= '0;
      end
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        quantum[s] <= cfg_quantum[s];
      end
    end
  end

  // Plan of the next payload start, made one cycle ahead
  // The plan holds the next stream after the current one with a positive visited deficit, among the streams
  // that were ready a cycle earlier, and the sign of the current stream's deficit before and after a visit.
  logic plan_found;
  logic [STREAM_BITS-1:0] plan_stream;
  logic [STREAMS-1:0] plan_skipped;
  logic plan_positive;
  logic plan_wrap;

  // Decide the start from the plan and the live ready bits
  logic current_ready;
  logic stay;
  logic leave;
  logic wrap;
  logic none;
  logic start;
  logic visit;
  logic [STREAM_BITS-1:0] chosen;
  logic [STREAMS-1:0] skip_mask;

  assign current_ready = ready[current];
  assign stay = !open && current_ready && plan_positive;
  assign leave = !open && !stay && plan_found && ready[plan_stream];
  assign wrap = !open && !stay && !plan_found && current_ready && plan_wrap;
  assign none = !open && !stay && !plan_found && !(current_ready && plan_wrap);
  assign start = stay || leave || wrap;
  assign visit = credit && (leave || wrap || none);
  assign chosen = leave ? plan_stream : current;

  always_comb begin
    skip_mask = plan_skipped;
    skip_mask[current] = none && current_ready;
  end

  // Grant a word when the link has room for it
  assign grant = credit && (open || start);
  assign grant_start = credit && start;
  assign grant_stream = open ? current : chosen;

  always_comb begin
    payload_open = '0;
    payload_open[current] = open;
  end

  // Sums for every stream, taken from registers only
  sum_t held_sum [STREAMS];
  sum_t visited_sum [STREAMS];
  sum_t twice_sum [STREAMS];

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      held_sum[s] = SUM_BITS'(deficit[s]);
      visited_sum[s] = held_sum[s] + $signed({4'd0, quantum[s]});
      twice_sum[s] = visited_sum[s] + $signed({4'd0, quantum[s]});
    end
  end

  // Sums for the granted word of the current stream and of the planned stream
  // A start always sends a header word, so the planned stream's sums take four bytes.
  sum_t bytes;
  sum_t current_left;
  sum_t current_visited_left;
  sum_t current_twice_left;
  sum_t planned_visited_left;
  sum_t planned_twice_left;

  assign bytes = $signed({{(SUM_BITS-3){1'b0}}, word_bytes});
  assign current_left = held_sum[current] - bytes;
  assign current_visited_left = visited_sum[current] - bytes;
  assign current_twice_left = twice_sum[current] - bytes;
  assign planned_visited_left = visited_sum[plan_stream] - SUM_BITS'(4);
  assign planned_twice_left = twice_sum[plan_stream] - SUM_BITS'(4);

  // Next deficits, with their signs before and after one more visit
  deficit_t deficit_next [STREAMS];
  logic [STREAMS-1:0] positive_next;
  logic [STREAMS-1:0] visit_positive_next;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      logic is_current;
      logic is_planned;
      is_current = STREAM_BITS'(s) == current;
      is_planned = STREAM_BITS'(s) == plan_stream;
      if (grant && is_current && (open || stay)) begin
        deficit_next[s] = deficit_t'(current_left);
        positive_next[s] = current_left > 0;
        visit_positive_next[s] = current_visited_left > 0;
      end else if (grant && is_current && wrap) begin
        deficit_next[s] = deficit_t'(current_visited_left);
        positive_next[s] = current_visited_left > 0;
        visit_positive_next[s] = current_twice_left > 0;
      end else if (grant && is_planned && leave) begin
        deficit_next[s] = deficit_t'(planned_visited_left);
        positive_next[s] = planned_visited_left > 0;
        visit_positive_next[s] = planned_twice_left > 0;
      end else if (!ready[s] && !(open && is_current)) begin
        deficit_next[s] = '0;
        positive_next[s] = 1'b0;
        visit_positive_next[s] = quantum[s] != '0;
      end else if (visit && skip_mask[s]) begin
        deficit_next[s] = deficit_t'(visited_sum[s]);
        positive_next[s] = visited_sum[s] > 0;
        visit_positive_next[s] = twice_sum[s] > 0;
      end else begin
        deficit_next[s] = deficit[s];
        positive_next[s] = held_sum[s] > 0;
        visit_positive_next[s] = visited_sum[s] > 0;
      end
    end
  end

  // Pick the next eligible stream after the current one
  // The plan is used only in a cycle without an open payload, and a start opens one, so it is made against the
  // current stream as it stands and not as the start would change it.
  logic found_next;
  logic [STREAM_BITS-1:0] stream_next;
  logic [STREAMS-1:0] skipped_next;

  always_comb begin
    found_next = 1'b0;
    stream_next = current;
    skipped_next = '0;
    for (int offset = 1; offset < STREAMS; offset++) begin
      logic [STREAM_BITS-1:0] candidate;
      candidate = current + STREAM_BITS'(offset);
      if (!found_next && ready[candidate] && visit_positive_next[candidate]) begin
        found_next = 1'b1;
        stream_next = candidate;
      end else if (!found_next) begin
        skipped_next[candidate] = ready[candidate];
      end
    end
  end

  // Update the payload state, the deficits and the plan
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      current <= '0;
      for (int s = 0; s < STREAMS; s++) begin
        deficit[s] <= '0;
      end
      plan_found <= 1'b0;
      plan_stream <= '0;
      plan_skipped <= '0;
      plan_positive <= 1'b0;
      plan_wrap <= 1'b0;
    end else begin
      if (grant && word_last) begin
        open <= 1'b0;
      end else if (grant_start) begin
        open <= 1'b1;
      end

      if (grant_start) begin
        current <= grant_stream;
      end

      for (int s = 0; s < STREAMS; s++) begin
        deficit[s] <= deficit_next[s];
      end

      plan_found <= found_next;
      plan_stream <= stream_next;
      plan_skipped <= skipped_next;
      plan_positive <= positive_next[current];
      plan_wrap <= visit_positive_next[current];
    end
  end

endmodule
