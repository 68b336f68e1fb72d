ifneq ($(BUILD),$(BUILD_ECO))

.PHONY: clock-phases clock-phases-fails

# One testbench case on the RTL of one release at PHASE_COUNT phases drawn from PHASE_SEED, with the testbench's own
# phase as phase 0. The testbench is copied with the start of core_clk and a shift of tx_clk taken from plusargs;
# pix_clk and the stimulus keep their times.
PHASE_CASE ?= beyond
PHASE_RELEASE ?= 1.0
PHASE_SEED ?= 25
PHASE_COUNT ?= 16
PHASE_TX_RANGE ?= 1.5

# PHASE_GIVEN names a file of phases instead, each line the delays in ns from the pix edge that takes the first frame
# header to the next rising edges of core_clk and tx_clk
PHASE_GIVEN ?=

# release 1.2 is the patched copy of the sources
ifeq ($(PHASE_RELEASE),1.0)
  PHASE_RTL_FILES = $(RTL_FILES)
  PHASE_SOURCES := tb/dace_spf_tb.sv
  PHASE_TESTBENCH_SOURCE := tb/dace_spf_tb.sv
else ifeq ($(PHASE_RELEASE),1.2)
  PHASE_RTL_FILES = $(ECO_RTL_FILES)
  PHASE_SOURCES := $(ECO_SRC)/design.json
  PHASE_TESTBENCH_SOURCE := $(ECO_SRC)/tb/dace_spf_tb.sv
else
  $(error PHASE_RELEASE is 1.0 or 1.2, not $(PHASE_RELEASE))
endif

PHASE_DIR := $(CHECKS)/phases/$(PHASE_RELEASE)
ifeq ($(PHASE_GIVEN),)
  PHASE_RUNS := $(PHASE_DIR)/$(PHASE_CASE)$(if $(filter-out 1.5,$(PHASE_TX_RANGE)),_tx_$(PHASE_TX_RANGE))
else
  PHASE_RUNS := $(PHASE_DIR)/$(PHASE_CASE)_given
  PHASE_COUNT := $(shell sed 's/\#.*//' $(PHASE_GIVEN) | awk 'NF' | wc -l)
endif
PHASE_LIST := $(PHASE_RUNS)/phases.txt
PHASE_TESTBENCH := $(PHASE_RUNS)/dace_spf_tb.sv
PHASE_LOGS := $(foreach index,$(shell seq 0 $(PHASE_COUNT)),$(PHASE_RUNS)/phase_$(index).log)
PHASE_SUMMARY = python3 scripts/clock_phases.py summary --case tests/cases/$(PHASE_CASE) --release $(PHASE_RELEASE) \
  --seed $(if $(PHASE_GIVEN),given,$(PHASE_SEED)) --period $(BENCH_PERIOD_NS)
PHASE_SIMULATE = $(call simulate_rtl,dace_spf_tb,$(@:.log=.f),+test=$(PHASE_CASE) +period_ns=$(BENCH_PERIOD_NS) \
  +core_start_ns=$$1 +tx_shift_ns=$$2) > $@ 2>&1; echo $$? > $@.status

$(PHASE_TESTBENCH): $(PHASE_SOURCES) scripts/clock_phases.py FORCE
	@mkdir -p $(dir $@)
	@python3 scripts/clock_phases.py testbench --input $(PHASE_TESTBENCH_SOURCE) --output $@

ifeq ($(PHASE_GIVEN),)
$(PHASE_LIST): FORCE
	@mkdir -p $(dir $@)
	@python3 scripts/clock_phases.py draw --seed $(PHASE_SEED) --count $(PHASE_COUNT) --period $(BENCH_PERIOD_NS) \
	  --tx-range $(PHASE_TX_RANGE) > $@
else

# a run at the testbench's phase gives the time of the first frame header
$(PHASE_RUNS)/header.log: $(PHASE_TESTBENCH) tests/cases/$(PHASE_CASE).stim FORCE
	@printf '%s\n' $(PHASE_RTL_FILES) $(PHASE_TESTBENCH) $(NETLIST_MODELS) > $(@:.log=.f)
	@set -- 1.3 0.0; $(PHASE_SIMULATE)

$(PHASE_LIST): $(PHASE_RUNS)/header.log $(PHASE_GIVEN) FORCE
	@python3 scripts/clock_phases.py given --offsets $(PHASE_GIVEN) --header-log $< --period $(BENCH_PERIOD_NS) > $@
endif

$(PHASE_RUNS)/phase_%.log: $(PHASE_LIST) $(PHASE_TESTBENCH) tests/cases/$(PHASE_CASE).stim tests/cases/$(PHASE_CASE).exp FORCE
	@printf '%s\n' $(PHASE_RTL_FILES) $(PHASE_TESTBENCH) $(NETLIST_MODELS) > $(@:.log=.f)
	@set -- $$(awk '$$1 == "$*" { print $$2, $$3 }' $(PHASE_LIST)); \
	  test $$# = 2 || { echo "failed: no phase $* in $(PHASE_LIST)"; exit 1; }; \
	  echo "simulator: dace_spf_tb +test=$(PHASE_CASE) on release $(PHASE_RELEASE), core_clk from $$1 ns, tx_clk shifted $$2 ns"; \
	  $(PHASE_SIMULATE)

clock-phases: $(PHASE_LOGS)
	@$(PHASE_SUMMARY) --phases $(PHASE_LIST) --folder $(PHASE_RUNS) > $(PHASE_RUNS)/summary.txt; status=$$?; \
	  cat $(PHASE_RUNS)/summary.txt; exit $$status

# The summary must refuse phase 0's log with a flush line it cannot read, with the run's end cut off, with a bounded
# flush missing, with a stall line missing and without the first frame header's time, and a phase whose delays
# differ from those given. Without goals a quiet window prints nothing, so the stall_missing edit needs a case of
# several windows (the beyond case) or one with goals.
PHASE_FAILS := $(PHASE_RUNS)/fails
clock-phases-fails: $(PHASE_RUNS)/phase_0.log
	@failed=0; for kind in unreadable unended flush_missing stall_missing header_missing delay_mismatch; do \
	  folder=$(PHASE_FAILS)/$$kind; rm -rf $$folder; mkdir -p $$folder; grep "^0 " $(PHASE_LIST) > $$folder/phases.txt; \
	  list_edit=''; \
	  cp $<.status $$folder/phase_0.log.status; \
	  case $$kind in \
	    unreadable) edit='0,/^flush of frame [0-9]* took/ s/ core cycles, bound/ cycles, bound/'; want='cannot read';; \
	    unended) edit='/ beats sent, /,$$d'; want='the run did not end';; \
	    flush_missing) edit='0,/^flush of frame [0-9]* took/ {/^flush of frame [0-9]* took/d}'; want='bounded flushes of frames';; \
	    stall_missing) edit='0,/ link stall cycles [wi]/ {/ link stall cycles [wi]/d}'; want='cannot be placed\|stall windows read';; \
	    header_missing) edit='/^first frame header taken at /d'; want='time of the first frame header';; \
	    delay_mismatch) edit=''; list_edit='s/$$/ 0.000 0.000/'; want='ns after the first frame header';; \
	  esac; \
	  sed "$$edit" $< > $$folder/phase_0.log; \
	  test -z "$$list_edit" || sed -i "$$list_edit" $$folder/phases.txt; \
	  if cmp -s $< $$folder/phase_0.log && test -z "$$list_edit"; then \
	    echo "clock-phases-fails: the $$kind edit changed nothing in $<"; failed=1; continue; fi; \
	  if $(PHASE_SUMMARY) --phases $$folder/phases.txt --folder $$folder > $$folder/summary.txt 2>&1; then \
	    echo "clock-phases-fails: the summary passed the $$kind log"; failed=1; \
	  elif grep -q "FAIL .*$$want" $$folder/summary.txt; then echo "the summary refused the $$kind log, as it must"; \
	  else echo "clock-phases-fails: the $$kind log failed otherwise:"; cat $$folder/summary.txt; failed=1; fi; \
	done; test $$failed = 0

endif
