Mutant survivors of R07, R08 and R12
====================================

The sign-off's mutant group drew 30 mutants from the whole RTL in R07 and R08
and caught 26 (86.7%, the limit is 85%), and 20 of 20 in control logic. The
four survivors were applied by hand to a scratch copy of the frozen RTL
(bc58e4e) and run through every run of the testbench in the simulator. All
runs passed, and reading the logic around each one shows why no port can
tell them apart from the RTL under the interface's rules. The group was run
again alone on the same RTL with the reset phase run added to the testbench
(``signoff run --only mutants -j 4``, 364 s) and gave the same four.

.. table:: Survivors

   ===  ===================================================  ====================================================================
   #    change                                               why no port can show it
   ===  ===================================================  ====================================================================
   1    ``u_flush.sweep_back`` never reset (spot_flush,      The register follows ``sweep_sent`` on every edge, in reset too.
        line 276)                                            ``sweep_sent`` is reset, and the reset synchronizer holds the core
                                                             reset for at least two core edges after the port releases, so
                                                             ``sweep_back`` is 0 before the first edge out of reset, as in
                                                             the RTL.
   14   bit 15 of ``u_union_find.write_data`` inverted at    Bit 15 is an unused zero bit of the flush's copy of the parent
        A_DIN of ``u_parent1``                               table. The flush reads only the parent, live bit and link tag,
                                                             and forwarded data does not come from the pin.
   15   A1 of the pix write side's reset bypass mux stuck    In test mode the pix write side then ignores its reset. It cannot
        at 1 (``u_pixel_fifo.u_write_reset_sync``)           write, since pix_ready is held low in test mode, the read side is
                                                             in reset whenever this matters, and the interface asserts every
                                                             reset while test_mode falls, which resets the write side through
                                                             the functional path.
   26   ``list_ok`` stuck at 1 in ``f_valid <= list_ok ?     F would take N at a frame start that must not link. Every such
        n_valid : '0`` (label_resolver, line 412)            frame start follows a core reset or a frame end that cancels the
                                                             loader (series end, abort, fewer than 256 rows), which clears N
                                                             one cycle after the frame end and before the frame start, so N
                                                             is already empty.
   ===  ===================================================  ====================================================================

Mutant 1 is read as the register losing its reset. A register that held its
value through reset instead would start from x in a four-state run and fail
every run.

No test was added for these four, since none can fail on them. The draw
depends on the RTL, so the closing sign-off run draws a new set, and its
survivors are listed in that run's record.

R12's draw
----------

Run R12 (commit e78d3a6, the RTL of commit a722181, with the fold queue, the
emitter share and the synchronous far-side clears) drew a new set from the
changed RTL. Its mutant group passed, and its four survivors are the same
four changes, numbered as the sign-off printed them:

.. code-block:: text

   survivor 1 (all): rtl/spot_flush.sv:276: u_flush.sweep_back is never reset
   survivor 14 (all): rtl/sram_2p_512x16.sv:12: u_union_find.write_data[15] inverted at pin A_DIN of u_union_find.u_parent1.u_macro
   survivor 15 (all): rtl/clock_mux.sv:8: u_pixel_fifo.u_write_reset_sync.u_bypass.clk_scan stuck at 1 at pin A1 of u_pixel_fifo.u_write_reset_sync.u_bypass.u_cell
   survivor 25 (all): rtl/label_resolver.sv:447: u_resolver.list_ok stuck at 1 as the condition of 'list_ok ? n_valid : '0', in the logic of u_resolver.f_valid

The RTL lines of survivors 1 and 14 are unchanged since R08, and the
lines that set ``list_ok``, ``n_valid`` and the frame start in the
resolver are too; the fold queue moved the assignment from line 412 to line
447, so the reason given for survivor 26 above stands for survivor 25. For
survivor 15 the reason given above needs one change: since the synchronous
far-side clear, the pixel FIFO's read side is reset by the core reset alone,
so it is no longer in reset whenever the pix write side is. The write side
still cannot show the mutant, because ``pix_ready`` is the registered ready
gated with ``~test_mode`` (pixel_fifo, line 91), so no beat is written in
test mode whatever the write side's state, and the interface asserts every
reset while test_mode falls, which resets the write side through the
functional path before the first write. For R12 the testbench ran on each
of the four only inside the sign-off's mutant group; the reasons are readings
of the RTL, and the four were not applied again by hand to a scratch copy.
R13's mutant group, at the same RTL, and the CI runs' mutant groups at
commits 348723b and 91b9304 drew the same four survivors.

Release 1.1 draw
----------------

The release 1.1 configuration draws from the patched copy of the sources.
Run R17 (commit 155d444, both parts of the change) caught 26 of 30 and 20 of
20 in control logic, and its four survivors are the same four changes as
above, numbered 1, 14, 15 and 29. A fifth survivor of the first draw, in the
closed-frame flags of the fold queue, was caught once fold_order gained the
scene of a wrapped queue at a frame end.
