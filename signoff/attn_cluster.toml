# =============================================================================
# attn_cluster.toml : cluster top sign-off configuration
# =============================================================================
include = "signoff/attn_cluster.limits.toml"
design = "design.json"

[files]
synth = "build/attn_cluster/1_synth.v"
def = "build/attn_cluster/12_final.def"
gds = "build/attn_cluster/attn_cluster.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/attn_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_cluster.shift.sdc"]

# -----------------------------------------------------------------------------
# Ports without a locked budget
# -----------------------------------------------------------------------------
# Resets and scan ports are not named in the specification's functional
# budgets; they are bounded pin to pin in the constraints.
[[timing.port]]
name = ["rst_n", "presetn", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# -----------------------------------------------------------------------------
# Macros and the hardened partition
# -----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/views/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "attn_segment"
lef = "build/attn_segment/attn_segment.lef"
gds = "build/attn_segment/attn_segment.gds"
report = "build/signoff/attn_segment/report.json"
lib = { slow = "build/attn_segment/attn_segment_ss.lib", typical = "build/attn_segment/attn_segment_tt.lib", fast = "build/attn_segment/attn_segment_ff.lib" }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after global placement"

# -----------------------------------------------------------------------------
# Clock crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from = ["idle_status", "u_apb.bist_request", "u_apb.commit_request", "u_bist_start.bist_acknowledge", "u_bist_start.bist_active", "u_bist_start.bist_done_status", "u_commit.commit_acknowledge", "u_error_events.event_request", "u_apb.event_acknowledge", "u_loader.tile_valid"]
reason = "status levels and the requests and acknowledges of the four-phase handshakes, the error events' among them, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_running_sync.stage1"]
reason = "the APB reset's assertion clears the APB reset synchronizer at once, and the core samples its state through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_apb_sync.stage2"]
reason = "the synchronized APB reset reaches the core only through the two-stage synchronizer u_apb_running_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.commit_data"]
reason = "configuration held static from the commit request to its acknowledge, and the core loads it on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
to = ["u_apb.fail_q"]
reason = "the fail flags are static while MBIST done is high, and the APB side takes them on the rise of its synchronized done"

[[crossing]]
scheme = "qualified"
from = ["u_bist_start.bist_refused"]
to = ["u_apb.apb_pslverr", "u_apb.error_flags"]
reason = "the refusal changes only while the MBIST start acknowledge is low or at the edge where it rises, and holds while the acknowledge is high, and the APB side reads it only once it sees the synchronized acknowledge"

# -----------------------------------------------------------------------------
# Release 1.3 recovery goals
# -----------------------------------------------------------------------------
# Set from the recovery plan (physical design document, section 14) before
# its first layout run. Cells the flow adds to the top's synthesis: at most
# 6,600 besides its 192 spare cells (release 1.2: 12,752).
[[goal]]
figure = "flow_cells"
value = "placed_cells - synth_cells"
max = 6792

# Release 1.4 (physical design document, section 15): a die no larger than
# release 1.3's 357.696 x 284.754 um (101,855.4 um2; release 1.2: 103,576.3).
[[goal]]
figure = "die_area_um2"
max = 101855.4

# -----------------------------------------------------------------------------
# Bumps
# -----------------------------------------------------------------------------
# Feed points at each crossing of a net's M8 and M9 straps under its 16 um
# pads, on the 50 um checkerboard; copied from the list that
# flow/attn_cluster/power_grid.tcl writes (build/attn_cluster/power_sources.toml).
[power]
sources.VDD = [
  ["M9", 21.000, 34.701],
  ["M9", 21.000, 37.401],
  ["M9", 21.000, 40.101],
  ["M9", 21.000, 42.801],
  ["M9", 21.000, 45.501],
  ["M9", 21.000, 48.201],
  ["M9", 29.000, 34.701],
  ["M9", 29.000, 37.401],
  ["M9", 29.000, 40.101],
  ["M9", 29.000, 42.801],
  ["M9", 29.000, 45.501],
  ["M9", 29.000, 48.201],
  ["M9", 125.000, 34.701],
  ["M9", 125.000, 37.401],
  ["M9", 125.000, 40.101],
  ["M9", 125.000, 42.801],
  ["M9", 125.000, 45.501],
  ["M9", 125.000, 48.201],
  ["M9", 133.000, 34.701],
  ["M9", 133.000, 37.401],
  ["M9", 133.000, 40.101],
  ["M9", 133.000, 42.801],
  ["M9", 133.000, 45.501],
  ["M9", 133.000, 48.201],
  ["M9", 221.000, 34.701],
  ["M9", 221.000, 37.401],
  ["M9", 221.000, 40.101],
  ["M9", 221.000, 42.801],
  ["M9", 221.000, 45.501],
  ["M9", 221.000, 48.201],
  ["M9", 229.000, 34.701],
  ["M9", 229.000, 37.401],
  ["M9", 229.000, 40.101],
  ["M9", 229.000, 42.801],
  ["M9", 229.000, 45.501],
  ["M9", 229.000, 48.201],
  ["M9", 325.000, 34.701],
  ["M9", 325.000, 37.401],
  ["M9", 325.000, 40.101],
  ["M9", 325.000, 42.801],
  ["M9", 325.000, 45.501],
  ["M9", 325.000, 48.201],
  ["M9", 333.000, 34.701],
  ["M9", 333.000, 37.401],
  ["M9", 333.000, 40.101],
  ["M9", 333.000, 42.801],
  ["M9", 333.000, 45.501],
  ["M9", 333.000, 48.201],
  ["M9", 77.000, 83.301],
  ["M9", 77.000, 86.001],
  ["M9", 77.000, 88.701],
  ["M9", 77.000, 91.401],
  ["M9", 77.000, 94.101],
  ["M9", 77.000, 96.801],
  ["M9", 85.000, 83.301],
  ["M9", 85.000, 86.001],
  ["M9", 85.000, 88.701],
  ["M9", 85.000, 91.401],
  ["M9", 85.000, 94.101],
  ["M9", 85.000, 96.801],
  ["M9", 173.000, 83.301],
  ["M9", 173.000, 86.001],
  ["M9", 173.000, 88.701],
  ["M9", 173.000, 91.401],
  ["M9", 173.000, 94.101],
  ["M9", 173.000, 96.801],
  ["M9", 181.000, 83.301],
  ["M9", 181.000, 86.001],
  ["M9", 181.000, 88.701],
  ["M9", 181.000, 91.401],
  ["M9", 181.000, 94.101],
  ["M9", 181.000, 96.801],
  ["M9", 277.000, 83.301],
  ["M9", 277.000, 86.001],
  ["M9", 277.000, 88.701],
  ["M9", 277.000, 91.401],
  ["M9", 277.000, 94.101],
  ["M9", 277.000, 96.801],
  ["M9", 285.000, 83.301],
  ["M9", 285.000, 86.001],
  ["M9", 285.000, 88.701],
  ["M9", 285.000, 91.401],
  ["M9", 285.000, 94.101],
  ["M9", 285.000, 96.801],
  ["M9", 21.000, 138.564],
  ["M9", 21.000, 143.964],
  ["M9", 29.000, 138.564],
  ["M9", 29.000, 143.964],
  ["M9", 125.000, 138.564],
  ["M9", 125.000, 143.964],
  ["M9", 133.000, 138.564],
  ["M9", 133.000, 143.964],
  ["M9", 221.000, 138.564],
  ["M9", 221.000, 143.964],
  ["M9", 229.000, 138.564],
  ["M9", 229.000, 143.964],
  ["M9", 325.000, 138.564],
  ["M9", 325.000, 143.964],
  ["M9", 333.000, 138.564],
  ["M9", 333.000, 143.964],
  ["M9", 77.000, 185.727],
  ["M9", 77.000, 188.427],
  ["M9", 77.000, 191.127],
  ["M9", 77.000, 193.827],
  ["M9", 77.000, 196.527],
  ["M9", 77.000, 199.227],
  ["M9", 85.000, 185.727],
  ["M9", 85.000, 188.427],
  ["M9", 85.000, 191.127],
  ["M9", 85.000, 193.827],
  ["M9", 85.000, 196.527],
  ["M9", 85.000, 199.227],
  ["M9", 173.000, 185.727],
  ["M9", 173.000, 188.427],
  ["M9", 173.000, 191.127],
  ["M9", 173.000, 193.827],
  ["M9", 173.000, 196.527],
  ["M9", 173.000, 199.227],
  ["M9", 181.000, 185.727],
  ["M9", 181.000, 188.427],
  ["M9", 181.000, 191.127],
  ["M9", 181.000, 193.827],
  ["M9", 181.000, 196.527],
  ["M9", 181.000, 199.227],
  ["M9", 277.000, 185.727],
  ["M9", 277.000, 188.427],
  ["M9", 277.000, 191.127],
  ["M9", 277.000, 193.827],
  ["M9", 277.000, 196.527],
  ["M9", 277.000, 199.227],
  ["M9", 285.000, 185.727],
  ["M9", 285.000, 188.427],
  ["M9", 285.000, 191.127],
  ["M9", 285.000, 193.827],
  ["M9", 285.000, 196.527],
  ["M9", 285.000, 199.227],
  ["M9", 21.000, 234.327],
  ["M9", 21.000, 237.027],
  ["M9", 21.000, 239.727],
  ["M9", 21.000, 242.427],
  ["M9", 21.000, 245.127],
  ["M9", 21.000, 247.827],
  ["M9", 29.000, 234.327],
  ["M9", 29.000, 237.027],
  ["M9", 29.000, 239.727],
  ["M9", 29.000, 242.427],
  ["M9", 29.000, 245.127],
  ["M9", 29.000, 247.827],
  ["M9", 125.000, 234.327],
  ["M9", 125.000, 237.027],
  ["M9", 125.000, 239.727],
  ["M9", 125.000, 242.427],
  ["M9", 125.000, 245.127],
  ["M9", 125.000, 247.827],
  ["M9", 133.000, 234.327],
  ["M9", 133.000, 237.027],
  ["M9", 133.000, 239.727],
  ["M9", 133.000, 242.427],
  ["M9", 133.000, 245.127],
  ["M9", 133.000, 247.827],
  ["M9", 221.000, 234.327],
  ["M9", 221.000, 237.027],
  ["M9", 221.000, 239.727],
  ["M9", 221.000, 242.427],
  ["M9", 221.000, 245.127],
  ["M9", 221.000, 247.827],
  ["M9", 229.000, 234.327],
  ["M9", 229.000, 237.027],
  ["M9", 229.000, 239.727],
  ["M9", 229.000, 242.427],
  ["M9", 229.000, 245.127],
  ["M9", 229.000, 247.827],
  ["M9", 325.000, 234.327],
  ["M9", 325.000, 237.027],
  ["M9", 325.000, 239.727],
  ["M9", 325.000, 242.427],
  ["M9", 325.000, 245.127],
  ["M9", 325.000, 247.827],
  ["M9", 333.000, 234.327],
  ["M9", 333.000, 237.027],
  ["M9", 333.000, 239.727],
  ["M9", 333.000, 242.427],
  ["M9", 333.000, 245.127],
  ["M9", 333.000, 247.827],
]
sources.VSS = [
  ["M9", 73.000, 33.351],
  ["M9", 73.000, 36.051],
  ["M9", 73.000, 38.751],
  ["M9", 73.000, 41.451],
  ["M9", 73.000, 44.151],
  ["M9", 73.000, 46.851],
  ["M9", 81.000, 33.351],
  ["M9", 81.000, 36.051],
  ["M9", 81.000, 38.751],
  ["M9", 81.000, 41.451],
  ["M9", 81.000, 44.151],
  ["M9", 81.000, 46.851],
  ["M9", 177.000, 33.351],
  ["M9", 177.000, 36.051],
  ["M9", 177.000, 38.751],
  ["M9", 177.000, 41.451],
  ["M9", 177.000, 44.151],
  ["M9", 177.000, 46.851],
  ["M9", 185.000, 33.351],
  ["M9", 185.000, 36.051],
  ["M9", 185.000, 38.751],
  ["M9", 185.000, 41.451],
  ["M9", 185.000, 44.151],
  ["M9", 185.000, 46.851],
  ["M9", 273.000, 33.351],
  ["M9", 273.000, 36.051],
  ["M9", 273.000, 38.751],
  ["M9", 273.000, 41.451],
  ["M9", 273.000, 44.151],
  ["M9", 273.000, 46.851],
  ["M9", 281.000, 33.351],
  ["M9", 281.000, 36.051],
  ["M9", 281.000, 38.751],
  ["M9", 281.000, 41.451],
  ["M9", 281.000, 44.151],
  ["M9", 281.000, 46.851],
  ["M9", 25.000, 84.651],
  ["M9", 25.000, 87.351],
  ["M9", 25.000, 90.051],
  ["M9", 25.000, 92.751],
  ["M9", 25.000, 95.451],
  ["M9", 25.000, 98.151],
  ["M9", 33.000, 84.651],
  ["M9", 33.000, 87.351],
  ["M9", 33.000, 90.051],
  ["M9", 33.000, 92.751],
  ["M9", 33.000, 95.451],
  ["M9", 33.000, 98.151],
  ["M9", 121.000, 84.651],
  ["M9", 121.000, 87.351],
  ["M9", 121.000, 90.051],
  ["M9", 121.000, 92.751],
  ["M9", 121.000, 95.451],
  ["M9", 121.000, 98.151],
  ["M9", 129.000, 84.651],
  ["M9", 129.000, 87.351],
  ["M9", 129.000, 90.051],
  ["M9", 129.000, 92.751],
  ["M9", 129.000, 95.451],
  ["M9", 129.000, 98.151],
  ["M9", 225.000, 84.651],
  ["M9", 225.000, 87.351],
  ["M9", 225.000, 90.051],
  ["M9", 225.000, 92.751],
  ["M9", 225.000, 95.451],
  ["M9", 225.000, 98.151],
  ["M9", 233.000, 84.651],
  ["M9", 233.000, 87.351],
  ["M9", 233.000, 90.051],
  ["M9", 233.000, 92.751],
  ["M9", 233.000, 95.451],
  ["M9", 233.000, 98.151],
  ["M9", 321.000, 84.651],
  ["M9", 321.000, 87.351],
  ["M9", 321.000, 90.051],
  ["M9", 321.000, 92.751],
  ["M9", 321.000, 95.451],
  ["M9", 321.000, 98.151],
  ["M9", 329.000, 84.651],
  ["M9", 329.000, 87.351],
  ["M9", 329.000, 90.051],
  ["M9", 329.000, 92.751],
  ["M9", 329.000, 95.451],
  ["M9", 329.000, 98.151],
  ["M9", 73.000, 135.864],
  ["M9", 73.000, 141.264],
  ["M9", 73.000, 146.664],
  ["M9", 81.000, 135.864],
  ["M9", 81.000, 141.264],
  ["M9", 81.000, 146.664],
  ["M9", 177.000, 135.864],
  ["M9", 177.000, 141.264],
  ["M9", 177.000, 146.664],
  ["M9", 185.000, 135.864],
  ["M9", 185.000, 141.264],
  ["M9", 185.000, 146.664],
  ["M9", 273.000, 135.864],
  ["M9", 273.000, 141.264],
  ["M9", 273.000, 146.664],
  ["M9", 281.000, 135.864],
  ["M9", 281.000, 141.264],
  ["M9", 281.000, 146.664],
  ["M9", 25.000, 184.377],
  ["M9", 25.000, 187.077],
  ["M9", 25.000, 189.777],
  ["M9", 25.000, 192.477],
  ["M9", 25.000, 195.177],
  ["M9", 25.000, 197.877],
  ["M9", 33.000, 184.377],
  ["M9", 33.000, 187.077],
  ["M9", 33.000, 189.777],
  ["M9", 33.000, 192.477],
  ["M9", 33.000, 195.177],
  ["M9", 33.000, 197.877],
  ["M9", 121.000, 184.377],
  ["M9", 121.000, 187.077],
  ["M9", 121.000, 189.777],
  ["M9", 121.000, 192.477],
  ["M9", 121.000, 195.177],
  ["M9", 121.000, 197.877],
  ["M9", 129.000, 184.377],
  ["M9", 129.000, 187.077],
  ["M9", 129.000, 189.777],
  ["M9", 129.000, 192.477],
  ["M9", 129.000, 195.177],
  ["M9", 129.000, 197.877],
  ["M9", 225.000, 184.377],
  ["M9", 225.000, 187.077],
  ["M9", 225.000, 189.777],
  ["M9", 225.000, 192.477],
  ["M9", 225.000, 195.177],
  ["M9", 225.000, 197.877],
  ["M9", 233.000, 184.377],
  ["M9", 233.000, 187.077],
  ["M9", 233.000, 189.777],
  ["M9", 233.000, 192.477],
  ["M9", 233.000, 195.177],
  ["M9", 233.000, 197.877],
  ["M9", 321.000, 184.377],
  ["M9", 321.000, 187.077],
  ["M9", 321.000, 189.777],
  ["M9", 321.000, 192.477],
  ["M9", 321.000, 195.177],
  ["M9", 321.000, 197.877],
  ["M9", 329.000, 184.377],
  ["M9", 329.000, 187.077],
  ["M9", 329.000, 189.777],
  ["M9", 329.000, 192.477],
  ["M9", 329.000, 195.177],
  ["M9", 329.000, 197.877],
  ["M9", 73.000, 235.677],
  ["M9", 73.000, 238.377],
  ["M9", 73.000, 241.077],
  ["M9", 73.000, 243.777],
  ["M9", 73.000, 246.477],
  ["M9", 73.000, 249.177],
  ["M9", 81.000, 235.677],
  ["M9", 81.000, 238.377],
  ["M9", 81.000, 241.077],
  ["M9", 81.000, 243.777],
  ["M9", 81.000, 246.477],
  ["M9", 81.000, 249.177],
  ["M9", 177.000, 235.677],
  ["M9", 177.000, 238.377],
  ["M9", 177.000, 241.077],
  ["M9", 177.000, 243.777],
  ["M9", 177.000, 246.477],
  ["M9", 177.000, 249.177],
  ["M9", 185.000, 235.677],
  ["M9", 185.000, 238.377],
  ["M9", 185.000, 241.077],
  ["M9", 185.000, 243.777],
  ["M9", 185.000, 246.477],
  ["M9", 185.000, 249.177],
  ["M9", 273.000, 235.677],
  ["M9", 273.000, 238.377],
  ["M9", 273.000, 241.077],
  ["M9", 273.000, 243.777],
  ["M9", 273.000, 246.477],
  ["M9", 273.000, 249.177],
  ["M9", 281.000, 235.677],
  ["M9", 281.000, 238.377],
  ["M9", 281.000, 241.077],
  ["M9", 281.000, 243.777],
  ["M9", 281.000, 246.477],
  ["M9", 281.000, 249.177],
]
