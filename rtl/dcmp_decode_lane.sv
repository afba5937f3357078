// One decode lane. It reads descriptors and segment words from its input
// buffer, keeps a 128-bit window of the current segment and retires two
// canonical codes a cycle: one decoder sits at the bit pointer and twelve more
// at every place the first code can end, so the second length is a select.
// Symbols are looked up through the table port, checked against the chunk's
// byte count and sent to the expander; a fault ends the lane's share of the
// tensor with one zero fill entry.
module dcmp_decode_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // input buffer
  output logic         ib_rd_en,
  output logic [6:0]   ib_rd_addr,
  input  logic [63:0]  ib_rd_data,
  input  logic [7:0]   ib_wr_ptr,
  output logic [7:0]   ib_rd_ptr,
  input  logic         pad_valid,
  input  logic [7:0]   pad_start,

  // table port
  input  logic         tab_active,
  input  logic [89:0]  tab_limit,
  input  logic [107:0] tab_offset,
  input  logic         tab_bad,
  input  logic         tab_hold,
  input  logic         tab_stall,
  output logic         tab_flip,
  output logic         lane_idle,
  output logic         pair_valid,
  output logic         pair_half,
  output logic         pair_two,
  output logic [8:0]   pair_index0,
  output logic [8:0]   pair_index1,
  input  logic [8:0]   symbol0,
  input  logic [8:0]   symbol1,

  // token link
  output logic         tok_valid,
  output logic         tok_fill,
  output logic [1:0]   tok_kind0,
  output logic [7:0]   tok_val0,
  output logic [1:0]   tok_kind1,
  output logic [7:0]   tok_val1,
  output logic [25:0]  tok_fill_bytes,
  output logic [1:0]   tok_format,
  output logic         tok_end,
  input  logic         tok_credit,

  // status
  output logic         ev_chunk,
  output logic         ev_code,
  output logic         ev_overrun,
  output logic         ev_short,
  output logic         ev_words,
  output logic [1:0]   lane_tokens,
  output logic         lane_decoding,
  output logic         lane_busy
);

  localparam logic [2:0] READ_NONE = 3'd0;
  localparam logic [2:0] READ_WORD = 3'd1;
  localparam logic [2:0] READ_DESC = 3'd2;
  localparam logic [2:0] READ_NEXT0 = 3'd3;
  localparam logic [2:0] READ_NEXT1 = 3'd4;

  logic gclk;

  // reader
  logic [7:0]  release_ptr;
  logic [7:0]  release_target;
  logic [7:0]  desc_addr;
  logic        desc_valid;
  logic [6:0]  desc_words;
  logic [9:0]  desc_tokens;
  logic [6:0]  desc_granules;
  logic        desc_first;
  logic        desc_last;
  logic [1:0]  desc_format;
  logic        desc_abort;
  logic [22:0] desc_total;
  logic        desc_good;
  logic [63:0] next_word0;
  logic [63:0] next_word1;
  logic        next_have0;
  logic        next_have1;
  logic        next_real0;
  logic        next_real1;
  logic [2:0]  read_dest;
  logic        read_gen;
  logic        read_pad;
  logic [63:0] prefetch0;
  logic [63:0] prefetch1;
  logic [1:0]  prefetch_real;
  logic [1:0]  prefetch_count;
  logic        seg_gen;
  logic [7:0]  cur_base;
  logic [6:0]  cur_words;
  logic [7:0]  cur_end;
  logic [6:0]  fetch_index;
  logic [6:0]  words_left;

  // decode loop
  logic [127:0] window;
  logic [1:0]   window_real;
  logic [6:0]   pointer;
  logic [5:0]   pointer_sum;
  logic         seg_active;
  logic         seg_first;
  logic [9:0]   tokens_left;
  logic         tokens_last;
  logic         tokens_one;
  logic         cur_tensor_last;
  logic [6:0]   cur_granules;
  logic [3:0]   credits;

  // tensor control
  logic        tensor_active;
  logic        lane_error;
  logic        input_done;
  logic        share_ended;
  logic        fill_pending;
  logic [25:0] share_bytes;
  logic [25:0] kept_bytes;
  logic [1:0]  format;

  // pair stage
  logic        d_valid;
  logic        d_half;
  logic [23:0] d_bits;
  logic [11:0] d_length0;
  logic [11:0] d_length1;
  logic        d_miss0;
  logic        d_miss1;
  logic        d_two;
  logic [6:0]  d_pointer;
  logic [1:0]  d_real;
  logic        d_first;
  logic        d_last;
  logic        d_tensor_last;
  logic [6:0]  d_granules;

  // lookup stage and data stage
  logic       a_valid;
  logic       a_two;
  logic       a_code0;
  logic       a_code1;
  logic       a_words0;
  logic       a_words1;
  logic       a_first;
  logic       a_last;
  logic       a_tensor_last;
  logic [6:0] a_granules;
  logic       b_valid;
  logic       b_two;
  logic       b_code0;
  logic       b_code1;
  logic       b_words0;
  logic       b_words1;
  logic       b_first;
  logic       b_last;
  logic       b_tensor_last;
  logic [6:0] b_granules;
  logic [9:0] chunk_bytes;

  // Lane clock gate

  logic quiet;
  logic gate_enable;

  assign quiet = ~tensor_active & ~desc_valid & (read_dest == READ_NONE)
               & ~d_valid & ~a_valid & ~b_valid & ~tok_valid
               & ~ev_chunk & ~ev_code & ~ev_overrun & ~ev_short & ~ev_words
               & (release_ptr == release_target) & (ib_wr_ptr == desc_addr);
  assign gate_enable = rst | ~quiet | tok_credit;

  dcmp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // Input buffer reads

  function automatic logic written(input logic [7:0] addr, input logic [7:0] oldest,
                                   input logic [7:0] next_write);
    written = 8'(addr - oldest) < 8'(next_write - oldest);
  endfunction

  function automatic logic padding(input logic [7:0] addr, input logic valid,
                                   input logic [7:0] start);
    padding = valid & (8'(addr - start) < 8'd128);
  endfunction

  logic [7:0] word_addr;
  logic [7:0] next_addr0;
  logic [7:0] next_addr1;
  logic [7:0] desc_next;
  logic       fetch_word;
  logic       fetch_desc;
  logic       fetch_next0;
  logic       fetch_next1;
  logic [7:0] read_addr;
  logic [2:0] read_kind;

  assign word_addr = cur_base + 8'(fetch_index);
  assign next_addr0 = desc_addr + 8'd1;
  assign next_addr1 = desc_addr + 8'd2;
  assign desc_next = desc_addr + 8'd1 + 8'(desc_words);

  assign fetch_word = seg_active & ~lane_error & (fetch_index < cur_words)
                    & (2'(prefetch_count + 2'(read_dest == READ_WORD)) < 2'd2)
                    & written(word_addr, release_ptr, ib_wr_ptr);
  assign fetch_desc = ~desc_valid & (read_dest != READ_DESC)
                    & written(desc_addr, release_ptr, ib_wr_ptr);
  assign fetch_next0 = desc_valid & desc_good & ~lane_error & ~next_have0
                     & (read_dest != READ_NEXT0)
                     & written(next_addr0, release_ptr, ib_wr_ptr);
  assign fetch_next1 = desc_valid & desc_good & ~lane_error & (desc_words > 7'd1)
                     & ~next_have1 & (read_dest != READ_NEXT1)
                     & written(next_addr1, release_ptr, ib_wr_ptr);

  always_comb begin
    read_kind = READ_NONE;
    read_addr = word_addr;
    if (fetch_word) begin
      read_kind = READ_WORD;
    end else if (fetch_desc) begin
      read_kind = READ_DESC;
      read_addr = desc_addr;
    end else if (fetch_next0) begin
      read_kind = READ_NEXT0;
      read_addr = next_addr0;
    end else if (fetch_next1) begin
      read_kind = READ_NEXT1;
      read_addr = next_addr1;
    end
  end

  assign ib_rd_en = read_kind != READ_NONE;
  assign ib_rd_addr = read_addr[6:0];
  assign ib_rd_ptr = release_ptr;

  // Decode loop
  //
  // The 24 bits at the pointer are held in their own registers, copied by load
  // group, so no shifter sits in the loop. The shifter only finds the 24 bits
  // that follow them, from the pointer register and the window, while the
  // decoders run; the next bits are then two selects, by the first length and
  // by the second.
  localparam int BIT_COPIES = 4;

  logic [23:0]  bits [BIT_COPIES];
  logic [191:0] view;
  logic [30:0]  coarse;
  logic [23:0]  after_bits;
  logic [47:0]  extended;
  logic [35:0]  after_first;
  logic [23:0]  bits_next;
  logic [11:0]  length [13];
  logic [12:0]  miss;
  logic [6:0]   candidate [2:24];
  logic [6:0]   pointer_after [1:12];
  logic [6:0]   pointer_next;
  logic [11:0]  second_length;
  logic         second_miss;

  // The window followed by the word that a shift would bring in
  assign view = {window, (words_left != 7'd0) ? prefetch0 : 64'd0};

  // Bits 24 to 47 past the pointer, which stays below 88
  always_comb begin
    coarse = view[191 - 24 -: 31];
    for (int step = 1; step < 11; step++) begin
      if (pointer[6:3] == 4'(step)) begin
        coarse = view[191 - 24 - 8*step -: 31];
      end
    end
  end

  always_comb begin
    after_bits = coarse[30 -: 24];
    for (int fine = 1; fine < 8; fine++) begin
      if (pointer[2:0] == 3'(fine)) begin
        after_bits = coarse[30 - fine -: 24];
      end
    end
  end

  assign extended = {bits[BIT_COPIES-1], after_bits};

  for (genvar k = 0; k <= 12; k++) begin : g_decoder
    dcmp_code_match u_match (
      .bits   (bits[k / 4][23 - k -: 12]),
      .limit  (tab_limit),
      .length (length[k]),
      .miss   (miss[k])
    );
  end

  // Next bits and next pointer for each pair of lengths
  always_comb begin
    after_first = '0;
    second_length = '0;
    second_miss = 1'b0;
    for (int k = 1; k <= 12; k++) begin
      after_first = after_first | ({36{length[0][k-1]}} & extended[47 - k -: 36]);
      second_length = second_length | ({12{length[0][k-1]}} & length[k]);
      second_miss = second_miss | (length[0][k-1] & miss[k]);
    end
  end

  always_comb begin
    bits_next = '0;
    for (int m = 1; m <= 12; m++) begin
      bits_next = bits_next | ({24{second_length[m-1]}} & after_first[35 - m -: 24]);
    end
  end

  // A copy of the pointer feeds the adders, the other one the shifter.
  always_comb begin
    for (int sum = 2; sum <= 24; sum++) begin
      candidate[sum] = 7'(pointer_sum) + 7'(sum);
    end
  end

  always_comb begin
    for (int k = 1; k <= 12; k++) begin
      pointer_after[k] = '0;
      for (int m = 1; m <= 12; m++) begin
        pointer_after[k] = pointer_after[k] | ({7{length[k][m-1]}} & candidate[k+m]);
      end
    end
  end

  always_comb begin
    pointer_next = '0;
    for (int k = 1; k <= 12; k++) begin
      pointer_next = pointer_next | ({7{length[0][k-1]}} & pointer_after[k]);
    end
  end

  // Advance and segment switch, decided from registers only
  logic need_word;
  logic advance;
  logic next_ready;
  logic switch_seg;
  logic end_seg;
  logic take_seg;
  logic take_desc;
  logic shift_window;
  logic pipe_empty;
  logic fill_send;

  assign need_word = pointer[6] & (words_left != 7'd0);
  assign advance = seg_active & ~lane_error & (credits != 4'd0) & ~tab_stall
                 & (~need_word | (prefetch_count != 2'd0));
  assign next_ready = desc_valid & desc_good & ~desc_first & next_have0
                    & (next_have1 | (desc_words == 7'd1)) & ~cur_tensor_last;
  assign switch_seg = advance & tokens_last & next_ready;
  assign end_seg = advance & tokens_last & ~next_ready;
  assign shift_window = advance & pointer[6];

  // Tensor start and descriptors between segments
  logic start_tensor;
  logic between;

  assign pipe_empty = ~d_valid & ~a_valid & ~b_valid;
  assign start_tensor = ~tensor_active & desc_valid & ~tab_hold;
  assign between = tensor_active & ~seg_active & desc_valid & ~input_done;

  logic skip_desc;
  logic abort_desc;
  logic table_fault;
  logic chunk_fault;

  assign skip_desc = between & lane_error;
  assign abort_desc = between & ~lane_error & desc_abort & pipe_empty;
  assign table_fault = between & ~lane_error & ~desc_abort & tab_bad & pipe_empty;
  assign chunk_fault = between & ~lane_error & ~desc_abort & ~tab_bad & ~desc_good
                     & pipe_empty;
  assign take_seg = between & ~lane_error & ~desc_abort & ~tab_bad & desc_good & next_have0
                  & (next_have1 | (desc_words == 7'd1));
  assign take_desc = switch_seg | take_seg | skip_desc | abort_desc;

  assign tab_flip = start_tensor;
  assign lane_idle = ~tensor_active;

  // Reader registers
  logic push_word;
  logic pop_word;
  logic load_seg;

  assign load_seg = switch_seg | take_seg;
  assign push_word = (read_dest == READ_WORD) & (read_gen == seg_gen) & seg_active
                   & ~load_seg & ~end_seg;
  assign pop_word = shift_window & (words_left != 7'd0);

  always_ff @(posedge gclk) begin
    if (rst) begin
      read_dest <= READ_NONE;
      read_gen <= 1'b0;
      read_pad <= 1'b0;
    end else begin
      read_dest <= read_kind;
      read_gen <= seg_gen;
      read_pad <= padding(read_addr, pad_valid, pad_start);
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      desc_valid <= 1'b0;
      desc_addr <= '0;
      next_have0 <= 1'b0;
      next_have1 <= 1'b0;
    end else begin
      if (read_dest == READ_DESC) begin
        desc_valid <= 1'b1;
      end
      if ((read_dest == READ_NEXT0) & desc_valid) begin
        next_have0 <= 1'b1;
      end
      if ((read_dest == READ_NEXT1) & desc_valid) begin
        next_have1 <= 1'b1;
      end
      if (take_desc) begin
        desc_valid <= 1'b0;
        next_have0 <= 1'b0;
        next_have1 <= 1'b0;
        desc_addr <= desc_next;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (read_dest == READ_DESC) begin
      desc_words <= ib_rd_data[6:0];
      desc_tokens <= ib_rd_data[16:7];
      desc_granules <= ib_rd_data[23:17];
      desc_first <= ib_rd_data[24];
      desc_last <= ib_rd_data[25];
      desc_format <= ib_rd_data[27:26];
      desc_abort <= ib_rd_data[29];
      desc_total <= ib_rd_data[54:32];
      desc_good <= ~ib_rd_data[28] & ~ib_rd_data[29] & (ib_rd_data[6:0] != 7'd0);
    end
    if (read_dest == READ_NEXT0) begin
      next_word0 <= ib_rd_data;
      next_real0 <= ~read_pad;
    end
    if (read_dest == READ_NEXT1) begin
      next_word1 <= ib_rd_data;
      next_real1 <= ~read_pad;
    end
  end

  // Prefetch of the current segment's words
  always_ff @(posedge gclk) begin
    if (rst) begin
      prefetch_count <= '0;
    end else if (load_seg | end_seg | (lane_error & seg_active)) begin
      prefetch_count <= '0;
    end else begin
      prefetch_count <= 2'(prefetch_count + 2'(push_word) - 2'(pop_word));
    end
  end

  always_ff @(posedge gclk) begin
    if (pop_word) begin
      prefetch0 <= prefetch1;
      prefetch_real[0] <= prefetch_real[1];
    end
    if (push_word) begin
      if ((prefetch_count == 2'd0) | ((prefetch_count == 2'd1) & pop_word)) begin
        prefetch0 <= ib_rd_data;
        prefetch_real[0] <= ~read_pad;
      end else begin
        prefetch1 <= ib_rd_data;
        prefetch_real[1] <= ~read_pad;
      end
    end
  end

  // Current segment
  always_ff @(posedge gclk) begin
    if (rst) begin
      seg_gen <= 1'b0;
      cur_base <= '0;
      cur_words <= '0;
      cur_end <= '0;
      fetch_index <= '0;
      words_left <= '0;
      cur_tensor_last <= 1'b0;
      cur_granules <= '0;
    end else if (load_seg) begin
      seg_gen <= ~seg_gen;
      cur_base <= next_addr0;
      cur_words <= desc_words;
      cur_end <= desc_next;
      fetch_index <= 7'd2;
      words_left <= (desc_words > 7'd2) ? 7'(desc_words - 7'd2) : 7'd0;
      cur_tensor_last <= desc_last;
      cur_granules <= desc_granules;
    end else begin
      if (read_kind == READ_WORD) begin
        fetch_index <= fetch_index + 7'd1;
      end
      if (pop_word) begin
        words_left <= words_left - 7'd1;
      end
    end
  end

  // Release pointer, never past the write pointer
  always_ff @(posedge gclk) begin
    if (rst) begin
      release_target <= '0;
      release_ptr <= '0;
    end else begin
      if (load_seg) begin
        release_target <= (desc_words > 7'd1) ? 8'(desc_addr + 8'd3) : 8'(desc_addr + 8'd2);
      end else if (skip_desc | abort_desc) begin
        release_target <= desc_next;
      end else if (end_seg | (lane_error & seg_active)) begin
        release_target <= cur_end;
      end else if (pop_word) begin
        release_target <= release_target + 8'd1;
      end
      if (8'(release_target - release_ptr) <= 8'(ib_wr_ptr - release_ptr)) begin
        release_ptr <= release_target;
      end else begin
        release_ptr <= ib_wr_ptr;
      end
    end
  end

  // Loop registers
  always_ff @(posedge gclk) begin
    if (rst) begin
      pointer <= '0;
      pointer_sum <= '0;
      window_real <= '0;
      seg_active <= 1'b0;
      seg_first <= 1'b0;
      tokens_left <= '0;
      tokens_last <= 1'b0;
      tokens_one <= 1'b0;
    end else begin
      if (load_seg) begin
        pointer <= '0;
        pointer_sum <= '0;
        window_real <= {next_real0, next_real1 & (desc_words > 7'd1)};
        seg_active <= 1'b1;
        seg_first <= 1'b1;
        tokens_left <= desc_tokens;
        tokens_last <= desc_tokens < 10'd3;
        tokens_one <= desc_tokens == 10'd1;
      end else begin
        if (advance) begin
          pointer <= pointer_next;
          pointer_sum <= pointer_next[5:0];
          seg_first <= 1'b0;
          tokens_left <= tokens_left - 10'd2;
          tokens_last <= tokens_left < 10'd5;
          tokens_one <= tokens_left == 10'd3;
        end
        if (shift_window) begin
          window_real <= {window_real[0], prefetch_real[0] & (words_left != 7'd0)};
        end
        if (end_seg | lane_error) begin
          seg_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (load_seg) begin
      window <= {next_word0, (desc_words > 7'd1) ? next_word1 : 64'd0};
    end else if (shift_window) begin
      window <= view[127:0];
    end
  end

  for (genvar c = 0; c < BIT_COPIES; c++) begin : g_bits
    always_ff @(posedge gclk) begin
      if (load_seg) begin
        bits[c] <= next_word0[63:40];
      end else if (advance) begin
        bits[c] <= bits_next;
      end
    end
  end

  // Credits: one per entry, taken when a pair is decoded or a fill is sent
  logic drop_pair;

  always_ff @(posedge gclk) begin
    if (rst) begin
      credits <= 4'd8;
    end else begin
      credits <= 4'(credits - 4'(advance) - 4'(fill_send) + 4'(tok_credit) + 4'(drop_pair));
    end
  end

  // Pair stage
  always_ff @(posedge gclk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= advance;
    end
  end

  always_ff @(posedge gclk) begin
    if (advance) begin
      d_half <= tab_active;
      d_bits <= bits[BIT_COPIES-1];
      d_length0 <= length[0];
      d_length1 <= second_length;
      d_miss0 <= miss[0];
      d_miss1 <= second_miss;
      d_two <= ~tokens_one;
      d_pointer <= pointer;
      d_real <= window_real;
      d_first <= seg_first;
      d_last <= tokens_last;
      d_tensor_last <= cur_tensor_last;
      d_granules <= cur_granules;
    end
  end

  // Index stage: index = code + (base - first code) of its length
  logic [11:0] code_bits1;
  logic [8:0]  code0;
  logic [8:0]  code1;
  logic [8:0]  offset0;
  logic [8:0]  offset1;
  logic [4:0]  size0;
  logic [4:0]  size1;

  always_comb begin
    code_bits1 = '0;
    code0 = '0;
    code1 = '0;
    offset0 = '0;
    offset1 = '0;
    size0 = '0;
    size1 = '0;
    for (int l = 1; l <= 12; l++) begin
      code_bits1 = code_bits1 | ({12{d_length0[l-1]}} & d_bits[23 - l -: 12]);
      offset0 = offset0 | ({9{d_length0[l-1]}} & tab_offset[(l-1)*9 +: 9]);
      offset1 = offset1 | ({9{d_length1[l-1]}} & tab_offset[(l-1)*9 +: 9]);
      size0 = size0 | ({5{d_length0[l-1]}} & 5'(l));
      size1 = size1 | ({5{d_length1[l-1]}} & 5'(l));
    end
    for (int l = 1; l <= 12; l++) begin
      code0 = code0 | ({9{d_length0[l-1]}} & 9'(d_bits[23:12] >> (12 - l)));
      code1 = code1 | ({9{d_length1[l-1]}} & 9'(code_bits1 >> (12 - l)));
    end
  end

  assign pair_valid = d_valid;
  assign pair_half = d_half;
  assign pair_two = d_two;
  assign pair_index0 = code0 + offset0;
  assign pair_index1 = code1 + offset1;

  // Bits of a code in a padding word or past the segment's last word
  logic [7:0] end0;
  logic [7:0] end1;
  logic       words0;
  logic       words1;

  assign end0 = 8'(d_pointer) + 8'(size0);
  assign end1 = end0 + 8'(size1);
  assign words0 = (~d_real[1] & ~d_pointer[6]) | (~d_real[0] & (end0 > 8'd64));
  assign words1 = (~d_real[1] & (end0 < 8'd64)) | (~d_real[0] & (end1 > 8'd64));

  always_ff @(posedge gclk) begin
    if (rst) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_valid <= d_valid;
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge gclk) begin
    a_two <= d_two;
    a_code0 <= d_miss0;
    a_code1 <= d_miss1;
    a_words0 <= words0;
    a_words1 <= words1;
    a_first <= d_first;
    a_last <= d_last;
    a_tensor_last <= d_tensor_last;
    a_granules <= d_granules;
    b_two <= a_two;
    b_code0 <= a_code0;
    b_code1 <= a_code1;
    b_words0 <= a_words0;
    b_words1 <= a_words1;
    b_first <= a_first;
    b_last <= a_last;
    b_tensor_last <= a_tensor_last;
    b_granules <= a_granules;
  end

  // Token checks
  logic [6:0] bytes0;
  logic [6:0] bytes1;
  logic [9:0] count_base;
  logic [9:0] after0;
  logic [9:0] after1;
  logic [9:0] chunk_limit;
  logic       over0;
  logic       over1;
  logic       live;
  logic       fault0;
  logic       fault1;
  logic       keep0;
  logic       keep1;
  logic       short_end;
  logic       end_here;
  logic       stop;
  logic [25:0] fill_bytes;
  logic        kept_pending;
  logic [7:0]  kept_add;

  assign bytes0 = symbol0[8] ? 7'(symbol0[5:0]) + 7'd1 : 7'd1;
  assign bytes1 = symbol1[8] ? 7'(symbol1[5:0]) + 7'd1 : 7'd1;
  assign count_base = b_first ? 10'd0 : chunk_bytes;
  assign after0 = count_base + 10'(bytes0);
  assign after1 = after0 + 10'(bytes1);
  assign chunk_limit = {b_granules, 3'b000};
  assign over0 = after0 > chunk_limit;
  assign over1 = after1 > chunk_limit;

  assign live = b_valid & ~lane_error;
  assign fault0 = b_code0 | b_words0 | over0;
  assign fault1 = b_two & (b_code1 | b_words1 | over1);
  assign keep0 = live & ~fault0;
  assign keep1 = keep0 & b_two & ~fault1;
  assign short_end = keep0 & ~fault1 & b_last & ((b_two ? after1 : after0) < chunk_limit);
  assign end_here = keep0 & ~fault1 & b_last & b_tensor_last & ~short_end;
  assign stop = (live & (fault0 | fault1)) | short_end;
  assign drop_pair = b_valid & ~keep0;

  assign fill_bytes = share_bytes - kept_bytes;
  assign fill_send = fill_pending & pipe_empty & ~kept_pending & (credits != 4'd0);

  always_ff @(posedge gclk) begin
    if (live) begin
      chunk_bytes <= b_two ? after1 : after0;
    end
  end

  // Kept bytes are summed a cycle later, off the symbol path
  always_ff @(posedge gclk) begin
    if (rst) begin
      kept_pending <= 1'b0;
    end else begin
      kept_pending <= keep0;
    end
  end

  always_ff @(posedge gclk) begin
    kept_add <= 8'(keep0 ? bytes0 : 7'd0) + 8'(keep1 ? bytes1 : 7'd0);
  end

  // Tensor control
  always_ff @(posedge gclk) begin
    if (rst) begin
      tensor_active <= 1'b0;
      lane_error <= 1'b0;
      input_done <= 1'b0;
      share_ended <= 1'b0;
      fill_pending <= 1'b0;
      share_bytes <= '0;
      kept_bytes <= '0;
      format <= '0;
    end else begin
      if (start_tensor) begin
        tensor_active <= 1'b1;
        lane_error <= 1'b0;
        input_done <= 1'b0;
        share_ended <= 1'b0;
        fill_pending <= 1'b0;
        share_bytes <= {desc_total, 3'b000};
        kept_bytes <= '0;
        format <= desc_format;
      end else begin
        if (take_desc & (desc_last | desc_abort)) begin
          input_done <= 1'b1;
        end
        if (stop | table_fault | chunk_fault) begin
          lane_error <= 1'b1;
          fill_pending <= 1'b1;
        end
        if (abort_desc) begin
          fill_pending <= 1'b1;
        end
        if (fill_send) begin
          fill_pending <= 1'b0;
        end
        if (fill_send | end_here) begin
          share_ended <= 1'b1;
        end
        if (share_ended & input_done) begin
          tensor_active <= 1'b0;
          share_ended <= 1'b0;
          lane_error <= 1'b0;
        end
        if (kept_pending) begin
          kept_bytes <= kept_bytes + 26'(kept_add);
        end
      end
    end
  end

  // Link register
  always_ff @(posedge gclk) begin
    if (rst) begin
      tok_valid <= 1'b0;
      tok_fill <= 1'b0;
      tok_kind0 <= '0;
      tok_kind1 <= '0;
      tok_end <= 1'b0;
      lane_tokens <= '0;
      ev_chunk <= 1'b0;
      ev_code <= 1'b0;
      ev_overrun <= 1'b0;
      ev_short <= 1'b0;
      ev_words <= 1'b0;
    end else begin
      tok_valid <= keep0 | fill_send;
      tok_fill <= fill_send & (fill_bytes != 26'd0);
      tok_kind0 <= keep0 ? (symbol0[8] ? 2'd2 : 2'd1) : 2'd0;
      tok_kind1 <= keep1 ? (symbol1[8] ? 2'd2 : 2'd1) : 2'd0;
      tok_end <= end_here | fill_send;
      lane_tokens <= 2'(keep0) + 2'(keep1);
      ev_chunk <= chunk_fault;
      ev_code <= live & (b_code0 | (~fault0 & b_two & b_code1));
      ev_words <= live & ((~b_code0 & b_words0) | (~fault0 & b_two & ~b_code1 & b_words1));
      ev_overrun <= live & ((~b_code0 & ~b_words0 & over0)
                          | (~fault0 & b_two & ~b_code1 & ~b_words1 & over1));
      ev_short <= short_end;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      tok_val0 <= '0;
      tok_val1 <= '0;
      tok_fill_bytes <= '0;
      tok_format <= '0;
    end else begin
      if (keep0) begin
        tok_val0 <= symbol0[8] ? {2'b00, symbol0[5:0]} : symbol0[7:0];
        tok_val1 <= symbol1[8] ? {2'b00, symbol1[5:0]} : symbol1[7:0];
      end
      if (fill_send) begin
        tok_fill_bytes <= fill_bytes;
      end
      tok_format <= format;
    end
  end

  assign lane_decoding = seg_active;
  // A lane that holds a descriptor or unread words is busy before it starts.
  assign lane_busy = tensor_active | ~pipe_empty | tok_valid | desc_valid
                   | (read_dest != READ_NONE) | (ib_wr_ptr != desc_addr);

endmodule
