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

  logic       gold_valid;
  cpf_float_t gold_r;
  logic [7:0] gold_tag;
  logic       gate_valid;
  cpf_float_t gate_r;
  logic [7:0] gate_tag;

  cpf_mac_lane_ref u_gold (
    .clk, .rst_n, .scan_en(1'b0), .in_valid, .in_op, .in_a, .in_b, .in_c,
    .in_shift, .in_clamp, .in_floor, .in_tag,
    .out_valid(gold_valid), .out_r(gold_r), .out_tag(gold_tag)
  );

  cpf_mac_lane u_gate (
    .clk, .rst_n, .scan_en(1'b0), .in_valid, .in_op, .in_op_flags(4'b0001 << in_op),
    .in_a, .in_b, .in_c, .in_shift, .in_clamp, .in_floor, .in_tag,
    .out_valid(gate_valid), .out_r(gate_r), .out_tag(gate_tag)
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

  function automatic cpf_float_t pick_float();
    logic [16:0] low;

    low = 17'($urandom);
    case ($urandom_range(15))
      0:       return CPF_ZERO;
      1:       return {pick_exponent(), 18'h00000};
      2:       return {pick_exponent(), 18'h20000};
      3:       return {pick_exponent(), 18'h1FFFF};
      4:       return {pick_exponent(), 18'h10000};
      5:       return 24'($urandom);
      6, 7, 8: return {pick_exponent(), 1'b1, 1'b0, low[15:0]};
      default: return {pick_exponent(), 1'b0, 1'b1, low[15:0]};
    endcase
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

  task automatic drive();
    in_valid = $urandom_range(7) != 0;
    in_op    = 2'($urandom);
    in_a     = pick_float();
    in_b     = pick_float();
    in_c     = pick_float();
    in_shift = $urandom_range(3) == 0 ? 4'd15 : 4'($urandom);
    in_clamp = 1'($urandom);
    in_floor = $urandom_range(1) == 0 ? f_expf(6'($urandom)) : pick_float();
    in_tag   = 8'($urandom);
  endtask

  initial begin
    rst_n = 1'b0;
    drive();
    in_valid = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    while (issues < ISSUES) begin
      #1 drive();
      if (u_gold.valid_sum) begin
        floors += longint'(u_gold.below_floor);
        limits += longint'(!u_gold.below_floor && u_gold.result[23:18] == 6'd63);
        zeros  += longint'(!u_gold.below_floor && u_gold.result == CPF_ZERO);
      end
      @(posedge clk);
      if (in_valid) begin
        issues++;
        op_count[in_op]++;
      end
      cycles++;

      #1;
      if (gold_valid !== gate_valid || gold_r !== gate_r || gold_tag !== gate_tag ||
          u_gold.gain_r !== u_gate.gain_r) begin
        $display("COSIM FAIL cycle %0d: valid %b/%b result %h/%h tag %h/%h gain %h/%h", cycles,
                 gold_valid, gate_valid, gold_r, gate_r, gold_tag, gate_tag,
                 u_gold.gain_r, u_gate.gain_r);
        $fatal(1);
      end
    end

    $display("COSIM issues %0d cycles %0d: mul %0d msub %0d add3 %0d ksub %0d", issues, cycles,
             op_count[0], op_count[1], op_count[2], op_count[3]);
    $display("COSIM results raised to the floor %0d, at exponent 63 %0d, zero %0d", floors, limits, zeros);
    $display("COSIM PASS");
    $finish;
  end

endmodule
