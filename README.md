# Dace-SPF

Dace-SPF is the 3D spot finder of a crystallography detector back-end ASIC. One
instance serves one 256 x 256 readout chip: it thresholds the count stream four
pixels per core cycle, forms each row's foreground runs, labels connected runs
within a frame and across frames with a union-find engine, accumulates each
spot's moments and bounding box, and sends every spot that a frame did not
extend as a four-word record. The block is the hardened level `dace_spf` in IHP
SG13G2, with ten SRAM macros, core_clk at 115 MHz, pix_clk at 62.5 MHz and
tx_clk at 125 MHz (mutually asynchronous), and scan_clk for scan shift. The chip
top places it four times, with the pixel receiver on the west and the spot
packer on the east.

![routed dace_spf](doc/images/dace_spf.png)

The routed block (run R07): run-list banks on the north and south edges, the
parent-table copies and two moment macros in the centre, each pair 2.52 um
apart, the pixel port on the west and the spot port on the east.

## Targets and results

The figures come from the layout that the committed flow builds at commit
287f84f (RTL frozen at bc58e4e), made by `make signoff SIGNOFF_FLAGS=--record`
in one command from a clean checkout (run R07; records in
[runs/](runs/runs.rst), sign-off figures in `runs/signoff.csv`). Commit 34a7462 rebuilds that layout unchanged: its `make gds views` from a
clean checkout gave the same final DEF, netlist, SPEF and timing views, and a
GDS that KLayout's layout comparison finds identical. In that checkout,
moved on to commit e498cc2, `make signoff SIGNOFF_FLAGS=--record` (run R08)
ended SIGNOFF PASS again and wrote the same `runs/signoff.csv`. The whole sign-off run ended **SIGNOFF PASS**: every check passed or had nothing to judge (frozen, rebuilt, levels, faults and record are N/A with their reasons), DRC and LVS included.
Timing figures marked "flow" are the flow's own after extraction; the
sign-off's slack check, with its own extraction, passed in both modes at both
corners. Flat timing across a hierarchy does not apply: the block is one
level. Every open item is listed below, and those that the sign-off's checks
do not judge stand in `signoff/pending` with their figures.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core_clk, pix_clk, tx_clk | 8.695, 16.0, 8.0 ns, setup at slow with 5% OCV and 3% uncertainty | worst setup slack +0.844 ns (func, slow, flow), +0.754 ns (sign-off) | R07 | met |
| hold | slow and fast corners, both modes, 50 ps uncertainty | worst hold slack +0.053 ns (func, fast, flow), +0.047 ns (sign-off); SRAM inputs +0.092 ns | R07 | met |
| insertion delay, slow corner | core_clk 2.4 to 3.0 ns; pix_clk, tx_clk 1.6 to 2.2 ns | 2.505 to 2.760 ns; 1.931 to 1.960 ns; 1.938 to 1.943 ns | R07 (clock report) | met |
| insertion delay, fast corner | windows set at the slow corner; ratio across trees within 10% | 1.088 to 1.172, 0.821 to 0.834, 0.820 to 0.823 ns; ratios agree within 1.8% | R07 (clock report) | ratio met, absolute window open by design |
| skew | 0.6 ns core_clk; 0.5 ns pix_clk, tx_clk | 0.255 (0.492 with the macro pins), 0.029, 0.005 ns at slow | R07 (clock report) | met |
| hold buffers | under 8% of standard-cell area | 0.55% in the layout (0.22% and 0.23% needed at the slow and fast corners, the rest margin) | R07 (hold report) | met |
| port budgets | 6.4 / 7.2 ns pixel port, 3.6 / 3.2 ns spot port, 12 ns scan | in the constraints against the mean clock arrival; sign-off sdc and slack checks pass | R07 | met |
| link backpressure | none at 250 Mpixel/s | 0 stall cycles (workload run) | bench | met for the workload; dense unions stall, see open items |
| flush | at most 1,100 core cycles | 911 (workload run, 235 records) | bench | met |
| outline | 1.6:1, long along the data flow | 2,822.88 x 1,765.26 um (1.599:1) | R07 | met |
| starting utilization | 53% | 53.0% at the floorplan, 53.8% at the end | R07 (utilization) | met |
| layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | as specified (floorplan check, sign-off routing) | R07 | met |
| static IR drop | 3% per rail | 0.073% VDD, 0.086% VSS, fed over the block's TopMetal1 pins | R07 | met at block level |
| power | no limit, reported | 41.6 mW, 13.4 mW of it in the clocks, at the typical corner with the workload's activity | R07 | reported |
| size | about 31,000 cells, ten SRAMs | 49,574 cells at RUNS_PER_ROW = 24, ten SRAMs | R01 | over the estimate, within the 62,000-cell limit |
| DRC, LVS | kit decks, no waiver | every part of the kit's deck ended with no failing rule; LVS passes; the kit's well rules on the GDS with the macros' own layout find no marker | R07 | met |

## What is closed and what is open

Closed: the whole RTL at full size with its reference model and self-checking
testbench (seven runs, all passing, mutants 26 of 30 and 20 of 20, coverage over
90%); constraints for both modes; the flow from synthesis to GDS on the
designed floorplan; scan with eight single-domain chains; the clock trees in
their windows; the project's own checks (scan shift simulation, four-state
simulation, clock report, hold-buffer report by cause, utilization, the kit's
well rules with the macros' own layout), each seen to fail on a bad input.
The equivalence job of the CI flow lets the netlist take any value where the
RTL's reference netlist holds an x (eight x constants, 63 bits, each the
default input of a priority multiplexer that the reader builds from an if /
else-if chain); `make x-defaults` proves with a SAT solver that none of them
can reach a register, an output port or a cell or macro input in any state,
which makes that setting sound, and refuses a netlist whose x reaches a
register and one whose x reaches a cell's input (`make x-defaults-fails`). `make saturation-run` runs one spot over
17 full frames on the RTL, longer than the sign-off's bench runs may take
together: its count saturates during frame 16 and the record leaves with
count 2^20 - 1 and the saturation flag, as the model expects (and the run
refuses the record when the flag is not expected, `make saturation-run-fails`).
The two macros of each centre stack keep 2.52 um between them: abutted, as in
R05, their edge Metal2 broke M2.b and their wells NW.b. The sign-off's DRC
lists 516 NW.b1 markers inside u_moment2 and u_moment3, which it does not
count since they lie inside the macros it reads as black boxes; there the
macros' N-well remains while their taps are gone. `make wells` checks the
wells with the macros' own layout and finds none.

RTL freeze is declared at commit bc58e4e. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

Open, each with its figure (also in `signoff/pending` where the sign-off's
checks do not judge it):

- Dense unions outrun the moment accumulator's fold rate: the overflow run
  shows 95 link stall cycles (a bar uniting 24 runs in one row, bands of
  two-label U shapes). The workload run has none.
- A spot's saturation reached by a fold of two records is checked in the
  reference model's self-test only; saturation by accumulation runs on the
  RTL (`make saturation-run`).
- The fast-corner insertion delays (1.088 to 1.172, 0.821 to 0.834 and 0.820
  to 0.823 ns) lie below the slow-corner windows, as the specification expects
  of these cells; the absolute fast-corner window stays open with these
  figures.
- The block is 49,574 cells against the plan's estimate of about 31,000, with
  11,507 registers against about 6,400 (run R01 gives the split).
- Two reset-domain crossings are known: a pix reset alone clears the input
  FIFO's read side asynchronously, and a reset of one side of the output FIFO
  can land within a load edge's setup window of the output register. The
  specification describes both.
- Two bench scenes that catch loader mutants depend on label numbering and
  cycle timing, which the ports do not show, and could lose their grip after
  a timing change in the loader or the flush.
- The block's own share of the chip's IR-drop limit is measured here with
  the block fed over all its TopMetal1 pins; the chip top's drop adds to it.

## Using the repository

The test command, as CI runs it:

    make ci

It runs the sign-off command's function groups (lock, design, bench, coverage,
mutants), the saturation run on the RTL and its failing case, then the flow through placement with its checks (constraints in both
modes and their bad inputs, equivalence of the placed netlist with the RTL and
the proof that its x settings are sound, with its bad input, the
floorplan and scan check and its bad input, the early sign-off run), and ends
with a pass and fail count.

| target | what it does |
|---|---|
| `make synth`, `make place` | synthesis, and the flow through legal placement |
| `make gds` | clock trees, routing, final views and the merged GDS |
| `make views` | hand-off views: GDS, LEF, Liberty at both corners, netlist, SPEF, SDC of both modes, the scan chains in shift order |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off run on 12 cores and the project's own checks; `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv` |
| `make own-checks` | scan shift simulation, four-state simulation, clock and hold reports, utilization, the kit's well rules on the GDS with the macros' own layout (`make wells`), the saturation run on the RTL, each with its failing case |
| `python3 tests/gen_cases.py` | regenerates the testbench cases and their expected records from the reference model |

Tools needed: the `signoff` command (the project's sign-off, installed on the
machine), Verilator, OpenROAD, KLayout, Yosys (the x-default proof), Python 3, GNU make, the IHP SG13G2 PDK
in `$PDK_ROOT` with the flow platform in `$FLOW_HOME`, and the synthesis,
layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst). Flat timing across a hierarchy does not
apply: the block is one level.

## Documents

- [Specification](doc/specification.rst)
- [Interface](doc/interface.rst)
- [Design review](doc/design_review.rst)
- [Integration notes](doc/integration.rst)
- [Runs](runs/runs.rst)
