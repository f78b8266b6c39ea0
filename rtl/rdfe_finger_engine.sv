// Finger delays, read positions, interpolation and the delay-lock loop.
module rdfe_finger_engine #(
  parameter int FINGERS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  frame_go,
  input  logic                  frame_start,
  input  logic [11:0]           frame_stage,
  input  logic [8:0]            wait_index,
  input  logic [8:0]            frame_index,
  input  logic [9:0]            frame_count,

  input  logic [FINGERS-1:0]    cfg_finger_en,
  input  logic [3:0]            cfg_dshift,
  input  logic [FINGERS*13-1:0] cfg_start_delay,
  input  logic [FINGERS-1:0]    load_req,
  output logic [FINGERS-1:0]    load_ack,
  output logic [FINGERS*13-1:0] track_delay,

  output logic [25:0]           lane_position,
  input  logic [191:0]          lane_samples,
  input  logic [7:0]            lane_mu,

  output logic [63:0]           lane_y_early,   // {I, Q} per lane
  output logic [63:0]           lane_y_ontime,
  output logic [63:0]           lane_y_late,
  output logic [1:0]            lane_ready,
  output logic [1:0]            lane_update,
  output logic [1:0]            lane_load,
  output logic [FINGERS-1:0]    finger_update,  // for the edge of the finger's update slot
  output logic [FINGERS-1:0]    finger_load,
  input  logic [FINGERS*36-1:0] held_q,         // {I, Q} per finger

  input  logic signed [2:0]     dec_i,
  input  logic signed [2:0]     dec_q,
  input  logic                  err_usable
);

  localparam logic [23:0] DELAY_MIN = 24'd131072;       // 4 samples
  localparam logic [23:0] DELAY_MAX = 24'd16416767;     // 501 samples less one step

  function automatic logic [23:0] clamp_delay(input logic signed [25:0] value);
    if (value < $signed({2'b00, DELAY_MIN}))
      return DELAY_MIN;
    else if (value > $signed({2'b00, DELAY_MAX}))
      return DELAY_MAX;
    else
      return value[23:0];
  endfunction

  function automatic logic signed [15:0] interpolate(input logic signed [11:0] a,
                                                     input logic signed [11:0] b,
                                                     input logic [3:0] mu);
    // The result always fits 16 bits, so the sum may wrap on the way.
    return 16'(a) * 16'sd16 + (16'(b) - 16'(a)) * $signed({12'd0, mu});
  endfunction

  // CONFIGURATION COPY
  logic [FINGERS-1:0] finger_en;
  logic [3:0]         dshift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finger_en <= '0;
      dshift    <= '0;
    end else if (frame_start) begin
      finger_en <= cfg_finger_en;
      dshift    <= cfg_dshift;
    end
  end

  // FINGER DELAYS
  logic [23:0]        delay_acc [FINGERS];
  logic [12:0]        delay [FINGERS];
  logic [FINGERS-1:0] held_ok;                // held points may drive an update
  logic [FINGERS-1:0] reload;
  logic [FINGERS-1:0] load_due;
  logic [FINGERS-1:0] update;
  logic [FINGERS-1:0] finger_ready;
  logic signed [20:0] early_late [2];
  logic [6:2]         ready_pipe [2];
  logic [23:0]        start_lane [2];             // clamped start delay of the slot in its update
  logic [23:0]        tracked_lane [2];           // loop update of the slot
  logic [12:0]        read_stage;                 // slot s takes its first address at F+s

  assign read_stage = {frame_stage, frame_go};

  for (genvar f = 0; f < FINGERS; f++) begin : g_finger
    localparam int LANE = f % 2;
    localparam int SLOT = f / 2;

    logic        slot_edge;
    logic        state_clk;
    logic [23:0] acc;
    logic        usable;
    logic        first_frame;

    assign slot_edge       = frame_stage[SLOT+6];
    assign delay[f]        = delay_acc[f][23:11];
    assign load_due[f]     = reload[f] || (load_req[f] && !load_ack[f]);
    assign update[f]       = err_usable && held_ok[f] && !load_due[f];
    assign finger_ready[f] = finger_en[f] && ({1'b0, frame_count} >= {2'b00, delay[f][12:4]} + 11'd3);

    // Keep the gate open during reset so that simulation applies the clear.
    rdfe_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (slot_edge || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        acc         <= DELAY_MIN;
        usable      <= 1'b0;
        first_frame <= 1'b1;
      end else begin
        if (load_due[f])
          acc <= start_lane[LANE];
        else if (update[f])
          acc <= tracked_lane[LANE];
        usable      <= ready_pipe[LANE][6] && !load_due[f];
        first_frame <= 1'b0;
      end
    end

    assign delay_acc[f] = acc;
    assign held_ok[f]   = usable;
    assign reload[f]    = first_frame;

    // Load acknowledge
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        load_ack[f] <= 1'b0;
      else if (!load_req[f])
        load_ack[f] <= 1'b0;
      else if (slot_edge)
        load_ack[f] <= 1'b1;
    end

    assign track_delay[13*f +: 13] = delay[f];
    assign finger_update[f]        = update[f];
    assign finger_load[f]          = load_due[f];
  end

  // LANES
  for (genvar l = 0; l < 2; l++) begin : g_lane
    localparam int SLOTS = (FINGERS - l + 1) / 2;

    logic [12:0]        read_delay;
    logic               ready_next;
    logic signed [17:0] q_i;
    logic signed [17:0] q_q;
    logic               update_next;
    logic               load_next;
    logic [23:0]        pass_acc;
    logic [12:0]        pass_start;

    // Slot selects
    always_comb begin
      read_delay  = '0;
      ready_next  = 1'b0;
      q_i         = '0;
      q_q         = '0;
      update_next = 1'b0;
      load_next   = 1'b0;
      pass_acc    = '0;
      pass_start  = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (read_stage[s])
          read_delay |= delay[2*s+l];
        if (frame_stage[s+1])
          ready_next |= finger_ready[2*s+l];
        if (frame_stage[s+5]) begin
          q_i |= held_q[36*(2*s+l)+18 +: 18];
          q_q |= held_q[36*(2*s+l) +: 18];
        end
        if (frame_stage[s+6]) begin
          update_next |= update[2*s+l];
          load_next   |= load_due[2*s+l];
          pass_acc    |= delay_acc[2*s+l];
          pass_start  |= cfg_start_delay[13*(2*s+l) +: 13];
        end
      end
    end

    // Delay update, shared by the slots
    assign start_lane[l]   = clamp_delay($signed({2'b00, pass_start, 11'd0}));
    assign tracked_lane[l] = clamp_delay($signed({2'b00, pass_acc}) + 26'(early_late[l] >>> dshift));

    // Read position
    assign lane_position[13*l +: 13] = {(frame_go ? wait_index : frame_index), 4'd0} - read_delay;

    // Readiness
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ready_pipe[l]  <= '0;
        lane_ready[l]  <= 1'b0;
        lane_update[l] <= 1'b0;
        lane_load[l]   <= 1'b0;
      end else begin
        ready_pipe[l]  <= {ready_pipe[l][5:2], ready_next};
        lane_ready[l]  <= ready_pipe[l][6];
        lane_update[l] <= update_next;
        lane_load[l]   <= load_next;
      end
    end

    // Interpolators
    logic [23:0] x [4];
    logic [3:0]  mu;

    assign mu = lane_mu[4*l +: 4];
    for (genvar j = 0; j < 4; j++) begin : g_sample
      assign x[j] = lane_samples[96*l+24*j +: 24];
    end

    always_ff @(posedge clk) begin
      lane_y_early[32*l +: 32]  <= {interpolate(x[0][23:12], x[1][23:12], mu),
                                    interpolate(x[0][11:0],  x[1][11:0],  mu)};
      lane_y_ontime[32*l +: 32] <= {interpolate(x[1][23:12], x[2][23:12], mu),
                                    interpolate(x[1][11:0],  x[2][11:0],  mu)};
      lane_y_late[32*l +: 32]   <= {interpolate(x[2][23:12], x[3][23:12], mu),
                                    interpolate(x[2][11:0],  x[3][11:0],  mu)};
    end

    // Early-late error
    always_ff @(posedge clk) begin
      early_late[l] <= 21'(q_i) * 21'(dec_i) + 21'(q_q) * 21'(dec_q);
    end
  end

endmodule
