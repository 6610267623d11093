# Tool commands of the chebec_cbf flow

THREADS ?= 8

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = SYNTH_THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT)
# Print the cell and register count line of a synthesis log
SYNTH_COUNTS = grep -h "FLOW-040"

# Layout, from floorplan to routing
PNR := laypnr
PNR_RUN = $(PNR) -threads $(THREADS) -exit

# Simulation and equivalence
SIM := poppy
EQUIV := eqcheck

# Versions for the run records
tool-versions:
	@$(SYNTH) --version
	@$(PNR) --version
	@$(SIM) --version
	@$(EQUIV) --version
.PHONY: tool-versions

# Spare cell mapping of an ECO patch (scripts/eco_patch.py --mapper)
ECO_MAP_RUN = env SYNTH_THREADS=1 $(SYNTH) tools/eco_map.tcl
