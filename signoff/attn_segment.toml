# =============================================================================
# attn_segment.toml : segment partition sign-off configuration
# =============================================================================
include = "signoff/attn_segment.limits.toml"
design = "designs/attn_segment.json"

[files]
synth = "build/attn_segment/1_synth.v"
def = "build/attn_segment/11_final.def"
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
