// 64 x 256 single-port SRAM with its own clock gate
module sce_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic gclk;

  // the macro is clocked only in access cycles, so its output holds between them
  sce_clock_gate u_gate (
    .clk    (clk),
    .enable (ce),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

  fakeram7_64x256 u_macro (
    .clk    (gclk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
