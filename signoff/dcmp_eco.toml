# Sign-off configuration of the ECO revision: the patched RTL, resynthesized, copied into the
# base's routed database by flow/eco.tcl.
include = "signoff/dcmp_eco.limits.toml"
design = "design_eco.json"

[files]
synth = "build/dcmp_eco/1_synth.v"
def = "build/dcmp_eco/6_final.def"
gds = "build/dcmp_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The platform's SRAM views are typical-only, and its shipped models do not
# match every LEF pin, so each macro gets the project's own model.
# The flow reads a copy of the input buffer's abstract with its M4 supply rails
# pulled in from the pin edge (flow/macro_views.py), so sign-off reads the same one.
[[macro]]
name = "fakeregfile_128x64"
lef = "build/views/fakeregfile_128x64.lef"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

# Scan is stitched after the first global placement.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Both resets are asynchronous inputs that only reach their synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous resets, each synchronized in its own domain"

# The APB block's handshake: request and acknowledge are single levels through two-flop
# synchronizers, and each sticky error bit is a level synchronized alone for the interrupt.
# The core's synchronized reset reaches the APB side the same way, so that a waiting access
# ends with pslverr.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge", "u_apb.error_status", "u_core_reset_sync.second"]
reason = "four-phase request and acknowledge levels, sticky error levels and the core reset level"

# Address, write flag and data stand still while the request is high, and the core side
# reads them only once its synchronized request is seen; read data stands still in its
# holding register until the acknowledge, synchronized, lets the APB side take it.
[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_write", "u_apb.request_data", "u_apb.read_hold"]
reason = "held words of the four-phase handshake, taken only under the synchronized request or acknowledge"

# The register map is word-addressed, so the two low address bits are ignored, as the
# specification says. The slave takes a transfer on psel and answers in the access phase,
# and its idle state never meets a finished transfer's access phase, so penable carries
# nothing that it needs.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "word addresses; transfers are taken on psel, so penable is redundant for this slave"

# The ECO keeps the base's pins, outline, clock tree and placement. The new loaded flags are new
# sinks on ungated clk leaves, beside their table ports. The loader's two own_lane flops and the
# gates that the patch sweeps (the removed lines of build/dcmp_eco/eco_joins.txt) are the removed
# start cells; the moved lines are start cells that the legaliser shifted to make room. The list
# between the markers is written by make eco-except, and make signoff checks it.
[frozen]
start = "build/dcmp/6_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "g_lane*.u_table_port.loaded*",
  "u_loader.own_lane*",
  # begin: start cells that the ECO stage removed or moved (written by flow/frozen_except.py)
  "_057037_",  # moved
  "_064466_",  # moved
  "g_lane[1].u_lane.a_valid$_SDFF_PP0_",  # moved
  "g_lane[1].u_lane.fetch_index[4]$_SDFFE_PP0P_",  # moved
  "rebuffer3761",  # moved
  "rebuffer5114",  # moved
  "_050765_",  # removed
  "_050766_",  # removed
  "_050773_",  # removed
  "_050774_",  # removed
  "_050785_",  # removed
  "_050786_",  # removed
  "_050793_",  # removed
  "_050794_",  # removed
  "_050795_",  # removed
  "_050796_",  # removed
  "_050801_",  # removed
  "_050806_",  # removed
  "_050807_",  # removed
  "_050808_",  # removed
  "_050865_",  # removed
  "_051113_",  # removed
  "_051115_",  # removed
  "_051116_",  # removed
  "_051117_",  # removed
  "_051153_",  # removed
  "_051155_",  # removed
  "_051156_",  # removed
  "_051157_",  # removed
  "_051192_",  # removed
  "_051193_",  # removed
  "_051194_",  # removed
  "_051195_",  # removed
  "_051196_",  # removed
  "_053050_",  # removed
  "_053051_",  # removed
  "_053052_",  # removed
  "_053053_",  # removed
  "_053054_",  # removed
  "_053055_",  # removed
  "_053056_",  # removed
  "_053057_",  # removed
  "_053058_",  # removed
  "_053059_",  # removed
  "_053060_",  # removed
  "_053061_",  # removed
  "_053062_",  # removed
  "_053063_",  # removed
  "_053064_",  # removed
  "_053065_",  # removed
  "_053066_",  # removed
  "_053231_",  # removed
  "_053234_",  # removed
  "_053300_",  # removed
  "_053426_",  # removed
  "_053431_",  # removed
  "_053435_",  # removed
  "_053471_",  # removed
  "_053472_",  # removed
  "_053473_",  # removed
  "_053474_",  # removed
  "_053477_",  # removed
  "_053478_",  # removed
  "_053479_",  # removed
  "_056850_",  # removed
  "_058029_",  # removed
  "_058030_",  # removed
  "_058031_",  # removed
  "_058071_",  # removed
  "_061758_",  # removed
  "_061759_",  # removed
  "_061764_",  # removed
  "_061765_",  # removed
  "_061887_",  # removed
  "_061889_",  # removed
  "_061890_",  # removed
  "_061891_",  # removed
  "_061892_",  # removed
  "_061896_",  # removed
  "_061897_",  # removed
  "_062022_",  # removed
  "_062023_",  # removed
  "_062025_",  # removed
  "_062026_",  # removed
  "_062027_",  # removed
  "_062033_",  # removed
  "_062034_",  # removed
  "_062054_",  # removed
  "_062159_",  # removed
  "_062161_",  # removed
  "_062163_",  # removed
  "_062324_",  # removed
  "_062325_",  # removed
  "_062326_",  # removed
  "_062327_",  # removed
  "_062328_",  # removed
  "_062329_",  # removed
  "_062330_",  # removed
  "_062331_",  # removed
  "_062332_",  # removed
  "_062333_",  # removed
  "_062334_",  # removed
  "_062336_",  # removed
  "_062337_",  # removed
  "_062340_",  # removed
  "_062341_",  # removed
  "_062344_",  # removed
  "_062345_",  # removed
  "_062347_",  # removed
  "_064292_",  # removed
  "_064294_",  # removed
  "_064387_",  # removed
  "_064388_",  # removed
  "_064391_",  # removed
  "_064393_",  # removed
  "_064394_",  # removed
  "_073533_",  # removed
  "_073534_",  # removed
  "_073539_",  # removed
  "_073544_",  # removed
  "_073545_",  # removed
  "_073549_",  # removed
  "_073550_",  # removed
  "_073554_",  # removed
  "_073555_",  # removed
  "_073556_",  # removed
  "_073560_",  # removed
  "_073561_",  # removed
  "_073566_",  # removed
  "_073567_",  # removed
  "_073568_",  # removed
  "_073572_",  # removed
  "_074188_",  # removed
  "_074189_",  # removed
  "_074190_",  # removed
  "_074191_",  # removed
  "_075251_",  # removed
  "_075252_",  # removed
  "_075253_",  # removed
  "_075254_",  # removed
  "_075255_",  # removed
  "_075256_",  # removed
  "_075257_",  # removed
  "_075327_",  # removed
  "_075334_",  # removed
  "_075340_",  # removed
  "_075480_",  # removed
  "_075481_",  # removed
  "_075482_",  # removed
  "_075483_",  # removed
  "_075484_",  # removed
  "_075485_",  # removed
  "_075487_",  # removed
  "_075490_",  # removed
  "_075495_",  # removed
  "_075496_",  # removed
  "_075499_",  # removed
  "_075500_",  # removed
  "_075501_",  # removed
  "_075503_",  # removed
  "_075504_",  # removed
  "_075518_",  # removed
  "_075852_",  # removed
  "_075853_",  # removed
  "_075854_",  # removed
  "_075855_",  # removed
  "_075856_",  # removed
  "_075889_",  # removed
  "_075928_",  # removed
  "_075929_",  # removed
  "_075931_",  # removed
  "_075933_",  # removed
  "_075934_",  # removed
  "_075935_",  # removed
  "_075949_",  # removed
  "_075950_",  # removed
  "_075951_",  # removed
  "_075952_",  # removed
  "_075953_",  # removed
  "_075954_",  # removed
  "_075955_",  # removed
  "_075956_",  # removed
  "_075970_",  # removed
  "_075971_",  # removed
  "_075972_",  # removed
  "_075974_",  # removed
  "_075975_",  # removed
  "_075976_",  # removed
  "_075990_",  # removed
  "_075991_",  # removed
  "_075992_",  # removed
  "_075994_",  # removed
  "_075995_",  # removed
  "_075996_",  # removed
  "rebuffer2878",  # removed
  "remap5227",  # removed
  "remap5680",  # removed
  "remap6041",  # removed
  "remap6042",  # removed
  # end: start cells that the ECO stage removed or moved
]
reason = "the loaded flags are the ECO's new registers, each a new sink on an ungated clk leaf; the own_lane flops and the gates that only they or the changed cones read are logic that the ECO removes; a moved cell made room for a new one within the stage's displacement limit"

# At most 400 cells added or moved by the ECO
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 400
