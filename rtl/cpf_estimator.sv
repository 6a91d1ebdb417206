// -----------------------------------------------------------------------------
// cpf_estimator.sv  Moments, C/N0, lock and measurement variances
// -----------------------------------------------------------------------------

module cpf_estimator
  import cpf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_power,
  input  logic        in_first,
  input  logic [31:0] in_est0_w0,
  input  logic [31:0] in_est0_w1,
  input  logic [31:0] in_est0_w2,
  input  logic [31:0] in_est1_w0,
  input  logic [31:0] in_est1_w1,
  input  logic [31:0] in_est1_w2,
  input  logic [31:0] in_est1_w3,
  input  logic [31:0] in_cfg_w0,
  input  logic [31:0] in_cfg_w1,
  input  logic [31:0] in_cfg_w2,
  input  logic [31:0] in_cfg_w3,

  output logic        out_valid,
  output logic [31:0] out_est0_w0,
  output logic [31:0] out_est0_w1,
  output logic [31:0] out_est0_w2,
  output logic [31:0] out_est1_w0,
  output logic [31:0] out_est1_w1,
  output logic [31:0] out_est1_w2,
  output logic [31:0] out_est1_w3,
  output cpf_float_t  out_r0,
  output cpf_float_t  out_r1,
  output cpf_float_t  out_r2,
  output logic [7:0]  out_cn0,
  output logic [1:0]  out_lock,
  output logic        out_window_end,
  output logic [7:0]  out_sequence,

  input  logic        recip_grant,
  output logic        recip_req_valid,
  output cpf_float_t  recip_req_x,
  output logic [7:0]  recip_req_tag,
  input  logic        recip_rsp_valid,
  input  cpf_float_t  recip_rsp_y,
  input  logic [7:0]  recip_rsp_tag
);

  localparam logic [1:0] REQUESTER = 2'd2;

  // Moment stage states
  localparam logic [2:0] MOMENT_IDLE   = 3'd0;
  localparam logic [2:0] MOMENT_SUM    = 3'd1;
  localparam logic [2:0] MOMENT_SQUARE = 3'd2;
  localparam logic [2:0] ROOT_START    = 3'd3;
  localparam logic [2:0] ROOT          = 3'd4;
  localparam logic [2:0] MOMENT_HOLD   = 3'd5;

  // log2 in sixteenths of an octave, by the four bits below the leading one
  function automatic logic [3:0] log_fraction(logic [3:0] bits);
    case (bits)
      4'd0    : return 4'd0;
      4'd1    : return 4'd1;
      4'd2    : return 4'd3;
      4'd3    : return 4'd4;
      4'd4    : return 4'd5;
      4'd5    : return 4'd6;
      4'd6    : return 4'd7;
      4'd7    : return 4'd8;
      4'd8    : return 4'd9;
      4'd9    : return 4'd10;
      4'd10   : return 4'd11;
      4'd11   : return 4'd12;
      4'd12   : return 4'd13;
      4'd13   : return 4'd14;
      default : return 4'd15;
    endcase
  endfunction

  // lg of a positive integer from its float, which holds the leading one at
  // mantissa bit 16 and the octave in the exponent (e - 32)
  function automatic logic [8:0] log_of(cpf_float_t x);
    logic [5:0] octave;
    octave = x[23:18] - 6'd32;
    return {octave[4:0], log_fraction(x[15:12])};
  endfunction

  // ---------------------------------------------------------------------------
  // Control and unit clock gate
  // ---------------------------------------------------------------------------

  // The moment stage takes a job, forms the sums and, at a window end, the
  // square root. It then hands the job to the window stage, which finishes
  // C/N0, lock and R while the next job starts.
  logic [2:0] moment_state;
  logic [4:0] root_count;
  logic       window_busy;
  logic [2:0] window_step;
  logic       request_pending;
  logic       reciprocal_held;
  logic       multiply_pending;
  logic       ratio_operands;
  logic       ratio_product;
  logic       ratio_normal;
  logic [1:0] scale_count;
  logic       scale_active;
  logic       scaled_valid;
  logic [1:0] scaled_index;
  logic       accept;
  logic       handoff;
  logic       response;
  logic       moment_load;
  logic       ratio_load;
  logic       window_end;
  logic       root_short;
  logic       window_busy_next;
  logic [2:0] window_step_next;
  logic       scale_active_next;
  logic       window_idle;
  logic [3:0] window_phase;
  logic       normalize_root;
  logic       normalize_product;
  logic       normalize_scale;
  logic       normalize_noise;
  logic       gclk;

  assign handoff     = moment_state == MOMENT_HOLD && window_idle;
  assign in_ready    = moment_state == MOMENT_IDLE || handoff;
  assign accept      = in_valid && in_ready;
  assign response    = recip_rsp_valid && recip_rsp_tag[7:6] == REQUESTER;
  assign moment_load = accept || moment_state == MOMENT_SUM;
  assign ratio_load  = (response || reciprocal_held) && !moment_load;

  // The window stage's selects and a copy of its idle state are registered
  // from the next state, so window_busy drives no wide mux or load enable.
  always_comb begin
    window_busy_next  = window_busy;
    window_step_next  = window_step;
    scale_active_next = scale_active;
    if (handoff && window_end) begin
      window_busy_next = 1'b1;
      window_step_next = '0;
    end
    if (window_busy && window_step != 3'd4)
      window_step_next = window_step + 3'd1;
    if (ratio_normal)
      scale_active_next = 1'b1;
    else if (scale_active && scale_count == 2'd2)
      scale_active_next = 1'b0;
    if (scaled_valid && scaled_index == 2'd2)
      window_busy_next = 1'b0;
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      moment_state      <= MOMENT_IDLE;
      root_count        <= '0;
      window_busy       <= 1'b0;
      window_step       <= '0;
      window_idle       <= 1'b1;
      window_phase      <= '0;
      normalize_root    <= 1'b1;
      normalize_product <= 1'b0;
      normalize_scale   <= 1'b0;
      normalize_noise   <= 1'b0;
      request_pending   <= 1'b0;
      reciprocal_held   <= 1'b0;
      multiply_pending  <= 1'b0;
      ratio_operands    <= 1'b0;
      ratio_product     <= 1'b0;
      ratio_normal      <= 1'b0;
      scale_count       <= '0;
      scale_active      <= 1'b0;
      scaled_valid      <= 1'b0;
      scaled_index      <= '0;
      out_valid         <= 1'b0;
    end else begin
      // moment stage
      case (moment_state)
        MOMENT_SUM    : moment_state <= MOMENT_SQUARE;
        MOMENT_SQUARE : moment_state <= window_end ? ROOT_START : MOMENT_HOLD;
        ROOT_START    : begin
          moment_state <= ROOT;
          root_count   <= root_short ? 5'd16 : 5'd19;
        end
        ROOT          : begin
          root_count <= root_count - 5'd1;
          if (root_count == '0)
            moment_state <= MOMENT_HOLD;
        end
        MOMENT_HOLD   :
          if (handoff)
            moment_state <= MOMENT_IDLE;
        default       : ;
      endcase
      if (accept)
        moment_state <= MOMENT_SUM;

      // window stage
      window_busy  <= window_busy_next;
      window_step  <= window_step_next;
      window_idle  <= !window_busy_next;
      window_phase <= window_busy_next ? 4'(5'(1) << window_step_next) : '0;
      if (handoff && window_end)
        request_pending <= 1'b1;
      if (recip_req_valid)
        request_pending <= 1'b0;
      reciprocal_held  <= (response || reciprocal_held) && moment_load;
      multiply_pending <= moment_load || ratio_load;
      ratio_operands   <= ratio_load;
      ratio_product    <= ratio_operands;
      ratio_normal     <= ratio_product;

      // R(0) to R(2), one per cycle
      scale_active <= scale_active_next;
      if (ratio_normal)
        scale_count <= '0;
      else if (scale_active)
        scale_count <= scale_count + 2'd1;
      scaled_valid <= scale_active;
      scaled_index <= scale_count;

      // normalizer input, in the priority of its users
      normalize_root    <= !window_busy_next;
      normalize_product <= window_busy_next && ratio_operands;
      normalize_scale   <= window_busy_next && !ratio_operands && scale_active_next;
      normalize_noise   <= window_busy_next && !ratio_operands && !scale_active_next;

      out_valid <= (handoff && !window_end) || (scaled_valid && scaled_index == 2'd2);
    end

  cpf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid | (moment_state != MOMENT_IDLE) | window_busy),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ---------------------------------------------------------------------------
  // Job words
  // ---------------------------------------------------------------------------

  // A channel's sums stay below 32 x 65535, so 21 bits hold them (the window
  // count stored between epochs is below 32).
  logic [15:0] sample;
  logic [15:0] job_sample;
  logic [20:0] job_sum2;
  logic [20:0] job_sum4;
  logic [5:0]  job_count;
  logic [7:0]  job_sequence;
  cpf_float_t  job_variance [3];
  logic [7:0]  job_smoothed;
  logic [3:0]  job_counter;
  logic        job_locked;
  logic        job_seen;
  logic [1:0]  job_window;
  logic [5:0]  job_rscale [3];
  logic [5:0]  job_rmin [3];
  logic [1:0]  job_smootha;
  logic [1:0]  job_smoothb;
  logic [6:0]  job_lockthr;
  logic [6:0]  job_lossthr;
  logic        job_window_end;
  logic [18:0] job_mean2;
  logic [18:0] job_mean4;

  assign sample = in_power[31] ? 16'hFFFF : in_power[30:15];

  always_ff @(posedge gclk)
    if (accept) begin
      job_sample      <= sample;
      job_sequence    <= in_first ? '0 : in_est0_w2[15:8];
      job_variance[0] <= in_first ? f_expf(in_cfg_w2[23:18]) : in_est1_w0[23:0];
      job_variance[1] <= in_first ? f_expf(in_cfg_w2[23:18]) : in_est1_w1[23:0];
      job_variance[2] <= in_first ? f_expf(in_cfg_w2[23:18]) : in_est1_w2[23:0];
      job_smoothed    <= in_first ? '0 : in_est1_w3[7:0];
      job_counter     <= in_first ? '0 : in_est1_w3[11:8];
      job_locked      <= in_first ? '0 : in_est1_w3[12];
      job_seen        <= in_first ? '0 : in_est1_w3[13];
      job_window      <= in_cfg_w0[31:30];
      job_rmin[0]     <= in_cfg_w2[5:0];
      job_rmin[1]     <= in_cfg_w2[11:6];
      job_rmin[2]     <= in_cfg_w2[17:12];
      job_smootha     <= in_cfg_w2[29:28];
      job_smoothb     <= in_cfg_w2[31:30];
      job_rscale[0]   <= in_cfg_w3[5:0];
      job_rscale[1]   <= in_cfg_w3[11:6];
      job_rscale[2]   <= in_cfg_w3[17:12];
      job_lockthr     <= in_cfg_w3[24:18];
      job_lossthr     <= in_cfg_w3[31:25];
    end

  // ---------------------------------------------------------------------------
  // Multiplier
  // ---------------------------------------------------------------------------

  // Every operand is non-negative: p, m2 and two positive mantissas.
  logic [18:0]        operand_a;
  logic [18:0]        operand_b;
  logic signed [11:0] operand_exp;
  logic [37:0]        product;
  logic signed [11:0] product_exp;
  cpf_float_t         held_reciprocal;
  cpf_float_t         reciprocal;
  cpf_float_t         window_numerator;
  logic [21:0]        sum2_next;
  logic [6:0]         count_next;
  logic [18:0]        mean2;
  cpf_float_t         normal;
  cpf_float_t         ratio;

  assign sum2_next  = {1'b0, job_sum2} + {6'd0, job_sample};
  assign count_next = {1'b0, job_count} + 7'd1;
  assign window_end = moment_state == MOMENT_SUM ? count_next >= (7'd4 << job_window) : job_window_end;
  assign mean2      = 19'(sum2_next >> ({1'b0, job_window} + 3'd2));
  assign reciprocal = reciprocal_held ? held_reciprocal : recip_rsp_y;

  always_ff @(posedge gclk)
    if (response)
      held_reciprocal <= recip_rsp_y;

  always_ff @(posedge gclk)
    if (accept) begin
      operand_a <= 19'(sample);
      operand_b <= 19'(sample);
    end else if (moment_state == MOMENT_SUM) begin
      operand_a <= mean2;
      operand_b <= mean2;
    end else if (ratio_load) begin
      operand_a   <= 19'(window_numerator[16:0]);
      operand_b   <= 19'(reciprocal[16:0]);
      operand_exp <= 12'(window_numerator[23:18]) + 12'(reciprocal[23:18]) - 12'sd31;
    end

  always_ff @(posedge gclk)
    if (multiply_pending)
      product <= operand_a * operand_b;

  always_ff @(posedge gclk)
    if (ratio_operands)
      product_exp <= operand_exp;

  // ---------------------------------------------------------------------------
  // Sums, count and means
  // ---------------------------------------------------------------------------

  logic [21:0] sum4_next;

  assign sum4_next = {1'b0, job_sum4} + {6'd0, product[31:16]};

  always_ff @(posedge gclk)
    if (accept) begin
      job_sum2  <= in_first ? '0 : in_est0_w0[20:0];
      job_sum4  <= in_first ? '0 : in_est0_w1[20:0];
      job_count <= in_first ? '0 : in_est0_w2[5:0];
    end else if (moment_state == MOMENT_SUM) begin
      job_mean2      <= mean2;
      job_sum2       <= window_end ? '0 : sum2_next[20:0];
      job_count      <= window_end ? '0 : count_next[5:0];
      job_window_end <= window_end;
    end else if (moment_state == MOMENT_SQUARE) begin
      job_mean4 <= 19'(sum4_next >> ({1'b0, job_window} + 3'd2));
      job_sum4  <= job_window_end ? '0 : sum4_next[20:0];
    end

  // ---------------------------------------------------------------------------
  // Square root, one bit per cycle
  // ---------------------------------------------------------------------------

  // D = 2 m2^2 - m4 2^16 is below 2^39. Below 2^34 the first three digit
  // pairs are zero and are skipped, which leaves 17 steps in normal use.
  logic [38:0]        twice_square;
  logic signed [23:0] moment_high;
  logic [38:0]        moment;
  logic [39:0]        radicand;
  logic [20:0]        remainder;
  logic [19:0]        root;
  logic [22:0]        remainder_shift;
  logic [21:0]        trial;
  logic signed [23:0] difference;

  assign twice_square    = {product[37:0], 1'b0};
  assign moment_high     = signed'({1'b0, twice_square[38:16]}) - signed'({5'd0, job_mean4});
  assign moment          = moment_high < 0 ? '0 : {moment_high[22:0], twice_square[15:0]};
  assign root_short      = moment[38:34] == '0;
  assign remainder_shift = {remainder, radicand[39:38]};
  assign trial           = {root, 2'b01};
  assign difference      = signed'({1'b0, remainder_shift}) - signed'({2'b00, trial});

  always_ff @(posedge gclk)
    if (moment_state == ROOT_START) begin
      radicand  <= root_short ? {moment[33:0], 6'd0} : {1'b0, moment};
      remainder <= '0;
      root      <= '0;
    end else if (moment_state == ROOT) begin
      radicand <= {radicand[37:0], 2'b00};
      if (difference >= 0) begin
        remainder <= difference[20:0];
        root      <= {root[18:0], 1'b1};
      end else begin
        remainder <= remainder_shift[20:0];
        root      <= {root[18:0], 1'b0};
      end
    end

  // ---------------------------------------------------------------------------
  // Hand-off to the window stage
  // ---------------------------------------------------------------------------

  logic [20:0]        window_sum2;
  logic [20:0]        window_sum4;
  logic [5:0]         window_count;
  logic [7:0]         window_next_sequence;
  cpf_float_t         variance [3];
  logic [7:0]         smoothed;
  logic [3:0]         counter;
  logic               locked;
  logic               seen;
  logic               loss;
  logic [5:0]         window_rscale [3];
  logic [5:0]         window_rmin [3];
  logic [1:0]         window_smootha;
  logic [1:0]         window_smoothb;
  logic [6:0]         window_lockthr;
  logic [6:0]         window_lossthr;
  cpf_float_t         window_signal;
  logic [18:0]        window_noise;
  logic signed [20:0] noise_difference;

  assign noise_difference = signed'({2'b00, job_mean2}) - signed'({1'b0, root});

  always_ff @(posedge gclk)
    if (handoff) begin
      window_sum2          <= job_sum2;
      window_sum4          <= job_sum4;
      window_count         <= job_count;
      window_next_sequence <= job_sequence + 8'd1;
      out_sequence         <= job_sequence;
      out_window_end       <= job_window_end;
    end

  always_ff @(posedge gclk)
    if (handoff && job_window_end) begin
      for (int i = 0; i < 3; i++) begin
        window_rscale[i] <= job_rscale[i];
        window_rmin[i]   <= job_rmin[i];
      end
      window_smootha <= job_smootha;
      window_smoothb <= job_smoothb;
      window_lockthr <= job_lockthr;
      window_lossthr <= job_lossthr;
      window_signal  <= normal;
      window_noise   <= noise_difference < 1 ? 19'd1 : noise_difference[18:0];
    end

  // ---------------------------------------------------------------------------
  // C/N0 and lock
  // ---------------------------------------------------------------------------

  // steps 0 to 3 after the hand-off: noise to float, C/N0, smoothing, lock
  logic               signal_zero;
  logic [7:0]         estimate;
  logic signed [9:0]  log_difference;
  logic signed [11:0] log_scaled;
  logic signed [9:0]  smooth_difference;
  logic [2:0]         shift_a;
  logic [2:0]         shift_b;
  logic signed [10:0] smooth_sum;
  logic [7:0]         smooth_next;
  logic [7:0]         estimate_next;
  logic [3:0]         counter_next;

  assign signal_zero = window_signal[17:0] == '0;

  always_comb begin
    log_difference = signed'({1'b0, log_of(window_signal)}) - signed'({1'b0, log_of(window_numerator)});
    log_scaled     = 12'sd120 + ((12'(log_difference) * 12'sd3) >>> 2);
    if (signal_zero || log_scaled < 0)
      estimate_next = '0;
    else if (log_scaled > 255)
      estimate_next = 8'd255;
    else
      estimate_next = log_scaled[7:0];
  end

  always_comb begin
    shift_a           = {1'b0, window_smootha} + 3'd1;
    shift_b           = shift_a + {1'b0, window_smoothb};
    smooth_difference = signed'({2'b00, estimate}) - signed'({2'b00, smoothed});
    smooth_sum        = signed'({3'b000, smoothed}) + 11'(smooth_difference >>> shift_a);
    if (window_smoothb != '0)
      smooth_sum = smooth_sum + 11'(smooth_difference >>> shift_b);
    if (!seen)
      smooth_next = estimate;
    else if (smooth_sum < 0)
      smooth_next = '0;
    else if (smooth_sum > 255)
      smooth_next = 8'd255;
    else
      smooth_next = smooth_sum[7:0];
  end

  assign counter_next = counter == 4'd15 ? 4'd15 : counter + 4'd1;

  // The window stage's words are loaded at the hand-off and updated in place.
  always_ff @(posedge gclk)
    if (handoff) begin
      smoothed <= job_smoothed;
      counter  <= job_counter;
      locked   <= job_locked;
      seen     <= job_seen;
      loss     <= 1'b0;
    end else begin
      if (window_phase[0])
        window_numerator <= normal;
      if (window_phase[1])
        estimate <= estimate_next;
      if (window_phase[2]) begin
        smoothed <= smooth_next;
        seen     <= 1'b1;
      end
      if (window_phase[3]) begin
        if (signal_zero || smoothed < {window_lossthr, 1'b0}) begin
          counter <= '0;
          locked  <= 1'b0;
          loss    <= 1'b1;
        end else if (smoothed >= {window_lockthr, 1'b0}) begin
          counter <= counter_next;
          if (counter_next >= 4'd3)
            locked <= 1'b1;
        end
      end
    end

  // ---------------------------------------------------------------------------
  // Shared normalizer
  // ---------------------------------------------------------------------------

  // Its users never meet: the signal at the hand-off (window stage idle), the
  // noise in the first window step, then the ratio and the three scalings,
  // at least five cycles later. A zero mantissa normalizes to zero, which
  // covers the zero cases of fmul and fscale.
  logic signed [21:0] normalize_in;
  logic signed [11:0] normalize_exp;
  logic [5:0]         scale_exp;

  always_comb begin
    scale_exp = scale_count == 2'd0 ? window_rscale[0] : scale_count == 2'd1 ? window_rscale[1] : window_rscale[2];
    normalize_in  = ({22{normalize_root}} & 22'(root))
                  | ({22{normalize_product}} & 22'(product >> 17))
                  | ({22{normalize_scale}} & 22'(signed'(ratio[17:0])))
                  | ({22{normalize_noise}} & 22'(window_noise));
    normalize_exp = ({12{normalize_product}} & product_exp)
                  | ({12{normalize_scale}} & (12'(ratio[23:18]) + 12'(scale_exp) - 12'sd32))
                  | ({12{normalize_root | normalize_noise}} & 12'sd48);
  end

  assign normal = f_norm(48'(normalize_in), normalize_exp);

  // ---------------------------------------------------------------------------
  // Measurement variances
  // ---------------------------------------------------------------------------

  // g = Pn / Ps, then R(i) = fscale(g, rscale_i) raised to rmin_i
  cpf_float_t scaled;
  logic [5:0] scaled_floor_exp;
  cpf_float_t scaled_floor;
  logic [1:0] scale_index;

  assign recip_req_valid = recip_grant && request_pending;
  assign recip_req_x     = window_signal;
  assign recip_req_tag   = {REQUESTER, 6'd0};

  always_ff @(posedge gclk)
    if (ratio_product)
      ratio <= normal;

  always_ff @(posedge gclk)
    if (scale_active) begin
      scaled           <= normal;
      scaled_floor_exp <= scale_count == 2'd0 ? window_rmin[0] : scale_count == 2'd1 ? window_rmin[1] : window_rmin[2];
      scale_index      <= scale_count;
    end

  assign scaled_floor = f_expf(scaled_floor_exp);

  always_ff @(posedge gclk)
    if (handoff)
      for (int i = 0; i < 3; i++)
        variance[i] <= job_variance[i];
    else if (scaled_valid)
      variance[scale_index] <= f_less(scaled, scaled_floor) ? scaled_floor : scaled;

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign out_est0_w0 = {11'd0, window_sum2};
  assign out_est0_w1 = {11'd0, window_sum4};
  assign out_est0_w2 = {16'd0, window_next_sequence, 2'b00, window_count};
  assign out_est1_w0 = {8'd0, variance[0]};
  assign out_est1_w1 = {8'd0, variance[1]};
  assign out_est1_w2 = {8'd0, variance[2]};
  assign out_est1_w3 = {18'd0, seen, locked, counter, smoothed};
  assign out_r0      = variance[0];
  assign out_r1      = variance[1];
  assign out_r2      = variance[2];
  assign out_cn0     = smoothed;
  assign out_lock    = {loss, locked};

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

  request_in_grant : assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
    recip_req_valid |-> recip_grant);

  // an answer arrives only for the window in progress, after its noise float
  answer_expected : assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
    response |-> window_busy && !request_pending && !reciprocal_held && window_step >= 3'd3);

  // the window stage settles C/N0 and lock before the variances are done
  lock_before_variance : assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
    ratio_normal |-> window_step == 3'd4);

  // stored window counts stay below 32, which bounds the sums to 21 bits
  stored_count_bound : assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
    accept && !in_first |-> in_est0_w2[5] == 1'b0 && in_est0_w0[31:21] == '0 && in_est0_w1[31:21] == '0);

  // the shared normalizer has one user per cycle
  normalizer_shared : assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
    window_busy |-> !(ratio_product && scale_active) && (window_step != 3'd0 || !(ratio_product || scale_active)));

  // a reciprocal is never negative
  reciprocal_positive : assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
    response |-> !recip_rsp_y[17]);

endmodule
