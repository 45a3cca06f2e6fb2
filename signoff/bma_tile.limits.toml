# Sericite-BMA tile: the specification's limits

kind = "block"
kit = "asap7"
cells = 44000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[limits]
ir_drop_pct = 0.8

# Tile outline fixed at RTL freeze: 48.87 x 112.59 um
[[goal]]
figure = "die_area_um2"
max = 5505
