// Stream-out path: closed out-bank tiles are drained in order as beats of
// two words, read one word a cycle, and pass through a registered skid
// buffer to the pins. An odd tile ends with a zero high word, and its final
// beat carries tlast when the tile was closed by a STORE's last bit. The
// bank is freed once that final beat has been taken at the pins.
module sce_stream_out (
  input  logic            clk,
  input  logic            rst,

  // out-bank tiles, from sce_tiles
  input  logic [1:0]      obank_closed,
  input  logic [1:0][7:0] obank_last,
  input  logic [1:0]      obank_tlast,
  input  logic [1:0]      obank_dest,
  output logic            drain_done,
  output logic            drain_bank,

  // STORE writes
  input  logic            st_wr_en,
  input  logic            st_wr_bank,
  input  logic [7:0]      st_wr_addr,
  input  logic [63:0]     st_wr_data,

  // out-bank SRAM ports
  output logic            outb0_ce,
  output logic            outb0_we,
  output logic [7:0]      outb0_addr,
  output logic            outb1_ce,
  output logic            outb1_we,
  output logic [7:0]      outb1_addr,
  output logic [63:0]     outb_wdata,
  input  logic [63:0]     outb0_rdata,
  input  logic [63:0]     outb1_rdata,

  // stream-out pins
  output logic [127:0]    m_axis_tdata,
  output logic            m_axis_tvalid,
  input  logic            m_axis_tready,
  output logic            m_axis_tlast,
  output logic [1:0]      m_axis_tdest
);

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_HIGH = 2'd1;
  localparam logic [1:0] PHASE_PUSH = 2'd2;

  logic [1:0]   phase_q;
  logic         read_bank_q;
  logic [6:0]   beat_q;
  logic [1:0]   read_done_q;
  logic [63:0]  low_q;
  logic         high_zero_q;
  logic         final_q;
  logic         free_bank_q;
  logic         done_q;

  logic         tile_ready;
  logic [7:0]   last_index;
  logic         final_now;
  logic [63:0]  read_data;
  logic         push;
  logic         read_low;
  logic         read_high;
  logic [7:0]   read_addr;
  logic [127:0] push_data;
  logic         push_last;
  logic         push_dest;

  logic         out_valid;
  logic [127:0] out_data;
  logic         out_last;
  logic         out_dest;
  logic         out_end;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic         skid_dest;
  logic         skid_end;
  logic         out_free;
  logic         skid_valid_next;

  // current tile
  assign tile_ready = obank_closed[read_bank_q] & ~read_done_q[read_bank_q];
  assign last_index = obank_last[read_bank_q];
  assign final_now  = (beat_q == last_index[7:1]);
  assign read_data  = read_bank_q ? outb1_rdata : outb0_rdata;

  // drain sequence
  // Two reads a beat: the low word is captured, and the high word is left in
  // the macro output, which holds until the next access to that bank.
  assign push      = (phase_q == PHASE_PUSH) & ~skid_valid;
  assign read_low  = ((phase_q == PHASE_IDLE) & tile_ready) | (push & ~final_q);
  assign read_high = (phase_q == PHASE_HIGH) & ~(final_now & ~last_index[0]);

  always_comb begin
    if (phase_q == PHASE_HIGH) begin
      read_addr = {beat_q, 1'b1};
    end else if (phase_q == PHASE_PUSH) begin
      read_addr = {beat_q + 7'd1, 1'b0};
    end else begin
      read_addr = {beat_q, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q     <= PHASE_IDLE;
      read_bank_q <= 1'b0;
      beat_q      <= 7'd0;
      read_done_q <= 2'b00;
      high_zero_q <= 1'b0;
      final_q     <= 1'b0;
    end else begin
      case (phase_q)
        PHASE_IDLE: begin
          if (tile_ready) begin
            phase_q <= PHASE_HIGH;
          end
        end
        PHASE_HIGH: begin
          high_zero_q <= final_now & ~last_index[0];
          final_q     <= final_now;
          phase_q     <= PHASE_PUSH;
        end
        default: begin
          if (push & final_q) begin
            read_done_q[read_bank_q] <= 1'b1;
            read_bank_q              <= ~read_bank_q;
            beat_q                   <= 7'd0;
            phase_q                  <= PHASE_IDLE;
          end else if (push) begin
            beat_q  <= beat_q + 7'd1;
            phase_q <= PHASE_HIGH;
          end
        end
      endcase
      if (done_q) begin
        read_done_q[free_bank_q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q == PHASE_HIGH) begin
      low_q <= read_data;
    end
  end

  // beat assembly
  assign push_data = {(high_zero_q ? 64'd0 : read_data), low_q};
  assign push_last = final_q & obank_tlast[read_bank_q];
  assign push_dest = obank_dest[read_bank_q];

  // out-bank ports
  // STOREs write only free banks and the drain reads only closed ones.
  assign outb0_ce   = (st_wr_en & ~st_wr_bank) | ((read_low | read_high) & ~read_bank_q);
  assign outb0_we   = st_wr_en & ~st_wr_bank;
  assign outb0_addr = (st_wr_en & ~st_wr_bank) ? st_wr_addr : read_addr;
  assign outb1_ce   = (st_wr_en & st_wr_bank) | ((read_low | read_high) & read_bank_q);
  assign outb1_we   = st_wr_en & st_wr_bank;
  assign outb1_addr = (st_wr_en & st_wr_bank) ? st_wr_addr : read_addr;
  assign outb_wdata = st_wr_data;

  // skid buffer to the pins
  assign out_free        = ~out_valid | m_axis_tready;
  assign skid_valid_next = (skid_valid | push) & ~out_free;

  // The sideband flops are reset so that no control pin is unknown after reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      out_last   <= 1'b0;
      out_dest   <= 1'b0;
      out_end    <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (out_free) begin
        out_valid <= skid_valid | push;
      end
      if (out_free & skid_valid) begin
        out_last <= skid_last;
        out_dest <= skid_dest;
        out_end  <= skid_end;
      end else if (out_free & push) begin
        out_last <= push_last;
        out_dest <= push_dest;
        out_end  <= final_q;
      end
    end
  end

  // We load the data registers whether or not a beat is pushed, so that push
  // stays off their wide enables and reaches the bank enables early.
  always_ff @(posedge clk) begin
    if (out_free & skid_valid) begin
      out_data <= skid_data;
    end else if (out_free) begin
      out_data <= push_data;
    end
    if (~skid_valid) begin
      skid_data <= push_data;
      skid_last <= push_last;
      skid_dest <= push_dest;
      skid_end  <= final_q;
    end
  end

  // bank release
  // We register the final beat's handshake, so m_axis_tready reaches only
  // the buffer flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      done_q      <= 1'b0;
      free_bank_q <= 1'b0;
    end else begin
      done_q <= out_valid & m_axis_tready & out_end;
      if (done_q) begin
        free_bank_q <= ~free_bank_q;
      end
    end
  end

  assign drain_done = done_q;
  assign drain_bank = free_bank_q;

  // pins
  assign m_axis_tdata  = out_data;
  assign m_axis_tvalid = out_valid & ~rst;
  assign m_axis_tlast  = out_last;
  assign m_axis_tdest  = {1'b0, out_dest};

endmodule
