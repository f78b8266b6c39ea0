// Frozen demapper with the LLR map after its register.
module rdfe_demapper_mapped (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               frame_start,
  input  logic               cfg_qam16,

  input  logic               soft_valid,
  input  logic               soft_combined,
  input  logic signed [15:0] soft_i,
  input  logic signed [15:0] soft_q,

  output logic [23:0]        llr_data,
  output logic               llr_valid
);

  logic [23:0] llr_frozen;

  rdfe_demapper u_demapper (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_start   (frame_start),
    .cfg_qam16     (cfg_qam16),
    .soft_valid    (soft_valid),
    .soft_combined (soft_combined),
    .soft_i        (soft_i),
    .soft_q        (soft_q),
    .llr_data      (llr_frozen),
    .llr_valid     (llr_valid)
  );

  rdfe_llr_map u_llr_map (
    .llr_in  (llr_frozen),
    .llr_out (llr_data)
  );

endmodule
