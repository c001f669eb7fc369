r07: top clock tree on the placed partition's views
====================================================

To see the top's clock tree early, the top was synthesized, placed and given its clock tree with
partition views written from the placed partition (``make flow-degu_chn-grt FLOW_PART_VIEWS=placed``
at 4 threads, while the partition routed). Placement took 541 s. Repair after the tree then read::

    [INFO RSZ-0094] Found 1552 endpoints with setup violations.
       0* | ... | -13280.284 | -8533429.0 | -9255583.0 |   1552 | u_part3/scan_in[1]
    [INFO RSZ-0046] Found 1163 endpoints with hold violations.
        0 | ... | -13479.836 | -4452462.000 | u_out_merge.odd_data[29]$_DFFE_PP_/D

The cause is in the view, not in the top. Before its own tree is built, the partition's core clock
is one unbuffered net to about 5,000 sinks, and the timing model writes that net's delay as the
clock tree path of ``core_clk``::

    timing_type : max_clock_tree_path;
    cell_rise(scalar) { values("13887.92871"); }

The top's tree builder balances against this insertion delay, and every path into or out of a
partition is then 13 ns off. The run was stopped in hold repair.

The partition's views for the top now come from the routed partition with its extracted
parasitics and built tree (``FLOW_PART_VIEWS = final``, the default). Views from the placed
partition still serve synthesis and placement of the top, where clocks are ideal, and CI uses
them for that alone.

.. list-table::
   :header-rows: 1

   * - figure
     - placed views
   * - partition ``core_clk`` clock tree path, slow (ps)
     - 0 min, 13,888 max
   * - top setup WNS after the tree (ps)
     - -13,280
   * - top hold WNS after the tree (ps)
     - -13,480

Nothing else of this run was judged.
