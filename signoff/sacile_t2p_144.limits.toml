# SACILE-T2P limits, 144 MHz speed grade: the hand-off sheet's limits with core_clk at 144 MHz
kind = "block"
kit = "ihp-sg13g2"
cells = 210000                          # ceiling, twice the planned 105,000 cells

[limits]
ir_drop_pct = 3                         # static drop on each rail

[routing]
top_layer = "TopMetal1"                 # TopMetal2 belongs to the chip's power distribution
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.944                       # 144 MHz
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# Port budgets, functional mode
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

# Drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Latencies and throughput from the workload run
[[goal]]
figure = "bench_index_to_ar_cycles"
max = 4

[[goal]]
figure = "bench_record_to_desc_cycles"
max = 6

[[goal]]
figure = "bench_decoder_cycles_per_record"
max = 8.0

[[goal]]
figure = "bench_records_per_kcycle"
min = 500                               # four decoders at one record per eight cycles each

# Outline fixed at RTL freeze: bounding box 3,719.52 x 2,479.68 um (3:2),
# notch 1,239.84 x 1,239.84 um at the northeast corner
[[goal]]
figure = "die_area_um2"
max = 9223220

# Power on the workload at 144 MHz: 10 % below release 2.0's 118.3 mW
[[goal]]
figure = "power_mw"
max = 106.0
