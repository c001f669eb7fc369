r08: partition routed to GDS, first whole sign-off
==================================================

``make flow-chn_part-final FLOW_CORES=8`` from the floorplan with the re-shaped port pins, then
``signoff run signoff/chn_part.toml --record``. Stage times at 8 threads: placement 853 s, clock
tree 390 s, global route 552 s, detailed route 3,477 s, final report and GDS 322 s.

.. image:: chn_part_routed.png

The router's last iteration reported no violation. The flow's own final report reads::

    worst slack max 29.95
    tns max 0.00
    358.11 setup skew      (core_clk)
    207.36 setup skew      (lane_clk)
    hold violation count 39

and sign-off, which extracts each corner itself, agrees on setup (+29.9 ps at SS) and finds hold
short at three endpoints at FF. Hold was repaired after the tree (3,379 buffers) and at global
route (79 more) against estimated wires, and detailed routing moved the last few by a few
picoseconds. The flow's report counts 39 misses because it reads one SPEF for both corners.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - lock, placement, grid, size, design, structure, macros, crossings, equiv, rtl
     - pass
     -
   * - bench, coverage, gatesim (synthesized and final netlist)
     - pass
     - through the top's bench, all four copies
   * - routing, drc, lvs, parasitics, corners
     - pass
     - 156,256 um of wire
   * - sdc, constrained, exceptions
     - pass
     - 14 exceptions on 738 endpoints
   * - power
     - pass
     - 21.1 mW in the workload run
   * - slack
     - fail
     - setup +29.9 ps, hold -6.5 ps at FF (3 endpoints)
   * - electrical
     - fail
     - 9 SRAM clock gate outputs at 0.39 ns, limit 0.32 ns
   * - clocks
     - fail
     - core port register skew 64 ps at SS, limit 44 ps (180 of 274 over)
   * - ir
     - fail
     - 1.16% on VDD at the FFT delay SRAM, limit 1%
   * - mutants
     - fail
     - 24 of 30 caught (80%, bar 85%) with the workload run alone

Causes and what comes next:

* Hold and slew: an ECO on the routed database is to size the nine SRAM clock gates from ICGx1
  to ICGx2 and repair hold on extracted wires, then route incrementally. A trial script loaded
  this database in the flow's environment, extracted it and read -6.45 ps hold and +29.95 ps
  setup, equal to sign-off's figures. It then sized the gates and added 102 hold buffers, but its
  incremental detailed route reported some 315,000 violations in its first pass and was stopped,
  so the ECO is not part of the build yet.
* Port skew: the tree builder balances the gated branches against the free one coarsely, and
  the port registers sit on both. They need a common branch or delay cells on the early ones.
* IR drop: the partition's supply enters only through its M6 pins, and the M5 straps over the
  south SRAM row are 0.12 um wide at a 5.4 um pitch. Wider M5 straps there are the fix.
* Mutants: the partition's bench ran only the workload run. The survivors sit in the realign
  handshake, the block lock, the reset synchronizer, the equalizer's clipping and the frame keep
  bit, which the lane error, reset, window, coefficient and drift runs exercise. Those runs, and
  a new equalizer saturation run, are now part of the partition's bench.

A second whole run on the same layout with that bench, and with the misses above listed in
signoff/pending, ends ``SIGNOFF OPEN chn_part: 23 passed; open: ir, slack, clocks, electrical``.
Mutants pass at 28 of 30 (20 of 20 in control), and gatesim passes all 16 items (8 runs on the
synthesized and the final netlist).

Not run here: flat timing, the insertion and skew targets, the Gray bus figures and the idle
power ratio, which are the project's own scripts and need the routed top.
