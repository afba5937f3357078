// Granule counts and shares in the descriptors of dcmp_ingress at three lanes
module ingress_count_checks (
  input logic        clk,
  input logic        rst,
  input logic [3:0]  state,
  input logic [31:0] length,
  input logic [24:0] dividend,
  input logic [2:0]  remainder,
  input logic [22:0] quotient,
  input logic [4:0]  divide_step,
  input logic [22:0] share_left,
  input logic [2:0]  word_write,
  input logic [63:0] issue_data0,
  input logic [63:0] issue_data1,
  input logic [63:0] issue_data2
);

  localparam logic [3:0] STATE_HEADER = 4'd0;
  localparam logic [3:0] STATE_DIVIDE = 4'd1;
  localparam logic [3:0] STATE_CHECK = 4'd2;
  localparam logic [3:0] STATE_CHUNK = 4'd5;
  localparam logic [3:0] STATE_ABORT = 4'd8;
  localparam logic [3:0] STATE_DROP = 4'd10;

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

  // The whole quotient, without the divider's 23-bit truncation or the bits
  // that an earlier divide left in the register
  logic [31:0] quotient_bits;

  always_ff @(posedge clk) begin
    if (state == STATE_HEADER) begin
      quotient_bits <= '0;
    end else if (state == STATE_DIVIDE) begin
      quotient_bits <= {quotient_bits[30:0], {remainder, dividend[24]} >= 4'd3};
    end
  end

  logic [31:0] dividend_start;
  logic [31:0] step_mask;
  logic        tensor_state;

  assign dividend_start = {7'd0, length[24:0]};
  assign step_mask = (32'd1 << divide_step) - 32'd1;
  assign tensor_state = state > STATE_CHECK && state < STATE_DROP;

  // Divider: after s steps the quotient bits so far and the remainder give
  // the top s bits of N
  always_comb begin
    if (!first && state == STATE_DIVIDE) begin
      assert (divide_step <= 5'd24);
      assert (remainder < 3'd3);
      assert (dividend == 25'(dividend_start << divide_step));
      assert ((quotient_bits & ~step_mask) == '0);
      assert (quotient_bits * 32'd3 + 32'(remainder) == dividend_start >> (5'd25 - divide_step));
      assert (((32'(quotient) ^ quotient_bits) & step_mask & 32'h007F_FFFF) == '0);
    end
    if (!first && state == STATE_CHECK) begin
      assert (remainder < 3'd3);
      assert (quotient_bits * 32'd3 + 32'(remainder) == dividend_start);
      assert (32'(quotient) == (quotient_bits & 32'h007F_FFFF));
    end
  end

  // A tensor that passed the header check has a share of a multiple of 4
  // granules, and so has every chunk.
  always_comb begin
    if (!first && tensor_state) begin
      assert (quotient[1:0] == 2'b00);
      assert (share_left[1:0] == 2'b00);
    end
  end

  // Guarantee: every descriptor word carries a granule count (bits 23:17) and
  // a share (bits 54:32) that are multiples of 4.
  always_comb begin
    if (!first && (state == STATE_CHUNK || state == STATE_ABORT)) begin
      if (word_write[0]) begin
        assert (issue_data0[18:17] == 2'b00 && issue_data0[33:32] == 2'b00);
      end
      if (word_write[1]) begin
        assert (issue_data1[18:17] == 2'b00 && issue_data1[33:32] == 2'b00);
      end
      if (word_write[2]) begin
        assert (issue_data2[18:17] == 2'b00 && issue_data2[33:32] == 2'b00);
      end
    end
  end

endmodule

bind dcmp_ingress ingress_count_checks count_checks (
  .clk         (clk),
  .rst         (rst),
  .state       (state),
  .length      (length),
  .dividend    (g_divider.dividend),
  .remainder   (remainder),
  .quotient    (g_divider.quotient),
  .divide_step (g_divider.divide_step),
  .share_left  (share_left),
  .word_write  (word_write),
  .issue_data0 (issue_data[0]),
  .issue_data1 (issue_data[1]),
  .issue_data2 (issue_data[2])
);
