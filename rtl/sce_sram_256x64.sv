// 256 x 64 single-port SRAM with its own clock gate
module sce_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic gclk;

  // the macro is clocked only in access cycles, so its output holds between them
  sce_clock_gate u_gate (
    .clk    (clk),
    .enable (ce),
    .scan_en(scan_en),
    .gclk   (gclk)
  );

  fakeram_256x64 u_macro (
    .clk    (gclk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
