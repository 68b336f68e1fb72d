R26 release run of release 1.2: SIGNOFF PASS for both configurations
=====================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
ebc9543 placed beside the locked limits, with an empty HOME, in a build
folder of its own, from 07:57 to 11:05 UTC on 2026-12-23 (3 h 8 min, on a
machine that ran testbench work beside it). It built 1.0 from synthesis to
GDS and its views, the ECO of release 1.2 on the routed 1.0 database with
its GDS and views, ran the whole sign-off of both configurations side by
side on 7 cores each, then the 21 own checks on the 1.0 layout and the 17 on
the ECO layout, and ended with status 0. The DRC decks took 5,655 s (1.0)
and 6,337 s (1.2).

.. code-block:: text

   PASS  lock         3 of 3 items passed            (dace_spf)
   PASS  lock         2 of 2 items passed            (dace_spf_eco)
   PASS  frozen       4 of 4 items passed            (dace_spf_eco)
   PASS  goals        5 of 5 items passed            (dace_spf_eco)
   SIGNOFF PASS dace_spf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dace_spf_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   checks: 21 passed, 0 failed
   eco checks: 17 passed, 0 failed
   signoff: 3 passed, 0 failed

``--record`` left the ``dace_spf`` rows of ``runs/signoff.csv`` unchanged
and wrote the ``dace_spf_eco`` rows of release 1.2. The ECO's DEF, netlist
and layout equal those of R23 (the same commit's RTL and scripts), byte for
byte in the DEF and netlist.

Figures of the ECO layout
-------------------------

.. code-block:: text

   cells_added=31407 cells_removed=18296 cells_resized=0 cells_moved=0 nets_rerouted=67356
   bench_max_beyond_stall_cycles=0 bench_max_beyond_flush_cycles=1044 (goals: at most 0 and 1,100)
   synth_cells=53217 registers=13855 cell_area_um2=1438420 utilisation_pct=60.38
   power_mw=38.728 (internal 30.873, switching 7.833, leakage 0.022; clock 12.992)
   ir_drop_pct=0.110 (1.319 mV, the worse rail)
   lines 99.661% branches 98.957% mutants 26 of 30 (control 20 of 20)
   setup_slack_ns=0.344 (func, slow) hold_slack_ns=0.039 (func, fast)

The four mutant survivors are 1.0's (runs/mutant_survivors.rst). The
bench's twelve runs took 64 s together, over the 40 s that the sign-off
asks, with the header_reset scenes at the end of fold_order; gatesim ran
fold_order on the final netlist in about 480 s a start, and passed 24 of 24.

Worst paths of the ECO layout, sign-off timer
----------------------------------------------

.. code-block:: text

   mode   corner            setup     hold     setup path; hold path
   func   slow_1p08V_125C   +0.344   +0.202   u_extractor.beat_foreground[1] to in_payload[24]; pix_data[56] to u_pixel_fifo.storage[56]
   func   typ_1p20V_25C     +3.201   +0.102   spot_ready to u_spot_fifo.data_reg[5]; pix_data[56]
   func   fast_1p32V_m40C   +3.681   +0.039   spot_ready to u_spot_fifo.read_gray[0]; pix_data[56]
   shift  slow_1p08V_125C  +24.426   +0.275   u_run_list.captured[54] to scan_out[5]; u_parser.shadow_threshold[8] to [7]
   shift  typ_1p20V_25C    +25.375   +0.155   scan_out[5]; u_pixel_fifo.beat_data[56] to beat_data[50]
   shift  fast_1p32V_m40C  +25.910   +0.078   scan_out[5]; u_pixel_fifo.beat_data[56] to beat_data[50]

Own checks on the ECO layout
----------------------------

.. code-block:: text

   SCAN PASS: 8 chains, 2 rounds of 4482 shifts at 40 ns
   hold buffers take 1.43% of standard-cell area, under 8%
   handoff: func fast worst port hold slack 0.0453 ns at pix_data[56], 0.0478 ns at pix_data[56] with the project's constraints
   eco checks: 17 passed, 0 failed

The clock report, the hold table, the port slacks and the scan chains of
the README and the integration notes come from these reports.

Not run: ``make eco-equivalence`` (the sign-off's equiv group passed 6 of 6
against the patched copy's synthesis). ``make signoff`` draws no picture, so
the committed layout picture is the one that ``make eco`` drew in R23, whose
DEF this run rebuilt byte for byte.
