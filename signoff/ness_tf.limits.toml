# Ness-TF top level: the specification's limits

kind = "block"
kit = "asap7"
cells = 32000

[timing]
max_delay_ns = 0.941

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# hit links, the ready signal included
[[timing.port]]
name = ["hit0_*", "hit1_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# track links, the ready signal included
[[timing.port]]
name = ["trk0_*", "trk1_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# AHB-Lite slave
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hresetn", "hrdata", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# every other port in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained routed hits per 1,000 cycles on the workload run. The tile has
# 8 lanes, which the specification accepts at 128/lanes = 16 cycles a hit,
# so the 8 tiles sustain 500; 1% is left for the event boundaries.
[[goal]]
figure = "bench_routed_hits_per_kcycle"
min = 495

# The outline that the 56% tile utilization and the floorplan give, fixed at
# RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 197000
