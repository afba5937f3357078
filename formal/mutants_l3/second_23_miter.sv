// Second draw, mutant 23: bit 0 of d_granules, one decode lane
module second_23_miter (
  input logic         clk,
  input logic         rst,
  input logic         scan_en,
  input logic [63:0]  ib_rd_data,
  input logic [7:0]   ib_wr_ptr,
  input logic         pad_valid,
  input logic [7:0]   pad_start,
  input logic         tab_active,
  input logic [89:0]  tab_limit,
  input logic [107:0] tab_offset,
  input logic         tab_bad,
  input logic         tab_hold,
  input logic         tab_stall,
  input logic [8:0]   symbol0,
  input logic [8:0]   symbol1,
  input logic         tok_credit
);

  // Both copies read the same input buffer data and table entries, which is
  // sound because their read pins are asserted equal in every cycle.
  `define LANE(NAME, MODULE)                                               \
    logic        NAME``_ib_rd_en;                                          \
    logic [6:0]  NAME``_ib_rd_addr;                                        \
    logic [7:0]  NAME``_ib_rd_ptr;                                         \
    logic        NAME``_tab_flip, NAME``_lane_idle;                        \
    logic        NAME``_pair_valid, NAME``_pair_half, NAME``_pair_two;     \
    logic [8:0]  NAME``_pair_index0, NAME``_pair_index1;                   \
    logic        NAME``_tok_valid, NAME``_tok_fill, NAME``_tok_end;        \
    logic [1:0]  NAME``_tok_kind0, NAME``_tok_kind1, NAME``_tok_format;    \
    logic [7:0]  NAME``_tok_val0, NAME``_tok_val1;                         \
    logic [25:0] NAME``_tok_fill_bytes;                                    \
    logic        NAME``_ev_chunk, NAME``_ev_code, NAME``_ev_overrun;       \
    logic        NAME``_ev_short, NAME``_ev_words;                         \
    logic [1:0]  NAME``_lane_tokens;                                       \
    logic        NAME``_lane_decoding, NAME``_lane_busy;                   \
    MODULE NAME``_lane (                                                   \
      .clk, .rst, .scan_en,                                                \
      .ib_rd_en (NAME``_ib_rd_en), .ib_rd_addr (NAME``_ib_rd_addr),        \
      .ib_rd_data, .ib_wr_ptr, .ib_rd_ptr (NAME``_ib_rd_ptr),              \
      .pad_valid, .pad_start,                                              \
      .tab_active, .tab_limit, .tab_offset, .tab_bad, .tab_hold,           \
      .tab_stall, .tab_flip (NAME``_tab_flip),                             \
      .lane_idle (NAME``_lane_idle), .pair_valid (NAME``_pair_valid),      \
      .pair_half (NAME``_pair_half), .pair_two (NAME``_pair_two),          \
      .pair_index0 (NAME``_pair_index0),                                   \
      .pair_index1 (NAME``_pair_index1), .symbol0, .symbol1,               \
      .tok_valid (NAME``_tok_valid), .tok_fill (NAME``_tok_fill),          \
      .tok_kind0 (NAME``_tok_kind0), .tok_val0 (NAME``_tok_val0),          \
      .tok_kind1 (NAME``_tok_kind1), .tok_val1 (NAME``_tok_val1),          \
      .tok_fill_bytes (NAME``_tok_fill_bytes),                             \
      .tok_format (NAME``_tok_format), .tok_end (NAME``_tok_end),          \
      .tok_credit,                                                         \
      .ev_chunk (NAME``_ev_chunk), .ev_code (NAME``_ev_code),              \
      .ev_overrun (NAME``_ev_overrun), .ev_short (NAME``_ev_short),        \
      .ev_words (NAME``_ev_words), .lane_tokens (NAME``_lane_tokens),      \
      .lane_decoding (NAME``_lane_decoding),                               \
      .lane_busy (NAME``_lane_busy));

  `LANE(original, dcmp_decode_lane)
  `LANE(mutant, dcmp_decode_lane_mutant)

  // Assumed: every word read as a descriptor has a granule count that is a
  // multiple of 4 (bits 18:17 clear), from the proofs ingress_counts and
  // descriptor_walk
  localparam logic [2:0] READ_DESC = 3'd2;

  always_comb begin
    if (original_lane.read_dest == READ_DESC) begin
      assume (ib_rd_data[18:17] == 2'b00);
    end
  end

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

  // Outputs and the gate enable
  always_comb begin
    if (!first) begin
      assert (original_lane.gate_enable == mutant_lane.gate_enable);
      assert (original_ib_rd_en == mutant_ib_rd_en);
      assert (original_ib_rd_addr == mutant_ib_rd_addr);
      assert (original_ib_rd_ptr == mutant_ib_rd_ptr);
      assert (original_tab_flip == mutant_tab_flip);
      assert (original_lane_idle == mutant_lane_idle);
      assert (original_pair_valid == mutant_pair_valid);
      assert (original_pair_half == mutant_pair_half);
      assert (original_pair_two == mutant_pair_two);
      assert (original_pair_index0 == mutant_pair_index0);
      assert (original_pair_index1 == mutant_pair_index1);
      assert (original_tok_valid == mutant_tok_valid);
      assert (original_tok_fill == mutant_tok_fill);
      assert (original_tok_kind0 == mutant_tok_kind0);
      assert (original_tok_val0 == mutant_tok_val0);
      assert (original_tok_kind1 == mutant_tok_kind1);
      assert (original_tok_val1 == mutant_tok_val1);
      assert (original_tok_fill_bytes == mutant_tok_fill_bytes);
      assert (original_tok_format == mutant_tok_format);
      assert (original_tok_end == mutant_tok_end);
      assert (original_ev_chunk == mutant_ev_chunk);
      assert (original_ev_code == mutant_ev_code);
      assert (original_ev_overrun == mutant_ev_overrun);
      assert (original_ev_short == mutant_ev_short);
      assert (original_ev_words == mutant_ev_words);
      assert (original_lane_tokens == mutant_lane_tokens);
      assert (original_lane_decoding == mutant_lane_decoding);
      assert (original_lane_busy == mutant_lane_busy);
    end
  end

  // State. Every register is equal but bit 0 of the granule count in the
  // lookup and data stages, which is equal wherever that stage is valid.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      `SAME(lane.bits[i])
    end
    `SAME(lane.read_dest)
    `SAME(lane.read_gen)
    `SAME(lane.read_pad)
    `SAME(lane.desc_valid)
    `SAME(lane.desc_addr)
    `SAME(lane.next_have0)
    `SAME(lane.next_have1)
    `SAME(lane.desc_words)
    `SAME(lane.desc_tokens)
    `SAME(lane.desc_granules)
    `SAME(lane.desc_first)
    `SAME(lane.desc_last)
    `SAME(lane.desc_format)
    `SAME(lane.desc_abort)
    `SAME(lane.desc_total)
    `SAME(lane.desc_good)
    `SAME(lane.next_word0)
    `SAME(lane.next_real0)
    `SAME(lane.next_word1)
    `SAME(lane.next_real1)
    `SAME(lane.prefetch_count)
    `SAME(lane.prefetch0)
    `SAME(lane.prefetch1)
    `SAME(lane.prefetch_real)
    `SAME(lane.seg_gen)
    `SAME(lane.cur_base)
    `SAME(lane.cur_words)
    `SAME(lane.cur_end)
    `SAME(lane.fetch_index)
    `SAME(lane.words_left)
    `SAME(lane.cur_tensor_last)
    `SAME(lane.cur_granules)
    `SAME(lane.release_target)
    `SAME(lane.release_ptr)
    `SAME(lane.pointer)
    `SAME(lane.pointer_sum)
    `SAME(lane.window_real)
    `SAME(lane.seg_active)
    `SAME(lane.seg_first)
    `SAME(lane.tokens_left)
    `SAME(lane.tokens_last)
    `SAME(lane.tokens_one)
    `SAME(lane.window)
    `SAME(lane.credits)
    `SAME(lane.d_valid)
    `SAME(lane.d_half)
    `SAME(lane.d_bits)
    `SAME(lane.d_length0)
    `SAME(lane.d_length1)
    `SAME(lane.d_miss0)
    `SAME(lane.d_miss1)
    `SAME(lane.d_two)
    `SAME(lane.d_pointer)
    `SAME(lane.d_real)
    `SAME(lane.d_first)
    `SAME(lane.d_last)
    `SAME(lane.d_tensor_last)
    `SAME(lane.d_granules)
    `SAME(lane.a_valid)
    `SAME(lane.b_valid)
    `SAME(lane.a_two)
    `SAME(lane.a_code0)
    `SAME(lane.a_code1)
    `SAME(lane.a_words0)
    `SAME(lane.a_words1)
    `SAME(lane.a_first)
    `SAME(lane.a_last)
    `SAME(lane.a_tensor_last)
    `SAME(lane.b_two)
    `SAME(lane.b_code0)
    `SAME(lane.b_code1)
    `SAME(lane.b_words0)
    `SAME(lane.b_words1)
    `SAME(lane.b_first)
    `SAME(lane.b_last)
    `SAME(lane.b_tensor_last)
    `SAME(lane.chunk_bytes)
    `SAME(lane.kept_pending)
    `SAME(lane.kept_add)
    `SAME(lane.tensor_active)
    `SAME(lane.lane_error)
    `SAME(lane.input_done)
    `SAME(lane.share_ended)
    `SAME(lane.fill_pending)
    `SAME(lane.share_bytes)
    `SAME(lane.kept_bytes)
    `SAME(lane.format)
    `SAME(lane.tok_valid)
    `SAME(lane.tok_fill)
    `SAME(lane.tok_kind0)
    `SAME(lane.tok_kind1)
    `SAME(lane.tok_end)
    `SAME(lane.lane_tokens)
    `SAME(lane.ev_chunk)
    `SAME(lane.ev_code)
    `SAME(lane.ev_overrun)
    `SAME(lane.ev_short)
    `SAME(lane.ev_words)
    `SAME(lane.tok_val0)
    `SAME(lane.tok_val1)
    `SAME(lane.tok_fill_bytes)
    `SAME(lane.tok_format)
    `SAME(lane.a_granules[6:1])
    `SAME(lane.b_granules[6:1])

    if (first) begin
      assume (original_lane.a_granules[0] == mutant_lane.a_granules[0]);
      assume (original_lane.b_granules[0] == mutant_lane.b_granules[0]);
    end else begin
      if (original_lane.desc_valid) begin
        assert (original_lane.desc_granules[1:0] == 2'b00);
      end
      assert (original_lane.cur_granules[1:0] == 2'b00);
      if (original_lane.d_valid) begin
        assert (original_lane.d_granules[0] == 1'b0);
      end
      if (original_lane.a_valid) begin
        assert (original_lane.a_granules[0] == mutant_lane.a_granules[0]);
      end
      if (original_lane.b_valid) begin
        assert (original_lane.b_granules[0] == mutant_lane.b_granules[0]);
      end
    end
  end

endmodule
