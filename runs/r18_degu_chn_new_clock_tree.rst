r18: top rebuilt on the partition of r17
========================================

The top was rebuilt from synthesis in the main build at commit f061718, on the routed partition
and views of r17, with ``make flow-degu_chn-abstract FLOW_CORES=8``. Then ``signoff run
signoff/degu_chn.toml -j 8 --record``, ``make checks-clocks``, ``make checks-flat`` and ``make
checks-gray`` ran on it. The stages took 372 s (placement), 79 s (tree), 105 s (global route),
1,035 s (detailed route), 137 s (final) and 50 s (views).

The sign-off run ends ``SIGNOFF FAIL degu_chn (not signed off): 27 passed; failed: drc; open:
clocks``. The drc check fails only on the pending row for M4.W.3, which no longer matches anything,
and the one open clock item is a clock pin slew.

Clock tree
----------

.. list-table:: core_clk, flat, SS with 5% OCV (``make checks-clocks``)
   :header-rows: 1

   * - item
     - r11
     - r18
     - limit
   * - insertion, top's own sinks
     - 614.7 ps
     - 542.9 ps
     - 595 ps
   * - insertion, into the partitions
     - 596.0 to 606.9 ps
     - 467.8 to 529.1 ps
     - 595 ps
   * - skew within the top
     - 123.6 ps
     - 68.7 ps
     - 80 ps
   * - skew within a partition
     - 66.4 to 66.6 ps
     - 47.0 to 47.1 ps
     - 80 ps
   * - skew across the partitions
     - 77.3 ps
     - 61.3 ps
     - 100 ps
   * - skew across all core sinks
     - 123.6 ps
     - 75.1 ps
     - 100 ps

The lanes reach their registers in 182.3 to 220.0 ps with at most 37.4 ps of skew, and hclk in
154.5 to 163.6 ps with 9.1 ps. The top's tree step sized eight gates to x4 and its three SRAM
gates to x2, and put six BUFx12 after each SRAM gate:

::

    Clock trim: u_capture.u_buffer0.u_macro/clk 99.1 ps before its clock's register mean, 6 buffers, then 24.1 ps
    Clock trim: u_capture.u_buffer1.u_macro/clk 89.7 ps before its clock's register mean, 6 buffers, then 14.5 ps
    Clock trim: u_coef_store.u_sram.u_macro/clk 81.4 ps before its clock's register mean, 6 buffers, then 6.4 ps

The earliest top sink is now the first capture SRAM, and the latest is ``u_core_regs.cmd_wdata[4]``.

Clock pin slew
--------------

::

    fail slew/func/TT: 92.006 ps (at most 60), u_core_regs.cmd_wdata[4]$_DFFE_PP_/CLK; 1 of 1623 pins over

Detailed placement left ``cmd_wdata[4]`` at (183.6, 317.7), 112 um from its leaf buffer
``clkbuf_leaf_17_core_clk_regs`` at (186.1, 205.6), whose other 12 loads lie within 22 um of it.
Leaf 16 of the same tree stands 3.8 um from the register. The same long wire makes it the latest
top sink. The fix is an ECO on the routed database, ``flow/degu_chn/eco.tcl``, which moves every
register clock pin more than 60 um from its leaf onto the nearest leaf of the same tree. On this
database it moves ``cmd_wdata[4]`` and ``rdata[25]`` (77.5 um from its leaf).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - item
     - r11
     - r18
   * - setup, func SS
     - +29.5 ps
     - +67.1 ps
   * - hold, func and shift FF
     - +1.5 ps
     - +1.1 ps
   * - port registers around their mean, core_clk SS
     - n/a
     - 15.8 ps (limit 44.4 ps)
   * - worst slew
     - 0.307 ns
     - 0.297 ns (SS)
   * - IR drop
     - 0.89%
     - 0.88% (6.18 mV in partition 1)
   * - DRC
     - 528 M4.W.3 markers
     - 0 in 150 of 748 windows
   * - power, workload
     - 92.5 mW
     - 91.9 mW
   * - equiv and rtl
     - open on four rewired partition scan inputs
     - pass, with the lane port registers at the tail of each lane chain

Hold at the fast corner
-----------------------

The worst hold path of the top is the ``align_strobe`` input into ``u_align_ctrl.strobe_q``, at
+1.1 ps at FF in func and shift. Its minimum input delay is 0 ps, counted from the clock pin of
the register that stands at the mean core arrival (``u_core_regs.eq_wr_data[105]``, early arrival
263.7 ps at FF). The port's input buffer and one AND gate take 61.7 ps. The capturing register's
clock arrives late, at 310.6 ps, on the ungated branch of the top's tree, and uncertainty (8 ps)
and hold time (5.7 ps) come on top. So the figure is set by the 47 ps between the mean register
and ``strobe_q`` in the same tree at FF, with the early and late derates on their separate
branches. The flow repaired it to the 20 ps margin on estimated parasitics, and routing took
most of it. Every other hold path at FF has more margin.

Flat checks
-----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing func SS
     - pass, setup +29.9 ps, hold +14.1 ps
   * - flat timing shift SS
     - pass, setup +45.2 ps, hold +28.4 ps
   * - flat timing func FF
     - pass, setup +304.1 ps, hold +0.7 ps (the partition's SRAM input path of r17)
   * - flat timing shift FF
     - pass, setup +383.3 ps, hold +11.8 ps
   * - Gray pointer spread
     - 5.0 ps at SS, delay 117.9 ps (limits 150 ps and 800 ps)

The func SS miss of r11 at ``scan_in[15]`` is gone, since the scan ports now stand beside their
chains (r14).

The remaining own checks ran on the same databases (``make -k checks-xcheck checks-slvt
checks-slvt-degu_chn checks-scan checks-scan-degu_chn checks-power checks-bad checks-flat-bad
checks-power-bad``) and all pass: no control output unknown after reset, SLVT 10.4% and 9.8%,
utilization 59.9% and 69.2%, scan shift through 4 partition chains (5,100 flops) and 19 top
chains (22,021 flops), and idle power 7.80% of full load (9.309 mW against 119.388 mW). Every bad
input fails as it must. With the design now inside the clock limits, the clock check's bad input
(600 fF on partition 3's clock pin) fails items that the design passes:

::

    FAIL clock_tree degu_chn func slow: core_clk insertion in u_part3 1471.2 ps, limit 595 ps
    FAIL clock_tree degu_chn func slow: core_clk skew across the partitions and the top's own sinks 997.0 ps, limit 100 ps
    bad case clock_detour: fails as it must
