R12 whole sign-off of the closing RTL from a clean checkout: SIGNOFF PASS
=========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in one command from a clean
checkout of commit e78d3a6, whose RTL is that of commit a722181: the fold
queue of 24 entries, the emitter's share of the moment macros, the synchronous
far-side clears of both FIFOs, the fold queue's head selected entry by entry,
and the shared tie cells. It built synthesis, floorplan, scan, grid,
placement, clock trees, routing, GDS and the views, then ran the whole
sign-off on 12 cores with ``--record`` and the project's own checks. The
command ended with status 0 after 132 minutes 23 seconds (the DRC deck 5,522 s
of it), and the own checks closed with ``checks: 21 passed, 0 failed``.

The checkout lay in a folder with no copy of the locked limits beside it, so
the sign-off's lock group found nothing to compare and was not applicable.
``signoff run --only lock`` on the same checkout, with the locked limits
beside it, then passed (2 of 2 items). Run R13 repeats the whole command with
the locked limits in place. The group lines below are the sign-off's, set in
two columns; the lock line gives its reason in other words.

.. code-block:: text

   N/A   lock         (no locked limits beside the checkout: nothing compared)
   PASS  design       14 of 14      PASS  exceptions   3 of 3
   PASS  size         2 of 2        PASS  clocks       13 of 13
   PASS  bench        15 of 15      PASS  constrained  19 of 19
   PASS  structure    6 of 6        PASS  sdc          23 of 23
   PASS  placement    3 of 3        PASS  power        5 of 5
   PASS  grid         7 of 7        PASS  rtl          7 of 7
   PASS  antenna      1 of 1        PASS  gatesim      18 of 18
   PASS  crossings    7 of 7        PASS  ir           2 of 2
   PASS  coverage     3 of 3        PASS  mutants      2 of 2
   PASS  parasitics   3 of 3        PASS  routing      6 of 6
   PASS  electrical   19 of 19      PASS  lvs          11 of 11
   PASS  corners      12 of 12      PASS  drc          3 of 3, 5522 s
   PASS  slack        39 of 39      PASS  goals        3 of 3
   PASS  macros       11 of 11      N/A   frozen, rebuilt, levels, faults, record
   PASS  equiv        6 of 6
   SIGNOFF PASS dace_spf: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: bench_link_stall_cycles=0 bench_flush_cycles=916 bench_overflow_link_stall_cycles=66
     bench_dense_link_stall_cycles=0 synth_cells=48218 die_area_um2=4.8589e+06 core_area_um2=4.664e+06
     cell_area_um2=1.1907e+06 wire_length_um=3.9513e+06 power_mw=36.422 period_ns=8.695
     setup_slack_ns=0.72327 hold_slack_ns=0.034667 timed_endpoints=52538 exceptions=28
     excepted_endpoints=6578 max_delays_ns=72.695

The goals group holds the die-area goal of the locked limits: 4,858,871 um2
(2,788.32 x 1,742.58 um) against at most 4,983,200 um2, with the link stall
figure at 0 and the longest flush at 916 of 1,100 core cycles.

.. table:: Main figures

   =========================================  ==============================================
   figure                                     value
   =========================================  ==============================================
   setup slack, sign-off                      +0.723 ns (func, slow)
   hold slack, sign-off                       +0.035 ns (func, fast)
   worst setup slack, func slow (flow)        +0.793 ns
   worst hold slack, func fast (flow)         +0.040 ns
   worst hold slack at an SRAM input, fast    +0.110 ns (flow)
   worst setup and hold slack, shift (flow)   +23.524 ns (slow), +0.073 ns (fast)
   power (workload, typical corner)           36.4 mW, 12.5 mW of it in the clocks
   static drop VDD, VSS                       0.073% (0.881 mV), 0.083% (0.997 mV)
   cells at synthesis, registers              48,218, 11,787
   outline, utilization                       2,788.32 x 1,742.58 um; 53.0% start, 55.1% final
   link stall cycles, longest flush           0 (workload, dense), 916 core cycles
   overflow run's link stall cycles           66, while pix_ready is low around its pix resets
   =========================================  ==============================================

Worst paths of each mode at each corner
---------------------------------------

Sign-off's slack check, one corner a session with its own extraction, and
what limits each path. The flow's final report, with the flow's extraction,
reads the same func endpoints at +0.793 ns (setup, slow) and +0.040 ns (hold,
fast, storage[240]). In shift its worst setup is scan_out[6] at +23.524 ns
(slow), an output that the constraints time by a maximum delay alone and
that the sign-off lists under its constrained check instead.

.. table:: Worst paths (sign-off)

   =====  ======  =====  =========  =======================================================  ===================================================
   mode   corner  check  slack ns   path                                                     what limits it
   =====  ======  =====  =========  =======================================================  ===================================================
   func   slow    setup  +0.723     u_extractor.beat_foreground[1] to in_payload[74]         the run extractor's partial-moment adder chain, 43
                                                                                             cells (7.22 ns of data at the flow's reading),
                                                                                             launched from the beat clock gate's leaf at 2.726
                                                                                             ns, the latest core register arrival, and caught
                                                                                             behind the segment gate 0.26 ns earlier
   func   slow    hold   +0.170     pix_data[45] to u_pixel_fifo.storage[240]                the pixel port's budget: the input is timed from
                                                                                             the reference register's clock arrival, and the
                                                                                             capturing entry gate's branch arrives 0.2 ns later
   func   typ     setup  +3.204     spot_ready to u_spot_fifo.data_reg[5]                    the spot port's input budget of 3.2 ns
   func   typ     hold   +0.087     pix_data[45] to u_pixel_fifo.storage[240]                as at slow
   func   fast    setup  +3.689     spot_ready to u_spot_fifo.read_gray[0]                   the spot port's input budget
   func   fast    hold   +0.035     pix_data[45] to u_pixel_fifo.storage[175]                as at slow; at the fast corner one input buffer
                                                                                             is all the delay between port and storage
   shift  slow    setup  +23.872    u_run_list.captured[54] to scan_out[5]                   the 12 ns scan output budget of the 40 ns period
   shift  slow    hold   +0.269     u_pixel_fifo.beat_data[56] to beat_data[50] (scan in)    shift neighbours in the pix tree
   shift  fast    setup  +25.781    scan_in[5] to u_accumulator.write_sum_frame[23]          the 12 ns scan input budget
   shift  fast    hold   +0.066     u_accumulator.hold_b_age[3] to hold_b_bits[1] (scan in)  shift neighbours on two gated branches of the core
                                                                                             tree
   =====  ======  =====  =========  =======================================================  ===================================================

The other checks' worst items: recovery +2.122 ns (func, slow: the core
reset synchronizer to the label pool's drop counters), removal +0.302 ns
(func, fast: the pixel FIFO's read-side reset synchronizer to the clear
request synchronizer), output hold +0.175 ns (func, fast: spot_data[6]), and
minimum pulse width +3.676 ns (func, slow).

Setup is limited by logic depth in the run extractor, not by a wire: the 39
data cells of the path lie in a box of 167 x 110 um between its start flop at
(766.6, 1341.9) and its end flop at (953.8, 1281.4) um, in the north-west
quarter of the core. Hold is limited by the pixel port's budget and by shift
neighbours; the flow repairs hold with a margin of 0.03 ns (0.10 ns at the
SRAM inputs), and left +0.040 ns at the fast corner, which the sign-off reads
as +0.035 ns with its own extraction.

Layout picture and congestion map
---------------------------------

.. image:: ../doc/images/dace_spf.png

The routed layout: run-list banks along the north and south edges, the
parent-table copies and two moment macros in the centre, the pixel port on
the west and the spot port on the east, the core clock and reset pins in
the gap between u_runs_a1 and u_moment0 on the north edge, and the test pins
on the south edge.

.. image:: ../doc/images/r12_congestion.png

``make congestion-map`` on this run's clock-tree layout (the picture
reduced to 900 pixels wide and 64 colours for the repository), with the route
stage's capacity adjustments: global routing ended with no overflow on any
layer, at usages of 10.2% (Metal1), 29.8% (Metal2), 24.7% (Metal3), 3.1%
(Metal4) and 2.8% (Metal5) of the adjusted capacity. The hottest areas lie
north-east above the moment stack, where the accumulator's logic meets the
moment macros' pins, along the east edge of u_moment2 and u_moment3, and in
the logic south-west and south of the centre stacks. None
reached overflow, and the detailed router ended with no violation.

Clocks, hold buffers and utilization (own checks)
-------------------------------------------------

.. code-block:: text

   clock     corner sinks      count      min      max     mean     skew
   core_clk  slow   registers  10630    2.507    2.726    2.613    0.219
   core_clk  slow   macros        12    2.240    2.352    2.307    0.112
   core_clk  fast   registers  10630    1.081    1.175    1.130    0.094
   core_clk  fast   macros        12    0.963    1.026    0.995    0.063
   pix_clk   slow   registers   1069    1.954    2.000    1.983    0.047
   pix_clk   fast   registers   1069    0.820    0.848    0.840    0.028
   tx_clk    slow   registers     88    1.932    1.936    1.934    0.005
   tx_clk    fast   registers     88    0.819    0.821    0.820    0.002
   fast-to-slow latency ratios agree within 2.0%
   every window, skew and ratio check passed

Skew among the core registers and the macros' clock pins at the slow corner
is 2.726 - 2.240 = 0.486 ns, within the 0.6 ns of core_clk.

.. table:: Hold buffers by cause and corner (hold report)

   ==========================  ===============  ===============  ===============
   cause                       in the layout    needed at slow   needed at fast
   ==========================  ===============  ===============  ===============
   domain boundaries and scan  140, 0.13%       4, 0.01%         6, 0.01%
   macro pins                  428, 0.47%       160, 0.22%       167, 0.23%
   ordinary paths              79, 0.05%        0                0
   total                       647, 0.65%       164, 0.22%       173, 0.24%
   ==========================  ===============  ===============  ===============

Shares are of the standard-cell area (1,190,707 um2). A buffer is needed at a
corner when the worst hold path through it, in either mode, would miss there
without its delay; the other 468 (0.40%) are margin that the repair added.

.. code-block:: text

   start     0.530  standard cells 1094210 um2, macros 1377782 um2, core 4663961 um2, 2_scan.odb
   final     0.551  standard cells 1190707 um2, macros 1377782 um2, core 4663961 um2, final.def

The other own checks on the same build:

.. code-block:: text

   SCAN PASS: 8 chains, 3608 shifts at 40 ns
   XPROP PASS: 12 words taken, no unknown control output
   wells: PASS tables nwell, nbulay ran on final.gds with the macros' own layout, no marker
   saturation run: BENCH PASS, 17 of 17 flushes, longest flush 537 core cycles
   fold saturation run: BENCH PASS, 17 of 17 flushes, longest flush 543 core cycles
   handoff: PASS func slow: 308 port slacks agree within 5 ps (largest difference 0.1 ps)
   handoff: PASS func fast: 308 port slacks agree within 5 ps (largest difference 0.2 ps)
   handoff: PASS shift slow: 312 port slacks agree within 5 ps (largest difference 0.5 ps)
   handoff: PASS shift fast: 312 port slacks agree within 5 ps (largest difference 1.3 ps)
   abstract: PASS dace_spf.lef against final.def
   models: PASS dace_spf_func_slow.lib: 1056 port checks of func timed on four instances
   models: PASS dace_spf_func_fast.lib: 1056 port checks of func timed on four instances
   models: PASS dace_spf_shift_slow.lib: 128 port checks of shift timed on four instances
   models: PASS dace_spf_shift_fast.lib: 128 port checks of shift timed on four instances
   checks: 21 passed, 0 failed

Each of these checks also ran its failing case in the same command and
refused it, as it must (the cut and swapped scan chains, the flop out of
reset, the stock clock tree, the overrun of hold buffers, the abutted macro
stack, the unflagged saturated records, the edited port budgets and the
missing parasitics, the edited abstract, the func model timed in shift).

Mutants
-------

The mutant group drew a new set from the changed RTL and passed. Its four
survivors are the same four changes as in R07 and R08, numbered 1, 14, 15
and 25; the record of mutant survivors gives each with the reason no port
can show it.

Not run or not judged here: flat timing across a hierarchy, which does not
apply to one level; the chip top's share of the drop, since the block is fed
over all its TopMetal1 pins; the kit's density rules, which this
configuration does not turn on, since fill is the chip's; the inside of the
SRAM macros in the DRC and LVS, which read them as black boxes. The DRC's
well part lists 516 NW.b1 markers inside u_moment2 and u_moment3, which it
does not count, as in R06 to R08; ``make wells`` checks the well rules with
the macros' own layout and finds none.
