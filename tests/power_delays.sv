// Delay annotation of the netlists under the testbench, from an SDF file.
`timescale 1ns/1ps
module power_delays;
  string sdf;
  real stop_ns;
  initial begin
    if (!$value$plusargs("power_sdf=%s", sdf))
      $fatal(1, "power_delays needs +power_sdf");
    $sdf_annotate(sdf, prf_tb.dut);
    // A trial ends early, before the testbench reaches its own verdict.
    if ($value$plusargs("power_stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("TRIAL STOP at %0.3f ns", $realtime);
      $finish;
    end
  end
endmodule
