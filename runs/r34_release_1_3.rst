r34: release 1.3, the clean release run that passed
=====================================================

The release run of release 1.3 at a173857, which holds both fixes that r33 found (5bb15ce: ``make
signoff`` builds the patched top's synthesis; 5f40bc4: the stage sums' variables are written
without a race). One ``make signoff`` from a clean clone with an empty build/ and an empty HOME,
standing where the specification's lock is beside it, then ``--release`` on all three designs.
Every step passed, and the lock was compared in every sign-off run. Release 1.3 is released.

Clean run at a173857
--------------------

A clone of a173857 in a folder of its own (build/ absent), with HOME set to a new empty folder,
in one command::

    HOME=$(mktemp -d) make signoff FLOW_CORES=8

It started at 08:15:15 and ended at 11:33:12 (198 min, exit 0)::

    SIGNOFF PASS chn_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS degu_chn: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS degu_chn-meco: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: 25 steps, 0 failed

``lock`` passed in all three runs (3 of 3 items for each level of release 1.2, 2 of 2 for the
changed top), and ``frozen`` passed 14 of 14 on the changed top. All 25 steps passed: the three
sign-off runs; the own checks of release 1.2's top and of the changed top (flat timing, clock
trees, scan shift, Gray spread, idle power, SLVT share, four-state check), chn_part's scan and SLVT
checks; the pin tables of the changed top against release 1.2's (``meco-pins``); and the kept bad
inputs (``checks-bad``, ``checks-flat-bad``, ``checks-power-bad``, ``meco-pins-bad``,
``meco-bench-1v2-fails``), each failing as it must.

No step rebuilt a stage: build/flow_times.log holds 30 lines, all written ahead of the steps (13
for chn_part, 12 for the top, and the change's ECO, final, views, elaboration and synthesis), and
no step log holds a stage line.

Own checks of the changed top, from the step logs of this run:

==========================  =====================================================================
check                       figure
==========================  =====================================================================
flat timing                 no negative slack in func and shift at SS and FF; worst hold 5.6 ps
                            at FF (target 5 ps), worst setup 33.2 ps at SS (func)
clock trees                 hclk at SS: insertion 166.1 ps, skew 11.6 ps (limits 350, 80 ps);
                            core_clk skew across the partitions and the top 63.3 ps (limit 100)
scan shift                  19 chains, 22,034 flops, 1,650 shift cycles
Gray spread                 7.5 ps at SS, 2.2 ps at FF (limit 150 ps)
idle power                  9.198 mW against 114.429 mW at full load, 8.04% (limit 15%)
SLVT share, utilization     8.0% (633 of 7,903 cells), 69.1% (limit 70%)
four-state check            67 control bits known in 4,830 samples, 103 clock gates closed at start
pins                        equal to release 1.2's (``meco-pins``)
==========================  =====================================================================

The clean build equals the candidate build of r32 (sha256 of each file):

=================================================  =========
file                                               candidate
=================================================  =========
build/chn_part/final.v, final.odb                  equal
build/chn_part/abstract/chn_part_slow.lib, _fast   equal
build/degu_chn/final.v, final.odb                  equal
build/degu_chn/abstract/degu_chn_fast.lib          equal
build/meco/degu_chn/eco.odb, final.odb             equal
build/meco/degu_chn/synth.v                        equal
=================================================  =========

The three GDS files (chn_part, degu_chn, the changed top) have the candidate's sizes, and a walk
over their records found differences only in records that hold date stamps: the BGNLIB record and
198, 218 and 218 BGNSTR records. Every figure in the three sign-off reports equals the
candidate's but the RTL simulation time:

==================  ===================  ===================  ===================
figure              chn_part             degu_chn             degu_chn-meco
==================  ===================  ===================  ===================
setup, SS           +33.2 ps             +59.9 ps             +59.9 ps
hold, FF            +7.5 ps              +7.9 ps              +7.9 ps
power               20.866 mW            90.717 mW            90.720 mW
cell area           5,123.83 um^2        1,157.61 um^2        1,157.61 um^2
cells added,                                                  0, 29
nets rerouted
==================  ===================  ===================  ===================

The edit list (16 spare cells of clusters 06 and 04, 29 nets on M2 to M5) and the ECO's timing
before and after, on the changed paths and on hclk, are in the record of r32; this run's ECO
database is byte-equal to r32's, so they stand for it unchanged.

Stage times (8 threads), from build/flow_times.log:

=============  =========
level          time
=============  =========
chn_part       2,897 s (detailed route 1,198 s, ECO 733 s)
degu_chn       3,333 s (detailed route 1,646 s, ECO 834 s)
the change     685 s (ECO 396 s, final 199 s, views 57 s, patched RTL's synthesis 33 s)
sign-off       66 min for all steps side by side (chn_part 1,101 s, the top 2,509 s, the
               changed top 2,575 s)
=============  =========

The flow ran from 08:15 to 10:27 (132 min), the steps from 10:27 to 11:33.

Release bars
------------

The release bars ran on the same clone right after, with an empty HOME
(``make -j3 signoff-release SIGNOFF_THREADS=4``, 11:33:37 to 12:13:53, 40 min), the lock compared in each::

    SIGNOFF PASS chn_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS degu_chn: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS degu_chn-meco: 31 passed; not applicable: antenna, rebuilt, faults

``lock`` passed in each (3, 3 and 2 items), each report gives ``release: true`` and no check
not run, and the recorded figures equal those of the sign-off runs above.

What failed on the way to release 1.3
-------------------------------------

- r33, the clean run at 2d57108: the changed top's sign-off found no patched synthesis, which
  only the candidate build held from a hand-run ``make meco-synth`` (fixed in 5bb15ce).
- r33, the rerun at 5bb15ce: steps walking the same stage sums side by side interleaved one
  ``.vars`` file and rebuilt two stages at once, and one of those builds failed (fixed in
  5f40bc4).
- This run: none.

CI
--

``.ci/run`` on a clean clone of 54e656c (this record's first commit) with an empty HOME: ``ci: 17
passed, 0 failed`` in 772 s (12.9 min), with the 1-minute load sampled every 30 s at a mean of 6.1
and a maximum of 10.9.
