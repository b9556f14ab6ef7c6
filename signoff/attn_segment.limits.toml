# Segment partition limits (attn_segment), from the specification
kind = "block"
kit = "asap7"
cells = 56000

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

[[timing.clock]]
name = ["*"]
modes = ["func", "shift"]
uncertainty_ns = [0.008, 0.027]

# Static drop at full-load power: 0.4% here and 2.0% at the top give 3% at 1.25x
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Full-load workload window; each macro taken as 1.5 mW
[power]
workload = "test=sustained"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
corner = "TT"
macro_mw.fakeram_256x64 = 1.5

# Outline at RTL freeze: a 3:2 rectangle at 54% routed utilization
# (11,083 um2 of cells, taps and macros routed at 52.2% give about 20,620 um2 at 54%)
[[goal]]
figure = "die_area_um2"
max = 20750

[[goal]]
figure = "partition_aspect"
value = "die_width_um / die_height_um"
min = 1.485
max = 1.515
