================================
Dace-SPF integration at the top
================================

The chip top places ``dace_spf`` four times, one instance per 256 x 256
readout chip. Each instance takes its pixel stream from a pixel receiver
on the west and sends spot records to the shared spot packer on the east. Each
instance has its own pixel and spot ports and resets, while core_clk from the
chip spine, scan_clk and the test controls reach all four. The ports and their
behaviour are given in the interface specification.

This document goes with releases 1.0 and 1.2 of the block. Release 1.2
(commit ebc9543) is a functional ECO on the routed 1.0 block with the same
pins and outline, so the top places it where 1.0 stood; it replaces release
1.1 (commit c3e887d) and keeps its change. Its views and what changes for
the top are under `Release 1.2`_. The sections before that one
give release 1.0 (commit c51632c), and every figure in them comes from run
R14, 1.0's release run: the whole
sign-off from a clean checkout of that commit, ending SIGNOFF PASS, with the
project's own reports and checks on the same build. Its layout and views are
byte for byte those of runs R12 and R13 (the GDS identical in KLayout's
comparison). Figures marked "sign-off" are the
sign-off command's, with its own extraction. The others are the flow's, with
the parasitics that the SPEF view holds.

Placement and pins
==================

The block is 2,788.32 x 1,742.58 um. It may be placed in R0 or MX (N or FS in
DEF), which keep the pixel pins on the west and the spot pins on the east. MX
moves core_clk, core_rst_n and the test pins to the opposite edges. MY and
R180 turn the data flow around and are not used.

.. table:: Pin edges in R0

   ======  ==============================================================================
   edge    pins
   ======  ==============================================================================
   west    pix_valid, pix_data, pix_ready, pix_clk, pix_rst_n
   east    spot_valid, spot_data, spot_ready, tx_clk, tx_rst_n
   north   core_clk, core_rst_n, in the gap between u_runs_a1 and u_moment0
   south   test_mode, scan_en, scan_clk, scan_in, scan_out
   ======  ==============================================================================

The signal pins lie on Metal3 on the west and east edges and on Metal2 on the
north and south edges. The supply pins VDD and VSS are on TopMetal1, and
TopMetal2 carries nothing of the block.

Hand-off views
==============

``make views`` builds every view from the routed block into
``build/dace_spf/views``. Each file is also a make target of its own, with
that path. All views are read by the installed open tools (OpenSTA, OpenROAD,
KLayout) without any file of the project or of the sign-off command.

.. table:: Views

   ==========================  ===========================================================================
   file                        content
   ==========================  ===========================================================================
   dace_spf.gds                the routed block with the ten SRAM macros merged in
   dace_spf.lef                the abstract: CLASS BLOCK, the pins as routed, obstructions on Metal1 to
                               Metal5 and TopMetal1, none on TopMetal2
   dace_spf_func_slow.lib      timing model of func mode at the slow corner (1.08 V, 125 C)
   dace_spf_func_fast.lib      timing model of func mode at the fast corner (1.32 V, -40 C for the cells
                               and -55 C for the macros)
   dace_spf_shift_slow.lib     timing model of shift mode at the slow corner
   dace_spf_shift_fast.lib     timing model of shift mode at the fast corner
   dace_spf.v                  the routed netlist, scan flops, hold cells and tree buffers included
   dace_spf.spef               the parasitics of the routed block
   dace_spf.func.sdc           constraints of func mode
   dace_spf.shift.sdc          constraints of shift mode
   dace_spf.scan_chains.txt    the eight chains in shift order as traced in the routed layout, with each
                               flop's position and polarity
   ==========================  ===========================================================================

Timing models
-------------

Each model is one cell, ``dace_spf``, in a library named after its file (for
example ``dace_spf_shift_fast``). It is written in a session that holds only
its own mode and corner, so that the fast model keeps the fast corner's
delays. The clock ports have no driving cell in that session, so the arcs
hold no delay of a driver in front of them. Each clock pin carries its
insertion delay as minimum and maximum clock tree path arcs. The func models
time the pixel and spot ports against pix_clk and tx_clk. The shift models
time scan_in and scan_out against scan_clk, so the top can time the scan ports
of the four instances at 25 MHz. The top loads the model of one mode and one
corner in each timing session.

A model gives the port timing against the clock at the block's clock pin,
with the insertion delay inside the block. Path exceptions given with
-through or -to are left out of the models, so a model can be tighter than
the constraints on scan_out in func mode and on spot_data in shift mode.
``make models-check`` places four instances of each model on a small top and
times every port of its mode for setup and hold, and ``make
models-check-fails`` shows that it refuses the func model where the top times
the scan ports in shift.

Constraints
-----------

The two SDC files are written by OpenSTA from the project's constraints on the
routed netlist with its parasitics, and they are marked as generated. They
hold only plain SDC commands, so the top reads them without the sign-off
command's installation, whose procedures the project's constraints source. A
port budget counts from the mean clock arrival at the registers, so each input
and output delay names a reference register clock pin (-reference_pin) whose
arrival lies nearest that mean at both corners. The driving cell sg13g2_buf_4
names no library and is taken from the library that the session reads.

``make handoff-sdc-check`` times the routed netlist twice in each mode at
each corner, one corner a session: once with the project's constraints, once
with the hand-off netlist, SPEF and SDC alone. It passes when the worst setup
and hold slack of every port agree within 5 ps and every port is constrained
in both or in neither. ``make handoff-sdc-check-fails`` shows that it refuses
an SDC with the spot_valid output budget removed and the spot_ready budget
changed, and a session whose SPEF cannot be read.

.. table:: Worst port slacks with the hand-off SDC and with the project's constraints (run R14)

   =====  ======  ============  =========  =========  =============  =========  =========
   mode   corner  setup port    hand-off   project    hold port      hand-off   project
   =====  ======  ============  =========  =========  =============  =========  =========
   func   slow    spot_ready    2.388 ns   2.388 ns   pix_data[45]   0.161 ns   0.161 ns
   func   fast    spot_ready    3.667 ns   3.667 ns   pix_data[45]   0.036 ns   0.036 ns
   shift  slow    scan_out[5]   24.099 ns  24.100 ns  scan_in[1]     0.476 ns   0.476 ns
   shift  fast    scan_out[5]   25.728 ns  25.727 ns  scan_in[1]     0.161 ns   0.159 ns
   =====  ======  ============  =========  =========  =============  =========  =========

The largest difference over the 1,240 port slacks was 1.3 ps.

Abstract
--------

``make abstract-check`` reads the technology LEF and the abstract in a fresh
layout session and holds the macro to the routed block's DEF: class BLOCK,
the die size, every pin with the same layers and rectangles, signal pins on
their planned edges and on Metal1 to Metal5, supply pins on TopMetal1 and no
obstruction on TopMetal2. ``make abstract-check-fails`` shows that it refuses
an abstract with TopMetal2 blocked and pix_valid moved to the east edge.

The abstract blocks the whole of TopMetal1, where the supply pins lie. The
top reaches those pins through TopVia2 from its TopMetal2 straps.

Clocks
======

.. table:: Insertion delay of the register trees (run R14, clock report)

   ==========  ======  ====================  =======  ======
   clock       corner  min to max            mean     skew
   ==========  ======  ====================  =======  ======
   core_clk    slow    2.507 to 2.726 ns     2.613    0.219
   core_clk    fast    1.081 to 1.175 ns     1.130    0.094
   pix_clk     slow    1.954 to 2.000 ns     1.983    0.047
   pix_clk     fast    0.820 to 0.848 ns     0.840    0.028
   tx_clk      slow    1.932 to 1.936 ns     1.934    0.005
   tx_clk      fast    0.819 to 0.821 ns     0.820    0.002
   ==========  ======  ====================  =======  ======

The windows at the slow corner are 2.4 to 3.0 ns for core_clk and 1.6 to
2.2 ns for pix_clk and tx_clk. The neighbours' trees are built to them, so
the top can balance core_clk, pix_clk and tx_clk to each instance's pins with
the block's insertion delay taken as a fixed window at the slow corner. At
the fast corner the mean latencies are 0.432, 0.424 and 0.424 of the slow
ones, within 2.0% of each other, and the top's tree scales with the same
cells. The twelve macro clock pins of core_clk are tapped earlier, at 2.240
to 2.352 ns (slow) and 0.963 to 1.026 ns (fast).

In shift mode scan_clk reaches every flop through a trunk of its own and the
clock multiplexers into the three trees.

.. table:: Insertion delay of scan_clk in shift mode (run R14, flow's final report)

   ==============  ====================  ====================
   tree            slow                  fast
   ==============  ====================  ====================
   core_clk tree   4.311 to 4.530 ns     1.805 to 1.899 ns
   pix_clk tree    4.085 to 4.131 ns     1.722 to 1.749 ns
   tx_clk tree     4.615 to 4.619 ns     1.912 to 1.913 ns
   ==============  ====================  ====================

Power
=====

The supply pins are stripes on TopMetal1, tied inside the block to a ring on
Metal5 and TopMetal1, to Metal5 stripes and to the Metal1 rails. The top must
connect both pins to its grid through TopVia2 from TopMetal2 straps that cross
the block.

At the typical corner (1.2 V, 25 C) with the activity of the workload run, one
instance takes 36.4 mW (sign-off), of which 12.5 mW are in the clocks, 29.4
mW are internal, 7.1 mW are switching and 0.02 mW are leakage. Glitch power
is not included.

The static IR drop limit is 3% per rail, from the chip's supply pads to the
cells, and the drops of the top's grid and the block's grid add. Fed over all
its TopMetal1 pin shapes (38 of VDD, 39 of VSS) with that current, the block's
own drop is 0.073% on VDD (0.881 mV) and 0.083% on VSS (0.997 mV)
(sign-off). The block therefore takes 2.8% of the limit on the worse rail,
and the top's grid must keep its drop at each instance's pins within 2.91% of
the supply.

Resets
======

At power-up core_rst_n, pix_rst_n and tx_rst_n must all be asserted, with
core_rst_n and tx_rst_n asserted at the same time for at least one tx_clk
period, because the spot port's output register and word position are
cleared only while both are asserted. The resets may be released in any order
once the clocks run. After the core reset is released, the block clears its
label table in 515 core cycles (about 4.5 us) before pix_ready can rise.

Later resets of a single domain are allowed at any time, and their effects at
the ports are given in the interface specification. After a pix reset the
aborted or held frame is flushed when the next beat arrives; a receiver that
stops after a reset sends one header first. The top does not need to hold off
the pixel receiver or the packer during them.

Test mode
=========

test_mode and scan_en are static in each mode, both 0 in func and both 1 in
shift. scan_clk runs at 25 MHz and is shared by the four instances. The
sequence at the top is:

#. Assert all three reset ports.
#. Set test_mode and scan_en to 1.
#. Release the reset ports, and hold them deasserted while scan_en is 1.
#. Shift the chains on scan_clk at up to 25 MHz.
#. Assert all three reset ports, and set scan_en and test_mode to 0.
#. Release the reset ports. The functional state is then that of reset.

Each instance has eight chains, scan_in[k] to scan_out[k], with an input and
an output budget of 12 ns of the 40 ns period. Each chain stays within one
clock domain, and no chain inverts the shifted bits. pix_ready and spot_valid
stay low while test_mode is 1, so the receivers and the packer see no
transfers during test.

.. table:: Scan chains (run R14, scan chain view)

   =============  ========  ==========
   chain          domain    flops
   =============  ========  ==========
   0, 3           core_clk  1,771 each
   1, 2, 4, 5     core_clk  1,772 each
   6              pix_clk   1,069
   7              tx_clk    88
   =============  ========  ==========

A full load therefore takes 1,772 scan_clk cycles, 70.9 us at 25 MHz.

Limits of release 1.0
=====================

The release carries four open items, each with its figure; the top should
plan for them. Each stall and flush figure is the largest seen over phases
of core_clk and tx_clk against pix_clk (runs R25 and R27).

* Link backpressure. Inside the bounds of the specification's throughput
  section (pairs of rows of up to 24 runs, three zones of up to 13 runs a
  row, a bar over at most 4 runs ending a frame, pairs of up to 18 runs
  beside a flush of 250 records) pix_ready stays high at 250 Mpixel/s, with
  two exceptions: pairs of 24 runs stall up to 8 pix cycles, and beside a
  250-record flush the bar over 4 runs stalls up to 6 pix cycles. Beyond the
  bounds pix_ready falls while the resolver's folds drain, and every record
  stays exact: 76 pix cycles for a bar over 24 runs ending a frame, 59 for
  three zones of 14 runs a row over 36 rows, 15 for ten pairs of 24 runs
  beside a 250-record flush (the testbench's beyond-bounds case), and 155 for
  a run in row 255 that unites 24 roots of row 254 with 24 of the previous
  frame's row 255, with 24 runs in row 0 of the next frame (160 beside a
  250-record flush). The pixel receiver must therefore honour pix_ready at
  all times, as the interface specification requires.
* Flushes over the 1,100-cycle bound. The bound holds for a last row inside
  the frame boundary bound (972 cycles with 250 records in run R14's dense
  run). A bar in row 255 over 24 runs of row 254 gives 1,116 cycles with 250
  records and up to 24 runs in row 0 of the next frame, and a run in row 255
  that unites 24 roots of row 254 with 24 of the previous frame's row 255
  gives 1,260 with the same (R27; 1,112 and 1,256 with row 0 empty in the
  beyond-bounds case). Every record of these cases stays exact; the flush
  only ends later.
* A pix reset just after a frame header that follows a held frame. When the
  input FIFO's clear lands between the cycle in which the parser closes the
  held frame and the cycle in which it starts the next, the held frame goes
  out with end kind 0, no abort and no series end follow, and its open spots
  come out later under a trailer of another series. Two of the ten scenes of
  the case header_reset fail this way (run R24). A top that pulses
  pix_rst_n only between series, after the end-of-series header has been
  taken, does not meet it.
* Fast-corner insertion delays. The clock windows are set at the slow
  corner, and the fast-corner delays in the clock table lie below them; the
  top's trees, built from the same cells, scale with them (ratios within
  2.0%).

Release 1.2
===========

Release 1.2 (commit ebc9543) changes the fold and frame-end logic, doubles
the input FIFO to 32 beats (specification, section "Change for release
1.1") and takes a frame header with the end of a held frame in the parser
(section "Change for release 1.2"), as a functional ECO on the routed 1.0
block. Its figures come from run R26, its release run. The ports, their
behaviour and their budgets are those of 1.0, except that the interface
specification states the link bounds of the ECO.

What stays as in 1.0
--------------------

The outline (2,788.32 x 1,742.58 um), every pin with its layer, rectangle
and edge, the pin order, the supply pins on TopMetal1 and the free
TopMetal2 are those of 1.0: the sign-off's frozen check found no change to
ports, pins, pin order or outline, and ``make abstract-check`` holds the 1.2
abstract to the routed 1.0 block's pins and outline. The allowed
orientations, the power connection, the resets and the test sequence are as
described above. The macros, the power grid, the clock trees' 1.0 buffers
and every 1.0 cell that the ECO kept stand where they were; the ECO added
31,407 cells and removed 18,296.

Views of release 1.2
--------------------

``make eco-views`` builds the views of release 1.2 from the ECO layout into
``build/dace_spf_eco/views``, by the same recipes as 1.0's and with the same
file names: dace_spf.gds, dace_spf.lef, the four timing models
dace_spf_func_slow.lib, dace_spf_func_fast.lib, dace_spf_shift_slow.lib and
dace_spf_shift_fast.lib, dace_spf.v, dace_spf.spef, dace_spf.func.sdc,
dace_spf.shift.sdc and dace_spf.scan_chains.txt. The cell and the libraries
keep 1.0's names, so the top keeps the views of the two releases in separate
folders and reads one release's set. ``make`` builds 1.0 in
``build/dace_spf`` first, since the ECO starts from its routed database.

.. table:: Make targets of release 1.2

   ========================  ===================================================================================
   target                    what it makes
   ========================  ===================================================================================
   ``make eco``              the patched sources, their synthesis, the comparison with 1.0's synthesis and the
                             ECO's seven stages on the routed 1.0 database (build/dace_spf_eco/final.odb and its
                             DEF, netlist and SPEF, the stage reports, the layout picture)
   ``make eco-gds``          the merged GDS of the ECO layout, build/dace_spf_eco/final.gds
   ``make eco-views``        every view listed above, in build/dace_spf_eco/views
   ``make eco-equivalence``  the proof that the routed ECO netlist equals the patched RTL
   ``make eco-own-checks``   the hand-off checks of the views (plain SDC, abstract, models) with the other checks
                             that concern a layout, each with its failing case
   ========================  ===================================================================================

Timing at the ports
-------------------

.. table:: Worst port slacks with the 1.2 hand-off SDC and with the project's constraints (run R26)

   =====  ======  ============  =========  =========  =============  =========  =========
   mode   corner  setup port    hand-off   project    hold port      hand-off   project
   =====  ======  ============  =========  =========  =============  =========  =========
   func   slow    spot_ready    2.384 ns   2.384 ns   pix_data[56]   0.197 ns   0.197 ns
   func   fast    spot_ready    3.665 ns   3.665 ns   pix_data[56]   0.045 ns   0.048 ns
   shift  slow    scan_out[5]   24.531 ns  24.531 ns  scan_in[1]     0.262 ns   0.262 ns
   shift  fast    scan_out[5]   25.869 ns  25.871 ns  scan_in[1]     0.089 ns   0.091 ns
   =====  ======  ============  =========  =========  =============  =========  =========

The largest difference over the 1,240 port slacks was 2.8 ps (func, fast).
``make models-check`` timed every port of each 1.2 model on four instances
(1,056 checks in func, 128 in shift, both corners), and the models were
written one mode and corner a session, as 1.0's. The worst func setup
slacks at the ports equal 1.0's (spot_ready); the worst func hold at a port
is 0.045 ns at the fast corner against 1.0's 0.036 ns.

Clocks of release 1.2
---------------------

.. table:: Insertion delay of the register trees of release 1.2 (run R26, clock report)

   ==========  ======  ====================  =======  ======
   clock       corner  min to max            mean     skew
   ==========  ======  ====================  =======  ======
   core_clk    slow    2.560 to 2.851 ns     2.658    0.291
   core_clk    fast    1.096 to 1.235 ns     1.147    0.140
   pix_clk     slow    1.862 to 2.064 ns     2.009    0.202
   pix_clk     fast    0.788 to 0.873 ns     0.848    0.085
   tx_clk      slow    1.932 to 1.936 ns     1.934    0.004
   tx_clk      fast    0.819 to 0.821 ns     0.820    0.002
   ==========  ======  ====================  =======  ======

The trees stay inside the slow-corner windows of 2.4 to 3.0 ns (core_clk)
and 1.6 to 2.2 ns (pix_clk, tx_clk), so a top balanced to 1.0's windows
needs no change. The means moved by +0.045 ns (core_clk) and +0.026 ns
(pix_clk) against 1.0; pix_clk now has 2,113 register sinks against 1,069,
the input FIFO's new storage hanging on 16 new clock gates, and its skew
rose from 0.047 to 0.202 ns. The fast-to-slow ratios of the means are 0.432,
0.422 and 0.424, within 2.2% of each other. The twelve macro clock pins of
core_clk are tapped at 2.275 to 2.412 ns (slow) and 0.977 to 1.053 ns
(fast), so core_clk's skew with the macro pins is 0.576 ns at the slow
corner, within its 0.6 ns.

.. table:: Insertion delay of scan_clk in shift mode, release 1.2 (run R26, the ECO's final report)

   ==============  ====================  ====================
   tree            slow                  fast
   ==============  ====================  ====================
   core_clk tree   4.241 to 4.532 ns     1.787 to 1.926 ns
   pix_clk tree    3.917 to 4.119 ns     1.700 to 1.785 ns
   tx_clk tree     4.489 to 4.493 ns     1.877 to 1.879 ns
   ==============  ====================  ====================

Scan chains of release 1.2
--------------------------

The ECO swapped its new flops to scan flops and stitched each into the
chain of its clock domain after the nearest flop of that domain, so the
chains are longer and less even than 1.0's. Each chain stays in one domain
and no chain inverts.

.. table:: Scan chains of release 1.2 (run R26, scan chain view)

   =====  ========  =====  ==========
   chain  domain    flops  1.0 flops
   =====  ========  =====  ==========
   0      core_clk  1,784  1,771
   1      core_clk  1,783  1,772
   2      core_clk  1,795  1,772
   3      core_clk  1,963  1,771
   4      core_clk  2,209  1,772
   5      core_clk  2,120  1,772
   6      pix_clk   2,113  1,069
   7      tx_clk    88     88
   =====  ========  =====  ==========

A full load takes 2,209 scan_clk cycles, 88.4 us at 25 MHz (1.0: 1,772 and
70.9 us). The test pattern files of the top must be made from the 1.2 chain
view; the chains of 1.0 and 1.1 do not fit the 1.2 layout. ``make
eco-own-checks`` runs two rounds of 4,482 shifts through every chain of the
routed 1.2 netlist.

Power of release 1.2
--------------------

At the typical corner with the workload run's activity, one instance takes
38.728 mW (sign-off), of which 12.992 mW are in the clocks,
against 36.4 mW in 1.0. Fed over its TopMetal1 pins, the block's own static
drop is 0.110% of the supply on the worse rail (1.319 mV), so the top's grid
must keep its drop at each instance's pins within 2.89%.

Limits of release 1.2
=====================

Each stall and flush figure below is the largest seen over phases of
core_clk and tx_clk against pix_clk (runs R25 and R27).

* Link backpressure. Release 1.2 keeps pix_ready high at the full link rate
  for the union patterns within its bounds (specification, section "Input
  FIFO of 32 beats": pairs of rows and pairs beside a 250-record flush up to
  24 runs, three zones up to 19 runs a row, 16 beside a flush, a bar over up
  to 24 runs ending a frame, a run in row 255 with up to 31 folds, 29 beside
  a flush). The beyond-bounds scenes of 1.0 do not stall. A run in row 255
  uniting 24 roots of row 254 with 24 of the previous frame's row 255 (47
  folds) still stalls pix_ready 23 pix cycles with 24 runs in row 0 and 29
  beside a 250-record flush, with no beat or record lost. The pixel receiver
  must honour pix_ready at all times, as for 1.0.
* Flushes. Every bounded flush of the bench's beyond-bounds scenes ends
  within 1,100 core cycles, the longest 1,047 for the 47-fold run in row 255
  beside 24 runs in row 0. Before a series end the same run gives a flush
  of 1,126 cycles, outside the bound, and the first rows of the next series
  stall pix_ready 68 pix cycles.
* Fast-corner insertion delays, as for 1.0: the fast-corner delays lie
  below the slow-corner windows, with the ratios within 2.2%.
