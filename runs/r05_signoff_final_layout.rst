R05 whole sign-off run on the final layout
==========================================

The sign-off command ran whole, with ``--record``, on the layout that the
committed flow builds at commit 586bf27 (RTL frozen at bc58e4e): synthesis,
floorplan, scan, the grid with its rail vias cut back to stacks, placement,
clock trees, routing and the GDS merge, then both modes at the slow and fast
corners with extracted parasitics. The project's own checks ran on the same
build (``make own-checks``).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        13 of 13 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  macros       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  gatesim      14 of 14 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          11 of 11 items passed

.. table:: Main figures

   =========================================  =====================================
   figure                                     value
   =========================================  =====================================
   worst setup slack, func slow (flow)        +0.905 ns
   worst hold slack, func fast (flow)         +0.035 ns
   worst hold slack at an SRAM input, fast    +0.12 ns
   worst hold slack, shift fast (flow)        +0.072 ns
   power (workload, typical corner)           42.5 mW, 14.2 mW of it in the clocks
   static drop VDD, VSS                       0.06%, 0.05%
   link stall cycles, longest flush           0, 911 core cycles
   cells in the synthesized netlist           49,574
   =========================================  =====================================

The project's own checks, on the same layout:

.. code-block:: text

   SCAN PASS: 8 chains, 3518 shifts at 40 ns
   XPROP PASS: 12 words taken, no unknown control output
   fast-to-slow latency ratios agree within 2.1%
   every window, skew and ratio check passed
   hold buffers take 0.65% of standard-cell area, under 8%
   start     0.530  standard cells 1157255 um2, macros 1377782 um2, core 4785725 um2
   final     0.538  standard cells 1198320 um2, macros 1377782 um2, core 4785725 um2
   own checks: 9 passed, 0 failed

.. table:: Hold buffers by cause (hold report)

   ==========================  =====  =========  ==========================
   cause                       count  area um2   share of standard cells
   ==========================  =====  =========  ==========================
   domain boundaries and scan  154    2,195      0.18%
   macro pins                  464    5,202      0.43%
   ordinary paths              58     437        0.04%
   total in the layout         676    7,835      0.65%
   needed at the slow corner   169    2,709      0.23% (all on macro pins)
   needed at the fast corner   173    2,772      0.23% (all on macro pins)
   ==========================  =====  =========  ==========================

A buffer counts as needed at a corner when the worst hold path through it, in
either mode, would miss there without its delay; the rest is margin from the
repair (0.03 ns, 0.1 ns at the SRAM inputs). The split per corner is this
report's estimate, not a separate repair per corner.

Not run or not judged here: flat timing across a hierarchy, which does not
apply to one level; the chip top's share of the drop, since the block is fed
over all its TopMetal1 pins.

The register-level check proved all but 66 of 37,227 compare points, which
rest on 20,000 random cycles (the accumulator's y-sum pipeline registers,
``u_accumulator.stage_sum_y``). Five of the six extra parts of the kit's DRC deck
ended with no marker, and of the main rules the front-end part is clean while
the back-end and well parts are not:

.. code-block:: text

   back.lyrdb   1810 items  'M2.b'   edge pairs 0.05 um apart at y = 882.395 to 882.445 um, x = 1,792 to 2,460 um
   wells.lyrdb   262 items  'NW.b1'  N-well polygons 1.66 x 291.8 um from y = 736.5 um, x = 2,171 to 2,465 um

Both lie in and beside the centre-east moment stack (u_moment2 over u_moment3,
back to back). The cause is not traced yet; the macro pairs abut with no gap
and the grid's via stacks and the fillers near them are the first suspects.

The run had not ended when this record was written: one part of the deck was
still running after an hour of its own, so the run has no verdict and
``runs/signoff.csv`` was not written. The power
and drop figures are those of the same layout's ``--only power,ir`` run.
