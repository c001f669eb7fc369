r35: release 1.4 candidate, a late lane's arrival record in metal alone
=======================================================================

A lane whose marker reached the head of its elastic buffer after the release compare never
recorded it: ``ALIGN_ARRIVALn`` kept bit 31 at 0 and the count of an earlier attempt, although
the integration notes (Setting ALIGN_RELEASE) take readings from every attempt, failed ones
included. In ``elastic_buf`` the read side looked for its marker only while ``waiting``, that is
``!release_seen``, and the release compare sets ``release_seen`` whether or not the marker is at
the head. ``eco/arrival_record.patch`` records until the read side is aligned::

    assign arrival_now = !aligned && head_marker && !arrival_valid;

Release 1.4 is this mend as a metal-only change of release 1.2's signed-off partition, under
release 1.3's changed top. This record is of the candidate build in the working build folder,
built empty in this run from the branch that became commits d227193 to this record's. The clean
release run from a clean clone has not been made (see Open).

The bench
---------

``eco/arrival_bench.patch`` adds cases to the deskew run. After a reference alignment at R = 73
(readings 69, 60, 59, 59), with the strobe held at one phase to lane 0's clock, lane 0 is made
late by one count (R = 68) and lane 2 by 68 counts (R = 71). 400 cycles after each release the
bench checks ``STATUS`` (``ALIGN_LATE`` of the late lane alone, no ``LANE_FAULT``, not
``ALIGNED``, window closed) and every ``ALIGN_ARRIVALn`` as a whole word, then arms at R = 71 and
aligns. Lane 0 is late in one attempt because the partition's gate-level run replaces
``u_part0`` alone. Every miss begins with ``arrival:``.

On release 1.3's RTL (``make meco-bench-1v3-fails``) the deskew run ends in BENCH FAIL with the
two late readings as its only errors::

    arrival: lane 0 one count late: ALIGN_ARRIVAL0 reads 0x00000045 ..., expected 0x80000045
    arrival: lane 2 far late: ALIGN_ARRIVAL2 reads 0x0000003b ..., expected 0x8000008b
    deskew run of the patched bench on release 1.3's RTL: BENCH FAIL with 2 arrival misses and no other error, as expected

Given the passing deskew log of the mended RTL instead, the check fails (``did not end in BENCH
FAIL``). All 12 runs of ``make meco-sim`` pass on the mended RTL. The deskew run grows from
28,994 to 31,964 core cycles.

The edit
--------

In release 1.2's final partition the AND4 ``_45509_`` computes ``arrival_now``. Its B input is
``net3048``, ``release_seen``'s QN through the placement buffer ``place3065``, which drives three
other loads. ``aligned``'s QN is the net ``_00262_``. The edit (``eco/arrival_edits.tcl``) moves
``_45509_/B`` to ``_00262_``, so no cell is needed. The final netlists differ in that one line.
The stage's summary (build/meco/chn_part/eco/eco_nets.txt)::

    spare cells used: 0,
    nets changed: 2, identical: 33961, other: 0
    layers with changed shapes: M1 M2 M3 M4 V1 V2 V3
    layers unchanged: V0 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad

The router ended with 0 violations, and the checker found 0 markers on both GCell grids. The
stage took 976 s, 858 s of it in the checker on the whole partition.

``eco/meco.tcl`` is now the one stage of both changes. Release 1.3's edits moved to
``eco/hstatus_edits.tcl``, and the stage on the top gave the same summary as in r32 (16 spares,
29 nets changed, 8,739 identical). The changed top now reads the changed partition's views and
merges its GDS.

================================  ==================  ==================
path (flat sta, func)             1.2                 1.4
================================  ==================  ==================
setup at SS, through ``_45509_``  +376.3 ps from      +460.3 ps from
                                  ``release_seen``    ``aligned``
hold at FF, through ``_45509_``   +76.6 ps            +46.1 ps
worst setup to ``arrival[*]``     +223.6 ps           +223.6 ps
worst hold to ``arrival_valid``   +43.1 ps            +43.1 ps
================================  ==================  ==================

These figures come from a one-off sta script on the flat settings of checks/flat.mk, not from a
committed target.

Sign-off and own checks
-----------------------

``signoff run signoff/chn_part_meco.toml`` first ended ``SIGNOFF FAIL chn_part-meco: 28 passed;
failed: goals, record``. The cell area goal of 5,123.83 um^2 lay below release 1.2's unchanged
5,123.835, the case of review row S4 again, and the new design had no recorded figures. With the
goal at 5,123.84, ``signoff run signoff/chn_part_meco.toml --record -j 4`` ended ``SIGNOFF PASS
chn_part-meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`` and wrote 19
rows to runs/signoff.csv.

The changed top is release 1.3's, placing the changed partition. Its sign-off run reads the
partition's run for ``levels`` (``build/signoff/chn_part_meco/report.json says PASS``) and
compared its figures with release 1.3's recorded rows (``record`` 23 of 23 passed).

================================  ==================  ==============  ======================
figure                            1.2 / 1.3           goal            1.4 candidate
================================  ==================  ==============  ======================
partition setup / hold            +33.2 / +7.5 ps     +30 / +5 ps     +33.2 / +7.5 ps
partition power, cell area        20.87 mW,           20.87 mW,       20.87 mW,
                                  5,123.83 um^2       5,123.84        5,123.83 um^2
partition cells added, nets       -                   0, 20           0, 2
top setup / hold                  +59.9 / +7.9 ps     +55 / +5 ps     +59.9 / +7.9 ps
top power, cell area              90.72 mW,           90.82 mW,       90.72 mW,
                                  1,157.61 um^2       1,157.61        1,157.61 um^2
top cells added, nets             0, 29 (1.3)         0, 300          0, 29
flat timing, worst hold at FF     +5.6 ps             +5 ps           +5.6 ps (func, shift)
core skew across all sinks (SS)   63.3 ps             100 ps          63.3 ps
hclk insertion, skew (SS)         166.1, 11.6 ps      350, 80 ps      166.1, 11.6 ps
scan shift                        4 and 19 chains     same            4 chains, 5,100 flops;
                                                                      19 chains, 22,034 flops
Gray spread (SS / FF)             7.5 / 2.2 ps        150 ps          7.5 / 2.2 ps
SLVT share, utilization           11.9%, 57.1% /      25%, 70%        same
                                  8.0%, 69.1%
idle power                        8.04%               15%             8.04%
pins of both levels               -                   equal to 1.2    equal (``make meco-pins``)
================================  ==================  ==============  ======================

The candidate's ``make signoff``
--------------------------------

``make signoff FLOW_CORES=8`` on the candidate build (20:08 to 21:22, nothing to rebuild) ran the
29 steps, which now include the changed partition's sign-off, its SLVT and scan checks and
``meco-bench-1v3-fails``, and ended ``signoff: 29 steps, 0 failed``::

    SIGNOFF PASS chn_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS chn_part-meco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS degu_chn: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS degu_chn-meco: 31 passed; not applicable: antenna, rebuilt, faults

The steps of the two tops took 2,192 s and 2,278 s, the partitions' 850 s and 884 s. The flow of
the whole build, from an empty build folder, took chn_part 3,456 s, degu_chn 3,057 s, the
partition's change 1,281 s (ECO 976 s, final 159 s, views 74 s, patched synthesis 72 s) and the
top's change 576 s.

``make -j4 signoff-release SIGNOFF_THREADS=4`` on the same build (21:23 to 22:08) ended
``SIGNOFF PASS chn_part: 29 passed``, ``SIGNOFF PASS chn_part-meco: 30 passed``,
``SIGNOFF PASS degu_chn: 30 passed`` and ``SIGNOFF PASS degu_chn-meco: 31 passed``, each with
``release: true`` and the lock compared. These are the candidate's release bars, not a release
run's.

CI on a clean clone of 2762648 with an empty HOME (``.ci/run``, beside the four ``--release``
runs): ``ci: 17 passed, 0 failed`` in 1,310 s, at a 1-minute load of mean 23.7 and at most 39.
The meco-bench part, which now also builds release 1.3's RTL for ``meco-bench-1v3-fails``, took
514 s, and the partition's flow through global placement 978 s.

What failed on the way
----------------------

- The first partition sign-off failed ``goals`` and ``record``, as above.

Open
----

- The clean release run (one ``make signoff`` from a clean clone with an empty build/ and HOME)
  has not been made for release 1.4, so release 1.4 is a signed-off candidate and not released.
- The expected late counts come from a reference alignment at the same timing, not from an
  independent model.
