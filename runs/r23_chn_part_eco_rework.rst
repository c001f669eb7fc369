r23: ECO stage with held nets as obstacles, and a hold trial on the partition
=============================================================================

The routed-database ECO stage (``flow/scripts/eco.tcl``) routes the nets that an ECO changes and
must leave every other wire as it was. In r19 it held the other nets by FIXED stand-in wires,
which the detailed router left alone but did not take as obstacles, so the four rerouted clock
nets of the top ran through their neighbours. The stage's comparison passed all the same, and
sign-off found 27 routing shorts and 4 lvs shorts.

Cause and fix
-------------

The router reads a special net's boxes as fixed shapes: it never rips them up, and its own DRC
counts every short or spacing error against them. While it runs, the stage now makes each
untouched net special. The net's wire is detached, and each of its shapes is drawn again as a
special box on the same layer (a via as the same via at the same origin, a segment with its long
side as the direction, so that the router reads it back as drawn). After the router, the boxes go,
the net is made regular again, and its own wire is attached again. The comparison then checks
every net outside the changed set, opcode for opcode, as before.

Two more changes were needed in the same session:

- The router stops with DRT-0218 on a guide of a special net, so the guides of each held net are
  kept aside while it runs and put back afterwards.
- The router writes back the access points of every pin that the flow's route left in the
  catalogue. With held nets special, or with a new or resized cell, that write-back stops with
  DRT-0300 or crashes in ``dbITerm::setAccessPoint``. The catalogue is cleared before each run, and
  the router finds access for the changed nets' pins again (9 s on the partition).

The same session was enough, so no scratch session from DEF was needed. A level whose ECO script
holds only comments still copies ``route.odb`` to ``eco.odb`` unchanged. After the trial,
``make flow-chn_part-eco`` without a trial script wrote an ``eco.odb`` equal byte for byte to
``route.odb`` and to the release build's own ``eco.odb``. A trial can name another ECO script in
``FLOW_ECO_<level>`` without touching the level's own script.

Trial on the routed partition
-----------------------------

The partition was taken at the route stage of the release build of faaf883 (the same flow inputs as
r21). The trial script ``tests/cases/eco_hold_trial.tcl`` adds a BUFx2_ASAP7_75t_R before six SRAM
data inputs of the second delay line (``wdata_in`` bits 12, 13, 15, 16, 17 and 22). Bit 22, from
``u_fir.history[46]``, was the worst at sign-off in r21. The other five came first in a separate
session on the routed partition with RCX extraction and the flow's constraints. That session read
them near -54 ps, far below sign-off's positive figures, so its reading served for the order only
and its cause was not traced. The run was:

::

    make flow-chn_part-final FLOW_ECO_chn_part=tests/cases/eco_hold_trial.tcl FLOW_CORES=4
    signoff run signoff/chn_part.toml --only routing,lvs,drc,timing -j 4 --out build/signoff/chn_part_eco_trial

The stage ended with:

::

    ECO: 6 new or changed cells: eco_hold_wdata_229771 eco_hold_wdata_179770 eco_hold_wdata_169769 eco_hold_wdata_159768 eco_hold_wdata_139767 eco_hold_wdata_129766
    ECO: routing 12 nets, 39411 held in 18 s
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    ECO: detailed route 76 s
    ECO: 12 nets changed, 39413 identical, none other, compared in 11 s
    ECO: seconds in snapshot 13, global route 6, detailed route 76, compare 11

The router met the held wires and cleared its violations in three passes. The stage took 214 s
on 4 threads, including loading, placement, fill and writing the database. The final stage took
363 s.

Sign-off of the trial:

::

    PASS  lvs          7 of 7 items passed, 142 s
    PASS  parasitics   3 of 3 items passed, 387 s
    PASS  electrical   13 of 13 items passed, 387 s
    PASS  slack        42 of 42 items passed, 388 s
    PASS  corners      11 of 11 items passed, 388 s

::

    PASS  routing      6 of 6 items passed, 900 s
    PASS  drc          3 of 3 items passed, 1114 s
            note: the deck ran on 36 of the die's 136 windows; --seed draws others
    figures: wire_length_um=1.5743e+05 period_ns=0.88889 setup_slack_ns=0.029928 hold_slack_ns=0.003973 timed_endpoints=21328 exceptions=14 excepted_endpoints=738 max_delays_ns=0.8
    SIGNOFF PARTIAL chn_part (not signed off): 11 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, antenna, power, ir, rebuilt, levels, goals, faults, record

Every group that ran passed, so the trial ECO passes: the rerouted nets short nothing, and the
timing groups (slack, clocks, corners, parasitics, electrical, constrained, exceptions, sdc) pass
as well.

The worst hold path at FF is now ``u_fir.history[42]`` into ``wdata_in[18]`` of the same SRAM, at
+4.0 ps in func and in shift. That bit was not buffered. The worst setup slack at SS stays at +29.9
ps.

.. list-table::
   :header-rows: 1

   * - item
     - r19 (top, stand-in wires)
     - r23 (partition, special nets)
   * - nets rerouted / held
     - 4 / 10,467
     - 12 / 39,411
   * - detailed route in the stage
     - 1,457 s (8 threads)
     - 76 s (4 threads)
   * - whole stage
     - 1,494 s
     - 214 s
   * - routing shorts at sign-off
     - 27
     - 0
   * - lvs
     - 4 shorts
     - pass
   * - hold at FF, worst
     - n/a
     - +4.0 ps (r21: +0.7 ps at ``wdata_in[22]``)

Detailed route time
-------------------

The time fell from 25 minutes to about a minute with no change of setting. The router now routes
only the changed nets, and it stops as soon as it has no violation (three passes here), so
``DETAILED_ROUTE_END_ITERATION`` does not limit it. Of the 76 s, 9 s are pin access, 8 s track
assignment and 51 s the three passes, and the rest goes to reading the held nets' special wires
and writing back. Turning the held nets into special nets took another 18 s.

``make flow-eco-case`` still fails as it must on the same routed partition (2 threads):

::

    ECO: routing 2 nets, 39415 held in 23 s
    ECO: detailed route 176 s
    case eco_stray_patch: fails as it must
    _00000_                                          outside  73c64eaf 7c209a56 CHANGED

The case had stopped before its own check, because the partition has no BUFx4f_ASAP7_75t_L to
resize. It now resizes a BUFx3_ASAP7_75t_L to BUFx4f_ASAP7_75t_L.

Not run
-------

- The top was not rerun through the stage, so the r19 figures are not compared on the same
  design. The stand-in driver was not run on this trial either.
- The trial is not part of the flow: ``flow/chn_part/eco.tcl`` is still absent, and both levels
  pass their routed databases through. The hold margin of the release (+0.7 ps) stays open until
  an ECO script is committed for the partition and the whole sign-off runs on it.
- Only the routing, lvs, drc and timing groups of sign-off ran on the trial.
- The -54 ps hold reading of the separate session was not traced to its cause.
- The router reads a held box with an odd width one database unit (1 nm) narrower than drawn. No
  count of such shapes was made.
