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
# Bumps
# -----------------------------------------------------------------------------
# Feed points at each crossing of a net's M8 and M9 straps under its 16 um
# pads, on the 50 um checkerboard; copied from the list that
# flow/attn_cluster/power_grid.tcl writes (build/attn_cluster/power_sources.toml).
[power]
sources.VDD = [
  ["M9", 29.000, 40.230],
  ["M9", 29.000, 42.930],
  ["M9", 29.000, 45.630],
  ["M9", 29.000, 48.330],
  ["M9", 29.000, 51.030],
  ["M9", 29.000, 53.730],
  ["M9", 37.000, 40.230],
  ["M9", 37.000, 42.930],
  ["M9", 37.000, 45.630],
  ["M9", 37.000, 48.330],
  ["M9", 37.000, 51.030],
  ["M9", 37.000, 53.730],
  ["M9", 125.000, 40.230],
  ["M9", 125.000, 42.930],
  ["M9", 125.000, 45.630],
  ["M9", 125.000, 48.330],
  ["M9", 125.000, 51.030],
  ["M9", 125.000, 53.730],
  ["M9", 133.000, 40.230],
  ["M9", 133.000, 42.930],
  ["M9", 133.000, 45.630],
  ["M9", 133.000, 48.330],
  ["M9", 133.000, 51.030],
  ["M9", 133.000, 53.730],
  ["M9", 229.000, 40.230],
  ["M9", 229.000, 42.930],
  ["M9", 229.000, 45.630],
  ["M9", 229.000, 48.330],
  ["M9", 229.000, 51.030],
  ["M9", 229.000, 53.730],
  ["M9", 237.000, 40.230],
  ["M9", 237.000, 42.930],
  ["M9", 237.000, 45.630],
  ["M9", 237.000, 48.330],
  ["M9", 237.000, 51.030],
  ["M9", 237.000, 53.730],
  ["M9", 325.000, 40.230],
  ["M9", 325.000, 42.930],
  ["M9", 325.000, 45.630],
  ["M9", 325.000, 48.330],
  ["M9", 325.000, 51.030],
  ["M9", 325.000, 53.730],
  ["M9", 333.000, 40.230],
  ["M9", 333.000, 42.930],
  ["M9", 333.000, 45.630],
  ["M9", 333.000, 48.330],
  ["M9", 333.000, 51.030],
  ["M9", 333.000, 53.730],
  ["M9", 77.000, 91.530],
  ["M9", 77.000, 94.230],
  ["M9", 77.000, 96.930],
  ["M9", 77.000, 99.630],
  ["M9", 77.000, 102.330],
  ["M9", 85.000, 91.530],
  ["M9", 85.000, 94.230],
  ["M9", 85.000, 96.930],
  ["M9", 85.000, 99.630],
  ["M9", 85.000, 102.330],
  ["M9", 173.000, 91.530],
  ["M9", 173.000, 94.230],
  ["M9", 173.000, 96.930],
  ["M9", 173.000, 99.630],
  ["M9", 173.000, 102.330],
  ["M9", 181.000, 90.180],
  ["M9", 181.000, 95.580],
  ["M9", 181.000, 100.980],
  ["M9", 277.000, 91.530],
  ["M9", 277.000, 94.230],
  ["M9", 277.000, 96.930],
  ["M9", 277.000, 99.630],
  ["M9", 277.000, 102.330],
  ["M9", 285.000, 91.530],
  ["M9", 285.000, 94.230],
  ["M9", 285.000, 96.930],
  ["M9", 285.000, 99.630],
  ["M9", 285.000, 102.330],
  ["M9", 29.000, 144.180],
  ["M9", 29.000, 149.580],
  ["M9", 37.000, 144.180],
  ["M9", 37.000, 149.580],
  ["M9", 125.000, 144.180],
  ["M9", 125.000, 149.580],
  ["M9", 133.000, 144.180],
  ["M9", 133.000, 149.580],
  ["M9", 229.000, 144.180],
  ["M9", 229.000, 149.580],
  ["M9", 237.000, 144.180],
  ["M9", 237.000, 149.580],
  ["M9", 325.000, 144.180],
  ["M9", 325.000, 149.580],
  ["M9", 333.000, 144.180],
  ["M9", 333.000, 149.580],
  ["M9", 77.000, 191.430],
  ["M9", 77.000, 194.130],
  ["M9", 77.000, 196.830],
  ["M9", 77.000, 199.530],
  ["M9", 77.000, 202.230],
  ["M9", 85.000, 191.430],
  ["M9", 85.000, 194.130],
  ["M9", 85.000, 196.830],
  ["M9", 85.000, 199.530],
  ["M9", 85.000, 202.230],
  ["M9", 173.000, 191.430],
  ["M9", 173.000, 194.130],
  ["M9", 173.000, 196.830],
  ["M9", 173.000, 199.530],
  ["M9", 173.000, 202.230],
  ["M9", 181.000, 192.780],
  ["M9", 181.000, 198.180],
  ["M9", 181.000, 203.580],
  ["M9", 277.000, 191.430],
  ["M9", 277.000, 194.130],
  ["M9", 277.000, 196.830],
  ["M9", 277.000, 199.530],
  ["M9", 277.000, 202.230],
  ["M9", 285.000, 191.430],
  ["M9", 285.000, 194.130],
  ["M9", 285.000, 196.830],
  ["M9", 285.000, 199.530],
  ["M9", 285.000, 202.230],
  ["M9", 29.000, 240.030],
  ["M9", 29.000, 242.730],
  ["M9", 29.000, 245.430],
  ["M9", 29.000, 248.130],
  ["M9", 29.000, 250.830],
  ["M9", 29.000, 253.530],
  ["M9", 37.000, 240.030],
  ["M9", 37.000, 242.730],
  ["M9", 37.000, 245.430],
  ["M9", 37.000, 248.130],
  ["M9", 37.000, 250.830],
  ["M9", 37.000, 253.530],
  ["M9", 125.000, 240.030],
  ["M9", 125.000, 242.730],
  ["M9", 125.000, 245.430],
  ["M9", 125.000, 248.130],
  ["M9", 125.000, 250.830],
  ["M9", 125.000, 253.530],
  ["M9", 133.000, 240.030],
  ["M9", 133.000, 242.730],
  ["M9", 133.000, 245.430],
  ["M9", 133.000, 248.130],
  ["M9", 133.000, 250.830],
  ["M9", 133.000, 253.530],
  ["M9", 229.000, 240.030],
  ["M9", 229.000, 242.730],
  ["M9", 229.000, 245.430],
  ["M9", 229.000, 248.130],
  ["M9", 229.000, 250.830],
  ["M9", 229.000, 253.530],
  ["M9", 237.000, 240.030],
  ["M9", 237.000, 242.730],
  ["M9", 237.000, 245.430],
  ["M9", 237.000, 248.130],
  ["M9", 237.000, 250.830],
  ["M9", 237.000, 253.530],
  ["M9", 325.000, 240.030],
  ["M9", 325.000, 242.730],
  ["M9", 325.000, 245.430],
  ["M9", 325.000, 248.130],
  ["M9", 325.000, 250.830],
  ["M9", 325.000, 253.530],
  ["M9", 333.000, 240.030],
  ["M9", 333.000, 242.730],
  ["M9", 333.000, 245.430],
  ["M9", 333.000, 248.130],
  ["M9", 333.000, 250.830],
  ["M9", 333.000, 253.530],
]
sources.VSS = [
  ["M9", 73.000, 38.880],
  ["M9", 73.000, 41.580],
  ["M9", 73.000, 44.280],
  ["M9", 73.000, 46.980],
  ["M9", 73.000, 49.680],
  ["M9", 73.000, 52.380],
  ["M9", 81.000, 38.880],
  ["M9", 81.000, 41.580],
  ["M9", 81.000, 44.280],
  ["M9", 81.000, 46.980],
  ["M9", 81.000, 49.680],
  ["M9", 81.000, 52.380],
  ["M9", 178.996, 38.880],
  ["M9", 178.996, 44.280],
  ["M9", 178.996, 49.680],
  ["M9", 185.000, 38.880],
  ["M9", 185.000, 41.580],
  ["M9", 185.000, 44.280],
  ["M9", 185.000, 46.980],
  ["M9", 185.000, 49.680],
  ["M9", 185.000, 52.380],
  ["M9", 273.000, 38.880],
  ["M9", 273.000, 41.580],
  ["M9", 273.000, 44.280],
  ["M9", 273.000, 46.980],
  ["M9", 273.000, 49.680],
  ["M9", 273.000, 52.380],
  ["M9", 281.000, 38.880],
  ["M9", 281.000, 41.580],
  ["M9", 281.000, 44.280],
  ["M9", 281.000, 46.980],
  ["M9", 281.000, 49.680],
  ["M9", 281.000, 52.380],
  ["M9", 25.000, 90.180],
  ["M9", 25.000, 92.880],
  ["M9", 25.000, 95.580],
  ["M9", 25.000, 98.280],
  ["M9", 25.000, 100.980],
  ["M9", 25.000, 103.680],
  ["M9", 33.000, 90.180],
  ["M9", 33.000, 92.880],
  ["M9", 33.000, 95.580],
  ["M9", 33.000, 98.280],
  ["M9", 33.000, 100.980],
  ["M9", 33.000, 103.680],
  ["M9", 129.000, 90.180],
  ["M9", 129.000, 92.880],
  ["M9", 129.000, 95.580],
  ["M9", 129.000, 98.280],
  ["M9", 129.000, 100.980],
  ["M9", 129.000, 103.680],
  ["M9", 137.000, 90.180],
  ["M9", 137.000, 92.880],
  ["M9", 137.000, 95.580],
  ["M9", 137.000, 98.280],
  ["M9", 137.000, 100.980],
  ["M9", 137.000, 103.680],
  ["M9", 225.000, 90.180],
  ["M9", 225.000, 92.880],
  ["M9", 225.000, 95.580],
  ["M9", 225.000, 98.280],
  ["M9", 225.000, 100.980],
  ["M9", 225.000, 103.680],
  ["M9", 233.000, 90.180],
  ["M9", 233.000, 92.880],
  ["M9", 233.000, 95.580],
  ["M9", 233.000, 98.280],
  ["M9", 233.000, 100.980],
  ["M9", 233.000, 103.680],
  ["M9", 329.000, 90.180],
  ["M9", 329.000, 92.880],
  ["M9", 329.000, 95.580],
  ["M9", 329.000, 98.280],
  ["M9", 329.000, 100.980],
  ["M9", 329.000, 103.680],
  ["M9", 337.000, 90.180],
  ["M9", 337.000, 92.880],
  ["M9", 337.000, 95.580],
  ["M9", 337.000, 98.280],
  ["M9", 337.000, 100.980],
  ["M9", 337.000, 103.680],
  ["M9", 73.000, 141.480],
  ["M9", 73.000, 146.880],
  ["M9", 73.000, 152.280],
  ["M9", 81.000, 141.480],
  ["M9", 81.000, 146.880],
  ["M9", 81.000, 152.280],
  ["M9", 177.000, 141.480],
  ["M9", 177.000, 146.880],
  ["M9", 177.000, 152.280],
  ["M9", 185.000, 141.480],
  ["M9", 185.000, 146.880],
  ["M9", 185.000, 152.280],
  ["M9", 273.000, 141.480],
  ["M9", 273.000, 146.880],
  ["M9", 273.000, 152.280],
  ["M9", 281.000, 141.480],
  ["M9", 281.000, 146.880],
  ["M9", 281.000, 152.280],
  ["M9", 25.000, 190.080],
  ["M9", 25.000, 192.780],
  ["M9", 25.000, 195.480],
  ["M9", 25.000, 198.180],
  ["M9", 25.000, 200.880],
  ["M9", 25.000, 203.580],
  ["M9", 33.000, 190.080],
  ["M9", 33.000, 192.780],
  ["M9", 33.000, 195.480],
  ["M9", 33.000, 198.180],
  ["M9", 33.000, 200.880],
  ["M9", 33.000, 203.580],
  ["M9", 129.000, 190.080],
  ["M9", 129.000, 192.780],
  ["M9", 129.000, 195.480],
  ["M9", 129.000, 198.180],
  ["M9", 129.000, 200.880],
  ["M9", 129.000, 203.580],
  ["M9", 137.000, 190.080],
  ["M9", 137.000, 192.780],
  ["M9", 137.000, 195.480],
  ["M9", 137.000, 198.180],
  ["M9", 137.000, 200.880],
  ["M9", 137.000, 203.580],
  ["M9", 225.000, 190.080],
  ["M9", 225.000, 192.780],
  ["M9", 225.000, 195.480],
  ["M9", 225.000, 198.180],
  ["M9", 225.000, 200.880],
  ["M9", 225.000, 203.580],
  ["M9", 233.000, 190.080],
  ["M9", 233.000, 192.780],
  ["M9", 233.000, 195.480],
  ["M9", 233.000, 198.180],
  ["M9", 233.000, 200.880],
  ["M9", 233.000, 203.580],
  ["M9", 329.000, 190.080],
  ["M9", 329.000, 192.780],
  ["M9", 329.000, 195.480],
  ["M9", 329.000, 198.180],
  ["M9", 329.000, 200.880],
  ["M9", 329.000, 203.580],
  ["M9", 337.000, 190.080],
  ["M9", 337.000, 192.780],
  ["M9", 337.000, 195.480],
  ["M9", 337.000, 198.180],
  ["M9", 337.000, 200.880],
  ["M9", 337.000, 203.580],
  ["M9", 73.000, 241.380],
  ["M9", 73.000, 244.080],
  ["M9", 73.000, 246.780],
  ["M9", 73.000, 249.480],
  ["M9", 73.000, 252.180],
  ["M9", 73.000, 254.880],
  ["M9", 81.000, 241.380],
  ["M9", 81.000, 244.080],
  ["M9", 81.000, 246.780],
  ["M9", 81.000, 249.480],
  ["M9", 81.000, 252.180],
  ["M9", 81.000, 254.880],
  ["M9", 178.996, 244.080],
  ["M9", 178.996, 249.480],
  ["M9", 178.996, 254.880],
  ["M9", 185.000, 241.380],
  ["M9", 185.000, 244.080],
  ["M9", 185.000, 246.780],
  ["M9", 185.000, 249.480],
  ["M9", 185.000, 252.180],
  ["M9", 185.000, 254.880],
  ["M9", 273.000, 241.380],
  ["M9", 273.000, 244.080],
  ["M9", 273.000, 246.780],
  ["M9", 273.000, 249.480],
  ["M9", 273.000, 252.180],
  ["M9", 273.000, 254.880],
  ["M9", 281.000, 241.380],
  ["M9", 281.000, 244.080],
  ["M9", 281.000, 246.780],
  ["M9", 281.000, 249.480],
  ["M9", 281.000, 252.180],
  ["M9", 281.000, 254.880],
]
