`timescale 1ns / 1ps

module reset_xprop_tb;

  localparam real CORE_PERIOD_NS = 12.5;
  localparam int AXI_TIMEOUT = 64;
  localparam int SAMPLE_SPACING = 4;

  // PORTS
  logic         clk = 1'b0;
  logic         axi_aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_aresetn = 1'b0;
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
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // CLOCKS
  // Both clocks rise in one time step on every second core edge.
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2);
      clk = 1'b1;
      axi_aclk = 1'b1;
      #(CORE_PERIOD_NS / 2);
      clk = 1'b0;
      #(CORE_PERIOD_NS / 2);
      clk = 1'b1;
      axi_aclk = 1'b0;
      #(CORE_PERIOD_NS / 2);
      clk = 1'b0;
    end
  end

  rdfe dut (.*);

  // RESET HAS ACTED
  // Each reset pin passes a two-stage synchronizer, so its reset is in force
  // from the second edge of its clock that samples the pin low. From then on
  // the outputs of that domain are checked at every falling core edge, also
  // through later resets.
  int  core_low_edges = 0;
  int  axi_low_edges = 0;
  bit  core_acted = 0;
  bit  axi_acted = 0;

  always @(posedge clk)
    if (rst_n === 1'b0 && core_low_edges < 2)
      core_low_edges <= core_low_edges + 1;

  always @(posedge axi_aclk)
    if (axi_aresetn === 1'b0 && axi_low_edges < 2)
      axi_low_edges <= axi_low_edges + 1;

  // CHECKS
  int checked_edges = 0;
  int control_unknown = 0;
  int llr_data_unknown = 0;
  int llr_data_unknown_valid = 0;
  int rdata_unknown = 0;
  int rdata_unknown_valid = 0;
  int llr_pulses = 0;
  int transfers = 0;
  int timeouts = 0;
  int failures_shown = 0;

  task automatic control_fault(string port, string value);
    control_unknown++;
    if (failures_shown < 10) begin
      failures_shown++;
      $display("XPROP %s is %s at %t", port, value, $realtime);
    end
  endtask

  always @(negedge clk) begin
    core_acted = core_acted || core_low_edges >= 2;
    axi_acted = axi_acted || axi_low_edges >= 2;
    if (core_acted || axi_acted)
      checked_edges++;
    if (core_acted) begin
      if ($isunknown(llr_valid))
        control_fault("llr_valid", $sformatf("%b", llr_valid));
      if (llr_valid === 1'b1)
        llr_pulses++;
      if ($isunknown(llr_data)) begin
        llr_data_unknown++;
        if (llr_valid === 1'b1)
          llr_data_unknown_valid++;
      end
    end
    if (axi_acted) begin
      if ($isunknown(s_axi_awready)) control_fault("s_axi_awready", $sformatf("%b", s_axi_awready));
      if ($isunknown(s_axi_wready))  control_fault("s_axi_wready", $sformatf("%b", s_axi_wready));
      if ($isunknown(s_axi_bvalid))  control_fault("s_axi_bvalid", $sformatf("%b", s_axi_bvalid));
      if ($isunknown(s_axi_bresp))   control_fault("s_axi_bresp", $sformatf("%b", s_axi_bresp));
      if ($isunknown(s_axi_arready)) control_fault("s_axi_arready", $sformatf("%b", s_axi_arready));
      if ($isunknown(s_axi_rvalid))  control_fault("s_axi_rvalid", $sformatf("%b", s_axi_rvalid));
      if ($isunknown(s_axi_rresp))   control_fault("s_axi_rresp", $sformatf("%b", s_axi_rresp));
      if ($isunknown(irq))           control_fault("irq", $sformatf("%b", irq));
      if ($isunknown(s_axi_rdata)) begin
        rdata_unknown++;
        if (s_axi_rvalid === 1'b1)
          rdata_unknown_valid++;
      end
    end
  end

  // SAMPLES
  // One sample every four core edges, from a fixed sequence, in and out of reset.
  bit          samples_on = 0;
  int          core_edge = 0;
  logic [31:0] lfsr = 32'h1234_5678;

  always @(negedge clk) begin
    core_edge++;
    sample_valid <= 1'b0;
    if (samples_on && core_edge % SAMPLE_SPACING == 0) begin
      for (int word = 0; word < 3; word++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        sample_data[32*word +: 32] <= lfsr;
      end
      sample_valid <= 1'b1;
    end
    tx_in <= {lfsr[0], lfsr, lfsr};
  end

  // AXI MASTER
  // Inputs change at the falling AXI edge, where the ready and valid outputs
  // tell whether the next rising edge takes the transfer.
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    bit aw_done = 0;
    bit w_done = 0;
    int waited = 0;
    @(negedge axi_aclk);
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hf;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    while (!(aw_done && w_done) && waited < AXI_TIMEOUT) begin
      bit aw_now = s_axi_awvalid && s_axi_awready === 1'b1;
      bit w_now = s_axi_wvalid && s_axi_wready === 1'b1;
      @(negedge axi_aclk);
      waited++;
      if (aw_now) begin
        s_axi_awvalid = 1'b0;
        aw_done = 1;
      end
      if (w_now) begin
        s_axi_wvalid = 1'b0;
        w_done = 1;
      end
    end
    while (s_axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge axi_aclk);
      waited++;
    end
    @(negedge axi_aclk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      timeouts++;
      $display("XPROP write to %h timed out", address);
    end else begin
      transfers++;
    end
  endtask

  task automatic axi_read(logic [11:0] address);
    int waited = 0;
    bit ar_now = 0;
    @(negedge axi_aclk);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    while (!ar_now && waited < AXI_TIMEOUT) begin
      ar_now = s_axi_arready === 1'b1;
      @(negedge axi_aclk);
      waited++;
    end
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge axi_aclk);
      waited++;
    end
    @(negedge axi_aclk);
    s_axi_rready = 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      timeouts++;
      $display("XPROP read of %h timed out", address);
    end else begin
      transfers++;
    end
  endtask

  task automatic wait_core_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic traffic(int edges);
    axi_write(12'h008, 32'h0000_0001);
    axi_read(12'h000);
    axi_write(12'h004, 32'h0000_0000);
    axi_read(12'h01c);
    axi_read(12'h100);
    wait_core_edges(edges);
    axi_read(12'h008);
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 2, " ns", 0);
    wait_core_edges(12);
    rst_n = 1'b1;
    wait_core_edges(3);
    axi_aresetn = 1'b1;
    wait_core_edges(8);
    samples_on = 1;
    traffic(300);

    // Core reset alone, with samples and the slave still running
    rst_n = 1'b0;
    axi_write(12'h018, 32'h0000_0001);
    axi_read(12'h01c);
    wait_core_edges(10);
    rst_n = 1'b1;
    traffic(200);

    // AXI reset alone, with samples still running
    wait_core_edges(1);
    axi_aresetn = 1'b0;
    wait_core_edges(12);
    axi_aresetn = 1'b1;
    wait_core_edges(8);
    traffic(200);

    report();
  end

  task automatic report();
    bit pass = core_acted && axi_acted && control_unknown == 0 && timeouts == 0 && transfers > 0;
    $display("XPROP %0d edges checked, %0d unknown control values, %0d transfers, %0d timeouts",
             checked_edges, control_unknown, transfers, timeouts);
    $display("XPROP %0d llr_valid pulses, llr_data unknown at %0d edges (%0d pulses)",
             llr_pulses, llr_data_unknown, llr_data_unknown_valid);
    $display("XPROP s_axi_rdata unknown at %0d edges (%0d with rvalid)", rdata_unknown, rdata_unknown_valid);
    if (pass) begin
      $display("XPROP PASS");
    end else begin
      $error("XPROP FAIL");
      $display("XPROP FAIL");
    end
    $finish;
  endtask

  initial begin
    #(CORE_PERIOD_NS * 20000);
    $error("XPROP FAIL: watchdog");
    $finish;
  end

endmodule
