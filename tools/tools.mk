# tool commands, options and messages, which the Makefile uses by the names below

# synthesis
SYNTH_THREADS := 8
SYNTH_RUN = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version

# the router
ROUTER_RUN = laypnr -exit
ROUTER_VERSION = laypnr --version

# options of the router's own tree builder: a bound on skew, without which it spends skew on timing, and no
# copies of the clock multiplexers or gates
export ROUTER_CTS_OPTIONS := -max_skew 0.25 -no_gate_clones

# options of the router's repair in the ECO: the repair moves no cell and does not place the die again, since the
# cells of the release stay where they are
export ROUTER_ECO_REPAIR_OPTIONS := -skip_cell_moves -skip_placing_again

# the router's repair on extracted parasitics for the ECO's routed stage, a Tcl file that defines routed_repair
export ROUTER_ECO_ROUTED_REPAIR := tools/eco_routed_repair.tcl

# messages by which the router tells of an SDC name or list that matched nothing
ROUTER_SDC_MISSES := STA-0349|STA-0351|STA-0361|STA-0363|STA-0366|STA-0367|STA-0368|STA-0471

# simulator
SIMULATOR_VERSION = poppy --version

# netlists run in four states from X, with the kit's cell models without their timing and the SRAM models in their
# functional form
SIMULATOR_THREADS := 4
SIMULATOR_RUN = poppy sim --threads $(SIMULATOR_THREADS) -nospecify -D FUNCTIONAL

# $(call simulate_netlist,TOP,FILE LIST,INCLUDE FOLDER) exits non-zero on $error or a failed assertion
simulate_netlist = $(SIMULATOR_RUN) --top $(1) -f $(2) $(addprefix -I ,$(3))

# $(call simulate_rtl,TOP,FILE LIST,PLUSARGS): the RTL with the testbench's time unit, the same exit rule
simulate_rtl = $(SIMULATOR_RUN) --timescale 1ns/1ps --top $(1) -f $(2) $(3)

# equivalence: the RTL as a flat reference without the scan outputs, which the RTL ties low, then the job
EQUIV_THREADS := 8
EQUIV_BUDGET_S := 900
EQUIV_VERSION = eqcheck --version

# $(call equiv_reference,OUTPUT)
equiv_reference = gatesyn ref --top $(DESIGN_TOP) --lib $(SLOW_LIB) $(foreach lib,$(MACRO_SLOW_LIBS),--lib $(lib)) \
  --remove-port scan_out --findings $(1).findings --threads $(EQUIV_THREADS) -o $(1) $(RTL_FILES)

# $(call equiv_check,FOLDER,REFERENCE,NETLIST,STAGES): run in FOLDER, a real folder, with the inputs below it
equiv_check = python3 tools/equivalence_job.py --folder $(1) --reference $(2) --findings $(2).findings --netlist $(3) --stages $(4) \
  --top $(DESIGN_TOP) --lib $(SLOW_LIB) $(foreach lib,$(MACRO_SLOW_LIBS),--lib $(lib)) --budget $(EQUIV_BUDGET_S) --threads $(EQUIV_THREADS) \
  --clocks "core_clk pix_clk tx_clk scan_clk" --remove-port scan_out && \
  cd $(1) && eqcheck --config job.yaml
