// Link packetizer

module packetizer
  import csi_agg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // payload start, for the time stamps
  input  logic grant,
  input  logic grant_start,

  // E0 word description
  input  logic e0_valid,
  input  logic e0_header,
  input  logic [1:0] e0_header_index,
  input  logic e0_last,
  input  logic [3:0] e0_keep,
  input  logic [3:0] e0_ep,
  input  logic [BANK_BITS-1:0] e0_bank,

  // header fields
  input  logic header_fid,
  input  logic header_err,
  input  logic [31:0] header_pts,
  input  logic header_eof,

  // bank mux
  output logic mux_enable,
  output logic [BANK_BITS-1:0] mux_select,
  input  logic [31:0] mux_data,

  // link
  output logic [31:0] usb_data,
  output logic [3:0] usb_keep,
  output logic [3:0] usb_ep,
  output logic usb_last,
  output logic usb_valid,
  input  logic usb_ready,
  input  logic usb_sof,

  output logic credit,
  output logic [31:0] stc,
  output logic [10:0] sof_count
);

  // Count time and USB frames
  // Usb_sof arrives late, so the incremented count waits in a register and the port only enables the load.
  logic [10:0] sof_following;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stc <= '0;
      sof_count <= '0;
      sof_following <= 11'd1;
    end else begin
      stc <= stc + 1'b1;
      if (usb_sof) begin
        sof_count <= sof_following;
        sof_following <= sof_following + 1'b1;
      end
    end
  end

  // Sample the clock reference when the first header word is granted
  logic [31:0] header_stc;
  logic [10:0] header_sof;

  always_ff @(posedge clk) begin
    if (grant_start) begin
      header_stc <= stc;
      header_sof <= sof_count;
    end
  end

  // Word description through E1 to E3
  typedef struct packed {
    logic valid;
    logic header;
    logic first;
    logic last;
    logic [3:0] keep;
    logic [3:0] ep;
    logic [BANK_BITS-1:0] bank;
  } word_info_t;

  // The bank select is used at E2, so E3 goes without it
  typedef struct packed {
    logic valid;
    logic header;
    logic first;
    logic last;
    logic [3:0] keep;
    logic [3:0] ep;
  } merge_info_t;

  word_info_t e1_info;
  word_info_t e2_info;
  merge_info_t e3_info;
  logic [31:0] e1_header;
  logic [31:0] e2_header;
  logic [31:0] e3_header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_info <= '0;
      e2_info <= '0;
      e3_info <= '0;
    end else begin
      e1_info <= '{valid: e0_valid, header: e0_header, first: e0_header && e0_header_index == 2'd0,
                   last: e0_last, keep: e0_keep, ep: e0_ep, bank: e0_bank};
      e2_info <= e1_info;
      e3_info <= '{valid: e2_info.valid, header: e2_info.header, first: e2_info.first,
                   last: e2_info.last, keep: e2_info.keep, ep: e2_info.ep};
    end
  end

  // Build header words 0 to 2; EOF is patched into word 0 at E4
  logic [7:0] header_info;

  assign header_info = {1'b1, header_err, 2'b00, 1'b1, 1'b1, 1'b0, header_fid};

  always_ff @(posedge clk) begin
    if (e0_valid && e0_header) begin
      case (e0_header_index)
        2'd0: e1_header <= {header_pts[15:0], header_info, 8'(HEADER_BYTES)};
        2'd1: e1_header <= {header_stc[15:0], header_pts[31:16]};
        default: e1_header <= {5'd0, header_sof, header_stc[31:16]};
      endcase
    end
    if (e1_info.valid && e1_info.header) begin
      e2_header <= e1_header;
    end
    if (e2_info.valid && e2_info.header) begin
      e3_header <= e2_header;
    end
  end

  assign mux_enable = e2_info.valid && !e2_info.header;
  assign mux_select = e2_info.bank;

  // E4 merge
  logic [31:0] merged_data;

  always_comb begin
    if (!e3_info.header) begin
      merged_data = mux_data;
    end else if (e3_info.first) begin
      merged_data = e3_header | {22'd0, header_eof, 9'd0};
    end else begin
      merged_data = e3_header;
    end
  end

  // Skid buffer behind the link register
  localparam int SKID_DEPTH = LINK_CREDITS - 1;
  localparam int SKID_BITS = $clog2(SKID_DEPTH + 1);

  typedef struct packed {
    logic [31:0] data;
    logic [3:0] keep;
    logic [3:0] ep;
    logic last;
  } link_word_t;

  link_word_t skid [SKID_DEPTH];
  logic [SKID_BITS-1:0] skid_count;
  logic [SKID_BITS-1:0] skid_read;
  logic [SKID_BITS-1:0] skid_slot;
  logic [SKID_BITS-1:0] skid_write;
  logic skid_any;
  link_word_t incoming;
  link_word_t offered;
  logic take;
  logic load;
  logic from_skid;
  logic push;

  assign incoming = '{data: merged_data, keep: e3_info.keep, ep: e3_info.ep, last: e3_info.last};
  assign skid_any = skid_count != '0;
  assign take = usb_valid && usb_ready;
  assign load = !usb_valid || usb_ready;
  assign from_skid = load && skid_any;
  assign push = e3_info.valid && (skid_any || !load);
  // Fold the unused pointer codes onto slot 0 so that every read stays inside the ring
  assign skid_slot = skid_read < SKID_BITS'(SKID_DEPTH) ? skid_read : '0;
  assign offered = skid_any ? skid[skid_slot] : incoming;

  // Load the link register
  // Usb_ready arrives late, so it only enables this register and steps the skid pointers. The word that would
  // be loaded is chosen from registers alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      usb_valid <= 1'b0;
      usb_data <= '0;
      usb_keep <= '0;
      usb_ep <= '0;
      usb_last <= 1'b0;
    end else if (load) begin
      usb_valid <= skid_any || e3_info.valid;
      if (skid_any || e3_info.valid) begin
        {usb_data, usb_keep, usb_ep, usb_last} <= offered;
      end else begin
        {usb_data, usb_keep, usb_ep, usb_last} <= '0;
      end
    end
  end

  // Write every arriving word into the ring
  // The slot under the write pointer is always free, because the credits bound the words in flight, so the
  // write needs no usb_ready. The pointer only moves when the word was not loaded straight into the link.
  always_ff @(posedge clk) begin
    if (e3_info.valid) begin
      skid[skid_write] <= incoming;
    end
  end

  ring_has_room: assert property (@(posedge clk) disable iff (!rst_n) e3_info.valid |-> skid_count < SKID_BITS'(SKID_DEPTH));

  // Step the ring pointers
  function automatic logic [SKID_BITS-1:0] skid_step(input logic [SKID_BITS-1:0] slot);
    return slot == SKID_BITS'(SKID_DEPTH - 1) ? '0 : slot + 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_read <= '0;
      skid_write <= '0;
    end else begin
      skid_count <= skid_count + SKID_BITS'(push) - SKID_BITS'(from_skid);
      if (push) begin
        skid_write <= skid_step(skid_write);
      end
      if (from_skid) begin
        skid_read <= skid_step(skid_read);
      end
    end
  end

  // Credits cover every word granted and not yet taken
  logic [SKID_BITS:0] outstanding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + (SKID_BITS+1)'(grant) - (SKID_BITS+1)'(take);
    end
  end

  assign credit = outstanding < (SKID_BITS+1)'(LINK_CREDITS);

endmodule
