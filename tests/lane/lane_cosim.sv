// -----------------------------------------------------------------------------
// lane_cosim.sv  Cycle-by-cycle comparison of the two lanes
// -----------------------------------------------------------------------------

module lane_cosim;
  import cpf_pkg::*;

  localparam longint ISSUES = 64'd10_000_000;

  logic       clk = 1'b0;
  logic       rst_n;
  logic       in_valid;
  logic [1:0] in_op;
  cpf_float_t in_a;
  cpf_float_t in_b;
  cpf_float_t in_c;
  logic [3:0] in_shift;
  logic       in_clamp;
  cpf_float_t in_floor;
  logic [7:0] in_tag;

  logic       reference_valid;
  cpf_float_t reference_r;
  logic [7:0] reference_tag;
  logic       lane_valid;
  cpf_float_t lane_r;
  logic [7:0] lane_tag;

  cpf_mac_lane_ref u_reference (
    .clk, .rst_n, .scan_en(1'b0), .in_valid, .in_op, .in_a, .in_b, .in_c,
    .in_shift, .in_clamp, .in_floor, .in_tag,
    .out_valid(reference_valid), .out_r(reference_r), .out_tag(reference_tag)
  );

  cpf_mac_lane u_lane (
    .clk, .rst_n, .scan_en(1'b0), .in_valid, .in_op, .in_op_flags(4'b0001 << in_op),
    .in_a, .in_b, .in_c, .in_shift, .in_clamp, .in_floor, .in_tag,
    .out_valid(lane_valid), .out_r(lane_r), .out_tag(lane_tag)
  );

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Operand classes
  // ---------------------------------------------------------------------------

  // Exponents cluster at both ends of the range, where underflow,
  // saturation and long alignment shifts happen.
  function automatic logic [5:0] pick_exponent();
    case ($urandom_range(3))
      0:       return 6'($urandom_range(3));
      1:       return 6'(60 + $urandom_range(3));
      2:       return 6'(28 + $urandom_range(8));
      default: return 6'($urandom);
    endcase
  endfunction

  // Normalized or zero mantissas only, as a multiply requires
  function automatic cpf_float_t pick_normalized();
    logic [16:0] low;

    low = 17'($urandom);
    case ($urandom_range(14))
      0:       return CPF_ZERO;
      1:       return {pick_exponent(), 18'h00000};
      2:       return {pick_exponent(), 18'h20000};
      3:       return {pick_exponent(), 18'h1FFFF};
      4:       return {pick_exponent(), 18'h10000};
      5, 6, 7: return {pick_exponent(), 1'b1, 1'b0, low[15:0]};
      default: return {pick_exponent(), 1'b0, 1'b1, low[15:0]};
    endcase
  endfunction

  function automatic cpf_float_t pick_float();
    if ($urandom_range(15) == 0)
      return 24'($urandom);
    return pick_normalized();
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus and comparison
  // ---------------------------------------------------------------------------

  longint issues = 0;
  longint cycles = 0;
  longint op_count [4] = '{0, 0, 0, 0};
  longint floors = 0;
  longint limits = 0;
  longint zeros = 0;

  logic       last_valid;
  cpf_float_t last_r;
  logic [7:0] last_tag;

  task automatic drive(logic [1:0] op);
    in_valid = $urandom_range(7) != 0;
    in_op    = op;
    in_a     = op == 2'd0 ? pick_normalized() : pick_float();
    in_b     = op == 2'd0 ? pick_normalized() : pick_float();
    in_c     = pick_float();
    in_shift = $urandom_range(3) == 0 ? 4'd15 : 4'($urandom);
    in_clamp = 1'($urandom);
    in_floor = $urandom_range(1) == 0 ? f_expf(6'($urandom)) : pick_float();
    in_tag   = 8'($urandom);
  endtask

  initial begin
    rst_n = 1'b0;
    drive(2'd0);
    in_valid = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // The first issue is a multiply, so that both gain registers hold its
    // result before any subtraction reads them.
    drive(2'd0);
    in_valid   = 1'b1;
    last_valid = reference_valid;
    last_r     = reference_r;
    last_tag   = reference_tag;

    while (issues < ISSUES) begin
      @(posedge clk);
      if (in_valid) begin
        issues++;
        op_count[in_op]++;
      end
      cycles++;

      // The reworked lane gives each result one cycle after the reference.
      // The gain registers load in the same cycle, two after the multiply.
      #1;
      if (lane_valid !== last_valid || (cycles >= 3 && (lane_r !== last_r || lane_tag !== last_tag)) ||
          (cycles >= 2 && u_lane.gain_r !== u_reference.gain_r)) begin
        $display("COSIM FAIL cycle %0d: valid %b/%b result %h/%h tag %h/%h gain %h/%h", cycles,
                 last_valid, lane_valid, last_r, lane_r, last_tag, lane_tag,
                 u_reference.gain_r, u_lane.gain_r);
        $fatal(1);
      end
      last_valid = reference_valid;
      last_r     = reference_r;
      last_tag   = reference_tag;

      if (u_reference.valid_sum) begin
        floors += longint'(u_reference.below_floor);
        limits += longint'(!u_reference.below_floor && u_reference.result[23:18] == 6'd63);
        zeros  += longint'(!u_reference.below_floor && u_reference.result == CPF_ZERO);
      end
      drive(2'($urandom));
    end

    $display("COSIM issues %0d cycles %0d: mul %0d msub %0d add3 %0d ksub %0d", issues, cycles,
             op_count[0], op_count[1], op_count[2], op_count[3]);
    $display("COSIM results raised to the floor %0d, at exponent 63 %0d, zero %0d", floors, limits, zeros);
    $display("COSIM PASS");
    $finish;
  end

endmodule
