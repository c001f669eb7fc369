Design review
=============

The plan was checked against the requirements by working concrete cases through it. Every row
below is a case that failed on the plan as it then stood, with the fix that the plan and the
specification now carry. Rows 1 to 12 come from the first round, which also covered rates,
budgets and pin counts. Rows 13 to 18 come from the second round, and each of these cases held
for the plan at the time. Rows 19 and 20 were found while the specification was written. Rows 21
to 28 come from a third round on the rebuilt clock tree, worked by a reviewer with no part in it
on the partition of r17 before the top of r18 existed.

The last column names the run that shows the fix. Bench runs are the ``+test=NAME`` runs of the
top-level testbench ``tb/degu_chn_tb.sv``, and every run checks each output beat against the
model and fails on any valid beat outside a kept frame. Where no run covers a row yet, the entry
says what must show it.

.. list-table:: Verification results
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - bench (``signoff run --only bench``)
     - all 11 runs pass
   * - mutants (``signoff run --only mutants``)
     - top 29 of 30 caught over all modules and 20 of 20 in the control logic, partition 28 of 30
       and 20 of 20 (r22); the three survivors are shown unobservable by ``make proofs``
   * - coverage (``signoff run --only coverage``)
     - passes

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With four words of skew the earliest lane legally holds six entries. A write side that
       judges full from its own copy of the read pointer sees that pointer two to three words
       late and reports overflow, a lane error at a legal skew.
     - serious
     - The write side writes unconditionally and never judges full. The read side judges both
       errors, with a write pointer that lags by less than one word.
     - bench run deskew, with up to 14 ns of skew at many arrival phases over many alignments and
       no lane error
   * - 2
     - Reporting the markers to the top, deciding and sending a release back takes 12 to 15
       core cycles after the last marker, and the limit is 8.
     - serious
     - The marker is kept as a tagged entry. The strobe-cleared count reaches every partition
       through the same registers, and each read side releases itself at ``ALIGN_RELEASE``.
       ``align_ctrl`` only checks the result.
     - bench run deskew, which reads ``ALIGN_ARRIVALn``, sets R from the readings and aligns at one
       latency over many arrival phases. No run yet checks that each of the four count paths has
       exactly two top registers, and a netlist check must show it.
   * - 3
     - In the second half of a frame the first FFT delay holds x[n] - x[n+32]. With 23-bit
       inputs, +4,194,303 and -4,194,304 give a difference that wraps in a 23-bit field of the
       32x46 macro.
     - serious
     - The FIR output is 22 bits per component, the delay holds 23 and the FFT grows to 28.
     - bench run workload, whose vectors hold a period-64 square wave of 32 samples at +2047 and 32
       at -2048 on I and Q
   * - 4
     - Coefficients are loaded and captures read back with no window open. Behind the window's
       root gates the SRAMs and the capture control have no clock, so the handshake never
       completes and the AHB bus hangs.
     - serious
     - The SRAM access gates hang on the ungated core branch, and the capture control has its
       own gate.
     - bench runs coef and capture, with coefficient loads, read-back and a capture with the window
       closed, and later windows that use the loaded sets
   * - 5
     - Closing the window at an input frame boundary freezes the merge register with
       ``tvalid`` high, strands the frames in flight, stops the branch counter ahead of the
       partitions, and a fixed three-frame flush is one frame short at five taps.
     - serious
     - The input stops at the boundary and the datapath runs on until the frames in flight have
       left. ``tvalid`` and ``tlast`` come from the frames' own bits on the ungated clock. The
       schedule restarts at each opening and the flush is ``TAPS - 1`` frames.
     - bench run window, with repeated openings and closings in mid-traffic, a close in the flush
       and a reopening at the next boundary, every kept frame sent once
   * - 6
     - y[0] needs x[63] of its own frame, which a natural-order read delivers 126 cycles later.
       A sliding window gives channel 0 the previous frame's x[63] and channel 63 the next
       frame's x[0].
     - serious
     - The reorder read fetches x[63] on a spare cycle before x[0] and holds x[0] for y[63],
       65 reads per frame.
     - bench run workload, whose vectors hold tones in channels 0, 1, 62 and 63 with equalizer
       coefficients that are never zero
   * - 7
     - A synchronous reset does not reach flops behind a closed gate. A core reset while idle
       leaves the capture state, the bank bits and the output valid as they were. Four-state
       simulation hides this, because an unknown enable lets the gated clock toggle.
     - serious
     - Every clock gate enable is ORed with its domain's reset.
     - bench run reset_closed, each domain reset alone behind closed gates with the status and
       settings read back, and the four-state reset check (``checks/xcheck_tb.sv``)
   * - 8
     - The AHB port says OKAY to core-side writes during a core reset, a toggle handshake
       replays its last request after one side resets, a synchronizer on ``hresetn`` loses a
       transfer in the first cycle after reset, and back-to-back writes overrun a one-cycle
       handshake.
     - serious
     - Core-side accesses use a four-phase handshake with held data and get ERROR while the core
       is in reset. Both ends return to idle on either reset. ``hresetn`` is a plain synchronous
       reset.
     - bench runs ahb, reset_open and reset_closed, with ERROR on core-side accesses during a core
       reset, an access in the first cycle after each reset ends, and back-to-back core-side
       writes read back
   * - 9
     - A lane reset clears the write pointer in one step, the read side goes on popping stale
       entries as samples, and one ``tvalid`` covers two feedlines. A core reset has the mirror
       case.
     - serious
     - Each lane reset also reaches its read side and the core reset every lane side, so both
       pointers always clear together. Any lane loss drops the alignment of all four lanes
       and ``tvalid`` until a new arm and strobe.
     - bench runs reset_open and lane_errors, each lane reset alone and a lock loss in
       mid-traffic, then realignment at the same latency
   * - 10
     - With a periodic reference the far ends send a marker after every strobe. A marker in a
       running lane takes a data word's place, so each buffer loses one word of fill and
       underflows within two or three strobes.
     - serious
     - Strobes count only when armed, a marker is accepted only while the lane waits for it, a
       marker in a running lane is a lane error, and one marker is sent per arm.
     - bench run lane_errors, with a marker injected into a running lane, and bench run deskew,
       with strobes while aligned
   * - 11
     - At 0.104 um^2 a cell the 131 x 57 um partition of the first plan starts at 54%, but placed
       ASAP7 logic averages 0.111 to 0.121 um^2 a cell, and the scan flops swapped in after
       floorplan add 160 to 400 um^2. The real start is 59 to 62%.
     - serious
     - The outline comes from the synthesized cells with every flop at scan flop area, and the
       top grows with it (plan, Partition outline).
     - the first synthesis, whose counts replaced the estimates, and ``checks/slvt_utilization.py``
       on the placed partition, which starts at the planned utilization
   * - 12
     - The AXI outputs must be at the pin 462 ps after the clock, and a register 300 to 600 ps
       down a balanced tree cannot meet a 400 ps output delay.
     - not a fault
     - Port budgets count from the mean clock arrival at the port registers, so the insertion
       cancels and about 150 ps of the 462 ps is used. The port registers must lie within 30 ps
       of their mean arrival.
     - not shown yet. The sign-off timing of the routed layout must show it. At placement the
       top's only failing path is a scan output port, so the AXI4-Stream outputs meet their
       budget before the clock tree.
   * - 13
     - After a lane reset or a failed alignment only the reset lane waits for a marker. The
       running lanes reject the next marker as an error, their heads hold no marker at the
       release, and every later arm fails until a core reset. Flushing only the read sides also
       clears one pointer alone.
     - serious
     - Every arm sends a four-phase realign request into each lane side, which clears both
       pointers and returns ``lane_rx`` to ``WAIT``. The strobe counts only after all four have
       acknowledged.
     - bench runs lane_errors, reset_open and reset_closed, with a lane reset alone, a failed
       attempt after a late marker and a marker ahead of the arm, each followed by an arm that
       aligns
   * - 14
     - Resets that assert asynchronously drive synchronous resets and gate enables in running
       logic. A lane reset that falls just before a core edge can clear some read-side flops,
       leave others, or glitch a gate, while the top samples those signals. Zero-delay
       simulation shows a clean reset.
     - serious
     - Two plain flops follow each reset synchronizer, and only their output is used, so the
       reset also asserts on a clock edge.
     - bench runs reset_open and reset_closed, with lane and core resets asserted 5 ps to 0.87 ns
       before a core edge, in mid-traffic and behind closed gates, and a core reset of 0.3 ns
       between two edges. Zero-delay simulation cannot show
       the hazard itself, and a crossing check that finds no logic on the asynchronous stage is
       still to be written.
   * - 15
     - Closing the window loses its last two frames and cuts the one before short if ``tvalid``
       follows the input window, and the model and the merge can read the plan differently.
     - serious
     - Each frame carries its own valid bit to the merge, and ``tvalid``, ``tlast`` and the stop
       of a capture at the end of a window come from that bit.
     - bench run window, with every frame of a window sent with ``tlast`` and capture buffer 1
       stopping after the last beat of a one-frame window
   * - 16
     - A swap request is acknowledged at once but takes effect up to a frame later, so a
       coefficient write soon after it lands in the set about to become active. A swap that
       waits for a frame boundary before the first alignment never completes.
     - serious
     - A swap completes only once it has taken effect, and at once while no frames run, with the
       active bank bit on the ungated clock. Both coefficient stores work this way.
     - bench run coef, with coefficient writes right after a FIR and an equalizer swap in
       mid-traffic and swaps before the first alignment
   * - 17
     - With the eight-cycle budget the latest lane's next word can be seen only one cycle before
       a pop that waits one word after the release, and a drifting phase then underflows a
       correctly aligned lane.
     - serious
     - The first pop comes six cycles after the release compare, which leaves two to three
       cycles for the latest lane. The plan derives the drift allowed either way.
     - bench run drift, with the latest lane (marker about four counts before the release)
       moved 1.74 ns later and the earliest 1.74 ns earlier and back without a lane error, then
       each moved 10 ns until it reports its fault
   * - 18
     - With no window open and no capture running the capture control has no clock. A trigger
       then never starts a capture, and a later read returns the previous capture without an
       ERROR.
     - serious
     - Pending triggers and setting writes are held on the ungated clock and open the capture
       gate until the control has taken them.
     - bench run capture, with a trigger while the window is closed, the words compared with the
       popped words, and a read of a recording buffer answered with ERROR
   * - 19
     - An arm with the window open, a strobe right after the handshake and a small
       ``ALIGN_RELEASE`` realign the top within about 100 cycles, while the frames in flight take
       about 300 cycles to drain. Those frames still carry keep = 1 and reach the port under the
       new alignment.
     - serious
     - The merge passes beats only once a kept frame of the current alignment has reached the
       partition pins.
     - bench runs deskew, reset_open, lane_errors and drift, which failed before the fix and pass
       with it
   * - 20
     - Capture buffer 0 started with the window closed is not stopped by an alignment loss. It
       waits while its lane is stopped and then records the words of the next alignment as if
       they followed.
     - minor
     - Buffer 0 stops at once when the top leaves ``ALIGNED`` once it holds a word.
     - bench run reset_open, with a lane reset during a triggered capture of buffer 0. That run has
       the window open. The case as found, with the window closed, is in no run yet.
   * - 21
     - The SRAM clock delay puts the SRAM clock pins 1 to 12 ps after the register mean at FF
       (201.9 to 212.6 ps against 200.9 ps). With the SRAM's 50 ps hold time the path from
       ``u_fir.history[46]`` into ``wdata_in[22]`` of the second delay line is left at +0.7 ps
       at FF in func and shift, and the flow's own extraction reads -2.1 ps. Routing used 19.3
       ps of the 20 ps repair margin.
     - serious
     - Hold on the SRAM data inputs is repaired again on extracted parasitics by the
       routed-database ECO stage, and the SRAM delay window is judged at FF as well as at SS.
     - partition ECO (``flow/chn_part/eco.tcl``): sign-off hold at FF +4.0 ps in r25, from
       +0.7 ps in r17, r21 and r24. The SRAM delay window at FF is not judged by a check yet.
   * - 22
     - The plan said that only the SRAM delay runs at the top. The gate sizing hooks are common
       to both levels, so the top also sizes its hclk register gate, the capture, word, equalizer
       and merge gates to x4 and its SRAM gates to x2. The plan also put the x2 sizing before the
       tree, where the flow does it after.
     - minor
     - The plan names the steps that run at each level and when.
     - r18 tree step (eight gates to x4, three to x2), flat clock check and port skew of r18
   * - 23
     - The plan said the tree builder puts a single level between the partition's pin and each
       clock gate. The built tree has two (``clkbuf_0`` and one leaf), and the sample, tap and read
       gates also sit behind four to five delay buffers.
     - minor
     - The plan describes the tree as built.
     - clock path of the routed partition of r17
   * - 24
     - The plan said the top always sees one buffer input at the partition's clock pin. The trim
       took the first buffer of the free branch's chain twice, so the pin drives the tree root
       and that chain.
     - minor
     - The plan states what the pin drives, and the views carry its load.
     - routed partition of r17, and the pin capacitance of its views
   * - 25
     - The insertion figures count from the input of the BUFx2 model that the constraints put on
       every clock pin, about 45 ps into the partition's pin wire at SS, while the plan's split
       and the requirement read "from the pin".
     - minor
     - The plan names its basis (the model's delay counted as the block's, a conservative
       reading), and every figure and the flat check use it.
     - flat clock check of r18, 542.9 ps on that basis
   * - 26
     - The 35 ps aim under the limit rested on a placement estimate, while the first build landed
       95 ps off its estimate.
     - minor
     - The expected flat insertion is taken from the routed partition view.
     - flat clock check of r18, 542.9 ps against the 560 ps aim
   * - 27
     - The SRAM delay step never fails. It stops at eight buffers and only reports a pin left
       outside its window, so a larger gap at the top would pass the tree step unnoticed.
     - minor
     - The flat clock check judges every SRAM pin's arrival with the registers' skew, and the
       plan says so.
     - flat clock check of r18 (top SRAM pins within 24.1 ps of the mean after the step)
   * - 28
     - The plan said port budgets count from the mean arrival at the port registers, and asked
       for 30 ps around it. The constraints count from the mean over all the clock's registers,
       SRAMs left out, and sign-off holds the port registers within 44.4 ps.
     - minor
     - The plan's wording follows the constraints, and the 30 ps is stated as an aim.
     - sign-off port skew, 24.3 ps in r17

Release 1.1: the register port
------------------------------

Release 1.1 changes the register handshake so that an access that ends with ERROR has had no
effect (plan, Register handshake). The job was first reviewed against the requirements, the
released RTL and the sign-off command's rules (rows R1 to R5). The changed plan and interface
were then given, with the requirements, to a reviewer with no part in them, who worked cases
through the documents alone (rows R6 to R10). Row R11 is the counterexample of the proof's first
run on the patched RTL. Bench runs here are those of the ECO configuration
(``signoff/degu_chn_eco.toml``), whose bench is 1.0's with the patch ``eco/bench_reset_sweep.patch``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A high ``EQ_COEF`` write is acknowledged by the top and written by the partition two or
       three cycles later. The partition's core reset comes from its own synchronizer and can
       land between the two, so no logic at the top can make ERROR mean no effect for it.
     - serious
     - The rule covers the top's core reset domain. ``EQ_COEF`` has its own row in the
       interface's table: the word may or may not be stored, and software writes the equalizer
       coefficients again after every core reset.
     - the interface row, and the sweep's ``FIR_COEF`` case for the top's own store
   * - R2
     - With both clocks free, a proof can hold the core clock still while ``hresetn`` pulses, so
       that the hclk end settles and completes a second access with the first one's data.
     - serious
     - The proof assumes at least one core edge in every hclk period, and the plan states it
       beside the settle count that relies on it.
     - ``make proofs`` (register_port)
   * - R3
     - After the reset synchronizer a core reset lasts at least two core cycles and
       ``in_reset`` eight, so at hclk 500 MHz an ``ALIGN_RELEASE`` sweep never fails on 1.0, and a
       setting met by a reset reads its reset value whatever the response.
     - serious
     - The sweep runs at hclk 500, 312.5 and 250 MHz. ``ALIGN_RELEASE`` reads 64 after ERROR and
       the new value or 64 after OKAY, and a ``FIR_COEF`` word, which is not reset, must keep its
       old value after ERROR.
     - bench sweep, failing on the 1.0 RTL (``make eco-sweep-1v0-fails``) and passing on the
       patched RTL and both netlists
   * - R4
     - ``[frozen] except`` takes the names that the check prints. New gates never appear there,
       while removed start cells and added flops do.
     - medium
     - ``except`` lists the removed start cells and the added flops as a first run printed them.
       New cells are bounded by a ``cells_added`` goal.
     - the ECO configuration's frozen and goals checks
   * - R5
     - CI took 23.7 minutes under load, and a further bench build and a two-clock proof would
       add to it.
     - medium
     - CI's bench, mutants and coverage parts judge the ECO configuration instead of adding
       parts, and the proof's limit ends before the partition's flow does.
     - CI's measured time, with the machine's load
   * - R6
     - A read acknowledged just before a core reset could end with OKAY and cleared data, and a
       cleared request synchronizer could let the request be executed twice, if those registers
       were reset.
     - serious
     - None was reset in the RTL. The plan and the interface now say that the request
       synchronizer, the request copy, the read data, ``ack`` and ``err`` hold through a core
       reset.
     - the proof's read-data and executed-once properties
   * - R7
     - A low-half ``FIR_COEF`` or ``EQ_COEF`` write executed in the first reset cycle loads the
       staging register, which is never reset, and is answered with ERROR, so a later high
       write stores the wrong low half.
     - medium
     - The staging registers do not load while the core reset is asserted. The store's
       registered write enable, cleared by the reset, already kept a grant in that cycle from
       writing.
     - the proof's staging property; the sweep's ``FIR_COEF`` case
   * - R8
     - A ``CMD`` write with a trigger and a swap waits for the swap while the capture records. A
       core reset then gives ERROR after words were stored in the buffer.
     - medium
     - The capture stops and ``CAP_COUNT`` clears with the reset, and words at or above the count
       hold older contents. The interface has a row for this case.
     - interface row (no run stores words and then resets)
   * - R9
     - After ``hresetn`` withdraws a swap, the advice to repeat the access can undo an
       ``EQ_SWAP`` that already took effect.
     - medium
     - The interface says that an abandoned ``FIR_SWAP`` is dropped unless it already happened,
       and that software reads ``STATUS`` before it repeats a swap.
     - interface row (no run withdraws a swap)
   * - R10
     - ``HSTATUS.CORE_RESET`` is not sticky, and with hclk slower than about 125 MHz a core reset
       of 9 core cycles can pass unseen.
     - minor
     - The interface gives the hclk period bound and says that software reads a setting back to
       learn whether a reset met an OKAY access.
     - documents only
   * - R11
     - With one core edge per hclk period, a request withdrawn by ``hresetn`` was still in the
       core's synchronizer when the first access after ``hresetn`` put its address into the
       request registers. The core took the old request with the new address and later
       executed the new one as well.
     - serious
     - The request registers towards the core load only at a launch, which waits for the settle
       count. The address phase goes into a bus-side copy.
     - ``make proofs`` (register_port), whose first run on the patched RTL showed it

Release 1.2: the new base layout
--------------------------------

Release 1.2 lays out both levels again to remove most hold buffers and to add spare cells (plan,
Hold repair, Scan and Spare cells). The job's plan was checked against the requirements, the
release 1.0 records and the sign-off command's rules before the layout work, and these rows are
the cases that failed on it as first written, with the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 32 28

   * - #
     - failing case
     - fix
     - covered by
   * - P1
     - A sign-off goal missed after three attempts leaves the level OPEN, which ``--release``
       refuses, while the job lets a row stay open.
     - Sign-off goals are regression floors and the hold target. The hold cell counts are own
       figures, and a miss stands in signoff/pending with its best figure.
     - r31, release run; signoff/pending holds no row
   * - P2
     - Spare scan flops with a tied clock have no clock port, so the stitch stops, and the
       floorplan and scan checks fail on a flop with an SI pin in no chain. Tied spares show as
       constant outputs in sign-off's structure check.
     - Spares are found by name and left out of the stitch and both scan checks, whose bad inputs
       still fail. No sign-off check named them, so no ``allow`` entry was needed.
     - ``make checks-scan``, ``checks-scan-degu_chn`` and ``checks-bad`` in r31; CI's
       flow-check; sign-off structure in r30 and r31
   * - P3
     - Ordering chains only after the tree leaves the placed database without chains, which CI
       judges there, and a restitch after the tree falls outside that stage's content sum.
     - Chains are stitched after global placement by clock net along the tree builder's curve,
       and gathered by real leaf after the tree with their ends kept; scan shift is checked on
       the routed levels.
     - CI's flow-check (r30), ``make checks-scan`` and ``checks-scan-degu_chn`` (r31)
   * - P4
     - With LVT flops a same-leaf scan link keeps about +10 ps, so at a 20 ps margin every link
       keeps its buffer whatever the order, and the SRAM inputs (50 ps hold) need several buffers
       each.
     - The pre-route margin is 8 ps from the scan-link class, the SRAM inputs take the fewest
       cells that reach their hold, and the routed repair takes up the rest.
     - r29 (before) and r31 (after): no same-leaf link carries a buffer, SRAM inputs 1.4 cells
       each against 3.9
   * - P5
     - Power and cell targets taken from estimates have no basis.
     - r29 sums the hold buffers' sign-off power by instance (1.56 mW), sign-off goals keep power
       and area from rising, and the saving is reported against that sum.
     - r29 and r31 (140.3 uW of hold cells; sign-off power 2.37 mW lower)
   * - P6
     - The new figures move past the record check's 2% of runs/signoff.csv, so a clean
       ``make signoff`` fails ``record``.
     - Record on the release candidate and commit before the clean run.
     - r30 and r31 (``--record``), then the release run of r31

Release 1.3: a metal-only change on the spare cells
---------------------------------------------------

Release 1.3 adds ``HSTATUS.CORE_RESET_SEEN`` to release 1.2's routed top with spare cells and
wires alone (integration notes, Release 1.3). These rows are the cases that failed on the job's
plan as first written, with the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 32 28

   * - #
     - failing case
     - fix
     - covered by
   * - S1
     - Run inside the top's routed ECO stage, the edit starts from the routed database before
       release 1.2's own repair, so its routed hold cells and the raised inverter are gone, the
       slew miss returns, ``base_layers`` fails and the router moves nets on every layer.
     - The change is a stage of its own on the signed-off final database, which is also the
       ``[frozen]`` start, and routes only the changed nets with every other wire held.
     - ``frozen`` and ``goals`` of ``degu_chn-meco`` in r32 (29 nets rerouted, every other net
       identical) and in the release run r34
   * - S2
     - The bench checks ``HSTATUS`` = 0 after reset in every run and ERROR on a write to it, so
       every run fails on the patched RTL, and sign-off allows no thirteenth run.
     - The new cases go into the ahb run, and the bench patch changes the three old checks. Idle
       power runs the patched bench.
     - sign-off bench and gatesim of ``degu_chn-meco`` in r32 and r34, ``make
       meco-checks-power``, and ``meco-bench-1v2-fails`` in CI and in r34
   * - S3
     - The clock checks and the hand-off clock report drop every spare by name, so the two live
       hclk flops are never counted.
     - Only spare flops whose clock is still tied are left out, and the integration notes name
       the two as hclk sinks.
     - r32: the first hand-off clock report on the changed top failed with 141 hclk sinks
       reached and 139 timed; ``make meco-checks-clocks`` and the report after the fix, again
       in r34
   * - S4
     - A cell area goal of 1,157.6 um^2 lies below release 1.2's recorded 1,157.61, so a change
       that adds no cell fails ``goals``.
     - The goal is 1,157.61 um^2, the recorded figure.
     - ``goals`` of ``degu_chn-meco`` in r32 and r34
   * - S5
     - At hclk 250 MHz bit 0 reads 1 for three or four cycles of a 9-cycle reset, and a clear's
       data phase comes at least two cycles after the read that saw it, so a clear timed by a
       read of bit 0 misses the reset on correct RTL.
     - The case holds ``core_rst_n`` low through the clear's data phase, and a clear after bit 0
       has fallen must clear.
     - the ahb run at 250 MHz, sign-off bench of ``degu_chn-meco`` in r32 and r34
