// Rake combiner and decision-feedback equalizer, top level.
module rdfe #(
  parameter int FINGERS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_aclk,
  input  logic         axi_aresetn,

  input  logic [95:0]  sample_data,
  input  logic         sample_valid,
  output logic [23:0]  llr_data,
  output logic         llr_valid,
  input  logic [64:0]  tx_in,
  output logic [64:0]  tx_out,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic core_rst_n;
  logic axi_rst_n;

  rdfe_reset_sync u_reset_sync_core (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  rdfe_reset_sync u_reset_sync_axi (
    .clk        (axi_aclk),
    .rst_pin_n  (axi_aresetn),
    .test_mode  (test_mode),
    .rst_sync_n (axi_rst_n)
  );

  // SCAN
  // Chains are stitched in the layout flow, which also connects scan_in.
  assign scan_out = 8'h00;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_in_unused = scan_in;

  // REGISTER FILE
  logic                  cfg_qam16;
  logic                  cfg_dfe_en;
  logic [FINGERS-1:0]    cfg_finger_en;
  logic [4:0]            cfg_wshift;
  logic [3:0]            cfg_dshift;
  logic [4:0]            cfg_bshift;
  logic [15:0]           cfg_holdoff;
  logic [15:0]           cfg_lock_level;
  logic [15:0]           cfg_finger_level;
  logic [FINGERS*13-1:0] cfg_start_delay;
  logic [FINGERS*32-1:0] cfg_start_weight;
  logic [FINGERS-1:0]    load_req;
  logic [FINGERS-1:0]    load_ack;
  logic [1:0]            clr_req;
  logic [1:0]            clr_ack;
  logic [1:0]            evt_sticky;
  logic                  core_locked;
  logic [FINGERS-1:0]    finger_locked;
  logic [15:0]           overrun_count;
  logic [FINGERS*13-1:0] track_delay;

  rdfe_axi_regs #(
    .FINGERS (FINGERS)
  ) u_axi_regs (
    .axi_clk          (axi_aclk),
    .axi_rst_n        (axi_rst_n),
    .axi_pin_rst_n    (axi_aresetn),
    .core_rst_n       (core_rst_n),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .irq              (irq),
    .cfg_qam16        (cfg_qam16),
    .cfg_dfe_en       (cfg_dfe_en),
    .cfg_finger_en    (cfg_finger_en),
    .cfg_wshift       (cfg_wshift),
    .cfg_dshift       (cfg_dshift),
    .cfg_bshift       (cfg_bshift),
    .cfg_holdoff      (cfg_holdoff),
    .cfg_lock_level   (cfg_lock_level),
    .cfg_finger_level (cfg_finger_level),
    .cfg_start_delay  (cfg_start_delay),
    .cfg_start_weight (cfg_start_weight),
    .load_req         (load_req),
    .load_ack         (load_ack),
    .clr_req          (clr_req),
    .clr_ack          (clr_ack),
    .evt_sticky       (evt_sticky),
    .core_locked      (core_locked),
    .finger_locked    (finger_locked),
    .overrun_count    (overrun_count),
    .track_delay      (track_delay),
    .scan_en          (scan_en)
  );

  // TRANSMIT PASS-THROUGH
  rdfe_tx_pipe u_tx_pipe (
    .clk    (clk),
    .tx_in  (tx_in),
    .tx_out (tx_out)
  );

  // SAMPLE MEMORY
  logic [7:0]   wr_en;
  logic [63:0]  wr_addr;
  logic [191:0] wr_data;
  logic [7:0]   rd_en;
  logic [63:0]  rd_addr;
  logic [191:0] rd_data;

  rdfe_sram_256x32 u_sram_b0_even (
    .clk (clk), .wr_en (wr_en[0]), .wr_addr (wr_addr[7:0]), .wr_data (wr_data[23:0]),
    .rd_en (rd_en[0]), .rd_addr (rd_addr[7:0]), .rd_data (rd_data[23:0])
  );

  rdfe_sram_256x32 u_sram_b0_odd (
    .clk (clk), .wr_en (wr_en[1]), .wr_addr (wr_addr[15:8]), .wr_data (wr_data[47:24]),
    .rd_en (rd_en[1]), .rd_addr (rd_addr[15:8]), .rd_data (rd_data[47:24])
  );

  rdfe_sram_256x32 u_sram_b1_even (
    .clk (clk), .wr_en (wr_en[2]), .wr_addr (wr_addr[23:16]), .wr_data (wr_data[71:48]),
    .rd_en (rd_en[2]), .rd_addr (rd_addr[23:16]), .rd_data (rd_data[71:48])
  );

  rdfe_sram_256x32 u_sram_b1_odd (
    .clk (clk), .wr_en (wr_en[3]), .wr_addr (wr_addr[31:24]), .wr_data (wr_data[95:72]),
    .rd_en (rd_en[3]), .rd_addr (rd_addr[31:24]), .rd_data (rd_data[95:72])
  );

  rdfe_sram_256x32 u_sram_b2_even (
    .clk (clk), .wr_en (wr_en[4]), .wr_addr (wr_addr[39:32]), .wr_data (wr_data[119:96]),
    .rd_en (rd_en[4]), .rd_addr (rd_addr[39:32]), .rd_data (rd_data[119:96])
  );

  rdfe_sram_256x32 u_sram_b2_odd (
    .clk (clk), .wr_en (wr_en[5]), .wr_addr (wr_addr[47:40]), .wr_data (wr_data[143:120]),
    .rd_en (rd_en[5]), .rd_addr (rd_addr[47:40]), .rd_data (rd_data[143:120])
  );

  rdfe_sram_256x32 u_sram_b3_even (
    .clk (clk), .wr_en (wr_en[6]), .wr_addr (wr_addr[55:48]), .wr_data (wr_data[167:144]),
    .rd_en (rd_en[6]), .rd_addr (rd_addr[55:48]), .rd_data (rd_data[167:144])
  );

  rdfe_sram_256x32 u_sram_b3_odd (
    .clk (clk), .wr_en (wr_en[7]), .wr_addr (wr_addr[63:56]), .wr_data (wr_data[191:168]),
    .rd_en (rd_en[7]), .rd_addr (rd_addr[63:56]), .rd_data (rd_data[191:168])
  );

  // LANES
  logic                  frame_go;
  logic [8:0]            wait_index;
  logic                  frame_start;
  logic [11:0]           frame_stage;
  logic [8:0]            frame_index;
  logic [9:0]            frame_count;
  logic [25:0]           lane_position;
  logic [191:0]          lane_samples;
  logic [7:0]            lane_mu;
  logic [63:0]           lane_y_early;
  logic [63:0]           lane_y_ontime;
  logic [63:0]           lane_y_late;
  logic [1:0]            lane_ready;
  logic [1:0]            lane_update;
  logic [1:0]            lane_load;
  logic [FINGERS-1:0]    finger_update;
  logic [FINGERS-1:0]    finger_load;
  logic [FINGERS*36-1:0] held_q;
  logic signed [20:0]    lane_sum0_i;
  logic signed [20:0]    lane_sum0_q;
  logic signed [20:0]    lane_sum1_i;
  logic signed [20:0]    lane_sum1_q;
  logic                  sym_combined;

  rdfe_sample_writer u_sample_writer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .sample_data    (sample_data),
    .sample_valid   (sample_valid),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .frame_go       (frame_go),
    .wait_index     (wait_index),
    .frame_start    (frame_start),
    .frame_stage    (frame_stage),
    .frame_index    (frame_index),
    .frame_count    (frame_count),
    .overrun_sticky (evt_sticky[1]),
    .overrun_count  (overrun_count),
    .clr_req        (clr_req[1]),
    .clr_ack        (clr_ack[1])
  );

  rdfe_sample_reader #(
    .FINGERS (FINGERS)
  ) u_sample_reader (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .frame_go      (frame_go),
    .frame_stage   (frame_stage),
    .lane_position (lane_position),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .lane_samples  (lane_samples),
    .lane_mu       (lane_mu)
  );

  // SYMBOL SIDE OUTPUTS
  logic signed [2:0]  dec_i;
  logic signed [2:0]  dec_q;
  logic signed [15:0] err_i;
  logic signed [15:0] err_q;
  logic               err_usable;
  logic               err_valid;
  logic               finger_lock_any;

  assign finger_lock_any = |finger_locked;

  rdfe_finger_engine #(
    .FINGERS (FINGERS)
  ) u_finger_engine (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .frame_go        (frame_go),
    .frame_start     (frame_start),
    .frame_stage     (frame_stage),
    .wait_index      (wait_index),
    .frame_index     (frame_index),
    .frame_count     (frame_count),
    .cfg_finger_en   (cfg_finger_en),
    .cfg_dshift      (cfg_dshift),
    .cfg_start_delay (cfg_start_delay),
    .load_req        (load_req),
    .load_ack        (load_ack),
    .track_delay     (track_delay),
    .lane_position   (lane_position),
    .lane_samples    (lane_samples),
    .lane_mu         (lane_mu),
    .lane_y_early    (lane_y_early),
    .lane_y_ontime   (lane_y_ontime),
    .lane_y_late     (lane_y_late),
    .lane_ready      (lane_ready),
    .lane_update     (lane_update),
    .lane_load       (lane_load),
    .finger_update   (finger_update),
    .finger_load     (finger_load),
    .held_q          (held_q),
    .dec_i           (dec_i),
    .dec_q           (dec_q),
    .err_usable      (err_usable)
  );

  rdfe_weight_estimator #(
    .FINGERS (FINGERS)
  ) u_weight_estimator (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .frame_stage      (frame_stage),
    .cfg_finger_en    (cfg_finger_en),
    .cfg_wshift       (cfg_wshift),
    .cfg_finger_level (cfg_finger_level),
    .cfg_start_weight (cfg_start_weight),
    .lane_y_early     (lane_y_early),
    .lane_y_ontime    (lane_y_ontime),
    .lane_y_late      (lane_y_late),
    .lane_ready       (lane_ready),
    .lane_update      (lane_update),
    .lane_load        (lane_load),
    .finger_update    (finger_update),
    .finger_load      (finger_load),
    .held_q           (held_q),
    .dec_i            (dec_i),
    .dec_q            (dec_q),
    .err_i            (err_i),
    .err_q            (err_q),
    .finger_locked    (finger_locked),
    .lane_sum0_i      (lane_sum0_i),
    .lane_sum0_q      (lane_sum0_q),
    .lane_sum1_i      (lane_sum1_i),
    .lane_sum1_q      (lane_sum1_q),
    .sym_combined     (sym_combined)
  );

  // SYMBOL SIDE
  logic signed [23:0] feedback_i;
  logic signed [23:0] feedback_q;
  logic signed [23:0] soft_sum_i;
  logic signed [23:0] soft_sum_q;
  logic signed [15:0] soft_i;
  logic signed [15:0] soft_q;
  logic               soft_valid;
  logic               soft_combined;

  rdfe_combiner u_combiner (
    .lane_sum0_i (lane_sum0_i),
    .lane_sum0_q (lane_sum0_q),
    .lane_sum1_i (lane_sum1_i),
    .lane_sum1_q (lane_sum1_q),
    .feedback_i  (feedback_i),
    .feedback_q  (feedback_q),
    .soft_sum_i  (soft_sum_i),
    .soft_sum_q  (soft_sum_q)
  );

  rdfe_dfe u_dfe (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .cfg_qam16       (cfg_qam16),
    .cfg_dfe_en      (cfg_dfe_en),
    .cfg_bshift      (cfg_bshift),
    .cfg_holdoff     (cfg_holdoff),
    .finger_lock_any (finger_lock_any),
    .sym_combined    (sym_combined),
    .soft_sum_i      (soft_sum_i),
    .soft_sum_q      (soft_sum_q),
    .feedback_i      (feedback_i),
    .feedback_q      (feedback_q),
    .soft_i          (soft_i),
    .soft_q          (soft_q),
    .soft_valid      (soft_valid),
    .soft_combined   (soft_combined),
    .dec_i           (dec_i),
    .dec_q           (dec_q),
    .err_i           (err_i),
    .err_q           (err_q),
    .err_usable      (err_usable),
    .err_valid       (err_valid)
  );

  rdfe_demapper u_demapper (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .frame_start   (frame_start),
    .cfg_qam16     (cfg_qam16),
    .soft_valid    (soft_valid),
    .soft_combined (soft_combined),
    .soft_i        (soft_i),
    .soft_q        (soft_q),
    .llr_data      (llr_data),
    .llr_valid     (llr_valid)
  );

  rdfe_lock_detector u_lock_detector (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .frame_start     (frame_start),
    .cfg_lock_level  (cfg_lock_level),
    .finger_lock_any (finger_lock_any),
    .err_valid       (err_valid),
    .err_usable      (err_usable),
    .err_i           (err_i),
    .err_q           (err_q),
    .clr_req         (clr_req[0]),
    .clr_ack         (clr_ack[0]),
    .evt_lock_change (evt_sticky[0]),
    .core_locked     (core_locked)
  );

endmodule
