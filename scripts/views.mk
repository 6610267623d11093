# chebec_cbf hand-off views

VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEWS_DB ?= $(FLOW_BUILD)/6_final.odb
VIEWS_DEF := $(FLOW_BUILD)/6_final.def
VIEWS_SDC := $(VIEWS_WORK)/chebec_cbf_views.sdc
VIEWS_LIBRARIES := scripts/views/libraries.tcl
VIEW_FILES := $(addprefix $(VIEWS)/chebec_cbf,.gds .lef .v _ss.lib _ff.lib _ss.spef _ff.spef _func.sdc _shift.sdc)

.PHONY: views

views: $(VIEWS_WORK)/summary.txt
	@cat $<

# Drop the driving cells from the constraints
# write_timing_model can count the clock port's driver into every arc, and
# the cell named there belongs to the slow library.
$(VIEWS_SDC): constraints/chebec_cbf_func.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/{:join;/\\$$/{N;b join};d}' $< > $@.new
	@if grep -q set_driving_cell $@.new; then echo "views: set_driving_cell left in $@"; exit 1; fi
	@mv $@.new $@

# Write parasitics and timing model, one corner a session
$(VIEWS)/chebec_cbf_%.lib $(VIEWS)/chebec_cbf_%.spef: $(VIEWS_DB) $(VIEWS_SDC) scripts/views/corner.tcl $(VIEWS_LIBRARIES)
	@rm -rf $(VIEWS_WORK)/$* && mkdir -p $(VIEWS_WORK)/$* $(VIEWS)
	VIEWS_CORNER=$* VIEWS_DB=$(VIEWS_DB) VIEWS_SDC=$(VIEWS_SDC) VIEWS_OUT=$(VIEWS_WORK)/$* \
	  $(PNR_RUN) -log $(VIEWS_WORK)/$*.log scripts/views/corner.tcl > /dev/null || { tail -20 $(VIEWS_WORK)/$*.log; exit 1; }
	mv $(VIEWS_WORK)/$*/chebec_cbf_$*.lib $(VIEWS_WORK)/$*/chebec_cbf_$*.spef $(VIEWS)/

# Write abstract and netlist
$(VIEWS)/chebec_cbf.lef $(VIEWS)/chebec_cbf.v &: $(VIEWS_DB) scripts/views/design.tcl $(VIEWS_LIBRARIES)
	@rm -rf $(VIEWS_WORK)/design && mkdir -p $(VIEWS_WORK)/design $(VIEWS)
	VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_WORK)/design \
	  $(PNR_RUN) -log $(VIEWS_WORK)/design.log scripts/views/design.tcl > /dev/null || { tail -20 $(VIEWS_WORK)/design.log; exit 1; }
	mv $(VIEWS_WORK)/design/chebec_cbf.lef $(VIEWS_WORK)/design/chebec_cbf.v $(VIEWS)/

# Copy layout and constraints
$(VIEWS)/chebec_cbf.gds: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/chebec_cbf_%.sdc: constraints/chebec_cbf_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Check every view
# The abstract is held to the final DEF's die and pin count, and read by
# openroad. Netlist, models and parasitics are read by sta.
$(VIEWS_WORK)/summary.txt: $(VIEW_FILES) $(VIEWS_DEF) scripts/views/check_lef.tcl scripts/views/check_timing.tcl $(VIEWS_LIBRARIES)
	@echo "views: checking the abstract"
	@VIEWS_LEF=$(VIEWS)/chebec_cbf.lef VIEWS_PINS="$$(awk '/^PINS/ {print $$2; exit}' $(VIEWS_DEF))" \
	  VIEWS_DIE="$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit}' $(VIEWS_DEF))" \
	  openroad -no_splash -exit scripts/views/check_lef.tcl > $(VIEWS_WORK)/check_lef.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL)" $(VIEWS_WORK)/check_lef.log; \
	  [ $$status -eq 0 ] && grep -q "^PASS lef" $(VIEWS_WORK)/check_lef.log || { echo "views: abstract check failed, see $(VIEWS_WORK)/check_lef.log"; exit 1; }
	@echo "views: checking netlist, timing models and parasitics"
	@VIEWS_DIR=$(VIEWS) sta -no_splash -exit scripts/views/check_timing.tcl > $(VIEWS_WORK)/check_timing.log 2>&1; status=$$?; \
	  grep -E "^(netlist|ss|ff|clock-to-output|PASS|FAIL)" $(VIEWS_WORK)/check_timing.log; \
	  [ $$status -eq 0 ] && grep -q "^PASS netlist, lib and spef" $(VIEWS_WORK)/check_timing.log || { echo "views: timing view check failed, see $(VIEWS_WORK)/check_timing.log"; exit 1; }
	@cmp $(VIEWS)/chebec_cbf.gds $(FLOW_BUILD)/6_final.gds && cmp $(VIEWS)/chebec_cbf_func.sdc constraints/chebec_cbf_func.sdc \
	  && cmp $(VIEWS)/chebec_cbf_shift.sdc constraints/chebec_cbf_shift.sdc || { echo "views: copies differ from their sources"; exit 1; }
	@{ echo "view                    bytes       check"; \
	  for file in $(VIEW_FILES); do \
	    case $$file in \
	      *.gds|*.sdc) result="same as source" ;; \
	      *.lef) result="$$(grep -m1 '^PASS lef' $(VIEWS_WORK)/check_lef.log)" ;; \
	      *.v) result="$$(grep -m1 '^netlist' $(VIEWS_WORK)/check_timing.log)" ;; \
	      *_ss.lib|*_ss.spef|*_ff.lib|*_ff.spef) name=$$(basename $$file); name=$${name#chebec_cbf_}; \
	        result="$$(grep -m1 "^$$name:" $(VIEWS_WORK)/check_timing.log | cut -d: -f2-)" ;; \
	    esac; \
	    printf "%-23s %11d  %s\n" $$(basename $$file) $$(stat -c %s $$file) "$$result"; \
	  done; \
	  grep "^clock-to-output" $(VIEWS_WORK)/check_timing.log; } > $@.new
	@mv $@.new $@
