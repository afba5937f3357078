# Limits of the three-lane derivative of the lossless tensor decompressor (dcmp_l3): the metal
# revision's function with three decode lanes and 15 SRAM macros, in a slot of its own, from its specification.
# Times in ns, loads in fF. Modes: func (functional) and shift (scan shift).

kind = "block"
kit = "asap7"

# Three lanes synthesized to 37,899 cells. The planned size is set at twice that,
# since synthesis settings alone move the count by half.
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM macro counts as 1.8 mW while active.
[power.macro_mw]
fakeregfile_128x64 = 1.8
fakeram_256x64 = 1.8
fakeram7_128x64 = 1.8

# Core clock: 800 MHz at SS 0.63 V 100 C; APB clock 100 MHz, asynchronous.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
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
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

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
# decoded symbol to its last: at three lanes, six symbols per cycle on literal
# data and 24 output bytes per cycle where zero runs expand.
[[goal]]
figure = "bench_symbols_per_cycle"
min = 5.925

[[goal]]
figure = "bench_output_bytes_per_cycle"
min = 23.25

# Outline fixed from the first routed layout at 52% of the free area: a square of
# side 169.02 um with its northeast quarter notched, so its bounding box is
# 169.02 x 169.02 um.
[[goal]]
figure = "die_area_um2"
max = 28568.0
