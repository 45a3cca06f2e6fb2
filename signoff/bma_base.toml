include = ["signoff/bma.limits.toml", "signoff/bma_power.toml", "signoff/bma_design.toml"]

# Release 1.2's top, the base of the metal revision, rebuilt from its RTL.
# Its post-route ECO added buffers and delay cells in free sites and routed
# the nets they touch; everything else stands as routed.
[files]
synth = "build/bma/synth.v"
def = "build/bma/final.def"

[frozen]
start = "build/bma/9_route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
