BUILD_ECO := build/$(DESIGN_TOP)_eco

# A second make call with BUILD set to the ECO folder reuses the release recipes of flow/backend.mk for the GDS and
# the views, so the ECO targets are only defined in the first call.
ifneq ($(BUILD),$(BUILD_ECO))

.PHONY: eco-sources eco-synth eco-compare eco eco-gds eco-views eco-equivalence

ECO_PATCHES ?= eco/*.patch
ECO_PATCH_FILES = $(sort $(wildcard $(ECO_PATCHES)))
ECO_SRC := $(BUILD_ECO)/src
ECO_STAMPS := $(BUILD_ECO)/stamps
ECO_LOGS := $(BUILD_ECO)/logs
ECO_REPORTS := $(BUILD_ECO)/reports
ECO_THREADS := 8

# the routed release layout and its netlists, hashed into the stamps but never made from here
ECO_START := $(BUILD)/final.odb
ECO_START_NETLIST := $(BUILD)/final.v
ECO_START_SYNTH := $(BUILD)/synth.v

# the patched copy's RTL files, read from its own design.json once it exists
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(ECO_SRC)/design.json))

eco-sources: $(ECO_SRC)/design.json
eco-synth: $(BUILD_ECO)/synth.v
eco-compare: $(BUILD_ECO)/eco.edit
eco: $(BUILD_ECO)/final.odb
eco-gds: $(BUILD_ECO)/final.gds

# patched copy of the sources
$(ECO_STAMPS)/sources: FORCE
	$(call stamp,$@,$(shell find rtl tb -type f | sort) design.json $(ECO_PATCH_FILES),$(ECO_PATCH_FILES))

$(ECO_SRC)/design.json: $(ECO_STAMPS)/sources
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCH_FILES); do \
	  echo "patch: $$patch"; \
	  patch -p1 -s -t -d $(ECO_SRC) --no-backup-if-mismatch -r - < $$patch \
	    || { echo "failed: $$patch does not apply"; rm -rf $(ECO_SRC); exit 1; }; \
	done
	@echo "sources: $(words $(ECO_PATCH_FILES)) patches applied in $(ECO_SRC)"

# synthesis of the patched copy with the release settings
$(ECO_STAMPS)/synth: $(ECO_SRC)/design.json FORCE
	$(call stamp,$@,$< $(ECO_RTL_FILES) tools/synth.tcl tools/tools.mk $(FLOW_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl,$(SETTINGS))

$(BUILD_ECO)/synth.v: $(ECO_STAMPS)/synth
	@mkdir -p $(ECO_LOGS)
	@rm -rf $(BUILD_ECO)/stages
	@echo "synthesis: $(DESIGN_TOP) from $(ECO_SRC)"
	@SYNTH_DIR=$(BUILD_ECO) RTL_FILES="$(ECO_RTL_FILES)" $(SYNTH_RUN) > $(ECO_LOGS)/synth.log 2>&1 \
	  || { tail -30 $(ECO_LOGS)/synth.log; exit 1; }
	@grep -h "cells\|area" $(BUILD_ECO)/synth_results.txt | head -4

# changed cones of the two syntheses, mapped onto the routed netlist
ECO_COMPARE = python3 scripts/compare_netlists.py --old $(ECO_START_SYNTH) --new $(BUILD_ECO)/synth.v \
  --layout $(ECO_START_NETLIST) --top $(DESIGN_TOP) --liberty $(SLOW_LIB) --lef $(SC_LEF) \
  $(foreach lef,$(MACRO_LEFS),--lef $(lef))

$(ECO_STAMPS)/compare: $(BUILD_ECO)/synth.v FORCE
	$(call stamp,$@,$< $(ECO_START_SYNTH) $(ECO_START_NETLIST) scripts/compare_netlists.py,$(SETTINGS))

$(BUILD_ECO)/eco.edit: $(ECO_STAMPS)/compare
	@mkdir -p $(ECO_REPORTS)
	@echo "compare: $(ECO_START_SYNTH) against $(BUILD_ECO)/synth.v"
	@$(ECO_COMPARE) --edit $@.new --report $(ECO_REPORTS)/compare.txt > $(ECO_LOGS)/compare.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/compare.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep "^compare:" $(ECO_LOGS)/compare.log

# the edit on the routed database
ECO_SCRIPTS := $(STAGE_SCRIPTS) constraints/shift.sdc flow/scenes.tcl flow/eco.tcl
ECO_VARIABLES := BUILD_DIR=$(BUILD_ECO) THREADS=$(ECO_THREADS) ECO_START=$(ECO_START) ECO_EDIT=$(BUILD_ECO)/eco.edit

$(ECO_STAMPS)/eco: $(BUILD_ECO)/eco.edit FORCE
	$(call stamp,$@,$< $(ECO_START) $(basename $(ECO_START)).spef $(ECO_SCRIPTS) flow/ties.tcl tools/tools.mk,$(SETTINGS))

$(BUILD_ECO)/final.odb: $(ECO_STAMPS)/eco
	@mkdir -p $(ECO_LOGS)
	$(call layout,flow/eco.tcl,$(ECO_LOGS)/eco.log,$(ECO_VARIABLES))
	@grep "^eco:" $(ECO_LOGS)/eco.log

$(BUILD_ECO)/final.def $(BUILD_ECO)/final.v $(BUILD_ECO)/final.spef $(ECO_REPORTS)/scan_chains.txt: \
  $(BUILD_ECO)/final.odb ;

# GDS and views by the release recipes, with the ECO outputs taken as they are
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(BUILD_ECO) $(foreach file,final.odb final.def final.v final.spef \
  reports/scan_chains.txt,-o $(BUILD_ECO)/$(file))

$(BUILD_ECO)/final.gds: $(BUILD_ECO)/final.def FORCE
	@$(ECO_MAKE) gds

# the views are made again whole when the contents of the layout's outputs or the view scripts change
eco-views: $(BUILD_ECO)/views.done

$(ECO_STAMPS)/views: $(BUILD_ECO)/final.gds FORCE
	$(call stamp,$@,$(addprefix $(BUILD_ECO)/,final.def final.v final.spef final.gds) flow/views.tcl \
	  flow/handoff_sdc.tcl $(SIGNOFF_SDC_DIR)/sdc.tcl constraints/func.sdc constraints/shift.sdc,$(SETTINGS))

$(BUILD_ECO)/views.done: $(ECO_STAMPS)/views
	@rm -rf $(BUILD_ECO)/views $@
	@$(ECO_MAKE) views
	@touch $@

# equivalence of the routed ECO netlist with the patched RTL, by the release recipe
eco-equivalence: $(BUILD_ECO)/equivalence.ok

$(BUILD_ECO)/reference.v: RTL_FILES = $(ECO_RTL_FILES)
$(BUILD_ECO)/reference.v: $(ECO_STAMPS)/synth
	@mkdir -p $(ECO_LOGS)
	@echo "reference: $(DESIGN_TOP) from $(ECO_SRC)"
	@$(call equiv_reference,$@) > $(ECO_LOGS)/reference.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/reference.log; exit 1; }

$(BUILD_ECO)/equivalence.ok: $(BUILD_ECO)/final.v $(BUILD_ECO)/reference.v tools/equivalence_job.py
	@rm -f $@
	@echo "equivalence: routed ECO netlist against the patched RTL"
	@( $(call equiv_check,$$(realpath $(BUILD_ECO))/equivalence,$(BUILD_ECO)/reference.v,$(BUILD_ECO)/final.v,$(BUILD_ECO)/stages) ) \
	  > $(ECO_LOGS)/equivalence.log 2>&1 || { tail -20 $(ECO_LOGS)/equivalence.log; exit 1; }
	@tail -1 $(ECO_LOGS)/equivalence.log
	@touch $@

endif
