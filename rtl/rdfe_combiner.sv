// Lane sums combined and the decision feedback taken off.
module rdfe_combiner (
  input  logic signed [20:0] lane_sum0_i,
  input  logic signed [20:0] lane_sum0_q,
  input  logic signed [20:0] lane_sum1_i,
  input  logic signed [20:0] lane_sum1_q,

  input  logic signed [23:0] feedback_i,      // G(n) + b1 d(n-1), zero with the DFE off
  input  logic signed [23:0] feedback_q,

  output logic signed [23:0] soft_sum_i,      // z(n) minus feedback, before saturation
  output logic signed [23:0] soft_sum_q
);

  // Both sums and the feedback go into one three-input adder per part, so that
  // the path from the lane sum registers to u(n) has a single carry chain.
  assign soft_sum_i = 24'(lane_sum0_i) + 24'(lane_sum1_i) - feedback_i;
  assign soft_sum_q = 24'(lane_sum0_q) + 24'(lane_sum1_q) - feedback_q;

endmodule
