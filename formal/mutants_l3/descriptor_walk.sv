// Ingress and lane 0: every word that the lane reads as a descriptor was written as one
module descriptor_walk (
  input logic          clk,
  input logic          rst,

  input logic [255:0]  s_tdata,
  input logic          s_tvalid,
  input logic          s_tlast,
  input logic          hdr_ready,
  input logic [15:0]   other_rd_ptr,

  input logic          scan_en,
  input logic [63:0]   read_noise,
  input logic          tab_active,
  input logic [89:0]   tab_limit,
  input logic [107:0]  tab_offset,
  input logic          tab_bad,
  input logic          tab_hold,
  input logic          tab_stall,
  input logic [8:0]    symbol0,
  input logic [8:0]    symbol1,
  input logic          tok_credit
);

  localparam logic [3:0] STATE_CHUNK = 4'd5;
  localparam logic [3:0] STATE_DATA = 4'd6;
  localparam logic [3:0] STATE_PAD = 4'd7;
  localparam logic [3:0] STATE_ABORT = 4'd8;
  localparam logic [2:0] READ_DESC = 3'd2;

  // Ingress with three lanes. Lanes 1 and 2 release their words at will.
  logic [2:0]   ib_wr_en;
  logic [20:0]  ib_wr_addr;
  logic [191:0] ib_wr_data;
  logic [23:0]  ib_wr_ptr;
  logic [7:0]   lane_rd_ptr;
  logic [2:0]   pad_valid;
  logic [23:0]  pad_start;

  dcmp_ingress #(
    .LANES (3)
  ) u_ingress (
    .clk        (clk),
    .rst        (rst),
    .s_tdata    (s_tdata),
    .s_tvalid   (s_tvalid),
    .s_tready   (),
    .s_tlast    (s_tlast),
    .hdr_valid  (),
    .hdr_ready  (hdr_ready),
    .hdr_kind   (),
    .hdr_lane   (),
    .hdr_nsym   (),
    .hdr_last   (),
    .hdr_data   (),
    .ib_wr_en   (ib_wr_en),
    .ib_wr_addr (ib_wr_addr),
    .ib_wr_data (ib_wr_data),
    .ib_wr_ptr  (ib_wr_ptr),
    .ib_rd_ptr  ({other_rd_ptr, lane_rd_ptr}),
    .pad_valid  (pad_valid),
    .pad_start  (pad_start),
    .ev_header  (),
    .ev_early   (),
    .ev_late    (),
    .busy       ()
  );

  // Lane 0's input buffer, reduced to the word count (bits 6:0) and the low
  // granule bits (18:17) of each word, with a flag for the words written as
  // descriptors. The other bits of a read are free.
  logic [6:0] word_count [128];
  logic [1:0] granule_bits [128];
  logic       is_descriptor [128];
  logic       descriptor_write;

  always_ff @(posedge clk) begin
    descriptor_write <= !rst && u_ingress.word_write[0]
                     && (u_ingress.state == STATE_CHUNK || u_ingress.state == STATE_ABORT);
    if (ib_wr_en[0]) begin
      word_count[ib_wr_addr[6:0]] <= ib_wr_data[6:0];
      granule_bits[ib_wr_addr[6:0]] <= ib_wr_data[18:17];
      is_descriptor[ib_wr_addr[6:0]] <= descriptor_write;
    end
  end

  logic        ib_rd_en;
  logic [6:0]  ib_rd_addr;
  logic [6:0]  read_count;
  logic [1:0]  read_granules;
  logic        read_descriptor;
  logic [63:0] ib_rd_data;

  always_ff @(posedge clk) begin
    if (ib_rd_en) begin
      read_count <= word_count[ib_rd_addr];
      read_granules <= granule_bits[ib_rd_addr];
      read_descriptor <= is_descriptor[ib_rd_addr];
    end
  end

  always_comb begin
    ib_rd_data = read_noise;
    ib_rd_data[6:0] = read_count;
    ib_rd_data[18:17] = read_granules;
  end

  dcmp_decode_lane u_lane (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .ib_rd_en       (ib_rd_en),
    .ib_rd_addr     (ib_rd_addr),
    .ib_rd_data     (ib_rd_data),
    .ib_wr_ptr      (ib_wr_ptr[7:0]),
    .ib_rd_ptr      (lane_rd_ptr),
    .pad_valid      (pad_valid[0]),
    .pad_start      (pad_start[7:0]),
    .tab_active     (tab_active),
    .tab_limit      (tab_limit),
    .tab_offset     (tab_offset),
    .tab_bad        (tab_bad),
    .tab_hold       (tab_hold),
    .tab_stall      (tab_stall),
    .tab_flip       (),
    .lane_idle      (),
    .pair_valid     (),
    .pair_half      (),
    .pair_two       (),
    .pair_index0    (),
    .pair_index1    (),
    .symbol0        (symbol0),
    .symbol1        (symbol1),
    .tok_valid      (),
    .tok_fill       (),
    .tok_kind0      (),
    .tok_val0       (),
    .tok_kind1      (),
    .tok_val1       (),
    .tok_fill_bytes (),
    .tok_format     (),
    .tok_end        (),
    .tok_credit     (tok_credit),
    .ev_chunk       (),
    .ev_code        (),
    .ev_overrun     (),
    .ev_short       (),
    .ev_words       (),
    .lane_tokens    (),
    .lane_decoding  (),
    .lane_busy      ()
  );

  // Start of the next record, as the ingress will write it
  logic [7:0] next_record;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_record <= '0;
    end else if (u_ingress.word_write[0]
                 && (u_ingress.state == STATE_CHUNK || u_ingress.state == STATE_ABORT)) begin
      next_record <= u_ingress.write_pointer[0] + 8'd1 + 8'(u_ingress.issue_data[0][6:0]);
    end
  end

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // Assumed from the proof ingress_counts: the descriptors that the ingress
  // issues have bits 18:17 clear.
  always_comb begin
    if (first) begin
      assume (rst);
    end
    if (u_ingress.word_write[0]
        && (u_ingress.state == STATE_CHUNK || u_ingress.state == STATE_ABORT)) begin
      assume (u_ingress.issue_data[0][18:17] == 2'b00);
    end
  end

  // Pointers, as distances from the lane's release pointer
  logic [7:0] release_ptr;
  logic [7:0] write_pointer;
  logic [7:0] visible;
  logic [7:0] desc_addr;
  logic [7:0] to_write;
  logic [7:0] to_visible;
  logic [7:0] to_desc;
  logic [7:0] to_next;
  logic [7:0] to_target;
  logic       in_segment;
  logic [7:0] record_in_memory;

  assign release_ptr = u_lane.release_ptr;
  assign write_pointer = u_ingress.write_pointer[0];
  assign visible = u_ingress.visible_pointer[0];
  assign desc_addr = u_lane.desc_addr;
  assign to_write = write_pointer - release_ptr;
  assign to_visible = visible - release_ptr;
  assign to_desc = desc_addr - release_ptr;
  assign to_next = next_record - release_ptr;
  assign to_target = u_lane.release_target - release_ptr;
  // The record that the last descriptor in the buffer points to. While a
  // descriptor's write is pending, that is the word being written.
  assign record_in_memory = (ib_wr_en[0] && descriptor_write) ? visible : next_record;
  assign in_segment = (u_ingress.state == STATE_DATA || u_ingress.state == STATE_PAD)
                   && u_ingress.segment_good[0];

  // Guarantee: a descriptor is read only from a descriptor word, whose low
  // granule bits are clear
  always_comb begin
    if (!first && u_lane.read_dest == READ_DESC) begin
      assert (read_descriptor);
      assert (read_granules == 2'b00);
    end
  end

  // The ingress: writes trail the write pointer by one cycle, stay within
  // 128 words of the release pointer, and fill the open segment up to the
  // next record. No word is read at the edge that writes it.
  always_comb begin
    if (!first) begin
      assert (visible + 8'(ib_wr_en[0]) == write_pointer);
      assert (to_write <= 8'd128);
      assert (to_visible <= to_write);
      if (ib_wr_en[0]) begin
        assert (ib_wr_addr[6:0] == visible[6:0]);
        assert (!(ib_rd_en && ib_rd_addr == ib_wr_addr[6:0]));
      end
      if (in_segment) begin
        assert (u_ingress.words_left[0] <= 16'd96);
        assert (next_record == write_pointer + 8'(u_ingress.words_left[0]));
      end else begin
        assert (next_record == write_pointer);
      end
      if (descriptor_write) begin
        assert (ib_wr_data[18:17] == 2'b00);
      end
    end
  end

  // The lane: its descriptor address is a record start, the words it holds
  // lie between its release target and that address, and every descriptor
  // from there on names the next record.
  always_comb begin
    if (!first) begin
      assert (to_desc <= to_next);
      assert (to_next <= to_write + 8'd96);
      if (to_desc < to_visible) begin
        assert (is_descriptor[desc_addr[6:0]]);
        assert (granule_bits[desc_addr[6:0]] == 2'b00);
      end else begin
        assert (desc_addr == record_in_memory);
      end
      assert (to_target <= to_desc);
      if (u_lane.seg_active) begin
        assert (u_lane.cur_end == desc_addr);
        assert (u_lane.release_target + 8'(u_lane.words_left) == u_lane.cur_end);
      end
      if (u_lane.desc_valid) begin
        assert (to_desc < to_visible);
        assert (u_lane.desc_words == word_count[desc_addr[6:0]]);
        assert (!u_lane.desc_good || u_lane.desc_words != 7'd0);
      end
      if (u_lane.read_dest == READ_DESC) begin
        assert (!u_lane.desc_valid);
        assert (to_desc < to_visible);
        assert (read_count == word_count[desc_addr[6:0]]);
      end
    end
  end

  always_comb begin
    if (!first) begin
      for (int i = 0; i < 128; i++) begin
        logic [7:0] to_word;
        logic [7:0] follow;
        logic [7:0] to_follow;
        to_word = 8'(7'(7'(i) - release_ptr[6:0]));
        follow = release_ptr + to_word + 8'd1 + 8'(word_count[i]);
        to_follow = follow - release_ptr;
        if (to_word >= to_desc && to_word < to_visible && is_descriptor[i]) begin
          assert (granule_bits[i] == 2'b00);
          assert (to_follow <= to_next);
          if (to_follow < to_visible) begin
            assert (is_descriptor[follow[6:0]]);
          end else begin
            assert (follow == record_in_memory);
          end
        end
      end
    end
  end

endmodule
