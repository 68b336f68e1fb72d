R20 ECO of release 1.1 with R19's findings fixed: timing, clocks and limits met in the sign-off
===============================================================================================

``make eco`` at commit 9ac0875 (comparison of commit 26def91) on the 1.0
layout of the same build folder as R19. It takes the four fixes that R19's
sign-off called for:

* each group of at most 16 new flops within 80 um gets a scan enable buffer
  of its own at its middle, fed from the nearest scan_en net of the release
  (443 buffers);
* new logic reads an input port through the port's input buffer wherever
  the layout has a buffered copy;
* the leaves of the new clock gates' trees span at most 80 um;
* the router's repair on extracted parasitics aims 0.4 ns above zero, the
  gap that R19 measured between the flow's timing and the sign-off's at the
  slow corner.

The comparison printed R19's figures line for line (5,007 changed
endpoints, 19,356 layout cells removed, 23,154 cells added). The routed
stage's report was then changed to read the extracted parasitics before it
times (commit 9ac0875); ``make eco`` ran that stage again, its database came
out byte for byte the same, and the finish stage was not redone.

Layout
------

.. code-block:: text

   eco: scan enable buffers for the new flops: 443
   eco: new cells placed: 23882, 2076 of them flops, 285 new tie cells
   eco: clock gates on 3 branches with 2 delay cells
   eco: core_clk registers foreseen at 2.506 to 2.797 ns, mean 2.621, skew 0.290 (window 2.4 to 3.0, skew 0.6)
   eco: pix_clk  registers foreseen at 1.914 to 2.094 ns, mean 2.022, skew 0.180 (window 1.6 to 2.2, skew 0.5)
   eco: cone after placement              func_slow   worst setup slack  -29.613 ns  worst hold slack    0.223 ns
   eco: repair added 6572 cells, 59828 um2; cells of the release moved 0, resized 0
   eco: cone after repair                 func_slow   worst setup slack    0.286 ns  worst hold slack    0.247 ns
   eco: cone on global routes             func_slow   worst setup slack   -0.056 ns  worst hold slack    0.242 ns
   eco: repair on the global routes added 913 cells, 7328 um2; cells of the release moved 0, resized 0
   eco: cone after repair on global routes func_slow   worst setup slack    0.634 ns  worst hold slack    0.286 ns
   eco: router violations: 0
   eco: cone routed                       func_slow   worst setup slack    0.127 ns  worst hold slack    0.296 ns
   eco: routed repair added 0 cells, 0 um2; cells of the release moved 0, resized 0
   eco: cells added 32258, removed 19356, resized 0, moved 0; nets rerouted 45741
   eco: cone routed, extracted            func_slow   worst setup slack    0.469 ns  worst hold slack    0.296 ns
   eco: cone routed, extracted            func_fast   worst setup slack    5.104 ns  worst hold slack    0.085 ns

The routed repair added no cell; the cone gained from 0.127 to 0.469 ns in
that stage, as the repair routes late long nets again on faster layers before
it sizes or buffers. The stages took 0 s (edit), 5 s (place), 15 s (clock),
56 s (repair), 43 s (route), 21 s (routed repair) and 12 s (finish). No cell
of 1.0 moved or changed size.

The cone's figure after placement (-29.6 ns) is before any repair, with the
new nets unbuffered. To compare it with 1.0's figure at ``make place``
(-3.485 ns, after repair_design), an analysis session outside the flow read
this run's clock-stage database, ran repair_design alone on the new cells
with the 1.0 cells kept, and timed the cone on the placement's estimates:

.. code-block:: text

   eco: cone after repair_design alone    func_slow   worst setup slack   -2.805 ns  worst hold slack    0.225 ns
   worst endpoints: u_resolver.step[1] to u_resolver.c_count[4] (-2.805), c_count[0] (-2.760), c_count[1] (-2.739),
     runs_labeled[3] (-2.706), c_count[3], c_count[2], runs_labeled[10], g_slot[0].u_c_gate GATE (-2.630)

The changed logic therefore misses the aim of about 5% of the period at
placement by far (32%), on the resolver's step decode into its run and
label counters; the accumulator's forwarding and merge paths are not among
the worst eight endpoints. The timing repairs close it (+0.286 ns after the
repair on placement). Registering the resolver's step decode is the next
step of the RTL patch, with this figure as its reason.

The flow's own timing after extraction, and the trees:

.. code-block:: text

   func_slow   setup worst slack    0.469 ns   hold worst slack    0.171 ns
   func_fast   setup worst slack    3.668 ns   hold worst slack    0.035 ns
   shift_slow  setup worst slack   24.365 ns   hold worst slack    0.171 ns
   shift_fast  setup worst slack   25.746 ns   hold worst slack    0.035 ns
   core_clk func_slow 2.557 to 2.812 ns, skew 0.255   pix_clk 1.925 to 2.100 ns, skew 0.175
   core_clk func_fast 1.085 to 1.208 ns, skew 0.122   pix_clk 0.809 to 0.883 ns, skew 0.075

.. image:: ../doc/images/dace_spf_eco.png
   :alt: the routed ECO layout of release 1.1, run R20

Sign-off groups on the layout
-----------------------------

``signoff run signoff/dace_spf_eco.toml --only slack,electrical,clocks,equiv,frozen -j 4
-D layout=build/dace_spf_eco_r20/final.def --out build/signoff/r20_quick``, on
the layout before the pending rows of release 1.1 were taken out:

.. code-block:: text

   PASS  frozen       4 of 4
   PASS  equiv        6 of 6
   PASS  electrical   19 of 19
   FAIL  slack        39 of 40: nothing fails under the pending row dace_spf_eco:slack: remove the row
   FAIL  clocks       13 of 14: nothing fails under the pending row dace_spf_eco:clocks: remove the row
   figures: period_ns=8.695 setup_slack_ns=0.083257 hold_slack_ns=0.06448

Worst slacks of each mode and corner in that run (ns):

.. code-block:: text

   mode   corner            setup     hold
   func   slow_1p08V_125C   +0.083   +0.268
   func   typ_1p20V_25C     +3.204   +0.141
   func   fast_1p32V_m40C   +3.688   +0.064
   shift  slow_1p08V_125C  +24.458   +0.270
   shift  typ_1p20V_25C    +25.392   +0.152
   shift  fast_1p32V_m40C  +25.917   +0.076

``make eco-equivalence`` on this layout ended EQUIVALENT (exit 0) in 25 s.
Both rows came out of ``signoff/pending``. The sign-off finds the slow corner
0.386 ns later than the flow (+0.083 against +0.469 ns), as R19 measured.

Own checks on the ECO layout
----------------------------

``make eco-own-checks`` ran the 17 own checks that concern a layout through the
release recipes on the ECO build. The first run ended ``eco checks: 16
passed, 1 failed``: the scan shift's failing case, two flops of chain 2 at
place 500 that change places, passed unseen, since on the ECO's longer
chains both flops held the same pattern bit. The scan test now shifts a
second round with every other bit inverted (commit 9b5e9f5), so that two
neighbours differ in one of the rounds; it refuses the swap on both layouts
and shifts both clean (1.0: ``SCAN PASS: 8 chains, 2 rounds of 3608 shifts
at 40 ns``). The whole list again at that commit:

.. code-block:: text

   SCAN PASS: 8 chains, 2 rounds of 4492 shifts at 40 ns
   XPROP PASS: 12 words taken, no unknown control output
   every window, skew and ratio check passed
   hold buffers take 1.38% of standard-cell area, under 8%
   start     0.530  standard cells 1094210 um2, macros 1377782 um2, core 4663961 um2, 2_scan.odb
   final     0.603  standard cells 1434519 um2, macros 1377782 um2, core 4663961 um2, final.def
   wells: PASS tables nwell, nbulay ran on final.gds with the macros' own layout, no marker
   handoff: PASS for func and shift at both corners, 308 and 312 port slacks within 5 ps (largest 2.4 ps)
   abstract: PASS dace_spf.lef against final.def, 2788.32 x 1742.58 um, 159 pins
   models: PASS func at both corners (1056 port checks), shift at both corners (128), on four instances
   eco checks: 17 passed, 0 failed

Each failing case refused its bad input. The utilization start figure is
1.0's database with the scan flops in, since the ECO keeps 1.0's floorplan;
the abstract is held to 1.0's routed block, whose pins and outline the ECO
keeps.

Whole sign-off of the ECO configuration
---------------------------------------

``signoff run signoff/dace_spf_eco.toml -j 12 --out build/signoff/r20_eco``
on the layout of commit 9ac0875 with the rows out of ``signoff/pending``
(commit ff9a0b2's configuration), without ``--record``, took 51 minutes
(the DRC deck 3,055 s):

.. code-block:: text

   PASS  lock         2 of 2        PASS  rtl          7 of 7
   PASS  design       14 of 14      PASS  power        5 of 5
   PASS  size         2 of 2        PASS  lvs          11 of 11
   PASS  bench        18 of 18      PASS  routing      6 of 6
   PASS  placement    3 of 3        PASS  mutants      2 of 2
   PASS  structure    6 of 6        PASS  ir           2 of 2
   PASS  grid         7 of 7        PASS  gatesim      24 of 24
   PASS  antenna      1 of 1        PASS  drc          3 of 3, 3055 s
   PASS  parasitics   3 of 3        PASS  goals        5 of 5
   PASS  electrical   19 of 19      PASS  frozen       4 of 4
   PASS  crossings    7 of 7        PASS  clocks       13 of 13
   PASS  corners      12 of 12      PASS  constrained  19 of 19
   PASS  slack        39 of 39      PASS  sdc          23 of 23
   PASS  coverage     3 of 3        PASS  exceptions   3 of 3
   PASS  equiv        6 of 6        N/A   rebuilt, levels, faults
   PASS  macros       11 of 11      ERROR record: runs/signoff.csv has no row for dace_spf_eco
   SIGNOFF FAIL dace_spf_eco (not signed off): 30 passed; failed: record
   figures: bench_beyond_stall_cycles=0 bench_beyond_flush_cycles=990 synth_cells=53137 die_area_um2=4.8589e+06
     cell_area_um2=1.4345e+06 wire_length_um=4.8927e+06 power_mw=38.663 period_ns=8.695 setup_slack_ns=0.083257
     hold_slack_ns=0.06448 timed_endpoints=58873 exceptions=28 excepted_endpoints=6710
   [frozen] cells_added=32258 cells_removed=19356 cells_resized=0 cells_moved=0 nets_rerouted=69638

Every group that judges the layout passes; only the record group fails,
since release 1.1 has no row in ``runs/signoff.csv`` until its release run
writes one with ``--record``. The goals hold on the gate-level and RTL bench
of the patched copy: no link stall in the beyond-bounds windows, and the
longest bounded flush 990 cycles (1,044 at most over the scenes' runs)
against 1,100. The sign-off counts 69,638 nets rerouted where the flow
counts 45,741, as it compares every net's wires with 1.0's while the flow
counts the nets it routed again. The equivalence check proves the routed
netlist against the patched copy's synthesis, and the rtl check against the
patched RTL (65 of 44,268 points on 20,000 random cycles, as the note says).
The four mutant survivors are 1.0's (runs/mutant_survivors.rst), now in the
patched copy's files.

Clean checkout and the 1.0 checks
---------------------------------

``make eco-gds eco-views`` from a clean clone of commit e2bc459, in a build
folder of its own, built 1.0 and the ECO in 13 minutes 34 seconds; its
synthesis of the patched copy, ECO DEF, netlist and SPEF are byte for byte
this run's, and its 1.0 synthesis, DEF and netlist byte for byte the 1.0
build's. The two edits differ only in the header line that names the build
folder. Its GDS differs from this run's as a file; no layout comparison of
the two GDS files was run. ``make own-checks`` on the 1.0 build at the same
commit, with the scan test of two rounds, ended ``checks: 21 passed, 0
failed``.

Weakness of the comparison found after the run
-----------------------------------------------

Of the 5,007 endpoints that the comparison counts as changed, 3,945 are
there because its satisfiability search over whole cones answered
"different" where random simulation agreed. A probe outside the flow encoded
five of them (u_extractor.run_count[1], u_pool.free_map[102],
u_flush.emit_map[43], u_loader.g_slot[19].label_q[8],
u_accumulator.write_main[154], each at D) cell by cell from 1.0's and the
patched copy's synthesis, down to registers and ports, and found all five
equal. The search writes each class of proved-equal nets once, from the
first net it meets; where that net is a buffer's output, or an inverter's
whose input is an inverter, it shares its number with the net behind it, so
its clauses tie the class's variable to itself and leave the class free.
The edit stays correct (every endpoint counted as changed gets the new
function, as both equivalence checks show), but it is larger than the change
needs. A search that writes such nets through to the net behind them was
tried after R20 and ran an hour without ending, so it is not in the
flow; it is the first step of the next attempt at the edit's size.

This is no release run: it ran from a build folder of this session rather
than a clean checkout, without ``--record``, and not beside 1.0's sign-off.
The release run of 1.1 is ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout.
