======================
Dace-SPF design review
======================

The architecture plan was reviewed against the requirements before design
work began, by working concrete cases through it step by step: the labeling
and flush hazards, limits and error cases, resets and mode changes, area and
pin counts against the floorplan, and the timing budgets across boundaries and
corners. Only faults that a case could show were kept. The findings DR-1 to
DR-21 and their fixes are in the specification.

A second review of the fixed plan worked six further cases through the units,
the flush timing and the reset rules. Its findings SR-1 to SR-6 changed the
closure, the output FIFO, the loader, the fold and the frame tags, and each
fix is in the specification. The last column names the runs of the
top-level testbench, or the flow run, that cover a finding, and reads "open"
until that test exists.

A third review examined the fold queue, which lets accumulations overtake
queued folds, by working concrete cases through it: the frame boundary,
denser union patterns, a flush beside a union burst, the last row of a frame
and the record rules. Its figures came from a cycle model and were measured
again on the RTL. Its findings FR-1 to FR-6 changed the accumulator's
arbitration and the stated bounds in the specification.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 38 8 36 12

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-1
     - A run overlaps a new label of the row above and an older label of the
       previous frame. It keeps the new label while the union links that
       label under the older one, so its pixels go to a non-root record and a
       third overlap overwrites the first link.
     - serious
     - The run's own label is rewritten with the held entries at each union,
       each further union pairs with the current label, and the final label
       goes to the run list, the current row and the accumulator.
     - ``labels``, ``workload``

   * - DR-2
     - A freed label keeps its old parent, so a new spot that reuses it is
       folded into an unrelated spot. After power-up random parents can form
       a cycle that a find never leaves.
     - serious
     - A run that takes a new label writes it as a live root, each
       free clears the live bit, and after a core reset all entries are
       cleared before pix_ready rises.
     - ``overflow``, every run (clear after reset)

   * - DR-3
     - At a frame end a label waiting in the allocation queue still holds an
       old spot's record, and the flush emits and frees it a second time.
       Labels allocated in the next frame before the sweep reaches them are
       treated the same way.
     - serious
     - A label becomes live only when a run takes it, and closure acts only
       on live roots left untouched by the finished frame.
     - ``labels``, ``workload``

   * - DR-4
     - The spots of the last frame of a series are never flushed, and a new
       series starting at frame 0 links to the old run list with a wrapped
       frame difference.
     - serious
     - A series ends at an end-of-series packet, a frame number jump, an
       aborted frame or a core or pix reset. The flush then closes every open
       spot and the previous list is empty.
     - ``series``, every run (ends with an end of series)

   * - DR-5
     - A flush that reads and later writes entries races with the next
       frame. A span cut made late includes rows of the next frame, and a
       late write from the sweep undoes a union made meanwhile.
     - serious
     - The span cut is made in the accumulator at the operation that crosses
       it, and the sweep writes only non-roots while unions write only roots.
     - ``workload``, ``config``

   * - DR-6
     - A pix reset loses beats in the input FIFO, so the parser shifts the
       frame, swallows the next header and drops a frame. A tx or core reset
       cuts a four-word record.
     - serious
     - A pix reset marks the next beat, so the parser aborts the frame and
       hunts. The output FIFO moves whole records, and a cut record is
       completed with aborted words.
     - ``resets``

   * - DR-7
     - A feature that is above threshold in every frame keeps unioning new
       labels into itself and never closes, so the pool runs out after about
       250 frames.
     - serious
     - Each entry records the frame in which it was linked, and the sweep
       after a frame frees every non-root linked before that frame.
     - ``labels``

   * - DR-8
     - The reset synchronizers sit in the scan chains, so the first 0 shifted
       into a last stage resets its domain in the middle of the shift.
     - serious
     - In test mode each reset synchronizer passes its port straight
       through, and the reset ports are held deasserted during shift.
     - scan shift simulation (``make scan-sim``), ``scan``
   * - DR-9
     - A flush that reads 400 records and then sweeps a second time needs
       about 1,390 cycles against the 1,100-cycle bound.
     - serious
     - Closure is decided from the parent writes alone, without record reads,
       and the emitter reads only closed records.
     - ``workload``

   * - DR-10
     - 400 emitted spots are 1,600 words, 1,472 core cycles at the port's
       rate, which no flush design can fit in 1,100 cycles.
     - serious
     - The bound holds for up to 250 spots with spot_ready high. Beyond that
       the emitter runs on at the port's pace and frees each root after its
       read.
     - ``workload``, ``overflow``

   * - DR-11
     - Fast-corner cell delay is 0.45 to 0.5 of the slow corner's, so a tree
       of 3.0 ns at slow is about 1.4 ns at fast, below the 2.4 ns window.
     - serious
     - The windows are met at the slow corner. At the fast corner the three
       trees are held to a common fast-to-slow ratio within 10%, and the
       absolute window stays open with its figure.
     - clock report (``make clock-report``), R03
   * - DR-12
     - A macro data hold of about 1.0 ns against a 0.34 ns register
       clock-to-output misses by about 0.72 ns at slow and 0.27 ns at fast on
       each data pin, about 890 delay cells in all, with no budget.
     - serious
     - Macro clock pins are tapped about 0.3 ns early, and delay cells are
       placed on the register side, budgeted at 2.5% of standard-cell area.
     - hold report (``make hold-report``), R03
   * - DR-13
     - The accumulator writes three cycles after its read, so two runs of one
       spot in one row read a stale record.
     - minor
     - Reads forward from both pending writes.
     - ``labels``, ``workload``

   * - DR-14
     - A configuration change between frames would judge the previous
       frame's spots, flushed during the next frame, with the new minimum
       size and span.
     - minor
     - The flush uses the configuration its frame was processed with.
     - ``config``

   * - DR-15
     - At the frame number wrap an unsigned compare picks the wrong first
       frame.
     - minor
     - Frame differences are taken modulo 2\ :sup:`16`.
     - ``series``

   * - DR-16
     - The sums overflow once a spot passes 2\ :sup:`20` pixels.
     - minor
     - The pixel count saturates with a flag that freezes the sums.
     - ``saturation`` (``make saturation-run``, in CI beside the sign-off's
       bench runs, whose shared time 17 full frames exceed): one spot over
       17 full frames saturates by accumulation during frame 16 and leaves
       with count 2\ :sup:`20` - 1 and the flag; saturation reached by a
       fold runs in the model self-test only

   * - DR-17
     - A 20-bit minimum size does not fit in a header beat beside the sync
       word and type.
     - minor
     - The configuration travels in a payload beat.
     - ``config``

   * - DR-18
     - In shift the port outputs toggle and the FIFO pointers end arbitrary.
     - minor
     - pix_ready and spot_valid are held low in test mode, and the resets are
       asserted while test_mode changes.
     - ``scan``, scan shift simulation
   * - DR-19
     - The planned outline was 1.58:1, not 1.6:1.
     - minor
     - The die is a 1.6:1 rectangle sized from the synthesized area, with the
       core 20 um inside, rounded to the site grid.
     - floorplan check (``make check-floorplan``), R02
   * - DR-20
     - The core_clk pin lay over a macro.
     - minor
     - The pin sits in the gap between u_runs_a1 and u_moment0.
     - floorplan check (``make check-floorplan``)
   * - DR-21
     - The unit estimates summed to 28,500 cells, not 31,000.
     - minor
     - The list was completed, and the core is sized from the first
       synthesis.
     - R01
   * - SR-1
     - With 250 spots, a sweep of 512 cycles followed by emission through a
       two-record FIFO takes about 1,840 cycles, and emission alone about
       1,330.
     - serious
     - The closed-root maps are kept from the parent writes during the frame,
       emission starts at the frame end beside the sweep, and the output FIFO
       holds four records, so the port sets the pace at about 924 cycles.
     - ``workload``, ``overflow``

   * - SR-2
     - Unions in one frame leave a parent chain of 24 labels, and loading a
       later row needs 300 reads against a row time of 117 core cycles.
     - serious
     - Each find of the loader writes its root into the first two non-roots
       on its path, so every find shortens a chain. The 24-label staircase
       then needs at most 69 reads in a row time. A deeper chain built with
       no finds in between can still hold a row start for some cycles, which
       the input FIFO absorbs up to 29 cycles.
     - ``labels``

   * - SR-3
     - Row 0 of the previous frame can only be read after the banks swap, one
       beat before row 0 arrives, so its runs are either unlinked or stall the
       link.
     - serious
     - Row 0 is preloaded during row 255 from the bank being written, in
       cycles without a run write, and later unions are applied to it.
     - ``labels``, ``workload``

   * - SR-4
     - A fold tests only the record folded into, so a piece can hold one frame
       more than the longest span, and at a span of 63 the span field
       overflows.
     - serious
     - Both records are tested before a fold, each failing record is sent as
       a truncated piece, and only the rest is folded.
     - ``workload``, ``config``, model self-test

   * - SR-5
     - After a frame number jump, tags taken from the frame number modulo 4
       are equal for old spots and the first labels of the new series, so the
       series-end flush closes growing spots or keeps finished ones.
     - serious
     - Tags come from an internal frame sequence counter that advances at
       each frame start, so the new series always has a tag that no open label carries.
     - ``series``, ``resets``

   * - SR-6
     - A tx reset alone clears the output register and the word position, so
       a record half taken by the packer can no longer be completed.
     - serious
     - The output register, spot_valid and the word position are reset only
       when tx and core resets are asserted together, and power-up asserts
       both.
     - ``resets``

   * - FR-1
     - A bar over 22 runs ends row 255 and the next frame has runs in row 0.
       The frame end waits for the bar's folds, and row 0 waits behind it,
       so the link stalls (76 cycles at 24 runs), although the pair bound
       holds.
     - serious
     - The wait is kept, since a run of the next frame that overtook a fold
       could build a piece of more than L frames. The frame boundary has its
       own bound, a bar over at most 4 runs in row 255, measured stall-free
       with 24 runs in row 0.
     - ``dense``

   * - FR-2
     - A pair of rows is not the densest pattern. Three zones, with runs and
       a bar in every row, leave most of a bar's folds queued when the next
       bar starts, and stall the link from 14 runs a row (48 cycles).
     - serious
     - The bound is derived per row from the folds still queued when a bar
       starts, with a budget of accumulations, folds and emitter reads. The
       three-zone pattern is stall-free up to 13 runs a row, measured.
     - ``dense``

   * - FR-3
     - Back-to-back folds and accumulations take every moment macro cycle,
       so 250 records closing beside the pair pattern from the next frame's
       row 0 took a flush of 1,152 cycles.
     - serious
     - A read that has waited two cycles stops new operations until it is
       granted. The same flush takes 975 cycles. Beside a flush the pair
       pattern is stall-free up to 18 runs.
     - ``dense`` (flush held to 1,100 cycles)

   * - FR-4
     - The flush bound counted only the folds queued at the header. A run in
       row 255 with 47 unions gave a flush of 1,254 cycles, and a bar over 24
       runs of row 254 one of 1,111.
     - serious
     - The drain is counted from the start of the last bar, and the bound is
       stated for a last row inside the frame boundary bound (972 cycles
       with 250 records in the dense run). Both cases are named as outside
       it.
     - ``dense``, frames 12 to 15: 250 records behind a bar over four runs
       in row 255, flush held to 1,100 cycles (972). The two larger cases,
       outside the bound, are scenes of the beyond-bounds case, a listed
       miss (1,112 and 1,256 cycles at commit fe6b620).

   * - FR-5
     - The requirement's case of 24 runs, a bar and 24 runs is within the
       pair bound, but at two columns apart or beyond the other bounds the
       link still stalls, and neither document said what the block then
       does.
     - minor
     - Outside the bounds pix_ready falls for a bounded time, at most six
       cycles for each fold of a bar, and no run or record changes. The
       item stays open against the requirement.
     - ``overflow``

   * - FR-6
     - The outcome "a union and an accumulation on one label" still read
       "in issue order", and the saturated-record note gave label order as
       the only reason the sums vary.
     - minor
     - Both now say that an accumulation can overtake a queued fold within
       a frame, which changes only the sums of a saturated record.
     - ``saturation_fold``

Release 1.1 change
==================

The change for release 1.1 (specification, section "Change for release
1.1") was reviewed before its RTL was written, against the requirements and
the specification, by working concrete cases through it cycle by cycle:
back-to-back folds on one root and on a chain of roots, folds whose record b
or both records need a cut, a fold beside the emitter's reads and at a series
end, saturation through overlapping folds, core and pix resets in a fold
burst and during a pending frame end, the label pool running low with
closed-frame folds queued, the span test on closed-frame folds run in the
next frame, the frame boundary, the trailer's piece count and the record
order, and the stated bounds. Figures marked "model" come from a cycle model
of the review, which reproduced the measured 1.0 figures within 4 stall
cycles and 5 flush cycles and reads optimistic on the three-zone pattern.
These cases showed no fault: back-to-back folds on one root and on a chain
of roots (forwarded at the three-cycle spacing), cut folds apart from CR-1,
the emitter's reads (it never reads a record that a queued operation
writes), saturation through overlapping folds (the same record as in issue
order), core and pix resets, the pool running low, the span tests of
closed-frame folds, held accumulations (no deadlock), the piece counts by
frame, the record order (with the fix of CR-4), two frame ends close
together, series ends, and three zones of 15 runs. The findings CR-1 to
CR-5 changed the specification before the RTL. The last column reads "open" until its test exists.

.. list-table:: Findings on the release 1.1 change
   :header-rows: 1
   :widths: 6 38 8 36 12

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - CR-1
     - With places written and read in order and reserved as a count, an
       empty place can be released behind a full one. A fold cuts record a
       but not b, accumulations follow three and seven cycles later, and the
       flush holds the piece for 8 cycles (two reads in flight, a trailer
       waiting, or spot_ready low). The third accumulation takes the full
       place and overwrites the piece, which is lost while the trailer
       counts it.
     - serious
     - The queue holds its pieces without gaps. The merge writes its record
       into the first place after the held pieces, the next cycle decides
       from the registered cut whether it is a piece, and a cut record b is
       written behind it then.
     - ``fold_order`` (cut folds followed by accumulations beside a
       port-paced flush and with spot_ready low, both records cut, a chain
       of cut folds)
   * - CR-2
     - The closed folds still fill the fold queue when the next frame
       starts. A bar over 24 runs in row 0 after a bar over 24 runs ending
       the frame meets 17 closed folds and holds the resolver about 57
       cycles, 16 pix cycles of stall (model). Beside a 250-record flush,
       24 union-free runs in row 0 stall 6.
     - moderate
     - The frame-boundary bound is stated for a row 0 without a union burst
       and without a large flush beside it, with Q taken as the closed folds
       still queued. The failing cases are named, with their model figures,
       as outside it.
     - ``beyond_last_row`` (inside the bound), ``fold_order`` (row 0
       continuing the bar's spot, records only); open for the stall figures
       outside the bound
   * - CR-3
     - The pairs beside a 250-record flush are limited by the row of runs
       after a bar, whose accumulations each lose two cycles to an emitter
       read, not by the fold spacing. At 24 runs the model gives 12 stall
       cycles, as in 1.0, so the beyond-bounds scene of ten pairs of 24
       runs beside the flush stays outside the bounds.
     - moderate
     - The bound stays 18 runs and the reads enter the burst condition. The
       change does not address this cause, so the scene's goal of 0 stall
       cycles is expected to miss.
     - ``beyond_burst`` (a goal of the release 1.1 sign-off)
   * - CR-4
     - The change let the resolver go on with the next frame before the
       flush had taken the frame end. With spot_ready low the flush of the
       frame before is still busy, a root of row 0 of the next frame enters
       the closed frame's current map, and the spot is sent a frame early
       and split, while a piece of the next frame can precede the trailer
       of the frame before.
     - moderate
     - The resolver waits until the flush has taken the frame end, as in
       1.0, and the pending frame end starts then.
     - ``fold_order`` (a frame end behind a flush held by spot_ready low,
       new one-row spots in row 0 and spots through three frames)
   * - CR-5
     - The addition was estimated at 1,500 to 2,000 cells. Each place needs
       a select of record a or b on 241 bits, the oldest piece a four-way
       select, and the held test 72 nine-bit comparators, about 2,800 cells.
     - minor
     - The estimate is restated (about 2,800 cells, 6% of the block).
     - run R15 (synthesis of the changed RTL: 2,984 cells and 1,018
       registers more)

The second part of the change, the input FIFO of 32 beats (specification,
subsection "Input FIFO of 32 beats"), was reviewed the same way before its
patch went into the build: pointer wrap, the full and empty tests, the Gray
counts and their synchronizers, pix_ready's look-ahead, the clear handshake
after pix and core resets with a full FIFO, the mark bit, test mode, a beat
written in the cycle of a clear, and the stated bounds, costs and timing. A
unit simulation of the FIFO at both depths (random traffic through about 100
pointer wraps, resets at random phases) and scenes of the whole block in
Verilator showed no fault in the FIFO's logic. Findings CR-6 to CR-10
changed the bounds, the interface and the figures.

.. list-table:: Findings on the input FIFO of 32 beats
   :header-rows: 1
   :widths: 6 38 8 36 12

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - CR-6
     - A run in row 255 with 31 folds and 24 runs in row 0 was stated free
       of backpressure, but beside a 250-record flush the emitter's reads
       fall among row 0's accumulations and the link stalls 3 pix cycles (1
       at 30 folds, 0 at 29).
     - moderate
     - The bound is f <= 31 with no large flush at that frame end and
       f <= 29 beside a flush of 250 records, derived with the reads' term.
     - ``beyond_last_row`` (a run with 29 folds in row 255 beside the
       250-record flush, 24 runs in row 0, a window with a goal of 0 stall
       cycles)
   * - CR-7
     - The interface promised pix_ready high at the full link rate with
       spot_ready high and at most 250 records a flush. A run with 47 folds
       meets those conditions and stalls 23 pix cycles (1.0: 39).
     - moderate
     - The interface limits the promise to union patterns within the
       specification's link bounds and states that beyond them pix_ready
       can fall for a bounded time with nothing lost.
     - ``beyond_last_row`` (the 47-fold run, records exact)
   * - CR-8
     - The 64-beat figure for the 47-fold run held only away from a flush.
       Beside a 250-record flush the run stalls 43 pix cycles at 32 beats
       and would need about 75 beats.
     - minor
     - Both cases are stated.
     - none (a figure)
   * - CR-9
     - The release 1.1 bounds table and the frame-boundary condition still
       used the 16-beat FIFO, so the pairs beside a flush read 18 runs in
       one place and 24 in another.
     - minor
     - A table of the bounds with 32 beats replaces the first part's
       table, and the first part's subsection says which FIFO it assumes.
     - none (a statement)
   * - CR-10
     - Three figures did not follow from their sources: 37.8 for 34.8
       cycles, 1,044 new registers for 1,049 (five on core_clk), and a
       rounding of 58.9 up to 59.
     - minor
     - The figures are corrected.
     - none (figures)
