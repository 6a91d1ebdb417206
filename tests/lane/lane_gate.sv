// -----------------------------------------------------------------------------
// lane_gate.sv  Reworked lane behind the common proof ports
// -----------------------------------------------------------------------------

module lane_gate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [1:0]  in_op,
  input  logic [23:0] in_a,
  input  logic [23:0] in_b,
  input  logic [23:0] in_c,
  input  logic [3:0]  in_shift,
  input  logic        in_clamp,
  input  logic [23:0] in_floor,
  input  logic [7:0]  in_tag,
  output logic        out_valid,
  output logic [23:0] out_r,
  output logic [7:0]  out_tag
);

  // one-hot op as the issue register holds it
  cpf_mac_lane u (.*, .in_op_flags(4'b0001 << in_op));

endmodule
