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

# Tile port budgets, derived in "Ness-TF implementation", Tile port budgets
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.659]
output_ns = [0.0, 0.659]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the tile has no synchronizer or reset bypass for scan_mode to act on; the port stays so that every level has the same scan interface"

# The tile's own bench reaches a one-cycle reset and the sequencer's idle
# level, which its neighbours hide at the top
[[extra_bench]]
top = "tf_tile_tb"
files = ["tb/tf_tile_tb.sv"]
plusargs = ["+seed=1"]
