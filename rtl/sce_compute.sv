// Compute side of the engine: sequencer, decode, register file, the three
// multiply-adds, the two add/subtract units, the memory unit and the store.
// Bundles flow through F (bundle SRAM read), D (decode and stall check) and
// R (register read into the unit input flops), and a stall freezes all of it
// by closing the clock gates, which are enabled from the run and freeze flops.
module sce_compute
  import sce_pkg::*;
#(
  parameter int NUM_REGS = 24
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // program control
  input  logic          start,
  input  logic          abort,
  input  logic [5:0]    kstart,
  input  logic [5:0]    kend,
  input  logic [5:0]    pend,
  input  logic [1:0]    stages,
  input  logic          needs_tables,
  input  logic [15:0]   loop_count,
  input  logic [247:0]  challenges,
  input  logic          sub_loaded,
  input  logic          cnt_loaded,

  // status
  output logic          running,
  output logic          waiting,
  output logic          stalled,
  output logic          done,
  output logic          error,
  output logic          aborted,
  output logic [1:0]    errcode,
  output logic          flush,

  // bundle SRAM
  input  logic          hb_en,
  input  logic          hb_we,
  input  logic [5:0]    hb_addr,
  input  logic [255:0]  hb_wdata,
  output logic          bram_ce,
  output logic          bram_we,
  output logic [5:0]    bram_addr,
  output logic [255:0]  bram_wdata,
  input  logic [255:0]  bram_rdata,

  // LOAD side
  input  logic          ld_bank,
  input  logic [7:0]    ld_addr,
  input  logic          ld_last,
  input  logic          ld_short,
  input  logic          ld_short_end,
  input  logic [1:0]    inb_closed,
  output logic          ld_claim,
  output logic          ld_rd_en,
  output logic          ld_rd_bank,
  output logic [7:0]    ld_rd_addr,
  input  logic [63:0]   inb_rdata0,
  input  logic [63:0]   inb_rdata1,
  output logic          ld_release,
  output logic          ld_release_bank,

  // GATHER side
  output logic          g_rd_en,
  output logic [7:0]    g_addr_lo,
  output logic [7:0]    g_addr_hi,
  input  logic [63:0]   sub0_rdata,
  input  logic [63:0]   sub1_rdata,
  input  logic [63:0]   cnt0_rdata,
  input  logic [63:0]   cnt1_rdata,

  // STORE side
  input  logic          st_bank,
  input  logic [7:0]    st_addr,
  input  logic [1:0]    obank_free,
  output logic          st_claim,
  output logic          st_claim_close,
  output logic          st_wr_en,
  output logic          st_wr_bank,
  output logic [7:0]    st_wr_addr,
  output logic [63:0]   st_wr_data,
  output logic          st_wr_close
);

  logic run_en;
  logic stopping;

  // clock gates
  logic group_clk;
  logic mac0_clk;
  logic mac1_clk;
  logic mac2_clk;
  logic addsub0_clk;
  logic addsub1_clk;
  logic memunit_clk;
  logic store_clk;

  sce_clock_gate u_gate_group (
    .clk    (clk),
    .enable (run_en),
    .scan_en(scan_en),
    .gclk   (group_clk)
  );

  sce_clock_gate u_gate_mac0 (
    .clk    (clk),
    .enable (run_en),
    .scan_en(scan_en),
    .gclk   (mac0_clk)
  );

  sce_clock_gate u_gate_mac1 (
    .clk    (clk),
    .enable (run_en),
    .scan_en(scan_en),
    .gclk   (mac1_clk)
  );

  sce_clock_gate u_gate_mac2 (
    .clk    (clk),
    .enable (run_en),
    .scan_en(scan_en),
    .gclk   (mac2_clk)
  );

  sce_clock_gate u_gate_addsub0 (
    .clk    (clk),
    .enable (run_en),
    .scan_en(scan_en),
    .gclk   (addsub0_clk)
  );

  sce_clock_gate u_gate_addsub1 (
    .clk    (clk),
    .enable (run_en),
    .scan_en(scan_en),
    .gclk   (addsub1_clk)
  );

  sce_clock_gate u_gate_memunit (
    .clk    (clk),
    .enable (run_en),
    .scan_en(scan_en),
    .gclk   (memunit_clk)
  );

  sce_clock_gate u_gate_store (
    .clk    (clk),
    .enable (run_en),
    .scan_en(scan_en),
    .gclk   (store_clk)
  );

  // sequencer
  logic       stall_request;
  logic       error_request;
  logic       release_ok;
  logic       d_valid;
  logic       d_kernel;
  logic [3:0] d_enable;
  logic [3:0] d_final;

  sce_sequencer u_sequencer (
    .clk          (clk),
    .rst          (rst),
    .start        (start),
    .abort        (abort),
    .kstart       (kstart),
    .kend         (kend),
    .pend         (pend),
    .stages       (stages),
    .needs_tables (needs_tables),
    .loop_count   (loop_count),
    .sub_loaded   (sub_loaded),
    .cnt_loaded   (cnt_loaded),
    .stall_request(stall_request),
    .error_request(error_request),
    .release_ok   (release_ok),
    .running      (running),
    .waiting      (waiting),
    .stalled      (stalled),
    .done         (done),
    .error        (error),
    .aborted      (aborted),
    .errcode      (errcode),
    .flush        (flush),
    .run_en       (run_en),
    .stopping     (stopping),
    .hb_en        (hb_en),
    .hb_we        (hb_we),
    .hb_addr      (hb_addr),
    .hb_wdata     (hb_wdata),
    .bram_ce      (bram_ce),
    .bram_we      (bram_we),
    .bram_addr    (bram_addr),
    .bram_wdata   (bram_wdata),
    .d_valid      (d_valid),
    .d_kernel     (d_kernel),
    .d_enable     (d_enable),
    .d_final      (d_final)
  );

  // decode
  logic [NUM_REGS-1:0]                        write_enable_next;
  logic [NUM_REGS*NUM_WRITE_PORTS-1:0]        write_select_next;
  logic [NUM_READ_PORTS*NUM_REGS-1:0]         read_select_next;
  logic [NUM_READ_PORTS*NUM_WRITE_PORTS-1:0]  bypass_select_next;
  logic [NUM_MACS*NUM_CHALLENGES-1:0]         challenge_select_next;
  logic [NUM_ADDSUBS-1:0]                     addsub_sub;
  logic                                       mem_half;
  logic                                       mem_lane;
  logic                                       gather_issue;

  sce_decode #(
    .NUM_REGS(NUM_REGS)
  ) u_decode (
    .clk                  (clk),
    .gclk                 (group_clk),
    .rst                  (rst),
    .run_en               (run_en),
    .stopping             (stopping),
    .bundle               (bram_rdata),
    .d_valid              (d_valid),
    .d_kernel             (d_kernel),
    .d_enable             (d_enable),
    .d_final              (d_final),
    .ld_bank              (ld_bank),
    .ld_last              (ld_last),
    .ld_short             (ld_short),
    .ld_short_end         (ld_short_end),
    .inb_closed           (inb_closed),
    .st_bank              (st_bank),
    .st_addr              (st_addr),
    .obank_free           (obank_free),
    .stall_request        (stall_request),
    .error_request        (error_request),
    .release_ok           (release_ok),
    .write_enable_next    (write_enable_next),
    .write_select_next    (write_select_next),
    .read_select_next     (read_select_next),
    .bypass_select_next   (bypass_select_next),
    .challenge_select_next(challenge_select_next),
    .addsub_sub           (addsub_sub),
    .mem_half             (mem_half),
    .mem_lane             (mem_lane),
    .ld_claim             (ld_claim),
    .gather_issue         (gather_issue),
    .st_claim             (st_claim),
    .st_claim_close       (st_claim_close)
  );

  // register file
  logic [NUM_WRITE_PORTS*DATA_WIDTH-1:0] write_data;
  logic [NUM_READ_PORTS*DATA_WIDTH-1:0]  read_data;

  sce_regfile #(
    .NUM_REGS(NUM_REGS)
  ) u_regfile (
    .clk                  (clk),
    .gclk                 (group_clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .run_en               (run_en),
    .stopping             (stopping),
    .write_enable_next    (write_enable_next),
    .write_select_next    (write_select_next),
    .read_select_next     (read_select_next),
    .bypass_select_next   (bypass_select_next),
    .challenge_select_next(challenge_select_next),
    .write_data           (write_data),
    .challenges           (challenges),
    .read_data            (read_data)
  );

  // multiply-adds
  sce_mac u_mac0 (
    .clk   (mac0_clk),
    .a     (read_data[(RP_MAC0_A + 0)*DATA_WIDTH +: DATA_WIDTH]),
    .b     (read_data[(RP_MAC0_A + 1)*DATA_WIDTH +: DATA_WIDTH]),
    .c     (read_data[(RP_MAC0_A + 2)*DATA_WIDTH +: DATA_WIDTH]),
    .result(write_data[(WP_MAC0 + 0)*DATA_WIDTH +: DATA_WIDTH])
  );

  sce_mac u_mac1 (
    .clk   (mac1_clk),
    .a     (read_data[(RP_MAC0_A + 3)*DATA_WIDTH +: DATA_WIDTH]),
    .b     (read_data[(RP_MAC0_A + 4)*DATA_WIDTH +: DATA_WIDTH]),
    .c     (read_data[(RP_MAC0_A + 5)*DATA_WIDTH +: DATA_WIDTH]),
    .result(write_data[(WP_MAC0 + 1)*DATA_WIDTH +: DATA_WIDTH])
  );

  sce_mac u_mac2 (
    .clk   (mac2_clk),
    .a     (read_data[(RP_MAC0_A + 6)*DATA_WIDTH +: DATA_WIDTH]),
    .b     (read_data[(RP_MAC0_A + 7)*DATA_WIDTH +: DATA_WIDTH]),
    .c     (read_data[(RP_MAC0_A + 8)*DATA_WIDTH +: DATA_WIDTH]),
    .result(write_data[(WP_MAC0 + 2)*DATA_WIDTH +: DATA_WIDTH])
  );

  // add/subtract units
  sce_addsub u_addsub0 (
    .clk   (addsub0_clk),
    .a     (read_data[(RP_ADDSUB0_A + 0)*DATA_WIDTH +: DATA_WIDTH]),
    .b     (read_data[(RP_ADDSUB0_A + 1)*DATA_WIDTH +: DATA_WIDTH]),
    .sub   (addsub_sub[0]),
    .result(write_data[(WP_ADDSUB0 + 0)*DATA_WIDTH +: DATA_WIDTH])
  );

  sce_addsub u_addsub1 (
    .clk   (addsub1_clk),
    .a     (read_data[(RP_ADDSUB0_A + 2)*DATA_WIDTH +: DATA_WIDTH]),
    .b     (read_data[(RP_ADDSUB0_A + 3)*DATA_WIDTH +: DATA_WIDTH]),
    .sub   (addsub_sub[1]),
    .result(write_data[(WP_ADDSUB0 + 1)*DATA_WIDTH +: DATA_WIDTH])
  );

  // memory unit
  sce_memunit u_memunit (
    .clk            (clk),
    .gclk           (memunit_clk),
    .rst            (rst),
    .run_en         (run_en),
    .stopping       (stopping),
    .ld_claim       (ld_claim),
    .gather_issue   (gather_issue),
    .half           (mem_half),
    .lane_select    (mem_lane),
    .ld_bank        (ld_bank),
    .ld_addr        (ld_addr),
    .ld_last        (ld_last),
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
    .write_data     (write_data[WP_MEM0*DATA_WIDTH +: 4*DATA_WIDTH])
  );

  // store
  sce_store u_store (
    .clk           (clk),
    .gclk          (store_clk),
    .rst           (rst),
    .run_en        (run_en),
    .stopping      (stopping),
    .st_claim      (st_claim),
    .st_claim_close(st_claim_close),
    .st_bank       (st_bank),
    .st_addr       (st_addr),
    .low           (read_data[RP_STORE_A*DATA_WIDTH +: DATA_WIDTH]),
    .high          (read_data[RP_STORE_B*DATA_WIDTH +: DATA_WIDTH]),
    .st_wr_en      (st_wr_en),
    .st_wr_bank    (st_wr_bank),
    .st_wr_addr    (st_wr_addr),
    .st_wr_data    (st_wr_data),
    .st_wr_close   (st_wr_close)
  );

endmodule
