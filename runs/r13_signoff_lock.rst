R13 whole sign-off with the locked limits compared: SIGNOFF PASS
================================================================

Run R12 passed every group, but its checkout lay in a folder with no copy of
the locked limits beside it, so its lock group was not applicable. R13 ran
``make signoff SIGNOFF_FLAGS=--record`` again in one command from a clean
checkout of commit f04d409, in a folder that has the locked limits beside it.
Commit f04d409 adds one record to R12's commit e78d3a6 and changes no input of
the layout. The command ended with status 0 after 138 minutes 56 seconds (the
DRC deck 5,879 s of it), and the own checks closed with ``checks: 21 passed, 0
failed``.

.. code-block:: text

   PASS  lock         2 of 2        PASS  exceptions   3 of 3
   PASS  design       14 of 14      PASS  clocks       13 of 13
   PASS  size         2 of 2        PASS  constrained  19 of 19
   PASS  bench        15 of 15      PASS  sdc          23 of 23
   PASS  placement    3 of 3        PASS  power        5 of 5
   PASS  structure    6 of 6        PASS  rtl          7 of 7
   PASS  grid         7 of 7        PASS  routing      6 of 6
   PASS  antenna      1 of 1        PASS  mutants      2 of 2
   PASS  crossings    7 of 7        PASS  gatesim      18 of 18
   PASS  coverage     3 of 3        PASS  ir           2 of 2
   PASS  macros       11 of 11      PASS  lvs          11 of 11
   PASS  equiv        6 of 6        PASS  drc          3 of 3, 5879 s
   PASS  parasitics   3 of 3        PASS  goals        3 of 3
   PASS  electrical   19 of 19      N/A   frozen, rebuilt, levels, faults, record
   PASS  corners      12 of 12
   PASS  slack        39 of 39
   SIGNOFF PASS dace_spf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_link_stall_cycles=0 bench_flush_cycles=916 bench_overflow_link_stall_cycles=66
     bench_dense_link_stall_cycles=0 synth_cells=48218 die_area_um2=4.8589e+06 core_area_um2=4.664e+06
     cell_area_um2=1.1907e+06 wire_length_um=3.9513e+06 power_mw=36.422 period_ns=8.695
     setup_slack_ns=0.72327 hold_slack_ns=0.034667 timed_endpoints=52538 exceptions=28
     excepted_endpoints=6578 max_delays_ns=72.695

R13 built the layout again from synthesis on. Its synthesis netlist, final
DEF, routed netlist, SPEF, abstract, timing models, hand-off constraints and
scan chain view are byte for byte R12's, and KLayout's layout comparison finds
its GDS identical to R12's (the files differ only in their dates), and
``--record`` wrote the figures of R12 into ``runs/signoff.csv`` again, byte
for byte the file R12 wrote. The mutant group drew the same four survivors (1,
14, 15 and 25). The own checks printed R12's figures line for line (the scan
shift, the four-state run, the clock report, the hold-buffer report,
utilization, the well check, both saturation runs and the three hand-off view
checks, each with its failing case); only the order in which two timer
sessions of the hand-off check printed their first line differed. The reading
of the worst paths, the layout picture, the congestion map, the clock report
and the hold-buffer table of R12's record therefore hold for R13, and the
README and the integration notes take their figures from this run.