// Zero-run expander and granule packer of one lane.
// Token entries wait in an 8-entry queue that returns credits to the lane.
// Each cycle we emit up to eight bytes: the zeros left from earlier runs,
// then the head entry's token pair when it fits, so a pair leaves in one
// cycle unless the eight-byte limit holds it. Granules fill two output
// buffers in turn, and a full buffer or the end of the lane's share hands
// one to the regrouper.
module dcmp_expander (
  input  logic        clk,
  input  logic        rst,

  input  logic        tok_valid,
  input  logic        tok_fill,
  input  logic [1:0]  tok_kind0,
  input  logic [7:0]  tok_val0,
  input  logic [1:0]  tok_kind1,
  input  logic [7:0]  tok_val1,
  input  logic [25:0] tok_fill_bytes,
  input  logic [1:0]  tok_format,
  input  logic        tok_end,
  output logic        tok_credit,

  output logic        ob0_en,
  output logic        ob0_we,
  output logic [6:0]  ob0_addr,
  output logic [63:0] ob0_wr_data,
  input  logic [63:0] ob0_rd_data,
  output logic        ob1_en,
  output logic        ob1_we,
  output logic [6:0]  ob1_addr,
  output logic [63:0] ob1_wr_data,
  input  logic [63:0] ob1_rd_data,

  output logic        full_valid,
  output logic [7:0]  full_count,
  output logic [1:0]  full_format,
  output logic        full_last,
  input  logic        full_release,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,

  output logic        busy
);

  localparam logic [1:0] KIND_LITERAL = 2'd1;
  localparam logic [1:0] KIND_RUN = 2'd2;

  // Token queue. An entry holds {end, format, fill, payload}, where the
  // payload is the fill length or {kind1, val1, kind0, val0}.
  logic [29:0] entry [8];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  entry_count;

  logic        head_valid;
  logic        head_end;
  logic [1:0]  head_format;
  logic        head_fill;
  logic [25:0] head_payload;
  logic [1:0]  head_kind0;
  logic [7:0]  head_val0;
  logic [1:0]  head_kind1;
  logic [7:0]  head_val1;

  // Emitter state
  logic [26:0] zeros;
  logic        position;
  logic        end_pending;
  logic [1:0]  format;

  // Current item of the head entry
  logic        item_present;
  logic        item_zero;
  logic [25:0] item_length;
  logic [7:0]  item_value;

  // Bytes of the items left in the head entry
  logic [6:0]  length0;
  logic [6:0]  length1;
  logic [7:0]  rest_bytes;
  logic        rest_small;
  logic [4:0]  fit_bytes;

  // Plan for this cycle
  logic        zeros_first;
  logic [2:0]  lead;
  logic        fit;
  logic        spill;
  logic        take_first;
  logic        take_second;
  logic        drop_empty;
  logic        add_first;
  logic [26:0] run_bytes;
  logic [26:0] zeros_base;
  logic [26:0] zeros_added;
  logic [26:0] zeros_next;
  logic        no_leftover;
  logic [3:0]  emit_count;
  logic        literal_a;
  logic        literal_b;
  logic [15:0] emit_literals;
  logic [2:0]  emit_at;
  logic        pop_head;
  logic        end_now;
  logic        uses_head;

  // Packer
  logic [55:0]  partial;
  logic [2:0]   offset;
  logic [2:0]   literal_position;
  logic [63:0]  emitted;
  logic [63:0]  merged;
  logic [4:0]   total;
  logic         granule_out;

  // Buffer control
  logic        write_select;
  logic [7:0]  write_count;
  logic        closed;
  logic [7:0]  closed_count;
  logic [1:0]  closed_format;
  logic        closed_last;
  logic        decided;
  logic        decided_now;
  logic        last_now;
  logic        handover;
  logic        write_open;
  logic        stall;
  logic        advance;
  logic [7:0]  write_base;
  logic [7:0]  write_count_after;
  logic        close_now;

  // Write stage
  logic        store_valid;
  logic [6:0]  store_address;
  logic [63:0] store_data;
  logic        read_select;

  // Token queue
  always_ff @(posedge clk) begin
    if (tok_valid) begin
      entry[write_pointer] <= {tok_end, tok_format, tok_fill,
                               tok_fill ? tok_fill_bytes : {6'd0, tok_kind1, tok_val1, tok_kind0, tok_val0}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      entry_count <= '0;
      tok_credit <= 1'b0;
    end else begin
      if (tok_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (advance && pop_head) begin
        read_pointer <= read_pointer + 3'd1;
      end
      entry_count <= entry_count + 4'(tok_valid) - 4'(advance && pop_head);
      tok_credit <= advance && pop_head;
    end
  end

  assign head_valid = entry_count != '0;
  assign {head_end, head_format, head_fill, head_payload} = entry[read_pointer];
  assign {head_kind1, head_val1, head_kind0, head_val0} = head_payload[19:0];

  // Current item of the head entry
  always_comb begin
    if (!position) begin
      item_present = head_valid && (head_fill || head_kind0 != '0);
      item_zero = head_fill || head_kind0 == KIND_RUN;
      item_value = head_val0;
    end else begin
      item_present = head_valid && !head_fill && head_kind1 != '0;
      item_zero = head_kind1 == KIND_RUN;
      item_value = head_val1;
    end
    if (head_fill) begin
      item_length = head_payload;
    end else begin
      item_length = {20'd0, item_value[5:0]} + 26'd1;
    end
  end

  // A literal is one byte and a run item is 1 to 64 zeros.
  always_comb begin
    length0 = (head_kind0 == KIND_RUN) ? {1'b0, head_val0[5:0]} + 7'd1 : 7'(head_kind0 == KIND_LITERAL);
    length1 = (head_kind1 == KIND_RUN) ? {1'b0, head_val1[5:0]} + 7'd1 : 7'(head_kind1 == KIND_LITERAL);
    if (head_fill) begin
      rest_bytes = {4'd0, head_payload[3:0]};
      rest_small = head_payload <= 26'd8;
    end else begin
      rest_bytes = position ? {1'b0, length1} : {1'b0, length0} + {1'b0, length1};
      rest_small = rest_bytes <= 8'd8;
    end
  end

  // Plan. Zeros left from earlier items go first. Once fewer than 8 are
  // left, they lead the cycle's bytes and the head entry's items follow, all
  // of them when they fit in the 8 bytes. Otherwise the cycle takes 8 bytes
  // and a run at the end of them leaves its rest in the zero count. While 8
  // to 15 zeros are left, the next zero item is added to the count ahead of
  // time, so back-to-back runs keep eight bytes a cycle.
  assign zeros_first = end_pending || zeros >= 27'd8;
  assign lead = zeros[2:0];
  assign fit_bytes = {2'd0, lead} + {1'b0, rest_bytes[3:0]};
  assign fit = !zeros_first && item_present && rest_small && fit_bytes <= 5'd8;
  assign spill = !zeros_first && item_present && !fit;

  always_comb begin
    take_first = 1'b0;
    take_second = 1'b0;
    drop_empty = 1'b0;
    add_first = 1'b0;
    run_bytes = {1'b0, item_length};
    if (zeros_first) begin
      add_first = !end_pending && zeros < 27'd16 && item_present && item_zero;
      take_first = add_first;
    end else if (fit) begin
      take_first = 1'b1;
      take_second = !position && !head_fill && head_kind1 != '0;
    end else if (spill) begin
      take_first = 1'b1;
      if (!item_zero) begin
        // A literal, then its pair's run if it has one
        take_second = head_kind1 == KIND_RUN;
        run_bytes = take_second ? {20'd0, length1} + 27'd1 : 27'd1;
      end else if (!position && !head_fill && head_kind1 == KIND_RUN) begin
        take_second = 1'b1;
        run_bytes = {20'd0, length0} + {20'd0, length1};
      end
    end
    if (!end_pending && head_valid && !item_present) begin
      drop_empty = 1'b1;
    end
  end

  // Zeros left after this cycle's 8 bytes, from one adder in every case
  assign zeros_base = zeros_first ? zeros : {24'd0, lead};
  assign zeros_added = zeros_base + ((zeros_first && !add_first) ? 27'd0 : run_bytes) - 27'd8;
  assign zeros_next = ((zeros_first && zeros >= 27'd8) || spill) ? zeros_added : '0;

  assign uses_head = take_first || drop_empty;

  // The head entry leaves once it has no item left.
  assign pop_head = drop_empty
                 || (take_first && (take_second || position || head_fill || head_kind1 == '0));

  // A spill that empties the entry always leaves zeros behind.
  assign no_leftover = zeros_first ? zeros_next == '0 : !spill;

  always_comb begin
    end_now = 1'b0;
    if (end_pending) begin
      end_now = no_leftover;
    end else if (pop_head && head_end) begin
      end_now = no_leftover;
    end
  end

  // Bytes of the cycle: the leading zeros, then the items taken
  always_comb begin
    if (zeros_first) begin
      emit_count = (zeros >= 27'd8) ? 4'd8 : zeros[3:0];
    end else if (spill) begin
      emit_count = 4'd8;
    end else if (fit) begin
      emit_count = fit_bytes[3:0];
    end else begin
      emit_count = {1'b0, lead};
    end
  end

  // Literal bytes of the cycle. Two literals are always adjacent, and a
  // literal after a run in the same pair stands alone.
  assign literal_a = take_first && !zeros_first && !item_zero;
  assign literal_b = fit && take_second && head_kind1 == KIND_LITERAL;

  always_comb begin
    emit_literals = '0;
    emit_at = lead;
    if (literal_a) begin
      emit_literals = {literal_b ? head_val1 : 8'd0, item_value};
    end else if (literal_b) begin
      emit_literals = {8'd0, head_val1};
      emit_at = lead + length0[2:0];
    end
  end

  // Packer. Each byte goes straight to its place in the granule, and a
  // cycle that fills the granule puts its further bytes at the start of the
  // next one. Places at and above the offset hold nothing yet, so the last
  // byte of a granule is never held.
  assign literal_position = offset + emit_at;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      emitted[8*b +: 8] = ((literal_position == 3'(b)) ? emit_literals[7:0] : 8'd0)
                        | ((literal_position + 3'd1 == 3'(b)) ? emit_literals[15:8] : 8'd0);
    end
    merged[63:56] = emitted[63:56];
    for (int b = 0; b < 7; b++) begin
      merged[8*b +: 8] = (3'(b) >= offset) ? emitted[8*b +: 8] : partial[8*b +: 8];
    end
  end

  assign total = {2'd0, offset} + {1'b0, emit_count};
  assign granule_out = total >= 5'd8;

  // Buffer hand-over. A buffer closed at 128 granules waits until we know
  // whether the tensor ends with it, which the next plan tells.
  assign decided_now = decided || (closed && (emit_count != '0 || end_now));
  assign last_now = closed_last || (closed && !decided && end_now && emit_count == '0);
  assign handover = closed && decided_now && (!full_valid || full_release);
  assign write_open = !closed || handover;
  assign stall = granule_out && !write_open;
  assign advance = !stall;

  assign write_base = handover ? 8'd0 : write_count;
  assign write_count_after = write_base + 8'(granule_out);
  assign close_now = advance && write_count_after != '0
                  && (write_count_after == 8'd128 || end_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      zeros <= '0;
      position <= 1'b0;
      end_pending <= 1'b0;
      format <= '0;
      partial <= '0;
      offset <= '0;
    end else if (advance) begin
      zeros <= zeros_next;
      if (pop_head) begin
        position <= 1'b0;
      end else if (take_first) begin
        position <= 1'b1;
      end
      if (end_pending) begin
        end_pending <= !end_now;
      end else begin
        end_pending <= pop_head && head_end && !end_now;
      end
      if (uses_head) begin
        format <= head_format;
      end
      partial <= granule_out ? emitted[55:0] : merged[55:0];
      offset <= total[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= 1'b0;
      write_count <= '0;
      closed <= 1'b0;
      closed_count <= '0;
      closed_format <= '0;
      closed_last <= 1'b0;
      decided <= 1'b0;
      full_valid <= 1'b0;
      full_count <= '0;
      full_format <= '0;
      full_last <= 1'b0;
    end else begin
      if (handover) begin
        full_valid <= 1'b1;
        full_count <= closed_count;
        full_format <= closed_format;
        full_last <= last_now;
        write_select <= !write_select;
      end else if (full_release) begin
        full_valid <= 1'b0;
      end

      if (close_now) begin
        closed <= 1'b1;
        closed_count <= write_count_after;
        closed_format <= uses_head ? head_format : format;
        closed_last <= end_now;
        decided <= end_now;
        write_count <= '0;
      end else begin
        if (handover) begin
          closed <= 1'b0;
        end else if (closed) begin
          decided <= decided_now;
          closed_last <= last_now;
        end
        if (advance) begin
          write_count <= write_count_after;
        end
      end
    end
  end

  // Write stage
  always_ff @(posedge clk) begin
    if (rst) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= advance && granule_out;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && granule_out) begin
      store_address <= write_base[6:0];
      store_data <= merged;
    end
  end

  // Memory ports. The buffer being written is the write select, and the
  // regrouper only ever reads the other one.
  assign ob0_en = write_select ? rd_en : store_valid;
  assign ob0_we = !write_select && store_valid;
  assign ob0_addr = write_select ? rd_addr : store_address;
  assign ob0_wr_data = store_data;
  assign ob1_en = write_select ? store_valid : rd_en;
  assign ob1_we = write_select && store_valid;
  assign ob1_addr = write_select ? store_address : rd_addr;
  assign ob1_wr_data = store_data;

  always_ff @(posedge clk) begin
    if (rd_en) begin
      read_select <= !write_select;
    end
  end

  assign rd_data = read_select ? ob1_rd_data : ob0_rd_data;

  assign busy = head_valid || zeros != '0 || end_pending || offset != '0 || write_count != '0
             || store_valid || closed || full_valid;

endmodule
