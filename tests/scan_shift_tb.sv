`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CYCLES = 2048;
  localparam real PERIOD_NS = 40.0;

  // PORTS
  logic         clock = 1'b0;
  logic         clk;
  logic         axi_aclk;
  logic         rst_n = 1'b1;
  logic         axi_aresetn = 1'b1;
  logic [95:0]  sample_data = '0;
  logic         sample_valid = 1'b0;
  logic [23:0]  llr_data;
  logic         llr_valid;
  logic [64:0]  tx_in = '0;
  logic [64:0]  tx_out;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic         irq;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // Both clock ports take one clock, so every chain shifts on the same edge.
  assign clk = clock;
  assign axi_aclk = clock;

  always #(PERIOD_NS / 2) clock = ~clock;

  rdfe dut (.*);

  // PATTERNS
  logic       pattern  [CHAINS][CYCLES];
  logic       observed [CHAINS][CYCLES];

  function automatic void make_patterns();
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ (16'(chain) * 16'h1357);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endfunction

  // SHIFT
  // Inputs change and outputs are sampled at the falling edge, so the value
  // sampled after rising edge k is what that edge shifted out.
  initial begin
    make_patterns();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][cycle] = scan_out[chain];
    end
    check();
  end

  // CHECK
  function automatic void check();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first = -1;
      int mismatches = 0;
      int unknown = 0;
      logic inverted;
      for (int cycle = 0; cycle < CYCLES && first < 0; cycle++)
        if (!$isunknown(observed[chain][cycle]))
          first = cycle;
      if (first < 0 || first > CYCLES / 2) begin
        $display("SCAN chain %0d gives no known bit within %0d shifts", chain, CYCLES / 2);
        failures++;
        continue;
      end
      inverted = observed[chain][first] != pattern[chain][0];
      for (int cycle = first; cycle < CYCLES; cycle++) begin
        if ($isunknown(observed[chain][cycle]))
          unknown++;
        else if ((observed[chain][cycle] ^ inverted) !== pattern[chain][cycle - first])
          mismatches++;
      end
      $display("SCAN chain %0d length %0d %s, %0d bits compared, %0d wrong, %0d unknown",
               chain, first + 1, inverted ? "inverted" : "true", CYCLES - first, mismatches, unknown);
      if (mismatches != 0 || unknown != 0)
        failures++;
    end
    if (failures != 0) begin
      $error("SCAN FAIL: %0d chains", failures);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  endfunction

  initial begin
    #(PERIOD_NS * (CYCLES + 100));
    $error("SCAN FAIL: watchdog");
    $finish;
  end

endmodule
