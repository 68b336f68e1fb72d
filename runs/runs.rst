Runs
====

One row per run that reached a stage worth recording. Timing is at the slow
corner unless the row says otherwise; hold is the worst hold slack at the fast
corner. The record of each run that decided something is linked in the first
column.

.. table:: Runs

   ==========================================  =======  ===============  ========  ========  =========  ========  =====  ==========
   run                                         commit   stage reached    WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC    area (um2)
   ==========================================  =======  ===============  ========  ========  =========  ========  =====  ==========
   `R01 <r01_first_synthesis.rst>`_            e8e3e08  synthesis        -1.50     -115.2    n/a        n/a       n/a    2,292,119
   `R02 <r02_first_placement.rst>`_            2fe971b  placement        0.000     0.000     n/a        n/a       n/a    2,526,818
   ==========================================  =======  ===============  ========  ========  =========  ========  =====  ==========

Areas include the ten macros (1,377,782 um2). R01's slack is the synthesis
tool's own estimate with ideal clocks and fan-out wires.
