R02 first placement on the designed floorplan
=============================================

The flow ran from synthesis to a legal placement on the RTL with
RUNS_PER_ROW = 24: core sized for 53% utilization, the ten macros placed as
the floorplan plans, the grid built, flops swapped for scan flops, eight
chains stitched by location after global placement, then slew, load and
fanout repair and legal placement. Timing is at the slow corner (1.08 V,
125 C) with ideal clocks, 5% derates early and late, 3% setup uncertainty,
scan flops and clock gates in.

The first placement (RTL of 16:39) missed by 1.87 ns on core_clk. The path
ran from ``u_accumulator.forward_hit`` to ``write_q``: one weakly driven
register fanned out over a long wire to the 256 bits of the write-back
register. Capping slews at 0.8 ns in the placement repair (the kit allows
2.5 ns) sized that net's drivers and brought it to -0.23 ns. On the RTL of commit 2fe971b that path no longer
limits, and the worst core_clk path is a read of ``u_moment1`` whose capture
register sits about 1.2 ns of wire away from the macro.

.. table:: Worst slack by unit pair, slow corner, ideal clocks

   ==============================  ============  ============
   path                            first (ns)    R02 (ns)
   ==============================  ============  ============
   u_accumulator -> u_accumulator  -1.87         +0.486
   u_extractor -> u_extractor                    +0.507
   u_resolver -> u_resolver                      +0.663
   u_run_list -> u_run_list                      +0.706
   u_flush -> u_flush                            +1.509
   ==============================  ============  ============

The placed design meets the target of the trial netlist (WNS on core_clk no
worse than -0.43 ns, 5% of the period) with WNS 0.000 on all three functional
clocks. Shift-mode and hold timing were not reported at this stage, and the
figures rest on wires estimated from placement.

.. code-block:: text

   timing: core_clk   WNS    0.000 ns  TNS      0.000 ns  failing endpoints      0
   timing: pix_clk    WNS    0.000 ns  TNS      0.000 ns  failing endpoints      0
   timing: tx_clk     WNS    0.000 ns  TNS      0.000 ns  failing endpoints      0

Starting utilization read 0.530 at the floorplan but 0.547 once the tie
repair had given each of about 10,700 tied pins a tie cell. The floorplan
now counts those cells when it sizes the core (commit fb82b28), which gives
a die of 2,823 x 1,765 um.
