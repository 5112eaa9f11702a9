// Four-state check: no control output of Oilfish-SCE is unknown after reset
`timescale 1ns/1ps
module xcheck_tb;

  localparam real CORE_PERIOD_NS = 0.889;
  localparam real FAB_PERIOD_NS = 2.5;
  localparam real RESET_NS = 40.0;
  localparam int CHECK_FAB_CYCLES = 400;

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [1:0]   s_axis_tdest = 2'd0;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         m_axis_tlast;
  logic [1:0]   m_axis_tdest;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = 3'd0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         released = 1'b0;
  int           failures = 0;

  oilfish_sce dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tdest (s_axis_tdest),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tdest (m_axis_tdest),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hburst   (ahb_hburst),
    .ahb_hprot    (ahb_hprot),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #0.3;
    forever begin
      fab_clk = ~fab_clk;
      #(FAB_PERIOD_NS / 2.0);
    end
  end

  // Data outputs (ahb_hrdata, m_axis_tdata) are not checked.
  task automatic check_controls(input string clock);
    logic [14:0] controls;

    controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdest, ahb_hreadyout, ahb_hresp, scan_out};
    if ($isunknown(controls)) begin
      failures++;
      if (failures <= 20) begin
        $display("unknown control output at %0.3f ns (%s edge): s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tdest %b ahb_hreadyout %b ahb_hresp %b scan_out %b",
                 $realtime, clock, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdest, ahb_hreadyout,
                 ahb_hresp, scan_out);
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (released) begin
      check_controls("core_clk");
    end
  end

  always @(posedge fab_clk) begin
    if (released) begin
      check_controls("fab_clk");
    end
  end

  // one word read, driven on the falling edge
  task automatic ahb_read(input logic [11:0] addr);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    @(negedge fab_clk);
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fab_clk);
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(negedge fab_clk);
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fab_clk);
    end
  endtask

  // both resets at their minimum length, all inputs known
  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    released = 1'b1;
    repeat (CHECK_FAB_CYCLES / 2) @(posedge fab_clk);

    // register reads, ID to TILES
    for (int addr = 0; addr < 'h48; addr += 4) begin
      ahb_read(12'(addr));
    end
    repeat (CHECK_FAB_CYCLES / 2) @(posedge fab_clk);
    if (failures == 0) begin
      $display("XCHECK PASS: no control output unknown in %0d fab_clk cycles after both resets (ahb_hrdata and m_axis_tdata not checked)",
               CHECK_FAB_CYCLES);
    end else begin
      $display("XCHECK FAIL: %0d samples with an unknown control output", failures);
    end
    $finish;
  end

endmodule
