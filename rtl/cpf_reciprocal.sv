// -----------------------------------------------------------------------------
// cpf_reciprocal.sv  Pipelined reciprocal, seed table and Newton step
// -----------------------------------------------------------------------------

module cpf_reciprocal
  import cpf_pkg::*;
#(
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  input  cpf_float_t       in_x,
  input  logic [TAG_W-1:0] in_tag,

  output logic             out_valid,
  output cpf_float_t       out_y,
  output logic [TAG_W-1:0] out_tag,

  // result a cycle ahead of out_y
  output logic             early_valid,
  output cpf_float_t       early_y,
  output logic [TAG_W-1:0] early_tag
);

  // floor(65536 / (129 + 2i) + 1/2)
  function automatic logic [8:0] seed_table(logic [5:0] index);
    case (index)
      6'd0  : return 9'd508;
      6'd1  : return 9'd500;
      6'd2  : return 9'd493;
      6'd3  : return 9'd485;
      6'd4  : return 9'd478;
      6'd5  : return 9'd471;
      6'd6  : return 9'd465;
      6'd7  : return 9'd458;
      6'd8  : return 9'd452;
      6'd9  : return 9'd446;
      6'd10 : return 9'd440;
      6'd11 : return 9'd434;
      6'd12 : return 9'd428;
      6'd13 : return 9'd423;
      6'd14 : return 9'd417;
      6'd15 : return 9'd412;
      6'd16 : return 9'd407;
      6'd17 : return 9'd402;
      6'd18 : return 9'd397;
      6'd19 : return 9'd392;
      6'd20 : return 9'd388;
      6'd21 : return 9'd383;
      6'd22 : return 9'd379;
      6'd23 : return 9'd374;
      6'd24 : return 9'd370;
      6'd25 : return 9'd366;
      6'd26 : return 9'd362;
      6'd27 : return 9'd358;
      6'd28 : return 9'd354;
      6'd29 : return 9'd350;
      6'd30 : return 9'd347;
      6'd31 : return 9'd343;
      6'd32 : return 9'd340;
      6'd33 : return 9'd336;
      6'd34 : return 9'd333;
      6'd35 : return 9'd329;
      6'd36 : return 9'd326;
      6'd37 : return 9'd323;
      6'd38 : return 9'd320;
      6'd39 : return 9'd317;
      6'd40 : return 9'd314;
      6'd41 : return 9'd311;
      6'd42 : return 9'd308;
      6'd43 : return 9'd305;
      6'd44 : return 9'd302;
      6'd45 : return 9'd299;
      6'd46 : return 9'd297;
      6'd47 : return 9'd294;
      6'd48 : return 9'd291;
      6'd49 : return 9'd289;
      6'd50 : return 9'd286;
      6'd51 : return 9'd284;
      6'd52 : return 9'd281;
      6'd53 : return 9'd279;
      6'd54 : return 9'd277;
      6'd55 : return 9'd274;
      6'd56 : return 9'd272;
      6'd57 : return 9'd270;
      6'd58 : return 9'd267;
      6'd59 : return 9'd265;
      6'd60 : return 9'd263;
      6'd61 : return 9'd261;
      6'd62 : return 9'd259;
      6'd63 : return 9'd257;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Valid pipeline and unit clock gate
  // ---------------------------------------------------------------------------

  logic valid_seed;
  logic valid_product;
  logic valid_newton;
  logic gclk;

  always_ff @(posedge clk)
    if (!rst_n) begin
      valid_seed    <= 1'b0;
      valid_product <= 1'b0;
      valid_newton  <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      valid_seed    <= in_valid;
      valid_product <= valid_seed;
      valid_newton  <= valid_product;
      out_valid     <= valid_newton;
    end

  cpf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid | valid_seed | valid_product | valid_newton),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ---------------------------------------------------------------------------
  // Stage 1: seed lookup
  // ---------------------------------------------------------------------------

  logic [16:0]      seed_mant;
  logic [7:0]       seed_low;
  logic [8:0]       seed_y0;
  logic [5:0]       seed_exp;
  logic             seed_maxf;
  logic [TAG_W-1:0] seed_tag;

  always_ff @(posedge gclk)
    if (in_valid) begin
      seed_mant <= in_x[16:0];
      seed_low  <= 8'(seed_table(in_x[15:10]));
      seed_exp  <= 6'd63 - in_x[23:18];
      seed_maxf <= in_x[17] || in_x[17:0] == '0;
      seed_tag  <= in_tag;
    end

  // Every seed lies between 257 and 508, so bit 8 is set and is not stored
  assign seed_y0 = {1'b1, seed_low};

  // ---------------------------------------------------------------------------
  // Stage 2: t = m y0
  // ---------------------------------------------------------------------------

  logic [25:0]      product_t;
  logic [7:0]       product_low;
  logic [8:0]       product_y0;
  logic [5:0]       product_exp;
  logic             product_maxf;
  logic [TAG_W-1:0] product_tag;

  cpf_rows_t seed_rows;
  cpf_rows_t seed_sums;

  always_comb begin
    seed_rows = '0;
    for (int i = 0; i < 9; i++)
      seed_rows[i] = seed_y0[i] ? 48'(seed_mant) << i : '0;
    seed_sums = f_csa_tree(seed_rows);
  end

  always_ff @(posedge gclk)
    if (valid_seed) begin
      product_t    <= 26'(f_add48(seed_sums[0], seed_sums[1]));
      product_low  <= seed_low;
      product_exp  <= seed_exp;
      product_maxf <= seed_maxf;
      product_tag  <= seed_tag;
    end

  assign product_y0 = {1'b1, product_low};

  // ---------------------------------------------------------------------------
  // Stage 3: y1 = y0 (2^26 - t)
  // ---------------------------------------------------------------------------

  // t is below 2^26 for every mantissa, so 2^26 - t is ~t + 1 in 26 bits and
  // the + 1 becomes one more addend of the multiplier.
  logic [25:0]      residue;
  cpf_rows_t        newton_rows;
  cpf_rows_t        newton_sums;
  logic [47:0]      newton_y1;
  logic [17:0]      newton_q;
  logic [5:0]       newton_exp;
  logic             newton_maxf;
  logic [TAG_W-1:0] newton_tag;

  always_comb begin
    residue     = ~product_t;
    newton_rows = '0;
    for (int i = 0; i < 9; i++)
      newton_rows[i] = product_y0[i] ? 48'(residue) << i : '0;

    newton_rows[9] = 48'(product_y0);
    newton_sums    = f_csa_tree(newton_rows);
    newton_y1      = f_add48(newton_sums[0], newton_sums[1]);
  end

  always_ff @(posedge gclk)
    if (valid_product) begin
      newton_q    <= newton_y1[34:17];
      newton_exp  <= product_exp;
      newton_maxf <= product_maxf;
      newton_tag  <= product_tag;
    end

  // ---------------------------------------------------------------------------
  // Stage 4: normalize
  // ---------------------------------------------------------------------------

  // The Kalman engine takes the result before the output register, so that
  // its gains issue a cycle earlier and the covariance loop stays within 14
  // cycles with a three-stage lane.
  assign early_valid = valid_newton;
  assign early_y     = newton_maxf ? CPF_MAXF : f_norm(48'(newton_q), 12'(newton_exp));
  assign early_tag   = newton_tag;

  always_ff @(posedge gclk)
    if (valid_newton) begin
      out_y   <= early_y;
      out_tag <= newton_tag;
    end

endmodule
