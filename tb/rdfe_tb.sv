`timescale 1ns / 1ps

module rdfe_tb;

  // SIZES AND CONSTANTS
  localparam int FINGERS = 6;              // the design's default
  localparam int EVENT_DEPTH = 1 << 17;
  localparam int PULSE_DEPTH = 1 << 16;
  localparam longint PLAN_DEPTH = 4096;
  localparam int MESSAGE_LIMIT = 12;
  localparam int WORKLOAD_WARMUP = 16;
  localparam longint CASE_MARGIN = 4000;
  localparam longint DIRECTED_LIMIT = 200000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_FINGER_EN = 12'h008;
  localparam logic [11:0] ADDR_GAIN = 12'h00C;
  localparam logic [11:0] ADDR_DFE_HOLDOFF = 12'h010;
  localparam logic [11:0] ADDR_LOCK_LEVEL = 12'h014;
  localparam logic [11:0] ADDR_LOAD = 12'h018;
  localparam logic [11:0] ADDR_STATUS = 12'h01C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h020;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h024;
  localparam logic [11:0] ADDR_FINGER_LOCK = 12'h028;
  localparam logic [11:0] ADDR_OVERRUN_COUNT = 12'h02C;

  localparam logic [31:0] ID_VALUE = 32'h52444645;
  localparam logic [31:0] FINGER_MASK = (32'd1 << FINGERS) - 1;
  localparam logic [31:0] START_DELAY = 32'h00000040;
  localparam logic [31:0] START_WEIGHT = 32'h00000800;
  localparam logic [31:0] GAIN_RESET = 32'h000A040C;
  localparam logic [31:0] LOCK_LEVEL_RESET = 32'h01000300;

  // All four branches at 512 + 512j. With finger 0 alone at its reset delay and weight the soft
  // point is 1024 + 1024j, one decision unit, so the error, the loop updates and the weight
  // updates are all zero and every LLR word is known without a model.
  localparam logic [95:0] FLAT_SAMPLE = {4{12'h200, 12'h200}};
  localparam logic [23:0] FLAT_LLR_QPSK = 24'h000208;
  localparam logic [23:0] FLAT_LLR_QAM16 = 24'h208208;
  localparam int FLAT_FIRST_READY = 7;     // W >= (64 >> 4) + 3

  function automatic logic [11:0] addr_delay(int finger);
    return 12'h100 + 12'(8 * finger);
  endfunction

  function automatic logic [11:0] addr_weight(int finger);
    return 12'h104 + 12'(8 * finger);
  endfunction

  function automatic logic [11:0] addr_track(int finger);
    return 12'h200 + 12'(4 * finger);
  endfunction

  // PORTS
  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic [95:0] sample_data = '0;
  logic sample_valid = 1'b0;
  logic [23:0] llr_data;
  logic llr_valid;
  logic [64:0] tx_in = '0;
  logic [64:0] tx_out;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  rdfe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .sample_data   (sample_data),
    .sample_valid  (sample_valid),
    .llr_data      (llr_data),
    .llr_valid     (llr_valid),
    .tx_in         (tx_in),
    .tx_out        (tx_out),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // axi_aclk rises with clk on every even core edge, in the same time step.
  real period_ns = 12.5;
  longint edge_index = -1;                 // last clk rising edge

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      edge_index = edge_index + 1;
      clk = 1'b1;
      axi_aclk = ~edge_index[0];
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Stimulus changes and output sampling happen at the falling edge before the core edge that
  // they concern, so an output read there is the value seen at that edge.
  function automatic longint next_edge();
    return edge_index + 1;
  endfunction

  task automatic to_edge(longint target);
    while (next_edge() < target)
      @(negedge clk);
  endtask

  task automatic wait_edges(longint count);
    to_edge(next_edge() + count);
  endtask

  task automatic to_axi_edge();
    if (next_edge() % 2 != 0)
      @(negedge clk);
  endtask

  // RESULT
  int error_count = 0;
  int value_error_count = 0;               // LLR words, printed apart from the rest
  int pulse_error_count = 0;
  int tx_error_count = 0;
  int check_count = 0;
  bit finished = 1'b0;
  string test_name = "";
  bit case_mode = 1'b0;

  function automatic void fail(string message);
    error_count++;
    if (error_count - value_error_count <= MESSAGE_LIMIT)
      $display("MISMATCH at edge %0d: %s", next_edge(), message);
    else if (error_count - value_error_count == MESSAGE_LIMIT + 1)
      $display("further mismatches are counted but not printed");
  endfunction

  function automatic void fail_value(string message);
    error_count++;
    value_error_count++;
    if (value_error_count <= MESSAGE_LIMIT)
      $display("MISMATCH at edge %0d: %s", next_edge(), message);
    else if (value_error_count == MESSAGE_LIMIT + 1)
      $display("further LLR word mismatches are counted but not printed");
  endfunction

  function automatic void check(bit condition, string what);
    check_count++;
    if (condition)
      $display("check: %s", what);
    else
      fail(what);
  endfunction

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      $display("%s: %0d checks, %0d mismatches (%0d of them LLR words), %0d core edges", test_name,
               check_count, error_count, value_error_count, next_edge());
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    end
  endtask

  // RESET TRACKING
  int core_high_count = 0;                 // consecutive edges sampling rst_n high
  int core_low_count = 0;
  bit core_reset_acted = 1'b0;
  int axi_high_count = 0;                  // consecutive AXI edges sampling axi_aresetn high
  int axi_low_count = 0;
  bit axi_ran = 1'b0;                      // the AXI side has left its reset once
  bit axi_reset_acted = 1'b0;
  bit axi_in_force = 1'b0;
  bit axi_in_force_before = 1'b0;
  bit axi_outputs_zero = 1'b0;             // for outputs seen until the next AXI edge

  // EXPECTED LLR PULSES
  // A pulse marked lazy takes its word when it is compared, from the modulation that its
  // demapper step uses, because a CTRL write may land after the pulse was predicted.
  typedef struct packed {
    longint edge_at;
    logic [23:0] value;
    bit lazy;
    longint frame_start;
  } pulse_t;

  pulse_t expected_pulses[$];
  longint pulse_edges[PULSE_DEPTH];
  int pulse_count = 0;
  int compared_count = 0;
  int qpsk_words = 0;                      // flat words compared in each modulation
  int qam16_words = 0;
  longint last_pulse_edge = -100;

  longint frame_log[$];
  longint ctrl_commit_edge[$];
  logic [31:0] ctrl_commit_value[$];

  function automatic logic [31:0] ctrl_before(longint edge_at);
    logic [31:0] value = 32'h0;
    foreach (ctrl_commit_edge[i])
      if (ctrl_commit_edge[i] < edge_at)
        value = ctrl_commit_value[i];
    return value;
  endfunction

  function automatic logic [23:0] flat_llr(longint frame_start);
    longint copy_edge = frame_start + 1;
    foreach (frame_log[i])
      if (frame_log[i] > frame_start && frame_log[i] + 1 < frame_start + 14)
        copy_edge = frame_log[i] + 1;
    return ctrl_before(copy_edge)[0] ? FLAT_LLR_QAM16 : FLAT_LLR_QPSK;
  endfunction

  function automatic void expect_pulse(longint edge_at, logic [23:0] value);
    pulse_t pulse;
    pulse.edge_at = edge_at;
    pulse.value = value;
    pulse.lazy = 1'b0;
    pulse.frame_start = 0;
    expected_pulses.push_back(pulse);
  endfunction

  function automatic void expect_flat_pulse(longint frame_start);
    pulse_t pulse;
    pulse.edge_at = frame_start + 15;
    pulse.value = '0;
    pulse.lazy = 1'b1;
    pulse.frame_start = frame_start;
    expected_pulses.push_back(pulse);
  endfunction

  function automatic void pulse_fail(string message);
    pulse_error_count++;
    fail(message);
  endfunction

  function automatic void pulse_fail_value(string message);
    pulse_error_count++;
    fail_value(message);
  endfunction

  function automatic void compare_pulse(longint seen_edge);
    pulse_t pulse;
    logic [23:0] value;

    // A netlist starts from any state, so outputs mean nothing until the
    // first core reset has acted.
    if (!core_reset_acted)
      return;

    while (expected_pulses.size() > 0 && expected_pulses[0].edge_at < seen_edge) begin
      pulse_fail($sformatf("missing llr_valid pulse expected at edge %0d", expected_pulses[0].edge_at));
      void'(expected_pulses.pop_front());
    end

    if (llr_valid === 1'b1) begin
      if (pulse_count < PULSE_DEPTH)
        pulse_edges[pulse_count] = seen_edge;
      pulse_count++;
      if (seen_edge - last_pulse_edge < 8)
        pulse_fail($sformatf("llr_valid pulses %0d edges apart", seen_edge - last_pulse_edge));
      last_pulse_edge = seen_edge;

      if (expected_pulses.size() == 0 || expected_pulses[0].edge_at > seen_edge) begin
        pulse_fail($sformatf("unexpected llr_valid pulse, llr_data %06h", llr_data));
      end else begin
        pulse = expected_pulses.pop_front();
        value = pulse.lazy ? flat_llr(pulse.frame_start) : pulse.value;
        compared_count++;
        if (pulse.lazy && value == FLAT_LLR_QPSK)
          qpsk_words++;
        if (pulse.lazy && value == FLAT_LLR_QAM16)
          qam16_words++;
        if (llr_data !== value)
          pulse_fail_value($sformatf("llr pulse %0d: llr_data %06h, expected %06h", compared_count, llr_data, value));
      end
    end else if (expected_pulses.size() > 0 && expected_pulses[0].edge_at == seen_edge) begin
      pulse_fail($sformatf("missing llr_valid pulse, expected llr_data %06h",
                           expected_pulses[0].lazy ? flat_llr(expected_pulses[0].frame_start)
                                                   : expected_pulses[0].value));
      void'(expected_pulses.pop_front());
    end else if (llr_valid !== 1'b0 && core_reset_acted) begin
      pulse_fail("llr_valid is unknown");
    end
  endfunction

  // A core reset pin first sampled low at edge A0 clears the LLR register after A1, so only a
  // pulse seen at A0 + 1 survives.
  function automatic void drop_pulses_after(longint edge_at);
    while (expected_pulses.size() > 0 && expected_pulses[expected_pulses.size() - 1].edge_at > edge_at + 1)
      void'(expected_pulses.pop_back());
  endfunction

  // FRAME PREDICTION
  // Frame starts follow the request rules of the specification (Frames), so that directed runs
  // can predict every pulse edge and every skipped symbol.
  int sample_index = 0;
  int samples_written = 0;
  bit request_next = 1'b0;
  bit request_waiting = 1'b0;
  longint request_presented = 0;
  int request_written = 0;
  bit frame_started = 1'b0;
  longint last_frame_start = 0;
  int predicted_overruns = 0;
  int combined_count = 0;
  bit expect_combining = 1'b0;             // finger 0 enabled at its start delay
  bit predict_pulses = 1'b0;

  function automatic void reset_prediction();
    sample_index = 0;
    samples_written = 0;
    request_next = 1'b0;
    request_waiting = 1'b0;
    frame_started = 1'b0;
    predicted_overruns = 0;
    combined_count = 0;
  endfunction

  function automatic void predict_edge(longint edge_at, bit taken);
    if (request_waiting && request_presented < edge_at &&
        (!frame_started || last_frame_start <= edge_at - 8)) begin
      request_waiting = 1'b0;
      frame_started = 1'b1;
      last_frame_start = edge_at;
      frame_log.push_back(edge_at);
      if (frame_log.size() > 16)
        void'(frame_log.pop_front());
      if (expect_combining && request_written >= FLAT_FIRST_READY) begin
        combined_count++;
        if (predict_pulses)
          expect_flat_pulse(edge_at);
      end
    end

    if (request_next) begin
      request_next = 1'b0;
      if (request_waiting) begin
        predicted_overruns++;
      end else begin
        request_waiting = 1'b1;
        request_presented = edge_at;
        request_written = samples_written;
      end
    end

    if (taken) begin
      samples_written = samples_written < 512 ? samples_written + 1 : 512;
      if (sample_index % 2 == 1)
        request_next = 1'b1;
      sample_index = (sample_index + 1) % 512;
    end
  endfunction

  // Called once an edge's inputs are set, before that edge.
  function automatic void track_edge(longint edge_at);
    if (rst_n === 1'b1) begin
      core_high_count++;
      core_low_count = 0;
    end else begin
      if (core_low_count == 0 && edge_at > 0 && !case_mode) begin
        drop_pulses_after(edge_at);
      end
      core_low_count++;
      core_high_count = 0;
      if (core_low_count >= 2)
        core_reset_acted = 1'b1;
    end

    if (core_high_count < 2)
      reset_prediction();
    predict_edge(edge_at, sample_valid === 1'b1 && core_high_count >= 3);

    if (edge_at % 2 == 0) begin
      // Low at the previous AXI edge asserts the reset just after this one.
      if (axi_low_count >= 1)
        axi_reset_acted = 1'b1;
      if (axi_aresetn === 1'b1) begin
        axi_high_count++;
        axi_low_count = 0;
      end else begin
        axi_low_count++;
        axi_high_count = 0;
      end
      axi_ran = axi_ran || axi_high_count >= 3;
      axi_in_force_before = axi_in_force;
      if (axi_aresetn === 1'b1)
        axi_in_force = axi_in_force && axi_high_count == 1;
      else
        axi_in_force = axi_in_force || axi_low_count >= 2;
      axi_outputs_zero = axi_in_force || axi_in_force_before;
    end
  endfunction

  // PASS-THROUGH AND OUTPUT CHECKS
  logic [64:0] tx_driven[4];

  // llr_data may change only with a pulse, or while the core reset clears it.
  logic [23:0] llr_held = '0;

  function automatic void check_llr_held();
    if (core_high_count >= 3 && llr_valid === 1'b0 && llr_data !== llr_held)
      fail($sformatf("llr_data changed from %06h to %06h with no llr_valid pulse", llr_held, llr_data));
    llr_held = llr_data;
  endfunction

  function automatic void observe(longint seen_edge);
    compare_pulse(seen_edge);
    check_llr_held();

    if (seen_edge >= 2 && tx_out !== tx_driven[int'((seen_edge - 2) % 4)]) begin
      tx_error_count++;
      fail($sformatf("tx_out %017h, expected %017h (tx_in two edges before)", tx_out,
                     tx_driven[int'((seen_edge - 2) % 4)]));
    end

    if (axi_outputs_zero && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                             irq} !== 6'b0)
      fail($sformatf("AXI reset in force but ready, valid or irq is not 0 (aw %b w %b ar %b b %b r %b irq %b)",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq));
    // A slave drives BVALID and RVALID low during reset (AMBA AXI, Reset).
    if (axi_ran && axi_low_count >= 1 && {s_axi_bvalid, s_axi_rvalid} !== 2'b0)
      fail($sformatf("axi_aresetn sampled low but bvalid %b rvalid %b", s_axi_bvalid, s_axi_rvalid));
    if (core_low_count >= 2 && llr_valid !== 1'b0)
      fail("llr_valid is not 0 while the core reset is in force");
  endfunction

  function automatic void drive_tx(longint edge_at);
    logic [95:0] bits = {$urandom(), $urandom(), $urandom()};
    tx_in = bits[64:0];
    tx_driven[int'(edge_at % 4)] = tx_in;
  endfunction

  // AXI MASTER
  longint write_address_edge = -1;
  longint write_data_edge = -1;
  longint write_bvalid_edge = -1;
  longint write_response_edge = -1;
  longint read_address_edge = -1;
  longint read_rvalid_edge = -1;
  longint read_response_edge = -1;
  bit write_busy = 1'b0;
  bit read_busy = 1'b0;

  // Starts at the falling edge before the next AXI edge and returns after the B handshake edge.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    longint give_up;

    write_busy = 1'b1;
    response = 2'bxx;
    to_axi_edge();
    give_up = next_edge() + 400;
    write_address_edge = -1;
    write_data_edge = -1;
    write_bvalid_edge = -1;
    write_response_edge = -1;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;

    // address and data
    forever begin
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1'b1;
        write_address_edge = next_edge();
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_done = 1'b1;
        write_data_edge = next_edge();
      end
      @(negedge clk);
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
      @(negedge clk);
      if (address_done && data_done)
        break;
      if (next_edge() > give_up) begin
        fail($sformatf("write to %03h: no AW or W handshake", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        write_busy = 1'b0;
        return;
      end
    end

    // response
    forever begin
      if (s_axi_bvalid === 1'b1 && write_bvalid_edge < 0)
        write_bvalid_edge = next_edge();
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        response = s_axi_bresp;
        write_response_edge = next_edge();
        break;
      end
      if (next_edge() > give_up) begin
        fail($sformatf("write to %03h: no B handshake", address));
        break;
      end
      wait_edges(2);
    end
    wait_edges(1);
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    longint give_up;

    read_busy = 1'b1;
    data = 'x;
    response = 2'bxx;
    to_axi_edge();
    give_up = next_edge() + 400;
    read_address_edge = -1;
    read_rvalid_edge = -1;
    read_response_edge = -1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;

    forever begin
      if (s_axi_arready === 1'b1) begin
        read_address_edge = next_edge();
        break;
      end
      if (next_edge() > give_up) begin
        fail($sformatf("read of %03h: no AR handshake", address));
        s_axi_arvalid = 1'b0;
        read_busy = 1'b0;
        return;
      end
      wait_edges(2);
    end
    wait_edges(1);
    s_axi_arvalid = 1'b0;
    wait_edges(1);

    forever begin
      if (s_axi_rvalid === 1'b1 && read_rvalid_edge < 0)
        read_rvalid_edge = next_edge();
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        read_response_edge = next_edge();
        break;
      end
      if (next_edge() > give_up) begin
        fail($sformatf("read of %03h: no R handshake", address));
        break;
      end
      wait_edges(2);
    end
    wait_edges(1);
    read_busy = 1'b0;
  endtask

  // DIRECTED HELPERS
  task automatic wait_idle();
    longint give_up = next_edge() + 64;
    to_axi_edge();
    while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1 && s_axi_arready === 1'b1) &&
           next_edge() < give_up)
      wait_edges(2);
  endtask

  function automatic string hex32(logic [31:0] value);
    return $sformatf("%08h", value);
  endfunction

  function automatic void note_ctrl(logic [31:0] value);
    ctrl_commit_edge.push_back(write_bvalid_edge - 2);
    ctrl_commit_value.push_back(value);
  endfunction

  task automatic write_ok(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== OKAY)
      fail($sformatf("write %s to %03h answered %b", hex32(data), address, response));
    if (address[11:2] == ADDR_CTRL[11:2] && strobe[0])
      note_ctrl(data);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, string what,
                             logic [31:0] mask = 32'hffffffff, logic [1:0] expected_response = OKAY);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    check((data & mask) === (expected & mask) && response === expected_response,
          $sformatf("%s: %03h reads %s resp %b, expected %s resp %b", what, address, hex32(data),
                    response, hex32(expected), expected_response));
  endtask

  // PLANNED INPUTS
  // Directed runs plan samples and reset pins at least one edge ahead, and the edge driver
  // applies them, so that no two processes race on an input.
  longint planned_sample_edge[PLAN_DEPTH];
  logic [95:0] planned_sample_data[PLAN_DEPTH];
  longint core_pin_edge = -1;
  logic core_pin_value = 1'b0;
  longint axi_pin_edge = -1;
  logic axi_pin_value = 1'b0;

  function automatic void plan_sample(longint edge_at, logic [95:0] data);
    if (edge_at <= next_edge() || edge_at >= next_edge() + PLAN_DEPTH)
      fail($sformatf("sample planned for edge %0d out of the planning window", edge_at));
    planned_sample_edge[int'(edge_at % PLAN_DEPTH)] = edge_at;
    planned_sample_data[int'(edge_at % PLAN_DEPTH)] = data;
  endfunction

  function automatic longint plan_stream(longint first, int count, int spacing);
    for (int i = 0; i < count; i++)
      plan_sample(first + i * spacing, FLAT_SAMPLE);
    return first + longint'((count - 1) * spacing);
  endfunction

  function automatic void plan_core_reset(longint edge_at, logic value);
    if (edge_at <= next_edge())
      fail("core reset planned too late");
    core_pin_edge = edge_at;
    core_pin_value = value;
  endfunction

  function automatic void plan_axi_reset(longint edge_at, logic value);
    if (edge_at <= next_edge() || edge_at % 2 != 0)
      fail("AXI reset planned too late or on an odd edge");
    axi_pin_edge = edge_at;
    axi_pin_value = value;
  endfunction

  function automatic void apply_plan(longint edge_at);
    if (core_pin_edge == edge_at)
      rst_n = core_pin_value;
    if (axi_pin_edge == edge_at)
      axi_aresetn = axi_pin_value;
    if (planned_sample_edge[int'(edge_at % PLAN_DEPTH)] == edge_at) begin
      sample_valid = 1'b1;
      sample_data = planned_sample_data[int'(edge_at % PLAN_DEPTH)];
    end
  endfunction

  // CASE FILES
  logic [159:0] event_memory[EVENT_DEPTH];
  logic [55:0] llr_memory[PULSE_DEPTH];
  int event_total = 0;
  int event_next = 0;
  longint case_end_edge = -1;

  task automatic load_case();
    string folder = {"tests/cases/", test_name};
    int llr_total = 0;

    for (int i = 0; i < EVENT_DEPTH; i++)
      event_memory[i] = '1;
    for (int i = 0; i < PULSE_DEPTH; i++)
      llr_memory[i] = '1;
    $readmemh({folder, "/events.hex"}, event_memory);
    $readmemh({folder, "/llr.hex"}, llr_memory);

    while (event_total < EVENT_DEPTH && event_memory[event_total] !== '1)
      event_total++;
    while (llr_total < PULSE_DEPTH && llr_memory[llr_total] !== '1)
      llr_total++;

    if (event_total == 0)
      fail($sformatf("no events read from %s/events.hex", folder));
    if (event_total == EVENT_DEPTH || llr_total == PULSE_DEPTH)
      fail("case files longer than the bench arrays");
    for (int i = 0; i < event_total; i++) begin
      if (event_memory[i][127:120] == 8'hff && case_end_edge < 0)
        case_end_edge = longint'(event_memory[i][159:128]);
      if (i > 0 && event_memory[i][159:128] < event_memory[i - 1][159:128])
        fail($sformatf("events.hex line %0d is out of edge order", i + 1));
    end
    if (case_end_edge < 0)
      fail("events.hex has no END event");
    if (llr_total == 0)
      fail($sformatf("no pulses read from %s/llr.hex", folder));

    for (int i = 0; i < llr_total; i++)
      expect_pulse(longint'(llr_memory[i][55:24]), llr_memory[i][23:0]);
    $display("case %s: %0d events, %0d expected pulses, end at edge %0d", test_name, event_total, llr_total,
             case_end_edge);
  endtask

  task automatic case_write(longint edge_at, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                            logic [1:0] expected_response);
    logic [1:0] response;
    if (write_busy)
      fail($sformatf("AXI write event at %0d while the previous write is open", edge_at));
    axi_write(address, data, strobe, response);
    if (write_address_edge != edge_at || write_data_edge != edge_at)
      fail($sformatf("write to %03h at edge %0d: AW taken at %0d, W at %0d", address, edge_at,
                     write_address_edge, write_data_edge));
    if (write_bvalid_edge != edge_at + 4 || write_response_edge != edge_at + 4)
      fail($sformatf("write to %03h at edge %0d: B seen at %0d, expected %0d", address, edge_at,
                     write_response_edge, edge_at + 4));
    if (response !== expected_response)
      fail($sformatf("write to %03h at edge %0d: bresp %b, expected %b", address, edge_at, response,
                     expected_response));
  endtask

  task automatic case_read(longint edge_at, logic [11:0] address, logic [31:0] expected, logic [31:0] mask,
                           logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    if (read_busy)
      fail($sformatf("AXI read event at %0d while the previous read is open", edge_at));
    axi_read(address, data, response);
    if (read_address_edge != edge_at)
      fail($sformatf("read of %03h at edge %0d: AR taken at %0d", address, edge_at, read_address_edge));
    if (read_rvalid_edge != edge_at + 4 || read_response_edge != edge_at + 4)
      fail($sformatf("read of %03h at edge %0d: R seen at %0d, expected %0d", address, edge_at,
                     read_response_edge, edge_at + 4));
    if ((data & mask) !== (expected & mask) || response !== expected_response)
      fail($sformatf("read of %03h at edge %0d: rdata %08h rresp %b, expected %08h under mask %08h, rresp %b",
                     address, edge_at, data, response, expected, mask, expected_response));
  endtask

  task automatic apply_events(longint edge_at);
    logic [159:0] entry;
    longint event_edge;

    while (event_next < event_total) begin
      entry = event_memory[event_next];
      event_edge = longint'(entry[159:128]);
      if (event_edge > edge_at)
        break;
      event_next++;
      if (event_edge < edge_at) begin
        fail($sformatf("event %0d for edge %0d was not applied in time", event_next, event_edge));
        continue;
      end

      case (entry[127:120])
        8'h01: begin
          sample_valid = 1'b1;
          sample_data = entry[95:0];
        end
        8'h02, 8'h03: begin
          if (edge_at % 2 != 0) begin
            fail("AXI event on an odd edge");
          end else if (entry[127:120] == 8'h02) begin
            // The forked call takes copies, because its arguments are read when it starts.
            fork
              automatic longint at = edge_at;
              automatic logic [159:0] item = entry;
              case_write(at, item[107:96], item[31:0], item[35:32], item[65:64]);
            join_none
          end else begin
            fork
              automatic longint at = edge_at;
              automatic logic [159:0] item = entry;
              case_read(at, item[107:96], item[31:0], item[63:32], item[65:64]);
            join_none
          end
        end
        8'h04:
          rst_n = entry[0];
        8'h05:
          axi_aresetn = entry[0];
        8'hff: ;
        default:
          fail($sformatf("unknown event kind %02h", entry[127:120]));
      endcase
    end
  endtask

  function automatic string decimal(real value);
    if (value * 10.0 == $floor(value * 10.0))
      return $sformatf("%0.1f", value);
    return $sformatf("%0.4f", value);
  endfunction

  task automatic finish_case();
    int first;
    int last;
    if (expected_pulses.size() > 0)
      fail($sformatf("%0d expected pulses not seen by the end, first at edge %0d", expected_pulses.size(),
                     expected_pulses[0].edge_at));
    if (write_busy || read_busy)
      fail("an AXI transaction is still open at the end of the case");
    if (test_name == "workload") begin
      first = WORKLOAD_WARMUP;
      last = (pulse_count < PULSE_DEPTH ? pulse_count : PULSE_DEPTH) - 1;
      if (last - first < 16)
        fail("too few pulses in the workload for the throughput figure");
      else
        $display("FIGURE cycles_per_symbol %s",
                 decimal(real'(pulse_edges[last] - pulse_edges[first]) / real'(last - first)));
    end
    $display("%0d pulses compared", compared_count);
    finish_run();
  endtask

  // EDGE DRIVER
  task automatic edge_work(longint edge_at);
    observe(edge_at);
    sample_valid = 1'b0;
    sample_data = {$urandom(), $urandom(), $urandom()};
    if (case_mode)
      apply_events(edge_at);
    else
      apply_plan(edge_at);
    track_edge(edge_at);
    drive_tx(edge_at);
  endtask

  longint watchdog_edge = DIRECTED_LIMIT;

  initial begin
    foreach (planned_sample_edge[i])
      planned_sample_edge[i] = -1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";

    case (test_name)
      "reset_edges": fork run_reset_edges(); join_none
      "registers": fork run_registers(); join_none
      "stream": fork run_stream(); join_none
      "": begin
        fail("no +test given");
        finish_run();
      end
      default: begin
        case_mode = 1'b1;
        load_case();
        watchdog_edge = case_end_edge + CASE_MARGIN;
        if (error_count > 0)
          finish_run();
      end
    endcase

    forever begin
      edge_work(next_edge());
      if (case_mode && next_edge() == case_end_edge) begin
        @(posedge clk);
        finish_case();
      end
      @(negedge clk);
      if (next_edge() > watchdog_edge) begin
        fail($sformatf("watchdog: run still going at edge %0d", watchdog_edge));
        finish_run();
      end
    end
  end

  // LOCK PREDICTION
  function automatic int symbols_to_lock(int level);
    int metric = 65535;
    int count = 0;
    while (metric >= level) begin
      metric = metric + ((0 - metric) >>> 4);
      count++;
    end
    return count;
  endfunction

  task automatic wait_combined(int count);
    while (combined_count < count)
      @(negedge clk);
  endtask

  task automatic release_resets();
    to_axi_edge();
    plan_axi_reset(next_edge() + 8, 1'b1);
    plan_core_reset(next_edge() + 9, 1'b1);
    to_edge(next_edge() + 16);
  endtask

  // RESET EDGES RUN
  task automatic run_reset_edges();
    longint fall_edge;
    longint release_edge;
    longint stream_end;
    longint first_sample;
    int ready_seen;

    // Transfers offered during the AXI reset and withdrawn before it ends must never be taken.
    to_edge(8);
    s_axi_awaddr = ADDR_CTRL;
    s_axi_wdata = 32'h3;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = ADDR_ID;
    s_axi_arvalid = 1'b1;
    ready_seen = 0;
    repeat (12) begin
      @(negedge clk);
      ready_seen += int'(s_axi_awready === 1'b1) + int'(s_axi_wready === 1'b1) + int'(s_axi_arready === 1'b1);
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    check(ready_seen == 0, "no ready output while the AXI reset is in force");

    // AW, W and AR offered from E0, E1, E2 and E3 after each AXI reset release
    for (int offset = 0; offset <= 3; offset++) begin
      to_axi_edge();
      if (offset > 0) begin
        plan_axi_reset(next_edge() + 2, 1'b0);
        wait_edges(12);
      end
      to_axi_edge();
      release_edge = next_edge() + 4;
      plan_axi_reset(release_edge, 1'b1);
      to_edge(release_edge + 2 * offset);
      fork
        begin
          logic [1:0] write_response;
          axi_write(addr_weight(offset), 32'h1234_0000 + offset, 4'hf, write_response);
          check(write_address_edge == release_edge + 6 && write_data_edge == release_edge + 6 &&
                write_response === OKAY,
                $sformatf("AXI reset release, AW and W offered from E%0d: taken at E%0d and E%0d, first at E3",
                          offset, (write_address_edge - release_edge) / 2,
                          (write_data_edge - release_edge) / 2));
        end
        begin
          logic [31:0] read_data;
          logic [1:0] read_response;
          axi_read(ADDR_ID, read_data, read_response);
          check(read_address_edge == release_edge + 6 && read_data === ID_VALUE && read_response === OKAY,
                $sformatf("AXI reset release, AR offered from E%0d: taken at E%0d, first at E3, reads ID",
                          offset, (read_address_edge - release_edge) / 2));
        end
      join
      expect_read(addr_weight(offset), 32'h1234_0000 + offset, "write taken once after the release");
    end
    expect_read(ADDR_CTRL, 32'h0, "transfer withdrawn during the AXI reset was not taken");

    // AXI reset of one AXI edge while a write and a read response wait
    wait_idle();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = ADDR_IRQ_ENABLE;
    s_axi_wdata = 32'h3;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = ADDR_ID;
    s_axi_arvalid = 1'b1;
    wait_edges(2);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    wait_edges(4);
    check(s_axi_bvalid === 1'b1 && s_axi_rvalid === 1'b1, "write and read responses wait with bready and rready low");
    fall_edge = next_edge() + 2;
    plan_axi_reset(fall_edge, 1'b0);
    to_edge(fall_edge + 1);
    plan_axi_reset(fall_edge + 2, 1'b1);
    wait_edges(16);
    check(s_axi_bvalid === 1'b0 && s_axi_rvalid === 1'b0, "responses withdrawn by the AXI reset");
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;

    // core reset in force, slave running
    expect_read(ADDR_STATUS, 32'h2, "STATUS during the core reset");
    expect_read(addr_track(0), START_DELAY, "TRACK[0] during the core reset");
    expect_read(ADDR_OVERRUN_COUNT, 32'h0, "OVERRUN_COUNT during the core reset");
    write_ok(ADDR_FINGER_EN, 32'h1);
    write_ok(ADDR_LOAD, 32'h1);
    expect_read(ADDR_LOAD, 32'h1, "load written during the core reset stays pending");
    expect_read(ADDR_FINGER_EN, 32'h1, "register file takes writes during the core reset");
    expect_combining = 1'b1;
    predict_pulses = 1'b1;

    // Core reset release at C0. A sample at C1 must be ignored and the one at C2 is sample 0.
    to_edge(next_edge() + 4);
    release_edge = next_edge() + 20;
    for (longint at = release_edge - 16; at < release_edge; at += 4)
      plan_sample(at, FLAT_SAMPLE);
    plan_sample(release_edge + 1, FLAT_SAMPLE);
    first_sample = release_edge + 2;
    stream_end = plan_stream(first_sample, 48, 4);
    plan_core_reset(release_edge, 1'b1);

    // AXI keeps working at the core release
    to_edge(release_edge);
    fork
      begin
        logic [1:0] write_response;
        axi_write(ADDR_IRQ_ENABLE, 32'h3, 4'hf, write_response);
        check(write_address_edge == release_edge + (release_edge % 2) && write_response === OKAY,
              "write offered at the core release is taken at once");
      end
      begin
        logic [31:0] read_data;
        logic [1:0] read_response;
        axi_read(ADDR_FINGER_EN, read_data, read_response);
        check(read_address_edge == release_edge + (release_edge % 2) && read_data === 32'h1 &&
              read_response === OKAY,
              "read offered at the core release is taken at once");
      end
    join
    expect_read(ADDR_STATUS, 32'h0, "STATUS after the core reset", 32'h2);

    to_edge(first_sample + 4 * FLAT_FIRST_READY + 17 + 1);
    check(compared_count == 1 && pulse_edges[0] == first_sample + 4 * FLAT_FIRST_READY + 17,
          $sformatf("first LLR after the core reset seen at C2+%0d, expected C2+%0d",
                    pulse_edges[0] - first_sample, 4 * FLAT_FIRST_READY + 17));
    expect_read(ADDR_LOAD, 32'h0, "pending load taken after the core reset");

    // core reset in mid-stream, samples continue through it
    to_edge(stream_end - 60);
    plan_core_reset(next_edge() + 1, 1'b0);
    wait_edges(24);
    plan_core_reset(next_edge() + 1, 1'b1);
    to_edge(stream_end + 40);
    check(expected_pulses.size() == 0 && pulse_error_count == 0,
          $sformatf("LLRs stop during the core reset and restart after it (%0d pulses)", compared_count));
    check(tx_error_count == 0, "tx_out is tx_in two edges later throughout, also through the core resets");
    finish_run();
  endtask

  // REGISTERS RUN
  task automatic run_registers();
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] delays[FINGERS];
    longint stream_end;

    release_resets();

    // reset values
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_CTRL, 32'h0, "CTRL reset value");
    expect_read(ADDR_FINGER_EN, 32'h0, "FINGER_EN reset value");
    expect_read(ADDR_GAIN, GAIN_RESET, "GAIN reset value");
    expect_read(ADDR_DFE_HOLDOFF, 32'h00000100, "DFE_HOLDOFF reset value");
    expect_read(ADDR_LOCK_LEVEL, LOCK_LEVEL_RESET, "LOCK_LEVEL reset value");
    expect_read(ADDR_LOAD, 32'h0, "LOAD reset value");
    expect_read(ADDR_STATUS, 32'h0, "STATUS out of reset");
    expect_read(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
    expect_read(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
    expect_read(ADDR_FINGER_LOCK, 32'h0, "FINGER_LOCK reset value");
    expect_read(ADDR_OVERRUN_COUNT, 32'h0, "OVERRUN_COUNT reset value");
    for (int f = 0; f < FINGERS; f++) begin
      expect_read(addr_delay(f), START_DELAY, $sformatf("DELAY[%0d] reset value", f));
      expect_read(addr_weight(f), START_WEIGHT, $sformatf("WEIGHT[%0d] reset value", f));
      expect_read(addr_track(f), START_DELAY, $sformatf("TRACK[%0d] reset value", f));
    end

    // AXI timing of a single write and read
    axi_write(ADDR_DFE_HOLDOFF, 32'h0000_0123, 4'hf, response);
    check(write_address_edge == write_data_edge && write_bvalid_edge == write_address_edge + 4 &&
          write_response_edge == write_address_edge + 4,
          "write: AW and W taken together, B handshake two AXI edges later");
    check(s_axi_awready === 1'b0 && s_axi_wready === 1'b0, "write readies low until the B handshake");
    wait_edges(2);
    check(s_axi_awready === 1'b1 && s_axi_wready === 1'b1,
          "write readies rise at the edge after the B handshake");
    axi_read(ADDR_DFE_HOLDOFF, data, response);
    check(read_rvalid_edge == read_address_edge + 4 && read_response_edge == read_address_edge + 4 &&
          data === 32'h123, "read: R handshake two AXI edges after AR with the written value");
    check(s_axi_arready === 1'b0, "arready low until the R handshake");
    wait_edges(2);
    check(s_axi_arready === 1'b1, "arready rises at the edge after the R handshake");

    // two low address bits ignored
    expect_read(12'h001, ID_VALUE, "low address bits ignored on read (001)");
    expect_read(12'h003, ID_VALUE, "low address bits ignored on read (003)");
    write_ok(12'h007, 32'h2);
    expect_read(ADDR_CTRL, 32'h2, "low address bits ignored on write (007)");

    // writable bits
    write_ok(ADDR_CTRL, 32'hffffffff);
    expect_read(ADDR_CTRL, 32'h3, "CTRL writable bits");
    write_ok(ADDR_FINGER_EN, 32'hffffffff);
    expect_read(ADDR_FINGER_EN, FINGER_MASK, "FINGER_EN bits above FINGERS-1 read 0");
    write_ok(ADDR_GAIN, 32'hffffffff);
    expect_read(ADDR_GAIN, 32'h001F0F1F, "GAIN writable bits");
    write_ok(ADDR_DFE_HOLDOFF, 32'hffffffff);
    expect_read(ADDR_DFE_HOLDOFF, 32'h0000ffff, "DFE_HOLDOFF writable bits");
    write_ok(ADDR_LOCK_LEVEL, 32'hffffffff);
    expect_read(ADDR_LOCK_LEVEL, 32'hffffffff, "LOCK_LEVEL writable bits");
    write_ok(ADDR_IRQ_ENABLE, 32'hffffffff);
    expect_read(ADDR_IRQ_ENABLE, 32'h3, "IRQ_ENABLE writable bits");
    write_ok(addr_delay(5), 32'hffffffff);
    expect_read(addr_delay(5), 32'h1fff, "DELAY[5] writable bits");
    write_ok(addr_weight(FINGERS - 1), 32'hffffffff);
    expect_read(addr_weight(FINGERS - 1), 32'hffffffff, "WEIGHT of the last finger writable bits");
    expect_read(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS with no event");
    wait_edges(4);
    check(irq === 1'b0, "irq stays 0 with every enable set and no event");

    // byte strobes
    write_ok(addr_weight(2), 32'h11223344);
    write_ok(addr_weight(2), 32'haabbccdd, 4'b0101);
    expect_read(addr_weight(2), 32'h11bb33dd, "byte strobes 0101 on WEIGHT[2]");
    write_ok(addr_weight(2), 32'h55667788, 4'b1010);
    expect_read(addr_weight(2), 32'h55bb77dd, "byte strobes 1010 on WEIGHT[2]");
    write_ok(addr_weight(2), 32'h00000000, 4'b0000);
    expect_read(addr_weight(2), 32'h55bb77dd, "no byte strobe leaves WEIGHT[2] unchanged");
    write_ok(ADDR_GAIN, GAIN_RESET);
    write_ok(ADDR_GAIN, 32'h00030000, 4'b0100);
    expect_read(ADDR_GAIN, {GAIN_RESET[31:24], 8'h03, GAIN_RESET[15:0]}, "byte strobe 0100 on GAIN");
    write_ok(ADDR_LOCK_LEVEL, 32'h0000_0000, 4'b0011);
    expect_read(ADDR_LOCK_LEVEL, 32'hffff0000, "byte strobes 0011 on LOCK_LEVEL");

    // each strobe alone on every start delay and weight
    for (int f = 0; f < FINGERS; f++) begin
      logic [31:0] kept_delay;
      logic [31:0] kept_weight;
      logic [31:0] expected;
      axi_read(addr_delay(f), kept_delay, response);
      axi_read(addr_weight(f), kept_weight, response);
      write_ok(addr_delay(f), 32'h0000_0aaa);
      write_ok(addr_weight(f), 32'h5a5a_a5a5);
      expected = 32'h5a5a_a5a5;
      for (int lane = 0; lane < 4; lane++) begin
        logic [31:0] data = 32'h1357_9bdf ^ (32'h0101_0101 * (f + 1)) ^ (32'hff << (8 * lane));
        logic [31:0] lane_mask = 32'hff << (8 * lane);
        write_ok(addr_delay(f), data, 4'b0001 << lane);
        if (lane < 2)
          expect_read(addr_delay(f), ((32'h0000_0aaa & ~lane_mask) | (data & lane_mask)) & 32'h1fff,
                      $sformatf("strobe %04b alone on DELAY[%0d]", 4'b0001 << lane, f));
        else
          expect_read(addr_delay(f), 32'h0000_0aaa, $sformatf("strobe %04b alone leaves DELAY[%0d]", 4'b0001 << lane, f));
        write_ok(addr_delay(f), 32'h0000_0aaa);
        write_ok(addr_weight(f), data, 4'b0001 << lane);
        expected = (expected & ~lane_mask) | (data & lane_mask);
        expect_read(addr_weight(f), expected, $sformatf("strobe %04b alone on WEIGHT[%0d]", 4'b0001 << lane, f));
      end
      write_ok(addr_delay(f), kept_delay);
      write_ok(addr_weight(f), kept_weight);
    end

    // read-only registers
    write_ok(ADDR_ID, 32'h0);
    expect_read(ADDR_ID, ID_VALUE, "write to ID ignored with OKAY");
    write_ok(ADDR_STATUS, 32'hffffffff);
    expect_read(ADDR_STATUS, 32'h0, "write to STATUS ignored with OKAY");
    write_ok(ADDR_FINGER_LOCK, 32'hffffffff);
    expect_read(ADDR_FINGER_LOCK, 32'h0, "write to FINGER_LOCK ignored with OKAY");
    write_ok(ADDR_OVERRUN_COUNT, 32'hffffffff);
    expect_read(ADDR_OVERRUN_COUNT, 32'h0, "write to OVERRUN_COUNT ignored with OKAY");
    write_ok(addr_track(3), 32'h0);
    expect_read(addr_track(3), START_DELAY, "write to TRACK[3] ignored with OKAY");

    // unmapped offsets
    for (int i = 0; i < 10; i++) begin
      logic [11:0] address;
      address = unmapped_address(i);
      axi_write(address, 32'hffffffff, 4'hf, response);
      check(response === SLVERR, $sformatf("write to unmapped %03h answered SLVERR", address));
      expect_read(address, 32'h0, "unmapped read returns 0 with SLVERR", 32'hffffffff, SLVERR);
    end
    expect_read(ADDR_CTRL, 32'h3, "unmapped writes leave CTRL");
    expect_read(addr_weight(FINGERS - 1), 32'hffffffff, "unmapped writes leave the last WEIGHT");

    // response back-pressure, one transfer in flight
    // bready and rready change only before odd edges, where the master tasks do not sample.
    s_axi_bready = 1'b0;
    write_address_edge = -1;
    fork
      axi_write(ADDR_DFE_HOLDOFF, 32'h77, 4'hf, response);
      begin
        while (write_address_edge < 0)
          @(negedge clk);
        wait_edges(16);
        check(s_axi_bvalid === 1'b1 && s_axi_awready === 1'b0 && s_axi_wready === 1'b0,
              "bvalid held while bready is 0, no new write taken");
        wait_edges(1);
        s_axi_bready = 1'b1;
      end
    join
    check(response === OKAY && write_response_edge >= write_address_edge + 16, "B taken once bready rises");
    s_axi_rready = 1'b0;
    read_address_edge = -1;
    fork
      axi_read(ADDR_DFE_HOLDOFF, data, response);
      begin
        while (read_address_edge < 0)
          @(negedge clk);
        wait_edges(16);
        check(s_axi_rvalid === 1'b1 && s_axi_rdata === 32'h77 && s_axi_arready === 1'b0,
              "rvalid and rdata held while rready is 0, no new read taken");
        wait_edges(1);
        s_axi_rready = 1'b1;
      end
    join
    check(data === 32'h77, "R taken once rready rises");

    // read and write of one register meeting on one edge
    write_ok(ADDR_DFE_HOLDOFF, 32'h0000_0100);
    wait_idle();
    fork
      axi_write(ADDR_DFE_HOLDOFF, 32'h0000_0200, 4'hf, response);
      axi_read(ADDR_DFE_HOLDOFF, data, response);
    join
    check(read_address_edge == write_address_edge && data === 32'h100,
          $sformatf("AR and AW together: both taken (edges %0d and %0d), read data and write commit on one edge give the old value (%s)",
                    read_address_edge, write_address_edge, hex32(data)));
    wait_idle();
    fork
      axi_write(ADDR_DFE_HOLDOFF, 32'h0000_0300, 4'hf, response);
      begin
        wait_edges(2);
        axi_read(ADDR_DFE_HOLDOFF, data, response);
      end
    join
    check(read_address_edge == write_address_edge + 2 && data === 32'h300,
          $sformatf("read taken at the write commit edge returns the new value (AW %0d, AR %0d, %s)",
                    write_address_edge, read_address_edge, hex32(data)));

    // loads stay pending with no frames running
    write_ok(ADDR_CTRL, 32'h0);
    write_ok(ADDR_FINGER_EN, 32'h0);
    delays[0] = 32'h0000_0010;
    delays[1] = 32'h0000_1fff;
    delays[2] = 32'h0000_0100;
    delays[3] = 32'h0000_0041;
    for (int f = 4; f < FINGERS; f++)
      delays[f] = 32'h0000_0080 + 32'(f);
    for (int f = 0; f < FINGERS; f++)
      write_ok(addr_delay(f), delays[f]);
    write_ok(ADDR_LOAD, 32'h5);
    expect_read(ADDR_LOAD, 32'h5, "LOAD reads the pending requests");
    write_ok(ADDR_LOAD, 32'h1);
    expect_read(ADDR_LOAD, 32'h5, "second LOAD write while pending ignored");
    write_ok(ADDR_LOAD, 32'h2);
    expect_read(ADDR_LOAD, 32'h7, "LOAD of another finger adds its request");
    write_ok(ADDR_LOAD, 32'h0);
    expect_read(ADDR_LOAD, 32'h7, "writing 0 to LOAD cancels nothing");
    write_ok(ADDR_LOAD, 32'hffffffff);
    expect_read(ADDR_LOAD, FINGER_MASK, "LOAD bits above FINGERS-1 read 0");

    // frames take the loads, TRACK shows the clamped start delays
    stream_end = plan_stream(next_edge() + 4, 64, 4);
    to_edge(stream_end + 20);
    expect_read(ADDR_LOAD, 32'h0, "loads taken once frames run");
    for (int f = 0; f < FINGERS; f++)
      expect_read(addr_track(f), clamp_delay(delays[f]), $sformatf("TRACK[%0d] after the load", f));
    expect_read(ADDR_OVERRUN_COUNT, 32'h0, "no overrun at one sample every four cycles");

    // core reset alone
    plan_core_reset(next_edge() + 2, 1'b0);
    wait_edges(8);
    expect_read(ADDR_STATUS, 32'h2, "STATUS bit 1 during the core reset");
    expect_read(addr_track(1), START_DELAY, "TRACK[1] reset value during the core reset");
    expect_read(addr_delay(1), delays[1], "DELAY[1] kept through the core reset");
    expect_read(ADDR_DFE_HOLDOFF, 32'h300, "DFE_HOLDOFF kept through the core reset");
    plan_core_reset(next_edge() + 2, 1'b1);
    wait_edges(8);
    stream_end = plan_stream(next_edge() + 4, 16, 4);
    to_edge(stream_end + 20);
    for (int f = 0; f < 4; f++)
      expect_read(addr_track(f), clamp_delay(delays[f]), $sformatf("TRACK[%0d] reloaded after the core reset", f));

    // AXI reset alone drops a pending load
    write_ok(addr_delay(2), 32'h0000_0200);
    write_ok(ADDR_LOAD, 32'h4);
    expect_read(ADDR_LOAD, 32'h4, "load pending before the AXI reset");
    to_axi_edge();
    plan_axi_reset(next_edge() + 2, 1'b0);
    wait_edges(12);
    plan_axi_reset(next_edge() + 2 + next_edge() % 2, 1'b1);
    wait_edges(12);
    expect_read(ADDR_LOAD, 32'h0, "pending load dropped by the AXI reset");
    expect_read(addr_delay(2), START_DELAY, "DELAY[2] back to its reset value");
    expect_read(ADDR_DFE_HOLDOFF, 32'h100, "DFE_HOLDOFF back to its reset value");
    expect_read(addr_track(2), clamp_delay(delays[2]), "TRACK[2] kept through the AXI reset");
    stream_end = plan_stream(next_edge() + 4, 16, 4);
    to_edge(stream_end + 20);
    expect_read(addr_track(2), clamp_delay(delays[2]), "dropped load never applied");
    finish_run();
  endtask

  function automatic logic [11:0] unmapped_address(int i);
    case (i)
      0: return 12'h030;
      1: return 12'h0fc;
      2: return addr_delay(FINGERS);
      3: return addr_weight(FINGERS);
      4: return addr_weight(9);
      5: return 12'h1fc;
      6: return addr_track(FINGERS);
      7: return addr_track(9);
      8: return 12'h300;
      default: return 12'hffc;
    endcase
  endfunction

  function automatic logic [31:0] clamp_delay(logic [31:0] delay);
    if (delay[12:0] < 13'd64)
      return 32'd64;
    if (delay[12:0] > 13'd8015)
      return 32'd8015;
    return 32'(delay[12:0]);
  endfunction

  // STREAM RUN
  task automatic run_stream();
    logic [31:0] data;
    logic [1:0] response;
    longint stream_end;
    longint reset_edge;
    int lock_after;
    int overruns;

    release_resets();
    lock_after = symbols_to_lock(int'(LOCK_LEVEL_RESET[15:0]));
    write_ok(ADDR_FINGER_EN, 32'h1);
    write_ok(ADDR_IRQ_ENABLE, 32'h1);
    expect_combining = 1'b1;
    predict_pulses = 1'b1;

    // QPSK, then 16QAM from a mid-stream write, then lock
    stream_end = plan_stream(next_edge() + 4, 2 * lock_after + 60, 4);
    wait_combined(12);
    expect_read(ADDR_FINGER_LOCK, 32'h1, "finger 0 locked on the flat stream");
    write_ok(ADDR_CTRL, 32'h1);
    wait_combined(lock_after - 4);
    expect_read(ADDR_STATUS, 32'h0, $sformatf("not locked before %0d combined symbols", lock_after));
    check(irq === 1'b0, "irq 0 before the lock");
    wait_combined(lock_after + 3);
    expect_read(ADDR_STATUS, 32'h1, "locked after the predicted symbol count");
    expect_read(ADDR_IRQ_STATUS, 32'h1, "lock change sets IRQ_STATUS bit 0");
    check(irq === 1'b1, "irq with IRQ_ENABLE bit 0 set");

    // W1C with the read two edges after BVALID
    write_ok(ADDR_IRQ_STATUS, 32'h0);
    expect_read(ADDR_IRQ_STATUS, 32'h1, "writing 0 to IRQ_STATUS clears nothing");
    wait_idle();
    fork
      axi_write(ADDR_IRQ_STATUS, 32'h1, 4'hf, response);
      begin
        wait_edges(2);
        axi_read(ADDR_IRQ_STATUS, data, response);
      end
    join
    check(data === 32'h0 && read_address_edge == write_address_edge + 2,
          "IRQ_STATUS read two edges after BVALID shows the cleared bit");
    wait_edges(6);
    check(irq === 1'b0, "irq falls after the clear");
    to_edge(stream_end + 40);
    check(compared_count > lock_after && qpsk_words > 0 && qam16_words > 0 && pulse_error_count == 0,
          $sformatf("%0d flat LLR words in QPSK then %0d in 16QAM, switched at the frame after the CTRL write",
                    qpsk_words, qam16_words));

    // core reset in mid-stream
    stream_end = plan_stream(next_edge() + 4, 100, 4);
    wait_combined(combined_count + 10);
    reset_edge = next_edge() + 1;
    plan_core_reset(reset_edge, 1'b0);
    wait_edges(4);
    expect_read(ADDR_STATUS, 32'h2, "STATUS during the core reset");
    expect_read(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS cleared by the core reset");
    expect_read(ADDR_FINGER_LOCK, 32'h0, "FINGER_LOCK cleared by the core reset");
    expect_read(ADDR_CTRL, 32'h1, "CTRL kept through the core reset");
    plan_core_reset(next_edge() + 1, 1'b1);
    to_edge(stream_end + 40);
    check(pulse_error_count == 0, "LLRs stop during the core reset and resume in 16QAM after it");

    // burst of six samples on consecutive edges
    overruns = predicted_overruns;
    stream_end = plan_stream(next_edge() + 4, 6, 1);
    to_edge(stream_end + 40);
    check(predicted_overruns > overruns, "burst predicted to skip a symbol");
    expect_read(ADDR_OVERRUN_COUNT, predicted_overruns, "OVERRUN_COUNT after the burst");
    expect_read(ADDR_IRQ_STATUS, 32'h2, "overrun sets IRQ_STATUS bit 1");
    check(irq === 1'b0, "irq stays 0 with the overrun enable clear");
    write_ok(ADDR_IRQ_ENABLE, 32'h3);
    wait_edges(6);
    check(irq === 1'b1, "irq once the overrun enable is set");
    stream_end = plan_stream(next_edge() + 4, 6, 1);
    to_edge(stream_end + 40);
    expect_read(ADDR_OVERRUN_COUNT, predicted_overruns, "OVERRUN_COUNT after a second burst");

    // AXI reset alone
    to_axi_edge();
    plan_axi_reset(next_edge() + 2, 1'b0);
    wait_edges(12);
    plan_axi_reset(next_edge() + 2 + next_edge() % 2, 1'b1);
    wait_edges(12);
    ctrl_commit_edge.push_back(next_edge());
    ctrl_commit_value.push_back(32'h0);
    expect_combining = 1'b0;
    expect_read(ADDR_CTRL, 32'h0, "CTRL back to its reset value");
    expect_read(ADDR_FINGER_EN, 32'h0, "FINGER_EN back to its reset value");
    expect_read(ADDR_OVERRUN_COUNT, predicted_overruns, "OVERRUN_COUNT kept through the AXI reset");
    expect_read(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS reads the core's sticky events after the AXI reset");
    check(irq === 1'b0, "irq 0 with the enables reset");
    write_ok(ADDR_IRQ_STATUS, 32'h2);
    expect_read(ADDR_IRQ_STATUS, 32'h0, "event clear works after the AXI reset");

    stream_end = plan_stream(next_edge() + 4, 40, 4);
    to_edge(stream_end + 40);
    check(pulse_error_count == 0, "no LLR with the finger enables reset");
    write_ok(ADDR_FINGER_EN, 32'h1);
    expect_combining = 1'b1;
    stream_end = plan_stream(next_edge() + 4, 40, 4);
    to_edge(stream_end + 40);
    check(pulse_error_count == 0 && expected_pulses.size() == 0, "QPSK LLRs again once finger 0 is enabled");
    finish_run();
  endtask

  // ASSERTIONS
  // The flags are set before the edge that completes a reset, so the
  // assertions start one edge later, when the outputs show the reset.
  bit core_asserts_on = 1'b0;
  bit axi_asserts_on = 1'b0;

  always @(posedge clk)
    core_asserts_on <= core_reset_acted;

  always @(posedge axi_aclk)
    axi_asserts_on <= axi_reset_acted;

  bit axi_checks_on;
  assign axi_checks_on = axi_asserts_on && axi_aresetn === 1'b1 && !axi_in_force;

  assert property (@(posedge axi_aclk) disable iff (!axi_checks_on)
                   s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp))
    else fail("bvalid fell or bresp changed before the B handshake");

  assert property (@(posedge axi_aclk) disable iff (!axi_checks_on)
                   s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable(s_axi_rdata) && $stable(s_axi_rresp))
    else fail("rvalid fell or rdata changed before the R handshake");

  assert property (@(posedge axi_aclk) disable iff (!axi_asserts_on)
                   !$isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq}))
    else fail("AXI ready, valid or irq unknown after the AXI reset");

  assert property (@(posedge axi_aclk) disable iff (!axi_asserts_on)
                   s_axi_bvalid |-> !$isunknown(s_axi_bresp))
    else fail("bresp unknown while bvalid");

  assert property (@(posedge axi_aclk) disable iff (!axi_asserts_on)
                   s_axi_rvalid |-> !$isunknown({s_axi_rdata, s_axi_rresp}))
    else fail("rdata or rresp unknown while rvalid");

  assert property (@(posedge clk) disable iff (!core_asserts_on) !$isunknown(llr_valid))
    else fail("llr_valid unknown after the core reset");

  assert property (@(posedge clk) disable iff (!core_asserts_on) llr_valid |-> !$isunknown(llr_data))
    else fail("llr_data unknown at a pulse");

  assert property (@(posedge clk) disable iff (!core_asserts_on)
                   llr_valid |-> !($past(llr_valid, 1) || $past(llr_valid, 2) || $past(llr_valid, 3) ||
                                   $past(llr_valid, 4) || $past(llr_valid, 5) || $past(llr_valid, 6) ||
                                   $past(llr_valid, 7)))
    else fail("llr_valid pulses closer than eight edges");

endmodule
