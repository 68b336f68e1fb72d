R15 release 1.1 RTL on the bench
================================

The release 1.1 change (specification, section "Change for release 1.1",
reviewed as findings CR-1 to CR-5) was written as the patch
eco/10_fold_frame_end.patch (commit 4c18175) and run on a patched copy of
the frozen sources with the testbench patched by eco/20_bench_figures.patch
and eco/30_piece_order.patch (commit 8649c57), in the simulator and in
Verilator, with the same figures in both. The figures below are the
sign-off's bench group alone on that copy (``signoff run
signoff/dace_spf_eco.toml --only design,bench`` in a clone of 8649c57 with
the patched sources in place), where they differ from the simulator runs by
at most one stall cycle. Synthesis of the copy used the 1.0 settings. No
layout was made in this run.

Results
-------

Every 1.0 case passed on the patched RTL (workload, labels, overflow, dense,
config, series with seed 3, resets, phases, scan, saturation and
saturation_fold), and the two cases with a wrong saturation flag still
failed, as they must. The bench group passed, 18 of 18 items, with all
twelve runs ending BENCH PASS in 49 s together on a loaded machine (34 s
when quiet, a note past 40 s). Its goal figures were
bench_max_beyond_stall_cycles 15 and bench_max_beyond_flush_cycles 1,044.

.. table:: Beyond-bounds scenes, release 1.0 against the change

   =====================================================  =========  ==========
   scene (run)                                            1.0        1.1 change
   =====================================================  =========  ==========
   bar over 24 runs ending a frame (beyond_last_row)      76 stall   1 stall
   three zones of 14 runs, 36 rows (beyond_burst)         56 stall   0 stall
   ten pairs of 24 runs beside a 250-record flush         15 stall   15 stall
   (beyond_burst)
   flush of that scene                                    975        988
   250 records behind a bar over 24 runs in row 255       1,112      973
   (beyond_last_row)
   250 records behind the 47-fold run (beyond_last_row)   1,256      1,044
   workload run, stall and longest flush                  0, 916     0, 916
   dense run, flushes                                     972        974, 952
   overflow run, stall                                    66         66
   =====================================================  =========  ==========

Both flush goals are met, and the three-zone pattern no longer stalls. Two
stalls remain. The pairs beside the flush stall as the design review
expected (finding CR-3), since the emitter's reads cost each accumulation
two cycles and the change does not touch accumulations. The bar ending a
frame stalls one pix cycle: its 25 union cycles and about 6 cycles of row
end, frame end and frame start come before row 0, whose one-pixel runs
arrive one every 1.84 cycles against accumulations at two, so the input
FIFO's 29 cycles are exceeded by about one pix cycle. The frozen
beyond-bounds case, run with the frozen testbench, now ends with the lines
"1 link stall cycles where at most 0 are allowed" and "12 link stall cycles
where at most 0 are allowed", every flush within the bound.

Synthesis
---------

.. table:: Synthesis with the 1.0 settings

   ==========================  ==========  ==========
   figure                      1.0         1.1 change
   ==========================  ==========  ==========
   cells, with the macros      48,228      51,212
   registers                   11,787      12,805
   area (um2, macros in)       2,290,759   2,362,020
   ==========================  ==========  ==========

Every path through the new logic had positive slack in synthesis (ideal
clocks, no placement): 0.720 ns into the piece counts, 0.859 ns into the held
flags, 1.302 ns from the new resolver registers and 2.313 ns from the new
offer logic to the macro address. The unchanged forward_hit to write_main
path read -0.108 ns (1.0 in the same run: -0.400 ns).

A unit comparison outside the repository ran the 1.0 and the changed
accumulator on the same random operation streams with random back-pressure
and emitter reads (24 seeds, 212,381 pieces) and found every piece, frame-end
count and final record equal. It is not kept, and it is not a project check.

What was not run
----------------

No layout, timing at placement or sign-off of the change was made here; the
ECO on the 1.0 layout follows. Mutants and coverage of the patched RTL were
not run.
