// Locked bench with the top of the design dumped to a VCD.
module rdfe_vcd;
  rdfe_tb tb();

  string vcd_file;

  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file))
      $fatal(1, "no +vcd=FILE given");
    $dumpfile(vcd_file);
    $dumpvars(1, tb.dut);
  end
endmodule
