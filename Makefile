DESIGN_JSON ?= design.json
ifeq ($(wildcard $(DESIGN_JSON)),)
  $(error $(DESIGN_JSON) is missing: it names the top module and the RTL files)
endif
DESIGN_TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
ifeq ($(strip $(DESIGN_TOP)),)
  $(error $(DESIGN_JSON) gives no top module)
endif

include tools/tools.mk

# kit views, read where they lie
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_SLOW_LIBS := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
SIGNOFF_SDC_DIR := /opt/signoff

THREADS := 8
BUILD := build/$(DESIGN_TOP)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
FLOW_SDC := constraints/func.sdc
MODES := func shift

export DESIGN_TOP RTL_FILES PLATFORM_DIR SRAM_DIR SLOW_LIB MACRO_SLOW_LIBS TECH_LEF SC_LEF MACRO_LEFS \
  SIGNOFF_SDC_DIR THREADS FLOW_SDC
export BUILD_DIR := $(BUILD)
export SYNTH_DIR := $(BUILD)
export SYNTH_SDC := $(FLOW_SDC)
export SYNTH_THREADS
export SYNTH_NETLIST := $(BUILD)/synth.v

.PHONY: ci function-checks signoff own-checks synth floorplan scan pdn global-place scan-stitch place check-constraints check-constraints-fails equivalence \
  x-defaults x-defaults-fails check-floorplan check-floorplan-fails signoff-early ci-flow picture congestion-map versions clean FORCE \
  signoff-runs

# stages, each a database restarted from the one before
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/1_floorplan.odb
scan: $(BUILD)/2_scan.odb
pdn: $(BUILD)/3_pdn.odb
global-place: $(BUILD)/4_global_place.odb
scan-stitch: $(BUILD)/5_scan_stitch.odb
place: $(BUILD)/6_place.odb

# A stage runs again when the contents of its inputs change, not their dates: each stamp holds the hashes of its
# inputs and is rewritten only when they differ.
# $(call stamp,STAMP,INPUT FILES,SETTINGS)
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2) | sed 's/ .*//'; echo '$(3)'; } > $(1).new
@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(1)) changed"; fi
endef

# $(call layout,SCRIPT,LOG[,VARIABLES]): one router session; an SDC line that matched nothing fails the stage
define layout
@mkdir -p $(LOGS)
@echo "router: $(1) $(3)"
@$(3) $(ROUTER_RUN) $(1) > $(2) 2>&1 || { tail -30 $(2); echo "failed: $(1), see $(2)"; exit 1; }
@if grep -E '$(ROUTER_SDC_MISSES)' $(2); then echo "failed: an SDC name matched nothing, see $(2)"; exit 1; fi
endef

SETTINGS := $(DESIGN_TOP) $(PLATFORM_DIR) $(SRAM_DIR)
STAGE_SCRIPTS := flow/setup.tcl $(FLOW_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl

# synthesis
$(STAMPS)/synth: FORCE
	$(call stamp,$@,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(FLOW_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl,$(SETTINGS) $(RTL_FILES))

$(BUILD)/synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	@rm -rf $(BUILD)/stages
	@echo "synthesis: $(DESIGN_TOP)"
	@$(SYNTH_RUN) > $(LOGS)/synth.log 2>&1 || { tail -30 $(LOGS)/synth.log; exit 1; }
	@grep -h "cells\|area" $(BUILD)/synth_results.txt | head -4

# floorplan, macros, pins
$(STAMPS)/floorplan: $(BUILD)/synth.v FORCE
	$(call stamp,$@,$< $(STAGE_SCRIPTS) flow/floorplan.tcl flow/ties.tcl,$(SETTINGS))

$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan
	$(call layout,flow/floorplan.tcl,$(LOGS)/floorplan.log)
	@grep "^floorplan:" $(LOGS)/floorplan.log

# scan flops in place of flops
$(STAMPS)/scan: $(BUILD)/1_floorplan.odb FORCE
	$(call stamp,$@,$< $(STAGE_SCRIPTS) flow/scan_replace.tcl,$(SETTINGS))

$(BUILD)/2_scan.odb: $(STAMPS)/scan
	$(call layout,flow/scan_replace.tcl,$(LOGS)/scan_replace.log)
	@grep "^scan:" $(LOGS)/scan_replace.log

# power grid
$(STAMPS)/pdn: $(BUILD)/2_scan.odb FORCE
	$(call stamp,$@,$< $(STAGE_SCRIPTS) flow/pdn.tcl,$(SETTINGS))

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn
	$(call layout,flow/pdn.tcl,$(LOGS)/pdn.log)

# global placement
$(STAMPS)/global_place: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$@,$< $(STAGE_SCRIPTS) flow/global_place.tcl,$(SETTINGS))

$(BUILD)/4_global_place.odb: $(STAMPS)/global_place
	$(call layout,flow/global_place.tcl,$(LOGS)/global_place.log)

# scan chains by location
$(STAMPS)/scan_stitch: $(BUILD)/4_global_place.odb FORCE
	$(call stamp,$@,$< $(STAGE_SCRIPTS) flow/scan_stitch.tcl,$(SETTINGS))

$(BUILD)/5_scan_stitch.odb: $(STAMPS)/scan_stitch
	$(call layout,flow/scan_stitch.tcl,$(LOGS)/scan_stitch.log)
	@grep "^scan:" $(LOGS)/scan_stitch.log

# repairs, legal placement, first timing
$(STAMPS)/place: $(BUILD)/5_scan_stitch.odb FORCE
	$(call stamp,$@,$< $(STAGE_SCRIPTS) flow/place.tcl flow/ties.tcl flow/report_timing.tcl,$(SETTINGS))

$(BUILD)/6_place.odb: $(STAMPS)/place
	$(call layout,flow/place.tcl,$(LOGS)/place.log)
	@grep "^timing:" $(LOGS)/place.log

# every mode's SDC on the placed design: no unconstrained endpoint
check-constraints: $(foreach mode,$(MODES),$(BUILD)/constraints_$(mode).ok)

$(BUILD)/constraints_%.ok: $(BUILD)/6_place.odb constraints/%.sdc flow/setup.tcl flow/check_constraints.tcl
	@rm -f $@
	$(call layout,flow/check_constraints.tcl,$(LOGS)/constraints_$*.log,MODE=$* FLOW_SDC=constraints/$*.sdc)
	@grep "^constraints:" $(LOGS)/constraints_$*.log
	@touch $@

# the constraint checks must refuse an SDC that leaves ends unconstrained and one that names a missing port
check-constraints-fails: $(BUILD)/6_place.odb
	@MODE=func FLOW_SDC=tests/cases/unconstrained_spot.sdc $(ROUTER_RUN) flow/check_constraints.tcl \
	  > $(LOGS)/constraints_fails.log 2>&1; status=$$?; grep "^constraints:" $(LOGS)/constraints_fails.log; \
	  if [ $$status -ne 0 ] && grep -q "unconstrained in func" $(LOGS)/constraints_fails.log; then \
	    echo "the constraint check refused the unconstrained spot outputs, as it must"; \
	  else echo "the constraint check passed unconstrained spot outputs"; exit 1; fi
	@MODE=func FLOW_SDC=tests/cases/unmatched_port.sdc $(ROUTER_RUN) flow/check_constraints.tcl \
	  > $(LOGS)/unmatched_fails.log 2>&1; \
	  if grep -E '$(ROUTER_SDC_MISSES)' $(LOGS)/unmatched_fails.log; then \
	    echo "the log check refused the missing port, as it must"; \
	  else echo "the log check passed a missing port"; exit 1; fi

# equivalence of the placed netlist with the RTL
equivalence: $(BUILD)/equivalence.ok

$(BUILD)/reference.v: $(STAMPS)/synth
	@echo "reference: $(DESIGN_TOP)"
	@$(call equiv_reference,$@) > $(LOGS)/reference.log 2>&1 || { tail -20 $(LOGS)/reference.log; exit 1; }

$(BUILD)/equivalence.ok: $(BUILD)/6_place.odb $(BUILD)/reference.v tools/equivalence_job.py
	@rm -f $@
	@echo "equivalence: placed netlist against the RTL"
	@( $(call equiv_check,$$(realpath $(BUILD))/equivalence,$(BUILD)/reference.v,$(BUILD)/placed.v,$(BUILD)/stages) ) \
	  > $(LOGS)/equivalence.log 2>&1 || { tail -20 $(LOGS)/equivalence.log; exit 1; }
	@tail -1 $(LOGS)/equivalence.log
	@touch $@

# no x constant of the reference can be seen, so the equivalence job may treat it as don't-care
X_DEFAULTS = python3 scripts/check_x_defaults.py --lib $(SLOW_LIB) $(foreach lib,$(MACRO_SLOW_LIBS),--lib $(lib))

x-defaults: $(BUILD)/reference.v scripts/check_x_defaults.py
	@$(X_DEFAULTS) --netlist $(BUILD)/reference.v --top $(DESIGN_TOP) --log $(LOGS)/x_defaults.log

# the check must refuse an x default that reaches a register, and one that reaches a cell's input
x-defaults-fails: scripts/check_x_defaults.py
	@mkdir -p $(LOGS)
	@for case in unguarded_x unguarded_x_cell; do \
	  $(X_DEFAULTS) --netlist tests/cases/$$case.v --top $$case --log $(LOGS)/x_defaults_$$case.log; \
	  if [ $$? -eq 1 ]; then echo "the x-default check refused $$case, as it must"; \
	  else echo "the x-default check did not refuse $$case"; exit 1; fi; \
	done

# floorplan and scan targets on the placed design, and the bad case that the check must refuse
check-floorplan: $(BUILD)/6_place.odb
	@python3 scripts/check_floorplan.py --def $(BUILD)/PLACED.def --lef $(TECH_LEF) --lef $(SC_LEF) \
	  $(foreach lef,$(MACRO_LEFS),--lef $(lef)) --flow flow

# the check must refuse a macro turned away from the logic, on that item and for that reason alone
check-floorplan-fails: $(BUILD)/6_place.odb
	@python3 scripts/check_floorplan.py --def $(BUILD)/PLACED.def --lef $(TECH_LEF) --lef $(SC_LEF) \
	  $(foreach lef,$(MACRO_LEFS),--lef $(lef)) --flow flow --edit tests/cases/flipped_macro.edit \
	  > $(LOGS)/check_floorplan_fails.log; status=$$?; grep FAIL $(LOGS)/check_floorplan_fails.log; \
	  if [ $$status -eq 1 ] && [ "$$(grep -c '^FAIL  macro places' $(LOGS)/check_floorplan_fails.log)" = 1 ] \
	    && [ "$$(grep -c '^FAIL' $(LOGS)/check_floorplan_fails.log)" = 2 ]; then \
	    echo "the floorplan check refused the flipped macro, as it must"; \
	  else echo "the floorplan check did not refuse the flipped macro"; exit 1; fi

signoff-early: $(BUILD)/6_place.odb
	signoff run signoff/$(DESIGN_TOP).toml --early $(BUILD)/PLACED.def

# the flow through placement with its checks, as CI runs it
ci-flow: place check-constraints check-constraints-fails equivalence x-defaults x-defaults-fails check-floorplan \
  check-floorplan-fails signoff-early

# layout picture from the placed DEF
picture: $(BUILD)/6_place.odb
	PICTURE_DEF=$(BUILD)/PLACED.def PICTURE_NAME=placed QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

# global-route congestion map of the clock-tree database, with the route stage's capacity adjustments
congestion-map: $(BUILD)/7_cts.odb flow/congestion.tcl flow/route.tcl
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/congestion.tcl > $(LOGS)/congestion.log 2>&1 \
	  || { tail -20 $(LOGS)/congestion.log; exit 1; }
	@grep "congestion:" $(LOGS)/congestion.log

versions:
	@$(SYNTH_VERSION); $(ROUTER_VERSION); $(SIMULATOR_VERSION); $(EQUIV_VERSION)

include flow/backend.mk

# the whole sign-off from the committed files: the command's run, then the project's own checks
OWN_CHECKS := scan-sim scan-sim-fails xprop-sim xprop-sim-fails clock-report clock-report-fails hold-report \
  hold-report-fails utilization wells wells-fails saturation-run saturation-run-fails saturation-fold-run \
  saturation-fold-run-fails handoff-sdc-check handoff-sdc-check-fails abstract-check abstract-check-fails models-check \
  models-check-fails

# $(call run_steps,LABEL,TARGETS[,MAKE CALL]): every target in turn, then one closing line of passes and failures
define run_steps
@passed=0; failed=0; \
for step in $(2); do \
  if $(or $(3),$(MAKE) --no-print-directory) $$step; then passed=$$((passed + 1)); \
  else failed=$$((failed + 1)); echo "$(1): $$step failed"; fi; \
done; \
echo "$(1): $$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

own-checks:
	$(call run_steps,checks,$(OWN_CHECKS))

# the whole sign-off of both releases, then the own checks on both layouts
SIGNOFF_INPUTS := gds views eco-gds eco-views

signoff: $(SIGNOFF_INPUTS)
	$(call run_steps,signoff,signoff-runs own-checks eco-own-checks)

# Both runs go side by side on pinned cores, each with its own output folder, and SIGNOFF_FLAGS goes to both. With
# --record each writes its figures to runs/signoff.csv under its configuration's name.
SIGNOFF_CORES := 7
ECO_SIGNOFF_CORES := 7
SIGNOFF_FLAGS :=
SIGNOFF_OUT := build/signoff/$(DESIGN_TOP)
ECO_SIGNOFF_OUT := build/signoff/$(DESIGN_TOP)_eco

# A run refuses an output folder that holds files it did not write, so the console logs lie beside the folders.
# Jobs started with & ignore Ctrl-C in a shell without job control, so the trap stops both runs.
signoff-runs: $(SIGNOFF_INPUTS)
	@mkdir -p $(sort $(dir $(SIGNOFF_OUT) $(ECO_SIGNOFF_OUT)))
	@echo "signoff: $(SIGNOFF_CONFIG) on $(SIGNOFF_CORES) cores and $(ECO_SIGNOFF_CONFIG) on $(ECO_SIGNOFF_CORES)," \
	  "logs in $(SIGNOFF_OUT).log and $(ECO_SIGNOFF_OUT).log"
	@trap 'kill $$release $$eco 2>/dev/null' INT TERM HUP; status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	  > $(SIGNOFF_OUT).log 2>&1 & release=$$!; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(ECO_SIGNOFF_CORES) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	  > $(ECO_SIGNOFF_OUT).log 2>&1 & eco=$$!; \
	wait $$release || status=1; wait $$eco || status=1; \
	cat $(SIGNOFF_OUT).log $(ECO_SIGNOFF_OUT).log; \
	exit $$status

clean:
	rm -rf $(BUILD)

# checks on every landing: sign-off's function groups, then the flow through placement with its own checks
SIGNOFF_CONFIG := signoff/$(DESIGN_TOP).toml
CI_STEPS := function-checks eco-function-checks eco-header-reset-run eco-header-reset-unmended saturation-run saturation-run-fails place check-constraints check-constraints-fails \
  equivalence x-defaults x-defaults-fails check-floorplan check-floorplan-fails signoff-early

function-checks:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# the same groups for release 1.1, on the patched copy of the sources
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN_TOP)_eco.toml

eco-function-checks: eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/eco_function

ci:
	$(call run_steps,ci,$(CI_STEPS))

include tests/checks.mk
include eco/eco.mk
include tests/phases.mk
