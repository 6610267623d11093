# Metal-only ECO on the routed database
# make eco ECO=eco/NAME applies NAME's RTL patch to a copy of the sources,
# synthesizes it, derives the patch against the routed netlist, rewires the
# spares and routes the touched nets in build/eco/NAME.

ECO ?= eco/drill
ECO_NAME := $(notdir $(ECO))
ECO_BUILD := $(BUILD)/eco/$(ECO_NAME)
ECO_REACH ?= 40
ECO_LIBS := $(foreach vt,LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
  $(foreach macro,fakeram_256x128 fakeram7_256x256 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.PHONY: eco eco-report eco-tests
eco: $(ECO_BUILD)/flow/6_final.gds $(ECO_BUILD)/patch/reference.v

# Patched copy of the sources
$(ECO_BUILD)/stamps/sources.sum: $(RTL) $(wildcard model/*.py) $(wildcard $(ECO)/*.patch) FORCE
	$(call content_stamp,$(RTL) $(wildcard model/*.py) $(wildcard $(ECO)/*.patch))

$(ECO_BUILD)/src/rtl/chebec_cbf.v: $(ECO_BUILD)/stamps/sources.sum
	rm -rf $(ECO_BUILD)/src
	mkdir -p $(ECO_BUILD)/src
	cp -r rtl model $(ECO_BUILD)/src/
	patch -p1 -s -d $(ECO_BUILD)/src < $(ECO)/rtl.patch
	if [ -f $(ECO)/model.patch ]; then patch -p1 -s -d $(ECO_BUILD)/src < $(ECO)/model.patch; fi
	sed 's|"rtl/|"$(ECO_BUILD)/src/rtl/|; s|^\(    \)"rtl"|\1"$(ECO_BUILD)/src/rtl"|' design.json > $(ECO_BUILD)/design.json

# Synthesis of the changed RTL
$(ECO_BUILD)/synth/chebec_cbf.v: $(ECO_BUILD)/src/rtl/chebec_cbf.v $(SYNTH_SCRIPT)
	mkdir -p $(ECO_BUILD)/synth
	SYNTH_SDC=constraints/chebec_cbf_func.sdc $(SYNTH_RUN) $(ECO_BUILD)/synth default $(sort $(wildcard $(ECO_BUILD)/src/rtl/*.v)) \
	  > $(ECO_BUILD)/synth/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }
	@$(SYNTH_COUNTS) $(ECO_BUILD)/synth/synth.log

# Netlist of the routed base
$(ECO_BUILD)/base.v: $(FLOW_BUILD)/5_route.odb flow/eco_base.tcl
	mkdir -p $(ECO_BUILD)
	ECO_BASE=$(FLOW_BUILD)/5_route.odb ECO_NETLIST=$@ $(PNR_RUN) -log $(ECO_BUILD)/base.log flow/eco_base.tcl > /dev/null

# Functional patch mapped onto the spares
$(ECO_BUILD)/patch/edits.tsv $(ECO_BUILD)/patch/reference.v &: $(ECO_BUILD)/synth/chebec_cbf.v $(ECO_BUILD)/base.v $(FLOW_BUILD)/6_final.def scripts/eco_patch.py
	python3 scripts/eco_patch.py --base $(ECO_BUILD)/base.v --new $(ECO_BUILD)/synth/chebec_cbf.v \
	  --def $(FLOW_BUILD)/6_final.def --spares $(FLOW_BUILD)/spares.tsv --reach $(ECO_REACH) \
	  --liberty $(ECO_LIBS) --mapper "$(ECO_MAP_RUN)" --out $(ECO_BUILD)/patch

# Rewiring and routing on the routed base
$(ECO_BUILD)/flow/6_final.def: $(ECO_BUILD)/patch/edits.tsv flow/eco.tcl
	mkdir -p $(ECO_BUILD)/flow $(ECO_BUILD)/reports
	ECO_BASE=$(FLOW_BUILD)/5_route.odb ECO_EDITS=$< ECO_BUILD=$(ECO_BUILD) \
	  $(PNR_RUN) -log $(ECO_BUILD)/flow/eco.log flow/eco.tcl > /dev/null

$(ECO_BUILD)/flow/6_final.gds: $(ECO_BUILD)/flow/6_final.def $(FLOW_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=chebec_cbf -rd in_def=$< -rd in_files="$(STREAM_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/flow/6_final_gds.log 2>&1 || { tail -20 $(ECO_BUILD)/flow/6_final_gds.log; exit 1; }

# Timing of the ECO layout in both modes at both corners
eco-report: $(ECO_BUILD)/flow/6_final.def
	REPORT_STAGE=6_final FLOW_BUILD=$(ECO_BUILD)/flow $(PNR_RUN) -log $(ECO_BUILD)/flow/6_final_report.log flow/report.tcl > /dev/null
	@cat $(ECO_BUILD)/flow/reports/6_final_summary.txt

# Tests of the patch derivation on a small design
eco-tests:
	ECO_MAPPER="$(ECO_MAP_RUN)" python3 tests/eco/run_tests.py --out $(BUILD)/eco_tests
