include = "signoff/bma.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/bma/synth.v"
def = "build/bma/final.def"
gds = "build/bma/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "bma_tile"
lef = "build/bma_tile/bma_tile.lef"
gds = "build/bma_tile/final.gds"
lib = { slow = "build/bma_tile/bma_tile_slow.lib", fast = "build/bma_tile/bma_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/bma.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bma.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added by the layout flow"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside reset pins, each synchronized by two plain flip-flops in its own domain"
