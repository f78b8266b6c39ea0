// Soft decisions to 6-bit LLRs.
module rdfe_demapper (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               frame_start,
  input  logic               cfg_qam16,

  input  logic               soft_valid,      // high between F+13 and F+14
  input  logic               soft_combined,
  input  logic signed [15:0] soft_i,
  input  logic signed [15:0] soft_q,

  output logic [23:0]        llr_data,
  output logic               llr_valid
);

  // L(x) = sat6(x >> 7)
  function automatic logic [5:0] llr(input logic signed [17:0] value);
    logic signed [10:0] scaled;
    scaled = 11'(value >>> 7);
    if (scaled > 11'sd31)
      llr = 6'h1f;
    else if (scaled < -11'sd32)
      llr = 6'h20;
    else
      llr = scaled[5:0];
  endfunction

  // 2048 - |x|
  function automatic logic signed [17:0] distance(input logic signed [15:0] value);
    logic signed [17:0] magnitude;
    magnitude = value[15] ? -18'(value) : 18'(value);
    distance  = 18'sd2048 - magnitude;
  endfunction

  // CONFIGURATION COPY
  logic qam16;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      qam16 <= 1'b0;
    else if (frame_start)
      qam16 <= cfg_qam16;
  end

  // LLR REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_data  <= '0;
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= soft_valid && soft_combined;
      if (soft_valid && soft_combined) begin
        if (qam16)
          llr_data <= {llr(distance(soft_q)), llr(18'(soft_q)), llr(distance(soft_i)), llr(18'(soft_i))};
        else
          llr_data <= {12'h000, llr(18'(soft_q)), llr(18'(soft_i))};
      end
    end
  end

endmodule
