# Cluster top limits (attn_cluster), from the specification
kind = "block"
kit = "asap7"
cells = 34000

# Core clock: 1.125 GHz in func, 100 MHz scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# APB clock: 100 MHz, asynchronous to clk
[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["func", "shift"]
uncertainty_ns = [0.008, 0.027]

# Stream and APB budgets in func
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["query_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Static drop at full-load power: 2.0% here and 0.4% in each partition give 3% at 1.25x
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Full-load workload window; each macro taken as 1.5 mW
[power]
workload = "test=sustained"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
corner = "TT"
macro_mw.fakeram_256x64 = 1.5

# Sustained throughput: tile time follows 1,024 cycles over lanes
[[goal]]
figure = "bench_lanes"
min = 2
max = 4

[[goal]]
figure = "tile_cycles"
value = "bench_cycles_per_query * bench_lanes"
max = 1056

# Outline at RTL freeze: 2x2 of 3:2 partitions at 54%, channels and spine as frozen
# (about 361 x 287 um with an 8.64 um channel and a 51.84 um spine)
[[goal]]
figure = "die_area_um2"
max = 104000
