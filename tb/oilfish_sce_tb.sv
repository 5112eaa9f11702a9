// Self-checking top-level testbench of Oilfish-SCE
module oilfish_sce_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] ID_ADDR         = 12'h000;
  localparam logic [11:0] FAB_STATUS_ADDR = 12'h004;
  localparam logic [11:0] CONTROL_ADDR    = 12'h010;
  localparam logic [11:0] STATUS_ADDR     = 12'h014;
  localparam logic [11:0] PROGRAM_ADDR    = 12'h018;
  localparam logic [11:0] LOOP_ADDR       = 12'h01C;
  localparam logic [11:0] CHALLENGE_ADDR  = 12'h020;
  localparam logic [11:0] TABLES_ADDR     = 12'h040;
  localparam logic [11:0] TILES_ADDR      = 12'h044;
  localparam logic [11:0] BUNDLE_ADDR     = 12'h800;

  localparam logic [31:0] ID_VALUE       = 32'h05CE0100;
  localparam logic [31:0] PROGRAM_MASK   = 32'h333F3F3F;
  localparam logic [31:0] LOOP_MASK      = 32'h0000FFFF;
  localparam logic [31:0] CHALLENGE_MASK = 32'h7FFFFFFF;
  localparam logic [31:0] ALL_BITS       = 32'hFFFFFFFF;

  // STATUS fields
  localparam int RUNNING    = 0;
  localparam int STALLED    = 1;
  localparam int ERROR      = 2;
  localparam int DONE       = 3;
  localparam int SUB_LOADED = 4;
  localparam int CNT_LOADED = 5;
  localparam int WAITING    = 6;
  localparam int ABORTED    = 7;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // response checks done by the AHB master
  localparam int CHECK_NONE  = 0;
  localparam int CHECK_OKAY  = 1;
  localparam int CHECK_ERROR = 2;
  localparam int CHECK_DATA  = 3;

  localparam int IN_BEATS_MAX  = 16384;
  localparam int OUT_BEATS_MAX = 8192;
  localparam int TILE_BEATS    = 128;
  localparam int AHB_GUARD     = 400;

  // m_axis_tready patterns
  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_WINDOW = 2;
  localparam int READY_LOW    = 3;

  // ports
  logic         core_clk;
  logic         core_rst_n;
  logic         fab_clk;
  logic         fab_rst_n;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [1:0]   s_axis_tdest;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic [1:0]   m_axis_tdest;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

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
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Single slave on the bus, so its own ready is the bus ready.
  assign ahb_hready = ahb_hreadyout;

  // run settings
  string   test_name = "workload";
  string   case_root = "tests/cases";
  int      seed = 1;
  real     core_period_ns = 0.889;
  real     fab_period_ns = 2.5;
  real     fab_phase_ns = 0.3;
  real     reset_min_ns = 40.0;
  real     watchdog_us = 400.0;
  bit      settings_done = 0;

  longint  core_cycle = 0;
  longint  fab_cycle = 0;

  // core-range AHB accesses whose wait states were judged, and not
  int      ahb_waits_idle = 0;
  int      ahb_waits_following = 0;
  int      ahb_waits_unjudged = 0;
  int      error_count = 0;

  // Loop bounds around bus accesses are variables, so that the simulator
  // keeps those loops as loops instead of copying their bodies.
  int      challenges = 8;
  int      bundle_words = 8;
  int      crossing_kinds = 3;
  int      fab_offsets = 10;
  int      core_offsets = 26;
  int      core_lead_offsets = 8;
  int      run_offsets = 16;
  int      start_reads = 4;

  // Outputs before the first reset acts are not judged.
  bit      powered_up = 0;

  // random numbers
  logic [31:0] test_random_state = 32'h1;
  logic [31:0] in_random_state = 32'h2;
  logic [31:0] out_random_state = 32'h3;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    test_random_state = xorshift(test_random_state);
    return (limit == 0) ? 0 : test_random_state % limit;
  endfunction

  function automatic logic [31:0] random_word();
    test_random_state = xorshift(test_random_state);
    return test_random_state;
  endfunction

  function automatic int unsigned in_random_below(input int unsigned limit);
    in_random_state = xorshift(in_random_state);
    return in_random_state % limit;
  endfunction

  function automatic int unsigned out_random_below(input int unsigned limit);
    out_random_state = xorshift(out_random_state);
    return out_random_state % limit;
  endfunction

  // BabyBear arithmetic on held values, for programs the bench writes itself
  localparam longint unsigned MODULUS = 64'd2013265921;
  localparam longint unsigned R_INVERSE = 64'h38400000;

  function automatic logic [30:0] field_mac(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
    longint unsigned product;

    product = (longint'(a) * longint'(b)) % MODULUS;
    product = (product * R_INVERSE) % MODULUS;
    return 31'((product + longint'(c)) % MODULUS);
  endfunction

  function automatic logic [30:0] field_add(input logic [30:0] a, input logic [30:0] b, input bit subtract);
    longint unsigned sum;

    sum = subtract ? longint'(a) + MODULUS - longint'(b) : longint'(a) + longint'(b);
    return 31'(sum % MODULUS);
  endfunction

  function automatic logic [30:0] random_field();
    return 31'(longint'(random_word()) % MODULUS);
  endfunction

  // bundle slots, stage 0
  localparam logic [5:0] ZERO_OPERAND = 6'h20;

  function automatic logic [255:0] mac_slot(input int unit, input logic [5:0] a, input logic [5:0] b,
                                            input logic [5:0] c, input logic [5:0] dst);
    logic [255:0] bundle;

    bundle = '0;
    bundle[32 * unit +: 27] = {dst, c, b, a, 2'b00, 1'b1};
    return bundle;
  endfunction

  function automatic logic [255:0] addsub_slot(input int unit, input bit subtract, input logic [5:0] a,
                                               input logic [5:0] b, input logic [5:0] dst);
    logic [255:0] bundle;

    bundle = '0;
    bundle[96 + 32 * unit +: 22] = {dst, b, a, subtract, 2'b00, 1'b1};
    return bundle;
  endfunction

  function automatic logic [255:0] load_slot(input logic [5:0] w0_dst, input logic [5:0] w1_dst);
    logic [255:0] bundle;

    bundle = '0;
    bundle[160 +: 18] = {w1_dst, 1'b1, w0_dst, 1'b1, 2'b00, 2'b01};
    return bundle;
  endfunction

  function automatic logic [255:0] gather_slot(input bit half, input bit lane, input logic [5:0] w0_dst,
                                               input logic [5:0] w1_dst, input logic [5:0] w2_dst,
                                               input logic [5:0] w3_dst);
    logic [255:0] bundle;

    bundle = '0;
    bundle[160 +: 34] = {lane, half, w3_dst, 1'b1, w2_dst, 1'b1, w1_dst, 1'b1, w0_dst, 1'b1, 2'b00, 2'b10};
    return bundle;
  endfunction

  function automatic logic [255:0] store_slot(input logic [5:0] a, input logic [5:0] b, input bit last);
    logic [255:0] bundle;

    bundle = '0;
    bundle[224 +: 16] = {last, b, a, 2'b00, 1'b1};
    return bundle;
  endfunction

  // reporting
  // Failures are queued and printed by one process, which keeps each
  // caller's copy of this function to a line.
  string  failure_text [$];
  real    failure_ns [$];
  longint failure_cycle [$];

  function automatic void fail(input string message);
    failure_text.push_back(message);
    failure_ns.push_back($realtime);
    failure_cycle.push_back(core_cycle);
  endfunction

  task automatic print_failures();
    while (failure_text.size() != 0) begin
      error_count++;
      if (error_count <= 40) begin
        $display("CHECK FAILED at %0.3f ns, core cycle %0d, test %s: %s", failure_ns.pop_front(),
                 failure_cycle.pop_front(), test_name, failure_text.pop_front());
      end else begin
        void'(failure_ns.pop_front());
        void'(failure_cycle.pop_front());
        void'(failure_text.pop_front());
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (failure_text.size() != 0) begin
      print_failures();
    end
  end

  task automatic finish_bench();
    $display("AHB core-range wait states judged: %0d with the crossing idle, %0d directly following, %0d not judged",
             ahb_waits_idle, ahb_waits_following, ahb_waits_unjudged);
    print_failures();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", error_count);
    end
    $finish;
  endtask

  task automatic stop_bench(input string message);
    fail(message);
    finish_bench();
  endtask

  // settings from plusargs
  initial begin
    real fab_phase_arg;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.889;
    end
    if (!$value$plusargs("case_dir=%s", case_root)) begin
      case_root = "tests/cases";
    end
    test_random_state = xorshift(32'h9E3779B9 ^ seed * 32'h0101_0101);
    in_random_state = xorshift(32'h85EBCA6B ^ seed * 32'h0011_0011);
    out_random_state = xorshift(32'hC2B2AE35 ^ seed * 32'h0100_1001);

    // The seed moves fab_clk against core_clk.
    fab_phase_ns = 0.1 + real'((seed * 7919) % 2300) / 1000.0;
    if ($value$plusargs("fab_phase_ns=%f", fab_phase_arg)) begin
      fab_phase_ns = fab_phase_arg;
    end

    reset_min_ns = 32.0 * core_period_ns;
    if (16.0 * fab_period_ns > reset_min_ns) begin
      reset_min_ns = 16.0 * fab_period_ns;
    end
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
      watchdog_us = 400.0;
    end
    $display("test %s, seed %0d, core_clk %0.3f ns, fab_clk %0.3f ns phase %0.3f ns, minimum reset %0.3f ns",
             test_name, seed, core_period_ns, fab_period_ns, fab_phase_ns, reset_min_ns);
    settings_done = 1;
  end

  // clocks
  initial begin
    real high_ns;

    core_clk = 1'b0;
    wait (settings_done);
    high_ns = real'($rtoi(core_period_ns * 500.0 + 0.5)) / 1000.0;
    forever begin
      #(core_period_ns - high_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  initial begin
    fab_clk = 1'b0;
    wait (settings_done);
    #(fab_phase_ns);
    forever begin
      fab_clk = 1'b1;
      #(fab_period_ns / 2.0);
      fab_clk = 1'b0;
      #(fab_period_ns / 2.0);
    end
  end

  // latest core_clk rising edge
  realtime core_rise_ns = 0.0;

  always @(posedge core_clk) begin
    core_rise_ns = $realtime;
  end

  // watchdog
  initial begin
    wait (settings_done);
    #(watchdog_us * 1000.0);
    stop_bench($sformatf("watchdog expired after %0.1f us", watchdog_us));
  end

  // Reset windows, counted in rising edges after each pin change. A domain
  // enters and leaves reset on the second edge, so its reset values show
  // from the second edge of the reset through the second edge after it.
  int  core_low_edges = 0;
  int  core_high_edges = 0;
  int  fab_low_edges = 0;
  int  fab_high_edges = 0;
  int  fab_reset_count = 0;
  int  core_reset_count = 0;
  bit  core_reset_window = 0;
  bit  fab_reset_window = 0;

  always @(negedge core_rst_n) begin
    core_reset_count++;
    core_low_edges = 0;
    core_high_edges = 0;
  end

  always @(negedge fab_rst_n) begin
    fab_reset_count++;
    fab_low_edges = 0;
    fab_high_edges = 0;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges++;
    end else if (core_high_edges < 1000) begin
      core_high_edges++;
    end
  end

  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_low_edges++;
    end else if (fab_high_edges < 1000) begin
      fab_high_edges++;
    end
  end

  always @(negedge core_clk) begin
    if (test_mode) begin
      core_reset_window = !core_rst_n && (core_low_edges >= 1);
    end else begin
      core_reset_window = (core_low_edges >= 2) && (core_high_edges <= 2);
    end
    if (core_reset_window) begin
      if (s_axis_tready) begin
        fail("s_axis_tready high while the core is in reset");
      end
      if (m_axis_tvalid) begin
        fail("m_axis_tvalid high while the core is in reset");
      end
    end
  end

  always @(negedge fab_clk) begin
    fab_cycle++;
    fab_reset_window = (fab_low_edges >= 2) && (fab_high_edges <= 2);
    if (fab_reset_window) begin
      if (!ahb_hreadyout) begin
        fail("ahb_hreadyout low while the AHB slave is in reset");
      end
      if (ahb_hresp) begin
        fail("ahb_hresp high while the AHB slave is in reset");
      end
    end
  end

  // AHB-Lite master. Every bus signal changes on the falling edge of fab_clk
  // and the slave's outputs are read there, half a cycle before the rising
  // edge that samples them, which keeps zero-delay netlists free of races.
  bit ahb_follows_reset = 1;

  task automatic ahb_bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
  endtask

  // The protocol runs in one process, and ahb_access hands it a request.
  // The simulator copies a task into each of its callers, and this keeps
  // those copies small.
  bit          ahb_request = 0;
  bit          ahb_request_write = 0;
  logic [11:0] ahb_request_addr = '0;
  logic [2:0]  ahb_request_size = 3'd2;
  logic [31:0] ahb_request_wdata = '0;
  logic [1:0]  ahb_request_trans = HTRANS_NONSEQ;
  bit          ahb_request_next_edge = 0;
  int          ahb_request_check = CHECK_NONE;
  logic [31:0] ahb_request_expected = '0;
  logic [31:0] ahb_request_mask = '0;
  string       ahb_request_what = "";
  bit          ahb_reply_error = 0;
  bit          ahb_reply_dropped = 0;
  logic [31:0] ahb_reply_rdata = '0;

  // Wait states of core-range accesses. The specification gives them at
  // 400 MHz and 1.125 GHz: with the crossing idle a read has four, a
  // bundle-window read four or five and a write five; an access whose
  // address phase directly follows another access passed to the core has six
  // or seven, a bundle-window read six to eight, and one fewer each when that
  // earlier access got an ERROR response. The crossing counts as idle when
  // the address phase is sampled three or more fab_clk cycles after the
  // previous core-range access ended: by then the acknowledge of that access
  // has fallen back through its synchroniser whatever the clocks' phase.
  // Judged are OKAY responses whose address phase comes at least eight
  // fab_clk cycles after the last change of a reset pin, with no reset during
  // the access; a following access is judged only when the access before it
  // met the same terms, so that its ERROR, if any, came from the core. The
  // rest, and accesses with one or two idle cycles between, are counted and
  // not judged.
  realtime ahb_cross_end_ns = -1000.0;
  bit      ahb_cross_end_error = 1'b0;
  bit      ahb_cross_end_clean = 1'b0;
  realtime ahb_reset_pin_ns = -1000.0;

  always @(core_rst_n or fab_rst_n) begin
    ahb_reset_pin_ns = $realtime;
  end

  function automatic void check_core_waits(input logic [11:0] addr, input bit write, input int waits,
                                           input realtime address_ns);
    int  gap;
    bit  bundle_read;
    int  low;
    int  high;
    bit  idle;

    gap = $rtoi((address_ns - ahb_cross_end_ns) / fab_period_ns + 0.5);
    bundle_read = !write && addr >= BUNDLE_ADDR;
    if (gap >= 3) begin
      idle = 1'b1;
      low = write ? 5 : 4;
      high = bundle_read ? 5 : low;
      ahb_waits_idle++;
    end else if (gap == 0 && ahb_cross_end_clean) begin
      idle = 1'b0;
      low = ahb_cross_end_error ? 5 : 6;
      high = low + (bundle_read ? 2 : 1);
      ahb_waits_following++;
    end else begin
      ahb_waits_unjudged++;
      return;
    end
    if (waits < low || waits > high) begin
      fail($sformatf("AHB %s %h %s: %0d wait states, %0d to %0d expected", write ? "write to" : "read of", addr,
                     idle ? "with the crossing idle"
                          : ahb_cross_end_error ? "directly after a core-range access that got ERROR"
                                                : "directly after a core-range access that got OKAY",
                     waits, low, high));
    end
  endfunction

  // Starts at a falling edge of fab_clk and ends at the falling edge before
  // the rising edge that closes the data phase, so the next address phase
  // can go on the bus at once.
  initial begin : ahb_master
    int          guard;
    int          waits;
    bit          error_first;
    bit          lenient;
    int          resets_at_start;
    logic [11:0] addr;
    logic [1:0]  trans;
    bit          write;
    bit          core_range;
    bit          clean;
    int          core_resets_at_start;
    realtime     address_ns;

    forever begin
      wait (ahb_request);
      if (ahb_request_next_edge) begin
        @(negedge fab_clk);
      end
      addr = ahb_request_addr;
      trans = ahb_request_trans;
      write = ahb_request_write;
      ahb_reply_error = 1'b0;
      ahb_reply_rdata = '0;
      ahb_reply_dropped = 1'b0;
      resets_at_start = fab_reset_count;
      core_resets_at_start = core_reset_count;
      core_range = trans[1] && addr >= CONTROL_ADDR && ahb_request_size == 3'd2 && addr[1:0] == 2'd0;
      lenient = !fab_rst_n || fab_high_edges <= 2;

      // address phase
      ahb_hsel = 1'b1;
      ahb_haddr = addr;
      ahb_htrans = trans;
      ahb_hwrite = write;
      ahb_hsize = ahb_request_size;
      ahb_hburst = 3'b000;
      ahb_hprot = 4'b0011;
      guard = 0;
      while (!ahb_reply_dropped && !ahb_hreadyout) begin
        @(negedge fab_clk);
        guard++;
        if (ahb_follows_reset && !fab_rst_n) begin
          ahb_reply_dropped = 1'b1;
        end else if (guard > AHB_GUARD) begin
          fail($sformatf("AHB address phase to %h never accepted", addr));
          ahb_reply_dropped = 1'b1;
        end
      end
      address_ns = $realtime;
      if (!ahb_reply_dropped) begin
        @(negedge fab_clk);
        ahb_hsel = 1'b0;
        ahb_htrans = HTRANS_IDLE;
        if (write) begin
          ahb_hwdata = ahb_request_wdata;
        end
        if (ahb_follows_reset && !fab_rst_n) begin
          ahb_reply_dropped = 1'b1;
        end
      end

      // data phase
      waits = 0;
      error_first = 1'b0;
      while (!ahb_reply_dropped && !ahb_hreadyout) begin
        if (ahb_hresp) begin
          error_first = 1'b1;
        end else if (error_first) begin
          fail($sformatf("AHB %h: ERROR response withdrawn before its second cycle", addr));
          error_first = 1'b0;
        end
        waits++;
        @(negedge fab_clk);
        lenient = lenient || !fab_rst_n;
        if (ahb_follows_reset && !fab_rst_n) begin
          ahb_reply_dropped = 1'b1;
        end else if (waits > AHB_GUARD) begin
          fail($sformatf("AHB data phase to %h never completed", addr));
          ahb_reply_dropped = 1'b1;
        end
      end

      if (ahb_reply_dropped) begin
        ahb_hsel = 1'b0;
        ahb_htrans = HTRANS_IDLE;
        ahb_hwrite = 1'b0;
      end else begin
        ahb_reply_error = ahb_hresp;
        ahb_reply_rdata = ahb_hrdata;
        lenient = lenient || !fab_rst_n || (fab_reset_count != resets_at_start);
        if (!lenient) begin
          if (trans[1] && waits == 0) begin
            fail($sformatf("AHB %h: transfer completed without a wait state", addr));
          end
          if (!trans[1] && (waits != 0 || ahb_reply_error)) begin
            fail($sformatf("AHB %h: IDLE or BUSY transfer not a zero-wait OKAY", addr));
          end
          if (ahb_reply_error && !error_first) begin
            fail($sformatf("AHB %h: ERROR response shorter than two cycles", addr));
          end
          if (!ahb_reply_error && error_first) begin
            fail($sformatf("AHB %h: first ERROR cycle followed by OKAY", addr));
          end
        end
      end
      // an access far from any reset, and in the timing the figures are given for
      clean = core_range && !lenient && !ahb_reply_dropped && core_rst_n && fab_rst_n
              && core_reset_count == core_resets_at_start && address_ns - ahb_reset_pin_ns >= 8.0 * fab_period_ns
              && (core_period_ns - 0.889) ** 2 < 1.0e-8 && (fab_period_ns - 2.5) ** 2 < 1.0e-8;
      if (core_range && !ahb_reply_dropped) begin
        if (clean && !ahb_reply_error) begin
          check_core_waits(addr, write, waits, address_ns);
        end else begin
          ahb_waits_unjudged++;
        end
      end
      if (core_range || ahb_reply_dropped) begin
        ahb_cross_end_ns = $realtime;
        ahb_cross_end_error = ahb_reply_error;
        ahb_cross_end_clean = clean;
      end

      // response and data
      case (ahb_request_check)
        CHECK_OKAY, CHECK_DATA: begin
          if (ahb_reply_error || ahb_reply_dropped) begin
            fail($sformatf("%s: %s %h got ERROR, OKAY expected", ahb_request_what, write ? "write to" : "read of", addr));
          end else if (ahb_request_check == CHECK_DATA
                       && (ahb_reply_rdata & ahb_request_mask) !== (ahb_request_expected & ahb_request_mask)) begin
            fail($sformatf("%s (%h) reads %h, expected %h under mask %h", ahb_request_what, addr, ahb_reply_rdata,
                           ahb_request_expected, ahb_request_mask));
          end
        end
        CHECK_ERROR: begin
          if (!ahb_reply_error) begin
            fail($sformatf("%s: %s %h size %0d got OKAY, ERROR expected", ahb_request_what,
                           write ? "write to" : "read of", addr, ahb_request_size));
          end
        end
        default: ;
      endcase
      ahb_request = 0;
    end
  end

  task automatic ahb_call(input bit next_edge, input bit write, input logic [11:0] addr, input logic [2:0] size,
                          input logic [31:0] wdata, input logic [1:0] trans, input int check,
                          input logic [31:0] expected, input logic [31:0] mask, input string what);
    ahb_request_next_edge = next_edge;
    ahb_request_write = write;
    ahb_request_addr = addr;
    ahb_request_size = size;
    ahb_request_wdata = wdata;
    ahb_request_trans = trans;
    ahb_request_check = check;
    ahb_request_expected = expected;
    ahb_request_mask = mask;
    ahb_request_what = what;
    ahb_request = 1;
    wait (!ahb_request);
  endtask

  // from the current falling edge of fab_clk, without checks
  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [2:0] size,
                            input logic [31:0] wdata, input logic [1:0] trans,
                            output bit error, output logic [31:0] rdata, output bit dropped);
    ahb_call(1'b0, write, addr, size, wdata, trans, CHECK_NONE, 32'h0, 32'h0, "");
    error = ahb_reply_error;
    rdata = ahb_reply_rdata;
    dropped = ahb_reply_dropped;
  endtask

  // the rest start at the next falling edge and check the response
  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    ahb_call(1'b1, 1'b1, addr, 3'd2, data, HTRANS_NONSEQ, CHECK_OKAY, 32'h0, 32'h0, "register write");
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    ahb_call(1'b1, 1'b0, addr, 3'd2, 32'h0, HTRANS_NONSEQ, CHECK_OKAY, 32'h0, 32'h0, "register read");
    data = ahb_reply_rdata;
  endtask

  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    ahb_call(1'b1, 1'b0, addr, 3'd2, 32'h0, HTRANS_NONSEQ, CHECK_DATA, expected, mask, what);
  endtask

  task automatic ahb_write_error(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size,
                                 input string what);
    ahb_call(1'b1, 1'b1, addr, size, data, HTRANS_NONSEQ, CHECK_ERROR, 32'h0, 32'h0, what);
  endtask

  task automatic ahb_read_error(input logic [11:0] addr, input logic [2:0] size, input string what);
    ahb_call(1'b1, 1'b0, addr, size, 32'h0, HTRANS_NONSEQ, CHECK_ERROR, 32'h0, 32'h0, what);
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(STATUS_ADDR, status);
  endtask

  // Waits for the fab_clk falling edge that comes phase_ps after a core_clk
  // rising edge. At 889 ps and 2.5 ns each phase in whole picoseconds comes
  // round once in 889 fab_clk cycles, and an access started there is taken
  // by the core the same number of core cycles later every time.
  task automatic wait_clock_phase(input int phase_ps);
    int phase;

    for (int cycles = 0; cycles < 2000; cycles++) begin
      @(negedge fab_clk);
      phase = $rtoi(($realtime - core_rise_ns) * 1000.0 + 0.5);
      if (phase == phase_ps) begin
        return;
      end
    end
    stop_bench($sformatf("no fab_clk edge %0d ps after a core_clk edge in 2000 cycles", phase_ps));
  endtask

  // Stream in. Beats wait in a queue; the driver offers one at a time, holds
  // it until taken, and may leave idle cycles between beats.
  logic [135:0] in_queue [$];
  logic [135:0] in_beat = '0;
  bit           in_valid = 0;
  bit           in_taken = 0;
  bit           in_drop = 0;
  int           in_gap_pct = 0;
  bit           in_packet_open = 0;
  int           in_taken_count [4] = '{0, 0, 0, 0};
  bit           in_first_seen = 0;
  longint       in_first_cycle = 0;
  longint       in_tlast_cycle = 0;

  always @(negedge core_clk) begin
    core_cycle++;
    if (in_taken) begin
      in_valid = 1'b0;
      in_taken = 1'b0;
    end

    // A streamer reset withdraws the offered beat.
    if (in_drop) begin
      in_queue.delete();
      in_valid = 1'b0;
      in_drop = 1'b0;
    end

    if (!in_valid && in_queue.size() != 0) begin
      if (in_gap_pct == 0 || in_random_below(100) >= in_gap_pct) begin
        in_beat = in_queue.pop_front();
        in_valid = 1'b1;
      end
    end
    s_axis_tvalid = in_valid;
    s_axis_tdata = in_beat[127:0];
    s_axis_tdest = in_beat[129:128];
    s_axis_tlast = in_beat[130];

    // taken at the coming rising edge
    if (in_valid && s_axis_tready) begin
      in_taken = 1'b1;
      in_packet_open = !in_beat[130];
      in_taken_count[in_beat[129:128]]++;
      if (in_beat[130]) begin
        in_tlast_cycle = core_cycle;
      end
      if (in_beat[129:128] == 2'd0) begin
        if (!in_first_seen) begin
          in_first_seen = 1'b1;
          in_first_cycle = core_cycle;
        end
      end
    end
  end

  function automatic bit input_idle();
    return in_queue.size() == 0 && !in_valid;
  endfunction

  task automatic wait_input_idle(input int limit, input string what);
    longint start;

    start = core_cycle;
    while (!input_idle()) begin
      @(negedge core_clk);
      if (core_cycle - start > longint'(limit)) begin
        fail($sformatf("%s: %0d input beats still not taken after %0d cycles (s_axis_tready %b)",
                       what, in_queue.size() + in_valid, limit, s_axis_tready));
        return;
      end
    end
  endtask

  // Keeps the offered beat and the queue up to the end of its packet.
  task automatic trim_input_to_packet_end();
    int keep;

    if (in_valid && in_beat[130]) begin
      in_queue.delete();
      return;
    end
    if (!in_valid && !in_packet_open) begin
      in_queue.delete();
      return;
    end
    keep = in_queue.size();
    for (int i = 0; i < in_queue.size(); i++) begin
      if (in_queue[i][130]) begin
        keep = i + 1;
        break;
      end
    end
    while (in_queue.size() > keep) begin
      void'(in_queue.pop_back());
    end
  endtask

  // Stream out. Beats are compared in order against the expected queue, and
  // a beat held against back-pressure must not change.
  logic [135:0] out_expect [$];
  int           out_ready_mode = READY_HIGH;
  int           out_ready_pct = 100;
  longint       out_window_first = 0;
  longint       out_window_last = -1;
  int           out_received = 0;
  bit           out_first_seen = 0;
  longint       out_first_cycle = 0;
  longint       out_last_cycle = 0;
  real          out_last_ns = 0.0;
  bit           out_hold = 0;
  logic [130:0] out_hold_beat = '0;

  always @(negedge core_clk) begin
    logic         ready;
    logic [130:0] seen;
    logic [135:0] expected;
    longint       relative;

    case (out_ready_mode)
      READY_HIGH: ready = 1'b1;
      READY_RANDOM: ready = out_random_below(100) < out_ready_pct;
      READY_WINDOW: begin
        relative = core_cycle - in_first_cycle;
        ready = !(in_first_seen && relative >= out_window_first && relative <= out_window_last);
      end
      default: ready = 1'b0;
    endcase
    m_axis_tready = ready;
    seen = {m_axis_tlast, m_axis_tdest, m_axis_tdata};

    // AXI4-Stream holds a beat once offered, except across a core reset.
    if (out_hold && powered_up && core_high_edges > 2 && core_rst_n) begin
      if (!m_axis_tvalid) begin
        fail("m_axis_tvalid fell before its beat was taken");
      end else if (seen !== out_hold_beat) begin
        fail($sformatf("stream-out beat changed while held: %h then %h", out_hold_beat, seen));
      end
    end
    out_hold = m_axis_tvalid && !ready;
    out_hold_beat = seen;

    // taken at the coming rising edge
    if (m_axis_tvalid && ready && powered_up) begin
      if (out_expect.size() == 0) begin
        fail($sformatf("unexpected stream-out beat %0d: tlast %b tdest %0d tdata %h",
                       out_received, m_axis_tlast, m_axis_tdest, m_axis_tdata));
      end else begin
        expected = out_expect.pop_front();
        if (seen !== expected[130:0]) begin
          fail($sformatf("stream-out beat %0d: got tlast %b tdest %0d tdata %h, expected tlast %b tdest %0d tdata %h",
                         out_received, m_axis_tlast, m_axis_tdest, m_axis_tdata,
                         expected[130], expected[129:128], expected[127:0]));
        end
      end
      if (!out_first_seen) begin
        out_first_seen = 1'b1;
        out_first_cycle = core_cycle;
      end
      out_last_cycle = core_cycle;
      out_last_ns = $realtime;
      out_received++;
    end
  end

  task automatic wait_outputs_done(input int limit, input string what);
    longint start;

    start = core_cycle;
    while (out_expect.size() != 0) begin
      @(negedge core_clk);
      if (core_cycle - start > longint'(limit)) begin
        fail($sformatf("%s: %0d stream-out beats missing after %0d cycles (received %0d)",
                       what, out_expect.size(), limit, out_received));
        out_expect.delete();
        return;
      end
    end
  endtask

  // Waits until m_axis_tvalid has stayed low for a while with ready high.
  task automatic wait_output_quiet(input int quiet, input int limit);
    int     low;
    longint start;

    low = 0;
    start = core_cycle;
    while (low < quiet) begin
      @(negedge core_clk);
      low = (m_axis_tvalid && m_axis_tready) ? 0 : low + 1;
      if (core_cycle - start > longint'(limit)) begin
        fail("stream out never went quiet");
        return;
      end
    end
  endtask

  // Generated cases
  string        case_name = "";
  logic [31:0]  case_regs [0:15];
  logic [255:0] case_bundles [0:63];
  logic [135:0] case_in [0:IN_BEATS_MAX-1];
  logic [135:0] case_out [0:OUT_BEATS_MAX-1];
  int           case_table_beats = 0;
  int           case_bank_beats = 0;
  int           case_out_beats = 0;

  task automatic require_file(input string path);
    int fd;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      stop_bench($sformatf("case file %s is missing", path));
    end
    $fclose(fd);
  endtask

  task automatic read_case(input string name);
    string dir;

    dir = {case_root, "/", name};
    require_file({dir, "/regs.hex"});
    require_file({dir, "/bundles.hex"});
    require_file({dir, "/in.hex"});
    require_file({dir, "/out.hex"});
    case_name = name;
    $readmemh({dir, "/regs.hex"}, case_regs, 0, 15);
    $readmemh({dir, "/bundles.hex"}, case_bundles, 0, 63);
    case_table_beats = int'(case_regs[10]);
    case_bank_beats = int'(case_regs[11]);
    case_out_beats = int'(case_regs[12]);
    if (case_table_beats + case_bank_beats > IN_BEATS_MAX || case_out_beats > OUT_BEATS_MAX) begin
      stop_bench($sformatf("case %s is larger than the bench holds", name));
    end
    if (case_table_beats + case_bank_beats > 0) begin
      $readmemh({dir, "/in.hex"}, case_in, 0, case_table_beats + case_bank_beats - 1);
    end
    if (case_out_beats > 0) begin
      $readmemh({dir, "/out.hex"}, case_out, 0, case_out_beats - 1);
    end
    $display("case %s: PROGRAM %h LOOP %h, %0d table beats, %0d in-bank beats, %0d out beats, STATUS %h",
             name, case_regs[0], case_regs[1], case_table_beats, case_bank_beats, case_out_beats, case_regs[13]);
  endtask

  function automatic int case_kernel_length();
    return int'(case_regs[0][13:8]) - int'(case_regs[0][5:0]) + 1;
  endfunction

  function automatic int case_pend();
    return int'(case_regs[0][21:16]);
  endfunction

  // True when a drain may stop after this many beats: after a tlast or a
  // full tile.
  function automatic bit out_tile_boundary(input int count);
    int tile;

    if (count == 0) begin
      return 1'b1;
    end
    tile = 0;
    for (int i = 0; i < count; i++) begin
      tile++;
      if (case_out[i][130] || tile == TILE_BEATS) begin
        tile = 0;
      end
    end
    return tile == 0;
  endfunction

  function automatic int bank_packet_end(input int first);
    for (int i = first; i < case_table_beats + case_bank_beats; i++) begin
      if (case_in[i][130]) begin
        return i;
      end
    end
    return case_table_beats + case_bank_beats - 1;
  endfunction

  task automatic queue_beats(input int first, input int count);
    for (int i = first; i < first + count; i++) begin
      in_queue.push_back(case_in[i]);
    end
  endtask

  task automatic expect_case_outputs();
    out_expect.delete();
    for (int i = 0; i < case_out_beats; i++) begin
      out_expect.push_back(case_out[i]);
    end
    out_received = 0;
    out_first_seen = 0;
  endtask

  task automatic write_case_registers();
    ahb_write(PROGRAM_ADDR, case_regs[0]);
    ahb_write(LOOP_ADDR, case_regs[1]);
    for (int k = 0; k < challenges; k++) begin
      ahb_write(CHALLENGE_ADDR + 12'(4 * k), case_regs[2 + k]);
    end
  endtask

  task automatic check_case_registers(input string when);
    ahb_expect(PROGRAM_ADDR, case_regs[0], PROGRAM_MASK, {"PROGRAM ", when});
    ahb_expect(LOOP_ADDR, case_regs[1], LOOP_MASK, {"LOOP ", when});
    for (int k = 0; k < challenges; k++) begin
      ahb_expect(CHALLENGE_ADDR + 12'(4 * k), case_regs[2 + k], CHALLENGE_MASK, $sformatf("CHALLENGE %0d %s", k, when));
    end
  endtask

  task automatic load_bundles(input int count);
    for (int i = 0; i < count; i++) begin
      for (int j = 0; j < bundle_words; j++) begin
        ahb_write(BUNDLE_ADDR + 12'(32 * i + 4 * j), case_bundles[i][32 * j +: 32]);
      end
    end
  endtask

  task automatic check_bundles(input int count, input string when);
    for (int i = 0; i < count; i++) begin
      for (int j = 0; j < bundle_words; j++) begin
        ahb_expect(BUNDLE_ADDR + 12'(32 * i + 4 * j), case_bundles[i][32 * j +: 32], ALL_BITS,
                   $sformatf("bundle %0d word %0d %s", i, j, when));
      end
    end
  endtask

  task automatic wait_program_end(output logic [31:0] status, input int limit_reads);
    int reads;

    reads = 0;
    forever begin
      read_status(status);
      if (!status[RUNNING] && !status[WAITING]) begin
        return;
      end
      reads++;
      if (reads > limit_reads) begin
        fail($sformatf("case %s: program still running (STATUS %h) after %0d reads", case_name, status, reads));
        return;
      end
      repeat (8) @(negedge fab_clk);
    end
  endtask

  task automatic wait_status_bit(input int field, input bit value, input int limit_reads, output logic [31:0] status);
    for (int reads = 0; reads <= limit_reads; reads++) begin
      read_status(status);
      if (status[field] == value) begin
        return;
      end
    end
    fail($sformatf("STATUS bit %0d never read %b (last STATUS %h)", field, value, status));
  endtask

  task automatic check_final_status(input logic [31:0] status, input logic [31:0] mask);
    if ((status[9:0] & mask[9:0]) !== (case_regs[13][9:0] & mask[9:0])) begin
      fail($sformatf("case %s: final STATUS %h, expected %h under mask %h", case_name, status[9:0],
                     case_regs[13][9:0], mask[9:0]));
    end
  endtask

  function automatic int case_limit();
    return 30000 + 24 * (case_table_beats + case_bank_beats + case_out_beats);
  endfunction

  // PROGRAM, LOOP, challenges, tables, and the bundles if asked
  task automatic prepare_case(input string name, input bit load);
    read_case(name);
    write_case_registers();
    check_case_registers("after writing");
    if (case_regs[14] != 0) begin
      ahb_write(TABLES_ADDR, case_regs[14]);
    end
    queue_beats(0, case_table_beats);
    if (load) begin
      load_bundles(64);
    end
    wait_input_idle(case_limit(), {case_name, " table beats"});
  endtask

  // START, the in-bank beats, the outputs and the final STATUS
  task automatic execute_case(input int gap_pct, input int ready_mode, input int ready_pct,
                              input logic [31:0] status_mask);
    logic [31:0] status;

    in_gap_pct = gap_pct;
    out_ready_mode = ready_mode;
    out_ready_pct = ready_pct;
    expect_case_outputs();
    in_first_seen = 0;
    ahb_write(CONTROL_ADDR, 32'h1);
    queue_beats(case_table_beats, case_bank_beats);
    wait_input_idle(case_limit(), {case_name, " in-bank beats"});
    wait_outputs_done(case_limit(), case_name);
    wait_program_end(status, case_limit() / 8);
    check_final_status(status, status_mask);
    in_gap_pct = 0;
    out_ready_mode = READY_HIGH;
  endtask

  task automatic run_case(input string name, input bit load, input int gap_pct, input int ready_mode,
                          input int ready_pct);
    prepare_case(name, load);
    execute_case(gap_pct, ready_mode, ready_pct, ALL_BITS);
    $display("case %s done: %0d beats out, in-bank beats from cycle %0d, last output at cycle %0d",
             case_name, out_received, in_first_cycle, out_last_cycle);
  endtask

  // same program again, tables sent again when the case clears them
  task automatic rerun_case(input int gap_pct, input int ready_mode, input int ready_pct);
    in_gap_pct = gap_pct;
    if (case_regs[14] != 0) begin
      ahb_write(TABLES_ADDR, case_regs[14]);
      queue_beats(0, case_table_beats);
      wait_input_idle(case_limit(), {case_name, " table beats"});
    end
    execute_case(gap_pct, ready_mode, ready_pct, ALL_BITS);
    $display("case %s rerun done (gaps %0d%%, ready mode %0d at %0d%%)", case_name, gap_pct, ready_mode, ready_pct);
  endtask

  // Resets
  task automatic wait_core_ready(input string when);
    logic [31:0] data;
    bit          error;
    bit          dropped;

    for (int reads = 0; reads < 200; reads++) begin
      @(negedge fab_clk);
      ahb_access(1'b0, FAB_STATUS_ADDR, 3'd2, 32'h0, HTRANS_NONSEQ, error, data, dropped);
      if (error || dropped) begin
        fail($sformatf("FAB_STATUS read got ERROR %s", when));
      end else if (data[0]) begin
        return;
      end
    end
    fail($sformatf("CORE_READY never rose %s", when));
  endtask

  // registers as a core reset leaves them
  task automatic check_reset_registers(input logic [31:0] tiles_expected, input string when);
    ahb_expect(ID_ADDR, ID_VALUE, ALL_BITS, {"ID ", when});
    ahb_expect(FAB_STATUS_ADDR, 32'h1, 32'h1, {"FAB_STATUS ", when});
    ahb_expect(STATUS_ADDR, 32'h0, 32'h3FF, {"STATUS ", when});
    ahb_expect(PROGRAM_ADDR, 32'h0, PROGRAM_MASK, {"PROGRAM ", when});
    ahb_expect(LOOP_ADDR, 32'h0, LOOP_MASK, {"LOOP ", when});
    for (int k = 0; k < challenges; k++) begin
      ahb_expect(CHALLENGE_ADDR + 12'(4 * k), 32'h0, CHALLENGE_MASK, $sformatf("CHALLENGE %0d %s", k, when));
    end
    ahb_expect(CONTROL_ADDR, 32'h0, ALL_BITS, {"CONTROL ", when});
    ahb_expect(TABLES_ADDR, 32'h0, ALL_BITS, {"TABLES ", when});
    ahb_expect(TILES_ADDR, tiles_expected, 32'h7F, {"TILES ", when});
  endtask

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tdest = 2'd0;
    m_axis_tready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    wait (settings_done);
    #(2.0 * reset_min_ns + 0.013 * real'(seed % 50));
    powered_up = 1;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (3) @(negedge fab_clk);
    wait_core_ready("after power-on reset");
    check_reset_registers(32'h0, "after power-on reset");
  endtask

  // background STATUS and TILES reads, as random host traffic
  bit poll_enable = 0;
  bit poll_busy = 0;
  int poll_count = 0;

  task automatic start_poller();
    poll_enable = 1;
    fork
      begin
        logic [31:0] data;
        bit          error;
        bit          dropped;

        poll_busy = 1;
        while (poll_enable) begin
          repeat (1 + random_below(6)) @(negedge fab_clk);
          if (!poll_enable) begin
            break;
          end
          if (!fab_rst_n || fab_high_edges < 2) begin
            continue;
          end
          ahb_access(1'b0, (random_below(2) != 0) ? STATUS_ADDR : TILES_ADDR, 3'd2, 32'h0, HTRANS_NONSEQ, error, data, dropped);
          poll_count++;
        end
        poll_busy = 0;
      end
    join_none
  endtask

  task automatic stop_poller();
    poll_enable = 0;
    wait (!poll_busy);
  endtask

  // Tests
  // In-bank order. After a core reset bank 0 is filled and read first. An
  // abort or an error stop empties the banks, and the specification does not
  // say where the bank order then stands, so the bench stops predicting it.
  int bank_parity = 0;
  bit bank_parity_known = 1;

  function automatic int case_bank_tiles();
    int tiles;
    int beats;

    tiles = 0;
    beats = 0;
    for (int i = case_table_beats; i < case_table_beats + case_bank_beats; i++) begin
      beats++;
      if (case_in[i][130] || beats == TILE_BEATS) begin
        tiles++;
        beats = 0;
      end
    end
    return tiles;
  endfunction

  task automatic note_case_banks();
    bank_parity = (bank_parity + case_bank_tiles()) % 2;
  endtask

  task automatic check_idle_tiles(input string when);
    logic [31:0] expected;

    expected = {25'b0, 1'b0, bank_parity[0], bank_parity[0], 4'b0};
    ahb_expect(TILES_ADDR, expected, bank_parity_known ? 32'h7F : 32'h4F, {"TILES ", when});
  endtask

  task automatic check_status_fields(input logic [31:0] expected, input logic [31:0] mask, input string when);
    ahb_expect(STATUS_ADDR, expected, mask, {"STATUS ", when});
  endtask

  // workload: one fold pass of 4,096 entries at full rate
  task automatic test_workload();
    real    start_ns;
    longint cycles;

    prepare_case("fold_4096", 1);
    execute_case(0, READY_HIGH, 100, ALL_BITS);
    cycles = out_last_cycle - in_first_cycle;
    start_ns = out_last_ns - real'(cycles) * core_period_ns;
    $display("fold of %0d in-bank beats: first beat taken at cycle %0d, last output taken at cycle %0d",
             case_bank_beats, in_first_cycle, out_last_cycle);
    $display("FIGURE fold_start_ns %0d", $rtoi(start_ns));
    $display("FIGURE fold_end_ns %0d", $rtoi(out_last_ns));
    $display("FIGURE fold_cycles %0d", cycles);
  endtask

  // fold_small: a short fold tile, a round polynomial, and multiply-adds at
  // the edges of the reduction
  task automatic test_fold_small();
    run_case("fold_64", 1, 0, READY_HIGH, 100);
    note_case_banks();
    check_idle_tiles("after fold_64");
    check_bundles(case_pend() + 1, "after fold_64");
    rerun_case(30, READY_RANDOM, 50);
    note_case_banks();
    check_idle_tiles("after fold_64 with gaps");

    run_case("roundpoly", 1, 0, READY_HIGH, 100);
    note_case_banks();
    check_idle_tiles("after roundpoly");
    rerun_case(20, READY_RANDOM, 35);
    note_case_banks();
    check_idle_tiles("after roundpoly with gaps");

    run_case("mac_edges", 1, 0, READY_HIGH, 100);
    note_case_banks();
    check_idle_tiles("after mac_edges");
  endtask

  // Core-range accesses whose address phases directly follow one another,
  // for the wait-state figures of a following access: after OKAY and after
  // an ERROR from the core, to a register, a bundle-window read and a write.
  // The AHB master judges each; this task checks that it judged them all.
  // busy: the program is waiting, so bundle reads and PROGRAM writes get
  // ERROR; else the engine is idle.
  task automatic back_to_back_accesses(input bit busy);
    bit          error;
    bit          dropped;
    logic [31:0] data;
    int          judged;
    int          errors;

    // the first access finds the crossing idle
    repeat (4) @(negedge fab_clk);
    judged = ahb_waits_following;
    errors = 0;
    if (busy) begin
      ahb_access(1'b1, PROGRAM_ADDR, 3'd2, case_regs[0] ^ 32'h1, HTRANS_NONSEQ, error, data, dropped);
      errors += !error;
      ahb_access(1'b0, STATUS_ADDR, 3'd2, 32'h0, HTRANS_NONSEQ, error, data, dropped);
      errors += error || !data[WAITING];
      ahb_access(1'b0, TILES_ADDR, 3'd2, 32'h0, HTRANS_NONSEQ, error, data, dropped);
      errors += error;
      ahb_access(1'b0, BUNDLE_ADDR + 12'h004, 3'd2, 32'h0, HTRANS_NONSEQ, error, data, dropped);
      errors += !error;
      ahb_access(1'b0, PROGRAM_ADDR, 3'd2, 32'h0, HTRANS_NONSEQ, error, data, dropped);
      errors += error || ((data ^ case_regs[0]) & PROGRAM_MASK) != 0;
      judged = ahb_waits_following - judged - 3;
    end else begin
      ahb_access(1'b1, LOOP_ADDR, 3'd2, case_regs[1], HTRANS_NONSEQ, error, data, dropped);
      errors += error;
      ahb_access(1'b0, LOOP_ADDR, 3'd2, 32'h0, HTRANS_NONSEQ, error, data, dropped);
      errors += error || ((data ^ case_regs[1]) & LOOP_MASK) != 0;
      ahb_access(1'b0, BUNDLE_ADDR + 12'h004, 3'd2, 32'h0, HTRANS_NONSEQ, error, data, dropped);
      errors += error || data != case_bundles[0][32 +: 32];
      ahb_access(1'b1, BUNDLE_ADDR + 12'h004, 3'd2, case_bundles[0][32 +: 32], HTRANS_NONSEQ, error, data, dropped);
      errors += error;
      ahb_access(1'b0, STATUS_ADDR, 3'd2, 32'h0, HTRANS_NONSEQ, error, data, dropped);
      errors += error;
      judged = ahb_waits_following - judged - 4;
    end
    if (errors != 0) begin
      fail($sformatf("%0d back-to-back accesses %s got the wrong response or data", errors, busy ? "during a wait" : "while idle"));
    end
    if (judged != 0) begin
      fail($sformatf("back-to-back accesses %s: %0d judged as following accesses, against the number expected",
                     busy ? "during a wait" : "while idle", judged));
    end
  endtask

  // gather: odd operand count, short last tile, tables before START and
  // after it, an abort while the program waits for its tables, and the
  // length of a program that issues no bundle
  task automatic test_gather();
    logic [31:0] status;

    run_case("gather_odd", 1, 0, READY_HIGH, 100);
    note_case_banks();
    check_idle_tiles("after gather_odd");
    rerun_case(25, READY_RANDOM, 60);
    note_case_banks();

    if (!case_regs[0][28]) begin
      fail("gather_odd does not set PROGRAM.NEEDS_TABLES");
    end

    // wait for tables, abort the wait
    ahb_write(TABLES_ADDR, 32'h3);
    check_status_fields(32'h0, 32'h30, "after clearing both table flags");
    ahb_write(CONTROL_ADDR, 32'h1);
    wait_status_bit(WAITING, 1'b1, 20, status);
    $display("STATUS while waiting for tables: %h", status);
    if (status[DONE] || status[ERROR] || status[ABORTED]) begin
      fail($sformatf("STATUS %h while waiting: DONE, ERROR and ABORTED must be clear", status));
    end
    ahb_write_error(PROGRAM_ADDR, case_regs[0] ^ 32'h1, 3'd2, "PROGRAM write during a wait");
    ahb_write_error(LOOP_ADDR, case_regs[1] ^ 32'h1, 3'd2, "LOOP write during a wait");
    ahb_write_error(CHALLENGE_ADDR + 12'h8, ~case_regs[4], 3'd2, "CHALLENGE write during a wait");
    ahb_write_error(BUNDLE_ADDR + 12'h01C, 32'hA5A5_5A5A, 3'd2, "bundle write during a wait");
    ahb_read_error(BUNDLE_ADDR + 12'h004, 3'd2, "bundle read during a wait");
    back_to_back_accesses(1'b1);
    check_case_registers("after writes during a wait");
    ahb_write(CONTROL_ADDR, 32'h2);
    wait_status_bit(WAITING, 1'b0, 20, status);
    if (!status[ABORTED] || status[RUNNING] || status[ERROR]) begin
      fail($sformatf("STATUS %h after an abort during a wait: ABORTED expected alone", status));
    end
    bank_parity_known = 0;
    check_idle_tiles("after an abort during a wait");
    back_to_back_accesses(1'b0);

    // tables sent only after START
    expect_case_outputs();
    in_first_seen = 0;
    ahb_write(CONTROL_ADDR, 32'h1);
    wait_status_bit(WAITING, 1'b1, 20, status);
    if (status[ABORTED]) begin
      fail("START did not clear ABORTED");
    end
    in_gap_pct = 20;
    queue_beats(0, case_table_beats);
    wait_input_idle(case_limit(), "tables sent during a wait");
    in_gap_pct = 0;
    queue_beats(case_table_beats, case_bank_beats);
    wait_input_idle(case_limit(), "gather_odd operands after a wait");
    wait_outputs_done(case_limit(), "gather_odd after a wait");
    wait_program_end(status, case_limit() / 8);
    check_final_status(status, ALL_BITS);
    check_bundles(case_pend() + 1, "after gather_odd");
    note_case_banks();
    check_idle_tiles("after gather_odd with tables sent late");
    empty_program_run_length();
  endtask

  // A program that issues no bundle runs for 8 core cycles. It waits for its
  // tables, and the read-count beat that ends the wait comes one core cycle
  // later in each pass, against a STATUS read started at one clock phase.
  // Exactly 8 consecutive passes must read RUNNING, those before them DONE,
  // and none after them either.
  localparam int RUN_PHASE_PS = 300;
  localparam int RUN_CORE_CYCLES = 8;
  localparam int RUN_READ_DELAY = 4;
  localparam int RUN_FIRST_OFFSET = 1;

  task automatic empty_program_run_length();
    logic [31:0]  seen [$];
    logic [31:0]  status;
    logic [31:0]  final_status;
    logic [135:0] last_beat;
    string        pattern;
    int           counts_first;
    int           taken_before;
    int           running;
    int           first_running;
    bit           error;
    bit           dropped;

    read_case("empty_program");
    write_case_registers();
    ahb_write(TABLES_ADDR, case_regs[14]);
    queue_beats(0, case_table_beats);
    wait_input_idle(4000, "empty_program tables");
    counts_first = case_table_beats - 1;
    while (counts_first > 0 && case_in[counts_first - 1][129:128] == 2'd2) begin
      counts_first--;
    end
    last_beat = case_in[case_table_beats - 1];

    for (int offset = 0; offset < run_offsets; offset++) begin
      ahb_write(TABLES_ADDR, 32'h2);
      ahb_write(CONTROL_ADDR, 32'h1);
      check_status_fields(32'h40, 32'h4D, "of a program waiting for its read counts");
      queue_beats(counts_first, case_table_beats - 1 - counts_first);
      wait_input_idle(4000, "read counts before the last");

      // the last read-count beat and the STATUS read, both from one edge
      wait_clock_phase(RUN_PHASE_PS);
      fork
        begin
          repeat (RUN_FIRST_OFFSET + offset) @(posedge core_clk);
          taken_before = in_taken_count[2];
          in_queue.push_back(last_beat);
          @(negedge core_clk);
          #(core_period_ns / 4.0);
          if (in_taken_count[2] == taken_before) begin
            fail("the read-count beat that ends a wait was not taken when first offered");
          end
        end
        begin
          repeat (RUN_READ_DELAY) @(negedge fab_clk);
          ahb_access(1'b0, STATUS_ADDR, 3'd2, 32'h0, HTRANS_NONSEQ, error, status, dropped);
        end
      join
      if (error || dropped) begin
        fail("STATUS read against a program start got ERROR");
      end
      seen.push_back(status);
      wait_program_end(final_status, 100);
      check_final_status(final_status, ALL_BITS);
    end

    // DONE, then RUNNING in exactly 8 passes, then neither
    running = 0;
    first_running = -1;
    pattern = "";
    foreach (seen[i]) begin
      if (seen[i][RUNNING]) begin
        running++;
        if (first_running < 0) begin
          first_running = i;
        end
      end
      pattern = {pattern, seen[i][RUNNING] ? "R" : seen[i][DONE] ? "D" : seen[i][WAITING] ? "W" : "-"};
    end
    $display("empty_program: STATUS by beat offset %0d to %0d: %s", RUN_FIRST_OFFSET,
             RUN_FIRST_OFFSET + run_offsets - 1, pattern);
    if (first_running < 1 || first_running + running >= run_offsets) begin
      fail($sformatf("empty_program: the passes that read RUNNING (%s) do not lie inside the sweep", pattern));
    end else begin
      foreach (seen[i]) begin
        if (i < first_running && (!seen[i][DONE] || seen[i][RUNNING] || seen[i][WAITING])) begin
          fail($sformatf("empty_program: STATUS %h before the run window, DONE alone expected", seen[i]));
        end else if (i >= first_running && i < first_running + running
                     && (!seen[i][RUNNING] || seen[i][DONE] || seen[i][WAITING])) begin
          fail($sformatf("empty_program: STATUS %h inside the run window, RUNNING alone expected", seen[i]));
        end else if (i >= first_running + running && (seen[i][RUNNING] || seen[i][DONE])) begin
          fail($sformatf("empty_program: STATUS %h after the run window, neither RUNNING nor DONE expected", seen[i]));
        end
      end
      if (running != RUN_CORE_CYCLES) begin
        fail($sformatf("empty_program: RUNNING read in %0d consecutive core cycles, %0d expected", running,
                       RUN_CORE_CYCLES));
      end
    end

    // tables ready, so a START runs it at once, and the next access is too late to see it run
    for (int pass = 0; pass < start_reads; pass++) begin
      repeat (1 + pass) @(negedge fab_clk);
      ahb_access(1'b1, CONTROL_ADDR, 3'd2, 32'h1, HTRANS_NONSEQ, error, status, dropped);
      if (error || dropped) begin
        fail("START of empty_program got ERROR");
      end
      ahb_access(1'b0, STATUS_ADDR, 3'd2, 32'h0, HTRANS_NONSEQ, error, status, dropped);
      if (error || dropped || !status[DONE] || status[RUNNING] || status[WAITING]) begin
        fail($sformatf("STATUS %h (ERROR response %b) read right after the START of empty_program, DONE expected",
                       status, error));
      end
    end
  endtask

  // collide: write-port priority, bypass and latencies, also under stalls
  task automatic write_bundle(input int index, input logic [255:0] bundle);
    for (int j = 0; j < bundle_words; j++) begin
      ahb_write(BUNDLE_ADDR + 12'(32 * index + 4 * j), bundle[32 * j +: 32]);
    end
  endtask

  // The last bundle of a program issues a multiply-add and an add, whose
  // results land 8 and 4 cycles after it. A second program stores them.
  task automatic program_end_results();
    logic [30:0]  values [4];
    logic [30:0]  challenge;
    logic [63:0]  words [2];
    logic [31:0]  status;

    for (int i = 0; i < 4; i++) begin
      values[i] = random_field();
    end
    challenge = random_field();

    // writer: LOAD two words, wait, then the last bundle
    ahb_write(PROGRAM_ADDR, 32'h0008_0000);
    ahb_write(LOOP_ADDR, 32'h1);
    ahb_write(CHALLENGE_ADDR, {1'b0, challenge});
    write_bundle(0, load_slot(6'd1, 6'd2));
    write_bundle(1, load_slot(6'd5, 6'd6));
    for (int i = 2; i < 8; i++) begin
      write_bundle(i, '0);
    end
    write_bundle(8, mac_slot(0, 6'd1, 6'd2, ZERO_OPERAND, 6'd3) | mac_slot(1, ZERO_OPERAND, 6'd5, 6'd6, 6'd7)
                    | addsub_slot(0, 1'b0, 6'd1, 6'd2, 6'd4) | addsub_slot(1, 1'b1, 6'd5, 6'd6, 6'd8));
    in_queue.push_back({5'b0, 1'b1, 2'd0, 1'b0, values[3], 1'b0, values[2], 1'b0, values[1], 1'b0, values[0]});
    wait_input_idle(1000, "writer tile");
    ahb_write(CONTROL_ADDR, 32'h1);
    wait_program_end(status, 100);
    if (status[RUNNING] || !status[DONE] || status[ERROR] || status[ABORTED]) begin
      fail($sformatf("STATUS %h after the writer program", status));
    end
    bank_parity = (bank_parity + 1) % 2;

    // reader: two STOREs close one tile
    ahb_write(PROGRAM_ADDR, 32'h0001_0000);
    write_bundle(0, store_slot(6'd3, 6'd4, 1'b0));
    write_bundle(1, store_slot(6'd7, 6'd8, 1'b1));
    words[0] = {1'b0, field_add(values[0], values[1], 1'b0), 1'b0, field_mac(values[0], values[1], 31'd0)};
    words[1] = {1'b0, field_add(values[2], values[3], 1'b1), 1'b0, field_mac(challenge, values[2], values[3])};
    out_expect.delete();
    out_expect.push_back({5'b0, 1'b1, 2'd0, words[1], words[0]});
    ahb_write(CONTROL_ADDR, 32'h1);
    wait_outputs_done(2000, "results of a program's last bundle");
    wait_program_end(status, 100);
    if (status[RUNNING] || !status[DONE] || status[ERROR]) begin
      fail($sformatf("STATUS %h after the reader program", status));
    end
  endtask

  task automatic test_collide();
    run_case("collide", 1, 0, READY_HIGH, 100);
    note_case_banks();
    rerun_case(35, READY_RANDOM, 40);
    note_case_banks();
    run_case("latency", 1, 0, READY_HIGH, 100);
    note_case_banks();
    rerun_case(35, READY_RANDOM, 40);
    note_case_banks();
    program_end_results();
    check_idle_tiles("after collide, latency and the program-end results");
  endtask

  // regfile: every challenge through every multiply-add, every entry
  // through every read port from its flops, every result through the bypass
  // on every read port, and all nine write ports landing on one entry, with
  // reruns under gaps and back-pressure, which freeze the program with every
  // unit busy. The challenge cases load no tables, so they run first.
  task automatic test_regfile();
    string sweeps [3] = '{"flop_sweep", "bypass_sweep", "collide_all"};

    run_case("challenge_sweep", 1, 0, READY_HIGH, 100);
    note_case_banks();
    run_case("challenge_complement", 1, 10, READY_RANDOM, 50);
    note_case_banks();
    foreach (sweeps[i]) begin
      run_case(sweeps[i], 1, 0, READY_HIGH, 100);
      note_case_banks();
      check_idle_tiles({"after ", sweeps[i]});
      rerun_case(20, READY_RANDOM, 30 + 20 * i);
      note_case_banks();
    end
    check_idle_tiles("after the register-file sweeps");
  endtask

  // errors
  task automatic check_access_errors();
    logic [31:0]  known;
    logic [255:0] pattern;
    logic [2:0]   sizes [4];

    known = 32'h1234_5678;
    sizes = '{3'd0, 3'd1, 3'd3, 3'd5};
    ahb_write(CHALLENGE_ADDR, known);
    for (int j = 0; j < bundle_words; j++) begin
      pattern[32 * j +: 32] = random_word();
      ahb_write(BUNDLE_ADDR + 12'(32 * 63 + 4 * j), pattern[32 * j +: 32]);
    end

    // sizes other than a word
    for (int s = 0; s < bundle_words / 2; s++) begin
      ahb_write_error(CHALLENGE_ADDR, ~known, sizes[s], "narrow CHALLENGE write");
      ahb_read_error(CHALLENGE_ADDR, sizes[s], "narrow CHALLENGE read");
      ahb_read_error(ID_ADDR, sizes[s], "narrow ID read");
      ahb_read_error(STATUS_ADDR, sizes[s], "narrow STATUS read");
      ahb_write_error(BUNDLE_ADDR + 12'(32 * 63 + 4 * 3), 32'hFFFF_FFFF, sizes[s], "narrow bundle write");
      ahb_write_error(BUNDLE_ADDR + 12'(32 * 63 + 4 * 7), 32'hFFFF_FFFF, sizes[s], "narrow bundle commit");
      ahb_read_error(BUNDLE_ADDR + 12'(32 * 63), sizes[s], "narrow bundle read");
      ahb_write_error(CONTROL_ADDR, 32'h1, sizes[s], "narrow START");
    end

    // unaligned words
    for (int offset = 1; offset < bundle_words / 2; offset++) begin
      ahb_write_error(CHALLENGE_ADDR + 12'(offset), ~known, 3'd2, "unaligned CHALLENGE write");
      ahb_read_error(CHALLENGE_ADDR + 12'(offset), 3'd2, "unaligned CHALLENGE read");
      ahb_read_error(ID_ADDR + 12'(offset), 3'd2, "unaligned ID read");
      ahb_write_error(BUNDLE_ADDR + 12'(32 * 63 + 4 * 7 + offset), 32'hFFFF_FFFF, 3'd2, "unaligned bundle commit");
      ahb_write_error(CONTROL_ADDR + 12'(offset), 32'h1, 3'd2, "unaligned START");
    end
    ahb_write_error(CHALLENGE_ADDR + 12'h1, ~known, 3'd0, "byte write to a byte address");
    ahb_write_error(CHALLENGE_ADDR + 12'h2, ~known, 3'd1, "halfword write to a halfword address");

    ahb_expect(CHALLENGE_ADDR, known, CHALLENGE_MASK, "CHALLENGE 0 after refused writes");
    for (int j = 0; j < bundle_words; j++) begin
      ahb_expect(BUNDLE_ADDR + 12'(32 * 63 + 4 * j), pattern[32 * j +: 32], ALL_BITS,
                 $sformatf("bundle 63 word %0d after refused writes", j));
    end
    check_status_fields(32'h0, 32'h3FF, "after refused accesses");
  endtask

  task automatic check_idle_and_busy();
    bit          error;
    bit          dropped;
    logic [31:0] rdata;
    logic [31:0] known;

    known = 32'h0765_4321;
    ahb_write(CHALLENGE_ADDR + 12'h4, known);

    @(negedge fab_clk);
    ahb_access(1'b1, CHALLENGE_ADDR + 12'h4, 3'd2, 32'h0, HTRANS_IDLE, error, rdata, dropped);
    @(negedge fab_clk);
    ahb_access(1'b1, CHALLENGE_ADDR + 12'h4, 3'd2, 32'h0, HTRANS_BUSY, error, rdata, dropped);
    @(negedge fab_clk);
    ahb_access(1'b0, CHALLENGE_ADDR + 12'h4, 3'd0, 32'h0, HTRANS_BUSY, error, rdata, dropped);

    // transfer for another slave
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_haddr = CHALLENGE_ADDR + 12'h4;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(negedge fab_clk);
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = 32'h0;
    for (int i = 0; i < bundle_words / 2; i++) begin
      if (!ahb_hreadyout || ahb_hresp) begin
        fail("AHB slave answered a transfer that did not select it");
      end
      @(negedge fab_clk);
    end
    ahb_bus_idle();
    ahb_expect(CHALLENGE_ADDR + 12'h4, known, CHALLENGE_MASK, "CHALLENGE 1 after IDLE, BUSY and unselected writes");

    // other addresses
    ahb_expect(12'h008, 32'h0, ALL_BITS, "unmapped 0x008");
    ahb_expect(12'h00C, 32'h0, ALL_BITS, "unmapped 0x00C");
    ahb_write(12'h048, 32'hFFFF_FFFF);
    ahb_write(12'h00C, 32'hFFFF_FFFF);
    ahb_write(12'h7FC, 32'hFFFF_FFFF);
    ahb_expect(12'h048, 32'h0, ALL_BITS, "unmapped 0x048");
    ahb_expect(12'h00C, 32'h0, ALL_BITS, "unmapped 0x00C after a write");
    ahb_expect(12'h100, 32'h0, ALL_BITS, "unmapped 0x100");
    ahb_expect(12'h7FC, 32'h0, ALL_BITS, "unmapped 0x7FC");
    ahb_expect(CONTROL_ADDR, 32'h0, ALL_BITS, "CONTROL");
    ahb_expect(TABLES_ADDR, 32'h0, ALL_BITS, "TABLES");
    ahb_expect(CHALLENGE_ADDR + 12'h4, known, CHALLENGE_MASK, "CHALLENGE 1 after unmapped writes");
  endtask

  task automatic check_bad_programs();
    logic [31:0] status;
    logic [31:0] settings [3];

    // KSTART > KEND, KEND > PEND, and both
    settings = '{32'h0008_0305, 32'h0008_0900, 32'h0002_0104};
    for (int s = 0; s < crossing_kinds; s++) begin
      ahb_write(PROGRAM_ADDR, settings[s]);
      ahb_write(LOOP_ADDR, 32'h4);
      ahb_write(CONTROL_ADDR, 32'h1);
      repeat (4) @(negedge fab_clk);
      read_status(status);
      if (status[RUNNING] || status[WAITING] || status[DONE] || !status[ERROR] || status[9:8] != 2'd2) begin
        fail($sformatf("START with PROGRAM %h: STATUS %h, ERROR with ERRCODE 2 expected", settings[s], status));
      end
    end
    check_idle_tiles("after refused programs");
  endtask

  // writes that a run refuses, and a START that it ignores
  task automatic check_run_protection();
    logic [31:0] status;

    write_case_registers();
    expect_case_outputs();
    in_first_seen = 0;
    ahb_write(CONTROL_ADDR, 32'h1);
    wait_status_bit(STALLED, 1'b1, 40, status);
    if (!status[RUNNING] || status[DONE] || status[ERROR]) begin
      fail($sformatf("STATUS %h while stalled for a tile: RUNNING alone expected", status));
    end
    ahb_expect(TILES_ADDR, 32'h0, 32'h4F, "TILES while the first LOAD waits");
    ahb_write_error(PROGRAM_ADDR, case_regs[0] ^ 32'h0000_0101, 3'd2, "PROGRAM write during a run");
    ahb_write_error(LOOP_ADDR, case_regs[1] ^ 32'h1, 3'd2, "LOOP write during a run");
    for (int k = 0; k < challenges; k++) begin
      ahb_write_error(CHALLENGE_ADDR + 12'(4 * k), ~case_regs[2 + k], 3'd2, "CHALLENGE write during a run");
    end
    ahb_write_error(BUNDLE_ADDR + 12'h000, 32'hDEAD_BEEF, 3'd2, "bundle word 0 write during a run");
    ahb_write_error(BUNDLE_ADDR + 12'h01C, 32'hDEAD_BEEF, 3'd2, "bundle word 7 write during a run");
    ahb_write_error(BUNDLE_ADDR + 12'(32 * 63 + 4), 32'hDEAD_BEEF, 3'd2, "bundle 63 word 1 write during a run");
    ahb_read_error(BUNDLE_ADDR + 12'h024, 3'd2, "bundle read during a run");
    check_case_registers("after writes during a run");
    ahb_write(CONTROL_ADDR, 32'h1);
    read_status(status);
    if (!status[RUNNING]) begin
      fail($sformatf("STATUS %h after a START during a run", status));
    end

    queue_beats(case_table_beats, case_bank_beats);
    wait_input_idle(case_limit(), "in-bank beats after a protected run");
    wait_outputs_done(case_limit(), "protected run");
    wait_program_end(status, case_limit() / 8);
    check_final_status(status, ALL_BITS);
    note_case_banks();

    // nothing restarts, nothing was written
    repeat (400) @(negedge core_clk);
    check_final_status(status, ALL_BITS);
    read_status(status);
    check_final_status(status, ALL_BITS);
    check_bundles(case_pend() + 1, "after writes during a run");

    // The staging register must still hold words 0 to 6 of bundle 63.
    ahb_write(BUNDLE_ADDR + 12'(32 * 63 + 4 * 7), case_bundles[63][255:224]);
    for (int j = 0; j < bundle_words; j++) begin
      ahb_expect(BUNDLE_ADDR + 12'(32 * 63 + 4 * j), case_bundles[63][32 * j +: 32], ALL_BITS,
                 $sformatf("bundle 63 word %0d committed after a run", j));
    end
  endtask

  // abort while the first LOAD waits on an open input packet
  task automatic abort_open_packet();
    logic [31:0] status;
    int          sent;
    int          packet_last;

    write_case_registers();
    out_expect.delete();
    in_first_seen = 0;
    packet_last = bank_packet_end(case_table_beats);
    sent = 1 + random_below(packet_last - case_table_beats);
    ahb_write(CONTROL_ADDR, 32'h1);
    queue_beats(case_table_beats, sent);
    wait_input_idle(4000, "beats before an abort");
    read_status(status);
    if (!status[RUNNING]) begin
      fail($sformatf("STATUS %h with the first tile open: RUNNING expected", status));
    end
    ahb_write(CONTROL_ADDR, 32'h2);
    read_status(status);
    if (status[RUNNING] || !status[ABORTED] || status[ERROR] || status[DONE]) begin
      fail($sformatf("STATUS %h after an abort: ABORTED alone expected", status));
    end
    ahb_expect(TILES_ADDR, 32'h40, 32'h4F, "TILES after an abort with an open packet");

    // the rest of the packet is dropped
    queue_beats(case_table_beats + sent, packet_last - case_table_beats - sent + 1);
    wait_input_idle(4000, "discard after an abort");
    ahb_expect(TILES_ADDR, 32'h0, 32'h4F, "TILES after the discard");
    bank_parity_known = 0;
    $display("abort with %0d of %0d beats of the packet taken", sent, packet_last - case_table_beats + 1);

    execute_case(0, READY_HIGH, 100, ALL_BITS);
  endtask

  // abort at a random point of a short fold, all input sent
  task automatic abort_mid_program(input int span);
    logic [31:0] status;
    int          delay;

    write_case_registers();
    expect_case_outputs();
    in_first_seen = 0;
    ahb_write(CONTROL_ADDR, 32'h1);
    queue_beats(case_table_beats, case_bank_beats);
    wait (in_first_seen);
    delay = random_below(span);
    repeat (delay) @(negedge core_clk);
    ahb_write(CONTROL_ADDR, 32'h2);
    wait_program_end(status, 100);
    wait_input_idle(4000, "input after an abort");
    wait_output_quiet(300, 20000);
    $display("abort %0d cycles into the fold: STATUS %h, %0d of %0d beats out", delay, status, out_received,
             case_out_beats);
    if (status[ABORTED]) begin
      if (!out_tile_boundary(out_received)) begin
        fail($sformatf("%0d beats drained after an abort, not a whole number of tiles", out_received));
      end
    end else if (out_received != case_out_beats || status[9:0] != case_regs[13][9:0]) begin
      fail($sformatf("STATUS %h with %0d beats out: neither aborted nor complete", status, out_received));
    end
    out_expect.delete();
    ahb_expect(TILES_ADDR, 32'h0, 32'h4F, "TILES after an abort of a running fold");
    bank_parity_known = 0;

    execute_case(0, READY_HIGH, 100, ALL_BITS);
  endtask

  // abort with both out-banks closed and held, and an open input packet
  task automatic abort_with_closed_tiles();
    logic [31:0] status;
    int          sent;
    int          packet_last;
    int          drained;

    prepare_case("fold_4096", 1);
    expect_case_outputs();
    in_first_seen = 0;
    out_ready_mode = READY_LOW;
    ahb_write(CONTROL_ADDR, 32'h1);
    // The software pipeline LOADs ahead of its STOREs, so the second out
    // tile closes only once the fifth in tile has closed.
    sent = 5 * TILE_BEATS + random_below(TILE_BEATS);
    queue_beats(case_table_beats, sent);
    repeat (3000) @(negedge core_clk);
    read_status(status);
    if (!status[RUNNING] || !status[STALLED]) begin
      fail($sformatf("STATUS %h with the out stream held: RUNNING and STALLED expected", status));
    end
    ahb_expect(TILES_ADDR, 32'h0C, 32'h0C, "TILES with both out-banks held");
    ahb_write(CONTROL_ADDR, 32'h2);
    wait_program_end(status, 100);
    if (!status[ABORTED]) begin
      fail($sformatf("STATUS %h after an abort: ABORTED expected", status));
    end

    // closed tiles still drain
    out_ready_mode = READY_HIGH;
    wait_output_quiet(300, 20000);
    drained = out_received;
    if (drained < 2 * TILE_BEATS || !out_tile_boundary(drained)) begin
      fail($sformatf("%0d beats drained after an abort, two whole tiles expected", drained));
    end
    out_expect.delete();

    // the open input packet is discarded through its tlast
    packet_last = bank_packet_end(case_table_beats + sent - 1);
    if (case_in[case_table_beats + sent - 1][130]) begin
      packet_last = case_table_beats + sent - 1;
    end
    queue_beats(case_table_beats + sent, packet_last - case_table_beats - sent + 1);
    wait_input_idle(20000, "discard after an abort with held tiles");
    ahb_expect(TILES_ADDR, 32'h0, 32'h4F, "TILES after the discard");
    $display("abort with %0d beats in and %0d beats drained", in_taken_count[0], drained);
  endtask

  // Entries 0 to 19 exist at every NUM_REGS the plan accepts.
  int entries = 20;

  // ten LOADs put known values into entries 0 to 19
  task automatic load_known_entries(input logic [30:0] values [20]);
    logic [31:0] status;

    ahb_write(PROGRAM_ADDR, 32'h0009_0000);
    ahb_write(LOOP_ADDR, 32'h1);
    for (int i = 0; i < entries / 2; i++) begin
      write_bundle(i, load_slot(6'(2 * i), 6'(2 * i + 1)));
    end
    for (int i = 0; i < entries / 4; i++) begin
      in_queue.push_back({5'b0, i == entries / 4 - 1, 2'd0, 1'b0, values[4 * i + 3], 1'b0, values[4 * i + 2],
                          1'b0, values[4 * i + 1], 1'b0, values[4 * i]});
    end
    wait_input_idle(1000, "tile of known entries");
    ahb_write(CONTROL_ADDR, 32'h1);
    wait_program_end(status, 100);
    if (status[9:0] & 10'h387) begin
      fail($sformatf("STATUS %h after loading known entries", status));
    end
  endtask

  // ten STOREs give entries 0 to 19 in one tile
  task automatic check_entries(input logic [30:0] values [20], input string when);
    logic [63:0] words [10];
    logic [31:0] status;

    ahb_write(PROGRAM_ADDR, 32'h0009_0000);
    for (int i = 0; i < entries / 2; i++) begin
      write_bundle(i, store_slot(6'(2 * i), 6'(2 * i + 1), i == entries / 2 - 1));
      words[i] = {1'b0, values[2 * i + 1], 1'b0, values[2 * i]};
    end
    out_expect.delete();
    for (int i = 0; i < entries / 4; i++) begin
      out_expect.push_back({5'b0, i == entries / 4 - 1, 2'd0, words[2 * i + 1], words[2 * i]});
    end
    ahb_write(CONTROL_ADDR, 32'h1);
    wait_outputs_done(2000, {"entries ", when});
    wait_program_end(status, 100);
  endtask

  // six bundles from first_bundle with a multiply-add for every entry and
  // add/subtracts in the last two
  task automatic write_result_bundles(input int first_bundle);
    logic [255:0] bundle;
    int           entry;

    entry = 0;
    for (int i = 0; i < 6; i++) begin
      bundle = '0;
      for (int unit = 0; unit < 3; unit++) begin
        bundle = bundle | mac_slot(unit, 6'd0, 6'd1, ZERO_OPERAND, 6'(entry % entries));
        entry++;
      end
      if (i >= 4) begin
        bundle = bundle | addsub_slot(0, 1'b0, 6'd2, 6'd3, 6'(entry % entries))
                 | addsub_slot(1, 1'b1, 6'd4, 6'd5, 6'((entry + 1) % entries));
        entry += 2;
      end
      write_bundle(first_bundle + i, bundle);
    end
  endtask

  // A result for every entry in flight when a LOAD freezes, then an abort.
  // Each result would land two or more issued cycles after the freeze.
  task automatic abort_cancels_results();
    logic [30:0] values [20];
    logic [31:0] status;

    for (int i = 0; i < entries; i++) begin
      values[i] = random_field();
    end
    load_known_entries(values);
    ahb_write(PROGRAM_ADDR, 32'h0006_0000);
    write_result_bundles(0);
    write_bundle(6, load_slot(6'd0, 6'd1));
    ahb_write(CONTROL_ADDR, 32'h1);
    wait_status_bit(STALLED, 1'b1, 40, status);
    ahb_write(CONTROL_ADDR, 32'h2);
    wait_program_end(status, 100);
    if (!status[ABORTED]) begin
      fail($sformatf("STATUS %h after aborting a program frozen on a LOAD", status));
    end
    check_entries(values, "after an abort");
  endtask

  // Two LOADs empty a short tile, six bundles issue a result for every
  // entry, and the next LOAD stops the program with ERRCODE 1. The stop is
  // taken when that LOAD is decoded and every result would land two or
  // more cycles after it, so only the two LOADs write their entries.
  task automatic error_stop_cancels_results();
    logic [30:0] values [20];
    logic [30:0] tile [4];
    logic [31:0] status;

    for (int i = 0; i < entries; i++) begin
      values[i] = random_field();
    end
    for (int i = 0; i < 4; i++) begin
      tile[i] = random_field();
    end
    load_known_entries(values);
    ahb_write(PROGRAM_ADDR, 32'h0008_0000);
    write_bundle(0, load_slot(6'd0, 6'd1));
    write_bundle(1, load_slot(6'd2, 6'd3));
    write_result_bundles(2);
    write_bundle(8, load_slot(6'd4, 6'd5));
    in_queue.push_back({5'b0, 1'b1, 2'd0, 1'b0, tile[3], 1'b0, tile[2], 1'b0, tile[1], 1'b0, tile[0]});
    wait_input_idle(1000, "short tile");
    ahb_write(CONTROL_ADDR, 32'h1);
    wait_program_end(status, 100);
    if (!status[ERROR] || status[9:8] != 2'd1 || status[DONE]) begin
      fail($sformatf("STATUS %h after a LOAD past a short tile: ERROR with ERRCODE 1 expected", status));
    end
    for (int i = 0; i < 4; i++) begin
      values[i] = tile[i];
    end
    check_entries(values, "after an error stop");
  endtask

  // Held input at a stop. With both in-banks closed the block takes two more
  // beats at the pins and holds them ahead of the banks. A stop must drop
  // the held tdest 0 beats and discard the packet open at the pins, while a
  // held subtable beat is still written.
  localparam int HELD_OPEN  = 0;
  localparam int HELD_WHOLE = 1;
  localparam int HELD_TABLE = 2;

  function automatic logic [135:0] field_beat(input logic [1:0] dest, input bit last);
    return {5'b0, last, dest, 1'b0, random_field(), 1'b0, random_field(), 1'b0, random_field(), 1'b0, random_field()};
  endfunction

  task automatic start_waiting_program();
    logic [31:0] status;

    ahb_write(TABLES_ADDR, 32'h3);
    ahb_write(PROGRAM_ADDR, 32'h1000_0000);
    ahb_write(LOOP_ADDR, 32'h1);
    ahb_write(CONTROL_ADDR, 32'h1);
    wait_status_bit(WAITING, 1'b1, 20, status);
    check_status_fields(32'h40, 32'h3FF, "of a program waiting for its tables");
  endtask

  // Four LOADs then four STOREs, so the first three bundles alone are the
  // program that LOADs past a two-word tile.
  task automatic write_copy_bundles();
    for (int i = 0; i < 4; i++) begin
      write_bundle(i, load_slot(6'(2 * i), 6'(2 * i + 1)));
    end
    for (int i = 4; i < 8; i++) begin
      write_bundle(i, '0);
    end
    for (int i = 0; i < 4; i++) begin
      write_bundle(8 + i, store_slot(6'(2 * i), 6'(2 * i + 1), i == 3));
    end
  endtask

  task automatic copy_tile(input logic [135:0] tile [2], input logic [31:0] status_expected, input string what);
    logic [31:0] status;

    ahb_write(PROGRAM_ADDR, 32'h000B_0000);
    ahb_write(LOOP_ADDR, 32'h1);
    out_expect.delete();
    out_expect.push_back({5'b0, 1'b0, 2'd0, tile[0][127:0]});
    out_expect.push_back({5'b0, 1'b1, 2'd0, tile[1][127:0]});
    out_received = 0;
    ahb_write(CONTROL_ADDR, 32'h1);
    wait_outputs_done(2000, what);
    wait_program_end(status, 100);
    if (status[9:0] != status_expected[9:0]) begin
      fail($sformatf("STATUS %h after %s, %h expected", status[9:0], what, status_expected[9:0]));
    end
    ahb_expect(TILES_ADDR, 32'h30, 32'h7F, {"TILES after ", what});
  endtask

  task automatic held_beats_at_stop(input bit error_stop, input int held);
    logic [135:0] next_tile [2];
    logic [31:0]  status;
    logic [31:0]  status_stopped;
    string        what;
    int           taken;

    case (held)
      HELD_OPEN: what = "two beats of an open packet";
      HELD_WHOLE: what = "a whole packet and an open one";
      default: what = "a whole packet and a subtable beat";
    endcase
    what = {error_stop ? "error stop with " : "abort with ", what, " held"};
    status_stopped = error_stop ? 32'h104 : (held == HELD_TABLE) ? 32'h090 : 32'h080;

    // banks empty, fill and LOAD on bank 0
    start_waiting_program();
    ahb_write(CONTROL_ADDR, 32'h2);
    ahb_expect(TILES_ADDR, 32'h0, 32'h7F, {"TILES before the ", what});
    write_copy_bundles();

    // both in-banks closed, the first one short before an error stop
    for (int i = 0; i < (error_stop ? 1 : TILE_BEATS); i++) begin
      in_queue.push_back(field_beat(2'd0, i == (error_stop ? 0 : TILE_BEATS - 1)));
    end
    for (int i = 0; i < TILE_BEATS; i++) begin
      in_queue.push_back(field_beat(2'd0, i == TILE_BEATS - 1));
    end
    wait_input_idle(2000, {"tiles before the ", what});
    ahb_expect(TILES_ADDR, 32'h03, 32'h7F, {"TILES with both in-banks closed, ", what});

    // two beats taken and held, and for an open packet a third one offered
    taken = in_taken_count[0] + in_taken_count[1];
    case (held)
      HELD_OPEN: begin
        for (int i = 0; i < 3; i++) begin
          in_queue.push_back(field_beat(2'd0, 1'b0));
        end
      end
      HELD_WHOLE: begin
        in_queue.push_back(field_beat(2'd0, 1'b1));
        in_queue.push_back(field_beat(2'd0, 1'b0));
        in_queue.push_back(field_beat(2'd0, 1'b0));
      end
      default: begin
        in_queue.push_back(field_beat(2'd0, 1'b1));
        in_queue.push_back(field_beat(2'd1, 1'b1));
      end
    endcase
    repeat (40) @(negedge core_clk);
    if (in_taken_count[0] + in_taken_count[1] - taken != 2) begin
      fail($sformatf("%0d beats taken with both in-banks closed, 2 expected (%s)",
                     in_taken_count[0] + in_taken_count[1] - taken, what));
    end
    if (s_axis_tready || in_valid != (held != HELD_TABLE)) begin
      fail($sformatf("s_axis_tready %b, beat offered %b with two beats held (%s)", s_axis_tready, in_valid, what));
    end
    ahb_expect(TILES_ADDR, 32'h03, 32'h7F, {"TILES with two beats held, ", what});

    // the stop
    if (error_stop) begin
      ahb_write(PROGRAM_ADDR, 32'h0002_0000);
      ahb_write(CONTROL_ADDR, 32'h1);
      wait_program_end(status, 100);
    end else begin
      start_waiting_program();
      ahb_write(CONTROL_ADDR, 32'h2);
    end
    check_status_fields(status_stopped, 32'h3FF, {"after the ", what});
    ahb_expect(TILES_ADDR, (held == HELD_TABLE) ? 32'h0 : 32'h40, 32'h7F, {"TILES right after the ", what});

    // the rest of the open packet is dropped
    if (held != HELD_TABLE) begin
      for (int i = 0; i < 5; i++) begin
        in_queue.push_back(field_beat(2'd0, 1'b0));
      end
      wait_input_idle(2000, {"open packet after the ", what});
      ahb_expect(TILES_ADDR, 32'h40, 32'h7F, {"TILES in the discard after the ", what});
      for (int i = 0; i < 4; i++) begin
        in_queue.push_back(field_beat(2'd0, i == 3));
      end
      wait_input_idle(2000, {"end of the open packet after the ", what});
      ahb_expect(TILES_ADDR, 32'h0, 32'h7F, {"TILES after the discard that followed the ", what});
    end

    // the next packet is the next tile, in bank 0
    next_tile[0] = field_beat(2'd0, 1'b0);
    next_tile[1] = field_beat(2'd0, 1'b1);
    in_queue.push_back(next_tile[0]);
    in_queue.push_back(next_tile[1]);
    wait_input_idle(2000, {"packet after the ", what});
    ahb_expect(TILES_ADDR, 32'h21, 32'h7F, {"TILES with the packet after the ", what});
    copy_tile(next_tile, (held == HELD_TABLE) ? 32'h018 : 32'h008, {"the first program after the ", what});
    if (held == HELD_TABLE) begin
      ahb_write(TABLES_ADDR, 32'h3);
    end
    $display("%s: %0d beats taken on tdest 0, %0d on tdest 1", what, in_taken_count[0], in_taken_count[1]);
  endtask

  // A two-beat packet against an abort, one core cycle later in each pass.
  // Where its first beat is taken at or before the stop, the packet must be
  // dropped whole and the next one becomes the tile. Where it comes after
  // the stop, it is the tile itself. A tile that begins inside the packet,
  // or a discard of the next packet, is a fault.
  localparam int STOP_PHASE_PS = 300;
  localparam int STOP_WRITE_DELAY = 4;

  int stop_offsets = 36;

  // where the stop fell, for the sweep that follows
  int     stop_offset = -1;
  longint stop_from_phase = -1;

  task automatic abort_against_packet_sweep();
    logic [135:0] packet [2];
    logic [135:0] next_tile [2];
    logic [31:0]  tiles;
    string        pattern;
    longint       phase_cycle;
    bit           error;
    bit           dropped;
    bit           became_tile;

    write_copy_bundles();
    pattern = "";
    became_tile = 0;
    for (int offset = 0; offset < stop_offsets; offset++) begin
      start_waiting_program();
      packet[0] = field_beat(2'd0, 1'b0);
      packet[1] = field_beat(2'd0, 1'b1);

      // packet and abort from one clock phase
      wait_clock_phase(STOP_PHASE_PS);
      phase_cycle = core_cycle;
      in_first_seen = 0;
      fork
        begin
          repeat (offset) @(posedge core_clk);
          in_queue.push_back(packet[0]);
          in_queue.push_back(packet[1]);
        end
        begin
          repeat (STOP_WRITE_DELAY) @(negedge fab_clk);
          ahb_access(1'b1, CONTROL_ADDR, 3'd2, 32'h2, HTRANS_NONSEQ, error, tiles, dropped);
          if (error || dropped) begin
            fail("ABORT against a packet got ERROR");
          end
        end
      join
      wait_input_idle(2000, "packet against an abort");
      check_status_fields(32'h080, 32'h3FF, "after an abort against a packet");
      ahb_read(TILES_ADDR, tiles);

      // dropped whole, or the tile
      if (tiles[6:0] == 7'h00) begin
        pattern = {pattern, "d"};
        if (became_tile) begin
          fail($sformatf("packet offered %0d cycles after the phase was dropped, a later one than a packet kept", offset));
        end

        // Dropped packets come first in the sweep, so the last one dropped
        // had its first beat taken in the stop's own cycle.
        stop_offset = offset;
        stop_from_phase = in_first_cycle - phase_cycle;

        next_tile[0] = field_beat(2'd0, 1'b0);
        next_tile[1] = field_beat(2'd0, 1'b1);
        in_queue.push_back(next_tile[0]);
        in_queue.push_back(next_tile[1]);
        wait_input_idle(2000, "packet after a dropped one");
        ahb_expect(TILES_ADDR, 32'h21, 32'h7F, "TILES with the packet after one dropped at an abort");
        copy_tile(next_tile, 32'h008, "the first program after a packet dropped at an abort");
      end else if (tiles[6:0] == 7'h21) begin
        pattern = {pattern, "T"};
        became_tile = 1;
        copy_tile(packet, 32'h008, "the first program after a packet that followed an abort");
      end else begin
        pattern = {pattern, "?"};
        fail($sformatf("TILES %h after a packet offered %0d cycles after the phase, 000 or 021 expected", tiles, offset));
      end
    end
    $display("abort against a packet, by offset 0 to %0d: %s", stop_offsets - 1, pattern);
    if (pattern[0] != "d" || !became_tile) begin
      fail($sformatf("abort against a packet: the sweep (%s) does not span the stop", pattern));
    end
  endtask

  // A second stop while the discard after a first one still runs, one core
  // cycle later against the discarded packet's tlast in each pass. The
  // discard must end at that tlast whichever comes first, and the next
  // packet is the next tile. An error stop can only be the first stop here,
  // since it needs a short tile in a bank and no tile fills while the
  // discard runs.
  localparam int DISCARD_TAIL_BEATS = 12;

  int discard_stop_window = 6;

  function automatic bit has_stop_cycle(input string pattern);
    for (int i = 0; i < pattern.len(); i++) begin
      if (pattern[i] == "o") begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic stop_during_discard_sweep(input bit error_first);
    logic [135:0] next_tile [2];
    logic [31:0]  status;
    logic [31:0]  tiles;
    string        what;
    string        when;
    string        pattern;
    longint       phase_cycle;
    longint       distance;
    int           offset;
    bit           error;
    bit           dropped;

    what = error_first ? "an abort in the discard after an error stop" : "an abort in the discard after an abort";
    if (stop_offset < 0) begin
      fail({"no stop cycle measured before ", what});
      return;
    end
    write_copy_bundles();
    pattern = "";
    for (int step = -discard_stop_window; step <= discard_stop_window; step++) begin

      // packet open at the first stop, behind a short tile before an error stop
      start_waiting_program();
      if (error_first) begin
        ahb_write(CONTROL_ADDR, 32'h2);
        in_queue.push_back(field_beat(2'd0, 1'b1));
      end
      for (int i = 0; i < 3; i++) begin
        in_queue.push_back(field_beat(2'd0, 1'b0));
      end
      wait_input_idle(2000, {"open packet before ", what});
      if (error_first) begin
        ahb_write(PROGRAM_ADDR, 32'h0002_0000);
        ahb_write(CONTROL_ADDR, 32'h1);
        wait_program_end(status, 100);
        check_status_fields(32'h104, 32'h3FF, {"after the first stop, ", what});
      end else begin
        ahb_write(CONTROL_ADDR, 32'h2);
        check_status_fields(32'h080, 32'h3FF, {"after the first stop, ", what});
      end
      ahb_expect(TILES_ADDR, 32'h40, 32'h7F, {"TILES after the first stop, ", what});

      // more of the packet, then a second program waiting for its tables
      for (int i = 0; i < 5; i++) begin
        in_queue.push_back(field_beat(2'd0, 1'b0));
      end
      wait_input_idle(2000, {"discarded beats before ", what});
      start_waiting_program();
      ahb_expect(TILES_ADDR, 32'h40, 32'h7F, {"TILES in the discard before ", what});

      // rest of the packet and the abort from one clock phase
      offset = stop_offset - (DISCARD_TAIL_BEATS - 1) + step;
      if (offset < 0) begin
        stop_bench({"no room ahead of the stop for the packet end of ", what});
      end
      wait_clock_phase(STOP_PHASE_PS);
      phase_cycle = core_cycle;
      fork
        begin
          repeat (offset) @(posedge core_clk);
          for (int i = 0; i < DISCARD_TAIL_BEATS; i++) begin
            in_queue.push_back(field_beat(2'd0, i == DISCARD_TAIL_BEATS - 1));
          end
        end
        begin
          repeat (STOP_WRITE_DELAY) @(negedge fab_clk);
          ahb_access(1'b1, CONTROL_ADDR, 3'd2, 32'h2, HTRANS_NONSEQ, error, tiles, dropped);
          if (error || dropped) begin
            fail({"ABORT got ERROR, ", what});
          end
        end
      join
      wait_input_idle(2000, {"packet end against ", what});
      distance = in_tlast_cycle - phase_cycle - stop_from_phase;
      if (distance > 0) begin
        pattern = {pattern, "a"};
        when = $sformatf("%s, tlast taken %0d cycles after the stop", what, distance);
      end else if (distance == 0) begin
        pattern = {pattern, "o"};
        when = $sformatf("%s, tlast taken in the stop's cycle", what);
      end else begin
        pattern = {pattern, "b"};
        when = $sformatf("%s, tlast taken %0d cycles before the stop", what, -distance);
      end
      check_status_fields(32'h080, 32'h3FF, {"after ", when});
      ahb_expect(TILES_ADDR, 32'h0, 32'h7F, {"TILES after the discarded packet, ", when});

      // the next packet is the next tile, in bank 0
      next_tile[0] = field_beat(2'd0, 1'b0);
      next_tile[1] = field_beat(2'd0, 1'b1);
      in_queue.push_back(next_tile[0]);
      in_queue.push_back(next_tile[1]);
      wait_input_idle(2000, {"packet after ", when});
      ahb_read(TILES_ADDR, tiles);
      if (tiles[6:0] != 7'h21) begin
        fail($sformatf("TILES %h with the packet after %s, 021 expected", tiles[6:0], when));
      end

      // We run the copy only on a closed tile, because a program with none
      // would wait for its LOAD for the rest of the bench.
      if (tiles[1:0] != 2'b00) begin
        copy_tile(next_tile, 32'h008, {"the first program after ", when});
      end
    end
    $display("%s, tlast before (b), on (o) or after (a) the stop, by pass: %s", what, pattern);
    if (pattern[0] != "b" || pattern[pattern.len() - 1] != "a" || !has_stop_cycle(pattern)) begin
      fail($sformatf("%s: the sweep (%s) does not span the stop", what, pattern));
    end
  endtask

  task automatic test_errors();
    logic [31:0] status;
    int          span;

    check_access_errors();
    check_idle_and_busy();

    // a program that loads past a short tile
    run_case("overlong", 1, 0, READY_HIGH, 100);
    read_status(status);
    if (!status[ERROR] || status[9:8] != 2'd1 || status[RUNNING]) begin
      fail($sformatf("STATUS %h after overlong: ERROR with ERRCODE 1 expected", status));
    end
    ahb_expect(TILES_ADDR, {25'b0, in_packet_open, 6'b0}, 32'h43, "TILES after an error stop");
    bank_parity_known = 0;

    // the next program starts at the next tile
    run_case("fold_64", 1, 0, READY_HIGH, 100);
    span = int'(out_last_cycle - in_first_cycle);
    check_bad_programs();
    read_case("fold_64");
    check_run_protection();
    abort_open_packet();
    abort_mid_program(span);
    abort_mid_program(span);
    abort_with_closed_tiles();
    abort_cancels_results();
    error_stop_cancels_results();
    held_beats_at_stop(1'b0, HELD_OPEN);
    held_beats_at_stop(1'b1, HELD_OPEN);
    held_beats_at_stop(1'b0, HELD_WHOLE);
    held_beats_at_stop(1'b1, HELD_WHOLE);
    held_beats_at_stop(1'b0, HELD_TABLE);
    abort_against_packet_sweep();
    stop_during_discard_sweep(1'b0);
    stop_during_discard_sweep(1'b1);

    // a new program on a new packet
    run_case("fold_64", 1, 0, READY_HIGH, 100);
  endtask

  // backpressure: stream-out held from every cycle of a program, and table
  // beats offered during a run
  // Table beats offered during a run, after idle cycles or right behind the
  // in-bank beats. A flop-driven s_axis_tready cannot refuse a beat that
  // follows one it took, so one beat may be taken at the pins in a burst.
  task automatic table_beats_during_run(input int hold_cycles, input bit burst);
    logic [135:0] tables [$];
    logic [31:0]  status;
    logic [31:0]  mask;
    int           allowed;
    int           bank_taken;
    int           taken_before;
    int           taken_at_start;
    bit           seen_running;

    mask = ALL_BITS;
    allowed = burst ? 1 : 0;
    for (int i = 0; i < case_table_beats; i++) begin
      tables.push_back(case_in[i]);
    end
    if (tables.size() == 0) begin
      for (int i = 0; i < 4; i++) begin
        tables.push_back({5'b0, i == 3, 2'd1, random_word(), random_word(), random_word(), random_word()});
      end
      mask = ~32'h30;
    end
    if (case_regs[14] != 0) begin
      ahb_write(TABLES_ADDR, case_regs[14]);
      queue_beats(0, case_table_beats);
      wait_input_idle(case_limit(), "tables before a run");
    end
    expect_case_outputs();
    in_first_seen = 0;
    out_ready_mode = READY_LOW;
    bank_taken = in_taken_count[0];
    taken_before = in_taken_count[1] + in_taken_count[2];
    ahb_write(CONTROL_ADDR, 32'h1);
    queue_beats(case_table_beats, case_bank_beats);
    if (burst) begin
      foreach (tables[i]) begin
        in_queue.push_back(tables[i]);
      end
    end
    wait (in_taken_count[0] - bank_taken >= case_bank_beats);
    repeat (hold_cycles) @(negedge core_clk);
    if (!burst) begin
      read_status(status);
      if (!status[RUNNING]) begin
        fail($sformatf("STATUS %h: the program ended before the tables could be offered during it", status));
      end
      foreach (tables[i]) begin
        in_queue.push_back(tables[i]);
      end
      repeat (300) @(negedge core_clk);
    end
    read_status(status);
    if (!status[RUNNING]) begin
      fail($sformatf("STATUS %h: the program ended with its outputs held", status));
    end
    if (in_taken_count[1] + in_taken_count[2] - taken_before > allowed) begin
      fail($sformatf("%0d table beats taken during a run (burst %b)", in_taken_count[1] + in_taken_count[2] - taken_before,
                     burst));
    end else if (in_taken_count[1] + in_taken_count[2] != taken_before) begin
      $display("note: one table beat right behind the in-bank beats was taken at the pins during the run");
    end
    if (in_valid && s_axis_tready) begin
      fail("s_axis_tready high for a table beat during a run");
    end

    // release; no further table beat before a STATUS read sees the end
    out_ready_mode = READY_HIGH;
    seen_running = 1;
    while (seen_running) begin
      @(negedge fab_clk);
      taken_at_start = in_taken_count[1] + in_taken_count[2] - taken_before;
      read_status(status);
      seen_running = status[RUNNING];
      if (seen_running && taken_at_start > allowed) begin
        fail($sformatf("%0d table beats taken before STATUS still read RUNNING", taken_at_start));
        seen_running = 0;
      end
    end
    wait_input_idle(4000, "table beats after the run");
    wait_outputs_done(case_limit(), "program with table beats waiting");
    check_final_status(status, mask);
    read_status(status);
    if (!status[SUB_LOADED] || (case_table_beats != 0 && !status[CNT_LOADED])) begin
      fail($sformatf("STATUS %h after the waiting tables: SUB_LOADED and CNT_LOADED expected", status));
    end
  endtask

  // A one-word out tile, held at the pins, then a STORE in every cycle into
  // the other bank. With its in-bank tile closed before START the program
  // has no reason to freeze, so STALLED must read 0 throughout, and it ends
  // with both tiles waiting to drain.
  task automatic program_end_with_tiles_held();
    logic [31:0] status;
    int          reads;

    prepare_case("held_end", 1);
    expect_case_outputs();
    in_first_seen = 0;
    out_ready_mode = READY_LOW;
    queue_beats(case_table_beats, case_bank_beats);
    wait_input_idle(case_limit(), "held_end in-bank beats");
    ahb_write(CONTROL_ADDR, 32'h1);
    reads = 0;
    do begin
      read_status(status);
      reads++;
      if (status[STALLED]) begin
        fail($sformatf("STATUS %h: STALLED with no LOAD waiting and no STORE to an undrained tile", status));
        break;
      end
    end while ((status[RUNNING] || status[WAITING]) && reads < 200);
    $display("held_end: %0d STATUS reads during the run", reads);
    wait_program_end(status, 100);
    check_final_status(status, ~32'h30);
    ahb_expect(TILES_ADDR, 32'h0C, 32'h0C, "TILES with both tiles of an ended program held");
    out_ready_mode = READY_HIGH;
    wait_outputs_done(case_limit(), "held_end after the program ended");
    note_case_banks();
  endtask

  task automatic test_backpressure();
    longint first_out;
    longint last_out;
    int     lengths [2];

    prepare_case("stallmix", 1);
    execute_case(0, READY_HIGH, 100, ALL_BITS);
    note_case_banks();
    first_out = out_first_cycle - in_first_cycle;
    last_out = out_last_cycle - in_first_cycle;
    $display("stallmix: outputs taken from %0d to %0d cycles after the first in-bank beat", first_out, last_out);

    // A hold starting in every cycle of the program, short and long, so
    // that STOREs freeze with each LOAD and GATHER at each pipeline step.
    lengths = '{4, 14};
    for (longint start = first_out - 20; start <= last_out; start++) begin
      foreach (lengths[l]) begin
        out_window_first = start;
        out_window_last = start + longint'(lengths[l]) - 1;
        execute_case(0, READY_WINDOW, 0, ALL_BITS);
        note_case_banks();
      end
    end
    $display("stallmix: %0d held reruns done", 2 * (last_out - first_out + 21));
    rerun_case(30, READY_RANDOM, 25);
    note_case_banks();
    rerun_case(10, READY_RANDOM, 70);
    note_case_banks();
    table_beats_during_run(150, 1'b0);
    note_case_banks();
    table_beats_during_run(150, 1'b1);
    note_case_banks();
    check_idle_tiles("after stallmix");
    program_end_with_tiles_held();
    check_idle_tiles("after held_end");
  endtask

  // resets
  function automatic real random_fraction_ns();
    return real'(random_below(997)) / 1000.0 * core_period_ns;
  endfunction

  task automatic drive_reset(input bit core, input bit fab, input real length_ns);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (fab) begin
      fab_rst_n = 1'b0;
    end
    fork
      begin
        #(length_ns);
        if (core) begin
          core_rst_n = 1'b1;
        end
        if (fab) begin
          fab_rst_n = 1'b1;
        end
      end
    join_none
  endtask

  // until the third rising edge of the reset pulse just started
  task automatic wait_core_reset_entered(input int resets_before);
    wait (core_reset_count != resets_before);
    while (core_low_edges < 3) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_fab_reset_entered(input int resets_before);
    wait (fab_reset_count != resets_before);
    while (fab_low_edges < 3) begin
      @(negedge fab_clk);
    end
  endtask

  // The AHB master leaves its reset with the slave: its first address
  // phase is sampled on the third fab_clk edge after fab_rst_n rises.
  task automatic wait_slave_out_of_reset();
    wait (fab_rst_n);
    @(negedge fab_clk);
    while (fab_high_edges < 2) begin
      @(negedge fab_clk);
    end
  endtask

  // fold traffic with random gaps and holds, cut by a core reset
  task automatic core_reset_mid_traffic(input int max_delay, input bit access_in_reset);
    int          resets;
    logic [31:0] data;
    bit          error;
    bit          dropped;
    bit          discard;
    int          delay;
    real         fall_ns;

    write_case_registers();
    expect_case_outputs();
    in_first_seen = 0;
    in_gap_pct = 10;
    out_ready_mode = READY_RANDOM;
    out_ready_pct = 70;
    ahb_write(CONTROL_ADDR, 32'h1);
    queue_beats(case_table_beats, case_bank_beats);
    start_poller();
    wait (in_first_seen);
    delay = random_below(max_delay);
    repeat (delay) @(negedge core_clk);
    #(random_fraction_ns());
    fall_ns = $realtime;
    resets = core_reset_count;
    drive_reset(1'b1, 1'b0, reset_min_ns);

    // once the core is in reset no beat moves
    wait_core_reset_entered(resets);
    discard = in_packet_open;
    trim_input_to_packet_end();
    $display("core reset %0d cycles into the fold: %0d beats in, %0d out, packet open %b, %0d beats left to it",
             delay, in_taken_count[0], out_received, discard, in_queue.size() + in_valid);
    out_expect.delete();
    stop_poller();

    // accesses while the core is in reset
    if (access_in_reset) begin
      if ($realtime < fall_ns + 12.0) begin
        #(fall_ns + 12.0 - $realtime);
      end
      ahb_expect(FAB_STATUS_ADDR, 32'h0, 32'h1, "FAB_STATUS during a core reset");
      ahb_read_error(STATUS_ADDR, 3'd2, "STATUS read during a core reset");
      ahb_write_error(CHALLENGE_ADDR, 32'h1, 3'd2, "CHALLENGE write during a core reset");
      ahb_read_error(CHALLENGE_ADDR, 3'd2, "CHALLENGE read during a core reset");
    end else begin

      // an access in the first fab_clk cycle after the reset
      wait (core_rst_n);
      if (fab_clk) begin
        @(negedge fab_clk);
      end
      ahb_access(1'b0, STATUS_ADDR, 3'd2, 32'h0, HTRANS_NONSEQ, error, data, dropped);
      if (!error) begin
        fail("STATUS read in the first fab_clk cycle after a core reset got OKAY before CORE_READY");
      end
    end

    // CORE_READY, then a core access at once
    for (int reads = 0; reads < 200; reads++) begin
      ahb_access(1'b0, FAB_STATUS_ADDR, 3'd2, 32'h0, HTRANS_NONSEQ, error, data, dropped);
      if (data[0] || error) begin
        break;
      end
    end
    ahb_access(1'b0, STATUS_ADDR, 3'd2, 32'h0, HTRANS_NONSEQ, error, data, dropped);
    if (error || data[9:0] != 10'h0) begin
      fail($sformatf("STATUS read right after CORE_READY: ERROR %b, data %h", error, data));
    end
    if (discard && in_queue.size() > 64) begin
      ahb_expect(TILES_ADDR, 32'h40, 32'h40, "TILES during the discard after a core reset");
    end
    wait_input_idle(20000, "rest of the interrupted packet");
    in_gap_pct = 0;
    out_ready_mode = READY_HIGH;
    bank_parity = 0;
    bank_parity_known = 1;
    if (discard) begin
      check_reset_registers(32'h0, "after the discard");
    end else begin
      ahb_expect(TILES_ADDR, 32'h0, 32'h40, "TILES after a core reset between packets");
    end
  endtask

  // a whole packet, a core reset, then the same packet offered during it
  task automatic core_reset_between_packets();
    int          resets;
    logic [31:0] status;

    queue_beats(case_table_beats, case_bank_beats);
    wait_input_idle(4000, "packet before a core reset");
    ahb_expect(TILES_ADDR, 32'h21, 32'h7F, "TILES with one closed in-bank");
    #(random_fraction_ns());
    resets = core_reset_count;
    drive_reset(1'b1, 1'b0, reset_min_ns);
    wait_core_reset_entered(resets);
    if (in_packet_open) begin
      fail("bench: packet open before a reset between packets");
    end
    queue_beats(case_table_beats, case_bank_beats);
    wait (core_rst_n);
    wait_core_ready("after a core reset between packets");
    wait_input_idle(4000, "packet after a core reset");
    check_reset_registers(32'h21, "after a packet that followed a core reset");

    write_case_registers();
    expect_case_outputs();
    in_first_seen = 0;
    ahb_write(CONTROL_ADDR, 32'h1);
    wait_outputs_done(case_limit(), "fold on a packet sent across a core reset");
    wait_program_end(status, case_limit() / 8);
    check_final_status(status, ALL_BITS);
    bank_parity = 1;
    check_idle_tiles("after a fold across a core reset");
  endtask

  // Results of nine write ports are due in the first frozen cycle of a
  // program stalled on a LOAD, and a core reset comes while it is frozen. No
  // issued cycle follows, so none of them is written, and the entries keep
  // their values across the reset. Three rounds cover all 20 entries.
  task automatic core_reset_while_frozen();
    logic [30:0]  values [20];
    logic [5:0]   targets [9];
    logic [31:0]  status;
    int           resets;

    for (int i = 0; i < entries; i++) begin
      values[i] = random_field();
    end
    load_known_entries(values);
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < 9; n++) begin
        targets[n] = 6'((9 * round + n) % entries);
      end
      ahb_write(PROGRAM_ADDR, 32'h0008_0000);
      ahb_write(LOOP_ADDR, 32'h1);
      write_bundle(0, mac_slot(0, 6'd0, 6'd1, ZERO_OPERAND, targets[0]) | mac_slot(1, 6'd2, 6'd3, 6'd4, targets[1])
                      | mac_slot(2, 6'd5, 6'd6, 6'd7, targets[2]));
      write_bundle(1, '0);
      write_bundle(2, '0);
      write_bundle(3, gather_slot(round[0], round[1], targets[5], targets[6], targets[7], targets[8]));
      write_bundle(4, addsub_slot(0, 1'b0, 6'd8, 6'd9, targets[3]) | addsub_slot(1, 1'b1, 6'd10, 6'd11, targets[4]));
      write_bundle(5, '0);
      write_bundle(6, '0);
      write_bundle(7, '0);
      write_bundle(8, load_slot(6'd12, 6'd13));
      ahb_write(CONTROL_ADDR, 32'h1);
      wait_status_bit(STALLED, 1'b1, 40, status);
      if (!status[RUNNING]) begin
        fail($sformatf("STATUS %h with a LOAD waiting for a tile: RUNNING and STALLED expected", status));
      end
      repeat (random_below(20)) @(negedge core_clk);
      #(random_fraction_ns());
      resets = core_reset_count;
      drive_reset(1'b1, 1'b0, reset_min_ns);
      wait_core_reset_entered(resets);
      wait (core_rst_n);
      wait_core_ready("after a core reset of a frozen program");
    end
    bank_parity = 0;
    bank_parity_known = 1;
    ahb_write(LOOP_ADDR, 32'h1);
    check_entries(values, "after core resets of frozen programs");
    check_status_fields(32'h8, 32'h3FF, "after the entry check");
  endtask

  // In test mode the reset synchroniser is bypassed, so the core is in
  // reset from the first core_clk edge after the pin falls, where
  // s_axis_tready must already be low.
  task automatic core_reset_in_test_mode();
    @(negedge core_clk);
    test_mode = 1'b1;
    repeat (4) @(negedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b0;
    @(negedge core_clk);
    if (s_axis_tready) begin
      fail("s_axis_tready high one core_clk edge into a core reset in test mode");
    end
    #(reset_min_ns);
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    test_mode = 1'b0;
    wait_core_ready("after a core reset in test mode");
    check_reset_registers(32'h0, "after a core reset in test mode");
    bank_parity = 0;
    bank_parity_known = 1;
  endtask

  task automatic test_reset_core();
    prepare_case("fold_4096", 1);
    core_reset_mid_traffic(3000, 1'b1);
    core_reset_mid_traffic(9000, 1'b0);

    // bundles survive a core reset, so no reload
    read_case("fold_4096");
    write_case_registers();
    execute_case(5, READY_RANDOM, 80, ALL_BITS);
    note_case_banks();

    prepare_case("fold_64", 1);
    core_reset_between_packets();
    core_reset_while_frozen();
    core_reset_in_test_mode();
    run_case("fold_64", 1, 0, READY_HIGH, 100);
  endtask

  // fab reset during a run and while idle
  task automatic fab_reset_during_run(input int max_delay, input int first_access);
    logic [31:0] status;
    logic [31:0] data;
    bit          error;
    bit          dropped;
    int          delay;

    expect_case_outputs();
    in_first_seen = 0;
    in_gap_pct = 5;
    out_ready_mode = READY_RANDOM;
    out_ready_pct = 85;
    ahb_write(CONTROL_ADDR, 32'h1);
    queue_beats(case_table_beats, case_bank_beats);
    start_poller();
    wait (in_first_seen);
    delay = random_below(max_delay);
    repeat (delay) @(negedge core_clk);
    #(random_fraction_ns());
    drive_reset(1'b0, 1'b1, reset_min_ns);
    stop_poller();

    // first access after the slave leaves reset
    wait_slave_out_of_reset();
    case (first_access)
      0: begin
        ahb_access(1'b0, ID_ADDR, 3'd2, 32'h0, HTRANS_NONSEQ, error, data, dropped);
        if (error || data != ID_VALUE) begin
          fail($sformatf("ID read in the first cycle after a fab reset: ERROR %b, data %h", error, data));
        end
      end
      1: begin
        ahb_access(1'b0, STATUS_ADDR, 3'd2, 32'h0, HTRANS_NONSEQ, error, data, dropped);
        if (error || (!data[RUNNING] && !data[DONE])) begin
          fail($sformatf("STATUS read in the first cycle after a fab reset: ERROR %b, data %h", error, data));
        end
      end
      default: begin
        ahb_access(1'b1, CHALLENGE_ADDR + 12'h8, 3'd2, ~case_regs[4], HTRANS_NONSEQ, error, data, dropped);
        ahb_access(1'b0, CHALLENGE_ADDR + 12'h8, 3'd2, 32'h0, HTRANS_NONSEQ, error, data, dropped);
        if (error || (data & CHALLENGE_MASK) != (case_regs[4] & CHALLENGE_MASK)) begin
          fail($sformatf("CHALLENGE 2 after a write in the first cycle after a fab reset: ERROR %b, data %h",
                         error, data));
        end
      end
    endcase
    $display("fab reset %0d cycles into the fold, %0d background reads", delay, poll_count);

    wait_input_idle(case_limit(), "fold across a fab reset");
    wait_outputs_done(case_limit(), "fold across a fab reset");
    wait_program_end(status, case_limit() / 8);
    check_final_status(status, ALL_BITS);
    note_case_banks();
    in_gap_pct = 0;
    out_ready_mode = READY_HIGH;
    check_case_registers("after a fab reset");
  endtask

  task automatic fab_reset_idle();
    int          resets;
    logic [31:0] data;
    bit          error;
    bit          dropped;

    #(random_fraction_ns());
    resets = fab_reset_count;
    drive_reset(1'b0, 1'b1, reset_min_ns);

    // transfers during the reset are ignored with a zero-wait OKAY
    wait_fab_reset_entered(resets);
    ahb_follows_reset = 0;
    ahb_access(1'b1, CHALLENGE_ADDR + 12'h1C, 3'd2, ~case_regs[9], HTRANS_NONSEQ, error, data, dropped);
    if (error) begin
      fail("write during a fab reset got ERROR, OKAY expected");
    end
    ahb_access(1'b1, CONTROL_ADDR, 3'd2, 32'h1, HTRANS_NONSEQ, error, data, dropped);
    ahb_follows_reset = 1;
    ahb_bus_idle();

    // first access after the reset writes a core register
    wait_slave_out_of_reset();
    ahb_access(1'b1, LOOP_ADDR, 3'd2, case_regs[1] ^ 32'h5, HTRANS_NONSEQ, error, data, dropped);
    ahb_access(1'b0, LOOP_ADDR, 3'd2, 32'h0, HTRANS_NONSEQ, error, data, dropped);
    if (error || (data & LOOP_MASK) != ((case_regs[1] ^ 32'h5) & LOOP_MASK)) begin
      fail($sformatf("LOOP written in the first cycle after a fab reset reads %h", data));
    end
    ahb_write(LOOP_ADDR, case_regs[1]);
    check_case_registers("after a fab reset while idle");
    check_status_fields(case_regs[13], 32'h3FF, "after a fab reset while idle");
  endtask

  task automatic test_reset_fab();
    prepare_case("fold_4096", 1);
    fab_reset_during_run(10000, 0);
    fab_reset_idle();
    fab_reset_during_run(10000, 1);
    fab_reset_during_run(10000, 2);
  endtask

  // both resets from a random point of a fold
  task automatic both_resets_mid_traffic(input int max_delay);
    int resets;
    int delay;

    write_case_registers();
    expect_case_outputs();
    in_first_seen = 0;
    in_gap_pct = random_below(30);
    out_ready_mode = READY_RANDOM;
    out_ready_pct = 40 + random_below(60);
    ahb_write(CONTROL_ADDR, 32'h1);
    queue_beats(case_table_beats, case_bank_beats);
    start_poller();
    wait (in_first_seen);
    delay = random_below(max_delay);
    repeat (delay) @(negedge core_clk);
    #(random_fraction_ns());
    resets = core_reset_count;
    drive_reset(1'b1, 1'b1, reset_min_ns);

    // the streamer is reset with the engine
    in_drop = 1;
    stop_poller();
    wait_core_reset_entered(resets);
    $display("both resets %0d cycles into the fold: %0d beats in, %0d out, packet open %b",
             delay, in_taken_count[0], out_received, in_packet_open);
    out_expect.delete();
    in_packet_open = 0;
    in_gap_pct = 0;
    out_ready_mode = READY_HIGH;
    wait_slave_out_of_reset();
    wait_core_ready("after both resets");
    check_reset_registers(32'h0, "after both resets");
    bank_parity = 0;
    bank_parity_known = 1;
  endtask

  task automatic test_reset_both();
    prepare_case("fold_4096", 1);
    both_resets_mid_traffic(8000);
    run_case("fold_64", 1, 0, READY_HIGH, 100);
    note_case_banks();
    check_idle_tiles("after both resets and a fold");
    both_resets_mid_traffic(300);
    run_case("fold_64", 1, 10, READY_RANDOM, 70);
    note_case_banks();
    check_idle_tiles("after both resets and a second fold");
  endtask

  // one reset in one cycle of an AHB access to a core register
  task automatic crossing_iteration(input bit fab_side, input int kind, input int offset);
    logic [31:0]  values [8];
    logic [31:0]  data;
    logic [31:0]  new_value;
    logic [255:0] old_bundle;
    logic [255:0] new_bundle;
    logic [255:0] read_bundle;
    bit           error;
    bit           dropped;
    bit           done_before;
    int           target;
    int           other;
    int           bundle;
    int           lead;
    real          assert_ns;
    real          done_ns;

    for (int k = 0; k < challenges; k++) begin
      values[k] = random_word() & CHALLENGE_MASK;
      ahb_write(CHALLENGE_ADDR + 12'(4 * k), values[k]);
    end
    target = random_below(8);
    new_value = (values[target] ^ (random_word() | 32'h100)) & CHALLENGE_MASK;
    bundle = 56 + random_below(8);
    old_bundle = {random_word(), random_word(), random_word(), random_word(),
                  random_word(), random_word(), random_word(), random_word()};
    new_bundle = {random_word(), random_word(), random_word(), random_word(),
                  random_word(), random_word(), random_word(), random_word()};
    if (kind == 1) begin
      for (int j = 0; j < bundle_words; j++) begin
        ahb_write(BUNDLE_ADDR + 12'(32 * bundle + 4 * j), old_bundle[32 * j +: 32]);
      end
      for (int j = 0; j < bundle_words - 1; j++) begin
        ahb_write(BUNDLE_ADDR + 12'(32 * bundle + 4 * j), new_bundle[32 * j +: 32]);
      end
    end

    // the access, with the reset falling in one of its cycles, or a few
    // cycles before it, which the access then waits for
    @(negedge fab_clk);
    lead = (offset < 0) ? 4 : 0;
    assert_ns = $realtime + real'(lead) * fab_period_ns + fab_period_ns / 2.0 + 0.05 + random_fraction_ns() / 4.0
                + real'(offset) * (fab_side ? fab_period_ns : core_period_ns);
    fork
      begin
        if (assert_ns > $realtime) begin
          #(assert_ns - $realtime);
        end
        drive_reset(!fab_side, fab_side, reset_min_ns);
      end
    join_none
    repeat (lead) @(negedge fab_clk);
    case (kind)
      0: ahb_access(1'b1, CHALLENGE_ADDR + 12'(4 * target), 3'd2, new_value, HTRANS_NONSEQ, error, data, dropped);
      1: ahb_access(1'b1, BUNDLE_ADDR + 12'(32 * bundle + 28), 3'd2, new_bundle[255:224], HTRANS_NONSEQ, error, data,
                    dropped);
      default: ahb_access(1'b0, CHALLENGE_ADDR + 12'(4 * target), 3'd2, 32'h0, HTRANS_NONSEQ, error, data, dropped);
    endcase
    done_ns = $realtime + fab_period_ns / 2.0;
    done_before = !dropped && done_ns < assert_ns;
    ahb_bus_idle();

    // recovery
    if (assert_ns > $realtime) begin
      #(assert_ns - $realtime + 0.01);
    end
    wait (fab_rst_n && core_rst_n);
    if (fab_side) begin
      wait_slave_out_of_reset();
    end else begin
      wait_core_ready("after a core reset in an access");
    end

    // the access itself
    if (done_before && error) begin
      fail($sformatf("access kind %0d finished with ERROR before any reset", kind));
    end
    if (kind == 2 && !fab_side && !dropped && !error && (data & CHALLENGE_MASK) != values[target]) begin
      fail($sformatf("CHALLENGE read cut by a core reset returned %h with OKAY, %h expected", data, values[target]));
    end

    // registers after it, done once or not at all
    for (int k = 0; k < challenges; k++) begin
      ahb_read(CHALLENGE_ADDR + 12'(4 * k), data);
      data = data & CHALLENGE_MASK;
      if (!fab_side) begin
        if (data != 32'h0) begin
          fail($sformatf("CHALLENGE %0d reads %h after a core reset", k, data));
        end
      end else if (k != target || kind != 0) begin
        if (data != values[k]) begin
          fail($sformatf("CHALLENGE %0d reads %h after a fab reset in access kind %0d, %h expected",
                         k, data, kind, values[k]));
        end
      end else if (data != values[k] && data != new_value) begin
        fail($sformatf("CHALLENGE %0d reads %h after a fab reset in its write, %h or %h expected",
                       k, data, values[k], new_value));
      end else if (done_before && !error && data != new_value) begin
        fail($sformatf("CHALLENGE %0d write completed before the reset but reads %h", k, data));
      end
    end
    if (kind == 1) begin
      for (int j = 0; j < bundle_words; j++) begin
        ahb_read(BUNDLE_ADDR + 12'(32 * bundle + 4 * j), read_bundle[32 * j +: 32]);
      end
      if (read_bundle != old_bundle && read_bundle != new_bundle) begin
        fail($sformatf("bundle %0d after a reset in its write: %h, neither old %h nor new %h",
                       bundle, read_bundle, old_bundle, new_bundle));
      end else if (done_before && !error && read_bundle != new_bundle) begin
        fail($sformatf("bundle %0d write completed before the reset but was not written", bundle));
      end
    end

    // later accesses are whole
    other = (target + 1 + random_below(7)) % 8;
    new_value = random_word() & CHALLENGE_MASK;
    ahb_write(CHALLENGE_ADDR + 12'(4 * other), new_value);
    ahb_expect(CHALLENGE_ADDR + 12'(4 * other), new_value, CHALLENGE_MASK, "CHALLENGE after a reset in an access");
    ahb_expect(ID_ADDR, ID_VALUE, ALL_BITS, "ID after a reset in an access");
  endtask

  task automatic test_reset_crossing();
    for (int kind = 0; kind < crossing_kinds; kind++) begin
      for (int offset = 0; offset < fab_offsets; offset++) begin
        crossing_iteration(1'b1, kind, offset);
      end
      for (int offset = -core_lead_offsets; offset < core_offsets; offset++) begin
        crossing_iteration(1'b0, kind, offset);
      end
    end
    check_status_fields(32'h0, 32'h3FF, "after the crossing sweep");
    check_idle_tiles("after the crossing sweep");
  endtask

  // Each test runs in its own process, which keeps the generated code of
  // one process to a size that compiles quickly.
  int    test_index = -1;
  bit    test_done = 0;
  string test_known [$] = '{"workload", "fold_small", "gather", "collide", "errors", "backpressure",
                            "reset_core", "reset_fab", "reset_both", "reset_crossing", "regfile"};

  initial begin
    wait (test_index == 0);
    test_workload();
    test_done = 1;
  end

  initial begin
    wait (test_index == 1);
    test_fold_small();
    test_done = 1;
  end

  initial begin
    wait (test_index == 2);
    test_gather();
    test_done = 1;
  end

  initial begin
    wait (test_index == 3);
    test_collide();
    test_done = 1;
  end

  initial begin
    wait (test_index == 4);
    test_errors();
    test_done = 1;
  end

  initial begin
    wait (test_index == 5);
    test_backpressure();
    test_done = 1;
  end

  initial begin
    wait (test_index == 6);
    test_reset_core();
    test_done = 1;
  end

  initial begin
    wait (test_index == 7);
    test_reset_fab();
    test_done = 1;
  end

  initial begin
    wait (test_index == 8);
    test_reset_both();
    test_done = 1;
  end

  initial begin
    wait (test_index == 9);
    test_reset_crossing();
    test_done = 1;
  end

  initial begin
    wait (test_index == 10);
    test_regfile();
    test_done = 1;
  end

  initial begin
    int index;

    power_on_reset();
    index = -1;
    foreach (test_known[i]) begin
      if (test_known[i] == test_name) begin
        index = i;
      end
    end
    if (index < 0) begin
      stop_bench($sformatf("unknown test %s", test_name));
    end
    test_index = index;
    wait (test_done);
    repeat (200) @(negedge core_clk);
    if (out_expect.size() != 0) begin
      fail($sformatf("%0d expected stream-out beats never came", out_expect.size()));
    end
    finish_bench();
  end

endmodule
