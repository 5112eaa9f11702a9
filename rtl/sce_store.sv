// Store unit: entries a and b read in R are written as one out-bank word at the end of R+1
module sce_store
  import sce_pkg::*;
(
  input  logic                  clk,
  input  logic                  gclk,
  input  logic                  rst,
  input  logic                  run_en,
  input  logic                  stopping,

  // issue in R
  input  logic                  st_claim,
  input  logic                  st_claim_close,
  input  logic                  st_bank,
  input  logic [7:0]            st_addr,
  input  logic [DATA_WIDTH-1:0] low,
  input  logic [DATA_WIDTH-1:0] high,

  // out-bank write
  output logic                  st_wr_en,
  output logic                  st_wr_bank,
  output logic [7:0]            st_wr_addr,
  output logic [63:0]           st_wr_data,
  output logic                  st_wr_close
);

  logic valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else if (run_en) begin
      valid <= st_claim && !stopping;
    end
  end

  always_ff @(posedge gclk) begin
    st_wr_bank <= st_bank;
    st_wr_addr <= st_addr;
    st_wr_data <= {1'b0, high, 1'b0, low};
    st_wr_close <= st_claim_close;
  end

  assign st_wr_en = valid && run_en;

endmodule
