r30: release 1.2, first candidate of the new base layout
========================================================

Commit 7a81868 builds both levels again from the RTL of release 1.1 with three changes at the
cause of release 1.0's hold buffers (r29): hold repaired to 8 ps before routing and again on the
extracted routed level (12 ps in the partition, 8 ps at the top), the RVT delay cells for hold
repair only, and scan chains ordered by clock leaf. Both levels also carry spare cells.

The partition was built to its views (``make -j2 handoff FLOW_CORES=8`` from 1.0's build folder,
every stage from global placement on rerun) and signed off. ``make signoff-chn_part
SIGNOFF_FLAGS=--record SIGNOFF_THREADS=6`` ended ``SIGNOFF PASS chn_part: 28 passed``, and its
figures are in runs/signoff.csv. The top was built once on an earlier run of the partition's
routed repair (the held-wire ECO below) and is not signed off. The top's rebuild on the final
partition views was stopped when the session ended.

Hold cells by stage
-------------------

Counts are the resizer's hold cells (``holdN``) from each stage's log, and for the routed stage
from ``flow/scripts/hold_repair.tcl``.

============================================  ========  =====  ======  =====
partition build                               tree      grt    routed  all
============================================  ========  =====  ======  =====
1.0, 20 ps, serpentine scan (r29)             6,392     94     6       6,492
scan by leaf alone, 20 ps (tree stage only)   5,525     -      -       -
8 ps, serpentine scan, routed 12 ps           1,082     78     1,062   2,222
8 ps, scan by leaf, routed 12 ps (r30)        641       22     336     999
============================================  ========  =====  ======  =====

At the top the candidate took 169, 4 and 8 (181) against release 1.0's 2,208. Gathering the
chains by leaf after the tree left 437 of the partition's 5,096 scan links across leaves (1,389
after the stitch) and 154 of the top's 1,627 (718). The class table of r29 was not run again on
this build.

Partition sign-off
------------------

====================  =============  ===========  ================
figure                1.0 (r25)      goal         r30
====================  =============  ===========  ================
setup slack at SS     +29.9 ps       +25 ps       +33.2 ps
hold slack at FF/TT   +4.0 ps        +5 ps        +7.5 ps
power                 21.16 mW       21.16 mW     20.87 mW
cell area             5,441.6 um^2   5,441.6      5,123.8 um^2
placed cells          39,245         -            34,209
====================  =============  ===========  ================

``make checks-slvt`` on the routed partition: SLVT 11.9%, utilization 57.1%. The candidate's
top read 7,827 routed cells (SLVT 8.1%), so all levels hold about 4 x 34,209 + 7,827 = 144,663
cells against 166,552 in release 1.0, spares included.

What failed on the way
----------------------

The first routed repair held every untouched net as special wires, as release 1.1's ECO did. It
left three shorts at the partition's east pins (the router spun 60 iterations on them), and once
the held wires beside the new cells were freed on M1 and M2 it routed clean, but sign-off's
routing check then found 55 markers (corner spacing and end of line on M2 to M4), 51 of them
between a rerouted net and a held one, which the router does not check against special wires.
A second router run in the same session stopped with DRT-0053. Since the routed repair is part
of each level's own layout, it now lets the router move other wires (``ECO_HOLD_WIRES = 0``):
675 nets routed, 76 others moved, 0 violations, 905 s. That partition passed sign-off.

The top's stages after floorplan did not hash the partition's views, so a partition rebuilt with
the same outline and pins left the top's placement and tree standing. 7a81868 adds the views to
the top's place and tree sums.

Stage times (partition, 8 threads): global place 239 s, detail place 105 s, tree 146 s, global
route 168 s, route 1,337 s, extraction 19 s, routed repair and ECO route 905 s, final 175 s,
views 88 s. Top (candidate): place 167 s, tree 78 s, global route 97 s, route 1,051 s, routed
repair 273 s, final 158 s.

CI on a clean clone of 7a81868 with an empty HOME: ``ci: 16 passed, 0 failed`` in 624 s, beside
the partition's sign-off run (1-minute load mean 11.9, max 15.6 on 15 cores).

Not done: the top's sign-off, flat timing and the other own checks on this build, the class table
after, the clean ``make signoff`` and ``--release``.
