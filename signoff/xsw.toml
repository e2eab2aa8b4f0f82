# Sign-off configuration of the flat block xsw. The limits are the specification's.
include = "signoff/xsw.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/xsw_synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macro models with the kit's pin names
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/xsw_macro_fault_pkg.sv", "models/fakeregfile_128x64.sv"]

# Scan is stitched after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
