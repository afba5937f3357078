# Sign-off configuration of the base revision.
include = "signoff/dcmp.limits.toml"
design = "design.json"

[files]
synth = "build/dcmp/1_synth.v"
def = "build/dcmp/6_final.def"
gds = "build/dcmp/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The platform's SRAM views are typical-only, and its shipped models do not
# match every LEF pin, so each macro gets the project's own model.
[[macro]]
name = "fakeregfile_128x64"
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
