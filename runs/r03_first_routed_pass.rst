R03 first pass to GDS
=====================

The design of R02 went through the clock trees, timing repair at both
corners in both modes, global and detailed routing, antenna repair, fillers,
the final views and the GDS merge (commit 17f0f48). Timing
below is after extraction with the platform's rules, in the flow's own
sessions, one scene per mode and corner.

Global routing first overflowed by about 99,000 tracks. The grid joined each
Metal1 rail to the Metal5 strap lying along it with a via row the whole
length of the strap, on Via1 to Via4, so no Metal2 or Metal4 track could
cross a strap. The rail-to-strap vias are now held to four columns of cuts,
and global routing has no overflow at all. A second fault came from the
sign-off command's netlist reader: the clock trunk and macro tap buffers had
the names of the nets they drive, which Verilog forbids. The nets now end in
``_out``.

.. table:: Routed and extracted timing (ns)

   ==========  ============  ===========
   scene       setup slack   hold slack
   ==========  ============  ===========
   func slow   +0.984        +0.169
   func fast   +3.745        +0.034
   shift slow  +23.189       +0.093
   shift fast  +25.407       +0.059
   ==========  ============  ===========

.. table:: Clock trees, register clock pins, routed and extracted (ns)

   ========  ===============  ==========  =========  ==========  =========
   clock     slow mean        slow skew   fast mean  fast skew   fast/slow
   ========  ===============  ==========  =========  ==========  =========
   core_clk  2.678 (2.4-3.0)  0.228       1.158      0.085       0.432
   pix_clk   2.046 (1.6-2.2)  0.036       0.873      0.016       0.427
   tx_clk    1.990 (1.6-2.2)  0.007       0.840      0.003       0.422
   ========  ===============  ==========  =========  ==========  =========

Each tree has a placed trunk of delay cells between its multiplexer and the
point where the tree builder balances (four stages over 1,129 um on core_clk,
one on pix_clk and tx_clk), sized in rounds until the mean slow-corner latency
lies in its window. The ten macro clock pins are tapped 0.25 to 0.33 ns ahead
of the registers that feed them. The fast-corner latencies stay below the
slow-corner windows, as the specification expects, and the three trees agree
on their fast-to-slow ratio within 3%.

Hold repair added 506 cells (6,670 um2) after the tree and 173 (1,257 um2)
on the global routes, 0.67% of 1.19 mm2 of standard cells against the 8%
limit. The worst hold slack at an SRAM input is +0.121 ns at the fast corner
(``u_moment0`` A_DIN[3]). Global routing has no overflow, the router reports
no violation, and the antenna check finds none. Utilization at the end is
54% (2,570,852 um2 over the core, macros included).

Not run in the flow itself: DRC and LVS on the GDS, IR drop, and the
equivalence of the routed netlist, which are left to the sign-off run (R04).
