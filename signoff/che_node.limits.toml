# Channel-estimation fusion node: the specification's targets
kind = "block"
kit = "asap7"

# ceiling on the synthesized size, twice the planned 50,000 cells
cells = 100000

# the block's share of the 3% drop of each rail, the chip grid above it takes the other half
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

# macro power for IR analysis, estimates
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram7_64x256 = 3.0
fakeram_256x64 = 1.5

# clocks in mode func
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.90909
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 1.81818
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 2.034505
uncertainty_ns = [0.008, 0.060]

# clock in mode shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# west edge, adjacent node
[[timing.port]]
name = "w_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# east edge, adjacent node
[[timing.port]]
name = "e_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# south edge, MIMO detector
[[timing.port]]
name = "s_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# north edge, pilot ingress
[[timing.port]]
name = "pil_*"
modes = ["func"]
input_ns = [0.0, 0.815]

# north edge, AXI4-Lite
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.820]
output_ns = [0.0, 0.820]

# drivers and loads at every port, in both modes
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# sustained workload, core cycles from an occasion's first pilot beat to its last estimate beat
[[goal]]
figure = "bench_occasion_cycles"
max = 9216

# outline fixed at RTL freeze: a 265.572 x 177.120 um core at 56% utilization, 3:2, with a 1.08 um margin
[[goal]]
figure = "die_area_um2"
max = 48000
