// Core half of the host crossing and the core-domain registers. We act on a
// request once the synchronised req is high, and after a core reset only once
// req has been seen low. The held address and data are copied and the access
// is done, then ack rises with the read data and the error flag already held,
// and it falls when req is seen low again. Program writes during a run or a
// wait, and bundle reads then, get an error and change nothing.
module sce_host_core (
  input  logic         clk,
  input  logic         rst,

  // crossing from the fab side
  input  logic         cross_req,
  input  logic [9:0]   cross_addr,
  input  logic         cross_write,
  input  logic [31:0]  cross_wdata,
  output logic         cross_ack,
  output logic [31:0]  cross_rdata,
  output logic         cross_error,
  output logic         core_ready,

  // program control
  output logic         start,
  output logic         abort,
  output logic [5:0]   kstart,
  output logic [5:0]   kend,
  output logic [5:0]   pend,
  output logic [1:0]   stages,
  output logic         needs_tables,
  output logic         out_dest,
  output logic [15:0]  loop_count,
  output logic [247:0] challenges,
  output logic         clear_sub,
  output logic         clear_cnt,

  // status
  input  logic         running,
  input  logic         waiting,
  input  logic         stalled,
  input  logic         done,
  input  logic         error,
  input  logic         aborted,
  input  logic [1:0]   errcode,
  input  logic         sub_loaded,
  input  logic         cnt_loaded,
  input  logic [1:0]   inb_held,
  input  logic [1:0]   obank_closed,
  input  logic         ld_bank,
  input  logic         fill_bank,
  input  logic         discard,

  // bundle SRAM
  output logic         hb_en,
  output logic         hb_we,
  output logic [5:0]   hb_addr,
  output logic [255:0] hb_wdata,
  input  logic [255:0] bram_rdata
);

  // register word addresses (byte address / 4)
  localparam logic [8:0] ADDR_CONTROL = 9'h004;
  localparam logic [8:0] ADDR_STATUS  = 9'h005;
  localparam logic [8:0] ADDR_PROGRAM = 9'h006;
  localparam logic [8:0] ADDR_LOOP    = 9'h007;
  localparam logic [8:0] ADDR_TABLES  = 9'h010;
  localparam logic [8:0] ADDR_TILES   = 9'h011;

  localparam logic [2:0] STATE_IDLE   = 3'd0;
  localparam logic [2:0] STATE_ACCESS = 3'd1;
  localparam logic [2:0] STATE_READ   = 3'd2;
  localparam logic [2:0] STATE_RESULT = 3'd3;
  localparam logic [2:0] STATE_ACK    = 3'd4;

  logic           req_sync;
  logic           armed_q;
  logic [2:0]     state_q;
  logic           ack_q;
  logic           ready_q;
  logic [9:0]     addr_q;
  logic           write_q;
  logic [31:0]    wdata_q;
  logic [31:0]    rdata_q;
  logic           error_q;

  logic [5:0]     kstart_q;
  logic [5:0]     kend_q;
  logic [5:0]     pend_q;
  logic [1:0]     stages_q;
  logic           needs_tables_q;
  logic           out_dest_q;
  logic [15:0]    loop_q;
  logic [7:0][30:0] challenge_q;
  logic [6:0][31:0] staged_q;
  logic           start_q;
  logic           abort_q;
  logic           clear_sub_q;
  logic           clear_cnt_q;
  logic           write_program_q;
  logic           write_loop_q;
  logic [7:0]     write_challenge_q;
  logic [6:0]     write_staged_q;
  logic           bundle_en_q;
  logic           bundle_we_q;

  logic           access;
  logic           busy;
  logic           is_bundle;
  logic           is_program;
  logic           is_loop;
  logic           is_challenge;
  logic           locked;
  logic           write_ok;
  logic [2:0]     word;
  logic [31:0]    register_rdata;
  logic [31:0]    bundle_rdata;

  // request synchroniser
  // It has no reset, because after a core reset we wait to see req low, and
  // that needs the true level of req.
  sce_sync_bit u_req_sync (
    .clk(clk),
    .rst(1'b0),
    .d  (cross_req),
    .q  (req_sync)
  );

  // decode
  assign access       = (state_q == STATE_ACCESS);
  assign busy         = running | waiting;
  assign is_bundle    = addr_q[9];
  assign is_program   = ~is_bundle & (addr_q[8:0] == ADDR_PROGRAM);
  assign is_loop      = ~is_bundle & (addr_q[8:0] == ADDR_LOOP);
  assign is_challenge = ~is_bundle & (addr_q[8:3] == 6'h01);
  assign locked       = busy & (is_bundle | (write_q & (is_program | is_loop | is_challenge)));
  assign write_ok     = access & write_q & ~locked;
  assign word         = addr_q[2:0];

  // handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= STATE_IDLE;
      ack_q   <= 1'b0;
      armed_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      if (~req_sync) begin
        armed_q <= 1'b1;
      end
      case (state_q)
        STATE_IDLE: begin
          if (armed_q & req_sync) begin
            state_q <= STATE_ACCESS;
          end
        end
        STATE_ACCESS: begin
          if (is_bundle & ~write_q & ~locked) begin
            state_q <= STATE_READ;
          end else begin
            ack_q   <= 1'b1;
            state_q <= STATE_ACK;
          end
        end
        STATE_READ: begin
          state_q <= STATE_RESULT;
        end
        STATE_RESULT: begin
          ack_q   <= 1'b1;
          state_q <= STATE_ACK;
        end
        default: begin
          if (~req_sync) begin
            ack_q   <= 1'b0;
            state_q <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // held copies and results
  always_ff @(posedge clk) begin
    if ((state_q == STATE_IDLE) & armed_q & req_sync) begin
      addr_q  <= cross_addr;
      write_q <= cross_write;
      wdata_q <= cross_wdata;
    end
    if (access) begin
      rdata_q <= (write_q | locked) ? 32'd0 : register_rdata;
      error_q <= locked;
    end
    if (state_q == STATE_RESULT) begin
      rdata_q <= bundle_rdata;
      error_q <= 1'b0;
    end
  end

  assign cross_ack   = ack_q;
  assign cross_rdata = rdata_q;
  assign cross_error = error_q;
  assign core_ready  = ready_q;

  // read data
  always_comb begin
    register_rdata = 32'd0;
    if (is_challenge) begin
      register_rdata = {1'b0, challenge_q[addr_q[2:0]]};
    end else if (~is_bundle) begin
      case (addr_q[8:0])
        ADDR_STATUS:  register_rdata = {22'd0, errcode, aborted, waiting, cnt_loaded, sub_loaded, done, error, stalled, running};
        ADDR_PROGRAM: register_rdata = {2'd0, out_dest_q, needs_tables_q, 2'd0, stages_q, 2'd0, pend_q, 2'd0, kend_q, 2'd0, kstart_q};
        ADDR_LOOP:    register_rdata = {16'd0, loop_q};
        ADDR_TILES:   register_rdata = {25'd0, discard, fill_bank, ld_bank, obank_closed, inb_held};
        default:      register_rdata = 32'd0;
      endcase
    end
  end

  always_comb begin
    bundle_rdata = 32'd0;
    for (int j = 0; j < 8; j++) begin
      if (word == j[2:0]) begin
        bundle_rdata = bram_rdata[32*j +: 32];
      end
    end
  end

  // write strobes
  // The access cycle only decodes, and we write the registers in the next
  // cycle from these strobes to keep the address decode off the wide enables.
  // wdata_q holds until the next request is copied.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_program_q   <= 1'b0;
      write_loop_q      <= 1'b0;
      write_challenge_q <= 8'd0;
      write_staged_q    <= 7'd0;
      bundle_en_q       <= 1'b0;
      bundle_we_q       <= 1'b0;
    end else begin
      write_program_q <= write_ok & is_program;
      write_loop_q    <= write_ok & is_loop;
      for (int k = 0; k < 8; k++) begin
        write_challenge_q[k] <= write_ok & is_challenge & (word == k[2:0]);
      end
      for (int j = 0; j < 7; j++) begin
        write_staged_q[j] <= write_ok & is_bundle & (word == j[2:0]);
      end
      bundle_en_q <= access & is_bundle & ~locked & (~write_q | (word == 3'd7));
      bundle_we_q <= write_q;
    end
  end

  // program registers
  always_ff @(posedge clk) begin
    if (rst) begin
      kstart_q       <= 6'd0;
      kend_q         <= 6'd0;
      pend_q         <= 6'd0;
      stages_q       <= 2'd0;
      needs_tables_q <= 1'b0;
      out_dest_q     <= 1'b0;
      loop_q         <= 16'd0;
      challenge_q    <= '0;
    end else begin
      if (write_program_q) begin
        kstart_q       <= wdata_q[5:0];
        kend_q         <= wdata_q[13:8];
        pend_q         <= wdata_q[21:16];
        stages_q       <= wdata_q[25:24];
        needs_tables_q <= wdata_q[28];
        out_dest_q     <= wdata_q[29];
      end
      if (write_loop_q) begin
        loop_q <= wdata_q[15:0];
      end
      for (int k = 0; k < 8; k++) begin
        if (write_challenge_q[k]) begin
          challenge_q[k] <= wdata_q[30:0];
        end
      end
    end
  end

  // command pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      start_q     <= 1'b0;
      abort_q     <= 1'b0;
      clear_sub_q <= 1'b0;
      clear_cnt_q <= 1'b0;
    end else begin
      start_q     <= write_ok & ~is_bundle & (addr_q[8:0] == ADDR_CONTROL) & wdata_q[0];
      abort_q     <= write_ok & ~is_bundle & (addr_q[8:0] == ADDR_CONTROL) & wdata_q[1];
      clear_sub_q <= write_ok & ~is_bundle & (addr_q[8:0] == ADDR_TABLES) & wdata_q[0];
      clear_cnt_q <= write_ok & ~is_bundle & (addr_q[8:0] == ADDR_TABLES) & wdata_q[1];
    end
  end

  assign start     = start_q;
  assign abort     = abort_q;
  assign clear_sub = clear_sub_q;
  assign clear_cnt = clear_cnt_q;

  assign kstart       = kstart_q;
  assign kend         = kend_q;
  assign pend         = pend_q;
  assign stages       = stages_q;
  assign needs_tables = needs_tables_q;
  assign out_dest     = out_dest_q;
  assign loop_count   = loop_q;
  assign challenges   = challenge_q;

  // bundle window
  // Words 0 to 6 are staged, and word 7 writes the whole bundle.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 7; j++) begin
      if (write_staged_q[j]) begin
        staged_q[j] <= wdata_q;
      end
    end
  end

  assign hb_en    = bundle_en_q;
  assign hb_we    = bundle_we_q;
  assign hb_addr  = addr_q[8:3];
  assign hb_wdata = {wdata_q, staged_q};

endmodule
