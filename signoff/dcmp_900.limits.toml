# Limits of the 900 MHz speed grade of the lossless tensor decompressor (dcmp_900):
# the function of the ECO revision, implemented again at a faster core clock, from its specification.
# Times in ns, loads in fF. Modes: func (functional) and shift (scan shift).

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this is a ceiling at twice that.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM macro counts as 1.8 mW while active at 800 MHz, so 2.03 mW at 900 MHz.
[power.macro_mw]
fakeregfile_128x64 = 2.03
fakeram_256x64 = 2.03
fakeram7_128x64 = 2.03

# Core clock: 900 MHz at SS 0.63 V 100 C; APB clock 100 MHz, asynchronous.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift runs every clock at 100 MHz.
[[timing.clock]]
name = ["clk", "apb_pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ingress AXI4-Stream: the DMA read engine abuts.
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Egress AXI4-Stream: the buffer network is farther away.
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# APB configuration and status port, and its interrupt.
[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Test ports in functional mode, held to half the core period.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# Scan shift at 100 MHz: every port.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Every port is driven by a mid-size buffer and loaded like a neighbour's input.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput of the workload run, measured within a tensor from its first
# decoded symbol to its last: at four lanes, eight symbols per cycle on literal
# data and 32 output bytes per cycle where zero runs expand.
[[goal]]
figure = "bench_symbols_per_cycle"
min = 7.9

[[goal]]
figure = "bench_output_bytes_per_cycle"
min = 31.0

# The outline of the 800 MHz revisions: a square of side 191.16 um with its
# northeast quarter notched, so its bounding box is 191.16 x 191.16 um.
[[goal]]
figure = "die_area_um2"
max = 36543.0
