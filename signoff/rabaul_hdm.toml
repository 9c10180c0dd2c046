# Rabaul-HDM sign-off configuration
include = "signoff/rabaul_hdm.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/rabaul_hdm.v"
def = "build/final/rabaul_hdm.def"
gds = "build/final/rabaul_hdm.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# Scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
