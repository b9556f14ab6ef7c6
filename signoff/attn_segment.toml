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
# The top's via stacks on the M6 pins: 17 columns 10.24 um apart, on every pin
# that a column crosses. Copied from the list that
# flow/attn_segment/power_grid.tcl writes (build/attn_segment/power_sources.toml).
[power]
sources.VDD = [
  ["M6", 4.496, 2.295],
  ["M6", 4.496, 4.995],
  ["M6", 4.496, 7.695],
  ["M6", 4.496, 10.395],
  ["M6", 4.496, 13.095],
  ["M6", 4.496, 15.795],
  ["M6", 4.496, 18.495],
  ["M6", 4.496, 21.195],
  ["M6", 4.496, 23.895],
  ["M6", 4.496, 26.595],
  ["M6", 4.496, 29.295],
  ["M6", 4.496, 31.995],
  ["M6", 4.496, 34.695],
  ["M6", 4.496, 37.395],
  ["M6", 4.496, 40.095],
  ["M6", 4.496, 42.795],
  ["M6", 4.496, 45.495],
  ["M6", 4.496, 48.195],
  ["M6", 4.496, 50.895],
  ["M6", 4.496, 53.595],
  ["M6", 4.496, 56.295],
  ["M6", 4.496, 58.995],
  ["M6", 4.496, 61.695],
  ["M6", 4.496, 64.395],
  ["M6", 4.496, 67.095],
  ["M6", 4.496, 69.795],
  ["M6", 4.496, 72.495],
  ["M6", 4.496, 75.195],
  ["M6", 4.496, 77.895],
  ["M6", 4.496, 80.595],
  ["M6", 4.496, 83.295],
  ["M6", 4.496, 85.995],
  ["M6", 4.496, 88.695],
  ["M6", 4.496, 91.395],
  ["M6", 4.496, 94.095],
  ["M6", 4.496, 96.795],
  ["M6", 4.496, 99.495],
  ["M6", 4.496, 102.195],
  ["M6", 4.496, 104.895],
  ["M6", 4.496, 107.595],
  ["M6", 4.496, 110.295],
  ["M6", 4.496, 112.995],
  ["M6", 14.736, 2.295],
  ["M6", 14.736, 4.995],
  ["M6", 14.736, 7.695],
  ["M6", 14.736, 10.395],
  ["M6", 14.736, 13.095],
  ["M6", 14.736, 15.795],
  ["M6", 14.736, 18.495],
  ["M6", 14.736, 21.195],
  ["M6", 14.736, 23.895],
  ["M6", 14.736, 26.595],
  ["M6", 14.736, 29.295],
  ["M6", 14.736, 31.995],
  ["M6", 14.736, 34.695],
  ["M6", 14.736, 37.395],
  ["M6", 14.736, 40.095],
  ["M6", 14.736, 42.795],
  ["M6", 14.736, 45.495],
  ["M6", 14.736, 48.195],
  ["M6", 14.736, 50.895],
  ["M6", 14.736, 53.595],
  ["M6", 14.736, 56.295],
  ["M6", 14.736, 58.995],
  ["M6", 14.736, 61.695],
  ["M6", 14.736, 64.395],
  ["M6", 14.736, 67.095],
  ["M6", 14.736, 69.795],
  ["M6", 14.736, 72.495],
  ["M6", 14.736, 75.195],
  ["M6", 14.736, 77.895],
  ["M6", 14.736, 80.595],
  ["M6", 14.736, 83.295],
  ["M6", 14.736, 85.995],
  ["M6", 14.736, 88.695],
  ["M6", 14.736, 91.395],
  ["M6", 14.736, 94.095],
  ["M6", 14.736, 96.795],
  ["M6", 14.736, 99.495],
  ["M6", 14.736, 102.195],
  ["M6", 14.736, 104.895],
  ["M6", 14.736, 107.595],
  ["M6", 14.736, 110.295],
  ["M6", 14.736, 112.995],
  ["M6", 24.976, 2.295],
  ["M6", 24.976, 4.995],
  ["M6", 24.976, 7.695],
  ["M6", 24.976, 10.395],
  ["M6", 24.976, 13.095],
  ["M6", 24.976, 15.795],
  ["M6", 24.976, 18.495],
  ["M6", 24.976, 21.195],
  ["M6", 24.976, 23.895],
  ["M6", 24.976, 26.595],
  ["M6", 24.976, 29.295],
  ["M6", 24.976, 31.995],
  ["M6", 24.976, 34.695],
  ["M6", 24.976, 37.395],
  ["M6", 24.976, 40.095],
  ["M6", 24.976, 42.795],
  ["M6", 24.976, 45.495],
  ["M6", 24.976, 48.195],
  ["M6", 24.976, 50.895],
  ["M6", 24.976, 53.595],
  ["M6", 24.976, 56.295],
  ["M6", 24.976, 58.995],
  ["M6", 24.976, 61.695],
  ["M6", 24.976, 64.395],
  ["M6", 24.976, 67.095],
  ["M6", 24.976, 69.795],
  ["M6", 24.976, 72.495],
  ["M6", 24.976, 75.195],
  ["M6", 24.976, 77.895],
  ["M6", 24.976, 80.595],
  ["M6", 24.976, 83.295],
  ["M6", 24.976, 85.995],
  ["M6", 24.976, 88.695],
  ["M6", 24.976, 91.395],
  ["M6", 24.976, 94.095],
  ["M6", 24.976, 96.795],
  ["M6", 24.976, 99.495],
  ["M6", 24.976, 102.195],
  ["M6", 24.976, 104.895],
  ["M6", 24.976, 107.595],
  ["M6", 24.976, 110.295],
  ["M6", 24.976, 112.995],
  ["M6", 35.216, 2.295],
  ["M6", 35.216, 4.995],
  ["M6", 35.216, 7.695],
  ["M6", 35.216, 10.395],
  ["M6", 35.216, 13.095],
  ["M6", 35.216, 15.795],
  ["M6", 35.216, 18.495],
  ["M6", 35.216, 21.195],
  ["M6", 35.216, 23.895],
  ["M6", 35.216, 26.595],
  ["M6", 35.216, 29.295],
  ["M6", 35.216, 31.995],
  ["M6", 35.216, 34.695],
  ["M6", 35.216, 37.395],
  ["M6", 35.216, 40.095],
  ["M6", 35.216, 42.795],
  ["M6", 35.216, 45.495],
  ["M6", 35.216, 48.195],
  ["M6", 35.216, 50.895],
  ["M6", 35.216, 53.595],
  ["M6", 35.216, 56.295],
  ["M6", 35.216, 58.995],
  ["M6", 35.216, 61.695],
  ["M6", 35.216, 64.395],
  ["M6", 35.216, 67.095],
  ["M6", 35.216, 69.795],
  ["M6", 35.216, 72.495],
  ["M6", 35.216, 75.195],
  ["M6", 35.216, 77.895],
  ["M6", 35.216, 80.595],
  ["M6", 35.216, 83.295],
  ["M6", 35.216, 85.995],
  ["M6", 35.216, 88.695],
  ["M6", 35.216, 91.395],
  ["M6", 35.216, 94.095],
  ["M6", 35.216, 96.795],
  ["M6", 35.216, 99.495],
  ["M6", 35.216, 102.195],
  ["M6", 35.216, 104.895],
  ["M6", 35.216, 107.595],
  ["M6", 35.216, 110.295],
  ["M6", 35.216, 112.995],
  ["M6", 45.456, 2.295],
  ["M6", 45.456, 4.995],
  ["M6", 45.456, 7.695],
  ["M6", 45.456, 10.395],
  ["M6", 45.456, 13.095],
  ["M6", 45.456, 15.795],
  ["M6", 45.456, 18.495],
  ["M6", 45.456, 21.195],
  ["M6", 45.456, 23.895],
  ["M6", 45.456, 26.595],
  ["M6", 45.456, 29.295],
  ["M6", 45.456, 31.995],
  ["M6", 45.456, 34.695],
  ["M6", 45.456, 37.395],
  ["M6", 45.456, 40.095],
  ["M6", 45.456, 42.795],
  ["M6", 45.456, 45.495],
  ["M6", 45.456, 48.195],
  ["M6", 45.456, 50.895],
  ["M6", 45.456, 53.595],
  ["M6", 45.456, 56.295],
  ["M6", 45.456, 58.995],
  ["M6", 45.456, 61.695],
  ["M6", 45.456, 64.395],
  ["M6", 45.456, 67.095],
  ["M6", 45.456, 69.795],
  ["M6", 45.456, 72.495],
  ["M6", 45.456, 75.195],
  ["M6", 45.456, 77.895],
  ["M6", 45.456, 80.595],
  ["M6", 45.456, 83.295],
  ["M6", 45.456, 85.995],
  ["M6", 45.456, 88.695],
  ["M6", 45.456, 91.395],
  ["M6", 45.456, 94.095],
  ["M6", 45.456, 96.795],
  ["M6", 45.456, 99.495],
  ["M6", 45.456, 102.195],
  ["M6", 45.456, 104.895],
  ["M6", 45.456, 107.595],
  ["M6", 45.456, 110.295],
  ["M6", 45.456, 112.995],
  ["M6", 55.696, 2.295],
  ["M6", 55.696, 4.995],
  ["M6", 55.696, 7.695],
  ["M6", 55.696, 10.395],
  ["M6", 55.696, 13.095],
  ["M6", 55.696, 15.795],
  ["M6", 55.696, 18.495],
  ["M6", 55.696, 21.195],
  ["M6", 55.696, 23.895],
  ["M6", 55.696, 26.595],
  ["M6", 55.696, 29.295],
  ["M6", 55.696, 31.995],
  ["M6", 55.696, 34.695],
  ["M6", 55.696, 37.395],
  ["M6", 55.696, 40.095],
  ["M6", 55.696, 42.795],
  ["M6", 55.696, 45.495],
  ["M6", 55.696, 48.195],
  ["M6", 55.696, 50.895],
  ["M6", 55.696, 53.595],
  ["M6", 55.696, 56.295],
  ["M6", 55.696, 58.995],
  ["M6", 55.696, 61.695],
  ["M6", 55.696, 64.395],
  ["M6", 55.696, 67.095],
  ["M6", 55.696, 69.795],
  ["M6", 55.696, 72.495],
  ["M6", 55.696, 75.195],
  ["M6", 55.696, 77.895],
  ["M6", 55.696, 80.595],
  ["M6", 55.696, 83.295],
  ["M6", 55.696, 85.995],
  ["M6", 55.696, 88.695],
  ["M6", 55.696, 91.395],
  ["M6", 55.696, 94.095],
  ["M6", 55.696, 96.795],
  ["M6", 55.696, 99.495],
  ["M6", 55.696, 102.195],
  ["M6", 55.696, 104.895],
  ["M6", 55.696, 107.595],
  ["M6", 55.696, 110.295],
  ["M6", 55.696, 112.995],
  ["M6", 65.936, 2.295],
  ["M6", 65.936, 4.995],
  ["M6", 65.936, 7.695],
  ["M6", 65.936, 10.395],
  ["M6", 65.936, 13.095],
  ["M6", 65.936, 15.795],
  ["M6", 65.936, 18.495],
  ["M6", 65.936, 21.195],
  ["M6", 65.936, 23.895],
  ["M6", 65.936, 26.595],
  ["M6", 65.936, 29.295],
  ["M6", 65.936, 31.995],
  ["M6", 65.936, 34.695],
  ["M6", 65.936, 37.395],
  ["M6", 65.936, 40.095],
  ["M6", 65.936, 42.795],
  ["M6", 65.936, 45.495],
  ["M6", 65.936, 48.195],
  ["M6", 65.936, 50.895],
  ["M6", 65.936, 53.595],
  ["M6", 65.936, 56.295],
  ["M6", 65.936, 58.995],
  ["M6", 65.936, 61.695],
  ["M6", 65.936, 64.395],
  ["M6", 65.936, 67.095],
  ["M6", 65.936, 69.795],
  ["M6", 65.936, 72.495],
  ["M6", 65.936, 75.195],
  ["M6", 65.936, 77.895],
  ["M6", 65.936, 80.595],
  ["M6", 65.936, 83.295],
  ["M6", 65.936, 85.995],
  ["M6", 65.936, 88.695],
  ["M6", 65.936, 91.395],
  ["M6", 65.936, 94.095],
  ["M6", 65.936, 96.795],
  ["M6", 65.936, 99.495],
  ["M6", 65.936, 102.195],
  ["M6", 65.936, 104.895],
  ["M6", 65.936, 107.595],
  ["M6", 65.936, 110.295],
  ["M6", 65.936, 112.995],
  ["M6", 76.176, 2.295],
  ["M6", 76.176, 4.995],
  ["M6", 76.176, 7.695],
  ["M6", 76.176, 10.395],
  ["M6", 76.176, 13.095],
  ["M6", 76.176, 15.795],
  ["M6", 76.176, 18.495],
  ["M6", 76.176, 21.195],
  ["M6", 76.176, 23.895],
  ["M6", 76.176, 26.595],
  ["M6", 76.176, 29.295],
  ["M6", 76.176, 31.995],
  ["M6", 76.176, 34.695],
  ["M6", 76.176, 37.395],
  ["M6", 76.176, 40.095],
  ["M6", 76.176, 42.795],
  ["M6", 76.176, 45.495],
  ["M6", 76.176, 48.195],
  ["M6", 76.176, 50.895],
  ["M6", 76.176, 53.595],
  ["M6", 76.176, 56.295],
  ["M6", 76.176, 58.995],
  ["M6", 76.176, 61.695],
  ["M6", 76.176, 64.395],
  ["M6", 76.176, 67.095],
  ["M6", 76.176, 69.795],
  ["M6", 76.176, 72.495],
  ["M6", 76.176, 75.195],
  ["M6", 76.176, 77.895],
  ["M6", 76.176, 80.595],
  ["M6", 76.176, 83.295],
  ["M6", 76.176, 85.995],
  ["M6", 76.176, 88.695],
  ["M6", 76.176, 91.395],
  ["M6", 76.176, 94.095],
  ["M6", 76.176, 96.795],
  ["M6", 76.176, 99.495],
  ["M6", 76.176, 102.195],
  ["M6", 76.176, 104.895],
  ["M6", 76.176, 107.595],
  ["M6", 76.176, 110.295],
  ["M6", 76.176, 112.995],
  ["M6", 86.416, 2.295],
  ["M6", 86.416, 4.995],
  ["M6", 86.416, 7.695],
  ["M6", 86.416, 10.395],
  ["M6", 86.416, 13.095],
  ["M6", 86.416, 15.795],
  ["M6", 86.416, 18.495],
  ["M6", 86.416, 21.195],
  ["M6", 86.416, 23.895],
  ["M6", 86.416, 26.595],
  ["M6", 86.416, 29.295],
  ["M6", 86.416, 31.995],
  ["M6", 86.416, 34.695],
  ["M6", 86.416, 37.395],
  ["M6", 86.416, 40.095],
  ["M6", 86.416, 42.795],
  ["M6", 86.416, 45.495],
  ["M6", 86.416, 48.195],
  ["M6", 86.416, 50.895],
  ["M6", 86.416, 53.595],
  ["M6", 86.416, 56.295],
  ["M6", 86.416, 58.995],
  ["M6", 86.416, 61.695],
  ["M6", 86.416, 64.395],
  ["M6", 86.416, 67.095],
  ["M6", 86.416, 69.795],
  ["M6", 86.416, 72.495],
  ["M6", 86.416, 75.195],
  ["M6", 86.416, 77.895],
  ["M6", 86.416, 80.595],
  ["M6", 86.416, 83.295],
  ["M6", 86.416, 85.995],
  ["M6", 86.416, 88.695],
  ["M6", 86.416, 91.395],
  ["M6", 86.416, 94.095],
  ["M6", 86.416, 96.795],
  ["M6", 86.416, 99.495],
  ["M6", 86.416, 102.195],
  ["M6", 86.416, 104.895],
  ["M6", 86.416, 107.595],
  ["M6", 86.416, 110.295],
  ["M6", 86.416, 112.995],
  ["M6", 96.656, 2.295],
  ["M6", 96.656, 4.995],
  ["M6", 96.656, 7.695],
  ["M6", 96.656, 10.395],
  ["M6", 96.656, 13.095],
  ["M6", 96.656, 15.795],
  ["M6", 96.656, 18.495],
  ["M6", 96.656, 21.195],
  ["M6", 96.656, 23.895],
  ["M6", 96.656, 26.595],
  ["M6", 96.656, 29.295],
  ["M6", 96.656, 31.995],
  ["M6", 96.656, 34.695],
  ["M6", 96.656, 37.395],
  ["M6", 96.656, 40.095],
  ["M6", 96.656, 42.795],
  ["M6", 96.656, 45.495],
  ["M6", 96.656, 48.195],
  ["M6", 96.656, 50.895],
  ["M6", 96.656, 53.595],
  ["M6", 96.656, 56.295],
  ["M6", 96.656, 58.995],
  ["M6", 96.656, 61.695],
  ["M6", 96.656, 64.395],
  ["M6", 96.656, 67.095],
  ["M6", 96.656, 69.795],
  ["M6", 96.656, 72.495],
  ["M6", 96.656, 75.195],
  ["M6", 96.656, 77.895],
  ["M6", 96.656, 80.595],
  ["M6", 96.656, 83.295],
  ["M6", 96.656, 85.995],
  ["M6", 96.656, 88.695],
  ["M6", 96.656, 91.395],
  ["M6", 96.656, 94.095],
  ["M6", 96.656, 96.795],
  ["M6", 96.656, 99.495],
  ["M6", 96.656, 102.195],
  ["M6", 96.656, 104.895],
  ["M6", 96.656, 107.595],
  ["M6", 96.656, 110.295],
  ["M6", 96.656, 112.995],
  ["M6", 106.896, 2.295],
  ["M6", 106.896, 4.995],
  ["M6", 106.896, 7.695],
  ["M6", 106.896, 10.395],
  ["M6", 106.896, 13.095],
  ["M6", 106.896, 15.795],
  ["M6", 106.896, 18.495],
  ["M6", 106.896, 21.195],
  ["M6", 106.896, 23.895],
  ["M6", 106.896, 26.595],
  ["M6", 106.896, 29.295],
  ["M6", 106.896, 31.995],
  ["M6", 106.896, 34.695],
  ["M6", 106.896, 37.395],
  ["M6", 106.896, 40.095],
  ["M6", 106.896, 42.795],
  ["M6", 106.896, 45.495],
  ["M6", 106.896, 48.195],
  ["M6", 106.896, 50.895],
  ["M6", 106.896, 53.595],
  ["M6", 106.896, 56.295],
  ["M6", 106.896, 58.995],
  ["M6", 106.896, 61.695],
  ["M6", 106.896, 64.395],
  ["M6", 106.896, 67.095],
  ["M6", 106.896, 69.795],
  ["M6", 106.896, 72.495],
  ["M6", 106.896, 75.195],
  ["M6", 106.896, 77.895],
  ["M6", 106.896, 80.595],
  ["M6", 106.896, 83.295],
  ["M6", 106.896, 85.995],
  ["M6", 106.896, 88.695],
  ["M6", 106.896, 91.395],
  ["M6", 106.896, 94.095],
  ["M6", 106.896, 96.795],
  ["M6", 106.896, 99.495],
  ["M6", 106.896, 102.195],
  ["M6", 106.896, 104.895],
  ["M6", 106.896, 107.595],
  ["M6", 106.896, 110.295],
  ["M6", 106.896, 112.995],
  ["M6", 117.136, 2.295],
  ["M6", 117.136, 4.995],
  ["M6", 117.136, 7.695],
  ["M6", 117.136, 10.395],
  ["M6", 117.136, 13.095],
  ["M6", 117.136, 15.795],
  ["M6", 117.136, 18.495],
  ["M6", 117.136, 21.195],
  ["M6", 117.136, 23.895],
  ["M6", 117.136, 26.595],
  ["M6", 117.136, 29.295],
  ["M6", 117.136, 31.995],
  ["M6", 117.136, 34.695],
  ["M6", 117.136, 37.395],
  ["M6", 117.136, 40.095],
  ["M6", 117.136, 42.795],
  ["M6", 117.136, 45.495],
  ["M6", 117.136, 48.195],
  ["M6", 117.136, 50.895],
  ["M6", 117.136, 53.595],
  ["M6", 117.136, 56.295],
  ["M6", 117.136, 58.995],
  ["M6", 117.136, 61.695],
  ["M6", 117.136, 64.395],
  ["M6", 117.136, 67.095],
  ["M6", 117.136, 69.795],
  ["M6", 117.136, 72.495],
  ["M6", 117.136, 75.195],
  ["M6", 117.136, 77.895],
  ["M6", 117.136, 80.595],
  ["M6", 117.136, 83.295],
  ["M6", 117.136, 85.995],
  ["M6", 117.136, 88.695],
  ["M6", 117.136, 91.395],
  ["M6", 117.136, 94.095],
  ["M6", 117.136, 96.795],
  ["M6", 117.136, 99.495],
  ["M6", 117.136, 102.195],
  ["M6", 117.136, 104.895],
  ["M6", 117.136, 107.595],
  ["M6", 117.136, 110.295],
  ["M6", 117.136, 112.995],
  ["M6", 127.376, 2.295],
  ["M6", 127.376, 4.995],
  ["M6", 127.376, 7.695],
  ["M6", 127.376, 10.395],
  ["M6", 127.376, 13.095],
  ["M6", 127.376, 15.795],
  ["M6", 127.376, 18.495],
  ["M6", 127.376, 21.195],
  ["M6", 127.376, 23.895],
  ["M6", 127.376, 26.595],
  ["M6", 127.376, 29.295],
  ["M6", 127.376, 31.995],
  ["M6", 127.376, 34.695],
  ["M6", 127.376, 37.395],
  ["M6", 127.376, 40.095],
  ["M6", 127.376, 42.795],
  ["M6", 127.376, 45.495],
  ["M6", 127.376, 48.195],
  ["M6", 127.376, 50.895],
  ["M6", 127.376, 53.595],
  ["M6", 127.376, 56.295],
  ["M6", 127.376, 58.995],
  ["M6", 127.376, 61.695],
  ["M6", 127.376, 64.395],
  ["M6", 127.376, 67.095],
  ["M6", 127.376, 69.795],
  ["M6", 127.376, 72.495],
  ["M6", 127.376, 75.195],
  ["M6", 127.376, 77.895],
  ["M6", 127.376, 80.595],
  ["M6", 127.376, 83.295],
  ["M6", 127.376, 85.995],
  ["M6", 127.376, 88.695],
  ["M6", 127.376, 91.395],
  ["M6", 127.376, 94.095],
  ["M6", 127.376, 96.795],
  ["M6", 127.376, 99.495],
  ["M6", 127.376, 102.195],
  ["M6", 127.376, 104.895],
  ["M6", 127.376, 107.595],
  ["M6", 127.376, 110.295],
  ["M6", 127.376, 112.995],
  ["M6", 137.616, 2.295],
  ["M6", 137.616, 4.995],
  ["M6", 137.616, 7.695],
  ["M6", 137.616, 10.395],
  ["M6", 137.616, 13.095],
  ["M6", 137.616, 15.795],
  ["M6", 137.616, 18.495],
  ["M6", 137.616, 21.195],
  ["M6", 137.616, 23.895],
  ["M6", 137.616, 26.595],
  ["M6", 137.616, 29.295],
  ["M6", 137.616, 31.995],
  ["M6", 137.616, 34.695],
  ["M6", 137.616, 37.395],
  ["M6", 137.616, 40.095],
  ["M6", 137.616, 42.795],
  ["M6", 137.616, 45.495],
  ["M6", 137.616, 48.195],
  ["M6", 137.616, 50.895],
  ["M6", 137.616, 53.595],
  ["M6", 137.616, 56.295],
  ["M6", 137.616, 58.995],
  ["M6", 137.616, 61.695],
  ["M6", 137.616, 64.395],
  ["M6", 137.616, 67.095],
  ["M6", 137.616, 69.795],
  ["M6", 137.616, 72.495],
  ["M6", 137.616, 75.195],
  ["M6", 137.616, 77.895],
  ["M6", 137.616, 80.595],
  ["M6", 137.616, 83.295],
  ["M6", 137.616, 85.995],
  ["M6", 137.616, 88.695],
  ["M6", 137.616, 91.395],
  ["M6", 137.616, 94.095],
  ["M6", 137.616, 96.795],
  ["M6", 137.616, 99.495],
  ["M6", 137.616, 102.195],
  ["M6", 137.616, 104.895],
  ["M6", 137.616, 107.595],
  ["M6", 137.616, 110.295],
  ["M6", 137.616, 112.995],
  ["M6", 147.856, 2.295],
  ["M6", 147.856, 4.995],
  ["M6", 147.856, 7.695],
  ["M6", 147.856, 10.395],
  ["M6", 147.856, 13.095],
  ["M6", 147.856, 15.795],
  ["M6", 147.856, 18.495],
  ["M6", 147.856, 21.195],
  ["M6", 147.856, 23.895],
  ["M6", 147.856, 26.595],
  ["M6", 147.856, 29.295],
  ["M6", 147.856, 31.995],
  ["M6", 147.856, 34.695],
  ["M6", 147.856, 37.395],
  ["M6", 147.856, 40.095],
  ["M6", 147.856, 42.795],
  ["M6", 147.856, 45.495],
  ["M6", 147.856, 48.195],
  ["M6", 147.856, 50.895],
  ["M6", 147.856, 53.595],
  ["M6", 147.856, 56.295],
  ["M6", 147.856, 58.995],
  ["M6", 147.856, 61.695],
  ["M6", 147.856, 64.395],
  ["M6", 147.856, 67.095],
  ["M6", 147.856, 69.795],
  ["M6", 147.856, 72.495],
  ["M6", 147.856, 75.195],
  ["M6", 147.856, 77.895],
  ["M6", 147.856, 80.595],
  ["M6", 147.856, 83.295],
  ["M6", 147.856, 85.995],
  ["M6", 147.856, 88.695],
  ["M6", 147.856, 91.395],
  ["M6", 147.856, 94.095],
  ["M6", 147.856, 96.795],
  ["M6", 147.856, 99.495],
  ["M6", 147.856, 102.195],
  ["M6", 147.856, 104.895],
  ["M6", 147.856, 107.595],
  ["M6", 147.856, 110.295],
  ["M6", 147.856, 112.995],
  ["M6", 158.096, 2.295],
  ["M6", 158.096, 4.995],
  ["M6", 158.096, 7.695],
  ["M6", 158.096, 10.395],
  ["M6", 158.096, 13.095],
  ["M6", 158.096, 15.795],
  ["M6", 158.096, 18.495],
  ["M6", 158.096, 21.195],
  ["M6", 158.096, 23.895],
  ["M6", 158.096, 26.595],
  ["M6", 158.096, 29.295],
  ["M6", 158.096, 31.995],
  ["M6", 158.096, 34.695],
  ["M6", 158.096, 37.395],
  ["M6", 158.096, 40.095],
  ["M6", 158.096, 42.795],
  ["M6", 158.096, 45.495],
  ["M6", 158.096, 48.195],
  ["M6", 158.096, 50.895],
  ["M6", 158.096, 53.595],
  ["M6", 158.096, 56.295],
  ["M6", 158.096, 58.995],
  ["M6", 158.096, 61.695],
  ["M6", 158.096, 64.395],
  ["M6", 158.096, 67.095],
  ["M6", 158.096, 69.795],
  ["M6", 158.096, 72.495],
  ["M6", 158.096, 75.195],
  ["M6", 158.096, 77.895],
  ["M6", 158.096, 80.595],
  ["M6", 158.096, 83.295],
  ["M6", 158.096, 85.995],
  ["M6", 158.096, 88.695],
  ["M6", 158.096, 91.395],
  ["M6", 158.096, 94.095],
  ["M6", 158.096, 96.795],
  ["M6", 158.096, 99.495],
  ["M6", 158.096, 102.195],
  ["M6", 158.096, 104.895],
  ["M6", 158.096, 107.595],
  ["M6", 158.096, 110.295],
  ["M6", 158.096, 112.995],
  ["M6", 168.336, 2.295],
  ["M6", 168.336, 4.995],
  ["M6", 168.336, 7.695],
  ["M6", 168.336, 10.395],
  ["M6", 168.336, 13.095],
  ["M6", 168.336, 15.795],
  ["M6", 168.336, 18.495],
  ["M6", 168.336, 21.195],
  ["M6", 168.336, 23.895],
  ["M6", 168.336, 26.595],
  ["M6", 168.336, 29.295],
  ["M6", 168.336, 31.995],
  ["M6", 168.336, 34.695],
  ["M6", 168.336, 37.395],
  ["M6", 168.336, 40.095],
  ["M6", 168.336, 42.795],
  ["M6", 168.336, 45.495],
  ["M6", 168.336, 48.195],
  ["M6", 168.336, 50.895],
  ["M6", 168.336, 53.595],
  ["M6", 168.336, 56.295],
  ["M6", 168.336, 58.995],
  ["M6", 168.336, 61.695],
  ["M6", 168.336, 64.395],
  ["M6", 168.336, 67.095],
  ["M6", 168.336, 69.795],
  ["M6", 168.336, 72.495],
  ["M6", 168.336, 75.195],
  ["M6", 168.336, 77.895],
  ["M6", 168.336, 80.595],
  ["M6", 168.336, 83.295],
  ["M6", 168.336, 85.995],
  ["M6", 168.336, 88.695],
  ["M6", 168.336, 91.395],
  ["M6", 168.336, 94.095],
  ["M6", 168.336, 96.795],
  ["M6", 168.336, 99.495],
  ["M6", 168.336, 102.195],
  ["M6", 168.336, 104.895],
  ["M6", 168.336, 107.595],
  ["M6", 168.336, 110.295],
  ["M6", 168.336, 112.995],
]
sources.VSS = [
  ["M6", 4.496, 0.945],
  ["M6", 4.496, 3.645],
  ["M6", 4.496, 6.345],
  ["M6", 4.496, 9.045],
  ["M6", 4.496, 11.745],
  ["M6", 4.496, 14.445],
  ["M6", 4.496, 17.145],
  ["M6", 4.496, 19.845],
  ["M6", 4.496, 22.545],
  ["M6", 4.496, 25.245],
  ["M6", 4.496, 27.945],
  ["M6", 4.496, 30.645],
  ["M6", 4.496, 33.345],
  ["M6", 4.496, 36.045],
  ["M6", 4.496, 38.745],
  ["M6", 4.496, 41.445],
  ["M6", 4.496, 44.145],
  ["M6", 4.496, 46.845],
  ["M6", 4.496, 49.545],
  ["M6", 4.496, 52.245],
  ["M6", 4.496, 54.945],
  ["M6", 4.496, 57.645],
  ["M6", 4.496, 60.345],
  ["M6", 4.496, 63.045],
  ["M6", 4.496, 65.745],
  ["M6", 4.496, 68.445],
  ["M6", 4.496, 71.145],
  ["M6", 4.496, 73.845],
  ["M6", 4.496, 76.545],
  ["M6", 4.496, 79.245],
  ["M6", 4.496, 81.945],
  ["M6", 4.496, 84.645],
  ["M6", 4.496, 87.345],
  ["M6", 4.496, 90.045],
  ["M6", 4.496, 92.745],
  ["M6", 4.496, 95.445],
  ["M6", 4.496, 98.145],
  ["M6", 4.496, 100.845],
  ["M6", 4.496, 103.545],
  ["M6", 4.496, 106.245],
  ["M6", 4.496, 108.945],
  ["M6", 4.496, 111.645],
  ["M6", 4.496, 114.345],
  ["M6", 14.736, 0.945],
  ["M6", 14.736, 3.645],
  ["M6", 14.736, 6.345],
  ["M6", 14.736, 9.045],
  ["M6", 14.736, 11.745],
  ["M6", 14.736, 14.445],
  ["M6", 14.736, 17.145],
  ["M6", 14.736, 19.845],
  ["M6", 14.736, 22.545],
  ["M6", 14.736, 25.245],
  ["M6", 14.736, 27.945],
  ["M6", 14.736, 30.645],
  ["M6", 14.736, 33.345],
  ["M6", 14.736, 36.045],
  ["M6", 14.736, 38.745],
  ["M6", 14.736, 41.445],
  ["M6", 14.736, 44.145],
  ["M6", 14.736, 46.845],
  ["M6", 14.736, 49.545],
  ["M6", 14.736, 52.245],
  ["M6", 14.736, 54.945],
  ["M6", 14.736, 57.645],
  ["M6", 14.736, 60.345],
  ["M6", 14.736, 63.045],
  ["M6", 14.736, 65.745],
  ["M6", 14.736, 68.445],
  ["M6", 14.736, 71.145],
  ["M6", 14.736, 73.845],
  ["M6", 14.736, 76.545],
  ["M6", 14.736, 79.245],
  ["M6", 14.736, 81.945],
  ["M6", 14.736, 84.645],
  ["M6", 14.736, 87.345],
  ["M6", 14.736, 90.045],
  ["M6", 14.736, 92.745],
  ["M6", 14.736, 95.445],
  ["M6", 14.736, 98.145],
  ["M6", 14.736, 100.845],
  ["M6", 14.736, 103.545],
  ["M6", 14.736, 106.245],
  ["M6", 14.736, 108.945],
  ["M6", 14.736, 111.645],
  ["M6", 14.736, 114.345],
  ["M6", 24.976, 0.945],
  ["M6", 24.976, 3.645],
  ["M6", 24.976, 6.345],
  ["M6", 24.976, 9.045],
  ["M6", 24.976, 11.745],
  ["M6", 24.976, 14.445],
  ["M6", 24.976, 17.145],
  ["M6", 24.976, 19.845],
  ["M6", 24.976, 22.545],
  ["M6", 24.976, 25.245],
  ["M6", 24.976, 27.945],
  ["M6", 24.976, 30.645],
  ["M6", 24.976, 33.345],
  ["M6", 24.976, 36.045],
  ["M6", 24.976, 38.745],
  ["M6", 24.976, 41.445],
  ["M6", 24.976, 44.145],
  ["M6", 24.976, 46.845],
  ["M6", 24.976, 49.545],
  ["M6", 24.976, 52.245],
  ["M6", 24.976, 54.945],
  ["M6", 24.976, 57.645],
  ["M6", 24.976, 60.345],
  ["M6", 24.976, 63.045],
  ["M6", 24.976, 65.745],
  ["M6", 24.976, 68.445],
  ["M6", 24.976, 71.145],
  ["M6", 24.976, 73.845],
  ["M6", 24.976, 76.545],
  ["M6", 24.976, 79.245],
  ["M6", 24.976, 81.945],
  ["M6", 24.976, 84.645],
  ["M6", 24.976, 87.345],
  ["M6", 24.976, 90.045],
  ["M6", 24.976, 92.745],
  ["M6", 24.976, 95.445],
  ["M6", 24.976, 98.145],
  ["M6", 24.976, 100.845],
  ["M6", 24.976, 103.545],
  ["M6", 24.976, 106.245],
  ["M6", 24.976, 108.945],
  ["M6", 24.976, 111.645],
  ["M6", 24.976, 114.345],
  ["M6", 35.216, 0.945],
  ["M6", 35.216, 3.645],
  ["M6", 35.216, 6.345],
  ["M6", 35.216, 9.045],
  ["M6", 35.216, 11.745],
  ["M6", 35.216, 14.445],
  ["M6", 35.216, 17.145],
  ["M6", 35.216, 19.845],
  ["M6", 35.216, 22.545],
  ["M6", 35.216, 25.245],
  ["M6", 35.216, 27.945],
  ["M6", 35.216, 30.645],
  ["M6", 35.216, 33.345],
  ["M6", 35.216, 36.045],
  ["M6", 35.216, 38.745],
  ["M6", 35.216, 41.445],
  ["M6", 35.216, 44.145],
  ["M6", 35.216, 46.845],
  ["M6", 35.216, 49.545],
  ["M6", 35.216, 52.245],
  ["M6", 35.216, 54.945],
  ["M6", 35.216, 57.645],
  ["M6", 35.216, 60.345],
  ["M6", 35.216, 63.045],
  ["M6", 35.216, 65.745],
  ["M6", 35.216, 68.445],
  ["M6", 35.216, 71.145],
  ["M6", 35.216, 73.845],
  ["M6", 35.216, 76.545],
  ["M6", 35.216, 79.245],
  ["M6", 35.216, 81.945],
  ["M6", 35.216, 84.645],
  ["M6", 35.216, 87.345],
  ["M6", 35.216, 90.045],
  ["M6", 35.216, 92.745],
  ["M6", 35.216, 95.445],
  ["M6", 35.216, 98.145],
  ["M6", 35.216, 100.845],
  ["M6", 35.216, 103.545],
  ["M6", 35.216, 106.245],
  ["M6", 35.216, 108.945],
  ["M6", 35.216, 111.645],
  ["M6", 35.216, 114.345],
  ["M6", 45.456, 0.945],
  ["M6", 45.456, 3.645],
  ["M6", 45.456, 6.345],
  ["M6", 45.456, 9.045],
  ["M6", 45.456, 11.745],
  ["M6", 45.456, 14.445],
  ["M6", 45.456, 17.145],
  ["M6", 45.456, 19.845],
  ["M6", 45.456, 22.545],
  ["M6", 45.456, 25.245],
  ["M6", 45.456, 27.945],
  ["M6", 45.456, 30.645],
  ["M6", 45.456, 33.345],
  ["M6", 45.456, 36.045],
  ["M6", 45.456, 38.745],
  ["M6", 45.456, 41.445],
  ["M6", 45.456, 44.145],
  ["M6", 45.456, 46.845],
  ["M6", 45.456, 49.545],
  ["M6", 45.456, 52.245],
  ["M6", 45.456, 54.945],
  ["M6", 45.456, 57.645],
  ["M6", 45.456, 60.345],
  ["M6", 45.456, 63.045],
  ["M6", 45.456, 65.745],
  ["M6", 45.456, 68.445],
  ["M6", 45.456, 71.145],
  ["M6", 45.456, 73.845],
  ["M6", 45.456, 76.545],
  ["M6", 45.456, 79.245],
  ["M6", 45.456, 81.945],
  ["M6", 45.456, 84.645],
  ["M6", 45.456, 87.345],
  ["M6", 45.456, 90.045],
  ["M6", 45.456, 92.745],
  ["M6", 45.456, 95.445],
  ["M6", 45.456, 98.145],
  ["M6", 45.456, 100.845],
  ["M6", 45.456, 103.545],
  ["M6", 45.456, 106.245],
  ["M6", 45.456, 108.945],
  ["M6", 45.456, 111.645],
  ["M6", 45.456, 114.345],
  ["M6", 55.696, 0.945],
  ["M6", 55.696, 3.645],
  ["M6", 55.696, 6.345],
  ["M6", 55.696, 9.045],
  ["M6", 55.696, 11.745],
  ["M6", 55.696, 14.445],
  ["M6", 55.696, 17.145],
  ["M6", 55.696, 19.845],
  ["M6", 55.696, 22.545],
  ["M6", 55.696, 25.245],
  ["M6", 55.696, 27.945],
  ["M6", 55.696, 30.645],
  ["M6", 55.696, 33.345],
  ["M6", 55.696, 36.045],
  ["M6", 55.696, 38.745],
  ["M6", 55.696, 41.445],
  ["M6", 55.696, 44.145],
  ["M6", 55.696, 46.845],
  ["M6", 55.696, 49.545],
  ["M6", 55.696, 52.245],
  ["M6", 55.696, 54.945],
  ["M6", 55.696, 57.645],
  ["M6", 55.696, 60.345],
  ["M6", 55.696, 63.045],
  ["M6", 55.696, 65.745],
  ["M6", 55.696, 68.445],
  ["M6", 55.696, 71.145],
  ["M6", 55.696, 73.845],
  ["M6", 55.696, 76.545],
  ["M6", 55.696, 79.245],
  ["M6", 55.696, 81.945],
  ["M6", 55.696, 84.645],
  ["M6", 55.696, 87.345],
  ["M6", 55.696, 90.045],
  ["M6", 55.696, 92.745],
  ["M6", 55.696, 95.445],
  ["M6", 55.696, 98.145],
  ["M6", 55.696, 100.845],
  ["M6", 55.696, 103.545],
  ["M6", 55.696, 106.245],
  ["M6", 55.696, 108.945],
  ["M6", 55.696, 111.645],
  ["M6", 55.696, 114.345],
  ["M6", 65.936, 0.945],
  ["M6", 65.936, 3.645],
  ["M6", 65.936, 6.345],
  ["M6", 65.936, 9.045],
  ["M6", 65.936, 11.745],
  ["M6", 65.936, 14.445],
  ["M6", 65.936, 17.145],
  ["M6", 65.936, 19.845],
  ["M6", 65.936, 22.545],
  ["M6", 65.936, 25.245],
  ["M6", 65.936, 27.945],
  ["M6", 65.936, 30.645],
  ["M6", 65.936, 33.345],
  ["M6", 65.936, 36.045],
  ["M6", 65.936, 38.745],
  ["M6", 65.936, 41.445],
  ["M6", 65.936, 44.145],
  ["M6", 65.936, 46.845],
  ["M6", 65.936, 49.545],
  ["M6", 65.936, 52.245],
  ["M6", 65.936, 54.945],
  ["M6", 65.936, 57.645],
  ["M6", 65.936, 60.345],
  ["M6", 65.936, 63.045],
  ["M6", 65.936, 65.745],
  ["M6", 65.936, 68.445],
  ["M6", 65.936, 71.145],
  ["M6", 65.936, 73.845],
  ["M6", 65.936, 76.545],
  ["M6", 65.936, 79.245],
  ["M6", 65.936, 81.945],
  ["M6", 65.936, 84.645],
  ["M6", 65.936, 87.345],
  ["M6", 65.936, 90.045],
  ["M6", 65.936, 92.745],
  ["M6", 65.936, 95.445],
  ["M6", 65.936, 98.145],
  ["M6", 65.936, 100.845],
  ["M6", 65.936, 103.545],
  ["M6", 65.936, 106.245],
  ["M6", 65.936, 108.945],
  ["M6", 65.936, 111.645],
  ["M6", 65.936, 114.345],
  ["M6", 76.176, 0.945],
  ["M6", 76.176, 3.645],
  ["M6", 76.176, 6.345],
  ["M6", 76.176, 9.045],
  ["M6", 76.176, 11.745],
  ["M6", 76.176, 14.445],
  ["M6", 76.176, 17.145],
  ["M6", 76.176, 19.845],
  ["M6", 76.176, 22.545],
  ["M6", 76.176, 25.245],
  ["M6", 76.176, 27.945],
  ["M6", 76.176, 30.645],
  ["M6", 76.176, 33.345],
  ["M6", 76.176, 36.045],
  ["M6", 76.176, 38.745],
  ["M6", 76.176, 41.445],
  ["M6", 76.176, 44.145],
  ["M6", 76.176, 46.845],
  ["M6", 76.176, 49.545],
  ["M6", 76.176, 52.245],
  ["M6", 76.176, 54.945],
  ["M6", 76.176, 57.645],
  ["M6", 76.176, 60.345],
  ["M6", 76.176, 63.045],
  ["M6", 76.176, 65.745],
  ["M6", 76.176, 68.445],
  ["M6", 76.176, 71.145],
  ["M6", 76.176, 73.845],
  ["M6", 76.176, 76.545],
  ["M6", 76.176, 79.245],
  ["M6", 76.176, 81.945],
  ["M6", 76.176, 84.645],
  ["M6", 76.176, 87.345],
  ["M6", 76.176, 90.045],
  ["M6", 76.176, 92.745],
  ["M6", 76.176, 95.445],
  ["M6", 76.176, 98.145],
  ["M6", 76.176, 100.845],
  ["M6", 76.176, 103.545],
  ["M6", 76.176, 106.245],
  ["M6", 76.176, 108.945],
  ["M6", 76.176, 111.645],
  ["M6", 76.176, 114.345],
  ["M6", 86.416, 0.945],
  ["M6", 86.416, 3.645],
  ["M6", 86.416, 6.345],
  ["M6", 86.416, 9.045],
  ["M6", 86.416, 11.745],
  ["M6", 86.416, 14.445],
  ["M6", 86.416, 17.145],
  ["M6", 86.416, 19.845],
  ["M6", 86.416, 22.545],
  ["M6", 86.416, 25.245],
  ["M6", 86.416, 27.945],
  ["M6", 86.416, 30.645],
  ["M6", 86.416, 33.345],
  ["M6", 86.416, 36.045],
  ["M6", 86.416, 38.745],
  ["M6", 86.416, 41.445],
  ["M6", 86.416, 44.145],
  ["M6", 86.416, 46.845],
  ["M6", 86.416, 49.545],
  ["M6", 86.416, 52.245],
  ["M6", 86.416, 54.945],
  ["M6", 86.416, 57.645],
  ["M6", 86.416, 60.345],
  ["M6", 86.416, 63.045],
  ["M6", 86.416, 65.745],
  ["M6", 86.416, 68.445],
  ["M6", 86.416, 71.145],
  ["M6", 86.416, 73.845],
  ["M6", 86.416, 76.545],
  ["M6", 86.416, 79.245],
  ["M6", 86.416, 81.945],
  ["M6", 86.416, 84.645],
  ["M6", 86.416, 87.345],
  ["M6", 86.416, 90.045],
  ["M6", 86.416, 92.745],
  ["M6", 86.416, 95.445],
  ["M6", 86.416, 98.145],
  ["M6", 86.416, 100.845],
  ["M6", 86.416, 103.545],
  ["M6", 86.416, 106.245],
  ["M6", 86.416, 108.945],
  ["M6", 86.416, 111.645],
  ["M6", 86.416, 114.345],
  ["M6", 96.656, 0.945],
  ["M6", 96.656, 3.645],
  ["M6", 96.656, 6.345],
  ["M6", 96.656, 9.045],
  ["M6", 96.656, 11.745],
  ["M6", 96.656, 14.445],
  ["M6", 96.656, 17.145],
  ["M6", 96.656, 19.845],
  ["M6", 96.656, 22.545],
  ["M6", 96.656, 25.245],
  ["M6", 96.656, 27.945],
  ["M6", 96.656, 30.645],
  ["M6", 96.656, 33.345],
  ["M6", 96.656, 36.045],
  ["M6", 96.656, 38.745],
  ["M6", 96.656, 41.445],
  ["M6", 96.656, 44.145],
  ["M6", 96.656, 46.845],
  ["M6", 96.656, 49.545],
  ["M6", 96.656, 52.245],
  ["M6", 96.656, 54.945],
  ["M6", 96.656, 57.645],
  ["M6", 96.656, 60.345],
  ["M6", 96.656, 63.045],
  ["M6", 96.656, 65.745],
  ["M6", 96.656, 68.445],
  ["M6", 96.656, 71.145],
  ["M6", 96.656, 73.845],
  ["M6", 96.656, 76.545],
  ["M6", 96.656, 79.245],
  ["M6", 96.656, 81.945],
  ["M6", 96.656, 84.645],
  ["M6", 96.656, 87.345],
  ["M6", 96.656, 90.045],
  ["M6", 96.656, 92.745],
  ["M6", 96.656, 95.445],
  ["M6", 96.656, 98.145],
  ["M6", 96.656, 100.845],
  ["M6", 96.656, 103.545],
  ["M6", 96.656, 106.245],
  ["M6", 96.656, 108.945],
  ["M6", 96.656, 111.645],
  ["M6", 96.656, 114.345],
  ["M6", 106.896, 0.945],
  ["M6", 106.896, 3.645],
  ["M6", 106.896, 6.345],
  ["M6", 106.896, 9.045],
  ["M6", 106.896, 11.745],
  ["M6", 106.896, 14.445],
  ["M6", 106.896, 17.145],
  ["M6", 106.896, 19.845],
  ["M6", 106.896, 22.545],
  ["M6", 106.896, 25.245],
  ["M6", 106.896, 27.945],
  ["M6", 106.896, 30.645],
  ["M6", 106.896, 33.345],
  ["M6", 106.896, 36.045],
  ["M6", 106.896, 38.745],
  ["M6", 106.896, 41.445],
  ["M6", 106.896, 44.145],
  ["M6", 106.896, 46.845],
  ["M6", 106.896, 49.545],
  ["M6", 106.896, 52.245],
  ["M6", 106.896, 54.945],
  ["M6", 106.896, 57.645],
  ["M6", 106.896, 60.345],
  ["M6", 106.896, 63.045],
  ["M6", 106.896, 65.745],
  ["M6", 106.896, 68.445],
  ["M6", 106.896, 71.145],
  ["M6", 106.896, 73.845],
  ["M6", 106.896, 76.545],
  ["M6", 106.896, 79.245],
  ["M6", 106.896, 81.945],
  ["M6", 106.896, 84.645],
  ["M6", 106.896, 87.345],
  ["M6", 106.896, 90.045],
  ["M6", 106.896, 92.745],
  ["M6", 106.896, 95.445],
  ["M6", 106.896, 98.145],
  ["M6", 106.896, 100.845],
  ["M6", 106.896, 103.545],
  ["M6", 106.896, 106.245],
  ["M6", 106.896, 108.945],
  ["M6", 106.896, 111.645],
  ["M6", 106.896, 114.345],
  ["M6", 117.136, 0.945],
  ["M6", 117.136, 3.645],
  ["M6", 117.136, 6.345],
  ["M6", 117.136, 9.045],
  ["M6", 117.136, 11.745],
  ["M6", 117.136, 14.445],
  ["M6", 117.136, 17.145],
  ["M6", 117.136, 19.845],
  ["M6", 117.136, 22.545],
  ["M6", 117.136, 25.245],
  ["M6", 117.136, 27.945],
  ["M6", 117.136, 30.645],
  ["M6", 117.136, 33.345],
  ["M6", 117.136, 36.045],
  ["M6", 117.136, 38.745],
  ["M6", 117.136, 41.445],
  ["M6", 117.136, 44.145],
  ["M6", 117.136, 46.845],
  ["M6", 117.136, 49.545],
  ["M6", 117.136, 52.245],
  ["M6", 117.136, 54.945],
  ["M6", 117.136, 57.645],
  ["M6", 117.136, 60.345],
  ["M6", 117.136, 63.045],
  ["M6", 117.136, 65.745],
  ["M6", 117.136, 68.445],
  ["M6", 117.136, 71.145],
  ["M6", 117.136, 73.845],
  ["M6", 117.136, 76.545],
  ["M6", 117.136, 79.245],
  ["M6", 117.136, 81.945],
  ["M6", 117.136, 84.645],
  ["M6", 117.136, 87.345],
  ["M6", 117.136, 90.045],
  ["M6", 117.136, 92.745],
  ["M6", 117.136, 95.445],
  ["M6", 117.136, 98.145],
  ["M6", 117.136, 100.845],
  ["M6", 117.136, 103.545],
  ["M6", 117.136, 106.245],
  ["M6", 117.136, 108.945],
  ["M6", 117.136, 111.645],
  ["M6", 117.136, 114.345],
  ["M6", 127.376, 0.945],
  ["M6", 127.376, 3.645],
  ["M6", 127.376, 6.345],
  ["M6", 127.376, 9.045],
  ["M6", 127.376, 11.745],
  ["M6", 127.376, 14.445],
  ["M6", 127.376, 17.145],
  ["M6", 127.376, 19.845],
  ["M6", 127.376, 22.545],
  ["M6", 127.376, 25.245],
  ["M6", 127.376, 27.945],
  ["M6", 127.376, 30.645],
  ["M6", 127.376, 33.345],
  ["M6", 127.376, 36.045],
  ["M6", 127.376, 38.745],
  ["M6", 127.376, 41.445],
  ["M6", 127.376, 44.145],
  ["M6", 127.376, 46.845],
  ["M6", 127.376, 49.545],
  ["M6", 127.376, 52.245],
  ["M6", 127.376, 54.945],
  ["M6", 127.376, 57.645],
  ["M6", 127.376, 60.345],
  ["M6", 127.376, 63.045],
  ["M6", 127.376, 65.745],
  ["M6", 127.376, 68.445],
  ["M6", 127.376, 71.145],
  ["M6", 127.376, 73.845],
  ["M6", 127.376, 76.545],
  ["M6", 127.376, 79.245],
  ["M6", 127.376, 81.945],
  ["M6", 127.376, 84.645],
  ["M6", 127.376, 87.345],
  ["M6", 127.376, 90.045],
  ["M6", 127.376, 92.745],
  ["M6", 127.376, 95.445],
  ["M6", 127.376, 98.145],
  ["M6", 127.376, 100.845],
  ["M6", 127.376, 103.545],
  ["M6", 127.376, 106.245],
  ["M6", 127.376, 108.945],
  ["M6", 127.376, 111.645],
  ["M6", 127.376, 114.345],
  ["M6", 137.616, 0.945],
  ["M6", 137.616, 3.645],
  ["M6", 137.616, 6.345],
  ["M6", 137.616, 9.045],
  ["M6", 137.616, 11.745],
  ["M6", 137.616, 14.445],
  ["M6", 137.616, 17.145],
  ["M6", 137.616, 19.845],
  ["M6", 137.616, 22.545],
  ["M6", 137.616, 25.245],
  ["M6", 137.616, 27.945],
  ["M6", 137.616, 30.645],
  ["M6", 137.616, 33.345],
  ["M6", 137.616, 36.045],
  ["M6", 137.616, 38.745],
  ["M6", 137.616, 41.445],
  ["M6", 137.616, 44.145],
  ["M6", 137.616, 46.845],
  ["M6", 137.616, 49.545],
  ["M6", 137.616, 52.245],
  ["M6", 137.616, 54.945],
  ["M6", 137.616, 57.645],
  ["M6", 137.616, 60.345],
  ["M6", 137.616, 63.045],
  ["M6", 137.616, 65.745],
  ["M6", 137.616, 68.445],
  ["M6", 137.616, 71.145],
  ["M6", 137.616, 73.845],
  ["M6", 137.616, 76.545],
  ["M6", 137.616, 79.245],
  ["M6", 137.616, 81.945],
  ["M6", 137.616, 84.645],
  ["M6", 137.616, 87.345],
  ["M6", 137.616, 90.045],
  ["M6", 137.616, 92.745],
  ["M6", 137.616, 95.445],
  ["M6", 137.616, 98.145],
  ["M6", 137.616, 100.845],
  ["M6", 137.616, 103.545],
  ["M6", 137.616, 106.245],
  ["M6", 137.616, 108.945],
  ["M6", 137.616, 111.645],
  ["M6", 137.616, 114.345],
  ["M6", 147.856, 0.945],
  ["M6", 147.856, 3.645],
  ["M6", 147.856, 6.345],
  ["M6", 147.856, 9.045],
  ["M6", 147.856, 11.745],
  ["M6", 147.856, 14.445],
  ["M6", 147.856, 17.145],
  ["M6", 147.856, 19.845],
  ["M6", 147.856, 22.545],
  ["M6", 147.856, 25.245],
  ["M6", 147.856, 27.945],
  ["M6", 147.856, 30.645],
  ["M6", 147.856, 33.345],
  ["M6", 147.856, 36.045],
  ["M6", 147.856, 38.745],
  ["M6", 147.856, 41.445],
  ["M6", 147.856, 44.145],
  ["M6", 147.856, 46.845],
  ["M6", 147.856, 49.545],
  ["M6", 147.856, 52.245],
  ["M6", 147.856, 54.945],
  ["M6", 147.856, 57.645],
  ["M6", 147.856, 60.345],
  ["M6", 147.856, 63.045],
  ["M6", 147.856, 65.745],
  ["M6", 147.856, 68.445],
  ["M6", 147.856, 71.145],
  ["M6", 147.856, 73.845],
  ["M6", 147.856, 76.545],
  ["M6", 147.856, 79.245],
  ["M6", 147.856, 81.945],
  ["M6", 147.856, 84.645],
  ["M6", 147.856, 87.345],
  ["M6", 147.856, 90.045],
  ["M6", 147.856, 92.745],
  ["M6", 147.856, 95.445],
  ["M6", 147.856, 98.145],
  ["M6", 147.856, 100.845],
  ["M6", 147.856, 103.545],
  ["M6", 147.856, 106.245],
  ["M6", 147.856, 108.945],
  ["M6", 147.856, 111.645],
  ["M6", 147.856, 114.345],
  ["M6", 158.096, 0.945],
  ["M6", 158.096, 3.645],
  ["M6", 158.096, 6.345],
  ["M6", 158.096, 9.045],
  ["M6", 158.096, 11.745],
  ["M6", 158.096, 14.445],
  ["M6", 158.096, 17.145],
  ["M6", 158.096, 19.845],
  ["M6", 158.096, 22.545],
  ["M6", 158.096, 25.245],
  ["M6", 158.096, 27.945],
  ["M6", 158.096, 30.645],
  ["M6", 158.096, 33.345],
  ["M6", 158.096, 36.045],
  ["M6", 158.096, 38.745],
  ["M6", 158.096, 41.445],
  ["M6", 158.096, 44.145],
  ["M6", 158.096, 46.845],
  ["M6", 158.096, 49.545],
  ["M6", 158.096, 52.245],
  ["M6", 158.096, 54.945],
  ["M6", 158.096, 57.645],
  ["M6", 158.096, 60.345],
  ["M6", 158.096, 63.045],
  ["M6", 158.096, 65.745],
  ["M6", 158.096, 68.445],
  ["M6", 158.096, 71.145],
  ["M6", 158.096, 73.845],
  ["M6", 158.096, 76.545],
  ["M6", 158.096, 79.245],
  ["M6", 158.096, 81.945],
  ["M6", 158.096, 84.645],
  ["M6", 158.096, 87.345],
  ["M6", 158.096, 90.045],
  ["M6", 158.096, 92.745],
  ["M6", 158.096, 95.445],
  ["M6", 158.096, 98.145],
  ["M6", 158.096, 100.845],
  ["M6", 158.096, 103.545],
  ["M6", 158.096, 106.245],
  ["M6", 158.096, 108.945],
  ["M6", 158.096, 111.645],
  ["M6", 158.096, 114.345],
  ["M6", 168.336, 0.945],
  ["M6", 168.336, 3.645],
  ["M6", 168.336, 6.345],
  ["M6", 168.336, 9.045],
  ["M6", 168.336, 11.745],
  ["M6", 168.336, 14.445],
  ["M6", 168.336, 17.145],
  ["M6", 168.336, 19.845],
  ["M6", 168.336, 22.545],
  ["M6", 168.336, 25.245],
  ["M6", 168.336, 27.945],
  ["M6", 168.336, 30.645],
  ["M6", 168.336, 33.345],
  ["M6", 168.336, 36.045],
  ["M6", 168.336, 38.745],
  ["M6", 168.336, 41.445],
  ["M6", 168.336, 44.145],
  ["M6", 168.336, 46.845],
  ["M6", 168.336, 49.545],
  ["M6", 168.336, 52.245],
  ["M6", 168.336, 54.945],
  ["M6", 168.336, 57.645],
  ["M6", 168.336, 60.345],
  ["M6", 168.336, 63.045],
  ["M6", 168.336, 65.745],
  ["M6", 168.336, 68.445],
  ["M6", 168.336, 71.145],
  ["M6", 168.336, 73.845],
  ["M6", 168.336, 76.545],
  ["M6", 168.336, 79.245],
  ["M6", 168.336, 81.945],
  ["M6", 168.336, 84.645],
  ["M6", 168.336, 87.345],
  ["M6", 168.336, 90.045],
  ["M6", 168.336, 92.745],
  ["M6", 168.336, 95.445],
  ["M6", 168.336, 98.145],
  ["M6", 168.336, 100.845],
  ["M6", 168.336, 103.545],
  ["M6", 168.336, 106.245],
  ["M6", 168.336, 108.945],
  ["M6", 168.336, 111.645],
  ["M6", 168.336, 114.345],
]
