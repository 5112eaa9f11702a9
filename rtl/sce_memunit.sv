// Memory unit. A LOAD takes its claimed in-bank word into the lane register
// and up to two entries, and a GATHER looks up one half of a lane operand in
// the subtable and read-count SRAMs. The SRAMs are read in the cycle after
// issue and their data is captured a cycle later, then two more stages line
// the results up with the write ports and the lane register five cycles
// after issue.
module sce_memunit
  import sce_pkg::*;
(
  input  logic                       clk,
  input  logic                       gclk,
  input  logic                       rst,
  input  logic                       run_en,
  input  logic                       stopping,

  // issue in R
  input  logic                       ld_claim,
  input  logic                       gather_issue,
  input  logic                       half,
  input  logic                       lane_select,
  input  logic                       ld_bank,
  input  logic [7:0]                 ld_addr,
  input  logic                       ld_last,

  // in-bank read
  output logic                       ld_rd_en,
  output logic                       ld_rd_bank,
  output logic [7:0]                 ld_rd_addr,
  input  logic [63:0]                inb_rdata0,
  input  logic [63:0]                inb_rdata1,
  output logic                       ld_release,
  output logic                       ld_release_bank,

  // subtable and read-count reads
  output logic                       g_rd_en,
  output logic [7:0]                 g_addr_lo,
  output logic [7:0]                 g_addr_hi,
  input  logic [63:0]                sub0_rdata,
  input  logic [63:0]                sub1_rdata,
  input  logic [63:0]                cnt0_rdata,
  input  logic [63:0]                cnt1_rdata,

  // results w0 to w3
  output logic [4*DATA_WIDTH-1:0]    write_data
);

  // operation valids
  logic s1_load;
  logic s1_gather;
  logic s2_load;
  logic s3_load;
  logic s4_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_load <= 1'b0;
      s1_gather <= 1'b0;
      s2_load <= 1'b0;
      s3_load <= 1'b0;
      s4_load <= 1'b0;
    end else if (run_en) begin
      if (stopping) begin
        s1_load <= 1'b0;
        s1_gather <= 1'b0;
        s2_load <= 1'b0;
        s3_load <= 1'b0;
        s4_load <= 1'b0;
      end else begin
        s1_load <= ld_claim;
        s1_gather <= gather_issue;
        s2_load <= s1_load;
        s3_load <= s2_load;
        s4_load <= s3_load;
      end
    end
  end

  // gather addresses from the lane register
  logic [63:0] lane;
  logic [31:0] operand;
  logic [7:0]  chunk_lo;
  logic [7:0]  chunk_hi;

  assign operand = lane_select ? lane[63:32] : lane[31:0];
  assign chunk_lo = half ? operand[15:8] : operand[7:0];
  assign chunk_hi = half ? operand[31:24] : operand[23:16];

  // stage 1: SRAM access
  logic       s1_bank;
  logic [7:0] s1_addr;
  logic       s1_last;
  logic       s1_half;
  logic [7:0] s1_addr_lo;
  logic [7:0] s1_addr_hi;

  always_ff @(posedge gclk) begin
    s1_bank <= ld_bank;
    s1_addr <= ld_addr;
    s1_last <= ld_last;
    s1_half <= half;
    s1_addr_lo <= chunk_lo;
    s1_addr_hi <= chunk_hi;
  end

  assign ld_rd_en = s1_load && run_en;
  assign ld_rd_bank = s1_bank;
  assign ld_rd_addr = s1_addr;
  assign g_rd_en = s1_gather && run_en;
  assign g_addr_lo = s1_addr_lo;
  assign g_addr_hi = s1_addr_hi;

  // stage 2: SRAM data
  logic s2_bank;
  logic s2_last;
  logic s2_half;
  logic s2_is_load;

  always_ff @(posedge gclk) begin
    s2_bank <= s1_bank;
    s2_last <= s1_last;
    s2_half <= s1_half;
    s2_is_load <= s1_load;
  end

  assign ld_release = s2_load && s2_last && run_en && !stopping;
  assign ld_release_bank = s2_bank;

  logic [63:0]           in_word;
  logic [DATA_WIDTH-1:0] capture_w0;
  logic [DATA_WIDTH-1:0] capture_w1;
  logic [DATA_WIDTH-1:0] capture_w2;
  logic [DATA_WIDTH-1:0] capture_w3;

  assign in_word = s2_bank ? inb_rdata1 : inb_rdata0;

  always_comb begin
    if (s2_is_load) begin
      capture_w0 = in_word[30:0];
      capture_w1 = in_word[62:32];
    end else if (s2_half) begin
      capture_w0 = sub0_rdata[62:32];
      capture_w1 = sub1_rdata[62:32];
    end else begin
      capture_w0 = sub0_rdata[30:0];
      capture_w1 = sub1_rdata[30:0];
    end
    if (s2_half) begin
      capture_w2 = cnt0_rdata[62:32];
      capture_w3 = cnt1_rdata[62:32];
    end else begin
      capture_w2 = cnt0_rdata[30:0];
      capture_w3 = cnt1_rdata[30:0];
    end
  end

  // stages 3 and 4, then the result registers
  logic [4*DATA_WIDTH-1:0] s3_data;
  logic [1:0]              s3_spare;
  logic [4*DATA_WIDTH-1:0] s4_data;
  logic [1:0]              s4_spare;
  logic [4*DATA_WIDTH-1:0] result;

  always_ff @(posedge gclk) begin
    s3_data <= {capture_w3, capture_w2, capture_w1, capture_w0};
    s3_spare <= {in_word[63], in_word[31]};
    s4_data <= s3_data;
    s4_spare <= s3_spare;
    result <= s4_data;
  end

  assign write_data = result;

  // lane register, seen by GATHERs issued five or more cycles after the LOAD
  always_ff @(posedge gclk) begin
    if (s4_load && !stopping) begin
      lane <= {s4_spare[1], s4_data[2*DATA_WIDTH-1:DATA_WIDTH], s4_spare[0], s4_data[DATA_WIDTH-1:0]};
    end
  end

endmodule
