Runs
====

One line for each run that decided something. Slack is at the slow corner with the flow's
constraints (5% derates, 3% setup uncertainty), before the clock tree unless the stage says so.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - chn_part
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,623 cells, 1,212 macros
     - r01_first_synthesis.rst
   * - r02
     - chn_part
     - detailed placement
     - +38
     - 0
     - not repaired
     - n/a
     - n/a
     - 6,067 (54%)
     - r02_chn_part_place.rst
   * - r03
     - degu_chn
     - detailed placement
     - -36
     - -36
     - not repaired
     - n/a
     - n/a
     - 49,751 (69%)
     - r03_degu_chn_place.rst
   * - r04
     - chn_part
     - clock tree, global route stopped
     - 0 after tree
     - 0
     - 3,563 buffers
     - not reached
     - n/a
     - n/a
     - r04_chn_part_route_trial.rst
   * - r05
     - chn_part
     - detailed placement
     - +62
     - 0
     - not repaired
     - n/a
     - n/a
     - 6,084 (54%)
     - r05_chn_part_unturned_macros.rst
   * - r06
     - chn_part
     - global route (pins re-placed)
     - +8 at global route
     - 0
     - +10, 3,851 buffers
     - 0
     - not reached
     - 6,521 (58%)
     - r06_chn_part_port_pin_access.rst
   * - r07
     - degu_chn
     - clock tree on placed partition views, stopped
     - -13,280 after tree
     - n/a
     - -13,480
     - not reached
     - n/a
     - n/a
     - r07_degu_chn_tree_on_placed_views.rst
   * - r08
     - chn_part
     - GDS, sign-off
     - +29.9 (sign-off, SS)
     - 0
     - -6.5 (FF), 3,458 buffers
     - 0
     - 0 router violations, DRC and LVS pass
     - 6,490 (58%)
     - r08_chn_part_routed_signoff.rst
   * - r09
     - degu_chn
     - GDS, sign-off
     - -8.4 (sign-off, SS)
     - -8.4
     - -7.6 (FF), 922 buffers
     - 0
     - 4 router shorts at a partition edge, sign-off routing passes
     - 49,901 (69%)
     - r09_degu_chn_routed_signoff.rst
   * - r10
     - chn_part
     - GDS, sign-off passes
     - +18.2 (sign-off, SS)
     - 0
     - +9.8 (FF), 6,345 buffers
     - 0
     - none
     - 5,426 (60%)
     - r10_chn_part_closed.rst
   * - r11
     - degu_chn
     - GDS, sign-off
     - +29.5 (sign-off, SS)
     - 0
     - +1.5 (FF), 1,932 buffers
     - 0
     - M4.W.3 inside the partitions (528 markers); one clock pin slew
     - 49,996 (69%)
     - r11_degu_chn_closed.rst
   * - r12
     - both
     - make signoff, clean checkout of bb214f2
     - as r08 and r09
     - as r08 and r09
     - as r08 and r09
     - 0
     - as r08 and r09
     - as r08 and r09
     - r12_clean_make_signoff.rst
   * - r13
     - chn_part
     - global route (2.7 um M5 grid trial)
     - +10.0 at global route
     - 0
     - 20 ps margin, 6,424 buffers
     - 0
     - not reached
     - 6,702 (60%)
     - r13_chn_part_grid_trial.rst
   * - r14
     - degu_chn
     - detailed placement (scan ports beside their chains)
     - +132.3
     - 0
     - not repaired
     - n/a
     - n/a
     - 49,762 (69%)
     - r14_degu_chn_scan_ports.rst
   * - r15
     - chn_part
     - sign-off cut off by a machine restart (2.7 um M5 grid)
     - not read
     - not read
     - not read
     - 0
     - 0 routing violations, DRC not reached
     - not read
     - r15_chn_part_grid_routed.rst
   * - r16
     - chn_part
     - clock tree trials on one placed database
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r16_chn_part_clock_trials.rst
   * - r17
     - chn_part
     - sign-off, SIGNOFF PASS (new clock tree)
     - +29.9
     - 0
     - +0.7 at FF
     - 0
     - 0 in 36 of 136 windows
     - 5,442 cells, 11,704 die
     - r17_chn_part_new_clock_tree.rst
   * - r18
     - degu_chn
     - sign-off on r17's partition, FAIL on a stale pending row and one clock pin slew
     - +67.1
     - 0
     - +1.1 at FF
     - 0
     - 0 in 150 of 748 windows
     - 1,259 cells, 73,442 die
     - r18_degu_chn_new_clock_tree.rst
   * - r20
     - both
     - make ci, clean clones of f061718 and af80e03 (partition through detail placement, top synthesis)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r20_ci_parallel.rst
   * - r19
     - degu_chn
     - ECO on r18's routed top, then sign-off: clock slew mended, 27 shorts from the ECO's route
     - as r18
     - as r18
     - as r18
     - 0
     - 27 shorts
     - as r18
     - r19_degu_chn_eco.rst
   * - r22
     - both
     - RTL bench, mutants and their proofs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r22_mutant_survivors.rst
   * - r21
     - both
     - clean make signoff of 751577e, SIGNOFF PASS at both levels (first release build)
     - +29.9 / +61.9
     - 0
     - +0.7 / +1.4 at FF
     - 0
     - 0 in 36 of 136 and 150 of 748 windows
     - 11,704 and 73,442 die
     - r21_release_1_0.rst
   * - r23
     - chn_part
     - ECO trial on the release route (six hold buffers) to GDS, sign-off routing, lvs, drc, timing
     - +29.9
     - 0
     - +4.0 at FF
     - n/a
     - 0 in 36 of 136 windows
     - as r21
     - r23_chn_part_eco_rework.rst
   * - r24
     - both
     - clean make signoff of faaf883 on a new machine, SIGNOFF PASS at both levels, r21 repeated
     - +29.9 / +61.9
     - 0
     - +0.7 / +1.4 at FF
     - 0
     - 0 in 36 of 136 and 150 of 748 windows
     - 11,704 and 73,442 die
     - r24_rebuild_faaf883.rst
   * - r25
     - both
     - release 1.0, make signoff of ceda9ea with the partition's hold ECO, SIGNOFF PASS at both levels
     - +29.9 / +61.9
     - 0
     - +4.0 / +1.4 at FF
     - 0
     - 0 in 36 of 136 and 150 of 748 windows
     - 11,704 and 73,442 die
     - r25_release_1_0.rst
   * - r26
     - degu_chn ECO
     - ECO routed, sign-off runs of the top still running
     - -141.2 (flat, SS)
     - -4,747.5
     - +19.0 flat; +14.0 at align_strobe (ECO reading)
     - 0
     - 0 router violations
     - 2045 nets rerouted, 9229 identical
     - r26_release_1_1.rst
   * - r27
     - degu_chn ECO
     - w30: sign-off 29 passed, electrical failed (4 slew pins)
     - +17.3 (sign-off, SS)
     - 0
     - +3.9 sign-off; +4.0 flat FF
     - 0
     - 0 router violations
     - 2144 nets rerouted, cells added 837
     - r27_release_1_1_eco2.rst
   * - r28
     - degu_chn ECO
     - w31: sign-off PASS (30), --release PASS (31)
     - +61.9 (sign-off, SS)
     - 0
     - +2.8 sign-off; +2.9 flat FF
     - 0
     - 0 router violations
     - 2169 nets rerouted, cells added 838
     - r28_release_1_1_signoff.rst
   * - r29
     - chn_part, degu_chn
     - 1.0 hold buffers by class and cause (analysis)
     - -
     - -
     - +4.0 / +1.4 (1.0)
     - -
     - -
     - 6,492 / 2,208 hold buffers
     - r29_hold_classes.rst
   * - r30
     - chn_part
     - 1.2 candidate: sign-off PASS (28); top built, not signed off
     - +33.2 (sign-off, SS)
     - 0
     - +7.5 sign-off
     - 0
     - 0 router violations
     - 5,123.8 um2, 34,209 cells, 999 hold cells
     - r30_release_1_2_candidate.rst
   * - r31
     - degu_chn
     - 1.2 release: top SIGNOFF PASS (29) with --record after a routed slew step; release run below
     - +59.9 (sign-off, SS)
     - 0
     - +7.9 sign-off, +5.7 flat
     - 0
     - 0 router violations, sign-off drc passed
     - 1,157.6 um2, 7,903 cells, 234 hold cells
     - r31_release_1_2.rst
   * - r32
     - degu_chn-meco
     - 1.3 candidate: metal-only change on 1.2's final top, SIGNOFF PASS (30) with --record
     - +59.9 (sign-off, SS)
     - 0
     - +7.9 sign-off, +5.6 flat
     - 0
     - 0 router violations, 0 checker markers, sign-off drc passed
     - 1,157.61 um2, 7,903 cells, 0 added, 29 nets rerouted
     - r32_release_1_3_candidate.rst
   * - r33
     - all three
     - 1.3 clean release run: chn_part and degu_chn SIGNOFF PASS (29, 30), degu_chn-meco failed without the patched synthesis; with it on the same clone, PASS 29, 30 and 31
     - +59.9 (sign-off, SS)
     - 0
     - +7.9 sign-off, +5.6 flat
     - 0
     - sign-off drc passed
     - databases and netlists byte-equal to r32's
     - r33_release_1_3.rst
   * - r34
     - all three
     - 1.3 release run: clean ``make signoff`` at a173857, 25 steps, 0 failed; SIGNOFF PASS chn_part 29, degu_chn 30, degu_chn-meco 31 with the lock compared; ``--release`` passed on all three
     - +59.9 (sign-off, SS)
     - 0
     - +7.9 sign-off, +5.6 flat
     - 0
     - sign-off drc passed
     - databases and netlists byte-equal to r32's
     - r34_release_1_3.rst
   * - r35
     - chn_part-meco, all four
     - 1.4 candidate: the late lane's arrival record, one gate input moved in release 1.2's partition; ``make signoff`` 29 steps, 0 failed, SIGNOFF PASS chn_part 29, chn_part-meco 30, degu_chn 30, degu_chn-meco 31
     - +33.2 partition, +59.9 top (sign-off, SS)
     - 0
     - +7.5 partition, +7.9 top sign-off, +5.6 flat
     - 0
     - 0 router violations, 0 checker markers, sign-off drc passed
     - 5,123.83 um2, 0 cells added, 2 nets rerouted
     - r35_release_1_4_candidate.rst
