// Stream-in path: a registered skid buffer at the pins, then routing by
// tdest. Beats on tdest 0 fill an in-bank tile as two 64-bit writes, low word
// first. Subtable and read-count beats are written one a cycle while no
// program runs, and tdest 3 is dropped. After a core reset alone, or on a
// flush, we discard the packet open at the pins through its tlast beat, and
// a flush drops the in-bank beats held in the buffer.
module sce_stream_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         both_rst,

  // stream-in pins
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tdest,

  // program state
  input  logic         start,
  input  logic         waiting,
  input  logic         running,
  input  logic         flush,
  input  logic         clear_sub,
  input  logic         clear_cnt,
  output logic         sub_loaded,
  output logic         cnt_loaded,
  output logic         discard,

  // in-bank fill, from sce_tiles
  input  logic         fill_bank,
  input  logic [7:0]   fill_addr,
  input  logic         fill_ready,
  output logic         fill_write,
  output logic         fill_last,

  // LOAD reads
  input  logic         ld_rd_en,
  input  logic         ld_rd_bank,
  input  logic [7:0]   ld_rd_addr,

  // in-bank SRAM ports
  output logic         inb0_ce,
  output logic         inb0_we,
  output logic [7:0]   inb0_addr,
  output logic         inb1_ce,
  output logic         inb1_we,
  output logic [7:0]   inb1_addr,
  output logic [63:0]  inb_wdata,

  // GATHER reads
  input  logic         g_rd_en,
  input  logic [7:0]   g_addr_lo,
  input  logic [7:0]   g_addr_hi,

  // subtable and read-count SRAM ports
  output logic         sub_ce,
  output logic         sub_we,
  output logic [7:0]   sub0_addr,
  output logic [7:0]   sub1_addr,
  output logic         cnt_ce,
  output logic         cnt_we,
  output logic [7:0]   cnt0_addr,
  output logic [7:0]   cnt1_addr,
  output logic [63:0]  table_wdata_lo,
  output logic [63:0]  table_wdata_hi
);

  logic         ready_q;
  logic         take;
  logic         run_next;
  logic         next_known;
  logic         next_table;
  logic         hold_tables;

  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic [1:0]   head_dest;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic [1:0]   skid_dest;
  logic         head_free;
  logic         skid_valid_next;
  logic         head_drop_q;
  logic         skid_drop_q;
  logic         skid_drop_now;
  logic         take_drop;

  logic         pin_open_q;
  logic         pin_open_next;
  logic         discard_q;

  logic         head_drop;
  logic         head_fill;
  logic         head_table;
  logic         table_write;
  logic         sub_write;
  logic         cnt_write;
  logic         pop;
  logic         pop_last;
  logic [7:0]   sub_addr_q;
  logic [7:0]   cnt_addr_q;
  logic         sub_loaded_q;
  logic         cnt_loaded_q;

  logic         load0;
  logic         load1;
  logic         fill0;
  logic         fill1;

  // pin handshake
  // The ready flop clears one edge after the synchronised reset rises, so we
  // also gate it with the reset to drop tready from that reset edge.
  assign s_axis_tready = ready_q & ~rst;
  assign take          = s_axis_tvalid & s_axis_tready;

  // table beats during a run
  // Subtable and read-count beats must not be taken at the pins while a
  // program runs. During a run, or when one may start in the next cycle, we
  // raise tready only for a beat whose tdest is already known: an offer that
  // is being held, or the next beat of a packet just taken, since tdest does
  // not change within a packet. Any other beat is seen for a cycle first.
  assign run_next    = running | start | (waiting & sub_loaded_q & cnt_loaded_q);
  assign next_known  = (s_axis_tvalid & ~take) | (take & ~s_axis_tlast);
  assign next_table  = (s_axis_tdest == 2'd1) | (s_axis_tdest == 2'd2);
  assign hold_tables = run_next & ~(next_known & ~next_table);

  // skid buffer
  assign head_free       = ~head_valid | pop;
  assign skid_valid_next = (skid_valid & ~head_free) | (take & ~head_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q    <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q    <= ~skid_valid_next & ~hold_tables;
      skid_valid <= skid_valid_next;
      if (head_free) begin
        head_valid <= skid_valid | take;
      end
    end
  end

  // We load the data registers whether or not a beat is offered, so tvalid
  // drives only the valid flops and not the wide enables.
  always_ff @(posedge clk) begin
    if (head_free & skid_valid) begin
      head_data <= skid_data;
      head_last <= skid_last;
      head_dest <= skid_dest;
    end else if (head_free) begin
      head_data <= s_axis_tdata;
      head_last <= s_axis_tlast;
      head_dest <= s_axis_tdest;
    end
    if (~skid_valid) begin
      skid_data <= s_axis_tdata;
      skid_last <= s_axis_tlast;
      skid_dest <= s_axis_tdest;
    end
  end

  // open packet at the pins
  // Only a reset of both domains clears it, so that a core reset alone can
  // still discard the rest of a packet that the streamer keeps sending.
  always_ff @(posedge clk) begin
    if (rst & both_rst) begin
      pin_open_q <= 1'b0;
    end else if (take) begin
      pin_open_q <= ~s_axis_tlast;
    end
  end

  assign pin_open_next = take ? ~s_axis_tlast : pin_open_q;

  // discard
  // We decide it at the pins: every beat taken while it runs is marked to be
  // dropped, up to and including a tlast beat. A core reset or a flush
  // starts it from the pins' open state, which counts a beat taken in the
  // flush cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      discard_q <= pin_open_q;
    end else if (flush) begin
      discard_q <= pin_open_next;
    end else if (take & s_axis_tlast) begin
      discard_q <= 1'b0;
    end
  end

  // drop marks
  // A flush also marks the tdest 0 beats held in the buffer, and one taken
  // in that cycle, since the banks they were bound for have just been
  // emptied. Held table beats keep their mark and are written as usual.
  assign take_drop     = discard_q | (flush & (s_axis_tdest == 2'd0));
  assign skid_drop_now = skid_drop_q | (flush & (skid_dest == 2'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      head_drop_q <= 1'b0;
      skid_drop_q <= 1'b0;
    end else begin
      if (head_free) begin
        head_drop_q <= skid_valid ? skid_drop_now : take_drop;
      end else begin
        head_drop_q <= head_drop_q | (flush & (head_dest == 2'd0));
      end
      skid_drop_q <= skid_valid ? skid_drop_now : take_drop;
    end
  end

  assign discard = discard_q | (head_valid & head_drop_q) | (skid_valid & skid_drop_q);

  // routing
  assign head_drop   = head_drop_q | (head_dest == 2'd3);
  assign head_fill   = ~head_drop & (head_dest == 2'd0);
  assign head_table  = ~head_drop & ((head_dest == 2'd1) | (head_dest == 2'd2));
  assign fill_write  = head_valid & head_fill & fill_ready;
  assign fill_last   = head_last;
  assign table_write = head_valid & head_table & ~running;
  assign sub_write   = table_write & head_dest[0];
  assign cnt_write   = table_write & head_dest[1];
  assign pop         = (head_valid & head_drop) | (fill_write & fill_addr[0]) | table_write;
  assign pop_last    = pop & head_last;

  // table word counters
  always_ff @(posedge clk) begin
    if (rst) begin
      sub_addr_q <= 8'd0;
      cnt_addr_q <= 8'd0;
    end else begin
      if (pop_last & (head_dest == 2'd1)) begin
        sub_addr_q <= 8'd0;
      end else if (sub_write) begin
        sub_addr_q <= sub_addr_q + 8'd1;
      end
      if (pop_last & (head_dest == 2'd2)) begin
        cnt_addr_q <= 8'd0;
      end else if (cnt_write) begin
        cnt_addr_q <= cnt_addr_q + 8'd1;
      end
    end
  end

  // loaded flags
  // A tlast beat in the same cycle as a TABLES clear sets the flag.
  always_ff @(posedge clk) begin
    if (rst) begin
      sub_loaded_q <= 1'b0;
      cnt_loaded_q <= 1'b0;
    end else begin
      if (sub_write & head_last) begin
        sub_loaded_q <= 1'b1;
      end else if (clear_sub) begin
        sub_loaded_q <= 1'b0;
      end
      if (cnt_write & head_last) begin
        cnt_loaded_q <= 1'b1;
      end else if (clear_cnt) begin
        cnt_loaded_q <= 1'b0;
      end
    end
  end

  assign sub_loaded = sub_loaded_q;
  assign cnt_loaded = cnt_loaded_q;

  // in-bank ports
  // LOADs read only closed banks and the stream writes only open ones, so
  // the two never meet on one bank.
  assign load0     = ld_rd_en & ~ld_rd_bank;
  assign load1     = ld_rd_en & ld_rd_bank;
  assign fill0     = fill_write & ~fill_bank;
  assign fill1     = fill_write & fill_bank;
  assign inb0_ce   = load0 | fill0;
  assign inb0_we   = fill0;
  assign inb0_addr = fill0 ? fill_addr : ld_rd_addr;
  assign inb1_ce   = load1 | fill1;
  assign inb1_we   = fill1;
  assign inb1_addr = fill1 ? fill_addr : ld_rd_addr;
  assign inb_wdata = fill_addr[0] ? head_data[127:64] : head_data[63:0];

  // subtable and read-count ports
  assign sub_ce         = g_rd_en | sub_write;
  assign sub_we         = sub_write;
  assign sub0_addr      = sub_write ? sub_addr_q : g_addr_lo;
  assign sub1_addr      = sub_write ? sub_addr_q : g_addr_hi;
  assign cnt_ce         = g_rd_en | cnt_write;
  assign cnt_we         = cnt_write;
  assign cnt0_addr      = cnt_write ? cnt_addr_q : g_addr_lo;
  assign cnt1_addr      = cnt_write ? cnt_addr_q : g_addr_hi;
  assign table_wdata_lo = head_data[63:0];
  assign table_wdata_hi = head_data[127:64];

endmodule
