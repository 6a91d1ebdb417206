// -----------------------------------------------------------------------------
// cpf_discriminator.sv  Code, Costas and frequency discriminators
// -----------------------------------------------------------------------------

module cpf_discriminator
  import cpf_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic signed [15:0] in_ei,
  input  logic signed [15:0] in_eq,
  input  logic signed [15:0] in_pi,
  input  logic signed [15:0] in_pq,
  input  logic signed [15:0] in_li,
  input  logic signed [15:0] in_lq,
  input  logic signed [15:0] in_pip,
  input  logic signed [15:0] in_pqp,

  output logic               out_valid,
  output logic signed [15:0] out_z0,
  output logic signed [15:0] out_z1,
  output logic signed [15:0] out_z2,
  output logic [31:0]        out_power,

  input  logic               recip_grant,
  output logic               recip_req_valid,
  output cpf_float_t         recip_req_x,
  output logic [7:0]         recip_req_tag,
  input  logic               recip_rsp_valid,
  input  cpf_float_t         recip_rsp_y,
  input  logic [7:0]         recip_rsp_tag
);

  localparam logic [1:0] REQUESTER = 2'd1;

  // Special results of a quotient
  localparam logic [1:0] RESULT_QUOTIENT = 2'd0;
  localparam logic [1:0] RESULT_ZERO     = 2'd1;
  localparam logic [1:0] RESULT_PLUS     = 2'd2;
  localparam logic [1:0] RESULT_MINUS    = 2'd3;

  // ---------------------------------------------------------------------------
  // Job sequence and unit clock gate
  // ---------------------------------------------------------------------------

  // A job runs eleven products on one multiplier (steps 0 to 10), sums and
  // converts them by step 13, and then multiplies each numerator by its
  // reciprocal as the result arrives. The next job is taken once the third
  // reciprocal is in.
  logic       busy;
  logic [3:0] step;
  logic [1:0] request_count;
  logic [1:0] response_count;
  logic       quotient_operands;
  logic       quotient_product;
  logic       quotient_normal;
  logic [1:0] normal_index;
  logic       accept;
  logic       response;
  logic       denominator_ready;
  logic       busy_next;
  logic [3:0] step_next;
  logic       gclk;

  assign in_ready = !busy;
  assign accept   = in_valid && !busy;
  assign response = recip_rsp_valid && recip_rsp_tag[7:6] == REQUESTER;

  always_comb begin
    busy_next = busy;
    step_next = step;
    if (accept) begin
      busy_next = 1'b1;
      step_next = '0;
    end else begin
      if (busy && step != 4'd15)
        step_next = step + 4'd1;
      if (response && response_count == 2'd2)
        busy_next = 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      busy              <= 1'b0;
      step              <= '0;
      request_count     <= '0;
      response_count    <= '0;
      quotient_operands <= 1'b0;
      quotient_product  <= 1'b0;
      quotient_normal   <= 1'b0;
      out_valid         <= 1'b0;
    end else begin
      busy <= busy_next;
      step <= step_next;
      if (accept) begin
        request_count  <= '0;
        response_count <= '0;
      end else begin
        if (recip_req_valid)
          request_count <= request_count + 2'd1;
        if (response)
          response_count <= response_count + 2'd1;
      end
      quotient_operands <= response;
      quotient_product  <= quotient_operands;
      quotient_normal   <= quotient_product;
      out_valid         <= quotient_normal && normal_index == 2'd2;
    end

  cpf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid | busy | quotient_operands | quotient_product | quotient_normal),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ---------------------------------------------------------------------------
  // Step decode
  // ---------------------------------------------------------------------------

  // The step is decoded from its next value into one register per operand
  // group, so no datapath select waits on a decode of step and no register
  // of the step fans out across the operand buses.
  logic [15:0] phase;
  logic [9:0]  factor_select;
  logic        operand_load;
  logic        product_enable;
  logic        adder_a_from_a;
  logic        adder_a_from_b;
  logic        adder_a_from_c;
  logic        adder_a_from_d;
  logic        adder_b_from_term;
  logic        adder_b_from_b;
  logic        adder_b_from_c;
  logic        adder_subtract;
  logic        sum_a_from_term;
  logic        sum_a_from_adder;
  logic        sum_b_from_term;
  logic        sum_b_from_adder;
  logic        sum_c_from_term;
  logic        sum_c_from_adder;
  logic        sum_d_from_term;
  logic        sum_d_from_adder;
  logic        saturate_first;
  logic        saturate_second;
  logic        power_load;
  logic        convert_from_a;
  logic        convert_from_b;
  logic        convert_from_c;
  logic        convert_from_d;
  logic [5:0]  float_load;
  logic [2:0]  request_ready;

  assign phase = busy_next ? 16'(1) << step_next : '0;

  always_ff @(posedge clk)
    if (!rst_n) begin
      factor_select     <= '0;
      operand_load      <= 1'b0;
      product_enable    <= 1'b0;
      adder_a_from_a    <= 1'b0;
      adder_a_from_b    <= 1'b0;
      adder_a_from_c    <= 1'b0;
      adder_a_from_d    <= 1'b0;
      adder_b_from_term <= 1'b1;
      adder_b_from_b    <= 1'b0;
      adder_b_from_c    <= 1'b0;
      adder_subtract    <= 1'b0;
      sum_a_from_term   <= 1'b0;
      sum_a_from_adder  <= 1'b0;
      sum_b_from_term   <= 1'b0;
      sum_b_from_adder  <= 1'b0;
      sum_c_from_term   <= 1'b0;
      sum_c_from_adder  <= 1'b0;
      sum_d_from_term   <= 1'b0;
      sum_d_from_adder  <= 1'b0;
      saturate_first    <= 1'b0;
      saturate_second   <= 1'b0;
      power_load        <= 1'b0;
      convert_from_a    <= 1'b0;
      convert_from_b    <= 1'b0;
      convert_from_c    <= 1'b0;
      convert_from_d    <= 1'b1;
      float_load        <= '0;
      request_ready     <= '0;
    end else begin
      // product operands
      factor_select  <= {|phase[15:9], phase[8:0]};
      operand_load   <= |phase[9:0];
      product_enable <= |phase[10:0];

      // adder inputs
      adder_a_from_a    <= |{phase[15:14], phase[10], phase[8], phase[7], phase[5], phase[3:0]};
      adder_a_from_b    <= phase[4];
      adder_a_from_c    <= phase[6] | phase[11];
      adder_a_from_d    <= phase[9] | phase[12] | phase[13];
      adder_b_from_term <= ~|{phase[13:12], phase[7], phase[5]};
      adder_b_from_b    <= phase[5] | phase[7];
      adder_b_from_c    <= phase[12] | phase[13];
      adder_subtract    <= phase[7] | phase[11] | phase[12];

      // sum registers
      sum_a_from_term  <= phase[1];
      sum_a_from_adder <= phase[2] | phase[7];
      sum_b_from_term  <= phase[3] | phase[7];
      sum_b_from_adder <= phase[4];
      sum_c_from_term  <= phase[5] | phase[10];
      sum_c_from_adder <= phase[6] | phase[11];
      sum_d_from_term  <= phase[8];
      sum_d_from_adder <= phase[5] | phase[9];
      saturate_first   <= phase[12];
      saturate_second  <= phase[13];
      power_load       <= phase[7];

      // conversions
      convert_from_c <= phase[7] | phase[12];
      convert_from_a <= phase[8];
      convert_from_b <= phase[9];
      convert_from_d <= ~|{phase[12], phase[9:7]};
      float_load     <= {phase[12], phase[10:6]};

      // reciprocal requests
      request_ready <= {|phase[15:11], |phase[15:8], |phase[15:7]};
    end

  // ---------------------------------------------------------------------------
  // Job operands
  // ---------------------------------------------------------------------------

  // EI is used only by the first product, which is loaded from the port.
  logic signed [15:0] early_q;
  logic signed [15:0] late_i;
  logic signed [15:0] late_q;
  logic signed [15:0] prompt_i;
  logic signed [15:0] prompt_q;
  logic signed [15:0] previous_i;
  logic signed [15:0] previous_q;

  always_ff @(posedge gclk)
    if (accept) begin
      early_q    <= in_eq;
      late_i     <= in_li;
      late_q     <= in_lq;
      prompt_i   <= in_pi;
      prompt_q   <= in_pq;
      previous_i <= in_pip;
      previous_q <= in_pqp;
    end

  // ---------------------------------------------------------------------------
  // Multiplier operands
  // ---------------------------------------------------------------------------

  cpf_float_t         numerator [3];
  cpf_float_t         denominator [3];
  logic               saturate;
  logic signed [17:0] operand_a;
  logic signed [17:0] operand_b;
  logic signed [11:0] operand_exp;
  logic [1:0]         operand_result;
  logic [1:0]         operand_index;
  logic               load_product;
  logic signed [15:0] factor_a;
  logic signed [15:0] factor_b;
  cpf_float_t         response_numerator;
  logic [1:0]         response_result;

  // product order: EI^2 EQ^2 LI^2 LQ^2 PI^2 PQ^2 PI*PQ PIp*PI PQp*PQ PIp*PQ PQp*PI
  assign load_product = accept || operand_load;

  always_comb
    if (accept) begin
      factor_a = in_ei;
      factor_b = in_ei;
    end else begin
      factor_a = ({16{factor_select[0]}} & early_q)
               | ({16{factor_select[1]}} & late_i)
               | ({16{factor_select[2]}} & late_q)
               | ({16{factor_select[3] | factor_select[5]}} & prompt_i)
               | ({16{factor_select[4]}} & prompt_q)
               | ({16{factor_select[6] | factor_select[8]}} & previous_i)
               | ({16{factor_select[7] | factor_select[9]}} & previous_q);
      factor_b = ({16{factor_select[0]}} & early_q)
               | ({16{factor_select[1]}} & late_i)
               | ({16{factor_select[2]}} & late_q)
               | ({16{factor_select[3] | factor_select[6] | factor_select[9]}} & prompt_i)
               | ({16{factor_select[4] | factor_select[5] | factor_select[7] | factor_select[8]}} & prompt_q);
    end

  // z0 and z1 are zero for a zero divisor. z2 is zero for cross = 0 and
  // dot <= 0, and saturates for dot <= 0 or |cross| >= dot.
  always_comb begin
    response_numerator = response_count[1] ? numerator[2] : response_count[0] ? numerator[1] : numerator[0];
    response_result    = RESULT_QUOTIENT;
    case (response_count)
      2'd0 :
        if (denominator[0][17:0] == '0)
          response_result = RESULT_ZERO;
      2'd1 :
        if (denominator[1][17:0] == '0)
          response_result = RESULT_ZERO;
      default :
        if (numerator[2][17:0] == '0 && $signed(denominator[2][17:0]) <= 0)
          response_result = RESULT_ZERO;
        else if ($signed(denominator[2][17:0]) <= 0 || saturate)
          response_result = numerator[2][17] ? RESULT_MINUS : RESULT_PLUS;
    endcase
  end

  always_ff @(posedge gclk)
    if (load_product) begin
      operand_a <= 18'(factor_a);
      operand_b <= 18'(factor_b);
    end else if (response) begin
      operand_a      <= response_numerator[17:0];
      operand_b      <= recip_rsp_y[17:0];
      operand_exp    <= 12'(response_numerator[23:18]) + 12'(recip_rsp_y[23:18]) - 12'sd31;
      operand_result <= response_result;
      operand_index  <= response_count;
    end

  // ---------------------------------------------------------------------------
  // Multiplier
  // ---------------------------------------------------------------------------

  logic signed [35:0] product;
  logic signed [11:0] product_exp;
  logic [1:0]         product_result;
  logic [1:0]         product_index;

  always_ff @(posedge gclk)
    if (product_enable || quotient_operands)
      product <= operand_a * operand_b;

  always_ff @(posedge gclk)
    if (quotient_operands) begin
      product_exp    <= operand_exp;
      product_result <= operand_result;
      product_index  <= operand_index;
    end

  // ---------------------------------------------------------------------------
  // Sums of products
  // ---------------------------------------------------------------------------

  // One adder and four registers. Product k is in the product register at
  // step k + 1.
  //   step  1  A = EI^2           step  7  A = E - L, B = PI*PQ
  //   step  2  A = E              step  8  D = PIp*PI
  //   step  3  B = LI^2           step  9  D = dot
  //   step  4  B = L              step 10  C = PIp*PQ
  //   step  5  C = PI^2, D = E+L  step 11  C = cross
  //   step  6  C = P              steps 12, 13  dot - cross, dot + cross
  logic signed [33:0] sum_a;
  logic signed [33:0] sum_b;
  logic signed [33:0] sum_c;
  logic signed [33:0] sum_d;
  logic signed [33:0] term;
  logic signed [33:0] adder_a;
  logic signed [33:0] adder_b;
  logic signed [33:0] adder_sum;

  assign term = product[33:0];

  assign adder_a = ({34{adder_a_from_a}} & sum_a)
                 | ({34{adder_a_from_b}} & sum_b)
                 | ({34{adder_a_from_c}} & sum_c)
                 | ({34{adder_a_from_d}} & sum_d);
  assign adder_b = ({34{adder_b_from_term}} & term)
                 | ({34{adder_b_from_b}} & sum_b)
                 | ({34{adder_b_from_c}} & sum_c);

  assign adder_sum = adder_subtract ? adder_a - adder_b : adder_a + adder_b;

  always_ff @(posedge gclk) begin
    if (sum_a_from_term)
      sum_a <= term;
    if (sum_a_from_adder)
      sum_a <= adder_sum;
    if (sum_b_from_term)
      sum_b <= term;
    if (sum_b_from_adder)
      sum_b <= adder_sum;
    if (sum_c_from_term)
      sum_c <= term;
    if (sum_c_from_adder)
      sum_c <= adder_sum;
    if (sum_d_from_term)
      sum_d <= term;
    if (sum_d_from_adder)
      sum_d <= adder_sum;
  end

  always_ff @(posedge gclk) begin
    if (saturate_first)
      saturate <= adder_sum <= 34'sd0;
    if (saturate_second)
      saturate <= saturate || adder_sum <= 34'sd0;
  end

  // Loaded at step 7. The previous job's out_valid is at least four cycles
  // behind, so the register needs no second copy.
  always_ff @(posedge gclk)
    if (power_load)
      out_power <= sum_c[31:0];

  // ---------------------------------------------------------------------------
  // Integer to float
  // ---------------------------------------------------------------------------

  // One normalizer serves the conversions (steps 6 to 12) and the quotients,
  // which come two cycles after a reciprocal and so never before step 13.
  logic signed [33:0] convert_in;
  logic signed [33:0] normalize_in;
  logic signed [11:0] normalize_exp;
  cpf_float_t         converted;

  assign convert_in = ({34{convert_from_a}} & sum_a)
                    | ({34{convert_from_b}} & sum_b)
                    | ({34{convert_from_c}} & sum_c)
                    | ({34{convert_from_d}} & sum_d);

  assign normalize_in  = quotient_product ? 34'(product >>> 17) : convert_in;
  assign normalize_exp = quotient_product ? product_exp : 12'sd48;
  assign converted     = f_norm(48'(normalize_in), normalize_exp);

  always_ff @(posedge gclk) begin
    if (float_load[0])
      denominator[0] <= converted;
    if (float_load[1])
      denominator[1] <= converted;
    if (float_load[2])
      numerator[0] <= converted;
    if (float_load[3])
      numerator[1] <= converted;
    if (float_load[4])
      denominator[2] <= converted;
    if (float_load[5])
      numerator[2] <= converted;
  end

  // ---------------------------------------------------------------------------
  // Reciprocal requests
  // ---------------------------------------------------------------------------

  always_comb
    case (request_count)
      2'd0    : denominator_ready = request_ready[0];
      2'd1    : denominator_ready = request_ready[1];
      2'd2    : denominator_ready = request_ready[2];
      default : denominator_ready = 1'b0;
    endcase

  assign recip_req_valid = recip_grant && denominator_ready;
  assign recip_req_x     = request_count[1] ? denominator[2] : request_count[0] ? denominator[1] : denominator[0];
  assign recip_req_tag   = {REQUESTER, 4'd0, request_count};

  // ---------------------------------------------------------------------------
  // Quotient normalization and Q1.14 conversion
  // ---------------------------------------------------------------------------

  cpf_float_t  normal;
  logic [1:0]  normal_result;

  always_ff @(posedge gclk)
    if (quotient_product) begin
      normal        <= converted;
      normal_result <= product_result;
      normal_index  <= product_index;
    end

  logic signed [15:0] quotient;

  always_comb
    case (normal_result)
      RESULT_ZERO  : quotient = 16'sd0;
      RESULT_PLUS  : quotient = 16'sd16384;
      RESULT_MINUS : quotient = -16'sd16384;
      default      : quotient = f_toq14(normal);
    endcase

  always_ff @(posedge gclk)
    if (quotient_normal)
      case (normal_index)
        2'd0    : out_z0 <= quotient;
        2'd1    : out_z1 <= quotient;
        default : out_z2 <= quotient;
      endcase

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Checks start after the first reset, so a random start state is not judged
  logic assert_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assert_armed <= 1'b1;
    end
  end

  // every request is answered four cycles later with its own tag, and
  // nothing else arrives under this unit's requester code
  answered_in_four : assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
    response == $past(recip_req_valid, 4));

  answer_tag : assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
    response |-> recip_rsp_tag == $past(recip_req_tag, 4));

  // answers arrive in order and only for requests in flight
  answer_in_order : assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
    response |-> busy && recip_rsp_tag[1:0] == response_count && response_count < request_count);

  request_in_grant : assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
    recip_req_valid |-> recip_grant);

  // each quotient's numerator is converted before its reciprocal returns
  numerator_ready : assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
    response |-> step >= 4'd11 && (response_count != 2'd2 || step >= 4'd14));

  // the shared normalizer has one user per cycle
  normalizer_shared : assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
    quotient_product |-> !busy || step < 4'd6 || step > 4'd12);

  // a reciprocal is never negative (it underflows to zero for the largest divisors)
  reciprocal_positive : assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
    response |-> !recip_rsp_y[17]);

endmodule
