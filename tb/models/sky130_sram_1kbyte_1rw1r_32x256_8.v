// Behavioural model of the 1rw1r 32x256 SRAM macro for simulation.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  clk0, csb0, web0, wmask0, addr0, din0, dout0,
  clk1, csb1, addr1, dout1
);

  input         clk0;
  input         csb0;
  input         web0;
  input  [3:0]  wmask0;
  input  [7:0]  addr0;
  input  [31:0] din0;
  output [31:0] dout0;
  input         clk1;
  input         csb1;
  input  [7:0]  addr1;
  output [31:0] dout1;

  reg [31:0] mem [0:255];

  reg        select0_q;
  reg        write0_q;
  reg [3:0]  mask0_q;
  reg [7:0]  addr0_q;
  reg [31:0] din0_q;
  reg [31:0] dout0;

  reg        select1_q;
  reg [7:0]  addr1_q;
  reg [31:0] dout1;

  // PORT 0 INPUT REGISTERS
  always @(posedge clk0) begin
    select0_q <= ~csb0;
    write0_q  <= ~web0;
    mask0_q   <= wmask0;
    addr0_q   <= addr0;
    din0_q    <= din0;
  end

  // PORT 0 WRITE AND READ
  // The array is updated with nonblocking assignments so that a port-1 read
  // at the same falling edge returns the old word whatever the process order.
  always @(negedge clk0) begin
    if (select0_q && write0_q) begin
      if (mask0_q[0])
        mem[addr0_q][7:0] <= din0_q[7:0];
      if (mask0_q[1])
        mem[addr0_q][15:8] <= din0_q[15:8];
      if (mask0_q[2])
        mem[addr0_q][23:16] <= din0_q[23:16];
      if (mask0_q[3])
        mem[addr0_q][31:24] <= din0_q[31:24];
    end
    if (select0_q && !write0_q)
      dout0 <= mem[addr0_q];
  end

  // PORT 1 INPUT REGISTERS
  always @(posedge clk1) begin
    select1_q <= ~csb1;
    addr1_q   <= addr1;
  end

  // PORT 1 READ
  always @(negedge clk1) begin
    if (select1_q)
      dout1 <= mem[addr1_q];
  end

endmodule
