// Frozen demapper with the symmetric LLR clipping applied at its output.
module rdfe_demapper_reference (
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

  logic [23:0] frozen_llr;

  rdfe_demapper u_demapper (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_start   (frame_start),
    .cfg_qam16     (cfg_qam16),
    .soft_valid    (soft_valid),
    .soft_combined (soft_combined),
    .soft_i        (soft_i),
    .soft_q        (soft_q),
    .llr_data      (frozen_llr),
    .llr_valid     (llr_valid)
  );

  rdfe_llr_map u_llr_map (
    .llr_in  (frozen_llr),
    .llr_out (llr_data)
  );

endmodule
