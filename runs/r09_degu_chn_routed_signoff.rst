r09: top routed to GDS with the routed partition's views, first whole sign-off
===============================================================================

``make flow-degu_chn-final FLOW_CORES=8`` on views written from the routed partition of r08, then
``signoff run signoff/degu_chn.toml --record``. Stage times at 8 threads: synthesis 85 s, floorplan
224 s, placement 815 s, clock tree 328 s, global route 270 s, detailed route 3,580 s, final report
and GDS 340 s. The first final stage stopped at the GDS merge, since the partition's GDS was not
among the flow's inputs (``ADDITIONAL_GDS`` now names it, and the final stage hashes it).

.. image:: degu_chn_routed.png

With the routed views the tree builder balanced the top against the partitions' real insertion
delay. After the tree, repair found 3 setup endpoints and 435 hold endpoints (878 hold buffers);
global route had no overflow (6.8% of the resources), -84.6 ps at ``u_part3/scan_in[3]`` and 44
more hold buffers. Detailed routing ended with four shorts on M6 where two nets meet a partition's
supply strap at its east edge, which 64 iterations did not clear::

    violation type: Short
        srcs: net:eq_wr_data\[61\] net:VSS
        bbox = (170.4210, 71.4240) - (170.5260, 71.4560) on Layer M6

Sign-off's routing check, which reads the merged layout with the partition's own wires, passes.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - lock, placement, grid, macros, crossings, design, corners, parasitics, constrained,
       exceptions
     - pass
     -
   * - bench, coverage, mutants, gatesim
     - pass
     - gatesim 24 items on the synthesized and final netlists
   * - clocks
     - pass
     - 40 items, the top's own registers
   * - routing, lvs
     - pass
     -
   * - power, ir
     - pass
     - 91.9 mW in the workload run, 88.8 mW of it in the partitions and SRAMs; IR drop 0.88% on
       VDD (limit 2%), fed over every M9 strap
   * - drc
     - pass
     - no marker outside the 17 rules that stock blocks break too, on 150 of 748 windows
   * - slack
     - fail
     - setup -8.4 ps (func, SS, ``scan_in[14]`` to ``u_part3/scan_in[2]``), hold -7.6 ps (FF,
       ``align_strobe`` to ``u_align_ctrl.strobe_q``)
   * - electrical
     - fail
     - 38 pins over 0.32 ns, worst 0.41 ns on the equalizer load broadcast (``eq_wr_data[57]``,
       one INVx1 to four partitions), and the three SRAM clock gates at 0.39 ns
   * - sdc
     - fail
     - the lanes' shift-mode budget was judged against the mean clock arrival, while the SDC times
       the lanes against the pin in every mode
   * - equiv, rtl
     - fail
     - each partition's ``scan_in[0]``, which the top's lane port chain now feeds, differs from
       the synthesized netlist and the RTL; every other item passes
   * - structure
     - fail
     - ``haddr[31:16]``, ``hburst``, ``hprot`` and ``htrans[0]`` unread, ``m_axis_tuser[6]``
       constant, as the interface specifies; now listed under ``[[allow]]``
   * - levels
     - fail
     - the partition's own run does not pass

Causes and what comes next:

* The structure miss was in the configuration: with the ``[[allow]]`` entries a rerun of that
  check passes (7 of 7 items).
* ``[[inserted]]`` names only the top's own ports, so the partitions' scan inputs that layout
  rewires cannot be listed ("u_part*/scan_in[0] matches no port of the final netlist"). Those
  two items stand as tool rows in signoff/pending, and the top's scan shift simulation, which
  shifts through all 19 chains and the partitions' lane chains, stands in.
* The lanes' shift-mode budget cannot be stated against the pin outside the locked limits, and
  the SDC times the lanes against the pin in every mode. The shift SDC moves to the mean arrival
  with the next top build.
* The scan ports stand on the south edge and partition 3 at the north end, so the path from
  ``scan_in[14]`` is 300 um long. In func mode the partition's scan mux holds its functional input,
  but its timing view keeps the scan input's setup arc. A register near the partition, or the
  scan ports moved to the middle of the east edge, would serve.
* ``align_strobe`` has a 0 ps minimum input delay against the mean clock arrival, and the flow's
  hold repair at the top left it 7.6 ps short at FF: a delay cell at the port.
* The broadcast nets to the four partitions need buffer trees; the flow leaves them with one
  driver.

The project's own checks on these views are in the README's table.

A second whole run on the same layout, with the ``[[allow]]`` entries and the misses listed in
signoff/pending, ends ``SIGNOFF OPEN degu_chn: 23 passed; open: equiv, rtl, slack, electrical,
sdc, levels``. Between the two runs ``make handoff`` rebuilt the final stage with the partition's
GDS among its hashed inputs; its report reads the same worst slack (-26.16 ps in the flow's own
final report).
