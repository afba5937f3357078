// Reset synchronizer: asserted at once, released on the second clock edge
module dcmp_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first;
  logic second;

  // These are the only asynchronous-clear flops of the design.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // Scan controls the reset from the pin. The bypass is one AO21 cell,
  // second | (test_mode & rst_n_in), kept as placed: with test_mode held low the
  // raw reset then leaves the cone, which a synthesized multiplexer with its
  // consensus term did not do. In test mode the asynchronous clear holds
  // second low while the pin is low, so the OR passes the pin.
  AO21x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B  (second),
    .Y  (rst_n_out)
  );

endmodule
