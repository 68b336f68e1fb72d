R10 union bursts at the link
============================

Three attempts at the open item union_burst_stalls, judged on the RTL by the
testbench in the simulator and by the sign-off's bench, coverage and mutant
groups alone, with synthesis and the floorplan for the area. Figures without
another name come from those runs at the commit of each attempt. Link stall
cycles are counted in pix cycles, as the testbench counts them.

Cause
-----

A bar that unites k separate runs of the row above issues k - 1 folds in k - 1
cycles. They shared the resolver's two-entry operation queue with the
accumulations, so the resolver waited about five cycles a fold before it took
the next run, and the 16-beat input FIFO (29 core cycles) filled when runs
followed. The overflow run stalled the link 146 cycles at commit 021f55f, 92
of them from folds (frame 1 rows 11 and 12, and the 18 bands of U shapes in
frame 2) and 54 while pix_ready was low around its three pix resets. The
specification's earlier figure of 95 counted only the fold stalls of an older
testbench.

Attempts
--------

Attempt 1 put each fold as a label pair into a fold queue of its own, 24
entries of 18 bits, offered to the accumulator only while no accumulation
waits and no run is about to be resolved, with the frame end behind the last
fold. It removed every fold stall of the overflow run and held the pattern of
21 pairs of 24 runs at 0, but the die grew to 2,842.56 x 1,765.26 um, 1.34%
over the outline goal.

Attempt 2 (commit 59c0767) shortened the fold to read record a in the cycle
after record b, loaded the accumulator's compute stage straight from the
resolver's queue, dropped the pad bits of the record registers and gated the
clocks of the wide registers, and set the depth to 20 to meet the outline
goal. Bars over 22 runs were then free of stalls, and bars over 24 runs
stalled 62 cycles.

Attempt 3 (commit 6b6f4fc) set the depth back to 24, paid for by the core
area that shared tie cells recover (R09), so that a bar over RUNS_PER_ROW
runs four columns apart is inside the bound. The design review of the change
(findings FR-1 to FR-6) then showed that the pair pattern is not the densest,
that a bar ending a frame holds the next frame's start, and that a flush of
250 records beside dense folds missed its bound (1,152 cycles). Commit d518b53
gave a waiting emitter read about one macro cycle in four (975 cycles) and
measured the bounds on the RTL. Back-to-back folds issue every six cycles, not
three, because a fold holds both of its piece places until its merge cycle.

.. table:: Attempts

   ==========================================  ============  ============  ============  ============
   figure                                      021f55f       attempt 1     attempt 2     attempt 3
   ==========================================  ============  ============  ============  ============
   overflow run, stall cycles                  146           54            54            54
   pairs of 24 runs, 21 pairs                  731           0             62            0
   pairs of 22 runs, 23 pairs                  721           0             0             0
   three zones, 13 runs a row                  n/a           n/a           n/a           0
   three zones, 14 runs a row                  n/a           n/a           n/a           48
   bar over 4 runs ending a frame              n/a           n/a           n/a           0
   bar over 24 runs ending a frame             n/a           n/a           n/a           76
   longest workload flush, cycles              911           911           911           911
   synthesis area (um2, macros included)       2,290,188     2,317,486     2,285,201     2,291,775
   die at the floorplan (um2)                  4,983,117     5,050,132     4,982,270     see R12
   ==========================================  ============  ============  ============  ============

The three-zone and frame-boundary figures were measured only on attempt 3,
with private stimuli in the simulator. Attempt 3's area is with the emitter
share. Its die, with the shared tie cells and the reset changes, is in R12.

What is left
------------

Inside the measured bounds (pairs of 24 runs, three zones of 13 runs a row, a
bar over at most 4 runs ending a frame, pairs of 18 runs beside a flush of
250 records) the link sees no backpressure, and the testbench's ``dense`` run
holds these patterns to 0 stall cycles. Beyond them the resolver waits up to
six cycles a fold of one bar, pix_ready falls for that time, and every record
stays exact. The limit is the six-cycle spacing of back-to-back folds, set by
the piece places that a fold holds until its merge. Releasing them early when
record b needs no cut would bring the spacing to three cycles, and was not
tried, since the three attempts were spent. The item stays in
signoff/pending with these figures.
