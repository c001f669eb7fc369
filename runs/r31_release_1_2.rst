r31: release 1.2, the signed-off base layout of both levels
============================================================

The partition of r30 (commit 7a81868, signed off there with ``--record``) stands unchanged: its
stage sums are the same at every later commit. The top was built on its final views with
``make -j2 handoff FLOW_CORES=8`` (every top stage from placement on rerun, since 7a81868 counts
the partition's views into the top's place and tree sums) and signed off, then built again from
its ECO stage with the routed slew step of bb2cd8b, signed off with ``--record`` and checked.
The table's own-check figures are the release run's. The release build is one ``make signoff`` from a clean clone of bf13110 (section Release run),
which reproduced the r31 build.

First top build: one slew miss
------------------------------

``make signoff-degu_chn SIGNOFF_FLAGS=--record SIGNOFF_THREADS=6`` on the first top build ended
``SIGNOFF FAIL degu_chn (not signed off): 28 passed; failed: electrical``::

    fail slew/func/SS: 2 pins over; worst place2022/A 0.3205 ns (at most 0.32), place2023/A 0.3203 ns (at most 0.32)

Both buffers take ``fir_wdata[34]`` from one ``INVx2_ASAP7_75t_R`` at (180, 198) um to the two
upper partitions at y = 306 um, 24.2 fF of wire. The flow's 20% slew margin had been met on the
estimate. On the routed, extracted top at SS, ten inputs read over 288 ps (the limit less 10%),
eight of them on nets driven by a partition's output. bb2cd8b adds a step to the top's ECO stage
(``flow/degu_chn/eco.tcl``, plan, Hold repair): each input over 288 ps on the extracted top has
its driver raised to the next drive of the same function and threshold voltage, and a driver that
cannot be raised is reported and stops the stage only over the limit itself. On the rebuild::

    Slew round 1: 7 inputs over 288 ps
    Slew: u_part0 (chn_part) cannot be raised, for _5823_/B 291.1 ps (under the limit)
    Slew: u_part3 (chn_part) cannot be raised, for _5820_/A2 289.8 ps (under the limit)
    Slew: _5151_ INVx2_ASAP7_75t_R -> INVx3_ASAP7_75t_R for place2022/A 320.5 ps
    Slew round 2: 5 inputs over 288 ps
    Slew repair on the routed level: 1 drivers raised
    ECO: 3 new or changed cells: _5151_ hold2552 hold2551
    ECO: 99 nets outside the changed set were moved by the router

``place2022/A`` then reads 274.7 ps. The step's log names one input for each driver that it keeps
(the last one found), not the worst: the worst input on a partition-driven net read 304.9 ps
(``_5689_/B``, from ``u_part0``), under the limit. The other figures of the first build's
sign-off run were written to runs/signoff.csv by bb2cd8b and lie within 0.1 ps and 0.02 um^2 of
the rebuild's.

Top sign-off and own checks
---------------------------

``make signoff-degu_chn SIGNOFF_FLAGS=--record SIGNOFF_THREADS=6`` on the rebuild ended
``SIGNOFF PASS degu_chn: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``,
and bf13110 commits its figures. The own checks ran on the first top build (``make -k -j3`` of
every ``signoff-step-checks-*`` of ``make signoff``, 12 steps, all passed); the release run below
runs them again on the rebuild.

==================================  ======================  =========  ====================
figure                              1.0 (r25)               goal       1.2 (r31)
==================================  ======================  =========  ====================
top setup slack at SS (sign-off)    +61.9 ps                +55 ps     +59.9 ps
top hold slack at FF/TT (sign-off)  +1.4 ps                 +5 ps      +7.9 ps
top power (sign-off)                91.93 mW                91.93 mW   90.72 mW
top cell area (sign-off)            1,258.7 um^2            1,258.71   1,157.6 um^2
top hold cells, every stage         2,208                   1,104      234 (225 + 7 + 2)
top routed standard cells           9,572                   -          7,903
all levels, routed cells            166,552                 153,000    144,739
flat timing, worst hold at FF       +1.4 ps                 +5 ps      +5.6 ps (func, shift)
flat timing, worst setup at SS      +29.9 ps                0          +33.2 ps
core insertion, skew (top, all)     536.1 ps, 63.0 / 69.0   595, 80/100  543.5 ps, 61.7 / 63.3
Gray pointer spread                 5.0 ps                  150 ps     7.5 ps (SS)
idle standard-cell power            7.79%                   15%        8.04%
SLVT share, top / partition         9.8% / -                25%        8.0% / 11.9%
scan shift                          19 chains, 22,021       pass       19 chains, 22,034
hand-off pin tables                 -                       equal      equal to 1.0's
==================================  ======================  =========  ====================

All levels count four partition copies of 34,209 cells and the top's 7,903 (``make
checks-slvt`` and ``checks-slvt-degu_chn``), spares included. The pin tables are
``diff``-equal to release 1.0's (build/handoff/LEVEL/LEVEL.pins.txt against a copy of r25's hand-off).
Core insertion is the worst of the partitions' and the top's at SS (``make checks-clocks``), skew
within the top and across all core sinks. The flat hold at FF is the project's own check
(``make checks-flat``), +5.7 ps in both modes; inside each partition copy it reads 12.5 ps, the
same as the partition alone.

Hold cells before and after
---------------------------

``make hold-classes HOLD_DB_DIR=build`` on the r31 build (the partition of r30 and the rebuilt
top, with the sign-off outputs of both runs above), routed, extracted, FF. The 1.0 table is
r29's. The tool's "ECO count" column counts cells named ``eco_hold_*`` (1.0's hand-placed
buffers) and reads 0 here, since the routed repair names its cells ``holdN``; the routed stage's
own count is the "new at stage" figure.

==================  ========  ============  ===========  ========  ====  =========
level               release   scan          macro input  port      reg   all
==================  ========  ============  ===========  ========  ====  =========
chn_part            1.0       4,081         1,103        924       384   6,492
chn_part            1.2       96            386          339       178   999
degu_chn            1.0       1,640         413          96        59    2,208
degu_chn            1.2       7             160          5         62    234
==================  ========  ============  ===========  ========  ====  =========

What each change removed, by class:

- Scan order by leaf and the 8 ps margin: the partition's scan class falls from 4,081 buffers to
  96, the top's from 1,640 to 7. No same-leaf link carries a buffer at either level (4,659 and
  1,471 links; routed slack 12.5 and 13.7 ps at least, median 17.5 and 17.3 ps); the 95 buffered
  partition endpoints and 7 top endpoints are links across leaves (437 and 160).
- The SRAM inputs' plan (fewest cells per input, with the delay cells): 1,103 buffers on 281
  inputs to 386 on 272 in the partition (1.4 a buffered input, against 3.9), 413 to 160 at the
  top. 238 of the partition's 272 endpoints are set by the SRAM clock arrival, 14 by the 50 ps
  hold time alone.
- Input ports and registers, set by the 8 ps margin against 20: 924 to 339 and 384 to 178 in the
  partition. Of the registers' 175 endpoints, 115 no longer need their buffers once routed.
- The routed repair on extracted parasitics adds 336 cells in the partition and 2 at the top,
  where release 1.0 had six hand-placed buffers and no routed repair.

Chip sum, four partition copies and the top: 4,230 hold cells against 28,176, 429.1 um^2 and
140.3 uW of sign-off power by instance against 1.56 mW (r29). Sign-off's power falls by 0.29 mW
in each partition (21.16 to 20.87 mW) and 1.21 mW at the top (91.93 to 90.72 mW), 2.37 mW in
all, and cell area by 317.8 um^2 in each partition and 101.1 um^2 at the top, 1,372 um^2 in all.
The saving in power is larger than the 1.42 mW that the hold cells lost, so it also holds other
changes of the new layout (scan wires by leaf, placement, spares), which were not separated.

Stage times
-----------

8 threads (``FLOW_CORES=8``), beside other runs. Partition (r30): global place 239 s, detail place
105 s, tree 146 s, global route 168 s, route 1,337 s, extraction 19 s, routed repair and ECO route
905 s, final 175 s, views 88 s. Top, first build: place 253 s, tree 83 s, global route 133 s, route
1,690 s, extraction 26 s, routed repair and ECO route 811 s, final 193 s, views 61 s. Top rebuild
from the ECO stage: extraction 21 s, ECO 824 s, final 185 s, views 63 s. The ECO stages spend
almost all their time in the router's passes over the whole level (761 s for 6 nets at the top).
Sign-off: partition 25 min (r30), top 28 min (drc 1,664 s of it).

Release run
-----------

A clean clone of bf13110 in a folder of its own (its build/ empty), with an empty HOME, in one
command: ``make signoff FLOW_CORES=8``, then ``make -j2 signoff-release SIGNOFF_THREADS=4``. It
started at 16:27 and ``make signoff`` ended after 184 min::

    SIGNOFF PASS chn_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS degu_chn: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: 14 steps, 0 failed

Every own check passed in it (flat timing with its bad inputs, clock trees, Gray spread, idle power
with its bad input, the four-state check, SLVT share and utilization, scan shift at both levels,
the floorplan and scan bad inputs). ``record`` passed (23 of 23 at the top) against the csv of
bf13110. Its final netlists equal the r31 build's at both levels, and so do its sign-off figures
(partition setup +33.2 ps, hold +7.5 ps, 20.87 mW, 5,123.8 um^2; top +59.9 ps, +7.9 ps,
90.72 mW, 1,157.6 um^2). Flat hold at FF read +5.6 ps in both modes (+5.7 ps on the first top
build), and the pin tables equal release 1.0's.

The clone stood where the specification's lock is not beside it, so both sign-off runs of
``make signoff`` compared no lock (``lock`` not applicable). ``signoff lock`` on that clone ended
``LOCK PASS`` (0 of 49 locked files missing or changed) once the lock was placed beside it, before
the ``--release`` runs, which compared it (``make -j2 signoff-release SIGNOFF_THREADS=4``, ended at
20:10)::

    SIGNOFF PASS chn_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS degu_chn: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Static IR drop: partition 0.53%, top 0.87% (limits 1% and 2%; 1.0: 0.53% and 0.88%). Sign-off
took 974 s for the partition and the top's run about 37 min (drc 2,173 s) beside the other steps.

CI on a clean clone of bf13110 with an empty HOME: ``ci: 16 passed, 0 failed`` in 820 s, beside
the release build's top route and ECO stages (1-minute load mean 7.6, max 12.6 on 15 cores).
Commits after bf13110 change only runs/, README and doc/.
