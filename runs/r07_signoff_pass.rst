R07 whole sign-off from a clean checkout: SIGNOFF PASS
======================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in one command from a clean
checkout of commit 287f84f (RTL frozen at bc58e4e): synthesis, floorplan with
the centre stacks 2.52 um apart, scan, grid, placement, clock trees with the
extra tap cell of R06's finding, routing, GDS and views, then the whole
sign-off run on 12 cores with ``--record`` and the project's own checks. The
command ended with status 0 after 8,082 s (the DRC deck 6,016 s of it), and
the own checks closed with ``checks: 11 passed, 0 failed``. The figures of
``runs/signoff.csv`` are this run's.

.. code-block:: text

   PASS  lock         2 of 2      PASS  constrained  19 of 19
   PASS  design       14 of 14    PASS  clocks       13 of 13
   PASS  size         2 of 2      PASS  exceptions   3 of 3
   PASS  bench        13 of 13    PASS  sdc          23 of 23
   PASS  structure    6 of 6      PASS  mutants      2 of 2
   PASS  coverage     3 of 3      PASS  gatesim      14 of 14
   PASS  placement    3 of 3      PASS  power        5 of 5
   PASS  grid         7 of 7      PASS  ir           2 of 2
   PASS  antenna      1 of 1      PASS  rtl          7 of 7
   PASS  crossings    6 of 6      PASS  routing      6 of 6
   PASS  parasitics   3 of 3      PASS  lvs          11 of 11
   PASS  electrical   19 of 19    PASS  drc          3 of 3, 6016 s
   PASS  macros       11 of 11    PASS  goals        2 of 2
   PASS  slack        39 of 39
   PASS  corners      12 of 12    N/A   frozen, rebuilt, levels, faults, record
   PASS  equiv        6 of 6
   SIGNOFF PASS dace_spf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Main figures

   =========================================  =====================================
   figure                                     value
   =========================================  =====================================
   setup slack, sign-off                      +0.754 ns
   hold slack, sign-off                       +0.047 ns
   worst setup slack, func slow (flow)        +0.844 ns
   worst hold slack, func fast (flow)         +0.053 ns
   worst hold slack at an SRAM input, fast    +0.092 ns (flow)
   worst hold slack, shift fast (flow)        +0.090 ns
   power (workload, typical corner)           41.6 mW, 13.4 mW of it in the clocks
   static drop VDD, VSS                       0.073%, 0.086%
   link stall cycles, longest flush           0, 911 core cycles
   =========================================  =====================================

Notes the sign-off printed and what they leave out: the register-level check
proved all but 70 of 37,227 compare points, which rest on 20,000 random
cycles (the accumulator's y-sum pipeline registers); equivalence and the
register-level check compare with scan_en at 0 and leave out scan_out; the
crossings check judges structure only; the extraction rules are nominal, with
max and min RC at 1.12 and 0.88 of their capacitance; power leaves glitches
out; the drop is static with ideal supplies on the 39 TopMetal1 pin shapes of
each rail; the DRC leaves density out and reads the kit's SRAMs as black
boxes. Its well part lists 516 NW.b1 markers inside u_moment2 and u_moment3,
as in R06, which it does not count.

The project's own checks on the same build:

.. code-block:: text

   SCAN PASS: 8 chains, 3518 shifts at 40 ns
   XPROP PASS: 12 words taken, no unknown control output
   core_clk  slow   registers  10357    2.505    2.760    2.627    0.255
   core_clk  slow   macros        12    2.268    2.404    2.329    0.136
   pix_clk   slow   registers   1066    1.931    1.960    1.945    0.029
   tx_clk    slow   registers     84    1.938    1.943    1.940    0.005
   fast-to-slow latency ratios agree within 1.8%
   every window, skew and ratio check passed
   hold buffers take 0.55% of standard-cell area, under 8%
   start     0.530  standard cells 1157255 um2, macros 1377782 um2, core 4785725 um2
   final     0.538  standard cells 1197782 um2, macros 1377782 um2, core 4785725 um2
   wells: PASS tables nwell, nbulay ran on final.gds with the macros' own layout, no marker
   wells: FAIL 4 markers of the kit's well rules on abutted_stack.gds (the failing case, as it must)

Skew among the core registers and the macros' clock pins is 2.760 - 2.268 =
0.492 ns, against 0.631 ns in R06; the extra tap cell went in front of
u_runs_a1 (buf_2) and u_runs_b0 (a delay cell).

.. table:: Hold buffers by cause (hold report)

   ==========================  =====  =========  ==========================
   cause                       count  area um2   share of standard cells
   ==========================  =====  =========  ==========================
   domain boundaries and scan  49     530        0.04%
   macro pins                  516    5,594      0.47%
   ordinary paths              67     486        0.04%
   total in the layout         632    6,610      0.55%
   needed at the slow corner   167    2,684      0.22%
   needed at the fast corner   174    2,785      0.23%
   ==========================  =====  =========  ==========================

Not run or not judged here: flat timing across a hierarchy, which does not
apply to one level; the chip top's share of the drop, since the block is fed
over all its TopMetal1 pins; the kit's density rules, which this
configuration does not turn on, since fill is the chip's.
