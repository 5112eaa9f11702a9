// Scan shift through every chain of the Oilfish-SCE netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 10.0;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // shift mode, resets deasserted, functional inputs idle
  oilfish_sce dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fab_clk       (fab_clk),
    .fab_rst_n     (1'b1),
    .s_axis_tdata  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tlast  (1'b0),
    .s_axis_tdest  ('0),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (),
    .m_axis_tdest  (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clocks run at the shift period, fab_clk a quarter period behind,
  // because the two domains are asynchronous in operation.
  always #(PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) fab_clk = ~fab_clk;
  end

  int length [CHAINS];
  int invert [CHAINS];
  int longest = 0;
  int failures = 0;

  // Shift one pattern through a chain: a new bit goes in after each falling
  // edge, and scan_out is sampled there too, so that out[t + length] holds
  // in[t], inverted where the chain inverts.
  task automatic shift(input int chain, input bit pattern [], output bit response []);
    response = new[pattern.size()];
    for (int t = 0; t < pattern.size(); t++) begin
      if (chain == 0) begin
        @(negedge fab_clk);
      end else begin
        @(negedge core_clk);
      end
      response[t] = scan_out[chain];
      scan_in[chain] = pattern[t];
    end
  endtask

  // walking one, then a random pattern
  task automatic check_chain(input int chain);
    int cycles;
    int start;
    int measured;
    int changes;
    int mismatches;
    string kind;
    string walking;
    bit pattern [];
    bit response [];

    cycles = 2 * longest + 32;
    start = longest + 16;
    pattern = new[cycles];
    foreach (pattern[t]) begin
      pattern[t] = (t == start);
    end
    shift(chain, pattern, response);
    // The one must come out as a single pulse, else no length is measured.
    measured = -1;
    changes = 0;
    for (int t = start + 1; t < cycles; t++) begin
      if (response[t] != response[t - 1]) begin
        changes++;
        if (changes == 1) begin
          measured = t - start;
        end
      end
    end
    if (changes != 2) begin
      measured = -1;
    end

    foreach (pattern[t]) begin
      pattern[t] = 1'($urandom);
    end
    shift(chain, pattern, response);
    mismatches = 0;
    for (int t = length[chain]; t < cycles; t++) begin
      if (response[t] != (pattern[t - length[chain]] ^ invert[chain][0])) begin
        mismatches++;
      end
    end

    kind = invert[chain] != 0 ? "inverting" : "not inverting";
    walking = measured < 0 ? "not seen as one pulse" : $sformatf("out after %0d cycles", measured);
    if (measured == length[chain] && mismatches == 0) begin
      $display("PASS chain %0d: %0d flops, walking one out after %0d cycles, %s, %0d random bits matched",
               chain, length[chain], measured, kind, cycles - length[chain]);
    end else begin
      $display("FAIL chain %0d: %0d flops, walking one %s, %0d of %0d random bits wrong",
               chain, length[chain], walking, mismatches, cycles - length[chain]);
      failures++;
    end
  endtask

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", k), invert[k])) begin
        $display("FAIL chain %0d: no length or inversion given", k);
        $finish;
      end
      longest = length[k] > longest ? length[k] : longest;
    end

    for (int k = 0; k < CHAINS; k++) begin
      fork
        automatic int chain = k;
        check_chain(chain);
      join_none
    end
    wait fork;

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
