// Frozen LLR output with the code 6'b100000 sent as 6'b100001.
module rdfe_llr_map (
  input  logic [23:0] llr_in,
  output logic [23:0] llr_out
);

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      if (llr_in[6*field +: 6] == 6'b100000)
        llr_out[6*field +: 6] = 6'b100001;
      else
        llr_out[6*field +: 6] = llr_in[6*field +: 6];
    end
  end

endmodule
