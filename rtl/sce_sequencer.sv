// Sequencer of the compute side. It walks the program as prologue, kernel
// repeated N + S - 1 times and epilogue, fetches one bundle a cycle from the
// bundle SRAM, and passes each bundle's pass flags down to decode so that a
// kernel slot of stage s issues only in passes s to N-1+s. It holds the run
// state, the sticky status and the freeze register, stops the program on an
// abort or a LOAD past a short tile, and ends it eight issued cycles after
// the last bundle issued. All of its flops are on the free-running clock and
// hold while frozen.
module sce_sequencer
  import sce_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  // program control
  input  logic          start,
  input  logic          abort,
  input  logic [5:0]    kstart,
  input  logic [5:0]    kend,
  input  logic [5:0]    pend,
  input  logic [1:0]    stages,
  input  logic          needs_tables,
  input  logic [15:0]   loop_count,
  input  logic          sub_loaded,
  input  logic          cnt_loaded,

  // stall check from decode
  input  logic          stall_request,
  input  logic          error_request,
  input  logic          release_ok,

  // status
  output logic          running,
  output logic          waiting,
  output logic          stalled,
  output logic          done,
  output logic          error,
  output logic          aborted,
  output logic [1:0]    errcode,
  output logic          flush,

  // pipeline control
  output logic          run_en,
  output logic          stopping,

  // bundle SRAM
  input  logic          hb_en,
  input  logic          hb_we,
  input  logic [5:0]    hb_addr,
  input  logic [255:0]  hb_wdata,
  output logic          bram_ce,
  output logic          bram_we,
  output logic [5:0]    bram_addr,
  output logic [255:0]  bram_wdata,

  // bundle in D
  output logic          d_valid,
  output logic          d_kernel,
  output logic [3:0]    d_enable,
  output logic [3:0]    d_final
);

  localparam logic [1:0] PROLOGUE = 2'd0;
  localparam logic [1:0] KERNEL = 2'd1;
  localparam logic [1:0] EPILOGUE = 2'd2;

  logic freeze;
  logic stop_abort;
  logic drain;
  logic [2:0] drain_count;

  // F stage
  logic        f_valid;
  logic [1:0]  f_phase;
  logic [5:0]  f_pc;
  logic [16:0] f_pass;

  // R stage
  logic r_valid;
  logic r_last;
  logic d_last;

  // program shape
  logic [16:0] passes;
  logic        kernel_empty;
  logic        has_prologue;
  logic        has_epilogue;
  logic        program_ok;
  logic        tables_ready;

  assign passes = {1'b0, loop_count} + 17'(stages);
  assign kernel_empty = (passes == 17'd0);
  assign has_prologue = (kstart != 6'd0);
  assign has_epilogue = (kend != pend);
  assign program_ok = (kstart <= kend) && (kend <= pend);
  assign tables_ready = sub_loaded && cnt_loaded;

  // start, stop and end
  logic idle;
  logic start_taken;
  logic launch;
  logic begin_wait;
  logic abort_wait;
  logic abort_run;
  logic error_stop;
  logic stop_now;
  logic issue;
  logic finish;

  assign idle = !running && !waiting;
  assign start_taken = start && idle;
  assign launch = (start_taken && program_ok && (!needs_tables || tables_ready)) || (waiting && tables_ready && !abort);
  assign begin_wait = start_taken && program_ok && needs_tables && !tables_ready;
  assign abort_wait = waiting && abort;
  assign abort_run = running && abort && !stopping;
  assign error_stop = run_en && !stopping && error_request;
  assign stop_now = abort_run || error_stop;
  assign issue = r_valid && run_en && !stopping;
  assign finish = drain && run_en && !stopping && (drain_count == 3'd7) && !abort_run;

  assign stalled = freeze;

  // run state
  logic running_next;
  logic waiting_next;
  logic freeze_next;

  always_comb begin
    running_next = running;
    waiting_next = waiting;
    if (launch) begin
      running_next = 1'b1;
      waiting_next = 1'b0;
    end else if (begin_wait) begin
      waiting_next = 1'b1;
    end else if (abort_wait) begin
      waiting_next = 1'b0;
    end else if (stopping || finish) begin
      running_next = 1'b0;
    end
  end

  // freeze register
  always_comb begin
    if (stop_now || stopping) begin
      freeze_next = 1'b0;
    end else if (freeze) begin
      freeze_next = !release_ok;
    end else begin
      freeze_next = run_en && stall_request;
    end
  end

  // run_en (running and not frozen) enables every compute flop and clock
  // gate, so we register it from the next state to start its fanout at a flop
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      waiting <= 1'b0;
      freeze <= 1'b0;
      run_en <= 1'b0;
    end else begin
      running <= running_next;
      waiting <= waiting_next;
      freeze <= freeze_next;
      run_en <= running_next && !freeze_next;
    end
  end

  // A stop is taken at the end of the cycle that sees it. The next cycle
  // still writes the results that land in it, issues nothing and clears
  // every valid, and the run ends after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      stopping <= 1'b0;
      stop_abort <= 1'b0;
    end else begin
      stopping <= stop_now;
      if (stop_now) begin
        stop_abort <= abort_run;
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      error <= 1'b0;
      aborted <= 1'b0;
      errcode <= 2'd0;
      flush <= 1'b0;
    end else begin
      flush <= stopping || abort_wait;
      if (start_taken) begin
        done <= 1'b0;
        aborted <= 1'b0;
        error <= !program_ok;
        errcode <= program_ok ? 2'd0 : ERR_PROGRAM;
      end else if (finish) begin
        done <= 1'b1;
      end else if (abort_wait || (stopping && stop_abort)) begin
        aborted <= 1'b1;
      end else if (stopping) begin
        error <= 1'b1;
        errcode <= ERR_SHORT_TILE;
      end
    end
  end

  // first bundle after the prologue and after the kernel
  logic       after_kernel_valid;
  logic [1:0] after_kernel_phase;
  logic [5:0] after_kernel_pc;
  logic       after_prologue_valid;
  logic [1:0] after_prologue_phase;
  logic [5:0] after_prologue_pc;
  logic       first_valid;
  logic [1:0] first_phase;
  logic [5:0] first_pc;

  assign after_kernel_valid = has_epilogue;
  assign after_kernel_phase = EPILOGUE;
  assign after_kernel_pc = kend + 6'd1;
  assign after_prologue_valid = !kernel_empty || after_kernel_valid;
  assign after_prologue_phase = kernel_empty ? after_kernel_phase : KERNEL;
  assign after_prologue_pc = kernel_empty ? after_kernel_pc : kstart;
  assign first_valid = has_prologue || after_prologue_valid;
  assign first_phase = has_prologue ? PROLOGUE : after_prologue_phase;
  assign first_pc = has_prologue ? 6'd0 : after_prologue_pc;

  // next bundle
  logic        next_valid;
  logic [1:0]  next_phase;
  logic [5:0]  next_pc;
  logic [16:0] next_pass;
  logic [16:0] pass_plus_one;
  logic [5:0]  pc_plus_one;

  assign pass_plus_one = f_pass + 17'd1;
  assign pc_plus_one = f_pc + 6'd1;

  always_comb begin
    next_valid = 1'b1;
    next_phase = f_phase;
    next_pc = pc_plus_one;
    next_pass = f_pass;
    case (f_phase)
      PROLOGUE: begin
        if (pc_plus_one == kstart) begin
          next_valid = after_prologue_valid;
          next_phase = after_prologue_phase;
          next_pc = after_prologue_pc;
        end
      end
      KERNEL: begin
        if (f_pc == kend) begin
          if (pass_plus_one == passes) begin
            next_valid = after_kernel_valid;
            next_phase = after_kernel_phase;
            next_pc = after_kernel_pc;
          end else begin
            next_pc = kstart;
            next_pass = pass_plus_one;
          end
        end
      end
      default: begin
        if (f_pc == pend) begin
          next_valid = 1'b0;
        end
      end
    endcase
  end

  // stage enables and final passes of the bundle in F
  logic [3:0] f_enable;
  logic [3:0] f_final;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      f_enable[s] = (f_pass >= 17'(s)) && (f_pass < {1'b0, loop_count} + 17'(s));
      f_final[s] = (pass_plus_one == {1'b0, loop_count} + 17'(s));
    end
  end

  // F, D and R valids
  always_ff @(posedge clk) begin
    if (rst) begin
      f_valid <= 1'b0;
      f_phase <= PROLOGUE;
      f_pc <= 6'd0;
      f_pass <= 17'd0;
      d_valid <= 1'b0;
      r_valid <= 1'b0;
    end else if (launch) begin
      f_valid <= first_valid;
      f_phase <= first_phase;
      f_pc <= first_pc;
      f_pass <= 17'd0;
    end else if (run_en) begin
      if (stopping) begin
        f_valid <= 1'b0;
        d_valid <= 1'b0;
        r_valid <= 1'b0;
      end else begin
        if (f_valid) begin
          f_valid <= next_valid;
          f_phase <= next_phase;
          f_pc <= next_pc;
          f_pass <= next_pass;
        end
        d_valid <= f_valid;
        r_valid <= d_valid;
      end
    end
  end

  // D and R flags
  always_ff @(posedge clk) begin
    if (run_en) begin
      d_kernel <= (f_phase == KERNEL);
      d_enable <= f_enable;
      d_final <= f_final;
      d_last <= !next_valid;
      r_last <= d_last;
    end
  end

  // drain after the last bundle
  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= 1'b0;
      drain_count <= 3'd0;
    end else if (launch) begin
      drain <= !first_valid;
      drain_count <= 3'd0;
    end else if (run_en) begin
      if (stopping || finish) begin
        drain <= 1'b0;
      end else if (issue && r_last) begin
        drain <= 1'b1;
        drain_count <= 3'd0;
      end else if (drain) begin
        drain_count <= drain_count + 3'd1;
      end
    end
  end

  // bundle SRAM, shared with the host while idle
  assign bram_ce = running ? (f_valid && run_en && !stopping) : hb_en;
  assign bram_we = !running && hb_we;
  assign bram_addr = running ? f_pc : hb_addr;
  assign bram_wdata = hb_wdata;

endmodule
