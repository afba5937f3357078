# Sign-off configuration of the three-lane derivative: the metal revision's RTL with LANES = 3 (the
# patched copy that make l3-rtl writes), implemented by the whole flow in a slot of its own.
include = "signoff/dcmp_l3.limits.toml"
design = "design_l3.json"

[files]
synth = "build/dcmp_l3/1_synth.v"
def = "build/dcmp_l3/6_final.def"
gds = "build/dcmp_l3/6_final.gds"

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

