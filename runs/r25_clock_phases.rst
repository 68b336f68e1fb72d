R25 listed misses and the pair bound over clock phases
======================================================

The bench figures of the listed misses were measured at the one clock phase
that the testbench draws (core_clk starting 1.3 ns after time 0, pix_clk
rising at 16n + 8 ns and tx_clk at 8n ns). R25 ran the same scenes at 24
further phases, drawn from seed 25, on the RTL of release 1.0 (frozen rtl/
and tb/) and of release 1.2 (the copy that ``make eco-sources`` patches with
every patch in eco/, 12_header_taken.patch included). Every run used the
scripts and cases of commit 4cba39d on the sources of commit 287d540, that
is without ``eco/31_outcome_forms.patch``, which only adds the choice of
forms to the testbench (R24), in the simulator, one run at a time, with the
testbench's clock periods and spot_ready high. No layout or netlist was run.
The testbench's core_clk runs at 8.696 ns, since each half period of the
nominal 8.695 ns is rounded to 1 ps, and the phase copy kept that; R27 reran
these scenes at 8.695 ns and with tx_clk at any phase.

``make clock-phases`` runs one case on one release's RTL at PHASE_COUNT
phases. It copies the testbench into the build folder with the start of
core_clk and a shift of tx_clk taken from plusargs, and phase 0 is the
testbench's own. ``scripts/clock_phases.py`` draws the phases and reads
every stall window and bounded flush of each run. The commands were

.. code-block:: text

   make SIMULATOR_THREADS=1 clock-phases PHASE_RELEASE=1.0 PHASE_CASE=beyond PHASE_COUNT=24
   make SIMULATOR_THREADS=1 clock-phases PHASE_RELEASE=1.2 PHASE_CASE=beyond_burst PHASE_COUNT=24

and the same for the cases pair_bound, bar_flush_row_0, fold_run_flush,
fold_run_row_0, fold_run_row_0_flush, fold_run_series_end, beyond_last_row
and dense, with PHASE_SEED left at 25. The new cases were added at commit
e1eacfb, one window each, since neither testbench prints a window that stays
within its limit unless goals are set and release 1.0's refuses goals. At
phase 0 the beyond case printed 76, 53 and 14 stall cycles and flushes of
975, 1,112 and 1,256, as ``make beyond-bounds-run`` did with the testbench
itself on the same commit, and as the documents give.

Phases
------

core_clk starts anywhere in its period, so its phase against pix_clk and
tx_clk covers the whole period. tx_clk moves against pix_clk by at most
1.5 ns. The testbench moves its resets 2 ns after a pix edge and samples at
falling edges, and a larger shift would put such a move between a tx
falling edge and the rising edge it samples for. The resets and phases
cases passed with tx_clk shifted by +1.5 and -1.5 ns (core_clk from 5.1 ns,
single runs of the phase copy), and also at +3.0 ns, outside that rule.
pix_clk, which times the stimulus and the resets, keeps its times.

.. code-block:: text

   phase  core start  tx shift     phase  core start  tx shift
   0      1.300       +0.000       13     5.530       -1.205
   1      3.278       +1.280       14     5.067       -0.257
   2      7.334       -0.858       15     1.647       -1.017
   3      7.580       +0.409       16     4.006       -1.289
   4      0.369       +1.359       17     4.896       +0.045
   5      2.223       -0.582       18     1.105       +1.125
   6      3.687       +0.266       19     0.352       -0.984
   7      1.082       +0.560       20     7.105       -0.838
   8      7.236       +0.037       21     3.689       +0.179
   9      6.908       +0.375       22     3.787       -0.018
   10     7.172       -0.957       23     4.389       -0.052
   11     3.119       -0.092       24     0.501       +0.949
   12     0.904       +1.419

Release 1.0
-----------

Stalls are in pix cycles and flushes in core cycles. The phase of the
largest is the first phase that reached it, with the number of phases that
did.

.. table:: Release 1.0 over 25 phases

   ===========================================  ============  =========  ========  ========  ===============
   scene (case, frames)                         documents     phase 0    smallest  largest   largest at
   ===========================================  ============  =========  ========  ========  ===============
   three zones of 14 runs over 36 rows, stall   53            53         49        59        15 (1 of 25)
   (beyond, 5 to 6)
   ten pairs of 24 runs beside a 250-record     14            14         14        14        all 25
   flush, stall (beyond, 10 to 11)
   flush of that scene (beyond, frame 9)        975           975        975       976       4 (2 of 25)
   bar over 24 runs ending a frame, 24 runs     76            76         76        76        all 25
   in row 0, stall (beyond, 2 to 4)
   250 records behind a bar in row 255 over     1,112         1,112      1,111     1,112     0 (20 of 25)
   24 runs, flush (beyond, frame 13)
   250 records behind the 47-fold run, flush    1,256         1,256      1,255     1,256     0 (19 of 25)
   (beyond, frame 17)
   the same, flush (fold_run_flush, frame 17)   1,256         1,256      1,255     1,256     0 (17 of 25)
   the same, stall with the empty frame after   none          0          0         0         all 25
   it (fold_run_flush, 17 to 18)
   pair bound, k = 24, p = 4, stall             0             0          0         5         1 (6 of 25)
   (pair_bound, 1 to 4)
   bar over 4 runs ending a frame beside a      none (0       6          5         6         0 (14 of 25)
   250-record flush, 24 runs in row 0, stall    without the
   (bar_flush_row_0, 2 to 3)                    flush)
   flush of that scene (bar_flush_row_0,        972 (row 0    976        975       976       0 (5 of 25)
   frame 2)                                     empty, R14)
   ===========================================  ============  =========  ========  ========  ===============

The pair bound misses at 19 of the 25 phases. The stall depends on where
core_clk starts and not on tx_clk: phase 1's core_clk start with tx_clk
unshifted gave 5, and the testbench's start with phase 1's tx shift gave 0.
It is 0 for a
start between 0.90 and 2.22 ns, which holds the testbench's 1.3 ns, 1 near
0.4 ns, 2 from 6.9 to 7.6 ns, 3 to 4 from 4.4 to 5.5 ns and 5 from 3.1 to
4.0 ns. A variant of the case whose window closed before the header of frame
3, run once at phase 1 and not kept, held all 5 cycles, so the stall lies in
the frame of pairs. The bench's dense run, whose first window is the same
pattern, fails on release 1.0 at the same 19 phases with the same counts and
passes at the other 6. Phase 1 ended

.. code-block:: text

   ERROR at 791232 ns: 5 link stall cycles where at most 0 are allowed
   245778 beats sent, 15 of 15 flushes and 0 of 0 pieces checked, 5 link stall cycles, at 3952168 ns
   BENCH FAIL

Its other three windows (three zones of 13 runs, the bar over four runs
ending a frame, 14 pairs of 18 runs beside a 250-record flush) saw no stall
at any phase, and its flushes took 967 to 971 and 972 cycles.

The bar over four runs ending a frame, inside the frame boundary bound,
stalls 5 or 6 pix cycles at every phase once a 250-record flush runs beside
it, the figure that the design review's model gives for such a row 0 beside
a flush (finding CR-2, stated for release 1.1). The 47-fold run with the
empty frame 18 of the beyond case does not stall, since an empty row 0 sends
no runs to the held resolver.

Release 1.2
-----------

.. table:: Release 1.2 over 25 phases

   ===========================================  ============  =========  ========  ========  ===============
   scene (case, frames)                         documents     phase 0    smallest  largest   largest at
   ===========================================  ============  =========  ========  ========  ===============
   47-fold run in row 255, 24 runs in row 0,    23 (R16)      23         23        23        all 25
   stall (fold_run_row_0, 2 to 3)
   the same beside a 250-record flush, stall    about 43      29         28        29        0 (19 of 25)
   (fold_run_row_0_flush, 2 to 3)               (model)
   the same, flush with the series going on     1,044 (row 0  1,047      1,046     1,047     0 (5 of 25)
   (fold_run_row_0_flush, frame 2)              empty)
   the same before a series end, flush          about 1,116   1,125      1,124     1,125     0 (20 of 25)
   (fold_run_series_end, frame 2)               (model)
   its stall, to 16 rows of the next series     none          68         68        68        all 25
   (fold_run_series_end, 2 to 10)
   pairs beside the flush, stall                0             0          0         0         all 25
   (beyond_burst, 3)
   three zones of 14 runs, stall                0             0          0         0         all 25
   (beyond_burst, 10)
   flush beside the pairs (beyond_burst,        990 (R21)     990        981       993       18 (1 of 25)
   frame 2)
   bar over 24 runs ending a frame, stall       0             0          0         0         all 25
   (beyond_last_row, 20 to 21)
   29-fold run beside the flush, stall          0             0          0         0         all 25
   (beyond_last_row, 31 to 32)
   flush behind the bar over 24 runs in row     973 (R16)     973        972       973       0 (5 of 25)
   255 (beyond_last_row, frame 2)
   flush behind the 47-fold run                 1,044         1,044      1,043     1,044     0 (20 of 25)
   (beyond_last_row, frame 11)
   flush beside the 29-fold run                 none          993        992       993       0 (18 of 25)
   (beyond_last_row, frame 31)
   ===========================================  ============  =========  ========  ========  ===============

The beyond_burst and beyond_last_row windows saw no stall at any phase, and
their largest bounded flush stayed 1,044 cycles. With 24 runs in row 0 of
the next frame the 47-fold run's flush takes 1,047. The 47-fold run stalls
23 pix cycles on the released RTL at every phase, as R16 measured on the
FIFO candidate, and 28 or 29 beside the flush, below the review model's 43.
Before a series end its flush takes 1,125 cycles, 9 more than the model, and
the next series' first rows stall 68 pix cycles. On release 1.2 the dense
run passed at all 25 phases.

Each case was also run on the other release. On release 1.0 the 47-fold
run with 24 runs in row 0 stalls 154 or 155 pix cycles, 160 beside the
flush (flush 1,259 to 1,260), and 159 before a series end (flush 1,262 to
1,263). On release 1.2 the pair bound and the bar over four runs beside the
flush saw no stall (flush 956 to 957), and fold_run_flush gave no stall and
a flush of 1,043 to 1,045 cycles.

Checks of the reading
---------------------

``make clock-phases-fails PHASE_COUNT=24`` edits phase 0's log of the beyond
case on release 1.0 four ways, and the summary refused each:

.. code-block:: text

   the summary refused the unreadable log, as it must
   the summary refused the unended log, as it must
   the summary refused the flush_missing log, as it must
   the summary refused the stall_missing log, as it must

with the reasons

.. code-block:: text

   phase_0.log:8: cannot read 'flush of frame 9 took 975 cycles, bound 1100'
   phase_0.log: the run did not end
   phase_0.log: bounded flushes of frames [13, 17], the case has [9, 13, 17]
   phase_0.log: 2 stall lines for 3 windows cannot be placed

The dense logs of release 1.0 were refused the same way ("1 stall lines for
4 windows cannot be placed"), and their figures above come from the logs'
error lines, placed by time.

What was not varied
-------------------

The periods stayed nominal. The simulator rounds each delay to the
testbench's precision of 1 ps, so core_clk's half period of 4.3475 ns runs as 4.348 ns and its period as
8.696 ns, while the flush count divides by 8.695 ns. pix_clk kept its times,
so the phase of the stimulus against pix_clk is fixed, and tx_clk moved only
within 1.5 ns of pix_clk. spot_ready stayed high. The runs were on the RTL
only, in one simulator. Other cases of the bench were not run over phases.
