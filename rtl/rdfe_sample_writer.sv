// Sample input, bank writes, frame requests and overrun accounting.
module rdfe_sample_writer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [95:0]  sample_data,
  input  logic         sample_valid,

  output logic [7:0]   wr_en,                 // per macro, index 2b + phase
  output logic [63:0]  wr_addr,
  output logic [191:0] wr_data,

  output logic         frame_go,              // a frame starts at the next edge
  output logic [8:0]   wait_index,            // r of the waiting request
  output logic         frame_start,           // high between F and F+1
  output logic [11:0]  frame_stage,           // frame_start delayed 0 to 11 cycles
  output logic [8:0]   frame_index,           // r of the running frame
  output logic [9:0]   frame_count,           // W of the running frame

  output logic         overrun_sticky,
  output logic [15:0]  overrun_count,
  input  logic         clr_req,
  output logic         clr_ack
);

  // INPUT REGISTER
  logic [95:0] in_data;
  logic        in_valid;
  logic [8:0]  in_index;
  logic [9:0]  in_count;
  logic [8:0]  next_index;
  logic [9:0]  written;                       // W, saturating at 512

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid   <= 1'b0;
      in_index   <= '0;
      in_count   <= '0;
      next_index <= '0;
      written    <= '0;
    end else begin
      in_valid <= sample_valid;
      if (sample_valid) begin
        in_index   <= next_index;
        in_count   <= written[9] ? written : written + 10'd1;
        next_index <= next_index + 9'd1;
        if (!written[9])
          written <= written + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid)
      in_data <= sample_data;
  end

  // WRITE STAGE, ONE SET PER MACRO
  for (genvar i = 0; i < 8; i++) begin : g_write
    localparam int BRANCH = i / 2;
    localparam int PHASE  = i % 2;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        wr_en[i] <= 1'b0;
      else
        wr_en[i] <= in_valid && (in_index[0] == PHASE[0]);
    end

    always_ff @(posedge clk) begin
      if (in_valid && (in_index[0] == PHASE[0])) begin
        wr_addr[8*i +: 8]   <= in_index[8:1];
        wr_data[24*i +: 24] <= in_data[24*BRANCH +: 24];
      end
    end
  end

  // FRAME REQUESTS
  logic       request;
  logic       wait_valid;
  logic [9:0] wait_count;
  logic [3:0] gap;                            // edges since the last frame start, up to 8
  logic       drop;

  assign request  = in_valid && in_index[0];
  assign frame_go = wait_valid && gap[3];
  assign drop     = request && wait_valid && !frame_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid  <= 1'b0;
      wait_index  <= '0;
      wait_count  <= '0;
      gap         <= 4'd8;
      frame_start <= 1'b0;
      frame_stage <= '0;
      frame_index <= '0;
      frame_count <= '0;
    end else begin
      if (request && !drop) begin
        wait_valid <= 1'b1;
        wait_index <= in_index;
        wait_count <= in_count;
      end else if (frame_go) begin
        wait_valid <= 1'b0;
      end

      if (frame_go)
        gap <= 4'd1;
      else if (!gap[3])
        gap <= gap + 4'd1;

      frame_start <= frame_go;
      frame_stage <= {frame_stage[10:0], frame_go};
      if (frame_go) begin
        frame_index <= wait_index;
        frame_count <= wait_count;
      end
    end
  end

  // OVERRUN EVENT AND COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_sticky <= 1'b0;
      overrun_count  <= '0;
      clr_ack        <= 1'b0;
    end else begin
      if (drop && (overrun_count != 16'hffff))
        overrun_count <= overrun_count + 16'd1;

      if (clr_req && !clr_ack) begin
        overrun_sticky <= drop;
        clr_ack        <= 1'b1;
      end else begin
        if (drop)
          overrun_sticky <= 1'b1;
        if (!clr_req)
          clr_ack <= 1'b0;
      end
    end
  end

endmodule
