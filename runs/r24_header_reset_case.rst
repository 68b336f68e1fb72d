R24 header reset case: a pix reset just after the header that follows a held frame
==================================================================================

The parser of release 1.0 and of the released 1.1 RTL ends a held frame in
one cycle and reads the frame header that ended it again in the next, to
start the following frame. When the input FIFO's clear after a pix reset
lands between those two cycles, the held frame has already gone out with end
kind 0 (series continues), the header is withdrawn, and no frame starts. The
marked beat after the reset then finds no frame open, so neither the abort
nor the series end is sent, and the held frame's spots stay open until a
later series end sends them under a trailer of another series.
``eco/12_header_taken.patch`` takes the header in the cycle that closes the
held frame and starts the next frame one cycle later. Two outcomes are
correct (interface, sections Series and Resets). If the header reached the
parser, trailer n has end kind 0, and trailer n + 1 follows with end kind 2,
zero runs and the held spot before it. If the input FIFO lost the header,
trailer n has end kind 1 and the held spot before it.

The case
--------

The case ``header_reset`` (``python3 tests/gen_cases.py``, commit 4b3e228)
holds ten scenes at the reset configuration (threshold 1000), with spot_ready
high. Each scene sends frame n, whose full payload holds one 3 x 3 spot of
counts 3000 in rows and columns 10 to 12 and zero elsewhere, then the header
of frame n + 1 and no further beat. A pix reset of nominally 80 ns is asserted
d after the pix_clk edge that takes that header, with d from 0 to 28.8 ns in
steps of 3.2 ns. Once pix_ready is high again an end-of-series header follows,
and the scene ends with a frame of one row cut by a pix reset. Frame numbers
are 300 to 338, four apart from scene to scene.

The expectation lists the two outcomes as the forms of a choice, which the
patched testbench reads (``eco/31_outcome_forms.patch``, on top of 20 and
30). The first trailer of the choice picks the form whose first flush lists
it, and the flushes of a choice are not timed. The cut frame sends every spot
still open, and its trailer ends a form that waits for a flush the design
never sends. A scene with the fault therefore fails on its own records, and
the next scene starts from a clean state. The bench has no thirteenth run, so
``fold_order`` ends with the same ten scenes.

What ran
--------

These commands ran, in this order, on sources equal to those of commit
0f53030 (its parent differs in two documents only):

.. code-block:: text

   make eco-header-reset-run
   make eco-header-reset-unmended
   make header-reset-run
   signoff run signoff/dace_spf_eco.toml --only design,bench -j 4 --out build/signoff/bench_mended
   sed 's#^design = "eco/design.json"#design = "build/dace_spf_unmended/src/design.json"#' \
     signoff/dace_spf_eco.toml > build/signoff/dace_spf_unmended.toml
   signoff run build/signoff/dace_spf_unmended.toml --only design,bench -j 4 --out build/signoff/bench_unmended

``make eco-header-reset-unmended`` builds the copy without the mend in
``build/dace_spf_unmended/src``, with a design.json beside it that names its
files as ``eco/design.json`` names those of the patched copy. The second
sign-off run reads a copy of the release 1.1 configuration whose design line
names that file. The make targets run ``header_reset`` in the simulator. The
sign-off runs build the bench with the sign-off's own compiler and run
``fold_order``, which holds the same scenes.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 50 s                          (bench_mended)
   FAIL  bench        17 of 18 items passed, 56 s                          (bench_unmended)
         fail run/test=fold_order: BENCH FAIL, after: ERROR at 3246124 ns: choice of frame 320: form 1 of 2 ends without the trailer of frame 321
   ERROR at 1362188 ns: choice of frame 316: form 1 of 2 ends without the trailer of frame 317
   ERROR at 1362188 ns: trailer of frame 318 word 0: got 804fa00010000000, want 804fa00000000000
   eco-header-reset-unmended: 10 scenes, 4 with the header taken, 4 with it lost in the input FIFO, 2 failed
   eco-header-reset-unmended: the copy without eco/12_header_taken.patch fails on its records, as it must
   eco-header-reset-run: 10 scenes, 6 with the header taken, 4 with it lost in the input FIFO, 0 failed
   header-reset-run: 10 scenes, 4 with the header taken, 4 with it lost in the input FIFO, 2 failed

In each failing scene the held frame ends with end kind 0 and nothing more
follows until the cut frame, whose trailer counts one spot (bit 28 of word 0)
where none is expected: the spot of frame n, sent under a trailer of another
series. The other eleven runs of the bench print the same lines as at commit
287d540, run times and the testbench's line numbers aside, with the mend and
without it.

.. table:: Scenes by outcome

   ================================================  ============  =====  =====  =========================
   RTL                                               run           taken  lost   failed
   ================================================  ============  =====  =====  =========================
   1.0, testbench patches alone                      header_reset  4      4      2 (frames 316 and 320)
   patched copy without eco/12_header_taken.patch    header_reset  4      4      2 (frames 316 and 320)
   patched copy without eco/12_header_taken.patch    fold_order    3      5      2 (frames 320 and 324)
   patched copy                                      header_reset  6      4      0
   patched copy                                      fold_order    5      5      0
   ================================================  ============  =====  =====  =========================

The outcome follows the time from the first core_clk edge after the header's
pix edge to the reset more closely than d itself (computed from the reset
times in the logs and the testbench's core_clk edges). The input FIFO lost
the header in every scene up to 7.75 ns and in one fold_order scene at
9.40 ns, with and without the mend. With the fault the scenes failed between
8.81 and 16.17 ns, a window of about one core_clk period, and took the header
from 16.15 ns on (the failure at 16.17 ns is a fold_order scene, the pass at
16.15 ns one of header_reset). The patched copy took the header at 8.81 ns
and from 11.06 ns on. Since every scene's header edge falls at another phase
of core_clk, the ten values of d give ten scattered values of that time
(-6.50 to 27.75 ns in header_reset, -5.91 to 25.56 ns in fold_order).

Run times
---------

The bench's run times come from the sign-off logs: the first row from the
same sign-off command at commit 287d540 on a quiet machine, the others from a
second pass of the sign-off runs into folders of their own, one after the
other, while the machine ran other work. The load is the one-minute average
at the start of each run.

.. table:: Bench run times

   ==========================  =====  ==========  ===========  ===========
   bench                       load   fold_order  twelve runs  bench group
   ==========================  =====  ==========  ===========  ===========
   commit 287d540              1.2    5.7 s       55.1 s       34.9 s
   commit 287d540              11.0   7.2 s       63.5 s       41.2 s
   commit 0f53030              12.4   18.0 s      73.3 s       52.8 s
   commit 0f53030, unmended    13.1   14.9 s      68.4 s       47.4 s
   ==========================  =====  ==========  ===========  ===========

The ten scenes take fold_order's simulated time from 1.632 ms to 4.364 ms.
At the compiled bench's 250 to 330 us of simulated time a second on the quiet
machine that is about 10 s more, and under the load above it was 7.7 to
10.8 s more. The twelve runs were already past the 40 s that the sign-off asks
of them.

What was not checked
--------------------

- Gate-level simulation, coverage and mutants did not run with the new
  scenes; their run time grows with the bench's.
- fold_order did not run on the 1.0 RTL.
- The scenes run at the nominal clocks only, and the phase of core_clk at
  the header moves from scene to scene. Inside the fault window the sampled
  times lie up to 5.1 ns apart, so a window much narrower than one core_clk
  period could fall between them.
- The reset lasts 66 to 82 ns and not exactly 80 ns, because the testbench
  releases a reset 2 ns after the fifth pix_clk edge that follows its
  assertion.
- The frozen 1.0 testbench cannot read a choice, so the case runs only with
  the testbench patches.
