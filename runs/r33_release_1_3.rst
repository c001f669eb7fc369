r33: release 1.3, the clean release run
========================================

The release run of release 1.3: one ``make signoff`` from a clean clone with an empty build/
and an empty HOME, standing where the specification's lock is beside it, then ``--release`` on
all three designs. The clean run rebuilt release 1.2 and the change exactly, and every step but
the changed top's sign-off passed: that step found the patched top's synthesis missing, since
``make signoff`` did not build it. 5bb15ce adds it to ``make signoff``. The same clone, updated
to 5bb15ce, then ran ``make signoff`` again: all three designs passed sign-off, and one step
failed on a race between steps that 5f40bc4 removes. ``--release`` on the clone then passed on
all three designs. The clean run that release 1.3 needs is still to be made.

Clean run at 2d57108
--------------------

A clone of 2d57108 in a folder of its own (build/ absent), with HOME set to a new empty folder,
in one command::

    HOME=$(mktemp -d) make signoff FLOW_CORES=8

It started at 02:47 and ended after 184 min::

    SIGNOFF PASS chn_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS degu_chn: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL degu_chn-meco (not signed off): 27 passed; failed: gatesim, size, equiv, record; not applicable: antenna, rebuilt, faults
    signoff: 24 steps, 1 failed

``lock`` passed in all three runs (the r31 release run compared none). Three groups of the
changed top stopped on one missing file, and ``record`` then lacked a figure::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/meco/degu_chn/synth.v
    ERROR equiv        0 of 1 items passed, 35 s
    ERROR gatesim      12 of 13 items passed, 929 s
    FAIL  record       21 of 22 items passed, 0 s
            fail measured: 1 recorded figures were not measured: synth_cells

``build/meco/degu_chn/synth.v`` is the synthesis of the patched RTL (``make meco-synth``), which
the changed top's sign-off reads as ``files.synth``. Neither ``make signoff`` nor
``signoff-degu_chn_meco`` named it as a prerequisite, and the candidate build of r32 held it from
a run of ``make meco-synth`` made by hand, so the candidate's ``make signoff`` passed. The other
23 steps passed: every own check of both release 1.2 levels and of the changed top, with their
bad inputs, and the other 27 groups of the changed top's sign-off, ``frozen`` (14 of 14) among
them.

The clean build equals the candidate build (sha256 of each file):

=================================================  =========
file                                               candidate
=================================================  =========
build/chn_part/final.v, final.odb                  equal
build/chn_part/abstract/chn_part_slow.lib, _fast   equal
build/degu_chn/final.v, final.odb                  equal
build/degu_chn/abstract/degu_chn_fast.lib          equal
build/meco/degu_chn/eco.odb                        equal
=================================================  =========

The three GDS files (chn_part, degu_chn, the changed top) have the candidate's sizes, and a walk
over their records found differences only in records that hold date stamps: the BGNLIB record and 198, 218 and
218 BGNSTR records. The sign-off figures repeat r31's and r32's: partition setup +33.2 ps, hold +7.5 ps,
20.866 mW, 5,123.8 um^2; top +59.9 ps, +7.9 ps, 90.717 mW, 1,157.6 um^2; changed top +59.9 ps,
+7.9 ps, 90.72 mW, 1,157.6 um^2.

Stage times (8 threads), from build/flow_times.log of the clean run:

=============  =========
level          time
=============  =========
chn_part       3,171 s (detailed route 1,293 s, ECO 818 s)
degu_chn       3,010 s (detailed route 1,504 s, ECO 729 s)
the change     533 s (ECO 323 s, final 157 s, views 53 s)
sign-off       60 min for all steps side by side (the top's sign-off 2,459 s)
=============  =========

The fix and the run after it
----------------------------

5bb15ce makes ``make signoff`` build ``meco-synth`` ahead of the steps, and
``signoff-degu_chn_meco`` depend on the synthesis, so that it also runs alone on a fresh build.
The commits between 2d57108 and 5bb15ce also add two kept bad inputs (the clock sink rule for spare
flops, in ``checks-bad``; one moved pin for ``meco-pins``, a step of its own) and change no
design file.

The clone, updated to 5bb15ce, ran ``HOME=$(mktemp -d) make signoff FLOW_CORES=8`` again from
05:53 to 06:57 (64 min). Ahead of the steps it built only the patched top's elaboration and
synthesis (10 s and 18 s). Every sign-off run passed, with the lock compared::

    SIGNOFF PASS chn_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS degu_chn: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS degu_chn-meco: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: 25 steps, 1 failed

The failed step was the new ``meco-pins-bad``, and not on its compare. Three steps
(``meco-pins``, ``meco-pins-bad`` and ``signoff-degu_chn_meco``, which now names the synthesis)
walked the same stage sums side by side. Each wrote a stage's variables with ``>`` into one
``.vars`` file, and two of those writes interleaved: build/degu_chn/floorplan.sum.vars began
with a copy of its last eight lines. The sum changed, and the steps rebuilt chn_part's elaboration and
synthesis and the top's floorplan at the same time. One floorplan run failed (``degu_chn floorplan
44 s exit 2``, a log file moved away by the other) and failed the step; the other passed. Every
rebuilt file came out byte-equal to the candidate's (chn_part's elaborated design, synth.v and
synth.odb, the top's floorplan.odb), so no later stage changed. The clean run at 2d57108 had no
rebuild inside a step.

5f40bc4 writes the variables to a file of each process's own and renames it into place. With it,
four ``make build/degu_chn/floorplan.sum`` side by side on the candidate build left the sum
unchanged and rebuilt nothing. On the clone, ``make meco-pins-bad`` at 5f40bc4 rebuilt the top's
floorplan once, since its sum was still the one made from the interleaved file (88 s, floorplan.odb
byte-equal again), and ended::

    bad case meco-pins: fails as it must
    < lane0_rx_data[0]         west   M4        0.1000    19.5960
    > lane0_rx_data[0]         west   M4        0.1010    19.5960

Release bars
------------

The release bars ran on the clone at 5f40bc4 with an empty HOME
(``make -j3 signoff-release SIGNOFF_THREADS=4``, 07:07 to 07:39), the lock compared in each::

    SIGNOFF PASS chn_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS degu_chn: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS degu_chn-meco: 31 passed; not applicable: antenna, rebuilt, faults

They read the files of the clean build, with the patched synthesis that the rerun added and the
byte-equal files that the race rebuilt. They do not stand in for the clean run that release 1.3
needs, since that run did not pass.

What is not done
----------------

Release 1.3 is released only by one clean ``make signoff`` that ends with SIGNOFF PASS on all
three designs and every step passed, then ``--release`` on all three. The clean run at 2d57108
failed the changed top's sign-off for the missing synthesis. The run at 5bb15ce on the same clone
passed all three sign-off runs but failed one step on the race, and it was not a clean run. One
clean ``make signoff`` at 5f40bc4 or later is still to be made (about 3 hours 5 minutes on this
machine), then ``make -j3 signoff-release`` (32 minutes here).

CI
--

``.ci/run`` on a clean clone of 7db6482 with an empty HOME: ``ci: 17 passed, 0 failed`` in
533 s (8.9 min), with the 1-minute load sampled every 30 s at a mean of 5.0 and a maximum of 10.2.
The checks-rtl part ran the clock sink rule's good and bad netlists (``clock_spares: exit 0``,
``bad case clock_spares_bad: fails as it must``).
