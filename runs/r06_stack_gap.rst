R06 stacks kept apart, whole sign-off from a clean checkout
===========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in one command from a clean
checkout of commit d039be2 (RTL frozen at bc58e4e): synthesis, floorplan with
2.52 um between the two macros of each centre stack, scan, grid, placement,
clock trees, routing, GDS and views, then the whole sign-off run on 12 cores
and the project's own checks. It took 6,113 s, of which the DRC deck took
5,608 s inside the sign-off.

Why the gap
-----------

R05's DRC found 1,810 M2.b markers on the seam of the abutted moment stack.
The 512x64 macro's edge Metal2 stands 0.025 um inside its outline, so two
mirrored copies put it 0.05 um apart. The kit's deck on two such macros
alone, built for this question, found 14 M2.b markers abutted and none with a
2.52 um gap (every front- and back-end table). The kit's well rules on R05's
merged GDS, with the macros' own layout inside, found 4 NW.b markers on the
parent stack's seam as well, which R05's sign-off DRC, reading the macros as
black boxes, did not list.

Result
------

.. code-block:: text

   PASS  design, size, bench, placement, structure, coverage, grid, antenna,
         electrical, crossings, corners, slack (39 of 39), macros, equiv,
         mutants, clocks, constrained, sdc, exceptions, gatesim, power, ir,
         rtl, routing, lvs, goals
   FAIL  drc          3 of 4 items passed, 5608 s
         fail pending/*: nothing fails under the pending row dace_spf:drc: remove the row
   SIGNOFF FAIL dace_spf (not signed off): 28 passed; failed: drc

Every part of the deck ended, and no rule item failed: the back-end part has
no marker, so the gap cleared M2.b. The only failure was the pending row kept
from R05, under which nothing failed any more; it is removed.

The well part still lists 516 NW.b1 markers, all inside u_moment2 and
u_moment3: P-well strips 1.66 um wide between the array's N-well columns.
The sign-off counts none of them, since they lie inside the black boxes. In
the GDS that the deck reads, the centre-stack macros keep their N-well while
their taps and active areas are gone, so each column reads as a net of its
own; the edge-row macros of the same master keep no N-well there. The kit's
well rules on the merged GDS with the macros' own layout (``make wells``) find
no marker, and four NW.b markers when the parent stack is pushed back to
back (``make wells-fails``).

Own checks on the same build: scan shift, four-state simulation, hold report
(0.57% of standard-cell area in hold buffers, 0.21% and 0.22% needed at the
slow and fast corners) and utilization (53.0% start, 53.8% final) passed. The
clock report failed:

.. code-block:: text

   core_clk  slow   registers  10357    2.503    2.761    2.626    0.258
   core_clk  slow   macros        12    2.130    2.406    2.302    0.276
   FAIL core_clk skew at the slow corner among registers and macros 0.631 ns, over 0.6 ns

The tree builder's taps put u_runs_a1 and u_runs_b0 0.43 and 0.46 ns ahead of
their registers, since the levels of the tree above them step by 0.1 to
0.2 ns. The next run adds one cell in front of a tap that every level leaves
more than 0.05 ns early (R07).

Flow figures (routed, extracted): func slow setup +0.904 ns, func fast hold
+0.053 ns, shift fast hold +0.079 ns, SRAM inputs +0.079 ns at fast. Sign-off
figures (runs/signoff.csv of this run): setup slack +0.821 ns, hold slack
+0.044 ns, power 41.6 mW, 49,564 cells.
