================================
Dace-SPF integration at the top
================================

The chip top places ``dace_spf`` four times, one instance per 256 x 256
readout chip. Each instance takes its pixel stream from a pixel receiver
on the west and sends spot records to the shared spot packer on the east. Each
instance has its own pixel and spot ports and resets, while core_clk from the
chip spine, scan_clk and the test controls reach all four. The ports and their
behaviour are given in the interface specification.

Hand-off views
==============

The Makefile builds all views from the routed block.

.. table:: Views

   ====================  ==========================================================================
   view                  content
   ====================  ==========================================================================
   GDS                   the routed block with the ten SRAM macros merged in
   LEF                   the 1.6:1 outline, pins, obstructions on Metal1 to Metal5 and
                         TopMetal1, no obstruction on TopMetal2
   Liberty               one timing model per corner, slow (1.08 V, 125 C) and fast (1.32 V,
                         -40 C for the cells and -55 C for the macros), with the clock
                         insertion delays and port timing of func mode
   netlist               the routed Verilog netlist, scan flops, hold cells and tree buffers
                         included
   SPEF                  the parasitics of the routed block
   SDC                   one file per mode, func and shift, with the block's clocks and port
                         budgets
   scan chains           the eight chains in shift order as traced in the routed layout: each
                         chain's scan_in and scan_out pins, functional domain and length, and
                         each flop's position and polarity
   ====================  ==========================================================================

Each Liberty view is written in a session with only its own corner loaded, so
that the fast view keeps the fast corner's delays. Its clock-to-output and
check tables are indexed by the transition at the block's clock pin, so they
hold no delay of a driver in front of that pin: views written from the
routed layout of run R07 with the clock ports undriven came out byte for byte
the same as with the constraints' port driver.

The SRAM macros enter the block's timing through the kit's Liberty tables at
the slow and fast corners, and their layout through the kit's GDS.

Placement and pins
==================

.. table:: Pin sides

   ======  ==============================================================================
   edge    pins
   ======  ==============================================================================
   west    pix_valid, pix_data, pix_ready, pix_clk, pix_rst_n
   east    spot_valid, spot_data, spot_ready, tx_clk, tx_rst_n
   north   core_clk, core_rst_n, in the gap between u_runs_a1 and u_moment0
   south   test_mode, scan_en, scan_clk, scan_in, scan_out
   ======  ==============================================================================

The block may be placed in R0 or MX, which keep the pixel pins on the west
and the spot pins on the east. MX moves core_clk and the test pins to the
opposite edges. MY and R180 turn the data flow around and are not used.

Power
=====

The supply pins VDD and VSS are stripes on TopMetal1, tied inside the block
to a ring on Metal5 and TopMetal1, to Metal5 stripes and to the Metal1 rails.
The top must connect both pins to its grid, through TopVia2 from
TopMetal2 straps that cross the block. TopMetal2 carries nothing of the block
and is otherwise free for the chip's routing.

The static IR drop limit is 3% per rail, from the chip's supply pads to the
cells, and the drops of the top's grid and the block's grid add. The block's
own drop, fed over all its TopMetal1 pins with the current of the workload
run (42.5 mW), is 0.06% on VDD and 0.05% on VSS (run R05), so the top's grid
must keep its drop at each instance's pins within the remaining 2.9%.

Clocks
======

.. table:: Insertion delay of the block's trees at the slow corner

   ==========  ===================  ======  ==========================================
   clock       insertion delay      skew    where the tree starts
   ==========  ===================  ======  ==========================================
   core_clk    2.4 to 3.0 ns        0.6 ns  north pin, delay trunk to the centre
   pix_clk     1.6 to 2.2 ns        0.5 ns  west pin
   tx_clk      1.6 to 2.2 ns        0.5 ns  east pin
   ==========  ===================  ======  ==========================================

The neighbours' trees are built to these windows, so the top can balance
core_clk, pix_clk and tx_clk to each instance's pins with the block's
insertion delay taken as a fixed window at the slow corner. At the fast
corner the block's insertion delays follow the cells' fast-to-slow ratio, held
within 10% across the three trees, and the top's tree scales with the
same cells. The absolute fast-corner delays are given with the Liberty views.
scan_clk reaches all flops through the same trees, behind the clock
multiplexers.

Resets
======

At power-up core_rst_n, pix_rst_n and tx_rst_n must all be asserted, with
core_rst_n and tx_rst_n asserted at the same time for at least one tx_clk
period, because the spot port's output register and word position are
cleared only while both are asserted. The resets may be released in any order once the
clocks run. After the core reset is released, the block clears its label
table in 515 core cycles (about 4.5 us) before pix_ready can rise.

Later resets of a single domain are allowed at any time, and their effects at
the ports are given in the interface specification. The top does not need to
hold off the pixel receiver or the packer during them.

Test mode
=========

test_mode and scan_en are static in each mode, both 0 in function and both 1
in scan shift. scan_clk runs at 25 MHz and is shared by the four instances. The
rules for the top are:

* all three reset ports are asserted while test_mode changes, in either
  direction,
* the reset ports are held deasserted while scan_en is 1,
* the functional state is that of reset when the resets are released after
  leaving test mode.

Each instance has eight chains, scan_in[k] to scan_out[k], with an input and
an output budget of 12 ns of the 40 ns period. Each chain stays within one clock domain.
pix_ready and spot_valid stay low while test_mode is 1, so the receivers and
the packer see no transfers during test.
