R16 buffering candidates for the remaining stalls
=================================================

After run R15 two stalls of the beyond-bounds scenes remain on the release
1.1 RTL: the ten pairs of 24 runs beside a 250-record flush (15 pix cycles,
design review finding CR-3) and the bar over 24 runs ending a frame with 24
runs in row 0 (1 pix cycle). Both come from a backlog of work ahead of the
accumulator that is larger than the 29 core cycles that the 16-beat input
FIFO absorbs: the emitter's reads cost each accumulation two cycles, and the
bar's unions and the frame events hold the resolver before row 0. Three
candidates that add buffering were written as patches on top of the change
(commit 7498a81) and measured on the RTL in the simulator and in Verilator,
with synthesis at the 1.0 settings. No layout was made, and the candidates
are not in eco/.

.. table:: Candidates against the change alone

   ==================================================  ========  ===========  ============  =============
   figure                                              R15       input FIFO   extractor     operation
                                                                 32 beats     queue 18      queue 18
   ==================================================  ========  ===========  ============  =============
   pairs beside the flush, stall (pix cycles)          15        0            0             not recorded
   three zones of 14 runs, stall                       0         0            0             not recorded
   bar over 24 runs ending a frame, stall              1         0            0             1
   flush beside the pairs (core cycles)                988       990          990           1,020
   last-row flushes                                    973,      973,         973,          not recorded
                                                       1,044     1,044        1,044
   47-fold run with 24 runs in row 0, stall            39        23           23            39
   frozen beyond-bounds case                           fails     passes       passes        fails
   cells (synthesis, macros in)                        51,212    53,235       54,314        61,510
   registers                                           12,805    13,854       14,336        14,435
   new registers by clock                              n/a       1,044 pix,   1,531 core    1,630 core
                                                                 5 core
   ==================================================  ========  ===========  ============  =============

Every 1.0 case and the three bench runs of the release passed with each
candidate, and the cases with a wrong saturation flag still failed. The
workload, dense and overflow figures stayed as in R15 (0, 916; 0, 974 and
952; 66).

The operation queue after the resolver cannot take up the time the resolver
itself is held, so the bar ending a frame still stalls, and it costs the
most. The input FIFO of 32 beats and an extractor output queue of 18 entries
both remove both stalls. The FIFO costs fewer cells, but it doubles the
pix_clk sinks (about 1,074 to 2,119) with 16 more clock gates, and its Gray
pointer chain loses 0.44 ns in synthesis (+0.12 to -0.32 ns, ideal clocks).
The extractor queue stays in core_clk, but its entries' inputs fall from
-0.79 to -1.47 ns in synthesis, near the block's worst path at that stage,
and runs two columns apart use its entries twice as fast as FIFO beats.
Neither removes the stall of the 47-fold run, which needs about 100 cycles of
buffering (a 64-beat FIFO).

Decision: the input FIFO of 32 beats is the candidate for the second attempt,
to be specified and reviewed like the change before it goes into eco/. Its
layout cost on the pix_clk tree is the open question. The figures come from
simulation and synthesis alone; timing at placement, mutants and coverage of
the candidates were not run.
