R23 ECO of release 1.2: the parser mend through the seven stages
================================================================

Release 1.2 adds ``eco/12_header_taken.patch`` to the RTL patches of 1.1, so
the ECO on the routed 1.0 database runs again from its comparison. The
machine started with an empty build folder, so ``make finish`` first rebuilt
1.0 from committed files at commit 287d540, with R14's routed figures
(setup +0.793 ns at the slow corner, hold +0.040 ns at the fast corner, the
flow's extraction). ``make eco``, ``make eco-gds`` and ``make eco-views``
then ran at the same commit on 8 threads.

Comparison and edit
-------------------

.. code-block:: text

   compare: 10434 nets proved equal in 55703 tries; searches over whole cones: 3457 different, 321 equal
   compare: endpoints with a changed cone            4752
   compare: layout cells removed                     18296
   compare: cells added                              22272
   eco: new cells placed: 23002, 2077 of them flops, 285 new tie cells
   eco: repair added 6947 cells, 64090 um2; cells of the release moved 0, resized 0
   eco: repair on the global routes added 648 cells, 5100 um2; cells of the release moved 0, resized 0
   eco: router violations: 0
   eco: routed repair added 0 cells, 0 um2; cells of the release moved 0, resized 0
   eco: cells added 31407, removed 18296, resized 0, moved 0; nets rerouted 44512

The edit is smaller than release 1.1's (R20: 19,356 cells removed, 32,258
added, 5,007 changed endpoints), although the parser's change adds logic.
Why the comparison counts fewer changed endpoints than for 1.1 was not
examined. The stages took 2 s (edit), 9 s
(place), 15 s (clock), 56 s (repair), 63 s (route), 27 s (routed repair)
and 20 s (finish).

.. table:: Flow timing of the ECO layout after extraction (ns)

   ==========  ===========  ==========  ================
   scene       setup        hold        R20 (1.1) setup
   ==========  ===========  ==========  ================
   func_slow   +0.435       +0.176      +0.469
   func_fast   +3.666       +0.032      +3.668
   shift_slow  +24.374      +0.176      +24.365
   shift_fast  +25.743      +0.032      +25.746
   ==========  ===========  ==========  ================

Changed logic before the timing repairs
---------------------------------------

An analysis session outside the flow read this run's clock-stage database,
ran repair_design alone on the new cells with every 1.0 cell and the clock
cells kept, and timed the changed cone on the placement's estimates, as R20
did for 1.1:

.. code-block:: text

   eco: cone after repair_design alone    func_slow   worst setup slack   -2.236 ns  worst hold slack    0.236 ns
   worst: u_flush.emit_map[492] to u_flush.queue_head[152] -2.236, queue_head[151] -2.230
   worst: u_resolver.step[0] to u_resolver.runs_labeled[3] -2.213, runs_labeled[5] -2.210

That is 26% of the period against the aim of about 5% (R20: -2.805 ns, 32%,
on the resolver's step decode into c_count). The pending row
eco_cone_structure carries the figure.

Sign-off groups on the layout
-----------------------------

``signoff run signoff/dace_spf_eco.toml -j 7 --out build/signoff/r23_eco``
ran on this build from 06:55 UTC. It was stopped after 62 minutes, while the
DRC deck, gatesim and mutants were still running, to start the release run
R26, which builds the same layout from a clean checkout and runs every
group. Until then:

.. code-block:: text

   PASS  lock         2 of 2        PASS  frozen       4 of 4
   PASS  design       14 of 14      PASS  exceptions   3 of 3
   PASS  size         2 of 2        PASS  clocks       13 of 13
   PASS  bench        18 of 18      PASS  constrained  19 of 19
   PASS  placement    3 of 3        PASS  sdc          23 of 23
   PASS  structure    6 of 6        PASS  rtl          7 of 7
   PASS  antenna      1 of 1        PASS  lvs          11 of 11
   PASS  grid         7 of 7        PASS  power        5 of 5
   PASS  crossings    7 of 7        PASS  ir           2 of 2
   PASS  equiv        6 of 6        PASS  slack        39 of 39
   PASS  parasitics   3 of 3        PASS  macros       11 of 11
   PASS  electrical   19 of 19      PASS  corners      12 of 12
   PASS  coverage     3 of 3

Its bench group ran the testbench before ``eco/31_outcome_forms.patch`` and
the header_reset scenes joined it (R24). The rtl group's note names 66 of
44,271 compare points that rest on 20,000 random cycles, the accumulator's
y-sum pipeline registers, as in R20.

.. table:: Worst paths of the sign-off's timing, R23 (ns)

   =====  ================  =======  ======  ==========================================================
   mode   corner            setup    hold    setup path; hold path
   =====  ================  =======  ======  ==========================================================
   func   slow_1p08V_125C   +0.344   +0.202  u_extractor.beat_foreground[1] to in_payload[24]; pix_data[56]
                                             to u_pixel_fifo.storage[56]
   func   typ_1p20V_25C     +3.201   +0.102  spot_ready to u_spot_fifo.data_reg[5]; pix_data[56]
   func   fast_1p32V_m40C   +3.681   +0.039  spot_ready to u_spot_fifo.read_gray[0]; pix_data[56]
   shift  slow_1p08V_125C   +24.426  +0.275  u_run_list.captured[54] to scan_out[5]; u_parser.shadow_threshold
   shift  typ_1p20V_25C     +25.375  +0.155  scan_out[5]; u_pixel_fifo.beat_data[56] to beat_data[50]
   shift  fast_1p32V_m40C   +25.910  +0.078  scan_out[5]; u_pixel_fifo.beat_data[56] to beat_data[50]
   =====  ================  =======  ======  ==========================================================

Not checked in this run: the DRC deck, gatesim, mutants, the goals and the
record group, which R26 runs. ``make eco-equivalence`` did not run here.
