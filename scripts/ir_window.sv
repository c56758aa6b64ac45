// Search window of the workload

module ir_window;

  mangrove_srch_tb bench ();

  // Print the edges of the netlist's search busy level
  // The bench runs one search, so the first rise and the following fall bound it.
  initial begin
    @(posedge bench.dut.search_busy);
    $display("IR_WINDOW from_ns %0.3f", $realtime);
    @(negedge bench.dut.search_busy);
    $display("IR_WINDOW to_ns %0.3f", $realtime);
  end

endmodule
