# chebec_cbf build

include tools/tools.mk
.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_BUILD := $(BUILD)/flow
STAMPS := $(FLOW_BUILD)/stamps
NETLIST := $(SYNTH_DIR)/chebec_cbf.v
RTL := $(sort $(wildcard rtl/*.v))
LANES ?= default
LANE_COUNTS := 2 3 4 5

export FLOW_HOME
export FLOW_DIR := flow
export FLOW_BUILD
export FLOW_NETLIST := $(NETLIST)
export FLOW_SDC := constraints/chebec_cbf_flow.sdc
export FLOW_CONSTRAINTS := constraints

# Stages run again when the content of their inputs changes, not their dates.
# Each stamp holds the checksums of a stage's inputs and is rewritten only
# when they differ.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: all flow synth floorplan place cts route final report report-cts report-route early check-floorplan check-cts image synth-lanes clean-flow FORCE
FORCE:

all: flow

# Synthesis
$(STAMPS)/synth.sum: $(RTL) FORCE
	$(call content_stamp,$(RTL) rtl/cbf_config.vh $(SYNTH_SCRIPT) constraints/chebec_cbf_func.sdc,LANES=$(LANES))

$(NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	SYNTH_SDC=constraints/chebec_cbf_func.sdc $(SYNTH_RUN) $(SYNTH_DIR) $(LANES) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_COUNTS) $(SYNTH_DIR)/synth.log

synth: $(NETLIST)

# Cell counts over the lane range
synth-lanes: $(RTL)
	@for lanes in $(LANE_COUNTS); do \
	  SYNTH_SDC=constraints/chebec_cbf_func.sdc $(SYNTH_RUN) $(SYNTH_DIR)/lanes_$$lanes $$lanes $(RTL) > $(SYNTH_DIR)/lanes_$$lanes.log 2>&1 || exit 1; \
	  echo "LANES=$$lanes $$($(SYNTH_COUNTS) $(SYNTH_DIR)/lanes_$$lanes.log)"; \
	done

# Floorplan, scan swap and power grid
FLOORPLAN_SCRIPTS := flow/setup.tcl flow/floorplan.tcl flow/pins.tcl flow/scan.tcl flow/pdn.tcl constraints/chebec_cbf_flow.sdc
$(STAMPS)/floorplan.sum: $(NETLIST) FORCE
	$(call content_stamp,$(NETLIST) $(FLOORPLAN_SCRIPTS))

$(FLOW_BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(PNR_RUN) -log $(FLOW_BUILD)/2_floorplan.log flow/floorplan.tcl > /dev/null

floorplan: $(FLOW_BUILD)/2_floorplan.odb

# Global placement with scan stitching
$(STAMPS)/global_place.sum: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call content_stamp,$(FLOW_BUILD)/2_floorplan.odb flow/setup.tcl flow/place.tcl flow/scan.tcl constraints/chebec_cbf_flow.sdc)

$(FLOW_BUILD)/3_1_global_place.odb: $(STAMPS)/global_place.sum
	$(PNR_RUN) -log $(FLOW_BUILD)/3_1_global_place.log flow/place.tcl > /dev/null

# Spare cells
$(STAMPS)/spares.sum: $(FLOW_BUILD)/3_1_global_place.odb FORCE
	$(call content_stamp,$(FLOW_BUILD)/3_1_global_place.odb flow/setup.tcl flow/spares.tcl)

$(FLOW_BUILD)/3_2_spares.odb: $(STAMPS)/spares.sum
	$(PNR_RUN) -log $(FLOW_BUILD)/3_2_spares.log flow/spares.tcl > /dev/null

# Repair and legalization
$(STAMPS)/place.sum: $(FLOW_BUILD)/3_2_spares.odb FORCE
	$(call content_stamp,$(FLOW_BUILD)/3_2_spares.odb flow/setup.tcl flow/place_repair.tcl constraints/chebec_cbf_flow.sdc)

$(FLOW_BUILD)/3_place.odb: $(STAMPS)/place.sum
	$(PNR_RUN) -log $(FLOW_BUILD)/3_place.log flow/place_repair.tcl > /dev/null

place: $(FLOW_BUILD)/3_place.odb

# Clock tree and repair
$(STAMPS)/cts.sum: $(FLOW_BUILD)/3_place.odb FORCE
	$(call content_stamp,$(FLOW_BUILD)/3_place.odb flow/setup.tcl flow/cts.tcl constraints/chebec_cbf_flow.sdc)

$(FLOW_BUILD)/4_cts.odb: $(STAMPS)/cts.sum
	$(PNR_RUN) -log $(FLOW_BUILD)/4_cts.log flow/cts.tcl > /dev/null

cts: $(FLOW_BUILD)/4_cts.odb

$(STAMPS)/report_cts.sum: $(FLOW_BUILD)/4_cts.odb FORCE
	$(call content_stamp,$(FLOW_BUILD)/4_cts.odb flow/setup.tcl flow/report.tcl constraints/chebec_cbf_func.sdc constraints/chebec_cbf_shift.sdc)

$(FLOW_BUILD)/reports/4_cts_summary.txt: $(STAMPS)/report_cts.sum
	REPORT_STAGE=4_cts $(PNR_RUN) -log $(FLOW_BUILD)/4_cts_report.log flow/report.tcl > /dev/null
	@cat $@

report-cts: $(FLOW_BUILD)/reports/4_cts_summary.txt

# Routing
$(STAMPS)/route.sum: $(FLOW_BUILD)/4_cts.odb FORCE
	$(call content_stamp,$(FLOW_BUILD)/4_cts.odb flow/setup.tcl flow/route.tcl constraints/chebec_cbf_flow.sdc signoff/pending)

$(FLOW_BUILD)/5_route.odb: $(STAMPS)/route.sum
	$(PNR_RUN) -log $(FLOW_BUILD)/5_route.log flow/route.tcl > /dev/null

route: $(FLOW_BUILD)/5_route.odb

$(STAMPS)/report_route.sum: $(FLOW_BUILD)/5_route.odb FORCE
	$(call content_stamp,$(FLOW_BUILD)/5_route.odb flow/setup.tcl flow/report.tcl constraints/chebec_cbf_func.sdc constraints/chebec_cbf_shift.sdc)

$(FLOW_BUILD)/reports/5_route_summary.txt: $(STAMPS)/report_route.sum
	REPORT_STAGE=5_route $(PNR_RUN) -log $(FLOW_BUILD)/5_route_report.log flow/report.tcl > /dev/null
	@cat $@

report-route: $(FLOW_BUILD)/reports/5_route_summary.txt

# Final layout and stream for sign-off
# The cells' GDS is merged over the routed DEF. The fakeram macros ship no
# layout, so their cells stay empty, as sign-off takes kit macros as black boxes.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
STREAM_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(FLOW_BUILD)/6_final.def: $(FLOW_BUILD)/5_route.odb
	cp $(FLOW_BUILD)/5_route.def $@

$(FLOW_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	sed "s|<lef-files>.*</lef-files>|$(foreach lef,$(STREAM_LEFS),<lef-files>$(lef)</lef-files>)|" $< > $@

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=chebec_cbf -rd in_def=$< -rd in_files="$(STREAM_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/6_final_gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/6_final_gds.log; exit 1; }

final: $(FLOW_BUILD)/6_final.gds

# Timing of each mode and corner on the placed design
$(STAMPS)/report.sum: $(FLOW_BUILD)/3_place.odb FORCE
	$(call content_stamp,$(FLOW_BUILD)/3_place.odb flow/setup.tcl flow/report.tcl constraints/chebec_cbf_func.sdc constraints/chebec_cbf_shift.sdc)

$(FLOW_BUILD)/reports/3_place_summary.txt: $(STAMPS)/report.sum
	REPORT_STAGE=3_place $(PNR_RUN) -log $(FLOW_BUILD)/3_place_report.log flow/report.tcl > /dev/null
	@cat $@

report: $(FLOW_BUILD)/reports/3_place_summary.txt

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_BUILD)/3_place.odb
	CHECK_DB=$(FLOW_BUILD)/3_place.odb $(PNR_RUN) scripts/check_floorplan.tcl

check-cts: $(FLOW_BUILD)/4_cts.odb
	CHECK_DB=$(FLOW_BUILD)/4_cts.odb $(PNR_RUN) scripts/check_floorplan.tcl

# Early sign-off of constraints and taps
early: $(FLOW_BUILD)/3_place.odb
	signoff run signoff/chebec_cbf.toml --early $(FLOW_BUILD)/3_place.def --out $(FLOW_BUILD)/early

# Picture of the placed design
image: $(FLOW_BUILD)/3_place.png
$(FLOW_BUILD)/3_place.png: $(FLOW_BUILD)/3_place.odb
	IMAGE_DEF=$(FLOW_BUILD)/3_place.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(FLOW_BUILD)/image.log 2>&1

flow: place report check-floorplan image cts report-cts check-cts route report-route final

clean-flow:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.def $(STAMPS)

# Project checks and hand-off views
# The final database is the routed one; 6_final.def is its copy for the stream.
include scripts/checks.mk
VIEWS_DB := $(FLOW_BUILD)/5_route.odb
include scripts/views.mk
include scripts/eco.mk

.PHONY: check-closure test signoff

# Slack and router markers of the routed design against the pending list
check-closure: $(FLOW_BUILD)/reports/5_route_summary.txt
	python3 scripts/check_closure.py --reports $(FLOW_BUILD)/reports

# Landing checks, as continuous integration runs them
test:
	bash tests/ci.sh

# Whole sign-off of the final layout and the project's own checks
# Whole sign-off, four checks at a time, which keeps a run of this size
# within the machine's memory. SIGNOFF_ARGS takes --record or --release.
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
signoff: final checks check-closure $(VIEWS)/chebec_cbf.lef
	signoff run signoff/chebec_cbf.toml --out $(BUILD)/signoff/chebec_cbf -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Picture of the routed layout for the README
doc/images/chebec_cbf_layout.png: $(FLOW_BUILD)/6_final.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_RESOLUTION=0.8 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(FLOW_BUILD)/image_final.log 2>&1

# Picture of the clock tree, registers coloured by their arrival at SS
doc/images/chebec_cbf_clock.png: $(FLOW_BUILD)/6_final.def $(BUILD)/checks/clock_sinks_slow.tsv scripts/image_clock.py
	$(PYTHON_EXE) scripts/image_clock.py --def $< --sinks $(word 2,$^) --corner slow \
	  $(foreach lef,$(STREAM_LEFS),--lef $(lef)) --png $@ > $(FLOW_BUILD)/image_clock.log 2>&1 || { tail -5 $(FLOW_BUILD)/image_clock.log; exit 1; }

# Picture of the routed layout coloured by unit
PYTHON_EXE ?= python3
doc/images/chebec_cbf_units.png: $(FLOW_BUILD)/6_final.def scripts/image_units.py
	$(PYTHON_EXE) scripts/image_units.py --def $< $(foreach lef,$(STREAM_LEFS),--lef $(lef)) --png $@ > $(FLOW_BUILD)/image_units.log 2>&1 || { tail -5 $(FLOW_BUILD)/image_units.log; exit 1; }
