R18 first ECO of release 1.1 on the routed 1.0 database
=======================================================

``make eco`` at commit f15ea72 applied both parts of the change (patches 10
and 11 of eco/, with the testbench patches) to a copy of the frozen sources,
synthesized it with the 1.0 settings, compared the two syntheses and ran
flow/eco.tcl on the routed 1.0 database (final.odb of run R14's layout, on
8 threads). It is the first run of the ECO stage on the real change; an
earlier trial with a small change of the accumulator (a third piece place,
not kept) had proved the stage end to end, with the routed netlist
equivalent to its RTL and the sign-off's slack check failing at -2.122 ns.

Comparison
----------

.. code-block:: text

   compare: 10244 nets proved equal in 58058 tries; searches over whole cones: 3761 different, 274 equal, 14 undecided
   compare: registers, gates and macros added        2096
   compare: endpoints with a changed cone            4834
   compare: of them undecided, agreeing in simulation (patch) 14
   compare: layout cells kept with new inputs        6102
   compare: layout pins moved to new logic           10461
   compare: layout cells removed                     13430
   compare: cells added                              18552

Synthesis of the patched copy gave 53,235 cells, 3,007 more than 1.0, yet
the comparison replaced 13,430 cells of the layout and added 18,552. The
change alters a few control signals that many registers read in the same
cycle (the accumulator's handshake, the resolver's offers, the flush's read
request), so the next-state function of 4,834 endpoints differs, and the
comparison copies each such cone from the new synthesis instead of patching
the few signals that changed and keeping the logic that reads them. The
comparison took about 11 minutes.

Layout
------

.. code-block:: text

   eco: edit: 13430 cells to remove, 18552 to add, 18532 nets, 74419 connections, 2005 ties, 2096 clock pins
   eco: clock pins on leaves with room: 64, on new leaves: 8
   eco: chain 4  core_clk  2274 flops  from u_spot_fifo.storage\[67\]$_DFF_P_  to u_accumulator.g_place\[2\].place_bits\[187\]$_DFF_P_
   eco: chain 6  pix_clk   2113 flops  from u_pixel_fifo.write_gray\[3\]$_DFF_PN0_  to u_pixel_fifo.storage\[64\]$_DFF_P_
   eco: cone after placement              func_slow   worst setup slack  -32.749 ns  worst hold slack   -0.677 ns
   eco: cone after repair                 func_slow   worst setup slack   -3.301 ns  worst hold slack    0.098 ns
   eco: cone on global routes             func_slow   worst setup slack   -4.645 ns  worst hold slack   -0.486 ns
   eco: cone on global routes             func_fast   worst setup slack    3.052 ns  worst hold slack   -0.308 ns
   eco: router violations: 0
   eco: step detailed route                1658 s, peak memory 6.9 GB
   eco: cells added 26339, removed 13430, resized 0, moved 0; nets rerouted 38395
   eco: cone routed, extracted            func_slow   worst setup slack   -4.451 ns  worst hold slack   -0.504 ns
   eco: cone routed, extracted            func_fast   worst setup slack    3.164 ns  worst hold slack   -0.222 ns
   eco: wall time 1839 s

The four new piece places of the accumulator were tapped on the core_clk
tree with their registers foreseen at 2.57 to 2.63 ns against a routed mean
of 2.613 ns. The 32 entry gates of the input FIFO, 16 of them new, were
tapped on the pix_clk tree with their registers foreseen at 2.21 to 2.61 ns,
outside the pix_clk window of 1.6 to 2.2 ns and 0.23 to 0.63 ns later than
the tree's routed mean of 1.983 ns. The new cells were placed first at the
mean of their pins, and the changed cone missed setup by 32.7 ns at that
point, far from the structure that the change was to have (within about 5%
of the period at placement); repair brought it to -3.3 ns, and global routing
to -4.6 ns with hold missed by 0.49 ns. Detailed routing took 28 minutes and
left no violation. After extraction the changed logic misses setup by 4.451
ns at the slow corner and hold by 0.504 ns at the slow and 0.222 ns at the
fast corner. In all 26,339 cells were added, with the repairs' buffers, and
38,395 nets rerouted. No cell of 1.0 was moved. The whole ``make eco`` took
43 minutes.

Result and next steps
---------------------

The ECO stage runs on the real change, but its result is no release: setup
and hold are missed, the pix_clk branches of the FIFO lie outside their
window, and the edit replaces a quarter of the block instead of the changed
logic. The next attempt at the stage needs three things, in this order:

* a comparison that finds the signals whose function changed and patches
  them, keeping every layout cell that only reads them, so that the edit is
  the size of the change (about 3,000 cells and 2,100 registers, most of
  them the 1,040 FIFO and 964 piece-place registers with their selects);
* the FIFO's new entry gates on a branch of the pix_clk tree built for them
  from a trunk buffer, balanced into the window, rather than on leaves;
* a first placement of the new logic by a placer run on the new cells alone
  with the 1.0 cells fixed, so that the changed cone's slack at placement
  can be judged against the period before repair.

The GDS, views and sign-off of this layout were not made, and the whole
sign-off of both configurations was not run.
