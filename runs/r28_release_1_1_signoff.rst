r28: release 1.1, slew buffers beside their drivers, reroute rounds, sign-off
=============================================================================

r27 left the ECO top (build w30) failing one sign-off check, electrical: four pins over the
0.32 ns slew limit at SS, on nets from 1.0 read data registers to the buffers that the ECO had put
in front of their new loads. This record covers build w31, made on a new machine from an empty
build folder.

Release 1.0 rebuilt
-------------------

``make -j2 handoff FLOW_CORES=8`` rebuilt release 1.0 from an empty build folder in 78 minutes
(02:21 to 03:38; chn_part route 1320 s, degu_chn route 1017 s). ``make eco-1v0-sums``: ``release
1.0 stages and results: 0 differ`` against r25. ``make signoff-release-chn_part
SIGNOFF_THREADS=6`` on that build: ``SIGNOFF PASS chn_part: 29 passed`` (setup +29.9 ps, hold
+4.0 ps). ``make signoff-release-degu_chn SIGNOFF_THREADS=12`` on the same build, after the ECO
runs (05:34 to 05:50): ``SIGNOFF PASS degu_chn: 30 passed`` (setup +61.9 ps, hold +1.4 ps).

Changes for build w31
---------------------

* ``eco/degu_chn_eco.tcl`` (9845bbb): a buffer for the new loads of a 1.0 driver
  (``ECO_OLD_DRIVER_BUFFER``, BUFx2) is set on its driver's place after ``insert_buffer``, from
  where the legalizer moves it to the nearest free site, so that it drives the long wire itself
  and the 1.0 driver's net stays short. Where the placement estimate then still reads more than
  ``ECO_OLD_DRIVER_SLEW`` (220 ps) at a far load, it takes ``ECO_OLD_DRIVER_STRONG`` (BUFx4).
* ``eco/eco_reroute.tcl`` and ``eco/layout.mk`` (12f2f45): the reroute stage runs in rounds
  (``ECO_REROUTE_ROUNDS`` = 3), each in a fresh session on the database of the round before, and
  stops when a round leaves no checker marker between changed and held nets. Each round writes
  its changed set and its markers' nets for the next, and its report ``reroute_nets_N.txt``.

Build w31
---------

ECO stage (834 s, detailed route 501 s): 52 repair buffers; 48 buffers for new loads of 1.0
drivers, all BUFx2 (estimated slew at the far loads 220.6 to 255.1 ps from the loads' places,
79.5 to 214.8 ps once beside the driver); 4 new gates upsized and 3 1.0 gates split (worst changed
setup on estimates -149.2 to +4.4 ps, into ``u_capture.u_buffer0.u_access_gate.u_icg/ENA``);
46 hold buffers; 838 new or changed cells; 2169 nets changed, 9203 identical, none other. The
checker found 13 markers, 11 of them between changed and held nets.

Reroute round 1 (479 s): the 22 nets of those markers routed again; the checker then found three
markers between changed and held nets (``fir_wdata[58]`` against ``fir_wdata[41]``, EOL keep-out
and end-of-line spacing on M5; ``net1854`` against ``_3324_``, corner spacing on M2). A sign-off
run on this database (``--only electrical,slack,routing,goals,frozen``) failed routing on exactly
these pairs, and showed electrical passing (its only failure was the pending row, which then had
nothing under it: the row was removed). With the rounds added, round 1 gave the same result and
round 2 (383 s) routed the four nets to no marker between changed and held nets; the remaining
markers, listed only, lie on one net alone, the 1.0 clock net ``clknet_3_4_0_lane3_clk_regs``. Final
stage 161 s, views 61 s.

Sign-off of build w31
---------------------

``signoff run signoff/degu_chn_eco.toml --record -j 7 --out build/signoff/degu_chn_eco`` (04:37
to 04:59): ``SIGNOFF PASS degu_chn-eco: 30 passed; not applicable: antenna, rebuilt, faults,
record``. Figures: setup +61.9 ps, hold +2.8 ps, power 91.95 mW, wire length 166,887 um; goals
cells_added 838 (at most 900), cells_removed 631 (at most 700), nets_rerouted 2169 (at most 2800);
electrical 13 of 13, routing 6 of 6, mutants 2 of 2 (1156 s), drc 3 of 3 (1357 s), lvs, frozen,
equiv, gatesim, bench 20 of 20. The 21 figures are in runs/signoff.csv (2140e50).

Own checks on build w31 (``make eco-flat-libraries`` and ``make -k -j3 eco-checks-*``), all pass:

* flat timing: func SS setup +29.9 ps, hold +18.9 ps; func FF setup +293.2 ps, hold +2.9 ps;
  shift SS +47.1 / +30.8 ps; shift FF hold +7.9 ps (47,640 and 47,656 endpoints)
* clock trees: core_clk insertion 537.3 ps at the top (limit 595 ps), skew 62.0 ps within the
  top and 70.8 ps across partitions and the top (limits 80 and 100 ps); lane clocks 218.8 to
  220.0 ps, hclk 171.6 ps
* scan shift: 19 chains, 22,020 flops; Gray spread 5.0 ps (SS), 1.4 ps (FF)
* idle power 9.305 mW against 119.386 mW, 7.79 % (limit 15 %); SLVT share 9.8 %; four-state
  check (67 control bits known, 103 clock gates started closed)

The FF hold figures are thin: +2.8 ps in sign-off and +2.9 ps flat at the top, against +3.9 and
+4.0 ps on w30. They pass, and the margin is the one that release 1.0 lists under Open
weaknesses.

Layout picture: runs/degu_chn_eco_layout.png (``make eco-picture``), the ECO's cells (names
``eco_*``, 772 of them) highlighted.

Release run
-----------

``make signoff-release-degu_chn_eco SIGNOFF_THREADS=12`` (05:00 to 05:15, after the ``--record``
run had written its rows): ``SIGNOFF PASS degu_chn-eco: 31 passed; not applicable: antenna,
rebuilt, faults``, with record passing 23 of 23 against runs/signoff.csv and the same figures.
Release 1.1 is signed off on build w31.

CI
--

``.ci/run`` on a clean clone of e973628 (this record without this section and the degu_chn
release line), with an empty HOME and ``env -i`` but for PATH and the tool locations: ``ci: 16
passed, 0 failed`` in 12.1 minutes. No CI part runs the ECO stages.

make signoff
------------

``make signoff`` on this build (05:51 to 07:00, every flow stage found up to date by its content
sums, so that it ran the hand-off writing and the 23 steps): ``signoff: 23 steps, 0 failed``, with
``SIGNOFF PASS chn_part: 29 passed``, ``SIGNOFF PASS degu_chn: 30 passed`` and ``SIGNOFF PASS
degu_chn-eco: 31 passed`` (signoff-degu_chn 2185 s and signoff-degu_chn_eco 2262 s side by side;
checks-power 1098 s). The build it ran on started from an empty build folder this session, made by
``make -j2 handoff`` and ``make eco-layout`` with the reroute stage run again after 12f2f45; one
``make signoff`` from a clean checkout in a single command was not run.

Scan: 1.0's top has 22,021 flops on its 19 chains, the ECO top 22,020: the ECO removes
``idle_seen`` and stitches its chain round it, and its 14 new registers (``bus_addr[12:0]``,
``bus_write``, DFFHQNx1) join no chain.
