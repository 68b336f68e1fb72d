Beyond-bounds case: the listed misses of signoff/pending as bench scenes
========================================================================

The figures of the pending rows union_burst_stalls and last_row_flush were
measured during the design review with stimuli outside the testbench. Commit
fe6b620 adds them as scenes of one testbench case, ``beyond``, generated with
its expected records by ``python3 tests/gen_cases.py`` from the reference
model, and the target ``make beyond-bounds-run`` that runs it on the RTL. Each
scene is held to the requirement: its window to no link stall cycle, its
flush to the 1,100-cycle bound. The patterns miss, so the run fails; it is a
listed miss and not one of the own checks or of the bench's runs in the
sign-off.

The run at commit fe6b620 (40 s on one core) checked 18 of 18 flushes
record for record and printed:

.. code-block:: text

   ERROR at 1054528 ns: 76 link stall cycles where at most 0 are allowed
   ERROR at 1579696 ns: 53 link stall cycles where at most 0 are allowed
   flush of frame 9 took 975 core cycles, bound 1100
   ERROR at 2890720 ns: 14 link stall cycles where at most 0 are allowed
   flush of frame 13 took 1112 core cycles, bound 1100
   ERROR at 3424700 ns: the flush of frame 13 takes 1112 core cycles, more than 1100
   flush of frame 17 took 1256 core cycles, bound 1100
   ERROR at 4474596 ns: the flush of frame 17 takes 1256 core cycles, more than 1100
   beyond-bounds-run: listed miss, 3 windows with link stall, 2 flushes over the bound (signoff/pending: union_burst_stalls, last_row_flush)

.. list-table:: Scenes and figures
   :header-rows: 1

   * - scene (frames)
     - bound
     - commit fe6b620
     - review figure
   * - bar over 24 runs ending a frame, 24 runs in the next row 0 (2 to 4)
     - 4 runs
     - 76 stall cycles
     - 76
   * - three zones of 14 runs a row over 36 rows (5, 6)
     - 13 runs
     - 53 stall cycles
     - 48
   * - ten pairs of 24 runs beside a flush of 250 records (8 to 11)
     - 18 runs
     - 14 stall cycles, flush 975
     - 10
   * - 250 records behind a bar in row 255 over 24 runs of row 254 (12 to 14)
     - 4 runs in the last row
     - flush 1,112
     - 1,111
   * - 250 records behind a run in row 255 uniting 24 roots of row 254 and 24 of the previous frame's row 255 (15 to 18)
     - 4 runs in the last row
     - flush 1,256
     - 1,254

The review's stimuli are not kept and recorded neither the zones' row count
nor the number of pairs; the scenes here take the most that the 512 labels
hold without a pool drop (36 rows of zones, ten pairs beside the 250 records,
with the case generator refusing a pattern whose label allocation would
depend on when the previous flush frees labels). The pending rows now carry
these figures.

The run's decision was seen to fail the other way: with the first spot word of
the expected records changed, the same run ended ``beyond-bounds-run:
unexpected failure``, so a wrong record is not taken for the listed miss.
