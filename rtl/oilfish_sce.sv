// Oilfish-SCE sumcheck engine, top level
module oilfish_sce #(
  parameter int NUM_REGS = 20
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // stream in
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tdest,

  // stream out
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tdest,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets
  logic core_rst;
  logic fab_rst;
  logic both_rst;

  // program control
  logic         start;
  logic         abort;
  logic [5:0]   kstart;
  logic [5:0]   kend;
  logic [5:0]   pend;
  logic [1:0]   stages;
  logic         needs_tables;
  logic         out_dest;
  logic [15:0]  loop_count;
  logic [247:0] challenges;
  logic         clear_sub;
  logic         clear_cnt;
  logic         sub_loaded;
  logic         cnt_loaded;
  logic         discard;

  // status
  logic         running;
  logic         waiting;
  logic         stalled;
  logic         done;
  logic         error;
  logic         aborted;
  logic [1:0]   errcode;
  logic         flush;

  // host crossing
  logic         cross_req;
  logic [9:0]   cross_addr;
  logic         cross_write;
  logic [31:0]  cross_wdata;
  logic         cross_ack;
  logic [31:0]  cross_rdata;
  logic         cross_error;
  logic         core_ready;

  // bundle SRAM
  logic         hb_en;
  logic         hb_we;
  logic [5:0]   hb_addr;
  logic [255:0] hb_wdata;
  logic         bram_ce;
  logic         bram_we;
  logic [5:0]   bram_addr;
  logic [255:0] bram_wdata;
  logic [255:0] bram_rdata;

  // LOAD side
  logic         ld_bank;
  logic [7:0]   ld_addr;
  logic         ld_last;
  logic         ld_short;
  logic         ld_short_end;
  logic [1:0]   inb_closed;
  logic [1:0]   inb_held;
  logic         ld_claim;
  logic         ld_rd_en;
  logic         ld_rd_bank;
  logic [7:0]   ld_rd_addr;
  logic         ld_release;
  logic         ld_release_bank;

  // in-bank fill
  logic         fill_bank;
  logic [7:0]   fill_addr;
  logic         fill_ready;
  logic         fill_write;
  logic         fill_last;

  // in-bank SRAMs
  logic         inb0_ce;
  logic         inb0_we;
  logic [7:0]   inb0_addr;
  logic         inb1_ce;
  logic         inb1_we;
  logic [7:0]   inb1_addr;
  logic [63:0]  inb_wdata;
  logic [63:0]  inb_rdata0;
  logic [63:0]  inb_rdata1;

  // GATHER side
  logic         g_rd_en;
  logic [7:0]   g_addr_lo;
  logic [7:0]   g_addr_hi;
  logic         sub_ce;
  logic         sub_we;
  logic [7:0]   sub0_addr;
  logic [7:0]   sub1_addr;
  logic         cnt_ce;
  logic         cnt_we;
  logic [7:0]   cnt0_addr;
  logic [7:0]   cnt1_addr;
  logic [63:0]  table_wdata_lo;
  logic [63:0]  table_wdata_hi;
  logic [63:0]  sub0_rdata;
  logic [63:0]  sub1_rdata;
  logic [63:0]  cnt0_rdata;
  logic [63:0]  cnt1_rdata;

  // STORE side
  logic            st_bank;
  logic [7:0]      st_addr;
  logic [1:0]      obank_free;
  logic            st_claim;
  logic            st_claim_close;
  logic            st_wr_en;
  logic            st_wr_bank;
  logic [7:0]      st_wr_addr;
  logic [63:0]     st_wr_data;
  logic            st_wr_close;

  // drain
  logic            drain_done;
  logic            drain_bank;
  logic [1:0]      obank_closed;
  logic [1:0][7:0] obank_last;
  logic [1:0]      obank_tlast;
  logic [1:0]      obank_dest;

  // out-bank SRAMs
  logic            outb0_ce;
  logic            outb0_we;
  logic [7:0]      outb0_addr;
  logic            outb1_ce;
  logic            outb1_we;
  logic [7:0]      outb1_addr;
  logic [63:0]     outb_wdata;
  logic [63:0]     outb0_rdata;
  logic [63:0]     outb1_rdata;

  // reset synchronisers
  sce_reset_sync u_core_rst (
    .clk      (core_clk),
    .rst_n_pin(core_rst_n),
    .test_mode(test_mode),
    .rst      (core_rst)
  );

  sce_reset_sync u_fab_rst (
    .clk      (fab_clk),
    .rst_n_pin(fab_rst_n),
    .test_mode(test_mode),
    .rst      (fab_rst)
  );

  // fab reset seen in the core domain, for the open-packet state only
  sce_reset_sync u_both_rst (
    .clk      (core_clk),
    .rst_n_pin(fab_rst_n),
    .test_mode(test_mode),
    .rst      (both_rst)
  );

  // compute side
  sce_compute #(
    .NUM_REGS(NUM_REGS)
  ) u_compute (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .start          (start),
    .abort          (abort),
    .kstart         (kstart),
    .kend           (kend),
    .pend           (pend),
    .stages         (stages),
    .needs_tables   (needs_tables),
    .loop_count     (loop_count),
    .challenges     (challenges),
    .sub_loaded     (sub_loaded),
    .cnt_loaded     (cnt_loaded),
    .running        (running),
    .waiting        (waiting),
    .stalled        (stalled),
    .done           (done),
    .error          (error),
    .aborted        (aborted),
    .errcode        (errcode),
    .flush          (flush),
    .hb_en          (hb_en),
    .hb_we          (hb_we),
    .hb_addr        (hb_addr),
    .hb_wdata       (hb_wdata),
    .bram_ce        (bram_ce),
    .bram_we        (bram_we),
    .bram_addr      (bram_addr),
    .bram_wdata     (bram_wdata),
    .bram_rdata     (bram_rdata),
    .ld_bank        (ld_bank),
    .ld_addr        (ld_addr),
    .ld_last        (ld_last),
    .ld_short       (ld_short),
    .ld_short_end   (ld_short_end),
    .inb_closed     (inb_closed),
    .ld_claim       (ld_claim),
    .ld_rd_en       (ld_rd_en),
    .ld_rd_bank     (ld_rd_bank),
    .ld_rd_addr     (ld_rd_addr),
    .inb_rdata0     (inb_rdata0),
    .inb_rdata1     (inb_rdata1),
    .ld_release     (ld_release),
    .ld_release_bank(ld_release_bank),
    .g_rd_en        (g_rd_en),
    .g_addr_lo      (g_addr_lo),
    .g_addr_hi      (g_addr_hi),
    .sub0_rdata     (sub0_rdata),
    .sub1_rdata     (sub1_rdata),
    .cnt0_rdata     (cnt0_rdata),
    .cnt1_rdata     (cnt1_rdata),
    .st_bank        (st_bank),
    .st_addr        (st_addr),
    .obank_free     (obank_free),
    .st_claim       (st_claim),
    .st_claim_close (st_claim_close),
    .st_wr_en       (st_wr_en),
    .st_wr_bank     (st_wr_bank),
    .st_wr_addr     (st_wr_addr),
    .st_wr_data     (st_wr_data),
    .st_wr_close    (st_wr_close)
  );

  // stream in
  sce_stream_in u_stream_in (
    .clk           (core_clk),
    .rst           (core_rst),
    .both_rst      (both_rst),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdest  (s_axis_tdest),
    .start         (start),
    .waiting       (waiting),
    .running       (running),
    .flush         (flush),
    .clear_sub     (clear_sub),
    .clear_cnt     (clear_cnt),
    .sub_loaded    (sub_loaded),
    .cnt_loaded    (cnt_loaded),
    .discard       (discard),
    .fill_bank     (fill_bank),
    .fill_addr     (fill_addr),
    .fill_ready    (fill_ready),
    .fill_write    (fill_write),
    .fill_last     (fill_last),
    .ld_rd_en      (ld_rd_en),
    .ld_rd_bank    (ld_rd_bank),
    .ld_rd_addr    (ld_rd_addr),
    .inb0_ce       (inb0_ce),
    .inb0_we       (inb0_we),
    .inb0_addr     (inb0_addr),
    .inb1_ce       (inb1_ce),
    .inb1_we       (inb1_we),
    .inb1_addr     (inb1_addr),
    .inb_wdata     (inb_wdata),
    .g_rd_en       (g_rd_en),
    .g_addr_lo     (g_addr_lo),
    .g_addr_hi     (g_addr_hi),
    .sub_ce        (sub_ce),
    .sub_we        (sub_we),
    .sub0_addr     (sub0_addr),
    .sub1_addr     (sub1_addr),
    .cnt_ce        (cnt_ce),
    .cnt_we        (cnt_we),
    .cnt0_addr     (cnt0_addr),
    .cnt1_addr     (cnt1_addr),
    .table_wdata_lo(table_wdata_lo),
    .table_wdata_hi(table_wdata_hi)
  );

  // tile state
  sce_tiles u_tiles (
    .clk            (core_clk),
    .rst            (core_rst),
    .start          (start),
    .flush          (flush),
    .fill_write     (fill_write),
    .fill_last      (fill_last),
    .fill_bank      (fill_bank),
    .fill_addr      (fill_addr),
    .fill_ready     (fill_ready),
    .ld_claim       (ld_claim),
    .ld_release     (ld_release),
    .ld_release_bank(ld_release_bank),
    .ld_bank        (ld_bank),
    .ld_addr        (ld_addr),
    .ld_last        (ld_last),
    .ld_short       (ld_short),
    .ld_short_end   (ld_short_end),
    .inb_closed     (inb_closed),
    .inb_held       (inb_held),
    .out_dest       (out_dest),
    .st_claim       (st_claim),
    .st_claim_close (st_claim_close),
    .st_wr_en       (st_wr_en),
    .st_wr_bank     (st_wr_bank),
    .st_wr_addr     (st_wr_addr),
    .st_wr_close    (st_wr_close),
    .st_bank        (st_bank),
    .st_addr        (st_addr),
    .obank_free     (obank_free),
    .drain_done     (drain_done),
    .drain_bank     (drain_bank),
    .obank_closed   (obank_closed),
    .obank_last     (obank_last),
    .obank_tlast    (obank_tlast),
    .obank_dest     (obank_dest)
  );

  // stream out
  sce_stream_out u_stream_out (
    .clk          (core_clk),
    .rst          (core_rst),
    .obank_closed (obank_closed),
    .obank_last   (obank_last),
    .obank_tlast  (obank_tlast),
    .obank_dest   (obank_dest),
    .drain_done   (drain_done),
    .drain_bank   (drain_bank),
    .st_wr_en     (st_wr_en),
    .st_wr_bank   (st_wr_bank),
    .st_wr_addr   (st_wr_addr),
    .st_wr_data   (st_wr_data),
    .outb0_ce     (outb0_ce),
    .outb0_we     (outb0_we),
    .outb0_addr   (outb0_addr),
    .outb1_ce     (outb1_ce),
    .outb1_we     (outb1_we),
    .outb1_addr   (outb1_addr),
    .outb_wdata   (outb_wdata),
    .outb0_rdata  (outb0_rdata),
    .outb1_rdata  (outb1_rdata),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tdest (m_axis_tdest)
  );

  // host interface
  sce_host_fab u_host_fab (
    .clk          (fab_clk),
    .rst          (fab_rst),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .cross_req    (cross_req),
    .cross_addr   (cross_addr),
    .cross_write  (cross_write),
    .cross_wdata  (cross_wdata),
    .cross_ack    (cross_ack),
    .cross_rdata  (cross_rdata),
    .cross_error  (cross_error),
    .core_ready   (core_ready)
  );

  sce_host_core u_host_core (
    .clk         (core_clk),
    .rst         (core_rst),
    .cross_req   (cross_req),
    .cross_addr  (cross_addr),
    .cross_write (cross_write),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata),
    .cross_error (cross_error),
    .core_ready  (core_ready),
    .start       (start),
    .abort       (abort),
    .kstart      (kstart),
    .kend        (kend),
    .pend        (pend),
    .stages      (stages),
    .needs_tables(needs_tables),
    .out_dest    (out_dest),
    .loop_count  (loop_count),
    .challenges  (challenges),
    .clear_sub   (clear_sub),
    .clear_cnt   (clear_cnt),
    .running     (running),
    .waiting     (waiting),
    .stalled     (stalled),
    .done        (done),
    .error       (error),
    .aborted     (aborted),
    .errcode     (errcode),
    .sub_loaded  (sub_loaded),
    .cnt_loaded  (cnt_loaded),
    .inb_held    (inb_held),
    .obank_closed(obank_closed),
    .ld_bank     (ld_bank),
    .fill_bank   (fill_bank),
    .discard     (discard),
    .hb_en       (hb_en),
    .hb_we       (hb_we),
    .hb_addr     (hb_addr),
    .hb_wdata    (hb_wdata),
    .bram_rdata  (bram_rdata)
  );

  // in-banks
  sce_sram_256x64 u_in_bank0 (
    .clk    (core_clk),
    .scan_en(scan_en),
    .ce     (inb0_ce),
    .we     (inb0_we),
    .addr   (inb0_addr),
    .wdata  (inb_wdata),
    .rdata  (inb_rdata0)
  );

  sce_sram_256x64 u_in_bank1 (
    .clk    (core_clk),
    .scan_en(scan_en),
    .ce     (inb1_ce),
    .we     (inb1_we),
    .addr   (inb1_addr),
    .wdata  (inb_wdata),
    .rdata  (inb_rdata1)
  );

  // out-banks
  sce_sram_256x64 u_out_bank0 (
    .clk    (core_clk),
    .scan_en(scan_en),
    .ce     (outb0_ce),
    .we     (outb0_we),
    .addr   (outb0_addr),
    .wdata  (outb_wdata),
    .rdata  (outb0_rdata)
  );

  sce_sram_256x64 u_out_bank1 (
    .clk    (core_clk),
    .scan_en(scan_en),
    .ce     (outb1_ce),
    .we     (outb1_we),
    .addr   (outb1_addr),
    .wdata  (outb_wdata),
    .rdata  (outb1_rdata)
  );

  // subtables
  sce_sram_256x64 u_sub0 (
    .clk    (core_clk),
    .scan_en(scan_en),
    .ce     (sub_ce),
    .we     (sub_we),
    .addr   (sub0_addr),
    .wdata  (table_wdata_lo),
    .rdata  (sub0_rdata)
  );

  sce_sram_256x64 u_sub1 (
    .clk    (core_clk),
    .scan_en(scan_en),
    .ce     (sub_ce),
    .we     (sub_we),
    .addr   (sub1_addr),
    .wdata  (table_wdata_hi),
    .rdata  (sub1_rdata)
  );

  // read counts
  sce_sram_256x64 u_cnt0 (
    .clk    (core_clk),
    .scan_en(scan_en),
    .ce     (cnt_ce),
    .we     (cnt_we),
    .addr   (cnt0_addr),
    .wdata  (table_wdata_lo),
    .rdata  (cnt0_rdata)
  );

  sce_sram_256x64 u_cnt1 (
    .clk    (core_clk),
    .scan_en(scan_en),
    .ce     (cnt_ce),
    .we     (cnt_we),
    .addr   (cnt1_addr),
    .wdata  (table_wdata_hi),
    .rdata  (cnt1_rdata)
  );

  // bundles
  sce_sram_64x256 u_bundle_ram (
    .clk    (core_clk),
    .scan_en(scan_en),
    .ce     (bram_ce),
    .we     (bram_we),
    .addr   (bram_addr),
    .wdata  (bram_wdata),
    .rdata  (bram_rdata)
  );

  // Scan chains are stitched after synthesis, so the outputs are tied low here.
  assign scan_out = 8'd0;

endmodule
