R14 release 1.0: whole sign-off from a clean checkout, SIGNOFF PASS
=====================================================================

Release 1.0 is commit c51632c. Its only change after run R13's
commit f04d409 that the flow or the sign-off reads is the bench's dense case
(frames 12 to 15: 250 records behind a bar over four runs in row 255, review
finding FR-4); the rest are records and documents. R14 ran ``make signoff
SIGNOFF_FLAGS=--record`` in one command from a clean checkout of c51632c in a
folder with the locked limits beside it. The command built synthesis to GDS
and the views, ran the whole sign-off on 12 cores and then the project's own
checks, and ended with status 0 after 132 minutes 45 seconds (the DRC deck
5,787 s of it). The own checks closed with ``checks: 21 passed, 0 failed``.
``make views`` in the same build then ended at once with status 0 (2.5 s),
every view up to date.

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
   PASS  equiv        6 of 6        PASS  drc          3 of 3, 5787 s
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

Not applicable, as the sign-off gives it: nothing is frozen or rebuilt by the
configuration, no macro is a hardened block (levels), no fault is listed, and
``--record`` writes the figures without comparing them (record).

Same layout as R12 and R13
--------------------------

The synthesis netlist, final DEF, routed netlist and SPEF, and every view but
the GDS (abstract, timing models of func and shift at both corners, hand-off
constraints of both modes, netlist, SPEF, scan chain view) are byte for byte
R13's; KLayout's layout comparison finds the GDS identical to R13's (the files
differ in their dates). ``--record`` wrote ``runs/signoff.csv`` byte for byte
as R13 did. The reading of the worst paths, the layout picture and the
global-route congestion map of R12's record therefore hold for the release.
The own checks printed R13's lines one for one; only the order in which two
timer sessions of the hand-off check printed their first lines differed.

Bench
-----

The bench group ran the nine runs, the dense case with its last-row scene for
the first time in a whole sign-off: its flushes of 250 records took 971
cycles (beside dense unions, frame 10) and 972 cycles (behind the bar in row
255, frame 14) against the 1,100-cycle bound, with 0 link stall cycles, 15 of
15 flushes checked. The mutant group drew the same four survivors as R12 and
R13 (numbered 1, 14, 15 and 25; the record of mutant survivors gives each
with the reason no port can show it); one caught mutant was first caught by a
different run than in R13.

Hold buffers by cause and corner
--------------------------------

From the own checks' hold-buffer report on R14's layout (shares of the
standard-cell area). A buffer is needed at a corner when the worst hold path
through it, in either mode, would miss there without its delay.

.. table:: Hold buffers of R14

   ===========================  ==============  ==============  ==============
   cause                        in the layout   needed at slow  needed at fast
   ===========================  ==============  ==============  ==============
   domain boundaries and scan   140, 0.13%      4, 0.01%        6, 0.01%
   macro pins                   428, 0.47%      160, 0.22%      167, 0.23%
   ordinary paths               79, 0.05%       0               0
   total                        647, 0.65%      164, 0.22%      173, 0.24%
   ===========================  ==============  ==============  ==============

Not run or not judged
---------------------

As in R12 and R13: flat timing across a hierarchy, which does not apply to
one level; the chip top's share of the drop, since the block is fed over all
its TopMetal1 pins with ideal supplies; the kit's density rules, which this
configuration does not turn on, since fill is the chip's; the inside of the
SRAM macros in the DRC and LVS, which read them as black boxes (the DRC's
well part lists 516 NW.b1 markers inside u_moment2 and u_moment3, which it
does not count; ``make wells`` checks the well rules with the macros' own
layout and finds none); glitch power; reset-domain crossings, which the
crossing check does not judge. The equivalence check proved all but 66 of
38,067 compare points, which rest on 20,000 random cycles (the accumulator's
y-sum pipeline registers), and compares with scan_en at 0, leaving out
scan_out. The release carries the open items of ``signoff/pending``
(union_burst_stalls, insertion_fast_corner, last_row_flush); the
beyond-bounds case, added after the release, reproduces the figures of the
first and last (make beyond-bounds-run, a listed miss).
