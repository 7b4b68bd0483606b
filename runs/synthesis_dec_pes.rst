First synthesis and the choice of DEC_PES
=========================================

The first synthesis of the whole RTL was run at each setting of ``DEC_PES``
(``make synth`` with ``DEC_PES`` set on the command line, slow corner, LVT,
RVT and SLVT, registers kept). The specification plans about 50,000 cells,
and ``DEC_PES`` may be set from 4 to 8 to get near it.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - DEC_PES
     - Cells
     - Area (um2, with SRAMs)
     - Note
   * - 4
     - 85,254
     - 24,508
     - 12 SRAMs; full decode 2,078 cycles
   * - 8
     - 98,209
     - 29,110
     - 14 SRAMs; full decode 1,636 cycles

These two rows come from one RTL snapshot in the same session. The decoder
supports only 4 and 8, since its rows hold a power of two of operand pairs.

We keep ``DEC_PES`` = 8. Neither setting comes near 50,000 cells, and 4 saves
only 13% of the cells while the full decoder then needs 2,078 cycles for the
worst candidate, over the 1,900-cycle limit, and the block loses two of the
14 SRAMs that the specification lists. No function was cut or padded.

The count by unit at ``DEC_PES`` = 8, from ``make synth`` on the RTL of the
commit that added the testbench:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Cells
     - Area (um2)
   * - decoder and traceback
     - 55,087
     - 15,608
   * - pre-decoder
     - 20,278
     - 5,929
   * - scheduler
     - 5,001
     - 727
   * - top-level glue
     - 3,240
     - 228
   * - descriptor queue
     - 3,188
     - 522
   * - ingest
     - 1,852
     - 284
   * - registers
     - 1,614
     - 259
   * - candidate buffer
     - 1,114
     - 2,971
   * - output unit
     - 1,006
     - 161
   * - register port
     - 183
     - 35
   * - tables
     - 80
     - 1,871
   * - total
     - 92,649
     - 28,596

The Vt mix after synthesis is 13.0% LVT, 78.7% RVT and 8.3% SLVT.

About one cell in five is an inverter, because the kit's scan flop has only
an inverted output and registers keep their polarity. The decoder's cells are
mostly its partial-sum and pointer registers with their copy multiplexers,
the 64 PEs with their operand selection, and the sorter. The pre-decoder's
1,022 partial-sum flops and their copy logic are its largest part. Moving the
largest partial-sum levels into the path SRAMs would cut both, at the price
of more SRAM cycles a step, and was not tried.
