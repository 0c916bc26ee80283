// Runs the chip's testbench and tells the simulation driver when its power window opens and closes.
module power_window (
  output logic window_open,
  output logic window_closed,
  output logic bench_passed
);

  indri_feq_tb bench ();

  // The testbench sets traffic_start at its first power mark and traffic_end at its second.
  assign window_open = bench.traffic_start != 0.0;
  assign window_closed = bench.traffic_end != 0.0;
  assign bench_passed = bench.finished && !bench.failed;

endmodule
