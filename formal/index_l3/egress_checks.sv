// Index bounds of dcmp_egress, bound into the module
module egress_index_checks #(
  parameter int LANES = 3,
  parameter int DEPTH = 3,
  parameter int TW = 2,
  parameter int EW = 2
) (
  input logic          clk,
  input logic          rst,
  input logic [TW-1:0] turn,
  input logic [TW-1:0] word_lane [4],
  input logic [EW-1:0] word_entry [4]
);

  if (LANES != 3 || DEPTH != 3) begin : g_lanes
    $error("index proofs are written for LANES = 3 and a queue depth of 3");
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

  // word_lane indexes need and the queue, word_entry the lane's queue. The
  // beat is built in every cycle, so the bounds hold without a condition.
  always_comb begin
    if (!first) begin
      assert (turn < LANES);
      for (int j = 0; j < 4; j++) begin
        assert (word_lane[j] < LANES);
        assert (word_entry[j] < DEPTH);
      end
    end
  end

endmodule

bind dcmp_egress egress_index_checks #(
  .LANES (LANES),
  .DEPTH (DEPTH),
  .TW    (TW),
  .EW    (EW)
) index_checks (
  .clk        (clk),
  .rst        (rst),
  .turn       (turn),
  .word_lane  (word_lane),
  .word_entry (word_entry)
);
