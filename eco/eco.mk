BUILD_ECO := build/$(DESIGN_TOP)_eco

# A second make call with BUILD set to the ECO folder reuses the release recipes of flow/backend.mk for the GDS and
# the views, so the ECO targets are only defined in the first call.
ifneq ($(BUILD),$(BUILD_ECO))

.PHONY: eco-sources eco-synth eco-compare eco eco-gds eco-views eco-equivalence eco-own-checks

ECO_PATCHES ?= eco/*.patch
ECO_PATCH_FILES = $(sort $(wildcard $(ECO_PATCHES)))
ECO_SRC := $(BUILD_ECO)/src
ECO_STAMPS := $(BUILD_ECO)/stamps
ECO_LOGS := $(BUILD_ECO)/logs
ECO_REPORTS := $(BUILD_ECO)/reports
ECO_THREADS := 8

# the routed release layout and its netlists, made by the release recipes where they are missing
ECO_START := $(BUILD)/final.odb
ECO_START_NETLIST := $(BUILD)/final.v
ECO_START_SYNTH := $(BUILD)/synth.v

# the patched copy's RTL files, read from its own design.json once it exists
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(ECO_SRC)/design.json))

eco-sources: $(ECO_SRC)/design.json
eco-synth: $(BUILD_ECO)/synth.v
eco-compare: $(BUILD_ECO)/eco.edit
eco: $(BUILD_ECO)/final.odb $(ECO_REPORTS)/eco.txt $(ECO_REPORTS)/final.png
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

# The release's synthesis made again from the frozen sources with the release settings, to write down how it built
# each operator; its netlist must equal the release's own, byte for byte.
ECO_LIKE_DIR := $(BUILD_ECO)/release_synth
ECO_CHOICES := $(ECO_LIKE_DIR)/synth_choices.txt

$(ECO_STAMPS)/choices: $(ECO_START_SYNTH) FORCE
	$(call stamp,$@,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(FLOW_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl $(ECO_START_SYNTH),$(SETTINGS) $(RTL_FILES))

$(ECO_CHOICES): $(ECO_STAMPS)/choices
	@mkdir -p $(ECO_LOGS)
	@rm -rf $(ECO_LIKE_DIR)
	@echo "synthesis: $(DESIGN_TOP) of the release again, for its choices"
	@SYNTH_DIR=$(ECO_LIKE_DIR) SYNTH_NETLIST=$(ECO_LIKE_DIR)/synth.v SYNTH_CHOICES=$@.new $(SYNTH_RUN) \
	  > $(ECO_LOGS)/release_synth.log 2>&1 || { tail -30 $(ECO_LOGS)/release_synth.log; exit 1; }
	@cmp -s $(ECO_LIKE_DIR)/synth.v $(ECO_START_SYNTH) \
	  || { echo "failed: the release's synthesis made again differs from $(ECO_START_SYNTH)"; exit 1; }
	@mv $@.new $@

# synthesis of the patched copy with the release settings, its operators built as the release's were
$(ECO_STAMPS)/synth: $(ECO_SRC)/design.json $(ECO_CHOICES) FORCE
	$(call stamp,$@,$< $(ECO_RTL_FILES) $(ECO_CHOICES) tools/synth.tcl tools/tools.mk $(FLOW_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl,$(SETTINGS))

$(BUILD_ECO)/synth.v: $(ECO_STAMPS)/synth
	@mkdir -p $(ECO_LOGS)
	@rm -rf $(BUILD_ECO)/stages
	@echo "synthesis: $(DESIGN_TOP) from $(ECO_SRC)"
	@SYNTH_DIR=$(BUILD_ECO) SYNTH_NETLIST=$(BUILD_ECO)/synth.v RTL_FILES="$(ECO_RTL_FILES)" SYNTH_LIKE=$(ECO_CHOICES) \
	  $(SYNTH_RUN) > $(ECO_LOGS)/synth.log 2>&1 || { tail -30 $(ECO_LOGS)/synth.log; exit 1; }
	@grep -h "cells\|area" $(BUILD_ECO)/synth_results.txt | head -4

# changed cones of the two syntheses, mapped onto the routed netlist
ECO_COMPARE = python3 scripts/compare_netlists.py --old $(ECO_START_SYNTH) --new $(BUILD_ECO)/synth.v \
  --layout $(ECO_START_NETLIST) --top $(DESIGN_TOP) --liberty $(SLOW_LIB) --lef $(SC_LEF) \
  $(foreach lef,$(MACRO_LEFS),--lef $(lef))

$(ECO_STAMPS)/compare: $(BUILD_ECO)/synth.v $(ECO_START_NETLIST) FORCE
	$(call stamp,$@,$< $(ECO_START_SYNTH) $(ECO_START_NETLIST) scripts/compare_netlists.py,$(SETTINGS))

$(BUILD_ECO)/eco.edit: $(ECO_STAMPS)/compare
	@mkdir -p $(ECO_REPORTS)
	@echo "compare: $(ECO_START_SYNTH) against $(BUILD_ECO)/synth.v"
	@$(ECO_COMPARE) --edit $@.new --report $(ECO_REPORTS)/compare.txt > $(ECO_LOGS)/compare.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/compare.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep "^compare:" $(ECO_LOGS)/compare.log

# the edit on the routed database, in stages that each save a database and restart from the one before
ECO_SCRIPTS := $(STAGE_SCRIPTS) constraints/shift.sdc flow/scenes.tcl flow/eco.tcl flow/ties.tcl tools/tools.mk
ECO_VARIABLES := BUILD_DIR=$(BUILD_ECO) THREADS=$(ECO_THREADS) ECO_START=$(ECO_START) ECO_EDIT=$(BUILD_ECO)/eco.edit
ECO_STAGES := 1_edit 2_place 3_clock 4_repair 5_route 6_routed_repair 7_finish

# $(call eco_stage,STAGE,DATABASE BEFORE,FILES OF THE RELEASE IT READS,OUTPUT): the stage's stamp and its recipe
define eco_stage
$$(ECO_STAMPS)/eco_$(1): $(2) $$(BUILD_ECO)/eco.edit FORCE
	$$(call stamp,$$@,$(2) $(3) $$(BUILD_ECO)/eco.edit $$(ECO_SCRIPTS) flow/eco_$(1).tcl,$$(SETTINGS))

$(4): $$(ECO_STAMPS)/eco_$(1)
	@mkdir -p $$(ECO_LOGS) $$(ECO_REPORTS)
	$$(call layout,flow/eco_$(1).tcl,$$(ECO_LOGS)/eco_$(1).log,$$(ECO_VARIABLES))
	@grep "^eco:" $$(ECO_LOGS)/eco_$(1).log | grep -v "^eco: try " | tail -40
endef

# The release's database is made first where it is missing; its parasitics and chain report come with it.
ECO_START_CHAINS := $(dir $(ECO_START))reports/scan_chains.txt
$(eval $(call eco_stage,1_edit,$(ECO_START),,$(BUILD_ECO)/eco_1_edit.odb))
$(eval $(call eco_stage,2_place,$(BUILD_ECO)/eco_1_edit.odb,$(ECO_START_CHAINS),$(BUILD_ECO)/eco_2_place.odb))
$(eval $(call eco_stage,3_clock,$(BUILD_ECO)/eco_2_place.odb,$(basename $(ECO_START)).spef,$(BUILD_ECO)/eco_3_clock.odb))
$(eval $(call eco_stage,4_repair,$(BUILD_ECO)/eco_3_clock.odb,,$(BUILD_ECO)/eco_4_repair.odb))
$(eval $(call eco_stage,5_route,$(BUILD_ECO)/eco_4_repair.odb,,$(BUILD_ECO)/eco_5_route.odb))
$(eval $(call eco_stage,6_routed_repair,$(BUILD_ECO)/eco_5_route.odb,,$(BUILD_ECO)/eco_6_routed_repair.odb))
$(eval $(call eco_stage,7_finish,$(BUILD_ECO)/eco_6_routed_repair.odb,,$(BUILD_ECO)/final.odb))

# a picture of the ECO layout
$(ECO_REPORTS)/final.png: $(BUILD_ECO)/final.odb flow/picture.tcl
	@PICTURE_DEF=$(BUILD_ECO)/final.def PICTURE_NAME=final BUILD_DIR=$(BUILD_ECO) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(ECO_LOGS)/final_picture.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/final_picture.log; exit 1; }

# the stage reports joined in order
$(ECO_REPORTS)/eco.txt: $(BUILD_ECO)/final.odb
	@cat $(foreach stage,$(ECO_STAGES),$(ECO_REPORTS)/eco_$(stage).txt) > $@

$(BUILD_ECO)/final.def $(BUILD_ECO)/final.v $(BUILD_ECO)/final.spef $(ECO_REPORTS)/scan_chains.txt: \
  $(BUILD_ECO)/final.odb ;

# GDS and views by the release recipes, with the ECO outputs taken as they are
ECO_OUTPUTS := $(addprefix $(BUILD_ECO)/,final.odb final.def final.v final.spef reports/scan_chains.txt)
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(BUILD_ECO) $(addprefix -o ,$(ECO_OUTPUTS))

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

# the own checks that concern a layout, on the ECO layout by the release recipes
ECO_OWN_CHECKS := scan-sim scan-sim-fails xprop-sim xprop-sim-fails clock-report clock-report-fails hold-report \
  hold-report-fails utilization wells wells-fails handoff-sdc-check handoff-sdc-check-fails abstract-check \
  abstract-check-fails models-check models-check-fails

# The ECO keeps the 1.0 floorplan and has no placement of its own, so the starting utilization and the stock tree of
# the failing clock and hold cases come from the 1.0 build. Its abstract must keep 1.0's pins and outline, because
# the chip top places it where 1.0 stood.
ECO_CHECK_MAKE = $(ECO_MAKE) OLD_FILES="$(ECO_OUTPUTS)" DESIGN_JSON=eco/design.json \
  TESTBENCH=$(ECO_SRC)/tb/dace_spf_tb.sv UTILIZATION_START_DB=$(BUILD)/2_scan.odb PLAIN_TREE_START=$(BUILD)/PLACED.def \
  ABSTRACT_DEF=$(BUILD)/final.def

# Besides keeping the ECO outputs as they are, -o hides their changes from the check files made from them (the traced
# chains, the project's port slacks), so the checks start from an empty folder.
eco-own-checks: eco-views
	@rm -rf $(BUILD_ECO)/checks
	$(call run_steps,eco checks,$(ECO_OWN_CHECKS),$(ECO_CHECK_MAKE))

endif
