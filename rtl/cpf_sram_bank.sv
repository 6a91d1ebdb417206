// -----------------------------------------------------------------------------
// cpf_sram_bank.sv  SRAM macro wrapper with read registers
// -----------------------------------------------------------------------------

module cpf_sram_bank #(
  parameter bit DUAL = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] rdata0,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] rdata1
);

  logic        macro_clk1;
  logic        macro_csb0;
  logic        macro_csb1;
  logic [7:0]  macro_addr1;
  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        read0_pending;

  // Chip selects held off during scan shift
  assign macro_csb0 = csb0 | scan_en;

  if (DUAL) begin : gen_port1
    assign macro_clk1  = clk;
    assign macro_csb1  = csb1 | scan_en;
    assign macro_addr1 = addr1;
  end else begin : gen_port1_tied
    assign macro_clk1  = 1'b0;
    assign macro_csb1  = 1'b1;
    assign macro_addr1 = '0;
  end

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (macro_csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (macro_clk1),
    .csb1   (macro_csb1),
    .addr1  (macro_addr1),
    .dout1  (dout1)
  );

  // Port 0 read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read0_pending <= 1'b0;
    end else begin
      read0_pending <= !macro_csb0 && web0;
    end
  end

  // Read data is valid only from the falling edge after a read to the next
  // rising edge, so dout feeds these flops with no logic between.
  always_ff @(posedge clk) begin
    if (read0_pending) begin
      rdata0 <= dout0;
    end
  end

  // Checks start after the first reset, so a random start state is not judged
  logic assert_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assert_armed <= 1'b1;
    end
  end

  // Port 1 read register
  if (DUAL) begin : gen_read1
    logic read1_pending;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read1_pending <= 1'b0;
      end else begin
        read1_pending <= !macro_csb1;
      end
    end

    always_ff @(posedge clk) begin
      if (read1_pending) begin
        rdata1 <= dout1;
      end
    end

    // Same-address write and read are never issued together
    assert property (@(posedge clk) disable iff (!rst_n || !assert_armed)
      !(!macro_csb0 && !web0 && !macro_csb1 && addr0 == macro_addr1));
  end else begin : gen_read1_tied
    assign rdata1 = '0;
  end

endmodule
