.PHONY: cts route finish gds

BACKEND_SCRIPTS := $(STAGE_SCRIPTS) constraints/shift.sdc flow/scenes.tcl
MACRO_GDS := $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
PYTHON_EXE ?= python3

cts: $(BUILD)/7_cts.odb
route: $(BUILD)/8_route.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# clock trees with their trunks, then repairs with the trees
$(STAMPS)/cts: $(BUILD)/6_place.odb FORCE
	$(call stamp,$@,$< $(BACKEND_SCRIPTS) flow/cts.tcl tools/tools.mk,$(SETTINGS))

$(BUILD)/7_cts.odb: $(STAMPS)/cts
	$(call layout,flow/cts.tcl,$(LOGS)/cts.log)
	@grep "^timing: after repair\|^cts: hold cells\|^cts: wall" $(LOGS)/cts.log

# global routing, repairs on it, antennas, fillers, detailed routing
$(STAMPS)/route: $(BUILD)/7_cts.odb FORCE
	$(call stamp,$@,$< $(BACKEND_SCRIPTS) flow/route.tcl,$(SETTINGS))

$(BUILD)/8_route.odb: $(STAMPS)/route
	$(call layout,flow/route.tcl,$(LOGS)/route.log)
	@grep "^route:" $(LOGS)/route.log

# final database, DEF, netlist, parasitics, timing of both modes and a picture
$(STAMPS)/finish: $(BUILD)/8_route.odb FORCE
	$(call stamp,$@,$< $(BACKEND_SCRIPTS) flow/finish.tcl flow/picture.tcl,$(SETTINGS))

$(BUILD)/final.odb: $(STAMPS)/finish
	$(call layout,flow/finish.tcl,$(LOGS)/finish.log)
	@grep "^timing:\|^clocks:\|^finish:" $(LOGS)/finish.log
	@PICTURE_DEF=$(BUILD)/final.def PICTURE_NAME=final QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/final_picture.log 2>&1 \
	  || { tail -20 $(LOGS)/final_picture.log; exit 1; }

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.odb ;

# GDS of the block with the layouts of the kit's cells and SRAMs
$(STAMPS)/gds: $(BUILD)/final.def FORCE
	$(call stamp,$@,$< scripts/merge_gds.py $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	  $(MACRO_GDS) $(PLATFORM_DIR)/sg13g2.map,$(SETTINGS))

$(BUILD)/final.gds: $(STAMPS)/gds
	@mkdir -p $(LOGS)
	@echo "merge: $@"
	@$(PYTHON_EXE) scripts/merge_gds.py --def $(BUILD)/final.def --lef $(TECH_LEF) --lef $(SC_LEF) \
	  $(foreach lef,$(MACRO_LEFS),--lef $(lef)) --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	  $(foreach gds,$(MACRO_GDS),--gds $(gds)) --map $(PLATFORM_DIR)/sg13g2.map --top $(DESIGN_TOP) --out $@ \
	  > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(LOGS)/gds.log

# hand-off views: abstract, timing models of both modes at both corners, netlist, parasitics, GDS, the constraints of
# both modes and the scan chains
VIEWS := $(BUILD)/views
VIEW_MODELS := $(foreach mode,$(MODES),$(foreach corner,slow fast,$(VIEWS)/$(DESIGN_TOP)_$(mode)_$(corner).lib))
VIEW_SDCS := $(foreach mode,$(MODES),$(VIEWS)/$(DESIGN_TOP).$(mode).sdc)
VIEW_COPIES := $(VIEWS)/$(DESIGN_TOP).v $(VIEWS)/$(DESIGN_TOP).spef $(VIEWS)/$(DESIGN_TOP).gds
.PHONY: views
views: $(VIEW_MODELS) $(VIEWS)/$(DESIGN_TOP).lef $(VIEW_SDCS) $(VIEW_COPIES) $(VIEWS)/$(DESIGN_TOP).scan_chains.txt
	@ls $(VIEWS)

$(VIEW_COPIES): $(VIEWS)/$(DESIGN_TOP).%: $(BUILD)/final.%
	@mkdir -p $(VIEWS)
	@cp $< $@

# OpenSTA's warnings on a line of a file it reads, such as an SDC name that matched nothing
TIMER_FILE_WARNINGS := ^Warning [0-9]+: [^ ]+ line [0-9]+,

# Each mode's constraints are written as plain commands by OpenSTA, the timer of the sign-off and of the top. The
# router's timer took as the reference of the scan port budgets a register that OpenSTA finds 25 ps after the mean
# scan_clk arrival at the slow corner, which moved the scan port slacks of the top's timing by up to 23 ps.
$(VIEWS)/$(DESIGN_TOP).%.sdc: $(BUILD)/final.v $(BUILD)/final.spef constraints/%.sdc $(SIGNOFF_SDC_DIR)/sdc.tcl \
  flow/handoff_sdc.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	@echo "timer: flow/handoff_sdc.tcl VIEW_MODE=$*"
	@VIEW_MODE=$* sta -no_init -no_splash -threads $(THREADS) -exit flow/handoff_sdc.tcl > $(LOGS)/views_sdc_$*.log 2>&1 \
	  || { tail -20 $(LOGS)/views_sdc_$*.log; rm -f $@; exit 1; }
	@if grep -m 3 -E '$(TIMER_FILE_WARNINGS)' $(LOGS)/views_sdc_$*.log; then \
	  echo "failed: the timer warned on a line of the constraints, see $(LOGS)/views_sdc_$*.log"; rm -f $@; exit 1; fi

# one timing model a mode and corner, each in a session of its own; the func slow session also writes the abstract
$(VIEWS)/$(DESIGN_TOP)_%.lib: $(BUILD)/final.odb $(BUILD)/final.spef flow/views.tcl $(VIEW_SDCS)
	$(call layout,flow/views.tcl,$(LOGS)/views_$*.log,VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)))

$(VIEWS)/$(DESIGN_TOP).lef: $(VIEWS)/$(DESIGN_TOP)_func_slow.lib ;

# the chains in shift order, traced in the routed layout by the scan check's tracer, which also holds them to the
# stitch report
$(VIEWS)/$(DESIGN_TOP).scan_chains.txt: $(BUILD)/final.def $(BUILD)/reports/scan_chains.txt tests/scan/scan_chains.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	@echo "views: scan chains"
	@CHAIN_DEF=$(BUILD)/final.def CHAIN_REPORT=$(BUILD)/reports/scan_chains.txt CHAIN_INCLUDE=$@.svh CHAIN_LIST=$@.new \
	  $(ROUTER_RUN) tests/scan/scan_chains.tcl > $(LOGS)/views_scan_chains.log 2>&1 \
	  || { tail -5 $(LOGS)/views_scan_chains.log; rm -f $@.new $@.svh; exit 1; }
	@rm -f $@.svh
	@mv $@.new $@
