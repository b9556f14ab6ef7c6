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
# Supply points
# -----------------------------------------------------------------------------
# The top's via stacks on the M6 pins: 17 columns 10.24 um apart, on every pin
# that a column crosses. Copied from the list that
# flow/attn_segment/power_grid.tcl writes (build/attn_segment/power_sources.toml).
[power]
sources.VDD = [
  ["M6", 6.224, 2.025],
  ["M6", 6.224, 4.725],
  ["M6", 6.224, 7.425],
  ["M6", 6.224, 10.125],
  ["M6", 6.224, 12.825],
  ["M6", 6.224, 15.525],
  ["M6", 6.224, 18.225],
  ["M6", 6.224, 20.925],
  ["M6", 6.224, 23.625],
  ["M6", 6.224, 26.325],
  ["M6", 6.224, 29.025],
  ["M6", 6.224, 31.725],
  ["M6", 6.224, 34.425],
  ["M6", 6.224, 37.125],
  ["M6", 6.224, 39.825],
  ["M6", 6.224, 42.525],
  ["M6", 6.224, 45.225],
  ["M6", 6.224, 47.925],
  ["M6", 6.224, 50.625],
  ["M6", 6.224, 53.325],
  ["M6", 6.224, 56.025],
  ["M6", 6.224, 58.725],
  ["M6", 6.224, 61.425],
  ["M6", 6.224, 64.125],
  ["M6", 6.224, 66.825],
  ["M6", 6.224, 69.525],
  ["M6", 6.224, 72.225],
  ["M6", 6.224, 74.925],
  ["M6", 6.224, 77.625],
  ["M6", 6.224, 80.325],
  ["M6", 6.224, 83.025],
  ["M6", 6.224, 85.725],
  ["M6", 6.224, 88.425],
  ["M6", 6.224, 91.125],
  ["M6", 6.224, 93.825],
  ["M6", 6.224, 96.525],
  ["M6", 6.224, 99.225],
  ["M6", 6.224, 101.925],
  ["M6", 6.224, 104.625],
  ["M6", 6.224, 107.325],
  ["M6", 6.224, 110.025],
  ["M6", 6.224, 112.725],
  ["M6", 6.224, 115.425],
  ["M6", 16.464, 2.025],
  ["M6", 16.464, 4.725],
  ["M6", 16.464, 7.425],
  ["M6", 16.464, 10.125],
  ["M6", 16.464, 12.825],
  ["M6", 16.464, 15.525],
  ["M6", 16.464, 18.225],
  ["M6", 16.464, 20.925],
  ["M6", 16.464, 23.625],
  ["M6", 16.464, 26.325],
  ["M6", 16.464, 29.025],
  ["M6", 16.464, 31.725],
  ["M6", 16.464, 34.425],
  ["M6", 16.464, 37.125],
  ["M6", 16.464, 39.825],
  ["M6", 16.464, 42.525],
  ["M6", 16.464, 45.225],
  ["M6", 16.464, 47.925],
  ["M6", 16.464, 50.625],
  ["M6", 16.464, 53.325],
  ["M6", 16.464, 56.025],
  ["M6", 16.464, 58.725],
  ["M6", 16.464, 61.425],
  ["M6", 16.464, 64.125],
  ["M6", 16.464, 66.825],
  ["M6", 16.464, 69.525],
  ["M6", 16.464, 72.225],
  ["M6", 16.464, 74.925],
  ["M6", 16.464, 77.625],
  ["M6", 16.464, 80.325],
  ["M6", 16.464, 83.025],
  ["M6", 16.464, 85.725],
  ["M6", 16.464, 88.425],
  ["M6", 16.464, 91.125],
  ["M6", 16.464, 93.825],
  ["M6", 16.464, 96.525],
  ["M6", 16.464, 99.225],
  ["M6", 16.464, 101.925],
  ["M6", 16.464, 104.625],
  ["M6", 16.464, 107.325],
  ["M6", 16.464, 110.025],
  ["M6", 16.464, 112.725],
  ["M6", 16.464, 115.425],
  ["M6", 26.704, 2.025],
  ["M6", 26.704, 4.725],
  ["M6", 26.704, 7.425],
  ["M6", 26.704, 10.125],
  ["M6", 26.704, 12.825],
  ["M6", 26.704, 15.525],
  ["M6", 26.704, 18.225],
  ["M6", 26.704, 20.925],
  ["M6", 26.704, 23.625],
  ["M6", 26.704, 26.325],
  ["M6", 26.704, 29.025],
  ["M6", 26.704, 31.725],
  ["M6", 26.704, 34.425],
  ["M6", 26.704, 37.125],
  ["M6", 26.704, 39.825],
  ["M6", 26.704, 42.525],
  ["M6", 26.704, 45.225],
  ["M6", 26.704, 47.925],
  ["M6", 26.704, 50.625],
  ["M6", 26.704, 53.325],
  ["M6", 26.704, 56.025],
  ["M6", 26.704, 58.725],
  ["M6", 26.704, 61.425],
  ["M6", 26.704, 64.125],
  ["M6", 26.704, 66.825],
  ["M6", 26.704, 69.525],
  ["M6", 26.704, 72.225],
  ["M6", 26.704, 74.925],
  ["M6", 26.704, 77.625],
  ["M6", 26.704, 80.325],
  ["M6", 26.704, 83.025],
  ["M6", 26.704, 85.725],
  ["M6", 26.704, 88.425],
  ["M6", 26.704, 91.125],
  ["M6", 26.704, 93.825],
  ["M6", 26.704, 96.525],
  ["M6", 26.704, 99.225],
  ["M6", 26.704, 101.925],
  ["M6", 26.704, 104.625],
  ["M6", 26.704, 107.325],
  ["M6", 26.704, 110.025],
  ["M6", 26.704, 112.725],
  ["M6", 26.704, 115.425],
  ["M6", 36.944, 2.025],
  ["M6", 36.944, 4.725],
  ["M6", 36.944, 7.425],
  ["M6", 36.944, 10.125],
  ["M6", 36.944, 12.825],
  ["M6", 36.944, 15.525],
  ["M6", 36.944, 18.225],
  ["M6", 36.944, 20.925],
  ["M6", 36.944, 23.625],
  ["M6", 36.944, 26.325],
  ["M6", 36.944, 29.025],
  ["M6", 36.944, 31.725],
  ["M6", 36.944, 34.425],
  ["M6", 36.944, 37.125],
  ["M6", 36.944, 39.825],
  ["M6", 36.944, 42.525],
  ["M6", 36.944, 45.225],
  ["M6", 36.944, 47.925],
  ["M6", 36.944, 50.625],
  ["M6", 36.944, 53.325],
  ["M6", 36.944, 56.025],
  ["M6", 36.944, 58.725],
  ["M6", 36.944, 61.425],
  ["M6", 36.944, 64.125],
  ["M6", 36.944, 66.825],
  ["M6", 36.944, 69.525],
  ["M6", 36.944, 72.225],
  ["M6", 36.944, 74.925],
  ["M6", 36.944, 77.625],
  ["M6", 36.944, 80.325],
  ["M6", 36.944, 83.025],
  ["M6", 36.944, 85.725],
  ["M6", 36.944, 88.425],
  ["M6", 36.944, 91.125],
  ["M6", 36.944, 93.825],
  ["M6", 36.944, 96.525],
  ["M6", 36.944, 99.225],
  ["M6", 36.944, 101.925],
  ["M6", 36.944, 104.625],
  ["M6", 36.944, 107.325],
  ["M6", 36.944, 110.025],
  ["M6", 36.944, 112.725],
  ["M6", 36.944, 115.425],
  ["M6", 47.184, 2.025],
  ["M6", 47.184, 4.725],
  ["M6", 47.184, 7.425],
  ["M6", 47.184, 10.125],
  ["M6", 47.184, 12.825],
  ["M6", 47.184, 15.525],
  ["M6", 47.184, 18.225],
  ["M6", 47.184, 20.925],
  ["M6", 47.184, 23.625],
  ["M6", 47.184, 26.325],
  ["M6", 47.184, 29.025],
  ["M6", 47.184, 31.725],
  ["M6", 47.184, 34.425],
  ["M6", 47.184, 37.125],
  ["M6", 47.184, 39.825],
  ["M6", 47.184, 42.525],
  ["M6", 47.184, 45.225],
  ["M6", 47.184, 47.925],
  ["M6", 47.184, 50.625],
  ["M6", 47.184, 53.325],
  ["M6", 47.184, 56.025],
  ["M6", 47.184, 58.725],
  ["M6", 47.184, 61.425],
  ["M6", 47.184, 64.125],
  ["M6", 47.184, 66.825],
  ["M6", 47.184, 69.525],
  ["M6", 47.184, 72.225],
  ["M6", 47.184, 74.925],
  ["M6", 47.184, 77.625],
  ["M6", 47.184, 80.325],
  ["M6", 47.184, 83.025],
  ["M6", 47.184, 85.725],
  ["M6", 47.184, 88.425],
  ["M6", 47.184, 91.125],
  ["M6", 47.184, 93.825],
  ["M6", 47.184, 96.525],
  ["M6", 47.184, 99.225],
  ["M6", 47.184, 101.925],
  ["M6", 47.184, 104.625],
  ["M6", 47.184, 107.325],
  ["M6", 47.184, 110.025],
  ["M6", 47.184, 112.725],
  ["M6", 47.184, 115.425],
  ["M6", 57.424, 2.025],
  ["M6", 57.424, 4.725],
  ["M6", 57.424, 7.425],
  ["M6", 57.424, 10.125],
  ["M6", 57.424, 12.825],
  ["M6", 57.424, 15.525],
  ["M6", 57.424, 18.225],
  ["M6", 57.424, 20.925],
  ["M6", 57.424, 23.625],
  ["M6", 57.424, 26.325],
  ["M6", 57.424, 29.025],
  ["M6", 57.424, 31.725],
  ["M6", 57.424, 34.425],
  ["M6", 57.424, 37.125],
  ["M6", 57.424, 39.825],
  ["M6", 57.424, 42.525],
  ["M6", 57.424, 45.225],
  ["M6", 57.424, 47.925],
  ["M6", 57.424, 50.625],
  ["M6", 57.424, 53.325],
  ["M6", 57.424, 56.025],
  ["M6", 57.424, 58.725],
  ["M6", 57.424, 61.425],
  ["M6", 57.424, 64.125],
  ["M6", 57.424, 66.825],
  ["M6", 57.424, 69.525],
  ["M6", 57.424, 72.225],
  ["M6", 57.424, 74.925],
  ["M6", 57.424, 77.625],
  ["M6", 57.424, 80.325],
  ["M6", 57.424, 83.025],
  ["M6", 57.424, 85.725],
  ["M6", 57.424, 88.425],
  ["M6", 57.424, 91.125],
  ["M6", 57.424, 93.825],
  ["M6", 57.424, 96.525],
  ["M6", 57.424, 99.225],
  ["M6", 57.424, 101.925],
  ["M6", 57.424, 104.625],
  ["M6", 57.424, 107.325],
  ["M6", 57.424, 110.025],
  ["M6", 57.424, 112.725],
  ["M6", 57.424, 115.425],
  ["M6", 67.664, 2.025],
  ["M6", 67.664, 4.725],
  ["M6", 67.664, 7.425],
  ["M6", 67.664, 10.125],
  ["M6", 67.664, 12.825],
  ["M6", 67.664, 15.525],
  ["M6", 67.664, 18.225],
  ["M6", 67.664, 20.925],
  ["M6", 67.664, 23.625],
  ["M6", 67.664, 26.325],
  ["M6", 67.664, 29.025],
  ["M6", 67.664, 31.725],
  ["M6", 67.664, 34.425],
  ["M6", 67.664, 37.125],
  ["M6", 67.664, 39.825],
  ["M6", 67.664, 42.525],
  ["M6", 67.664, 45.225],
  ["M6", 67.664, 47.925],
  ["M6", 67.664, 50.625],
  ["M6", 67.664, 53.325],
  ["M6", 67.664, 56.025],
  ["M6", 67.664, 58.725],
  ["M6", 67.664, 61.425],
  ["M6", 67.664, 64.125],
  ["M6", 67.664, 66.825],
  ["M6", 67.664, 69.525],
  ["M6", 67.664, 72.225],
  ["M6", 67.664, 74.925],
  ["M6", 67.664, 77.625],
  ["M6", 67.664, 80.325],
  ["M6", 67.664, 83.025],
  ["M6", 67.664, 85.725],
  ["M6", 67.664, 88.425],
  ["M6", 67.664, 91.125],
  ["M6", 67.664, 93.825],
  ["M6", 67.664, 96.525],
  ["M6", 67.664, 99.225],
  ["M6", 67.664, 101.925],
  ["M6", 67.664, 104.625],
  ["M6", 67.664, 107.325],
  ["M6", 67.664, 110.025],
  ["M6", 67.664, 112.725],
  ["M6", 67.664, 115.425],
  ["M6", 77.904, 2.025],
  ["M6", 77.904, 4.725],
  ["M6", 77.904, 7.425],
  ["M6", 77.904, 10.125],
  ["M6", 77.904, 12.825],
  ["M6", 77.904, 15.525],
  ["M6", 77.904, 18.225],
  ["M6", 77.904, 20.925],
  ["M6", 77.904, 23.625],
  ["M6", 77.904, 26.325],
  ["M6", 77.904, 29.025],
  ["M6", 77.904, 31.725],
  ["M6", 77.904, 34.425],
  ["M6", 77.904, 37.125],
  ["M6", 77.904, 39.825],
  ["M6", 77.904, 42.525],
  ["M6", 77.904, 45.225],
  ["M6", 77.904, 47.925],
  ["M6", 77.904, 50.625],
  ["M6", 77.904, 53.325],
  ["M6", 77.904, 56.025],
  ["M6", 77.904, 58.725],
  ["M6", 77.904, 61.425],
  ["M6", 77.904, 64.125],
  ["M6", 77.904, 66.825],
  ["M6", 77.904, 69.525],
  ["M6", 77.904, 72.225],
  ["M6", 77.904, 74.925],
  ["M6", 77.904, 77.625],
  ["M6", 77.904, 80.325],
  ["M6", 77.904, 83.025],
  ["M6", 77.904, 85.725],
  ["M6", 77.904, 88.425],
  ["M6", 77.904, 91.125],
  ["M6", 77.904, 93.825],
  ["M6", 77.904, 96.525],
  ["M6", 77.904, 99.225],
  ["M6", 77.904, 101.925],
  ["M6", 77.904, 104.625],
  ["M6", 77.904, 107.325],
  ["M6", 77.904, 110.025],
  ["M6", 77.904, 112.725],
  ["M6", 77.904, 115.425],
  ["M6", 88.144, 2.025],
  ["M6", 88.144, 4.725],
  ["M6", 88.144, 7.425],
  ["M6", 88.144, 10.125],
  ["M6", 88.144, 12.825],
  ["M6", 88.144, 15.525],
  ["M6", 88.144, 18.225],
  ["M6", 88.144, 20.925],
  ["M6", 88.144, 23.625],
  ["M6", 88.144, 26.325],
  ["M6", 88.144, 29.025],
  ["M6", 88.144, 31.725],
  ["M6", 88.144, 34.425],
  ["M6", 88.144, 37.125],
  ["M6", 88.144, 39.825],
  ["M6", 88.144, 42.525],
  ["M6", 88.144, 45.225],
  ["M6", 88.144, 47.925],
  ["M6", 88.144, 50.625],
  ["M6", 88.144, 53.325],
  ["M6", 88.144, 56.025],
  ["M6", 88.144, 58.725],
  ["M6", 88.144, 61.425],
  ["M6", 88.144, 64.125],
  ["M6", 88.144, 66.825],
  ["M6", 88.144, 69.525],
  ["M6", 88.144, 72.225],
  ["M6", 88.144, 74.925],
  ["M6", 88.144, 77.625],
  ["M6", 88.144, 80.325],
  ["M6", 88.144, 83.025],
  ["M6", 88.144, 85.725],
  ["M6", 88.144, 88.425],
  ["M6", 88.144, 91.125],
  ["M6", 88.144, 93.825],
  ["M6", 88.144, 96.525],
  ["M6", 88.144, 99.225],
  ["M6", 88.144, 101.925],
  ["M6", 88.144, 104.625],
  ["M6", 88.144, 107.325],
  ["M6", 88.144, 110.025],
  ["M6", 88.144, 112.725],
  ["M6", 88.144, 115.425],
  ["M6", 98.384, 2.025],
  ["M6", 98.384, 4.725],
  ["M6", 98.384, 7.425],
  ["M6", 98.384, 10.125],
  ["M6", 98.384, 12.825],
  ["M6", 98.384, 15.525],
  ["M6", 98.384, 18.225],
  ["M6", 98.384, 20.925],
  ["M6", 98.384, 23.625],
  ["M6", 98.384, 26.325],
  ["M6", 98.384, 29.025],
  ["M6", 98.384, 31.725],
  ["M6", 98.384, 34.425],
  ["M6", 98.384, 37.125],
  ["M6", 98.384, 39.825],
  ["M6", 98.384, 42.525],
  ["M6", 98.384, 45.225],
  ["M6", 98.384, 47.925],
  ["M6", 98.384, 50.625],
  ["M6", 98.384, 53.325],
  ["M6", 98.384, 56.025],
  ["M6", 98.384, 58.725],
  ["M6", 98.384, 61.425],
  ["M6", 98.384, 64.125],
  ["M6", 98.384, 66.825],
  ["M6", 98.384, 69.525],
  ["M6", 98.384, 72.225],
  ["M6", 98.384, 74.925],
  ["M6", 98.384, 77.625],
  ["M6", 98.384, 80.325],
  ["M6", 98.384, 83.025],
  ["M6", 98.384, 85.725],
  ["M6", 98.384, 88.425],
  ["M6", 98.384, 91.125],
  ["M6", 98.384, 93.825],
  ["M6", 98.384, 96.525],
  ["M6", 98.384, 99.225],
  ["M6", 98.384, 101.925],
  ["M6", 98.384, 104.625],
  ["M6", 98.384, 107.325],
  ["M6", 98.384, 110.025],
  ["M6", 98.384, 112.725],
  ["M6", 98.384, 115.425],
  ["M6", 108.624, 2.025],
  ["M6", 108.624, 4.725],
  ["M6", 108.624, 7.425],
  ["M6", 108.624, 10.125],
  ["M6", 108.624, 12.825],
  ["M6", 108.624, 15.525],
  ["M6", 108.624, 18.225],
  ["M6", 108.624, 20.925],
  ["M6", 108.624, 23.625],
  ["M6", 108.624, 26.325],
  ["M6", 108.624, 29.025],
  ["M6", 108.624, 31.725],
  ["M6", 108.624, 34.425],
  ["M6", 108.624, 37.125],
  ["M6", 108.624, 39.825],
  ["M6", 108.624, 42.525],
  ["M6", 108.624, 45.225],
  ["M6", 108.624, 47.925],
  ["M6", 108.624, 50.625],
  ["M6", 108.624, 53.325],
  ["M6", 108.624, 56.025],
  ["M6", 108.624, 58.725],
  ["M6", 108.624, 61.425],
  ["M6", 108.624, 64.125],
  ["M6", 108.624, 66.825],
  ["M6", 108.624, 69.525],
  ["M6", 108.624, 72.225],
  ["M6", 108.624, 74.925],
  ["M6", 108.624, 77.625],
  ["M6", 108.624, 80.325],
  ["M6", 108.624, 83.025],
  ["M6", 108.624, 85.725],
  ["M6", 108.624, 88.425],
  ["M6", 108.624, 91.125],
  ["M6", 108.624, 93.825],
  ["M6", 108.624, 96.525],
  ["M6", 108.624, 99.225],
  ["M6", 108.624, 101.925],
  ["M6", 108.624, 104.625],
  ["M6", 108.624, 107.325],
  ["M6", 108.624, 110.025],
  ["M6", 108.624, 112.725],
  ["M6", 108.624, 115.425],
  ["M6", 118.864, 2.025],
  ["M6", 118.864, 4.725],
  ["M6", 118.864, 7.425],
  ["M6", 118.864, 10.125],
  ["M6", 118.864, 12.825],
  ["M6", 118.864, 15.525],
  ["M6", 118.864, 18.225],
  ["M6", 118.864, 20.925],
  ["M6", 118.864, 23.625],
  ["M6", 118.864, 26.325],
  ["M6", 118.864, 29.025],
  ["M6", 118.864, 31.725],
  ["M6", 118.864, 34.425],
  ["M6", 118.864, 37.125],
  ["M6", 118.864, 39.825],
  ["M6", 118.864, 42.525],
  ["M6", 118.864, 45.225],
  ["M6", 118.864, 47.925],
  ["M6", 118.864, 50.625],
  ["M6", 118.864, 53.325],
  ["M6", 118.864, 56.025],
  ["M6", 118.864, 58.725],
  ["M6", 118.864, 61.425],
  ["M6", 118.864, 64.125],
  ["M6", 118.864, 66.825],
  ["M6", 118.864, 69.525],
  ["M6", 118.864, 72.225],
  ["M6", 118.864, 74.925],
  ["M6", 118.864, 77.625],
  ["M6", 118.864, 80.325],
  ["M6", 118.864, 83.025],
  ["M6", 118.864, 85.725],
  ["M6", 118.864, 88.425],
  ["M6", 118.864, 91.125],
  ["M6", 118.864, 93.825],
  ["M6", 118.864, 96.525],
  ["M6", 118.864, 99.225],
  ["M6", 118.864, 101.925],
  ["M6", 118.864, 104.625],
  ["M6", 118.864, 107.325],
  ["M6", 118.864, 110.025],
  ["M6", 118.864, 112.725],
  ["M6", 118.864, 115.425],
  ["M6", 129.104, 2.025],
  ["M6", 129.104, 4.725],
  ["M6", 129.104, 7.425],
  ["M6", 129.104, 10.125],
  ["M6", 129.104, 12.825],
  ["M6", 129.104, 15.525],
  ["M6", 129.104, 18.225],
  ["M6", 129.104, 20.925],
  ["M6", 129.104, 23.625],
  ["M6", 129.104, 26.325],
  ["M6", 129.104, 29.025],
  ["M6", 129.104, 31.725],
  ["M6", 129.104, 34.425],
  ["M6", 129.104, 37.125],
  ["M6", 129.104, 39.825],
  ["M6", 129.104, 42.525],
  ["M6", 129.104, 45.225],
  ["M6", 129.104, 47.925],
  ["M6", 129.104, 50.625],
  ["M6", 129.104, 53.325],
  ["M6", 129.104, 56.025],
  ["M6", 129.104, 58.725],
  ["M6", 129.104, 61.425],
  ["M6", 129.104, 64.125],
  ["M6", 129.104, 66.825],
  ["M6", 129.104, 69.525],
  ["M6", 129.104, 72.225],
  ["M6", 129.104, 74.925],
  ["M6", 129.104, 77.625],
  ["M6", 129.104, 80.325],
  ["M6", 129.104, 83.025],
  ["M6", 129.104, 85.725],
  ["M6", 129.104, 88.425],
  ["M6", 129.104, 91.125],
  ["M6", 129.104, 93.825],
  ["M6", 129.104, 96.525],
  ["M6", 129.104, 99.225],
  ["M6", 129.104, 101.925],
  ["M6", 129.104, 104.625],
  ["M6", 129.104, 107.325],
  ["M6", 129.104, 110.025],
  ["M6", 129.104, 112.725],
  ["M6", 129.104, 115.425],
  ["M6", 139.344, 2.025],
  ["M6", 139.344, 4.725],
  ["M6", 139.344, 7.425],
  ["M6", 139.344, 10.125],
  ["M6", 139.344, 12.825],
  ["M6", 139.344, 15.525],
  ["M6", 139.344, 18.225],
  ["M6", 139.344, 20.925],
  ["M6", 139.344, 23.625],
  ["M6", 139.344, 26.325],
  ["M6", 139.344, 29.025],
  ["M6", 139.344, 31.725],
  ["M6", 139.344, 34.425],
  ["M6", 139.344, 37.125],
  ["M6", 139.344, 39.825],
  ["M6", 139.344, 42.525],
  ["M6", 139.344, 45.225],
  ["M6", 139.344, 47.925],
  ["M6", 139.344, 50.625],
  ["M6", 139.344, 53.325],
  ["M6", 139.344, 56.025],
  ["M6", 139.344, 58.725],
  ["M6", 139.344, 61.425],
  ["M6", 139.344, 64.125],
  ["M6", 139.344, 66.825],
  ["M6", 139.344, 69.525],
  ["M6", 139.344, 72.225],
  ["M6", 139.344, 74.925],
  ["M6", 139.344, 77.625],
  ["M6", 139.344, 80.325],
  ["M6", 139.344, 83.025],
  ["M6", 139.344, 85.725],
  ["M6", 139.344, 88.425],
  ["M6", 139.344, 91.125],
  ["M6", 139.344, 93.825],
  ["M6", 139.344, 96.525],
  ["M6", 139.344, 99.225],
  ["M6", 139.344, 101.925],
  ["M6", 139.344, 104.625],
  ["M6", 139.344, 107.325],
  ["M6", 139.344, 110.025],
  ["M6", 139.344, 112.725],
  ["M6", 139.344, 115.425],
  ["M6", 149.584, 2.025],
  ["M6", 149.584, 4.725],
  ["M6", 149.584, 7.425],
  ["M6", 149.584, 10.125],
  ["M6", 149.584, 12.825],
  ["M6", 149.584, 15.525],
  ["M6", 149.584, 18.225],
  ["M6", 149.584, 20.925],
  ["M6", 149.584, 23.625],
  ["M6", 149.584, 26.325],
  ["M6", 149.584, 29.025],
  ["M6", 149.584, 31.725],
  ["M6", 149.584, 34.425],
  ["M6", 149.584, 37.125],
  ["M6", 149.584, 39.825],
  ["M6", 149.584, 42.525],
  ["M6", 149.584, 45.225],
  ["M6", 149.584, 47.925],
  ["M6", 149.584, 50.625],
  ["M6", 149.584, 53.325],
  ["M6", 149.584, 56.025],
  ["M6", 149.584, 58.725],
  ["M6", 149.584, 61.425],
  ["M6", 149.584, 64.125],
  ["M6", 149.584, 66.825],
  ["M6", 149.584, 69.525],
  ["M6", 149.584, 72.225],
  ["M6", 149.584, 74.925],
  ["M6", 149.584, 77.625],
  ["M6", 149.584, 80.325],
  ["M6", 149.584, 83.025],
  ["M6", 149.584, 85.725],
  ["M6", 149.584, 88.425],
  ["M6", 149.584, 91.125],
  ["M6", 149.584, 93.825],
  ["M6", 149.584, 96.525],
  ["M6", 149.584, 99.225],
  ["M6", 149.584, 101.925],
  ["M6", 149.584, 104.625],
  ["M6", 149.584, 107.325],
  ["M6", 149.584, 110.025],
  ["M6", 149.584, 112.725],
  ["M6", 149.584, 115.425],
  ["M6", 159.824, 2.025],
  ["M6", 159.824, 4.725],
  ["M6", 159.824, 7.425],
  ["M6", 159.824, 10.125],
  ["M6", 159.824, 12.825],
  ["M6", 159.824, 15.525],
  ["M6", 159.824, 18.225],
  ["M6", 159.824, 20.925],
  ["M6", 159.824, 23.625],
  ["M6", 159.824, 26.325],
  ["M6", 159.824, 29.025],
  ["M6", 159.824, 31.725],
  ["M6", 159.824, 34.425],
  ["M6", 159.824, 37.125],
  ["M6", 159.824, 39.825],
  ["M6", 159.824, 42.525],
  ["M6", 159.824, 45.225],
  ["M6", 159.824, 47.925],
  ["M6", 159.824, 50.625],
  ["M6", 159.824, 53.325],
  ["M6", 159.824, 56.025],
  ["M6", 159.824, 58.725],
  ["M6", 159.824, 61.425],
  ["M6", 159.824, 64.125],
  ["M6", 159.824, 66.825],
  ["M6", 159.824, 69.525],
  ["M6", 159.824, 72.225],
  ["M6", 159.824, 74.925],
  ["M6", 159.824, 77.625],
  ["M6", 159.824, 80.325],
  ["M6", 159.824, 83.025],
  ["M6", 159.824, 85.725],
  ["M6", 159.824, 88.425],
  ["M6", 159.824, 91.125],
  ["M6", 159.824, 93.825],
  ["M6", 159.824, 96.525],
  ["M6", 159.824, 99.225],
  ["M6", 159.824, 101.925],
  ["M6", 159.824, 104.625],
  ["M6", 159.824, 107.325],
  ["M6", 159.824, 110.025],
  ["M6", 159.824, 112.725],
  ["M6", 159.824, 115.425],
  ["M6", 170.064, 2.025],
  ["M6", 170.064, 4.725],
  ["M6", 170.064, 7.425],
  ["M6", 170.064, 10.125],
  ["M6", 170.064, 12.825],
  ["M6", 170.064, 15.525],
  ["M6", 170.064, 18.225],
  ["M6", 170.064, 20.925],
  ["M6", 170.064, 23.625],
  ["M6", 170.064, 26.325],
  ["M6", 170.064, 29.025],
  ["M6", 170.064, 31.725],
  ["M6", 170.064, 34.425],
  ["M6", 170.064, 37.125],
  ["M6", 170.064, 39.825],
  ["M6", 170.064, 42.525],
  ["M6", 170.064, 45.225],
  ["M6", 170.064, 47.925],
  ["M6", 170.064, 50.625],
  ["M6", 170.064, 53.325],
  ["M6", 170.064, 56.025],
  ["M6", 170.064, 58.725],
  ["M6", 170.064, 61.425],
  ["M6", 170.064, 64.125],
  ["M6", 170.064, 66.825],
  ["M6", 170.064, 69.525],
  ["M6", 170.064, 72.225],
  ["M6", 170.064, 74.925],
  ["M6", 170.064, 77.625],
  ["M6", 170.064, 80.325],
  ["M6", 170.064, 83.025],
  ["M6", 170.064, 85.725],
  ["M6", 170.064, 88.425],
  ["M6", 170.064, 91.125],
  ["M6", 170.064, 93.825],
  ["M6", 170.064, 96.525],
  ["M6", 170.064, 99.225],
  ["M6", 170.064, 101.925],
  ["M6", 170.064, 104.625],
  ["M6", 170.064, 107.325],
  ["M6", 170.064, 110.025],
  ["M6", 170.064, 112.725],
  ["M6", 170.064, 115.425],
]
sources.VSS = [
  ["M6", 6.224, 0.675],
  ["M6", 6.224, 3.375],
  ["M6", 6.224, 6.075],
  ["M6", 6.224, 8.775],
  ["M6", 6.224, 11.475],
  ["M6", 6.224, 14.175],
  ["M6", 6.224, 16.875],
  ["M6", 6.224, 19.575],
  ["M6", 6.224, 22.275],
  ["M6", 6.224, 24.975],
  ["M6", 6.224, 27.675],
  ["M6", 6.224, 30.375],
  ["M6", 6.224, 33.075],
  ["M6", 6.224, 35.775],
  ["M6", 6.224, 38.475],
  ["M6", 6.224, 41.175],
  ["M6", 6.224, 43.875],
  ["M6", 6.224, 46.575],
  ["M6", 6.224, 49.275],
  ["M6", 6.224, 51.975],
  ["M6", 6.224, 54.675],
  ["M6", 6.224, 57.375],
  ["M6", 6.224, 60.075],
  ["M6", 6.224, 62.775],
  ["M6", 6.224, 65.475],
  ["M6", 6.224, 68.175],
  ["M6", 6.224, 70.875],
  ["M6", 6.224, 73.575],
  ["M6", 6.224, 76.275],
  ["M6", 6.224, 78.975],
  ["M6", 6.224, 81.675],
  ["M6", 6.224, 84.375],
  ["M6", 6.224, 87.075],
  ["M6", 6.224, 89.775],
  ["M6", 6.224, 92.475],
  ["M6", 6.224, 95.175],
  ["M6", 6.224, 97.875],
  ["M6", 6.224, 100.575],
  ["M6", 6.224, 103.275],
  ["M6", 6.224, 105.975],
  ["M6", 6.224, 108.675],
  ["M6", 6.224, 111.375],
  ["M6", 6.224, 114.075],
  ["M6", 6.224, 116.775],
  ["M6", 16.464, 0.675],
  ["M6", 16.464, 3.375],
  ["M6", 16.464, 6.075],
  ["M6", 16.464, 8.775],
  ["M6", 16.464, 11.475],
  ["M6", 16.464, 14.175],
  ["M6", 16.464, 16.875],
  ["M6", 16.464, 19.575],
  ["M6", 16.464, 22.275],
  ["M6", 16.464, 24.975],
  ["M6", 16.464, 27.675],
  ["M6", 16.464, 30.375],
  ["M6", 16.464, 33.075],
  ["M6", 16.464, 35.775],
  ["M6", 16.464, 38.475],
  ["M6", 16.464, 41.175],
  ["M6", 16.464, 43.875],
  ["M6", 16.464, 46.575],
  ["M6", 16.464, 49.275],
  ["M6", 16.464, 51.975],
  ["M6", 16.464, 54.675],
  ["M6", 16.464, 57.375],
  ["M6", 16.464, 60.075],
  ["M6", 16.464, 62.775],
  ["M6", 16.464, 65.475],
  ["M6", 16.464, 68.175],
  ["M6", 16.464, 70.875],
  ["M6", 16.464, 73.575],
  ["M6", 16.464, 76.275],
  ["M6", 16.464, 78.975],
  ["M6", 16.464, 81.675],
  ["M6", 16.464, 84.375],
  ["M6", 16.464, 87.075],
  ["M6", 16.464, 89.775],
  ["M6", 16.464, 92.475],
  ["M6", 16.464, 95.175],
  ["M6", 16.464, 97.875],
  ["M6", 16.464, 100.575],
  ["M6", 16.464, 103.275],
  ["M6", 16.464, 105.975],
  ["M6", 16.464, 108.675],
  ["M6", 16.464, 111.375],
  ["M6", 16.464, 114.075],
  ["M6", 16.464, 116.775],
  ["M6", 26.704, 0.675],
  ["M6", 26.704, 3.375],
  ["M6", 26.704, 6.075],
  ["M6", 26.704, 8.775],
  ["M6", 26.704, 11.475],
  ["M6", 26.704, 14.175],
  ["M6", 26.704, 16.875],
  ["M6", 26.704, 19.575],
  ["M6", 26.704, 22.275],
  ["M6", 26.704, 24.975],
  ["M6", 26.704, 27.675],
  ["M6", 26.704, 30.375],
  ["M6", 26.704, 33.075],
  ["M6", 26.704, 35.775],
  ["M6", 26.704, 38.475],
  ["M6", 26.704, 41.175],
  ["M6", 26.704, 43.875],
  ["M6", 26.704, 46.575],
  ["M6", 26.704, 49.275],
  ["M6", 26.704, 51.975],
  ["M6", 26.704, 54.675],
  ["M6", 26.704, 57.375],
  ["M6", 26.704, 60.075],
  ["M6", 26.704, 62.775],
  ["M6", 26.704, 65.475],
  ["M6", 26.704, 68.175],
  ["M6", 26.704, 70.875],
  ["M6", 26.704, 73.575],
  ["M6", 26.704, 76.275],
  ["M6", 26.704, 78.975],
  ["M6", 26.704, 81.675],
  ["M6", 26.704, 84.375],
  ["M6", 26.704, 87.075],
  ["M6", 26.704, 89.775],
  ["M6", 26.704, 92.475],
  ["M6", 26.704, 95.175],
  ["M6", 26.704, 97.875],
  ["M6", 26.704, 100.575],
  ["M6", 26.704, 103.275],
  ["M6", 26.704, 105.975],
  ["M6", 26.704, 108.675],
  ["M6", 26.704, 111.375],
  ["M6", 26.704, 114.075],
  ["M6", 26.704, 116.775],
  ["M6", 36.944, 0.675],
  ["M6", 36.944, 3.375],
  ["M6", 36.944, 6.075],
  ["M6", 36.944, 8.775],
  ["M6", 36.944, 11.475],
  ["M6", 36.944, 14.175],
  ["M6", 36.944, 16.875],
  ["M6", 36.944, 19.575],
  ["M6", 36.944, 22.275],
  ["M6", 36.944, 24.975],
  ["M6", 36.944, 27.675],
  ["M6", 36.944, 30.375],
  ["M6", 36.944, 33.075],
  ["M6", 36.944, 35.775],
  ["M6", 36.944, 38.475],
  ["M6", 36.944, 41.175],
  ["M6", 36.944, 43.875],
  ["M6", 36.944, 46.575],
  ["M6", 36.944, 49.275],
  ["M6", 36.944, 51.975],
  ["M6", 36.944, 54.675],
  ["M6", 36.944, 57.375],
  ["M6", 36.944, 60.075],
  ["M6", 36.944, 62.775],
  ["M6", 36.944, 65.475],
  ["M6", 36.944, 68.175],
  ["M6", 36.944, 70.875],
  ["M6", 36.944, 73.575],
  ["M6", 36.944, 76.275],
  ["M6", 36.944, 78.975],
  ["M6", 36.944, 81.675],
  ["M6", 36.944, 84.375],
  ["M6", 36.944, 87.075],
  ["M6", 36.944, 89.775],
  ["M6", 36.944, 92.475],
  ["M6", 36.944, 95.175],
  ["M6", 36.944, 97.875],
  ["M6", 36.944, 100.575],
  ["M6", 36.944, 103.275],
  ["M6", 36.944, 105.975],
  ["M6", 36.944, 108.675],
  ["M6", 36.944, 111.375],
  ["M6", 36.944, 114.075],
  ["M6", 36.944, 116.775],
  ["M6", 47.184, 0.675],
  ["M6", 47.184, 3.375],
  ["M6", 47.184, 6.075],
  ["M6", 47.184, 8.775],
  ["M6", 47.184, 11.475],
  ["M6", 47.184, 14.175],
  ["M6", 47.184, 16.875],
  ["M6", 47.184, 19.575],
  ["M6", 47.184, 22.275],
  ["M6", 47.184, 24.975],
  ["M6", 47.184, 27.675],
  ["M6", 47.184, 30.375],
  ["M6", 47.184, 33.075],
  ["M6", 47.184, 35.775],
  ["M6", 47.184, 38.475],
  ["M6", 47.184, 41.175],
  ["M6", 47.184, 43.875],
  ["M6", 47.184, 46.575],
  ["M6", 47.184, 49.275],
  ["M6", 47.184, 51.975],
  ["M6", 47.184, 54.675],
  ["M6", 47.184, 57.375],
  ["M6", 47.184, 60.075],
  ["M6", 47.184, 62.775],
  ["M6", 47.184, 65.475],
  ["M6", 47.184, 68.175],
  ["M6", 47.184, 70.875],
  ["M6", 47.184, 73.575],
  ["M6", 47.184, 76.275],
  ["M6", 47.184, 78.975],
  ["M6", 47.184, 81.675],
  ["M6", 47.184, 84.375],
  ["M6", 47.184, 87.075],
  ["M6", 47.184, 89.775],
  ["M6", 47.184, 92.475],
  ["M6", 47.184, 95.175],
  ["M6", 47.184, 97.875],
  ["M6", 47.184, 100.575],
  ["M6", 47.184, 103.275],
  ["M6", 47.184, 105.975],
  ["M6", 47.184, 108.675],
  ["M6", 47.184, 111.375],
  ["M6", 47.184, 114.075],
  ["M6", 47.184, 116.775],
  ["M6", 57.424, 0.675],
  ["M6", 57.424, 3.375],
  ["M6", 57.424, 6.075],
  ["M6", 57.424, 8.775],
  ["M6", 57.424, 11.475],
  ["M6", 57.424, 14.175],
  ["M6", 57.424, 16.875],
  ["M6", 57.424, 19.575],
  ["M6", 57.424, 22.275],
  ["M6", 57.424, 24.975],
  ["M6", 57.424, 27.675],
  ["M6", 57.424, 30.375],
  ["M6", 57.424, 33.075],
  ["M6", 57.424, 35.775],
  ["M6", 57.424, 38.475],
  ["M6", 57.424, 41.175],
  ["M6", 57.424, 43.875],
  ["M6", 57.424, 46.575],
  ["M6", 57.424, 49.275],
  ["M6", 57.424, 51.975],
  ["M6", 57.424, 54.675],
  ["M6", 57.424, 57.375],
  ["M6", 57.424, 60.075],
  ["M6", 57.424, 62.775],
  ["M6", 57.424, 65.475],
  ["M6", 57.424, 68.175],
  ["M6", 57.424, 70.875],
  ["M6", 57.424, 73.575],
  ["M6", 57.424, 76.275],
  ["M6", 57.424, 78.975],
  ["M6", 57.424, 81.675],
  ["M6", 57.424, 84.375],
  ["M6", 57.424, 87.075],
  ["M6", 57.424, 89.775],
  ["M6", 57.424, 92.475],
  ["M6", 57.424, 95.175],
  ["M6", 57.424, 97.875],
  ["M6", 57.424, 100.575],
  ["M6", 57.424, 103.275],
  ["M6", 57.424, 105.975],
  ["M6", 57.424, 108.675],
  ["M6", 57.424, 111.375],
  ["M6", 57.424, 114.075],
  ["M6", 57.424, 116.775],
  ["M6", 67.664, 0.675],
  ["M6", 67.664, 3.375],
  ["M6", 67.664, 6.075],
  ["M6", 67.664, 8.775],
  ["M6", 67.664, 11.475],
  ["M6", 67.664, 14.175],
  ["M6", 67.664, 16.875],
  ["M6", 67.664, 19.575],
  ["M6", 67.664, 22.275],
  ["M6", 67.664, 24.975],
  ["M6", 67.664, 27.675],
  ["M6", 67.664, 30.375],
  ["M6", 67.664, 33.075],
  ["M6", 67.664, 35.775],
  ["M6", 67.664, 38.475],
  ["M6", 67.664, 41.175],
  ["M6", 67.664, 43.875],
  ["M6", 67.664, 46.575],
  ["M6", 67.664, 49.275],
  ["M6", 67.664, 51.975],
  ["M6", 67.664, 54.675],
  ["M6", 67.664, 57.375],
  ["M6", 67.664, 60.075],
  ["M6", 67.664, 62.775],
  ["M6", 67.664, 65.475],
  ["M6", 67.664, 68.175],
  ["M6", 67.664, 70.875],
  ["M6", 67.664, 73.575],
  ["M6", 67.664, 76.275],
  ["M6", 67.664, 78.975],
  ["M6", 67.664, 81.675],
  ["M6", 67.664, 84.375],
  ["M6", 67.664, 87.075],
  ["M6", 67.664, 89.775],
  ["M6", 67.664, 92.475],
  ["M6", 67.664, 95.175],
  ["M6", 67.664, 97.875],
  ["M6", 67.664, 100.575],
  ["M6", 67.664, 103.275],
  ["M6", 67.664, 105.975],
  ["M6", 67.664, 108.675],
  ["M6", 67.664, 111.375],
  ["M6", 67.664, 114.075],
  ["M6", 67.664, 116.775],
  ["M6", 77.904, 0.675],
  ["M6", 77.904, 3.375],
  ["M6", 77.904, 6.075],
  ["M6", 77.904, 8.775],
  ["M6", 77.904, 11.475],
  ["M6", 77.904, 14.175],
  ["M6", 77.904, 16.875],
  ["M6", 77.904, 19.575],
  ["M6", 77.904, 22.275],
  ["M6", 77.904, 24.975],
  ["M6", 77.904, 27.675],
  ["M6", 77.904, 30.375],
  ["M6", 77.904, 33.075],
  ["M6", 77.904, 35.775],
  ["M6", 77.904, 38.475],
  ["M6", 77.904, 41.175],
  ["M6", 77.904, 43.875],
  ["M6", 77.904, 46.575],
  ["M6", 77.904, 49.275],
  ["M6", 77.904, 51.975],
  ["M6", 77.904, 54.675],
  ["M6", 77.904, 57.375],
  ["M6", 77.904, 60.075],
  ["M6", 77.904, 62.775],
  ["M6", 77.904, 65.475],
  ["M6", 77.904, 68.175],
  ["M6", 77.904, 70.875],
  ["M6", 77.904, 73.575],
  ["M6", 77.904, 76.275],
  ["M6", 77.904, 78.975],
  ["M6", 77.904, 81.675],
  ["M6", 77.904, 84.375],
  ["M6", 77.904, 87.075],
  ["M6", 77.904, 89.775],
  ["M6", 77.904, 92.475],
  ["M6", 77.904, 95.175],
  ["M6", 77.904, 97.875],
  ["M6", 77.904, 100.575],
  ["M6", 77.904, 103.275],
  ["M6", 77.904, 105.975],
  ["M6", 77.904, 108.675],
  ["M6", 77.904, 111.375],
  ["M6", 77.904, 114.075],
  ["M6", 77.904, 116.775],
  ["M6", 88.144, 0.675],
  ["M6", 88.144, 3.375],
  ["M6", 88.144, 6.075],
  ["M6", 88.144, 8.775],
  ["M6", 88.144, 11.475],
  ["M6", 88.144, 14.175],
  ["M6", 88.144, 16.875],
  ["M6", 88.144, 19.575],
  ["M6", 88.144, 22.275],
  ["M6", 88.144, 24.975],
  ["M6", 88.144, 27.675],
  ["M6", 88.144, 30.375],
  ["M6", 88.144, 33.075],
  ["M6", 88.144, 35.775],
  ["M6", 88.144, 38.475],
  ["M6", 88.144, 41.175],
  ["M6", 88.144, 43.875],
  ["M6", 88.144, 46.575],
  ["M6", 88.144, 49.275],
  ["M6", 88.144, 51.975],
  ["M6", 88.144, 54.675],
  ["M6", 88.144, 57.375],
  ["M6", 88.144, 60.075],
  ["M6", 88.144, 62.775],
  ["M6", 88.144, 65.475],
  ["M6", 88.144, 68.175],
  ["M6", 88.144, 70.875],
  ["M6", 88.144, 73.575],
  ["M6", 88.144, 76.275],
  ["M6", 88.144, 78.975],
  ["M6", 88.144, 81.675],
  ["M6", 88.144, 84.375],
  ["M6", 88.144, 87.075],
  ["M6", 88.144, 89.775],
  ["M6", 88.144, 92.475],
  ["M6", 88.144, 95.175],
  ["M6", 88.144, 97.875],
  ["M6", 88.144, 100.575],
  ["M6", 88.144, 103.275],
  ["M6", 88.144, 105.975],
  ["M6", 88.144, 108.675],
  ["M6", 88.144, 111.375],
  ["M6", 88.144, 114.075],
  ["M6", 88.144, 116.775],
  ["M6", 98.384, 0.675],
  ["M6", 98.384, 3.375],
  ["M6", 98.384, 6.075],
  ["M6", 98.384, 8.775],
  ["M6", 98.384, 11.475],
  ["M6", 98.384, 14.175],
  ["M6", 98.384, 16.875],
  ["M6", 98.384, 19.575],
  ["M6", 98.384, 22.275],
  ["M6", 98.384, 24.975],
  ["M6", 98.384, 27.675],
  ["M6", 98.384, 30.375],
  ["M6", 98.384, 33.075],
  ["M6", 98.384, 35.775],
  ["M6", 98.384, 38.475],
  ["M6", 98.384, 41.175],
  ["M6", 98.384, 43.875],
  ["M6", 98.384, 46.575],
  ["M6", 98.384, 49.275],
  ["M6", 98.384, 51.975],
  ["M6", 98.384, 54.675],
  ["M6", 98.384, 57.375],
  ["M6", 98.384, 60.075],
  ["M6", 98.384, 62.775],
  ["M6", 98.384, 65.475],
  ["M6", 98.384, 68.175],
  ["M6", 98.384, 70.875],
  ["M6", 98.384, 73.575],
  ["M6", 98.384, 76.275],
  ["M6", 98.384, 78.975],
  ["M6", 98.384, 81.675],
  ["M6", 98.384, 84.375],
  ["M6", 98.384, 87.075],
  ["M6", 98.384, 89.775],
  ["M6", 98.384, 92.475],
  ["M6", 98.384, 95.175],
  ["M6", 98.384, 97.875],
  ["M6", 98.384, 100.575],
  ["M6", 98.384, 103.275],
  ["M6", 98.384, 105.975],
  ["M6", 98.384, 108.675],
  ["M6", 98.384, 111.375],
  ["M6", 98.384, 114.075],
  ["M6", 98.384, 116.775],
  ["M6", 108.624, 0.675],
  ["M6", 108.624, 3.375],
  ["M6", 108.624, 6.075],
  ["M6", 108.624, 8.775],
  ["M6", 108.624, 11.475],
  ["M6", 108.624, 14.175],
  ["M6", 108.624, 16.875],
  ["M6", 108.624, 19.575],
  ["M6", 108.624, 22.275],
  ["M6", 108.624, 24.975],
  ["M6", 108.624, 27.675],
  ["M6", 108.624, 30.375],
  ["M6", 108.624, 33.075],
  ["M6", 108.624, 35.775],
  ["M6", 108.624, 38.475],
  ["M6", 108.624, 41.175],
  ["M6", 108.624, 43.875],
  ["M6", 108.624, 46.575],
  ["M6", 108.624, 49.275],
  ["M6", 108.624, 51.975],
  ["M6", 108.624, 54.675],
  ["M6", 108.624, 57.375],
  ["M6", 108.624, 60.075],
  ["M6", 108.624, 62.775],
  ["M6", 108.624, 65.475],
  ["M6", 108.624, 68.175],
  ["M6", 108.624, 70.875],
  ["M6", 108.624, 73.575],
  ["M6", 108.624, 76.275],
  ["M6", 108.624, 78.975],
  ["M6", 108.624, 81.675],
  ["M6", 108.624, 84.375],
  ["M6", 108.624, 87.075],
  ["M6", 108.624, 89.775],
  ["M6", 108.624, 92.475],
  ["M6", 108.624, 95.175],
  ["M6", 108.624, 97.875],
  ["M6", 108.624, 100.575],
  ["M6", 108.624, 103.275],
  ["M6", 108.624, 105.975],
  ["M6", 108.624, 108.675],
  ["M6", 108.624, 111.375],
  ["M6", 108.624, 114.075],
  ["M6", 108.624, 116.775],
  ["M6", 118.864, 0.675],
  ["M6", 118.864, 3.375],
  ["M6", 118.864, 6.075],
  ["M6", 118.864, 8.775],
  ["M6", 118.864, 11.475],
  ["M6", 118.864, 14.175],
  ["M6", 118.864, 16.875],
  ["M6", 118.864, 19.575],
  ["M6", 118.864, 22.275],
  ["M6", 118.864, 24.975],
  ["M6", 118.864, 27.675],
  ["M6", 118.864, 30.375],
  ["M6", 118.864, 33.075],
  ["M6", 118.864, 35.775],
  ["M6", 118.864, 38.475],
  ["M6", 118.864, 41.175],
  ["M6", 118.864, 43.875],
  ["M6", 118.864, 46.575],
  ["M6", 118.864, 49.275],
  ["M6", 118.864, 51.975],
  ["M6", 118.864, 54.675],
  ["M6", 118.864, 57.375],
  ["M6", 118.864, 60.075],
  ["M6", 118.864, 62.775],
  ["M6", 118.864, 65.475],
  ["M6", 118.864, 68.175],
  ["M6", 118.864, 70.875],
  ["M6", 118.864, 73.575],
  ["M6", 118.864, 76.275],
  ["M6", 118.864, 78.975],
  ["M6", 118.864, 81.675],
  ["M6", 118.864, 84.375],
  ["M6", 118.864, 87.075],
  ["M6", 118.864, 89.775],
  ["M6", 118.864, 92.475],
  ["M6", 118.864, 95.175],
  ["M6", 118.864, 97.875],
  ["M6", 118.864, 100.575],
  ["M6", 118.864, 103.275],
  ["M6", 118.864, 105.975],
  ["M6", 118.864, 108.675],
  ["M6", 118.864, 111.375],
  ["M6", 118.864, 114.075],
  ["M6", 118.864, 116.775],
  ["M6", 129.104, 0.675],
  ["M6", 129.104, 3.375],
  ["M6", 129.104, 6.075],
  ["M6", 129.104, 8.775],
  ["M6", 129.104, 11.475],
  ["M6", 129.104, 14.175],
  ["M6", 129.104, 16.875],
  ["M6", 129.104, 19.575],
  ["M6", 129.104, 22.275],
  ["M6", 129.104, 24.975],
  ["M6", 129.104, 27.675],
  ["M6", 129.104, 30.375],
  ["M6", 129.104, 33.075],
  ["M6", 129.104, 35.775],
  ["M6", 129.104, 38.475],
  ["M6", 129.104, 41.175],
  ["M6", 129.104, 43.875],
  ["M6", 129.104, 46.575],
  ["M6", 129.104, 49.275],
  ["M6", 129.104, 51.975],
  ["M6", 129.104, 54.675],
  ["M6", 129.104, 57.375],
  ["M6", 129.104, 60.075],
  ["M6", 129.104, 62.775],
  ["M6", 129.104, 65.475],
  ["M6", 129.104, 68.175],
  ["M6", 129.104, 70.875],
  ["M6", 129.104, 73.575],
  ["M6", 129.104, 76.275],
  ["M6", 129.104, 78.975],
  ["M6", 129.104, 81.675],
  ["M6", 129.104, 84.375],
  ["M6", 129.104, 87.075],
  ["M6", 129.104, 89.775],
  ["M6", 129.104, 92.475],
  ["M6", 129.104, 95.175],
  ["M6", 129.104, 97.875],
  ["M6", 129.104, 100.575],
  ["M6", 129.104, 103.275],
  ["M6", 129.104, 105.975],
  ["M6", 129.104, 108.675],
  ["M6", 129.104, 111.375],
  ["M6", 129.104, 114.075],
  ["M6", 129.104, 116.775],
  ["M6", 139.344, 0.675],
  ["M6", 139.344, 3.375],
  ["M6", 139.344, 6.075],
  ["M6", 139.344, 8.775],
  ["M6", 139.344, 11.475],
  ["M6", 139.344, 14.175],
  ["M6", 139.344, 16.875],
  ["M6", 139.344, 19.575],
  ["M6", 139.344, 22.275],
  ["M6", 139.344, 24.975],
  ["M6", 139.344, 27.675],
  ["M6", 139.344, 30.375],
  ["M6", 139.344, 33.075],
  ["M6", 139.344, 35.775],
  ["M6", 139.344, 38.475],
  ["M6", 139.344, 41.175],
  ["M6", 139.344, 43.875],
  ["M6", 139.344, 46.575],
  ["M6", 139.344, 49.275],
  ["M6", 139.344, 51.975],
  ["M6", 139.344, 54.675],
  ["M6", 139.344, 57.375],
  ["M6", 139.344, 60.075],
  ["M6", 139.344, 62.775],
  ["M6", 139.344, 65.475],
  ["M6", 139.344, 68.175],
  ["M6", 139.344, 70.875],
  ["M6", 139.344, 73.575],
  ["M6", 139.344, 76.275],
  ["M6", 139.344, 78.975],
  ["M6", 139.344, 81.675],
  ["M6", 139.344, 84.375],
  ["M6", 139.344, 87.075],
  ["M6", 139.344, 89.775],
  ["M6", 139.344, 92.475],
  ["M6", 139.344, 95.175],
  ["M6", 139.344, 97.875],
  ["M6", 139.344, 100.575],
  ["M6", 139.344, 103.275],
  ["M6", 139.344, 105.975],
  ["M6", 139.344, 108.675],
  ["M6", 139.344, 111.375],
  ["M6", 139.344, 114.075],
  ["M6", 139.344, 116.775],
  ["M6", 149.584, 0.675],
  ["M6", 149.584, 3.375],
  ["M6", 149.584, 6.075],
  ["M6", 149.584, 8.775],
  ["M6", 149.584, 11.475],
  ["M6", 149.584, 14.175],
  ["M6", 149.584, 16.875],
  ["M6", 149.584, 19.575],
  ["M6", 149.584, 22.275],
  ["M6", 149.584, 24.975],
  ["M6", 149.584, 27.675],
  ["M6", 149.584, 30.375],
  ["M6", 149.584, 33.075],
  ["M6", 149.584, 35.775],
  ["M6", 149.584, 38.475],
  ["M6", 149.584, 41.175],
  ["M6", 149.584, 43.875],
  ["M6", 149.584, 46.575],
  ["M6", 149.584, 49.275],
  ["M6", 149.584, 51.975],
  ["M6", 149.584, 54.675],
  ["M6", 149.584, 57.375],
  ["M6", 149.584, 60.075],
  ["M6", 149.584, 62.775],
  ["M6", 149.584, 65.475],
  ["M6", 149.584, 68.175],
  ["M6", 149.584, 70.875],
  ["M6", 149.584, 73.575],
  ["M6", 149.584, 76.275],
  ["M6", 149.584, 78.975],
  ["M6", 149.584, 81.675],
  ["M6", 149.584, 84.375],
  ["M6", 149.584, 87.075],
  ["M6", 149.584, 89.775],
  ["M6", 149.584, 92.475],
  ["M6", 149.584, 95.175],
  ["M6", 149.584, 97.875],
  ["M6", 149.584, 100.575],
  ["M6", 149.584, 103.275],
  ["M6", 149.584, 105.975],
  ["M6", 149.584, 108.675],
  ["M6", 149.584, 111.375],
  ["M6", 149.584, 114.075],
  ["M6", 149.584, 116.775],
  ["M6", 159.824, 0.675],
  ["M6", 159.824, 3.375],
  ["M6", 159.824, 6.075],
  ["M6", 159.824, 8.775],
  ["M6", 159.824, 11.475],
  ["M6", 159.824, 14.175],
  ["M6", 159.824, 16.875],
  ["M6", 159.824, 19.575],
  ["M6", 159.824, 22.275],
  ["M6", 159.824, 24.975],
  ["M6", 159.824, 27.675],
  ["M6", 159.824, 30.375],
  ["M6", 159.824, 33.075],
  ["M6", 159.824, 35.775],
  ["M6", 159.824, 38.475],
  ["M6", 159.824, 41.175],
  ["M6", 159.824, 43.875],
  ["M6", 159.824, 46.575],
  ["M6", 159.824, 49.275],
  ["M6", 159.824, 51.975],
  ["M6", 159.824, 54.675],
  ["M6", 159.824, 57.375],
  ["M6", 159.824, 60.075],
  ["M6", 159.824, 62.775],
  ["M6", 159.824, 65.475],
  ["M6", 159.824, 68.175],
  ["M6", 159.824, 70.875],
  ["M6", 159.824, 73.575],
  ["M6", 159.824, 76.275],
  ["M6", 159.824, 78.975],
  ["M6", 159.824, 81.675],
  ["M6", 159.824, 84.375],
  ["M6", 159.824, 87.075],
  ["M6", 159.824, 89.775],
  ["M6", 159.824, 92.475],
  ["M6", 159.824, 95.175],
  ["M6", 159.824, 97.875],
  ["M6", 159.824, 100.575],
  ["M6", 159.824, 103.275],
  ["M6", 159.824, 105.975],
  ["M6", 159.824, 108.675],
  ["M6", 159.824, 111.375],
  ["M6", 159.824, 114.075],
  ["M6", 159.824, 116.775],
  ["M6", 170.064, 0.675],
  ["M6", 170.064, 3.375],
  ["M6", 170.064, 6.075],
  ["M6", 170.064, 8.775],
  ["M6", 170.064, 11.475],
  ["M6", 170.064, 14.175],
  ["M6", 170.064, 16.875],
  ["M6", 170.064, 19.575],
  ["M6", 170.064, 22.275],
  ["M6", 170.064, 24.975],
  ["M6", 170.064, 27.675],
  ["M6", 170.064, 30.375],
  ["M6", 170.064, 33.075],
  ["M6", 170.064, 35.775],
  ["M6", 170.064, 38.475],
  ["M6", 170.064, 41.175],
  ["M6", 170.064, 43.875],
  ["M6", 170.064, 46.575],
  ["M6", 170.064, 49.275],
  ["M6", 170.064, 51.975],
  ["M6", 170.064, 54.675],
  ["M6", 170.064, 57.375],
  ["M6", 170.064, 60.075],
  ["M6", 170.064, 62.775],
  ["M6", 170.064, 65.475],
  ["M6", 170.064, 68.175],
  ["M6", 170.064, 70.875],
  ["M6", 170.064, 73.575],
  ["M6", 170.064, 76.275],
  ["M6", 170.064, 78.975],
  ["M6", 170.064, 81.675],
  ["M6", 170.064, 84.375],
  ["M6", 170.064, 87.075],
  ["M6", 170.064, 89.775],
  ["M6", 170.064, 92.475],
  ["M6", 170.064, 95.175],
  ["M6", 170.064, 97.875],
  ["M6", 170.064, 100.575],
  ["M6", 170.064, 103.275],
  ["M6", 170.064, 105.975],
  ["M6", 170.064, 108.675],
  ["M6", 170.064, 111.375],
  ["M6", 170.064, 114.075],
  ["M6", 170.064, 116.775],
]
