// Sample reader beside a patched copy, compared where the top reads them.
module rdfe_sample_reader_miter #(
  parameter int FINGERS = 6                  // rdfe.sv:3
) (
  input  logic         clk,
  input  logic         rst_pin_n,
  input  logic [95:0]  sample_data,
  input  logic         sample_valid,
  input  logic         clr_req,
  input  logic [25:0]  lane_position,
  input  logic [191:0] rd_data
);

  // RESET
  // The core reset leaves a two-flop synchronizer (rdfe.sv:46-51), so with
  // test_mode low it changes only at clock edges (rdfe_reset_sync.sv:12-17).
  // The pin stays free, and the synchronized reset is held low at the first
  // edge of every trace.
  logic rst_n;

  rdfe_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_pin_n  (rst_pin_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_n)
  );

  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // FRAME REQUESTS
  // frame_go and frame_stage come from the sample writer (rdfe.sv:218-236),
  // so the real one makes them here from free samples. It gives at least
  // eight edges between frame_go pulses and none while the reset is low
  // (rdfe_sample_writer.sv:86, 91, 94, 108-114).
  logic        frame_go;
  logic [11:0] frame_stage;

  rdfe_sample_writer u_sample_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_data    (sample_data),
    .sample_valid   (sample_valid),
    .wr_en          (),
    .wr_addr        (),
    .wr_data        (),
    .frame_go       (frame_go),
    .wait_index     (),
    .frame_start    (),
    .frame_stage    (frame_stage),
    .frame_index    (),
    .frame_count    (),
    .overrun_sticky (),
    .overrun_count  (),
    .clr_req        (clr_req),
    .clr_ack        ()
  );

  // BOTH READERS
  // lane_position and rd_data take any value at every edge, a superset of
  // what the finger engine and the SRAMs give. scan_en is held low.
  logic [7:0]   original_rd_en;
  logic [63:0]  original_rd_addr;
  logic [191:0] original_lane_samples;
  logic [7:0]   original_lane_mu;
  logic [7:0]   mutant_rd_en;
  logic [63:0]  mutant_rd_addr;
  logic [191:0] mutant_lane_samples;
  logic [7:0]   mutant_lane_mu;

  rdfe_sample_reader #(
    .FINGERS (FINGERS)
  ) u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .frame_go      (frame_go),
    .frame_stage   (frame_stage),
    .lane_position (lane_position),
    .rd_en         (original_rd_en),
    .rd_addr       (original_rd_addr),
    .rd_data       (rd_data),
    .lane_samples  (original_lane_samples),
    .lane_mu       (original_lane_mu)
  );

  rdfe_sample_reader_mutant #(
    .FINGERS (FINGERS)
  ) u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .frame_go      (frame_go),
    .frame_stage   (frame_stage),
    .lane_position (lane_position),
    .rd_en         (mutant_rd_en),
    .rd_addr       (mutant_rd_addr),
    .rd_data       (rd_data),
    .lane_samples  (mutant_lane_samples),
    .lane_mu       (mutant_lane_mu)
  );

  // SRAM READS
  // rd_en[i] and rd_addr[8i+:8] reach csb1 and addr1 of macro i
  // (rdfe.sv:153-191, rdfe_sram_256x32.sv:188-189), and the macro reads only
  // after an edge that sees csb1 low (tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v:60-69).
  // The address is therefore compared while rd_en[i] is high, rd_en always.
  always_comb
    assert (mutant_rd_en == original_rd_en);

  for (genvar i = 0; i < 8; i++) begin : g_macro
    always_comb
      if (original_rd_en[i])
        assert (mutant_rd_addr[8*i +: 8] == original_rd_addr[8*i +: 8]);
  end

  // LANE READS
  // The finger engine registers lane_samples and lane_mu into lane_y at every
  // edge (rdfe_finger_engine.sv:216-228), the weight estimator multiplies
  // lane_y into registers at the next edge (rdfe_weight_estimator.sv:270-289),
  // and the products are kept only in the held points of finger 2s+l at
  // frame_stage[s+6] (128-133, 143-150) and in the lane sum one edge later
  // (300-303, 350-384). A lane's outputs are in use while frame_stage[s+4] is
  // high for one of its slots s, and only then.
  //
  // The held gates also open while the reset is low (130). Points taken then
  // come from unreset capture registers in the RTL too, and are overwritten
  // at the slot's edge of the first frame before an update can read them:
  // usable starts low and first_frame high (rdfe_finger_engine.sv:103-104,
  // 115-132), and the weight and metric writes wait for an update
  // (rdfe_weight_estimator.sv:162-182). Those edges are not compared.
  logic [1:0] lane_read;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    localparam int SLOTS = (FINGERS - l + 1) / 2;

    always_comb begin
      lane_read[l] = 1'b0;
      for (int s = 0; s < SLOTS; s++)
        lane_read[l] |= frame_stage[s+4];
    end

    always_comb
      if (lane_read[l]) begin
        assert (mutant_lane_samples[96*l +: 96] == original_lane_samples[96*l +: 96]);
        assert (mutant_lane_mu[4*l +: 4] == original_lane_mu[4*l +: 4]);
      end
  end

endmodule
