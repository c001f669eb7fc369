r25: release 1.0, make signoff of ceda9ea with the partition's hold ECO
========================================================================

The partition now runs an ECO on its routed database (``flow/chn_part/eco.tcl``): a BUFx2 delay
buffer before six data inputs of the second delay line's SRAM, the bits that were last to meet
hold at FF. It is the trial of r23, which passed routing, lvs, drc and timing at sign-off, moved
into the flow. The top keeps its ECO script without edits.

The build folder held only the partition's stages through detailed routing, copied from the
clean build of r24 (faaf883), whose content sums equal those of ceda9ea up to the routed
database. ``make signoff FLOW_CORES=8`` of ceda9ea, with an empty HOME, skipped those stages by
their sums and ran the rest: the partition's ECO, final stage and views, the whole top, the
hand-off, both ``signoff run`` and every own check. It started at 21:38. The sign-off runs ended:

::

    SIGNOFF PASS chn_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS degu_chn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed (below), every bad input of the own checks failed as it must, and the
run ended at 01:19 (221 min) with:

::

    signoff: 14 steps, 0 failed

The lock was compared in this clone (``lock 2 of 2 items passed`` at both levels). A separate
``signoff run --release`` was not run on this build; r21 ran it on 751577e and passed at both levels.

The partition's ECO:

::

    ECO: 6 new or changed cells: eco_hold_wdata_229771 eco_hold_wdata_179770 eco_hold_wdata_169769 eco_hold_wdata_159768 eco_hold_wdata_139767 eco_hold_wdata_129766
    ECO: routing 12 nets, 39411 held in 14 s
    ECO: detailed route 48 s
    ECO: 12 nets changed, 39413 identical, none other, compared in 8 s

Stage times of this run (8 threads, load 8 to 17, the partition's stages through detailed
routing in r24):

.. list-table::
   :header-rows: 1

   * - stage
     - chn_part (s)
     - degu_chn (s)
   * - ECO
     - 123
     - 0 (no edits, passed through)
   * - final and GDS
     - 257
     - 318
   * - views and abstract
     - 145
     - 150
   * - elaborate and synthesis
     - 
     - 68
   * - floorplan
     - 
     - 114
   * - placement
     - 
     - 470
   * - clock tree
     - 
     - 152
   * - global route
     - 
     - 249
   * - detailed route
     - 
     - 2,888

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - item
     - chn_part
     - degu_chn
     - r24 (before the ECO)
   * - setup, func SS
     - +29.9 ps
     - +61.9 ps
     - +29.9 / +61.9 ps
   * - hold, worst of FF and TT
     - +4.0 ps (``u_fir.history[42]`` into ``wdata_in[18]``, FF)
     - +1.4 ps (``align_strobe``, FF)
     - +0.7 / +1.4 ps
   * - power, workload
     - 21.16 mW
     - 91.915 mW
     - 21.16 / 91.914 mW

Every other sign-off figure equals r24's at both levels: data slew 0.257 and 0.297 ns, clock
slew 20.2 and 49.8 ps at TT, port registers within 24.3 and 17.9 ps of their mean, IR drop 0.53%
and 0.88%, DRC clean in 36 of 136 and 150 of 748 windows, and the outlines of 11,704 and 73,442
um^2. The partition's worst hold path is now ``u_fir.history[42]`` into ``wdata_in[18]``, a bit
that the ECO does not buffer, and its hold at TT stays +25.9 ps. The top reads the partition's new
views and keeps its +1.4 ps at ``align_strobe``, a top input with no ECO.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset
     - pass, 67 control bits known in 4,830 samples
   * - SLVT share and utilization
     - pass, 10.4% (4,070 of 39,245 cells) and 59.9% (partition), 9.8% and 69.2% (top)
   * - scan shift
     - pass, 4 partition chains (5,100 flops), 19 top chains (22,021 flops), as r24
   * - flat timing
     - pass in both modes at SS and FF; worst setup +29.9 ps (func SS), worst hold +1.4 ps (func
       FF, ``align_strobe``), where r24 had +0.7 ps at the partition's SRAM input
   * - clock insertion and skew
     - pass, every line as r24: core 467.1 to 536.1 ps, skew 63.0 ps within the top, 47.0 to
       47.1 ps within a partition, 60.5 ps across the partitions, 69.0 ps across all core sinks;
       lanes at most 220.0 ps and 37.4 ps; hclk 163.6 ps and 9.2 ps
   * - Gray pointer spread and delay
     - pass, 5.0 ps and 117.9 ps at SS, all four buses
   * - idle standard-cell power
     - pass, 7.79% (9.297 mW idle against 119.375 mW at full load, SRAMs left out)

Not run
-------

No ``make signoff`` of ceda9ea started from an empty build folder. The partition's stages through
detailed routing come from r24's clean build of faaf883 by their content sums, which no input
between the two commits changes. CI (``.ci/run``) last ran whole on a clean clone of faaf883
(23.7 min, ``ci: 16 passed, 0 failed``); the commits after it change no file that CI's parts
read but ``flow/flow.mk``, whose ECO rules no CI part runs.
