// Two-stage reset synchronizer with a test-mode bypass.
module rdfe_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_pin_n;
    stage2_q <= stage1_q;
  end

  assign rst_sync_n = test_mode ? rst_pin_n : stage2_q;

endmodule
