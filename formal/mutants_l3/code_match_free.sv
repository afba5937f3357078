// Code matcher for the descriptor walk: any length and miss in every cycle
//
// The walk does not depend on what the lane decodes, so a lane that may
// decode anything covers the real one.
module dcmp_code_match (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] bits,
  input  logic [89:0] limit,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] length,
  output logic        miss
);

  (* anyseq *) logic [11:0] any_length;
  (* anyseq *) logic        any_miss;

  assign length = any_length;
  assign miss = any_miss;

endmodule
