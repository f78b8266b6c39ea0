// Transmit bus carried through two register stages.
module rdfe_tx_pipe (
  input  logic        clk,
  input  logic [64:0] tx_in,
  output logic [64:0] tx_out
);

  logic [64:0] stage1_q;

  always_ff @(posedge clk) begin
    stage1_q <= tx_in;
    tx_out   <= stage1_q;
  end

endmodule
