`timescale 1ns / 1ps

module feedback_width_tb;

  localparam real CORE_PERIOD_NS = 12.5;
  localparam int EVENT_DEPTH = 4096;
  localparam int PULSE_DEPTH = 1024;
  localparam int MESSAGE_LIMIT = 8;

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
  logic         s_axi_bready = 1'b1;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic         irq;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  rdfe dut (.*);

  // CLOCKS
  // Edge N is the N-th rising edge of clk, and axi_aclk rises with every even one.
  longint edge_index = -1;

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2);
      edge_index = edge_index + 1;
      clk = 1'b1;
      axi_aclk = ~edge_index[0];
      #(CORE_PERIOD_NS / 2);
      clk = 1'b0;
    end
  end

  // CASE FILES
  logic [159:0] events [EVENT_DEPTH];
  logic [55:0]  pulses [PULSE_DEPTH];
  int           event_total = 0;
  int           pulse_total = 0;
  longint       end_edge = -1;
  string        folder = "tests/feedback_width";

  // RESULT
  int errors = 0;
  int compared = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $display("FEEDBACK %s", message);
  endfunction

  // WRITE RESPONSE
  // A write presented for edge N must be taken at N and answered at N + 4.
  longint write_edge = -100;               // no write yet
  logic [1:0] response_expected;

  function automatic void check_write(longint N);
    if (write_edge == N && (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1))
      fail($sformatf("write to %03h not taken at edge %0d", s_axi_awaddr, N));
    if (write_edge + 4 == N && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== response_expected))
      fail($sformatf("write answered with bvalid %b bresp %b at edge %0d", s_axi_bvalid, s_axi_bresp, N));
  endfunction

  // LLR PULSES
  int pulse_next = 0;

  function automatic void check_llr(longint N);
    longint expected_edge;
    if (N < 4)
      return;
    expected_edge = pulse_next < pulse_total ? longint'(pulses[pulse_next][55:24]) : -1;
    if ($isunknown(llr_valid)) begin
      fail($sformatf("llr_valid is %b at edge %0d", llr_valid, N));
    end else if (llr_valid) begin
      if (expected_edge != N) begin
        fail($sformatf("unexpected llr_valid at edge %0d, llr_data %06h", N, llr_data));
      end else begin
        compared++;
        if (llr_data !== pulses[pulse_next][23:0])
          fail($sformatf("llr_data %06h at edge %0d, expected %06h", llr_data, N, pulses[pulse_next][23:0]));
        pulse_next++;
      end
    end else if (expected_edge == N) begin
      fail($sformatf("missing llr_valid at edge %0d, expected llr_data %06h", N, pulses[pulse_next][23:0]));
      pulse_next++;
    end
  endfunction

  // EVENTS
  int event_next = 0;

  task automatic apply_events(longint N);
    logic [159:0] entry;
    while (event_next < event_total && longint'(events[event_next][159:128]) == N) begin
      entry = events[event_next];
      event_next++;
      case (entry[127:120])
        8'h01: begin
          sample_valid = 1'b1;
          sample_data = entry[95:0];
        end
        8'h02: begin
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
          s_axi_awaddr = entry[107:96];
          s_axi_wdata = entry[31:0];
          s_axi_wstrb = entry[35:32];
          write_edge = N;
          response_expected = entry[65:64];
        end
        8'h04: rst_n = entry[0];
        8'h05: axi_aresetn = entry[0];
        8'hff: ;
        default: fail($sformatf("event kind %02h at edge %0d is not played by this testbench", entry[127:120], N));
      endcase
    end
  endtask

  // RUN
  initial begin
    void'($value$plusargs("case=%s", folder));
    for (int i = 0; i < EVENT_DEPTH; i++)
      events[i] = '1;
    for (int i = 0; i < PULSE_DEPTH; i++)
      pulses[i] = '1;
    $readmemh({folder, "/events.hex"}, events);
    $readmemh({folder, "/llr.hex"}, pulses);
    while (event_total < EVENT_DEPTH && events[event_total] !== '1)
      event_total++;
    while (pulse_total < PULSE_DEPTH && pulses[pulse_total] !== '1)
      pulse_total++;
    for (int i = 0; i < event_total; i++) begin
      if (events[i][127:120] == 8'hff)
        end_edge = longint'(events[i][159:128]);
      if (i > 0 && events[i][159:128] < events[i - 1][159:128])
        fail($sformatf("events.hex line %0d is out of edge order", i + 1));
    end
    if (event_total == 0 || pulse_total == 0 || end_edge < 0 || event_total == EVENT_DEPTH || pulse_total == PULSE_DEPTH)
      fail($sformatf("unusable case in %s: %0d events, %0d pulses, end at %0d", folder, event_total, pulse_total,
                     end_edge));
    else
      $display("FEEDBACK case %s: %0d events, %0d pulses, end at edge %0d", folder, event_total, pulse_total, end_edge);

    // Inputs change and outputs are read at the falling edge before the edge they concern.
    while (end_edge >= 0) begin
      @(negedge clk);
      check_llr(edge_index + 1);
      sample_valid = 1'b0;
      sample_data = '0;
      if (!edge_index[0]) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      apply_events(edge_index + 1);
      check_write(edge_index + 1);
      if (edge_index + 1 >= end_edge)
        break;
    end

    if (event_next != event_total)
      fail($sformatf("%0d events not played", event_total - event_next));
    if (pulse_next != pulse_total)
      fail($sformatf("%0d expected pulses not seen, first at edge %0d", pulse_total - pulse_next,
                     pulses[pulse_next][55:24]));
    $display("FEEDBACK %0d pulses compared, %0d mismatches, %0d edges", compared, errors, edge_index + 1);
    if (errors == 0) begin
      $display("FEEDBACK PASS");
      $finish;
    end else begin
      $display("FEEDBACK FAIL");
      $fatal(1, "feedback width run failed");
    end
  end

endmodule
