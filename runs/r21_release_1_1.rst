R21 release 1.1: both sign-offs from a clean checkout, SIGNOFF PASS
====================================================================

Release 1.1 is commit c3e887d. R21 ran ``make signoff SIGNOFF_FLAGS=--record``
in one command from a clean clone of that commit, with an empty HOME, in a
build folder of its own. The command built 1.0 from synthesis to GDS and its
views, the ECO on the routed 1.0 database and its GDS and views, ran the
whole sign-off of both configurations side by side on 7 cores each, then the
21 own checks on the 1.0 layout and the 17 on the ECO layout. It ended with
status 0 after 3 hours 9 minutes (10:03 to 13:12 UTC); the DRC decks took
5,909 s (1.0) and 6,544 s (1.1) of it.

.. code-block:: text

   SIGNOFF PASS dace_spf: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dace_spf_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   checks: 21 passed, 0 failed
   eco checks: 17 passed, 0 failed
   signoff: 3 passed, 0 failed

The lock group was not applicable in this run: the clean clone lay in a
folder without the locked limits beside it, so the sign-off compared
nothing. ``signoff run --only lock`` on a second clean clone of c3e887d,
placed beside the locked limits, then passed for both configurations (1.0:
3 of 3, 1.1: 2 of 2), each with its own ``--out``. A whole run with the lock read followed as
R22 (its record).

``--record`` wrote 19 figures of ``dace_spf_eco`` to ``runs/signoff.csv``;
the rows of ``dace_spf`` came out unchanged (R14's figures).

[frozen] figures of the ECO layout
----------------------------------

.. code-block:: text

   PASS  frozen   ports, pins, pin_order, outline: 0 changes each
   cells_added=32258 cells_removed=19356 cells_resized=0 cells_moved=0 nets_rerouted=69638

These are R20's figures: the release commit builds R20's layout (R20's
record, "Clean checkout and the 1.0 checks").

Worst paths of the ECO layout, sign-off timer
----------------------------------------------

.. code-block:: text

   mode   corner            setup     hold     setup path; hold path
   func   slow_1p08V_125C   +0.083   +0.268   u_accumulator.forward_hit to write_main[78]; pix_data[56] to u_pixel_fifo.storage[251]
   func   typ_1p20V_25C     +3.204   +0.141   spot_ready to u_spot_fifo.data_reg[5]; pix_data[55] to u_pixel_fifo.storage[55]
   func   fast_1p32V_m40C   +3.688   +0.064   spot_ready to u_spot_fifo.read_gray[0]; pix_data[17] to u_pixel_fifo.storage[17]
   shift  slow_1p08V_125C  +24.498   +0.270   scan_in[5] to u_accumulator.write_sum_frame[23] SCD; u_run_list.wdata[28] to u_runs_a1 A_DIN[28]
   shift  typ_1p20V_25C    +25.427   +0.152   scan_in[5] to write_sum_frame[23] SCD; u_pixel_fifo.beat_data[56] to beat_data[50] SCD
   shift  fast_1p32V_m40C  +25.925   +0.076   scan_in[5] to write_sum_frame[23] SCD; u_pixel_fifo.beat_data[56] to beat_data[50] SCD

Correction (R22): the shift rows' setup figures and paths above are the
second path of each shift setup report. The worst is u_run_list.captured[54]
to scan_out[5] at +24.458, +25.392 and +25.917 ns, the scan_out port's budget,
as R22 read on the same layout (R22's record).

What limits each: func setup at the slow corner is 1.0's accumulator
forwarding path into the moment write register (the router's repair aims
0.4 ns above zero in the flow's timer, which reads the slow corner 0.386 ns
earlier than the sign-off). This record first said that the ECO left that
path as 1.0 built it; R22's reading of the same path found 30 of its 77
cells, clock tree included, to be the ECO's edit cells and repair buffers,
so the ECO rebuilt it in part. Func
setup at the typical and fast corners is the spot port's input budget
(spot_ready); func hold is the pixel port's input budget into the pixel
FIFO's storage; shift setup is the scan-out port's budget (see the correction above) of the 40 ns scan
period; shift hold is the scan path between neighbouring flops and, at the
slow corner, the run-list SRAM's data input.

Hold buffers of the ECO layout
------------------------------

From the own checks' hold-buffer report on R21's ECO layout (shares of the
standard-cell area, 1,434,519 um2):

.. table:: Hold buffers of R21, release 1.1

   ===========================  ==============  ==============  ==============  ==============
   cause                        in the layout   needed at slow  needed at fast  margin alone
   ===========================  ==============  ==============  ==============  ==============
   domain boundaries and scan   887, 0.87%      0               1, 0.00%        886, 0.87%
   macro pins                   509, 0.44%      162, 0.18%      168, 0.19%      334, 0.24%
   ordinary paths               148, 0.08%      0               3, 0.00%        145, 0.07%
   total                        1,544, 1.38%    162, 0.18%      172, 0.19%      1,365, 1.19%
   ===========================  ==============  ==============  ==============  ==============

Layout picture
--------------

.. image:: ../doc/images/dace_spf_eco.png
   :alt: the routed ECO layout of release 1.1, run R21

The picture is the one ``make eco`` drew on R21's build after the run.

Goals and open items
--------------------

The goals of the 1.1 configuration held. They bound the largest figure
over the bench's runs, bench_max_beyond_stall_cycles at 0 and
bench_max_beyond_flush_cycles at 1,100; ``runs/signoff.csv`` records the
figure of the first run that prints each, bench_beyond_stall_cycles = 0 and
bench_beyond_flush_cycles = 990 (the flush beside the pairs). The largest
flush over the runs is the 47-fold run's in row 255, 1,044 cycles on the
patched RTL in R17. This run's console lists the recorded figures, not
the maxima, and its report folder, which held them, was not kept. The release carries the open
items of ``signoff/pending``: insertion_fast_corner, and eco_cone_structure
and eco_edit_size with R20's figures, which R21's layout repeats; the
union_burst_stalls and last_row_flush rows describe 1.0, and release 1.1's
bench meets both goals. Not run in R21: a whole sign-off with the lock read (R22 then ran one, at
commit 2ad90aa, and passed); a layout comparison of R21's GDS with R20's.
