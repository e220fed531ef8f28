# Ness-TF tile: the specification's limits for the hardened tile

kind = "block"
kit = "asap7"
cells = 48000

[timing]
max_delay_ns = 0.941

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 6.0
macro_mw.fakeram_256x64 = 2.0

# The outline that the 56% utilization gives, fixed at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 19140
