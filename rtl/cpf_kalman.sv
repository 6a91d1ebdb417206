// -----------------------------------------------------------------------------
// cpf_kalman.sv  Covariance lanes, gains and state vector arithmetic
// -----------------------------------------------------------------------------

module cpf_kalman
  import cpf_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // passes in their first and second eight cycles
  input  logic               cur_live,
  input  logic [2:0]         cur_off,
  input  logic [1:0]         cur_kind,
  input  logic               cur_ab,
  input  logic               cur_sub,
  input  logic               cur_first,
  input  logic               prev_live,
  input  logic [2:0]         prev_off,
  input  logic [1:0]         prev_kind,
  input  logic               prev_ab,
  input  logic               prev_sub,
  input  logic               engine_busy,

  // measurements of both channels
  input  logic [1:0][47:0]   fe_z,

  // read data at the bank pins
  input  logic [3:0][31:0]   cov_rdata,
  input  logic [31:0]        state_rdata,
  input  logic [31:0]        config_rdata,
  input  logic [31:0]        est1_rdata,

  // reciprocal
  input  logic               recip_grant,
  output logic               recip_req_valid,
  output cpf_float_t         recip_req_x,
  output logic [7:0]         recip_req_tag,
  input  logic               recip_early_valid,
  input  cpf_float_t         recip_early_y,
  input  logic [7:0]         recip_early_tag,

  // write-back data
  output logic [3:0][23:0]   cov_wdata,
  output logic [3:0][23:0]   x_wdata,

  // per-pass record fields
  output logic               result_valid,
  output logic               result_ab,
  output logic [1:0]         result_kind,
  output logic [15:0]        result_res,
  output logic [15:0]        result_var
);

  localparam int RPL   = (LANES >= 4) ? 1 : (4 + LANES - 1) / LANES;
  localparam int LANE4 = (LANES < 4) ? LANES : 4;

  // ---------------------------------------------------------------------------
  // Pass geometry
  // ---------------------------------------------------------------------------

  function automatic logic [1:0] m_column(input logic [1:0] i, input logic [1:0] n);
    if (n == 2'd0)
      return i;
    if (n - 2'd1 < i)
      return n - 2'd1;
    return n;
  endfunction

  function automatic logic [1:0] t_column(input logic [1:0] n);
    case (n)
      2'd0:    return 2'd3;
      2'd1:    return 2'd2;
      2'd2:    return 2'd0;
      default: return 2'd1;
    endcase
  endfunction

  // Row of each coupling in F: F(0,2), F(1,2), F(2,3)
  function automatic logic [1:0] coupled_row(input logic [1:0] row);
    return (row == 2'd2) ? 2'd3 : 2'd2;
  endfunction

  // Buffer slot of the n-th entry in an M pass. T passes use slots 0 to 3 in
  // read order; an M pass starting eight cycles after a T pass overwrites
  // each slot only after the T pass has read it for the last time.
  function automatic int m_slot(input int n);
    case (n)
      0:       return 4;
      1:       return 0;
      2:       return 2;
      default: return 3;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Unit clock gate
  // ---------------------------------------------------------------------------

  logic gclk;
  logic gate_q;
  logic [3:0] fm_valid;

  cpf_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_q),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_q <= 1'b1;
    end else begin
      gate_q <= engine_busy || fm_valid != 4'b0000;
    end
  end

  // Checks start after the first reset, so a random start state is not judged
  logic assert_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assert_armed <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Channel registers
  // ---------------------------------------------------------------------------

  logic [23:0]           x      [2][4];
  logic [47:0]           z      [2];
  logic [5:0]            pmin   [2];
  logic [23:0]           q      [2];
  logic [11:0]           couple [2];
  logic [23:0]           pinit_q;
  logic [31:0]           cov_word [4];

  for (genvar b = 0; b < 4; b++) begin : gen_cov_word
    assign cov_word[b] = cov_rdata[b];
  end

  logic cur_m;
  logic cur_t;
  logic prev_m;
  logic prev_t;
  logic cur_m1_head;

  assign cur_m       = cur_live && cur_kind != 2'd3;
  assign cur_t       = cur_live && cur_kind == 2'd3;
  assign prev_m      = prev_live && prev_kind != 2'd3;
  assign prev_t      = prev_live && prev_kind == 2'd3;
  assign cur_m1_head = cur_m && cur_kind == 2'd0 && cur_sub == 1'b0;

  // Configuration words 0 to 2 arrive at offsets 2 to 4 of M1
  always_ff @(posedge gclk) begin
    if (cur_m1_head && cur_off == 3'd1) begin
      z[cur_ab] <= fe_z[cur_ab];
    end
    if (cur_m1_head && cur_off == 3'd2) begin
      pinit_q        <= config_rdata[23:0];
      pmin[cur_ab]   <= config_rdata[29:24];
    end
    if (cur_m1_head && cur_off == 3'd3) begin
      q[cur_ab]           <= config_rdata[23:0];
      couple[cur_ab][3:0] <= config_rdata[27:24];
      couple[cur_ab][7:4] <= config_rdata[31:28];
    end
    if (cur_m1_head && cur_off == 3'd4) begin
      couple[cur_ab][11:8] <= config_rdata[27:24];
    end
  end

  function automatic logic [3:0] shift_of(input logic [11:0] shifts, input int row);
    return shifts[4 * row +: 4];
  endfunction

  function automatic cpf_float_t noise_of(input logic [23:0] fields, input int row);
    if (fields[6 * row +: 6] == 6'd0)
      return CPF_ZERO;
    return f_expf(fields[6 * row +: 6]);
  endfunction

  // Initial covariance entry of a start channel
  logic [23:0] pinit_now;

  assign pinit_now = (cur_sub == 1'b0 && cur_off == 3'd2) ? config_rdata[23:0] : pinit_q;

  function automatic cpf_float_t initial_entry(input logic [23:0] pinit, input int row, input logic [1:0] col);
    if (int'(col) == row)
      return f_expf(pinit[6 * row +: 6]);
    return CPF_ZERO;
  endfunction

  // ---------------------------------------------------------------------------
  // Innovation variance and reciprocal
  // ---------------------------------------------------------------------------

  cpf_float_t  s_q;
  cpf_float_t  s_next;
  cpf_float_t  p_ii;
  cpf_float_t  r_i;
  cpf_float_t  s_large;
  cpf_float_t  s_small;
  logic        start_m1;
  logic        p_larger;
  logic [5:0]  s_shift;
  logic [5:0]  s_shift_p;
  logic [5:0]  s_shift_r;
  logic [19:0] s_aligned;
  logic [19:0] s_sum;
  logic [19:0] s_sum_q;
  logic [5:0]  s_base_q;
  logic        s_floor_q;
  cpf_float_t  s_r_q;
  logic [6:0]  s_exp;

  assign start_m1 = cur_first && cur_kind == 2'd0;
  assign r_i      = est1_rdata[23:0];

  // P(i,i) source decoded at offset 1 so that offset 2 sees one AND-OR
  // level in front of the sum. Only an M1 starts a channel, so the initial
  // diagonal is always field 0 of the configuration word.
  logic [3:0] pick_bank;
  logic       pick_initial;

  always_ff @(posedge gclk) begin
    if (cur_off == 3'd1) begin
      pick_initial <= start_m1;
      for (int b = 0; b < 4; b++) begin
        pick_bank[b] <= !start_m1 && cur_kind == 2'(b);
      end
    end
  end

  always_comb begin
    p_ii = {24{pick_initial}} & f_expf(config_rdata[5:0]);
    for (int b = 0; b < 4; b++) begin
      p_ii = p_ii | ({24{pick_bank[b]}} & cov_word[b][23:0]);
    end
  end

  // S = fadd3(P(i,i), R(i)), raised to R(i). P(i,i) is a clamped diagonal or
  // an initial value and R(i) never falls below its floor, so a positive
  // P(i,i) gives a sum of two positive floats that is never below R(i), and
  // any other P(i,i) gives R(i). This keeps the sum to one alignment, one
  // addition and a one-place normalization. P(i,i) arrives from the far
  // bank pins, so both exponent differences are formed beside the compare,
  // and the sum is registered at offset 2 and normalized in the request
  // cycle.
  assign p_larger  = p_ii[23:18] >= r_i[23:18];
  assign s_large   = p_larger ? p_ii : r_i;
  assign s_small   = p_larger ? r_i : p_ii;
  assign s_shift_p = p_ii[23:18] - r_i[23:18];
  assign s_shift_r = r_i[23:18] - p_ii[23:18];
  assign s_shift   = p_larger ? s_shift_p : s_shift_r;
  assign s_aligned = (s_shift >= 6'd20) ? 20'd0 : ({s_small[17:0], 2'b00} >> s_shift);
  assign s_sum     = {s_large[17:0], 2'b00} + s_aligned;

  always_ff @(posedge gclk) begin
    if (cur_m && cur_sub == 1'b0 && cur_off == 3'd2) begin
      s_sum_q   <= s_sum;
      s_base_q  <= s_large[23:18];
      s_floor_q <= p_ii[17] || p_ii[17:0] == '0;
      s_r_q     <= r_i;
    end
  end

  assign s_exp = 7'(s_base_q) + 7'(s_sum_q[19]);

  always_comb begin
    if (s_floor_q)
      s_next = s_r_q;
    else if (s_exp > 7'd63)
      s_next = CPF_MAXF;
    else if (s_sum_q[19])
      s_next = {s_exp[5:0], 1'b0, s_sum_q[19:3]};
    else
      s_next = {s_exp[5:0], 1'b0, s_sum_q[18:2]};
  end

  always_ff @(posedge gclk) begin
    if (cur_m && cur_sub == 1'b0 && cur_off == 3'd3) begin
      s_q <= s_next;
    end
  end

  assign recip_req_valid = cur_m && cur_sub == 1'b0 && cur_off == 3'd3 && recip_grant;
  assign recip_req_x     = s_next;
  assign recip_req_tag   = {2'b00, 5'd0, cur_ab};

  // ---------------------------------------------------------------------------
  // Innovation
  // ---------------------------------------------------------------------------

  logic signed [23:0] r_q;
  logic signed [24:0] r_wide;
  logic signed [15:0] z_i;

  logic [47:0] z_cur;
  logic [23:0] x_i;
  logic signed [15:0] z_i_q;
  logic [23:0]        x_i_q;

  assign z_cur  = z[cur_ab];
  assign x_i    = x[cur_ab][cur_kind];
  assign z_i    = z_cur[47 - 16 * cur_kind -: 16];
  assign r_wide = 25'(z_i_q) - 25'(signed'(x_i_q));

  // Operands picked at offset 6, because x(i) and z(i) are settled by then
  // and the subtraction with its saturation fills offset 7 alone
  always_ff @(posedge gclk) begin
    if (cur_m && cur_sub == 1'b0 && cur_off == 3'd6) begin
      z_i_q <= z_i;
      x_i_q <= x_i;
    end
  end

  always_ff @(posedge gclk) begin
    if (cur_m && cur_sub == 1'b0 && cur_off == 3'd7) begin
      if (r_wide > 25'sd8388607)
        r_q <= 24'sh7FFFFF;
      else if (r_wide < -25'sd8388608)
        r_q <= 24'sh800000;
      else
        r_q <= r_wide[23:0];
    end
  end

  // Record fields leave at pass offset 8
  assign result_valid = prev_m && prev_sub == 1'b0 && prev_off == 3'd0;
  assign result_ab    = prev_ab;
  assign result_kind  = prev_kind;
  assign result_var   = f_short(s_q);

  always_comb begin
    if (r_q > 24'sd32767)
      result_res = 16'h7FFF;
    else if (r_q < -24'sd32768)
      result_res = 16'h8000;
    else
      result_res = r_q[15:0];
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]             lane_valid;
  logic [LANES-1:0][1:0]        lane_op;
  cpf_float_t [LANES-1:0]       lane_a;
  cpf_float_t [LANES-1:0]       lane_b;
  cpf_float_t [LANES-1:0]       lane_c;
  logic [LANES-1:0][3:0]        lane_shift;
  logic [LANES-1:0]             lane_clamp;
  cpf_float_t [LANES-1:0]       lane_floor;
  cpf_float_t [LANES-1:0]       lane_r;

  cpf_float_t                   slot [LANES][5];
  cpf_float_t                   y_q  [LANES];
  cpf_float_t                   k_q  [LANES];

  localparam logic [1:0] OP_MUL  = 2'd0;
  localparam logic [1:0] OP_MSUB = 2'd1;
  localparam logic [1:0] OP_ADD3 = 2'd2;
  localparam logic [1:0] OP_KSUB = 2'd3;

  // Pass view of the next cycle. A pass hands over to prev after offset 7
  // and a new pass starts at offset 0, so the lanes' next work follows from
  // the registered passes alone and never waits for the start decision.
  // The view is registered a cycle ahead, which keeps the scheduler's pass
  // registers out of the issue decode.
  logic       next_prev_live;
  logic [2:0] next_prev_off;
  logic [1:0] next_prev_kind;
  logic       next_prev_ab;
  logic       next_prev_sub;
  logic       next_prev_t;
  logic [1:0] next_prev_n;
  logic       next_cur_t;
  logic       next_cur_m;
  cpf_float_t next_y;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      next_prev_live <= 1'b0;
      next_cur_t     <= 1'b0;
      next_cur_m     <= 1'b0;
    end else begin
      next_prev_live <= (cur_live && cur_off >= 3'd6) || (prev_live && prev_off <= 3'd5);
      next_cur_t     <= cur_t && cur_off >= 3'd3 && cur_off <= 3'd5;
      next_cur_m     <= cur_m && cur_off == 3'd5;
    end
  end

  always_ff @(posedge gclk) begin
    if (cur_live && cur_off >= 3'd6) begin
      next_prev_off  <= {2'b00, cur_off[0]};
      next_prev_kind <= cur_kind;
      next_prev_ab   <= cur_ab;
      next_prev_sub  <= cur_sub;
    end else begin
      next_prev_off  <= prev_off + 3'd2;
      next_prev_kind <= prev_kind;
      next_prev_ab   <= prev_ab;
      next_prev_sub  <= prev_sub;
    end
  end

  assign next_prev_t    = next_prev_live && next_prev_kind == 2'd3;
  assign next_prev_n    = 2'(next_prev_off - 3'd1);
  assign next_y         = (cur_first && cur_kind == 2'd2) ? CPF_ZERO : recip_early_y;

  // Row i of the next cycle for the MSUB broadcast
  cpf_float_t [3:0] broadcast_next;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic [3:0] cur_row;
    logic [3:0] prev_row;
    logic       cur_row_ok;
    logic       prev_row_ok;
    logic [1:0] cur_n;

    assign cur_row     = 4'(l) + (cur_sub ? 4'(LANES) : 4'd0);
    assign prev_row    = 4'(l) + (prev_sub ? 4'(LANES) : 4'd0);
    assign cur_row_ok  = cur_row < 4'd4;
    assign prev_row_ok = prev_row < 4'd4;
    assign cur_n       = 2'(cur_off - 3'd2);

    // Issue decode, one cycle ahead
    logic [3:0] next_prev_row;
    logic       next_prev_row_ok;
    logic       next_cur_op;
    logic       next_cur_gain;
    logic       next_prev_op;
    logic       next_valid;
    logic [1:0] next_op;
    cpf_float_t next_a;
    cpf_float_t next_b;
    cpf_float_t next_c;
    logic [3:0] next_shift;
    logic       next_clamp;

    assign next_prev_row    = 4'(l) + (next_prev_sub ? 4'(LANES) : 4'd0);
    assign next_prev_row_ok = next_prev_row < 4'd4;
    assign next_cur_op      = next_cur_t && cur_row_ok;
    assign next_cur_gain    = next_cur_m && cur_row_ok;
    assign next_prev_op     = next_prev_live && next_prev_row_ok
                              && (next_prev_kind == 2'd3 ? next_prev_off <= 3'd4
                                  : (next_prev_off >= 3'd1 && next_prev_off <= 3'd4));
    assign next_valid       = next_cur_op || next_cur_gain || next_prev_op;

    // Every operand is loaded into the issue registers a cycle ahead. The
    // T pass reads a cycle early so that its bank data is at the pins then.
    // The gain issues at offset 7 with 1/S from the reciprocal's last stage,
    // so that it is in the lane's gain register for every column op.
    always_comb begin
      next_op    = OP_ADD3;
      next_a     = CPF_ZERO;
      next_b     = CPF_ZERO;
      next_c     = CPF_ZERO;
      next_shift = 4'd15;
      next_clamp = 1'b0;

      if (next_cur_op) begin
        // G = F P, first three columns
        next_a = cov_word[cur_row[1:0]][23:0];
        if (cur_row < 4'd3) begin
          next_b     = cov_word[coupled_row(cur_row[1:0])][23:0];
          next_shift = shift_of(couple[cur_ab], int'(cur_row));
        end
      end else if (next_cur_gain) begin
        // gain K(j) = P(j,i) / S
        next_op = OP_MUL;
        next_a  = slot[l][m_slot(0)];
        next_b  = (RPL == 1 || cur_sub == 1'b0) ? next_y : y_q[l];
      end else if (next_prev_t && next_prev_off == 3'd0) begin
        // G = F P, last column
        next_a = cov_word[next_prev_row[1:0]][23:0];
        if (next_prev_row < 4'd3) begin
          next_b     = cov_word[coupled_row(next_prev_row[1:0])][23:0];
          next_shift = shift_of(couple[next_prev_ab], int'(next_prev_row));
        end
      end else if (next_prev_t) begin
        // (F P) F' + Q along the own row, columns 3, 2, 0, 1, each entry of
        // G taken from the lane output in the cycle it appears
        next_a     = lane_r[l];
        next_clamp = 4'(t_column(next_prev_n)) == next_prev_row;
        if (next_clamp) begin
          next_c = noise_of(q[next_prev_ab], int'(next_prev_row));
        end
        case (next_prev_n)
          2'd1: begin
            next_b     = slot[l][0];
            next_shift = shift_of(couple[next_prev_ab], 2);
          end
          2'd2: begin
            next_b     = slot[l][1];
            next_shift = shift_of(couple[next_prev_ab], 0);
          end
          2'd3: begin
            next_b     = slot[l][1];
            next_shift = shift_of(couple[next_prev_ab], 1);
          end
          default: begin
            next_shift = 4'd15;
          end
        endcase
      end else begin
        // P(j,k) - K(j) P(i,k), with K(j) from the lane's gain register
        next_op    = OP_KSUB;
        next_b     = broadcast_next[next_prev_n];
        next_c     = slot[l][m_slot(int'(next_prev_n))];
        next_clamp = 4'(m_column(next_prev_kind, next_prev_n)) == next_prev_row;
      end
    end

    // Issue registers. The op, its one-hot copy and the floor are kept per
    // lane so that each lane drives them from its own flops rather than from
    // one shared copy. Only the floor's exponent is stored, because its
    // mantissa is a constant.
    logic       issue_valid;
    logic [1:0] issue_op;
    logic [3:0] issue_op_flags;
    logic [5:0] issue_floor_exp;
    cpf_float_t issue_a;
    cpf_float_t issue_b;
    cpf_float_t issue_c;
    logic [3:0] issue_shift;
    logic       issue_clamp;

    (* keep *)
    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        issue_valid <= 1'b0;
      end else begin
        issue_valid <= next_valid;
      end
    end

    (* keep *)
    always_ff @(posedge gclk) begin
      if (next_valid) begin
        issue_op        <= next_op;
        issue_op_flags  <= 4'b0001 << next_op;
        issue_floor_exp <= pmin[next_prev_ab];
      end
    end

    always_ff @(posedge gclk) begin
      if (next_valid) begin
        issue_a     <= next_a;
        issue_b     <= next_b;
        issue_c     <= next_c;
        issue_shift <= next_shift;
        issue_clamp <= next_clamp;
      end
    end

    assign lane_valid[l] = issue_valid;
    assign lane_op[l]    = issue_op;
    assign lane_a[l]     = issue_a;
    assign lane_b[l]     = issue_b;
    assign lane_c[l]     = issue_c;
    assign lane_shift[l] = issue_shift;
    assign lane_clamp[l] = issue_clamp;
    assign lane_floor[l] = f_expf(issue_floor_exp);

    cpf_mac_lane #(.TAG_W(8)) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .in_valid    (lane_valid[l]),
      .in_op       (lane_op[l]),
      .in_op_flags (issue_op_flags),
      .in_a        (lane_a[l]),
      .in_b        (lane_b[l]),
      .in_c        (lane_c[l]),
      .in_shift    (lane_shift[l]),
      .in_clamp    (lane_clamp[l]),
      .in_floor    (lane_floor[l]),
      .in_tag      (8'd0),
      .out_valid   (),
      .out_r       (lane_r[l]),
      .out_tag     ()
    );

    // Row entries of an M pass, with the initial covariance on a start
    always_ff @(posedge gclk) begin
      if (cur_m && cur_row_ok && cur_off >= 3'd2 && cur_off <= 3'd5) begin
        if (start_m1)
          slot[l][m_slot(int'(cur_n))] <= initial_entry(pinit_now, int'(cur_row), m_column(cur_kind, cur_n));
        else
          slot[l][m_slot(int'(cur_n))] <= cov_word[cur_row[1:0]][23:0];
      end
      if (prev_t && prev_row_ok && prev_off <= 3'd1) begin
        slot[l][prev_off[1:0]] <= lane_r[l];
      end
    end

    // 1/S held for the second sub-slot, which takes its gains 8 cycles later
    if (RPL > 1) begin : gen_held_y
      always_ff @(posedge gclk) begin
        if (cur_m && cur_sub == 1'b0 && cur_off == 3'd6) begin
          y_q[l] <= next_y;
        end
      end
    end

    always_ff @(posedge gclk) begin
      if (prev_m && prev_row_ok && prev_off == 3'd2) begin
        k_q[l] <= lane_r[l];
      end
    end

    // No lane is issued twice in one cycle
    assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
      !((next_cur_op || next_cur_gain) && next_prev_op));
  end

  // Covariance write data of each bank
  for (genvar b = 0; b < 4; b++) begin : gen_wdata
    assign cov_wdata[b] = lane_r[b % LANES];
  end

  // Row i seen by every lane, one cycle ahead
  if (RPL == 1) begin : gen_broadcast_lanes
    always_comb begin
      for (int n = 0; n < 4; n++) begin
        broadcast_next[n] = slot[next_prev_kind][m_slot(n)];
      end
    end
  end else begin : gen_broadcast_buffer
    cpf_float_t [3:0] row_i;
    logic [1:0]       cur_n;

    assign cur_n = 2'(cur_off - 3'd2);

    always_ff @(posedge gclk) begin
      if (cur_m && cur_off >= 3'd2 && cur_off <= 3'd5) begin
        if (start_m1)
          row_i[cur_n] <= initial_entry(pinit_now, int'(cur_kind), m_column(cur_kind, cur_n));
        else
          row_i[cur_n] <= cov_word[cur_kind][23:0];
      end
    end

    assign broadcast_next = row_i;
  end

  // ---------------------------------------------------------------------------
  // State vector
  // ---------------------------------------------------------------------------

  // x + K r, one lane per cycle: operands, two half products, product,
  // scaling, sum. The product is split at bit 12 of r so that no stage holds
  // a full 18 x 24 multiplication.
  logic                 fm_issue;
  logic [2:0]           fm_lane;
  logic [1:0]           fm_row1;
  logic [1:0]           fm_row2;
  logic [1:0]           fm_row3;
  logic                 fm_ab1;
  logic                 fm_ab2;
  logic                 fm_ab3;
  cpf_float_t           fm_gain_q;
  logic signed [23:0]   fm_r_q;
  logic [1:0]           fm_row0;
  logic                 fm_ab0;
  logic signed [30:0]   fm_low;
  logic signed [29:0]   fm_high;
  logic signed [41:0]   fm_product;
  logic [5:0]           fm_exp1;
  logic [5:0]           fm_exp2;
  logic                 fm_zero1;
  logic                 fm_zero2;
  logic signed [23:0]   fm_term;
  logic [23:0]          fm_base_q;
  logic signed [56:0]   fm_scaled;
  cpf_float_t           fm_gain;

  // K(0) is taken from the lane output in the cycle it appears
  assign fm_lane  = prev_off - 3'd2;
  assign fm_gain  = (fm_lane == 3'd0) ? lane_r[0] : k_q[fm_lane];
  assign fm_issue = prev_m && prev_off >= 3'd2 && int'(fm_lane) < LANE4
                    && int'(fm_lane) + (prev_sub ? LANES : 0) < 4;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      fm_valid <= '0;
    end else begin
      fm_valid <= {fm_valid[2:0], fm_issue};
    end
  end

  always_ff @(posedge gclk) begin
    if (fm_issue) begin
      fm_gain_q <= fm_gain;
      fm_r_q    <= r_q;
      fm_row0   <= 2'(int'(fm_lane) + (prev_sub ? LANES : 0));
      fm_ab0    <= prev_ab;
    end
  end

  always_ff @(posedge gclk) begin
    if (fm_valid[0]) begin
      fm_low   <= signed'(fm_gain_q[17:0]) * signed'({1'b0, fm_r_q[11:0]});
      fm_high  <= signed'(fm_gain_q[17:0]) * signed'(fm_r_q[23:12]);
      fm_exp1  <= fm_gain_q[23:18];
      fm_zero1 <= fm_gain_q[17:0] == '0;
      fm_row1  <= fm_row0;
      fm_ab1   <= fm_ab0;
    end
  end

  always_ff @(posedge gclk) begin
    if (fm_valid[1]) begin
      fm_product <= (42'(fm_high) <<< 12) + 42'(fm_low);
      fm_exp2    <= fm_exp1;
      fm_zero2   <= fm_zero1;
      fm_row2    <= fm_row1;
      fm_ab2     <= fm_ab1;
    end
  end

  // Product times 2^(e - 48), saturated to 24 bits
  assign fm_scaled = (57'(fm_product) <<< 15) >>> (6'd63 - fm_exp2);

  always_ff @(posedge gclk) begin
    if (fm_valid[2]) begin
      if (fm_zero2)
        fm_term <= '0;
      else if (fm_scaled[56:23] != {34{fm_scaled[56]}})
        fm_term <= fm_scaled[56] ? 24'sh800000 : 24'sh7FFFFF;
      else
        fm_term <= fm_scaled[23:0];
      fm_row3   <= fm_row2;
      fm_ab3    <= fm_ab2;
      fm_base_q <= x[fm_ab2][fm_row2];
    end
  end

  function automatic logic [23:0] sat_add(input logic [23:0] base, input logic [23:0] term);
    logic signed [24:0] sum;
    sum = 25'(signed'(base)) + 25'(signed'(term));
    if (sum > 25'sd8388607)
      return 24'h7FFFFF;
    if (sum < -25'sd8388608)
      return 24'h800000;
    return sum[23:0];
  endfunction

  // Time update of x from the old values, x0 and x1 before x2: operands at
  // offsets 1 to 3, sums at offsets 2 to 4
  logic        tx_step;
  logic [1:0]  tx_row;
  logic [1:0]  tx_couple;
  logic [3:0]  tx_shift;
  logic        tx_add;
  logic [1:0]  tx_row_q;
  logic        tx_ab_q;
  logic [23:0] tx_base_q;
  logic [23:0] tx_term_q;

  assign tx_row    = 2'(cur_off - 3'd1);
  assign tx_step   = cur_t && cur_sub == 1'b0 && cur_off >= 3'd1 && cur_off <= 3'd3;
  assign tx_couple = coupled_row(tx_row);
  assign tx_shift  = shift_of(couple[cur_ab], int'(tx_row));

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      tx_add <= 1'b0;
    end else begin
      tx_add <= tx_step && tx_shift != 4'd15;
    end
  end

  always_ff @(posedge gclk) begin
    if (tx_step) begin
      tx_row_q  <= tx_row;
      tx_ab_q   <= cur_ab;
      tx_base_q <= x[cur_ab][tx_row];
      tx_term_q <= 24'(signed'(x[cur_ab][tx_couple]) >>> tx_shift);
    end
  end

  always_ff @(posedge gclk) begin
    // state words arrive at offsets 3 to 6 of M1
    if (cur_m1_head && cur_off >= 3'd3 && cur_off <= 3'd6) begin
      x[cur_ab][2'(cur_off - 3'd3)] <= cur_first ? 24'd0 : state_rdata[23:0];
    end
    if (tx_add) begin
      x[tx_ab_q][tx_row_q] <= sat_add(tx_base_q, tx_term_q);
    end
    if (fm_valid[3]) begin
      x[fm_ab3][fm_row3] <= sat_add(fm_base_q, fm_term);
    end
  end

  for (genvar j = 0; j < 4; j++) begin : gen_x_wdata
    assign x_wdata[j] = x[cur_ab][j];
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The issue decode saw the passes of the following cycle
  assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
    $past(rst_n) |-> prev_live == $past(next_prev_live) && (cur_t && cur_off >= 3'd5) == $past(next_cur_t)
                     && (cur_m && cur_off == 3'd7) == $past(next_cur_m));

  assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
    $past(rst_n) && prev_live |-> prev_off == $past(next_prev_off) && prev_kind == $past(next_prev_kind)
                                  && prev_ab == $past(next_prev_ab) && prev_sub == $past(next_prev_sub));

  // The reciprocal's last stage holds the slot's own request
  assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
    !(cur_m && cur_sub == 1'b0 && cur_off == 3'd6) || (recip_early_valid && recip_early_tag[7:6] == 2'b00));

  // The reserved cycle is granted
  assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
    !(cur_m && cur_sub == 1'b0 && cur_off == 3'd3) || recip_grant);

endmodule
