// Second draw, mutant 4: lane 0's decided, expander and regrouper of one lane
module second_4_miter (
  input logic        clk,
  input logic        rst,
  input logic        tok_valid,
  input logic        tok_fill,
  input logic [1:0]  tok_kind0,
  input logic [7:0]  tok_val0,
  input logic [1:0]  tok_kind1,
  input logic [7:0]  tok_val1,
  input logic [25:0] tok_fill_bytes,
  input logic [1:0]  tok_format,
  input logic        tok_end,
  input logic [63:0] ob0_rd_data,
  input logic [63:0] ob1_rd_data,
  input logic        gr_ready
);

  `include "back_end_pair.svh"

  `BACK_END(original, dcmp_expander)
  `BACK_END(mutant, dcmp_expander_mutant)

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // Inputs: a stream of all-zero INT8 tensors of N = 12, of which each lane
  // gets 4 granules, sent by the lane as one entry (a run of 32 zeros that
  // ends the tensor) whenever the queue has room. Buffer data play no part.
  always_comb begin
    if (first) begin
      assume (rst);
    end
    if (tok_valid) begin
      assume (original_expander.entry_count < 4'd8);
    end
    assume (!tok_fill && tok_kind0 == 2'd2 && tok_val0 == 8'd31 && tok_kind1 == 2'd0);
    assume (tok_end && tok_format == 2'd0);
    assume (ob0_rd_data == '0 && ob1_rd_data == '0);
  end

  // Outputs, in every cycle after reset
  always_comb begin
    if (!first) begin
      assert (original_tok_credit == mutant_tok_credit);
      assert (original_ob0_en == mutant_ob0_en);
      assert (original_ob0_we == mutant_ob0_we);
      assert (original_ob0_addr == mutant_ob0_addr);
      assert (original_ob0_wr_data == mutant_ob0_wr_data);
      assert (original_ob1_en == mutant_ob1_en);
      assert (original_ob1_we == mutant_ob1_we);
      assert (original_ob1_addr == mutant_ob1_addr);
      assert (original_ob1_wr_data == mutant_ob1_wr_data);
      assert (original_expander_busy == mutant_expander_busy);
      assert (original_regroup_busy == mutant_regroup_busy);
      assert (original_gr_valid == mutant_gr_valid);
      assert (original_gr_data == mutant_gr_data);
      assert (original_gr_last == mutant_gr_last);
    end
  end

endmodule
