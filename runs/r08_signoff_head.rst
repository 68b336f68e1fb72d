R08 whole sign-off again at commit e498cc2: SIGNOFF PASS, same figures
======================================================================

In a clean checkout of commit 34a7462, ``make gds views`` built the layout
and views (R07's, unchanged; see the run table's notes). The checkout was then
moved to commit e498cc2, which changes only records, and
``make signoff SIGNOFF_FLAGS=--record`` found the layout up to date and ran
the whole sign-off and the own checks. These commits add to R07's the
x-default proof, the saturation run, the scan chain view and records. The
command ended with status 0 after 108 minutes 35 seconds (the DRC deck 5,222 s
of it), and the own checks
closed with ``checks: 13 passed, 0 failed`` (the saturation run and its
failing case now among them).

.. code-block:: text

   SIGNOFF PASS dace_spf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_link_stall_cycles=0 bench_flush_cycles=911 synth_cells=49564 die_area_um2=4.9831e+06
     core_area_um2=4.7857e+06 cell_area_um2=1.1978e+06 wire_length_um=4.1687e+06 power_mw=41.643
     period_ns=8.695 setup_slack_ns=0.75381 hold_slack_ns=0.047284 timed_endpoints=51311
     exceptions=28 excepted_endpoints=6650 max_delays_ns=72.695

``--record`` wrote ``runs/signoff.csv`` byte for byte as R07 had written it,
and the own checks printed R07's figures: the scan shift through 8 chains
(3,518 shifts), the four-state run, the clock report (core_clk 2.505 to 2.760
ns at the slow corner, ratios within 1.8%), hold buffers at 0.55%, and
utilization 53.0% and 53.8%. The README's figures therefore hold for both
commits.
