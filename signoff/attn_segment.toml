# Segment partition sign-off configuration
include = "signoff/attn_segment.limits.toml"
design = "designs/attn_segment.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
