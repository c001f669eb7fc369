r15: partition with the 2.7 um M5 grid, routed and partly signed off
====================================================================

A clean clone of adb387e (the 2.7 um M5 grid of 5e6dbd2 in the build, r10's clock settings)
was built through detailed routing, GDS and the abstract with ``make flow-chn_part-abstract
FLOW_CORES=8``, and then ``signoff run signoff/chn_part.toml --out build/signoff_r14`` started.
A machine restart stopped the sign-off run part way and took the build with it, so no report of
this run survives beyond the figures below, and the lock comparison was not part of it.

* Detailed routing ended with no violation. The final stage took 257 s and the abstract 127 s.
* 25 sign-off checks had finished. Every one passed except the electrical check, in which 16
  pins broke the slew limit in func and shift at the fast corner, the worst at 0.328 ns against
  0.32 ns. The slow-corner report showed no slew miss. The pins were not diagnosed before the
  restart.
* DRC and IR drop had not finished, so M4.W.3 was not judged on this database.

The fast-corner slew miss is new against r10 and stays open until a routed partition shows its
cause. The next build (r17) carries the new clock tree as well, so its sign-off judges the grid
and the tree together.
