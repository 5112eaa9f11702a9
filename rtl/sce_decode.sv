// Decode stage of the compute pipeline. It turns the bundle in D into the
// one-hot read, bypass, challenge and write selects that the register file
// registers for the next cycle, so that R is only an AND-OR tree. Destination
// entries and valids of every write port travel down a pipeline here, and the
// write port priority is resolved on them. It also checks the bundle's LOAD and
// STORE against the tile flags and asks the sequencer to freeze or to stop.
module sce_decode
  import sce_pkg::*;
#(
  parameter int NUM_REGS = 24
) (
  input  logic                                       clk,
  input  logic                                       gclk,
  input  logic                                       rst,
  input  logic                                       run_en,
  input  logic                                       stopping,

  // bundle in D
  input  logic [255:0]                               bundle,
  input  logic                                       d_valid,
  input  logic                                       d_kernel,
  input  logic [3:0]                                 d_enable,
  input  logic [3:0]                                 d_final,

  // tile state
  input  logic                                       ld_bank,
  input  logic                                       ld_last,
  input  logic                                       ld_short,
  input  logic                                       ld_short_end,
  input  logic [1:0]                                 inb_closed,
  input  logic                                       st_bank,
  input  logic [7:0]                                 st_addr,
  input  logic [1:0]                                 obank_free,

  // stall check
  output logic                                       stall_request,
  output logic                                       error_request,
  output logic                                       release_ok,

  // register-file selects for the next cycle
  output logic [NUM_REGS-1:0]                        write_enable_next,
  output logic [NUM_REGS*NUM_WRITE_PORTS-1:0]        write_select_next,
  output logic [NUM_READ_PORTS*NUM_REGS-1:0]         read_select_next,
  output logic [NUM_READ_PORTS*NUM_WRITE_PORTS-1:0]  bypass_select_next,
  output logic [NUM_MACS*NUM_CHALLENGES-1:0]         challenge_select_next,

  // R stage
  output logic [NUM_ADDSUBS-1:0]                     addsub_sub,
  output logic                                       mem_half,
  output logic                                       mem_lane,
  output logic                                       ld_claim,
  output logic                                       gather_issue,
  output logic                                       st_claim,
  output logic                                       st_claim_close
);

  // slot issue in D
  logic [NUM_MACS-1:0]    mac_on;
  logic [NUM_ADDSUBS-1:0] addsub_on;
  logic                   mem_on;
  logic                   load_on;
  logic                   gather_on;
  logic                   store_on;
  logic                   store_close_on;
  logic [1:0]             mem_op;
  logic [1:0]             mem_stage;
  logic [1:0]             store_stage;

  always_comb begin
    for (int k = 0; k < NUM_MACS; k++) begin
      mac_on[k] = d_valid && bundle[MAC_SLOT_BITS*k + MAC_VALID]
                  && (!d_kernel || d_enable[bundle[MAC_SLOT_BITS*k + MAC_STAGE +: 2]]);
    end
    for (int k = 0; k < NUM_ADDSUBS; k++) begin
      addsub_on[k] = d_valid && bundle[ADDSUB_BASE + ADDSUB_SLOT_BITS*k + ADDSUB_VALID]
                     && (!d_kernel || d_enable[bundle[ADDSUB_BASE + ADDSUB_SLOT_BITS*k + ADDSUB_STAGE +: 2]]);
    end
  end

  assign mem_op = bundle[MEM_BASE + MEM_OP +: 2];
  assign mem_stage = bundle[MEM_BASE + MEM_STAGE +: 2];
  assign mem_on = d_valid && (!d_kernel || d_enable[mem_stage]);
  assign load_on = mem_on && (mem_op == MEM_OP_LOAD);
  assign gather_on = mem_on && (mem_op == MEM_OP_GATHER);

  assign store_stage = bundle[STORE_BASE + STORE_STAGE +: 2];
  assign store_on = d_valid && bundle[STORE_BASE + STORE_VALID] && (!d_kernel || d_enable[store_stage]);
  assign store_close_on = bundle[STORE_BASE + STORE_LAST] && (!d_kernel || d_final[store_stage]);

  // destinations and valids entering R, by write port
  logic [NUM_WRITE_PORTS-1:0]      write_valid_d;
  logic [NUM_WRITE_PORTS*6-1:0]    write_dst_d;

  always_comb begin
    for (int k = 0; k < NUM_MACS; k++) begin
      write_valid_d[WP_MAC0 + k] = mac_on[k];
      write_dst_d[(WP_MAC0 + k)*6 +: 6] = bundle[MAC_SLOT_BITS*k + MAC_DST +: 6];
    end
    for (int k = 0; k < NUM_ADDSUBS; k++) begin
      write_valid_d[WP_ADDSUB0 + k] = addsub_on[k];
      write_dst_d[(WP_ADDSUB0 + k)*6 +: 6] = bundle[ADDSUB_BASE + ADDSUB_SLOT_BITS*k + ADDSUB_DST +: 6];
    end
    for (int w = 0; w < 4; w++) begin
      write_dst_d[(WP_MEM0 + w)*6 +: 6] = bundle[MEM_BASE + MEM_W0 + MEM_WRITE_BITS*w + 1 +: 6];
    end
    write_valid_d[WP_MEM0 + 0] = (load_on || gather_on) && bundle[MEM_BASE + MEM_W0];
    write_valid_d[WP_MEM0 + 1] = (load_on || gather_on) && bundle[MEM_BASE + MEM_W0 + MEM_WRITE_BITS];
    write_valid_d[WP_MEM0 + 2] = gather_on && bundle[MEM_BASE + MEM_W0 + 2*MEM_WRITE_BITS];
    write_valid_d[WP_MEM0 + 3] = gather_on && bundle[MEM_BASE + MEM_W0 + 3*MEM_WRITE_BITS];
  end

  // write pipelines: age 0 is R, age LAND lands at the end of the next cycle
  logic [NUM_WRITE_PORTS-1:0]      land_valid;
  logic [NUM_WRITE_PORTS*6-1:0]    land_dst;

  for (genvar p = 0; p < NUM_WRITE_PORTS; p++) begin : g_write_pipe
    localparam int LAND = (p < WP_ADDSUB0) ? MAC_LAND_AGE : (p < WP_MEM0) ? ADDSUB_LAND_AGE : MEM_LAND_AGE;

    logic [LAND:0]      valid_pipe;
    logic [(LAND+1)*6-1:0] dst_pipe;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_pipe <= '0;
      end else if (run_en) begin
        if (stopping) begin
          valid_pipe <= '0;
        end else begin
          valid_pipe <= {valid_pipe[LAND-1:0], write_valid_d[p]};
        end
      end
    end

    always_ff @(posedge gclk) begin
      dst_pipe <= {dst_pipe[LAND*6-1:0], write_dst_d[p*6 +: 6]};
    end

    assign land_valid[p] = valid_pipe[LAND];
    assign land_dst[p*6 +: 6] = dst_pipe[LAND*6 +: 6];
  end

  // write selects, highest port wins
  logic [NUM_WRITE_PORTS*NUM_REGS-1:0] land_hit;
  logic [NUM_REGS*NUM_WRITE_PORTS-1:0] write_select;
  logic                                write_taken;

  always_comb begin
    for (int p = 0; p < NUM_WRITE_PORTS; p++) begin
      for (int e = 0; e < NUM_REGS; e++) begin
        land_hit[p*NUM_REGS + e] = land_valid[p] && (land_dst[p*6 +: 6] == 6'(e));
      end
    end
    for (int e = 0; e < NUM_REGS; e++) begin
      write_taken = 1'b0;
      for (int p = NUM_WRITE_PORTS - 1; p >= 0; p--) begin
        write_select[e*NUM_WRITE_PORTS + p] = land_hit[p*NUM_REGS + e] && !write_taken;
        write_taken = write_taken || land_hit[p*NUM_REGS + e];
      end
      write_enable_next[e] = write_taken;
    end
  end

  assign write_select_next = write_select;

  // read, bypass and challenge selects
  for (genvar rp = 0; rp < NUM_READ_PORTS; rp++) begin : g_read_port
    localparam int MAC_FIELD = (rp % 3 == 0) ? MAC_A : (rp % 3 == 1) ? MAC_B : MAC_C;
    localparam int ADDSUB_FIELD = ((rp - RP_ADDSUB0_A) % 2 == 0) ? ADDSUB_A : ADDSUB_B;
    localparam int STORE_FIELD = (rp == RP_STORE_A) ? STORE_A : STORE_B;
    localparam int POS = (rp < RP_ADDSUB0_A) ? MAC_SLOT_BITS*(rp/3) + MAC_FIELD
                       : (rp < RP_STORE_A) ? ADDSUB_BASE + ADDSUB_SLOT_BITS*((rp - RP_ADDSUB0_A)/2) + ADDSUB_FIELD
                       : STORE_BASE + STORE_FIELD;
    localparam bit IS_MAC_A = (rp < RP_ADDSUB0_A) && (rp % 3 == 0);

    logic [5:0]                 field;
    logic                       entry_ok;
    logic [NUM_REGS-1:0]        read_select;
    logic [NUM_WRITE_PORTS-1:0] bypass_hit;
    logic [NUM_WRITE_PORTS-1:0] bypass_select;
    logic                       bypass_taken;

    // MAC a and c with bit 5 set, and reserved entries, select nothing
    assign field = bundle[POS +: 6];
    assign entry_ok = (field < 6'(NUM_REGS));

    always_comb begin
      for (int e = 0; e < NUM_REGS; e++) begin
        read_select[e] = (field == 6'(e)) && !write_enable_next[e];
      end
      for (int p = 0; p < NUM_WRITE_PORTS; p++) begin
        bypass_hit[p] = entry_ok && land_valid[p] && (land_dst[p*6 +: 6] == field);
      end
      bypass_taken = 1'b0;
      for (int p = NUM_WRITE_PORTS - 1; p >= 0; p--) begin
        bypass_select[p] = bypass_hit[p] && !bypass_taken;
        bypass_taken = bypass_taken || bypass_hit[p];
      end
    end

    assign read_select_next[rp*NUM_REGS +: NUM_REGS] = read_select;
    assign bypass_select_next[rp*NUM_WRITE_PORTS +: NUM_WRITE_PORTS] = bypass_select;

    if (IS_MAC_A) begin : g_challenge
      logic [NUM_CHALLENGES-1:0] challenge_select;

      always_comb begin
        for (int k = 0; k < NUM_CHALLENGES; k++) begin
          challenge_select[k] = field[5] && (field[2:0] == 3'(k));
        end
      end

      assign challenge_select_next[(rp/3)*NUM_CHALLENGES +: NUM_CHALLENGES] = challenge_select;
    end
  end

  // R stage control
  logic r_load;
  logic r_gather;
  logic r_store;
  logic r_store_close;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_load <= 1'b0;
      r_gather <= 1'b0;
      r_store <= 1'b0;
      r_store_close <= 1'b0;
    end else if (run_en) begin
      if (stopping) begin
        r_load <= 1'b0;
        r_gather <= 1'b0;
        r_store <= 1'b0;
        r_store_close <= 1'b0;
      end else begin
        r_load <= load_on;
        r_gather <= gather_on;
        r_store <= store_on;
        r_store_close <= store_on && store_close_on;
      end
    end
  end

  // R stage operands
  always_ff @(posedge gclk) begin
    for (int k = 0; k < NUM_ADDSUBS; k++) begin
      addsub_sub[k] <= bundle[ADDSUB_BASE + ADDSUB_SLOT_BITS*k + ADDSUB_SUB];
    end
    mem_half <= bundle[MEM_BASE + MEM_HALF];
    mem_lane <= bundle[MEM_BASE + MEM_LANE];
  end

  // claims of the bundle leaving R
  assign ld_claim = r_load && run_en && !stopping;
  assign gather_issue = r_gather && run_en && !stopping;
  assign st_claim = r_store && run_en && !stopping;
  assign st_claim_close = st_claim && r_store_close;

  // LOAD and STORE readiness, counting the claim of the bundle in R
  logic load_moves;
  logic load_ready;
  logic load_error;
  logic store_moves;
  logic store_ready;

  assign load_moves = r_load && ld_last;
  assign load_ready = inb_closed[ld_bank ^ load_moves];
  assign load_error = ld_short_end || (r_load && ld_last && ld_short);
  assign store_moves = r_store && ((st_addr == 8'hFF) || r_store_close);
  assign store_ready = obank_free[st_bank ^ store_moves];

  assign error_request = load_on && load_error;
  assign stall_request = (load_on && !load_ready) || (store_on && !store_ready);
  assign release_ok = (!r_load || inb_closed[ld_bank]) && (!r_store || obank_free[st_bank]);

endmodule
