r27: release 1.1, the ECO's drive, setup and checker rounds
===========================================================

r26 left the ECO top with two own-check misses (flat setup -141.2 ps, idle power not measured)
and its sign-off verdicts still running. This record covers the two ECO builds after it: the
second (build w27, at b2f39ae with the routing check of its working tree) and the third (build
w28, this record's commit). Build w27's machine was shut down before its work landed: its logs
and databases are lost, and the w27 figures below are those written down while it ran.

Sign-off of r26's builds
------------------------

On r26's build (1.0 rebuilt from 600bdda, the ECO at fbe8313), ``make signoff`` ended with 23
steps and 3 failed: eco-checks-flat (setup -141.2 ps), eco-checks-power (Verilator timed out) and
signoff-degu_chn_eco (``SIGNOFF FAIL``: 321 slew pins, setup -141.2 ps in func at SS and -34.7 ps
in shift, 11 Corner Spacing markers between rerouted and held nets, no row in runs/signoff.csv).
signoff-degu_chn passed with 30 checks, and on that build ``signoff run signoff/degu_chn.toml
--release`` ended ``SIGNOFF PASS degu_chn: 30 passed`` (about 70 minutes). chn_part's
``--release`` had passed with 29.

Why the first ECO missed drive and setup
----------------------------------------

Synthesis maps the patched cones without buffers, since the flow buffers after placement. Copied
as they are, the request launch drove 92 loads (75.8 fF) from one AND4x1 and the staging mask 64
loads: the slew and capacitance limits broke and the request copy registers missed setup. The ECO
script now runs ``repair_design`` on the nets of the new cells alone (every other net and every
1.0 driver of a free net ``dont_touch``), then upsizes new gates of one drive on the worst changed
path until it has half the 50 ps setup floor on placement estimates.

Build w27 (b2f39ae): 787 new or changed cells, 52 repair buffers, 3 gates upsized (estimate
-163.8 to -42.4 ps, then no new gate of one drive on the path), 46 hold buffers; ``align_strobe``
hold at FF +3.3 to +14.0 ps by the ECO's reading; 2090 nets changed, 9228 identical, none other;
ECO stage 1459 s (detailed route 1137 s). Its sign-off run (all checks but mutants and drc)
passed electrical (13 of 13), frozen, equiv, bench, coverage, power, clocks, lvs and crossings,
and failed two:

* slack: setup -15.5 ps in func at SS into the enable of
  ``u_capture.u_buffer0.u_access_gate.u_icg``, from ``fir_write`` through two 1.0 gates of one
  drive (``_6467_`` INVx1, ``_8818_`` NAND2x1) that the new cones load further, then the new
  ``eco_cone_397``, ``_398`` and ``_408``. The upsizing loop stopped there, since it changed new
  gates only.
* routing: 12 markers between rerouted and held nets (Corner Spacing on M2, M4 and M5, and
  three EOL keep-out on M5). The router's checker, run inside the ECO session after routing, had
  given 73 markers and none of them with a held net; a fresh read of the same database in a
  session of its own, with its GCell grid reset, gives the markers that sign-off gives.

Changes for build w28
---------------------

* ``eco/degu_chn_eco.tcl``: on the worst changed path the loop may also split a 1.0 gate whose
  output now drives new cells and whose next stage is a new cell: a copy (``eco_split_N``, twice
  the drive where the kit has one) reads the gate's inputs and takes its new loads, so that the
  1.0 gate keeps its cell, place and 1.0 loads.
* ``eco/eco_route.tcl`` with ``eco/check_routing.tcl``: after routing, the block is written and
  checked in fresh sessions, one for each grid of ``ECO_CHECK_GRIDS`` (17 and 21.3 um) side by
  side. Held nets in a marker with a changed net are routed again from new guides, with the
  changed nets of those markers; at most three checks, after which what remains is listed as
  warnings and left to sign-off.

Build w28 and its sign-off
--------------------------

This session's machine was new: ``make -j2 handoff FLOW_CORES=8`` rebuilt release 1.0 from an
empty build folder in 84 minutes (18:50 to 20:14), and ``make eco-1v0-sums`` found ``0 differ``
against r25. On that build ``signoff run --release`` passed on chn_part (``SIGNOFF PASS chn_part:
29 passed``) and, run again after chn_part's run had ended, on degu_chn (``SIGNOFF PASS degu_chn:
30 passed``). The first degu_chn try, started beside chn_part's, failed ``levels`` and ``record``
because chn_part's run was not yet there to count its power.

Two tries of the w28 ECO stage stopped before routing: ODB-0373 (a split copy's input on a net
held ``dont_touch``) and EST-0104 (the hold loop's first buffer after the split copies); the fixes
free the copy's input nets and estimate every net again before the SPEF. A third try stopped in a
reroute round in the stage's own session on DRT-0218, with new guides and, in a fourth, with the
held nets' own guides, on the same five nets.

Build w28 (20acd27): 2 splits (``_8818_`` and ``_6467_``) and 4 upsized gates took the worst changed
setup on estimates from -163.8 to +48.6 ps; 46 hold buffers; ECO stage 786 s (detailed route 484 s,
checker 238 s); 2092 nets changed, 9226 identical, none other. The checker on the written database
found 16 markers, 13 of them between changed and held nets: the 12 pairs that w27's sign-off
named and one more.

``signoff run signoff/degu_chn_eco.toml --record -j 7`` on w28 (about 25 minutes, 22:23 to 22:48):
``SIGNOFF FAIL degu_chn-eco (not signed off): 28 passed; failed: routing, electrical``. slack
passed 42 of 42 (setup +35.7 ps, hold +2.7 ps), as did mutants, drc, lvs, power, bench, gatesim,
frozen and goals (cells_added 789, cells_removed 631, nets_rerouted 2087). routing failed on the
16 markers of the 13 pairs; electrical on 9 pins over the 0.32 ns slew limit at SS, all on nets
from 1.0 registers (SDFHx1 outputs of ``u_core_regs.rdata``) to new NAND2 gates, worst
``eco_cone_292/A`` 0.354 ns, where the placement estimate had read 245 ps.

The own checks on w28 (``make eco-checks-*``) all passed: flat timing (func SS setup +29.9 ps,
hold +18.8 ps; func FF hold +2.5 ps; shift SS +47.1/+31.1 ps; shift FF hold +8.2 ps), clock
insertion and skew, Gray spread (5.0 ps), scan shift (19 chains, 22020 flops), idle power (9.305 mW
of 119.386 mW, 7.79 %, limit 15 %; 648 s), SLVT share 9.9 %, the four-state check. Both rows of
signoff/pending (flat timing, idle power) are therefore closed.

Builds w29 and w30
------------------

* w29 (w28's script, with ``eco/eco_reroute.tcl``): a fresh session routed the 26 nets of the 13
  pairs again in 185 s with no violation, every other net kept its routing, and the checker then
  found no marker between changed and held nets (the three single-net markers remain, on a 1.0
  clock net and on ``eco_cone_net_345``). ``signoff run --only routing,frozen,goals,slack,
  electrical``: routing PASS 6 of 6, slack and frozen PASS, electrical the same 9 pins (goals
  lacked the figures of the checks left out).
* w30 (28a2b6d): new loads of a 1.0 driver take a buffer where their estimated slew passes 220 ps
  (48 buffers; a try at 160 ps gave 114, beyond the goal on added cells). The upsizing loop then
  ended at -20.3 ps on estimates into the capture clock gate's enable, with no gate left that it
  may change; w27 and w28 read 27 to 13 ps better in sign-off than on estimates. The reroute stage
  routed 20 nets again, 0 markers between changed and held nets after it.

``signoff run signoff/degu_chn_eco.toml --record -j 7`` on w30 (started 00:23): ``SIGNOFF FAIL
degu_chn-eco (not signed off): 29 passed; failed: electrical``. routing passed 6 of 6 (0 router
violations), slack 42 of 42 (setup +17.3 ps, hold +3.9 ps), mutants, drc, lvs, frozen and goals
passed (cells_added 837, cells_removed 631, nets_rerouted 2144). electrical: 4 pins over 0.32 ns
at SS, worst ``eco_slew_44542/A`` 0.354 ns and ``u_core_regs.rdata[19]$_DFFE_PP_/SI`` 0.336 ns:
``insert_buffer`` put the new buffers at their loads, so the long wire stays on the 1.0 register's
net. The next build places each such buffer beside its driver. The figures that this run wrote to
runs/signoff.csv were not kept, since the build is not signed off. The own checks on w30 all
passed: flat timing (func SS setup +17.3 ps, hold +18.9 ps; func FF hold +4.0 ps; shift
+47.0/+30.1 ps, FF hold +8.1 ps), scan shift (19 chains, 22020 flops), clocks, Gray spread
(5.0 ps), idle power (7.79 %, 630 s), SLVT share 9.8 %, the four-state check.

Release 1.1 is not signed off: degu_chn-eco fails electrical on build w30, and its ``--release``
run was not made. CI was run on this session's working tree before these changes (``ci: 16
passed, 0 failed``, 10.2 minutes); it was not repeated on the last commits, which change the ECO
stage scripts, which no CI part runs.
