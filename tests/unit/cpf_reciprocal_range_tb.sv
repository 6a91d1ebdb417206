// -----------------------------------------------------------------------------
// cpf_reciprocal_range_tb.sv  Reciprocal unit over every normalized mantissa
// -----------------------------------------------------------------------------
// Drives the reciprocal with all 65,536 normalized positive mantissas and with
// zero, and checks at each result:
//   - the Newton quotient newton_q lies in [2^15, 2^17), so that bit 17 is
//     clear and bits 16 and 15 are not both clear;
//   - early_y equals the normalization of newton_q, and out_y equals early_y
//     a cycle later.
// It also normalizes each quotient with two single-inversion copies of the
// leading-zero count, at the two places where newton_q[17] enters an OR of
// the count tree, and counts the results that differ from early_y:
//   - level 0, node 17 (the OR of x[35] and x[34] = newton_q[17]), whose
//     output also steers the count above it;
//   - level 1, node 8 (the OR of node 17 and node 16), whose select stays
//     unchanged, so that only the valid bit of the node is changed.
// The test fails if the quotient leaves its range, if early_y or out_y is
// wrong, or if the level-0 copy never differs (the comparison would then
// see nothing). It prints both counts.

`timescale 1ns / 1ps

module cpf_reciprocal_range_tb;
  import cpf_pkg::*;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       in_valid = 1'b0;
  cpf_float_t in_x = '0;
  logic [7:0] in_tag = '0;
  logic       out_valid;
  cpf_float_t out_y;
  logic [7:0] out_tag;
  logic       early_valid;
  cpf_float_t early_y;
  logic [7:0] early_tag;

  int errors = 0;
  int checked = 0;
  int differ_level0 = 0;
  int differ_level1 = 0;
  int q_min = 1 << 20;
  int q_max = 0;
  int bit16_clear = 0;

  always #5 clk = ~clk;

  cpf_reciprocal #(.TAG_W(8)) u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_x        (in_x),
    .in_tag      (in_tag),
    .out_valid   (out_valid),
    .out_y       (out_y),
    .out_tag     (out_tag),
    .early_valid (early_valid),
    .early_y     (early_y),
    .early_tag   (early_tag)
  );

  // f_lzc64 of the package with one OR input inverted at (level, node);
  // level -1 leaves it unchanged
  function automatic logic [6:0] lzc_inverted(logic [63:0] x, int at_level, int at_node, bit odd);
    logic [63:0]      valid;
    logic [63:0][6:0] count;
    logic             valid_node;
    logic [6:0]       count_node;
    logic             high;
    logic             low;

    valid = x;
    count = '0;
    for (int level = 0; level < 6; level++) begin
      for (int node = 0; node < (32 >> level); node++) begin
        high = valid[2 * node + 1];
        low  = valid[2 * node];
        if (level == at_level && node == at_node) begin
          if (odd)
            high = ~high;
          else
            low = ~low;
        end
        valid_node = high | low;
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

  // f_norm of the package with the count above
  function automatic cpf_float_t norm_inverted(logic signed [47:0] t, logic signed [11:0] e,
                                               int at_level, int at_node, bit odd);
    logic [6:0]         sign_bits;
    logic signed [47:0] justified;
    logic signed [12:0] exponent;

    sign_bits = lzc_inverted({t[46:0] ^ {47{t[47]}}, 17'h1FFFF}, at_level, at_node, odd);
    justified = t <<< sign_bits;
    exponent  = 13'(e) + 13'sd30 - signed'(13'(sign_bits));
    if (t == '0 || exponent < 0)
      return CPF_ZERO;
    if (exponent > 63)
      return t[47] ? CPF_MINF : CPF_MAXF;
    return {exponent[5:0], justified[47:30]};
  endfunction

  // Checks at each result, on the falling edge, when the registers of both the
  // free and the gated clock have settled
  cpf_float_t early_last;
  logic       early_seen = 1'b0;
  int         q;

  always @(negedge clk) begin
    if (early_seen && out_valid && out_y !== early_last) begin
      $display("ERROR out_y %h differs from the early result %h of the cycle before", out_y, early_last);
      errors++;
    end
    early_seen <= early_valid;
    early_last <= early_y;

    if (early_valid && !u_dut.newton_maxf) begin
      q = int'(u_dut.newton_q);
      checked++;
      if (q < q_min) q_min = q;
      if (q > q_max) q_max = q;
      if (!u_dut.newton_q[16]) bit16_clear++;
      if (q < (1 << 15) || q >= (1 << 17)) begin
        $display("ERROR newton_q %h out of [2^15, 2^17) (tag %0d, exponent %0d, time %0t)", u_dut.newton_q, early_tag, u_dut.newton_exp, $time);
        errors++;
      end
      if (early_y !== f_norm(48'(u_dut.newton_q), 12'(u_dut.newton_exp))) begin
        $display("ERROR early_y %h is not the normalized quotient", early_y);
        errors++;
      end
      if (norm_inverted(48'(u_dut.newton_q), 12'(u_dut.newton_exp), 0, 17, 1'b0) !== early_y)
        differ_level0++;
      if (norm_inverted(48'(u_dut.newton_q), 12'(u_dut.newton_exp), 1, 8, 1'b1) !== early_y)
        differ_level1++;
    end
  end

  // Inputs change on the falling edge, away from the gated clock's rising edge
  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    // Every normalized positive mantissa: bits 17:16 = 01
    for (int m = 0; m < 65536; m++) begin
      in_valid = 1'b1;
      in_x     = {6'd31, 2'b01, 16'(m)};
      in_tag   = 8'(m);
      @(negedge clk);
    end
    // Zero goes to the saturated result
    in_x = CPF_ZERO;
    @(negedge clk);
    in_valid = 1'b0;
    repeat (8) @(negedge clk);

    $display("reciprocal range: %0d quotients, newton_q %h to %h, bit 16 clear in %0d",
             checked, q_min, q_max, bit16_clear);
    $display("reciprocal range: results changed by the level-0 inversion %0d, by the level-1 inversion %0d",
             differ_level0, differ_level1);
    if (checked != 65536) begin
      $display("ERROR %0d quotients checked, 65536 expected", checked);
      errors++;
    end
    if (differ_level0 == 0) begin
      $display("ERROR the level-0 inversion changed no result, so the comparison sees nothing");
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
