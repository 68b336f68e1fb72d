Runs
====

One row per run that reached a stage worth recording. WS is the worst setup slack, negative where the clock is missed. Timing is at the slow
corner unless the row says otherwise; hold is the worst hold slack at the fast
corner. The record of each run that decided something is linked in the first
column.

.. table:: Runs

   ==========================================  =======  ====================  ========  ========  =========  ========  =====  ==========
   run                                         commit   stage reached         WS (ns)   TNS (ns)  hold (ns)  overflow  DRC    area (um2)
   ==========================================  =======  ====================  ========  ========  =========  ========  =====  ==========
   `R01 <r01_first_synthesis.rst>`_            e8e3e08  synthesis             -1.50     -115.2    n/a        n/a       n/a    2,292,119
   `R02 <r02_first_placement.rst>`_            2fe971b  placement             +0.486    0.000     n/a        n/a       n/a    2,526,818
   `R03 <r03_first_routed_pass.rst>`_          17f0f48  GDS                   +0.984    0.000     +0.034     0         0      2,570,852
   `R04 <r04_first_signoff.rst>`_              b222c84  sign-off without DRC  +0.939    0.000     +0.037     0         0      n/a
   `R05 <r05_signoff_final_layout.rst>`_       586bf27  sign-off, DRC open    +0.905    0.000     +0.035     0         0      2,576,108
   `R06 <r06_stack_gap.rst>`_                  d039be2  sign-off, skew open   +0.904    0.000     +0.053     0         0      2,574,210
   `R07 <r07_signoff_pass.rst>`_               287f84f  SIGNOFF PASS          +0.844    0.000     +0.053     0         0      2,575,564
   `R08 <r08_signoff_head.rst>`_               e498cc2  SIGNOFF PASS          +0.844    0.000     +0.053     0         0      2,575,564
   `R09 <r09_shared_ties.rst>`_                7bc531a  GDS, groups alone     +0.944    0.000     +0.044     0         0      2,554,382
   `R10 <r10_fold_queue.rst>`_                 d518b53  testbench, synthesis  n/a       n/a       n/a        n/a       n/a    2,291,775
   `R11 <r11_stopped.rst>`_                    b4dc093  sign-off, stopped     +1.005    0.000     +0.039     n/a       n/a    n/a
   `R12 <r12_closing_signoff.rst>`_            e78d3a6  PASS, lock not read   +0.793    0.000     +0.040     0         0      2,568,489
   `R13 <r13_signoff_lock.rst>`_               f04d409  SIGNOFF PASS          +0.793    0.000     +0.040     0         0      2,568,489
   `R14 <r14_release.rst>`_                    c51632c  SIGNOFF PASS, 1.0     +0.793    0.000     +0.040     0         0      2,568,489
   `R15 <r15_rtl_1_1.rst>`_                    4c18175  testbench, synthesis  n/a       n/a       n/a        n/a       n/a    2,362,020
   `R16 <r16_buffer_candidates.rst>`_          7498a81  testbench, synthesis  n/a       n/a       n/a        n/a       n/a    2,423,569
   `R17 <r17_function_1_1.rst>`_               155d444  function groups       n/a       n/a       n/a        n/a       n/a    n/a
   `R18 <r18_first_eco.rst>`_                  f15ea72  ECO, routed           -4.451    n/a       -0.222     n/a       n/a    n/a
   `R19 <r19_staged_eco.rst>`_                 34c025f  ECO, sign-off cut     +0.381    0.000     +0.042     n/a       0      n/a
   `R20 <r20_eco_timing_met.rst>`_             9ac0875  ECO, record missing   +0.469    0.000     +0.035     n/a       0      2,812,301
   `R21 <r21_release_1_1.rst>`_                c3e887d  SIGNOFF PASS, 1.1     +0.469    0.000     +0.035     n/a       0      2,812,301
   `R22 <r22_release_lock.rst>`_               2ad90aa  PASS 1.1, lock read   +0.469    0.000     +0.035     n/a       0      2,812,301
   `R23 <r23_eco_1_2.rst>`_                    287d540  ECO 1.2, cut at DRC   +0.435    0.000     +0.032     n/a       0      n/a
   `R24 <r24_header_reset_case.rst>`_          0f53030  testbench             n/a       n/a       n/a        n/a       n/a    n/a
   `R25 <r25_clock_phases.rst>`_               4cba39d  testbench, phases     n/a       n/a       n/a        n/a       n/a    n/a
   `R26 <r26_release_1_2.rst>`_                ebc9543  SIGNOFF PASS, 1.2     +0.435    0.000     +0.032     n/a       0      2,816,202
   `R27 <r27_nominal_phases.rst>`_             06d1ef6  testbench, phases     n/a       n/a       n/a        n/a       n/a    n/a
   ==========================================  =======  ====================  ========  ========  =========  ========  =====  ==========

Areas include the ten macros (1,377,782 um2); R01's, R10's, R15's and R16's (the input FIFO of 32 beats) are areas at
synthesis, the others at the end of the run. R01's slack is the synthesis
tool's own estimate with ideal clocks and fan-out wires, R02's is with ideal
clocks after placement, and from R03 on the figures are the flow's own after
extraction (worst setup slack at the slow corner, worst hold slack at the fast
corner, both modes). DRC is the router's count; the kit's deck runs in the
sign-off. ``runs/signoff.csv`` holds the figures that R14's sign-off run, the
release run of release 1.0, wrote with ``--record``; R12's and R13's runs
wrote the same figures. Before them the file held R07's figures, which R08
wrote again unchanged. The rows of ``dace_spf_eco`` are those that R26, the
release run of release 1.2, wrote; R21 and R22 had written those of 1.1,
and all three wrote the ``dace_spf`` rows unchanged. The slack and DRC
columns of R21 to R23 and R26 are the ECO's own figures (finish stage); both configurations' sign-off figures are in
their records.

Later commits add checks, records and a view, and change no input of the
layout in a way that shows in it: ``make gds views`` from a clean checkout of
commit 34a7462 gave R07's final DEF, netlist, SPEF, LEF and Liberty views
unchanged (dates aside), and a GDS that KLayout's layout comparison finds
identical, in 4 minutes 24 seconds.

The listed misses of ``signoff/pending`` (union bursts and last-row flushes
beyond the measured bounds) are bench scenes since commit fe6b620, run by
``make beyond-bounds-run``: `beyond-bounds case <beyond_bounds.rst>`_.

RTL freeze
----------

The RTL is frozen at commit bc58e4e, the RTL of R04 and R05, on which the
testbench, gate-level simulation, the register-level and equivalence checks,
coverage and mutants pass. From there on an RTL change needs a reason from a
report, a review or a failing test, named in its commit.
