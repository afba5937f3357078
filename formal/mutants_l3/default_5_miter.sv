// Default draw, mutant 5: reset value of full_format, expander and regrouper of one lane
module default_5_miter (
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

  // The buffers stay outside. Both copies read the same data, which is sound
  // because their buffer pins are asserted equal in every cycle.
  `include "back_end_pair.svh"

  `BACK_END(original, dcmp_expander)
  `BACK_END(mutant, dcmp_expander_mutant)

  // Start: reset in the first cycle, both copies in the same state
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (rst);
    end
  end

  `define SAME(SIGNAL) \
    if (first) assume (original_``SIGNAL == mutant_``SIGNAL); \
    else assert (original_``SIGNAL == mutant_``SIGNAL);

  // Outputs of the group, buffer pins included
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

  // State of both copies. Every register is equal but full_format, which
  // differs only until the first hand-over, and the regrouper's format flags
  // that take it while no read is issued.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      `SAME(expander.entry[i])
    end
    `SAME(expander.write_pointer)
    `SAME(expander.read_pointer)
    `SAME(expander.entry_count)
    `SAME(expander.tok_credit)
    `SAME(expander.zeros)
    `SAME(expander.position)
    `SAME(expander.end_pending)
    `SAME(expander.format)
    `SAME(expander.partial)
    `SAME(expander.offset)
    `SAME(expander.write_select)
    `SAME(expander.write_count)
    `SAME(expander.closed)
    `SAME(expander.closed_count)
    `SAME(expander.closed_format)
    `SAME(expander.closed_last)
    `SAME(expander.decided)
    `SAME(expander.full_valid)
    `SAME(expander.full_count)
    `SAME(expander.full_last)
    `SAME(expander.store_valid)
    `SAME(expander.store_address)
    `SAME(expander.store_data)
    `SAME(expander.read_select)
    `SAME(regroup.active)
    `SAME(regroup.index)
    `SAME(regroup.count)
    `SAME(regroup.format)
    `SAME(regroup.last)
    `SAME(regroup.full_release)
    `SAME(regroup.arrive_valid)
    `SAME(regroup.arrive_second)
    `SAME(regroup.arrive_last)
    `SAME(regroup.exponent)
    `SAME(regroup.sign_mantissa_high)
    `SAME(regroup.odd_pending)
    `SAME(regroup.odd_last)
    for (int i = 0; i < 3; i++) begin
      `SAME(regroup.queue[i])
    end
    `SAME(regroup.queue_count)
    `SAME(regroup.gr_valid)

    if (first) begin
      assume (original_expander.full_format == mutant_expander.full_format);
      assume (original_regroup.arrive_paired == mutant_regroup.arrive_paired);
      assume (original_regroup.arrive_bf16 == mutant_regroup.arrive_bf16);
      assume (original_regroup.odd_bf16 == mutant_regroup.odd_bf16);
    end else begin
      if (original_expander.full_format != mutant_expander.full_format) begin
        assert (!original_expander.full_valid && !original_regroup.active
                && !original_regroup.full_release);
      end
      if (original_regroup.arrive_paired != mutant_regroup.arrive_paired
          || original_regroup.arrive_bf16 != mutant_regroup.arrive_bf16) begin
        assert (!original_regroup.arrive_valid);
      end
      if (original_regroup.odd_bf16 != mutant_regroup.odd_bf16) begin
        assert (!original_regroup.odd_pending);
      end
    end
  end

endmodule
