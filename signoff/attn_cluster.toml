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
from = ["idle_status", "u_apb.bist_request", "u_apb.commit_request", "u_bist_start.bist_acknowledge", "u_bist_start.bist_active", "u_bist_start.bist_done_status", "u_commit.commit_acknowledge", "u_error_events.event_toggle", "u_error_events.events_blocked", "u_loader.tile_valid"]
reason = "status levels, the requests and acknowledges of the four-phase handshakes and the error toggles, each into a two-stage synchronizer"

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
reason = "the refusal is set with the MBIST start acknowledge and held until the next request, and the APB side reads it once it sees the synchronized acknowledge"

# -----------------------------------------------------------------------------
# Release 1.3 recovery goals
# -----------------------------------------------------------------------------
# Set from the recovery plan (physical design document, section 14) before
# its first layout run. Cells the flow adds to the top's synthesis: at most
# 6,600 besides its 192 spare cells (release 1.2: 12,752), and a die no
# larger than release 1.2's.
[[goal]]
figure = "flow_cells"
value = "placed_cells - synth_cells"
max = 6792

[[goal]]
figure = "die_area_um2"
max = 103576.3

# -----------------------------------------------------------------------------
# Bumps
# -----------------------------------------------------------------------------
# Feed points at each crossing of a net's M8 and M9 straps under its 16 um
# pads, on the 50 um checkerboard; copied from the list that
# flow/attn_cluster/power_grid.tcl writes (build/attn_cluster/power_sources.toml).
[power]
sources.VDD = [
  ["M9", 29.000, 37.147],
  ["M9", 29.000, 39.847],
  ["M9", 29.000, 42.547],
  ["M9", 29.000, 45.247],
  ["M9", 29.000, 47.947],
  ["M9", 29.000, 50.647],
  ["M9", 37.000, 37.147],
  ["M9", 37.000, 39.847],
  ["M9", 37.000, 42.547],
  ["M9", 37.000, 45.247],
  ["M9", 37.000, 47.947],
  ["M9", 37.000, 50.647],
  ["M9", 125.000, 37.147],
  ["M9", 125.000, 39.847],
  ["M9", 125.000, 42.547],
  ["M9", 125.000, 45.247],
  ["M9", 125.000, 47.947],
  ["M9", 125.000, 50.647],
  ["M9", 133.000, 37.147],
  ["M9", 133.000, 39.847],
  ["M9", 133.000, 42.547],
  ["M9", 133.000, 45.247],
  ["M9", 133.000, 47.947],
  ["M9", 133.000, 50.647],
  ["M9", 229.000, 37.147],
  ["M9", 229.000, 39.847],
  ["M9", 229.000, 42.547],
  ["M9", 229.000, 45.247],
  ["M9", 229.000, 47.947],
  ["M9", 229.000, 50.647],
  ["M9", 237.000, 37.147],
  ["M9", 237.000, 39.847],
  ["M9", 237.000, 42.547],
  ["M9", 237.000, 45.247],
  ["M9", 237.000, 47.947],
  ["M9", 237.000, 50.647],
  ["M9", 325.000, 37.147],
  ["M9", 325.000, 39.847],
  ["M9", 325.000, 42.547],
  ["M9", 325.000, 45.247],
  ["M9", 325.000, 47.947],
  ["M9", 325.000, 50.647],
  ["M9", 333.000, 37.147],
  ["M9", 333.000, 39.847],
  ["M9", 333.000, 42.547],
  ["M9", 333.000, 45.247],
  ["M9", 333.000, 47.947],
  ["M9", 333.000, 50.647],
  ["M9", 77.000, 85.747],
  ["M9", 77.000, 88.447],
  ["M9", 77.000, 91.147],
  ["M9", 77.000, 93.847],
  ["M9", 77.000, 96.547],
  ["M9", 77.000, 99.247],
  ["M9", 85.000, 85.747],
  ["M9", 85.000, 88.447],
  ["M9", 85.000, 91.147],
  ["M9", 85.000, 93.847],
  ["M9", 85.000, 96.547],
  ["M9", 85.000, 99.247],
  ["M9", 173.000, 85.747],
  ["M9", 173.000, 88.447],
  ["M9", 173.000, 91.147],
  ["M9", 173.000, 93.847],
  ["M9", 173.000, 96.547],
  ["M9", 173.000, 99.247],
  ["M9", 181.000, 85.747],
  ["M9", 181.000, 88.447],
  ["M9", 181.000, 91.147],
  ["M9", 181.000, 93.847],
  ["M9", 181.000, 96.547],
  ["M9", 181.000, 99.247],
  ["M9", 277.000, 85.747],
  ["M9", 277.000, 88.447],
  ["M9", 277.000, 91.147],
  ["M9", 277.000, 93.847],
  ["M9", 277.000, 96.547],
  ["M9", 277.000, 99.247],
  ["M9", 285.000, 85.747],
  ["M9", 285.000, 88.447],
  ["M9", 285.000, 91.147],
  ["M9", 285.000, 93.847],
  ["M9", 285.000, 96.547],
  ["M9", 285.000, 99.247],
  ["M9", 29.000, 138.008],
  ["M9", 29.000, 143.408],
  ["M9", 29.000, 148.808],
  ["M9", 37.000, 138.008],
  ["M9", 37.000, 143.408],
  ["M9", 37.000, 148.808],
  ["M9", 125.000, 138.008],
  ["M9", 125.000, 143.408],
  ["M9", 125.000, 148.808],
  ["M9", 133.000, 138.008],
  ["M9", 133.000, 143.408],
  ["M9", 133.000, 148.808],
  ["M9", 229.000, 138.008],
  ["M9", 229.000, 143.408],
  ["M9", 229.000, 148.808],
  ["M9", 237.000, 138.008],
  ["M9", 237.000, 143.408],
  ["M9", 237.000, 148.808],
  ["M9", 325.000, 138.008],
  ["M9", 325.000, 143.408],
  ["M9", 325.000, 148.808],
  ["M9", 333.000, 138.008],
  ["M9", 333.000, 143.408],
  ["M9", 333.000, 148.808],
  ["M9", 77.000, 187.569],
  ["M9", 77.000, 190.269],
  ["M9", 77.000, 192.969],
  ["M9", 77.000, 195.669],
  ["M9", 77.000, 198.369],
  ["M9", 77.000, 201.069],
  ["M9", 85.000, 187.569],
  ["M9", 85.000, 190.269],
  ["M9", 85.000, 192.969],
  ["M9", 85.000, 195.669],
  ["M9", 85.000, 198.369],
  ["M9", 85.000, 201.069],
  ["M9", 173.000, 187.569],
  ["M9", 173.000, 190.269],
  ["M9", 173.000, 192.969],
  ["M9", 173.000, 195.669],
  ["M9", 173.000, 198.369],
  ["M9", 173.000, 201.069],
  ["M9", 181.000, 187.569],
  ["M9", 181.000, 190.269],
  ["M9", 181.000, 192.969],
  ["M9", 181.000, 195.669],
  ["M9", 181.000, 198.369],
  ["M9", 181.000, 201.069],
  ["M9", 277.000, 187.569],
  ["M9", 277.000, 190.269],
  ["M9", 277.000, 192.969],
  ["M9", 277.000, 195.669],
  ["M9", 277.000, 198.369],
  ["M9", 277.000, 201.069],
  ["M9", 285.000, 187.569],
  ["M9", 285.000, 190.269],
  ["M9", 285.000, 192.969],
  ["M9", 285.000, 195.669],
  ["M9", 285.000, 198.369],
  ["M9", 285.000, 201.069],
  ["M9", 29.000, 236.169],
  ["M9", 29.000, 238.869],
  ["M9", 29.000, 241.569],
  ["M9", 29.000, 244.269],
  ["M9", 29.000, 246.969],
  ["M9", 29.000, 249.669],
  ["M9", 37.000, 236.169],
  ["M9", 37.000, 238.869],
  ["M9", 37.000, 241.569],
  ["M9", 37.000, 244.269],
  ["M9", 37.000, 246.969],
  ["M9", 37.000, 249.669],
  ["M9", 125.000, 236.169],
  ["M9", 125.000, 238.869],
  ["M9", 125.000, 241.569],
  ["M9", 125.000, 244.269],
  ["M9", 125.000, 246.969],
  ["M9", 125.000, 249.669],
  ["M9", 133.000, 236.169],
  ["M9", 133.000, 238.869],
  ["M9", 133.000, 241.569],
  ["M9", 133.000, 244.269],
  ["M9", 133.000, 246.969],
  ["M9", 133.000, 249.669],
  ["M9", 229.000, 236.169],
  ["M9", 229.000, 238.869],
  ["M9", 229.000, 241.569],
  ["M9", 229.000, 244.269],
  ["M9", 229.000, 246.969],
  ["M9", 229.000, 249.669],
  ["M9", 237.000, 236.169],
  ["M9", 237.000, 238.869],
  ["M9", 237.000, 241.569],
  ["M9", 237.000, 244.269],
  ["M9", 237.000, 246.969],
  ["M9", 237.000, 249.669],
  ["M9", 325.000, 236.169],
  ["M9", 325.000, 238.869],
  ["M9", 325.000, 241.569],
  ["M9", 325.000, 244.269],
  ["M9", 325.000, 246.969],
  ["M9", 325.000, 249.669],
  ["M9", 333.000, 236.169],
  ["M9", 333.000, 238.869],
  ["M9", 333.000, 241.569],
  ["M9", 333.000, 244.269],
  ["M9", 333.000, 246.969],
  ["M9", 333.000, 249.669],
]
sources.VSS = [
  ["M9", 73.000, 35.797],
  ["M9", 73.000, 38.497],
  ["M9", 73.000, 41.197],
  ["M9", 73.000, 43.897],
  ["M9", 73.000, 46.597],
  ["M9", 73.000, 49.297],
  ["M9", 81.000, 35.797],
  ["M9", 81.000, 38.497],
  ["M9", 81.000, 41.197],
  ["M9", 81.000, 43.897],
  ["M9", 81.000, 46.597],
  ["M9", 81.000, 49.297],
  ["M9", 177.000, 35.797],
  ["M9", 177.000, 38.497],
  ["M9", 177.000, 41.197],
  ["M9", 177.000, 43.897],
  ["M9", 177.000, 46.597],
  ["M9", 177.000, 49.297],
  ["M9", 185.000, 35.797],
  ["M9", 185.000, 38.497],
  ["M9", 185.000, 41.197],
  ["M9", 185.000, 43.897],
  ["M9", 185.000, 46.597],
  ["M9", 185.000, 49.297],
  ["M9", 273.000, 35.797],
  ["M9", 273.000, 38.497],
  ["M9", 273.000, 41.197],
  ["M9", 273.000, 43.897],
  ["M9", 273.000, 46.597],
  ["M9", 273.000, 49.297],
  ["M9", 281.000, 35.797],
  ["M9", 281.000, 38.497],
  ["M9", 281.000, 41.197],
  ["M9", 281.000, 43.897],
  ["M9", 281.000, 46.597],
  ["M9", 281.000, 49.297],
  ["M9", 25.000, 87.097],
  ["M9", 25.000, 89.797],
  ["M9", 25.000, 92.497],
  ["M9", 25.000, 95.197],
  ["M9", 25.000, 97.897],
  ["M9", 25.000, 100.597],
  ["M9", 33.000, 87.097],
  ["M9", 33.000, 89.797],
  ["M9", 33.000, 92.497],
  ["M9", 33.000, 95.197],
  ["M9", 33.000, 97.897],
  ["M9", 33.000, 100.597],
  ["M9", 129.000, 87.097],
  ["M9", 129.000, 89.797],
  ["M9", 129.000, 92.497],
  ["M9", 129.000, 95.197],
  ["M9", 129.000, 97.897],
  ["M9", 129.000, 100.597],
  ["M9", 137.000, 87.097],
  ["M9", 137.000, 89.797],
  ["M9", 137.000, 92.497],
  ["M9", 137.000, 95.197],
  ["M9", 137.000, 97.897],
  ["M9", 137.000, 100.597],
  ["M9", 225.000, 87.097],
  ["M9", 225.000, 89.797],
  ["M9", 225.000, 92.497],
  ["M9", 225.000, 95.197],
  ["M9", 225.000, 97.897],
  ["M9", 225.000, 100.597],
  ["M9", 233.000, 87.097],
  ["M9", 233.000, 89.797],
  ["M9", 233.000, 92.497],
  ["M9", 233.000, 95.197],
  ["M9", 233.000, 97.897],
  ["M9", 233.000, 100.597],
  ["M9", 329.000, 87.097],
  ["M9", 329.000, 89.797],
  ["M9", 329.000, 92.497],
  ["M9", 329.000, 95.197],
  ["M9", 329.000, 97.897],
  ["M9", 329.000, 100.597],
  ["M9", 337.000, 87.097],
  ["M9", 337.000, 89.797],
  ["M9", 337.000, 92.497],
  ["M9", 337.000, 95.197],
  ["M9", 337.000, 97.897],
  ["M9", 337.000, 100.597],
  ["M9", 73.000, 140.708],
  ["M9", 73.000, 146.108],
  ["M9", 81.000, 140.708],
  ["M9", 81.000, 146.108],
  ["M9", 177.000, 140.708],
  ["M9", 177.000, 146.108],
  ["M9", 185.000, 140.708],
  ["M9", 185.000, 146.108],
  ["M9", 273.000, 140.708],
  ["M9", 273.000, 146.108],
  ["M9", 281.000, 140.708],
  ["M9", 281.000, 146.108],
  ["M9", 25.000, 186.219],
  ["M9", 25.000, 188.919],
  ["M9", 25.000, 191.619],
  ["M9", 25.000, 194.319],
  ["M9", 25.000, 197.019],
  ["M9", 25.000, 199.719],
  ["M9", 33.000, 186.219],
  ["M9", 33.000, 188.919],
  ["M9", 33.000, 191.619],
  ["M9", 33.000, 194.319],
  ["M9", 33.000, 197.019],
  ["M9", 33.000, 199.719],
  ["M9", 129.000, 186.219],
  ["M9", 129.000, 188.919],
  ["M9", 129.000, 191.619],
  ["M9", 129.000, 194.319],
  ["M9", 129.000, 197.019],
  ["M9", 129.000, 199.719],
  ["M9", 137.000, 186.219],
  ["M9", 137.000, 188.919],
  ["M9", 137.000, 191.619],
  ["M9", 137.000, 194.319],
  ["M9", 137.000, 197.019],
  ["M9", 137.000, 199.719],
  ["M9", 225.000, 186.219],
  ["M9", 225.000, 188.919],
  ["M9", 225.000, 191.619],
  ["M9", 225.000, 194.319],
  ["M9", 225.000, 197.019],
  ["M9", 225.000, 199.719],
  ["M9", 233.000, 186.219],
  ["M9", 233.000, 188.919],
  ["M9", 233.000, 191.619],
  ["M9", 233.000, 194.319],
  ["M9", 233.000, 197.019],
  ["M9", 233.000, 199.719],
  ["M9", 329.000, 186.219],
  ["M9", 329.000, 188.919],
  ["M9", 329.000, 191.619],
  ["M9", 329.000, 194.319],
  ["M9", 329.000, 197.019],
  ["M9", 329.000, 199.719],
  ["M9", 337.000, 186.219],
  ["M9", 337.000, 188.919],
  ["M9", 337.000, 191.619],
  ["M9", 337.000, 194.319],
  ["M9", 337.000, 197.019],
  ["M9", 337.000, 199.719],
  ["M9", 73.000, 237.519],
  ["M9", 73.000, 240.219],
  ["M9", 73.000, 242.919],
  ["M9", 73.000, 245.619],
  ["M9", 73.000, 248.319],
  ["M9", 73.000, 251.019],
  ["M9", 81.000, 237.519],
  ["M9", 81.000, 240.219],
  ["M9", 81.000, 242.919],
  ["M9", 81.000, 245.619],
  ["M9", 81.000, 248.319],
  ["M9", 81.000, 251.019],
  ["M9", 177.000, 237.519],
  ["M9", 177.000, 240.219],
  ["M9", 177.000, 242.919],
  ["M9", 177.000, 245.619],
  ["M9", 177.000, 248.319],
  ["M9", 177.000, 251.019],
  ["M9", 185.000, 237.519],
  ["M9", 185.000, 240.219],
  ["M9", 185.000, 242.919],
  ["M9", 185.000, 245.619],
  ["M9", 185.000, 248.319],
  ["M9", 185.000, 251.019],
  ["M9", 273.000, 237.519],
  ["M9", 273.000, 240.219],
  ["M9", 273.000, 242.919],
  ["M9", 273.000, 245.619],
  ["M9", 273.000, 248.319],
  ["M9", 273.000, 251.019],
  ["M9", 281.000, 237.519],
  ["M9", 281.000, 240.219],
  ["M9", 281.000, 242.919],
  ["M9", 281.000, 245.619],
  ["M9", 281.000, 248.319],
  ["M9", 281.000, 251.019],
]
