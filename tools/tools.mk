# Tool commands of the chebec_cbf flow

THREADS ?= 8

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = SYNTH_THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT)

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
