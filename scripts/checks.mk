# Project checks on the synthesized and routed design

BUILD ?= build
FLOW_BUILD ?= $(BUILD)/flow
RTL ?= $(sort $(wildcard rtl/*.v))
CHECKS := $(BUILD)/checks
CHECK_THREADS := 4
CHECK_TIMEOUT := timeout 900
CHECK_ROUTED_DB ?= $(FLOW_BUILD)/5_route.odb
CHECK_SYNTH_NETLIST ?= $(BUILD)/synth/chebec_cbf.v
CHECK_ROUTED_NETLIST := $(CHECKS)/routed/chebec_cbf.v
EQUIV_NETLIST ?= $(CHECK_ROUTED_NETLIST)

.PHONY: checks scan-sim reset-sim slvt loop-slack clock-tree clock-floor clock-power scan-en-slack equiv measure measure-buffers measure-compare

checks: scan-sim reset-sim slvt loop-slack clock-tree equiv

# Routed netlist without physical cells
$(CHECK_ROUTED_NETLIST): $(CHECK_ROUTED_DB) scripts/scan_shift/write_netlist.tcl
	@mkdir -p $(@D)
	CHECK_DB=$< CHECK_OUT=$(@D) $(CHECK_TIMEOUT) $(PNR) -threads $(CHECK_THREADS) -exit scripts/scan_shift/write_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }

# Scan shift through every chain
scan-sim: $(CHECK_ROUTED_DB) scripts/scan_shift/scan_shift_tb.v
	tools/scan_sim.sh $< $(CHECKS)/scan

# Four-state reset on the RTL and both netlists
reset-sim: $(RTL) $(CHECK_SYNTH_NETLIST) $(CHECK_ROUTED_NETLIST) scripts/reset_sim/reset_sim_tb.v
	tools/reset_sim.sh $(CHECKS)/reset/rtl rtl
	tools/reset_sim.sh $(CHECKS)/reset/synth $(CHECK_SYNTH_NETLIST)
	tools/reset_sim.sh $(CHECKS)/reset/routed $(CHECK_ROUTED_NETLIST)

# SLVT share of the routed cells
slvt: $(CHECK_ROUTED_DB)
	@mkdir -p $(CHECKS)
	@CHECK_DB=$< $(CHECK_TIMEOUT) $(PNR) -threads $(CHECK_THREADS) -exit scripts/slvt_share.tcl > $(CHECKS)/slvt.log 2>&1; status=$$?; \
	  grep -E "^(database|cells|SLVT)" $(CHECKS)/slvt.log; \
	  [ $$status -eq 0 ] && grep -q "^SLVT PASS" $(CHECKS)/slvt.log || { echo "slvt: failed (exit $$status), see $(CHECKS)/slvt.log"; exit 1; }

# Slack of the vectoring loops, slow corner, extracted
loop-slack: $(CHECK_ROUTED_DB) constraints/chebec_cbf_func.sdc
	@mkdir -p $(CHECKS)
	@CHECK_DB=$< CHECK_SDC=constraints/chebec_cbf_func.sdc LANES=$(LANES) \
	  $(CHECK_TIMEOUT) $(PNR) -threads $(CHECK_THREADS) -exit scripts/loop_slack.tcl > $(CHECKS)/loop_slack.log 2>&1; status=$$?; \
	  grep -E "^(lanes|extracting|lane|LOOP)" $(CHECKS)/loop_slack.log; \
	  [ $$status -eq 0 ] && grep -q "^LOOP SLACK PASS" $(CHECKS)/loop_slack.log || { echo "loop-slack: failed (exit $$status), see $(CHECKS)/loop_slack.log"; exit 1; }

# Slack of the paths from scan_en in scan shift, on sign-off's parasitics
SCAN_EN_PARASITICS ?= $(BUILD)/signoff/chebec_cbf/parasitics
SCAN_EN_SDC ?= constraints/chebec_cbf_shift.sdc
scan-en-slack: $(CHECK_ROUTED_DB)
	@mkdir -p $(CHECKS)
	@CHECK_DB=$< CHECK_SDC=$(SCAN_EN_SDC) CHECK_SPEF_SS=$(SCAN_EN_PARASITICS)/SS.spef CHECK_SPEF_FF=$(SCAN_EN_PARASITICS)/FF.spef \
	  $(CHECK_TIMEOUT) $(PNR) -threads $(CHECK_THREADS) -exit scripts/scan_en_slack.tcl > $(CHECKS)/scan_en_slack.log 2>&1; status=$$?; \
	  grep -E "^(database|parasitics|constraints|scan_en|SCAN_EN)" $(CHECKS)/scan_en_slack.log; \
	  [ $$status -eq 0 ] && grep -q "^SCAN_EN SLACK PASS" $(CHECKS)/scan_en_slack.log || { echo "scan-en-slack: failed (exit $$status), see $(CHECKS)/scan_en_slack.log"; exit 1; }

# Equivalence of the last netlist with the RTL
equiv: $(EQUIV_NETLIST) $(RTL)
	tools/equiv.sh $< $(CHECKS)/equiv

# Clock arrival by register group at both corners, extracted
# CLOCK_TREE_PLACEMENT=1 with CHECK_ROUTED_DB=build/flow/4_cts.odb reads a
# clock stage's database on placement estimates instead.
CLOCK_TREE_PLACEMENT ?= 0
clock-tree: $(CHECK_ROUTED_DB) constraints/chebec_cbf_func.sdc
	@mkdir -p $(CHECKS)
	@for corner in slow fast; do \
	  log=$(CHECKS)/clock_tree_$$corner.log; \
	  CHECK_DB=$< CHECK_SDC=constraints/chebec_cbf_func.sdc CHECK_CORNER=$$corner CHECK_SINKS=$(CHECKS)/clock_sinks_$$corner.tsv LANES=$(LANES) CHECK_PLACEMENT=$(CLOCK_TREE_PLACEMENT) \
	    $(CHECK_TIMEOUT) $(PNR) -threads $(CHECK_THREADS) -exit scripts/clock_tree.tcl > $$log 2>&1; status=$$?; \
	  grep -E "^(database|corner|tree|extracting|skew|group|unit|port|gate|macro|branch|registers|CLOCK)" $$log; \
	  [ $$status -eq 0 ] && grep -q "^CLOCK TREE PASS" $$log || { echo "clock-tree: $$corner corner failed (exit $$status), see $$log"; exit 1; }; \
	done

# Clock-tree power at TT on the workload's activity, of any stage's database
# Without CLOCK_POWER_SPEF the wires are the placement estimate, so a clock
# stage can be judged before routing.
CLOCK_POWER_DB ?= $(FLOW_BUILD)/4_cts.odb
CLOCK_POWER_ACTIVITY ?= $(BUILD)/signoff/chebec_cbf/activity/activity.tcl
CLOCK_POWER_SPEF ?=
clock-power: constraints/chebec_cbf_func.sdc
	@mkdir -p $(CHECKS)
	@CHECK_DB=$(CLOCK_POWER_DB) CHECK_SDC=constraints/chebec_cbf_func.sdc CHECK_ACTIVITY=$(CLOCK_POWER_ACTIVITY) CHECK_SPEF=$(CLOCK_POWER_SPEF) \
	  $(CHECK_TIMEOUT) $(PNR) -threads $(CHECK_THREADS) -exit scripts/clock_power.tcl > $(CHECKS)/clock_power.log 2>&1; status=$$?; \
	  grep -E "^(database|parasitics|activity|role|clock tree|CLOCK)" $(CHECKS)/clock_power.log; \
	  [ $$status -eq 0 ] && grep -q "^CLOCK POWER PASS" $(CHECKS)/clock_power.log || { echo "clock-power: failed (exit $$status), see $(CHECKS)/clock_power.log"; exit 1; }

# Floor of the clock insertion delay at SS, from the kit's tables
clock-floor: scripts/clock_floor.py constraints/chebec_cbf_func.sdc
	@mkdir -p $(CHECKS)
	@$(CHECK_TIMEOUT) python3 scripts/clock_floor.py --def $(FLOW_BUILD)/6_final.def --sinks $(CHECKS)/clock_sinks_slow.tsv \
	  --sdc constraints/chebec_cbf_func.sdc --cts flow/cts.tcl \
	  --buffer-lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	  --seq-lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	  --rc $(FLOW_HOME)/platforms/asap7/setRC.tcl --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  --scratch $(CHECKS) --tsv $(CHECKS)/clock_floor.tsv > $(CHECKS)/clock_floor.log; status=$$?; \
	  cat $(CHECKS)/clock_floor.log; \
	  [ $$status -eq 0 ] && grep -q "^CLOCK FLOOR PASS" $(CHECKS)/clock_floor.log || { echo "clock-floor: failed (exit $$status), see $(CHECKS)/clock_floor.log"; exit 1; }

# Area and power by unit of the routed layout, from the sign-off's power table
FLOW_HOME ?= /opt/orfs/flow
MEASURE_DEF ?= $(FLOW_BUILD)/6_final.def
MEASURE_POWER ?= $(BUILD)/signoff/chebec_cbf/power/instances.tsv
MEASURE_LIMITS ?= signoff/chebec_cbf.limits.toml
MEASURE_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
MEASURE_LEFS := $(MEASURE_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(MEASURE_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(wildcard $(MEASURE_LEF_DIR)/fakeram*.lef)
MEASURE_REPORT := $(BUILD)/reports/measure_units

measure:
	@[ -f $(MEASURE_POWER) ] || { echo "measure: no power table $(MEASURE_POWER), run the sign-off first"; exit 1; }
	@[ -f $(MEASURE_DEF) ] || { echo "measure: no routed DEF $(MEASURE_DEF)"; exit 1; }
	@mkdir -p $(dir $(MEASURE_REPORT))
	@rm -f $(MEASURE_REPORT).rst $(MEASURE_REPORT).csv
	$(CHECK_TIMEOUT) python3 scripts/measure_units.py --def $(MEASURE_DEF) --power $(MEASURE_POWER) --limits $(MEASURE_LIMITS) \
	  $(foreach lef,$(MEASURE_LEFS),--lef $(lef)) --csv $(MEASURE_REPORT).csv > $(MEASURE_REPORT).rst.new \
	  || { rm -f $(MEASURE_REPORT).rst.new; echo "measure: failed"; exit 1; }
	@mv $(MEASURE_REPORT).rst.new $(MEASURE_REPORT).rst
	@echo "measure: wrote $(MEASURE_REPORT).rst and $(MEASURE_REPORT).csv"

# Area and power against an earlier layout's table of make measure
# Seen to fail: a table cut after its third line gave "has no total
# 'standard cells (cells of logic)'" and exit 1.
MEASURE_LABELS ?= before after
# Added buffers by path class of a layout run, read without a power table
MEASURE_BUFFERS_REPORT := $(BUILD)/reports/measure_buffers

measure-buffers:
	@[ -f $(MEASURE_DEF) ] || { echo "measure-buffers: no routed DEF $(MEASURE_DEF)"; exit 1; }
	@mkdir -p $(dir $(MEASURE_BUFFERS_REPORT))
	@rm -f $(MEASURE_BUFFERS_REPORT).rst $(MEASURE_BUFFERS_REPORT).csv
	$(CHECK_TIMEOUT) python3 scripts/measure_units.py --no-power --def $(MEASURE_DEF) \
	  $(foreach lef,$(MEASURE_LEFS),--lef $(lef)) --csv $(MEASURE_BUFFERS_REPORT).csv > $(MEASURE_BUFFERS_REPORT).rst.new \
	  || { rm -f $(MEASURE_BUFFERS_REPORT).rst.new; echo "measure-buffers: failed"; exit 1; }
	@mv $(MEASURE_BUFFERS_REPORT).rst.new $(MEASURE_BUFFERS_REPORT).rst
	@awk '/^Added buffers by path class$$/ {found = 1} found {print} found && /^=/ && ++rules == 3 {exit} \
	  END {if (rules < 3) {print "measure-buffers: no class table in $(MEASURE_BUFFERS_REPORT).rst"; exit 1}}' \
	  $(MEASURE_BUFFERS_REPORT).rst
	@echo "measure-buffers: wrote $(MEASURE_BUFFERS_REPORT).rst and $(MEASURE_BUFFERS_REPORT).csv"

measure-compare: measure
	@[ -n "$(MEASURE_BEFORE)" ] || { echo "measure-compare: give MEASURE_BEFORE, the csv of an earlier make measure"; exit 1; }
	python3 scripts/measure_compare.py --before $(MEASURE_BEFORE) --after $(MEASURE_REPORT).csv --labels $(MEASURE_LABELS) \
	  > $(MEASURE_REPORT)_compare.rst
	@echo "measure-compare: wrote $(MEASURE_REPORT)_compare.rst"
