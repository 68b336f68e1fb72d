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

The routed block (run R03): run-list banks on the north and south edges, the
parent-table copies and two moment macros in the centre, the pixel port on the
west and the spot port on the east.

## Targets and results

The figures come from the layout that the committed flow builds at commit
586bf27 (RTL frozen at bc58e4e) and the runs named in the table (records in
[runs/](runs/runs.rst)). The block is **not signed off**: the whole sign-off
run R05 on that layout passed every group that ended, but its DRC shows
markers (M2.b and NW.b1) in and beside the centre-east moment stack, and one
part of the deck had not ended when these figures were written, so the run
has no verdict yet. Timing figures are the flow's own after extraction; the sign-off's slack
check, with its own extraction, passed in both modes at both corners. Every open item is listed below and in `signoff/pending`.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core_clk, pix_clk, tx_clk | 8.695, 16.0, 8.0 ns, setup at slow with 5% OCV and 3% uncertainty | worst setup slack +0.905 ns (func, slow); sign-off slack check passes in both modes at both corners | R05 | met |
| hold | slow and fast corners, both modes, 50 ps uncertainty | worst hold slack +0.035 ns (func, fast); SRAM inputs +0.12 ns | R05 | met |
| insertion delay, slow corner | core_clk 2.4 to 3.0 ns; pix_clk, tx_clk 1.6 to 2.2 ns | 2.47 to 2.72 ns; 1.92 to 1.96 ns; 2.08 ns | R05 (clock report) | met |
| insertion delay, fast corner | windows set at the slow corner; ratio across trees within 10% | 1.11, 0.82, 0.88 ns; ratios agree within 2.1% | R05 (clock report) | ratio met, absolute window open by design |
| skew | 0.6 ns core_clk; 0.5 ns pix_clk, tx_clk | 0.25 (0.53 with macro pins), 0.04, 0.005 ns at slow | R05 (clock report) | met |
| hold buffers | under 8% of standard-cell area | 0.65% in the layout (0.23% needed at each corner, the rest margin) | R05 (hold report) | met |
| port budgets | 6.4 / 7.2 ns pixel port, 3.6 / 3.2 ns spot port, 12 ns scan | in the constraints against the mean clock arrival; sign-off sdc and slack checks pass | R05 | met |
| link backpressure | none at 250 Mpixel/s | 0 stall cycles (workload run) | bench | met for the workload; dense unions stall, see open items |
| flush | at most 1,100 core cycles | 911 (workload run, 235 records) | bench | met |
| outline | 1.6:1, long along the data flow | 2,822.88 x 1,765.26 um (1.599:1) | R05 | met |
| starting utilization | 53% | 53.0% at the floorplan, 53.8% at the end | R05 (utilization) | met |
| layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | as specified (floorplan check, sign-off routing) | R05 | met |
| static IR drop | 3% per rail | 0.06% VDD, 0.05% VSS, fed over the block's TopMetal1 pins | R05 | met at block level |
| size | about 31,000 cells, ten SRAMs | 49,574 cells at RUNS_PER_ROW = 24, ten SRAMs | R01 | over the estimate, within the 62,000-cell limit |
| DRC, LVS | kit decks, no waiver | DRC (deck not finished): 1,810 M2.b and 262 NW.b1 markers in and beside the centre-east moment stack, other parts clean; LVS passes | R05 | DRC open |

## What is closed and what is open

Closed: the whole RTL at full size with its reference model and self-checking
testbench (seven runs, all passing, mutants 26 of 30 and 20 of 20, coverage over
90%); constraints for both modes; the flow from synthesis to GDS on the
designed floorplan; scan with eight single-domain chains; the clock trees in
their windows; the project's own checks (scan shift simulation, four-state
simulation, clock report, hold-buffer report by cause, utilization), each seen
to fail on a bad input.

RTL freeze is declared at commit bc58e4e. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

Open, each with its figure (also in `signoff/pending` where a check fails):

- DRC: R05's deck found 1,810 M2.b markers in a line at y = 882.4 um and
  262 NW.b1 markers on N-well strips 292 um tall between x = 2,171 and
  2,465 um, in and beside the centre-east moment stack; the cause is not yet
  traced. One part of the deck had not ended when this state was committed,
  so R05 has no verdict and `runs/signoff.csv` is not written yet. Every
  other group of R05 passed.
- Dense unions outrun the moment accumulator's fold rate: the overflow run
  shows 95 link stall cycles (a bar uniting 24 runs in one row, bands of
  two-label U shapes). The workload run has none.
- The saturation of a spot past 2^20 pixels is checked in the reference
  model's self-test only; a top-level run would need 16 full frames, beyond
  the bench's time budget.
- The fast-corner insertion delays (1.11, 0.82 and 0.88 ns) lie below the
  slow-corner windows, as the specification expects of these cells; the
  absolute fast-corner window stays open with these figures.
- The block is 49,574 cells against the plan's estimate of about 31,000, with
  11,507 registers against about 6,400 (run R01 gives the split).
- Two reset-domain crossings are known: a pix reset alone clears the input
  FIFO's read side asynchronously, and a reset of one side of the output FIFO
  can land within a load edge's setup window of the output register. The
  specification describes both.
- The equivalence job of the CI flow treats an x of the RTL as don't-care,
  because the reference reader reports one constant x in the top level.
- Two bench scenes that catch loader mutants depend on label numbering and
  cycle timing, which the ports do not show, and could lose their grip after
  a timing change in the loader or the flush.
- The block's own share of the chip's IR-drop limit is measured here with
  the block fed over all its TopMetal1 pins; the chip top's drop adds to it.

## Using the repository

The test command, as CI runs it:

    make ci

It runs the sign-off command's function groups (lock, design, bench, coverage,
mutants), then the flow through placement with its checks (constraints in both
modes and their bad inputs, equivalence of the placed netlist with the RTL, the
floorplan and scan check and its bad input, the early sign-off run), and ends
with a pass and fail count.

| target | what it does |
|---|---|
| `make synth`, `make place` | synthesis, and the flow through legal placement |
| `make gds` | clock trees, routing, final views and the merged GDS |
| `make views` | hand-off views: GDS, LEF, Liberty at both corners, netlist, SPEF, SDC of both modes |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off run and the project's own checks |
| `make own-checks` | scan shift simulation, four-state simulation, clock and hold reports, utilization, each with its failing case |
| `python3 tests/gen_cases.py` | regenerates the testbench cases and their expected records from the reference model |

Tools needed: the `signoff` command (the project's sign-off, installed on the
machine), Verilator, OpenROAD, KLayout, Python 3, GNU make, the IHP SG13G2 PDK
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
