# chebec_cbf hand-off views

VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEWS_DB ?= $(FLOW_BUILD)/5_route.odb
VIEWS_DEF := $(FLOW_BUILD)/6_final.def
VIEWS_SIGNOFF ?= $(BUILD)/signoff/chebec_cbf
VIEWS_LIBRARIES := scripts/views/libraries.tcl
VIEWS_CORNERS := ss ff
VIEWS_MODES := func shift
VIEWS_SDC_FILES := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/chebec_cbf_$(mode)_$(corner).sdc))
VIEW_FILES := $(addprefix $(VIEWS)/chebec_cbf,.gds .lef .v _ss.lib _ff.lib _ss.spef _ff.spef) $(VIEWS_SDC_FILES)
VIEWS_TIMING_LOGS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/timing_netlist_$(mode)_$(corner).log)) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/timing_model_func_$(corner).log)
VIEWS_CHECK_LOGS := $(VIEWS_WORK)/check_gds.log $(VIEWS_WORK)/check_lef.log $(VIEWS_TIMING_LOGS) $(VIEWS_WORK)/port_table.log \
  $(VIEWS_WORK)/committed.log

# Corner tag of sign-off's files
views_tag = $(if $(filter ss,$(1)),SS,$(if $(filter ff,$(1)),FF,UNKNOWN))

.PHONY: views
.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/reference_$(corner).txt $(VIEWS_WORK)/model_$(corner).sdc)

views: $(VIEWS_WORK)/summary.txt
	@cat $<

# Take parasitics and port slack from sign-off's run on this layout
# Sign-off extracts and times the DEF that its configuration names, so its
# folder must hold that very DEF. A missing file or another layout stops the
# views here.
VIEWS_SIGNOFF_FILES := $(VIEWS_SIGNOFF)/layout/final.def \
  $(foreach tag,SS FF,$(VIEWS_SIGNOFF)/parasitics/$(tag).spef $(foreach mode,$(VIEWS_MODES),$(VIEWS_SIGNOFF)/timing/$(mode)/$(tag)/sta.tsv))

$(VIEWS_WORK)/signoff.sum: $(VIEWS_DEF) FORCE
	@mkdir -p $(@D)
	@for file in $(VIEWS_SIGNOFF_FILES); do \
	  [ -s $$file ] || { echo "views: $$file is missing; run sign-off's parasitics step on $(VIEWS_DEF) with --out $(VIEWS_SIGNOFF), or set VIEWS_SIGNOFF to such a folder"; exit 1; }; \
	done
	@cmp -s $(VIEWS_SIGNOFF)/layout/final.def $(VIEWS_DEF) || { echo "views: sign-off in $(VIEWS_SIGNOFF) judged another layout than $(VIEWS_DEF)"; exit 1; }
	@sha256sum $(VIEWS_SIGNOFF_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: sign-off parasitics of $(VIEWS_SIGNOFF) taken"; fi

# Copy layout and parasitics
$(VIEWS)/chebec_cbf.gds: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/chebec_cbf_%.spef: $(VIEWS_WORK)/signoff.sum
	@mkdir -p $(@D)
	cp $(VIEWS_SIGNOFF)/parasitics/$(call views_tag,$*).spef $@

# Write netlist and abstract
$(VIEWS)/chebec_cbf.v $(VIEWS_WORK)/design/chebec_cbf_shapes.lef &: $(VIEWS_DB) scripts/views/design.tcl $(VIEWS_LIBRARIES)
	@rm -rf $(VIEWS_WORK)/design && mkdir -p $(VIEWS_WORK)/design $(VIEWS)
	VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_WORK)/design \
	  $(PNR_RUN) -log $(VIEWS_WORK)/design.log scripts/views/design.tcl > /dev/null || { tail -20 $(VIEWS_WORK)/design.log; exit 1; }
	mv $(VIEWS_WORK)/design/chebec_cbf.v $(VIEWS)/

$(VIEWS)/chebec_cbf.lef: $(VIEWS_WORK)/design/chebec_cbf_shapes.lef scripts/views/abstract.py
	python3 scripts/views/abstract.py $< $@

# Resolve the port budgets of each mode and corner
# openroad reads the constraints as sign-off does. The router's at_mean_arrival
# picked another reference register, which moved the report port's setup
# slack by 19 ps. The shift mode takes the functional mode's register, as
# sign-off does.
VIEWS_SDC_INPUTS := $(VIEWS_WORK)/signoff.sum $(VIEWS_DEF) scripts/views/constraints.tcl $(VIEWS_LIBRARIES) \
  constraints/chebec_cbf_func.sdc constraints/chebec_cbf_shift.sdc
views_resolve = VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_SOURCE_SDC=constraints/chebec_cbf_$(1).sdc VIEWS_DEF=$(VIEWS_DEF) \
  VIEWS_SPEF=$(VIEWS_SIGNOFF)/parasitics/$(call views_tag,$(2)).spef VIEWS_OUT=$@.new \
  openroad -no_splash -threads $(THREADS) -exit scripts/views/constraints.tcl > $(VIEWS_WORK)/constraints_$(1)_$(2).log 2>&1 \
  || { tail -20 $(VIEWS_WORK)/constraints_$(1)_$(2).log; exit 1; }

$(VIEWS)/chebec_cbf_func_%.sdc $(VIEWS_WORK)/reference_%.txt &: $(VIEWS_SDC_INPUTS)
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	VIEWS_REFERENCE_OUT=$(VIEWS_WORK)/reference_$*.txt $(call views_resolve,func,$*)
	@grep -E "^(reference|wrote)" $(VIEWS_WORK)/constraints_func_$*.log
	@mv $@.new $@

$(VIEWS)/chebec_cbf_shift_%.sdc: $(VIEWS_SDC_INPUTS) $(VIEWS_WORK)/reference_%.txt
	@mkdir -p $(VIEWS) $(VIEWS_WORK)
	VIEWS_MAIN_REFERENCE=$(VIEWS_WORK)/reference_$*.txt $(call views_resolve,shift,$*)
	@grep -E "^(reference|wrote)" $(VIEWS_WORK)/constraints_shift_$*.log
	@mv $@.new $@

# Drop the driving cells for the timing models
# write_timing_model counts a driving cell's delay into every arc, the
# clock port's too.
$(VIEWS_WORK)/model_%.sdc: $(VIEWS)/chebec_cbf_func_%.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@.new
	@if grep -q -E "set_driving_cell|^source|reference_pin" $@.new; then echo "views: $@ keeps a driving cell, source or reference pin"; exit 1; fi
	@mv $@.new $@

# Write each corner's timing model in a session of its own
$(VIEWS)/chebec_cbf_%.lib: $(VIEWS_DB) $(VIEWS_WORK)/model_%.sdc $(VIEWS_WORK)/signoff.sum scripts/views/corner.tcl $(VIEWS_LIBRARIES)
	@mkdir -p $(@D)
	VIEWS_CORNER=$* VIEWS_DB=$(VIEWS_DB) VIEWS_SDC=$(VIEWS_WORK)/model_$*.sdc \
	  VIEWS_SPEF=$(VIEWS_SIGNOFF)/parasitics/$(call views_tag,$*).spef VIEWS_OUT=$@.new \
	  $(PNR_RUN) -log $(VIEWS_WORK)/model_$*.log scripts/views/corner.tcl > /dev/null || { tail -20 $(VIEWS_WORK)/model_$*.log; exit 1; }
	sed '1s|^/\* generated-by:.*|/* chebec_cbf timing model, generated by make views (scripts/views/corner.tcl) from the routed database and sign-off parasitics */|' $@.new > $@
	@rm $@.new
	@head -1 $@ | grep -q "generated by make views" || { echo "views: $@ has no generator line"; exit 1; }

# Check the layout view in KLayout
$(VIEWS_WORK)/check_gds.log: $(VIEWS)/chebec_cbf.gds $(VIEWS_DEF) scripts/views/check_gds.py
	@echo "views: checking the layout"
	@cmp -s $< $(FLOW_BUILD)/6_final.gds || { echo "views: $< differs from $(FLOW_BUILD)/6_final.gds"; exit 1; }
	@python3 scripts/views/check_gds.py $< $(VIEWS_DEF) > $@.new 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL)" $@.new; \
	  [ $$status -eq 0 ] && grep -q "^PASS gds" $@.new || { echo "views: layout check failed, see $@.new"; exit 1; }
	@mv $@.new $@

# Check the abstract against the layout in openroad
$(VIEWS_WORK)/check_lef.log: $(VIEWS)/chebec_cbf.lef $(VIEWS_DEF) scripts/views/check_lef.tcl $(VIEWS_LIBRARIES)
	@echo "views: checking the abstract"
	@VIEWS_LEF=$< VIEWS_DEF=$(VIEWS_DEF) openroad -no_splash -exit scripts/views/check_lef.tcl > $@.new 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL)" $@.new; \
	  [ $$status -eq 0 ] && grep -q "^PASS lef" $@.new || { echo "views: abstract check failed, see $@.new"; exit 1; }
	@mv $@.new $@

# Time the netlist and the models on the view constraints in sta
$(VIEWS_WORK)/model_wrapper.v: $(VIEWS)/chebec_cbf.v scripts/views/model_wrapper.py
	python3 scripts/views/model_wrapper.py $< $@

$(VIEWS_WORK)/timing_netlist_%.log: $(VIEWS)/chebec_cbf.v $(VIEWS_SDC_FILES) $(VIEWS)/chebec_cbf_ss.spef $(VIEWS)/chebec_cbf_ff.spef \
    scripts/views/port_timing.tcl $(VIEWS_LIBRARIES)
	@echo "views: timing the netlist, $*"
	@VIEWS_VIEW=netlist VIEWS_MODE=$(firstword $(subst _, ,$*)) VIEWS_CORNER=$(lastword $(subst _, ,$*)) VIEWS_DIR=$(VIEWS) \
	  sta -no_splash -threads $(THREADS) -exit scripts/views/port_timing.tcl > $@.new 2>&1; status=$$?; \
	  grep -E "^(netlist|ss.spef|ff.spef|FAIL)" $@.new; \
	  [ $$status -eq 0 ] && grep -q "^PASS netlist" $@.new || { echo "views: netlist timing failed, see $@.new"; exit 1; }
	@mv $@.new $@

$(VIEWS_WORK)/timing_model_func_%.log: $(VIEWS)/chebec_cbf_%.lib $(VIEWS_WORK)/model_wrapper.v $(VIEWS)/chebec_cbf_func_%.sdc \
    scripts/views/port_timing.tcl $(VIEWS_LIBRARIES)
	@echo "views: timing the $* model"
	@VIEWS_VIEW=model VIEWS_MODE=func VIEWS_CORNER=$* VIEWS_DIR=$(VIEWS) VIEWS_WRAPPER=$(VIEWS_WORK)/model_wrapper.v \
	  sta -no_splash -threads $(THREADS) -exit scripts/views/port_timing.tcl > $@.new 2>&1; status=$$?; \
	  grep -E "^(model|FAIL)" $@.new; \
	  [ $$status -eq 0 ] && grep -q "^PASS model" $@.new || { echo "views: model timing failed, see $@.new"; exit 1; }
	@mv $@.new $@

# Compare port slack with sign-off's
$(VIEWS_WORK)/port_table.log: $(VIEWS_TIMING_LOGS) $(VIEWS_WORK)/signoff.sum scripts/views/port_table.py
	@python3 scripts/views/port_table.py $(VIEWS_SIGNOFF)/timing $(VIEWS_TIMING_LOGS) > $@.new 2>&1; status=$$?; \
	  cat $@.new; [ $$status -eq 0 ] || { echo "views: port slack comparison failed, see $@.new"; exit 1; }
	@mv $@.new $@

# Compare the committed hand-off views with the ones just built
# The abstract depends on the layout alone and sign-off compares it too.
# The timing models rest on sign-off's parasitics, so they are compared here.
# Seen to fail: a committed FF model with one comment line added gave "FAIL
# chebec_cbf_ff.lib differs from views/chebec_cbf_ff.lib".
VIEWS_COMMITTED := views
$(VIEWS_WORK)/committed.log: $(VIEWS)/chebec_cbf.lef $(VIEWS)/chebec_cbf_ss.lib $(VIEWS)/chebec_cbf_ff.lib FORCE
	@echo "views: comparing the committed views"
	@for view in chebec_cbf.lef chebec_cbf_ss.lib chebec_cbf_ff.lib; do \
	  if cmp -s $(VIEWS_COMMITTED)/$$view $(VIEWS)/$$view; then echo "PASS $$view equals $(VIEWS_COMMITTED)/$$view"; \
	  else echo "FAIL $$view differs from $(VIEWS_COMMITTED)/$$view (or that is missing)"; fi; \
	done > $@.new
	@cat $@.new
	@if grep -q "^FAIL" $@.new; then echo "views: committed views are out of date"; exit 1; fi
	@mv $@.new $@

# List every view with its check
$(VIEWS_WORK)/summary.txt: $(VIEW_FILES) $(VIEWS_CHECK_LOGS)
	@{ echo "view                        bytes  check"; \
	  for file in $(VIEW_FILES); do \
	    case $$file in \
	      *.gds) result="$$(grep -m1 '^PASS gds' $(VIEWS_WORK)/check_gds.log)" ;; \
	      *.lef) result="$$(grep -m1 '^PASS lef' $(VIEWS_WORK)/check_lef.log)" ;; \
	      *.v) result="$$(grep -m1 '^netlist:' $(VIEWS_WORK)/timing_netlist_func_ss.log)" ;; \
	      *.spef) corner=$${file%.spef}; corner=$${corner##*_}; result="$$(grep -m1 "^$$corner.spef:" $(VIEWS_WORK)/timing_netlist_func_$$corner.log)" ;; \
	      *.lib) corner=$${file%.lib}; corner=$${corner##*_}; result="loaded by sta, $$(grep -m1 '^model' $(VIEWS_WORK)/timing_model_func_$$corner.log | cut -d: -f2-)" ;; \
	      *.sdc) name=$${file%.sdc}; name=$${name##*/chebec_cbf_}; result="loaded by sta on the netlist ($$(grep -m1 '^PASS' $(VIEWS_WORK)/timing_netlist_$$name.log))" ;; \
	    esac; \
	    printf "%-23s %11d  %s\n" $$(basename $$file) $$(stat -c %s $$file) "$$result"; \
	  done; echo; cat $(VIEWS_WORK)/port_table.log; } > $@.new
	@mv $@.new $@
