// Power window of the block testbench

module vrs_power_window (
  input logic clk
);

  int cycle;
  int stop_cycle;
  string file_name;

  // Dump from the start, so that two runs stopped at the window's two ends
  // give the window's activity as their difference.
  initial begin
    cycle = 0;
    if (!$value$plusargs("power_stop_cycle=%d", stop_cycle)) stop_cycle = 0;
    if (stop_cycle > 0) begin
      if (!$value$plusargs("power_file=%s", file_name)) file_name = "activity.saif";
      $dumpfile(file_name);
      $dumpvars(0, vrs_tb.dut);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Stop half a cycle after the edge that ends the window, with every
  // register's toggle of that edge counted.
  always @(negedge clk) begin
    if (stop_cycle > 0 && cycle == stop_cycle) begin
      $display("POWER stop cycle %0d time_ns %0.3f", cycle, $realtime);
      $finish;
    end
  end

endmodule

bind vrs_tb vrs_power_window u_power_window (.clk(clk));
