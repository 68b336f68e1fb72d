R01 first synthesis and RUNS_PER_ROW
====================================

The first synthesis of the whole block ran on the RTL at commit e8e3e08 with
RUNS_PER_ROW = 32, at the slow corner with the functional constraints. It was
repeated with RUNS_PER_ROW = 24, the lowest value the architects accept, to
set the sizing parameter by the rule of the plan (the value nearest 31,000
cells).

.. table:: Synthesis results

   ============  ======  =========  =====================  =========================
   RUNS_PER_ROW  cells   registers  area (um2, with SRAM)  worst slack estimate (ns)
   ============  ======  =========  =====================  =========================
   32            53,299  12,415     2,361,028              -1.43
   24            49,697  11,507     2,292,119              -1.50
   ============  ======  =========  =====================  =========================

RUNS_PER_ROW is set to 24. Both counts are far over the plan's estimate of
31,000 cells with about 6,400 flops, and the difference lies in the registers.
The registers of the 24-run build split by unit as follows.

.. table:: Registers by unit at RUNS_PER_ROW = 24

   ====================  =========  ================================================
   unit                  registers  main contents
   ====================  =========  ================================================
   label resolver        2,797      three held sets of 24 runs, queues, pipeline
   closure and flush     2,396      old, current and emit maps (3 x 512 bits)
   moment accumulator    1,418      record and sum stages, forwarding of two writes
   input FIFO            1,154      16 x 65-bit storage
   output FIFO           1,123      16 x 64-bit storage (four record slots)
   loader                985        next-row set, three finds in flight
   label pool            555        512-bit free map, prefetch queue
   run extractor         542        three pipeline stages, run queue
   parser                267
   run lists             198
   union-find engine     115
   ====================  =========  ================================================

The closed-root maps and the 16-word output FIFO were added to meet the
1,100-cycle flush bound (second review, case 1), and they account for about
2,000 registers that the plan's estimate did not hold. The count stays within
the limit of the sign-off configuration (62,000 planned cells, 1.5 times that
for the synthesized netlist). The worst slack is the synthesis tool's own
estimate with ideal clocks and fan-out wires. Placed timing is in R02.
