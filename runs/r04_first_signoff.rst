R04 first whole sign-off run
============================

The sign-off command ran whole on the layout of commit b222c84 (``make
signoff``), in both modes at the slow and fast corners. Every group passed
but the static drop, and the run was stopped during DRC once the drop was
understood and the grid changed, so DRC has no result from this run.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       13 of 13 items passed
   PASS  gatesim      14 of 14 items passed
   PASS  rtl          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 4.3192 % (at most 3), 51.8 mV at hold26758 (2798.9, 1500.99)

All 414 cells over 3% sat in the two rows under ``u_moment0`` and the
core_clk pin gap, from x = 1,843 to 2,802 um, with a TopMetal1 strap a few
microns away. The rails of those rows lie under a Metal5 strap. The grid had
been changed two runs earlier to hold each rail-to-strap via to four columns
of cuts, because full-length via rows blocked Metal2 and Metal4; that joined
such a rail to the grid at one point in the middle of its strap, about
1,000 um of Metal1 from the far end.

The grid stage now cuts each full-length via row back to via stacks where a
TopMetal1 strap of the same net crosses, the same joins that every other rail
has. On the rebuilt layout the same drop check gives 0.06% (0.73 mV on VDD,
``--only power,ir``), with routing, overflow and timing unchanged within a few
picoseconds. The whole run on that layout is R05.

.. table:: Static drop, block fed over its TopMetal1 pins

   =====  ========================  =====================
   net    R04 (four-column vias)    after the cut-back
   =====  ========================  =====================
   VDD    4.32% (51.8 mV)           0.06% (0.73 mV)
   VSS    2.91% (35.0 mV)           0.05% (0.66 mV)
   =====  ========================  =====================

Before this run, the sign-off's netlist reader refused the final netlist
twice (trunk cells and macro tap buffers named like their nets), and its
register-level check refused the RTL's unpacked storage arrays as memory
cells it cannot model. Each was fixed before R04 (commits 501dfa0, 17f0f48,
bc58e4e).
