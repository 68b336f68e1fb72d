=======================
Dace-SPF specification
=======================

Dace-SPF finds three-dimensional spots in the count stream of one 256 x 256
readout chip of a hybrid pixel module. It compares each pixel of a frame with
a threshold, forms the foreground runs of each row, labels runs that touch
within the frame and across consecutive frames, accumulates the moments of
the spots, and sends each spot as a 256-bit record once a frame has passed
without extending it. The block is the hardened level ``dace_spf``, built flat
in IHP SG13G2 with ten SRAM macros and run at 115 MHz. The chip top places it
four times, with the pixel receiver on the west and the spot packer on the
east.

Ports, packet and record formats, and the outcome of requests that can meet
on one address or resource are given in the interface specification. This
document describes how the block produces that behaviour and derives its
sizes and margins.

Data flow
=========

Beats of four 16-bit counts enter through an asynchronous FIFO from pix_clk
into core_clk. Everything from the parser to the flush runs on core_clk at
four pixels a cycle. Finished records cross into tx_clk through a second
asynchronous FIFO and leave as four 64-bit words.

.. table:: Units

   =====================  ======================  ============  ==========================================================
   unit                   module                  clock         function
   =====================  ======================  ============  ==========================================================
   input FIFO             ``pixel_fifo``          pix to core   16 x 64-bit asynchronous FIFO in flops, pix_ready
   parser                 ``stream_parser``       core          packet framing, sync hunt, configuration, frame and row
                                                                counters, series continuity
   run extractor          ``run_extractor``       core          threshold, runs of each row with partial moments
   label resolver         ``label_resolver``      core          overlap compare, label choice, unions, frame sequence
   label pool             ``label_pool``          core          512 labels, allocation and return
   union-find engine      ``union_find``          core          parent table in two 2P macros, finds, write arbitration
   run lists              ``run_list``            core          run lists of the current and previous frame
   loader                 ``prev_frame_loader``   core          next row of the previous frame, finds, compression
   moment accumulator     ``moment_accumulator``  core          256-bit record per label, accumulations, folds, span cut
   closure and flush      ``spot_flush``          core          closed-root maps, emitter, freeing sweep, trailer
   output FIFO            ``spot_fifo``           core to tx    four record slots of four words, spot port
   =====================  ======================  ============  ==========================================================

Wrappers hold all kit cells that the RTL names: ``sram_1p_512x64``,
``sram_2p_512x16``, ``clock_gate`` (sg13g2_slgcp_1 with its test enable on
scan_en), ``clock_mux`` (one sg13g2_mux2_2), ``sync_cell`` (two flops) and
``reset_sync`` (two flops, with a ``clock_mux`` that passes the reset port
through in test mode and keeps the reset net free of glitches).

Labeling follows the connected component labeling of the thesis on a star
tracker pre-processing pipeline, section 6.2.2, carried across frames as
described under `Derivation from the reference`_. Two runs overlap when their
column ranges share at least one column. A run is connected to each
overlapping run of the previous row of its frame and of the same row of the
previous frame of its series, which is 6-connectivity in x, y and frame.

Units
=====

Input FIFO
----------

The FIFO holds 16 entries of a 64-bit beat and a mark bit in flops. Its write
side and storage run on pix_clk and its read side on core_clk, with Gray
pointers passed through two-flop synchronizers. Each entry is written through
a clock gate of its own, which replaces the write multiplexers. pix_ready comes
from a register that looks one write ahead. It is high when an entry will be
free, both sides are out of reset, the read side has answered the last clear
request and withdrawn its answer, and the core has finished its parent table
clear after reset (core_ready, synchronized into pix_clk). It is forced low
while test_mode is 1.

The write side is reset asynchronously by pix_rst_n and by core_rst_n, so
pix_ready falls as either is asserted. The read side is reset asynchronously
by core_rst_n alone, together with the parser. A pix reset reaches the read
side only as a clear request. The request register is set by the write side's
reset and crosses into core_clk through a two-flop synchronizer. While the
synchronized request is high, the read side holds its pointer at 0, drops
beat_valid and loads no beat, all at core_clk edges, so the parser sees each
beat whole or not at all. The read side then answers through a register that
crosses back into pix_clk. The write side drops the request when it sees the
answer and writes no beat until the answer has fallen again, so the read side
is always cleared before the first beat after the reset is written.

The write pointer falls to 0 at the instant the request rises. On the read
side the pointer passes a third register after its synchronizer, so the
request arrives no later than the pointer's jump and a pointer caught between
two values is never used.

A reset of either domain empties the FIFO on both sides. The first beat
written after such a reset carries the mark. After a pix reset the parser
reads the mark as a break in the stream, and after a core reset the parser is
already hunting. The edges at which the FIFO empties and pix_ready rises are
given under `Clocks, resets and modes`_.

.. table:: Input FIFO state

   ==================  ======  ========  ==============================================
   state               width   domain    content
   ==================  ======  ========  ==============================================
   storage             16x65   pix       beat and mark bit
   write pointer       5       pix       Gray count
   read pointer        5       core      Gray count
   ready register      1       pix       pix_ready before the test mode gate
   mark pending        1       pix       set by reset, cleared by the first write
   clear request       1       pix       set by reset, dropped when the answer is seen
   clear answer        1       core      high while the read side is cleared
   pointer copies      5, 5    both      each pointer synchronized into the other domain
   pointer stage       5       core      write pointer copy, one register later
   handshake copies    1, 1    both      request and answer, each in the other domain
   core ready copy     1       pix       core_ready synchronized into pix_clk
   ==================  ======  ========  ==============================================

Parser
------

The parser frames packets, keeps the configuration, counts rows and columns,
and decides where a series ends. Between packets it expects a header. A beat
that is not a valid header starts a hunt, in which beats are discarded and
counted until a valid header arrives. The parser also hunts after a core reset
and after a marked beat.

A configuration packet loads the pending configuration. At the next frame
header the pending values are copied into the frame start, which carries them
through the pipeline, so all units and the flush of a frame use the values
that the frame was processed with.

A configuration payload is a single beat, and all 42 bits of the pending
configuration are loaded from it at one core_clk edge. The input FIFO drops
a beat only at a core_clk edge, so after a pix reset the pending configuration
is wholly old or wholly new, whatever beat the reset cuts. A payload beat that
the parser took before the FIFO's read side was cleared is loaded in full. A
configuration packet whose payload beat had not been taken by then is
dropped, because the parser meets the marked beat while it waits for the
payload and hunts. A core
reset returns the pending configuration to its reset values together with the
rest of the parser.

The parser holds the end of frame f until the next frame or end-of-series
header, because only that header shows whether the series continues. A frame
header numbered f + 1 (modulo 2\ :sup:`16`) continues the series. Any other
number, an end-of-series header, a marked beat and a core or pix reset end it.
A marked beat inside a frame aborts the frame at once. The open run is
discarded, no row end is sent for the cut row, and the frame is closed as
aborted, which also ends the series.

.. table:: Parser state

   =====================  ======  ===========================================================
   state                  width   content
   =====================  ======  ===========================================================
   packet state           2       hunt, idle, configuration payload, frame payload
   pending configuration  42      threshold, minimum size, longest span
   frame number           16      number of the last frame header
   frame open             1       a frame has started and its end is not yet sent
   series start           1       the next frame starts a series
   mark handled           1       the marked beat has been acted on
   row, column            8, 6    position of the next pixel beat
   hunt count             16      beats discarded since the last frame end, saturating
   =====================  ======  ===========================================================

Run extractor
-------------

The extractor compares the four counts of a beat with the threshold (a pixel
is foreground when its count is at least the threshold) and extends or closes
runs across beats. A run is closed by a background pixel or by the end of the
row. For each run it forms the row y, first and last column xs and xe, pixel
count n (9 bits), sum of counts s (24 bits) and sum of count times column sx
(32 bits). One beat can close three runs (a run carried in and two that
start in the beat, in the last beat of a row), and the extractor passes one
item a cycle to the resolver through a two-entry queue, holding its input
meanwhile. Dropped runs take no cycle, so a row takes at most 64 + 33 cycles.

Only the first RUNS_PER_ROW runs of a row, in ascending x, are passed on.
Later runs of that row are discarded with their pixels and counted as row
drops. A row end marker follows the runs of each complete row.

.. table:: Run extractor state

   ===================  =============  ================================================
   state                width          content
   ===================  =============  ================================================
   threshold            16             threshold of the frame
   input stage          4 x 41         counts, foreground bits and count times x
   open run             8, 9, 24, 32   xs, n, s and sx of the run carried between beats
   run count            6              runs passed on in the row
   row drops            16             runs discarded in the frame, saturating
   ===================  =============  ================================================

Label resolver
--------------

The resolver holds three sets of up to RUNS_PER_ROW runs, each entry holding
xs, xe and a 9-bit label (25 bits). P holds the previous row of the frame, C
the current row and F the same row of the previous frame. A fourth set, N,
is held in the loader and holds the next row of the previous frame. At a row end C moves to P, N
moves to F and C is cleared. At a frame start P is cleared, F takes row 0 of
the previous frame, and the frame sequence counter advances.

Every held label is a root. A run is compared with all entries of P and F in
one cycle and takes the label of the leftmost overlapping entry of P, else of
the leftmost overlapping entry of F, else a new label from the pool. Then, one
union a cycle, while some overlapping entry of P or F (P in ascending x first,
then F) holds a label other than the run's current label, the two labels are
united. The smaller label a survives and the larger b is linked under it.
In the same cycle every held entry equal to b, the run's own label and the
labels pending in the loader are rewritten to a, so held and pending labels
stay roots. When no union is left, the resolver writes the run's root entry
with the live bit and the current tag, issues the run's accumulation, appends
the run to C and writes it to the run list. A run with no union takes one
cycle, and a run with k unions takes k + 2 cycles. At a row end and at a
frame start the resolver waits until the loader has filled N.

Each union issues a fold of b into a. Accumulations and the frame end pass
to the accumulator through a two-entry operation queue, and folds through a
fold queue of FOLD_QUEUE_DEPTH (24) label pairs of 18 bits. The accumulator
is offered the head of the operation queue whenever that queue holds an
entry. The head of the fold queue is offered only while the operation queue
is empty and no run waits in the resolver, because a fold started just
before an accumulation holds it back for six cycles. A full fold queue is
offered even while runs wait, so a union never waits for an accumulation
that waits for it. A union waits only while the fold queue is full, and the
folds of a row drain in the cycles that the accumulations leave free (see
`Throughput`_).

An operation leaves its queue in the cycle after the accumulator takes it,
and in that cycle it is still offered but not valid, so the accumulator
loads its compute stage straight from the queue. Queued accumulations carry
no frame number or span. Those of the frame being resolved are offered
with the frame's configuration, and those ahead of a queued frame end with
the frame number and span kept with that frame end, since the next frame's
configuration can already be in place.

A run that needs a new label while the pool is empty is dropped. It is not
held, listed or accumulated, and is counted as a pool drop. A run beyond the
1,024th of a frame is labeled and accumulated but not listed, and is counted
as a list drop.

After its last parent write of a frame, and before any parent write of the
next, the resolver presents the frame end with the frame's configuration and
counts to the flush. It presents the frame end, and pushes it into the
operation queue, only when the fold queue is empty, so every fold of the
frame has been offered to the accumulator before the frame end. It waits
there while the flush of the previous frame is still running. Release 1.1
lets the frame end pass the queued folds (see `Change for release 1.1`_).

.. table:: Resolver state

   ===================  ===================  ================================================
   state                width                content
   ===================  ===================  ================================================
   P, C, F              3 x RUNS_PER_ROW     held runs, xs, xe and label, with valid bits
                        x 25
   frame sequence       2                    internal frame counter, advanced at each
                                             frame start
   run count            11                   runs listed in the frame
   list drops           16                   saturating
   pool drops           16                   saturating
   runs labeled         16                   saturating
   frame information    16 + 42              number and configuration of the frame
   operation queue      2 x 100              accumulations and the frame end, with run
   frame end kept       16 + 6, 2            frame number and span of the queued frame
                                             end, and the number of frame ends queued
   fold queue           24 x 18              labels a and b of each queued fold
   fold pointers        5, 5, 5              write, read and count
   taken operation      1, 1                 taken in the previous cycle, from the fold
                                             queue
   ===================  ===================  ================================================

Label pool
----------

The pool keeps a 512-bit free map and a four-entry prefetch queue, so the
resolver can take one label a cycle. The queue is refilled with the
lowest free label. A label taken into the queue leaves the free map but is not
live until a run writes its entry, so a frame end never acts on it. A label
returns to the map when the union-find engine has written its free (live bit
cleared). After a core reset all labels are free and the queue is empty. A
label freed after the queue was filled waits behind the labels already in it.

.. table:: Label pool state

   ===================  ========  ================================================
   state                width     content
   ===================  ========  ================================================
   free map             512       one bit a label, set when free
   prefetch queue       4 x 9     labels ready for allocation
   queue pointers       2, 2, 3   write, read and count
   ===================  ========  ================================================

Union-find engine
-----------------

The parent table lives in two 2P 512 x 16 macros (u_parent0, u_parent1) with
identical contents. Port A of both copies is written together, so each write
reaches both. Port B of u_parent0 serves the loader's finds and port B of
u_parent1 serves the flush. A write is accepted in one cycle and reaches both
macros at the next edge. The macro returns the old data for a read and a
write of one address at one edge, so a find sees a write accepted two or more
cycles before its read. A union issued by the resolver is therefore in the
table for a find issued three or more cycles later, and the loader passes
each find result through the last four unions to cover the cycles before
that. Flush reads are forwarded from the accepted write and the write in
flight, so a flush read sees every write accepted in the cycle of its request
or earlier.

.. table:: Parent entry

   ========  =========  ===================================================================
   bits      field      meaning
   ========  =========  ===================================================================
   8:0       parent     parent label, equal to the entry's label at a root
   9         live       set when a run takes the label, cleared by a free
   11:10     touch      frame sequence in which a run last named the label as a root
   13:12     link       frame sequence in which the label was linked under another
   15:14     zero
   ========  =========  ===================================================================

Port A takes one write a cycle. The resolver (root entries and links) comes
first, then the clear after reset, then the flush (frees), then the loader
(path compression). A write with the live bit clear from the flush is a free,
and the label goes back to the pool in the cycle after the write reaches the
macros. Every accepted write is reported to the flush in the cycle it is
accepted, in acceptance order.

The resolver writes both tags with the current sequence value in each entry
it writes. Closure reads only the link tag, since the maps of the flush record
which roots a frame named.

After a core reset the engine writes all entries with label 0 and the live
bit clear, one a cycle, and raises core_ready 515 cycles after the reset is
released.

.. table:: Union-find state

   ===================  ========  ================================================
   state                width     content
   ===================  ========  ================================================
   clear index          10        next entry of the clear after reset
   port A registers     1, 9, 16  write enable, address and entry for both copies
   find capture         16        loader read data, captured next to u_parent0
   flush capture        16        flush read data, captured next to u_parent1
   flush forwarding     2 x 17    writes that a flush read can miss
   free notice          1, 9      label returned to the pool
   ===================  ========  ================================================

Run lists and loader
--------------------

Each of the two banks holds 1,024 runs in two 1P 512 x 64 macros (u_runs_a0
and u_runs_a1, u_runs_b0 and u_runs_b1). One bank is written by the current
frame and the other is read by the loader, and the two swap at each frame
start. A run is listed with its row, xs, xe and final label, in the order in
which it was resolved.

A list entry holds the row, xs, xe and label (33 bits) in the low bits of a
word, one run a word, and the tenth bit of the run index selects the macro of
the bank. A read returns its entry three cycles after the request, and a run
write to the same bank takes the cycle first.

While row y of frame g is resolved, the loader reads the runs of row y + 1 of
frame g - 1 from the other bank, finds the root of each label on u_parent0,
applies the unions issued meanwhile, and fills N. The list is read in order
from where the previous row stopped, up to the first run of a later row.
Three finds are in flight, each taking one read a cycle in turn. An entry that
is not live, or that points to a larger label, ends a walk as a root. After a
walk the loader writes the root into the first two non-root entries of the
path that do not already point to it, keeping their tags. These compression
writes have the lowest priority on port A and wait for a free cycle, and a
path found while the previous one is still being written is not compressed.
Compression keeps the paths of a frame's labels short, so that a row of finds
fits in the time of a row (see `Throughput`_).

Row 0 has no previous row in which to load it, so during row 255 of frame g
the loader reads row 0 of frame g from the bank being written, in cycles with
no run write, and keeps it for the start of frame g + 1. When a frame ends
without completing all 256 rows, or ends a series, the resolver cancels the
loader, which discards its finds, the preloaded row 0 and its pending
compression writes before the flush starts. The next frame then has an empty
previous list and N stays empty.

.. table:: Loader state

   ===================  ===================  ================================================
   state                width                content
   ===================  ===================  ================================================
   N                    RUNS_PER_ROW x 25    next row of the previous frame, with valid bits
   list position        11, 11, 1            next run, list length and bank
   target row           8                    row being loaded
   find queue           4 x (9 + 5)          labels waiting for a find, and their N slot
   find stages          3 x 20               issue, macro and compare stages of three finds
   union history        4 x 18               last four unions from the resolver
   path buffers         3 x 2 x 13           first two nodes of each walk and their tags
   compression queue    2 x 13, 9            nodes to rewrite and their root
   ===================  ===================  ================================================

Moment accumulator
------------------

The accumulator holds a 256-bit record per label, word k in u_moment\ *k* at
the label's address. It applies operations in the order that the resolver
offers them, which is the issue order except that an accumulation can
overtake folds still waiting in the fold queue. An accumulation reads the
record at edge n, registers it at n + 1, registers the result at n + 2 and
writes it at n + 3, so one accumulation starts every two cycles. The result
register always holds the newest write, and a read of its label takes the
record from it instead of the macro data. A fold reads record b and, in the
next cycle, record a, merges them, adds the frame rebase one cycle later and
writes the result. A fold starts four cycles after an accumulation, and
never in the cycle before a write, which would take the cycle of its second
read. The next operation starts six cycles after a fold, because the fold
holds both places of the piece buffer until its merge and the cycle after
the merge is its write. Release 1.1 gives the pieces four places and brings
this spacing to three cycles (see `Change for release 1.1`_). The arithmetic,
including the span cut that sends a record out as a truncated piece, is
given under `Moment arithmetic`_.

Each operation reserves, when it starts, a place for each truncated piece it
can cut (one for an accumulation, two for a fold) in a two-place piece
buffer, so a piece never waits inside the pipeline. When the frame end marker
reaches it, the accumulator waits until all earlier operations have been
written and all pieces have been taken by the flush, and then reports that
the frame is complete with the number of pieces cut since the previous
marker.

The emitter's reads take the macro cycles that no operation needs. A read
that has waited two cycles stops new operations from starting until it is
granted, which it is in the first cycle without a write or a fold's second
read. Back-to-back folds and accumulations would otherwise take every macro
cycle for tens of cycles, and the flush would fall behind the spot port. A
waiting read therefore gets about one macro cycle in four, against one
record in 3.68 core cycles at the port.

The overtaking leaves every record and every truncated piece as the issue
order makes it, for these reasons.

* A fold is offered only while the operation queue is empty. An
  accumulation is in that queue from the cycle after its issue, and a fold
  issued later is in the fold queue no earlier, so a fold starts after every
  accumulation issued before it, and after every earlier fold, since folds
  keep their order.
* An accumulation that overtakes the fold of b into a goes to a or to an
  unrelated label, never to b, because the union rewrote every held and
  pending b to a.
* All operations between two frame end markers belong to one frame g and
  use one longest span L. Whether a record is cut depends only on its first
  frame, g and L, and an accumulation of frame g either keeps the first frame
  or starts a new record at g. A record that the fold would cut in issue
  order is therefore cut by the overtaking accumulation instead, as the same
  piece, and the fold's result has the same count, sums, box, first frame
  and span. Only the sums of a saturated record can differ, and those are not
  valid for a centroid.
* The union's parent write is made in the union's cycle as before, so the
  closed-root maps and the finds are unchanged. Only the moment records are
  written later.

A piece cut by an accumulation can therefore reach the port ahead of a piece
of an earlier fold of the same frame, which the record order allows. The
frame end enters the operation queue only when the fold queue is empty, and
the accumulator completes it only when every earlier operation is written, so
the emitter never reads a record with a fold outstanding and the trailer
counts every piece of the frame.

The label b of a queued fold is a live non-root with the link tag of frame
g. The sweep after frame g - 1 does not free it, and the flush of frame g,
whose sweep frees it at a series end, starts only when the fold queue is
empty. A new owner of b writes its record only with an accumulation issued
after the frame end, which the accumulator starts after the fold is written.
So b is neither freed nor reused while its fold waits, also when the pool
runs low and runs are dropped. A core reset empties both queues with the
rest of the core state, and open spots are lost as before. A pix reset in
the middle of a burst ends the frame through the normal frame end, which
waits for the fold queue, so the folds are written before the flush closes
the spots.

.. table:: Accumulator state

   ====================  =========  ================================================
   state                 width      content
   ====================  =========  ================================================
   compute stage         122        operation in the compute stage, loaded from
                                    the resolver's queue
   read register         256        record captured next to the macros
   result register       256 + 9    newest result and its label
   record b              256        first record of a fold, or second piece
   piece buffer          256        truncated piece waiting for the flush
   piece count           16         pieces cut since the last marker, saturating
   emitter wait          2          cycles that the waiting read has been refused
   ====================  =========  ================================================

Closure and flush
-----------------

The flush keeps two 512-bit maps from the reported parent writes. The old map
holds the roots named in the previous frame and not written since, and the
current map holds the roots named in the current frame. Any write to a label
clears its old bit, and a write that leaves the label a live root sets its
current bit (any other write clears it). At the end of frame f the flush takes

* emit = old, or old and current together at a series end,
* old = current, or nothing at a series end,
* current = nothing,

so emit holds exactly the roots that frame f did not touch, or every open root
at a series end.

The flush starts when the resolver presents the frame end, which waits for
an empty fold queue, so no fold of frame f is left waiting when the maps are
taken. From that trigger two tasks run side by side. The emitter waits until
the accumulator reports frame f complete, then takes the labels of emit in
ascending order, 32 at a time, and reads each record. It frees the root as
soon as the read is granted, since the read reaches the macros long before a
new owner of the label could write it. A record whose pixel count reaches the
frame's minimum size is sent as a spot record. The sweep reads the 512
entries of u_parent1 in ascending order, up to one a cycle, and frees each
live non-root whose link tag is neither that of frame f nor that of frame
f + 1 (at a series end, each live non-root whose link tag is not that of
frame f + 1). The sweep writes no root and compresses nothing. The emitter's
frees go to port A before the sweep's.

Truncated pieces from the accumulator are taken ahead of the emitter's reads
and passed on between records at any time. Records wait in a two-record queue
in front of the output FIFO. When emission and sweep are both finished the
trailer is queued, which ends the flush. The flush holds the sequence value of frame f to
compare the link tags.

.. table:: Flush state

   =======================  ========  ===============================================
   state                    width     content
   =======================  ========  ===============================================
   old, current, emit maps  3 x 512   closed-root maps
   emit group, label        32, 9     closed roots of the group being emitted
   sweep address            10        next entry, and running
   sweep free queue         4 x 9     non-roots waiting for port A
   frame sequence           2         tag of frame f
   frame information        140       number, kind, configuration and counts
   spot count               16        spot records of this flush, saturating
   record queue             2 x 256   formatted records for the output FIFO
   =======================  ========  ===============================================

Output FIFO
-----------

The FIFO holds four record slots of four 64-bit words (16 words) in flops,
each slot written through a clock gate. The core writes one whole
record into a free slot in one cycle, and 3-bit record pointers cross in Gray
code. The tx side starts a record only when all four words are in, so a
record leaves without gaps while spot_ready is high.
spot_valid and spot_data come from the output register, and a 2-bit word
position tells which word of the record is presented.

The tx side, the output register, spot_valid and the word position are reset
asynchronously only while tx_rst_n and core_rst_n are both asserted, with a
synchronized release. The write side is reset asynchronously by core_rst_n
alone, together with the flush. A reset of one side alone reaches the tx side
only as a clear request from the write side, so no lone reset edge reaches the
output register or its load.

The request register in core_clk is set by the write side's reset and by a
tx reset. tx_rst_n reaches core_clk through a reset synchronizer, which
stretches a short pulse until two core_clk edges after its release, followed
by a two-flop synchronizer, so the write side sees a tx reset as a level at
core_clk edges. While the request is high, the write side holds its pointer at
0 and rec_ready low, so later records wait in the flush's queue. The request
crosses into tx_clk through a two-flop synchronizer. While the synchronized
request is high, the tx side holds its pointer at 0, closes the open record
and loads no word, all at tx_clk edges. It then answers through a register
that crosses back into core_clk. The write side drops the request once it sees
the answer and the tx reset has ended, and stores no record until the answer
has fallen again. As at the input FIFO, the write pointer passes a third
register after its synchronizer in tx_clk, since a core reset moves it to 0 at
the instant the request rises.

A presented word stays until it is taken. A record cut by the clear is
completed with aborted words once the request has fallen, which is after both
domains are out of reset. The edges at which the FIFO stops and resumes are
given under `Clocks, resets and modes`_.

.. table:: Output FIFO state

   ===================  ========  ====================================================
   state                width     content
   ===================  ========  ====================================================
   slots                4 x 256   records, written through one clock gate a slot
   write count          3         core side, with its Gray copy and rec_ready
   read count           3         tx side, with its Gray copy
   pointer copies       3, 3      each pointer synchronized into the other domain
   pointer stage        3         write pointer copy in tx_clk, one register later
   output register      64, 1     spot_data and spot_valid
   word position        2         word of the record presented
   record open          1         a record has been started
   clear request        1         core side, set by a reset of either side
   clear answer         1         tx side, high while the tx side is cleared
   handshake copies     1, 1      request and answer, each in the other domain
   tx reset level       2, 2      tx_rst_n stretched and synchronized into core_clk
   ===================  ========  ====================================================

Label life cycle
================

A label is free, in the prefetch queue, a live root, a live non-root, or
closed (a live root waiting for the emitter). The life cycle depends on the
frame sequence counter, a 2-bit count in the resolver that advances at each
frame start whatever the frame number, jumps, repeats and aborted frames
included. Touch and link tags are values of this counter.

.. table:: Label events

   ======================  ===============================  ==========================================
   event                   parent write                     made by
   ======================  ===============================  ==========================================
   allocation              none                             pool, when a run needs a new label
   run names the root      parent = L, live, tags = seq     resolver, after the run's unions
   union                   parent[b] = a, live, tags = seq  resolver, b the larger root
   path compression        parent = root, other fields      loader, on a non-root of a find path
                           kept
   free by the emitter     live = 0                         flush, when a closed root's read is granted
   free by the sweep       live = 0                         flush, on an old non-root
   ======================  ===============================  ==========================================

Normal operation across a frame boundary
-----------------------------------------

A spot that continues into frame f + 1 is named by some run of frame f + 1,
through F or through a union, and its root is written with the new tag. A
spot that no run of frame f + 1 names is in the old map when frame f + 1
ends, and is emitted then. The emitted spot is complete, because frame f + 2
links only to runs of frame f + 1, and none of those belongs to it.

A label linked in frame j stays live through the end of frame j + 1, because
the run list of frame j can name it and the loader still finds through it
while frame j + 1 is resolved. The sweep after frame j + 1 frees it. At any
time the live non-roots therefore carry link tags of at most three
consecutive frames, which a 2-bit tag tells apart.

Series end
----------

At a series end the flush closes all open roots, since the new frame starts
with an empty previous list and can reach none of them. The new frame's
labels carry the next tag, which no open label carries, so the sweep and the
maps tell the two series apart even while the first rows of the new series
are labeled during the flush. A core reset ends a series without a flush.
Open spots are lost, and the clear after reset makes all labels free.

Invariants
----------

These follow from the rules above.

#. Held labels, pending loader labels and the label that a run accumulates
   into are roots in the cycle they are used.
#. Unions write only root entries, and the sweep and the loader write only
   non-root entries, so a union never meets either of them on one address.
#. A label on the find path of a run of frame j was linked in frame j or
   later, so it is never freed before the sweep after frame j + 1. A
   compression write therefore never reaches a freed or reused label.
#. A root in the emit map is reachable from no held label, no listed run of
   the previous frame and no pending operation, so emission and frame f + 1
   never meet on one label.
#. A label is allocated only after its free write has been accepted.

Moment arithmetic
=================

Record
------

.. table:: Moment record

   ======  ========  ======  ======================================================
   word    bits      width   field
   ======  ========  ======  ======================================================
   0       19:0      20      pixel count n
   0       20        1       saturation flag
   0       56:21     36      S, sum of counts
   0       62:57     6       span, last frame minus first frame
   1       43:0      44      Sx, sum of count times column
   1       59:44     16      first frame number
   2       43:0      44      Sy, sum of count times row
   2       51:44     8       x minimum
   2       59:52     8       x maximum
   3       41:0      42      Sf, sum of count times (frame minus first frame)
   3       49:42     8       y minimum
   3       57:50     8       y maximum
   ======  ========  ======  ======================================================

Unlisted bits are zero. The widths hold a full spot without overflow. A spot
holds at most 2\ :sup:`20` - 1 pixels and a count is below 2\ :sup:`16`, so
S stays below 2\ :sup:`36`. A column or row is below 2\ :sup:`8`, so Sx and Sy
stay below 2\ :sup:`44`. A piece spans at most 63 frames, so Sf stays below
2\ :sup:`42`. A run's partial sums need 9, 24 and 32 bits for n, s and sx,
and its contributions s times y and s times (g - first) need 32 and 30 bits.

The centroid of a spot is (Sx/S, Sy/S, first + Sf/S), the count-weighted mean
position in column, row and frame. Sf is kept relative to the first frame so
that its width depends on the span and not on the frame number.

Accumulation
------------

An accumulation adds a run (y, xs, xe, n, s, sx) of frame g into record R,
with L the longest span of the frame. Frame differences are taken modulo
2\ :sup:`16`, so the frame number may wrap inside a spot.

#. If the label was just allocated, or R is empty (count 0), R is written as
   a new record: count n, S = s, Sx = sx, Sy = s y, Sf = 0, box from (xs, y)
   to (xe, y), first frame g, span 0.
#. Otherwise, if g - first is L or more, R is sent as a truncated piece and
   replaced by a new record as in step 1.
#. Otherwise count, S, Sx, Sy grow by n, s, sx and s y, Sf grows by
   s (g - first), the box grows to cover the run, and span becomes the larger
   of span and g - first.

A new record needs no clearing of the label's old contents, since step 1
writes all fields.

Fold
----

A union of b under a in frame g folds record b into record a.

#. Each non-empty record whose g - first is L or more is sent as a truncated
   piece (a before b) and then counts as empty.
#. If b is empty, a is unchanged. If a is empty, a takes b. If both are
   empty, a is written with count 0.
#. Otherwise the result takes the older first frame, first = the one with the
   larger g - first. With da = first\ :sub:`a` - first and db =
   first\ :sub:`b` - first, both modulo 2\ :sup:`16`,

   * Sf = Sf\ :sub:`a` + Sf\ :sub:`b` + S\ :sub:`a` da + S\ :sub:`b` db,
   * span = max(span\ :sub:`a` + da, span\ :sub:`b` + db),
   * count, S, Sx and Sy add, and the boxes merge.

Because both records passed the test of step 1, the result ends no later
than frame g and starts after g - L, so a piece never holds more than L
frames and the span field never exceeds 62.

Saturation
----------

When an accumulation or a fold would take the count past 2\ :sup:`20` - 1,
or either record of a fold is already saturated, the result takes count
2\ :sup:`20` - 1 and the saturation flag. It keeps the sums of the record
accumulated into (record a for a fold), without the frame rebase, while box,
first frame and span still follow the rules above. The flag goes out with the
record, and its sums are not valid for a centroid.

Derivation from the reference
-----------------------------

The thesis on a star tracker pre-processing pipeline, section 6.2.2, labels a
thresholded image with a moving kernel that compares each foreground pixel with
its left and upper neighbours (4-connectivity). The pixel takes the feature of
its left neighbour first, of its upper neighbour second, and opens a new
feature table entry otherwise. Per feature, tables keep the brightness sum and
the minimum and maximum coordinates. When a pixel connects two features, the
conflict is resolved by merging their brightness and coordinates and mapping
one label onto the other.

Dace-SPF keeps that scheme with these changes.

* Runs replace pixels. The left neighbour relation is inside the run, so a
  run compares only with the row above, and with the row in the previous
  frame. This is 6-connectivity in x, y and frame. The run takes the label of
  the row above first and of the previous frame second, as the thesis
  prefers its earlier neighbour.
* The label mapping becomes a union-find parent table in which the larger
  root is always linked under the smaller, which keeps the earlier feature
  as the thesis does, and merging the feature tables becomes the fold.
* The thesis finds the weighted centroid by reading the pixels inside each
  bounding box back from a frame store. There is no frame store here, so the
  record keeps first-order moments, and the centroid is each weighted sum
  divided by S. The bounding box is kept as in the thesis, extended by frame.
* The thesis drops features that are too faint or small when it detects
  them. Here a closed spot is dropped when its pixel count is below the
  minimum size.
* The thesis is limited to 253 features an image with no reuse. Here labels
  are freed when a spot closes and reused, with 512 in the pool.

Memories
========

.. table:: Macros

   =====================  ================================  ======================================  ==================================
   instance               macro                             content                                 use
   =====================  ================================  ======================================  ==================================
   u_parent0, u_parent1   RM_IHPSG13_2P_512x16_c2_bm_bist   parent table, identical copies          A writes both, B reads (loader,
                                                                                                    flush)
   u_moment0 to 3         RM_IHPSG13_1P_512x64_c2_bm_bist   record word 0 to 3                      one access a cycle, one address
   u_runs_a0, u_runs_a1   RM_IHPSG13_1P_512x64_c2_bm_bist   run list bank A, runs 0 to 511 and      alternates with bank B at each
                                                            512 to 1,023                            frame start
   u_runs_b0, u_runs_b1   RM_IHPSG13_1P_512x64_c2_bm_bist   run list bank B                         as bank A
   =====================  ================================  ======================================  ==================================

Each macro input is driven straight from a register, and each macro output
is captured by a register next to the macro before any logic. The find walk
also keeps to this, since the loader issues each read address from a
register. Bit masks are tied high, A_DLY and B_DLY are tied to 1 and the BIST
pins are tied off inside the wrappers.

.. table:: Macro timing in ns, rise / fall, at 62 ps slew and 5.1 fF load

   ===============================  ===============  ===============  ===============  ===============
   figure                           1P slow          1P fast          2P slow          2P fast
   ===============================  ===============  ===============  ===============  ===============
   clock to output                  6.447 / 6.334    2.364 / 2.329    6.388 / 6.275    2.337 / 2.301
   address setup                    -0.733 / -0.593  -0.233 / -0.178  -0.733 / -0.593  -0.233 / -0.178
   address hold                     0.845 / 0.697    0.337 / 0.282    0.845 / 0.697    0.337 / 0.282
   data setup                       -0.907 / -0.792  -0.286 / -0.244  -0.670 / -0.608  -0.193 / -0.172
   data hold                        1.017 / 0.896    0.392 / 0.346    0.785 / 0.712    0.299 / 0.272
   enable (MEN) setup / hold, rise  0.322 / 0.372    0.142 / 0.177    0.322 / 0.372    0.142 / 0.177
   ===============================  ===============  ===============  ===============  ===============

The figures are the kit's Liberty tables. The macros' fast corner is
characterized at -55 C and the standard cells' at -40 C. A read leaves
8.695 - 1.05 x 6.447 - 0.261 = 1.66 ns at the slow corner for the wire to the
capture register and its setup, which is why reads are captured next to
the macro.

Clocks, resets and modes
========================

.. table:: Clocks

   ==========  ===================  ===============  ==============================================
   clock       period               source           contents
   ==========  ===================  ===============  ==============================================
   core_clk    8.695 ns (115 MHz)   chip spine       everything except the FIFO edges
   pix_clk     16.0 ns (62.5 MHz)   pixel receiver   input FIFO write side and storage
   tx_clk      8.0 ns (125 MHz)     spot packer      output FIFO read side and output register
   scan_clk    40.0 ns (25 MHz)     tester           every flop, in scan shift only
   ==========  ===================  ===============  ==============================================

The three functional clocks are mutually asynchronous, and each crossing
goes through a synchronizer or a Gray-coded FIFO pointer. Each functional
clock passes a ``clock_mux`` that selects scan_clk when test_mode is 1.

Each domain has an active-low reset port, asserted asynchronously and
released through a ``reset_sync`` in that domain. A reset of one domain
reaches the registers of another only through synchronizers that raise a
FIFO's clear request (see `Input FIFO`_ and `Output FIFO`_). The one exception
is the input FIFO's write side, which core_rst_n resets so that pix_ready
falls at once. All registers of that side are reset together, and a storage
entry written at the assertion is never read, since both pointers restart at
0. A reset of one domain alone does the following.

.. table:: Reset of one domain

   ===========  ==============================================================================
   reset        effect
   ===========  ==============================================================================
   pix_rst_n    Input FIFO emptied on both sides, the read side through a clear request.
                The next beat written is marked, so the parser aborts the frame in progress
                (or ends the series between frames) and hunts. Labeling, open spots and the
                output are kept, and the flush closes every open spot (end kind 2, or 1
                between frames).
   core_rst_n   All core state cleared, open spots lost without a flush. Both FIFOs emptied
                on both sides, the output FIFO's tx side through a clear request. pix_ready
                stays low until the 512-cycle clear has ended. A presented spot word stays,
                and a cut record is completed with aborted words.
   tx_rst_n     Output FIFO emptied on both sides through a clear request, so the records
                in it are lost, and later records wait in the flush's queue until both sides
                are out of reset. A presented spot word stays, and a cut record is completed
                with aborted words. Input and labeling continue.
   ===========  ==============================================================================

The output register, spot_valid and the word position are cleared only when
tx_rst_n and core_rst_n are asserted together, which power-up must do.

No clock needs to run while a reset is asserted. Each side of a FIFO clears at
the edges of its own clock, after the release if that clock was stopped, and
the handshake holds the other side until it has.

The table below counts edges from the assertion or the release of the reset
port, with every synchronizer settling at its first edge, as in simulation. A
synchronizer whose first stage settles one edge late delays the event by one
edge of its clock. The figures after a release hold for a reset held for at
least 50 ns, and a shorter reset can delay them.

.. table:: Reset timing

   ===========  ==========================================  ==========================================
   reset        after the assertion                         after the release
   ===========  ==========================================  ==========================================
   pix_rst_n    pix_ready low at once. The parser can       pix_ready high at the tenth pix_clk
                take beats that were in the input FIFO      edge, the first that can take a beat.
                at the first three core_clk edges, and
                after the third the read side is empty.
   core_rst_n   pix_ready and rec_ready low at once.        pix_ready high once the 512-cycle
                The tx side can load words from its         clear has crossed into pix_clk.
                slots at the first two tx_clk edges,        rec_ready high at the eleventh core_clk
                and loads none from the third.              edge. The first filler of a cut record
                                                            is loaded at the seventh to ninth
                                                            tx_clk edge.
   tx_rst_n     The write side can store records at         rec_ready high at the eleventh core_clk
                the first three core_clk edges and          edge. The first filler of a cut record
                raises the clear request at the third.      is loaded at the seventh to ninth
                The tx side can load words from its         tx_clk edge.
                slots up to the second tx_clk edge
                after that core_clk edge, and loads
                none after it.
   ===========  ==========================================  ==========================================

Words that the tx side loads after the assertion are real words of the record
in progress, or of the next record in its slots, and a record started then is
cut at the clear and completed with aborted words. Records stored or left in
the slots when the FIFO clears are lost.

Two modes are timed. In ``func`` test_mode and scan_en are 0 and the three
functional clocks run. In ``shift`` both are 1 and scan_clk alone clocks
every flop. In test mode each ``reset_sync`` passes its reset port straight
through, so a shifted value never resets a domain, and pix_ready and
spot_valid are held low. The reset ports are held deasserted during shift and
asserted while test_mode changes.

Throughput
==========

The pixel link delivers one beat of four pixels per pix_clk cycle, 250
Mpixel/s. A row of 64 beats takes 1,024 ns, which is 117.76 core cycles, and
the core needs 64 of them for the row's beats at one beat a cycle. A frame of
16,384 beats takes 16,384 core cycles of work within about 30,150 core
cycles of link time. The remaining cycles of each row absorb the resolver's
unions (one a cycle), loader stalls and the single-port macros'
read-modify-write.

The accumulator starts one accumulation every two cycles. A fold starts
four cycles after an accumulation, and the next operation six cycles after
a fold. A waiting emitter read takes about one cycle in four during a flush.
With RUNS_PER_ROW = 24 runs in a row, accumulations take 48 of the row's
117.76 cycles.

Folds come in bursts. A bar that unites k separate runs of the row above
issues k - 1 folds in k - 1 cycles, 23 at k = 24, which take the accumulator
about 140 cycles. The fold queue holds them, so the resolver goes on with the
next runs, their accumulations overtake the queued folds, and the folds
drain in the cycles that accumulations leave free. The average demand
is bounded, since every fold retires a root that a run allocated.

Two conditions bound a pattern inside a frame. The first is the budget of
each row, accumulations at 2 cycles, folds at 6 and the emitter's reads at 1
within 117.76 cycles, taken over the rows that a bar's folds need to drain.
The second is the burst. Let Q be the folds still queued when a bar starts,
those of earlier bars not yet drained in the cycles that accumulations left
free. The bar holds the resolver k + 1 cycles, and 6 more for each fold
beyond a full queue, that is for each of the Q + k - 1 folds beyond
FOLD_QUEUE_DEPTH + 1. A following row of m runs p columns apart arrives in
0.46 m p core cycles and needs 2m cycles of accumulation, so the link sees no
backpressure while

   (k + 1) + 6 max(0, Q + k - 1 - FOLD_QUEUE_DEPTH - 1) + 2m - 0.46 m p <= 29,

the cycles that the 16-beat input FIFO absorbs.

.. table:: Densest patterns free of link backpressure

   ==================  ====================  ==============  ====================
   pattern             budget                bound           measured stalls
   ==================  ====================  ==============  ====================
   pair of rows        8k - 2 a pair         k = 24, p = 4   up to 8 at k = 24
   three zones         8k - 2 a row          k = 13, p = 4   0 at k = 13, 48 at
                                                             k = 14, 621 at 21
   pair beside a       8k - 2 and about 64   k = 18, p = 4   0 at k = 18, 4 at
   250-record flush    reads a pair                          k = 20, 10 at 24
   ==================  ====================  ==============  ====================

Stall and flush figures from the testbench are the largest seen over phases
of core_clk and tx_clk against pix_clk (runs R25 and R27, ``make
clock-phases``). The figures beyond the bounds in this table were measured
during the design review at one phase, with stimuli outside the testbench,
over row counts that it does not record. The testbench's beyond-bounds case
(``make beyond-bounds-run``, a listed miss that fails while these patterns
stall) repeats them with committed stimuli: three zones of 14 runs a row
over 36 rows stall up to 59 cycles (36 rows is the most that 512 labels
hold), ten pairs of 24 runs beside the 250-record flush stall 15 and the
flush takes up to 980 cycles, and a bar over 24 runs ending a frame stalls
76. Every record stays exact.

In the pair pattern a row of k runs that each take a new label is followed by
a bar that unites them, and the pairs alternate between the ends of the row.
The bar's folds wait while the next row's runs pass and drain in the rest of
the pair, so Q is 0 when the next bar starts, the queue holds k - 1 <=
FOLD_QUEUE_DEPTH + 1 and the burst gives 28.8 cycles at k = 24, against the
29 that the FIFO absorbs, so a fraction of a cycle of clock phase decides
whether the link stalls. The 21 pairs stall up to 8 pix cycles. The budget,
190 of 235.52 cycles at k = 24, holds with room.

In the three-zone pattern every row holds k one-pixel runs four columns apart
and a bar. Zone z covers columns 84z to 84z + 83. Row y holds its runs in zone
y mod 3 and a bar over the runs of row y - 1 in zone (y - 1) mod 3, so each
row has the load of a whole pair. A bar in zone 2 ends its row, and the bar
in zone 0 of the next row starts about 40 cycles later with most of the
first bar's folds still queued. The budget of 8k - 2 cycles a row allows
k = 14, and the carried folds take the rest, so the measured bound is k = 13
(102 cycles a row). It is the densest stall-free pattern inside a frame.

A flush of 250 records beside the pattern takes about 32 reads in each row
of its eight, and each read that the accumulator grants delays an
accumulation. Beside such a flush the pair pattern is free of backpressure up
to k = 18, and the three-zone pattern keeps its bound.

The frame boundary has a condition of its own. The frame end waits for an
empty fold queue, and the next frame's start and every run of its row 0 wait
behind it, so the runs of row 0 cannot overtake the folds of row 255. The wait
is needed, since an accumulation of frame g + 1 that overtook a fold of frame
g could build a piece of more than L frames. A bar over k runs that ends
row 255 therefore holds the link for its unions and all its folds, and

   (k + 1) + 6 (k - 1) <= 29

gives k = 4 whatever row 0 of the next frame holds. The measured stall is 0
for k = 4 with 24 runs in row 0, 4 cycles at k = 5, 7 at k = 6 and 76 at
k = 24, and with 4 runs in row 0 still 74 at k = 24. Beside a 250-record
flush the bar over 4 runs stalls up to 6 pix cycles.

The label pool limits how often a pattern repeats. A pair takes k new
labels, and a label linked in frame g stays live until the sweep after frame
g + 1, so a frame that follows an empty frame holds at most 21 pairs at
k = 24 (504 labels), or 39 rows of the three-zone pattern at k = 13 (507).

Pictures outside these bounds are still processed exactly. A bar over more
runs than the bounds allow, a run that unites the roots of 24 runs above and
of 24 runs of the previous frame (47 folds), rows of runs closer together
than the burst condition allows and the three-zone pattern above k = 13 all
make the resolver wait, and pix_ready falls while the input FIFO is full. The
wait lasts at most 6 cycles for each fold of one bar and ends when its
folds have drained, so the link sees backpressure for a bounded time, and no
run or record is lost or changed. This remains an open item against the
requirement that the link sees no backpressure. The bounds of release 1.1
are given under `Link bounds of release 1.1`_.

The testbench checks the pair bound with no link stall cycle allowed, on a
frame that follows an empty frame and is followed by one (the ``dense``
run). The testbench's core_clk runs at 8.696 ns, since the simulator rounds
its half period to 1 ps, and there release 1.0 passes that run. At the
nominal 8.695 ns release 1.0 fails it at every phase tried (R27), and
release 1.2 passes it at all of them.
Rows 100 to 141 hold 21 pairs of one-pixel runs four columns apart and their
bars.

.. table:: Pattern at the bound, pair j = 0 to 20

   ==========  ==================================  ======================
   pair        runs in row 100 + 2j                bar in row 101 + 2j
   ==========  ==================================  ======================
   j even      24 pixels at columns 163, 167, ...  columns 163 to 255
               255
   j odd       24 pixels at columns 0, 4, ... 92   columns 0 to 92
   ==========  ==================================  ======================

Each pair becomes one spot of 117 pixels, and the flush after the following
frame sends all 21. The bench runs at the other bounds use the same frame
order: the three-zone pattern at k = 13 in rows 100 to 139 (39 spots of 62
pixels), and a bar over the four runs at columns 243, 247, 251 and 255 of
row 254, from column 243 to 255 in row 255, followed in row 0 of the next
frame by 24 one-pixel runs at columns 0, 4, ... 92. A last scene closes 250
spots of 2 x 2 pixels at the end of an empty frame, beside 14 pairs of 18
runs from row 0 of the next frame, and holds that flush to 1,100 cycles as
well as the link to no stall. The workload run, with about 200 spots a
frame, shows no link stall either.

The loader must deliver a row of up to RUNS_PER_ROW labels within a row time.
It reads one run and makes one parent read a cycle, so a row of m runs whose
labels are k\ :sub:`i` hops from their roots costs about m + sum(k\ :sub:`i`)
reads plus 8 cycles of latency. Compression leaves a label found in one row
at most one hop from its root, plus one hop for each union of its root since.
In the interlocking stripes of second-review case SR-2 (24 stripes, one
bridge a row) this is at most 2 hops, and 24 runs at 2 hops are 72 reads and
8 cycles of latency, within 117.76 cycles. A unit simulation of the resolver and
loader at the link rate measured at most 69 parent reads in a row, with no
wait at any row start.

A chain built with no finds in between is walked in full the first time. A
chain of 32 labels of one row, linked one after the other in the previous
frame, needed 122 reads and held one row start for 17 cycles, within the 29
cycles that the 16-beat input FIFO absorbs at the link rate. Deeper or
repeated chains of this kind can reach the link.

Flush bound
-----------

A flush must take at most 1,100 core cycles for up to 250 spot records with
spot_ready high, so that it is over long before the next frame ends and the
link sees no backpressure. The testbench measures it (flush_cycles) from the
pix_clk edge that takes the header ending a frame to the tx_clk edge that
takes the last word of that frame's trailer, in core periods. The sweep takes
512 cycles and runs beside the emitter. The emitter's work is set by the spot
port: 250 records and the trailer are 1,004 words, and at one word per 8 ns
tx cycle they take 8.03 us, or 924 core cycles. That leaves about 176 cycles
for the last row of the frame to drain through the accumulator, the first
record read and the crossings into and out of the core.

The frame end waits for the fold queue, so the drain is counted from the
start of the last bar, which is presented to the resolver only after the
header that ends the frame. A bar over k runs in row 255 holds the flush for
its k + 1 cycles of unions and k - 1 folds at 6 cycles. Within the frame
boundary condition of `Throughput`_ (k <= 4) this adds at most about 25
cycles to the quiet case, and the first record read and the crossings take
about 47 cycles (the workload run's longest flush is 916 cycles for 235
records and a trailer in runs R12 to R14, against 869 cycles of words at
the port). The bound is therefore stated for a last row inside that
condition. The dense run of the testbench holds a flush of 250 records
behind a bar over four runs in row 255 to the bound, and it takes 972
cycles (the sign-off's bench group alone at commit ba1e51a, and release run R14).

Larger bars in the last row are outside the bound of release 1.0 (release
1.1 removes the condition, see `Flush bound of release 1.1`_). With 250
records, a bar in row 255 over 24 runs of row 254 gives a flush of 1,116
cycles with up to 24 runs in row 0 of the next frame, and a run in row 255
that unites 24 one-pixel roots of row 254 with 24 of the previous frame's
row 255 (47 folds) 1,260 cycles with the same (the measurement cases of
R27). The testbench's beyond-bounds case (``make beyond-bounds-run``) holds
both with row 0 empty, 1,112 and 1,256 cycles; the design review measured
1,111 and 1,254 with earlier stimuli.

Four slots keep the port busy. A slot is reused after one core write, a
pointer crossing into tx_clk with its third register, four reads and a
crossing back, about 100 ns. Four slots in that time give a record every 25 ns
against the port's 32 ns, so the port and not the FIFO sets the pace. Two
slots would give 50 ns a record and a flush of about 1,450 cycles.

The emitter's 250 reads compete with the next frame's operations for the
moment macros, and the record queue and output FIFO hold only six records,
about 22 cycles of port time. A waiting read therefore takes one macro cycle
in about four (see `Moment accumulator`_). Without that share, 250 records
closing at a frame end beside the pair pattern at k = 24 from row 0 of the
next frame took 1,152 cycles. With it they take 975.

Beyond 250 spots, or with spot_ready low, the emitter goes on at the port's
pace. The workload run of the testbench measures 916 core cycles for its
longest flush, which sends 235 spot records (runs R12 to R14).

Change for release 1.1
======================

Release 1.1 changes the fold and frame-end logic of release 1.0 as a
functional ECO on the 1.0 layout. The sections above describe release 1.0,
and this section gives what 1.1 changes and the bounds that follow. The
interface and the records stay as they are.

Cause
-----

Two rules of 1.0 set the limits that the beyond-bounds case shows.

* Each operation reserves its piece places when it starts, and the piece
  buffer has two. A fold reserves both and releases them at its merge, four
  cycles after it starts, and the cycle after the merge is its write. The
  next operation therefore starts six cycles after a fold, although a fold
  needs only three macro cycles (two reads and a write).
* The frame end waits for an empty fold queue, and the next frame's start,
  its row 0 and the flush's trigger wait behind it. A bar over k runs in
  row 255 therefore holds the link for its unions and all its k - 1 folds,
  and the flush starts only once they are written.

The six-cycle spacing sets the three-zone limit, and the frame-end wait sets
the frame-boundary limit and both last-row flushes. The pairs beside a flush
have a third cause, the emitter's reads among a row of accumulations, which
the change leaves as it is (see `Link bounds of release 1.1`_). Releasing a fold's places early when record b
needs no cut does not shorten the spacing by itself, because the test on
record b is known only three cycles after the fold starts and a fold
started then still needs two places while the first fold holds the place
for record a. The change therefore gives the pieces enough places for two
folds in flight, and lets the frame end pass the folds.

Piece queue
-----------

The two-place piece buffer becomes a piece queue of four places. The queue
holds its pieces in cut order without gaps, and the flush takes the oldest.
Each operation reserves at its start one place for each piece it can cut
(one for an accumulation, two for a fold), so a piece still never waits
inside the pipeline. The reservation is a count, as in 1.0: an operation
starts only while the pieces held and the places reserved by the operations
in flight leave room for its own. A reserved place that stays empty is
released in the cycle after the operation's merge, and a used place when the
flush takes its piece. Since the queue has no gaps, a released place never
lies behind a held piece (design review finding CR-1).

The 1.0 piece register becomes the staging register of the queue. At its
merge an operation writes the record read (record a, or the record that an
accumulation adds to) into it, whether or not it cuts, and a fold writes
record b into it from the fold register in the cycle after its merge. In the
cycle after each of these writes the registered cut result decides whether
the staged record is a piece, and a piece moves into the first place after
the pieces held, so pieces leave a before b as in 1.0. The fold register
keeps record b only until then, and the next fold loads it three cycles after
the first fold's merge at the earliest. No other merge falls in the cycle
after a fold's merge, so the two writes into the staging register never
meet.

The cut tests therefore drive only flag registers and the queue's counts,
the four places are loaded only from the staging register with enables from
registered state, and the forwarding multiplexer and the merge logic, the
block's longest paths, keep their 1.0 structure. The queue offers a piece of
record a to the flush two cycles after the merge and one of record b three,
one and two cycles later than in 1.0.

With four places a fold can start while the previous fold still holds its
two, so back-to-back folds start every three cycles, and any operation can
start three cycles after a fold. The other spacings stay as in 1.0: two
cycles after an accumulation, four from an accumulation to a fold, and never
in the cycle of a write. The frame end marker still completes only when
every earlier operation is written and the queue is empty.

Frame end ahead of the folds
----------------------------

At the end of a frame that the next frame continues (not a series end), the
resolver presents the frame end after its last parent write, whatever the
fold queue holds. The folds queued at that moment are the folds of the
closed frame. The accumulations ahead of the frame end in the operation
queue belong to the closed frame too. The frame end is kept apart from the
operation queue as the pending frame end, with the closed frame's number
and span. As in 1.0, the resolver waits until the flush has taken the frame
end, so the closed-root maps are taken before any parent write of the next
frame, and only then goes on with the next frame's start and rows (design
review finding CR-4).

The accumulator is offered operations in this order.

#. The closed frame's accumulations, in their order, with the closed
   frame's number and span.
#. The pending frame end, as soon as no closed-frame accumulation or fold
   is queued, ahead of every later operation.
#. The next frame's accumulations, in their order, as in 1.0, except that an
   accumulation whose label is record a of a queued closed-frame fold is
   held until no such fold is queued.
#. The folds, in their order, the closed frame's with its number and span
   and later ones with the frame's own. The fold queue's head is offered
   while the operation queue is empty and no run waits in the resolver, as in
   1.0, and also while the fold queue is full or the operation queue's head
   is held, so a held accumulation never waits for a fold that waits for it.

The held test compares the label of each operation queue entry in every
cycle with record a of every queued closed-frame fold, and registers the
result. An entry that takes an existing label waits one cycle after it
enters to be tested while closed-frame folds are queued, and an entry with a
new label from the pool, which can never be such a record, is not tested. A
held entry is released at most one cycle after its last matching fold has
been taken. Testing the stored label rather than the entering one keeps the
comparators off the resolver's path to the operation queue. The closed set only shrinks
once the frame end has been presented, so the registered result is never
too late to hold. A fold that has been taken is ahead of the accumulation in
the accumulator's own order, which forwards its result as for any two
operations on one label.

The frame end stays pending until the accumulator has completed it. A second
frame end waits while one is pending. Between two frames of one series this
never stalls, since the closed folds drain in at most 24 folds of three
cycles and such a frame lasts at least 16,384 cycles. A frame aborted soon
after its start waits a few cycles for it, with no effect at the ports.

At a series end the frame end keeps the 1.0 rule and waits for an empty fold
queue. The flush at a series end emits every open root and frees every
non-root of the closed frame, so no fold of that frame may still be queued.

Pieces by frame
---------------

An accumulation of the next frame can start, and cut a piece, before the
pending frame end is complete. The resolver marks each operation that it
offers while a frame end is pending and that belongs to the next frame, and
the accumulator counts the pieces of marked operations apart. When the
frame end completes, it reports the unmarked count as the closed frame's,
and the marked count becomes the start of the next frame's count. Such a
piece can reach the port before the closed frame's trailer, which the record
order allows, since it comes after the trailer of the frame before.

Emitter start
-------------

The flush starts when the resolver presents the frame end, as in 1.0, and
its emitter now starts reading at once. At a series end it still waits until
the accumulator reports the frame complete. The trailer waits for that
report in every case, so it still counts every piece of the frame.

Order and exactness
-------------------

The records and pieces stay as the issue order makes them, for these
reasons.

* Within one frame the order rules of 1.0 hold unchanged. Folds keep their
  order, a fold starts after every accumulation issued before it, and an
  accumulation that overtakes the fold of b into a goes to a or an unrelated
  label.
* An accumulation of the next frame can overtake only closed-frame folds.
  It never goes to label b of such a fold, since b is a live non-root, which
  no run names and which the pool does not hand out before the sweep after
  the next frame. It never goes to label a of such a fold, since it is held
  until those folds have left. Any other label is a record that no queued
  closed-frame fold touches, so the overtaking changes no record.
* A fold chain that crosses the frame boundary (a fold of b into a in the
  closed frame, then of a into c in the next) keeps its order in the fold
  queue, and an accumulation into c is not held by the first fold, whose
  record a is not c. It overtakes the second fold under the same-frame rule.
* The emitter reads only roots that the closed frame did not touch (at a
  series end it waits for the report). Every fold and accumulation of the
  closed frame writes a root that the closed frame named, and the next
  frame's operations reach only roots that it names or new labels, so the
  emitter never reads a record that a queued operation will change.
* Label b of a closed-frame fold keeps the link tag of the closed frame. The
  flush of the closed frame frees only non-roots with other tags, and the
  next frame end, whose flush frees b, waits until the pending frame end is
  complete, which is after every closed-frame fold.
* A core reset empties both queues and the pending frame end with the rest
  of the core state. A pix reset ends the frame through the frame end of its
  kind, so its folds drain either as closed-frame folds or, where that kind
  ends the series, ahead of the frame end as in 1.0.

Link bounds of release 1.1
--------------------------

This subsection gives the bounds of the first part of the change, with the
16-beat input FIFO of release 1.0. The second part doubles the FIFO, and the
bounds of the release are under `Input FIFO of 32 beats`_.

In the changed design an accumulation takes two cycles of the accumulator
and a fold three. The first fold after an accumulation starts two cycles
later, and the second accumulation after a fold can lose two cycles to the
writes of the operations in flight. An emitter read that takes its turn
costs an accumulation stream two cycles, since the accumulation that it
displaces cannot start in the next cycle either, which is the write of the
accumulation before, and it costs a fold stream three. While a flush is paced
by the port, a read is due about every 3.7 cycles. The three conditions of
`Throughput`_ become the following.

The budget of a row is 2 cycles an accumulation, 3 a fold and 2 a read within
117.76 cycles. The burst condition becomes

   (k + 1) + 3 max(0, Q + k - 1 - FOLD_QUEUE_DEPTH - 1) + 2m - 0.46 m p <= 29,

with 2 cycles more for each read that falls in the burst beside a flush.

At a frame boundary the resolver is held only for the last bar's k + 1
cycles of unions. The closed folds drain beside the next frame's row 0,
whose accumulations come first, and Q for a union burst in row 0 or row 1 is
the number of closed folds still queued when it starts (k - 1, less about
one fold for every three cycles since the frame start). When row 0 of the
next frame has no union burst and no flush of more than a few records runs
beside it, its m runs p columns apart wait behind the bar's k + 1 union
cycles and about 6 cycles of row end, frame end and frame start, and a bar
over k runs ending a frame is free of backpressure while

   (k + 1) + 6 + 2m - 0.46 m p <= 29,

which gives k = 18 with 24 runs four columns apart in row 0 and k = 22 with
a row 0 of few runs. The closed folds then drain beside row 0 and row 1
(2 x 24 + 3 x 23 + 2 = 119 cycles of work within the row time of 117.76
cycles).
A union burst in row 0 meets the closed folds. A bar over 24 runs in row 0
that follows a bar over 24 runs ending the frame starts with about 17 closed
folds queued, and the design review's cycle model gives 16 pix cycles of
stall (after bars over 12, 16 and 20 runs, 3, 4 and 10). Beside a flush of
250 records the row-0 limit of a flush applies, and 24 union-free runs in
row 0 stall about 6 pix cycles in the model (design review finding CR-2).
Run R15 measured one pix cycle of stall for the bar over 24 runs ending a
frame with 24 runs in row 0, where the condition gives 34.8 cycles against
29.
A row 0 that continues the spot of the last bar, which needs a spot reaching
from row 0 to row 255 of the frame, has its accumulation held until the
bar's folds have drained, and the model gives 40 pix cycles of stall (62
beside a flush).

.. table:: Densest patterns free of link backpressure in release 1.1

   ==================  ===================  ===============  ====================
   pattern             budget               1.0 bound        1.1 bound
   ==================  ===================  ===============  ====================
   pair of rows        5k + 1 a pair        k = 24, p = 4    k = 24 (RUNS_PER_ROW)
   three zones         5k + 1 a row         k = 13, p = 4    k = 15, p = 4
   pair beside a       5k + 1 and about     k = 18, p = 4    k = 18, p = 4
   250-record flush    64 reads a pair
   three zones beside  5k + 1 and about     k = 13           k = 15
   a flush             32 reads a row
   bar ending a frame  k + 7 cycles and     k = 4            k = 18 with 24 runs
                       row 0                                 in row 0, no flush
                                                             (R15: 1 stall cycle
                                                             at k = 24)
   ==================  ===================  ===============  ====================

The three-zone bound of 15 takes the burst condition with no fold of the
previous bar drained when the next bar starts (Q = k - 1), which gives
7.16 k <= 109. The row budget alone allows k = 23 (116 of 117.76 cycles), and
the review's model gives 0 stall cycles up to k = 19, so the measured bound
can lie above 15. Beside a flush the budget gives 5k + 33 <= 117.76, k = 16,
and the burst condition keeps 15.

The pair pattern beside a flush keeps its 1.0 bound of 18 runs (design
review finding CR-3). Its limit is the row of runs after a bar, whose
accumulations arrive one every 1.84 cycles while each emitter read costs
them two cycles, and the change does not touch accumulations. The review's
model gives 0, 4 and 12 stall cycles at 18, 20 and 24 runs, as in 1.0, and
run R15 measured 15 at 24 runs. Of the beyond-bounds scenes of release 1.0,
the three zones of 14 runs lie inside these bounds (R15: no stall), the bar
over 24 runs ending a frame just outside (R15: 1 stall cycle), and the ten
pairs of 24 runs beside the 250-record flush outside.

The worst case of one run is a run that unites RUNS_PER_ROW roots of the row
above with RUNS_PER_ROW of the previous frame's row (47 folds). Its unions
fill the fold queue after 24 cycles, and each of the other 23 waits for a
fold to start, three cycles each, so the run holds the resolver about
24 + 3 x 23 + 2 = 95 cycles (1.0: about 164), and the link sees about
(95 - 29) / 1.84 = 36 pix cycles of backpressure (1.0: about 73, measured
155). Beside a flush the folds start about every 4.3 cycles and the model
gives 58. Even a
fold queue of 48 entries would leave the 47 unions at one a cycle, 49 cycles
against the 29 that the input FIFO absorbs. These stalls remain open items
against the requirement.

Input FIFO of 32 beats
----------------------

The change leaves two stalls of the beyond-bounds scenes (run R15): the pairs
beside a 250-record flush, where each emitter read costs an accumulation two
cycles (design review finding CR-3), and the bar over 24 runs ending a frame,
whose unions and frame events hold the resolver before row 0's runs. Both
are a backlog ahead of the accumulator larger than the 29 core cycles that
the 16-beat input FIFO absorbs, and run R16 measured three ways to buffer it.
The second part of release 1.1 therefore doubles the input FIFO to 32
entries.

The FIFO keeps its structure. Each entry is written through a clock gate of
its own, the pointers are Gray counts one bit wider (6 bits) with the same
two-flop synchronizers and the same third register on the read side, and
pix_ready, the clear handshake, the mark bit and test mode act as described
under `Input FIFO`_. The storage grows to 32 x 65 bits on pix_clk, and the
pointer copies, the pointer stage and both Gray counts grow to 6 bits.

At the link rate 32 beats take 58.9 core cycles (16 beats 29.4), so the right
side of the burst condition and of the frame-boundary condition under `Link
bounds of release 1.1`_ becomes 58.9, and the bounds of release 1.1 are those
of the table below, which replace the table in that subsection (design review
finding CR-9). The pairs beside a 250-record flush are free of backpressure up
to RUNS_PER_ROW runs (backlog about 57 cycles at 24 runs), and so is a bar
over up to RUNS_PER_ROW runs ending a frame, with up to RUNS_PER_ROW runs in
row 0 (34.8 cycles), beside a flush too. A run in row 255 with f folds holds
the resolver about 26 + 3 (f - 24) cycles, and about 10 more pass for row 0
and the frame events, so with no large flush at that frame end it is free for
f <= 31. Beside a flush of 250 records the emitter's reads fall among row 0's
accumulations at two cycles each, and the bound is f <= 29 (design review
finding CR-6). The run with 47 folds still stalls the link, 23 pix cycles
with 24 runs in row 0. With no flush beside it, about 100 cycles of
buffering, a FIFO of 64 beats, would absorb it. Beside a 250-record flush the
same run stalls 29 pix cycles at 32 beats (the review's model gave 43 and
about 75 beats, a FIFO of 128, design review finding CR-8).

.. table:: Densest patterns free of link backpressure with the FIFO of 32 beats

   ==========================  ==================  ============================================
   pattern                     bound               measured (design review of the FIFO)
   ==========================  ==================  ============================================
   pair of rows                k = 24              0 stall cycles
   three zones                 k = 19              0 at k = 20, 28 at k = 21
   pair beside a 250-record    k = 24              0 at k = 24, first rows 0 to 8
   flush
   three zones beside a flush  k = 16              0 at k = 16, 9 at k = 17
   bar ending a frame, 24      k = 24, with or     0 at k = 24 with and without the flush
   runs in row 0               without a flush
   run in row 255 with f       f = 31, or 29       no flush: 0 at f = 32, 1 at 33. Beside the
   folds, 24 runs in row 0     beside a 250-       flush: 0 at 29, 1 at 30, 3 at 31
                               record flush
   ==========================  ==================  ============================================

The three-zone bounds follow from the burst condition with 58.9
(7.16 k <= 139) and, beside a flush, from the row budget (5k + 33 <= 117.76).

.. table:: Figures of the FIFO of 32 beats on the RTL (run R16)

   ==================================================  ========  ===========
   figure                                              R15       32 beats
   ==================================================  ========  ===========
   pairs beside the flush, stall (pix cycles)          15        0
   bar over 24 runs ending a frame, stall              1         0
   47-fold run with 24 runs in row 0, stall            39        23
   cells (synthesis, macros in)                        51,212    53,235
   registers                                           12,805    13,854
   ==================================================  ========  ===========

Of the 1,049 new registers, 1,044 are on pix_clk (1,040 of storage and the
wider write count), which doubles that clock's sinks from about 1,069 to
about 2,113, with 16 more clock gates, and 5 on core_clk (the wider read
count and the write pointer's synchronizer and third register). The pointer's Gray chain from
the read side through the parser is one bit longer and lost 0.44 ns in
synthesis with ideal clocks (R16).

Flush bound of release 1.1
--------------------------

The flush starts when the last row's unions are done and its emitter starts
at once, so the folds of the last row no longer lengthen it. A bar over k
runs in row 255 adds its k + 1 cycles of unions, at most 25, against the 23
cycles that a bar over four runs took in 1.0 (5 cycles of unions and 3 folds
at 6 cycles). The flush of 250 records behind a bar over up to RUNS_PER_ROW
runs in row 255 is therefore about that of the dense run, 972 cycles in run
R14, within the bound without a condition on the last row (review model 969).

Behind the run with 47 folds in row 255, the frame end waits for its unions
(about 95 cycles), so the flush of 250 records takes about 972 - 23 + 95 =
1,044 cycles (model 1,038; measured up to 1,045, and 1,047 with 24 runs in
row 0; 1.0: 1,256 and 1,260),
within the bound. At a series end the frame end waits for the fold queue as
in 1.0, and the folds drain at three cycles each. The same run before a
series end gives about 1,044 + 3 x 24 = 1,116 cycles (model 1,114; measured
1,126) and stays outside the bound, and the first rows of the next series
then stall the link 68 pix cycles. A bar over 24 runs before a series end
gives about 1,042 (model) and lies inside the bound.

State added
-----------

.. table:: State of release 1.1 against 1.0

   =====================  =========  ================================================
   state                  width      content
   =====================  =========  ================================================
   piece places           4 x 241    the piece queue, loaded from the 1.0 piece
                                     register, which now stages every merge
   piece queue control    3, 2, 3    pieces held, oldest place, places reserved
   cut results            5          registered cut tests of the merge and of record
                                     b, record b moving, marked merge, accumulation
                                     merged
   next-frame pieces      16         pieces of marked operations, saturating
   marked stage           1          marked operation in the compute stage
   closed folds           24, 1      one flag a fold queue entry, any queued
   pending frame end      1, 2, 1    pending, closed-frame accumulations queued,
                                     frame end taken
   held entries           2 x 2      held and not yet tested, a flag each an
                                     operation queue entry
   =====================  =========  ================================================

The pending frame end reuses the 1.0 registers that keep the frame number and
span of a queued frame end. The 1.0 piece flags, the credit count, the count
of queued frame ends and the marker bit of each operation queue entry go.
Synthesis of the changed RTL with the 1.0 settings (run R15) gives 51,212
cells with the macros and 12,805 registers, against 48,228 and 11,787, that is 2,984 cells
and 1,018 registers more (design review finding CR-5 estimated about 2,800
cells), and 3.1% more cell area. The four places are most of it.

Tests
-----

The bench runs the beyond-bounds scenes as two runs of their own
(``beyond_burst`` with the pairs beside a flush and the three zones,
``beyond_last_row`` with the two last-row flushes, the bar ending a frame
and the run with 29 folds in row 255 beside a 250-record flush) and prints the link stall cycles of their windows and their longest
bounded flush, which the sign-off of release 1.1 holds to 0 and 1,100 cycles
as goals. The cases of the design review of the change are the scenes of a
third run, ``fold_order``, which checks every record and piece. Every 1.0
case passes unchanged.

Results
-------

On the patched RTL of release 1.1 (run R17, commit 155d444) every bench run
passed, the beyond-bounds windows saw no link stall cycle (the pairs beside
the 250-record flush, the three zones of 14 runs and the bar over 24 runs
ending a frame), and the longest bounded flush of the beyond-bounds scenes
was 1,044 core cycles, the 47-fold run in row 255, as `Flush bound of
release 1.1`_ derives (about 1,044). The workload, dense and overflow runs
gave 0 and 916, 0, and 66, as in 1.0. Lines and branches were covered at
99.655% and 99.123%, and the mutant draw caught 26 of 30, the four survivors
being those of 1.0. At every clock phase tried the beyond-bounds windows stay
at 0 stall cycles on the RTL of release 1.2 (runs R25 and R27).

The release run of release 1.2, R26 (commit ebc9543), ran the bench of the
patched copy on the RTL and on its netlists within the whole sign-off of the
ECO's configuration, which ended SIGNOFF PASS. Both goals held: no link
stall in the beyond-bounds windows (goal at most 0) and every bounded flush
of those scenes within 1,100 cycles, the longest 1,044. On the ECO
layout the worst setup slack was +0.344 ns (func, slow corner, the run
extractor's foreground register into its payload register) and the worst
hold slack +0.039 ns (func, fast corner, the pixel port into the input
FIFO). The synthesis of the patched copy has 53,217 cells, the sign-off's
count without the macros.

What the change leaves. The run with 47 folds stays outside the link bounds
above and stalls the link (23 pix cycles with 24 runs in row 0, 29 beside a
250-record flush), and before a series end its flush stays outside the bound
(1,126 cycles, with 68 stall cycles in the first rows of the next series),
the largest figures seen over clock phases (R25, R27). Both are open items.

Change for release 1.2
======================

Release 1.2 is release 1.1 with one change in the parser, taken through the
ECO on the 1.0 layout as 1.1 is. The interface and the records stay as they
are.

The read side of the input FIFO drops its output beat at the core_clk edge
at which the synchronized clear request arrives, whether the parser has
taken the beat or not. No unit may therefore act on a beat, or decide an end
kind from it, in a cycle in which it does not take that beat. In releases
1.0 and 1.1 a frame header that follows a held frame is read twice. In the
first cycle the parser closes the held frame with the end kind that the
header's number decides and leaves the beat in place, and in the next it
starts the new frame from the same beat. A clear that lands between the two
cycles leaves the held frame closed as continuing and the new frame never
started, so the marked beat after the reset finds no open frame, no series
end is sent, and the open spots of the held frame wait for a frame that
never comes.

In release 1.2 the parser takes the header in the cycle that closes the held
frame and loads its number into the frame number register, whose old value
the closing item takes at the same edge. A start pending flag then sends the
new frame's start in the next cycle in which the output register is free,
from that register and the pending configuration, without reading a beat. A
marked beat that arrives meanwhile waits one cycle and then aborts the new
frame with end kind 2, which also ends the series. The frame end, the frame
start and the first pixel beat leave the parser in the same cycles as
before, and the header's FIFO entry is freed one cycle earlier.

The marked-beat branch is the only other one that acts on a beat without
taking it. It closes what is open with the end kind that the parser's own
state gives (aborted inside a frame payload, series end otherwise) and sets
mark handled, and the beat is then read again while hunting. Its action
follows from the reset and not from the beat's content, so a second clear
that withdraws the marked beat undoes nothing that it decided, and the next
beat written after that clear carries the mark again.

.. table:: State of release 1.2 against 1.1

   =============  ======  ======================================================
   state          width   content
   =============  ======  ======================================================
   start pending  1       a frame header was taken with the end of the held frame
   =============  ======  ======================================================

Tests
-----

The case ``header_reset`` holds ten scenes. Each sends a frame with one 3 x 3
spot, then the header of the next frame and no further beat, and asserts a
pix reset 0 to 28.8 ns after the pix_clk edge that takes the header, in
steps of 3.2 ns, followed by an end-of-series header. Its expectation
accepts the two correct outcomes as the forms of a choice: the header taken,
so that the held frame continues and the next frame is aborted and sends the
spot, or the header lost in the input FIFO, so that the held frame ends the
series and sends the spot. The bench has no thirteenth run, so ``fold_order``
ends with the same scenes. Without the change two of the ten scenes fail on
their records, with release 1.0's RTL as with 1.1's (run R24).
``make eco-header-reset-unmended`` shows that failure on every CI run, and
``make header-reset-run`` is the listed miss of release 1.0.

Size
====

The sizing parameter is RUNS_PER_ROW, planned at 32 and accepted from 24 to
48. At 32 the resolver holds 128 runs of 25 bits in its four sets. The first
synthesis of the whole block sets RUNS_PER_ROW to the value that comes
nearest 31,000 cells, and the core is sized from that synthesis. It gave
53,299 cells at 32 and 49,697 at 24, so RUNS_PER_ROW is 24.

.. table:: Cells at RUNS_PER_ROW = 32

   ==================================  ===========  =====================
   unit                                plan         unit synthesis
   ==================================  ===========  =====================
   label resolver                      9,000        19,467
   moment accumulator                  6,500        9,628
   input FIFO                          3,000        2,252
   closure, flush and emitter          2,800        11,913
   run extractor                       2,500        4,439
   label pool                          2,000        3,857
   output FIFO                         1,800        2,240
   union-find engine                   1,500        408
   run lists and loader                1,000        5,501
   parser                              800          820
   clocks, resets and wrappers         300          not synthesized alone
   total                               31,200       about 60,500
   ==================================  ===========  =====================

The unit syntheses were made at the slow corner and 8.695 ns, each unit
alone. They hold about 12,000 registers and 0.98 mm\ :sup:`2` of standard
cells, 1.15 mm\ :sup:`2` with scan flops. Most of the excess over the plan is
the hold multiplexer of each register with an enable, since the kit has no
enable flop, and the comparators and loads of the resolver's four held sets.
The whole block at RUNS_PER_ROW = 24 synthesizes to 49,697 cells with
11,507 registers. The closed-root maps and the four-record output FIFO, which
answer the second review's flush case, hold about 2,000 of the registers
that the plan did not count.

The fold queue of 24 entries, the emitter's share and the FIFOs' clear
handshakes added 280 registers, while clock gates in place of the
accumulator's hold multiplexers and the record registers' dropped pad bits
removed more cells than the additions brought. The RTL of runs R12 to R14
synthesizes to 48,228 cells with the ten macros (48,218 without them, the
sign-off's count) and 11,787 registers.

Floorplan
=========

Core size
---------

The core is sized so that standard cells, counted as scan flops, and macros
fill 53% of it. The macros take 1.378 mm\ :sup:`2` (eight 784.48 x
191.34 um and two 402.61 x 219.77 um). The die is a 1.6:1 rectangle, long in
x along the data flow. Its width W solves

   (W - 2 x 20.16) (W / 1.6 - 2 x 22.68) = core area,

where the 20 um margins are rounded up to the site grid (0.48 x 3.78 um), and
the core is then rounded to whole sites and rows.

.. table:: Core and die

   ==================================  ==================  ==================  ====================
   figure                              plan estimate       stand-in netlist    unit syntheses
   ==================================  ==================  ==================  ====================
   standard cells with scan flops      0.63 mm2            0.608 mm2           1.15 mm2
   core area at 53%                    3.79 mm2            3.75 mm2            about 4.8 mm2
   die                                 2,515 x 1,572 um    2,505 x 1,565 um    about 2,830 x 1,770
                                                                               um
   ==================================  ==================  ==================  ====================

The plan's figure assumes 6,400 scan flops at 63.5 um\ :sup:`2` and 25,000
other cells at about 9 um\ :sup:`2`. The stand-in netlist has the real ports,
the ten macros and about 6,100 registers, and was used to build the flow. The
three 1P macros of an edge row take 2,353.4 um, so the core must be at least
about 2,440 um wide to leave gaps of some 45 um between them, which needs
about 0.59 mm\ :sup:`2` of standard cells or more. All three columns are
estimates until the whole block is synthesized.

Tied pins share tie cells. The synthesized netlist ties 10,693 pins: the
reset pins of the storage flops, which have no reset, a few constant flop
inputs, the macros' test, mask and delay pins, and the scan outputs until the
chains are stitched. A tie cell drives at most 8 pins, each within 100 um of
the cell's centre along x and y, and all in one band of 8 rows (30.24 um).

The fanout bound is the kit's default_max_fanout of 8, which applies to the
tie outputs because they carry no limit of their own. Tie cells have no drive
tables, so their load is bounded by the library's default_max_capacitance of
0.3 pF. The tied pin with the largest capacitance is a 2P macro address pin
(A_BIST_ADDR[6], 14.0 fF), so eight pins leave 23.5 fF of wire each, which is
128 um at 0.183 fF/um (Metal3, the highest in the flow's wire model). A wire
that does not yet reach the tie cell's diffusion is held to the kit's antenna
ratio without diffusion, 200 for the cumulative metal area. The tightest tied
gate is the 2P macro's BIST_ADDR[7] input, 0.201 um\ :sup:`2` with a ratio of
81 already used inside the macro, which leaves 23.9 um\ :sup:`2`, or 119 um of
0.2 um wire. Once the wire joins the diffusion (0.30 um\ :sup:`2` in
sg13g2_tielo, 0.39 um\ :sup:`2` in sg13g2_tiehi), the ratio rises to about
6,000 and more, which no tie net approaches. The 100 um reach keeps every pin
under both limits with 19% left for routing detours, and a shared net takes
less wire than eight separate connections of that length.

A macro pin lies 40 um or more from its tie cell, which stands in the first
row beyond the halo, so macro pins share along the macro edge within the
remaining reach. The band height was chosen on the global placement of run
R08, where bands of 4, 8 and 16 rows gave 1,469, 1,403 and 1,372 tie cells
with 125, 97 and 101 mm of wire (half-perimeter).

Tie insertion comes before placement, so the floorplan gives each run of 8
tied pins of one synthesized tie cell, in name order, a tie cell of its own.
This keeps the bits of a register together and puts 1,338 tie cells into the
core size. After legal placement the pins are regrouped by location. Along
each band, in x order, a run of pins takes one tie cell at its centre until
the run holds 8 pins or its farthest pin would pass the reach less two rows,
which are kept for legalizing the tie cell. The repairs after that leave the
tie cells alone, and the placement stage stops if a tie cell drives more than
8 pins or lies more than 100 um from one.

.. table:: Tie cells and core

   ==================================  ==========================  ==========================
   figure                              one tie cell a pin          shared
   ==================================  ==========================  ==========================
   tie cells at the floorplan          10,693                      1,338
   tie cells after placement           3,320                       1,401 (1,254 with 8 pins)
   standard cells with scan flops      1.157 mm2                   1.089 mm2
   core area at 53%                    4.79 mm2                    4.66 mm2
   die                                 2,822.88 x 1,765.26 um      2,785.44 x 1,742.58 um
                                       (1.599:1)                   (1.598:1)
   farthest tied pin after placement   95.5 um, not bounded        95.0 um
   ==================================  ==========================  ==========================

With a tie cell for each pin, the repairs after global placement merged
neighbours up to the fanout bound, with no bound on distance and 2,177 tie
cells left with one pin, which gave 3,320 tie cells in the layout of run R08.

The RTL of runs R12 to R14 ties 10,938 pins. The floorplan counts 1,369
shared tie cells and 1.094 mm\ :sup:`2` of standard cells with scan flops,
and the die is 2,788.32 x 1,742.58 um (4,858,871 um\ :sup:`2`, 1.600:1),
within the outline of 4,983,200 um\ :sup:`2` that the frozen RTL set. After
placement 1,426 tie cells drive them, the farthest pin 94.07 um from its
cell.

Placement
---------

.. table:: Floorplan

   ==============================  ==============================================================
   place                           contents
   ==============================  ==============================================================
   north edge, west to east        u_runs_a0, u_runs_a1, u_moment0, R0, pins facing south
   south edge, west to east        u_runs_b0, u_runs_b1, u_moment1, MX, pins facing north
   centre                          u_parent0 (MX) over u_parent1 (R0), back to back, 2.52 um apart
   centre east                     u_moment2 (MX) over u_moment3 (R0), back to back, 2.52 um apart
   west strip                      pixel pins, input FIFO, parser, run extractor
   west centre                     resolver, label pool, loader, between the run list banks
   centre                          union-find engine around the parent copies
   east centre                     moment accumulator among the four moment macros
   east strip                      flush, output FIFO, spot pins
   ==============================  ==============================================================

All signal pins of both macros lie on the bottom edge in R0, on Metal2, and
the supply pins VDD!, VDDARRAY! and VSS! run upright on Metal4 over the whole
height. R0 therefore faces the pins south and MX faces them north, so each
centre stack faces its pins away from the stack. The two macros of a stack
keep 2.52 um between their pin-free edges: abutted, the 512x64 macros' edge
Metal2 shapes stand 0.05 um apart and their array N-wells meet, which breaks
the kit's M2.b and NW.b1 rules. The parent stack sits at the
core's centre unless that leaves less than 160 um between it and the moment
stack. The east strip is sized from the area of the flush and the output FIFO
at a placement density of 0.6, plus one halo.

The core_clk and core_rst_n pins sit in the gap between u_runs_a1 and
u_moment0, where the core trunk starts. Macros keep a 40 um halo and lie on
the core edge where they touch it. The pixel port, pix_clk and pix_rst_n are
on the west edge, the spot port, tx_clk and tx_rst_n on the east edge, and the
test ports and scan_clk on the south edge.

Power grid
----------

The grid uses Metal1 rails, Metal5 stripes that also cross the macros'
Metal4 supply pins, and TopMetal1 stripes, with a ring on Metal5 and
TopMetal1. The block's supply pins are on TopMetal1. Signals route on Metal1
to Metal5, and TopMetal2 is left to the chip. The static IR drop target is 3%
per rail for block and chip together, and the block's own share is to be
measured.

Clock trees
-----------

.. table:: Clock tree targets at the slow corner

   ==========  ===================  ======
   clock       insertion delay      skew
   ==========  ===================  ======
   core_clk    2.4 to 3.0 ns        0.6 ns
   pix_clk     1.6 to 2.2 ns        0.5 ns
   tx_clk      1.6 to 2.2 ns        0.5 ns
   ==========  ===================  ======

The windows are fixed because the neighbours' trees are built to them. A tree
balanced over this block alone is shorter, so each tree starts with a placed
delay trunk from its root buffer to the point where balancing begins. The
windows are met at the slow corner. Cell delay at the fast corner is 0.45 to
0.5 of that at the slow corner, so a tree of 3.0 ns at slow is 1.35 to 1.5 ns
at fast, and a tree that reached 2.4 ns at fast would be 4.8 ns or more at
slow. No tree of these cells can sit in one fixed window at both corners. At
the fast corner each tree's insertion delay is reported, and the fast-to-slow
ratios of the three trees are held within 10% of each other, so the block
tracks neighbours built from the same cells. The absolute fast-corner window
stays open with its figure. Skew is met at both corners.

The macros' clock pins are tapped about 0.3 ns ahead of the registers around
them, inside the 0.6 ns skew. The early clock gives the macro read path 0.3 ns
more and takes 0.3 ns off each macro input hold. Each pin's buffer is fed from
the tree level nearest that target; the levels step by 0.1 to 0.2 ns, so where
the nearest level still leaves the pin more than 0.05 ns early, one more cell
(buf_1, buf_2 or a delay cell, whichever comes nearest) goes in front of the
buffer. Without it two run-list macros came 0.43 and 0.46 ns ahead and the
skew among registers and macros reached 0.631 ns.

Scan
----

Flops are replaced by scan flops after the floorplan and stitched by location
after global placement into eight chains: six core chains, one pix chain and
one tx chain. A chain holds flops of one domain only, so no chain crosses
between trees and no domain boundary becomes a shift hold path. The chains use
scan_in and scan_out bits 0 to 5 for the core, 6 for pix and 7 for tx. On the
stand-in netlist the core chains held 822 or 823 flops each, the pix chain
1,047 (the input FIFO storage) and the tx chain 87, so the pix chain sets the
shift length.

Margins
=======

Port budgets
------------

Budgets count from the mean clock arrival at the port registers, minimum
delays are 0 ns, inputs are driven by sg13g2_buf_4 and outputs drive
30 fF.

.. table:: Port budgets in func mode

   ============================  ========  ==========  ==============  =============================
   port                          clock     external    uncertainty     left inside the block
   ============================  ========  ==========  ==============  =============================
   pix_valid, pix_data           pix_clk   6.4 ns      0.48 ns         9.12 ns to the FIFO register
   pix_ready                     pix_clk   7.2 ns      0.48 ns         8.32 ns from its register
   spot_valid, spot_data         tx_clk    3.6 ns      0.24 ns         4.16 ns from the output
                                                                       register
   spot_ready                    tx_clk    3.2 ns      0.24 ns         4.56 ns to the output
                                                                       register
   scan_in, scan_out (shift)     scan_clk  12.0 ns     1.2 ns          26.8 ns
   ============================  ========  ==========  ==============  =============================

The spot port is the tightest. Its registers sit in the east strip next to
the pins so that the 4.16 ns output path is mostly clock-to-output and the
output buffer.

Hold
----

Hold is the known risk, because the insertion windows are fixed and cannot be
moved to absorb it. Domain boundaries carry no shift hold paths because each
chain stays in one domain. The macro inputs carry most of the hold work. The
macros have 684 input pins driven by registers (76 on each 1P macro and 38 on
each 2P macro). A data hold of up to 1.02 ns at the slow corner and 0.39 ns at
the fast corner, against a register clock-to-output of about 0.3 ns, leaves
about 0.72 ns and 0.27 ns to fix per pin with zero skew. The 0.3 ns early macro
clock takes part of this, and one or two delay cells per pin, placed on the
register side of the pin, take the rest. About 890 sg13g2_dlygate4sd3_1 cells
of 16.3 um\ :sup:`2` are 0.0145 mm\ :sup:`2`, 2.3% of the plan's standard-cell
area, so 2.5% is set aside for them against the 8% limit for all hold
buffers. These are estimates. The hold-buffer area at each corner, split into
domain boundaries and scan, macro pins and ordinary paths, is measured by the
hold report. On the routed layout of run R05 the hold repair left 676 cells
(0.65% of standard-cell area): 464 on macro pins, 154 on domain boundaries and
scan, 58 on ordinary paths. The report counts 169 of them as needed at the
slow corner and 173 at the fast corner, all on macro pins, and the rest as
margin of the repair.
