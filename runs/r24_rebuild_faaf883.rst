r24: clean make signoff of faaf883 on a new machine
===================================================

The build machine was replaced, and every build folder with it. A fresh clone of faaf883 with an
empty build folder and an empty HOME ran ``make signoff FLOW_CORES=8`` from 19:20 to 00:36 (311 min),
while CI (23.7 min) and the ECO work of r23 shared the machine. It ended:

::

    SIGNOFF PASS chn_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS degu_chn: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: 14 steps, 0 failed

The lock was compared in this clone. Both levels came out as in r21: the partition's setup and
hold slack (+29.9 ps, +0.7 ps), power (21.16 mW) and the top's (+61.9 ps, +1.4 ps, 91.914 mW),
every clock insertion and skew, the Gray spread (5.0 ps), flat timing (setup +29.9 ps, hold
+0.7 ps at func FF) and the scan chains are the same to the last digit. So the flow at 8 threads
rebuilds the release of r21 from the committed files alone.

Stage times (8 threads, load 6 to 17):

.. list-table::
   :header-rows: 1

   * - stage
     - chn_part (s)
     - degu_chn (s)
   * - elaborate and synthesis
     - 178
     - 96
   * - floorplan
     - 133
     - 165
   * - placement
     - 668
     - 591
   * - clock tree
     - 565
     - 136
   * - global route
     - 604
     - 200
   * - detailed route
     - 3,589
     - 2,438
   * - ECO (no edits, passed through)
     - 0
     - 0
   * - final and GDS
     - 282
     - 333
   * - views and abstract
     - 120
     - 120

Detailed routing took about twice as long as in r21 on this machine, with the same result.

Every own check passed with r21's figures, and every bad input failed as it must (reset
synchronizer stuck, SLVT overfull, scan faults, flat timing without or with a cut SPEF and with a
detour on an edge net, the clock detour, the Gray bit detour and the open root gate).
