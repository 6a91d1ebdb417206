// -----------------------------------------------------------------------------
// cpf_mac_lane_ref.sv  Multiply-accumulate lane before the stage rework
// -----------------------------------------------------------------------------

module cpf_mac_lane_ref
  import cpf_pkg::*;
#(
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [1:0]       in_op,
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
  // Stage 1 aligns everything except a product with the smaller exponent,
  // which is shifted in stage 2. Such a sum needs at most a three-way
  // normalization, so the long shift and the leading-sign count never sit in
  // series. The clamp compares the exact sum with the floor at the sum's
  // scale, which decides as the rounded result would, beside the normalization.

  // ---------------------------------------------------------------------------
  // Valid pipeline and lane clock gate
  // ---------------------------------------------------------------------------

  logic valid_sum;
  logic gclk;

  always_ff @(posedge clk)
    if (!rst_n) begin
      valid_sum <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_sum <= in_valid;
      out_valid <= valid_sum;
    end

  cpf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid | valid_sum),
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
  logic signed [17:0] mant_floor;
  logic [5:0]         exp_a;
  logic [5:0]         exp_b;
  logic [5:0]         exp_c;
  logic [5:0]         exp_floor;
  logic               live_a;
  logic               live_b;
  logic               live_c;

  // Op 3 is a multiply-subtract whose a is the result of the lane's last
  // multiply, held in a register of its own beside stage 1
  assign op_mul     = in_op == 2'd0;
  assign op_msub    = in_op[0];
  assign op_add3    = in_op == 2'd2;
  assign op_ksub    = in_op == 2'd3;
  assign operand_a  = in_a | ({24{op_ksub}} & gain_r);
  assign mant_a     = operand_a[17:0];
  assign mant_b     = in_b[17:0];
  assign mant_c     = in_c[17:0];
  assign mant_floor = in_floor[17:0];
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

  logic signed [35:0] product;
  logic signed [18:0] product_top;
  logic               product_live;

  assign product      = mant_a * mant_b;
  assign product_top  = product[35:17];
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
  logic signed [25:0] floor_bound;

  assign emax_early = op_add3 ? emax_add3 : case_emax[0];
  assign aligned_a  = signed'({mant_a, 2'b00}) >>> (emax_add3 - exp_a);
  assign shifted_b  = signed'({mant_b, 2'b00}) >>> (emax_add3 - exp_shifted_b);
  assign aligned_b  = live_shifted_b ? shifted_b : '0;
  assign shifted_c  = signed'({mant_c, 2'b00}) >>> (emax_early - exp_c);
  assign aligned_c  = live_c ? shifted_c : '0;

  // The floor at the sum's scale, as ceil(floor) - 1. A left shift saturates
  // at zero, which leaves the bound beyond every reachable sum.
  assign floor_distance = signed'(8'(emax_early)) - signed'(8'(exp_floor)) + 8'sd5;
  assign floor_shift    = floor_distance < 0 ? 5'd0 : floor_distance > 31 ? 5'd31 : floor_distance[4:0];
  assign floor_bound    = signed'({19'(mant_floor) - 19'd1, 7'h7F}) >>> floor_shift;

  // ---------------------------------------------------------------------------
  // Product normalization and late selection
  // ---------------------------------------------------------------------------

  logic [1:0]         step;
  logic signed [17:0] mant_product;
  logic signed [19:0] operand_u;
  logic signed [19:0] operand_v;
  logic signed [19:0] operand_w;
  logic signed [25:0] bound;
  logic signed [6:0]  exp_sum;
  logic               far;
  logic [4:0]         distance;

  always_comb begin
    if (product_top[18] != product_top[17])
      step = 2'd2;
    else if (product_top[17] != product_top[16])
      step = 2'd1;
    else
      step = 2'd0;

    case (step)
      2'd2:    mant_product = product_top[18:1];
      2'd1:    mant_product = product_top[17:0];
      default: mant_product = {product_top[16:0], 1'b0};
    endcase
    if (case_saturated[step])
      mant_product = product_top[18] ? CPF_MINF[17:0] : CPF_MAXF[17:0];

    if (op_add3) begin
      operand_u = aligned_a;
      operand_v = aligned_b;
      operand_w = aligned_c;
      bound     = floor_bound;
      exp_sum   = signed'(7'(emax_add3)) - 7'sd2;
      far       = 1'b0;
      distance  = '0;
    end else begin
      operand_u = '0;
      operand_v = case_live[step] ? {mant_product, 2'b00} : '0;
      operand_w = aligned_c >>> case_fine[step];
      bound     = floor_bound >>> case_fine[step];
      exp_sum   = signed'(7'(case_emax[step])) - 7'sd2;
      far       = case_live[step] && case_distance[step] >= 6'd2;
      distance  = case_distance[step] > 6'd31 ? 5'd31 : case_distance[step][4:0];
    end
  end

  logic signed [19:0] sum_u;
  logic signed [19:0] sum_v;
  logic signed [19:0] sum_w;
  logic signed [25:0] sum_bound;
  logic signed [6:0]  sum_exp;
  logic               sum_far;
  logic [4:0]         sum_distance;
  logic               sum_negate;
  logic               sum_gain;
  logic               sum_clamp;
  cpf_float_t         sum_floor;
  logic [TAG_W-1:0]   sum_tag;

  always_ff @(posedge gclk)
    if (in_valid) begin
      sum_u        <= operand_u;
      sum_v        <= operand_v;
      sum_w        <= operand_w;
      sum_bound    <= bound;
      sum_exp      <= exp_sum;
      sum_far      <= far;
      sum_distance <= distance;
      sum_negate   <= op_msub;
      sum_gain     <= op_mul;
      sum_clamp    <= in_clamp;
      sum_floor    <= in_floor;
      sum_tag      <= in_tag;
    end

  // ===========================================================================
  // Stage 2
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Product shift
  // ---------------------------------------------------------------------------

  logic signed [19:0] near_v;
  logic signed [19:0] far_v;
  logic signed [19:0] chosen_v;

  assign near_v   = sum_distance[0] ? sum_v >>> 1 : sum_v;
  assign far_v    = sum_v >>> sum_distance;
  assign chosen_v = sum_far ? far_v : near_v;

  // ---------------------------------------------------------------------------
  // Sums
  // ---------------------------------------------------------------------------

  // Subtraction is an inverted operand plus a carry-in.
  logic signed [19:0] near_term;
  logic signed [19:0] far_term;
  logic signed [19:0] chosen_term;
  logic signed [25:0] bound_inverted;
  cpf_rows_t          near_rows;
  cpf_rows_t          near_reduced;
  cpf_rows_t          bound_rows;
  cpf_rows_t          bound_reduced;
  logic [47:0]        bound_test;
  logic signed [21:0] near_sum;
  logic signed [21:0] far_sum;
  logic               below_floor;

  assign near_term      = sum_negate ? ~near_v : near_v;
  assign far_term       = sum_negate ? ~far_v : far_v;
  assign chosen_term    = sum_negate ? ~chosen_v : chosen_v;
  assign bound_inverted = ~sum_bound;

  always_comb begin
    near_rows     = '0;
    near_rows[0]  = 48'(sum_u);
    near_rows[1]  = 48'(near_term);
    near_rows[2]  = 48'(sum_w);
    near_rows[3]  = 48'(sum_negate);
    near_reduced  = f_csa_tree(near_rows);
    near_sum      = 22'(f_add48(near_reduced[0], near_reduced[1]));

    // A far sum has c unshifted, whose two low bits are zero, so the
    // carry-in takes bit 0.
    far_sum       = 22'(f_add48(48'(sum_w) | 48'(sum_negate), 48'(far_term)));

    bound_rows    = '0;
    bound_rows[0] = 48'(sum_u);
    bound_rows[1] = 48'(chosen_term);
    bound_rows[2] = 48'(sum_w);
    bound_rows[3] = 48'(sum_negate);
    bound_rows[4] = 48'(bound_inverted);
    bound_reduced = f_csa_tree(bound_rows);
    bound_test    = f_add48(bound_reduced[0], bound_reduced[1]);
  end

  assign below_floor = sum_clamp && bound_test[47];

  // ---------------------------------------------------------------------------
  // Normalization
  // ---------------------------------------------------------------------------

  logic [6:0]         near_count;
  logic signed [21:0] near_justified;
  logic signed [7:0]  near_exp;
  logic [1:0]         far_count;
  logic signed [21:0] far_justified;
  logic signed [7:0]  far_exp;
  logic signed [21:0] result_sum;
  logic signed [21:0] result_justified;
  logic signed [7:0]  result_exp;
  cpf_float_t         result;

  assign near_count     = f_lzc64({near_sum[20:0] ^ {21{near_sum[21]}}, 43'h7FF_FFFF_FFFF});
  assign near_justified = near_sum <<< near_count;
  assign near_exp       = signed'(8'(sum_exp)) + 8'sd4 - signed'(8'(near_count));

  // A far sum lies between 2^17 and 2^20 in magnitude.
  assign far_count     = far_sum[19] != far_sum[21] ? 2'd1 : far_sum[18] != far_sum[21] ? 2'd2 : 2'd3;
  assign far_justified = far_sum <<< far_count;
  assign far_exp       = signed'(8'(sum_exp)) + 8'sd4 - signed'(8'(far_count));

  assign result_sum       = sum_far ? far_sum : near_sum;
  assign result_justified = sum_far ? far_justified : near_justified;
  assign result_exp       = sum_far ? far_exp : near_exp;

  always_comb
    if (result_sum == '0 || result_exp < 0)
      result = CPF_ZERO;
    else if (result_exp > 63)
      result = result_sum[21] ? CPF_MINF : CPF_MAXF;
    else
      result = {result_exp[5:0], result_justified[21:4]};

  always_ff @(posedge gclk)
    if (valid_sum) begin
      out_r   <= below_floor ? sum_floor : result;
      out_tag <= sum_tag;
    end

  always_ff @(posedge gclk)
    if (valid_sum && sum_gain)
      gain_r <= result;

endmodule
