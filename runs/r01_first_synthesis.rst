r01: first synthesis and TAPS
=============================

The flow's synthesis of ``chn_part`` (Yosys with ``-noabc``, flat, ``TAPS = 4``, then ABC's speed
script at 888.89 ps for the cell mapping) gave 32,231
cells, 5,100 of them flops, in 5,623 um2 without the five macros. A flat Yosys run with ABC on
the same RTL gave 25,124 cells. The top's own logic came to 4,353 cells (Yosys with ABC, the
partitions as black boxes) and 6,018 in the flow's synthesis.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - flow synthesis
     - Yosys with ABC
   * - ``chn_part``
     - 27,000
     - 32,231
     - 25,124
   * - ``degu_chn`` (own logic)
     - 14,000
     - 6,018
     - 4,353

The partition is over its estimate mainly because the single-path delay feedback FFT keeps 31
words of its feedback delays in flops (about 1,540 flops) and the flow maps for speed (about 7,100
cells more than the plain Yosys run with ABC), and the top is under because it holds
only control, the merge and three SRAMs. Nothing was padded or cut.

``TAPS`` stays at 4. With 3 the FIR saves about 1,000 cells, which is still 4,000 over the
estimate, and the second commutator delay line of every partition is no longer used, which
leaves 19 of the 23 required macros. With 5 a second coefficient macro and about 1,100 more
cells are needed, moving away from the estimate. Four is the value nearest the estimate that keeps the required memories.

The partition outline follows from this synthesis by the sizing rule (``flow/scripts/outline.tcl``):
4,837 um2 of cells with every flop at scan flop size, plus 1,212 um2 of macros, over 0.54, gives a
core of 158.382 x 70.74 um and a die of 160.542 x 72.9 um.
