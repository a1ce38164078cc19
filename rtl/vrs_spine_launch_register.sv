// Spine launch register

module vrs_spine_launch_register
  import vrs_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       head_valid,
  input  logic [WORD_SOURCE_LSB-1:0] data_in,
  output logic [WORD_SOURCE_LSB-1:0] data_out
);

  logic launch_clk;

  // Load the head whenever it holds a word. The crossbar reads this register
  // only in the cycle after a grant, and a grant takes only a held word, so
  // the grant itself, which arrives too late for the gate's enable, is not
  // needed here.
  vrs_clock_gate u_launch_gate (
    .clk(clk),
    .enable(head_valid),
    .test_enable(scan_en),
    .gated_clk(launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    data_out <= data_in;
  end

endmodule
