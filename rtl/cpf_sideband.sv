// -----------------------------------------------------------------------------
// cpf_sideband.sv  Lock and C/N0 beats to the west edge
// -----------------------------------------------------------------------------

module cpf_sideband (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       in_valid,
  input  logic [5:0] in_channel,
  input  logic [7:0] in_cn0,
  input  logic [1:0] in_lock,
  output logic       side_valid,
  output logic [5:0] side_channel,
  output logic [7:0] side_cn0,
  output logic [1:0] side_lock
);

  logic       gclk;
  logic       transport_valid;
  logic [5:0] transport_channel;
  logic [7:0] transport_cn0;
  logic [1:0] transport_lock;

  // Enabled by the output unit's registered valid, the own stages and reset
  cpf_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid || transport_valid || side_valid || !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Transport stage across the band. The valid stages take no reset, because
  // a beat already under way belongs to a record already written. The input
  // is low in reset, so they empty within two cycles.
  always_ff @(posedge gclk) begin
    transport_valid <= in_valid;
  end

  always_ff @(posedge gclk) begin
    if (in_valid) begin
      transport_channel <= in_channel;
      transport_cn0     <= in_cn0;
      transport_lock    <= in_lock;
    end
  end

  // West-edge register
  always_ff @(posedge gclk) begin
    side_valid <= transport_valid;
  end

  always_ff @(posedge gclk) begin
    if (transport_valid) begin
      side_channel <= transport_channel;
      side_cn0     <= transport_cn0;
      side_lock    <= transport_lock;
    end
  end

endmodule
