// Canonical code length of a 12-bit left-justified window
module dcmp_code_match (
  input  logic [11:0] bits,
  input  logic [89:0] limit,
  output logic [11:0] length,
  output logic        miss
);

  // Length l owns the windows whose top l bits lie below limit l and at or
  // above limit l-1. Limit l is l+1 bits wide and starts at bit (l-1)(l+2)/2.
  logic [12:0] above;

  assign above[0] = 1'b1;

  for (genvar l = 1; l <= 12; l++) begin : g_length
    assign above[l] = {1'b0, bits[11 -: l]} >= limit[(l-1)*(l+2)/2 +: l+1];
    assign length[l-1] = above[l-1] & ~above[l];
  end

  assign miss = above[12];

endmodule
