// Default draw, mutant 6: bit 4 of full_count in the regrouper's read_count
module default_6_miter (
  input logic        clk,
  input logic        rst,
  input logic        full_valid,
  input logic [7:0]  full_count,
  input logic [1:0]  full_format,
  input logic        full_last,
  input logic [63:0] rd_data,
  input logic        gr_ready
);

  // Assumed from the expander: every buffer count is a multiple of 4
  always_comb begin
    assume (full_count[1:0] == 2'b00);
  end

  // Both copies read the same buffer data, which is sound because their
  // read pins are asserted equal in every cycle.
  `define REGROUP(NAME, MODULE)                                            \
    logic        NAME``_full_release, NAME``_rd_en;                        \
    logic [6:0]  NAME``_rd_addr;                                           \
    logic        NAME``_gr_valid, NAME``_gr_last, NAME``_busy;             \
    logic [63:0] NAME``_gr_data;                                           \
    MODULE NAME``_regroup (                                                \
      .clk, .rst, .full_valid, .full_count, .full_format, .full_last,      \
      .full_release (NAME``_full_release), .rd_en (NAME``_rd_en),          \
      .rd_addr (NAME``_rd_addr), .rd_data,                                 \
      .gr_valid (NAME``_gr_valid), .gr_ready, .gr_data (NAME``_gr_data),   \
      .gr_last (NAME``_gr_last), .busy (NAME``_busy));

  `REGROUP(original, dcmp_regroup)
  `REGROUP(mutant, dcmp_regroup_mutant)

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

  // Outputs
  always_comb begin
    if (!first) begin
      assert (original_full_release == mutant_full_release);
      assert (original_rd_en == mutant_rd_en);
      assert (original_rd_addr == mutant_rd_addr);
      assert (original_gr_valid == mutant_gr_valid);
      assert (original_gr_data == mutant_gr_data);
      assert (original_gr_last == mutant_gr_last);
      assert (original_busy == mutant_busy);
    end
  end

  // State
  always_comb begin
    `SAME(regroup.active)
    `SAME(regroup.index)
    `SAME(regroup.count)
    `SAME(regroup.format)
    `SAME(regroup.last)
    `SAME(regroup.full_release)
    `SAME(regroup.arrive_valid)
    `SAME(regroup.arrive_paired)
    `SAME(regroup.arrive_second)
    `SAME(regroup.arrive_bf16)
    `SAME(regroup.arrive_last)
    `SAME(regroup.exponent)
    `SAME(regroup.sign_mantissa_high)
    `SAME(regroup.odd_pending)
    `SAME(regroup.odd_bf16)
    `SAME(regroup.odd_last)
    for (int i = 0; i < 3; i++) begin
      `SAME(regroup.queue[i])
    end
    `SAME(regroup.queue_count)
    `SAME(regroup.gr_valid)
  end

endmodule
