# =============================================================================
# attn_cluster.toml : cluster top sign-off configuration
# =============================================================================
include = "signoff/attn_cluster.limits.toml"
design = "design.json"

[files]
synth = "build/attn_cluster/1_synth.v"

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
lib = { slow = "build/attn_segment/attn_segment_ss.lib", typical = "build/attn_segment/attn_segment_tt.lib", fast = "build/attn_segment/attn_segment_ff.lib" }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after global placement"
