// Index bound of dcmp_loader, bound into the module
module loader_index_checks #(
  parameter int LANES = 3
) (
  input logic       clk,
  input logic       rst,
  input logic       hdr_valid,
  input logic [1:0] hdr_lane,
  input logic       table_beat,
  input logic       abort_busy,
  input logic [1:0] abort_lane,
  input logic [1:0] target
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

  // The ingress proof asserts this of its hdr_lane output, which drives the
  // loader directly. With hdr_lane free the bound fails in the first cycle.
  always_comb begin
    if (!first && hdr_valid) begin
      assume (hdr_lane < LANES);
    end
  end

  // granted is used only with a table beat or an abort in progress.
  always_comb begin
    if (!first) begin
      if (table_beat || abort_busy) begin
        assert (target < LANES);
      end
      if (abort_busy) begin
        assert (abort_lane < LANES);
      end
    end
  end

endmodule

bind dcmp_loader loader_index_checks #(
  .LANES (LANES)
) index_checks (
  .clk        (clk),
  .rst        (rst),
  .hdr_valid  (hdr_valid),
  .hdr_lane   (hdr_lane),
  .table_beat (table_beat),
  .abort_busy (abort_busy),
  .abort_lane (abort_lane),
  .target     (target)
);
