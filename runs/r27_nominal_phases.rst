R27 clock phases at the nominal core_clk period and any tx_clk phase
=====================================================================

R27 measured the listed misses at the nominal clock periods, with tx_clk at
any phase against pix_clk, and found five of release 1.0's figures exceeded:
the pairs at k = 24 stall up to 8 pix cycles where R25 gave 5, ten pairs
beside a 250-record flush 15 where it gave 14 (flush 980, not 976), and
with 24 runs in row 0 of the next frame the flushes behind the bar in row
255 and the 47-fold run take 1,116 and 1,260 cycles against the 1,112 and
1,256 given for an empty row 0. Every run used the scripts and cases of
commit 06d1ef6 on the RTL of release 1.0 (frozen rtl/) and of release 1.2
(the patched copy with every patch in eco/), in the simulator, with
spot_ready high and each case's configuration (threshold 1,000). No layout
or netlist was run.

Cause
-----

The testbench toggles core_clk every ``core_period / 2.0``, 4.3475 ns, and
the simulator rounds each delay to the 1 ps precision, so core_clk runs at
8.696 ns. A probe of 100,000 edges showed it:

.. code-block:: text

   edge 1 at 5.6480
   edge 1001 at 8701.6480
   edge 100001 at 869605.6480

Against pix_clk the core phase then drifts 1 ps a cycle, about 30 ns over a
frame, so the relation of the clocks at each event of a scene differs from
the one at the nominal period. R25 ran at this period and moved tx_clk by at
most 1.5 ns, so its figures belong to 8.696 ns.

Fix
---

The phase copy of the testbench now places each core_clk edge from its
start (edge n at the start plus n half periods), so the rounding stays
within 0.5 ps and does not add up. ``PHASE_TX_RANGE=4.0`` draws the tx_clk
shift over its whole period, and ``PHASE_GIVEN`` runs phases given as the
delays from the pix edge that takes the first frame header to the next
rising edges of core_clk and tx_clk (tests/cases/phase_points.txt holds
seven). That pix edge lies at 4,680 ns in every run of every case. Three
cases run the beyond case's scenes as series of their own that end with an
empty frame and the series end, without the pix reset that the other
measurement cases use: pairs_flush, bar_row_0_flush and fold_run_row_0_end.
The testbench itself is unchanged, and both benches still run core_clk at
8.696 ns.

The commands were, for each case and release,

.. code-block:: text

   make SIMULATOR_THREADS=1 -j12 clock-phases PHASE_RELEASE=1.0 PHASE_CASE=pair_bound PHASE_SEED=27 PHASE_COUNT=48 PHASE_TX_RANGE=4.0
   make SIMULATOR_THREADS=1 -j12 clock-phases PHASE_RELEASE=1.0 PHASE_CASE=pair_bound PHASE_GIVEN=tests/cases/phase_points.txt

that is 48 drawn phases and 7 given ones besides the testbench's (core_clk
3.558 ns and tx_clk 0 ns after the first frame header), 56 in all. On
release 1.0 the cases were pair_bound, pairs_flush, bar_row_0_flush,
fold_run_row_0_end, beyond, fold_run_flush, bar_flush_row_0, fold_run_row_0,
fold_run_row_0_flush, fold_run_series_end and dense. On release 1.2 they were
the same without beyond, with beyond_burst and beyond_last_row. Every run
ended with every record checked, and nothing failed but stall windows and
flush bounds.

Release 1.0
-----------

Stalls are in pix cycles and flushes in core cycles, each over the 56 phases.

.. table:: Release 1.0 at the nominal periods

   =============================================  ===============  ===============  =============
   scene (case)                                   R25, core_clk    R27              R27 phases
                                                  at 8.696 ns                       at largest
   =============================================  ===============  ===============  =============
   pairs at k = 24, stall (pair_bound)            0 to 5           2 to 8           11
   ten pairs beside a 250-record flush, stall     14               12 to 15         22 and 12
   (pairs_flush; beyond, frames 10 to 11)
   their flush (pairs_flush; beyond, frame 9)     975 to 976       975 to 980       2 and 1
   three zones of 14 runs, stall (beyond)         49 to 59         45 to 58         5
   bar over 24 runs ending a frame, stall         76               76               56
   (beyond)
   bar in row 255, 250 records, row 0 empty,      1,111 to 1,112   1,111 to 1,112   14
   flush (beyond, frame 13)
   the same with 24 runs in row 0, flush          not run          1,115 to 1,116   19
   (bar_row_0_flush)
   47-fold run, 250 records, row 0 empty, flush   1,255 to 1,256   1,255 to 1,256   34 and 37
   (beyond, frame 17; fold_run_flush)
   the same with 24 runs in row 0, flush          1,259 to 1,260   1,259 to 1,260   27 and 27
   (fold_run_row_0_end; fold_run_row_0_flush)
   the same before a series end, flush            1,262 to 1,263   1,262 to 1,264   13
   (fold_run_series_end)
   47-fold run, 24 runs in row 0, stall           154 to 155       154 to 155       21
   (fold_run_row_0)
   the same beside the flush, stall               160              160              56
   (fold_run_row_0_end; fold_run_row_0_flush)
   the same before a series end, stall            159              159              56
   bar over 4 runs beside a 250-record flush,     5 to 6           5 to 6           27
   stall (bar_flush_row_0)
   its flush                                      975 to 976       975 to 976       22
   =============================================  ===============  ===============  =============

The largest flush beside the pairs came at core_clk 8.254 ns and tx_clk
6.399 ns after the header (pairs_flush), the longest series-end flush at
2.826 and 2.594 ns, and the three zones' 58 at 2.877 and 3.342 ns.

The pairs at k = 24 stall at every one of the 56 phases, more than 5 at 25
and 8 at 11, among them the three given phases of 8 (core_clk 5.419, 4.644
and 5.007 ns, tx_clk 7.955, 1.963 and 4.824 ns after the header). At the
testbench's own phase they stall 3, where the testbench at 8.696 ns sees 0.
The dense run of release 1.0 therefore fails at every phase of R27, in its
first window only, with 2 to 8 stall cycles:

.. code-block:: text

   ERROR at 791280 ns: 8 link stall cycles where at most 0 are allowed

The flushes with 24 runs in row 0 of the next frame are 4 cycles longer
than with row 0 empty. The three-zone figure of R25
(59) was not reached here; the documents keep the largest seen.

Release 1.2
-----------

.. table:: Release 1.2 at the nominal periods

   =============================================  ===============  ===============  =============
   scene (case)                                   R25, core_clk    R27              R27 phases
                                                  at 8.696 ns                       at largest
   =============================================  ===============  ===============  =============
   47-fold run, 24 runs in row 0, stall           23               23               56
   (fold_run_row_0)
   the same beside a 250-record flush, stall      28 to 29         28 to 29         41 and 41
   (fold_run_row_0_flush; fold_run_row_0_end)
   its flush                                      1,046 to 1,047   1,046 to 1,047   16 and 16
   the same before a series end, flush            1,124 to 1,125   1,124 to 1,126   13
   (fold_run_series_end)
   its stall, to 16 rows of the next series       68               68               56
   beyond-bounds windows (beyond_burst,           0                0                56
   beyond_last_row), pair_bound, pairs_flush,
   bar_flush_row_0, fold_run_flush, dense
   flush behind the 47-fold run, row 0 empty      1,043 to 1,045   1,043 to 1,045   7 and 7
   (beyond_last_row, frame 11; fold_run_flush)
   flush beside the pairs (beyond_burst, frame    981 to 993       981 to 994       2 and 2
   2; pairs_flush)
   flush behind the bar over 24 runs with 24      not run          975 to 977       21
   runs in row 0 (bar_row_0_flush)
   =============================================  ===============  ===============  =============

Release 1.2 sees no stall inside its bounds at any phase, and its dense run
passes at all 56. The series-end flush reaches 1,126 cycles at 13 phases,
one more than R25 saw, and the flush behind the 47-fold run with row 0
empty 1,045 at 7, one more than the bench's 1,044.

Checks of the reading
---------------------

``make clock-phases-fails PHASE_COUNT=0`` refused each edited log, the two
new edits among them:

.. code-block:: text

   phase_0.log: the time of the first frame header is missing
   phase_0.log: delays 3.558 and 0.000 ns after the first frame header, 0.000 and 0.000 ns given

By hand, the phase list refused a line it cannot read, delays outside the
clock periods, a file without a phase, a header log without the header's
time and a tx range over 4 ns. The summary cannot place the stall lines of
release 1.0's dense run, whose four windows print only when they fail; its
figures above were read from the error lines of each log.

Not run
-------

pix_clk and the stimulus keep the testbench's timing, and spot_ready stays
high. The 250 spots of every scene are the project's own squares. The
measurement cases with a pix reset after their window (bar_flush_row_0,
fold_run_row_0, fold_run_row_0_flush, fold_run_series_end, beyond_burst,
beyond_last_row) passed at every tx_clk phase as well.
