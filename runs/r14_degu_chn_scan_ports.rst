r14: top placement with the scan ports beside their chains
==========================================================

The top was synthesized, floorplanned and placed from its pin table with the new scan order
(``make flow-degu_chn-place FLOW_CORES=3``) on the routed partition of r10, whose views and
databases were copied in rather than rebuilt. The floorplan check and its bad cases, the top's
scan shift simulation on the placed database and ``signoff run signoff/degu_chn.toml --early
build/degu_chn/synth.v`` followed. The clock tree, routing and sign-off were not run, so the flat
timing miss of r11 and the open equiv and rtl rows are not judged here.

Cause
-----

In r11 every scan port stood on the south edge under the east column, while each partition's scan
pins sit at the south end of its east edge. The path from ``scan_in[15]`` to partition 3 was about
290 um long against the 356 ps that a core scan port keeps in func mode, and the flat timing check
missed it by 15.7 ps. The lane port registers also led each lane chain, so layout rewired each
partition's ``scan_in[0]``, which sign-off cannot list as rewired by scan.

Fix
---

Partition p's scan ports now face its scan pins, on the south edge for partition 0 and on the east
edge for the others, and each lane chain's ``scan_out`` stands on the west edge beside the lane
port registers that now end the chain. The top's scan_in[4p] drives partition p's ``scan_in[0]``
as in RTL.

.. list-table:: Func setup slack at the scan ports, placed top, SS, func.sdc, ideal clocks, estimated parasitics
   :header-rows: 1

   * - figure
     - r11 placed database
     - r14
   * - worst slack at any scan port
     - -24.8 ps (``scan_out[17]``)
     - +132.3 ps (``scan_out[11]``)
   * - ``scan_in[15]`` into ``u_part3/scan_in[3]``
     - +118.2 ps
     - +275.9 ps
   * - ``scan_out[15]`` from ``u_part3/scan_out[3]``
     - -24.5 ps
     - +140.8 ps
   * - worst and total setup slack of the placed top (flow report)
     - -24.8 ps, -49.4 ps
     - +132.3 ps, 0
   * - placed standard cells with taps, utilization with the partitions
     - 12,738, 68.9%
     - 12,681, 68.9%

In shift mode every scan port keeps more than 5.3 ns. The worst slack of the whole placed top is
the path to ``scan_out[11]`` from partition 2's ``scan_out[3]`` pin.

.. list-table:: Chains after placement
   :header-rows: 1

   * - chain
     - order
     - flops
   * - 4p
     - ``scan_in[4p]``, partition p's lane chain (535), lane p's port registers (66), ``scan_out[4p]``
     - 601
   * - 4p + 1, 4p + 2, 4p + 3
     - partition p's core chains
     - 1,521, 1,522, 1,522
   * - 16
     - ``u_align_ctrl.align_release[5]`` at (173.2, 42.4) to ``u_coef_store.s1_keep`` at (182.9, 183.6)
     - 616
   * - 17
     - ``u_out_merge.m_axis_tuser[7]`` at (182.5, 187.1) to ``u_core_regs.eq_wr_data[250]`` at (175.8, 324.0)
     - 616
   * - 18
     - ``u_ahb_regs.u_ack_sync.stage1`` to ``u_ahb_regs.core_wdata[9]``
     - 125

Coordinates are in um. The core chains split about 185 um up, as the pin table assumes. From the checks::

  PASS pins: 504 ports on the edges and layers and in the order of pins.tsv
  PASS scan_chains: 7 chains over 1621 scan flops, 3 synchronizer first stages
  PASS scan_shift degu_chn: 19 chains, 22021 flops, 1650 shift cycles at 10 ns
  flow cases: 11 passed, 0 failed
  SIGNOFF PARTIAL degu_chn (not signed off): 3 passed; not applicable: lock, placement

The pin tables were checked against the earlier builds too. A partition floorplan made with the new pin script has
all 364 signal pins and 81 supply pin shapes exactly where r10's floorplan has them, and a top
floorplan made with the table before the scan ports moved matched r11's in all 504 pins.

The make run treated the partition's views and placed database as up to date (``make -o``),
because the partition's floorplan inputs differ from r10's since the 2.7 um grid (adb387e) and
the pin table, and a rebuild was not wanted here. Not checked: the flat timing, clock tree,
routing, DRC and the sign-off of the new scan order.
