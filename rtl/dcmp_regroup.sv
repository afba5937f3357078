// Regrouper of one lane.
// It reads the output buffer that the expander has handed over, one granule
// a cycle. INT8 granules pass as read. For BF16 and FP8 the reads alternate
// between the exponent granule p and the sign and mantissa granule h + p of
// a block, and each such pair leaves as two output granules of whole
// elements. A read is issued only when the small output queue is sure to
// have room for what it produces, which keeps the rate at one a cycle.
module dcmp_regroup (
  input  logic        clk,
  input  logic        rst,

  input  logic        full_valid,
  input  logic [7:0]  full_count,
  input  logic [1:0]  full_format,
  input  logic        full_last,
  output logic        full_release,
  output logic        rd_en,
  output logic [6:0]  rd_addr,
  input  logic [63:0] rd_data,

  output logic        gr_valid,
  input  logic        gr_ready,
  output logic [63:0] gr_data,
  output logic        gr_last,

  output logic        busy
);

  localparam logic [1:0] FORMAT_BF16 = 2'd1;
  localparam logic [1:0] FORMAT_FP8 = 2'd2;
  localparam int QUEUE_DEPTH = 3;

  // Buffer being read
  logic       active;
  logic [7:0] index;
  logic [7:0] count;
  logic [1:0] format;
  logic       last;
  logic       start;
  logic [7:0] read_index;
  logic [7:0] read_count;
  logic [1:0] read_format;
  logic       read_last;
  logic       read_paired;
  logic       read_final;
  logic [1:0] read_outputs;

  // Data returning from the buffer
  logic       arrive_valid;
  logic       arrive_paired;
  logic       arrive_second;
  logic       arrive_bf16;
  logic       arrive_last;
  logic [63:0] exponent;
  logic [31:0] sign_mantissa_high;
  logic       odd_pending;
  logic       odd_bf16;
  logic       odd_last;
  logic [1:0] pending_outputs;

  // Output queue, entry 0 is the head
  logic [64:0] queue [QUEUE_DEPTH];
  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;
  logic        pop;
  logic        produce;
  logic [64:0] produced;

  // Join exponent and sign-mantissa halves into four BF16 or eight FP8
  // elements.
  function automatic logic [63:0] join_elements(input logic [31:0] exp_half,
                                                input logic [31:0] sm_half,
                                                input logic bf16);
    logic [63:0] result;
    if (bf16) begin
      for (int e = 0; e < 4; e++) begin
        result[16*e +: 16] = {sm_half[8*e + 7], exp_half[8*e +: 8], sm_half[8*e +: 7]};
      end
    end else begin
      for (int e = 0; e < 8; e++) begin
        result[8*e +: 8] = {sm_half[4*e + 3], exp_half[4*e +: 4], sm_half[4*e +: 3]};
      end
    end
    return result;
  endfunction

  // Read side
  assign start = !active && full_valid && !full_release;
  assign read_index = active ? index : 8'd0;
  assign read_count = active ? count : full_count;
  assign read_format = active ? format : full_format;
  assign read_last = active ? last : full_last;
  assign read_paired = (read_format == FORMAT_BF16) || (read_format == FORMAT_FP8);
  assign read_final = (read_index + 8'd1) == read_count;

  // Outputs a read will produce: one for INT8, none for an exponent
  // granule and two for a sign-mantissa granule.
  always_comb begin
    if (!read_paired) begin
      read_outputs = 2'd1;
    end else if (read_index[0]) begin
      read_outputs = 2'd2;
    end else begin
      read_outputs = 2'd0;
    end
  end

  always_comb begin
    pending_outputs = {1'b0, odd_pending};
    if (arrive_valid) begin
      if (!arrive_paired) begin
        pending_outputs = pending_outputs + 2'd1;
      end else if (arrive_second) begin
        pending_outputs = pending_outputs + 2'd2;
      end
    end
  end

  assign pop = gr_valid && gr_ready;
  assign rd_en = (active || start)
              && (3'(queue_count) + 3'(pending_outputs) + 3'(read_outputs) - 3'(pop) <= 3'(QUEUE_DEPTH));

  always_comb begin
    if (read_format == FORMAT_BF16) begin
      rd_addr = {read_index[6:4], read_index[0], read_index[3:1]};
    end else if (read_format == FORMAT_FP8) begin
      rd_addr = {read_index[6:3], read_index[0], read_index[2:1]};
    end else begin
      rd_addr = read_index[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      index <= '0;
      count <= '0;
      format <= '0;
      last <= 1'b0;
      full_release <= 1'b0;
    end else begin
      full_release <= rd_en && read_final;
      if (start) begin
        count <= full_count;
        format <= full_format;
        last <= full_last;
      end
      if (rd_en) begin
        active <= !read_final;
        index <= read_index + 8'd1;
      end else if (start) begin
        active <= 1'b1;
        index <= 8'd0;
      end
    end
  end

  // Returning data
  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_valid <= 1'b0;
      arrive_paired <= 1'b0;
      arrive_second <= 1'b0;
      arrive_bf16 <= 1'b0;
      arrive_last <= 1'b0;
      odd_pending <= 1'b0;
      odd_bf16 <= 1'b0;
      odd_last <= 1'b0;
    end else begin
      arrive_valid <= rd_en;
      arrive_paired <= read_paired;
      arrive_second <= read_index[0];
      arrive_bf16 <= read_format == FORMAT_BF16;
      arrive_last <= read_final && read_last;
      odd_pending <= arrive_valid && arrive_paired && arrive_second;
      odd_bf16 <= arrive_bf16;
      odd_last <= arrive_last;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_valid && arrive_paired) begin
      if (arrive_second) begin
        sign_mantissa_high <= rd_data[63:32];
      end else begin
        exponent <= rd_data;
      end
    end
  end

  // The odd half of a pair leaves the cycle after the even half.
  always_comb begin
    produce = 1'b0;
    produced = '0;
    if (odd_pending) begin
      produce = 1'b1;
      produced = {odd_last, join_elements(exponent[63:32], sign_mantissa_high, odd_bf16)};
    end else if (arrive_valid && !arrive_paired) begin
      produce = 1'b1;
      produced = {arrive_last, rd_data};
    end else if (arrive_valid && arrive_second) begin
      produce = 1'b1;
      produced = {1'b0, join_elements(exponent[31:0], rd_data[31:0], arrive_bf16)};
    end
  end

  // Output queue
  assign queue_count_next = queue_count + 2'(produce) - 2'(pop);

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (pop && (i + 1) < int'(queue_count)) begin
        queue[i] <= queue[i + 1];
      end else if (produce && i == int'(queue_count) - int'(pop)) begin
        queue[i] <= produced;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      gr_valid <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      gr_valid <= queue_count_next != '0;
    end
  end

  assign gr_data = queue[0][63:0];
  assign gr_last = queue[0][64];

  assign busy = active || full_release || arrive_valid || odd_pending || gr_valid;

endmodule
