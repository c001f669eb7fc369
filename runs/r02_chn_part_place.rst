r02: partition placement
========================

``make flow-chn_part-place`` on the outline of r01 (die 160.542 x 72.9 um, core 158.382 x 70.74 um),
the five macros along the south and north edges in data-flow order, 4 threads. Placement took
about 15 minutes. Scan flops were swapped in after floorplan and stitched by location after
global placement.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - cells placed (without taps)
     - 31,861
     - ``checks/slvt_utilization.py``
   * - utilization
     - 54.2%
     - same
   * - SLVT share
     - 12.3%
     - same
   * - worst setup slack, slow corner
     - +38.2 ps
     - ``3_detailed_place.rpt``
   * - total negative slack
     - 0
     - same
   * - scan chains
     - 535 (lane_clk), 1521, 1522, 1522 (core_clk)
     - ``checks/scan_shift.py``

The worst paths start at ``u_fir.valid_pipe[1]`` and end in the carry-save rows of the FIR's tap
multipliers (15 to 18 cells, +38 to +68 ps): the valid bit fans out to every row's enable. The
worst crossing, ``u_elastic_buf.g_entry[0].stored[48]`` to the read pointer, has 134 ps left of
its 800 ps bound. Clock trees are ideal here, and hold is not repaired before the tree.

``signoff run signoff/chn_part.toml --early build/chn_part/placed.odb`` passes lock, placement
(taps), sdc, constrained and exceptions.
