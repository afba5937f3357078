// Table loader. It takes each lane's counts beat and symbol-list beats from
// the ingress and writes the lane's idle table half through its table port:
// a counts beat gives three code lengths a cycle (limit and index offset), a
// list beat gives four symbol-table words. The table checks run on the way,
// and the lane's last beat writes the half's bad flag. An abort entry marks
// its lane and every later lane of the tensor as loaded and bad.
module dcmp_loader #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,

  // ingress
  input  logic               hdr_valid,
  output logic               hdr_ready,
  input  logic [1:0]         hdr_kind,
  input  logic [1:0]         hdr_lane,
  input  logic [8:0]         hdr_nsym,
  input  logic               hdr_last,
  input  logic [255:0]       hdr_data,

  // table ports
  output logic [LANES-1:0]   ld_request,
  input  logic [LANES-1:0]   ld_grant,
  output logic               ld_table_we,
  output logic               ld_symbol_we,
  output logic               ld_done,
  output logic               ld_bad,
  output logic [6:0]         ld_addr,
  output logic [63:0]        ld_symbols,
  output logic [65:0]        ld_table,

  // status
  output logic [LANES-1:0]   ev_table,
  output logic               loader_busy
);

  localparam logic [1:0] KIND_COUNTS = 2'd1;
  localparam logic [1:0] KIND_LIST = 2'd2;
  localparam logic [1:0] KIND_ABORT = 2'd3;
  localparam logic [1:0] LAST_LANE = 2'(LANES - 1);

  logic [1:0]  step;
  logic [4:0]  beat;
  logic        own;
  logic [1:0]  own_lane;
  logic        abort_busy;
  logic [1:0]  abort_lane;
  logic [13:0] first_code;
  logic [11:0] base_index;
  logic        over;
  logic        count_bad;
  logic        sum_bad;
  logic        entry_bad;

  logic        table_beat;
  logic        counts_beat;
  logic        list_beat;
  logic        abort_entry;
  logic [1:0]  target;
  logic        granted;

  assign counts_beat = hdr_valid & (hdr_kind == KIND_COUNTS);
  assign list_beat = hdr_valid & (hdr_kind == KIND_LIST);
  assign abort_entry = hdr_valid & (hdr_kind == KIND_ABORT);
  assign table_beat = counts_beat | list_beat;
  assign target = abort_busy ? abort_lane : hdr_lane;

  always_comb begin
    ld_request = '0;
    for (int l = 0; l < LANES; l++) begin
      if ((table_beat & (hdr_lane == 2'(l))) | (own & (own_lane == 2'(l)))
          | (abort_busy & (abort_lane == 2'(l)))) begin
        ld_request[l] = 1'b1;
      end
    end
  end

  assign granted = ld_grant[target];

  // Three lengths of the counts beat a cycle
  logic [13:0] first_in;
  logic [11:0] base_in;
  logic [13:0] first_run [4];
  logic [11:0] base_run [4];
  logic [2:0]  over_step;
  logic [2:0]  count_step;

  assign first_in = (step == 2'd0) ? 14'd0 : first_code;
  assign base_in = (step == 2'd0) ? 12'd0 : base_index;

  always_comb begin
    first_run[0] = first_in;
    base_run[0] = base_in;
    ld_table = '0;
    for (int slot = 0; slot < 3; slot++) begin
      logic [15:0] count;
      logic [16:0] limit;
      logic [12:0] power;
      count = hdr_data[16*(3*int'(step) + slot) +: 16];
      limit = 17'(first_run[slot]) + 17'(count);
      power = 13'd1 << (3*int'(step) + slot + 1);
      over_step[slot] = limit > 17'(power);
      count_step[slot] = count > 16'd320;
      ld_table[22*slot +: 13] = limit[12:0];
      ld_table[22*slot + 13 +: 9] = 9'(base_run[slot] - 12'(first_run[slot]));
      first_run[slot+1] = {limit[12:0], 1'b0};
      base_run[slot+1] = base_run[slot] + count[11:0];
    end
  end

  // Entries of the list beat's current word, and the table verdict
  logic [3:0] entry_step;
  logic       bad_now;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      logic [8:0] index;
      index = {beat, step, 2'(e)};
      entry_step[e] = (index < hdr_nsym) & (hdr_data[64*int'(step) + 16*e +: 16] > 16'd319);
    end
  end

  assign bad_now = over | count_bad | sum_bad | entry_bad | (|entry_step);

  assign ld_table_we = counts_beat & granted;
  assign ld_symbol_we = list_beat & granted;
  assign ld_done = (list_beat & hdr_last & (step == 2'd3)) | abort_busy;
  assign ld_bad = abort_busy | bad_now;
  assign ld_addr = {beat, step};
  assign ld_symbols = hdr_data[64*step +: 64];

  // A beat is taken in the cycle of its fourth write. The ready is a register,
  // so it is raised one write ahead; the table port keeps a grant for as long
  // as the request stays, so that write cannot be refused.
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
      beat <= '0;
      own <= 1'b0;
      own_lane <= '0;
      abort_busy <= 1'b0;
      abort_lane <= '0;
      hdr_ready <= 1'b0;
      ev_table <= '0;
    end else begin
      hdr_ready <= 1'b0;
      ev_table <= '0;

      if (table_beat & (granted | hdr_ready)) begin
        step <= step + 2'd1;
        if (step == 2'd2) begin
          hdr_ready <= 1'b1;
        end
        if (step == 2'd3) begin
          if (counts_beat) begin
            own <= 1'b1;
            own_lane <= hdr_lane;
            beat <= '0;
          end else begin
            beat <= beat + 5'd1;
            if (hdr_last) begin
              own <= 1'b0;
              ev_table[hdr_lane] <= bad_now;
            end
          end
        end
      end

      if (abort_entry & ~abort_busy & ~hdr_ready) begin
        abort_busy <= 1'b1;
        abort_lane <= hdr_lane;
        own <= 1'b0;
      end

      if (abort_busy & granted) begin
        abort_lane <= abort_lane + 2'd1;
        if (abort_lane == LAST_LANE) begin
          abort_busy <= 1'b0;
          own <= 1'b0;
          step <= '0;
          hdr_ready <= 1'b1;
        end
      end
    end
  end

  // Running code state and checks
  always_ff @(posedge clk) begin
    if (rst) begin
      first_code <= '0;
      base_index <= '0;
      over <= 1'b0;
      count_bad <= 1'b0;
      sum_bad <= 1'b0;
      entry_bad <= 1'b0;
    end else if (counts_beat & granted) begin
      first_code <= first_run[3];
      base_index <= base_run[3];
      over <= ((step == 2'd0) ? 1'b0 : over) | (|over_step);
      count_bad <= ((step == 2'd0) ? 1'b0 : count_bad) | (|count_step);
      entry_bad <= 1'b0;
      if (step == 2'd3) begin
        sum_bad <= base_run[3] != {3'd0, hdr_nsym};
      end
    end else if (list_beat & granted) begin
      entry_bad <= entry_bad | (|entry_step);
    end
  end

  assign loader_busy = hdr_valid | own | abort_busy;

endmodule
