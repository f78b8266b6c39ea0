// Decision-feedback equalizer with slicer, error and tap LMS.
module rdfe_dfe (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               frame_start,     // high between F and F+1
  input  logic               cfg_qam16,
  input  logic               cfg_dfe_en,
  input  logic [4:0]         cfg_bshift,
  input  logic [15:0]        cfg_holdoff,
  input  logic               finger_lock_any, // at least one finger locked

  input  logic               sym_combined,    // stable between F+12 and F+13
  input  logic signed [23:0] soft_sum_i,      // from the combiner
  input  logic signed [23:0] soft_sum_q,
  output logic signed [23:0] feedback_i,      // to the combiner
  output logic signed [23:0] feedback_q,

  output logic signed [15:0] soft_i,          // u(n), registered at F+13
  output logic signed [15:0] soft_q,
  output logic               soft_valid,      // high between F+13 and F+14
  output logic               soft_combined,   // symbol n combined, with u(n)

  output logic signed [2:0]  dec_i,           // d(n), registered at F+13
  output logic signed [2:0]  dec_q,
  output logic signed [15:0] err_i,           // e(n), registered at F+14
  output logic signed [15:0] err_q,
  output logic               err_usable,
  output logic               err_valid        // high between F+14 and F+15
);

  // Decisions are 3-bit signed values in {-3, -1, 0, 1, 3}, so bit 0 marks a
  // nonzero decision, bit 2 its sign, and bit 1 differs from bit 2 for +-3.
  function automatic logic signed [18:0] times_dec(input logic signed [15:0] value,
                                                   input logic signed [2:0]  dec);
    logic signed [18:0] single;
    logic signed [18:0] double;
    logic               negative;
    logic               triple;
    negative = dec[2];
    triple   = dec[1] ^ dec[2];
    single   = dec[0] ? 19'(value) : '0;
    double   = (dec[0] && triple) ? 19'(value) <<< 1 : '0;
    if (negative)
      times_dec = (~single) + (~double) + 19'sd2;
    else
      times_dec = single + double;
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [23:0] value);
    if (value > 24'sd32767)
      sat16 = 16'sh7fff;
    else if (value < -24'sd32768)
      sat16 = 16'sh8000;
    else
      sat16 = value[15:0];
  endfunction

  function automatic logic signed [23:0] sat24(input logic signed [27:0] value);
    if (value > 28'sd8388607)
      sat24 = 24'sh7fffff;
    else if (value < -28'sd8388608)
      sat24 = 24'sh800000;
    else
      sat24 = value[23:0];
  endfunction

  // Thresholds at 0 and +-2048 are read from the upper bits of the unsaturated
  // sum, because saturation to 16 bits never moves a value across them.
  function automatic logic signed [2:0] slice(input logic [23:11] upper,
                                              input logic        qam16);
    logic outer;
    if (upper[23]) begin
      outer = qam16 && !(&upper[22:11]);
      slice = outer ? -3'sd3 : -3'sd1;
    end else begin
      outer = qam16 && (|upper[22:11]);
      slice = outer ? 3'sd3 : 3'sd1;
    end
  endfunction

  // FRAME STAGES
  logic [14:1] stage;                         // stage[k]: the next edge is F+k
  logic [14:2] stage_q;

  assign stage = {stage_q, frame_start};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage_q <= '0;
    else
      stage_q <= stage[13:1];
  end

  // CONFIGURATION COPY
  logic        qam16;
  logic        dfe_en;
  logic [4:0]  bshift;
  logic [15:0] holdoff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qam16   <= 1'b0;
      dfe_en  <= 1'b0;
      bshift  <= '0;
      holdoff <= '0;
    end else if (frame_start) begin
      qam16   <= cfg_qam16;
      dfe_en  <= cfg_dfe_en;
      bshift  <= cfg_bshift;
      holdoff <= cfg_holdoff;
    end
  end

  // SYMBOL NUMBERS
  logic [4:0]  frame_number;                  // n + 1 from F+1 of frame n on
  logic [4:0]  write_index;
  logic [15:0] combined_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      frame_number <= '0;
    else if (frame_start)
      frame_number <= frame_number + 5'd1;
  end

  // DECISION HISTORY
  // d(n) enters slot n mod 32 from the decision register at F+14. The first
  // reader of it is the feedback sum of frame n+1, at F+16 or later.
  logic signed [2:0] history_i [32];
  logic signed [2:0] history_q [32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 32; slot++) begin
        history_i[slot] <= '0;
        history_q[slot] <= '0;
      end
      write_index    <= '0;
      combined_count <= '0;
    end else if (stage[14]) begin
      history_i[write_index] <= dec_i;
      history_q[write_index] <= dec_q;
      write_index            <= write_index + 5'd1;
      if (soft_combined && combined_count != 16'hffff)
        combined_count <= combined_count + 16'd1;
    end
  end

  // TAP BANK
  // Entry k-1 holds BA of tap k.
  logic signed [23:0] tap_i [16];
  logic signed [23:0] tap_q [16];

  // FEEDBACK SUM
  // Pair j (taps 16-2j and 15-2j) is read at F+1+j, weighted at F+2+j and
  // accumulated at F+3+j. Tap 1 with d(n-1) goes into the same sum, so the
  // cycle before u(n) only adds the lane sums and one feedback value.
  logic [2:0]         feedback_pair;
  logic [4:0]         feedback_index;
  logic [4:0]         feedback_next;
  logic signed [15:0] feedback_tap_i [2];     // 0: higher tap of the pair
  logic signed [15:0] feedback_tap_q [2];
  logic signed [2:0]  feedback_dec_i [2];
  logic signed [2:0]  feedback_dec_q [2];
  logic signed [18:0] feedback_term_i [4];
  logic signed [18:0] feedback_term_q [4];
  logic signed [18:0] feedback_weighted_i [4];
  logic signed [18:0] feedback_weighted_q [4];
  logic signed [23:0] feedback_sum_i;          // up to 16 x 6 x 2^15, so 23 bits and sign
  logic signed [23:0] feedback_sum_q;
  logic signed [23:0] feedback_hold_i;
  logic signed [23:0] feedback_hold_q;

  always_comb begin
    feedback_pair = '0;
    for (int pair = 0; pair < 8; pair++)
      if (stage[pair + 1])
        feedback_pair = 3'(pair);
  end

  assign feedback_index = stage[1] ? frame_number - 5'd16 : feedback_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      feedback_next <= '0;
    else
      feedback_next <= feedback_index + 5'd2;
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      feedback_tap_i[side] <= tap_i[15 - 2 * feedback_pair - side][23:8];
      feedback_tap_q[side] <= tap_q[15 - 2 * feedback_pair - side][23:8];
      feedback_dec_i[side] <= history_i[feedback_index + 5'(side)];
      feedback_dec_q[side] <= history_q[feedback_index + 5'(side)];
    end
  end

  // b d = (bI dI - bQ dQ) + j (bI dQ + bQ dI)
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      feedback_term_i[2 * side]     = times_dec(feedback_tap_i[side], feedback_dec_i[side]);
      feedback_term_i[2 * side + 1] = times_dec(feedback_tap_q[side], -feedback_dec_q[side]);
      feedback_term_q[2 * side]     = times_dec(feedback_tap_i[side], feedback_dec_q[side]);
      feedback_term_q[2 * side + 1] = times_dec(feedback_tap_q[side], feedback_dec_i[side]);
    end
  end

  always_ff @(posedge clk) begin
    feedback_weighted_i <= feedback_term_i;
    feedback_weighted_q <= feedback_term_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feedback_sum_i  <= '0;
      feedback_sum_q  <= '0;
      feedback_hold_i <= '0;
      feedback_hold_q <= '0;
    end else begin
      if (|stage[10:3]) begin
        feedback_sum_i <= (stage[3] ? 24'sd0 : feedback_sum_i)
                          + 24'(feedback_weighted_i[0]) + 24'(feedback_weighted_i[1])
                          + 24'(feedback_weighted_i[2]) + 24'(feedback_weighted_i[3]);
        feedback_sum_q <= (stage[3] ? 24'sd0 : feedback_sum_q)
                          + 24'(feedback_weighted_q[0]) + 24'(feedback_weighted_q[1])
                          + 24'(feedback_weighted_q[2]) + 24'(feedback_weighted_q[3]);
      end
      if (stage[11]) begin
        feedback_hold_i <= feedback_sum_i;
        feedback_hold_q <= feedback_sum_q;
      end
    end
  end

  assign feedback_i = dfe_en ? feedback_hold_i : '0;
  assign feedback_q = dfe_en ? feedback_hold_q : '0;

  // SLICER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_i        <= '0;
      soft_q        <= '0;
      dec_i         <= '0;
      dec_q         <= '0;
      soft_combined <= 1'b0;
      soft_valid    <= 1'b0;
    end else begin
      soft_valid <= stage[13];
      if (stage[13]) begin
        soft_i        <= sat16(soft_sum_i);
        soft_q        <= sat16(soft_sum_q);
        dec_i         <= sym_combined ? slice(soft_sum_i[23:11], qam16) : 3'sd0;
        dec_q         <= sym_combined ? slice(soft_sum_q[23:11], qam16) : 3'sd0;
        soft_combined <= sym_combined;
      end
    end
  end

  // ERROR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_i      <= '0;
      err_q      <= '0;
      err_usable <= 1'b0;
      err_valid  <= 1'b0;
    end else begin
      err_valid <= stage[14];
      if (stage[14]) begin
        err_i      <= sat16((24'(dec_i) <<< 10) - 24'(soft_i));
        err_q      <= sat16((24'(dec_q) <<< 10) - 24'(soft_q));
        err_usable <= soft_combined;
      end
    end
  end

  // TAP LMS
  // The pass of symbol n runs in frame n+1. Pair j (taps 16-2j and 15-2j)
  // takes its decisions at F+6+j and is written at F+7+j, so the error of a
  // frame that follows at eight cycles reaches taps 15 and 16 in one cycle.
  logic [4:0]         pass_index;
  logic [4:0]         pass_next;
  logic [2:0]         pass_pair;
  logic               pass_active;
  logic               pass_update;
  logic signed [2:0]  pass_dec_i [2];
  logic signed [2:0]  pass_dec_q [2];
  logic signed [18:0] product_i [2];
  logic signed [18:0] product_q [2];
  logic signed [23:0] update_i [2];
  logic signed [23:0] update_q [2];

  assign pass_index = stage[6] ? frame_number - 5'd18 : pass_next;

  always_comb begin
    pass_pair   = '0;
    pass_active = 1'b0;
    for (int pair = 0; pair < 8; pair++)
      if (stage[pair + 7]) begin
        pass_pair   = 3'(pair);
        pass_active = 1'b1;
      end
  end

  // The update condition is taken once, just before the first pair, and held
  // for the rest of the pass, because finger locks can change during it.
  logic pass_condition;
  logic pass_allowed;

  assign pass_condition = err_usable && dfe_en && finger_lock_any && combined_count >= holdoff;
  assign pass_update    = pass_active && (stage[7] ? pass_condition : pass_allowed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pass_allowed <= 1'b0;
    else if (stage[7])
      pass_allowed <= pass_condition;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pass_next <= '0;
    else
      pass_next <= pass_index + 5'd2;
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      pass_dec_i[side] <= history_i[pass_index + 5'(side)];
      pass_dec_q[side] <= history_q[pass_index + 5'(side)];
    end
  end

  // e conj(d) = (eI dI + eQ dQ) + j (eQ dI - eI dQ)
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      product_i[side] = times_dec(err_i, pass_dec_i[side]) + times_dec(err_q, pass_dec_q[side]);
      product_q[side] = times_dec(err_q, pass_dec_i[side]) + times_dec(err_i, -pass_dec_q[side]);
      update_i[side]  = sat24(28'(tap_i[15 - 2 * pass_pair - side])
                              - ((28'(product_i[side]) <<< 8) >>> bshift));
      update_q[side]  = sat24(28'(tap_q[15 - 2 * pass_pair - side])
                              - ((28'(product_q[side]) <<< 8) >>> bshift));
    end
  end

  // One clock gate per pair, so a tap register needs no hold multiplexer.
  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    logic pair_clk;

    rdfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (pass_update && pass_pair == 3'(pair)),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    logic signed [23:0] pair_i [2];           // 0: higher tap of the pair
    logic signed [23:0] pair_q [2];

    always_ff @(posedge pair_clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_i <= '{default: '0};
        pair_q <= '{default: '0};
      end else begin
        pair_i <= update_i;
        pair_q <= update_q;
      end
    end

    assign tap_i[15 - 2 * pair] = pair_i[0];
    assign tap_i[14 - 2 * pair] = pair_i[1];
    assign tap_q[15 - 2 * pair] = pair_q[0];
    assign tap_q[14 - 2 * pair] = pair_q[1];
  end

endmodule
