// Activity dump around the unchanged testbench, for power
`timescale 1ns/1ps

module power_activity_tb;

  ramie_ois_tb bench ();

  string activity_file;

  initial begin
    if (!$value$plusargs("activity=%s", activity_file)) activity_file = "activity.saif";
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
  end

endmodule
