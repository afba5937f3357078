// Expander and regrouper of one lane with the buffers outside, named NAME_*

`define BACK_END(NAME, EXPANDER)                                         \
    logic        NAME``_tok_credit;                                        \
    logic        NAME``_ob0_en, NAME``_ob0_we, NAME``_ob1_en, NAME``_ob1_we; \
    logic [6:0]  NAME``_ob0_addr, NAME``_ob1_addr, NAME``_rd_addr;         \
    logic [63:0] NAME``_ob0_wr_data, NAME``_ob1_wr_data, NAME``_rd_data;   \
    logic        NAME``_full_valid, NAME``_full_last, NAME``_full_release; \
    logic [7:0]  NAME``_full_count;                                        \
    logic [1:0]  NAME``_full_format;                                       \
    logic        NAME``_rd_en, NAME``_expander_busy, NAME``_regroup_busy;  \
    logic        NAME``_gr_valid, NAME``_gr_last;                          \
    logic [63:0] NAME``_gr_data;                                           \
    EXPANDER NAME``_expander (                                             \
      .clk, .rst, .tok_valid, .tok_fill, .tok_kind0, .tok_val0,            \
      .tok_kind1, .tok_val1, .tok_fill_bytes, .tok_format, .tok_end,       \
      .tok_credit (NAME``_tok_credit),                                     \
      .ob0_en (NAME``_ob0_en), .ob0_we (NAME``_ob0_we),                    \
      .ob0_addr (NAME``_ob0_addr), .ob0_wr_data (NAME``_ob0_wr_data),      \
      .ob0_rd_data,                                                        \
      .ob1_en (NAME``_ob1_en), .ob1_we (NAME``_ob1_we),                    \
      .ob1_addr (NAME``_ob1_addr), .ob1_wr_data (NAME``_ob1_wr_data),      \
      .ob1_rd_data,                                                        \
      .full_valid (NAME``_full_valid), .full_count (NAME``_full_count),    \
      .full_format (NAME``_full_format), .full_last (NAME``_full_last),    \
      .full_release (NAME``_full_release), .rd_en (NAME``_rd_en),          \
      .rd_addr (NAME``_rd_addr), .rd_data (NAME``_rd_data),                \
      .busy (NAME``_expander_busy));                                       \
    dcmp_regroup NAME``_regroup (                                          \
      .clk, .rst,                                                          \
      .full_valid (NAME``_full_valid), .full_count (NAME``_full_count),    \
      .full_format (NAME``_full_format), .full_last (NAME``_full_last),    \
      .full_release (NAME``_full_release), .rd_en (NAME``_rd_en),          \
      .rd_addr (NAME``_rd_addr), .rd_data (NAME``_rd_data),                \
      .gr_valid (NAME``_gr_valid), .gr_ready, .gr_data (NAME``_gr_data),   \
      .gr_last (NAME``_gr_last), .busy (NAME``_regroup_busy));
