// -----------------------------------------------------------------------------
// sram_box.sv  Port list of the kit's SRAM macro, for proofs only
// -----------------------------------------------------------------------------
// An empty module, read as a black box (--empty-blackboxes) whose outputs are
// cut points: the proofs take any read data.

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [7:0]  addr0,
  input  wire [31:0] din0,
  output wire [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [7:0]  addr1,
  output wire [31:0] dout1
);
endmodule
