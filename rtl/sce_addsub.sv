// BabyBear add or subtract, (a + b) or (a - b) mod p with a canonical result
module sce_addsub (
  input  logic        clk,
  input  logic [30:0] a,
  input  logic [30:0] b,
  input  logic        sub,
  output logic [30:0] result
);

  // The prefix carry networks keep their generate levels. Without the keep
  // attribute the default ABC script of Yosys folds them into ripple chains
  // that miss the cycle.

  // input registers
  logic [30:0] a_q;
  logic [30:0] b_q;
  logic        sub_q;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    sub_q <= sub;
  end

  // stage 1 sum or difference
  logic [31:0] addend;
  logic [31:0] operand_half_sum;

  (* keep *) logic [31:0] operand_generate [6];
  logic [31:0] operand_propagate [6];

  assign addend = {1'b0, b_q} ^ {32{sub_q}};
  assign operand_generate[0] = ({1'b0, a_q} & addend) | {31'd0, sub_q & (a_q[0] | addend[0])};
  assign operand_propagate[0] = {1'b0, a_q} | addend;
  assign operand_half_sum = {1'b0, a_q} ^ addend;

  for (genvar l = 0; l < 5; l++) begin : g_operand_prefix
    for (genvar i = 0; i < 32; i++) begin : g_bit
      if (((i >> l) & 1) == 1) begin : g_merge
        localparam int J = ((i >> l) << l) - 1;
        assign operand_generate[l + 1][i] = operand_generate[l][i] | (operand_propagate[l][i] & operand_generate[l][J]);
        assign operand_propagate[l + 1][i] = operand_propagate[l][i] & operand_propagate[l][J];
      end else begin : g_hold
        assign operand_generate[l + 1][i] = operand_generate[l][i];
        assign operand_propagate[l + 1][i] = operand_propagate[l][i];
      end
    end
  end

  logic [31:0] uncorrected;
  logic        uncorrected_sub;

  always_ff @(posedge clk) begin
    uncorrected <= operand_half_sum ^ {operand_generate[5][30:0], sub_q};
    uncorrected_sub <= sub_q;
  end

  // stage 2 correction by p
  // The correction is 2^32 - p for a sum and p for a difference. A sum of p
  // or more carries out of bit 31, and a negative difference has bit 31 set.
  logic [31:0] correction;
  logic [30:0] corrected_half_sum;
  logic [30:0] corrected;
  logic        use_corrected;

  (* keep *) logic [31:0] corrected_generate [6];
  logic [31:0] corrected_propagate [6];

  assign correction = {~uncorrected_sub, {4{uncorrected_sub}}, {26{~uncorrected_sub}}, 1'b1};
  assign corrected_generate[0] = uncorrected & correction;
  assign corrected_propagate[0] = uncorrected | correction;
  assign corrected_half_sum = uncorrected[30:0] ^ correction[30:0];

  for (genvar l = 0; l < 5; l++) begin : g_corrected_prefix
    for (genvar i = 0; i < 32; i++) begin : g_bit
      if (((i >> l) & 1) == 1) begin : g_merge
        localparam int J = ((i >> l) << l) - 1;
        assign corrected_generate[l + 1][i] = corrected_generate[l][i] | (corrected_propagate[l][i] & corrected_generate[l][J]);
        assign corrected_propagate[l + 1][i] = corrected_propagate[l][i] & corrected_propagate[l][J];
      end else begin : g_hold
        assign corrected_generate[l + 1][i] = corrected_generate[l][i];
        assign corrected_propagate[l + 1][i] = corrected_propagate[l][i];
      end
    end
  end

  assign corrected = corrected_half_sum ^ {corrected_generate[5][29:0], 1'b0};
  assign use_corrected = uncorrected_sub ? uncorrected[31] : corrected_generate[5][31];

  logic [30:0] canonical;

  always_ff @(posedge clk) begin
    canonical <= use_corrected ? corrected : uncorrected[30:0];
  end

  // stage 3 output register
  always_ff @(posedge clk) begin
    result <= canonical;
  end

endmodule
