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
  ["M6", 1.104, 2.025],
  ["M6", 1.104, 4.725],
  ["M6", 1.104, 7.425],
  ["M6", 1.104, 10.125],
  ["M6", 1.104, 12.825],
  ["M6", 1.104, 15.525],
  ["M6", 1.104, 18.225],
  ["M6", 1.104, 20.925],
  ["M6", 1.104, 23.625],
  ["M6", 1.104, 26.325],
  ["M6", 1.104, 29.025],
  ["M6", 1.104, 31.725],
  ["M6", 1.104, 34.425],
  ["M6", 1.104, 37.125],
  ["M6", 1.104, 39.825],
  ["M6", 1.104, 42.525],
  ["M6", 1.104, 45.225],
  ["M6", 1.104, 47.925],
  ["M6", 1.104, 50.625],
  ["M6", 1.104, 53.325],
  ["M6", 1.104, 56.025],
  ["M6", 1.104, 58.725],
  ["M6", 1.104, 61.425],
  ["M6", 1.104, 64.125],
  ["M6", 1.104, 66.825],
  ["M6", 1.104, 69.525],
  ["M6", 1.104, 72.225],
  ["M6", 1.104, 74.925],
  ["M6", 1.104, 77.625],
  ["M6", 1.104, 80.325],
  ["M6", 1.104, 83.025],
  ["M6", 1.104, 85.725],
  ["M6", 1.104, 88.425],
  ["M6", 1.104, 91.125],
  ["M6", 1.104, 93.825],
  ["M6", 1.104, 96.525],
  ["M6", 1.104, 99.225],
  ["M6", 1.104, 101.925],
  ["M6", 1.104, 104.625],
  ["M6", 1.104, 107.325],
  ["M6", 1.104, 110.025],
  ["M6", 1.104, 112.725],
  ["M6", 1.104, 115.425],
  ["M6", 11.344, 2.025],
  ["M6", 11.344, 4.725],
  ["M6", 11.344, 7.425],
  ["M6", 11.344, 10.125],
  ["M6", 11.344, 12.825],
  ["M6", 11.344, 15.525],
  ["M6", 11.344, 18.225],
  ["M6", 11.344, 20.925],
  ["M6", 11.344, 23.625],
  ["M6", 11.344, 26.325],
  ["M6", 11.344, 29.025],
  ["M6", 11.344, 31.725],
  ["M6", 11.344, 34.425],
  ["M6", 11.344, 37.125],
  ["M6", 11.344, 39.825],
  ["M6", 11.344, 42.525],
  ["M6", 11.344, 45.225],
  ["M6", 11.344, 47.925],
  ["M6", 11.344, 50.625],
  ["M6", 11.344, 53.325],
  ["M6", 11.344, 56.025],
  ["M6", 11.344, 58.725],
  ["M6", 11.344, 61.425],
  ["M6", 11.344, 64.125],
  ["M6", 11.344, 66.825],
  ["M6", 11.344, 69.525],
  ["M6", 11.344, 72.225],
  ["M6", 11.344, 74.925],
  ["M6", 11.344, 77.625],
  ["M6", 11.344, 80.325],
  ["M6", 11.344, 83.025],
  ["M6", 11.344, 85.725],
  ["M6", 11.344, 88.425],
  ["M6", 11.344, 91.125],
  ["M6", 11.344, 93.825],
  ["M6", 11.344, 96.525],
  ["M6", 11.344, 99.225],
  ["M6", 11.344, 101.925],
  ["M6", 11.344, 104.625],
  ["M6", 11.344, 107.325],
  ["M6", 11.344, 110.025],
  ["M6", 11.344, 112.725],
  ["M6", 11.344, 115.425],
  ["M6", 21.584, 2.025],
  ["M6", 21.584, 4.725],
  ["M6", 21.584, 7.425],
  ["M6", 21.584, 10.125],
  ["M6", 21.584, 12.825],
  ["M6", 21.584, 15.525],
  ["M6", 21.584, 18.225],
  ["M6", 21.584, 20.925],
  ["M6", 21.584, 23.625],
  ["M6", 21.584, 26.325],
  ["M6", 21.584, 29.025],
  ["M6", 21.584, 31.725],
  ["M6", 21.584, 34.425],
  ["M6", 21.584, 37.125],
  ["M6", 21.584, 39.825],
  ["M6", 21.584, 42.525],
  ["M6", 21.584, 45.225],
  ["M6", 21.584, 47.925],
  ["M6", 21.584, 50.625],
  ["M6", 21.584, 53.325],
  ["M6", 21.584, 56.025],
  ["M6", 21.584, 58.725],
  ["M6", 21.584, 61.425],
  ["M6", 21.584, 64.125],
  ["M6", 21.584, 66.825],
  ["M6", 21.584, 69.525],
  ["M6", 21.584, 72.225],
  ["M6", 21.584, 74.925],
  ["M6", 21.584, 77.625],
  ["M6", 21.584, 80.325],
  ["M6", 21.584, 83.025],
  ["M6", 21.584, 85.725],
  ["M6", 21.584, 88.425],
  ["M6", 21.584, 91.125],
  ["M6", 21.584, 93.825],
  ["M6", 21.584, 96.525],
  ["M6", 21.584, 99.225],
  ["M6", 21.584, 101.925],
  ["M6", 21.584, 104.625],
  ["M6", 21.584, 107.325],
  ["M6", 21.584, 110.025],
  ["M6", 21.584, 112.725],
  ["M6", 21.584, 115.425],
  ["M6", 31.824, 2.025],
  ["M6", 31.824, 4.725],
  ["M6", 31.824, 7.425],
  ["M6", 31.824, 10.125],
  ["M6", 31.824, 12.825],
  ["M6", 31.824, 15.525],
  ["M6", 31.824, 18.225],
  ["M6", 31.824, 20.925],
  ["M6", 31.824, 23.625],
  ["M6", 31.824, 26.325],
  ["M6", 31.824, 29.025],
  ["M6", 31.824, 31.725],
  ["M6", 31.824, 34.425],
  ["M6", 31.824, 37.125],
  ["M6", 31.824, 39.825],
  ["M6", 31.824, 42.525],
  ["M6", 31.824, 45.225],
  ["M6", 31.824, 47.925],
  ["M6", 31.824, 50.625],
  ["M6", 31.824, 53.325],
  ["M6", 31.824, 56.025],
  ["M6", 31.824, 58.725],
  ["M6", 31.824, 61.425],
  ["M6", 31.824, 64.125],
  ["M6", 31.824, 66.825],
  ["M6", 31.824, 69.525],
  ["M6", 31.824, 72.225],
  ["M6", 31.824, 74.925],
  ["M6", 31.824, 77.625],
  ["M6", 31.824, 80.325],
  ["M6", 31.824, 83.025],
  ["M6", 31.824, 85.725],
  ["M6", 31.824, 88.425],
  ["M6", 31.824, 91.125],
  ["M6", 31.824, 93.825],
  ["M6", 31.824, 96.525],
  ["M6", 31.824, 99.225],
  ["M6", 31.824, 101.925],
  ["M6", 31.824, 104.625],
  ["M6", 31.824, 107.325],
  ["M6", 31.824, 110.025],
  ["M6", 31.824, 112.725],
  ["M6", 31.824, 115.425],
  ["M6", 42.064, 2.025],
  ["M6", 42.064, 4.725],
  ["M6", 42.064, 7.425],
  ["M6", 42.064, 10.125],
  ["M6", 42.064, 12.825],
  ["M6", 42.064, 15.525],
  ["M6", 42.064, 18.225],
  ["M6", 42.064, 20.925],
  ["M6", 42.064, 23.625],
  ["M6", 42.064, 26.325],
  ["M6", 42.064, 29.025],
  ["M6", 42.064, 31.725],
  ["M6", 42.064, 34.425],
  ["M6", 42.064, 37.125],
  ["M6", 42.064, 39.825],
  ["M6", 42.064, 42.525],
  ["M6", 42.064, 45.225],
  ["M6", 42.064, 47.925],
  ["M6", 42.064, 50.625],
  ["M6", 42.064, 53.325],
  ["M6", 42.064, 56.025],
  ["M6", 42.064, 58.725],
  ["M6", 42.064, 61.425],
  ["M6", 42.064, 64.125],
  ["M6", 42.064, 66.825],
  ["M6", 42.064, 69.525],
  ["M6", 42.064, 72.225],
  ["M6", 42.064, 74.925],
  ["M6", 42.064, 77.625],
  ["M6", 42.064, 80.325],
  ["M6", 42.064, 83.025],
  ["M6", 42.064, 85.725],
  ["M6", 42.064, 88.425],
  ["M6", 42.064, 91.125],
  ["M6", 42.064, 93.825],
  ["M6", 42.064, 96.525],
  ["M6", 42.064, 99.225],
  ["M6", 42.064, 101.925],
  ["M6", 42.064, 104.625],
  ["M6", 42.064, 107.325],
  ["M6", 42.064, 110.025],
  ["M6", 42.064, 112.725],
  ["M6", 42.064, 115.425],
  ["M6", 52.304, 2.025],
  ["M6", 52.304, 4.725],
  ["M6", 52.304, 7.425],
  ["M6", 52.304, 10.125],
  ["M6", 52.304, 12.825],
  ["M6", 52.304, 15.525],
  ["M6", 52.304, 18.225],
  ["M6", 52.304, 20.925],
  ["M6", 52.304, 23.625],
  ["M6", 52.304, 26.325],
  ["M6", 52.304, 29.025],
  ["M6", 52.304, 31.725],
  ["M6", 52.304, 34.425],
  ["M6", 52.304, 37.125],
  ["M6", 52.304, 39.825],
  ["M6", 52.304, 42.525],
  ["M6", 52.304, 45.225],
  ["M6", 52.304, 47.925],
  ["M6", 52.304, 50.625],
  ["M6", 52.304, 53.325],
  ["M6", 52.304, 56.025],
  ["M6", 52.304, 58.725],
  ["M6", 52.304, 61.425],
  ["M6", 52.304, 64.125],
  ["M6", 52.304, 66.825],
  ["M6", 52.304, 69.525],
  ["M6", 52.304, 72.225],
  ["M6", 52.304, 74.925],
  ["M6", 52.304, 77.625],
  ["M6", 52.304, 80.325],
  ["M6", 52.304, 83.025],
  ["M6", 52.304, 85.725],
  ["M6", 52.304, 88.425],
  ["M6", 52.304, 91.125],
  ["M6", 52.304, 93.825],
  ["M6", 52.304, 96.525],
  ["M6", 52.304, 99.225],
  ["M6", 52.304, 101.925],
  ["M6", 52.304, 104.625],
  ["M6", 52.304, 107.325],
  ["M6", 52.304, 110.025],
  ["M6", 52.304, 112.725],
  ["M6", 52.304, 115.425],
  ["M6", 62.544, 2.025],
  ["M6", 62.544, 4.725],
  ["M6", 62.544, 7.425],
  ["M6", 62.544, 10.125],
  ["M6", 62.544, 12.825],
  ["M6", 62.544, 15.525],
  ["M6", 62.544, 18.225],
  ["M6", 62.544, 20.925],
  ["M6", 62.544, 23.625],
  ["M6", 62.544, 26.325],
  ["M6", 62.544, 29.025],
  ["M6", 62.544, 31.725],
  ["M6", 62.544, 34.425],
  ["M6", 62.544, 37.125],
  ["M6", 62.544, 39.825],
  ["M6", 62.544, 42.525],
  ["M6", 62.544, 45.225],
  ["M6", 62.544, 47.925],
  ["M6", 62.544, 50.625],
  ["M6", 62.544, 53.325],
  ["M6", 62.544, 56.025],
  ["M6", 62.544, 58.725],
  ["M6", 62.544, 61.425],
  ["M6", 62.544, 64.125],
  ["M6", 62.544, 66.825],
  ["M6", 62.544, 69.525],
  ["M6", 62.544, 72.225],
  ["M6", 62.544, 74.925],
  ["M6", 62.544, 77.625],
  ["M6", 62.544, 80.325],
  ["M6", 62.544, 83.025],
  ["M6", 62.544, 85.725],
  ["M6", 62.544, 88.425],
  ["M6", 62.544, 91.125],
  ["M6", 62.544, 93.825],
  ["M6", 62.544, 96.525],
  ["M6", 62.544, 99.225],
  ["M6", 62.544, 101.925],
  ["M6", 62.544, 104.625],
  ["M6", 62.544, 107.325],
  ["M6", 62.544, 110.025],
  ["M6", 62.544, 112.725],
  ["M6", 62.544, 115.425],
  ["M6", 72.784, 2.025],
  ["M6", 72.784, 4.725],
  ["M6", 72.784, 7.425],
  ["M6", 72.784, 10.125],
  ["M6", 72.784, 12.825],
  ["M6", 72.784, 15.525],
  ["M6", 72.784, 18.225],
  ["M6", 72.784, 20.925],
  ["M6", 72.784, 23.625],
  ["M6", 72.784, 26.325],
  ["M6", 72.784, 29.025],
  ["M6", 72.784, 31.725],
  ["M6", 72.784, 34.425],
  ["M6", 72.784, 37.125],
  ["M6", 72.784, 39.825],
  ["M6", 72.784, 42.525],
  ["M6", 72.784, 45.225],
  ["M6", 72.784, 47.925],
  ["M6", 72.784, 50.625],
  ["M6", 72.784, 53.325],
  ["M6", 72.784, 56.025],
  ["M6", 72.784, 58.725],
  ["M6", 72.784, 61.425],
  ["M6", 72.784, 64.125],
  ["M6", 72.784, 66.825],
  ["M6", 72.784, 69.525],
  ["M6", 72.784, 72.225],
  ["M6", 72.784, 74.925],
  ["M6", 72.784, 77.625],
  ["M6", 72.784, 80.325],
  ["M6", 72.784, 83.025],
  ["M6", 72.784, 85.725],
  ["M6", 72.784, 88.425],
  ["M6", 72.784, 91.125],
  ["M6", 72.784, 93.825],
  ["M6", 72.784, 96.525],
  ["M6", 72.784, 99.225],
  ["M6", 72.784, 101.925],
  ["M6", 72.784, 104.625],
  ["M6", 72.784, 107.325],
  ["M6", 72.784, 110.025],
  ["M6", 72.784, 112.725],
  ["M6", 72.784, 115.425],
  ["M6", 83.024, 2.025],
  ["M6", 83.024, 4.725],
  ["M6", 83.024, 7.425],
  ["M6", 83.024, 10.125],
  ["M6", 83.024, 12.825],
  ["M6", 83.024, 15.525],
  ["M6", 83.024, 18.225],
  ["M6", 83.024, 20.925],
  ["M6", 83.024, 23.625],
  ["M6", 83.024, 26.325],
  ["M6", 83.024, 29.025],
  ["M6", 83.024, 31.725],
  ["M6", 83.024, 34.425],
  ["M6", 83.024, 37.125],
  ["M6", 83.024, 39.825],
  ["M6", 83.024, 42.525],
  ["M6", 83.024, 45.225],
  ["M6", 83.024, 47.925],
  ["M6", 83.024, 50.625],
  ["M6", 83.024, 53.325],
  ["M6", 83.024, 56.025],
  ["M6", 83.024, 58.725],
  ["M6", 83.024, 61.425],
  ["M6", 83.024, 64.125],
  ["M6", 83.024, 66.825],
  ["M6", 83.024, 69.525],
  ["M6", 83.024, 72.225],
  ["M6", 83.024, 74.925],
  ["M6", 83.024, 77.625],
  ["M6", 83.024, 80.325],
  ["M6", 83.024, 83.025],
  ["M6", 83.024, 85.725],
  ["M6", 83.024, 88.425],
  ["M6", 83.024, 91.125],
  ["M6", 83.024, 93.825],
  ["M6", 83.024, 96.525],
  ["M6", 83.024, 99.225],
  ["M6", 83.024, 101.925],
  ["M6", 83.024, 104.625],
  ["M6", 83.024, 107.325],
  ["M6", 83.024, 110.025],
  ["M6", 83.024, 112.725],
  ["M6", 83.024, 115.425],
  ["M6", 93.264, 2.025],
  ["M6", 93.264, 4.725],
  ["M6", 93.264, 7.425],
  ["M6", 93.264, 10.125],
  ["M6", 93.264, 12.825],
  ["M6", 93.264, 15.525],
  ["M6", 93.264, 18.225],
  ["M6", 93.264, 20.925],
  ["M6", 93.264, 23.625],
  ["M6", 93.264, 26.325],
  ["M6", 93.264, 29.025],
  ["M6", 93.264, 31.725],
  ["M6", 93.264, 34.425],
  ["M6", 93.264, 37.125],
  ["M6", 93.264, 39.825],
  ["M6", 93.264, 42.525],
  ["M6", 93.264, 45.225],
  ["M6", 93.264, 47.925],
  ["M6", 93.264, 50.625],
  ["M6", 93.264, 53.325],
  ["M6", 93.264, 56.025],
  ["M6", 93.264, 58.725],
  ["M6", 93.264, 61.425],
  ["M6", 93.264, 64.125],
  ["M6", 93.264, 66.825],
  ["M6", 93.264, 69.525],
  ["M6", 93.264, 72.225],
  ["M6", 93.264, 74.925],
  ["M6", 93.264, 77.625],
  ["M6", 93.264, 80.325],
  ["M6", 93.264, 83.025],
  ["M6", 93.264, 85.725],
  ["M6", 93.264, 88.425],
  ["M6", 93.264, 91.125],
  ["M6", 93.264, 93.825],
  ["M6", 93.264, 96.525],
  ["M6", 93.264, 99.225],
  ["M6", 93.264, 101.925],
  ["M6", 93.264, 104.625],
  ["M6", 93.264, 107.325],
  ["M6", 93.264, 110.025],
  ["M6", 93.264, 112.725],
  ["M6", 93.264, 115.425],
  ["M6", 103.504, 2.025],
  ["M6", 103.504, 4.725],
  ["M6", 103.504, 7.425],
  ["M6", 103.504, 10.125],
  ["M6", 103.504, 12.825],
  ["M6", 103.504, 15.525],
  ["M6", 103.504, 18.225],
  ["M6", 103.504, 20.925],
  ["M6", 103.504, 23.625],
  ["M6", 103.504, 26.325],
  ["M6", 103.504, 29.025],
  ["M6", 103.504, 31.725],
  ["M6", 103.504, 34.425],
  ["M6", 103.504, 37.125],
  ["M6", 103.504, 39.825],
  ["M6", 103.504, 42.525],
  ["M6", 103.504, 45.225],
  ["M6", 103.504, 47.925],
  ["M6", 103.504, 50.625],
  ["M6", 103.504, 53.325],
  ["M6", 103.504, 56.025],
  ["M6", 103.504, 58.725],
  ["M6", 103.504, 61.425],
  ["M6", 103.504, 64.125],
  ["M6", 103.504, 66.825],
  ["M6", 103.504, 69.525],
  ["M6", 103.504, 72.225],
  ["M6", 103.504, 74.925],
  ["M6", 103.504, 77.625],
  ["M6", 103.504, 80.325],
  ["M6", 103.504, 83.025],
  ["M6", 103.504, 85.725],
  ["M6", 103.504, 88.425],
  ["M6", 103.504, 91.125],
  ["M6", 103.504, 93.825],
  ["M6", 103.504, 96.525],
  ["M6", 103.504, 99.225],
  ["M6", 103.504, 101.925],
  ["M6", 103.504, 104.625],
  ["M6", 103.504, 107.325],
  ["M6", 103.504, 110.025],
  ["M6", 103.504, 112.725],
  ["M6", 103.504, 115.425],
  ["M6", 113.744, 2.025],
  ["M6", 113.744, 4.725],
  ["M6", 113.744, 7.425],
  ["M6", 113.744, 10.125],
  ["M6", 113.744, 12.825],
  ["M6", 113.744, 15.525],
  ["M6", 113.744, 18.225],
  ["M6", 113.744, 20.925],
  ["M6", 113.744, 23.625],
  ["M6", 113.744, 26.325],
  ["M6", 113.744, 29.025],
  ["M6", 113.744, 31.725],
  ["M6", 113.744, 34.425],
  ["M6", 113.744, 37.125],
  ["M6", 113.744, 39.825],
  ["M6", 113.744, 42.525],
  ["M6", 113.744, 45.225],
  ["M6", 113.744, 47.925],
  ["M6", 113.744, 50.625],
  ["M6", 113.744, 53.325],
  ["M6", 113.744, 56.025],
  ["M6", 113.744, 58.725],
  ["M6", 113.744, 61.425],
  ["M6", 113.744, 64.125],
  ["M6", 113.744, 66.825],
  ["M6", 113.744, 69.525],
  ["M6", 113.744, 72.225],
  ["M6", 113.744, 74.925],
  ["M6", 113.744, 77.625],
  ["M6", 113.744, 80.325],
  ["M6", 113.744, 83.025],
  ["M6", 113.744, 85.725],
  ["M6", 113.744, 88.425],
  ["M6", 113.744, 91.125],
  ["M6", 113.744, 93.825],
  ["M6", 113.744, 96.525],
  ["M6", 113.744, 99.225],
  ["M6", 113.744, 101.925],
  ["M6", 113.744, 104.625],
  ["M6", 113.744, 107.325],
  ["M6", 113.744, 110.025],
  ["M6", 113.744, 112.725],
  ["M6", 113.744, 115.425],
  ["M6", 123.984, 2.025],
  ["M6", 123.984, 4.725],
  ["M6", 123.984, 7.425],
  ["M6", 123.984, 10.125],
  ["M6", 123.984, 12.825],
  ["M6", 123.984, 15.525],
  ["M6", 123.984, 18.225],
  ["M6", 123.984, 20.925],
  ["M6", 123.984, 23.625],
  ["M6", 123.984, 26.325],
  ["M6", 123.984, 29.025],
  ["M6", 123.984, 31.725],
  ["M6", 123.984, 34.425],
  ["M6", 123.984, 37.125],
  ["M6", 123.984, 39.825],
  ["M6", 123.984, 42.525],
  ["M6", 123.984, 45.225],
  ["M6", 123.984, 47.925],
  ["M6", 123.984, 50.625],
  ["M6", 123.984, 53.325],
  ["M6", 123.984, 56.025],
  ["M6", 123.984, 58.725],
  ["M6", 123.984, 61.425],
  ["M6", 123.984, 64.125],
  ["M6", 123.984, 66.825],
  ["M6", 123.984, 69.525],
  ["M6", 123.984, 72.225],
  ["M6", 123.984, 74.925],
  ["M6", 123.984, 77.625],
  ["M6", 123.984, 80.325],
  ["M6", 123.984, 83.025],
  ["M6", 123.984, 85.725],
  ["M6", 123.984, 88.425],
  ["M6", 123.984, 91.125],
  ["M6", 123.984, 93.825],
  ["M6", 123.984, 96.525],
  ["M6", 123.984, 99.225],
  ["M6", 123.984, 101.925],
  ["M6", 123.984, 104.625],
  ["M6", 123.984, 107.325],
  ["M6", 123.984, 110.025],
  ["M6", 123.984, 112.725],
  ["M6", 123.984, 115.425],
  ["M6", 134.224, 2.025],
  ["M6", 134.224, 4.725],
  ["M6", 134.224, 7.425],
  ["M6", 134.224, 10.125],
  ["M6", 134.224, 12.825],
  ["M6", 134.224, 15.525],
  ["M6", 134.224, 18.225],
  ["M6", 134.224, 20.925],
  ["M6", 134.224, 23.625],
  ["M6", 134.224, 26.325],
  ["M6", 134.224, 29.025],
  ["M6", 134.224, 31.725],
  ["M6", 134.224, 34.425],
  ["M6", 134.224, 37.125],
  ["M6", 134.224, 39.825],
  ["M6", 134.224, 42.525],
  ["M6", 134.224, 45.225],
  ["M6", 134.224, 47.925],
  ["M6", 134.224, 50.625],
  ["M6", 134.224, 53.325],
  ["M6", 134.224, 56.025],
  ["M6", 134.224, 58.725],
  ["M6", 134.224, 61.425],
  ["M6", 134.224, 64.125],
  ["M6", 134.224, 66.825],
  ["M6", 134.224, 69.525],
  ["M6", 134.224, 72.225],
  ["M6", 134.224, 74.925],
  ["M6", 134.224, 77.625],
  ["M6", 134.224, 80.325],
  ["M6", 134.224, 83.025],
  ["M6", 134.224, 85.725],
  ["M6", 134.224, 88.425],
  ["M6", 134.224, 91.125],
  ["M6", 134.224, 93.825],
  ["M6", 134.224, 96.525],
  ["M6", 134.224, 99.225],
  ["M6", 134.224, 101.925],
  ["M6", 134.224, 104.625],
  ["M6", 134.224, 107.325],
  ["M6", 134.224, 110.025],
  ["M6", 134.224, 112.725],
  ["M6", 134.224, 115.425],
  ["M6", 144.464, 2.025],
  ["M6", 144.464, 4.725],
  ["M6", 144.464, 7.425],
  ["M6", 144.464, 10.125],
  ["M6", 144.464, 12.825],
  ["M6", 144.464, 15.525],
  ["M6", 144.464, 18.225],
  ["M6", 144.464, 20.925],
  ["M6", 144.464, 23.625],
  ["M6", 144.464, 26.325],
  ["M6", 144.464, 29.025],
  ["M6", 144.464, 31.725],
  ["M6", 144.464, 34.425],
  ["M6", 144.464, 37.125],
  ["M6", 144.464, 39.825],
  ["M6", 144.464, 42.525],
  ["M6", 144.464, 45.225],
  ["M6", 144.464, 47.925],
  ["M6", 144.464, 50.625],
  ["M6", 144.464, 53.325],
  ["M6", 144.464, 56.025],
  ["M6", 144.464, 58.725],
  ["M6", 144.464, 61.425],
  ["M6", 144.464, 64.125],
  ["M6", 144.464, 66.825],
  ["M6", 144.464, 69.525],
  ["M6", 144.464, 72.225],
  ["M6", 144.464, 74.925],
  ["M6", 144.464, 77.625],
  ["M6", 144.464, 80.325],
  ["M6", 144.464, 83.025],
  ["M6", 144.464, 85.725],
  ["M6", 144.464, 88.425],
  ["M6", 144.464, 91.125],
  ["M6", 144.464, 93.825],
  ["M6", 144.464, 96.525],
  ["M6", 144.464, 99.225],
  ["M6", 144.464, 101.925],
  ["M6", 144.464, 104.625],
  ["M6", 144.464, 107.325],
  ["M6", 144.464, 110.025],
  ["M6", 144.464, 112.725],
  ["M6", 144.464, 115.425],
  ["M6", 154.704, 2.025],
  ["M6", 154.704, 4.725],
  ["M6", 154.704, 7.425],
  ["M6", 154.704, 10.125],
  ["M6", 154.704, 12.825],
  ["M6", 154.704, 15.525],
  ["M6", 154.704, 18.225],
  ["M6", 154.704, 20.925],
  ["M6", 154.704, 23.625],
  ["M6", 154.704, 26.325],
  ["M6", 154.704, 29.025],
  ["M6", 154.704, 31.725],
  ["M6", 154.704, 34.425],
  ["M6", 154.704, 37.125],
  ["M6", 154.704, 39.825],
  ["M6", 154.704, 42.525],
  ["M6", 154.704, 45.225],
  ["M6", 154.704, 47.925],
  ["M6", 154.704, 50.625],
  ["M6", 154.704, 53.325],
  ["M6", 154.704, 56.025],
  ["M6", 154.704, 58.725],
  ["M6", 154.704, 61.425],
  ["M6", 154.704, 64.125],
  ["M6", 154.704, 66.825],
  ["M6", 154.704, 69.525],
  ["M6", 154.704, 72.225],
  ["M6", 154.704, 74.925],
  ["M6", 154.704, 77.625],
  ["M6", 154.704, 80.325],
  ["M6", 154.704, 83.025],
  ["M6", 154.704, 85.725],
  ["M6", 154.704, 88.425],
  ["M6", 154.704, 91.125],
  ["M6", 154.704, 93.825],
  ["M6", 154.704, 96.525],
  ["M6", 154.704, 99.225],
  ["M6", 154.704, 101.925],
  ["M6", 154.704, 104.625],
  ["M6", 154.704, 107.325],
  ["M6", 154.704, 110.025],
  ["M6", 154.704, 112.725],
  ["M6", 154.704, 115.425],
  ["M6", 164.944, 2.025],
  ["M6", 164.944, 4.725],
  ["M6", 164.944, 7.425],
  ["M6", 164.944, 10.125],
  ["M6", 164.944, 12.825],
  ["M6", 164.944, 15.525],
  ["M6", 164.944, 18.225],
  ["M6", 164.944, 20.925],
  ["M6", 164.944, 23.625],
  ["M6", 164.944, 26.325],
  ["M6", 164.944, 29.025],
  ["M6", 164.944, 31.725],
  ["M6", 164.944, 34.425],
  ["M6", 164.944, 37.125],
  ["M6", 164.944, 39.825],
  ["M6", 164.944, 42.525],
  ["M6", 164.944, 45.225],
  ["M6", 164.944, 47.925],
  ["M6", 164.944, 50.625],
  ["M6", 164.944, 53.325],
  ["M6", 164.944, 56.025],
  ["M6", 164.944, 58.725],
  ["M6", 164.944, 61.425],
  ["M6", 164.944, 64.125],
  ["M6", 164.944, 66.825],
  ["M6", 164.944, 69.525],
  ["M6", 164.944, 72.225],
  ["M6", 164.944, 74.925],
  ["M6", 164.944, 77.625],
  ["M6", 164.944, 80.325],
  ["M6", 164.944, 83.025],
  ["M6", 164.944, 85.725],
  ["M6", 164.944, 88.425],
  ["M6", 164.944, 91.125],
  ["M6", 164.944, 93.825],
  ["M6", 164.944, 96.525],
  ["M6", 164.944, 99.225],
  ["M6", 164.944, 101.925],
  ["M6", 164.944, 104.625],
  ["M6", 164.944, 107.325],
  ["M6", 164.944, 110.025],
  ["M6", 164.944, 112.725],
  ["M6", 164.944, 115.425],
  ["M6", 175.184, 2.025],
  ["M6", 175.184, 4.725],
  ["M6", 175.184, 7.425],
  ["M6", 175.184, 10.125],
  ["M6", 175.184, 12.825],
  ["M6", 175.184, 15.525],
  ["M6", 175.184, 18.225],
  ["M6", 175.184, 20.925],
  ["M6", 175.184, 23.625],
  ["M6", 175.184, 26.325],
  ["M6", 175.184, 29.025],
  ["M6", 175.184, 31.725],
  ["M6", 175.184, 34.425],
  ["M6", 175.184, 37.125],
  ["M6", 175.184, 39.825],
  ["M6", 175.184, 42.525],
  ["M6", 175.184, 45.225],
  ["M6", 175.184, 47.925],
  ["M6", 175.184, 50.625],
  ["M6", 175.184, 53.325],
  ["M6", 175.184, 56.025],
  ["M6", 175.184, 58.725],
  ["M6", 175.184, 61.425],
  ["M6", 175.184, 64.125],
  ["M6", 175.184, 66.825],
  ["M6", 175.184, 69.525],
  ["M6", 175.184, 72.225],
  ["M6", 175.184, 74.925],
  ["M6", 175.184, 77.625],
  ["M6", 175.184, 80.325],
  ["M6", 175.184, 83.025],
  ["M6", 175.184, 85.725],
  ["M6", 175.184, 88.425],
  ["M6", 175.184, 91.125],
  ["M6", 175.184, 93.825],
  ["M6", 175.184, 96.525],
  ["M6", 175.184, 99.225],
  ["M6", 175.184, 101.925],
  ["M6", 175.184, 104.625],
  ["M6", 175.184, 107.325],
  ["M6", 175.184, 110.025],
  ["M6", 175.184, 112.725],
  ["M6", 175.184, 115.425],
]
sources.VSS = [
  ["M6", 1.104, 0.675],
  ["M6", 1.104, 3.375],
  ["M6", 1.104, 6.075],
  ["M6", 1.104, 8.775],
  ["M6", 1.104, 11.475],
  ["M6", 1.104, 14.175],
  ["M6", 1.104, 16.875],
  ["M6", 1.104, 19.575],
  ["M6", 1.104, 22.275],
  ["M6", 1.104, 24.975],
  ["M6", 1.104, 27.675],
  ["M6", 1.104, 30.375],
  ["M6", 1.104, 33.075],
  ["M6", 1.104, 35.775],
  ["M6", 1.104, 38.475],
  ["M6", 1.104, 41.175],
  ["M6", 1.104, 43.875],
  ["M6", 1.104, 46.575],
  ["M6", 1.104, 49.275],
  ["M6", 1.104, 51.975],
  ["M6", 1.104, 54.675],
  ["M6", 1.104, 57.375],
  ["M6", 1.104, 60.075],
  ["M6", 1.104, 62.775],
  ["M6", 1.104, 65.475],
  ["M6", 1.104, 68.175],
  ["M6", 1.104, 70.875],
  ["M6", 1.104, 73.575],
  ["M6", 1.104, 76.275],
  ["M6", 1.104, 78.975],
  ["M6", 1.104, 81.675],
  ["M6", 1.104, 84.375],
  ["M6", 1.104, 87.075],
  ["M6", 1.104, 89.775],
  ["M6", 1.104, 92.475],
  ["M6", 1.104, 95.175],
  ["M6", 1.104, 97.875],
  ["M6", 1.104, 100.575],
  ["M6", 1.104, 103.275],
  ["M6", 1.104, 105.975],
  ["M6", 1.104, 108.675],
  ["M6", 1.104, 111.375],
  ["M6", 1.104, 114.075],
  ["M6", 1.104, 116.775],
  ["M6", 11.344, 0.675],
  ["M6", 11.344, 3.375],
  ["M6", 11.344, 6.075],
  ["M6", 11.344, 8.775],
  ["M6", 11.344, 11.475],
  ["M6", 11.344, 14.175],
  ["M6", 11.344, 16.875],
  ["M6", 11.344, 19.575],
  ["M6", 11.344, 22.275],
  ["M6", 11.344, 24.975],
  ["M6", 11.344, 27.675],
  ["M6", 11.344, 30.375],
  ["M6", 11.344, 33.075],
  ["M6", 11.344, 35.775],
  ["M6", 11.344, 38.475],
  ["M6", 11.344, 41.175],
  ["M6", 11.344, 43.875],
  ["M6", 11.344, 46.575],
  ["M6", 11.344, 49.275],
  ["M6", 11.344, 51.975],
  ["M6", 11.344, 54.675],
  ["M6", 11.344, 57.375],
  ["M6", 11.344, 60.075],
  ["M6", 11.344, 62.775],
  ["M6", 11.344, 65.475],
  ["M6", 11.344, 68.175],
  ["M6", 11.344, 70.875],
  ["M6", 11.344, 73.575],
  ["M6", 11.344, 76.275],
  ["M6", 11.344, 78.975],
  ["M6", 11.344, 81.675],
  ["M6", 11.344, 84.375],
  ["M6", 11.344, 87.075],
  ["M6", 11.344, 89.775],
  ["M6", 11.344, 92.475],
  ["M6", 11.344, 95.175],
  ["M6", 11.344, 97.875],
  ["M6", 11.344, 100.575],
  ["M6", 11.344, 103.275],
  ["M6", 11.344, 105.975],
  ["M6", 11.344, 108.675],
  ["M6", 11.344, 111.375],
  ["M6", 11.344, 114.075],
  ["M6", 11.344, 116.775],
  ["M6", 21.584, 0.675],
  ["M6", 21.584, 3.375],
  ["M6", 21.584, 6.075],
  ["M6", 21.584, 8.775],
  ["M6", 21.584, 11.475],
  ["M6", 21.584, 14.175],
  ["M6", 21.584, 16.875],
  ["M6", 21.584, 19.575],
  ["M6", 21.584, 22.275],
  ["M6", 21.584, 24.975],
  ["M6", 21.584, 27.675],
  ["M6", 21.584, 30.375],
  ["M6", 21.584, 33.075],
  ["M6", 21.584, 35.775],
  ["M6", 21.584, 38.475],
  ["M6", 21.584, 41.175],
  ["M6", 21.584, 43.875],
  ["M6", 21.584, 46.575],
  ["M6", 21.584, 49.275],
  ["M6", 21.584, 51.975],
  ["M6", 21.584, 54.675],
  ["M6", 21.584, 57.375],
  ["M6", 21.584, 60.075],
  ["M6", 21.584, 62.775],
  ["M6", 21.584, 65.475],
  ["M6", 21.584, 68.175],
  ["M6", 21.584, 70.875],
  ["M6", 21.584, 73.575],
  ["M6", 21.584, 76.275],
  ["M6", 21.584, 78.975],
  ["M6", 21.584, 81.675],
  ["M6", 21.584, 84.375],
  ["M6", 21.584, 87.075],
  ["M6", 21.584, 89.775],
  ["M6", 21.584, 92.475],
  ["M6", 21.584, 95.175],
  ["M6", 21.584, 97.875],
  ["M6", 21.584, 100.575],
  ["M6", 21.584, 103.275],
  ["M6", 21.584, 105.975],
  ["M6", 21.584, 108.675],
  ["M6", 21.584, 111.375],
  ["M6", 21.584, 114.075],
  ["M6", 21.584, 116.775],
  ["M6", 31.824, 0.675],
  ["M6", 31.824, 3.375],
  ["M6", 31.824, 6.075],
  ["M6", 31.824, 8.775],
  ["M6", 31.824, 11.475],
  ["M6", 31.824, 14.175],
  ["M6", 31.824, 16.875],
  ["M6", 31.824, 19.575],
  ["M6", 31.824, 22.275],
  ["M6", 31.824, 24.975],
  ["M6", 31.824, 27.675],
  ["M6", 31.824, 30.375],
  ["M6", 31.824, 33.075],
  ["M6", 31.824, 35.775],
  ["M6", 31.824, 38.475],
  ["M6", 31.824, 41.175],
  ["M6", 31.824, 43.875],
  ["M6", 31.824, 46.575],
  ["M6", 31.824, 49.275],
  ["M6", 31.824, 51.975],
  ["M6", 31.824, 54.675],
  ["M6", 31.824, 57.375],
  ["M6", 31.824, 60.075],
  ["M6", 31.824, 62.775],
  ["M6", 31.824, 65.475],
  ["M6", 31.824, 68.175],
  ["M6", 31.824, 70.875],
  ["M6", 31.824, 73.575],
  ["M6", 31.824, 76.275],
  ["M6", 31.824, 78.975],
  ["M6", 31.824, 81.675],
  ["M6", 31.824, 84.375],
  ["M6", 31.824, 87.075],
  ["M6", 31.824, 89.775],
  ["M6", 31.824, 92.475],
  ["M6", 31.824, 95.175],
  ["M6", 31.824, 97.875],
  ["M6", 31.824, 100.575],
  ["M6", 31.824, 103.275],
  ["M6", 31.824, 105.975],
  ["M6", 31.824, 108.675],
  ["M6", 31.824, 111.375],
  ["M6", 31.824, 114.075],
  ["M6", 31.824, 116.775],
  ["M6", 42.064, 0.675],
  ["M6", 42.064, 3.375],
  ["M6", 42.064, 6.075],
  ["M6", 42.064, 8.775],
  ["M6", 42.064, 11.475],
  ["M6", 42.064, 14.175],
  ["M6", 42.064, 16.875],
  ["M6", 42.064, 19.575],
  ["M6", 42.064, 22.275],
  ["M6", 42.064, 24.975],
  ["M6", 42.064, 27.675],
  ["M6", 42.064, 30.375],
  ["M6", 42.064, 33.075],
  ["M6", 42.064, 35.775],
  ["M6", 42.064, 38.475],
  ["M6", 42.064, 41.175],
  ["M6", 42.064, 43.875],
  ["M6", 42.064, 46.575],
  ["M6", 42.064, 49.275],
  ["M6", 42.064, 51.975],
  ["M6", 42.064, 54.675],
  ["M6", 42.064, 57.375],
  ["M6", 42.064, 60.075],
  ["M6", 42.064, 62.775],
  ["M6", 42.064, 65.475],
  ["M6", 42.064, 68.175],
  ["M6", 42.064, 70.875],
  ["M6", 42.064, 73.575],
  ["M6", 42.064, 76.275],
  ["M6", 42.064, 78.975],
  ["M6", 42.064, 81.675],
  ["M6", 42.064, 84.375],
  ["M6", 42.064, 87.075],
  ["M6", 42.064, 89.775],
  ["M6", 42.064, 92.475],
  ["M6", 42.064, 95.175],
  ["M6", 42.064, 97.875],
  ["M6", 42.064, 100.575],
  ["M6", 42.064, 103.275],
  ["M6", 42.064, 105.975],
  ["M6", 42.064, 108.675],
  ["M6", 42.064, 111.375],
  ["M6", 42.064, 114.075],
  ["M6", 42.064, 116.775],
  ["M6", 52.304, 0.675],
  ["M6", 52.304, 3.375],
  ["M6", 52.304, 6.075],
  ["M6", 52.304, 8.775],
  ["M6", 52.304, 11.475],
  ["M6", 52.304, 14.175],
  ["M6", 52.304, 16.875],
  ["M6", 52.304, 19.575],
  ["M6", 52.304, 22.275],
  ["M6", 52.304, 24.975],
  ["M6", 52.304, 27.675],
  ["M6", 52.304, 30.375],
  ["M6", 52.304, 33.075],
  ["M6", 52.304, 35.775],
  ["M6", 52.304, 38.475],
  ["M6", 52.304, 41.175],
  ["M6", 52.304, 43.875],
  ["M6", 52.304, 46.575],
  ["M6", 52.304, 49.275],
  ["M6", 52.304, 51.975],
  ["M6", 52.304, 54.675],
  ["M6", 52.304, 57.375],
  ["M6", 52.304, 60.075],
  ["M6", 52.304, 62.775],
  ["M6", 52.304, 65.475],
  ["M6", 52.304, 68.175],
  ["M6", 52.304, 70.875],
  ["M6", 52.304, 73.575],
  ["M6", 52.304, 76.275],
  ["M6", 52.304, 78.975],
  ["M6", 52.304, 81.675],
  ["M6", 52.304, 84.375],
  ["M6", 52.304, 87.075],
  ["M6", 52.304, 89.775],
  ["M6", 52.304, 92.475],
  ["M6", 52.304, 95.175],
  ["M6", 52.304, 97.875],
  ["M6", 52.304, 100.575],
  ["M6", 52.304, 103.275],
  ["M6", 52.304, 105.975],
  ["M6", 52.304, 108.675],
  ["M6", 52.304, 111.375],
  ["M6", 52.304, 114.075],
  ["M6", 52.304, 116.775],
  ["M6", 62.544, 0.675],
  ["M6", 62.544, 3.375],
  ["M6", 62.544, 6.075],
  ["M6", 62.544, 8.775],
  ["M6", 62.544, 11.475],
  ["M6", 62.544, 14.175],
  ["M6", 62.544, 16.875],
  ["M6", 62.544, 19.575],
  ["M6", 62.544, 22.275],
  ["M6", 62.544, 24.975],
  ["M6", 62.544, 27.675],
  ["M6", 62.544, 30.375],
  ["M6", 62.544, 33.075],
  ["M6", 62.544, 35.775],
  ["M6", 62.544, 38.475],
  ["M6", 62.544, 41.175],
  ["M6", 62.544, 43.875],
  ["M6", 62.544, 46.575],
  ["M6", 62.544, 49.275],
  ["M6", 62.544, 51.975],
  ["M6", 62.544, 54.675],
  ["M6", 62.544, 57.375],
  ["M6", 62.544, 60.075],
  ["M6", 62.544, 62.775],
  ["M6", 62.544, 65.475],
  ["M6", 62.544, 68.175],
  ["M6", 62.544, 70.875],
  ["M6", 62.544, 73.575],
  ["M6", 62.544, 76.275],
  ["M6", 62.544, 78.975],
  ["M6", 62.544, 81.675],
  ["M6", 62.544, 84.375],
  ["M6", 62.544, 87.075],
  ["M6", 62.544, 89.775],
  ["M6", 62.544, 92.475],
  ["M6", 62.544, 95.175],
  ["M6", 62.544, 97.875],
  ["M6", 62.544, 100.575],
  ["M6", 62.544, 103.275],
  ["M6", 62.544, 105.975],
  ["M6", 62.544, 108.675],
  ["M6", 62.544, 111.375],
  ["M6", 62.544, 114.075],
  ["M6", 62.544, 116.775],
  ["M6", 72.784, 0.675],
  ["M6", 72.784, 3.375],
  ["M6", 72.784, 6.075],
  ["M6", 72.784, 8.775],
  ["M6", 72.784, 11.475],
  ["M6", 72.784, 14.175],
  ["M6", 72.784, 16.875],
  ["M6", 72.784, 19.575],
  ["M6", 72.784, 22.275],
  ["M6", 72.784, 24.975],
  ["M6", 72.784, 27.675],
  ["M6", 72.784, 30.375],
  ["M6", 72.784, 33.075],
  ["M6", 72.784, 35.775],
  ["M6", 72.784, 38.475],
  ["M6", 72.784, 41.175],
  ["M6", 72.784, 43.875],
  ["M6", 72.784, 46.575],
  ["M6", 72.784, 49.275],
  ["M6", 72.784, 51.975],
  ["M6", 72.784, 54.675],
  ["M6", 72.784, 57.375],
  ["M6", 72.784, 60.075],
  ["M6", 72.784, 62.775],
  ["M6", 72.784, 65.475],
  ["M6", 72.784, 68.175],
  ["M6", 72.784, 70.875],
  ["M6", 72.784, 73.575],
  ["M6", 72.784, 76.275],
  ["M6", 72.784, 78.975],
  ["M6", 72.784, 81.675],
  ["M6", 72.784, 84.375],
  ["M6", 72.784, 87.075],
  ["M6", 72.784, 89.775],
  ["M6", 72.784, 92.475],
  ["M6", 72.784, 95.175],
  ["M6", 72.784, 97.875],
  ["M6", 72.784, 100.575],
  ["M6", 72.784, 103.275],
  ["M6", 72.784, 105.975],
  ["M6", 72.784, 108.675],
  ["M6", 72.784, 111.375],
  ["M6", 72.784, 114.075],
  ["M6", 72.784, 116.775],
  ["M6", 83.024, 0.675],
  ["M6", 83.024, 3.375],
  ["M6", 83.024, 6.075],
  ["M6", 83.024, 8.775],
  ["M6", 83.024, 11.475],
  ["M6", 83.024, 14.175],
  ["M6", 83.024, 16.875],
  ["M6", 83.024, 19.575],
  ["M6", 83.024, 22.275],
  ["M6", 83.024, 24.975],
  ["M6", 83.024, 27.675],
  ["M6", 83.024, 30.375],
  ["M6", 83.024, 33.075],
  ["M6", 83.024, 35.775],
  ["M6", 83.024, 38.475],
  ["M6", 83.024, 41.175],
  ["M6", 83.024, 43.875],
  ["M6", 83.024, 46.575],
  ["M6", 83.024, 49.275],
  ["M6", 83.024, 51.975],
  ["M6", 83.024, 54.675],
  ["M6", 83.024, 57.375],
  ["M6", 83.024, 60.075],
  ["M6", 83.024, 62.775],
  ["M6", 83.024, 65.475],
  ["M6", 83.024, 68.175],
  ["M6", 83.024, 70.875],
  ["M6", 83.024, 73.575],
  ["M6", 83.024, 76.275],
  ["M6", 83.024, 78.975],
  ["M6", 83.024, 81.675],
  ["M6", 83.024, 84.375],
  ["M6", 83.024, 87.075],
  ["M6", 83.024, 89.775],
  ["M6", 83.024, 92.475],
  ["M6", 83.024, 95.175],
  ["M6", 83.024, 97.875],
  ["M6", 83.024, 100.575],
  ["M6", 83.024, 103.275],
  ["M6", 83.024, 105.975],
  ["M6", 83.024, 108.675],
  ["M6", 83.024, 111.375],
  ["M6", 83.024, 114.075],
  ["M6", 83.024, 116.775],
  ["M6", 93.264, 0.675],
  ["M6", 93.264, 3.375],
  ["M6", 93.264, 6.075],
  ["M6", 93.264, 8.775],
  ["M6", 93.264, 11.475],
  ["M6", 93.264, 14.175],
  ["M6", 93.264, 16.875],
  ["M6", 93.264, 19.575],
  ["M6", 93.264, 22.275],
  ["M6", 93.264, 24.975],
  ["M6", 93.264, 27.675],
  ["M6", 93.264, 30.375],
  ["M6", 93.264, 33.075],
  ["M6", 93.264, 35.775],
  ["M6", 93.264, 38.475],
  ["M6", 93.264, 41.175],
  ["M6", 93.264, 43.875],
  ["M6", 93.264, 46.575],
  ["M6", 93.264, 49.275],
  ["M6", 93.264, 51.975],
  ["M6", 93.264, 54.675],
  ["M6", 93.264, 57.375],
  ["M6", 93.264, 60.075],
  ["M6", 93.264, 62.775],
  ["M6", 93.264, 65.475],
  ["M6", 93.264, 68.175],
  ["M6", 93.264, 70.875],
  ["M6", 93.264, 73.575],
  ["M6", 93.264, 76.275],
  ["M6", 93.264, 78.975],
  ["M6", 93.264, 81.675],
  ["M6", 93.264, 84.375],
  ["M6", 93.264, 87.075],
  ["M6", 93.264, 89.775],
  ["M6", 93.264, 92.475],
  ["M6", 93.264, 95.175],
  ["M6", 93.264, 97.875],
  ["M6", 93.264, 100.575],
  ["M6", 93.264, 103.275],
  ["M6", 93.264, 105.975],
  ["M6", 93.264, 108.675],
  ["M6", 93.264, 111.375],
  ["M6", 93.264, 114.075],
  ["M6", 93.264, 116.775],
  ["M6", 103.504, 0.675],
  ["M6", 103.504, 3.375],
  ["M6", 103.504, 6.075],
  ["M6", 103.504, 8.775],
  ["M6", 103.504, 11.475],
  ["M6", 103.504, 14.175],
  ["M6", 103.504, 16.875],
  ["M6", 103.504, 19.575],
  ["M6", 103.504, 22.275],
  ["M6", 103.504, 24.975],
  ["M6", 103.504, 27.675],
  ["M6", 103.504, 30.375],
  ["M6", 103.504, 33.075],
  ["M6", 103.504, 35.775],
  ["M6", 103.504, 38.475],
  ["M6", 103.504, 41.175],
  ["M6", 103.504, 43.875],
  ["M6", 103.504, 46.575],
  ["M6", 103.504, 49.275],
  ["M6", 103.504, 51.975],
  ["M6", 103.504, 54.675],
  ["M6", 103.504, 57.375],
  ["M6", 103.504, 60.075],
  ["M6", 103.504, 62.775],
  ["M6", 103.504, 65.475],
  ["M6", 103.504, 68.175],
  ["M6", 103.504, 70.875],
  ["M6", 103.504, 73.575],
  ["M6", 103.504, 76.275],
  ["M6", 103.504, 78.975],
  ["M6", 103.504, 81.675],
  ["M6", 103.504, 84.375],
  ["M6", 103.504, 87.075],
  ["M6", 103.504, 89.775],
  ["M6", 103.504, 92.475],
  ["M6", 103.504, 95.175],
  ["M6", 103.504, 97.875],
  ["M6", 103.504, 100.575],
  ["M6", 103.504, 103.275],
  ["M6", 103.504, 105.975],
  ["M6", 103.504, 108.675],
  ["M6", 103.504, 111.375],
  ["M6", 103.504, 114.075],
  ["M6", 103.504, 116.775],
  ["M6", 113.744, 0.675],
  ["M6", 113.744, 3.375],
  ["M6", 113.744, 6.075],
  ["M6", 113.744, 8.775],
  ["M6", 113.744, 11.475],
  ["M6", 113.744, 14.175],
  ["M6", 113.744, 16.875],
  ["M6", 113.744, 19.575],
  ["M6", 113.744, 22.275],
  ["M6", 113.744, 24.975],
  ["M6", 113.744, 27.675],
  ["M6", 113.744, 30.375],
  ["M6", 113.744, 33.075],
  ["M6", 113.744, 35.775],
  ["M6", 113.744, 38.475],
  ["M6", 113.744, 41.175],
  ["M6", 113.744, 43.875],
  ["M6", 113.744, 46.575],
  ["M6", 113.744, 49.275],
  ["M6", 113.744, 51.975],
  ["M6", 113.744, 54.675],
  ["M6", 113.744, 57.375],
  ["M6", 113.744, 60.075],
  ["M6", 113.744, 62.775],
  ["M6", 113.744, 65.475],
  ["M6", 113.744, 68.175],
  ["M6", 113.744, 70.875],
  ["M6", 113.744, 73.575],
  ["M6", 113.744, 76.275],
  ["M6", 113.744, 78.975],
  ["M6", 113.744, 81.675],
  ["M6", 113.744, 84.375],
  ["M6", 113.744, 87.075],
  ["M6", 113.744, 89.775],
  ["M6", 113.744, 92.475],
  ["M6", 113.744, 95.175],
  ["M6", 113.744, 97.875],
  ["M6", 113.744, 100.575],
  ["M6", 113.744, 103.275],
  ["M6", 113.744, 105.975],
  ["M6", 113.744, 108.675],
  ["M6", 113.744, 111.375],
  ["M6", 113.744, 114.075],
  ["M6", 113.744, 116.775],
  ["M6", 123.984, 0.675],
  ["M6", 123.984, 3.375],
  ["M6", 123.984, 6.075],
  ["M6", 123.984, 8.775],
  ["M6", 123.984, 11.475],
  ["M6", 123.984, 14.175],
  ["M6", 123.984, 16.875],
  ["M6", 123.984, 19.575],
  ["M6", 123.984, 22.275],
  ["M6", 123.984, 24.975],
  ["M6", 123.984, 27.675],
  ["M6", 123.984, 30.375],
  ["M6", 123.984, 33.075],
  ["M6", 123.984, 35.775],
  ["M6", 123.984, 38.475],
  ["M6", 123.984, 41.175],
  ["M6", 123.984, 43.875],
  ["M6", 123.984, 46.575],
  ["M6", 123.984, 49.275],
  ["M6", 123.984, 51.975],
  ["M6", 123.984, 54.675],
  ["M6", 123.984, 57.375],
  ["M6", 123.984, 60.075],
  ["M6", 123.984, 62.775],
  ["M6", 123.984, 65.475],
  ["M6", 123.984, 68.175],
  ["M6", 123.984, 70.875],
  ["M6", 123.984, 73.575],
  ["M6", 123.984, 76.275],
  ["M6", 123.984, 78.975],
  ["M6", 123.984, 81.675],
  ["M6", 123.984, 84.375],
  ["M6", 123.984, 87.075],
  ["M6", 123.984, 89.775],
  ["M6", 123.984, 92.475],
  ["M6", 123.984, 95.175],
  ["M6", 123.984, 97.875],
  ["M6", 123.984, 100.575],
  ["M6", 123.984, 103.275],
  ["M6", 123.984, 105.975],
  ["M6", 123.984, 108.675],
  ["M6", 123.984, 111.375],
  ["M6", 123.984, 114.075],
  ["M6", 123.984, 116.775],
  ["M6", 134.224, 0.675],
  ["M6", 134.224, 3.375],
  ["M6", 134.224, 6.075],
  ["M6", 134.224, 8.775],
  ["M6", 134.224, 11.475],
  ["M6", 134.224, 14.175],
  ["M6", 134.224, 16.875],
  ["M6", 134.224, 19.575],
  ["M6", 134.224, 22.275],
  ["M6", 134.224, 24.975],
  ["M6", 134.224, 27.675],
  ["M6", 134.224, 30.375],
  ["M6", 134.224, 33.075],
  ["M6", 134.224, 35.775],
  ["M6", 134.224, 38.475],
  ["M6", 134.224, 41.175],
  ["M6", 134.224, 43.875],
  ["M6", 134.224, 46.575],
  ["M6", 134.224, 49.275],
  ["M6", 134.224, 51.975],
  ["M6", 134.224, 54.675],
  ["M6", 134.224, 57.375],
  ["M6", 134.224, 60.075],
  ["M6", 134.224, 62.775],
  ["M6", 134.224, 65.475],
  ["M6", 134.224, 68.175],
  ["M6", 134.224, 70.875],
  ["M6", 134.224, 73.575],
  ["M6", 134.224, 76.275],
  ["M6", 134.224, 78.975],
  ["M6", 134.224, 81.675],
  ["M6", 134.224, 84.375],
  ["M6", 134.224, 87.075],
  ["M6", 134.224, 89.775],
  ["M6", 134.224, 92.475],
  ["M6", 134.224, 95.175],
  ["M6", 134.224, 97.875],
  ["M6", 134.224, 100.575],
  ["M6", 134.224, 103.275],
  ["M6", 134.224, 105.975],
  ["M6", 134.224, 108.675],
  ["M6", 134.224, 111.375],
  ["M6", 134.224, 114.075],
  ["M6", 134.224, 116.775],
  ["M6", 144.464, 0.675],
  ["M6", 144.464, 3.375],
  ["M6", 144.464, 6.075],
  ["M6", 144.464, 8.775],
  ["M6", 144.464, 11.475],
  ["M6", 144.464, 14.175],
  ["M6", 144.464, 16.875],
  ["M6", 144.464, 19.575],
  ["M6", 144.464, 22.275],
  ["M6", 144.464, 24.975],
  ["M6", 144.464, 27.675],
  ["M6", 144.464, 30.375],
  ["M6", 144.464, 33.075],
  ["M6", 144.464, 35.775],
  ["M6", 144.464, 38.475],
  ["M6", 144.464, 41.175],
  ["M6", 144.464, 43.875],
  ["M6", 144.464, 46.575],
  ["M6", 144.464, 49.275],
  ["M6", 144.464, 51.975],
  ["M6", 144.464, 54.675],
  ["M6", 144.464, 57.375],
  ["M6", 144.464, 60.075],
  ["M6", 144.464, 62.775],
  ["M6", 144.464, 65.475],
  ["M6", 144.464, 68.175],
  ["M6", 144.464, 70.875],
  ["M6", 144.464, 73.575],
  ["M6", 144.464, 76.275],
  ["M6", 144.464, 78.975],
  ["M6", 144.464, 81.675],
  ["M6", 144.464, 84.375],
  ["M6", 144.464, 87.075],
  ["M6", 144.464, 89.775],
  ["M6", 144.464, 92.475],
  ["M6", 144.464, 95.175],
  ["M6", 144.464, 97.875],
  ["M6", 144.464, 100.575],
  ["M6", 144.464, 103.275],
  ["M6", 144.464, 105.975],
  ["M6", 144.464, 108.675],
  ["M6", 144.464, 111.375],
  ["M6", 144.464, 114.075],
  ["M6", 144.464, 116.775],
  ["M6", 154.704, 0.675],
  ["M6", 154.704, 3.375],
  ["M6", 154.704, 6.075],
  ["M6", 154.704, 8.775],
  ["M6", 154.704, 11.475],
  ["M6", 154.704, 14.175],
  ["M6", 154.704, 16.875],
  ["M6", 154.704, 19.575],
  ["M6", 154.704, 22.275],
  ["M6", 154.704, 24.975],
  ["M6", 154.704, 27.675],
  ["M6", 154.704, 30.375],
  ["M6", 154.704, 33.075],
  ["M6", 154.704, 35.775],
  ["M6", 154.704, 38.475],
  ["M6", 154.704, 41.175],
  ["M6", 154.704, 43.875],
  ["M6", 154.704, 46.575],
  ["M6", 154.704, 49.275],
  ["M6", 154.704, 51.975],
  ["M6", 154.704, 54.675],
  ["M6", 154.704, 57.375],
  ["M6", 154.704, 60.075],
  ["M6", 154.704, 62.775],
  ["M6", 154.704, 65.475],
  ["M6", 154.704, 68.175],
  ["M6", 154.704, 70.875],
  ["M6", 154.704, 73.575],
  ["M6", 154.704, 76.275],
  ["M6", 154.704, 78.975],
  ["M6", 154.704, 81.675],
  ["M6", 154.704, 84.375],
  ["M6", 154.704, 87.075],
  ["M6", 154.704, 89.775],
  ["M6", 154.704, 92.475],
  ["M6", 154.704, 95.175],
  ["M6", 154.704, 97.875],
  ["M6", 154.704, 100.575],
  ["M6", 154.704, 103.275],
  ["M6", 154.704, 105.975],
  ["M6", 154.704, 108.675],
  ["M6", 154.704, 111.375],
  ["M6", 154.704, 114.075],
  ["M6", 154.704, 116.775],
  ["M6", 164.944, 0.675],
  ["M6", 164.944, 3.375],
  ["M6", 164.944, 6.075],
  ["M6", 164.944, 8.775],
  ["M6", 164.944, 11.475],
  ["M6", 164.944, 14.175],
  ["M6", 164.944, 16.875],
  ["M6", 164.944, 19.575],
  ["M6", 164.944, 22.275],
  ["M6", 164.944, 24.975],
  ["M6", 164.944, 27.675],
  ["M6", 164.944, 30.375],
  ["M6", 164.944, 33.075],
  ["M6", 164.944, 35.775],
  ["M6", 164.944, 38.475],
  ["M6", 164.944, 41.175],
  ["M6", 164.944, 43.875],
  ["M6", 164.944, 46.575],
  ["M6", 164.944, 49.275],
  ["M6", 164.944, 51.975],
  ["M6", 164.944, 54.675],
  ["M6", 164.944, 57.375],
  ["M6", 164.944, 60.075],
  ["M6", 164.944, 62.775],
  ["M6", 164.944, 65.475],
  ["M6", 164.944, 68.175],
  ["M6", 164.944, 70.875],
  ["M6", 164.944, 73.575],
  ["M6", 164.944, 76.275],
  ["M6", 164.944, 78.975],
  ["M6", 164.944, 81.675],
  ["M6", 164.944, 84.375],
  ["M6", 164.944, 87.075],
  ["M6", 164.944, 89.775],
  ["M6", 164.944, 92.475],
  ["M6", 164.944, 95.175],
  ["M6", 164.944, 97.875],
  ["M6", 164.944, 100.575],
  ["M6", 164.944, 103.275],
  ["M6", 164.944, 105.975],
  ["M6", 164.944, 108.675],
  ["M6", 164.944, 111.375],
  ["M6", 164.944, 114.075],
  ["M6", 164.944, 116.775],
  ["M6", 175.184, 0.675],
  ["M6", 175.184, 3.375],
  ["M6", 175.184, 6.075],
  ["M6", 175.184, 8.775],
  ["M6", 175.184, 11.475],
  ["M6", 175.184, 14.175],
  ["M6", 175.184, 16.875],
  ["M6", 175.184, 19.575],
  ["M6", 175.184, 22.275],
  ["M6", 175.184, 24.975],
  ["M6", 175.184, 27.675],
  ["M6", 175.184, 30.375],
  ["M6", 175.184, 33.075],
  ["M6", 175.184, 35.775],
  ["M6", 175.184, 38.475],
  ["M6", 175.184, 41.175],
  ["M6", 175.184, 43.875],
  ["M6", 175.184, 46.575],
  ["M6", 175.184, 49.275],
  ["M6", 175.184, 51.975],
  ["M6", 175.184, 54.675],
  ["M6", 175.184, 57.375],
  ["M6", 175.184, 60.075],
  ["M6", 175.184, 62.775],
  ["M6", 175.184, 65.475],
  ["M6", 175.184, 68.175],
  ["M6", 175.184, 70.875],
  ["M6", 175.184, 73.575],
  ["M6", 175.184, 76.275],
  ["M6", 175.184, 78.975],
  ["M6", 175.184, 81.675],
  ["M6", 175.184, 84.375],
  ["M6", 175.184, 87.075],
  ["M6", 175.184, 89.775],
  ["M6", 175.184, 92.475],
  ["M6", 175.184, 95.175],
  ["M6", 175.184, 97.875],
  ["M6", 175.184, 100.575],
  ["M6", 175.184, 103.275],
  ["M6", 175.184, 105.975],
  ["M6", 175.184, 108.675],
  ["M6", 175.184, 111.375],
  ["M6", 175.184, 114.075],
  ["M6", 175.184, 116.775],
]
