include = ["signoff/bma.limits.toml", "signoff/bma_power.toml", "signoff/bma_design.toml"]

# Release 1.3 is a metal-only revision of release 1.2: its top is release
# 1.2's with spare cells joined to the logic in the wiring alone, and it is
# proved against the RTL as it stands, resynthesized.
[files]
synth = "build/bma/metal/synth.v"
def = "build/bma/metal/final.def"
gds = "build/bma/metal/final.gds"

[frozen]
start = "build/bma/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
