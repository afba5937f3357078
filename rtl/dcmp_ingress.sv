// Ingress of dcmp.
// Beats pass a two-entry skid buffer, and the tensor header beat is checked
// in full before table beats go to the loader. Each chunk header beat gives
// every lane a descriptor word, and the data words are dealt to the lanes
// in turn at up to one word a lane per cycle. An early tlast completes the
// open segments with zeros, aborts the lanes and waits for them to drain.
module dcmp_ingress #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,

  input  logic [255:0]       s_tdata,
  input  logic               s_tvalid,
  output logic               s_tready,
  input  logic               s_tlast,

  output logic               hdr_valid,
  input  logic               hdr_ready,
  output logic [1:0]         hdr_kind,
  output logic [1:0]         hdr_lane,
  output logic [8:0]         hdr_nsym,
  output logic               hdr_last,
  output logic [255:0]       hdr_data,

  output logic [LANES-1:0]   ib_wr_en,
  output logic [LANES*7-1:0] ib_wr_addr,
  output logic [LANES*64-1:0] ib_wr_data,
  output logic [LANES*8-1:0] ib_wr_ptr,
  input  logic [LANES*8-1:0] ib_rd_ptr,
  output logic [LANES-1:0]   pad_valid,
  output logic [LANES*8-1:0] pad_start,

  output logic               ev_header,
  output logic               ev_early,
  output logic               ev_late,
  output logic               busy
);

  localparam logic [15:0] MAGIC = 16'hDC5A;
  localparam logic [1:0] KIND_COUNTS = 2'd1;
  localparam logic [1:0] KIND_LIST = 2'd2;
  localparam logic [1:0] KIND_ABORT = 2'd3;
  localparam logic [1:0] FORMAT_BF16 = 2'd1;
  localparam logic [1:0] FORMAT_FP8 = 2'd2;
  localparam bit DIVIDE = (LANES & (LANES - 1)) != 0;
  localparam int LANE_SHIFT = $clog2(LANES);
  localparam int LW = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int REMAINDER_WIDTH = $clog2(LANES) + 1;

  typedef enum logic [3:0] {
    STATE_HEADER,
    STATE_DIVIDE,
    STATE_CHECK,
    STATE_TABLE,
    STATE_LOADER_ABORT,
    STATE_CHUNK,
    STATE_DATA,
    STATE_PAD,
    STATE_ABORT,
    STATE_WAIT,
    STATE_DROP
  } state_t;

  // Skid buffer

  logic [255:0] skid_data [2];
  logic [1:0]   skid_last;
  logic         skid_write;
  logic         skid_read;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         accept;
  logic         pop;
  logic         tlast_held;
  logic         tlast_held_next;
  logic         resolve;

  logic [255:0] head;
  logic         head_last;
  logic         head_valid;

  assign accept = s_tvalid && s_tready;
  assign head = skid_data[skid_read];
  assign head_last = skid_last[skid_read];
  assign head_valid = skid_count != '0;
  assign skid_count_next = skid_count + 2'(accept) - 2'(pop);

  // After a tlast beat is taken, s_tready stays low until the ingress has
  // dealt with it, so nothing of the next tensor is taken before an early
  // tlast is known.
  assign tlast_held_next = (tlast_held && !resolve) || (accept && s_tlast);

  always_ff @(posedge clk) begin
    if (accept) begin
      skid_data[skid_write] <= s_tdata;
      skid_last[skid_write] <= s_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      skid_count <= '0;
      tlast_held <= 1'b0;
      s_tready <= 1'b0;
    end else begin
      if (accept) begin
        skid_write <= !skid_write;
      end
      if (pop) begin
        skid_read <= !skid_read;
      end
      skid_count <= skid_count_next;
      tlast_held <= tlast_held_next;
      s_tready <= skid_count_next != 2'd2 && !tlast_held_next;
    end
  end

  // Tensor state

  state_t state;
  state_t state_next;

  logic [1:0]  format;
  logic [31:0] length;
  logic [22:0] share;
  logic [22:0] share_left;
  logic [8:0]  symbols [LANES];
  logic        header_fields_ok;
  logic        header_tlast;
  logic        header_ok;
  logic        length_ok;
  logic [4:0]  granule_mask;

  logic [LW-1:0] table_lane;
  logic [4:0]    table_beat;
  logic [4:0]    list_beats;
  logic          table_lane_done;
  logic          tables_done;
  logic [LW-1:0] abort_lane;

  logic        first_chunk;
  logic        last_chunk;
  logic [6:0]  chunk_granules;
  logic        chunk_is_last;

  // Dealing
  logic [15:0]      words_left [LANES];
  logic [LANES-1:0] segment_good;
  logic [LW-1:0]    turn;
  logic [2:0]       word_position;

  // Input buffer writes
  logic [7:0]       write_pointer [LANES];
  logic [7:0]       visible_pointer [LANES];
  logic [LANES-1:0] room;
  logic [LANES-1:0] drained;
  logic [LANES-1:0] word_write;
  logic [63:0]      issue_data [LANES];

  // Header beat fields
  logic        beat_fields_ok;
  logic [LANES-1:0] beat_symbols_ok;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      beat_symbols_ok[l] = head[64 + 16*l +: 16] != 16'd0 && head[64 + 16*l +: 16] <= 16'd320;
    end
    beat_fields_ok = head[15:0] == MAGIC
                  && head[23:16] <= 8'd2
                  && head[31:24] == 8'(LANES)
                  && (&beat_symbols_ok);
  end

  // N / LANES. At four lanes this is a shift; otherwise a restoring
  // divider takes one quotient bit a cycle after the header beat.
  logic [REMAINDER_WIDTH-1:0] remainder;
  logic                       divide_done;

  if (DIVIDE) begin : g_divider
    logic [24:0] dividend;
    logic [22:0] quotient;
    logic [REMAINDER_WIDTH:0] partial;
    logic [4:0] divide_step;

    assign partial = {remainder, dividend[24]};
    assign divide_done = divide_step == 5'd24;

    always_ff @(posedge clk) begin
      if (state == STATE_HEADER) begin
        dividend <= head[56:32];
        remainder <= '0;
        divide_step <= '0;
      end else if (state == STATE_DIVIDE) begin
        dividend <= {dividend[23:0], 1'b0};
        divide_step <= divide_step + 5'd1;
        if (partial >= (REMAINDER_WIDTH + 1)'(LANES)) begin
          remainder <= REMAINDER_WIDTH'(partial - (REMAINDER_WIDTH + 1)'(LANES));
          quotient <= {quotient[21:0], 1'b1};
        end else begin
          remainder <= REMAINDER_WIDTH'(partial);
          quotient <= {quotient[21:0], 1'b0};
        end
      end
    end

    assign share = quotient;
  end else begin : g_shift
    assign share = length[22 + LANE_SHIFT:LANE_SHIFT];
    assign remainder = REMAINDER_WIDTH'(length[LANE_SHIFT - 1:0]);
    assign divide_done = 1'b1;
  end

  // A lane must hold whole blocks and the tensor whole beats.
  always_comb begin
    case (format)
      FORMAT_BF16: granule_mask = 5'h0F;
      FORMAT_FP8:  granule_mask = 5'h07;
      default:     granule_mask = 5'h00;
    endcase
  end

  assign length_ok = length != '0
                  && (length[31:24] == '0 || length == 32'h0100_0000)
                  && remainder == '0
                  && length[1:0] == 2'b00
                  && (share[4:0] & granule_mask) == '0;
  assign header_ok = header_fields_ok && length_ok;

  // Tables
  assign list_beats = 5'((10'(symbols[table_lane]) + 10'd15) >> 4);
  assign table_lane_done = table_beat == list_beats;
  assign tables_done = table_lane_done && table_lane == LW'(LANES - 1);

  // Chunks
  assign chunk_granules = (share_left > 23'd64) ? 7'd64 : share_left[6:0];
  assign chunk_is_last = share_left <= 23'd64;

  // Input buffer room and drain
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [7:0] used;
      used = write_pointer[l] - ib_rd_ptr[8*l +: 8];
      room[l] = used < 8'd128;
      drained[l] = visible_pointer[l] == ib_rd_ptr[8*l +: 8] && write_pointer[l] == visible_pointer[l];
    end
  end

  // Chunk header words
  logic [LANES-1:0] chunk_good;
  logic [LANES-1:0] chunk_empty;
  logic [63:0]      descriptor [LANES];
  logic [63:0]      abort_descriptor;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [15:0] words;
      logic [15:0] tokens;
      logic [15:0] granules;
      words = head[64*l +: 16];
      tokens = head[64*l + 16 +: 16];
      granules = head[64*l + 32 +: 16];
      chunk_good[l] = words != '0 && words <= 16'd96
                   && tokens != '0 && tokens <= 16'd512
                   && granules == {9'd0, chunk_granules};
      chunk_empty[l] = words == '0;
      descriptor[l] = '0;
      descriptor[l][6:0] = chunk_good[l] ? words[6:0] : 7'd0;
      descriptor[l][16:7] = chunk_good[l] ? tokens[9:0] : 10'd0;
      descriptor[l][23:17] = chunk_granules;
      descriptor[l][24] = first_chunk;
      descriptor[l][25] = chunk_is_last;
      descriptor[l][27:26] = format;
      descriptor[l][28] = !chunk_good[l];
      descriptor[l][54:32] = share;
    end
    abort_descriptor = '0;
    abort_descriptor[24] = first_chunk;
    abort_descriptor[25] = 1'b1;
    abort_descriptor[27:26] = format;
    abort_descriptor[29] = 1'b1;
    abort_descriptor[54:32] = share;
  end

  // Dealing: one round of the turn a cycle, each lane with words left
  // taking the next word of the beat.
  logic [LANES-1:0] deal;
  logic [1:0]       deal_word [LANES];
  logic [2:0]       deal_count;
  logic [LW-1:0]    deal_turn;
  logic [LANES-1:0] deal_active;
  logic             deal_stall;
  logic             chunk_words_done;
  logic             beat_done;
  logic [LANES-1:0] pad_open;
  logic [LANES-1:0] pad_finished;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      deal_active[l] = words_left[l] != '0;
      deal[l] = 1'b0;
      deal_word[l] = '0;
    end
    deal_count = '0;
    deal_turn = turn;
    for (int r = 0; r < LANES; r++) begin
      logic [LW-1:0] l;
      l = LW'((int'(turn) + r) % LANES);
      if (deal_active[l] && (3'(word_position) + deal_count) < 3'd4) begin
        deal[l] = 1'b1;
        deal_word[l] = 2'(word_position + deal_count);
        deal_count = deal_count + 3'd1;
        deal_turn = LW'((int'(l) + 1) % LANES);
      end
    end
    deal_stall = |(deal & segment_good & ~room);
    chunk_words_done = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      if (words_left[l] != 16'(deal[l])) begin
        chunk_words_done = 1'b0;
      end
    end
    beat_done = chunk_words_done || (word_position + deal_count) == 3'd4;
  end

  // Segments to complete with zero words after an early tlast
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (state == STATE_CHUNK) begin
        pad_open[l] = chunk_good[l];
      end else begin
        pad_open[l] = segment_good[l] && words_left[l] != 16'(deal[l]);
      end
      pad_finished[l] = !segment_good[l] || words_left[l] == '0
                     || (words_left[l] == 16'd1 && room[l]);
    end
  end

  // Control

  logic hdr_free;
  logic load_table;
  logic load_abort;
  logic early;
  logic late;

  assign hdr_free = !hdr_valid || hdr_ready;

  always_comb begin
    state_next = state;
    pop = 1'b0;
    word_write = '0;
    for (int l = 0; l < LANES; l++) begin
      issue_data[l] = '0;
    end
    load_table = 1'b0;
    load_abort = 1'b0;
    early = 1'b0;
    late = 1'b0;

    case (state)
      STATE_HEADER: begin
        if (head_valid) begin
          pop = 1'b1;
          state_next = DIVIDE ? STATE_DIVIDE : STATE_CHECK;
        end
      end

      STATE_DIVIDE: begin
        if (divide_done) begin
          state_next = STATE_CHECK;
        end
      end

      STATE_CHECK: begin
        if (!header_ok) begin
          state_next = header_tlast ? STATE_HEADER : STATE_DROP;
        end else if (header_tlast) begin
          early = 1'b1;
          state_next = STATE_LOADER_ABORT;
        end else begin
          state_next = STATE_TABLE;
        end
      end

      STATE_TABLE: begin
        if (head_valid && hdr_free) begin
          pop = 1'b1;
          load_table = 1'b1;
          if (head_last) begin
            early = 1'b1;
            state_next = tables_done ? STATE_ABORT : STATE_LOADER_ABORT;
          end else if (tables_done) begin
            state_next = STATE_CHUNK;
          end
        end
      end

      STATE_LOADER_ABORT: begin
        if (hdr_free) begin
          load_abort = 1'b1;
          state_next = STATE_ABORT;
        end
      end

      STATE_CHUNK: begin
        if (head_valid && (&room)) begin
          pop = 1'b1;
          word_write = '1;
          for (int l = 0; l < LANES; l++) begin
            issue_data[l] = descriptor[l];
          end
          if (&chunk_empty) begin
            if (chunk_is_last) begin
              if (head_last) begin
                state_next = STATE_HEADER;
              end else begin
                late = 1'b1;
                state_next = STATE_DROP;
              end
            end else if (head_last) begin
              early = 1'b1;
              state_next = STATE_ABORT;
            end
          end else if (head_last) begin
            early = 1'b1;
            state_next = STATE_PAD;
          end else begin
            state_next = STATE_DATA;
          end
        end
      end

      STATE_DATA: begin
        if (head_valid && !deal_stall) begin
          word_write = deal & segment_good;
          for (int l = 0; l < LANES; l++) begin
            issue_data[l] = head[64*deal_word[l] +: 64];
          end
          if (beat_done) begin
            pop = 1'b1;
            if (chunk_words_done) begin
              if (last_chunk) begin
                if (head_last) begin
                    state_next = STATE_HEADER;
                end else begin
                  late = 1'b1;
                  state_next = STATE_DROP;
                end
              end else if (head_last) begin
                early = 1'b1;
                state_next = STATE_ABORT;
              end else begin
                state_next = STATE_CHUNK;
              end
            end else if (head_last) begin
              early = 1'b1;
              state_next = STATE_PAD;
            end
          end
        end
      end

      STATE_PAD: begin
        for (int l = 0; l < LANES; l++) begin
          word_write[l] = segment_good[l] && deal_active[l] && room[l];
        end
        if (&pad_finished) begin
          state_next = last_chunk ? STATE_WAIT : STATE_ABORT;
        end
      end

      STATE_ABORT: begin
        if (&room) begin
          word_write = '1;
          for (int l = 0; l < LANES; l++) begin
            issue_data[l] = abort_descriptor;
          end
          state_next = STATE_WAIT;
        end
      end

      STATE_WAIT: begin
        if (&drained) begin
          state_next = STATE_HEADER;
        end
      end

      STATE_DROP: begin
        if (head_valid) begin
          pop = 1'b1;
          if (head_last) begin
            state_next = STATE_HEADER;
          end
        end
      end

      default: begin
        state_next = STATE_HEADER;
      end
    endcase
  end

  // Each tensor ends with its tlast beat, so a return to the header state
  // means that beat has been dealt with.
  assign resolve = state != STATE_HEADER && state_next == STATE_HEADER;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_HEADER;
      format <= '0;
      length <= '0;
      header_fields_ok <= 1'b0;
      header_tlast <= 1'b0;
      table_lane <= '0;
      table_beat <= '0;
      abort_lane <= '0;
      share_left <= '0;
      first_chunk <= 1'b0;
      last_chunk <= 1'b0;
      turn <= '0;
      word_position <= '0;
      segment_good <= '0;
      for (int l = 0; l < LANES; l++) begin
        symbols[l] <= '0;
        words_left[l] <= '0;
      end
      ev_header <= 1'b0;
      ev_early <= 1'b0;
      ev_late <= 1'b0;
    end else begin
      state <= state_next;
      ev_header <= state == STATE_CHECK && !header_ok;
      ev_early <= early;
      ev_late <= late;

      if (state == STATE_HEADER && head_valid) begin
        format <= head[17:16];
        length <= head[63:32];
        header_fields_ok <= beat_fields_ok;
        header_tlast <= head_last;
        for (int l = 0; l < LANES; l++) begin
          symbols[l] <= head[64 + 16*l +: 9];
        end
      end

      if (state == STATE_CHECK) begin
        table_lane <= '0;
        table_beat <= '0;
        abort_lane <= '0;
        share_left <= share;
        first_chunk <= 1'b1;
      end

      if (load_table) begin
        if (table_lane_done) begin
          table_beat <= '0;
          table_lane <= table_lane + 1'b1;
          abort_lane <= table_lane + 1'b1;
        end else begin
          table_beat <= table_beat + 5'd1;
        end
      end

      if (state == STATE_CHUNK && pop) begin
        share_left <= share_left - {16'd0, chunk_granules};
        first_chunk <= 1'b0;
        last_chunk <= chunk_is_last;
        turn <= '0;
        word_position <= '0;
        segment_good <= chunk_good;
        for (int l = 0; l < LANES; l++) begin
          words_left[l] <= head[64*l +: 16];
        end
      end

      if (state == STATE_DATA && head_valid && !deal_stall) begin
        turn <= deal_turn;
        word_position <= beat_done ? 3'd0 : word_position + deal_count;
        for (int l = 0; l < LANES; l++) begin
          words_left[l] <= words_left[l] - 16'(deal[l]);
        end
      end

      if (state == STATE_PAD) begin
        for (int l = 0; l < LANES; l++) begin
          if (!segment_good[l]) begin
            words_left[l] <= '0;
          end else if (word_write[l]) begin
            words_left[l] <= words_left[l] - 16'd1;
          end
        end
      end
    end
  end

  // Loader port

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_valid <= 1'b0;
      hdr_kind <= '0;
      hdr_lane <= '0;
      hdr_nsym <= '0;
      hdr_last <= 1'b0;
    end else begin
      if (load_table) begin
        hdr_valid <= 1'b1;
        hdr_kind <= (table_beat == '0) ? KIND_COUNTS : KIND_LIST;
        hdr_lane <= 2'(table_lane);
        hdr_nsym <= symbols[table_lane];
        hdr_last <= table_beat != '0 && table_lane_done;
      end else if (load_abort) begin
        hdr_valid <= 1'b1;
        hdr_kind <= KIND_ABORT;
        hdr_lane <= 2'(abort_lane);
        hdr_nsym <= symbols[abort_lane];
        hdr_last <= 1'b0;
      end else if (hdr_ready) begin
        hdr_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_table) begin
      hdr_data <= head;
    end
  end

  // Input buffer writes. The pointer shown to a lane moves one cycle after
  // the write is issued, once the word is in the memory.

  always_ff @(posedge clk) begin
    if (rst) begin
      ib_wr_en <= '0;
      pad_valid <= '0;
      for (int l = 0; l < LANES; l++) begin
        write_pointer[l] <= '0;
        visible_pointer[l] <= '0;
        pad_start[8*l +: 8] <= '0;
      end
    end else begin
      ib_wr_en <= word_write;
      for (int l = 0; l < LANES; l++) begin
        if (word_write[l]) begin
          write_pointer[l] <= write_pointer[l] + 8'd1;
        end
        visible_pointer[l] <= write_pointer[l];
        if (state != STATE_PAD && state_next == STATE_PAD && pad_open[l]) begin
          pad_valid[l] <= 1'b1;
          pad_start[8*l +: 8] <= write_pointer[l] + 8'(word_write[l]);
        end else if (state == STATE_WAIT && state_next == STATE_HEADER) begin
          pad_valid[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (word_write[l]) begin
        ib_wr_addr[7*l +: 7] <= write_pointer[l][6:0];
        ib_wr_data[64*l +: 64] <= issue_data[l];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      ib_wr_ptr[8*l +: 8] = visible_pointer[l];
    end
  end

  assign busy = state != STATE_HEADER || head_valid || hdr_valid || (|ib_wr_en);

endmodule
