// This unit computes the BabyBear multiply-add (a * b * 2^-32 + c) mod p with
// p = 15 * 2^27 + 1, using the Montgomery reduction of "A High-Speed ASIC
// Implementation of the RSA Cryptosystem" (section 3.1.2.2). We add c * 2^32
// into the product tree, so the reduced sum is below 3p and two conditional
// subtractions of p make it canonical. Because p' = 15 * 2^27 - 1, the
// quotient m = T * p' mod 2^32 of the tree sum T is a negation and a 5-bit
// subtraction, and m * p is a shift and a subtraction.
module sce_mac (
  input  logic        clk,
  input  logic [30:0] a,
  input  logic [30:0] b,
  input  logic [30:0] c,
  output logic [30:0] result
);

  localparam logic [32:0] MODULUS = 33'd2013265921;

  // The prefix carry networks keep their generate levels. Without the keep
  // attribute the default ABC script of Yosys folds them into ripple chains
  // that miss the cycle.

  // input registers
  logic [30:0] a_q;
  logic [30:0] b_q;
  logic [30:0] c_q;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    c_q <= c;
  end

  // stage 1 Booth product trees
  // Row k holds digit k times a as a 33-bit two's complement value whose sign
  // extension is replaced by constant ones, and row k + 1 carries the
  // negation bit of row k. The trees work modulo 2^65, which keeps the upper
  // word of the product exact modulo 2^33.
  logic [32:0] b_window;
  logic [15:0] negative;
  logic [64:0] booth_row [16];

  assign b_window = {1'b0, b_q, 1'b0};

  for (genvar k = 0; k < 16; k++) begin : g_booth
    logic [2:0]  digit;
    logic        times_one;
    logic        times_two;
    logic [31:0] magnitude;
    logic [31:0] value;
    assign digit = b_window[2 * k + 2 -: 3];
    assign negative[k] = digit[2] & ~(digit[1] & digit[0]);
    assign times_one = digit[1] ^ digit[0];
    assign times_two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
    assign magnitude = ({32{times_one}} & {1'b0, a_q}) | ({32{times_two}} & {a_q, 1'b0});
    assign value = magnitude ^ {32{negative[k]}};
    if (k == 0) begin : g_first
      assign booth_row[k] = {30'd0, ~negative[k], negative[k], negative[k], value};
    end else if (k < 15) begin : g_middle
      assign booth_row[k] = 65'({1'b1, ~negative[k], value, 1'b0, negative[k - 1]}) << (2 * k - 2);
    end else begin : g_last
      assign booth_row[k] = {2'b11, ~negative[k], value, 1'b0, negative[k - 1], 28'd0};
    end
  end

  function automatic int tree_rows(input int first, input int level);
    int rows;
    rows = first;
    for (int l = 0; l < level; l++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  localparam int LEVELS = 4;

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar l = 0; l <= LEVELS; l++) begin : g_level
      localparam int ROWS = tree_rows(8 + h, l);
      logic [64:0] row [ROWS];
      if (l == 0) begin : g_partial
        for (genvar i = 0; i < 8; i++) begin : g_row
          assign row[i] = booth_row[8 * h + i];
        end
        if (h == 1) begin : g_addend
          assign row[8] = {2'd0, c_q, 32'd0};
        end
      end else begin : g_compress
        localparam int GROUPS = tree_rows(8 + h, l - 1) / 3;
        for (genvar g = 0; g < GROUPS; g++) begin : g_group
          logic [64:0] x;
          logic [64:0] y;
          logic [64:0] z;
          logic [63:0] majority;
          assign x = g_level[l - 1].row[3 * g];
          assign y = g_level[l - 1].row[3 * g + 1];
          assign z = g_level[l - 1].row[3 * g + 2];
          assign majority = (x[63:0] & y[63:0]) | (x[63:0] & z[63:0]) | (y[63:0] & z[63:0]);
          assign row[2 * g] = x ^ y ^ z;
          assign row[2 * g + 1] = {majority, 1'b0};
        end
        for (genvar r = 2 * GROUPS; r < ROWS; r++) begin : g_pass
          assign row[r] = g_level[l - 1].row[r + GROUPS];
        end
      end
    end
  end

  logic [64:0] digits_low_sum;
  logic [64:0] digits_low_carry;
  logic [64:0] digits_high_sum;
  logic [64:0] digits_high_carry;

  always_ff @(posedge clk) begin
    digits_low_sum <= g_half[0].g_level[LEVELS].row[0];
    digits_low_carry <= g_half[0].g_level[LEVELS].row[1];
    digits_high_sum <= g_half[1].g_level[LEVELS].row[0];
    digits_high_carry <= g_half[1].g_level[LEVELS].row[1];
  end

  // stage 2 product low word
  logic [64:0] merge_sum;
  logic [63:0] merge_majority;
  logic [64:0] merge_carry;
  logic [64:0] product_sum;
  logic [63:0] product_majority;
  logic [64:0] product_carry;

  assign merge_sum = digits_low_sum ^ digits_low_carry ^ digits_high_sum;
  assign merge_majority = (digits_low_sum[63:0] & digits_low_carry[63:0]) | (digits_low_sum[63:0] & digits_high_sum[63:0]) | (digits_low_carry[63:0] & digits_high_sum[63:0]);
  assign merge_carry = {merge_majority, 1'b0};
  assign product_sum = merge_sum ^ merge_carry ^ digits_high_carry;
  assign product_majority = (merge_sum[63:0] & merge_carry[63:0]) | (merge_sum[63:0] & digits_high_carry[63:0]) | (merge_carry[63:0] & digits_high_carry[63:0]);
  assign product_carry = {product_majority, 1'b0};

  (* keep *) logic [31:0] low_generate [6];
  logic [31:0] low_propagate [6];
  logic [31:0] low_half_sum;

  assign low_generate[0] = product_sum[31:0] & product_carry[31:0];
  assign low_propagate[0] = product_sum[31:0] | product_carry[31:0];
  assign low_half_sum = product_sum[31:0] ^ product_carry[31:0];

  for (genvar l = 0; l < 5; l++) begin : g_low_prefix
    for (genvar i = 0; i < 32; i++) begin : g_bit
      if (((i >> l) & 1) == 1) begin : g_merge
        localparam int J = ((i >> l) << l) - 1;
        assign low_generate[l + 1][i] = low_generate[l][i] | (low_propagate[l][i] & low_generate[l][J]);
        assign low_propagate[l + 1][i] = low_propagate[l][i] & low_propagate[l][J];
      end else begin : g_hold
        assign low_generate[l + 1][i] = low_generate[l][i];
        assign low_propagate[l + 1][i] = low_propagate[l][i];
      end
    end
  end

  logic [31:0] low;
  logic        low_carry;
  logic [32:0] high_sum;
  logic [32:0] high_carry;

  always_ff @(posedge clk) begin
    low <= low_half_sum ^ {low_generate[5][30:0], 1'b0};
    low_carry <= low_generate[5][31];
    high_sum <= product_sum[64:32];
    high_carry <= product_carry[64:32];
  end

  // stage 3 Montgomery quotient
  // Bits 26 to 0 of m are those of -low, so bit i is low[i] flipped when any
  // lower bit of low is set. Bits 31 to 27 are 15 * low - low[31:27] minus the
  // borrow out of bit 26, modulo 32.
  (* keep *) logic [26:0] low_nonzero [6];

  assign low_nonzero[0] = low[26:0];

  for (genvar l = 0; l < 5; l++) begin : g_nonzero_prefix
    for (genvar i = 0; i < 27; i++) begin : g_bit
      if (((i >> l) & 1) == 1) begin : g_merge
        localparam int J = ((i >> l) << l) - 1;
        assign low_nonzero[l + 1][i] = low_nonzero[l][i] | low_nonzero[l][J];
      end else begin : g_hold
        assign low_nonzero[l + 1][i] = low_nonzero[l][i];
      end
    end
  end

  logic [4:0]  fifteen_low;
  logic [5:0]  quotient_top;
  logic [26:0] quotient_high;
  logic [3:0]  fold;
  logic        borrow;
  logic        low_carry_q;
  logic [32:0] high_sum_q;
  logic [32:0] high_carry_q;

  assign fifteen_low = {low[0], 4'd0} - low[4:0];
  assign quotient_top = {1'b0, fifteen_low} - {1'b0, low[31:27]} - {5'd0, low_nonzero[5][26]};

  always_ff @(posedge clk) begin
    quotient_high <= {quotient_top[4:0], low[26:5] ^ low_nonzero[5][25:4]};
    fold <= ~low[4:1] + {3'd0, ~low[0] | low[4]};
    borrow <= quotient_top[5];
    low_carry_q <= low_carry;
    high_sum_q <= high_sum;
    high_carry_q <= high_carry;
  end

  // stage 4 quotient terms in carry-save form
  // With m = 32 * mh + ml, (T + m * p) / 2^32 is high_sum + high_carry
  // + low_carry + borrow + 15 * mh + fold, where fold = ceil(15 * ml / 32).
  // Stage 3 forms fold from the low bits of the product, as ~low[4:1] plus
  // one when low[0] is clear or low[4] is set, modulo 16.
  logic [32:0] scaled_quotient;
  logic [32:0] negated_quotient;
  logic [32:0] partial_sum;
  logic [31:0] partial_majority;
  logic [32:0] partial_carry;
  logic [31:0] reduce_majority;

  assign scaled_quotient = {2'd0, quotient_high, fold};
  assign negated_quotient = {6'b111111, ~quotient_high};
  assign partial_sum = high_sum_q ^ high_carry_q ^ scaled_quotient;
  assign partial_majority = (high_sum_q[31:0] & high_carry_q[31:0]) | (high_sum_q[31:0] & scaled_quotient[31:0]) | (high_carry_q[31:0] & scaled_quotient[31:0]);
  assign partial_carry = {partial_majority, borrow};
  assign reduce_majority = (partial_sum[31:0] & partial_carry[31:0]) | (partial_sum[31:0] & negated_quotient[31:0]) | (partial_carry[31:0] & negated_quotient[31:0]);

  logic [32:0] reduce_sum;
  logic [32:0] reduce_carry;

  always_ff @(posedge clk) begin
    reduce_sum <= partial_sum ^ partial_carry ^ negated_quotient;
    reduce_carry <= {reduce_majority, low_carry_q};
  end

  // stage 5 reduced sum below 3p
  // The carry-in of one completes the negation of the quotient.
  (* keep *) logic [32:0] reduce_generate [7];
  logic [32:0] reduce_propagate [7];
  logic [32:0] reduce_half_sum;

  assign reduce_generate[0] = (reduce_sum & reduce_carry) | {32'd0, reduce_sum[0] | reduce_carry[0]};
  assign reduce_propagate[0] = reduce_sum | reduce_carry;
  assign reduce_half_sum = reduce_sum ^ reduce_carry;

  for (genvar l = 0; l < 6; l++) begin : g_reduce_prefix
    for (genvar i = 0; i < 33; i++) begin : g_bit
      if (((i >> l) & 1) == 1) begin : g_merge
        localparam int J = ((i >> l) << l) - 1;
        assign reduce_generate[l + 1][i] = reduce_generate[l][i] | (reduce_propagate[l][i] & reduce_generate[l][J]);
        assign reduce_propagate[l + 1][i] = reduce_propagate[l][i] & reduce_propagate[l][J];
      end else begin : g_hold
        assign reduce_generate[l + 1][i] = reduce_generate[l][i];
        assign reduce_propagate[l + 1][i] = reduce_propagate[l][i];
      end
    end
  end

  logic [32:0] below_3p;

  always_ff @(posedge clk) begin
    below_3p <= reduce_half_sum ^ {reduce_generate[6][31:0], 1'b1};
  end

  // stage 6 first subtraction of p
  (* keep *) logic [32:0] first_generate [7];
  logic [32:0] first_propagate [7];
  logic [31:0] first_difference;

  assign first_generate[0] = (below_3p & ~MODULUS) | {32'd0, below_3p[0] | ~MODULUS[0]};
  assign first_propagate[0] = below_3p | ~MODULUS;

  for (genvar l = 0; l < 6; l++) begin : g_first_prefix
    for (genvar i = 0; i < 33; i++) begin : g_bit
      if (((i >> l) & 1) == 1) begin : g_merge
        localparam int J = ((i >> l) << l) - 1;
        assign first_generate[l + 1][i] = first_generate[l][i] | (first_propagate[l][i] & first_generate[l][J]);
        assign first_propagate[l + 1][i] = first_propagate[l][i] & first_propagate[l][J];
      end else begin : g_hold
        assign first_generate[l + 1][i] = first_generate[l][i];
        assign first_propagate[l + 1][i] = first_propagate[l][i];
      end
    end
  end

  assign first_difference = below_3p[31:0] ^ ~MODULUS[31:0] ^ {first_generate[6][30:0], 1'b1};

  logic [31:0] below_2p;

  always_ff @(posedge clk) begin
    below_2p <= first_generate[6][32] ? first_difference : below_3p[31:0];
  end

  // stage 7 second subtraction of p
  (* keep *) logic [31:0] second_generate [6];
  logic [31:0] second_propagate [6];
  logic [30:0] second_difference;

  assign second_generate[0] = (below_2p & ~MODULUS[31:0]) | {31'd0, below_2p[0] | ~MODULUS[0]};
  assign second_propagate[0] = below_2p | ~MODULUS[31:0];

  for (genvar l = 0; l < 5; l++) begin : g_second_prefix
    for (genvar i = 0; i < 32; i++) begin : g_bit
      if (((i >> l) & 1) == 1) begin : g_merge
        localparam int J = ((i >> l) << l) - 1;
        assign second_generate[l + 1][i] = second_generate[l][i] | (second_propagate[l][i] & second_generate[l][J]);
        assign second_propagate[l + 1][i] = second_propagate[l][i] & second_propagate[l][J];
      end else begin : g_hold
        assign second_generate[l + 1][i] = second_generate[l][i];
        assign second_propagate[l + 1][i] = second_propagate[l][i];
      end
    end
  end

  assign second_difference = below_2p[30:0] ^ ~MODULUS[30:0] ^ {second_generate[5][29:0], 1'b1};

  always_ff @(posedge clk) begin
    result <= second_generate[5][31] ? second_difference : below_2p[30:0];
  end

endmodule
