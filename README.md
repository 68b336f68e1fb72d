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

## Releases

**Release 1.2 is the current release: commit ebc9543, signed off.** It is a
functional ECO on the routed layout of release 1.0, with the pins and
outline of 1.0, so the chip top places it where 1.0 stood. It carries the
change of release 1.1, a four-place piece queue with a frame end that passes
the queued folds and an input FIFO of 32 beats, which removes the link
stalls and the long last-row flushes of 1.0's beyond-bounds scenes
(specification, section "Change for release 1.1"). It also mends the
parser, which in 1.0 and 1.1 lost the abort, the series end and the held
frame's open spots when a pix reset came just after a frame header that
followed a held frame (specification, section "Change for release 1.2").
Its release run, R26, ran `make signoff SIGNOFF_FLAGS=--record` in one
command from a clean checkout of that commit beside the locked limits: both
sign-off configurations ended **SIGNOFF PASS** (1.0: 29 passed, 1.2: 30
passed, the lock group included), and every own check passed on both
layouts ([record](runs/r26_release_1_2.rst)).

**Release 1.1 is commit c3e887d** (release runs R21 and R22). Release 1.2
replaces it and keeps its change; 1.1 keeps the parser fault.

**Release 1.0 is commit c51632c**, signed off by its release run R14
([record](runs/r14_release.rst)). It stays frozen and is built beside the
ECO: its RTL, testbench and bench cases are locked, and its flow scripts and
constraints stay as they are, so `make` rebuilds the 1.0 database as R14
built it, in `build/dace_spf`, and then the ECO on it, in
`build/dace_spf_eco`. R26 built both, and its 1.0 figures equal R14's.

The ECO's RTL and testbench changes are the patches in `eco/`, which the
build applies to a copy of the frozen sources in `build/dace_spf_eco/src`:
`10_fold_frame_end` and `11_input_fifo` (release 1.1), `12_header_taken`
(release 1.2), and the testbench patches `20_bench_figures`,
`30_piece_order` and `31_outcome_forms`. On that copy the function groups of
the ECO's sign-off configuration, `signoff/dace_spf_eco.toml`, pass on
every CI run, and CI shows that the header_reset case fails on a copy
without `12_header_taken`. The ECO on the routed 1.0 database (`make eco`)
runs in seven stages, each saving a database: the edit from the comparison
of the two syntheses, a global placement of the new cells alone with every
1.0 cell fixed, the clock stage (new registers on tree leaves, new clock
gates on branches tuned into the window), repairs on the placement and the
global routes, detailed routing, the router's repair on extracted
parasitics, and the finish with the outputs. Its routed netlist is proved
equivalent to the patched copy's synthesis by the sign-off's equivalence
check and to the patched RTL by `make eco-equivalence`. Every ECO script in
the tree serves the 1.2 layout; the earlier ECO runs are R18 to R22, and R23
is the first run of the 1.2 ECO ([runs/](runs/runs.rst)).

Release 1.2 carries four open items (`signoff/pending`, listed under "What
is closed and what is open"). The 47-fold run in row 255, outside the link
bounds, still stalls the link and lengthens a flush before a series end
beyond its bound. The changed logic meets timing only after the repairs, the
edit is larger than the change needs, and the fast-corner insertion delays
lie below the slow-corner windows, as in 1.0.

![routed dace_spf, release 1.2](doc/images/dace_spf_eco.png)

The routed block of release 1.2, drawn by `make eco` in run R23, whose DEF
R26 rebuilt byte for byte: the 1.0 layout with the ECO's cells in place. Run-list banks on the north and south
edges, the parent-table copies and two moment macros in the centre, each
pair 2.52 um apart, the pixel port on the west and the spot port on the
east.

## Release 1.2: targets and results

The figures come from run R26 at commit ebc9543; stall and flush figures
outside the bench's runs are the largest seen over clock phases (R25, R27),
and the pix-reset case is R24's. Timing figures marked "flow" are the ECO's
own after extraction; the sign-off's slack check, with its own extraction,
passed in both modes at every corner. The goals of the ECO's configuration
are the figures that the patched bench prints in its beyond-bounds scenes.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core_clk, pix_clk, tx_clk | 8.695, 16.0, 8.0 ns, setup at slow with 5% OCV and 3% uncertainty | worst setup slack +0.344 ns (sign-off, func, slow: u_extractor.beat_foreground[1] to in_payload[24]), +0.435 ns (flow) | R26 | met |
| hold | slow and fast corners, both modes, 50 ps uncertainty | worst hold slack +0.039 ns (sign-off, func, fast: pix_data[56] into the pixel FIFO), +0.032 ns (flow) | R26 | met |
| insertion delay, slow corner | core_clk 2.4 to 3.0 ns; pix_clk, tx_clk 1.6 to 2.2 ns | 2.560 to 2.851 ns; 1.862 to 2.064 ns; 1.932 to 1.936 ns | R26 (clock report) | met |
| insertion delay, fast corner | windows set at the slow corner; ratio across trees within 10% | 1.096 to 1.235, 0.788 to 0.873, 0.819 to 0.821 ns; ratios agree within 2.2% | R26 (clock report) | ratio met, absolute window open by design |
| skew | 0.6 ns core_clk; 0.5 ns pix_clk, tx_clk | 0.291 (0.576 with the macro pins), 0.202, 0.004 ns at slow | R26 (clock report) | met |
| hold buffers | under 8% of standard-cell area, by cause at each corner | 1.43% in the layout; needed 0.18% at slow and 0.19% at fast (table below) | R26 (hold report) | met |
| link backpressure | none at 250 Mpixel/s | 0 stall cycles in the beyond-bounds scenes (goal at most 0) at every clock phase tried, and in the workload and dense runs; the 47-fold run in row 255 stalls 23 pix cycles, 29 beside a 250-record flush | bench of the patched copy, R26; R25, R27 | goal met; met inside the 1.2 bounds, the 47-fold run open (eco_fold_run_stall) |
| flush | at most 1,100 core cycles | longest bounded flush of the beyond-bounds scenes 1,044 (goal at most 1,100), 1,047 over clock phases; 916 in the workload run; the 47-fold run before a series end 1,126 | bench of the patched copy, R26; R25, R27 | met inside the bounds, the series end of the 47-fold run open |
| pix reset after a held frame's header | abort or series end sent, held spots sent before the series' last trailer | 0 of 10 scenes of header_reset fail (2 of 10 without the change) | R24, bench of R26 | met |
| frozen layout | ports, pins, pin order and outline of 1.0 | 0 changes to each; 31,407 cells added, 18,296 removed, 0 resized, 0 moved, 67,356 nets rerouted | R26 ([frozen]) | met |
| outline | 1.6:1; at most 4,983,200 um2 | 2,788.32 x 1,742.58 um, 4,858,871 um2 (1.0's) | R26 (goals) | met |
| utilization | 53% at the start | 53.0% at the 1.0 floorplan, 60.4% at the end of the ECO | R26 (utilization) | met |
| DRC, LVS | kit decks, no waiver | every part of the kit's deck ended with no failing rule; LVS passes; the kit's well rules with the macros' own layout find no marker | R26 | met |
| static IR drop | 3% per rail | 0.110% on the worse rail (1.319 mV), fed over the block's TopMetal1 pins | R26 | met at block level |
| power | no limit, reported | 38.728 mW, 12.992 mW of it in the clocks, at the typical corner with the workload's activity (1.0: 36.4 mW) | R26 | reported |
| size | about 31,000 cells, ten SRAMs | 53,217 cells in the synthesis of the patched copy (sign-off's count, 13,855 registers), ten SRAMs | R26 | within the 62,000-cell limit, over the first estimate as 1.0 |

Hold buffers of the ECO layout by cause and corner, from the hold report of
R26 (shares of the standard-cell area, 1,438,420 um2). A buffer is needed at
a corner when the worst hold path through it, in either mode, would miss
there without its delay; the rest is margin that the repairs added.

| cause | in the layout | needed at slow | needed at fast | margin alone |
|---|---|---|---|---|
| domain boundaries and scan | 1,001, 0.93% | 1, 0.00% | 1, 0.00% | 1,000, 0.93% |
| macro pins | 505, 0.43% | 161, 0.18% | 169, 0.19% | 328, 0.24% |
| ordinary paths | 126, 0.07% | 0 | 1, 0.00% | 125, 0.06% |
| total | 1,632, 1.43% | 162, 0.18% | 171, 0.19% | 1,453, 1.23% |

![routed dace_spf, release 1.0](doc/images/dace_spf.png)

The routed block of release 1.0 (runs R12 to R14, the same layout).

## Release 1.0: targets and results

The figures come from run R14, the release run: `make signoff
SIGNOFF_FLAGS=--record` in one command from a clean checkout of commit
c51632c, which built synthesis to GDS and the views, ran the whole sign-off
and then the project's own checks (records in [runs/](runs/runs.rst),
sign-off figures in `runs/signoff.csv`). Runs R12 and R13, the same command
at commits e78d3a6 and f04d409 (same RTL, constraints and flow), built the
same layout, netlists, parasitics and views and gave the same figures; R12's
record holds the reading of the worst paths, the layout picture and the
congestion map. The release commit's bench includes the dense run's last-row
scene (frames 12 to 15, review finding FR-4), which R12 and R13 did not run.
The whole sign-off run ended **SIGNOFF PASS**:
every check passed or had nothing to judge (frozen, rebuilt, levels, faults
and record are N/A with their reasons), the locked limits, DRC and LVS
included, and all own checks passed. Timing figures marked "flow" are the
flow's own after extraction; the sign-off's slack check, with its own
extraction, passed in both modes at every corner. Flat timing across a
hierarchy does not apply: the block is one level. Every open item is listed
below, and those that the sign-off's checks do not judge stand in
`signoff/pending` with their figures.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core_clk, pix_clk, tx_clk | 8.695, 16.0, 8.0 ns, setup at slow with 5% OCV and 3% uncertainty | worst setup slack +0.793 ns (func, slow, flow), +0.723 ns (sign-off) | R14 | met |
| hold | slow and fast corners, both modes, 50 ps uncertainty | worst hold slack +0.040 ns (func, fast, flow), +0.035 ns (sign-off); SRAM inputs +0.110 ns | R14 | met |
| insertion delay, slow corner | core_clk 2.4 to 3.0 ns; pix_clk, tx_clk 1.6 to 2.2 ns | 2.507 to 2.726 ns; 1.954 to 2.000 ns; 1.932 to 1.936 ns | R14 (clock report) | met |
| insertion delay, fast corner | windows set at the slow corner; ratio across trees within 10% | 1.081 to 1.175, 0.820 to 0.848, 0.819 to 0.821 ns; ratios agree within 2.0% | R14 (clock report) | ratio met, absolute window open by design |
| skew | 0.6 ns core_clk; 0.5 ns pix_clk, tx_clk | 0.219 (0.486 with the macro pins), 0.047, 0.005 ns at slow | R14 (clock report) | met |
| hold buffers | under 8% of standard-cell area, by cause at each corner | 0.65% in the layout; needed 0.22% at slow and 0.24% at fast (table below) | R14 (hold report) | met |
| port budgets | 6.4 / 7.2 ns pixel port, 3.6 / 3.2 ns spot port, 12 ns scan | in the constraints against the mean clock arrival; sign-off sdc and slack checks pass | R14 | met |
| link backpressure | none at 250 Mpixel/s | 0 stall cycles in the workload run and in the dense run at the measured bounds, in the testbench (core_clk at 8.696 ns, one phase); 66 in the overflow run, all while pix_ready is low around its pix resets; over clock phases at the nominal periods the pairs of 24 runs stall up to 8 pix cycles and a bar over 4 runs beside a 250-record flush up to 6 | bench, R14; R25, R27 | open at two bounds and beyond them, see below |
| flush | at most 1,100 core cycles | 916 (workload run, 235 records); 971 for 250 records beside dense unions (dense run); 972 for 250 records behind a bar over four runs in row 255 (dense run) | bench, R14 | met inside the bounds; beyond them open, see below |
| outline | 1.6:1, long along the data flow; at most 4,983,200 um2 (the outline at RTL freeze) | 2,788.32 x 1,742.58 um (1.600:1), 4,858,871 um2 | R14 (goals) | met |
| starting utilization | 53% | 53.0% at the floorplan, 55.1% at the end | R14 (utilization) | met |
| layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 free | as specified (floorplan check, abstract check, sign-off routing) | R14 | met |
| static IR drop | 3% per rail | 0.083% on the worse rail (VSS, 0.997 mV), fed over the block's TopMetal1 pins | R14 | met at block level |
| power | no limit, reported | 36.4 mW, 12.5 mW of it in the clocks, at the typical corner with the workload's activity | R14 | reported |
| size | about 31,000 cells, ten SRAMs | 48,218 cells at RUNS_PER_ROW = 24 (11,787 registers), ten SRAMs | R14 (synthesis) | over the first estimate, under the first synthesis at the lowest RUNS_PER_ROW, within the 62,000-cell limit |
| DRC, LVS | kit decks, no waiver | every part of the kit's deck ended with no failing rule; LVS passes; the kit's well rules on the GDS with the macros' own layout find no marker | R14 | met |

Hold buffers of run R14 by cause and corner, as the hold report splits them
(shares of the standard-cell area). A buffer is needed at a corner when the
worst hold path through it, in either mode, would miss there without its
delay; the rest is margin that the repair added.

| cause | in the layout | needed at slow | needed at fast |
|---|---|---|---|
| domain boundaries and scan | 140, 0.13% | 4, 0.01% | 6, 0.01% |
| macro pins | 428, 0.47% | 160, 0.22% | 167, 0.23% |
| ordinary paths | 79, 0.05% | 0 | 0 |
| total | 647, 0.65% | 164, 0.22% | 173, 0.24% |

## What is closed and what is open

The state at commit ebc9543, the 1.2 release commit, with the figures of
runs R26 (both releases), R24, R25 and R27; later commits change records,
documents and the clock-phase runs' scripts and cases only.

Release 1.2, closed: the parser takes the frame header that closes a held
frame in the same cycle, so a pix reset can no longer withdraw it, with the
case header_reset that fails without the change (R24); the change of 1.1
with its review (findings CR-1 to CR-10, each with its fix and test); the
patches in `eco/` on a copy of the frozen sources, whose function groups
pass (bench with the beyond-bounds scenes as runs of their own, coverage,
mutants); the ECO as seven scripted stages on the routed 1.0 database,
keeping every 1.0 cell, the macros, the power grid, the pins, the outline
and the clock tree; its GDS and views with the pins and outline of 1.0; its
own sign-off configuration with the [frozen] table and the two goals, both
met; the whole sign-off of both configurations and the own checks on both
layouts in one command from a clean checkout beside the locked limits
(R26). The beyond-bounds scenes of 1.0 see no stall at any clock phase
tried (R25, R27).

Release 1.2, open, each a row of `signoff/pending` with its figure:

- eco_fold_run_stall. The 47-fold run in row 255 (24 roots of row 254 united
  with 24 of the previous frame's row 255), outside the link bounds that the
  specification derives for 1.1, stalls the link 23 pix cycles with 24 runs
  in row 0 and 29 beside a 250-record flush, and before a series end its
  250-record flush takes 1,126 cycles and the next series' first rows stall
  68 (largest seen over clock phases, R25, R27). Its unions hold the
  resolver about 95 core cycles against the 58.9 that the 32-beat input FIFO
  absorbs. The interface limits the pix_ready promise to patterns within the
  bounds.
- eco_cone_structure. After repair_design alone the changed logic's worst
  slack is -2.236 ns at the slow corner, 26% of the period against about 5%,
  on the flush queue head and the resolver's run count (R23); the repairs
  close it.
- eco_edit_size. The edit removes 18,296 cells of 1.0 and adds 31,407
  (R23), largely for endpoints that the comparison's search wrongly counts
  as changed (measured on 1.1's edit, R20).
- insertion_fast_corner, carried from 1.0.

Release 1.1 (commit c3e887d) keeps the parser fault that 1.2 mends
(header_reset_abort).

Release 1.0, closed: the whole RTL at full size with its reference model and
self-checking testbench (nine runs, all passing at the testbench's clock
phase, coverage over 90%, mutants over their limits); constraints for both
modes; the flow from synthesis to GDS on the designed floorplan, with tie
cells shared within derived fanout and distance bounds (R09); scan with
eight single-domain chains; the clock trees in their windows; hand-off views
that the top reads with open tools alone (plain constraints of both modes,
timing models of func and shift at both corners, the abstract), each with a
check; the project's own checks (scan shift simulation, four-state
simulation, clock report, hold-buffer report by cause and corner,
utilization, the kit's well rules with the macros' own layout, the
saturation runs by accumulation and by fold, the hand-off checks), each seen
to fail on a bad input. Reset-domain crossings: a reset of one side of
either FIFO clears the far side at that side's own clock edges through a
synchronized request and handshake; the phases run asserts each reset
before, at and after the edges that take a configuration payload and that
load a spot word. The four mutant survivors of R07 and R08, and the same
four changes among the draws of R12 to R14, are recorded with the reason why
no port can show them ([runs/mutant_survivors.rst](runs/mutant_survivors.rst)).

The equivalence job of the CI flow lets the netlist take any value where the
RTL's reference netlist holds an x; `make x-defaults` proves with a SAT
solver that none of them can reach a register, an output port or a cell or
macro input in any state, and refuses a netlist whose x does
(`make x-defaults-fails`). The two macros of each centre stack keep 2.52 um
between them. The sign-off's DRC lists NW.b1 markers inside u_moment2 and
u_moment3, which it does not count since they lie inside the macros it reads
as black boxes; `make wells` checks the wells with the macros' own layout and
finds none.

RTL freeze is declared at commit bc58e4e. Each RTL change since names its
reason in its commit; the changes after release 1.0 are the patches in
`eco/`.

Release 1.0, open, the first four rows of `signoff/pending` (stall and
flush figures the largest seen over clock phases, R25, R27); the sign-off's
checks do not judge them:

- union_burst_stalls. Union bursts hold the link beyond the measured bounds,
  and at two of the bounds: a bar over 24 runs ending a frame stalls 76 pix
  cycles, three zones of 14 runs a row over 36 rows 59, ten pairs of 24 runs
  beside a 250-record flush 15, and the 47-fold run in row 255 155 (160
  beside the flush), with every record exact (the beyond-bounds case, `make
  beyond-bounds-run`, a listed miss). At the bounds the pairs of 24 runs
  stall up to 8 pix cycles, so at the nominal core_clk period the dense run
  of 1.0's own bench fails at every phase tried (R27), and a bar over 4 runs
  ending a frame stalls up to 6 beside a 250-record flush. Back-to-back
  folds issue every six cycles, because a fold holds its piece places until
  its merge, and the pair burst takes 28.8 of the 29 cycles that the 16-beat
  FIFO absorbs. Three attempts on the fold queue (R10) reached the bounds;
  release 1.1's change removes these stalls.
- last_row_flush. With 250 records and up to 24 runs in row 0 of the next
  frame, a bar in row 255 over 24 runs of row 254 takes a flush of 1,116
  cycles, and the 47-fold run in row 255 1,260 (R27's measurement cases;
  1,112 and 1,256 with row 0 empty in the beyond-bounds case), outside the
  flush bound, which 1.0 states for a last row inside the frame boundary
  bound (972 cycles in the dense run, R14).
- header_reset_abort. When the input FIFO's clear after a pix reset lands
  between the cycle in which the parser closes a held frame at the next
  frame header and the cycle in which it starts that frame from the same
  beat, the held frame goes out as continuing, no abort or series end
  follows, and its open spots come out later under a trailer of another
  series: 2 of the 10 scenes of header_reset (`make header-reset-run`, a
  listed miss, R24).
- insertion_fast_corner. The fast-corner insertion delays (1.081 to 1.175,
  0.820 to 0.848 and 0.819 to 0.821 ns, R14) lie below the slow-corner
  windows, as the specification expects of these cells; no tree of these
  cells fits both corners' absolute windows, so the release carries the
  figures, with the ratio rule met within 2.0%.

Also open, in both releases:

- The block is 48,218 cells in 1.0 and 53,217 in 1.2 against the first
  estimate of about 31,000 (R14, R26). The first synthesis gave 49,697 cells
  at RUNS_PER_ROW = 24, the lowest accepted value, and the core is sized
  from that synthesis (specification, section Size).
- Two bench scenes that catch loader mutants depend on label numbering and
  cycle timing, which the ports do not show.
- The bench's twelve runs take about 55 to 73 s together (R24), over the
  40 s that the sign-off asks of them.
- The header_reset scenes sample the fault window at ten scattered points,
  so a fault window much narrower than a core_clk period could fall between
  them (R24).
- The block's own share of the chip's IR-drop limit is measured with the
  block fed over all its TopMetal1 pins; the chip top's drop adds to it.
- The reset-domain crossing fixes rest on their structure: a zero-delay
  simulation cannot show a reset inside a setup window, and the sign-off's
  crossing check does not judge reset-domain crossings.
- The testbench runs core_clk at 8.696 ns, since the simulator rounds its
  half period of 4.3475 ns to 1 ps, so the bench's runs of both releases
  see the core phase drift 1 ps a cycle against pix_clk. The clock-phase
  runs place each edge at the nominal 8.695 ns (R27); there release 1.0's
  dense run fails at every phase tried, and release 1.2's passes.
- The clock-phase runs move core_clk and tx_clk over their whole periods
  against pix_clk, at 56 phases in R27; pix_clk and the stimulus keep the
  testbench's timing.

## Using the repository

The test command, as CI runs it:

    make ci

It runs the sign-off command's function groups (lock, design, bench, coverage,
mutants) for release 1.0 and for release 1.2 on the patched copy of the
sources, the header_reset case on the patched copy and on a copy without the
parser change, which must fail, the saturation run on the RTL and its
failing case, then the flow through placement with its checks (constraints in both
modes and their bad inputs, equivalence of the placed netlist with the RTL and
the proof that its x settings are sound, with its bad input, the
floorplan and scan check and its bad input, the early sign-off run), and ends
with a pass and fail count.

| target | what it does |
|---|---|
| `make synth`, `make place` | synthesis, and the flow through legal placement |
| `make gds` | clock trees, routing, final views and the merged GDS |
| `make views` | hand-off views: GDS, LEF, timing models of func and shift at both corners, netlist, SPEF, plain SDC of both modes, the scan chains in shift order |
| `make handoff-sdc-check`, `make abstract-check`, `make models-check` | the hand-off views read in fresh sessions of the open tools, each with its failing case (`-fails`) |
| `make congestion-map` | the global router's congestion map of the clock-tree layout |
| `make signoff` | everything from a clean checkout to the GDS and views of both releases, then the whole sign-off runs of both configurations side by side (`make signoff-runs`), the own checks on the 1.0 layout and those on the ECO layout; `SIGNOFF_FLAGS=--record` writes both runs' figures to `runs/signoff.csv` |
| `make own-checks` | scan shift simulation, four-state simulation, clock and hold reports, utilization, the kit's well rules on the GDS with the macros' own layout (`make wells`), the saturation runs on the RTL by accumulation and by fold, the hand-off view checks, each with its failing case |
| `make beyond-bounds-run` | the patterns beyond the measured bounds on the RTL, a listed miss: it prints each scene's stall cycles and flush length and fails while they miss, and names any other failure as unexpected |
| `make eco-header-reset-run`, `make eco-header-reset-unmended`, `make header-reset-run` | the pix reset just after a frame header that follows a held frame (case `header_reset`), on the patched copy, on the patched copy without `eco/12_header_taken.patch`, which must fail on its records, and on the 1.0 RTL with the testbench patches alone, which fails while 1.0 keeps the fault; each prints how many scenes took each outcome and how many failed |
| `make eco-sources`, `make eco-function-checks` | release 1.2: the frozen sources with the patches of `eco/` applied, and the function groups of its sign-off configuration on them |
| `make eco`, `make eco-gds`, `make eco-views`, `make eco-equivalence` | release 1.2: synthesis of the patched copy with 1.0's operator choices, the comparison with 1.0's synthesis, the ECO's seven stages on the routed 1.0 database (databases `build/dace_spf_eco/eco_*.odb`, reports `eco_*.txt` joined in `reports/eco.txt`, the layout picture), its GDS and views, and the equivalence of its netlist with the patched RTL |
| `make eco-own-checks` | release 1.2: the own checks that concern a layout (scan shift, four-state simulation, clock and hold reports, utilization, well rules, hand-off view checks, each with its failing case) on the ECO layout |
| `make clock-phases PHASE_RELEASE=1.0 PHASE_CASE=beyond PHASE_COUNT=48 PHASE_TX_RANGE=4.0` | one testbench case on the RTL of release 1.0 or 1.2 at the nominal core_clk period and at drawn phases of core_clk and tx_clk (tx_clk within PHASE_TX_RANGE ns, 1.5 unless set), or at the phases that `PHASE_GIVEN` lists as delays after the first frame header, with each stall window's and bounded flush's smallest and largest figure; `make clock-phases-fails` shows that the summary refuses a log it cannot read |
| `python3 tests/gen_cases.py` | regenerates the testbench cases and their expected records from the reference model |

`make signoff` runs `signoff/dace_spf.toml` and `signoff/dace_spf_eco.toml`
at the same time, on 7 cores each (SIGNOFF_CORES and ECO_SIGNOFF_CORES), so
that the two together leave a core of the 15 free and their DRC runs, about
14 GB each, fit the 47 GB of memory. Each run writes its reports to its own
folder, `build/signoff/dace_spf` and `build/signoff/dace_spf_eco`, and its
console output to the log of the same name beside it. SIGNOFF_FLAGS goes to
both runs, so it must not hold `--out` or a `-D` entry meant for one of them.
The rows of `runs/signoff.csv` are keyed by the configuration's name, which is
the name of its file, and a run with `--record` replaces only its own rows
while it holds a lock on the file. The two runs therefore keep each other's
figures. Once both layouts and their views are built, the target
runs both sign-off runs and both lists of own checks, and fails when any of
them fails.

The ECO's own checks run through the release recipes in a second make call
with BUILD set to `build/dace_spf_eco`, with the ECO's routed outputs taken as
they are. Three of them read the 1.0 build, because the ECO keeps the 1.0
floorplan and has no placement of its own. Utilization judges the starting
figure on the 1.0 database with the scan flops in (`2_scan.odb`) and reports
the final figure of the ECO layout. The failing cases of the clock and hold
reports build their stock tree on the placed 1.0 layout. The abstract check
holds the ECO's abstract to the pins and outline of the routed 1.0 block,
because the chip top places release 1.2 where 1.0 stood. The saturation
runs judge the RTL, not a layout, and run on the 1.0 sources only.

Tools needed: the `signoff` command (the project's sign-off, installed on the
machine), Verilator, OpenROAD and OpenSTA, KLayout, Yosys (the x-default proof), Python 3 with pycosat from PyPI (the ECO's comparison), GNU make and patch, the IHP SG13G2 PDK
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
