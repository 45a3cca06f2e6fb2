include = "signoff/bma_tile.limits.toml"
design = "designs/bma_tile.json"

[files]
synth = "build/bma_tile/synth.v"
def = "build/bma_tile/final.def"
gds = "build/bma_tile/final.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/bma_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bma_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added by the layout flow"
