# Tile decoder, eight-lane derivative: the specification's limits, at SS 0.63 V
# 100 C with OCV, hold also at FF

kind = "block"
kit = "asap7"

# planned size: twice the estimate of 48,000 cells, made for eight lanes
cells = 96000

[limits]
ir_drop_pct = 2

# core and register clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.200]

# scan shift at 100 MHz, held to the register clock's uncertainty
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.200]

# bitstream stream, 40% of the core period
[[timing.port]]
name = "bs_*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# pixel stream, 45% of the core period
[[timing.port]]
name = "px_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# register port on its own clock
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# every port in scan shift, half the shift period as on the register port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# signals on M1 to M7, grid on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static drop at the slow corner, each SRAM taken as 2.0 mW
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 2.0

# three-layer tile at eight lanes, from the sustained workload run
[[goal]]
figure = "bench_tile_cycles"
max = 11000

# three-layer tile at eight lanes with every substream at the 64-chunk bound,
# from the sustained dense run (FIGURE dense_tile_cycles)
[[goal]]
figure = "bench_dense_tile_cycles"
max = 11000

# outline frozen at 54% starting utilization of the eight-lane netlist,
# rectangle at 1.6 : 1 with the long side south
[[goal]]
figure = "die_area_um2"
max = 42623

[[goal]]
figure = "die_width_um"
max = 260.50

[[goal]]
figure = "die_height_um"
max = 163.63

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.55
max = 1.65
