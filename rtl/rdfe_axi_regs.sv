// AXI4-Lite register file with load and event-clear handshakes.
module rdfe_axi_regs #(
  parameter int FINGERS = 8
) (
  input  logic                  axi_clk,
  input  logic                  axi_rst_n,       // synchronized AXI reset
  input  logic                  axi_pin_rst_n,   // axi_aresetn as it comes from the pin
  input  logic                  core_rst_n,

  input  logic [11:0]           s_axi_awaddr,
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  output logic [1:0]            s_axi_bresp,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  input  logic [11:0]           s_axi_araddr,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,

  output logic                  irq,

  output logic                  cfg_qam16,
  output logic                  cfg_dfe_en,
  output logic [FINGERS-1:0]    cfg_finger_en,
  output logic [4:0]            cfg_wshift,
  output logic [3:0]            cfg_dshift,
  output logic [4:0]            cfg_bshift,
  output logic [15:0]           cfg_holdoff,
  output logic [15:0]           cfg_lock_level,
  output logic [15:0]           cfg_finger_level,
  output logic [FINGERS*13-1:0] cfg_start_delay,
  output logic [FINGERS*32-1:0] cfg_start_weight,

  output logic [FINGERS-1:0]    load_req,
  input  logic [FINGERS-1:0]    load_ack,

  output logic [1:0]            clr_req,
  input  logic [1:0]            clr_ack,
  input  logic [1:0]            evt_sticky,

  input  logic                  core_locked,
  input  logic [FINGERS-1:0]    finger_locked,
  input  logic [15:0]           overrun_count,
  input  logic [FINGERS*13-1:0] track_delay,

  input  logic                  scan_en
);

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CTRL          = 12'h004;
  localparam logic [11:0] ADDR_FINGER_EN     = 12'h008;
  localparam logic [11:0] ADDR_GAIN          = 12'h00C;
  localparam logic [11:0] ADDR_DFE_HOLDOFF   = 12'h010;
  localparam logic [11:0] ADDR_LOCK_LEVEL    = 12'h014;
  localparam logic [11:0] ADDR_LOAD          = 12'h018;
  localparam logic [11:0] ADDR_STATUS        = 12'h01C;
  localparam logic [11:0] ADDR_IRQ_STATUS    = 12'h020;
  localparam logic [11:0] ADDR_IRQ_ENABLE    = 12'h024;
  localparam logic [11:0] ADDR_FINGER_LOCK   = 12'h028;
  localparam logic [11:0] ADDR_OVERRUN_COUNT = 12'h02C;
  localparam logic [3:0]  PAGE_FINGER        = 4'h1;    // DELAY and WEIGHT at 0x100 + 8f
  localparam logic [3:0]  PAGE_TRACK         = 4'h2;    // TRACK at 0x200 + 4f

  localparam logic [31:0] BLOCK_ID           = 32'h5244_4645;
  localparam logic [1:0]  RESP_OKAY          = 2'b00;
  localparam logic [1:0]  RESP_SLVERR        = 2'b10;

  localparam logic [4:0]  RESET_WSHIFT       = 5'd12;
  localparam logic [3:0]  RESET_DSHIFT       = 4'd4;
  localparam logic [4:0]  RESET_BSHIFT       = 5'd10;
  localparam logic [15:0] RESET_HOLDOFF      = 16'h0100;
  localparam logic [15:0] RESET_LOCK_LEVEL   = 16'h0300;
  localparam logic [15:0] RESET_FINGER_LEVEL = 16'h0100;
  localparam logic [12:0] RESET_DELAY        = 13'h0040;
  localparam logic [31:0] RESET_WEIGHT       = 32'h0000_0800;

  // Byte strobe merge
  function automatic logic [31:0] merge_bytes(input logic [31:0] current,
                                              input logic [31:0] data,
                                              input logic [3:0]  strobe);
    logic [31:0] merged;
    for (int lane = 0; lane < 4; lane++)
      merged[8*lane +: 8] = strobe[lane] ? data[8*lane +: 8] : current[8*lane +: 8];
    return merged;
  endfunction

  // Offset decode for the response
  function automatic logic is_mapped(input logic [11:2] word);
    if (word <= ADDR_OVERRUN_COUNT[11:2])
      return 1'b1;
    if (word[11:8] == PAGE_FINGER)
      return int'(word[7:3]) < FINGERS;
    if (word[11:8] == PAGE_TRACK)
      return int'(word[7:2]) < FINGERS;
    return 1'b0;
  endfunction

  // Low address bits ignored
  logic unused_addr_bits;
  assign unused_addr_bits = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // WRITE CHANNEL
  logic        aw_held;
  logic        w_held;
  logic [11:2] wr_addr;
  logic [31:0] wr_data;
  logic [3:0]  wr_strb;
  logic        commit;
  logic        aw_take;
  logic        w_take;
  logic        write_rearm;

  assign aw_take     = s_axi_awvalid && s_axi_awready;
  assign w_take      = s_axi_wvalid && s_axi_wready;
  assign commit      = aw_held && w_held;
  assign write_rearm = !s_axi_awready && !s_axi_wready && !aw_held && !w_held && !s_axi_bvalid;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bresp   <= RESP_OKAY;
      aw_held       <= 1'b0;
      w_held        <= 1'b0;
      wr_addr       <= '0;
      wr_data       <= '0;
      wr_strb       <= '0;
    end else begin
      if (aw_take) begin
        s_axi_awready <= 1'b0;
        aw_held       <= 1'b1;
        wr_addr       <= s_axi_awaddr[11:2];
      end else if (write_rearm) begin
        s_axi_awready <= 1'b1;
      end

      if (w_take) begin
        s_axi_wready <= 1'b0;
        w_held       <= 1'b1;
        wr_data      <= s_axi_wdata;
        wr_strb      <= s_axi_wstrb;
      end else if (write_rearm) begin
        s_axi_wready <= 1'b1;
      end

      if (commit) begin
        aw_held      <= 1'b0;
        w_held       <= 1'b0;
        s_axi_bresp  <= is_mapped(wr_addr) ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // RESPONSE VALIDS
  // A slave drives BVALID and RVALID low during reset (AMBA AXI protocol
  // specification, Reset). Their clear is the AND of the pin and the
  // synchronized reset, so they fall as soon as axi_aresetn is low and are
  // released with the rest of the slave, by the synchronized reset (the
  // interface, Reset timing). Every other register of the slave keeps the
  // synchronized reset alone.
  logic valid_rst_n;

  assign valid_rst_n = axi_rst_n & axi_pin_rst_n;

  always_ff @(posedge axi_clk or negedge valid_rst_n) begin
    if (!valid_rst_n) begin
      s_axi_bvalid <= 1'b0;
    end else if (commit) begin
      s_axi_bvalid <= 1'b1;
    end else if (s_axi_bvalid && s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // WRITE DECODE
  logic       wr_ctrl;
  logic       wr_finger_en;
  logic       wr_gain;
  logic       wr_holdoff;
  logic       wr_lock_level;
  logic       wr_load;
  logic       wr_irq_status;
  logic       wr_irq_enable;
  logic       wr_finger_page;
  logic [4:0] wr_finger;                // finger of a DELAY or WEIGHT write
  logic [11:0] wr_word;

  assign wr_word        = {wr_addr, 2'b00};
  assign wr_ctrl        = commit && wr_word == ADDR_CTRL;
  assign wr_finger_en   = commit && wr_word == ADDR_FINGER_EN;
  assign wr_gain        = commit && wr_word == ADDR_GAIN;
  assign wr_holdoff     = commit && wr_word == ADDR_DFE_HOLDOFF;
  assign wr_lock_level  = commit && wr_word == ADDR_LOCK_LEVEL;
  assign wr_load        = commit && wr_word == ADDR_LOAD;
  assign wr_irq_status  = commit && wr_word == ADDR_IRQ_STATUS;
  assign wr_irq_enable  = commit && wr_word == ADDR_IRQ_ENABLE;
  assign wr_finger_page = commit && wr_addr[11:8] == PAGE_FINGER;
  assign wr_finger      = wr_addr[7:3];

  // GATED STORAGE
  // The clock also runs while the reset is in force. A two-state simulator
  // can start with the reset already low and sees no falling edge, so the
  // reset values are then applied at the clock edges.
  logic regs_clk;
  logic regs_clk_enable;

  assign regs_clk_enable = commit || !axi_rst_n;

  rdfe_clock_gate u_clock_gate (
    .clk         (axi_clk),
    .enable      (regs_clk_enable),
    .test_enable (scan_en),
    .gated_clk   (regs_clk)
  );

  logic [1:0]  irq_enable;
  logic [31:0] ctrl_value;
  logic [31:0] finger_en_value;
  logic [31:0] gain_value;
  logic [31:0] holdoff_value;
  logic [31:0] lock_level_value;
  logic [31:0] irq_enable_value;

  assign ctrl_value       = {30'd0, cfg_dfe_en, cfg_qam16};
  assign finger_en_value  = 32'(cfg_finger_en);
  assign gain_value       = {11'd0, cfg_bshift, 4'd0, cfg_dshift, 3'd0, cfg_wshift};
  assign holdoff_value    = {16'd0, cfg_holdoff};
  assign lock_level_value = {cfg_finger_level, cfg_lock_level};
  assign irq_enable_value = {30'd0, irq_enable};

  always_ff @(posedge regs_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      cfg_qam16        <= 1'b0;
      cfg_dfe_en       <= 1'b0;
      cfg_finger_en    <= '0;
      cfg_wshift       <= RESET_WSHIFT;
      cfg_dshift       <= RESET_DSHIFT;
      cfg_bshift       <= RESET_BSHIFT;
      cfg_holdoff      <= RESET_HOLDOFF;
      cfg_lock_level   <= RESET_LOCK_LEVEL;
      cfg_finger_level <= RESET_FINGER_LEVEL;
      irq_enable       <= '0;
    end else begin
      if (wr_ctrl)
        {cfg_dfe_en, cfg_qam16} <= merge_bytes(ctrl_value, wr_data, wr_strb) [1:0];
      if (wr_finger_en)
        cfg_finger_en <= FINGERS'(merge_bytes(finger_en_value, wr_data, wr_strb));
      if (wr_gain) begin
        cfg_wshift <= merge_bytes(gain_value, wr_data, wr_strb) [4:0];
        cfg_dshift <= merge_bytes(gain_value, wr_data, wr_strb) [11:8];
        cfg_bshift <= merge_bytes(gain_value, wr_data, wr_strb) [20:16];
      end
      if (wr_holdoff)
        cfg_holdoff <= merge_bytes(holdoff_value, wr_data, wr_strb) [15:0];
      if (wr_lock_level)
        {cfg_finger_level, cfg_lock_level} <= merge_bytes(lock_level_value, wr_data, wr_strb);
      if (wr_irq_enable)
        irq_enable <= merge_bytes(irq_enable_value, wr_data, wr_strb) [1:0];
    end
  end

  for (genvar f = 0; f < FINGERS; f++) begin : g_finger
    logic [31:0] delay_value;
    logic [31:0] weight_value;
    logic        wr_delay;
    logic        wr_weight;

    assign delay_value  = {19'd0, cfg_start_delay[13*f +: 13]};
    assign weight_value = cfg_start_weight[32*f +: 32];
    assign wr_delay     = wr_finger_page && int'(wr_finger) == f && !wr_addr[2];
    assign wr_weight    = wr_finger_page && int'(wr_finger) == f && wr_addr[2];

    always_ff @(posedge regs_clk or negedge axi_rst_n) begin
      if (!axi_rst_n) begin
        cfg_start_delay[13*f +: 13]  <= RESET_DELAY;
        cfg_start_weight[32*f +: 32] <= RESET_WEIGHT;
      end else begin
        if (wr_delay)
          cfg_start_delay[13*f +: 13] <= merge_bytes(delay_value, wr_data, wr_strb) [12:0];
        if (wr_weight)
          cfg_start_weight[32*f +: 32] <= merge_bytes(weight_value, wr_data, wr_strb);
      end
    end
  end

  // LOAD AND CLEAR REQUESTS
  // A request falls at the first edge that finds its acknowledge high. A write
  // of 1 while the request or its acknowledge is still high changes nothing,
  // since a new request would otherwise meet the old acknowledge and drop.
  logic [31:0] load_set_bits;
  logic [1:0]  clr_set_bits;

  assign load_set_bits = wr_load ? wr_data & {{8{wr_strb[3]}}, {8{wr_strb[2]}}, {8{wr_strb[1]}}, {8{wr_strb[0]}}} : '0;
  assign clr_set_bits  = wr_irq_status && wr_strb[0] ? wr_data[1:0] : '0;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      load_req <= '0;
      clr_req  <= '0;
    end else begin
      for (int f = 0; f < FINGERS; f++) begin
        if (load_req[f] && load_ack[f])
          load_req[f] <= 1'b0;
        else if (load_set_bits[f] && !load_ack[f])
          load_req[f] <= 1'b1;
      end
      for (int b = 0; b < 2; b++) begin
        if (clr_req[b] && clr_ack[b])
          clr_req[b] <= 1'b0;
        else if (clr_set_bits[b] && !clr_ack[b])
          clr_req[b] <= 1'b1;
      end
    end
  end

  // INTERRUPT
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n)
      irq <= 1'b0;
    else
      irq <= |(evt_sticky & irq_enable);
  end

  // READ CHANNEL
  logic        ar_held;
  logic [11:2] rd_addr;
  logic [31:0] rd_value;
  logic        read_rearm;

  assign read_rearm = !s_axi_arready && !ar_held && !s_axi_rvalid;

  always_comb begin
    logic [11:0] word;
    word     = {rd_addr, 2'b00};
    rd_value = '0;
    case (word)
      ADDR_ID:            rd_value = BLOCK_ID;
      ADDR_CTRL:          rd_value = ctrl_value;
      ADDR_FINGER_EN:     rd_value = finger_en_value;
      ADDR_GAIN:          rd_value = gain_value;
      ADDR_DFE_HOLDOFF:   rd_value = holdoff_value;
      ADDR_LOCK_LEVEL:    rd_value = lock_level_value;
      ADDR_LOAD:          rd_value = 32'(load_req | load_ack);
      ADDR_STATUS:        rd_value = {30'd0, !core_rst_n, core_locked};
      ADDR_IRQ_STATUS:    rd_value = {30'd0, evt_sticky};
      ADDR_IRQ_ENABLE:    rd_value = irq_enable_value;
      ADDR_FINGER_LOCK:   rd_value = 32'(finger_locked);
      ADDR_OVERRUN_COUNT: rd_value = {16'd0, overrun_count};
      default: begin
        for (int f = 0; f < FINGERS; f++) begin
          if (rd_addr[11:8] == PAGE_FINGER && int'(rd_addr[7:3]) == f)
            rd_value = rd_addr[2] ? cfg_start_weight[32*f +: 32] : {19'd0, cfg_start_delay[13*f +: 13]};
          if (rd_addr[11:8] == PAGE_TRACK && int'(rd_addr[7:2]) == f)
            rd_value = {19'd0, track_delay[13*f +: 13]};
        end
      end
    endcase
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rdata   <= '0;
      s_axi_rresp   <= RESP_OKAY;
      ar_held       <= 1'b0;
      rd_addr       <= '0;
    end else begin
      if (s_axi_arvalid && s_axi_arready) begin
        s_axi_arready <= 1'b0;
        ar_held       <= 1'b1;
        rd_addr       <= s_axi_araddr[11:2];
      end else if (read_rearm) begin
        s_axi_arready <= 1'b1;
      end

      if (ar_held) begin
        ar_held      <= 1'b0;
        s_axi_rdata  <= rd_value;
        s_axi_rresp  <= is_mapped(rd_addr) ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // Cleared by the pin as well, as BVALID is (RESPONSE VALIDS above)
  always_ff @(posedge axi_clk or negedge valid_rst_n) begin
    if (!valid_rst_n) begin
      s_axi_rvalid <= 1'b0;
    end else if (ar_held) begin
      s_axi_rvalid <= 1'b1;
    end else if (s_axi_rvalid && s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

endmodule
