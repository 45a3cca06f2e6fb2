include = ["signoff/bma.limits.toml", "signoff/bma_power.toml", "signoff/bma_design.toml"]

[files]
synth = "build/bma/synth.v"
def = "build/bma/final.def"
gds = "build/bma/final.gds"

# The post-route ECO adds buffers and delay cells in free sites and routes
# the nets they touch; everything else stands as routed.
[frozen]
start = "build/bma/9_route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
