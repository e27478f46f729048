kind = "block"
kit = "ihp-sg13g2"
cells = 66000  # twice the estimate of 33,000 instances

[limits]
ir_drop_pct = 1.6  # 2% at 1.25 times the simulated peak

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[power]
# burst of the last symbol of a block in the sustained run
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "smp_clk"
modes = ["func", "bist"]
period_ns = 500
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "spi_sck"
modes = ["func", "bist"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "rpt_clk"
modes = ["func", "bist"]
period_ns = 20
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "rpt_clk"
modes = ["shift"]
period_ns = 80
uncertainty_ns = [0.05, 0.3]
optional = true

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "smp_*"
modes = ["func", "bist"]
input_ns = [0.0, 110.0]
both_edges = true

[[timing.port]]
name = "spi_*"
modes = ["func", "bist"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "rpt_*"
modes = ["func", "bist"]
output_ns = [0.0, 9.0]
against = "pin"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
load_ff = 10000

[[goal]]
figure = "bench_max_processing_cycles"
max = 2250

[[goal]]
figure = "bench_min_report_latency_cycles"
min = 2400

[[goal]]
figure = "bench_max_report_latency_cycles"
max = 2400

[[goal]]
figure = "bench_dropped_samples"
max = 0

[[goal]]
figure = "die_area_um2"
max = 10758400  # 3,280 um square, the outline fixed at RTL freeze for 53% core utilization
