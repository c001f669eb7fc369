r32: release 1.3 candidate, the HSTATUS flag in metal alone
==========================================================

Release 1.3 adds ``HSTATUS.CORE_RESET_SEEN`` to release 1.2's signed-off top using spare cells
and wires only (plan, Register handshake; integration notes, Release 1.3). The RTL and bench
changes are ``eco/hstatus_flag.patch`` and ``eco/hstatus_bench.patch``. The layout change is
``eco/meco.tcl``, a stage of its own (``make meco-layout``) that starts from
build/degu_chn/final.odb, which is also the ``[frozen]`` start of ``signoff/degu_chn_meco.toml``.
This record is of the candidate build in the working build folder, commits 6ba734c to 259323e.
The clean release run of ``make signoff`` has not been made yet (see Open).

Finding the edit
----------------

The patched port needs four functions on top of release 1.2's netlist: the write strobe's next
state (a word write to ``HSTATUS`` with ``hresetn`` high), the flag's next state, the error term
without that write, and bit 1 of the read data with the flag in it. Release 1.2's synthesis
flattened the decode, so the nets that carry parts of it were found by simulating the routed
netlist's ``u_ahb_regs`` cones with 32,768 random vectors (addresses biased to the mapped
registers) against the patched RTL's functions, and the edit was checked the same way before
layout. ``_4597_`` is ``accept_error`` exactly, ``_4061_`` is the load of a local read, and a
word write to ``HSTATUS`` is ``_4597_ & _4049_ & !_4592_ & !_3793_``. Since that write implies
``_4597_``, the new error term is ``_4597_ XOR`` the strobe's next state. Sign-off's equivalence
then proved the result, with the spare flops paired to ``hstatus_write`` and ``core_reset_seen``.

The edit takes 11 gates. Cluster 06 (at 189, 294 um, 36 um below the port's logic) offers ten
usable gates of the right kinds, so its two buffers carry ``hresetn`` and the synchronized core
reset to cluster 04 (185, 201 um), whose NOR2, NAND2 and buffer make the flag's next state.
Cluster 06's second inverter and the rest of cluster 04 stay tied.

=====================  ==========================================================================
spares used            flop0 and flop1, nand0, nand1, nor0, nor1, xor0, inv0, aoi0, oai0, mux0,
                       buf0 and buf1 of cluster 06; nor0, nand0 and buf0 of cluster 04 (16 cells)
nets                   29: 16 new (``meco_*``), 11 old nets that gained or lost pins, the two
                       clusters' tie nets
layers changed         M1, V1, M2, V2, M3, V3, M4, V4, M5 (routing limited to M2 to M5)
layers unchanged       V0, V5 to V9, M6 to M9 (``[frozen]`` layers), and every base layer
=====================  ==========================================================================

The stage's summary (build/meco/degu_chn/eco/eco_nets.txt)::

    nets changed: 29, identical: 8739, other: 0
    layers with changed shapes: M1 M2 M3 M4 M5 V1 V2 V3 V4

Timing of the changed paths
---------------------------

``make meco-paths`` times the flat design (both netlists with their SPEF) in the functional mode
of release 1.2 and of the candidate: worst setup slack at SS and worst hold slack at FF.

===============================  ===============  ===============  ==============  ==============
endpoints                        setup, 1.2       setup, 1.3       hold, 1.2       hold, 1.3
===============================  ===============  ===============  ==============  ==============
write strobe (spare_06_flop0)    -                +519.8 ps        -               +33.2 ps
flag (spare_06_flop1)            -                +510.2 ps        -               +76.3 ps
hresp, hreadyout, error_first    +449.7 ps        +441.5 ps        +20.5 ps        +42.1 ps
hrdata[1]                        +572.1 ps        +570.0 ps        +49.0 ps        +55.5 ps
every hclk endpoint              +449.7 ps        +441.5 ps        +8.6 ps         +8.5 ps
===============================  ===============  ===============  ==============  ==============

The XOR adds 8.2 ps to the response registers' worst setup path. hclk now reaches 141 sinks
(139 in 1.2) with insertion 154.5 to 166.1 ps and skew 11.6 ps at SS (1.2: 154.2 to 165.8 ps,
11.6 ps), ``make meco-checks-clocks``.

Sign-off and own checks
-----------------------

``signoff run signoff/degu_chn_meco.toml --record -j 6`` (23:05 to 23:49) ended
``SIGNOFF PASS degu_chn-meco: 30 passed; not applicable: antenna, rebuilt, faults, record`` and
wrote the figures that 259323e commits to runs/signoff.csv.

================================  ====================  ==============  ======================
figure                            1.2 (r31)             goal            1.3 candidate
================================  ====================  ==============  ======================
setup slack at SS (sign-off)      +59.9 ps              +55 ps          +59.9 ps
hold slack at FF/TT (sign-off)    +7.9 ps               +5 ps           +7.9 ps
power (sign-off)                  90.7174 mW            90.82 mW        90.7197 mW
cell area (sign-off)              1,157.61 um^2         1,157.61        1,157.61 um^2
cells added / nets rerouted       -                     0 / 300         0 / 29
flat timing, worst hold at FF     +5.7 ps (func)        +5 ps           +5.6 ps (func and shift)
scan shift                        19 chains             same            19 chains, 22,034 flops
Gray spread (func, SS / FF)       2.2 ps                150 ps          2.2 ps
SLVT share, utilization           8.0%, 69.1%           25%, 70%        8.0%, 69.1%
pins                              -                     equal to 1.2    equal (``make meco-pins``)
================================  ====================  ==============  ======================

The flat hold figure moved by 0.1 ps on a core path (``u_part2/realign_ack`` to
``u_align_ctrl.ack_q[2]``) that the change does not touch, from the re-extracted coupling. The
four-state check passed on the patched RTL (67 control bits known). Idle power on the patched
bench reads 9.198 of 114.429 mW, 8.04% (release 1.2: 9.196 of 114.426 mW, 8.04%), ``make
meco-checks-power`` in the ``make signoff`` run below.

The candidate's ``make signoff``
--------------------------------

``make signoff FLOW_CORES=8`` on the candidate build (commit 259323e; 23:55 to 01:41, nothing to
rebuild) ran the 24 steps that now include release 1.3's: ``SIGNOFF PASS chn_part: 29 passed``,
``SIGNOFF PASS degu_chn: 30 passed`` and ``SIGNOFF PASS degu_chn-meco: 31 passed`` (``record``
passed against the committed rows), with every own check of both releases passing. One step,
``meco-checks-scan-degu_chn``, failed after 0 s on the race described below. It was run again
alone with ``make signoff-step-meco-checks-scan-degu_chn`` before the run ended (passed, 19
chains, 22,034 flops), so the run's last line, ``signoff: 24 steps, 0 failed``, counts that
rerun, not the first attempt. The release run will show the step in one pass.

``make -j3 signoff-release SIGNOFF_THREADS=4`` on the same build (01:46 to 02:33) ended
``SIGNOFF PASS chn_part: 29 passed``, ``SIGNOFF PASS degu_chn: 30 passed`` and
``SIGNOFF PASS degu_chn-meco: 31 passed``, the lock compared in each. These are the candidate's
release bars, not the release run's.

CI on a clean clone of 0d63207 with an empty HOME (``make ci``, beside the candidate's sign-off
runs): ``ci: 17 passed, 0 failed`` in 766 s, at a 1-minute load of mean 12.5 and at most 18.6.
The new part, meco-bench, took 235 s.

What failed on the way
----------------------

- The first stage run stopped at once: the router no longer takes ``-bottom_routing_layer``
  (DRT-0509). The layer range is now set once with ``set_routing_layers``.
- The first hand-off clock report on the changed top failed as review row S3 expects::

      FAIL clock_report degu_chn func slow: hclk reaches 141 sinks through the tree but 139 sinks have its arrival

  ``checks/clock_sinks.tcl`` now leaves out only spare flops whose clock is open or on a spare
  tie net. On release 1.2 it gives the same reports as before, byte for byte.
- The first full sign-off run read a copy of the bench patch made before its last case was
  settled and failed bench, coverage and gatesim on "read right behind a clear". With the final
  patch the three groups passed (``--only bench,gatesim,coverage``), then the whole record run.
- ``make meco-pins`` failed first on the pin tables' heading line, which names the database. It
  now compares the lines below the heading, and fails on a moved pin.
- In the first ``make signoff`` run with the release 1.3 steps, ``meco-checks-scan-degu_chn``
  failed after 0 s: several steps computed the sum of the patched sources at once and raced on
  one temporary file. ``flow/scripts/content_sum.sh`` now writes a temporary file per process.

The report lines of release 1.2 that were listed as weaknesses are mended, and both levels' ECO
stages were rebuilt with them: ``eco.odb`` came out byte-identical to r31's at both levels, so
no later stage reran, and sign-off on the rebuild gave the same verdicts and figures
(``SIGNOFF PASS chn_part: 29 passed``, ``SIGNOFF PASS degu_chn: 30 passed``). The top's slew
step now logs the worst input of each driver, for example::

    Slew: u_part0 (chn_part) cannot be raised, for _5689_/B 304.9 ps, the worst of 4 inputs over 288 ps (under the limit)

where r31's log named ``_5823_/B 291.1 ps``. ``make hold-classes HOLD_DB_DIR=build`` gives the
same tables as in r31 but for the routed level's last column, which now counts the hold cells of
final.odb that route.odb lacks: 336 in the partition and 2 at the top (0 and 0 before, by name),
and 6 and 0 on release 1.0's reference build, whose routed ECO named its cells ``eco_hold_*``.
The clock checks' new rule was tried on release 1.2's top with two spare flops put on an hclk
leaf (counted, 141 hclk sinks), on a data net and on another tie net (both failed); these were
one-off cases and are not kept as bad inputs.

Stage times
-----------

==========================  ==========
stage (4 threads)           time
==========================  ==========
patched synthesis           24 s
metal-only change           467 s, of which detailed route 99 s and the checker 316 s
final report and GDS        205 s
views                       73 s
sign-off (6 threads)        44 min, mutants 42 min
==========================  ==========

Open
----

The release run, one ``make signoff`` from a clean clone with the specification's lock beside it
and then ``--release`` on all three designs, is still to be made. From the stage times of r31 and
this run it needs about four hours: 184 min for release 1.2 as in r31, about 13 min for the change
and its views, and the change's sign-off (44 min with its mutants) beside the top's.
