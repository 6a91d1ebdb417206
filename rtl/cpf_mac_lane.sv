// -----------------------------------------------------------------------------
// cpf_mac_lane.sv  Covariance multiply-accumulate lane
// -----------------------------------------------------------------------------

module cpf_mac_lane
  import cpf_pkg::*;
#(
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [1:0]       in_op,
  input  logic [3:0]       in_op_flags,
  input  cpf_float_t       in_a,
  input  cpf_float_t       in_b,
  input  cpf_float_t       in_c,
  input  logic [3:0]       in_shift,
  input  logic             in_clamp,
  input  cpf_float_t       in_floor,
  input  logic [TAG_W-1:0] in_tag,

  output logic             out_valid,
  output cpf_float_t       out_r,
  output logic [TAG_W-1:0] out_tag
);

  // Operands must be normalized floats, as every float of the design is.
  // Stage 1 forms two half products and aligns everything except a product
  // with the smaller exponent, which is shifted in stage 2. Stage 2 adds
  // the halves, selects the product's normalization step and reduces each
  // sum to two carry-save rows. A far sum needs at most a three-way
  // normalization. A near sum is normalized by a count that stage 3
  // anticipates from its rows beside the final adder. The clamp compares
  // the exact sum with the floor at the sum's scale, which decides as the
  // rounded result would. A multiply's normalized product is ready at the
  // end of stage 2 and loads the gain register then, a cycle ahead of the
  // lane result.

  // ---------------------------------------------------------------------------
  // Valid pipeline and lane clock gate
  // ---------------------------------------------------------------------------

  logic valid_product;
  logic valid_sum;
  logic gclk;

  always_ff @(posedge clk)
    if (!rst_n) begin
      valid_product <= 1'b0;
      valid_sum     <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      valid_product <= in_valid;
      valid_sum     <= valid_product;
      out_valid     <= valid_sum;
    end

  cpf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid | valid_product | valid_sum),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ===========================================================================
  // Stage 1
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Operand fields
  // ---------------------------------------------------------------------------

  logic               op_mul;
  logic               op_msub;
  logic               op_add3;
  logic               op_ksub;
  cpf_float_t         gain_r;
  cpf_float_t         operand_a;
  logic signed [17:0] mant_a;
  logic signed [17:0] mant_b;
  logic signed [17:0] mant_c;
  logic [5:0]         exp_a;
  logic [5:0]         exp_b;
  logic [5:0]         exp_c;
  logic [5:0]         exp_floor;
  logic               live_a;
  logic               live_b;
  logic               live_c;

  // Op 3 is a multiply-subtract whose a is the result of the lane's last
  // multiply, held in a register of its own beside stage 1. The selects
  // come from the one-hot copy of the op, which is decoded at issue.
  assign op_mul     = in_op_flags[0];
  assign op_msub    = in_op[0];
  assign op_add3    = in_op_flags[2];
  assign op_ksub    = in_op_flags[3];
  assign operand_a  = in_a | ({24{op_ksub}} & gain_r);
  assign mant_a     = operand_a[17:0];
  assign mant_b     = in_b[17:0];
  assign mant_c     = in_c[17:0];
  assign exp_a      = operand_a[23:18];
  assign exp_b      = in_b[23:18];
  assign exp_c      = in_c[23:18];
  assign exp_floor  = in_floor[23:18];
  assign live_a     = mant_a != '0;
  assign live_b     = mant_b != '0;
  assign live_c     = mant_c != '0 && !op_mul;

  // ---------------------------------------------------------------------------
  // Product
  // ---------------------------------------------------------------------------

  // a b = a b_high 2^9 + a b_low, with b_low taken as unsigned. Bits 8:0
  // of the low half do not reach bit 17 of the product, so only bits 26:9
  // are kept.
  logic signed [26:0] product_high;
  logic signed [26:0] product_low;
  logic               product_live;

  assign product_high = mant_a * signed'(mant_b[17:9]);
  assign product_low  = mant_a * signed'({1'b0, mant_b[8:0]});
  assign product_live = live_a && live_b && !op_add3;

  // ---------------------------------------------------------------------------
  // Product exponent for each normalization step
  // ---------------------------------------------------------------------------

  // Index 0, 1, 2 stand for a product exponent change of -1, 0, +1. All three
  // cases are worked out from the exponents while the multiplier settles.
  logic signed [8:0] exp_product_base;
  logic signed [8:0] exp_product    [3];
  logic              case_live      [3];
  logic              case_saturated [3];
  logic [5:0]        case_exp       [3];
  logic [5:0]        case_emax      [3];
  logic [1:0]        case_fine      [3];
  logic [5:0]        case_distance  [3];

  assign exp_product_base = signed'(9'(exp_a)) + signed'(9'(exp_b)) - 9'sd32;

  always_comb
    for (int i = 0; i < 3; i++) begin
      exp_product[i]    = exp_product_base + signed'(9'(i));
      case_live[i]      = product_live && exp_product[i] >= 0;
      case_saturated[i] = exp_product[i] > 63;
      case_exp[i]       = case_saturated[i] ? 6'd63 : exp_product[i][5:0];

      case_emax[i] = '0;
      if (live_c)
        case_emax[i] = exp_c;
      if (case_live[i] && case_exp[i] > case_emax[i])
        case_emax[i] = case_exp[i];

      case_fine[i]      = 2'(case_emax[i] - case_emax[0]);
      case_distance[i]  = case_emax[i] - case_exp[i];
    end

  // ---------------------------------------------------------------------------
  // Three-operand exponent
  // ---------------------------------------------------------------------------

  logic              live_shifted_b;
  logic [5:0]        exp_shifted_b;
  logic [5:0]        emax_add3;

  assign live_shifted_b = live_b && in_shift != 4'd15 && exp_b >= 6'(in_shift);
  assign exp_shifted_b  = exp_b - 6'(in_shift);

  always_comb begin
    emax_add3 = '0;
    if (live_a && exp_a > emax_add3)
      emax_add3 = exp_a;
    if (live_shifted_b && exp_shifted_b > emax_add3)
      emax_add3 = exp_shifted_b;
    if (live_c && exp_c > emax_add3)
      emax_add3 = exp_c;
  end

  // ---------------------------------------------------------------------------
  // Alignment ahead of the product
  // ---------------------------------------------------------------------------

  // Multiply-subtract aligns c and the floor to the exponent of case 0, the
  // lowest product exponent. The last shift of 0 to 2 bits waits for the
  // product's leading bits.
  logic [5:0]         emax_early;
  logic signed [19:0] aligned_a;
  logic signed [19:0] shifted_b;
  logic signed [19:0] aligned_b;
  logic signed [19:0] shifted_c;
  logic signed [19:0] aligned_c;
  logic signed [7:0]  floor_distance;
  logic [4:0]         floor_shift;

  assign emax_early = op_add3 ? emax_add3 : case_emax[0];
  assign aligned_a  = signed'({mant_a, 2'b00}) >>> (emax_add3 - exp_a);
  assign shifted_b  = signed'({mant_b, 2'b00}) >>> (emax_add3 - exp_shifted_b);
  assign aligned_b  = live_shifted_b ? shifted_b : '0;
  assign shifted_c  = signed'({mant_c, 2'b00}) >>> (emax_early - exp_c);
  assign aligned_c  = live_c ? shifted_c : '0;

  // The floor's distance from the sum's scale. A left shift saturates at
  // zero, which leaves the bound beyond every reachable sum.
  assign floor_distance = signed'(8'(emax_early)) - signed'(8'(exp_floor)) + 8'sd5;
  assign floor_shift    = floor_distance < 0 ? 5'd0 : floor_distance > 31 ? 5'd31 : floor_distance[4:0];
  // ---------------------------------------------------------------------------
  // Stage 1 register
  // ---------------------------------------------------------------------------

  // Everything that does not wait for the product is prepared for each of
  // the three normalization steps of the product.
  logic signed [26:0] prod_high;
  logic signed [17:0] prod_low;
  logic               prod_live      [3];
  logic               prod_saturated [3];
  logic [5:0]         prod_exp       [3];
  logic [1:0]         prod_fine      [3];
  logic signed [6:0]  prod_sum_exp   [3];
  logic               prod_far       [3];
  logic [4:0]         prod_shift     [3];
  logic signed [19:0] prod_u;
  logic signed [19:0] prod_term;
  logic signed [19:0] prod_c;
  logic [4:0]         prod_floor_shift;
  logic signed [6:0]  prod_exp_add3;
  logic               prod_add3;
  logic               prod_negate;
  logic               prod_gain;
  logic               prod_clamp;
  cpf_float_t         prod_floor;
  logic [TAG_W-1:0]   prod_tag;

  always_ff @(posedge gclk)
    if (in_valid) begin
      prod_high <= product_high;
      prod_low  <= product_low[26:9];
      for (int i = 0; i < 3; i++) begin
        prod_live[i]      <= case_live[i];
        prod_saturated[i] <= case_saturated[i];
        prod_exp[i]       <= case_exp[i];
        prod_fine[i]      <= case_fine[i];
        prod_sum_exp[i]   <= signed'(7'(case_emax[i])) - 7'sd2;
        prod_far[i]       <= case_live[i] && case_distance[i] >= 6'd2;
        prod_shift[i]     <= case_distance[i] > 6'd31 ? 5'd31 : case_distance[i][4:0];
      end
      prod_u        <= op_add3 ? aligned_a : '0;
      prod_term     <= !op_add3 ? '0 : op_msub ? ~aligned_b : aligned_b;
      prod_c        <= aligned_c;
      prod_floor_shift <= floor_shift;
      prod_exp_add3 <= op_add3 ? signed'(7'(emax_add3)) - 7'sd2 : '0;
      prod_add3     <= op_add3;
      prod_negate   <= op_msub;
      prod_gain     <= op_mul;
      prod_clamp    <= in_clamp;
      prod_floor    <= in_floor;
      prod_tag      <= in_tag;
    end

  // ===========================================================================
  // Stage 2
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Product normalization and selection
  // ---------------------------------------------------------------------------

  // The product's leading bits drive a one-hot AND-OR select. The product
  // term also takes its near shift of 0 or 1 bit and its inversion here.
  logic signed [26:0] product_upper;
  logic signed [18:0] prod_top;
  logic [2:0]         step_select;
  logic [2:0]         mul_select;
  logic signed [17:0] case_mant  [3];
  logic signed [19:0] case_v     [3];
  logic signed [19:0] case_near  [3];
  logic signed [19:0] case_term  [3];
  logic signed [25:0] floor_bound;
  logic signed [19:0] case_w     [3];
  logic signed [25:0] case_bound [3];
  logic signed [19:0] sum_u;
  logic signed [19:0] sum_term;
  logic signed [19:0] sum_w;
  logic signed [25:0] sum_bound;
  logic signed [6:0]  exp_sum;
  logic               far;
  logic [4:0]         distance;
  logic               gain_live;
  logic [5:0]         gain_exp;
  logic [17:0]        gain_mant;

  assign product_upper  = prod_high + 27'(prod_low);
  assign prod_top       = product_upper[26:8];
  assign step_select[2] = prod_top[18] != prod_top[17];
  assign step_select[1] = prod_top[18] == prod_top[17] && prod_top[17] != prod_top[16];
  assign step_select[0] = prod_top[18] == prod_top[17] && prod_top[17] == prod_top[16];
  assign mul_select     = prod_add3 ? 3'b000 : step_select;

  // The floor at the sum's scale, as ceil(floor) - 1
  assign floor_bound = signed'({19'(signed'(prod_floor[17:0])) - 19'd1, 7'h7F}) >>> prod_floor_shift;

  always_comb
    for (int i = 0; i < 3; i++) begin
      case (i)
        2:       case_mant[i] = prod_top[18:1];
        1:       case_mant[i] = prod_top[17:0];
        default: case_mant[i] = {prod_top[16:0], 1'b0};
      endcase
      if (prod_saturated[i])
        case_mant[i] = prod_top[18] ? CPF_MINF[17:0] : CPF_MAXF[17:0];

      case_v[i]     = prod_live[i] ? {case_mant[i], 2'b00} : '0;
      case_w[i]     = prod_c >>> prod_fine[i];
      case_bound[i] = floor_bound >>> prod_fine[i];
      case_near[i]  = prod_shift[i][0] ? case_v[i] >>> 1 : case_v[i];
      case_term[i]  = prod_negate ? ~case_near[i] : case_near[i];
    end

  always_comb begin
    sum_u     = prod_u;
    sum_term  = prod_term;
    sum_w     = prod_add3 ? prod_c : '0;
    sum_bound = prod_add3 ? floor_bound : '0;
    exp_sum   = prod_exp_add3;
    far       = 1'b0;
    distance  = '0;
    gain_live = 1'b0;
    gain_exp  = '0;
    gain_mant = '0;

    for (int i = 0; i < 3; i++) begin
      sum_term  = sum_term | ({20{mul_select[i]}} & case_term[i]);
      sum_w     = sum_w | ({20{mul_select[i]}} & case_w[i]);
      sum_bound = sum_bound | ({26{mul_select[i]}} & case_bound[i]);
      exp_sum   = exp_sum | ({7{mul_select[i]}} & prod_sum_exp[i]);
      far       = far | (mul_select[i] & prod_far[i]);
      distance  = distance | ({5{mul_select[i]}} & prod_shift[i]);
      gain_live = gain_live | (step_select[i] & prod_live[i]);
      gain_exp  = gain_exp | ({6{step_select[i]}} & prod_exp[i]);
      gain_mant = gain_mant | ({18{step_select[i]}} & case_mant[i]);
    end
  end

  // A multiply's result is its normalized product, because c is zero and
  // both operands are normalized, so the gain skips the adder and stage 3.
  always_ff @(posedge gclk)
    if (valid_product && prod_gain)
      gain_r <= gain_live ? {gain_exp, gain_mant} : CPF_ZERO;

  // ---------------------------------------------------------------------------
  // Product shift
  // ---------------------------------------------------------------------------

  // The term holds the product already shifted by bit 0 of the distance, so
  // a far product moves by the remaining even count. Inversion and an
  // arithmetic shift commute, so the far term stays inverted.
  logic signed [19:0] far_term;
  logic signed [19:0] chosen_term;

  assign far_term    = sum_term >>> {distance[4:1], 1'b0};
  assign chosen_term = far ? far_term : sum_term;

  // ---------------------------------------------------------------------------
  // Carry-save rows
  // ---------------------------------------------------------------------------

  // Subtraction is an inverted operand plus a carry-in, which takes the free
  // bit 0 of the first carry row. The two near rows are sign extensions of
  // 20 and 21 bits, so their sum never overflows 22 bits, which the
  // anticipation in stage 3 relies on. A far sum has c unshifted, whose two
  // low bits are zero, so its carry-in takes bit 0 of c.
  logic signed [21:0] near_row_sum;
  logic signed [21:0] near_row_carry;
  logic signed [26:0] bound_partial;
  logic signed [26:0] bound_carry;
  logic signed [26:0] bound_row_sum;
  logic signed [26:0] bound_row_carry;

  always_comb begin
    near_row_sum   = 22'(sum_u) ^ 22'(sum_term) ^ 22'(sum_w);
    near_row_carry = (((22'(sum_u) & 22'(sum_term)) | (22'(sum_u) & 22'(sum_w)) |
                       (22'(sum_term) & 22'(sum_w))) << 1) | 22'(prod_negate);
  end

  // Sum less the bound, which is ceil(floor) - 1
  always_comb begin
    bound_partial   = 27'(sum_u) ^ 27'(chosen_term) ^ 27'(sum_w);
    bound_carry     = (((27'(sum_u) & 27'(chosen_term)) | (27'(sum_u) & 27'(sum_w)) |
                        (27'(chosen_term) & 27'(sum_w))) << 1) | 27'(prod_negate);
    bound_row_sum   = bound_partial ^ bound_carry ^ ~27'(sum_bound);
    bound_row_carry = ((bound_partial & bound_carry) | (bound_partial & ~27'(sum_bound)) |
                       (bound_carry & ~27'(sum_bound))) << 1;
  end

  // ---------------------------------------------------------------------------
  // Stage 2 register
  // ---------------------------------------------------------------------------

  logic signed [21:0] rows_near_sum;
  logic signed [21:0] rows_near_carry;
  logic signed [19:0] rows_far_w;
  logic signed [19:0] rows_far_term;
  logic signed [26:0] rows_bound_sum;
  logic signed [26:0] rows_bound_carry;
  logic signed [6:0]  rows_exp;
  logic               rows_far;
  logic               rows_clamp;
  cpf_float_t         rows_floor;
  logic [TAG_W-1:0]   rows_tag;

  always_ff @(posedge gclk)
    if (valid_product) begin
      rows_near_sum    <= near_row_sum;
      rows_near_carry  <= near_row_carry;
      rows_far_w       <= sum_w | 20'(prod_negate);
      rows_far_term    <= far_term;
      rows_bound_sum   <= bound_row_sum;
      rows_bound_carry <= bound_row_carry;
      rows_exp         <= exp_sum;
      rows_far         <= far;
      rows_clamp       <= prod_clamp;
      rows_floor       <= prod_floor;
      rows_tag         <= prod_tag;
    end

  // ===========================================================================
  // Stage 3
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Sums
  // ---------------------------------------------------------------------------

  logic signed [21:0] near_sum;
  logic signed [21:0] far_sum;
  logic [47:0]        bound_test;
  logic               below_floor;

  assign near_sum    = 22'(f_add48(48'(rows_near_sum), 48'(rows_near_carry)));
  assign far_sum     = 22'(f_add48(48'(rows_far_w), 48'(rows_far_term)));
  assign bound_test  = f_add48(48'(rows_bound_sum), 48'(rows_bound_carry));
  assign below_floor = rows_clamp && bound_test[26];

  // ---------------------------------------------------------------------------
  // Leading-sign anticipation
  // ---------------------------------------------------------------------------

  // The count is taken from the two carry-save rows beside the final adder.
  // The marks of bits 21 and 20 are merged so that the guess is exact or one
  // short, never long. The short case is put right by a one-bit shift after
  // the main shift.
  logic [21:0] row_transfer;
  logic [21:0] row_generate;
  logic [21:0] row_kill;
  logic [21:1] lead_mark;
  logic [19:0] lead_vector;
  logic [4:0]  near_guess;

  assign row_transfer = rows_near_sum ^ rows_near_carry;
  assign row_generate = rows_near_sum & rows_near_carry;
  assign row_kill     = ~(rows_near_sum | rows_near_carry);

  always_comb
    for (int j = 1; j < 22; j++) begin
      if (row_transfer[j < 21 ? j + 1 : 21])
        lead_mark[j] = (row_generate[j] & ~row_kill[j - 1]) | (row_kill[j] & ~row_generate[j - 1]);
      else
        lead_mark[j] = (row_kill[j] & ~row_kill[j - 1]) | (row_generate[j] & ~row_generate[j - 1]);
    end

  assign lead_vector = {lead_mark[21] | lead_mark[20], lead_mark[19:1]};
  assign near_guess  = 5'(f_lzc64({lead_vector, 44'hFFF_FFFF_FFFF}));

  // ---------------------------------------------------------------------------
  // Normalization
  // ---------------------------------------------------------------------------

  logic signed [21:0] near_shift16;
  logic signed [21:0] near_shift8;
  logic signed [21:0] near_shift4;
  logic signed [21:0] near_shift2;
  logic signed [21:0] near_shifted;
  logic               near_fix;
  logic signed [7:0]  near_exp;
  logic               near_zero;
  logic               near_low_unfixed;
  logic               near_low_fixed;
  logic               near_high_unfixed;
  logic               near_high_fixed;
  logic [5:0]         near_field_unfixed;
  logic [5:0]         near_field_fixed;
  cpf_float_t         near_limit;
  logic [1:0]         far_count;
  logic signed [21:0] far_justified;
  logic signed [7:0]  far_exp;
  logic               far_zero;
  logic               far_high;
  cpf_float_t         far_limit;
  cpf_float_t         result_unfixed;
  cpf_float_t         result_fixed;
  cpf_float_t         out_unfixed;
  cpf_float_t         out_fixed;

  // Largest step first, because the high count bits settle first
  assign near_shift16 = near_guess[4] ? near_sum <<< 16 : near_sum;
  assign near_shift8  = near_guess[3] ? near_shift16 <<< 8 : near_shift16;
  assign near_shift4  = near_guess[2] ? near_shift8 <<< 4 : near_shift8;
  assign near_shift2  = near_guess[1] ? near_shift4 <<< 2 : near_shift4;
  assign near_shifted = near_guess[0] ? near_shift2 <<< 1 : near_shift2;
  assign near_fix     = near_shifted[21] == near_shifted[20];

  // Zero and range tests for both outcomes of the correction
  assign near_exp           = signed'(8'(rows_exp)) + 8'sd4 - signed'(8'(near_guess));
  assign near_zero          = near_sum == '0;
  assign near_low_unfixed   = near_exp < 8'sd0;
  assign near_low_fixed     = near_exp < 8'sd1;
  assign near_high_unfixed  = near_exp > 8'sd63;
  assign near_high_fixed    = near_exp > 8'sd64;
  assign near_field_unfixed = 6'(near_exp);
  assign near_field_fixed   = 6'(near_exp - 8'sd1);
  assign near_limit         = near_sum[21] ? CPF_MINF : CPF_MAXF;

  // A far sum lies between 2^17 and 2^20 in magnitude.
  assign far_count     = far_sum[19] != far_sum[21] ? 2'd1 :
                         far_sum[18] != far_sum[21] ? 2'd2 : 2'd3;
  assign far_justified = far_sum <<< far_count;
  assign far_exp       = signed'(8'(rows_exp)) + 8'sd4 - signed'(8'(far_count));
  assign far_zero      = far_sum == '0 || far_exp < 8'sd0;
  assign far_high      = far_exp > 8'sd63;
  assign far_limit     = far_sum[21] ? CPF_MINF : CPF_MAXF;

  // The late one-bit correction of the near sum drives the last select.
  always_comb begin
    if (rows_far) begin
      result_unfixed = far_zero ? CPF_ZERO : far_high ? far_limit : {far_exp[5:0], far_justified[21:4]};
      result_fixed   = result_unfixed;
    end else begin
      result_unfixed = near_zero | near_low_unfixed ? CPF_ZERO : near_high_unfixed ? near_limit :
                       {near_field_unfixed, near_shifted[21:4]};
      result_fixed   = near_zero | near_low_fixed ? CPF_ZERO : near_high_fixed ? near_limit :
                       {near_field_fixed, near_shifted[20:3]};
    end
  end

  assign out_unfixed = below_floor ? rows_floor : result_unfixed;
  assign out_fixed   = below_floor ? rows_floor : result_fixed;

  always_ff @(posedge gclk)
    if (valid_sum) begin
      out_r   <= near_fix ? out_fixed : out_unfixed;
      out_tag <= rows_tag;
    end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Checks start after the first reset, so a random start state is not judged
  logic assert_armed = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      assert_armed <= 1'b1;

  // The gain register takes the selected product, which equals the full
  // result only for normalized or zero operands.
  multiply_normalized : assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
    !(in_valid && op_mul) || ((mant_a[17] != mant_a[16] || mant_a == '0) && (mant_b[17] != mant_b[16] || mant_b == '0)));

endmodule
