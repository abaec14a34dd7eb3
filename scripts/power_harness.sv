`timescale 1ns / 1ps

module power_harness;

  wfp_tb bench ();

  string dump_file;
  real finish_ns;

  // the bench writes no files, so its activity is dumped from here, from time zero to +finish_ns
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
    end
    if ($value$plusargs("finish_ns=%f", finish_ns)) begin
      #(finish_ns);
      $finish;
    end
  end

endmodule
