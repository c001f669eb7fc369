r26: release 1.1, the register port ECO
========================================

Release 1.0 let a core-side access end with ERROR and still take effect. In case A a write whose
request reached the core just after a short core reset was executed once the stretched
``in_reset`` fell, while the hclk end, which had seen ``in_reset`` rise, had already answered
ERROR. In case B the core wrote a ``FIR_COEF`` word and a core reset cleared the ``ack`` that
announced it, so the hclk end answered ERROR with the word stored. Release 1.1 changes the
handshake (plan, Register handshake) and applies the change as a functional ECO on 1.0's routed
top. 1.0's RTL, bench and flow are unchanged; the change is ``eco/register_port.patch`` and the
bench change ``eco/bench_reset_sweep.patch``, which make applies to a copy under build/eco/.

The handshake change
--------------------

* ``ack`` and ``err`` are not reset by the core reset, and a request that the core sees during
  its reset and has not acknowledged is answered there with ERROR. The core takes a new request
  only when ``ack`` is 0 (1.0's ``idle_seen`` flop is gone).
* A ``FIR_COEF`` word is acknowledged at its grant, when the store registers its write enable.
* The staging registers of the low halves do not load in a reset cycle.
* The hclk end no longer ends a raised request when ``HSTATUS.CORE_RESET`` rises, and the request
  registers towards the core load only at a launch, from a bus-side copy of the address
  (``bus_addr``, ``bus_write``, 14 new flops) and from the held write data.

The last two points came from the review of the changed plan (row R7 of the design review) and
from the proof's first counterexample on the patched RTL (row R11): at one core edge per hclk
period, a request withdrawn by ``hresetn`` was still taken by the core after the first access
after ``hresetn`` had put its address into the request registers.

The test and the proof on 1.0
-----------------------------

The bench sweep (``+test=ahb`` and ``+test=capture`` of the ECO configuration) holds
``core_rst_n`` low for 1 to 10 core cycles from the middle of every interval between clock edges
of a waiting access, at hclk 500, 312.5 and 250 MHz. ``make eco-sweep-1v0-fails`` builds the
patched bench against the 1.0 RTL: its ahb run ends ``BENCH FAIL`` with 139 sweep misses and no
other error, and its capture run passes. Every printed miss is an ERROR write that took effect.

.. list-table:: Sweep misses on the 1.0 RTL
   :header-rows: 1

   * - access
     - hclk 500 MHz
     - 312.5 MHz
     - 250 MHz
   * - ``ALIGN_RELEASE`` write (210 to 330 trials a rate)
     - 0
     - 11
     - 19
   * - ``FIR_COEF`` high write (260 to 350 trials a rate)
     - 10 (case B, wait state 3 of 6, every length)
     - 41
     - 58
   * - capture read
     - 0
     - 0
     - 0

The misses at 312.5 and 250 MHz lie where a short reset ends just before the address phase or
starts in the address phase or the first wait state (case A), and for ``FIR_COEF`` also in wait
states 2 and 3 for every length (case B). At 500 MHz the settings never fail, because a reset of
at least 9 core cycles with its stretch ends the hclk wait before the core can take the request.

``make proofs-bad`` runs the register port proof on the 1.0 RTL with ``hresetn`` held high after
the start. ``release`` fails in 5 s on case A: a one-edge core reset, an ``ALIGN_RELEASE`` write
accepted while ``HSTATUS.CORE_RESET`` still reads 0, the request raised, ``CORE_RESET`` seen while
the access waits, the abort and ERROR, and the core taking the request as ``in_reset`` falls, so
that the register holds the written value during the ERROR response. ``release_b`` fails in 6 s on
case B: a ``FIR_COEF`` high write granted, the store's write enable registered, a core reset at the
edge that would have raised ``ack``, the word written, and ERROR three hclk edges later.
``release_low`` fails in 10 s on a staged low half left by a write answered with ERROR. On the
patched RTL ``make proofs`` passes all four property groups and the covers.

The ECO on the routed top
-------------------------

``make eco-layout`` synthesizes the patched top with 1.0's register names, finds 222 endpoints
whose cones differ from 1.0's netlist, copies 674 gates, removes ``idle_seen`` (re-stitching its
scan chain round it) and 630 dead 1.0 gates, puts the 14 new registers on the nearest leaf of
``reg_clk``, adds 54 hold buffers on the new cones and a BUFx2 before ``align_strobe``'s register,
and routes the changed nets with every other net held. The top's fast-corner hold at
``align_strobe`` went from +3.3 ps to +14.0 ps on the extracted 1.0 parasitics (the ECO script's
own reading; sign-off read +1.4 ps on 1.0).

::

    ECO: 2045 nets changed, 9229 identical, none other, compared in 5 s
    degu_chn_eco eco 1108 s exit 0

The same figures came out of the trial in a separate build and of the release build, so the stage
repeats. The first three routing attempts stopped on shorts against held wires and on
DRT-0218 (guides of held nets over new cells); held nets over new or changed cells are now routed
again from global routing on.

Why the flow's 20 ps hold margin was lost at ``align_strobe`` and at the partition's SRAM inputs:
the margin is applied only on estimated parasitics, after the tree and at global route, and
nothing repairs hold after detailed routing. At ``align_strobe`` the estimate charged the 130 um
port net with 21.8 fF where extraction gives 9.5 fF, so the path read +42.7 ps at global route and
+3.3 ps routed. Sign-off takes 1.9 ps more because it counts the port budget from a register
(``eq_wr_data[105]``) other than the one the flow's SDC fixed in the tree step. At the SRAM data
inputs the repair brought ``wdata_in[22]`` to +20.2 ps, and routing took 21.9 ps: the data path
got 15.2 ps faster and the launch clock 5.3 ps faster than the SRAM write clock. The flow's final
report read -2.07 ps there because it reads the SPEF once for both corners. The -54 ps reading of
r23 came from timing after RCX without reading the SPEF back.

The release build
-----------------

A clone of 600bdda with an empty build folder and an empty HOME ran ``make handoff FLOW_CORES=8``
(04:09 to about 07:45, beside the other work). Its stages match r25 in all 32 lines of
``eco/release_1_0.sums``: every date-free stage sum and the byte content of both levels' final
databases, netlists and views. Only the SPEF and GDS differ, in their date lines. The same folder,
at fbe8313, then ran ``make -j2 signoff FLOW_CORES=8 SIGNOFF_JOBS=6`` from 09:41, which kept 1.0's
stages, built the ECO, and ran the steps side by side. A first start at 8369215 had collided on
shared work folders (scan and power checks, the patched sources) and was stopped.

Results when this record was written (11:40, the top's two sign-off runs still running):

::

    signoff step signoff-chn_part: passed after 2188 s
    signoff step eco-1v0-sums: passed after 2 s
    signoff step eco-checks-scan-degu_chn: passed after 359 s
    signoff step eco-checks-clocks: passed after 257 s
    signoff step eco-checks-gray: passed after 293 s
    signoff step eco-checks-flat: failed after 741 s
    signoff step eco-checks-power: failed after 1201 s

Every 1.0 own check and bad input that had ended passed. ``signoff run --release`` on chn_part
passed (``SIGNOFF PASS chn_part: 29 passed``). The ECO misses two own checks:

* Flat timing of the ECO top fails setup at SS: -141.2 ps, 49 endpoints, worst from
  ``u_core_regs.u_req_sync`` to ``u_core_regs.cmd_wdata[20]``. ``take`` now depends on ``ack``,
  and the copied cone reaches the 45 request copy registers, which the ECO did not resize or
  buffer. Hold passes (+19.0 ps). Not yet fixed; the cause must be read on the ECO database.
* Idle power could not run: Verilator timed out after 1200 s building the ECO's netlist while six
  steps shared the machine. It is not a measured miss.

Not known when this record was written: the sign-off verdicts of degu_chn and degu_chn-eco, and
``--release`` on those two. Release 1.1 is not signed off.

CI
--

``.ci/run`` on a clean clone of 8f4a7cc with an empty HOME: ``ci: 16 passed, 0 failed`` in 1,634 s
(27.2 minutes) with the machine's 1-minute load at 10 to 14 from the layout runs beside it. Later
commits add the ECO layout rules, sign-off steps and documents, which no CI part runs except the
checks' work folders (scan and power); CI was not repeated on them.
