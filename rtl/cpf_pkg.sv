// -----------------------------------------------------------------------------
// cpf_pkg.sv  Covariance float type and arithmetic functions
// -----------------------------------------------------------------------------

package cpf_pkg;

  localparam int CPF_CHANNELS = 64;

  // exponent in 23:18, two's complement mantissa in 17:0
  typedef logic [23:0] cpf_float_t;

  localparam cpf_float_t CPF_ZERO = '0;
  localparam cpf_float_t CPF_MAXF = {6'd63, 18'h1FFFF};
  localparam cpf_float_t CPF_MINF = {6'd63, 18'h20000};

  // ---------------------------------------------------------------------------
  // Leading zero count
  // ---------------------------------------------------------------------------

  // Binary tree of (valid, count) pairs, six mux levels deep.
  function automatic logic [6:0] f_lzc64(logic [63:0] x);
    logic [63:0]      valid;
    logic [63:0][6:0] count;
    logic             valid_node;
    logic [6:0]       count_node;

    valid = x;
    count = '0;
    for (int level = 0; level < 6; level++) begin
      for (int node = 0; node < (32 >> level); node++) begin
        valid_node = valid[2 * node + 1] | valid[2 * node];
        if (valid[2 * node + 1])
          count_node = count[2 * node + 1];
        else
          count_node = count[2 * node] | (7'd1 << level);
        valid[node] = valid_node;
        count[node] = count_node;
      end
    end
    return valid[0] ? count[0] : 7'd64;
  endfunction

  // ---------------------------------------------------------------------------
  // Adder and multiplier structures
  // ---------------------------------------------------------------------------

  // Written out because the default adder mapping leaves a long carry chain
  // that misses the ss corner. Unused upper bits are trimmed in synthesis.
  typedef logic [15:0][47:0] cpf_rows_t;

  // Kogge-Stone carry tree, modulo 2^48
  function automatic logic [47:0] f_add48(logic [47:0] a, logic [47:0] b);
    logic [47:0] generate_bits;
    logic [47:0] propagate_bits;
    logic [47:0] half_sum;

    half_sum       = a ^ b;
    generate_bits  = a & b;
    propagate_bits = half_sum;
    for (int level = 0; level < 6; level++) begin
      generate_bits  = generate_bits | (propagate_bits & (generate_bits << (1 << level)));
      propagate_bits = propagate_bits & ((propagate_bits << (1 << level)) | ((48'd1 << (1 << level)) - 48'd1));
    end
    return half_sum ^ {generate_bits[46:0], 1'b0};
  endfunction

  // Carry-save tree from sixteen rows to two. Each level takes the rows in
  // groups of three, so rows left at zero fall out as plain wires.
  function automatic cpf_rows_t f_csa_tree(cpf_rows_t rows);
    cpf_rows_t next;

    for (int level = 0; level < 6; level++) begin
      next = '0;
      for (int group = 0; group < 5; group++) begin
        next[2 * group] = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
        next[2 * group + 1] = ((rows[3 * group] & rows[3 * group + 1]) |
                               (rows[3 * group] & rows[3 * group + 2]) |
                               (rows[3 * group + 1] & rows[3 * group + 2])) << 1;
      end
      next[10] = rows[15];
      rows = next;
    end
    return rows;
  endfunction

  // ---------------------------------------------------------------------------
  // Normalization
  // ---------------------------------------------------------------------------

  // Shifting left by the count of redundant sign bits puts the leading digit
  // at bit 46, so bits 47:30 are the mantissa truncated toward minus infinity.
  function automatic cpf_float_t f_norm(logic signed [47:0] t, logic signed [11:0] e);
    logic [6:0]         sign_bits;
    logic signed [47:0] justified;
    logic signed [12:0] exponent;

    sign_bits = f_lzc64({t[46:0] ^ {47{t[47]}}, 17'h1FFFF});
    justified = t <<< sign_bits;
    exponent  = 13'(e) + 13'sd30 - signed'(13'(sign_bits));

    if (t == '0 || exponent < 0)
      return CPF_ZERO;
    if (exponent > 63)
      return t[47] ? CPF_MINF : CPF_MAXF;
    return {exponent[5:0], justified[47:30]};
  endfunction

  function automatic cpf_float_t f_itof(logic signed [47:0] n);
    return f_norm(n, 12'sd48);
  endfunction

  function automatic cpf_float_t f_expf(logic [5:0] f);
    return {f, 18'h10000};
  endfunction

  // ---------------------------------------------------------------------------
  // Float operations
  // ---------------------------------------------------------------------------

  function automatic cpf_float_t f_mul(cpf_float_t a, cpf_float_t b);
    logic signed [17:0] mant_a;
    logic signed [17:0] mant_b;
    logic signed [35:0] product;
    logic signed [11:0] exponent;

    mant_a   = a[17:0];
    mant_b   = b[17:0];
    product  = mant_a * mant_b;
    exponent = signed'(12'(a[23:18])) + signed'(12'(b[23:18])) - 12'sd31;

    if (mant_a == '0 || mant_b == '0)
      return CPF_ZERO;
    return f_norm(48'(product >>> 17), exponent);
  endfunction

  // Each operand is negated after its alignment shift.
  function automatic cpf_float_t f_add3(cpf_float_t a, logic neg_a,
                                        cpf_float_t b, logic neg_b,
                                        cpf_float_t c, logic neg_c);
    logic               live_a;
    logic               live_b;
    logic               live_c;
    logic [5:0]         emax;
    logic signed [19:0] aligned_a;
    logic signed [19:0] aligned_b;
    logic signed [19:0] aligned_c;
    logic signed [22:0] term_a;
    logic signed [22:0] term_b;
    logic signed [22:0] term_c;
    logic signed [22:0] sum;

    live_a = a[17:0] != '0;
    live_b = b[17:0] != '0;
    live_c = c[17:0] != '0;

    // largest exponent of the non-zero operands
    emax = '0;
    if (live_a && a[23:18] > emax)
      emax = a[23:18];
    if (live_b && b[23:18] > emax)
      emax = b[23:18];
    if (live_c && c[23:18] > emax)
      emax = c[23:18];

    // align with two guard bits
    aligned_a = signed'({a[17:0], 2'b00}) >>> (emax - a[23:18]);
    aligned_b = signed'({b[17:0], 2'b00}) >>> (emax - b[23:18]);
    aligned_c = signed'({c[17:0], 2'b00}) >>> (emax - c[23:18]);

    // zero operands have a zero mantissa, so they add nothing
    term_a = neg_a ? -23'(aligned_a) : 23'(aligned_a);
    term_b = neg_b ? -23'(aligned_b) : 23'(aligned_b);
    term_c = neg_c ? -23'(aligned_c) : 23'(aligned_c);
    sum    = term_a + term_b + term_c;

    return f_norm(48'(sum), signed'(12'(emax)) - 12'sd2);
  endfunction

  // A shift of 15 stands for no coupling and gives zero.
  function automatic cpf_float_t f_shift(cpf_float_t x, logic [3:0] s);
    if (x[17:0] == '0 || s == 4'd15 || x[23:18] < 6'(s))
      return CPF_ZERO;
    return {x[23:18] - 6'(s), x[17:0]};
  endfunction

  function automatic cpf_float_t f_scale(cpf_float_t x, logic [5:0] f);
    logic signed [17:0] mant;
    logic signed [11:0] exponent;

    mant     = x[17:0];
    exponent = signed'(12'(x[23:18])) + signed'(12'(f)) - 12'sd32;
    if (mant == '0)
      return CPF_ZERO;
    return f_norm(48'(mant), exponent);
  endfunction

  // ---------------------------------------------------------------------------
  // Conversions to fixed point
  // ---------------------------------------------------------------------------

  // Pre-shifting left by 15 turns both cases into one right shift by 63 - e.
  function automatic logic signed [23:0] f_fixmul(cpf_float_t k, logic signed [23:0] r);
    logic signed [17:0] mant;
    logic signed [41:0] product;
    logic signed [56:0] scaled;

    mant    = k[17:0];
    product = mant * r;
    scaled  = (57'(product) <<< 15) >>> (6'd63 - k[23:18]);

    if (mant == '0)
      return '0;
    if (scaled[56:23] != {34{scaled[56]}})
      return scaled[56] ? 24'sh800000 : 24'sh7FFFFF;
    return scaled[23:0];
  endfunction

  // Pre-shifting left by 29 turns both cases into one right shift by 63 - e.
  function automatic logic signed [15:0] f_toq14(cpf_float_t x);
    logic signed [17:0] mant;
    logic signed [46:0] scaled;

    mant   = x[17:0];
    scaled = (47'(mant) <<< 29) >>> (6'd63 - x[23:18]);

    if (scaled[46:15] != {32{scaled[46]}})
      return scaled[46] ? 16'sh8000 : 16'sh7FFF;
    return scaled[15:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Comparison and short float
  // ---------------------------------------------------------------------------

  // Unsigned key in value order for normalized floats: sign class, then the
  // exponent (inverted for negative values), then mantissa bits 16:0.
  function automatic logic [24:0] f_order_key(cpf_float_t x);
    if (x[17:0] == '0)
      return {2'b01, 23'd0};
    if (x[17])
      return {2'b00, ~x[23:18], x[16:0]};
    return {2'b10, x[23:18], x[16:0]};
  endfunction

  function automatic logic f_less(cpf_float_t a, cpf_float_t b);
    return f_order_key(a) < f_order_key(b);
  endfunction

  function automatic logic [15:0] f_short(cpf_float_t x);
    return {x[23:18], x[15:6]};
  endfunction

endpackage
