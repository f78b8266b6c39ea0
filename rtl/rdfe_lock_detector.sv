// Combined error metric, lock state and lock-change event.
module rdfe_lock_detector (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               frame_start,
  input  logic [15:0]        cfg_lock_level,
  input  logic               finger_lock_any, // at least one finger locked

  input  logic               err_valid,       // high between F+14 and F+15
  input  logic               err_usable,
  input  logic signed [15:0] err_i,
  input  logic signed [15:0] err_q,

  input  logic               clr_req,         // lock-change clear request, axi_clk level
  output logic               clr_ack,
  output logic               evt_lock_change, // sticky
  output logic               core_locked
);

  // CONFIGURATION COPY
  logic [15:0] lock_level;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lock_level <= '0;
    else
      lock_level <= frame_start ? cfg_lock_level : lock_level;
  end

  // ERROR METRIC
  logic [16:0]        magnitude_i;
  logic [16:0]        magnitude_q;
  logic [17:0]        error_sum;
  logic [15:0]        error_level;
  logic signed [17:0] metric_step;
  logic [15:0]        metric;
  logic [15:0]        metric_next;
  logic               lock_change;

  assign magnitude_i = err_i[15] ? 17'(-18'(err_i)) : 17'(err_i);
  assign magnitude_q = err_q[15] ? 17'(-18'(err_q)) : 17'(err_q);
  assign error_sum   = 18'(magnitude_i) + 18'(magnitude_q);
  // A symbol that was not combined counts as the largest error, so the lock
  // falls when every finger drops out.
  assign error_level = !err_usable             ? 16'hffff
                     : (error_sum > 18'd65535) ? 16'hffff
                     : error_sum[15:0];
  assign metric_step = $signed(18'(error_level) - 18'(metric)) >>> 4;
  assign metric_next = err_valid ? 16'(18'(metric) + metric_step) : metric;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      metric <= 16'hffff;
    else
      metric <= metric_next;
  end

  // LOCK STATE
  logic locked_before;

  assign core_locked = metric < lock_level && finger_lock_any;
  assign lock_change = core_locked != locked_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      locked_before <= 1'b0;
    else
      locked_before <= core_locked;
  end

  // LOCK-CHANGE EVENT
  // A request is taken at the first edge that samples it with no acknowledge
  // out, and an event at that edge wins over the clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_lock_change <= 1'b0;
      clr_ack         <= 1'b0;
    end else begin
      clr_ack <= clr_req;
      if (lock_change)
        evt_lock_change <= 1'b1;
      else if (clr_req && !clr_ack)
        evt_lock_change <= 1'b0;
    end
  end

endmodule
