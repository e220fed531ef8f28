# Ness-TF top-level sign-off configuration
include = "signoff/ness_tf.limits.toml"
design = "designs/ness_tf.json"

[files]
synth = "build/ness_tf/results/asap7/ness_tf/base/1_2_yosys.v"
def = "build/ness_tf/results/asap7/ness_tf/base/6_final.def"
gds = "build/ness_tf/results/asap7/ness_tf/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "tf_tile"
lef = "build/tf_tile/views/tf_tile.lef"
gds = "build/tf_tile/results/asap7/tf_tile/base/6_final.gds"
lib = { slow = "build/tf_tile/views/tf_tile_slow.lib", fast = "build/tf_tile/views/tf_tile_fast.lib", typical = "build/tf_tile/views/tf_tile_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ness_tf/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ness_tf/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, asserted at once and released through a two-stage synchronizer"
