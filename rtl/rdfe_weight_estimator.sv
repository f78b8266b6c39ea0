// Finger weights, weighted points, lock metrics and lane sums.
module rdfe_weight_estimator #(
  parameter int FINGERS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  frame_start,
  input  logic [11:0]           frame_stage,

  input  logic [FINGERS-1:0]    cfg_finger_en,
  input  logic [4:0]            cfg_wshift,
  input  logic [15:0]           cfg_finger_level,
  input  logic [FINGERS*32-1:0] cfg_start_weight,

  input  logic [63:0]           lane_y_early,
  input  logic [63:0]           lane_y_ontime,
  input  logic [63:0]           lane_y_late,
  input  logic [1:0]            lane_ready,
  input  logic [1:0]            lane_update,
  input  logic [1:0]            lane_load,
  input  logic [FINGERS-1:0]    finger_update,
  input  logic [FINGERS-1:0]    finger_load,
  output logic [FINGERS*36-1:0] held_q,

  input  logic signed [2:0]     dec_i,
  input  logic signed [2:0]     dec_q,
  input  logic signed [15:0]    err_i,
  input  logic signed [15:0]    err_q,

  output logic [FINGERS-1:0]    finger_locked,
  output logic signed [20:0]    lane_sum0_i,
  output logic signed [20:0]    lane_sum0_q,
  output logic signed [20:0]    lane_sum1_i,
  output logic signed [20:0]    lane_sum1_q,
  output logic                  sym_combined
);

  function automatic logic signed [17:0] sat_18(input logic signed [19:0] value);
    if (value > 20'sd131071)
      return 18'sd131071;
    else if (value < -20'sd131072)
      return -18'sd131072;
    else
      return value[17:0];
  endfunction

  function automatic logic signed [23:0] sat_24(input logic signed [33:0] value);
    if (value > 34'sd8388607)
      return 24'sd8388607;
    else if (value < -34'sd8388608)
      return -24'sd8388608;
    else
      return value[23:0];
  endfunction

  // CONFIGURATION COPY
  logic [FINGERS-1:0] finger_en;
  logic [4:0]         wshift;
  logic [15:0]        finger_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finger_en    <= '0;
      wshift       <= '0;
      finger_level <= '0;
    end else if (frame_start) begin
      finger_en    <= cfg_finger_en;
      wshift       <= cfg_wshift;
      finger_level <= cfg_finger_level;
    end
  end

  // FINGER STATE
  logic signed [23:0] weight_i [FINGERS];     // WA
  logic signed [23:0] weight_q [FINGERS];
  logic signed [20:0] metric [FINGERS];       // A
  logic signed [15:0] held_yo_i [FINGERS];
  logic signed [15:0] held_yo_q [FINGERS];
  logic signed [17:0] held_zo_i [FINGERS];
  logic signed [17:0] held_zo_q [FINGERS];
  logic signed [17:0] held_q_i [FINGERS];
  logic signed [17:0] held_q_q [FINGERS];

  logic signed [17:0] zo_i_next [2];
  logic signed [17:0] zo_q_next [2];
  logic signed [17:0] q_i_next [2];
  logic signed [17:0] q_q_next [2];
  logic signed [15:0] yo_i_delay [2];
  logic signed [15:0] yo_q_delay [2];
  logic signed [32:0] lms_i [2];              // P
  logic signed [32:0] lms_q [2];
  logic signed [20:0] metric_sample [2];
  logic signed [20:0] metric_hold [2];        // A of the slot
  logic [31:0]        start_weight [2];
  logic [1:0]         update_delay;
  logic [1:0]         load_delay;
  logic signed [23:0] weight_next_i [2];      // LMS update of the slot, shared by the slots
  logic signed [23:0] weight_next_q [2];
  logic signed [20:0] metric_next [2];

  for (genvar f = 0; f < FINGERS; f++) begin : g_finger
    localparam int LANE = f % 2;
    localparam int SLOT = f / 2;

    logic               held_clk;
    logic               weight_clk;
    logic signed [15:0] yo_i;
    logic signed [15:0] yo_q;
    logic signed [17:0] zo_i;
    logic signed [17:0] zo_q;
    logic signed [17:0] q_i;
    logic signed [17:0] q_q;
    logic signed [23:0] acc_i;
    logic signed [23:0] acc_q;
    logic signed [20:0] lock_metric;
    logic               write_slot;           // the next edge is F+9+s

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        write_slot <= 1'b0;
      else
        write_slot <= frame_stage[SLOT+7];
    end

    // Both gates stay open during reset so that simulation applies the clear.
    rdfe_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (frame_stage[SLOT+6] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    rdfe_clock_gate u_weight_gate (
      .clk         (clk),
      .enable      (write_slot || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (weight_clk)
    );

    // Held points of the last symbol
    always_ff @(posedge held_clk) begin
      yo_i <= yo_i_delay[LANE];
      yo_q <= yo_q_delay[LANE];
      zo_i <= zo_i_next[LANE];
      zo_q <= zo_q_next[LANE];
      q_i  <= q_i_next[LANE];
      q_q  <= q_q_next[LANE];
    end

    assign held_yo_i[f] = yo_i;
    assign held_yo_q[f] = yo_q;
    assign held_zo_i[f] = zo_i;
    assign held_zo_q[f] = zo_q;
    assign held_q_i[f]  = q_i;
    assign held_q_q[f]  = q_q;

    assign held_q[36*f +: 36] = {held_q_i[f], held_q_q[f]};

    // Lock metric
    always_ff @(posedge held_clk or negedge rst_n) begin
      if (!rst_n)
        lock_metric <= '0;
      else if (finger_load[f])
        lock_metric <= '0;
      else if (finger_update[f])
        lock_metric <= metric_next[LANE];
    end

    // Weight
    always_ff @(posedge weight_clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_i <= '0;
        acc_q <= '0;
      end else if (load_delay[LANE]) begin
        acc_i <= {start_weight[LANE][15:0], 8'd0};
        acc_q <= {start_weight[LANE][31:16], 8'd0};
      end else if (update_delay[LANE]) begin
        acc_i <= weight_next_i[LANE];
        acc_q <= weight_next_q[LANE];
      end
    end

    assign weight_i[f] = acc_i;
    assign weight_q[f] = acc_q;
    assign metric[f]   = lock_metric;

    assign finger_locked[f] = finger_en[f] && (metric[f] >= $signed({5'd0, finger_level}));
  end

  // LANES
  logic signed [20:0] lane_sum_i [2];
  logic signed [20:0] lane_sum_q [2];
  logic [1:0]         lane_combined;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    localparam int SLOTS = (FINGERS - l + 1) / 2;

    logic signed [15:0] w_next_i;
    logic signed [15:0] w_next_q;
    logic signed [17:0] pass_zo_i;
    logic signed [17:0] pass_zo_q;
    logic signed [20:0] pass_metric;
    logic signed [15:0] pass_yo_i;
    logic signed [15:0] pass_yo_q;
    logic [31:0]        start_next;
    logic signed [23:0] pass_weight_i;
    logic signed [23:0] pass_weight_q;

    // Slot selects
    // The weight, A and WA are read a cycle before the step that uses them.
    // Only the slot's own update writes them, so the values are the same.
    always_comb begin
      w_next_i      = '0;
      w_next_q      = '0;
      pass_zo_i     = '0;
      pass_zo_q     = '0;
      pass_metric   = '0;
      pass_yo_i     = '0;
      pass_yo_q     = '0;
      start_next    = '0;
      pass_weight_i = '0;
      pass_weight_q = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (frame_stage[s+4]) begin
          w_next_i |= weight_i[2*s+l][23:8];
          w_next_q |= weight_q[2*s+l][23:8];
        end
        if (frame_stage[s+5]) begin
          pass_zo_i   |= held_zo_i[2*s+l];
          pass_zo_q   |= held_zo_q[2*s+l];
          pass_metric |= metric[2*s+l];
        end
        if (frame_stage[s+6]) begin
          pass_yo_i  |= held_yo_i[2*s+l];
          pass_yo_q  |= held_yo_q[2*s+l];
          start_next |= cfg_start_weight[32*(2*s+l) +: 32];
        end
        if (frame_stage[s+7]) begin
          pass_weight_i |= weight_i[2*s+l];
          pass_weight_q |= weight_q[2*s+l];
        end
      end
    end

    // Weight of the slot for the multiply
    logic signed [15:0] w_i;
    logic signed [15:0] w_q;

    always_ff @(posedge clk) begin
      w_i <= w_next_i;
      w_q <= w_next_q;
    end

    // Weight multiply, first stage
    logic signed [15:0] yo_i;
    logic signed [15:0] yo_q;
    logic signed [16:0] dy_i;                 // yE - yL
    logic signed [16:0] dy_q;
    logic signed [32:0] zo_i_sum;
    logic signed [32:0] zo_q_sum;
    logic signed [33:0] q_i_sum;
    logic signed [33:0] q_q_sum;
    logic signed [19:0] zo_i_high;            // sums shifted down by 14
    logic signed [19:0] zo_q_high;
    logic signed [19:0] q_i_high;
    logic signed [19:0] q_q_high;

    assign yo_i = lane_y_ontime[32*l+16 +: 16];
    assign yo_q = lane_y_ontime[32*l +: 16];
    assign dy_i = 17'($signed(lane_y_early[32*l+16 +: 16])) - 17'($signed(lane_y_late[32*l+16 +: 16]));
    assign dy_q = 17'($signed(lane_y_early[32*l +: 16])) - 17'($signed(lane_y_late[32*l +: 16]));

    assign zo_i_sum = 33'(w_i) * 33'(yo_i) - 33'(w_q) * 33'(yo_q);
    assign zo_q_sum = 33'(w_i) * 33'(yo_q) + 33'(w_q) * 33'(yo_i);
    assign q_i_sum  = 34'(w_i) * 34'(dy_i) - 34'(w_q) * 34'(dy_q);
    assign q_q_sum  = 34'(w_i) * 34'(dy_q) + 34'(w_q) * 34'(dy_i);

    always_ff @(posedge clk) begin
      zo_i_high        <= 20'(zo_i_sum >>> 14);
      zo_q_high        <= 20'(zo_q_sum >>> 14);
      q_i_high         <= 20'(q_i_sum >>> 14);
      q_q_high         <= 20'(q_q_sum >>> 14);
      yo_i_delay[l]    <= yo_i;
      yo_q_delay[l]    <= yo_q;
      metric_sample[l] <= 21'(pass_zo_i) * 21'(dec_i) + 21'(pass_zo_q) * 21'(dec_q);
      metric_hold[l]   <= pass_metric;
    end

    // Weight multiply, second stage
    logic signed [17:0] lane_zo_i;
    logic signed [17:0] lane_zo_q;

    assign zo_i_next[l] = sat_18(zo_i_high);
    assign zo_q_next[l] = sat_18(zo_q_high);
    assign q_i_next[l]  = sat_18(q_i_high);
    assign q_q_next[l]  = sat_18(q_q_high);

    always_ff @(posedge clk) begin
      lane_zo_i <= zo_i_next[l];
      lane_zo_q <= zo_q_next[l];
    end

    // Update pass operands
    logic signed [15:0] lms_err_i;
    logic signed [15:0] lms_err_q;
    logic signed [15:0] lms_yo_i;
    logic signed [15:0] lms_yo_q;
    logic [31:0]        start_pass;

    always_ff @(posedge clk) begin
      lms_err_i  <= err_i;
      lms_err_q  <= err_q;
      lms_yo_i   <= pass_yo_i;
      lms_yo_q   <= pass_yo_q;
      start_pass <= start_next;
    end

    // Update pass products
    logic signed [23:0] weight_pass_i;
    logic signed [23:0] weight_pass_q;
    logic [4:0]         shift_pass;

    always_ff @(posedge clk) begin
      lms_i[l]        <= 33'(lms_err_i) * 33'(lms_yo_i) + 33'(lms_err_q) * 33'(lms_yo_q);
      lms_q[l]        <= 33'(lms_err_q) * 33'(lms_yo_i) - 33'(lms_err_i) * 33'(lms_yo_q);
      start_weight[l] <= start_pass;
      weight_pass_i   <= pass_weight_i;
      weight_pass_q   <= pass_weight_q;
      shift_pass      <= wshift;            // copy of the product edge, a new one can land before the write
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        update_delay[l] <= 1'b0;
        load_delay[l]   <= 1'b0;
      end else begin
        update_delay[l] <= lane_update[l];
        load_delay[l]   <= lane_load[l];
      end
    end

    // Weight and metric updates
    assign weight_next_i[l] = sat_24(34'(weight_pass_i) + 34'(lms_i[l] >>> shift_pass));
    assign weight_next_q[l] = sat_24(34'(weight_pass_q) + 34'(lms_q[l] >>> shift_pass));
    assign metric_next[l]   = 21'(22'(metric_hold[l]) + ((22'(metric_sample[l]) - 22'(metric_hold[l])) >>> 4));

    // Lane sum
    logic add_next;
    logic first_slot;
    logic add_slot;

    always_comb begin
      add_next = 1'b0;
      for (int s = 1; s < SLOTS; s++)
        add_next |= frame_stage[s+6];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_slot <= 1'b0;
        add_slot   <= 1'b0;
      end else begin
        first_slot <= frame_stage[6];
        add_slot   <= add_next;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_sum_i[l]    <= '0;
        lane_sum_q[l]    <= '0;
        lane_combined[l] <= 1'b0;
      end else if (first_slot) begin
        lane_sum_i[l]    <= lane_ready[l] ? 21'(lane_zo_i) : '0;
        lane_sum_q[l]    <= lane_ready[l] ? 21'(lane_zo_q) : '0;
        lane_combined[l] <= lane_ready[l];
      end else if (add_slot) begin
        lane_sum_i[l]    <= lane_sum_i[l] + (lane_ready[l] ? 21'(lane_zo_i) : '0);
        lane_sum_q[l]    <= lane_sum_q[l] + (lane_ready[l] ? 21'(lane_zo_q) : '0);
        lane_combined[l] <= lane_combined[l] || lane_ready[l];
      end
    end
  end

  assign lane_sum0_i  = lane_sum_i[0];
  assign lane_sum0_q  = lane_sum_q[0];
  assign lane_sum1_i  = lane_sum_i[1];
  assign lane_sum1_q  = lane_sum_q[1];
  assign sym_combined = |lane_combined;

endmodule
