r05: partition floorplan with unturned macros
=============================================

The macros now stay unturned, because their M4 pins lie across the M4 tracks once turned by 90
degrees (r04). They sit along the south and north core edges in data-flow order, west to east:
the two FIR delay lines (one per row, staggered), the FFT delay, the reorder buffer and the
equalizer coefficients. The pins, all on the macro's west edge in R0, face east to the logic that
follows in the data flow: MY on the south row and R180 on the north row. Each macro is moved onto
the M4 track grid by its first pin, and its power pins (M4, east-west) are joined by the M5 straps
that cross it. A half-density strip 6 um deep in front of each pin edge holds room during global
placement for the wires and for the hold buffers of the macros' 605 inputs.

The floorplan check's macro orientation rule now wants every macro unturned, the pin edge facing
the centroid of the cells on its nets, and at least 8 um from the pin edge to the core edge or the
next macro. Its bad input mirrors the south-west macro in place::

    FAIL macro_orientation: 1 problem(s)
      u_fir.g_line_b.u_line_b.u_macro (R0) has its west pin edge away from its logic

The standalone pin access on the new floorplan finds no macro pin without an access point.

.. list-table::
   :header-rows: 1

   * - figure
     - r02 (turned)
     - r05 (unturned)
   * - worst setup slack after placement (ps)
     - +38
     - +62
   * - design area (um2, utilization)
     - 6,067 (54%)
     - 6,084 (54%)
   * - make flow-check-chn_part
     - pass
     - pass
   * - make flow-check-cases
     - 10 of 10 fail as they must
     - 10 of 10 fail as they must

Placement took 826 s at 8 threads.
