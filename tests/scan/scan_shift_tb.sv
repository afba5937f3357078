// Scan shift of every chain of a gate netlist, both clocks at 100 MHz
`timescale 1ns/1ps

// Top module name and chain count, written by scripts/scan_shift.py
`include "scan_shift_design.svh"

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MARGIN = 256;
  localparam int MAX_REPORTS = 4;
  localparam int MAX_CYCLES = 16384;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [255:0] m_axis_tdata;
  wire  [31:0] apb_prdata;
  wire  s_axis_tready;
  wire  m_axis_tvalid;
  wire  m_axis_tlast;
  wire  apb_pready;
  wire  apb_pslverr;
  wire  irq;

  `SCAN_TOP dut (
    .clk(clk),
    .rst_n(1'b1),
    .s_axis_tdata(256'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(1'b0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tlast(m_axis_tlast),
    .apb_pclk(apb_pclk),
    .apb_presetn(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Pattern of one chain: zeros, a walking one at a place of its own, 0101, then a chain-seeded LFSR.
  // Each chain gets a different stream, so that two chains of one length cannot stand in for each other.
  function automatic logic stream_bit(int chain, int cycle);
    logic [15:0] lfsr;
    if (cycle < 112) begin
      return cycle == 16 + 5 * chain;
    end
    if (cycle < 144) begin
      return cycle[0];
    end
    lfsr = 16'hace1 ^ 16'(chain * 16'h9e37);
    for (int step = 144; step <= cycle; step++) begin
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
    return lfsr[0];
  endfunction

  logic [31:0] table_words [0:2 * CHAINS - 1];
  int length [CHAINS];
  int parity [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  string first_mismatch [CHAINS];
  logic stream [CHAINS][MAX_CYCLES];

  initial begin
    string table_file;
    int cycles;
    int longest;
    logic expected;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN ERROR no +chains= table");
      $finish;
    end
    $readmemh(table_file, table_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = table_words[2 * chain];
      parity[chain] = table_words[2 * chain + 1];
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = "";
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN ERROR chains of %0d flops are longer than the bench allows", longest);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        stream[chain][cycle] = stream_bit(chain, cycle);
      end
    end

    // Shift: sample before each falling-edge input change, rising edges shift
    #2;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle - length[chain] < cycles) begin
          expected = stream[chain][cycle - length[chain]] ^ parity[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= MAX_REPORTS) begin
              first_mismatch[chain] = {first_mismatch[chain], $sformatf(" cycle %0d got %b want %b;", cycle, scan_out[chain], expected)};
            end
          end
        end
      end
      if (cycle == cycles) begin
        break;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      #3;
      clk = 1'b1;
      apb_pclk = 1'b1;
      #5;
      clk = 1'b0;
      apb_pclk = 1'b0;
      #2;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d parity %0d compared %0d mismatches %0d%s", chain, length[chain],
               parity[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
    end
    $display("SCAN DONE cycles %0d", cycles);
    $finish;
  end

endmodule
