// Tile state of the in-banks and out-banks, with the fill, LOAD and STORE
// pointers. The stream fills in-bank tiles in order and LOADs claim their
// words in the same order. A bank goes back to the stream only on ld_release,
// once its last word's data has been captured. Out-bank tiles close at the
// write of their last word and are freed when the drain has sent their final
// beat.
module sce_tiles (
  input  logic            clk,
  input  logic            rst,
  input  logic            start,
  input  logic            flush,

  // stream-in fill
  input  logic            fill_write,
  input  logic            fill_last,
  output logic            fill_bank,
  output logic [7:0]      fill_addr,
  output logic            fill_ready,

  // LOAD side
  input  logic            ld_claim,
  input  logic            ld_release,
  input  logic            ld_release_bank,
  output logic            ld_bank,
  output logic [7:0]      ld_addr,
  output logic            ld_last,
  output logic            ld_short,
  output logic            ld_short_end,
  output logic [1:0]      inb_closed,
  output logic [1:0]      inb_held,

  // STORE side
  input  logic            out_dest,
  input  logic            st_claim,
  input  logic            st_claim_close,
  input  logic            st_wr_en,
  input  logic            st_wr_bank,
  input  logic [7:0]      st_wr_addr,
  input  logic            st_wr_close,
  output logic            st_bank,
  output logic [7:0]      st_addr,
  output logic [1:0]      obank_free,

  // drain
  input  logic            drain_done,
  input  logic            drain_bank,
  output logic [1:0]      obank_closed,
  output logic [1:0][7:0] obank_last,
  output logic [1:0]      obank_tlast,
  output logic [1:0]      obank_dest
);

  // in-bank state
  logic [1:0]      held_q;
  logic [1:0]      closed_q;
  logic [1:0][7:0] in_last_q;
  logic [1:0]      in_short_q;
  logic            fill_bank_q;
  logic [7:0]      fill_addr_q;
  logic            ld_bank_q;
  logic [7:0]      ld_addr_q;
  logic            ld_last_q;
  logic            ld_short_q;
  logic            ld_short_end_q;

  logic            fill_close;
  logic [1:0]      close_now;
  logic [1:0]      release_now;
  logic [1:0]      claim_end;
  logic [1:0]      held_next;
  logic [1:0]      closed_next;
  logic [1:0][7:0] in_last_next;
  logic [1:0]      in_short_next;
  logic            ld_bank_next;
  logic [7:0]      ld_addr_next;
  logic [7:0]      ld_addr_step;
  logic            last_if_hold;
  logic            last_if_claim;
  logic            short_if_hold;
  logic            short_if_claim;

  // out-bank state
  logic            st_bank_q;
  logic [7:0]      st_addr_q;
  logic [1:0]      free_q;
  logic [1:0]      out_closed_q;
  logic [1:0][7:0] out_last_q;
  logic [1:0]      out_tlast_q;
  logic [1:0]      out_dest_q;
  logic            close_order_q;

  logic            st_claim_end;
  logic [1:0]      write_close;
  logic [1:0]      write_first;
  logic [1:0]      drained;
  logic [1:0]      out_closed_next;
  logic            close_order_next;

  // fill close
  assign fill_close = fill_write & fill_addr_q[0] & (fill_last | (&fill_addr_q));

  // in-bank events
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      close_now[b]   = fill_close & (fill_bank_q == b[0]);
      release_now[b] = ld_release & (ld_release_bank == b[0]);
      claim_end[b]   = ld_claim & ld_last_q & (ld_bank_q == b[0]);
    end
  end

  // in-bank next state
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      held_next[b]     = held_q[b];
      closed_next[b]   = closed_q[b];
      in_last_next[b]  = in_last_q[b];
      in_short_next[b] = in_short_q[b];
      if (close_now[b]) begin
        held_next[b]     = 1'b1;
        closed_next[b]   = 1'b1;
        in_last_next[b]  = fill_addr_q;
        in_short_next[b] = ~(&fill_addr_q);
      end
      if (release_now[b]) begin
        held_next[b] = 1'b0;
      end
      if (claim_end[b]) begin
        closed_next[b] = 1'b0;
      end
      if (flush) begin
        held_next[b]   = 1'b0;
        closed_next[b] = 1'b0;
      end
    end
  end

  // LOAD pointer next state
  always_comb begin
    ld_bank_next = ld_bank_q;
    ld_addr_next = ld_addr_q;
    if (flush) begin
      ld_bank_next = 1'b0;
      ld_addr_next = 8'd0;
    end else if (ld_claim & ld_last_q) begin
      ld_bank_next = ~ld_bank_q;
      ld_addr_next = 8'd0;
    end else if (ld_claim) begin
      ld_addr_next = ld_addr_q + 8'd1;
    end
  end

  // last and short flags of the next word
  // We compare both outcomes ahead of ld_claim, which arrives late from
  // decode, so that the claim only selects between them.
  assign ld_addr_step = ld_addr_q + 8'd1;

  always_comb begin
    if (flush) begin
      last_if_hold   = (in_last_next[0] == 8'd0);
      short_if_hold  = in_short_next[0];
      last_if_claim  = last_if_hold;
      short_if_claim = short_if_hold;
    end else begin
      last_if_hold = (ld_addr_q == in_last_next[ld_bank_q]);
      short_if_hold = in_short_next[ld_bank_q];
      if (ld_last_q) begin
        last_if_claim  = (in_last_next[~ld_bank_q] == 8'd0);
        short_if_claim = in_short_next[~ld_bank_q];
      end else begin
        last_if_claim  = (ld_addr_step == in_last_next[ld_bank_q]);
        short_if_claim = in_short_next[ld_bank_q];
      end
    end
  end

  // in-bank registers
  always_ff @(posedge clk) begin
    if (rst) begin
      held_q         <= 2'b00;
      closed_q       <= 2'b00;
      in_last_q      <= '0;
      in_short_q     <= 2'b00;
      ld_bank_q      <= 1'b0;
      ld_addr_q      <= 8'd0;
      ld_last_q      <= 1'b1;
      ld_short_q     <= 1'b0;
      ld_short_end_q <= 1'b0;
    end else begin
      held_q     <= held_next;
      closed_q   <= closed_next;
      in_last_q  <= in_last_next;
      in_short_q <= in_short_next;
      ld_bank_q  <= ld_bank_next;
      ld_addr_q  <= ld_addr_next;
      ld_last_q  <= ld_claim ? last_if_claim : last_if_hold;
      ld_short_q <= ld_claim ? short_if_claim : short_if_hold;
      if (start) begin
        ld_short_end_q <= 1'b0;
      end else if (ld_claim & ld_last_q & ld_short_q) begin
        ld_short_end_q <= 1'b1;
      end
    end
  end

  // fill pointer
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      fill_bank_q <= 1'b0;
      fill_addr_q <= 8'd0;
    end else if (fill_close) begin
      fill_bank_q <= ~fill_bank_q;
      fill_addr_q <= 8'd0;
    end else if (fill_write) begin
      fill_addr_q <= fill_addr_q + 8'd1;
    end
  end

  assign fill_bank    = fill_bank_q;
  assign fill_addr    = fill_addr_q;
  assign fill_ready   = ~held_q[fill_bank_q];
  assign ld_bank      = ld_bank_q;
  assign ld_addr      = ld_addr_q;
  assign ld_last      = ld_last_q;
  assign ld_short     = ld_short_q;
  assign ld_short_end = ld_short_end_q;
  assign inb_closed   = closed_q;
  assign inb_held     = held_q;

  // out-bank events
  assign st_claim_end = st_claim & (st_claim_close | (&st_addr_q));

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_close[b] = st_wr_en & (st_wr_bank == b[0]) & (st_wr_close | (&st_wr_addr));
      write_first[b] = st_wr_en & (st_wr_bank == b[0]) & (st_wr_addr == 8'd0);
      drained[b]     = drain_done & (drain_bank == b[0]);
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      out_closed_next[b] = (out_closed_q[b] | write_close[b]) & ~drained[b];
    end
  end

  assign close_order_next = close_order_q ^ (|write_close);

  // STORE pointer
  // A flush cancels STOREs that have claimed but not written, so we put the
  // pointer back on the bank that the next close in order would take, and
  // free every bank without a closed tile.
  always_ff @(posedge clk) begin
    if (rst) begin
      st_bank_q <= 1'b0;
      st_addr_q <= 8'd0;
    end else if (flush) begin
      st_bank_q <= close_order_next;
      st_addr_q <= 8'd0;
    end else if (st_claim_end) begin
      st_bank_q <= ~st_bank_q;
      st_addr_q <= 8'd0;
    end else if (st_claim) begin
      st_addr_q <= st_addr_q + 8'd1;
    end
  end

  // out-bank registers
  always_ff @(posedge clk) begin
    if (rst) begin
      free_q        <= 2'b11;
      out_closed_q  <= 2'b00;
      out_last_q    <= '0;
      out_tlast_q   <= 2'b00;
      out_dest_q    <= 2'b00;
      close_order_q <= 1'b0;
    end else begin
      out_closed_q  <= out_closed_next;
      close_order_q <= close_order_next;
      for (int b = 0; b < 2; b++) begin
        if (flush) begin
          free_q[b] <= ~out_closed_next[b];
        end else if (st_claim_end & (st_bank_q == b[0])) begin
          free_q[b] <= 1'b0;
        end else if (drained[b]) begin
          free_q[b] <= 1'b1;
        end
        if (write_close[b]) begin
          out_last_q[b]  <= st_wr_addr;
          out_tlast_q[b] <= st_wr_close;
        end
        if (write_first[b]) begin
          out_dest_q[b] <= out_dest;
        end
      end
    end
  end

  assign st_bank      = st_bank_q;
  assign st_addr      = st_addr_q;
  assign obank_free   = free_q;
  assign obank_closed = out_closed_q;
  assign obank_last   = out_last_q;
  assign obank_tlast  = out_tlast_q;
  assign obank_dest   = out_dest_q;

endmodule
