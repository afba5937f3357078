// dcmp: lossless tensor decompressor
module dcmp #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,

  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,

  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  input  logic         test_mode,
  input  logic         scan_en,
  // The chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic apb_rst_n;
  logic rst;
  logic prst;

  dcmp_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  dcmp_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  assign rst = ~core_rst_n;
  assign prst = ~apb_rst_n;

  // Ingress
  logic                 s_tready;
  logic                 hdr_valid;
  logic                 hdr_ready;
  logic [1:0]           hdr_kind;
  logic [1:0]           hdr_lane;
  logic [8:0]           hdr_nsym;
  logic                 hdr_last;
  logic [255:0]         hdr_data;
  logic [LANES-1:0]     ib_wr_en;
  logic [LANES*7-1:0]   ib_wr_addr;
  logic [LANES*64-1:0]  ib_wr_data;
  logic [LANES*8-1:0]   ib_wr_ptr;
  logic [LANES*8-1:0]   ib_rd_ptr;
  logic [LANES-1:0]     pad_valid;
  logic [LANES*8-1:0]   pad_start;
  logic                 ev_header;
  logic                 ev_early;
  logic                 ev_late;
  logic                 ingress_busy;

  dcmp_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk        (clk),
    .rst        (rst),
    .s_tdata    (s_axis_tdata),
    .s_tvalid   (s_axis_tvalid),
    .s_tready   (s_tready),
    .s_tlast    (s_axis_tlast),
    .hdr_valid  (hdr_valid),
    .hdr_ready  (hdr_ready),
    .hdr_kind   (hdr_kind),
    .hdr_lane   (hdr_lane),
    .hdr_nsym   (hdr_nsym),
    .hdr_last   (hdr_last),
    .hdr_data   (hdr_data),
    .ib_wr_en   (ib_wr_en),
    .ib_wr_addr (ib_wr_addr),
    .ib_wr_data (ib_wr_data),
    .ib_wr_ptr  (ib_wr_ptr),
    .ib_rd_ptr  (ib_rd_ptr),
    .pad_valid  (pad_valid),
    .pad_start  (pad_start),
    .ev_header  (ev_header),
    .ev_early   (ev_early),
    .ev_late    (ev_late),
    .busy       (ingress_busy)
  );

  assign s_axis_tready = s_tready & core_rst_n;

  // Table loader
  logic [LANES-1:0] ld_request;
  logic [LANES-1:0] ld_grant;
  logic             ld_table_we;
  logic             ld_symbol_we;
  logic             ld_done;
  logic             ld_bad;
  logic [6:0]       ld_addr;
  logic [63:0]      ld_symbols;
  logic [65:0]      ld_table;
  logic [LANES-1:0] ev_table;
  logic             loader_busy;

  dcmp_loader #(
    .LANES (LANES)
  ) u_loader (
    .clk          (clk),
    .rst          (rst),
    .hdr_valid    (hdr_valid),
    .hdr_ready    (hdr_ready),
    .hdr_kind     (hdr_kind),
    .hdr_lane     (hdr_lane),
    .hdr_nsym     (hdr_nsym),
    .hdr_last     (hdr_last),
    .hdr_data     (hdr_data),
    .ld_request   (ld_request),
    .ld_grant     (ld_grant),
    .ld_table_we  (ld_table_we),
    .ld_symbol_we (ld_symbol_we),
    .ld_done      (ld_done),
    .ld_bad       (ld_bad),
    .ld_addr      (ld_addr),
    .ld_symbols   (ld_symbols),
    .ld_table     (ld_table),
    .ev_table     (ev_table),
    .loader_busy  (loader_busy)
  );

  // Lanes
  logic [LANES-1:0]    ev_chunk;
  logic [LANES-1:0]    ev_code;
  logic [LANES-1:0]    ev_overrun;
  logic [LANES-1:0]    ev_short;
  logic [LANES-1:0]    ev_words;
  logic [LANES*2-1:0]  lane_tokens;
  logic [LANES-1:0]    lane_decoding;
  logic [LANES-1:0]    lane_busy;
  logic [LANES-1:0]    expander_busy;
  logic [LANES-1:0]    regroup_busy;
  logic [LANES-1:0]    gr_valid;
  logic [LANES-1:0]    gr_ready;
  logic [LANES*64-1:0] gr_data;
  logic [LANES-1:0]    gr_last;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    // input buffer
    logic        ib_rd_en;
    logic [6:0]  ib_rd_addr;
    logic [63:0] ib_rd_data;

    // table port
    logic         tab_active;
    logic [89:0]  tab_limit;
    logic [107:0] tab_offset;
    logic         tab_bad;
    logic         tab_hold;
    logic         tab_stall;
    logic         tab_flip;
    logic         lane_idle;
    logic         pair_valid;
    logic         pair_half;
    logic         pair_two;
    logic [8:0]   pair_index0;
    logic [8:0]   pair_index1;
    logic [8:0]   symbol0;
    logic [8:0]   symbol1;
    logic         st0_en;
    logic         st0_we;
    logic [7:0]   st0_addr;
    logic [63:0]  st0_wr_data;
    logic [63:0]  st0_rd_data;
    logic         st1_en;
    logic         st1_we;
    logic [7:0]   st1_addr;
    logic [63:0]  st1_wr_data;
    logic [63:0]  st1_rd_data;

    // token link
    logic        tok_valid;
    logic        tok_fill;
    logic [1:0]  tok_kind0;
    logic [7:0]  tok_val0;
    logic [1:0]  tok_kind1;
    logic [7:0]  tok_val1;
    logic [25:0] tok_fill_bytes;
    logic [1:0]  tok_format;
    logic        tok_end;
    logic        tok_credit;

    // output buffers
    logic        ob0_en;
    logic        ob0_we;
    logic [6:0]  ob0_addr;
    logic [63:0] ob0_wr_data;
    logic [63:0] ob0_rd_data;
    logic        ob1_en;
    logic        ob1_we;
    logic [6:0]  ob1_addr;
    logic [63:0] ob1_wr_data;
    logic [63:0] ob1_rd_data;
    logic        full_valid;
    logic [7:0]  full_count;
    logic [1:0]  full_format;
    logic        full_last;
    logic        full_release;
    logic        rd_en;
    logic [6:0]  rd_addr;
    logic [63:0] rd_data;

    dcmp_sram_1r1w_128x64 u_ib (
      .clk     (clk),
      .wr_en   (ib_wr_en[l]),
      .wr_addr (ib_wr_addr[7*l +: 7]),
      .wr_data (ib_wr_data[64*l +: 64]),
      .rd_en   (ib_rd_en),
      .rd_addr (ib_rd_addr),
      .rd_data (ib_rd_data)
    );

    dcmp_decode_lane u_lane (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .ib_rd_en       (ib_rd_en),
      .ib_rd_addr     (ib_rd_addr),
      .ib_rd_data     (ib_rd_data),
      .ib_wr_ptr      (ib_wr_ptr[8*l +: 8]),
      .ib_rd_ptr      (ib_rd_ptr[8*l +: 8]),
      .pad_valid      (pad_valid[l]),
      .pad_start      (pad_start[8*l +: 8]),
      .tab_active     (tab_active),
      .tab_limit      (tab_limit),
      .tab_offset     (tab_offset),
      .tab_bad        (tab_bad),
      .tab_hold       (tab_hold),
      .tab_stall      (tab_stall),
      .tab_flip       (tab_flip),
      .lane_idle      (lane_idle),
      .pair_valid     (pair_valid),
      .pair_half      (pair_half),
      .pair_two       (pair_two),
      .pair_index0    (pair_index0),
      .pair_index1    (pair_index1),
      .symbol0        (symbol0),
      .symbol1        (symbol1),
      .tok_valid      (tok_valid),
      .tok_fill       (tok_fill),
      .tok_kind0      (tok_kind0),
      .tok_val0       (tok_val0),
      .tok_kind1      (tok_kind1),
      .tok_val1       (tok_val1),
      .tok_fill_bytes (tok_fill_bytes),
      .tok_format     (tok_format),
      .tok_end        (tok_end),
      .tok_credit     (tok_credit),
      .ev_chunk       (ev_chunk[l]),
      .ev_code        (ev_code[l]),
      .ev_overrun     (ev_overrun[l]),
      .ev_short       (ev_short[l]),
      .ev_words       (ev_words[l]),
      .lane_tokens    (lane_tokens[2*l +: 2]),
      .lane_decoding  (lane_decoding[l]),
      .lane_busy      (lane_busy[l])
    );

    dcmp_table_port u_table_port (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .ld_request   (ld_request[l]),
      .ld_grant     (ld_grant[l]),
      .ld_table_we  (ld_table_we),
      .ld_symbol_we (ld_symbol_we),
      .ld_done      (ld_done),
      .ld_bad       (ld_bad),
      .ld_addr      (ld_addr),
      .ld_symbols   (ld_symbols),
      .ld_table     (ld_table),
      .lane_idle    (lane_idle),
      .tab_flip     (tab_flip),
      .tab_active   (tab_active),
      .tab_limit    (tab_limit),
      .tab_offset   (tab_offset),
      .tab_bad      (tab_bad),
      .tab_hold     (tab_hold),
      .tab_stall    (tab_stall),
      .pair_valid   (pair_valid),
      .pair_half    (pair_half),
      .pair_two     (pair_two),
      .pair_index0  (pair_index0),
      .pair_index1  (pair_index1),
      .symbol0      (symbol0),
      .symbol1      (symbol1),
      .st0_en       (st0_en),
      .st0_we       (st0_we),
      .st0_addr     (st0_addr),
      .st0_wr_data  (st0_wr_data),
      .st0_rd_data  (st0_rd_data),
      .st1_en       (st1_en),
      .st1_we       (st1_we),
      .st1_addr     (st1_addr),
      .st1_wr_data  (st1_wr_data),
      .st1_rd_data  (st1_rd_data)
    );

    dcmp_sram_1rw_256x64 u_st0 (
      .clk     (clk),
      .en      (st0_en),
      .we      (st0_we),
      .addr    (st0_addr),
      .wr_data (st0_wr_data),
      .rd_data (st0_rd_data)
    );

    dcmp_sram_1rw_256x64 u_st1 (
      .clk     (clk),
      .en      (st1_en),
      .we      (st1_we),
      .addr    (st1_addr),
      .wr_data (st1_wr_data),
      .rd_data (st1_rd_data)
    );

    dcmp_expander u_expander (
      .clk            (clk),
      .rst            (rst),
      .tok_valid      (tok_valid),
      .tok_fill       (tok_fill),
      .tok_kind0      (tok_kind0),
      .tok_val0       (tok_val0),
      .tok_kind1      (tok_kind1),
      .tok_val1       (tok_val1),
      .tok_fill_bytes (tok_fill_bytes),
      .tok_format     (tok_format),
      .tok_end        (tok_end),
      .tok_credit     (tok_credit),
      .ob0_en         (ob0_en),
      .ob0_we         (ob0_we),
      .ob0_addr       (ob0_addr),
      .ob0_wr_data    (ob0_wr_data),
      .ob0_rd_data    (ob0_rd_data),
      .ob1_en         (ob1_en),
      .ob1_we         (ob1_we),
      .ob1_addr       (ob1_addr),
      .ob1_wr_data    (ob1_wr_data),
      .ob1_rd_data    (ob1_rd_data),
      .full_valid     (full_valid),
      .full_count     (full_count),
      .full_format    (full_format),
      .full_last      (full_last),
      .full_release   (full_release),
      .rd_en          (rd_en),
      .rd_addr        (rd_addr),
      .rd_data        (rd_data),
      .busy           (expander_busy[l])
    );

    dcmp_sram_1rw_128x64 u_ob0 (
      .clk     (clk),
      .en      (ob0_en),
      .we      (ob0_we),
      .addr    (ob0_addr),
      .wr_data (ob0_wr_data),
      .rd_data (ob0_rd_data)
    );

    dcmp_sram_1rw_128x64 u_ob1 (
      .clk     (clk),
      .en      (ob1_en),
      .we      (ob1_we),
      .addr    (ob1_addr),
      .wr_data (ob1_wr_data),
      .rd_data (ob1_rd_data)
    );

    dcmp_regroup u_regroup (
      .clk          (clk),
      .rst          (rst),
      .full_valid   (full_valid),
      .full_count   (full_count),
      .full_format  (full_format),
      .full_last    (full_last),
      .full_release (full_release),
      .rd_en        (rd_en),
      .rd_addr      (rd_addr),
      .rd_data      (rd_data),
      .gr_valid     (gr_valid[l]),
      .gr_ready     (gr_ready[l]),
      .gr_data      (gr_data[64*l +: 64]),
      .gr_last      (gr_last[l]),
      .busy         (regroup_busy[l])
    );
  end

  // Egress
  logic m_tvalid;
  logic ev_sent;
  logic egress_busy;
  logic back_busy;

  dcmp_egress #(
    .LANES (LANES)
  ) u_egress (
    .clk      (clk),
    .rst      (rst),
    .gr_valid (gr_valid),
    .gr_ready (gr_ready),
    .gr_data  (gr_data),
    .gr_last  (gr_last),
    .m_tdata  (m_axis_tdata),
    .m_tvalid (m_tvalid),
    .m_tready (m_axis_tready),
    .m_tlast  (m_axis_tlast),
    .ev_sent  (ev_sent),
    .busy     (egress_busy)
  );

  assign m_axis_tvalid = m_tvalid & core_rst_n;
  assign back_busy = (|expander_busy) | (|regroup_busy) | egress_busy;

  // Registers and status
  logic pready;

  dcmp_apb #(
    .LANES (LANES)
  ) u_apb (
    .clk           (clk),
    .rst           (rst),
    .pclk          (apb_pclk),
    .prst          (prst),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (pready),
    .pslverr       (apb_pslverr),
    .irq           (irq),
    .ev_header     (ev_header),
    .ev_early      (ev_early),
    .ev_late       (ev_late),
    .ingress_busy  (ingress_busy),
    .ev_table      (ev_table),
    .loader_busy   (loader_busy),
    .ev_chunk      (ev_chunk),
    .ev_code       (ev_code),
    .ev_overrun    (ev_overrun),
    .ev_short      (ev_short),
    .ev_words      (ev_words),
    .lane_tokens   (lane_tokens),
    .lane_decoding (lane_decoding),
    .lane_busy     (lane_busy),
    .back_busy     (back_busy),
    .ev_sent       (ev_sent)
  );

  assign apb_pready = pready & apb_rst_n;

  assign scan_out = '0;

endmodule
