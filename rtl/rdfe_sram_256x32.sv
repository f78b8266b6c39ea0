// Sample bank of 256 words on one dual-port SRAM macro.
module rdfe_sram_256x32 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [23:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [23:0] rd_data
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] port0_dout;              // write-only port
  logic [31:0] port1_dout;              // upper byte never read
  /* verilator lint_on UNUSEDSIGNAL */

  // Read data follow the falling edge after the address edge, so the reader
  // captures them at the next rising edge.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (wr_addr),
    .din0   ({8'h00, wr_data}),
    .dout0  (port0_dout),
    .clk1   (clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (port1_dout)
  );

  assign rd_data = port1_dout[23:0];

endmodule
