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
  ["M9", 21.000, 35.249],
  ["M9", 21.000, 37.949],
  ["M9", 21.000, 40.649],
  ["M9", 21.000, 43.349],
  ["M9", 21.000, 46.049],
  ["M9", 21.000, 48.749],
  ["M9", 29.000, 35.249],
  ["M9", 29.000, 37.949],
  ["M9", 29.000, 40.649],
  ["M9", 29.000, 43.349],
  ["M9", 29.000, 46.049],
  ["M9", 29.000, 48.749],
  ["M9", 125.000, 35.249],
  ["M9", 125.000, 37.949],
  ["M9", 125.000, 40.649],
  ["M9", 125.000, 43.349],
  ["M9", 125.000, 46.049],
  ["M9", 125.000, 48.749],
  ["M9", 133.000, 35.249],
  ["M9", 133.000, 37.949],
  ["M9", 133.000, 40.649],
  ["M9", 133.000, 43.349],
  ["M9", 133.000, 46.049],
  ["M9", 133.000, 48.749],
  ["M9", 221.000, 35.249],
  ["M9", 221.000, 37.949],
  ["M9", 221.000, 40.649],
  ["M9", 221.000, 43.349],
  ["M9", 221.000, 46.049],
  ["M9", 221.000, 48.749],
  ["M9", 229.000, 35.249],
  ["M9", 229.000, 37.949],
  ["M9", 229.000, 40.649],
  ["M9", 229.000, 43.349],
  ["M9", 229.000, 46.049],
  ["M9", 229.000, 48.749],
  ["M9", 325.000, 35.249],
  ["M9", 325.000, 37.949],
  ["M9", 325.000, 40.649],
  ["M9", 325.000, 43.349],
  ["M9", 325.000, 46.049],
  ["M9", 325.000, 48.749],
  ["M9", 333.000, 35.249],
  ["M9", 333.000, 37.949],
  ["M9", 333.000, 40.649],
  ["M9", 333.000, 43.349],
  ["M9", 333.000, 46.049],
  ["M9", 333.000, 48.749],
  ["M9", 77.000, 86.549],
  ["M9", 77.000, 89.249],
  ["M9", 77.000, 91.949],
  ["M9", 77.000, 94.649],
  ["M9", 77.000, 97.349],
  ["M9", 77.000, 100.049],
  ["M9", 85.000, 86.549],
  ["M9", 85.000, 89.249],
  ["M9", 85.000, 91.949],
  ["M9", 85.000, 94.649],
  ["M9", 85.000, 97.349],
  ["M9", 85.000, 100.049],
  ["M9", 173.000, 86.549],
  ["M9", 173.000, 89.249],
  ["M9", 173.000, 91.949],
  ["M9", 173.000, 94.649],
  ["M9", 173.000, 97.349],
  ["M9", 173.000, 100.049],
  ["M9", 277.000, 86.549],
  ["M9", 277.000, 89.249],
  ["M9", 277.000, 91.949],
  ["M9", 277.000, 94.649],
  ["M9", 277.000, 97.349],
  ["M9", 277.000, 100.049],
  ["M9", 285.000, 86.549],
  ["M9", 285.000, 89.249],
  ["M9", 285.000, 91.949],
  ["M9", 285.000, 94.649],
  ["M9", 285.000, 97.349],
  ["M9", 285.000, 100.049],
  ["M9", 21.000, 139.684],
  ["M9", 21.000, 145.084],
  ["M9", 29.000, 139.684],
  ["M9", 29.000, 145.084],
  ["M9", 125.000, 139.684],
  ["M9", 125.000, 145.084],
  ["M9", 133.000, 139.684],
  ["M9", 133.000, 145.084],
  ["M9", 221.000, 139.684],
  ["M9", 221.000, 145.084],
  ["M9", 229.000, 139.684],
  ["M9", 229.000, 145.084],
  ["M9", 325.000, 139.684],
  ["M9", 325.000, 145.084],
  ["M9", 333.000, 139.684],
  ["M9", 333.000, 145.084],
  ["M9", 77.000, 184.719],
  ["M9", 77.000, 187.419],
  ["M9", 77.000, 190.119],
  ["M9", 77.000, 192.819],
  ["M9", 77.000, 195.519],
  ["M9", 77.000, 198.219],
  ["M9", 85.000, 184.719],
  ["M9", 85.000, 187.419],
  ["M9", 85.000, 190.119],
  ["M9", 85.000, 192.819],
  ["M9", 85.000, 195.519],
  ["M9", 85.000, 198.219],
  ["M9", 173.000, 184.719],
  ["M9", 173.000, 187.419],
  ["M9", 173.000, 190.119],
  ["M9", 173.000, 192.819],
  ["M9", 173.000, 195.519],
  ["M9", 173.000, 198.219],
  ["M9", 277.000, 184.719],
  ["M9", 277.000, 187.419],
  ["M9", 277.000, 190.119],
  ["M9", 277.000, 192.819],
  ["M9", 277.000, 195.519],
  ["M9", 277.000, 198.219],
  ["M9", 285.000, 184.719],
  ["M9", 285.000, 187.419],
  ["M9", 285.000, 190.119],
  ["M9", 285.000, 192.819],
  ["M9", 285.000, 195.519],
  ["M9", 285.000, 198.219],
  ["M9", 21.000, 236.019],
  ["M9", 21.000, 238.719],
  ["M9", 21.000, 241.419],
  ["M9", 21.000, 244.119],
  ["M9", 21.000, 246.819],
  ["M9", 21.000, 249.519],
  ["M9", 29.000, 236.019],
  ["M9", 29.000, 238.719],
  ["M9", 29.000, 241.419],
  ["M9", 29.000, 244.119],
  ["M9", 29.000, 246.819],
  ["M9", 29.000, 249.519],
  ["M9", 125.000, 236.019],
  ["M9", 125.000, 238.719],
  ["M9", 125.000, 241.419],
  ["M9", 125.000, 244.119],
  ["M9", 125.000, 246.819],
  ["M9", 125.000, 249.519],
  ["M9", 133.000, 236.019],
  ["M9", 133.000, 238.719],
  ["M9", 133.000, 241.419],
  ["M9", 133.000, 244.119],
  ["M9", 133.000, 246.819],
  ["M9", 133.000, 249.519],
  ["M9", 221.000, 236.019],
  ["M9", 221.000, 238.719],
  ["M9", 221.000, 241.419],
  ["M9", 221.000, 244.119],
  ["M9", 221.000, 246.819],
  ["M9", 221.000, 249.519],
  ["M9", 229.000, 236.019],
  ["M9", 229.000, 238.719],
  ["M9", 229.000, 241.419],
  ["M9", 229.000, 244.119],
  ["M9", 229.000, 246.819],
  ["M9", 229.000, 249.519],
  ["M9", 325.000, 236.019],
  ["M9", 325.000, 238.719],
  ["M9", 325.000, 241.419],
  ["M9", 325.000, 244.119],
  ["M9", 325.000, 246.819],
  ["M9", 325.000, 249.519],
  ["M9", 333.000, 236.019],
  ["M9", 333.000, 238.719],
  ["M9", 333.000, 241.419],
  ["M9", 333.000, 244.119],
  ["M9", 333.000, 246.819],
  ["M9", 333.000, 249.519],
]
sources.VSS = [
  ["M9", 73.000, 36.599],
  ["M9", 73.000, 39.299],
  ["M9", 73.000, 41.999],
  ["M9", 73.000, 44.699],
  ["M9", 73.000, 47.399],
  ["M9", 73.000, 50.099],
  ["M9", 81.000, 36.599],
  ["M9", 81.000, 39.299],
  ["M9", 81.000, 41.999],
  ["M9", 81.000, 44.699],
  ["M9", 81.000, 47.399],
  ["M9", 81.000, 50.099],
  ["M9", 185.000, 36.599],
  ["M9", 185.000, 39.299],
  ["M9", 185.000, 41.999],
  ["M9", 185.000, 44.699],
  ["M9", 185.000, 47.399],
  ["M9", 185.000, 50.099],
  ["M9", 273.000, 36.599],
  ["M9", 273.000, 39.299],
  ["M9", 273.000, 41.999],
  ["M9", 273.000, 44.699],
  ["M9", 273.000, 47.399],
  ["M9", 273.000, 50.099],
  ["M9", 281.000, 36.599],
  ["M9", 281.000, 39.299],
  ["M9", 281.000, 41.999],
  ["M9", 281.000, 44.699],
  ["M9", 281.000, 47.399],
  ["M9", 281.000, 50.099],
  ["M9", 25.000, 85.199],
  ["M9", 25.000, 87.899],
  ["M9", 25.000, 90.599],
  ["M9", 25.000, 93.299],
  ["M9", 25.000, 95.999],
  ["M9", 25.000, 98.699],
  ["M9", 33.000, 85.199],
  ["M9", 33.000, 87.899],
  ["M9", 33.000, 90.599],
  ["M9", 33.000, 93.299],
  ["M9", 33.000, 95.999],
  ["M9", 33.000, 98.699],
  ["M9", 121.000, 85.199],
  ["M9", 121.000, 87.899],
  ["M9", 121.000, 90.599],
  ["M9", 121.000, 93.299],
  ["M9", 121.000, 95.999],
  ["M9", 121.000, 98.699],
  ["M9", 129.000, 85.199],
  ["M9", 129.000, 87.899],
  ["M9", 129.000, 90.599],
  ["M9", 129.000, 93.299],
  ["M9", 129.000, 95.999],
  ["M9", 129.000, 98.699],
  ["M9", 225.000, 85.199],
  ["M9", 225.000, 87.899],
  ["M9", 225.000, 90.599],
  ["M9", 225.000, 93.299],
  ["M9", 225.000, 95.999],
  ["M9", 225.000, 98.699],
  ["M9", 233.000, 85.199],
  ["M9", 233.000, 87.899],
  ["M9", 233.000, 90.599],
  ["M9", 233.000, 93.299],
  ["M9", 233.000, 95.999],
  ["M9", 233.000, 98.699],
  ["M9", 321.000, 85.199],
  ["M9", 321.000, 87.899],
  ["M9", 321.000, 90.599],
  ["M9", 321.000, 93.299],
  ["M9", 321.000, 95.999],
  ["M9", 321.000, 98.699],
  ["M9", 329.000, 85.199],
  ["M9", 329.000, 87.899],
  ["M9", 329.000, 90.599],
  ["M9", 329.000, 93.299],
  ["M9", 329.000, 95.999],
  ["M9", 329.000, 98.699],
  ["M9", 73.000, 136.984],
  ["M9", 73.000, 142.384],
  ["M9", 73.000, 147.784],
  ["M9", 81.000, 136.984],
  ["M9", 81.000, 142.384],
  ["M9", 81.000, 147.784],
  ["M9", 177.000, 136.984],
  ["M9", 177.000, 142.384],
  ["M9", 177.000, 147.784],
  ["M9", 185.000, 136.984],
  ["M9", 185.000, 142.384],
  ["M9", 185.000, 147.784],
  ["M9", 273.000, 136.984],
  ["M9", 273.000, 142.384],
  ["M9", 273.000, 147.784],
  ["M9", 281.000, 136.984],
  ["M9", 281.000, 142.384],
  ["M9", 281.000, 147.784],
  ["M9", 25.000, 186.069],
  ["M9", 25.000, 188.769],
  ["M9", 25.000, 191.469],
  ["M9", 25.000, 194.169],
  ["M9", 25.000, 196.869],
  ["M9", 25.000, 199.569],
  ["M9", 33.000, 186.069],
  ["M9", 33.000, 188.769],
  ["M9", 33.000, 191.469],
  ["M9", 33.000, 194.169],
  ["M9", 33.000, 196.869],
  ["M9", 33.000, 199.569],
  ["M9", 121.000, 186.069],
  ["M9", 121.000, 188.769],
  ["M9", 121.000, 191.469],
  ["M9", 121.000, 194.169],
  ["M9", 121.000, 196.869],
  ["M9", 121.000, 199.569],
  ["M9", 129.000, 186.069],
  ["M9", 129.000, 188.769],
  ["M9", 129.000, 191.469],
  ["M9", 129.000, 194.169],
  ["M9", 129.000, 196.869],
  ["M9", 129.000, 199.569],
  ["M9", 225.000, 186.069],
  ["M9", 225.000, 188.769],
  ["M9", 225.000, 191.469],
  ["M9", 225.000, 194.169],
  ["M9", 225.000, 196.869],
  ["M9", 225.000, 199.569],
  ["M9", 233.000, 186.069],
  ["M9", 233.000, 188.769],
  ["M9", 233.000, 191.469],
  ["M9", 233.000, 194.169],
  ["M9", 233.000, 196.869],
  ["M9", 233.000, 199.569],
  ["M9", 321.000, 186.069],
  ["M9", 321.000, 188.769],
  ["M9", 321.000, 191.469],
  ["M9", 321.000, 194.169],
  ["M9", 321.000, 196.869],
  ["M9", 321.000, 199.569],
  ["M9", 329.000, 186.069],
  ["M9", 329.000, 188.769],
  ["M9", 329.000, 191.469],
  ["M9", 329.000, 194.169],
  ["M9", 329.000, 196.869],
  ["M9", 329.000, 199.569],
  ["M9", 73.000, 234.669],
  ["M9", 73.000, 237.369],
  ["M9", 73.000, 240.069],
  ["M9", 73.000, 242.769],
  ["M9", 73.000, 245.469],
  ["M9", 73.000, 248.169],
  ["M9", 81.000, 234.669],
  ["M9", 81.000, 237.369],
  ["M9", 81.000, 240.069],
  ["M9", 81.000, 242.769],
  ["M9", 81.000, 245.469],
  ["M9", 81.000, 248.169],
  ["M9", 185.000, 234.669],
  ["M9", 185.000, 237.369],
  ["M9", 185.000, 240.069],
  ["M9", 185.000, 242.769],
  ["M9", 185.000, 245.469],
  ["M9", 185.000, 248.169],
  ["M9", 273.000, 234.669],
  ["M9", 273.000, 237.369],
  ["M9", 273.000, 240.069],
  ["M9", 273.000, 242.769],
  ["M9", 273.000, 245.469],
  ["M9", 273.000, 248.169],
  ["M9", 281.000, 234.669],
  ["M9", 281.000, 237.369],
  ["M9", 281.000, 240.069],
  ["M9", 281.000, 242.769],
  ["M9", 281.000, 245.469],
  ["M9", 281.000, 248.169],
]
