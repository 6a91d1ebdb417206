// -----------------------------------------------------------------------------
// cpf_reset_sync.sv  Reset synchronizer with test bypass
// -----------------------------------------------------------------------------

module cpf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic q1;
  logic q2;

  // No clear on these flops: assertion is synchronized as well as release,
  // because every flop of the domain takes the reset synchronously.
  always_ff @(posedge clk) begin
    q1 <= rst_in_n;
    q2 <= q1;
  end

  assign rst_out_n = test_mode ? rst_in_n : q2;

endmodule
