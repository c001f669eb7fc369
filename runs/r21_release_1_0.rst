r21: release 1.0, a clean make signoff of 751577e
==================================================

A fresh clone with an empty build folder and an empty HOME ran ``make signoff`` (both levels to
GDS, the hand-off, both ``signoff run`` and every own check). The run started at commit ca6fea4.
After the partition's views were written, and before the top's flow began, the clone was brought
forward to 751577e (its child: the top's far clock pins move before global routing, the top's ECO
script has no edits, and signoff/pending is empty) and ``make signoff`` was started again in the
same build folder. No input of a finished stage differs between the two commits, and every
partition stage was skipped on the restart by its content sum. The partition's databases, netlist
and views are also byte for byte those of r17 (the SPEF differs only in its header). So the
release is ``make signoff`` of 751577e. Main adds CI, documents, records, the mutant proofs and
one bench task after it. No flow input differs but the split of the partition's placement into
global and detail steps for CI, which runs the same flow steps.

The first invocation ran from 15:10 to 16:10 (the partition to its views), and the second took
6,731 s and ended:

::

    signoff: 14 steps, 0 failed

Every bad input of the own checks failed as it must (reset synchronizer stuck, SLVT overfull,
scan faults, flat timing without or with a cut SPEF and with a detour on an edge net, the clock
detour, the Gray bit detour and the open root gate). The hand-off views of both levels were
written to build/handoff/ by the same run.

Stage times (8 threads, on a machine shared with other runs at a load of 12 to 20):

.. list-table::
   :header-rows: 1

   * - stage
     - chn_part (s)
     - degu_chn (s)
   * - elaborate and synthesis
     - 124
     - 43
   * - floorplan
     - 122
     - 84
   * - placement
     - 631
     - 210
   * - clock tree
     - 431
     - 80
   * - global route
     - 332
     - 98
   * - detailed route
     - 1,839
     - 1,224
   * - ECO (no edits, the routed database passed through)
     - 0
     - 0
   * - final and GDS
     - 161
     - 212
   * - views and abstract
     - 78
     - 68

The last lines of each sign-off run:

::

    SIGNOFF PASS chn_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS degu_chn: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check has nothing to compare in a plain clone. The ``--release`` runs below compared it.

The top's global route moved two clock pins:

::

    Clock reach: u_core_regs.cmd_wdata\[4\]$_DFFE_PP_/CLK from clknet_leaf_17_core_clk_regs (112.1 um) to clknet_leaf_16_core_clk_regs (3.8 um)
    Clock reach: u_core_regs.rdata\[25\]$_DFFE_PP_/CLK from clknet_leaf_18_core_clk_regs (77.5 um) to clknet_leaf_19_core_clk_regs (1.4 um)

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - item
     - chn_part
     - degu_chn
   * - setup, func SS
     - +29.9 ps
     - +61.9 ps
   * - hold, worst of FF and TT
     - +0.7 ps (SRAM data input, FF)
     - +1.4 ps (``align_strobe``, FF)
   * - data slew, worst
     - 0.257 ns (limit 0.32)
     - 0.297 ns
   * - clock slew at TT, worst
     - 20.2 ps (limit 60)
     - 49.8 ps (92.0 ps in r18)
   * - clock skew (sign-off's)
     - 39.8 ps
     - 60.0 ps
   * - port registers around their mean, core_clk SS
     - 24.3 ps (limit 44.4)
     - 17.9 ps
   * - IR drop
     - 0.53%
     - 0.88%
   * - DRC
     - 0 in 36 of 136 windows
     - 0 in 150 of 748 windows
   * - power, workload
     - 21.2 mW
     - 91.9 mW
   * - die area (goal)
     - 11,704 um^2 (11,580 to 11,820)
     - 73,442 um^2 (72,700 to 74,200)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset
     - pass, 67 control bits known in 4,830 samples
   * - SLVT share and utilization
     - pass, 10.4% and 59.9% (partition), 9.8% and 69.2% (top)
   * - scan shift
     - pass, 4 partition chains (5,100 flops), 19 top chains (22,021 flops)
   * - flat timing
     - pass in both modes at SS and FF; worst setup +29.9 ps (func SS), worst hold +0.7 ps
       (func FF)
   * - clock insertion and skew
     - pass; core 467.1 to 536.1 ps (limit 595), skew 63.0 ps within the top, 47.0 to 47.1 ps
       within a partition, 60.5 ps across the partitions, 69.0 ps across all core sinks; lanes
       at most 220.0 ps and 37.4 ps; hclk 163.6 ps and 9.2 ps
   * - Gray pointer spread and delay
     - pass, 5.0 ps and 117.9 ps
   * - idle standard-cell power
     - pass, 7.79% (9.297 mW idle against 119.372 mW at full load)

Release runs
------------

``signoff run signoff/LEVEL.toml --release -j 4`` then ran on the same build, with the lock
compared:

::

    SIGNOFF PASS chn_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS degu_chn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The final commit of main differs from 751577e in one bench task (r22) among other non-flow
changes. Its bench and gate-level simulation ran on the release netlists with ``signoff run
--only bench,gatesim`` at both levels and passed (top: bench 20 of 20, gatesim 24 of 24;
partition: bench and gatesim pass). A whole ``make signoff`` of the final commit was not run.
