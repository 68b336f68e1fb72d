R17 release 1.1 function groups
===============================

The sign-off's function groups of the release 1.1 configuration ran on the
patched copy of the sources at commit 155d444, which holds both parts of the
change (eco/10_fold_frame_end.patch and eco/11_input_fifo.patch) and the
testbench patches: ``signoff run signoff/dace_spf_eco.toml --only
design,bench,coverage,mutants -j 8`` in a clone of that commit with the
patched copy in place. No layout was made.

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed, 321 s
         pass all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
         pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   figures: bench_max_beyond_stall_cycles=0 bench_max_beyond_flush_cycles=1044 rtl_simulation_s=40.067

Every bench run passed. Lines and branches were covered at 99.655% and
99.123%. The beyond-bounds windows saw no link stall cycle (the pairs beside
the flush, the three zones and the bar ending a frame), and the longest
bounded flush was 1,044 core cycles, the 47-fold run in row 255, so both goals
of the release 1.1 configuration are met on the RTL. The workload, dense and
overflow figures stayed at 0 and 916, 0, and 66.

The mutant group's draw on the patched RTL first left five survivors (25 of
30, on the first part alone at commit 8649c57). One was new logic, the
closed-frame flag of a wrapped fold queue entry, and fold_order gained a
scene that catches it (commit 6367928). The four left are the 1.0 survivors
of runs/mutant_survivors.rst: the sweep register that loses its reset, bit
15 of the parent table's second copy, the test-mode reset bypass of the pix
write side and list_ok in the F valid bits.

The twelve runs took 40 s together, at the note's limit, on a machine with
other jobs.
