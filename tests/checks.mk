CHECK_THREADS := 4
CHECKS := $(BUILD)/checks
REPORTS := $(BUILD)/reports
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG := $(SRAM_DIR)/verilog
NETLIST_MODELS := $(KIT_VERILOG)/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_udp.v \
  $(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_2P_512x16_c2_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# the routed design once it exists, else the placed one and the clock tree
ifneq ($(wildcard $(BUILD)/final.v),)
  CHECK_NETLIST ?= $(BUILD)/final.v
  CHECK_DEF ?= $(BUILD)/final.def
  TREE_DB ?= $(BUILD)/final.def
else
  CHECK_NETLIST ?= $(BUILD)/placed.v
  CHECK_DEF ?= $(BUILD)/PLACED.def
  TREE_DB ?= $(BUILD)/7_cts.odb
endif

.PHONY: scan-sim scan-sim-fails xprop-sim xprop-sim-fails clock-report clock-report-fails hold-report \
  hold-report-fails utilization wells wells-fails saturation-run saturation-run-fails saturation-fold-run \
  saturation-fold-run-fails beyond-bounds-run eco-header-reset-unmended eco-header-reset-run header-reset-run

# $(call netlist_sim,TOP,TESTBENCH,NETLIST,LOG) writes the file list beside the log and the exit status to LOG.status
define netlist_sim
@mkdir -p $(CHECKS) $(LOGS)
@printf '%s\n' $(2) $(3) $(NETLIST_MODELS) > $(4:.log=.f)
@echo "simulator: $(1) on $(3)"
@$(call simulate_netlist,$(1),$(4:.log=.f),$(CHECKS)) > $(4) 2>&1; echo $$? > $(4).status
endef

# $(call netlist_edit,CASE,NETLIST,EDITED NETLIST)
netlist_edit = python3 tests/netlist_edit.py --case $(1) --netlist $(2) --chains $(CHECKS)/chains.svh --output $(3)

# testbench cases run on the RTL outside the bench's runs in the sign-off: the saturation cases (17 full frames,
# beyond the time that those runs share) and the beyond-bounds case; the testbench's core clock period is the first
# clock's, as in the bench's own runs
BENCH_PERIOD_NS := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_JSON))
# $(call rtl_case_run,TEST,LOG) with the testbench of the sources checked
TESTBENCH ?= tb/dace_spf_tb.sv
define rtl_case_run
@mkdir -p $(CHECKS) $(LOGS)
@printf '%s\n' $(RTL_FILES) $(TESTBENCH) $(NETLIST_MODELS) > $(CHECKS)/rtl_case.f
@echo "simulator: dace_spf_tb +test=$(1) on the RTL"
@$(call simulate_rtl,dace_spf_tb,$(CHECKS)/rtl_case.f,+test=$(1) +period_ns=$(BENCH_PERIOD_NS)) > $(2) 2>&1; echo $$? > $(2).status
@grep -E "flushes|ERROR|BENCH" $(2) | tail -4
endef

saturation-run: tests/cases/saturation.stim tests/cases/saturation.exp
	$(call rtl_case_run,saturation,$(LOGS)/saturation_run.log)
	@test "$$(cat $(LOGS)/saturation_run.log.status)" = 0 && grep -q "^BENCH PASS" $(LOGS)/saturation_run.log \
	  && ! grep -qE "^BENCH FAIL|^ERROR" $(LOGS)/saturation_run.log

# the run must refuse the saturated record when the saturation flag is not expected
saturation-run-fails: tests/cases/saturation_unflagged.stim tests/cases/saturation_unflagged.exp
	$(call rtl_case_run,saturation_unflagged,$(LOGS)/saturation_run_fails.log)
	@if grep -q "^BENCH FAIL" $(LOGS)/saturation_run_fails.log && ! grep -q "^BENCH PASS" $(LOGS)/saturation_run_fails.log; \
	  then echo "the saturation run refused the record without its flag, as it must"; \
	  else echo "the saturation run passed a record against a wrong flag"; exit 1; fi

# two spots below 2^20 - 1 pixels each, whose fold passes it, over 17 full frames
saturation-fold-run: tests/cases/saturation_fold.stim tests/cases/saturation_fold.exp
	$(call rtl_case_run,saturation_fold,$(LOGS)/saturation_fold_run.log)
	@test "$$(cat $(LOGS)/saturation_fold_run.log.status)" = 0 && grep -q "^BENCH PASS" $(LOGS)/saturation_fold_run.log \
	  && ! grep -qE "^BENCH FAIL|^ERROR" $(LOGS)/saturation_fold_run.log

# the run must refuse the folded record when the saturation flag is not expected
saturation-fold-run-fails: tests/cases/saturation_fold_unflagged.stim tests/cases/saturation_fold_unflagged.exp
	$(call rtl_case_run,saturation_fold_unflagged,$(LOGS)/saturation_fold_run_fails.log)
	@if grep -q "^BENCH FAIL" $(LOGS)/saturation_fold_run_fails.log && ! grep -q "^BENCH PASS" $(LOGS)/saturation_fold_run_fails.log; \
	  then echo "the fold saturation run refused the record without its flag, as it must"; \
	  else echo "the fold saturation run passed a record against a wrong flag"; exit 1; fi

# Patterns beyond the measured bounds (tests/cases/beyond.stim): each window must see no link stall and each
# bounded flush end within the flush bound, as the requirement asks. They miss, and signoff/pending lists them
# (union_burst_stalls, last_row_flush), so this run is a listed miss: it fails while they miss and is not one of
# the own checks. It prints every window's stall count and every bounded flush, and names a failure of any other
# kind (a wrong record, a time-out) as unexpected.
beyond-bounds-run: tests/cases/beyond.stim tests/cases/beyond.exp
	$(call rtl_case_run,beyond,$(LOGS)/beyond_bounds_run.log)
	@log=$(LOGS)/beyond_bounds_run.log; grep -E "^flush of frame|^ERROR" $$log; \
	  if test "$$(cat $$log.status)" = 0 && grep -q "^BENCH PASS" $$log && ! grep -q "^ERROR" $$log; \
	  then echo "beyond-bounds-run: every pattern beyond the bounds met the requirement"; exit 0; fi; \
	  if ! grep -q "^BENCH FAIL" $$log || grep "^ERROR" $$log | grep -vqE \
	    "link stall cycles where at most 0 are allowed|the flush of frame [0-9]+ takes [0-9]+ core cycles, more than"; \
	  then echo "beyond-bounds-run: unexpected failure, see $$log"; exit 1; fi; \
	  echo "beyond-bounds-run: listed miss, $$(grep -c "link stall cycles where" $$log) windows with link stall," \
	    "$$(grep -c "core cycles, more than" $$log) flushes over the bound (signoff/pending: union_burst_stalls, last_row_flush)"; \
	  exit 1

# A pix reset just after the frame header that follows a held frame (tests/cases/header_reset.stim), on three copies
# of the sources: the patched copy, the patched copy without eco/12_header_taken.patch, and the 1.0 RTL with the
# testbench patches alone. Each copy lies in its own folder, made again on every run.
UNMENDED_SRC := build/$(DESIGN_TOP)_unmended/src
UNMENDED_PATCHES = $(filter-out eco/12_header_taken.patch,$(ECO_PATCH_FILES))
RELEASE_BENCH_SRC := build/$(DESIGN_TOP)_release_bench/src
BENCH_PATCHES = $(shell grep -L '^+++ b/rtl/' $(ECO_PATCH_FILES))

# $(call patched_copy,FOLDER,PATCHES): rtl and tb copied into FOLDER, the patches applied in order, and a design.json
# beside them that names the copy's RTL as eco/design.json names the patched copy's
define patched_copy
@rm -rf $(1)
@mkdir -p $(1)
@cp -r rtl tb $(1)/
@for patch in $(2); do \
  patch -p1 -s -t -d $(1) --no-backup-if-mismatch -r - < $$patch \
    || { echo "failed: $$patch does not apply"; rm -rf $(1); exit 1; }; \
done
@sed 's#build/$(DESIGN_TOP)_eco/src/#$(1)/#' eco/design.json > $(1)/design.json
@echo "sources: $(words $(2)) patches applied in $(1)"
endef

# $(call copy_case_run,TEST,FOLDER OF THE RTL,TESTBENCH,LOG) writes the exit status to LOG.status
define copy_case_run
@mkdir -p $(LOGS)
@printf '%s\n' $(addprefix $(2)/,$(RTL_FILES)) $(3) $(NETLIST_MODELS) > $(4:.log=.f)
@echo "simulator: dace_spf_tb +test=$(1) on $(2) with $(3)"
@$(call simulate_rtl,dace_spf_tb,$(4:.log=.f),+test=$(1) +period_ns=$(BENCH_PERIOD_NS)) > $(4) 2>&1; echo $$? > $(4).status
endef

# Outcome of each scene in the log $$log: the header taken (form 1), the header lost in the input FIFO (form 2), or a
# failure. Only a record check of the trailers and spots counts as the fault; a watchdog, a compile error or a run
# cut short is a failure of the run itself.
HEADER_RESET_SCENES = $$(grep -c '^choice$$' tests/cases/header_reset.exp)
HEADER_RESET_COUNT = taken=$$(grep -c '^choice of frame [0-9]* takes form 1 of 2$$' $$log); \
  lost=$$(grep -c '^choice of frame [0-9]* takes form 2 of 2$$' $$log); \
  failed=$$(($(HEADER_RESET_SCENES) - taken - lost)); \
  echo "$@: $(HEADER_RESET_SCENES) scenes, $$taken with the header taken, $$lost with it lost in the input FIFO," \
    "$$failed failed"
HEADER_RESET_PASSED = { test "$$(cat $$log.status)" = 0 && grep -q "^BENCH PASS" $$log \
  && ! grep -qE "^BENCH FAIL|^ERROR" $$log; }
HEADER_RESET_FAULT = { test "$$(cat $$log.status)" = 0 && grep -q "^BENCH FAIL" $$log && ! grep -q "^BENCH PASS" $$log \
  && grep -q "^ERROR" $$log && ! grep "^ERROR" $$log | grep -vqE "^ERROR at [0-9]+ ns: (choice of frame|trailer |spot record)"; }

# the patched copy without the mend must fail on its records, which shows that the case catches the fault
eco-header-reset-unmended: tests/cases/header_reset.stim tests/cases/header_reset.exp
	$(call patched_copy,$(UNMENDED_SRC),$(UNMENDED_PATCHES))
	$(call copy_case_run,header_reset,$(UNMENDED_SRC),$(UNMENDED_SRC)/tb/dace_spf_tb.sv,$(LOGS)/header_reset_unmended.log)
	@log=$(LOGS)/header_reset_unmended.log; grep -E "^choice of frame|^ERROR|^BENCH" $$log; $(HEADER_RESET_COUNT); \
	  if $(HEADER_RESET_FAULT); then echo "$@: the copy without eco/12_header_taken.patch fails on its records, as it must"; \
	  else echo "$@: the copy without the mend did not fail on its records, see $$log"; exit 1; fi

# the case on the patched copy, every patch applied
eco-header-reset-run: tests/cases/header_reset.stim tests/cases/header_reset.exp eco-sources
	$(call copy_case_run,header_reset,$(ECO_SRC),$(ECO_SRC)/tb/dace_spf_tb.sv,$(LOGS)/header_reset_eco.log)
	@log=$(LOGS)/header_reset_eco.log; grep -E "^choice of frame|^ERROR|^BENCH" $$log; $(HEADER_RESET_COUNT); \
	  $(HEADER_RESET_PASSED)

# The case on the frozen 1.0 RTL with the testbench patches alone. 1.0 has the fault, so this run fails while it is
# there and is not one of the checks of CI or of the sign-off; it names a failure of any other kind as unexpected.
header-reset-run: tests/cases/header_reset.stim tests/cases/header_reset.exp
	$(call patched_copy,$(RELEASE_BENCH_SRC),$(BENCH_PATCHES))
	$(call copy_case_run,header_reset,.,$(RELEASE_BENCH_SRC)/tb/dace_spf_tb.sv,$(LOGS)/header_reset_run.log)
	@log=$(LOGS)/header_reset_run.log; grep -E "^choice of frame|^ERROR|^BENCH" $$log; $(HEADER_RESET_COUNT); \
	  if $(HEADER_RESET_PASSED); then echo "$@: every scene of release 1.0 passed"; exit 0; fi; \
	  if ! $(HEADER_RESET_FAULT); then echo "$@: unexpected failure, see $$log"; exit 1; fi; \
	  echo "$@: release 1.0 keeps the fault, which eco/12_header_taken.patch mends in the patched copy"; exit 1

# chain order and lengths, traced in the stitched layout and held to the stitch report
$(CHECKS)/chains.svh: $(CHECK_DEF) $(REPORTS)/scan_chains.txt tests/scan/scan_chains.tcl
	@mkdir -p $(CHECKS) $(LOGS)
	@CHAIN_DEF=$(CHECK_DEF) CHAIN_REPORT=$(REPORTS)/scan_chains.txt CHAIN_INCLUDE=$@.new \
	  $(ROUTER_RUN) tests/scan/scan_chains.tcl > $(LOGS)/scan_chains.log 2>&1 \
	  || { tail -5 $(LOGS)/scan_chains.log; rm -f $@.new; exit 1; }
	@grep "^chains:" $(LOGS)/scan_chains.log
	@mv $@.new $@

# scan shift through every chain
scan-sim: $(CHECKS)/chains.svh $(CHECK_NETLIST)
	$(call netlist_sim,scan_shift_tb,tests/scan/scan_shift_tb.sv,$(CHECK_NETLIST),$(LOGS)/scan_sim.log)
	@grep -E "^chain|ERROR|SCAN" $(LOGS)/scan_sim.log
	@test "$$(cat $(LOGS)/scan_sim.log.status)" = 0 && grep -q "^SCAN PASS" $(LOGS)/scan_sim.log

# the shift must refuse a chain cut in the middle, and two flops that changed places
scan-sim-fails: $(CHECKS)/chains.svh $(CHECK_NETLIST)
	@mkdir -p $(CHECKS)
	@$(call netlist_edit,tests/cases/scan_cut_chain.edit,$(CHECK_NETLIST),$(CHECKS)/scan_cut_chain.v)
	$(call netlist_sim,scan_shift_tb,tests/scan/scan_shift_tb.sv,$(CHECKS)/scan_cut_chain.v,$(LOGS)/scan_cut_chain.log)
	@grep -E "ERROR|SCAN" $(LOGS)/scan_cut_chain.log
	@if [ "$$(cat $(LOGS)/scan_cut_chain.log.status)" != 0 ] && grep -q "chain 3: .* no chain length fits" \
	    $(LOGS)/scan_cut_chain.log; then echo "the scan shift refused the cut chain, as it must"; \
	  else echo "the scan shift passed a cut chain"; exit 1; fi
	@$(call netlist_edit,tests/cases/scan_swapped_flops.edit,$(CHECK_NETLIST),$(CHECKS)/scan_swapped_flops.v)
	$(call netlist_sim,scan_shift_tb,tests/scan/scan_shift_tb.sv,$(CHECKS)/scan_swapped_flops.v,$(LOGS)/scan_swapped_flops.log)
	@grep -E "ERROR|SCAN" $(LOGS)/scan_swapped_flops.log
	@if [ "$$(cat $(LOGS)/scan_swapped_flops.log.status)" != 0 ] && grep -q "chain 2: 2 flops hold the wrong bit" \
	    $(LOGS)/scan_swapped_flops.log; then echo "the scan shift refused the swapped flops, as it must"; \
	  else echo "the scan shift passed swapped flops"; exit 1; fi

# no unknown control output after reset of all three domains and through a short frame
xprop-sim: $(CHECK_NETLIST)
	$(call netlist_sim,xprop_tb,tests/xprop/xprop_tb.sv,$(CHECK_NETLIST),$(LOGS)/xprop_sim.log)
	@grep -E "ERROR|XPROP" $(LOGS)/xprop_sim.log
	@test "$$(cat $(LOGS)/xprop_sim.log.status)" = 0 && grep -q "^XPROP PASS" $(LOGS)/xprop_sim.log

# a flop of the spot port's read side left out of reset must show as unknown
xprop-sim-fails: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS)
	@$(call netlist_edit,tests/cases/xprop_reset_tied.edit,$(CHECK_NETLIST),$(CHECKS)/xprop_reset_tied.v)
	$(call netlist_sim,xprop_tb,tests/xprop/xprop_tb.sv,$(CHECKS)/xprop_reset_tied.v,$(LOGS)/xprop_reset_tied.log)
	@grep -E "ERROR|XPROP" $(LOGS)/xprop_reset_tied.log | head -6
	@if [ "$$(cat $(LOGS)/xprop_reset_tied.log.status)" != 0 ] && grep -q "spot_valid is unknown" \
	    $(LOGS)/xprop_reset_tied.log; then echo "the four-state run refused the flop out of reset, as it must"; \
	  else echo "the four-state run passed a flop out of reset"; exit 1; fi

# $(call report_run,SCRIPT,LOG,PREFIX,REPORT,VARIABLES) writes the exit status to LOG.status
define report_run
@mkdir -p $(LOGS) $(REPORTS)
@echo "router: $(1) $(5)"
@$(5) REPORT_THREADS=$(CHECK_THREADS) $(ROUTER_RUN) $(1) > $(2) 2>&1; echo $$? > $(2).status
@grep "^$(3):" $(2) | sed 's/^$(3): //' > $(4); cat $(4)
@if ! grep -q "^$(3):" $(2); then tail -5 $(2); fi
endef

# insertion delay, skew and the latency ratio of the three trees
clock-report: $(TREE_DB)
	$(call report_run,scripts/clock_report.tcl,$(LOGS)/clock_report.log,clock,$(REPORTS)/clock.txt,REPORT_DB=$(TREE_DB))
	@test "$$(cat $(LOGS)/clock_report.log.status)" = 0

# hold buffers by corner and cause
hold-report: $(TREE_DB)
	$(call report_run,scripts/hold_report.tcl,$(LOGS)/hold_report.log,hold,$(REPORTS)/hold.txt,REPORT_DB=$(TREE_DB) HOLD_LIST=$(REPORTS)/hold_buffers.txt)
	@test "$$(cat $(LOGS)/hold_report.log.status)" = 0

# starting utilization with the scan flops in, and that of the last layout
UTILIZATION_START_DB ?= $(BUILD)/2_scan.odb

utilization: $(CHECK_DEF)
	$(call report_run,scripts/check_utilization.tcl,$(LOGS)/utilization_start.log,utilization,$(REPORTS)/utilization_start.txt,UTILIZATION_DB=$(UTILIZATION_START_DB) UTILIZATION_STAGE=start)
	$(call report_run,scripts/check_utilization.tcl,$(LOGS)/utilization_final.log,utilization,$(REPORTS)/utilization_final.txt,UTILIZATION_DB=$(CHECK_DEF) UTILIZATION_STAGE=final)
	@test "$$(cat $(LOGS)/utilization_start.log.status)" = 0 && test "$$(cat $(LOGS)/utilization_final.log.status)" = 0

PLAIN_TREE_START ?= $(BUILD)/PLACED.def

# a stock tree on the placed design misses the windows, and hold repair to a wide margin overruns the area target
$(CHECKS)/heavy_hold.odb: $(PLAIN_TREE_START) tests/cases/plain_tree.tcl
	@mkdir -p $(CHECKS) $(LOGS)
	@echo "router: tests/cases/plain_tree.tcl"
	@REPORT_DB=$(PLAIN_TREE_START) REPORT_THREADS=$(CHECK_THREADS) PLAIN_TREE_DB=$(CHECKS)/plain_tree.odb \
	  HEAVY_HOLD_DB=$@ $(ROUTER_RUN) tests/cases/plain_tree.tcl > $(LOGS)/plain_tree.log 2>&1 \
	  || { tail -5 $(LOGS)/plain_tree.log; exit 1; }

clock-report-fails: $(CHECKS)/heavy_hold.odb
	$(call report_run,scripts/clock_report.tcl,$(LOGS)/clock_report_fails.log,clock,$(CHECKS)/clock_fails.txt,REPORT_DB=$(CHECKS)/plain_tree.odb)
	@if [ "$$(cat $(LOGS)/clock_report_fails.log.status)" != 0 ] && grep -q "FAIL tx_clk insertion delay" \
	    $(LOGS)/clock_report_fails.log; then echo "the clock report refused the stock tree, as it must"; \
	  else echo "the clock report passed a tree outside its windows"; exit 1; fi

hold-report-fails: $(CHECKS)/heavy_hold.odb
	$(call report_run,scripts/hold_report.tcl,$(LOGS)/hold_report_fails.log,hold,$(CHECKS)/hold_fails.txt,REPORT_DB=$(CHECKS)/heavy_hold.odb)
	@if [ "$$(cat $(LOGS)/hold_report_fails.log.status)" != 0 ] && grep -q "FAIL hold buffers take" \
	    $(LOGS)/hold_report_fails.log; then echo "the hold report refused the overrun, as it must"; \
	  else echo "the hold report passed hold buffers over the target"; exit 1; fi

# the kit's well rules on the merged GDS with the SRAMs' own layout inside, where the sign-off reads black boxes
WELLS := $(CHECKS)/wells
wells: $(BUILD)/final.gds
	@mkdir -p $(CHECKS) $(LOGS)
	@python3 scripts/check_wells.py --gds $(BUILD)/final.gds --top $(DESIGN_TOP) --folder $(WELLS)/final \
	  > $(LOGS)/wells.log 2>&1; echo $$? > $(LOGS)/wells.log.status; grep "^wells:" $(LOGS)/wells.log
	@test "$$(cat $(LOGS)/wells.log.status)" = 0 && grep -q "^wells: PASS" $(LOGS)/wells.log

# the parent stack pushed back to back must break the well rules at its seam
wells-fails: $(BUILD)/final.gds
	@mkdir -p $(CHECKS) $(LOGS)
	@$(PYTHON_EXE) tests/cases/abutted_stack.py --gds $(BUILD)/final.gds --output $(CHECKS)/abutted_stack.gds
	@python3 scripts/check_wells.py --gds $(CHECKS)/abutted_stack.gds --top $(DESIGN_TOP) --folder $(WELLS)/abutted \
	  > $(LOGS)/wells_fails.log 2>&1; echo $$? > $(LOGS)/wells_fails.log.status; grep "^wells:" $(LOGS)/wells_fails.log
	@if [ "$$(cat $(LOGS)/wells_fails.log.status)" != 0 ] && grep -q "^wells: NW.b: " $(LOGS)/wells_fails.log; then \
	    echo "the well check refused the abutted stack, as it must"; \
	  else echo "the well check passed an abutted stack"; exit 1; fi

# hand-off views, each read as the chip top reads it, with the open tools alone
HANDOFF := $(CHECKS)/handoff
HANDOFF_SCENES := $(foreach mode,$(MODES),$(mode)_slow $(mode)_fast)
HANDOFF_TABLES := $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF)/project_$(scene).txt $(HANDOFF)/views_$(scene).txt)
HANDOFF_COMPARE = python3 scripts/compare_port_slacks.py

.PHONY: handoff-sdc-check handoff-sdc-check-fails abstract-check abstract-check-fails models-check models-check-fails

# $(call port_table,MODE_CORNER,NETLIST,SPEF,SDC,TABLE): one timer session of one mode at one corner
define port_table
@mkdir -p $(HANDOFF) $(LOGS)
@echo "timer: port slacks of $(notdir $(4)) at $(1)"
@PORT_MODE=$(word 1,$(subst _, ,$(1))) PORT_CORNER=$(word 2,$(subst _, ,$(1))) PORT_NETLIST=$(2) PORT_SPEF=$(3) \
  PORT_SDC=$(4) PORT_TABLE=$(5).new sta -no_init -no_splash -threads 1 -exit scripts/port_slacks.tcl \
  > $(5:.txt=.log) 2>&1 || { tail -5 $(5:.txt=.log); rm -f $(5).new; exit 1; }
@if grep -m 3 -E '$(TIMER_FILE_WARNINGS)' $(5:.txt=.log); then \
  echo "failed: the timer warned on a line it read, see $(5:.txt=.log)"; rm -f $(5).new; exit 1; fi
@mv $(5).new $(5)
endef

# the project's constraints on the routed netlist, as the sign-off reads them
$(HANDOFF)/project_%.txt: $(BUILD)/final.v $(BUILD)/final.spef constraints/func.sdc constraints/shift.sdc \
  $(SIGNOFF_SDC_DIR)/sdc.tcl scripts/port_slacks.tcl
	$(call port_table,$*,$(BUILD)/final.v,$(BUILD)/final.spef,constraints/$(word 1,$(subst _, ,$*)).sdc,$@)

# the hand-off netlist, parasitics and constraints alone
$(HANDOFF)/views_%.txt: $(VIEWS)/$(DESIGN_TOP).v $(VIEWS)/$(DESIGN_TOP).spef $(VIEW_SDCS) scripts/port_slacks.tcl
	$(call port_table,$*,$(VIEWS)/$(DESIGN_TOP).v,$(VIEWS)/$(DESIGN_TOP).spef,$(VIEWS)/$(DESIGN_TOP).$(word 1,$(subst _, ,$*)).sdc,$@)

# A build whose outputs the release recipes must not remake names them in OLD_FILES, because make passes its -o
# options to no nested call.
OLD_FILES ?=

# every port's worst setup and hold slack in both modes at both corners within 5 ps of the project's constraints
handoff-sdc-check: $(VIEW_SDCS) $(VIEW_COPIES)
	@$(MAKE) --no-print-directory -s -j 8 $(addprefix -o ,$(OLD_FILES)) $(HANDOFF_TABLES)
	@cat $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF)/project_$(scene).txt) > $(HANDOFF)/project.txt
	@cat $(foreach scene,$(HANDOFF_SCENES),$(HANDOFF)/views_$(scene).txt) > $(HANDOFF)/views.txt
	@mkdir -p $(REPORTS)
	@$(HANDOFF_COMPARE) --reference $(HANDOFF)/project.txt --handoff $(HANDOFF)/views.txt --scenes "$(HANDOFF_SCENES)" \
	  > $(REPORTS)/handoff_sdc.txt; status=$$?; cat $(REPORTS)/handoff_sdc.txt; test $$status -eq 0

# the check must refuse a hand-off SDC without the spot_valid output budget and with the spot_ready budget at 3.1 ns,
# and fail when the parasitics cannot be read
handoff-sdc-check-fails: $(HANDOFF)/project_func_slow.txt $(VIEW_SDCS) $(VIEW_COPIES)
	@sed -e '/^set_output_delay 3.6000 .* -max .*\[get_ports {spot_valid}\]$$/d' \
	  -e 's/^set_input_delay 3.2000 \(.* -max .*\[get_ports {spot_ready}\]\)$$/set_input_delay 3.1000 \1/' \
	  $(VIEWS)/$(DESIGN_TOP).func.sdc > $(HANDOFF)/edited_budgets.sdc
	@test "$$(diff $(VIEWS)/$(DESIGN_TOP).func.sdc $(HANDOFF)/edited_budgets.sdc | grep -c '^[<>]')" = 3 \
	  || { echo "the edit did not remove one budget and change another"; exit 1; }
	$(call port_table,func_slow,$(VIEWS)/$(DESIGN_TOP).v,$(VIEWS)/$(DESIGN_TOP).spef,$(HANDOFF)/edited_budgets.sdc,$(HANDOFF)/edited_func_slow.txt)
	@$(HANDOFF_COMPARE) --reference $(HANDOFF)/project_func_slow.txt --handoff $(HANDOFF)/edited_func_slow.txt \
	  --scenes func_slow > $(LOGS)/handoff_sdc_fails.log; status=$$?; grep "FAIL\|spot_" $(LOGS)/handoff_sdc_fails.log; \
	  if [ $$status -eq 1 ] && grep -q "spot_valid setup: unconstrained" $(LOGS)/handoff_sdc_fails.log \
	    && grep -q "spot_ready setup: " $(LOGS)/handoff_sdc_fails.log; then \
	    echo "the hand-off check refused the edited budgets, as it must"; \
	  else echo "the hand-off check passed edited budgets"; exit 1; fi
	@rm -f $(HANDOFF)/unread.txt; \
	  PORT_MODE=func PORT_CORNER=slow PORT_NETLIST=$(VIEWS)/$(DESIGN_TOP).v PORT_SPEF=$(HANDOFF)/missing.spef \
	  PORT_SDC=$(VIEWS)/$(DESIGN_TOP).func.sdc PORT_TABLE=$(HANDOFF)/unread.txt \
	  sta -no_init -no_splash -threads 1 -exit scripts/port_slacks.tcl > $(LOGS)/handoff_sdc_unread.log 2>&1; \
	  if [ $$? -ne 0 ] && [ ! -e $(HANDOFF)/unread.txt ]; then tail -1 $(LOGS)/handoff_sdc_unread.log; \
	    echo "the hand-off check failed on parasitics it could not read, as it must"; \
	  else echo "the hand-off check ran without its parasitics"; exit 1; fi

# the routed block whose pins and outline the abstract must have
ABSTRACT_DEF ?= $(BUILD)/final.def

# $(call abstract_check,LEF,LOG) writes the exit status to LOG.status
define abstract_check
@mkdir -p $(LOGS)
@echo "openroad: scripts/check_abstract.tcl on $(notdir $(1))"
@DESIGN_TOP=$(DESIGN_TOP) ABSTRACT_LEF=$(1) ROUTED_DEF=$(ABSTRACT_DEF) CELL_LEFS="$(SC_LEF) $(MACRO_LEFS)" \
  openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_abstract.tcl > $(2) 2>&1; echo $$? > $(2).status
@grep "^abstract:" $(2) || tail -5 $(2)
endef

# the abstract read as a macro in a fresh layout session, its pins where the routed block has them, on their
# planned edges and layers, and nothing on TopMetal2
abstract-check: $(VIEWS)/$(DESIGN_TOP).lef $(ABSTRACT_DEF) scripts/check_abstract.tcl
	$(call abstract_check,$(VIEWS)/$(DESIGN_TOP).lef,$(LOGS)/abstract_check.log)
	@test "$$(cat $(LOGS)/abstract_check.log.status)" = 0 && grep -q "^abstract: PASS $(DESIGN_TOP).lef" $(LOGS)/abstract_check.log

# the check must refuse an abstract that blocks TopMetal2 in place of TopMetal1 and has pix_valid on the east edge
abstract-check-fails: $(VIEWS)/$(DESIGN_TOP).lef $(ABSTRACT_DEF) scripts/check_abstract.tcl
	@mkdir -p $(CHECKS)
	@sed -e 's/^    LAYER TopMetal1 ;$$/    LAYER TopMetal2 ;/' \
	  -e '/^  PIN pix_valid$$/,/^  END pix_valid$$/ s/^\( *RECT  \)0 \([0-9.]*\) 0.72 /\12822.16 \2 2822.88 /' \
	  $(VIEWS)/$(DESIGN_TOP).lef > $(CHECKS)/edited_abstract.lef
	$(call abstract_check,$(CHECKS)/edited_abstract.lef,$(LOGS)/abstract_check_fails.log)
	@if [ "$$(cat $(LOGS)/abstract_check_fails.log.status)" = 1 ] \
	    && [ "$$(grep -c '^abstract: FAIL \(free layer\|pin shapes\|pin sides\):' $(LOGS)/abstract_check_fails.log)" = 3 ] \
	    && [ "$$(grep -c '^abstract: FAIL [a-z ]*:' $(LOGS)/abstract_check_fails.log)" = 3 ]; then \
	    echo "the abstract check refused the blocked TopMetal2 and the moved pin, as it must"; \
	  else echo "the abstract check did not refuse the edited abstract"; exit 1; fi

# one timer session on a top of four instances, of the model $$model in $$mode at $$corner, logged to $$log; it
# leaves the status in $$status
MODEL_CHECK = mkdir -p $(HANDOFF) $(LOGS); \
  DESIGN_TOP=$(DESIGN_TOP) MODEL_MODE=$$mode MODEL_LIB=$$model MODEL_WRAPPER=$(HANDOFF)/chip_$${mode}_$${corner}.v \
  CELL_LIB=$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$(if [ $$corner = slow ]; then echo slow_1p08V_125C; else echo fast_1p32V_m40C; fi).lib \
  sta -no_init -no_splash -threads 1 -exit scripts/check_models.tcl > $$log 2>&1 \
  && ! grep -q -E '$(TIMER_FILE_WARNINGS)' $$log; status=$$?; grep "^models:" $$log || tail -5 $$log

# each timing model on a top of four instances: every port of its mode timed for setup and hold
models-check: $(VIEW_MODELS) scripts/check_models.tcl
	@failed=0; for mode in $(MODES); do for corner in slow fast; do \
	  model=$(VIEWS)/$(DESIGN_TOP)_$${mode}_$${corner}.lib; log=$(LOGS)/models_$${mode}_$${corner}.log; \
	  $(MODEL_CHECK); [ $$status -eq 0 ] || failed=1; \
	done; done; test $$failed -eq 0

# the check must refuse the func model where the top times the scan ports in shift
models-check-fails: $(VIEWS)/$(DESIGN_TOP)_func_slow.lib scripts/check_models.tcl
	@mode=shift; corner=slow; model=$(VIEWS)/$(DESIGN_TOP)_func_slow.lib; log=$(LOGS)/models_fails.log; \
	  $(MODEL_CHECK); if [ $$status -ne 0 ] && grep -q "^models: FAIL .* 128 of 128 port checks of shift" $$log; then \
	    echo "the model check refused the func model in shift, as it must"; \
	  else echo "the model check passed the func model in shift"; exit 1; fi
