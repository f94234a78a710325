// SAIF trace of the workload run, bound into the locked testbench

module power_trace;
  initial begin
    string file;
    if ($value$plusargs("saif=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, tmu_tb.dut);
    end
  end
endmodule

bind tmu_tb power_trace power_trace ();
