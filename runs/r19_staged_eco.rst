R19 staged ECO of release 1.1: equivalent, timing met in the flow, ECO sign-off cut short
=========================================================================================

``make eco`` at commit 34c025f (the comparison of d9f5393) rebuilt the 1.0 layout from a clean build
folder (its routed timing the same as R14's: +0.793 ns setup at the slow
corner, +0.040 ns hold at the fast corner), synthesized the patched copy,
compared it with 1.0's synthesis and ran the ECO in its seven stages on the
routed 1.0 database. The whole sign-off of the release 1.1 configuration then
ran on that layout, on 10 cores, with its own output folder and without
``--record``; it was stopped after 30 minutes, once the fixes of its findings
had made the layout of R20. The record answers R18's three next steps: the comparison, the
FIFO's clock branches and the first placement of the new logic.

Comparison
----------

The patched copy is synthesized with the operator choices of 1.0's synthesis
(``synthesize -like``), which the recipe writes from a second synthesis of
the frozen sources whose netlist equals 1.0's byte for byte; 148 of 156
operators were built as 1.0 built them, and the copy has 53,147 cells. That
did not make the change smaller (the recipe's byte-for-byte check was seen to
fail once, on a copy of 1.0's netlist with one inverter's size changed): 5,007 endpoints still have a next-state
function that differs from 1.0's (4,834 in R18 without the choices), since
the change alters control signals that these registers read. Two ways of
keeping more of the layout were tried on the way and measured by the
sign-off's equivalence check on the routed result:

.. code-block:: text

   kept cell of the same kind with any one input changed,
     the input chosen from the random simulation         481 registers with a wrong next state (first synthesis)
                                                         516 registers with a wrong next state (with the 1.0 choices)
   kept cell of the same kind with at most one input
     changed by structure, else a copy of the new cone   equiv 6 of 6 passed

Simulation could not tell the wrong choices apart: where the kept inputs hold
a cell's output for most random values, any candidate fits the few values
left (u_accumulator.rebase_delta[0], for one, took the complement of a
foreign signal). The comparison that stands keeps a layout cell only by
structure and builds the edited layout in memory: an endpoint whose cone
still reads a removed register (40 with the simulated choices, none now), or
differs in simulation, gets a copy of its whole new cone.

.. code-block:: text

   compare: 9407 nets proved equal in 59999 tries; searches over whole cones: 3945 different, 291 equal, 3 undecided
   compare: registers, gates and macros added        2096
   compare: registers, gates and macros removed      9
   compare: endpoints with a changed cone            5007
   compare: layout cells kept with new inputs        1170
   compare: layout pins moved to new logic           4622
   compare: layout cells removed                     19356
   compare: layout signals reused                    9399
   compare: cells added                              23154

The edit is larger than R18's (19,356 cells removed against 13,430) but
correct: ``make eco-equivalence`` ended EQUIVALENT (exit 0) in 48 s, and the
sign-off's equiv group passed 6 of 6. The comparison took 5 minutes.

Layout
------

Each stage saves a database and is redone when the contents of its inputs
change. The stages took 1 s (edit), 10 s (place), 11 s (clock), 42 s
(repair), 83 s (route), 21 s (routed repair) and 10 s (finish).

.. code-block:: text

   eco: new cells placed: 23439, 2076 of them flops, 285 new tie cells
   eco: new flops stitched: 2076
   eco: clock gates on 3 branches with 3 delay cells
   eco: core_clk registers foreseen at 2.530 to 3.070 ns, mean 2.623, skew 0.541 (window 2.4 to 3.0, skew 0.6)
   eco: pix_clk  registers foreseen at 1.890 to 2.139 ns, mean 2.014, skew 0.250 (window 1.6 to 2.2, skew 0.5)
   eco: cone after placement              func_slow   worst setup slack  -29.759 ns  worst hold slack   -0.003 ns
   eco: repair added 7209 cells, 65110 um2; cells of the release moved 0, resized 0
   eco: cone after repair                 func_slow   worst setup slack    0.461 ns  worst hold slack    0.128 ns
   eco: cone on global routes             func_slow   worst setup slack    0.047 ns  worst hold slack    0.096 ns
   eco: repair on the global routes added 2066 cells, 16221 um2; cells of the release moved 0, resized 0
   eco: cone after repair on global routes func_slow   worst setup slack    0.461 ns  worst hold slack    0.219 ns
   eco: router violations: 0
   eco: antenna violations after routing: 0
   eco: routed repair added 1 cells, 7 um2; cells of the release moved 0, resized 0
   eco: cells added 32685, removed 19356, resized 0, moved 0; nets rerouted 46939
   eco: cone routed, extracted            func_slow   worst setup slack    0.381 ns  worst hold slack    0.077 ns
   eco: cone routed, extracted            func_fast   worst setup slack    5.079 ns  worst hold slack    0.042 ns

The new cells are placed by the global placer with every 1.0 cell fixed,
then legalized; no cell of 1.0 moved or changed size. The 16 new entry gates
of the input FIFO now hang on branches fed from the pix_clk tree's delay
chain, and their registers are foreseen at 1.89 to 2.14 ns, inside the
window (R18: 2.21 to 2.61 ns). The four piece-place gates are fed from the
core_clk trunk with three delay cells, their registers' means at 2.605 to
2.645 ns against the tree's routed mean of 2.613 ns. The cone's slack after
placement (-29.8 ns) is before any repair, with the new nets unbuffered, and
so does not compare with 1.0's figure at ``make place`` (-3.485 ns, after
repair_design); it is not the structure within 5% of the period that the
change was to have. After the repairs on placement and global routes the
changed logic meets setup by 0.461 ns, and the routed, extracted layout by
0.381 ns at the slow corner.

The flow's own timing of the whole ECO layout after extraction:

.. code-block:: text

   func_slow   setup worst slack    0.381 ns   hold worst slack    0.077 ns
   func_fast   setup worst slack    3.666 ns   hold worst slack    0.042 ns
   shift_slow  setup worst slack   24.409 ns   hold worst slack    0.077 ns
   shift_fast  setup worst slack   25.757 ns   hold worst slack    0.042 ns
   core_clk func_slow 2.582 to 2.982 ns, skew 0.400   pix_clk 1.894 to 2.128 ns, skew 0.234

Whole sign-off of the ECO configuration
---------------------------------------

``signoff run signoff/dace_spf_eco.toml -j 10 --out build/signoff/r19_eco``
printed these groups before it was stopped (30 minutes, in the DRC deck):

.. code-block:: text

   PASS  lock 2 of 2, design 14 of 14, size 2 of 2, bench 18 of 18, placement 3 of 3, structure 6 of 6,
         grid 7 of 7, antenna 1 of 1, parasitics 3 of 3, crossings 7 of 7, corners 12 of 12, equiv 6 of 6,
         macros 11 of 11, constrained 19 of 19, sdc 23 of 23, exceptions 3 of 3, frozen 4 of 4,
         coverage 3 of 3, rtl 7 of 7, power 5 of 5, lvs 11 of 11, ir 2 of 2, routing 6 of 6
   FAIL  electrical   16 of 19
         slew/func/slow_1p08V_125C: 56 pins over; worst u_accumulator.g_place[3].place_bits[121]$_DFF_P_/SCE
           3.012 ns (at most 2.507)  (the same in shift)
         port_buffers: 4 ports meet logic with no buffer or pad between: pix_data[34], pix_data[35],
           pix_data[40], pix_data[41]
   OPEN  slack        38 of 39: setup/func/slow_1p08V_125C -0.00825 ns, u_accumulator.forward_hit$_DFF_PN0_/Q to
         u_accumulator.write_main[130]$_DFF_P_/D, 1 of 28448 endpoints
   OPEN  clocks       11 of 13: slew/func/typ_1p20V_25C 393.67 ps (at most 150),
         u_accumulator.g_place[3].place_bits[157]$_DFF_P_/CLK, 16 of 13854 pins (the same in shift)
   not reached: drc, gatesim, mutants, goals and the record groups

The bench group noted that its runs took 42 s in all, over the 40 s that the
bench aims at, while the views and the equivalence job ran beside it; R17
measured 40 s on a loaded machine as well.

Causes, each read off the reports:

* The new flops took their scan enable from the nearest scan_en net of the
  release, whose drivers the ECO keeps as they are, so the nets near the new
  piece places carried up to 3.0 ns slews.
* The comparison reused an input port's own net where the layout reads the
  port through its input buffer, so new FIFO cells sat on four pix_data
  ports before their buffers.
* The worst path runs through new cells on long wires; the sign-off times the
  slow corner with 1.12 times the extracted capacitance
  (IHP_rcx_patterns.rules is nominal), which the flow's extraction leaves out,
  and found the path 0.39 ns later than the flow (+0.381 ns there): its
  launch clock 0.19 ns later and its data 0.33 ns.
* One leaf of a piece place's new tree served registers that the placer had
  spread apart, and its registers were foreseen up to 3.07 ns.

Run R20 takes these fixes.
