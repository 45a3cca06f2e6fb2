include = "signoff/bma_tile.limits.toml"
design = "designs/bma_tile.json"

[files]
synth = "build/bma_tile/synth.v"
def = "build/bma_tile/final.def"
gds = "build/bma_tile/final.gds"

# The post-route ECO adds buffers and delay cells in free sites and routes
# the nets they touch; everything else stands as routed.
[frozen]
start = "build/bma_tile/8_route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]

# The bench that tests the tile where it stands holds the top memories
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

# Tile port budgets, derived in the tile constraints from the boundary hold
# and setup lines
[[timing.port]]
name = "up_*"
modes = ["func", "shift"]
input_ns = [-0.08, 0.359]
output_ns = [-0.009, 0.499]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 24

[[timing.port]]
name = "dn_*"
modes = ["func", "shift"]
input_ns = [-0.08, 0.359]
output_ns = [-0.009, 0.499]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 24

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.1]
output_ns = [-0.009, 0.288]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "test_mode"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the end of each scan segment, which hold the last bit for half a cycle so the next tile's clock can arrive later"
