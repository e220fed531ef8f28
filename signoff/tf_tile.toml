# Ness-TF tile sign-off configuration
include = "signoff/tf_tile.limits.toml"
design = "designs/tf_tile.json"

[files]
synth = "build/tf_tile/results/asap7/tf_tile/base/1_2_yosys.v"
def = "build/tf_tile/results/asap7/tf_tile/base/6_final.def"
gds = "build/tf_tile/results/asap7/tf_tile/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/tf_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tf_tile/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
