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
  saturation-fold-run-fails

# $(call netlist_sim,TOP,TESTBENCH,NETLIST,LOG) writes the file list beside the log and the exit status to LOG.status
define netlist_sim
@mkdir -p $(CHECKS) $(LOGS)
@printf '%s\n' $(2) $(3) $(NETLIST_MODELS) > $(4:.log=.f)
@echo "simulator: $(1) on $(3)"
@$(call simulate_netlist,$(1),$(4:.log=.f),$(CHECKS)) > $(4) 2>&1; echo $$? > $(4).status
endef

# $(call netlist_edit,CASE,NETLIST,EDITED NETLIST)
netlist_edit = python3 tests/netlist_edit.py --case $(1) --netlist $(2) --chains $(CHECKS)/chains.svh --output $(3)

# the saturation case on the RTL: 17 full frames, beyond the time that the bench's runs share in the sign-off;
# the testbench's core clock period is the first clock's, as in the bench's own runs
BENCH_PERIOD_NS := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_JSON))
# $(call saturation_run,TEST,LOG)
define saturation_run
@mkdir -p $(CHECKS) $(LOGS)
@printf '%s\n' $(RTL_FILES) tb/dace_spf_tb.sv $(NETLIST_MODELS) > $(CHECKS)/saturation.f
@echo "simulator: dace_spf_tb +test=$(1) on the RTL"
@$(call simulate_rtl,dace_spf_tb,$(CHECKS)/saturation.f,+test=$(1) +period_ns=$(BENCH_PERIOD_NS)) > $(2) 2>&1; echo $$? > $(2).status
@grep -E "flushes|ERROR|BENCH" $(2) | tail -4
endef

saturation-run: tests/cases/saturation.stim tests/cases/saturation.exp
	$(call saturation_run,saturation,$(LOGS)/saturation_run.log)
	@test "$$(cat $(LOGS)/saturation_run.log.status)" = 0 && grep -q "^BENCH PASS" $(LOGS)/saturation_run.log \
	  && ! grep -qE "^BENCH FAIL|^ERROR" $(LOGS)/saturation_run.log

# the run must refuse the saturated record when the saturation flag is not expected
saturation-run-fails: tests/cases/saturation_unflagged.stim tests/cases/saturation_unflagged.exp
	$(call saturation_run,saturation_unflagged,$(LOGS)/saturation_run_fails.log)
	@if grep -q "^BENCH FAIL" $(LOGS)/saturation_run_fails.log && ! grep -q "^BENCH PASS" $(LOGS)/saturation_run_fails.log; \
	  then echo "the saturation run refused the record without its flag, as it must"; \
	  else echo "the saturation run passed a record against a wrong flag"; exit 1; fi

# two spots below 2^20 - 1 pixels each, whose fold passes it, over 17 full frames
saturation-fold-run: tests/cases/saturation_fold.stim tests/cases/saturation_fold.exp
	$(call saturation_run,saturation_fold,$(LOGS)/saturation_fold_run.log)
	@test "$$(cat $(LOGS)/saturation_fold_run.log.status)" = 0 && grep -q "^BENCH PASS" $(LOGS)/saturation_fold_run.log \
	  && ! grep -qE "^BENCH FAIL|^ERROR" $(LOGS)/saturation_fold_run.log

# the run must refuse the folded record when the saturation flag is not expected
saturation-fold-run-fails: tests/cases/saturation_fold_unflagged.stim tests/cases/saturation_fold_unflagged.exp
	$(call saturation_run,saturation_fold_unflagged,$(LOGS)/saturation_fold_run_fails.log)
	@if grep -q "^BENCH FAIL" $(LOGS)/saturation_fold_run_fails.log && ! grep -q "^BENCH PASS" $(LOGS)/saturation_fold_run_fails.log; \
	  then echo "the fold saturation run refused the record without its flag, as it must"; \
	  else echo "the fold saturation run passed a record against a wrong flag"; exit 1; fi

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
utilization: $(CHECK_DEF)
	$(call report_run,scripts/check_utilization.tcl,$(LOGS)/utilization_start.log,utilization,$(REPORTS)/utilization_start.txt,UTILIZATION_DB=$(BUILD)/2_scan.odb UTILIZATION_STAGE=start)
	$(call report_run,scripts/check_utilization.tcl,$(LOGS)/utilization_final.log,utilization,$(REPORTS)/utilization_final.txt,UTILIZATION_DB=$(CHECK_DEF) UTILIZATION_STAGE=final)
	@test "$$(cat $(LOGS)/utilization_start.log.status)" = 0 && test "$$(cat $(LOGS)/utilization_final.log.status)" = 0

# a stock tree on the placed design misses the windows, and hold repair to a wide margin overruns the area target
$(CHECKS)/heavy_hold.odb: $(BUILD)/PLACED.def tests/cases/plain_tree.tcl
	@mkdir -p $(CHECKS) $(LOGS)
	@echo "router: tests/cases/plain_tree.tcl"
	@REPORT_DB=$(BUILD)/PLACED.def REPORT_THREADS=$(CHECK_THREADS) PLAIN_TREE_DB=$(CHECKS)/plain_tree.odb \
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
