# Cluster top sign-off configuration
include = "signoff/attn_cluster.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
