// Egress merge of dcmp.
// Granules from the regroupers wait in small per-lane queues, and a beat is
// built once every lane holds the granules it owes: words 0 to 3 come from
// the lanes in turn, and the turn starts again at lane 0 after each tlast.
// The output register and its skid entry are loaded by m_tready in its own
// cycle, so the beat rate is one a cycle and no beat is lost or repeated.
module dcmp_egress #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,

  input  logic [LANES-1:0]    gr_valid,
  output logic [LANES-1:0]    gr_ready,
  input  logic [LANES*64-1:0] gr_data,
  input  logic [LANES-1:0]    gr_last,

  output logic [255:0]        m_tdata,
  output logic                m_tvalid,
  input  logic                m_tready,
  output logic                m_tlast,

  output logic                ev_sent,
  output logic                busy
);

  // A lane owes two granules to a beat at three lanes, so its queue needs
  // a third entry there to keep the rate.
  localparam int DEPTH = (LANES == 4) ? 2 : 3;
  localparam int CW = $clog2(DEPTH + 1);
  localparam int EW = $clog2(DEPTH);
  localparam int TW = $clog2(LANES);

  // Lane queues
  logic [64:0]   queue [LANES][DEPTH];
  logic [CW-1:0] count [LANES];
  logic [CW-1:0] count_next [LANES];
  logic [CW-1:0] need [LANES];
  logic [LANES-1:0] push;
  logic [LANES-1:0] has_enough;

  logic [TW-1:0] turn;
  logic [TW-1:0] word_lane [4];
  logic [EW-1:0] word_entry [4];

  // Beat assembly
  logic         emit;
  logic [255:0] beat_data;
  logic         beat_last;

  // Output register and skid entry
  logic [255:0] out_data;
  logic         out_last;
  logic         out_valid;
  logic [255:0] skid_data;
  logic         skid_last;
  logic         skid_valid;
  logic         out_load;
  logic         skid_load;

  // Lane and queue entry of each word
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      need[l] = '0;
    end
    for (int j = 0; j < 4; j++) begin
      word_lane[j] = TW'((32'(turn) + j) % LANES);
      word_entry[j] = EW'(need[word_lane[j]]);
      need[word_lane[j]] = need[word_lane[j]] + 1'b1;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      has_enough[l] = count[l] >= need[l];
    end
  end

  assign emit = (&has_enough) && !skid_valid;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      beat_data[64*j +: 64] = queue[word_lane[j]][word_entry[j]][63:0];
    end
    beat_last = queue[word_lane[3]][word_entry[3]][64];
  end

  // Queue shift and fill
  assign push = gr_valid & gr_ready;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      count_next[l] = count[l] + CW'(push[l]) - (emit ? need[l] : CW'(0));
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (emit && need[l] == CW'(1) && i + 1 < DEPTH && i + 1 < int'(count[l])) begin
          queue[l][i] <= queue[l][(i + 1) % DEPTH];
        end else if (emit && need[l] == CW'(2) && i + 2 < DEPTH && i + 2 < int'(count[l])) begin
          queue[l][i] <= queue[l][(i + 2) % DEPTH];
        end else if (push[l] && i == int'(count[l]) - (emit ? int'(need[l]) : 0)) begin
          queue[l][i] <= {gr_last[l], gr_data[64*l +: 64]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < LANES; l++) begin
        count[l] <= '0;
      end
      gr_ready <= '0;
      turn <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        count[l] <= count_next[l];
        gr_ready[l] <= count_next[l] < CW'(DEPTH);
      end
      if (emit) begin
        if (beat_last) begin
          turn <= '0;
        end else begin
          turn <= TW'((32'(turn) + 4) % LANES);
        end
      end
    end
  end

  // Output stage. m_tready reaches only these load enables and the valid
  // bits, as the stream needs the decision in the same cycle.
  assign out_load = m_tready || !out_valid;
  assign skid_load = !skid_valid && out_valid && !m_tready;

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= skid_valid ? skid_data : beat_data;
    end
    if (skid_load) begin
      skid_data <= beat_data;
      skid_last <= beat_last;
    end
  end

  // tlast is a control output, so it resets and stays low without a beat,
  // while the queue behind it holds no known value after reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_last <= 1'b0;
    end else if (out_load) begin
      out_last <= skid_valid ? skid_last : emit && beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      ev_sent <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= skid_valid || emit;
      end
      if (skid_valid) begin
        skid_valid <= !m_tready;
      end else begin
        skid_valid <= emit && out_valid && !m_tready;
      end
      ev_sent <= out_valid && m_tready && out_last;
    end
  end

  assign m_tdata = out_data;
  assign m_tvalid = out_valid;
  assign m_tlast = out_last;

  always_comb begin
    busy = out_valid;
    for (int l = 0; l < LANES; l++) begin
      busy = busy || (count[l] != '0);
    end
  end

endmodule
