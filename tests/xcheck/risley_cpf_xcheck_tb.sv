// -----------------------------------------------------------------------------
// risley_cpf_xcheck_tb.sv  Four-state check of the outputs after reset
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module risley_cpf_xcheck_tb;

  localparam real CORE_NS      = 12.219;
  localparam real NAV_NS       = 20.0;
  localparam real RESET_NS     = 320.0;
  localparam int  CORE_CYCLES  = 800;

  logic        clk_core    = 1'b0;
  logic        clk_nav     = 1'b0;
  logic        rst_core_n  = 1'b0;
  logic        rst_nav_n   = 1'b0;
  logic        cor_valid   = 1'b0;
  logic        cor_ready;
  logic        cor_config  = 1'b0;
  logic [5:0]  cor_channel = '0;
  logic [95:0] cor_data    = '0;
  logic        side_valid;
  logic [5:0]  side_channel;
  logic [7:0]  side_cn0;
  logic [1:0]  side_lock;
  logic        nav_valid;
  logic        nav_ready   = 1'b1;
  logic [63:0] nav_data;
  logic        scan_en     = 1'b0;
  logic        test_mode   = 1'b0;
  logic [8:0]  scan_in     = '0;
  logic [8:0]  scan_out;

  risley_cpf dut (
    .clk_core     (clk_core),
    .clk_nav      (clk_nav),
    .rst_core_n   (rst_core_n),
    .rst_nav_n    (rst_nav_n),
    .cor_valid    (cor_valid),
    .cor_ready    (cor_ready),
    .cor_config   (cor_config),
    .cor_channel  (cor_channel),
    .cor_data     (cor_data),
    .side_valid   (side_valid),
    .side_channel (side_channel),
    .side_cn0     (side_cn0),
    .side_lock    (side_lock),
    .nav_valid    (nav_valid),
    .nav_ready    (nav_ready),
    .nav_data     (nav_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(CORE_NS / 2.0) clk_core = !clk_core;
  always #(NAV_NS / 2.0) clk_nav = !clk_nav;

  // Icarus 13 gives $isunknown = 1 for a concatenation of known bits, so the
  // reduction XOR is tested for X instead
  function automatic bit unknown(input logic [79:0] value);
    return (^value) === 1'bx;
  endfunction

  // Edges seen since the resets were asserted at time zero
  int core_edges = 0;
  int nav_edges  = 0;
  int checks     = 0;
  int unknowns   = 0;
  int ready_seen = 0;

  // Reset has acted once the synchronizer has passed it on (two edges) and
  // the domain's flops have taken it (one more). The sideband valid stages
  // take no reset and empty one edge later, so side_valid is judged from the
  // falling edge after the fourth rising edge.
  logic side_judged;

  always @(clk_core) begin
    if (clk_core) begin
      core_edges++;
    end
    side_judged = core_edges > 4 || (core_edges == 4 && !clk_core);
    if (core_edges > 3) begin
      checks++;
      if (unknown(cor_ready) || (side_judged && unknown(side_valid))) begin
        unknowns++;
        $display("XCHECK %.3f ns: cor_ready %b side_valid %b", $realtime, cor_ready, side_valid);
      end else if (side_judged && side_valid && unknown({side_channel, side_cn0, side_lock})) begin
        unknowns++;
        $display("XCHECK %.3f ns: side_channel %b side_cn0 %b side_lock %b", $realtime, side_channel, side_cn0, side_lock);
      end
      if (cor_ready === 1'b1) begin
        ready_seen++;
      end
    end
  end

  always @(clk_nav) begin
    if (clk_nav) begin
      nav_edges++;
    end
    if (nav_edges > 3) begin
      checks++;
      if (unknown(nav_valid)) begin
        unknowns++;
        $display("XCHECK %.3f ns: nav_valid %b", $realtime, nav_valid);
      end else if (nav_valid && unknown(nav_data)) begin
        unknowns++;
        $display("XCHECK %.3f ns: nav_data %h", $realtime, nav_data);
      end
    end
  end

  initial begin
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_nav_n  = 1'b1;
    repeat (CORE_CYCLES) @(posedge clk_core);
    $display("XCHECK edges core %0d nav %0d, samples %0d, unknown %0d, cor_ready high in %0d core samples",
             core_edges, nav_edges, checks, unknowns, ready_seen);
    if (unknowns == 0 && checks > CORE_CYCLES) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
