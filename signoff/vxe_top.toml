include = "signoff/vxe_top.limits.toml"
design = "designs/vxe_top.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]
