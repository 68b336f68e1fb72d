==================
Dace-SPF interface
==================

Dace-SPF takes pixel counts on a 64-bit valid/ready port clocked by pix_clk
and sends spot records on a 64-bit valid/ready port clocked by tx_clk. The
pixel stream carries its framing and configuration in packets. Each
record leaves as four 64-bit words. The block has no register port, and its
configuration is set only by packets on the pixel stream.

Ports
=====

.. table:: Ports

   ===============  =====  =====  ==========  ========================================  ====================
   port             dir    width  clock       function                                  budget
   ===============  =====  =====  ==========  ========================================  ====================
   pix_valid        in     1      pix_clk     a beat is offered                         input 6.4 ns
   pix_data         in     64     pix_clk     four 16-bit counts or a packet word       input 6.4 ns
   pix_ready        out    1      pix_clk     the block takes the beat                  output 7.2 ns
   spot_valid       out    1      tx_clk      a record word is offered                  output 3.6 ns
   spot_data        out    64     tx_clk      record word                               output 3.6 ns
   spot_ready       in     1      tx_clk      the packer takes the word                 input 3.2 ns
   core_clk         in     1                  115 MHz, chip spine
   pix_clk          in     1                  62.5 MHz, pixel receiver
   tx_clk           in     1                  125 MHz, spot packer
   scan_clk         in     1                  25 MHz, scan shift
   core_rst_n       in     1      async       core domain reset, active low
   pix_rst_n        in     1      async       pix domain reset, active low
   tx_rst_n         in     1      async       tx domain reset, active low
   test_mode        in     1      static      selects scan_clk for all flops
   scan_en          in     1      static      scan shift enable
   scan_in          in     8      scan_clk    chain inputs, bit k feeds chain k         input 12 ns (shift)
   scan_out         out    8      scan_clk    chain outputs                             output 12 ns (shift)
   ===============  =====  =====  ==========  ========================================  ====================

Budgets are the external delays in each port's mode (func for the pixel and
spot ports, shift for the scan ports), counted from the mean clock arrival at
the port registers. Minimum input and output delays are 0 ns. Inputs are
driven by sg13g2_buf_4 and outputs drive 30 fF. The three functional
clocks are mutually asynchronous.

Transfers
=========

Pixel port
----------

A beat is taken at a rising edge of pix_clk at which pix_valid and pix_ready
are both high. pix_ready does not depend on pix_valid and can fall without a
transfer. The block places no condition on pix_valid or pix_data between
transfers.

pix_ready is low while the pix or the core domain is in reset, until the core
has cleared its label table after a core reset, and while test_mode is 1. At
the full link rate, with spot_ready high, at most 250 spot records a flush,
no parent chain longer than the loader absorbs and union patterns within the
link bounds (specification, sections Throughput and Change for release 1.1),
pix_ready stays high after the first header. Beyond those bounds pix_ready
can fall for a bounded time, about three core cycles for each fold of one run
beyond what the fold queue and the input FIFO absorb, and no beat or record
is lost. Release 1.0 stalls at two of its own bounds: pairs of rows of 24
runs up to 8 pix cycles, and a bar over 4 runs ending a frame up to 6 beside
a 250-record flush.

Spot port
---------

A word is taken at a rising edge of tx_clk at which spot_valid and spot_ready
are both high. Once spot_valid is high, spot_valid and spot_data hold until
the word is taken, through a reset of tx or core alone as well. spot_valid
does not depend on spot_ready, and spot_ready can be held low for any time.

The words of a record are presented in order, word 0 first, and records never
interleave. A record is started only when all four words are in the block.
While spot_ready is high, the next word of a record is presented at the edge
that takes the previous one, so a record has no idle cycle inside it, except
when a reset cuts it. spot_valid does not rise from the time a reset of tx or
core has reached the output FIFO's tx side until both domains are out of reset
(see Resets), and it is held low while test_mode is 1.

Pixel stream
============

Beats
-----

A pixel beat holds four 16-bit counts of one row, the lowest column in bits
15:0. A pixel is foreground when its count is at least the threshold.

A packet is a header beat followed by its payload beats.

.. table:: Header

   =======  =====================================================
   bits     content
   =======  =====================================================
   63:32    sync word 32'hDACE5FA3
   31:24    type
   23:16    check byte, the bitwise inverse of the type
   15:0     frame number in a frame header, ignored otherwise
   =======  =====================================================

.. table:: Packet types

   =======  ===============  ================  ==============================================
   type     packet           payload beats     meaning
   =======  ===============  ================  ==============================================
   8'h01    configuration    1                 sets the configuration of later frames
   8'h02    frame            16,384            one 256 x 256 frame, row 0 first, 64 beats a
                                               row, beat k of a row holding columns 4k to
                                               4k + 3
   8'h03    end of series    0                 ends the series after the last frame
   =======  ===============  ================  ==============================================

A header is valid when its sync word and check byte are correct and its type
is one of the three above. Since payload beats are counted, a payload beat
that looks like a header is taken as payload.

Configuration
-------------

.. table:: Configuration payload

   =======  ======  =======================  ===========
   bits     width   field                    after reset
   =======  ======  =======================  ===========
   15:0     16      threshold                1000
   35:16    20      minimum spot size        4
   41:36    6       longest span in frames   16
   63:42            ignored
   =======  ======  =======================  ===========

A configuration takes effect at the next frame header and holds for that
frame and its flush. A configuration packet cut by a pix reset before the
block has taken its payload beat is dropped, and one whose payload beat was
taken applies in full. When several configuration packets precede a frame
header, the last one applies in full. A longest span of 0 is taken as 1, and
the trailer then shows 1. The values after reset apply until the first
configuration packet after a core reset. A pix or tx reset leaves the configuration as it was.

Series
------

A series is a run of frames numbered one more than the frame before, modulo
2\ :sup:`16`. The first frame after a core reset, after a series end or after
an aborted frame starts a series, whatever its number. A series ends at:

* an end-of-series header,
* a frame header with a number other than the previous frame's plus 1,
* an aborted frame,
* a reset of the core or the pix domain.

A frame is aborted when a pix reset cuts its payload. At a series end all
open spots are sent, except at a core reset, which loses them, and the next
frame links to no earlier frame.

Hunting
-------

Between packets a beat that is not a valid header is discarded, and the block
discards beats until a valid header arrives. It also hunts after a core reset
and after a pix reset. Each discarded beat is counted in the hunt count of
the next trailer. After a pix reset the frame in progress, or the frame end
held between frames, is closed first, and then the first beat written after
the reset is examined as a header. If it is not one, it is counted in the
trailer after that of the closed frame.

Records
=======

Each record is four 64-bit words with a tag in bits 63:62 of each word.

.. table:: Tags

   ====  ================  ===================================================
   tag   record            sent
   ====  ================  ===================================================
   0     spot              at a flush, for a closed spot that reaches the
                           minimum size
   1     truncated piece   when a spot would exceed the longest span
   2     trailer           at the end of each flush
   3     aborted           filler words that complete a record cut by a reset
   ====  ================  ===================================================

Spot and truncated piece
------------------------

.. table:: Spot and truncated piece words

   ======  =======  ======  ==================================================
   word    bits     width   field
   ======  =======  ======  ==================================================
   0       61:42    20      pixel count
   0       41:6     36      S, sum of counts
   0       5:0      6       span, last frame minus first frame
   1       61:18    44      Sx, sum of count times column
   1       17:2     16      first frame number
   2       61:18    44      Sy, sum of count times row
   2       17:10    8       x minimum
   2       9:2      8       x maximum
   3       61:20    42      Sf, sum of count times (frame minus first frame)
   3       19:12    8       y minimum
   3       11:4     8       y maximum
   3       3        1       saturated
   ======  =======  ======  ==================================================

Bits not listed are 0. Frame differences are modulo 2\ :sup:`16`. A spot
record covers one spot from its first frame, or from the frame in which its
last truncated piece was cut, to its last frame. A truncated piece covers
the frames before that, at most the longest span in force when it was cut.
The centroid is (Sx/S, Sy/S, first frame + Sf/S). In a saturated record the
pixel count is 2\ :sup:`20` - 1 and the sums are not valid. They depend on
which of two folded records had the smaller label, and on whether an
accumulation overtook the fold that saturated the record, so the testbench
compares the sums only of records with the saturated bit clear.

A spot is closed at the end of the first frame of its series that does not
extend it, or at a series end. Its record is sent as a spot when its pixel
count is at least the minimum size of the frame whose flush closes it, and is
dropped otherwise. Truncated pieces are sent whatever their size.

Trailer
-------

.. table:: Trailer words

   ======  =======  ======  ==================================================================================
   word    bits     width   field
   ======  =======  ======  ==================================================================================
   0       61:46    16      frame number
   0       45:44    2       end kind: 0 series continues, 1 series end, 2 aborted
   0       43:28    16      spot records sent by this flush
   0       27:12    16      truncated pieces cut by operations of this frame
   1       61:46    16      row drops, runs beyond RUNS_PER_ROW in a row
   1       45:30    16      list drops, labeled runs beyond the 1,024th of the frame (pool drops do not count)
   1       29:14    16      pool drops, runs that found no free label
   2       61:46    16      hunt count, beats discarded since the previous frame end
   2       45:30    16      threshold of the frame
   2       29:10    20      minimum spot size of the frame
   2       9:4      6       longest span of the frame
   3       61:46    16      runs labeled in the frame
   ======  =======  ======  ==================================================================================

Bits not listed are 0, and all counts saturate at 16'hFFFF. The flush of a
frame, and its trailer, start at the next frame or end-of-series header, or
at the first beat written after a pix reset that aborts the frame or ends
the series. An end-of-series header with no frame before it in the series
starts no flush.

A dropped run is handled as follows. A run beyond RUNS_PER_ROW in its row is
discarded with its pixels. A run that needs a new label when none is free is
discarded with its pixels. A labeled run beyond the 1,024th of a frame keeps
its label and pixels, but the next frame cannot link to it, so its spot can
be split across the two frames.

Aborted filler
--------------

A filler word has tag 3 and bits 61:0 zero. Fillers take the places of the
words of a cut record that were not sent, so the packer always receives four
words a record.

Record order
------------

* The spot records of a flush come in ascending order of their labels, and
  the trailer follows all of them. Labels do not appear at the port, so a
  testbench that does not model allocation can compare a flush's spot records
  as a set.
* The spot records of a flush follow the trailer of the previous flush.
* A truncated piece cut by an operation of frame g follows the trailer of
  frame g - 2 and precedes the trailer of frame g. Its place among the other
  records in that span is free.
* A fold can cut two pieces. The piece of the surviving label is sent first,
  but labels do not appear at the port, so the two can be taken in either
  order.

Resets
======

pix_ready falls as pix_rst_n or core_rst_n is asserted. The spot port goes
on for a few tx_clk edges after a reset of tx or core is asserted, until the
reset has reached the output FIFO's tx side, and from then on loads no word
from the FIFO until both domains are out of reset (specification, section
Clocks, resets and modes, for the edges). A reset of one domain alone has
these effects at the ports.

.. list-table:: Reset of one domain
   :header-rows: 1
   :widths: 12 26 30 32

   * - reset
     - pix port
     - spot port
     - records
   * - pix_rst_n
     - pix_ready is low. Beats in the input FIFO are lost, except those
       that the core takes before the reset has reached its side.
     - Unchanged.
     - The frame in progress is aborted and flushed with end kind 2. Between
       frames the series ends and the held frame is flushed with end kind 1.
   * - core_rst_n
     - pix_ready is low until the clear after the release has ended.
     - A presented word stays. Words loaded before the reset has reached the
       tx side are real, the rest of the FIFO is lost, and a cut record is
       completed with fillers.
     - Open spots, queued records and the frame in progress are lost with no
       trailer. The configuration returns to its reset values.
   * - tx_rst_n
     - Unchanged.
     - A presented word stays. Words loaded before the reset has reached the
       tx side are real, the rest of the FIFO is lost, and a cut record is
       completed with fillers.
     - The records in the output FIFO are lost, and so are those that it
       takes before the reset has reached the core. Later records wait until
       both domains are out of reset.

After a release:

* pix_ready is low at the first pix_clk edge after the release of pix_rst_n
  or core_rst_n. After a pix reset it rises once the input FIFO's two sides
  have completed their clear handshake, and after a core reset it stays low
  until the 512-cycle clear of the label table has ended and crossed into
  pix_clk. A beat offered in the first cycle after the release waits until
  pix_ready is high.
* spot_valid does not rise at the first tx_clk edge after either release. A
  word that stayed presented through a reset can be taken at any edge, the
  first one after the release included. Fillers of a cut record are presented
  once both tx and core are out of reset and the output FIFO's clear
  handshake has ended, and the next record follows them.

A reset of tx alone loses the records in the output FIFO, at most four
including the cut record, since a record keeps its slot until its last word
is presented. The words of a cut record presented before the reset has
reached the tx side are real. The trailer's spot record count includes records
lost this way.

The output register, spot_valid and the word position are cleared only while
tx_rst_n and core_rst_n are both asserted. Power-up must assert the two
together, and then spot_valid is low.

Test mode
=========

The block has two timed modes. In func, test_mode and scan_en are 0. In
shift, both are 1, and scan_clk clocks all flops through the clock
multiplexers. scan_in[k] feeds chain k and scan_out[k] ends it. Chains 0 to 5
hold core flops, chain 6 the pix flops and chain 7 the tx flops. The chain
lengths are fixed at stitching and given with the hand-off views. Before
stitching, scan_out is tied low.

In test mode pix_ready and spot_valid are low, and each reset synchronizer
passes its reset port straight through. The reset ports must be held
deasserted during shift, so that shifted values do not reset a domain. All
three reset ports must be asserted while test_mode changes, and the block is
in its reset state when they are released after leaving test mode.

Requests that meet
==================

Several units use the parent table, the moment records, the label pool and
the output FIFO. Where two requests can meet on one address or resource, the
outcome is as follows.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 28 72

   * - requests
     - outcome
   * - a union and an accumulation on one label
     - The fold of b into a follows all earlier accumulations into b, and
       all later accumulations of the spot go to a. Within a frame an
       accumulation into a can overtake the queued fold. The record is the
       same as in issue order, that of a single accumulation of all its
       runs, except for the sums of a saturated record.
   * - a read and a write of one parent address in one cycle
     - The macro returns the old entry. A find reads a union from the table
       three or more cycles after the union and takes the last four unions
       from the loader's record before that, so each union is seen by
       the next find within 5 cycles. A flush read is forwarded and sees
       all writes accepted up to its request cycle.
   * - the sweep and a union
     - They never meet on one address, because unions write roots and the
       sweep frees non-roots. An entry that the sweep read as a root is left
       alone.
   * - path compression and a union or the sweep
     - They never meet on one address. Compression writes non-roots linked in
       the loaded frame or later, which the sweep does not free yet. At a
       series end or a cut frame the pending compression writes are discarded
       before the flush starts.
   * - allocation and free
     - A label returns to the pool the cycle after its free reaches the table,
       and is handed out only after that. A free and an allocation in one
       cycle both proceed. Labels are handed out lowest first through a
       four-entry queue, so a label freed after the queue was filled waits
       behind it.
   * - truncation and emission
     - They never meet on one label, because a closed root is out of reach of
       the next frame. Their records follow the record order rules.
   * - a configuration packet while a frame is processed or flushed
     - The frame in progress and its flush keep their configuration, and the
       packet applies from the next frame header.
   * - two flushes back to back
     - The second starts after the trailer of the first is queued. The second
       frame end waits, and pix_ready can fall meanwhile.
   * - spot_ready held low during a flush
     - No record is lost or reordered, and the sweep completes. The emitter and
       truncated pieces wait, and pix_ready falls once the next frame end or a
       waiting truncated piece stops the pipeline. Labels of unsent spots stay
       in use, so runs may be dropped as pool drops.
