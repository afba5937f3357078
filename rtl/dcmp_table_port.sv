// Table side of one lane: the two table halves (limit and index offset per
// code length), the active-half select, and the two symbol-table macros with
// their address registers and entry select. The loader writes only the idle
// half, and in this revision only while the lane is between tensors; every
// pair carries its half through the index stage and the address registers.
module dcmp_table_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // loader
  input  logic         ld_request,
  output logic         ld_grant,
  input  logic         ld_table_we,
  input  logic         ld_symbol_we,
  input  logic         ld_done,
  input  logic         ld_bad,
  input  logic [6:0]   ld_addr,
  input  logic [63:0]  ld_symbols,
  // The short lengths leave the top limit bits of their slots unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [65:0]  ld_table,
  /* verilator lint_on UNUSEDSIGNAL */

  // lane
  input  logic         lane_idle,
  input  logic         tab_flip,
  output logic         tab_active,
  output logic [89:0]  tab_limit,
  output logic [107:0] tab_offset,
  output logic         tab_bad,
  output logic         tab_hold,
  output logic         tab_stall,
  input  logic         pair_valid,
  input  logic         pair_half,
  input  logic         pair_two,
  input  logic [8:0]   pair_index0,
  input  logic [8:0]   pair_index1,
  output logic [8:0]   symbol0,
  output logic [8:0]   symbol1,

  // symbol tables
  output logic         st0_en,
  output logic         st0_we,
  output logic [7:0]   st0_addr,
  output logic [63:0]  st0_wr_data,
  input  logic [63:0]  st0_rd_data,
  output logic         st1_en,
  output logic         st1_we,
  output logic [7:0]   st1_addr,
  output logic [63:0]  st1_wr_data,
  input  logic [63:0]  st1_rd_data
);

  logic        active;
  logic [1:0]  bad;
  logic        hold;
  logic        look_valid0;
  logic        look_valid1;
  logic        look_half0;
  logic        look_half1;
  logic [8:0]  look_index0;
  logic [8:0]  look_index1;
  logic [1:0]  select0;
  logic [1:0]  select1;
  logic        idle_in_use;
  logic        write;

  // Loader grant. Once given, it holds for as long as the request stays,
  // because the lane cannot start a tensor under the hold; the loader raises
  // its registered ready on that promise.
  assign idle_in_use = (pair_valid & (pair_half != active)) | (look_valid0 & (look_half0 != active));
  assign ld_grant = hold & lane_idle & ~look_valid0 & ~idle_in_use;
  assign write = ld_request & ld_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
      active <= 1'b0;
      bad <= '0;
    end else begin
      hold <= ld_request;
      active <= active ^ tab_flip;
      if (write & ld_done) begin
        bad[~active] <= ld_bad;
      end
    end
  end

  assign tab_active = active;
  assign tab_bad = bad[active];
  assign tab_hold = hold;

  // Loader writes never meet a decoding lane in this revision.
  assign tab_stall = 1'b0;

  // Table halves, each on its own clock gate
  logic [89:0]  limit [2];
  logic [107:0] offset [2];

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic half_write;
    logic half_clk;

    assign half_write = write & ld_table_we & (active != 1'(h));

    dcmp_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (rst | half_write),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    for (genvar l = 1; l <= 12; l++) begin : g_length
      localparam int GROUP = (l - 1) / 3;
      localparam int SLOT = (l - 1) % 3;
      logic [l:0] limit_q;
      logic [8:0] offset_q;

      always_ff @(posedge half_clk) begin
        if (half_write & (ld_addr[1:0] == 2'(GROUP))) begin
          limit_q <= ld_table[SLOT*22 +: l+1];
          offset_q <= ld_table[SLOT*22 + 13 +: 9];
        end
      end

      assign limit[h][(l-1)*(l+2)/2 +: l+1] = limit_q;
      assign offset[h][(l-1)*9 +: 9] = offset_q;
    end
  end

  assign tab_limit = active ? limit[1] : limit[0];
  assign tab_offset = pair_half ? offset[1] : offset[0];

  // Address registers, one set beside each macro
  always_ff @(posedge clk) begin
    if (rst) begin
      look_valid0 <= 1'b0;
      look_valid1 <= 1'b0;
    end else begin
      look_valid0 <= pair_valid;
      look_valid1 <= pair_valid & pair_two;
    end
  end

  always_ff @(posedge clk) begin
    look_half0 <= pair_half;
    look_half1 <= pair_half;
    look_index0 <= pair_index0;
    look_index1 <= pair_index1;
    select0 <= look_index0[1:0];
    select1 <= look_index1[1:0];
  end

  // Symbol-table macros: both hold the same words, four entries each
  logic write_symbols;

  assign write_symbols = write & ld_symbol_we;

  assign st0_en = look_valid0 | write_symbols;
  assign st0_we = write_symbols;
  assign st0_addr = write_symbols ? {~active, ld_addr} : {look_half0, look_index0[8:2]};
  assign st0_wr_data = ld_symbols;
  assign st1_en = look_valid1 | write_symbols;
  assign st1_we = write_symbols;
  assign st1_addr = write_symbols ? {~active, ld_addr} : {look_half1, look_index1[8:2]};
  assign st1_wr_data = ld_symbols;

  // Entry select
  assign symbol0 = st0_rd_data[16*select0 +: 9];
  assign symbol1 = st1_rd_data[16*select1 +: 9];

endmodule
