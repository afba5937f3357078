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
  "_052263_",  # removed
  "_052264_",  # removed
  "_052273_",  # removed
  "_052274_",  # removed
  "_052283_",  # removed
  "_052289_",  # removed
  "_052290_",  # removed
  "_052291_",  # removed
  "_052292_",  # removed
  "_052293_",  # removed
  "_052297_",  # removed
  "_052840_",  # removed
  "_052841_",  # removed
  "_052842_",  # removed
  "_052843_",  # removed
  "_053212_",  # removed
  "_053214_",  # removed
  "_053215_",  # removed
  "_053216_",  # removed
  "_053250_",  # removed
  "_053251_",  # removed
  "_053252_",  # removed
  "_053288_",  # removed
  "_053289_",  # removed
  "_053290_",  # removed
  "_054613_",  # removed
  "_054614_",  # removed
  "_054615_",  # removed
  "_054616_",  # removed
  "_054617_",  # removed
  "_054618_",  # removed
  "_054619_",  # removed
  "_054620_",  # removed
  "_054621_",  # removed
  "_054622_",  # removed
  "_054623_",  # removed
  "_054624_",  # removed
  "_054625_",  # removed
  "_054626_",  # removed
  "_054627_",  # removed
  "_054628_",  # removed
  "_054629_",  # removed
  "_058799_",  # removed
  "_058800_",  # removed
  "_059939_",  # removed
  "_059940_",  # removed
  "_059941_",  # removed
  "_059942_",  # removed
  "_059943_",  # removed
  "_063552_",  # removed
  "_063553_",  # removed
  "_063559_",  # removed
  "_063560_",  # removed
  "_063681_",  # removed
  "_063683_",  # removed
  "_063684_",  # removed
  "_063685_",  # removed
  "_063690_",  # removed
  "_063691_",  # removed
  "_063814_",  # removed
  "_063816_",  # removed
  "_063817_",  # removed
  "_063820_",  # removed
  "_063823_",  # removed
  "_063824_",  # removed
  "_063944_",  # removed
  "_063946_",  # removed
  "_064117_",  # removed
  "_064118_",  # removed
  "_064119_",  # removed
  "_064120_",  # removed
  "_064121_",  # removed
  "_064122_",  # removed
  "_064123_",  # removed
  "_064124_",  # removed
  "_064125_",  # removed
  "_064126_",  # removed
  "_064127_",  # removed
  "_064128_",  # removed
  "_064130_",  # removed
  "_064131_",  # removed
  "_064132_",  # removed
  "_064134_",  # removed
  "_064135_",  # removed
  "_064136_",  # removed
  "_064138_",  # removed
  "_073417_",  # removed
  "_073418_",  # removed
  "_073422_",  # removed
  "_073423_",  # removed
  "_073425_",  # removed
  "_073427_",  # removed
  "_073428_",  # removed
  "_073429_",  # removed
  "_073430_",  # removed
  "_073431_",  # removed
  "_073432_",  # removed
  "_073433_",  # removed
  "_073434_",  # removed
  "_073437_",  # removed
  "_073438_",  # removed
  "_073439_",  # removed
  "_073441_",  # removed
  "_073442_",  # removed
  "_073443_",  # removed
  "_073444_",  # removed
  "_073445_",  # removed
  "_073446_",  # removed
  "_073447_",  # removed
  "_073448_",  # removed
  "_073449_",  # removed
  "_073450_",  # removed
  "_073451_",  # removed
  "_073455_",  # removed
  "_073921_",  # removed
  "_073922_",  # removed
  "_073923_",  # removed
  "_073924_",  # removed
  "_075091_",  # removed
  "_075092_",  # removed
  "_075093_",  # removed
  "_075094_",  # removed
  "_075095_",  # removed
  "_075096_",  # removed
  "_075097_",  # removed
  "_075189_",  # removed
  "_075195_",  # removed
  "_075201_",  # removed
  "_075328_",  # removed
  "_075329_",  # removed
  "_075330_",  # removed
  "_075331_",  # removed
  "_075332_",  # removed
  "_075333_",  # removed
  "_075335_",  # removed
  "_075337_",  # removed
  "_075744_",  # removed
  "_075745_",  # removed
  "_075746_",  # removed
  "_075747_",  # removed
  "_075748_",  # removed
  "_075819_",  # removed
  "_075822_",  # removed
  "_075823_",  # removed
  "_075824_",  # removed
  "_075825_",  # removed
  "_075826_",  # removed
  "_075827_",  # removed
  "_075828_",  # removed
  "_075829_",  # removed
  "_075830_",  # removed
  "_075844_",  # removed
  "_075846_",  # removed
  "_075847_",  # removed
  "_075848_",  # removed
  "_075849_",  # removed
  "_075850_",  # removed
  "_075851_",  # removed
  "_075852_",  # removed
  "_075853_",  # removed
  "_075865_",  # removed
  "_075866_",  # removed
  "_075867_",  # removed
  "_075868_",  # removed
  "_075869_",  # removed
  "_075870_",  # removed
  "_075871_",  # removed
  "_075872_",  # removed
  "_075873_",  # removed
  "_075886_",  # removed
  "_075887_",  # removed
  "_075888_",  # removed
  "_075889_",  # removed
  "_075890_",  # removed
  "_075891_",  # removed
  "_075892_",  # removed
  "_075893_",  # removed
  "_075894_",  # removed
  "rebuffer2305",  # removed
  "rebuffer2819",  # removed
  "rebuffer2864",  # removed
  "rebuffer3130",  # removed
  "rebuffer3581",  # removed
  "rebuffer3952",  # removed
  "rebuffer4011",  # removed
  "rebuffer4969",  # removed
  "rebuffer4984",  # removed
  "rebuffer6515",  # removed
  "remap5161",  # removed
  # end: start cells that the ECO stage removed or moved
]
reason = "the loaded flags are the ECO's new registers, each a new sink on an ungated clk leaf; the own_lane flops and the gates that only they or the changed cones read are logic that the ECO removes; a moved cell made room for a new one within the stage's displacement limit"

# At most 400 cells added or moved by the ECO
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 400
