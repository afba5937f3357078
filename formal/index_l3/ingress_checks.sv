// Index bounds of dcmp_ingress, bound into the module
module ingress_index_checks #(
  parameter int LANES = 3,
  parameter int LW = 2
) (
  input logic          clk,
  input logic          rst,
  input logic          in_table,
  input logic          in_loader_abort,
  input logic [LW-1:0] table_lane,
  input logic [LW-1:0] abort_lane,
  input logic [LW-1:0] turn,
  input logic [1:0]    hdr_lane
);

  if (LANES != 3) begin : g_lanes
    $error("index proofs are written for LANES = 3");
  end

  // Reset in the first cycle
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (rst);
    end
  end

  // The symbol counts are read with table_lane only in the table state
  // (list_beats, and hdr_nsym on load_table) and with abort_lane only in the
  // loader-abort state. Both reach LANES once the last lane's tables are in.
  always_comb begin
    if (!first) begin
      if (in_table) begin
        assert (table_lane < LANES);
      end
      if (in_loader_abort) begin
        assert (abort_lane < LANES);
      end
      assert (abort_lane == table_lane);
    end
  end

  // Deal order. The lane index of the deal loop is a variable of the loop,
  // so its expression is repeated here on the module's turn.
  always_comb begin
    if (!first) begin
      assert (turn < LANES);
      for (int r = 0; r < LANES; r++) begin
        assert (LW'((int'(turn) + r) % LANES) < LANES);
      end
    end
  end

  // The loader proof assumes this of its hdr_lane input while hdr_valid is
  // high. We prove it in every cycle.
  always_comb begin
    if (!first) begin
      assert (hdr_lane < LANES);
    end
  end

endmodule

bind dcmp_ingress ingress_index_checks #(
  .LANES (LANES),
  .LW    (LW)
) index_checks (
  .clk             (clk),
  .rst             (rst),
  .in_table        (state == STATE_TABLE),
  .in_loader_abort (state == STATE_LOADER_ABORT),
  .table_lane      (table_lane),
  .abort_lane      (abort_lane),
  .turn            (turn),
  .hdr_lane        (hdr_lane)
);
