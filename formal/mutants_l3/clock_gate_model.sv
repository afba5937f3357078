// Lane clock gate for the lane proofs: every cycle is a clock
//
// Every register of a lane is on its gated clock, so a gated lane only skips
// cycles of the ungated one. The miter asserts that both copies have the same
// gate enable, so both skip the same cycles, and a proof on ungated copies
// holds for gated ones.
module dcmp_clock_gate (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic enable,
  input  logic test_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
