R22 release run again beside the locked limits: SIGNOFF PASS with the lock read
================================================================================

R21, the release run of 1.1, could not read the locked limits, since its
clean clone lay in a folder without them, so its lock group was not
applicable. R22 ran the same command, ``make signoff SIGNOFF_FLAGS=--record``,
from a clean clone of commit 2ad90aa placed beside the locked limits, with an
empty HOME, in a build folder of its own. Commit 2ad90aa changes only
records and documents against the release commit c3e887d (README, runs/,
signoff/pending), so it builds release 1.0 and release 1.1 from the same
inputs. The command built 1.0 from synthesis to GDS and its views, the ECO on
the routed 1.0 database and its GDS and views, ran the whole sign-off of both
configurations side by side on 7 cores each, then the 21 own checks on the
1.0 layout and the 17 on the ECO layout. It ended with status 0 after 1 hour
33 minutes (17:53:56 to 19:27:07 UTC, 2026-12-22); the DRC decks took 2,647 s
(1.0) and 3,090 s (1.1), against 5,909 s and 6,544 s in R21 on a machine with
other work.

.. code-block:: text

   PASS  lock         3 of 3 items passed            (dace_spf)
   PASS  lock         2 of 2 items passed            (dace_spf_eco)
   PASS  frozen       4 of 4 items passed            (dace_spf_eco)
   SIGNOFF PASS dace_spf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dace_spf_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   checks: 21 passed, 0 failed
   eco checks: 17 passed, 0 failed
   signoff: 3 passed, 0 failed

``--record`` left ``runs/signoff.csv`` unchanged: both configurations wrote
R21's figures again (``git diff`` in the clone was empty). Every figure that
R21's record gives for the ECO layout came out the same, except the worst
shift-mode setup paths, which R21's record misread (below).

Figures of the ECO layout
-------------------------

.. code-block:: text

   cells_added=32258 cells_removed=19356 cells_resized=0 cells_moved=0 nets_rerouted=69638
   bench_max_beyond_stall_cycles=0 bench_max_beyond_flush_cycles=1044 (goals: at most 0 and 1,100)
   bench_beyond_stall_cycles=0 bench_beyond_flush_cycles=990 (the first run that prints each, recorded)
   synth_cells=53137 registers=13854 cell_area_um2=1434519 utilisation_pct=60.30
   power_mw=38.663 (internal 30.850, switching 7.791, leakage 0.022; clock 12.975)
   ir_drop_pct=0.107 (1.285 mV, the worse rail)
   lines 99.655% branches 99.123% mutants 26 of 30 (control 20 of 20)

The largest bounded flush over the bench's runs is 1,044 cycles, the run with
47 folds in row 255, as on the patched RTL in R17. The four mutant survivors
are 1.0's (runs/mutant_survivors.rst).

Worst paths of the ECO layout, sign-off timer
----------------------------------------------

.. code-block:: text

   mode   corner            setup     hold     setup path; hold path
   func   slow_1p08V_125C   +0.083   +0.268   u_accumulator.forward_hit to write_main[78]; pix_data[56] to u_pixel_fifo.storage[251]
   func   typ_1p20V_25C     +3.204   +0.141   spot_ready to u_spot_fifo.data_reg[5]; pix_data[55] to u_pixel_fifo.storage[55]
   func   fast_1p32V_m40C   +3.688   +0.064   spot_ready to u_spot_fifo.read_gray[0]; pix_data[17] to u_pixel_fifo.storage[17]
   shift  slow_1p08V_125C  +24.458   +0.270   u_run_list.captured[54] to scan_out[5]; u_run_list.wdata[28] to u_runs_a1 A_DIN[28]
   shift  typ_1p20V_25C    +25.392   +0.152   u_run_list.captured[54] to scan_out[5]; u_pixel_fifo.beat_data[56] to beat_data[50] SCD
   shift  fast_1p32V_m40C  +25.917   +0.076   u_run_list.captured[54] to scan_out[5]; u_pixel_fifo.beat_data[56] to beat_data[50] SCD

Func setup at the slow corner is the accumulator's forwarding path into the
moment write register. Of the 77 cells on it, clock tree included, 47 are
1.0's and 30 are the ECO's edit cells and repair buffers. Func setup at the
typical and fast corners is the spot port's input budget, func hold the
pixel port's input budget into the input FIFO's storage. Shift setup is limited by the scan_out port's output budget of 12 ns of the
40 ns scan period. R21's record named the second path of each shift setup
report, scan_in[5] into the accumulator (+24.498, +25.427, +25.925 ns),
which is 40 ps or less behind; its record now says so.

Own checks on the ECO layout
----------------------------

.. code-block:: text

   SCAN PASS: 8 chains, 2 rounds of 4492 shifts at 40 ns
   XPROP PASS: 12 words taken, no unknown control output
   every window, skew and ratio check passed (fast-to-slow latency ratios agree within 2.2%)
   hold buffers take 1.38% of standard-cell area, under 8%
   start 0.530 (1.0's 2_scan.odb), final 0.603 (final.def)
   wells: PASS tables nwell, nbulay ran on final.gds with the macros' own layout, no marker
   handoff: PASS func and shift at both corners, 308 and 312 port slacks within 5 ps (largest 2.4 ps)
   abstract: PASS dace_spf.lef against 1.0's final.def, 2788.32 x 1742.58 um, 159 pins
   models: PASS func at both corners (1056 port checks), shift at both corners (128), on four instances

Each failing case refused its bad input.

Hold buffers of the domain boundaries and scan
----------------------------------------------

The hold report gives R21's table again (1,544 buffers, 1.38%; 887 at the
domain boundaries and scan, of which one is needed at the fast corner). Its
list of buffers shows where the 887 sit: 777 before scan inputs (SCD) and 110
before data inputs, 370 of them in the accumulator, 301 in the flush and 106
in the input FIFO, the units whose cells the ECO replaced and whose flops it
stitched anew. The ECO's repair stage read 467 shift-mode hold misses at the
fast corner after placement (worst -0.172 ns), with the core_clk tree's skew
estimated at 0.239 ns there against 0.122 ns once routed, and buffered
them; routed, the paths do not need those buffers. This reading of the stage
report and the buffer list is an inference: no run has repaired hold on
those paths with the routed skew to confirm it. 1.0 has 140 such buffers.

Layout picture
--------------

``make eco`` on R22's build folder, from a clone of 2ad90aa, drew the
layout picture afresh (every other stage was up to date); it is byte for
byte the committed ``doc/images/dace_spf_eco.png``, which R21's build drew.

Not run
-------

A comparison of R22's GDS with R21's: R21's build folder was not kept.
