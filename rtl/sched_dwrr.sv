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

  logic open;
  logic [STREAM_BITS-1:0] current;
  logic signed [DEFICIT_BITS-1:0] deficit [STREAMS];

  // Deficit after a new visit, for every stream at once
  logic signed [DEFICIT_BITS-1:0] visited [STREAMS];
  logic [STREAMS-1:0] eligible;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      visited[s] = deficit[s] + $signed({2'b00, cfg_quantum[s]});
      eligible[s] = ready[s] && visited[s] > 0;
    end
  end

  // Stay on the current stream while its deficit is positive, else visit the next eligible one
  logic stay;
  logic found;
  logic [STREAM_BITS-1:0] chosen;
  logic [STREAMS-1:0] skipped;

  assign stay = ready[current] && deficit[current] > 0;

  always_comb begin
    found = 1'b0;
    chosen = current;
    skipped = '0;
    for (int offset = 1; offset <= STREAMS; offset++) begin
      logic [STREAM_BITS-1:0] candidate;
      candidate = current + STREAM_BITS'(offset);
      if (!found && eligible[candidate]) begin
        found = 1'b1;
        chosen = candidate;
      end else if (!found) begin
        skipped[candidate] = ready[candidate];
      end
    end
  end

  // Grant a word when the link has room for it
  logic start;

  assign start = !open && (stay || found);
  assign grant = credit && (open || start);
  assign grant_start = credit && start;
  assign grant_stream = open || stay ? current : chosen;

  always_comb begin
    payload_open = '0;
    payload_open[current] = open;
  end

  // Update the payload state and the deficits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      current <= '0;
      for (int s = 0; s < STREAMS; s++) begin
        deficit[s] <= '0;
      end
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
        if (grant && STREAM_BITS'(s) == grant_stream) begin
          if (grant_start && !stay) begin
            deficit[s] <= visited[s] - $signed({15'd0, word_bytes});
          end else begin
            deficit[s] <= deficit[s] - $signed({15'd0, word_bytes});
          end
        end else if (!ready[s] && !(open && STREAM_BITS'(s) == current)) begin
          deficit[s] <= '0;
        end else if (credit && !open && !stay && skipped[s]) begin
          deficit[s] <= visited[s];
        end
      end
    end
  end

endmodule
