r06: partition clock tree and global route, port pin access
===========================================================

From the placement of r05, ``make flow-chn_part-cts`` at 8 threads. The macros' clock pins were
left on their nets, because each SRAM is clocked through its own access gate (an ICG whose only
load is the macro), and that gate is already a sink of the register tree. The hook takes a macro
clock pin off only where it shares a net with registers::

    Took 0 macro clock pins off the clock nets, left 9 behind their own gates
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 1355 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3771 hold buffers.

Global routing then stopped in pin access, this time on every partition port::

    [ERROR DRT-0074] No access point for PIN/tap_word[9].

The port pins were 0.024 um long along the M4 tracks and 0.2 um across them, centred on the die
edge, so half of each pin lay outside the die. The pin script now makes each pin an M4 stub
0.2 um long on its track, inside the die and touching its edge. The macro pins had access points.

A development run in a scratch area re-placed the pins of the clock tree database in this way and
routed it globally (519 s at 8 threads, with the incremental repair)::

    Total          1360001        274804           20.21%             0 /  0 /  0
    [INFO RSZ-0094] Found 2 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 80 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after global route
   * - worst setup slack, slow (ps)
     - no violation at repair
     - +8.3
   * - setup TNS (ps)
     - 0
     - 0
   * - worst hold slack, fast (ps)
     - repaired to 10 ps margin
     - +10.0
   * - hold buffers
     - 3,771
     - 3,851
   * - overflow
     - n/a
     - 0 (20% of routing resources)
   * - design area (um2, utilization)
     - 6,240 (56%)
     - 6,521 (58%)

The clock skew that the flow reports is 393 ps at setup, between the root gate of the datapath
clock and the registers on the free clock, and 214 ps on the lane clock. Antenna repair found
nothing, since ASAP7 has no antenna rules. Detailed routing of this database was not run, since the
new pins need a fresh floorplan and placement.
