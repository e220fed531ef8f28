# Ness-TF top-level sign-off configuration
include = "signoff/ness_tf.limits.toml"
design = "designs/ness_tf.json"
# The top has eight tiles flat in its GDS, and its decks and timing runs take
# several times the tile's.
patience = 3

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

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "a transfer starts on htrans[1], so SEQ is taken as NONSEQ and BUSY as IDLE, as the interface specification states"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, asserted at once and released through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request", "u_cfg_cdc.busy", "u_cfg_cdc.done"]
reason = "levels of the register crossing's four-phase handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_ctrl.done", "u_reset_ctrl.u_sync.q"]
reason = "the core's reset state clears the fabric side's synchronizers, so that no access starts while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held_addr", "u_cfg_cdc.held_write", "u_cfg_cdc.held_wdata"]
reason = "held from before the request rises until done is seen; the core takes them only with the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_master.resp_rdata", "u_cfg_master.resp_error"]
reason = "held by the core from before done rises; the fabric side takes them only with the synchronized done"

# Feed points on the M9 straps that stand for the chip's bumps, as
# "Ness-TF implementation", Power grid derives them (generated from that rule)
[power]
sources.VDD = [
  ["M9", 7.896, 21.600], ["M9", 7.896, 64.800], ["M9", 7.896, 108.000], ["M9", 7.896, 151.200],
  ["M9", 7.896, 194.400], ["M9", 7.896, 237.600], ["M9", 7.896, 280.800], ["M9", 7.896, 324.000],
  ["M9", 7.896, 367.200], ["M9", 7.896, 410.400], ["M9", 7.896, 453.600], ["M9", 7.896, 496.800],
  ["M9", 7.896, 540.000], ["M9", 7.896, 583.200], ["M9", 51.096, 21.600], ["M9", 51.096, 64.800],
  ["M9", 51.096, 108.000], ["M9", 51.096, 151.200], ["M9", 51.096, 194.400], ["M9", 51.096, 237.600],
  ["M9", 51.096, 280.800], ["M9", 51.096, 324.000], ["M9", 51.096, 367.200], ["M9", 51.096, 410.400],
  ["M9", 51.096, 453.600], ["M9", 51.096, 496.800], ["M9", 51.096, 540.000], ["M9", 51.096, 583.200],
  ["M9", 94.296, 21.600], ["M9", 94.296, 64.800], ["M9", 94.296, 108.000], ["M9", 94.296, 151.200],
  ["M9", 94.296, 194.400], ["M9", 94.296, 237.600], ["M9", 94.296, 280.800], ["M9", 94.296, 324.000],
  ["M9", 94.296, 367.200], ["M9", 94.296, 410.400], ["M9", 94.296, 453.600], ["M9", 94.296, 496.800],
  ["M9", 94.296, 540.000], ["M9", 94.296, 583.200], ["M9", 137.496, 21.600], ["M9", 137.496, 64.800],
  ["M9", 137.496, 108.000], ["M9", 137.496, 151.200], ["M9", 137.496, 194.400], ["M9", 137.496, 237.600],
  ["M9", 137.496, 280.800], ["M9", 137.496, 324.000], ["M9", 137.496, 367.200], ["M9", 137.496, 410.400],
  ["M9", 137.496, 453.600], ["M9", 137.496, 496.800], ["M9", 137.496, 540.000], ["M9", 137.496, 583.200],
  ["M9", 180.696, 21.600], ["M9", 180.696, 64.800], ["M9", 180.696, 108.000], ["M9", 180.696, 151.200],
  ["M9", 180.696, 194.400], ["M9", 180.696, 237.600], ["M9", 180.696, 280.800], ["M9", 180.696, 324.000],
  ["M9", 180.696, 367.200], ["M9", 180.696, 410.400], ["M9", 180.696, 453.600], ["M9", 180.696, 496.800],
  ["M9", 180.696, 540.000], ["M9", 180.696, 583.200], ["M9", 223.896, 21.600], ["M9", 223.896, 64.800],
  ["M9", 223.896, 108.000], ["M9", 223.896, 151.200], ["M9", 223.896, 194.400], ["M9", 223.896, 237.600],
  ["M9", 223.896, 280.800], ["M9", 223.896, 324.000], ["M9", 223.896, 367.200], ["M9", 223.896, 410.400],
  ["M9", 223.896, 453.600], ["M9", 223.896, 496.800], ["M9", 223.896, 540.000], ["M9", 223.896, 583.200],
  ["M9", 267.096, 21.600], ["M9", 267.096, 64.800], ["M9", 267.096, 108.000], ["M9", 267.096, 151.200],
  ["M9", 267.096, 194.400], ["M9", 267.096, 237.600], ["M9", 267.096, 280.800], ["M9", 267.096, 324.000],
  ["M9", 267.096, 367.200], ["M9", 267.096, 410.400], ["M9", 267.096, 453.600], ["M9", 267.096, 496.800],
  ["M9", 267.096, 540.000], ["M9", 267.096, 583.200], ["M9", 310.296, 21.600], ["M9", 310.296, 64.800],
  ["M9", 310.296, 108.000], ["M9", 310.296, 151.200], ["M9", 310.296, 194.400], ["M9", 310.296, 237.600],
  ["M9", 310.296, 280.800], ["M9", 310.296, 324.000], ["M9", 310.296, 367.200], ["M9", 310.296, 410.400],
  ["M9", 310.296, 453.600], ["M9", 310.296, 496.800], ["M9", 310.296, 540.000], ["M9", 310.296, 583.200],
]
sources.VSS = [
  ["M9", 26.896, 43.200], ["M9", 26.896, 86.400], ["M9", 26.896, 129.600], ["M9", 26.896, 172.800],
  ["M9", 26.896, 216.000], ["M9", 26.896, 259.200], ["M9", 26.896, 302.400], ["M9", 26.896, 345.600],
  ["M9", 26.896, 388.800], ["M9", 26.896, 432.000], ["M9", 26.896, 475.200], ["M9", 26.896, 518.400],
  ["M9", 26.896, 561.600], ["M9", 70.096, 43.200], ["M9", 70.096, 86.400], ["M9", 70.096, 129.600],
  ["M9", 70.096, 172.800], ["M9", 70.096, 216.000], ["M9", 70.096, 259.200], ["M9", 70.096, 302.400],
  ["M9", 70.096, 345.600], ["M9", 70.096, 388.800], ["M9", 70.096, 432.000], ["M9", 70.096, 475.200],
  ["M9", 70.096, 518.400], ["M9", 70.096, 561.600], ["M9", 113.296, 43.200], ["M9", 113.296, 86.400],
  ["M9", 113.296, 129.600], ["M9", 113.296, 172.800], ["M9", 113.296, 216.000], ["M9", 113.296, 259.200],
  ["M9", 113.296, 302.400], ["M9", 113.296, 345.600], ["M9", 113.296, 388.800], ["M9", 113.296, 432.000],
  ["M9", 113.296, 475.200], ["M9", 113.296, 518.400], ["M9", 113.296, 561.600], ["M9", 156.496, 43.200],
  ["M9", 156.496, 86.400], ["M9", 156.496, 129.600], ["M9", 156.496, 172.800], ["M9", 156.496, 216.000],
  ["M9", 156.496, 259.200], ["M9", 156.496, 302.400], ["M9", 156.496, 345.600], ["M9", 156.496, 388.800],
  ["M9", 156.496, 432.000], ["M9", 156.496, 475.200], ["M9", 156.496, 518.400], ["M9", 156.496, 561.600],
  ["M9", 199.696, 43.200], ["M9", 199.696, 86.400], ["M9", 199.696, 129.600], ["M9", 199.696, 172.800],
  ["M9", 199.696, 216.000], ["M9", 199.696, 259.200], ["M9", 199.696, 302.400], ["M9", 199.696, 345.600],
  ["M9", 199.696, 388.800], ["M9", 199.696, 432.000], ["M9", 199.696, 475.200], ["M9", 199.696, 518.400],
  ["M9", 199.696, 561.600], ["M9", 242.896, 43.200], ["M9", 242.896, 86.400], ["M9", 242.896, 129.600],
  ["M9", 242.896, 172.800], ["M9", 242.896, 216.000], ["M9", 242.896, 259.200], ["M9", 242.896, 302.400],
  ["M9", 242.896, 345.600], ["M9", 242.896, 388.800], ["M9", 242.896, 432.000], ["M9", 242.896, 475.200],
  ["M9", 242.896, 518.400], ["M9", 242.896, 561.600], ["M9", 286.096, 43.200], ["M9", 286.096, 86.400],
  ["M9", 286.096, 129.600], ["M9", 286.096, 172.800], ["M9", 286.096, 216.000], ["M9", 286.096, 259.200],
  ["M9", 286.096, 302.400], ["M9", 286.096, 345.600], ["M9", 286.096, 388.800], ["M9", 286.096, 432.000],
  ["M9", 286.096, 475.200], ["M9", 286.096, 518.400], ["M9", 286.096, 561.600],
]
