R09 shared tie cells
====================

Built with ``make gds`` on the landed RTL (frozen at bc58e4e) and the flow
of this commit, starting from R08's synthesis netlist, then the sign-off's
timing, antenna and LVS groups alone and the project's floorplan, utilization,
clock and hold reports. The whole sign-off was not run on this layout.

Cause
-----

The floorplan gave each of the 10,693 tied pins (storage flops without a
reset, macro test pins) a tie cell of its own and counted one 7.26 um2 cell a
pin into the core, 77,600 um2 in all. The repairs after global placement then
merged neighbours up to the fanout limit of 8 with no bound on distance and
left 3,320 tie cells, 2,177 of them with a single pin. The core was sized for
about 63,500 um2 of tie cells that the layout never held.

Fix
---

Tie cells are shared within the bounds derived in the specification (Floor
plan, Core size): at most 8 pins a tie cell, each pin within 100 um, in bands
of 8 rows. The floorplan splits each synthesized tie net into runs of 8 pins
and sizes the core from those 1,338 cells. After legal placement the place
stage regroups the pins by location along each band, puts each tie cell at
the centre of its pins (macro pins counted from the first row outside the
halo), legalizes, keeps the tie cells from later repairs and stops if a tie
cell drives more than 8 pins or stands more than 100 um from one. A copy of
the stage that moved one tie cell 300 um after legalization stopped with a
farthest pin of 345.56 um.

The first build named each tie net like its cell, and the sign-off's
parasitics check then failed::

   fail slow_1p08V_125C: 1389 of 60173 loaded nets have no or partial parasitics (unrouted or open?): tie_high_0, ...

The nets are now named apart from their cells (``tie_high_N_net``), and the
figures below are from the build after that change.

Result
------

.. code-block:: text

   ties: tie cells                1401
   ties: tied pins                10685
   ties: tie cells by fanout      1 19 2 13 3 13 4 16 5 32 6 33 7 21 8 1254
   ties: farthest pin um          95.00, u_accumulator.u_moment3.u_macro/A_BM[35] from tie_high_163

.. table:: Before and after

   =========================================  ==========================  ==========================
   figure                                     R08                         R09
   =========================================  ==========================  ==========================
   tie cells at the floorplan, final          10,693, 3,320               1,338, 1,401
   tie to pin, median, 90%, max               22.5, 46.0, 95.5 um         21.7, 58.2, 95.0 um
   cells in the layout, fill aside            61,608                      59,691
   standard-cell area, floorplan, final       1,157,255, 1,197,782 um2    1,089,360, 1,176,600 um2
   die                                        2,822.88 x 1,765.26 um      2,785.44 x 1,742.58 um
   die area                                   4,983,117 um2               4,853,912 um2
   utilization, start, final                  0.530, 0.538                0.530, 0.548
   routed wire                                4.169 m                     3.996 m
   flow setup (func slow), hold (func fast)   +0.844, +0.053 ns           +0.944, +0.044 ns
   sign-off setup, hold                       +0.754, +0.047 ns           +0.860, +0.038 ns
   hold buffers                               632, 0.55%                  735, 0.68%
   =========================================  ==========================  ==========================

The router left no violation, no overflow and no antenna violation. Sign-off
groups alone on this layout: timing (electrical 19 of 19, parasitics 3 of 3,
slack 39 of 39, corners, clocks, constrained, exceptions, sdc), antenna and
LVS (11 of 11) passed. ``make check-floorplan`` (13 items), ``make
utilization``, ``make hold-report``, ``make clock-report`` and ``make
equivalence`` passed. Drawn views of the final DEF with the tie nets
highlighted show each macro's tie cells in the first row below its halo and
the flops' tie cells inside their register groups, a few reaching about 80 um
across a gap.

Not run on this layout: DRC, IR drop, power, the goals, the scan and
four-state simulations and the well rules. The fanout half of the tie check
was not tried on a bad input. Hold at the fast corner fell from +0.047 to
+0.038 ns with 103 more hold buffers.
