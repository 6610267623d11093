# Sign-off configuration of chebec_cbf
include = "signoff/chebec_cbf.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/chebec_cbf.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/chebec_cbf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chebec_cbf_shift.sdc"]

# Scan is stitched after placement, so the RTL has the ports but not the chains.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chained after global placement"

# The abstract rests on the layout alone, so sign-off compares the committed
# copy with the one just built. The timing models rest on sign-off's own
# parasitics and are compared by make views.
[[rebuilt]]
committed = "views/chebec_cbf.lef"
built = "build/views/chebec_cbf.lef"
