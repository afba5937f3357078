// Four-state start, both resets for their minimum length, control outputs watched for X and Z
`timescale 1ns/1ps

module xprop_reset_tb;

  localparam real CORE_HALF_NS = 0.625;
  localparam real APB_HALF_NS = 5.0;
  localparam int RESET_APB_CYCLES = 8;
  localparam int WATCH_CORE_CYCLES = 320;
  localparam int OUTPUTS = 6;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'bx;
  logic apb_presetn = 1'bx;

  wire         s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;
  wire [15:0]  scan_out;

  dcmp dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(256'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(1'b0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tlast(m_axis_tlast),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #(CORE_HALF_NS) clk = ~clk;
  always #(APB_HALF_NS) apb_pclk = ~apb_pclk;

  string names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "apb_pready", "apb_pslverr", "irq"};
  int unknown [OUTPUTS];
  real first_ns [OUTPUTS];
  int samples = 0;
  logic watching = 1'b0;

  function automatic logic [OUTPUTS-1:0] controls();
    return {irq, apb_pslverr, apb_pready, m_axis_tlast, m_axis_tvalid, s_axis_tready};
  endfunction

  // Sampled at both edges of the core clock, which is eight times the APB clock
  always @(clk) begin
    if (watching) begin
      logic [OUTPUTS-1:0] values;
      values = controls();
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(values[index])) begin
          if (unknown[index] == 0) begin
            first_ns[index] = $realtime;
          end
          unknown[index]++;
        end
      end
    end
  end

  initial begin
    real released_ns;
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      first_ns[index] = 0.0;
    end

    // Pins unknown for two APB cycles, then both resets together, asserted between APB edges
    #(4 * APB_HALF_NS);
    #0.1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(2 * APB_HALF_NS * RESET_APB_CYCLES);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    released_ns = $realtime;
    watching = 1'b1;

    #(2 * CORE_HALF_NS * WATCH_CORE_CYCLES);
    watching = 1'b0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("XPROP output %s samples %0d unknown %0d first_ns %0.3f", names[index], samples, unknown[index],
               unknown[index] ? first_ns[index] - released_ns : -1.0);
    end
    $display("XPROP lanes %0d", dut.LANES);
    $display("XPROP DONE reset_ns %0.1f watched_ns %0.1f", 2 * APB_HALF_NS * RESET_APB_CYCLES,
             2 * CORE_HALF_NS * WATCH_CORE_CYCLES);
    $finish;
  end

endmodule
