// Per-macro read addresses, read capture and lane gather.
module rdfe_sample_reader #(
  parameter int FINGERS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         frame_go,
  input  logic [11:0]  frame_stage,
  input  logic [25:0]  lane_position,         // {m, mu} per lane, for the next edge

  output logic [7:0]   rd_en,                 // per macro, index 2b + phase
  output logic [63:0]  rd_addr,
  input  logic [191:0] rd_data,

  output logic [191:0] lane_samples,          // x[m-1] to x[m+2] per lane, 24 bits each
  output logic [7:0]   lane_mu
);

  // SLOT SELECTS
  logic [1:0] first_read [2];                 // first address of a slot on branch l or l+2
  logic [1:0] second_read [2];
  logic [1:0] gather_high_first;
  logic [1:0] gather_high_second;
  logic [1:0] position_load;
  logic [12:0] read_stage;                    // slot s takes its first address at F+s

  assign read_stage = {frame_stage, frame_go};

  for (genvar l = 0; l < 2; l++) begin : g_select
    localparam int SLOTS = (FINGERS - l + 1) / 2;

    always_comb begin
      first_read[l]         = '0;
      second_read[l]        = '0;
      gather_high_first[l]  = 1'b0;
      gather_high_second[l] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        first_read[l][s % 2]  |= read_stage[s];
        second_read[l][s % 2] |= frame_stage[s];
        if (s % 2 == 1) begin
          gather_high_first[l]  |= frame_stage[s+2];
          gather_high_second[l] |= frame_stage[s+3];
        end
      end
    end

    assign position_load[l] = |first_read[l];
  end

  // LANE POSITION PIPELINE
  logic [8:0] position_m [2];
  logic [3:0] mu_delay [2][5];
  logic [2:0] parity_delay [2];

  // The parity bits select the gather order, so they are reset to keep the
  // gathered words free of unknowns in gate-level runs.
  for (genvar l = 0; l < 2; l++) begin : g_position
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        position_m[l]   <= '0;
        parity_delay[l] <= '0;
      end else begin
        if (position_load[l])
          position_m[l] <= lane_position[13*l+4 +: 9];
        parity_delay[l] <= {parity_delay[l][1:0], position_m[l][0]};
      end
    end

    always_ff @(posedge clk) begin
      if (position_load[l])
        mu_delay[l][0] <= lane_position[13*l +: 4];
      mu_delay[l][1] <= mu_delay[l][0];
      mu_delay[l][2] <= mu_delay[l][1];
      mu_delay[l][3] <= mu_delay[l][2];
      mu_delay[l][4] <= mu_delay[l][3];
    end

    assign lane_mu[4*l +: 4] = mu_delay[l][4];
  end

  // READ ADDRESSES BESIDE EACH MACRO
  logic [7:0] capture_en;
  logic [7:0] capture_clk;
  logic [23:0] capture [8];

  for (genvar i = 0; i < 8; i++) begin : g_macro
    localparam int BRANCH = i / 2;
    localparam int PHASE  = i % 2;
    localparam int LANE   = BRANCH % 2;
    localparam int HIGH   = BRANCH / 2;

    logic        first;
    logic        second;
    logic [7:0]  first_addr;
    logic [7:0]  second_addr;
    logic [23:0] data;

    assign first  = first_read[LANE][HIGH];
    assign second = second_read[LANE][HIGH];

    // Samples m-1 and m, then m+1 and m+2
    if (PHASE == 0) begin : g_even
      assign first_addr  = lane_position[13*LANE+5 +: 8];
      assign second_addr = position_m[LANE][8:1] + 8'd1;
    end else begin : g_odd
      logic [8:0] m_next;

      assign m_next      = lane_position[13*LANE+4 +: 9];
      assign first_addr  = m_next[0] ? m_next[8:1] : m_next[8:1] - 8'd1;
      assign second_addr = position_m[LANE][0] ? position_m[LANE][8:1] + 8'd1 : position_m[LANE][8:1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rd_en[i]      <= 1'b0;
        capture_en[i] <= 1'b0;
      end else begin
        rd_en[i]      <= first || second;
        capture_en[i] <= rd_en[i];
      end
    end

    always_ff @(posedge clk) begin
      if (first)
        rd_addr[8*i +: 8] <= first_addr;
      else if (second)
        rd_addr[8*i +: 8] <= second_addr;
    end

    // CAPTURE AFTER THE READ
    rdfe_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_en[i]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[i])
    );

    always_ff @(posedge capture_clk[i]) begin
      data <= rd_data[24*i +: 24];
    end

    assign capture[i] = data;
  end

  // GATHER INTO THE LANES
  // An even m puts the earlier sample of each pair in the odd bank.
  for (genvar l = 0; l < 2; l++) begin : g_gather
    logic [23:0] first_even;
    logic [23:0] first_odd;
    logic [23:0] second_even;
    logic [23:0] second_odd;
    logic [47:0] pair_first;                  // {x[m], x[m-1]}
    logic [47:0] pair_hold;
    logic [47:0] pair_second;                 // {x[m+2], x[m+1]}

    assign first_even  = gather_high_first[l]  ? capture[2*(l+2)]   : capture[2*l];
    assign first_odd   = gather_high_first[l]  ? capture[2*(l+2)+1] : capture[2*l+1];
    assign second_even = gather_high_second[l] ? capture[2*(l+2)]   : capture[2*l];
    assign second_odd  = gather_high_second[l] ? capture[2*(l+2)+1] : capture[2*l+1];

    always_ff @(posedge clk) begin
      pair_first  <= parity_delay[l][1] ? {first_odd, first_even} : {first_even, first_odd};
      pair_hold   <= pair_first;
      pair_second <= parity_delay[l][2] ? {second_odd, second_even} : {second_even, second_odd};
    end

    assign lane_samples[96*l +: 96] = {pair_second, pair_hold};
  end

endmodule
