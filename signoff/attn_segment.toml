# =============================================================================
# attn_segment.toml : segment partition sign-off configuration
# =============================================================================
include = "signoff/attn_segment.limits.toml"
design = "designs/attn_segment.json"

[files]
synth = "build/attn_segment/1_synth.v"
def = "build/attn_segment/12_final.def"
gds = "build/attn_segment/attn_segment.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/attn_segment.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_segment.shift.sdc"]

# -----------------------------------------------------------------------------
# Partition port budgets
# -----------------------------------------------------------------------------
# Every partition port is registered inside, so each side gets half a period.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The Liberty copy without internal power is made at build time, so each
# macro counts the specification's 1.5 mW once.
[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/views/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after global placement"

# -----------------------------------------------------------------------------
# Release 1.3 recovery goals
# -----------------------------------------------------------------------------
# Set from the recovery plan (physical design document, section 14) before
# its first layout run. Cells the flow adds to synthesis: at most 4,000 a
# partition besides its 240 spare cells, of the 22,600 that the plan allows
# over all levels (release 1.2: 5,300).
[[goal]]
figure = "flow_cells"
value = "placed_cells - synth_cells"
max = 4240

# Routed utilization within a point of 54%
[[goal]]
figure = "utilisation_pct"
min = 53.0
max = 55.0

# -----------------------------------------------------------------------------
# Supply points
# -----------------------------------------------------------------------------
# The top's via stacks on the M6 pins: 18 columns 10.24 um apart, on every pin
# that a column crosses. Copied from the list that
# flow/attn_segment/power_grid.tcl writes (build/attn_segment/power_sources.toml).
[power]
sources.VDD = [
  ["M6", 10.448, 2.835],
  ["M6", 10.448, 5.535],
  ["M6", 10.448, 8.235],
  ["M6", 10.448, 10.935],
  ["M6", 10.448, 13.635],
  ["M6", 10.448, 16.335],
  ["M6", 10.448, 19.035],
  ["M6", 10.448, 21.735],
  ["M6", 10.448, 24.435],
  ["M6", 10.448, 27.135],
  ["M6", 10.448, 29.835],
  ["M6", 10.448, 32.535],
  ["M6", 10.448, 35.235],
  ["M6", 10.448, 37.935],
  ["M6", 10.448, 40.635],
  ["M6", 10.448, 43.335],
  ["M6", 10.448, 46.035],
  ["M6", 10.448, 48.735],
  ["M6", 10.448, 51.435],
  ["M6", 10.448, 54.135],
  ["M6", 10.448, 56.835],
  ["M6", 10.448, 59.535],
  ["M6", 10.448, 62.235],
  ["M6", 10.448, 64.935],
  ["M6", 10.448, 67.635],
  ["M6", 10.448, 70.335],
  ["M6", 10.448, 73.035],
  ["M6", 10.448, 75.735],
  ["M6", 10.448, 78.435],
  ["M6", 10.448, 81.135],
  ["M6", 10.448, 83.835],
  ["M6", 10.448, 86.535],
  ["M6", 10.448, 89.235],
  ["M6", 10.448, 91.935],
  ["M6", 10.448, 94.635],
  ["M6", 10.448, 97.335],
  ["M6", 10.448, 100.035],
  ["M6", 10.448, 102.735],
  ["M6", 10.448, 105.435],
  ["M6", 10.448, 108.135],
  ["M6", 10.448, 110.835],
  ["M6", 10.448, 113.535],
  ["M6", 20.688, 2.835],
  ["M6", 20.688, 5.535],
  ["M6", 20.688, 8.235],
  ["M6", 20.688, 10.935],
  ["M6", 20.688, 13.635],
  ["M6", 20.688, 16.335],
  ["M6", 20.688, 19.035],
  ["M6", 20.688, 21.735],
  ["M6", 20.688, 24.435],
  ["M6", 20.688, 27.135],
  ["M6", 20.688, 29.835],
  ["M6", 20.688, 32.535],
  ["M6", 20.688, 35.235],
  ["M6", 20.688, 37.935],
  ["M6", 20.688, 40.635],
  ["M6", 20.688, 43.335],
  ["M6", 20.688, 46.035],
  ["M6", 20.688, 48.735],
  ["M6", 20.688, 51.435],
  ["M6", 20.688, 54.135],
  ["M6", 20.688, 56.835],
  ["M6", 20.688, 59.535],
  ["M6", 20.688, 62.235],
  ["M6", 20.688, 64.935],
  ["M6", 20.688, 67.635],
  ["M6", 20.688, 70.335],
  ["M6", 20.688, 73.035],
  ["M6", 20.688, 75.735],
  ["M6", 20.688, 78.435],
  ["M6", 20.688, 81.135],
  ["M6", 20.688, 83.835],
  ["M6", 20.688, 86.535],
  ["M6", 20.688, 89.235],
  ["M6", 20.688, 91.935],
  ["M6", 20.688, 94.635],
  ["M6", 20.688, 97.335],
  ["M6", 20.688, 100.035],
  ["M6", 20.688, 102.735],
  ["M6", 20.688, 105.435],
  ["M6", 20.688, 108.135],
  ["M6", 20.688, 110.835],
  ["M6", 20.688, 113.535],
  ["M6", 30.928, 2.835],
  ["M6", 30.928, 5.535],
  ["M6", 30.928, 8.235],
  ["M6", 30.928, 10.935],
  ["M6", 30.928, 13.635],
  ["M6", 30.928, 16.335],
  ["M6", 30.928, 19.035],
  ["M6", 30.928, 21.735],
  ["M6", 30.928, 24.435],
  ["M6", 30.928, 27.135],
  ["M6", 30.928, 29.835],
  ["M6", 30.928, 32.535],
  ["M6", 30.928, 35.235],
  ["M6", 30.928, 37.935],
  ["M6", 30.928, 40.635],
  ["M6", 30.928, 43.335],
  ["M6", 30.928, 46.035],
  ["M6", 30.928, 48.735],
  ["M6", 30.928, 51.435],
  ["M6", 30.928, 54.135],
  ["M6", 30.928, 56.835],
  ["M6", 30.928, 59.535],
  ["M6", 30.928, 62.235],
  ["M6", 30.928, 64.935],
  ["M6", 30.928, 67.635],
  ["M6", 30.928, 70.335],
  ["M6", 30.928, 73.035],
  ["M6", 30.928, 75.735],
  ["M6", 30.928, 78.435],
  ["M6", 30.928, 81.135],
  ["M6", 30.928, 83.835],
  ["M6", 30.928, 86.535],
  ["M6", 30.928, 89.235],
  ["M6", 30.928, 91.935],
  ["M6", 30.928, 94.635],
  ["M6", 30.928, 97.335],
  ["M6", 30.928, 100.035],
  ["M6", 30.928, 102.735],
  ["M6", 30.928, 105.435],
  ["M6", 30.928, 108.135],
  ["M6", 30.928, 110.835],
  ["M6", 30.928, 113.535],
  ["M6", 41.168, 2.835],
  ["M6", 41.168, 5.535],
  ["M6", 41.168, 8.235],
  ["M6", 41.168, 10.935],
  ["M6", 41.168, 13.635],
  ["M6", 41.168, 16.335],
  ["M6", 41.168, 19.035],
  ["M6", 41.168, 21.735],
  ["M6", 41.168, 24.435],
  ["M6", 41.168, 27.135],
  ["M6", 41.168, 29.835],
  ["M6", 41.168, 32.535],
  ["M6", 41.168, 35.235],
  ["M6", 41.168, 37.935],
  ["M6", 41.168, 40.635],
  ["M6", 41.168, 43.335],
  ["M6", 41.168, 46.035],
  ["M6", 41.168, 48.735],
  ["M6", 41.168, 51.435],
  ["M6", 41.168, 54.135],
  ["M6", 41.168, 56.835],
  ["M6", 41.168, 59.535],
  ["M6", 41.168, 62.235],
  ["M6", 41.168, 64.935],
  ["M6", 41.168, 67.635],
  ["M6", 41.168, 70.335],
  ["M6", 41.168, 73.035],
  ["M6", 41.168, 75.735],
  ["M6", 41.168, 78.435],
  ["M6", 41.168, 81.135],
  ["M6", 41.168, 83.835],
  ["M6", 41.168, 86.535],
  ["M6", 41.168, 89.235],
  ["M6", 41.168, 91.935],
  ["M6", 41.168, 94.635],
  ["M6", 41.168, 97.335],
  ["M6", 41.168, 100.035],
  ["M6", 41.168, 102.735],
  ["M6", 41.168, 105.435],
  ["M6", 41.168, 108.135],
  ["M6", 41.168, 110.835],
  ["M6", 41.168, 113.535],
  ["M6", 51.408, 2.835],
  ["M6", 51.408, 5.535],
  ["M6", 51.408, 8.235],
  ["M6", 51.408, 10.935],
  ["M6", 51.408, 13.635],
  ["M6", 51.408, 16.335],
  ["M6", 51.408, 19.035],
  ["M6", 51.408, 21.735],
  ["M6", 51.408, 24.435],
  ["M6", 51.408, 27.135],
  ["M6", 51.408, 29.835],
  ["M6", 51.408, 32.535],
  ["M6", 51.408, 35.235],
  ["M6", 51.408, 37.935],
  ["M6", 51.408, 40.635],
  ["M6", 51.408, 43.335],
  ["M6", 51.408, 46.035],
  ["M6", 51.408, 48.735],
  ["M6", 51.408, 51.435],
  ["M6", 51.408, 54.135],
  ["M6", 51.408, 56.835],
  ["M6", 51.408, 59.535],
  ["M6", 51.408, 62.235],
  ["M6", 51.408, 64.935],
  ["M6", 51.408, 67.635],
  ["M6", 51.408, 70.335],
  ["M6", 51.408, 73.035],
  ["M6", 51.408, 75.735],
  ["M6", 51.408, 78.435],
  ["M6", 51.408, 81.135],
  ["M6", 51.408, 83.835],
  ["M6", 51.408, 86.535],
  ["M6", 51.408, 89.235],
  ["M6", 51.408, 91.935],
  ["M6", 51.408, 94.635],
  ["M6", 51.408, 97.335],
  ["M6", 51.408, 100.035],
  ["M6", 51.408, 102.735],
  ["M6", 51.408, 105.435],
  ["M6", 51.408, 108.135],
  ["M6", 51.408, 110.835],
  ["M6", 51.408, 113.535],
  ["M6", 61.648, 2.835],
  ["M6", 61.648, 5.535],
  ["M6", 61.648, 8.235],
  ["M6", 61.648, 10.935],
  ["M6", 61.648, 13.635],
  ["M6", 61.648, 16.335],
  ["M6", 61.648, 19.035],
  ["M6", 61.648, 21.735],
  ["M6", 61.648, 24.435],
  ["M6", 61.648, 27.135],
  ["M6", 61.648, 29.835],
  ["M6", 61.648, 32.535],
  ["M6", 61.648, 35.235],
  ["M6", 61.648, 37.935],
  ["M6", 61.648, 40.635],
  ["M6", 61.648, 43.335],
  ["M6", 61.648, 46.035],
  ["M6", 61.648, 48.735],
  ["M6", 61.648, 51.435],
  ["M6", 61.648, 54.135],
  ["M6", 61.648, 56.835],
  ["M6", 61.648, 59.535],
  ["M6", 61.648, 62.235],
  ["M6", 61.648, 64.935],
  ["M6", 61.648, 67.635],
  ["M6", 61.648, 70.335],
  ["M6", 61.648, 73.035],
  ["M6", 61.648, 75.735],
  ["M6", 61.648, 78.435],
  ["M6", 61.648, 81.135],
  ["M6", 61.648, 83.835],
  ["M6", 61.648, 86.535],
  ["M6", 61.648, 89.235],
  ["M6", 61.648, 91.935],
  ["M6", 61.648, 94.635],
  ["M6", 61.648, 97.335],
  ["M6", 61.648, 100.035],
  ["M6", 61.648, 102.735],
  ["M6", 61.648, 105.435],
  ["M6", 61.648, 108.135],
  ["M6", 61.648, 110.835],
  ["M6", 61.648, 113.535],
  ["M6", 71.888, 2.835],
  ["M6", 71.888, 5.535],
  ["M6", 71.888, 8.235],
  ["M6", 71.888, 10.935],
  ["M6", 71.888, 13.635],
  ["M6", 71.888, 16.335],
  ["M6", 71.888, 19.035],
  ["M6", 71.888, 21.735],
  ["M6", 71.888, 24.435],
  ["M6", 71.888, 27.135],
  ["M6", 71.888, 29.835],
  ["M6", 71.888, 32.535],
  ["M6", 71.888, 35.235],
  ["M6", 71.888, 37.935],
  ["M6", 71.888, 40.635],
  ["M6", 71.888, 43.335],
  ["M6", 71.888, 46.035],
  ["M6", 71.888, 48.735],
  ["M6", 71.888, 51.435],
  ["M6", 71.888, 54.135],
  ["M6", 71.888, 56.835],
  ["M6", 71.888, 59.535],
  ["M6", 71.888, 62.235],
  ["M6", 71.888, 64.935],
  ["M6", 71.888, 67.635],
  ["M6", 71.888, 70.335],
  ["M6", 71.888, 73.035],
  ["M6", 71.888, 75.735],
  ["M6", 71.888, 78.435],
  ["M6", 71.888, 81.135],
  ["M6", 71.888, 83.835],
  ["M6", 71.888, 86.535],
  ["M6", 71.888, 89.235],
  ["M6", 71.888, 91.935],
  ["M6", 71.888, 94.635],
  ["M6", 71.888, 97.335],
  ["M6", 71.888, 100.035],
  ["M6", 71.888, 102.735],
  ["M6", 71.888, 105.435],
  ["M6", 71.888, 108.135],
  ["M6", 71.888, 110.835],
  ["M6", 71.888, 113.535],
  ["M6", 82.128, 2.835],
  ["M6", 82.128, 5.535],
  ["M6", 82.128, 8.235],
  ["M6", 82.128, 10.935],
  ["M6", 82.128, 13.635],
  ["M6", 82.128, 16.335],
  ["M6", 82.128, 19.035],
  ["M6", 82.128, 21.735],
  ["M6", 82.128, 24.435],
  ["M6", 82.128, 27.135],
  ["M6", 82.128, 29.835],
  ["M6", 82.128, 32.535],
  ["M6", 82.128, 35.235],
  ["M6", 82.128, 37.935],
  ["M6", 82.128, 40.635],
  ["M6", 82.128, 43.335],
  ["M6", 82.128, 46.035],
  ["M6", 82.128, 48.735],
  ["M6", 82.128, 51.435],
  ["M6", 82.128, 54.135],
  ["M6", 82.128, 56.835],
  ["M6", 82.128, 59.535],
  ["M6", 82.128, 62.235],
  ["M6", 82.128, 64.935],
  ["M6", 82.128, 67.635],
  ["M6", 82.128, 70.335],
  ["M6", 82.128, 73.035],
  ["M6", 82.128, 75.735],
  ["M6", 82.128, 78.435],
  ["M6", 82.128, 81.135],
  ["M6", 82.128, 83.835],
  ["M6", 82.128, 86.535],
  ["M6", 82.128, 89.235],
  ["M6", 82.128, 91.935],
  ["M6", 82.128, 94.635],
  ["M6", 82.128, 97.335],
  ["M6", 82.128, 100.035],
  ["M6", 82.128, 102.735],
  ["M6", 82.128, 105.435],
  ["M6", 82.128, 108.135],
  ["M6", 82.128, 110.835],
  ["M6", 82.128, 113.535],
  ["M6", 92.368, 2.835],
  ["M6", 92.368, 5.535],
  ["M6", 92.368, 8.235],
  ["M6", 92.368, 10.935],
  ["M6", 92.368, 13.635],
  ["M6", 92.368, 16.335],
  ["M6", 92.368, 19.035],
  ["M6", 92.368, 21.735],
  ["M6", 92.368, 24.435],
  ["M6", 92.368, 27.135],
  ["M6", 92.368, 29.835],
  ["M6", 92.368, 32.535],
  ["M6", 92.368, 35.235],
  ["M6", 92.368, 37.935],
  ["M6", 92.368, 40.635],
  ["M6", 92.368, 43.335],
  ["M6", 92.368, 46.035],
  ["M6", 92.368, 48.735],
  ["M6", 92.368, 51.435],
  ["M6", 92.368, 54.135],
  ["M6", 92.368, 56.835],
  ["M6", 92.368, 59.535],
  ["M6", 92.368, 62.235],
  ["M6", 92.368, 64.935],
  ["M6", 92.368, 67.635],
  ["M6", 92.368, 70.335],
  ["M6", 92.368, 73.035],
  ["M6", 92.368, 75.735],
  ["M6", 92.368, 78.435],
  ["M6", 92.368, 81.135],
  ["M6", 92.368, 83.835],
  ["M6", 92.368, 86.535],
  ["M6", 92.368, 89.235],
  ["M6", 92.368, 91.935],
  ["M6", 92.368, 94.635],
  ["M6", 92.368, 97.335],
  ["M6", 92.368, 100.035],
  ["M6", 92.368, 102.735],
  ["M6", 92.368, 105.435],
  ["M6", 92.368, 108.135],
  ["M6", 92.368, 110.835],
  ["M6", 92.368, 113.535],
  ["M6", 102.608, 2.835],
  ["M6", 102.608, 5.535],
  ["M6", 102.608, 8.235],
  ["M6", 102.608, 10.935],
  ["M6", 102.608, 13.635],
  ["M6", 102.608, 16.335],
  ["M6", 102.608, 19.035],
  ["M6", 102.608, 21.735],
  ["M6", 102.608, 24.435],
  ["M6", 102.608, 27.135],
  ["M6", 102.608, 29.835],
  ["M6", 102.608, 32.535],
  ["M6", 102.608, 35.235],
  ["M6", 102.608, 37.935],
  ["M6", 102.608, 40.635],
  ["M6", 102.608, 43.335],
  ["M6", 102.608, 46.035],
  ["M6", 102.608, 48.735],
  ["M6", 102.608, 51.435],
  ["M6", 102.608, 54.135],
  ["M6", 102.608, 56.835],
  ["M6", 102.608, 59.535],
  ["M6", 102.608, 62.235],
  ["M6", 102.608, 64.935],
  ["M6", 102.608, 67.635],
  ["M6", 102.608, 70.335],
  ["M6", 102.608, 73.035],
  ["M6", 102.608, 75.735],
  ["M6", 102.608, 78.435],
  ["M6", 102.608, 81.135],
  ["M6", 102.608, 83.835],
  ["M6", 102.608, 86.535],
  ["M6", 102.608, 89.235],
  ["M6", 102.608, 91.935],
  ["M6", 102.608, 94.635],
  ["M6", 102.608, 97.335],
  ["M6", 102.608, 100.035],
  ["M6", 102.608, 102.735],
  ["M6", 102.608, 105.435],
  ["M6", 102.608, 108.135],
  ["M6", 102.608, 110.835],
  ["M6", 102.608, 113.535],
  ["M6", 112.848, 2.835],
  ["M6", 112.848, 5.535],
  ["M6", 112.848, 8.235],
  ["M6", 112.848, 10.935],
  ["M6", 112.848, 13.635],
  ["M6", 112.848, 16.335],
  ["M6", 112.848, 19.035],
  ["M6", 112.848, 21.735],
  ["M6", 112.848, 24.435],
  ["M6", 112.848, 27.135],
  ["M6", 112.848, 29.835],
  ["M6", 112.848, 32.535],
  ["M6", 112.848, 35.235],
  ["M6", 112.848, 37.935],
  ["M6", 112.848, 40.635],
  ["M6", 112.848, 43.335],
  ["M6", 112.848, 46.035],
  ["M6", 112.848, 48.735],
  ["M6", 112.848, 51.435],
  ["M6", 112.848, 54.135],
  ["M6", 112.848, 56.835],
  ["M6", 112.848, 59.535],
  ["M6", 112.848, 62.235],
  ["M6", 112.848, 64.935],
  ["M6", 112.848, 67.635],
  ["M6", 112.848, 70.335],
  ["M6", 112.848, 73.035],
  ["M6", 112.848, 75.735],
  ["M6", 112.848, 78.435],
  ["M6", 112.848, 81.135],
  ["M6", 112.848, 83.835],
  ["M6", 112.848, 86.535],
  ["M6", 112.848, 89.235],
  ["M6", 112.848, 91.935],
  ["M6", 112.848, 94.635],
  ["M6", 112.848, 97.335],
  ["M6", 112.848, 100.035],
  ["M6", 112.848, 102.735],
  ["M6", 112.848, 105.435],
  ["M6", 112.848, 108.135],
  ["M6", 112.848, 110.835],
  ["M6", 112.848, 113.535],
  ["M6", 123.088, 2.835],
  ["M6", 123.088, 5.535],
  ["M6", 123.088, 8.235],
  ["M6", 123.088, 10.935],
  ["M6", 123.088, 13.635],
  ["M6", 123.088, 16.335],
  ["M6", 123.088, 19.035],
  ["M6", 123.088, 21.735],
  ["M6", 123.088, 24.435],
  ["M6", 123.088, 27.135],
  ["M6", 123.088, 29.835],
  ["M6", 123.088, 32.535],
  ["M6", 123.088, 35.235],
  ["M6", 123.088, 37.935],
  ["M6", 123.088, 40.635],
  ["M6", 123.088, 43.335],
  ["M6", 123.088, 46.035],
  ["M6", 123.088, 48.735],
  ["M6", 123.088, 51.435],
  ["M6", 123.088, 54.135],
  ["M6", 123.088, 56.835],
  ["M6", 123.088, 59.535],
  ["M6", 123.088, 62.235],
  ["M6", 123.088, 64.935],
  ["M6", 123.088, 67.635],
  ["M6", 123.088, 70.335],
  ["M6", 123.088, 73.035],
  ["M6", 123.088, 75.735],
  ["M6", 123.088, 78.435],
  ["M6", 123.088, 81.135],
  ["M6", 123.088, 83.835],
  ["M6", 123.088, 86.535],
  ["M6", 123.088, 89.235],
  ["M6", 123.088, 91.935],
  ["M6", 123.088, 94.635],
  ["M6", 123.088, 97.335],
  ["M6", 123.088, 100.035],
  ["M6", 123.088, 102.735],
  ["M6", 123.088, 105.435],
  ["M6", 123.088, 108.135],
  ["M6", 123.088, 110.835],
  ["M6", 123.088, 113.535],
  ["M6", 133.328, 2.835],
  ["M6", 133.328, 5.535],
  ["M6", 133.328, 8.235],
  ["M6", 133.328, 10.935],
  ["M6", 133.328, 13.635],
  ["M6", 133.328, 16.335],
  ["M6", 133.328, 19.035],
  ["M6", 133.328, 21.735],
  ["M6", 133.328, 24.435],
  ["M6", 133.328, 27.135],
  ["M6", 133.328, 29.835],
  ["M6", 133.328, 32.535],
  ["M6", 133.328, 35.235],
  ["M6", 133.328, 37.935],
  ["M6", 133.328, 40.635],
  ["M6", 133.328, 43.335],
  ["M6", 133.328, 46.035],
  ["M6", 133.328, 48.735],
  ["M6", 133.328, 51.435],
  ["M6", 133.328, 54.135],
  ["M6", 133.328, 56.835],
  ["M6", 133.328, 59.535],
  ["M6", 133.328, 62.235],
  ["M6", 133.328, 64.935],
  ["M6", 133.328, 67.635],
  ["M6", 133.328, 70.335],
  ["M6", 133.328, 73.035],
  ["M6", 133.328, 75.735],
  ["M6", 133.328, 78.435],
  ["M6", 133.328, 81.135],
  ["M6", 133.328, 83.835],
  ["M6", 133.328, 86.535],
  ["M6", 133.328, 89.235],
  ["M6", 133.328, 91.935],
  ["M6", 133.328, 94.635],
  ["M6", 133.328, 97.335],
  ["M6", 133.328, 100.035],
  ["M6", 133.328, 102.735],
  ["M6", 133.328, 105.435],
  ["M6", 133.328, 108.135],
  ["M6", 133.328, 110.835],
  ["M6", 133.328, 113.535],
  ["M6", 143.568, 2.835],
  ["M6", 143.568, 5.535],
  ["M6", 143.568, 8.235],
  ["M6", 143.568, 10.935],
  ["M6", 143.568, 13.635],
  ["M6", 143.568, 16.335],
  ["M6", 143.568, 19.035],
  ["M6", 143.568, 21.735],
  ["M6", 143.568, 24.435],
  ["M6", 143.568, 27.135],
  ["M6", 143.568, 29.835],
  ["M6", 143.568, 32.535],
  ["M6", 143.568, 35.235],
  ["M6", 143.568, 37.935],
  ["M6", 143.568, 40.635],
  ["M6", 143.568, 43.335],
  ["M6", 143.568, 46.035],
  ["M6", 143.568, 48.735],
  ["M6", 143.568, 51.435],
  ["M6", 143.568, 54.135],
  ["M6", 143.568, 56.835],
  ["M6", 143.568, 59.535],
  ["M6", 143.568, 62.235],
  ["M6", 143.568, 64.935],
  ["M6", 143.568, 67.635],
  ["M6", 143.568, 70.335],
  ["M6", 143.568, 73.035],
  ["M6", 143.568, 75.735],
  ["M6", 143.568, 78.435],
  ["M6", 143.568, 81.135],
  ["M6", 143.568, 83.835],
  ["M6", 143.568, 86.535],
  ["M6", 143.568, 89.235],
  ["M6", 143.568, 91.935],
  ["M6", 143.568, 94.635],
  ["M6", 143.568, 97.335],
  ["M6", 143.568, 100.035],
  ["M6", 143.568, 102.735],
  ["M6", 143.568, 105.435],
  ["M6", 143.568, 108.135],
  ["M6", 143.568, 110.835],
  ["M6", 143.568, 113.535],
  ["M6", 153.808, 2.835],
  ["M6", 153.808, 5.535],
  ["M6", 153.808, 8.235],
  ["M6", 153.808, 10.935],
  ["M6", 153.808, 13.635],
  ["M6", 153.808, 16.335],
  ["M6", 153.808, 19.035],
  ["M6", 153.808, 21.735],
  ["M6", 153.808, 24.435],
  ["M6", 153.808, 27.135],
  ["M6", 153.808, 29.835],
  ["M6", 153.808, 32.535],
  ["M6", 153.808, 35.235],
  ["M6", 153.808, 37.935],
  ["M6", 153.808, 40.635],
  ["M6", 153.808, 43.335],
  ["M6", 153.808, 46.035],
  ["M6", 153.808, 48.735],
  ["M6", 153.808, 51.435],
  ["M6", 153.808, 54.135],
  ["M6", 153.808, 56.835],
  ["M6", 153.808, 59.535],
  ["M6", 153.808, 62.235],
  ["M6", 153.808, 64.935],
  ["M6", 153.808, 67.635],
  ["M6", 153.808, 70.335],
  ["M6", 153.808, 73.035],
  ["M6", 153.808, 75.735],
  ["M6", 153.808, 78.435],
  ["M6", 153.808, 81.135],
  ["M6", 153.808, 83.835],
  ["M6", 153.808, 86.535],
  ["M6", 153.808, 89.235],
  ["M6", 153.808, 91.935],
  ["M6", 153.808, 94.635],
  ["M6", 153.808, 97.335],
  ["M6", 153.808, 100.035],
  ["M6", 153.808, 102.735],
  ["M6", 153.808, 105.435],
  ["M6", 153.808, 108.135],
  ["M6", 153.808, 110.835],
  ["M6", 153.808, 113.535],
  ["M6", 164.048, 2.835],
  ["M6", 164.048, 5.535],
  ["M6", 164.048, 8.235],
  ["M6", 164.048, 10.935],
  ["M6", 164.048, 13.635],
  ["M6", 164.048, 16.335],
  ["M6", 164.048, 19.035],
  ["M6", 164.048, 21.735],
  ["M6", 164.048, 24.435],
  ["M6", 164.048, 27.135],
  ["M6", 164.048, 29.835],
  ["M6", 164.048, 32.535],
  ["M6", 164.048, 35.235],
  ["M6", 164.048, 37.935],
  ["M6", 164.048, 40.635],
  ["M6", 164.048, 43.335],
  ["M6", 164.048, 46.035],
  ["M6", 164.048, 48.735],
  ["M6", 164.048, 51.435],
  ["M6", 164.048, 54.135],
  ["M6", 164.048, 56.835],
  ["M6", 164.048, 59.535],
  ["M6", 164.048, 62.235],
  ["M6", 164.048, 64.935],
  ["M6", 164.048, 67.635],
  ["M6", 164.048, 70.335],
  ["M6", 164.048, 73.035],
  ["M6", 164.048, 75.735],
  ["M6", 164.048, 78.435],
  ["M6", 164.048, 81.135],
  ["M6", 164.048, 83.835],
  ["M6", 164.048, 86.535],
  ["M6", 164.048, 89.235],
  ["M6", 164.048, 91.935],
  ["M6", 164.048, 94.635],
  ["M6", 164.048, 97.335],
  ["M6", 164.048, 100.035],
  ["M6", 164.048, 102.735],
  ["M6", 164.048, 105.435],
  ["M6", 164.048, 108.135],
  ["M6", 164.048, 110.835],
  ["M6", 164.048, 113.535],
]
sources.VSS = [
  ["M6", 10.448, 1.485],
  ["M6", 10.448, 4.185],
  ["M6", 10.448, 6.885],
  ["M6", 10.448, 9.585],
  ["M6", 10.448, 12.285],
  ["M6", 10.448, 14.985],
  ["M6", 10.448, 17.685],
  ["M6", 10.448, 20.385],
  ["M6", 10.448, 23.085],
  ["M6", 10.448, 25.785],
  ["M6", 10.448, 28.485],
  ["M6", 10.448, 31.185],
  ["M6", 10.448, 33.885],
  ["M6", 10.448, 36.585],
  ["M6", 10.448, 39.285],
  ["M6", 10.448, 41.985],
  ["M6", 10.448, 44.685],
  ["M6", 10.448, 47.385],
  ["M6", 10.448, 50.085],
  ["M6", 10.448, 52.785],
  ["M6", 10.448, 55.485],
  ["M6", 10.448, 58.185],
  ["M6", 10.448, 60.885],
  ["M6", 10.448, 63.585],
  ["M6", 10.448, 66.285],
  ["M6", 10.448, 68.985],
  ["M6", 10.448, 71.685],
  ["M6", 10.448, 74.385],
  ["M6", 10.448, 77.085],
  ["M6", 10.448, 79.785],
  ["M6", 10.448, 82.485],
  ["M6", 10.448, 85.185],
  ["M6", 10.448, 87.885],
  ["M6", 10.448, 90.585],
  ["M6", 10.448, 93.285],
  ["M6", 10.448, 95.985],
  ["M6", 10.448, 98.685],
  ["M6", 10.448, 101.385],
  ["M6", 10.448, 104.085],
  ["M6", 10.448, 106.785],
  ["M6", 10.448, 109.485],
  ["M6", 10.448, 112.185],
  ["M6", 10.448, 114.885],
  ["M6", 20.688, 1.485],
  ["M6", 20.688, 4.185],
  ["M6", 20.688, 6.885],
  ["M6", 20.688, 9.585],
  ["M6", 20.688, 12.285],
  ["M6", 20.688, 14.985],
  ["M6", 20.688, 17.685],
  ["M6", 20.688, 20.385],
  ["M6", 20.688, 23.085],
  ["M6", 20.688, 25.785],
  ["M6", 20.688, 28.485],
  ["M6", 20.688, 31.185],
  ["M6", 20.688, 33.885],
  ["M6", 20.688, 36.585],
  ["M6", 20.688, 39.285],
  ["M6", 20.688, 41.985],
  ["M6", 20.688, 44.685],
  ["M6", 20.688, 47.385],
  ["M6", 20.688, 50.085],
  ["M6", 20.688, 52.785],
  ["M6", 20.688, 55.485],
  ["M6", 20.688, 58.185],
  ["M6", 20.688, 60.885],
  ["M6", 20.688, 63.585],
  ["M6", 20.688, 66.285],
  ["M6", 20.688, 68.985],
  ["M6", 20.688, 71.685],
  ["M6", 20.688, 74.385],
  ["M6", 20.688, 77.085],
  ["M6", 20.688, 79.785],
  ["M6", 20.688, 82.485],
  ["M6", 20.688, 85.185],
  ["M6", 20.688, 87.885],
  ["M6", 20.688, 90.585],
  ["M6", 20.688, 93.285],
  ["M6", 20.688, 95.985],
  ["M6", 20.688, 98.685],
  ["M6", 20.688, 101.385],
  ["M6", 20.688, 104.085],
  ["M6", 20.688, 106.785],
  ["M6", 20.688, 109.485],
  ["M6", 20.688, 112.185],
  ["M6", 20.688, 114.885],
  ["M6", 30.928, 1.485],
  ["M6", 30.928, 4.185],
  ["M6", 30.928, 6.885],
  ["M6", 30.928, 9.585],
  ["M6", 30.928, 12.285],
  ["M6", 30.928, 14.985],
  ["M6", 30.928, 17.685],
  ["M6", 30.928, 20.385],
  ["M6", 30.928, 23.085],
  ["M6", 30.928, 25.785],
  ["M6", 30.928, 28.485],
  ["M6", 30.928, 31.185],
  ["M6", 30.928, 33.885],
  ["M6", 30.928, 36.585],
  ["M6", 30.928, 39.285],
  ["M6", 30.928, 41.985],
  ["M6", 30.928, 44.685],
  ["M6", 30.928, 47.385],
  ["M6", 30.928, 50.085],
  ["M6", 30.928, 52.785],
  ["M6", 30.928, 55.485],
  ["M6", 30.928, 58.185],
  ["M6", 30.928, 60.885],
  ["M6", 30.928, 63.585],
  ["M6", 30.928, 66.285],
  ["M6", 30.928, 68.985],
  ["M6", 30.928, 71.685],
  ["M6", 30.928, 74.385],
  ["M6", 30.928, 77.085],
  ["M6", 30.928, 79.785],
  ["M6", 30.928, 82.485],
  ["M6", 30.928, 85.185],
  ["M6", 30.928, 87.885],
  ["M6", 30.928, 90.585],
  ["M6", 30.928, 93.285],
  ["M6", 30.928, 95.985],
  ["M6", 30.928, 98.685],
  ["M6", 30.928, 101.385],
  ["M6", 30.928, 104.085],
  ["M6", 30.928, 106.785],
  ["M6", 30.928, 109.485],
  ["M6", 30.928, 112.185],
  ["M6", 30.928, 114.885],
  ["M6", 41.168, 1.485],
  ["M6", 41.168, 4.185],
  ["M6", 41.168, 6.885],
  ["M6", 41.168, 9.585],
  ["M6", 41.168, 12.285],
  ["M6", 41.168, 14.985],
  ["M6", 41.168, 17.685],
  ["M6", 41.168, 20.385],
  ["M6", 41.168, 23.085],
  ["M6", 41.168, 25.785],
  ["M6", 41.168, 28.485],
  ["M6", 41.168, 31.185],
  ["M6", 41.168, 33.885],
  ["M6", 41.168, 36.585],
  ["M6", 41.168, 39.285],
  ["M6", 41.168, 41.985],
  ["M6", 41.168, 44.685],
  ["M6", 41.168, 47.385],
  ["M6", 41.168, 50.085],
  ["M6", 41.168, 52.785],
  ["M6", 41.168, 55.485],
  ["M6", 41.168, 58.185],
  ["M6", 41.168, 60.885],
  ["M6", 41.168, 63.585],
  ["M6", 41.168, 66.285],
  ["M6", 41.168, 68.985],
  ["M6", 41.168, 71.685],
  ["M6", 41.168, 74.385],
  ["M6", 41.168, 77.085],
  ["M6", 41.168, 79.785],
  ["M6", 41.168, 82.485],
  ["M6", 41.168, 85.185],
  ["M6", 41.168, 87.885],
  ["M6", 41.168, 90.585],
  ["M6", 41.168, 93.285],
  ["M6", 41.168, 95.985],
  ["M6", 41.168, 98.685],
  ["M6", 41.168, 101.385],
  ["M6", 41.168, 104.085],
  ["M6", 41.168, 106.785],
  ["M6", 41.168, 109.485],
  ["M6", 41.168, 112.185],
  ["M6", 41.168, 114.885],
  ["M6", 51.408, 1.485],
  ["M6", 51.408, 4.185],
  ["M6", 51.408, 6.885],
  ["M6", 51.408, 9.585],
  ["M6", 51.408, 12.285],
  ["M6", 51.408, 14.985],
  ["M6", 51.408, 17.685],
  ["M6", 51.408, 20.385],
  ["M6", 51.408, 23.085],
  ["M6", 51.408, 25.785],
  ["M6", 51.408, 28.485],
  ["M6", 51.408, 31.185],
  ["M6", 51.408, 33.885],
  ["M6", 51.408, 36.585],
  ["M6", 51.408, 39.285],
  ["M6", 51.408, 41.985],
  ["M6", 51.408, 44.685],
  ["M6", 51.408, 47.385],
  ["M6", 51.408, 50.085],
  ["M6", 51.408, 52.785],
  ["M6", 51.408, 55.485],
  ["M6", 51.408, 58.185],
  ["M6", 51.408, 60.885],
  ["M6", 51.408, 63.585],
  ["M6", 51.408, 66.285],
  ["M6", 51.408, 68.985],
  ["M6", 51.408, 71.685],
  ["M6", 51.408, 74.385],
  ["M6", 51.408, 77.085],
  ["M6", 51.408, 79.785],
  ["M6", 51.408, 82.485],
  ["M6", 51.408, 85.185],
  ["M6", 51.408, 87.885],
  ["M6", 51.408, 90.585],
  ["M6", 51.408, 93.285],
  ["M6", 51.408, 95.985],
  ["M6", 51.408, 98.685],
  ["M6", 51.408, 101.385],
  ["M6", 51.408, 104.085],
  ["M6", 51.408, 106.785],
  ["M6", 51.408, 109.485],
  ["M6", 51.408, 112.185],
  ["M6", 51.408, 114.885],
  ["M6", 61.648, 1.485],
  ["M6", 61.648, 4.185],
  ["M6", 61.648, 6.885],
  ["M6", 61.648, 9.585],
  ["M6", 61.648, 12.285],
  ["M6", 61.648, 14.985],
  ["M6", 61.648, 17.685],
  ["M6", 61.648, 20.385],
  ["M6", 61.648, 23.085],
  ["M6", 61.648, 25.785],
  ["M6", 61.648, 28.485],
  ["M6", 61.648, 31.185],
  ["M6", 61.648, 33.885],
  ["M6", 61.648, 36.585],
  ["M6", 61.648, 39.285],
  ["M6", 61.648, 41.985],
  ["M6", 61.648, 44.685],
  ["M6", 61.648, 47.385],
  ["M6", 61.648, 50.085],
  ["M6", 61.648, 52.785],
  ["M6", 61.648, 55.485],
  ["M6", 61.648, 58.185],
  ["M6", 61.648, 60.885],
  ["M6", 61.648, 63.585],
  ["M6", 61.648, 66.285],
  ["M6", 61.648, 68.985],
  ["M6", 61.648, 71.685],
  ["M6", 61.648, 74.385],
  ["M6", 61.648, 77.085],
  ["M6", 61.648, 79.785],
  ["M6", 61.648, 82.485],
  ["M6", 61.648, 85.185],
  ["M6", 61.648, 87.885],
  ["M6", 61.648, 90.585],
  ["M6", 61.648, 93.285],
  ["M6", 61.648, 95.985],
  ["M6", 61.648, 98.685],
  ["M6", 61.648, 101.385],
  ["M6", 61.648, 104.085],
  ["M6", 61.648, 106.785],
  ["M6", 61.648, 109.485],
  ["M6", 61.648, 112.185],
  ["M6", 61.648, 114.885],
  ["M6", 71.888, 1.485],
  ["M6", 71.888, 4.185],
  ["M6", 71.888, 6.885],
  ["M6", 71.888, 9.585],
  ["M6", 71.888, 12.285],
  ["M6", 71.888, 14.985],
  ["M6", 71.888, 17.685],
  ["M6", 71.888, 20.385],
  ["M6", 71.888, 23.085],
  ["M6", 71.888, 25.785],
  ["M6", 71.888, 28.485],
  ["M6", 71.888, 31.185],
  ["M6", 71.888, 33.885],
  ["M6", 71.888, 36.585],
  ["M6", 71.888, 39.285],
  ["M6", 71.888, 41.985],
  ["M6", 71.888, 44.685],
  ["M6", 71.888, 47.385],
  ["M6", 71.888, 50.085],
  ["M6", 71.888, 52.785],
  ["M6", 71.888, 55.485],
  ["M6", 71.888, 58.185],
  ["M6", 71.888, 60.885],
  ["M6", 71.888, 63.585],
  ["M6", 71.888, 66.285],
  ["M6", 71.888, 68.985],
  ["M6", 71.888, 71.685],
  ["M6", 71.888, 74.385],
  ["M6", 71.888, 77.085],
  ["M6", 71.888, 79.785],
  ["M6", 71.888, 82.485],
  ["M6", 71.888, 85.185],
  ["M6", 71.888, 87.885],
  ["M6", 71.888, 90.585],
  ["M6", 71.888, 93.285],
  ["M6", 71.888, 95.985],
  ["M6", 71.888, 98.685],
  ["M6", 71.888, 101.385],
  ["M6", 71.888, 104.085],
  ["M6", 71.888, 106.785],
  ["M6", 71.888, 109.485],
  ["M6", 71.888, 112.185],
  ["M6", 71.888, 114.885],
  ["M6", 82.128, 1.485],
  ["M6", 82.128, 4.185],
  ["M6", 82.128, 6.885],
  ["M6", 82.128, 9.585],
  ["M6", 82.128, 12.285],
  ["M6", 82.128, 14.985],
  ["M6", 82.128, 17.685],
  ["M6", 82.128, 20.385],
  ["M6", 82.128, 23.085],
  ["M6", 82.128, 25.785],
  ["M6", 82.128, 28.485],
  ["M6", 82.128, 31.185],
  ["M6", 82.128, 33.885],
  ["M6", 82.128, 36.585],
  ["M6", 82.128, 39.285],
  ["M6", 82.128, 41.985],
  ["M6", 82.128, 44.685],
  ["M6", 82.128, 47.385],
  ["M6", 82.128, 50.085],
  ["M6", 82.128, 52.785],
  ["M6", 82.128, 55.485],
  ["M6", 82.128, 58.185],
  ["M6", 82.128, 60.885],
  ["M6", 82.128, 63.585],
  ["M6", 82.128, 66.285],
  ["M6", 82.128, 68.985],
  ["M6", 82.128, 71.685],
  ["M6", 82.128, 74.385],
  ["M6", 82.128, 77.085],
  ["M6", 82.128, 79.785],
  ["M6", 82.128, 82.485],
  ["M6", 82.128, 85.185],
  ["M6", 82.128, 87.885],
  ["M6", 82.128, 90.585],
  ["M6", 82.128, 93.285],
  ["M6", 82.128, 95.985],
  ["M6", 82.128, 98.685],
  ["M6", 82.128, 101.385],
  ["M6", 82.128, 104.085],
  ["M6", 82.128, 106.785],
  ["M6", 82.128, 109.485],
  ["M6", 82.128, 112.185],
  ["M6", 82.128, 114.885],
  ["M6", 92.368, 1.485],
  ["M6", 92.368, 4.185],
  ["M6", 92.368, 6.885],
  ["M6", 92.368, 9.585],
  ["M6", 92.368, 12.285],
  ["M6", 92.368, 14.985],
  ["M6", 92.368, 17.685],
  ["M6", 92.368, 20.385],
  ["M6", 92.368, 23.085],
  ["M6", 92.368, 25.785],
  ["M6", 92.368, 28.485],
  ["M6", 92.368, 31.185],
  ["M6", 92.368, 33.885],
  ["M6", 92.368, 36.585],
  ["M6", 92.368, 39.285],
  ["M6", 92.368, 41.985],
  ["M6", 92.368, 44.685],
  ["M6", 92.368, 47.385],
  ["M6", 92.368, 50.085],
  ["M6", 92.368, 52.785],
  ["M6", 92.368, 55.485],
  ["M6", 92.368, 58.185],
  ["M6", 92.368, 60.885],
  ["M6", 92.368, 63.585],
  ["M6", 92.368, 66.285],
  ["M6", 92.368, 68.985],
  ["M6", 92.368, 71.685],
  ["M6", 92.368, 74.385],
  ["M6", 92.368, 77.085],
  ["M6", 92.368, 79.785],
  ["M6", 92.368, 82.485],
  ["M6", 92.368, 85.185],
  ["M6", 92.368, 87.885],
  ["M6", 92.368, 90.585],
  ["M6", 92.368, 93.285],
  ["M6", 92.368, 95.985],
  ["M6", 92.368, 98.685],
  ["M6", 92.368, 101.385],
  ["M6", 92.368, 104.085],
  ["M6", 92.368, 106.785],
  ["M6", 92.368, 109.485],
  ["M6", 92.368, 112.185],
  ["M6", 92.368, 114.885],
  ["M6", 102.608, 1.485],
  ["M6", 102.608, 4.185],
  ["M6", 102.608, 6.885],
  ["M6", 102.608, 9.585],
  ["M6", 102.608, 12.285],
  ["M6", 102.608, 14.985],
  ["M6", 102.608, 17.685],
  ["M6", 102.608, 20.385],
  ["M6", 102.608, 23.085],
  ["M6", 102.608, 25.785],
  ["M6", 102.608, 28.485],
  ["M6", 102.608, 31.185],
  ["M6", 102.608, 33.885],
  ["M6", 102.608, 36.585],
  ["M6", 102.608, 39.285],
  ["M6", 102.608, 41.985],
  ["M6", 102.608, 44.685],
  ["M6", 102.608, 47.385],
  ["M6", 102.608, 50.085],
  ["M6", 102.608, 52.785],
  ["M6", 102.608, 55.485],
  ["M6", 102.608, 58.185],
  ["M6", 102.608, 60.885],
  ["M6", 102.608, 63.585],
  ["M6", 102.608, 66.285],
  ["M6", 102.608, 68.985],
  ["M6", 102.608, 71.685],
  ["M6", 102.608, 74.385],
  ["M6", 102.608, 77.085],
  ["M6", 102.608, 79.785],
  ["M6", 102.608, 82.485],
  ["M6", 102.608, 85.185],
  ["M6", 102.608, 87.885],
  ["M6", 102.608, 90.585],
  ["M6", 102.608, 93.285],
  ["M6", 102.608, 95.985],
  ["M6", 102.608, 98.685],
  ["M6", 102.608, 101.385],
  ["M6", 102.608, 104.085],
  ["M6", 102.608, 106.785],
  ["M6", 102.608, 109.485],
  ["M6", 102.608, 112.185],
  ["M6", 102.608, 114.885],
  ["M6", 112.848, 1.485],
  ["M6", 112.848, 4.185],
  ["M6", 112.848, 6.885],
  ["M6", 112.848, 9.585],
  ["M6", 112.848, 12.285],
  ["M6", 112.848, 14.985],
  ["M6", 112.848, 17.685],
  ["M6", 112.848, 20.385],
  ["M6", 112.848, 23.085],
  ["M6", 112.848, 25.785],
  ["M6", 112.848, 28.485],
  ["M6", 112.848, 31.185],
  ["M6", 112.848, 33.885],
  ["M6", 112.848, 36.585],
  ["M6", 112.848, 39.285],
  ["M6", 112.848, 41.985],
  ["M6", 112.848, 44.685],
  ["M6", 112.848, 47.385],
  ["M6", 112.848, 50.085],
  ["M6", 112.848, 52.785],
  ["M6", 112.848, 55.485],
  ["M6", 112.848, 58.185],
  ["M6", 112.848, 60.885],
  ["M6", 112.848, 63.585],
  ["M6", 112.848, 66.285],
  ["M6", 112.848, 68.985],
  ["M6", 112.848, 71.685],
  ["M6", 112.848, 74.385],
  ["M6", 112.848, 77.085],
  ["M6", 112.848, 79.785],
  ["M6", 112.848, 82.485],
  ["M6", 112.848, 85.185],
  ["M6", 112.848, 87.885],
  ["M6", 112.848, 90.585],
  ["M6", 112.848, 93.285],
  ["M6", 112.848, 95.985],
  ["M6", 112.848, 98.685],
  ["M6", 112.848, 101.385],
  ["M6", 112.848, 104.085],
  ["M6", 112.848, 106.785],
  ["M6", 112.848, 109.485],
  ["M6", 112.848, 112.185],
  ["M6", 112.848, 114.885],
  ["M6", 123.088, 1.485],
  ["M6", 123.088, 4.185],
  ["M6", 123.088, 6.885],
  ["M6", 123.088, 9.585],
  ["M6", 123.088, 12.285],
  ["M6", 123.088, 14.985],
  ["M6", 123.088, 17.685],
  ["M6", 123.088, 20.385],
  ["M6", 123.088, 23.085],
  ["M6", 123.088, 25.785],
  ["M6", 123.088, 28.485],
  ["M6", 123.088, 31.185],
  ["M6", 123.088, 33.885],
  ["M6", 123.088, 36.585],
  ["M6", 123.088, 39.285],
  ["M6", 123.088, 41.985],
  ["M6", 123.088, 44.685],
  ["M6", 123.088, 47.385],
  ["M6", 123.088, 50.085],
  ["M6", 123.088, 52.785],
  ["M6", 123.088, 55.485],
  ["M6", 123.088, 58.185],
  ["M6", 123.088, 60.885],
  ["M6", 123.088, 63.585],
  ["M6", 123.088, 66.285],
  ["M6", 123.088, 68.985],
  ["M6", 123.088, 71.685],
  ["M6", 123.088, 74.385],
  ["M6", 123.088, 77.085],
  ["M6", 123.088, 79.785],
  ["M6", 123.088, 82.485],
  ["M6", 123.088, 85.185],
  ["M6", 123.088, 87.885],
  ["M6", 123.088, 90.585],
  ["M6", 123.088, 93.285],
  ["M6", 123.088, 95.985],
  ["M6", 123.088, 98.685],
  ["M6", 123.088, 101.385],
  ["M6", 123.088, 104.085],
  ["M6", 123.088, 106.785],
  ["M6", 123.088, 109.485],
  ["M6", 123.088, 112.185],
  ["M6", 123.088, 114.885],
  ["M6", 133.328, 1.485],
  ["M6", 133.328, 4.185],
  ["M6", 133.328, 6.885],
  ["M6", 133.328, 9.585],
  ["M6", 133.328, 12.285],
  ["M6", 133.328, 14.985],
  ["M6", 133.328, 17.685],
  ["M6", 133.328, 20.385],
  ["M6", 133.328, 23.085],
  ["M6", 133.328, 25.785],
  ["M6", 133.328, 28.485],
  ["M6", 133.328, 31.185],
  ["M6", 133.328, 33.885],
  ["M6", 133.328, 36.585],
  ["M6", 133.328, 39.285],
  ["M6", 133.328, 41.985],
  ["M6", 133.328, 44.685],
  ["M6", 133.328, 47.385],
  ["M6", 133.328, 50.085],
  ["M6", 133.328, 52.785],
  ["M6", 133.328, 55.485],
  ["M6", 133.328, 58.185],
  ["M6", 133.328, 60.885],
  ["M6", 133.328, 63.585],
  ["M6", 133.328, 66.285],
  ["M6", 133.328, 68.985],
  ["M6", 133.328, 71.685],
  ["M6", 133.328, 74.385],
  ["M6", 133.328, 77.085],
  ["M6", 133.328, 79.785],
  ["M6", 133.328, 82.485],
  ["M6", 133.328, 85.185],
  ["M6", 133.328, 87.885],
  ["M6", 133.328, 90.585],
  ["M6", 133.328, 93.285],
  ["M6", 133.328, 95.985],
  ["M6", 133.328, 98.685],
  ["M6", 133.328, 101.385],
  ["M6", 133.328, 104.085],
  ["M6", 133.328, 106.785],
  ["M6", 133.328, 109.485],
  ["M6", 133.328, 112.185],
  ["M6", 133.328, 114.885],
  ["M6", 143.568, 1.485],
  ["M6", 143.568, 4.185],
  ["M6", 143.568, 6.885],
  ["M6", 143.568, 9.585],
  ["M6", 143.568, 12.285],
  ["M6", 143.568, 14.985],
  ["M6", 143.568, 17.685],
  ["M6", 143.568, 20.385],
  ["M6", 143.568, 23.085],
  ["M6", 143.568, 25.785],
  ["M6", 143.568, 28.485],
  ["M6", 143.568, 31.185],
  ["M6", 143.568, 33.885],
  ["M6", 143.568, 36.585],
  ["M6", 143.568, 39.285],
  ["M6", 143.568, 41.985],
  ["M6", 143.568, 44.685],
  ["M6", 143.568, 47.385],
  ["M6", 143.568, 50.085],
  ["M6", 143.568, 52.785],
  ["M6", 143.568, 55.485],
  ["M6", 143.568, 58.185],
  ["M6", 143.568, 60.885],
  ["M6", 143.568, 63.585],
  ["M6", 143.568, 66.285],
  ["M6", 143.568, 68.985],
  ["M6", 143.568, 71.685],
  ["M6", 143.568, 74.385],
  ["M6", 143.568, 77.085],
  ["M6", 143.568, 79.785],
  ["M6", 143.568, 82.485],
  ["M6", 143.568, 85.185],
  ["M6", 143.568, 87.885],
  ["M6", 143.568, 90.585],
  ["M6", 143.568, 93.285],
  ["M6", 143.568, 95.985],
  ["M6", 143.568, 98.685],
  ["M6", 143.568, 101.385],
  ["M6", 143.568, 104.085],
  ["M6", 143.568, 106.785],
  ["M6", 143.568, 109.485],
  ["M6", 143.568, 112.185],
  ["M6", 143.568, 114.885],
  ["M6", 153.808, 1.485],
  ["M6", 153.808, 4.185],
  ["M6", 153.808, 6.885],
  ["M6", 153.808, 9.585],
  ["M6", 153.808, 12.285],
  ["M6", 153.808, 14.985],
  ["M6", 153.808, 17.685],
  ["M6", 153.808, 20.385],
  ["M6", 153.808, 23.085],
  ["M6", 153.808, 25.785],
  ["M6", 153.808, 28.485],
  ["M6", 153.808, 31.185],
  ["M6", 153.808, 33.885],
  ["M6", 153.808, 36.585],
  ["M6", 153.808, 39.285],
  ["M6", 153.808, 41.985],
  ["M6", 153.808, 44.685],
  ["M6", 153.808, 47.385],
  ["M6", 153.808, 50.085],
  ["M6", 153.808, 52.785],
  ["M6", 153.808, 55.485],
  ["M6", 153.808, 58.185],
  ["M6", 153.808, 60.885],
  ["M6", 153.808, 63.585],
  ["M6", 153.808, 66.285],
  ["M6", 153.808, 68.985],
  ["M6", 153.808, 71.685],
  ["M6", 153.808, 74.385],
  ["M6", 153.808, 77.085],
  ["M6", 153.808, 79.785],
  ["M6", 153.808, 82.485],
  ["M6", 153.808, 85.185],
  ["M6", 153.808, 87.885],
  ["M6", 153.808, 90.585],
  ["M6", 153.808, 93.285],
  ["M6", 153.808, 95.985],
  ["M6", 153.808, 98.685],
  ["M6", 153.808, 101.385],
  ["M6", 153.808, 104.085],
  ["M6", 153.808, 106.785],
  ["M6", 153.808, 109.485],
  ["M6", 153.808, 112.185],
  ["M6", 153.808, 114.885],
  ["M6", 164.048, 1.485],
  ["M6", 164.048, 4.185],
  ["M6", 164.048, 6.885],
  ["M6", 164.048, 9.585],
  ["M6", 164.048, 12.285],
  ["M6", 164.048, 14.985],
  ["M6", 164.048, 17.685],
  ["M6", 164.048, 20.385],
  ["M6", 164.048, 23.085],
  ["M6", 164.048, 25.785],
  ["M6", 164.048, 28.485],
  ["M6", 164.048, 31.185],
  ["M6", 164.048, 33.885],
  ["M6", 164.048, 36.585],
  ["M6", 164.048, 39.285],
  ["M6", 164.048, 41.985],
  ["M6", 164.048, 44.685],
  ["M6", 164.048, 47.385],
  ["M6", 164.048, 50.085],
  ["M6", 164.048, 52.785],
  ["M6", 164.048, 55.485],
  ["M6", 164.048, 58.185],
  ["M6", 164.048, 60.885],
  ["M6", 164.048, 63.585],
  ["M6", 164.048, 66.285],
  ["M6", 164.048, 68.985],
  ["M6", 164.048, 71.685],
  ["M6", 164.048, 74.385],
  ["M6", 164.048, 77.085],
  ["M6", 164.048, 79.785],
  ["M6", 164.048, 82.485],
  ["M6", 164.048, 85.185],
  ["M6", 164.048, 87.885],
  ["M6", 164.048, 90.585],
  ["M6", 164.048, 93.285],
  ["M6", 164.048, 95.985],
  ["M6", 164.048, 98.685],
  ["M6", 164.048, 101.385],
  ["M6", 164.048, 104.085],
  ["M6", 164.048, 106.785],
  ["M6", 164.048, 109.485],
  ["M6", 164.048, 112.185],
  ["M6", 164.048, 114.885],
]
