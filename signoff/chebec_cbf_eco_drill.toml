# Sign-off configuration of the ECO drill on release 1.4
# The drill changes the function, so the design is the patched copy of the
# RTL that make eco writes, and the locked testbench does not apply.
include = "signoff/chebec_cbf.limits.toml"
name = "chebec_cbf_eco_drill"
design = "build/eco/drill/design.json"
patience = 3

[files]
synth = "build/eco/drill/patch/reference.v"
def = "build/eco/drill/flow/6_final.def"
gds = "build/eco/drill/flow/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chained after global placement"

# A metal-only change on the release layout
# Cells, places, pins, outline and the supply straps on M8 and M9 with their
# vias must stay as the release has them; only spare connections and the
# signal wires of the touched nets change.
[frozen]
start = "build/flow/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the drill is a metal-only ECO on the routed database of release 1.4"

# The drill's own targets: spares and wires only
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
