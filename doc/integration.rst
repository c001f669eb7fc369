Integration notes
=================

Degu-CHN takes four 64b/66b lanes from the chip's PHYs and a core clock from the chip PLL, and
gives back one AXI4-Stream of channel samples. The chip places it as one hard block,
``degu_chn``, which holds the four channel partitions. Ports and registers are specified in the
interface document and the timing budgets in the plan.

Hand-off views
--------------

``make`` builds both levels to GDS and writes the views of each into build/handoff/LEVEL/, for
LEVEL = ``degu_chn`` (the block the chip places) and ``chn_part`` (the partition inside it).

.. list-table:: Views of each level
   :header-rows: 1
   :widths: 36 64

   * - file
     - contents
   * - ``LEVEL.gds``
     - layout; the top's contains the four partition copies
   * - ``LEVEL.lef``
     - abstract: outline, pins and blockages
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - timing model at each corner, written in a session of its own from the functional
       constraints without a driving cell; every input pin has a 320 ps slew limit, which the
       cells behind it carry, so that the level above buffers the wires into it
   * - ``LEVEL.v``
     - final netlist
   * - ``LEVEL.rc_nominal.spef``
     - parasitics of the final stage's one extraction, with the kit's single OpenRCX rule set
       (nominal RC); the same file serves every timing corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of each mode as sign-off reads them, with the project's files they source
       written in; their port budgets call the sign-off command's mean arrival procedures
   * - ``LEVEL_slow.budgets.sdc`` and the fast and typical ones
     - the same port budgets as numbers against ideal clocks, each clock's latency being its mean
       arrival at the level's registers at that corner
   * - ``LEVEL.clocks.txt``
     - clock tree report at SS and FF: insertion, skew, stages, buffers, gates, root gates and
       the worst clock slew of every clock
   * - ``LEVEL.pins.txt``
     - placed pins with edge, layer and centre

Release 1.2
-----------

Release 1.2 lays out both levels again from the RTL of release 1.1, with the same outlines, pins,
pin order and pin positions, so nothing changes at the pins or in the chip floorplan. The new
layout carries far fewer hold buffers, a scan order that follows the clock leaves and spare cells
for metal-only changes (Spare cells below). ``make`` writes the views of both levels into
build/handoff/LEVEL/ as in the table above, and they replace every earlier view, those of the
1.1 ECO included. The hand-off pin tables equal those of release 1.0 (run r31). Each Liberty
view is written in an OpenROAD session of its own with only its corner's libraries loaded, so the
fast view carries the fast corner's clock to output and does not hide hold at the chip, and
every view leaves the port's driving cell out of its arcs (``flow/scripts/abstract.tcl``).

Software sees the register port of release 1.1. A core-side access that ends with ERROR has had
no effect, so it can be repeated as it is. One that ends with OKAY has taken effect unless a core
reset met it, and reading a setting back shows whether one did. A high ``EQ_COEF`` write that
meets a core reset may or may not store its word, whatever the response, so software writes the
equalizer coefficients again after every core reset. The first core-side access after
``hresetn`` still waits for the settle count.

Release 1.3
-----------

Release 1.3 changes the top of release 1.2 in metal alone and leaves both partitions, the pins,
the outline and every base layer as they are. It adds ``HSTATUS`` bit 1 (``CORE_RESET_SEEN``), a
sticky record of a core reset in the hclk domain, and a word write to ``HSTATUS`` now ends with a
zero-wait OKAY instead of ERROR (interface, Register map). Software that clears the bit before a
sequence of writes and reads it after them learns whether a core reset may have undone any of
them, without reading every setting back. ``make`` writes the changed top's views into
build/handoff/degu_chn_meco/, beside release 1.2's, with the same file names as the table above.
The chip takes them in place of release 1.2's ``degu_chn`` views. The partition views do not
change.

The change uses 16 of the top's 105 spare cells, all from two clusters on the east column. The
two flops and eleven gates of cluster 06 and three gates of cluster 04 are wired into the register
port. Every other spare stays as placed, tied and open: 89 at the top and 465 in each partition
copy.

.. list-table:: Spare cells used by release 1.3
   :header-rows: 1
   :widths: 30 70

   * - cell
     - use
   * - ``spare_06_flop0``
     - the registered strobe of a word write to ``HSTATUS``, clocked by hclk
   * - ``spare_06_flop1``
     - ``CORE_RESET_SEEN``, clocked by hclk
   * - ``spare_06_nand0``, ``_nor0``, ``_nand1``, ``_nor1``
     - the write strobe's next state
   * - ``spare_06_xor0``
     - takes that write out of the port's error term
   * - ``spare_06_inv0``, ``_aoi0``, ``spare_04_nor0``, ``spare_04_nand0``, ``spare_04_buf0``
     - the flag's next state
   * - ``spare_06_buf0``, ``_buf1``
     - carry ``hresetn`` and the synchronized core reset to cluster 04, 93 um south
   * - ``spare_06_oai0``, ``_mux0``
     - the flag into bit 1 of the read data

The two flops are hclk sinks on the leaf ``clknet_2_0__leaf_hclk_regs``, and the hand-off clock
report counts them: hclk reaches 141 sinks with 154.5 to 166.1 ps of insertion and 11.6 ps of
skew at SS (139 sinks, 154.2 to 165.8 ps and 11.6 ps in release 1.2, run r32). They join no scan chain, so the 19 chains and their flops are those of
release 1.2. The flag's next-state gates are therefore observed in scan test only through the
flag's effect on the read data and the response registers, and the stuck-at faults that reach
only the two flops' D pins (the inputs of ``spare_06_inv0``, ``spare_06_aoi0``, ``spare_04_nor0``,
``spare_04_nand0``, ``spare_04_buf0`` and of the strobe's NOR2) are not covered by the scan
patterns.

.. list-table:: Masks of release 1.3
   :header-rows: 1
   :widths: 30 70

   * - layers
     - change
   * - M1, V1, M2, V2, M3, V3, M4, V4, M5
     - new wires of the 29 changed nets
   * - base layers, V0, V5 to V9, M6 to M9
     - none

Release 1.4
-----------

Release 1.4 changes the partition of release 1.2 in metal alone, so that a lane that is late
records its marker when it reaches the buffer head (Setting ALIGN_RELEASE below). After an attempt
that ends with ``ALIGN_LATE`` set, the late lane's ``ALIGN_ARRIVALn`` reads bit 31 set and the
count at which its marker reached the head, which lies above R. In releases 1.0 to 1.3 that
register keeps bit 31 at 0 and the count of an earlier attempt, so those releases give no
reading of a late lane. The top is release 1.3's, with the changed partition in its four places.
``make`` writes the changed partition's views into build/handoff/chn_part_meco/ and the top's into
build/handoff/degu_chn_meco/, with the file names of the table above. The chip takes the top's in
place of release 1.3's. The pins, outlines and base layers of both levels are those of release
1.2.

The change moves one input of the read side's arrival gate (``_45509_``) from the output of
``release_seen`` to that of ``aligned``, and reroutes the two nets. It uses no spare cell, so the
465 spares of each partition copy stay as placed, tied and open. The scan chains and their flops
are those of release 1.2.

.. list-table:: Masks of release 1.4, in the partition
   :header-rows: 1
   :widths: 30 70

   * - layers
     - change
   * - M1, V1, M2, V2, M3, V3, M4
     - new wires of the two changed nets
   * - base layers, V0, V5, M6
     - none

Placing the block
-----------------

The chip instantiates ``degu_chn`` once, by its LEF, its Liberty views and its GDS. The chip does
not see the partitions. Inside the block they are four copies of ``chn_part`` (``u_part0`` to
``u_part3``), all in R0 so that their pins are identical, in one column along the west side with
``u_part0`` southmost. Their origins are (9.984, 4.992), (9.984, 89.856), (9.984, 174.72) and
(9.984, 259.776) um in the 217.542 x 337.6 um block, on the 0.192 um grid that the floorplan
script keeps. The top times them by the partition's own Liberty views.

A flat analysis of the chip reads ``degu_chn.v`` and ``chn_part.v`` and annotates the top with
``degu_chn.rc_nominal.spef`` and each copy with ``chn_part.rc_nominal.spef`` under its instance path
(``read_spef -path u_partN``), as the project's flat checks do. Each copy then takes the
partition's derates and exceptions again under its own names.

The partition's views assume the budgets of ``chn_part_CORNER.budgets.sdc``. Every core-side port
gets 40% of the core period (355.6 ps) and every lane-side port 40% of the lane period
(1,422.2 ps), counted from the partition's mean arrival of that clock, which leaves the top the other
60% for its register beside the pin. The partition routed at commit f061718 gives these means.

.. list-table:: Mean clock arrival at the partition's registers, commit f061718
   :header-rows: 1
   :widths: 28 24 24 24

   * - clock
     - slow
     - fast
     - typical
   * - ``core_clk``
     - 342.8 ps
     - 193.5 ps
     - 247.1 ps
   * - ``lane_clk``
     - 153.9 ps
     - 87.7 ps
     - 111.4 ps

These are ``make handoff-constraints-chn_part`` figures, recorded in
runs/handoff_clock_report_chn_part_f061718.txt.

Clocks
------

* ``core_clk`` is 1.125 GHz from the chip PLL and enters at the east edge at mid height.
* ``lane0_clk`` to ``lane3_clk`` are the PHYs' recovered word clocks and enter at the west edge,
  each beside its partition. Each must be exactly one quarter of the core frequency, which holds
  when the far-end transmitters are locked to the core PLL's reference. The phase may be anything
  and may wander, but after alignment each lane tolerates only about two core cycles (1.8 ns) of
  wander in the worst case (plan, First pop and drift). Any frequency offset empties or fills an
  elastic buffer within milliseconds and ends as a lane error.
* ``hclk`` is 500 MHz, asynchronous to everything else, and enters at the north edge.
* Every clock must run while its reset is asserted, because each reset also asserts on a clock
  edge.
* ``core_clk`` must run whenever ``hclk`` runs, because the register port counts on a core edge
  in every hclk period (plan, Register handshake).

The chip's tree ends at the block's clock pins, and the block's own trees start there. Insertion
is the late arrival of each sink's active edge at SS with the constraints' 5% derates, and skew is
the spread of that arrival over the sinks named.

.. list-table:: Clock insertion and skew at SS
   :header-rows: 1
   :widths: 16 30 34 20

   * - clock
     - insertion
     - skew
     - measured
   * - ``core_clk``
     - 467.8 to 542.9 ps, mean 508.9 ps; the top's own registers 474.2 to 542.9 ps
     - 47.0 to 47.1 ps within a partition, 61.3 ps across the partitions, 68.7 ps over the top's
       own registers, 75.1 ps over all core sinks
     - ``make handoff``, commit f061718
   * - ``laneN_clk``
     - 182.3 to 220.0 ps
     - at most 37.4 ps
     - same
   * - ``hclk``
     - 154.5 to 163.6 ps, mean 159.9 ps
     - 9.1 ps
     - same
   * - ``core_clk`` in ``chn_part`` alone
     - 335.6 to 382.5 ps, mean 369.4 ps
     - 46.9 ps
     - ``make handoff-clocks-chn_part``, commit f061718
   * - ``lane_clk`` in ``chn_part`` alone
     - 139.0 to 175.4 ps, mean 166.7 ps
     - 36.4 ps
     - same
   * - ``core_clk``, release 1.0
     - 467.1 to 536.1 ps, mean 507.6 ps (273.5 to 327.8 ps at FF); the top's own registers 473.0
       to 536.1 ps
     - 47.0 to 47.1 ps within a partition, 60.5 ps across the partitions, 63.0 ps over the top's
       own registers, 69.0 ps over all core sinks
     - ``degu_chn.clocks.txt`` of the release build, run r25 (the same in r21 and r24)
   * - ``laneN_clk`` and ``hclk``, release 1.0
     - lanes 182.3 to 220.0 ps, hclk 154.4 to 163.6 ps
     - lanes at most 37.4 ps, hclk 9.2 ps
     - same

The release's tables are recorded in runs/handoff_clock_report_degu_chn_ceda9ea.txt and
runs/handoff_clock_report_chn_part_ceda9ea.txt, and those of commit f061718, with the report's bad
input failing, in runs/handoff_clock_report_degu_chn_f061718.txt and
runs/handoff_clock_report_chn_part_f061718.txt. The plan's limits are 595 ps of insertion for the
core and lane trees and 350 ps for hclk, with 80 ps of skew within a tree and 100 ps across the
partitions (plan, Clock trees and port timing). Of the core insertion, the top's trunk takes 172.8
to 190.0 ps to the partitions' first tree pins.

Port timing
-----------

Every budget but the lanes' counts from the mean arrival of its clock at the block's own
registers, which ``degu_chn_CORNER.budgets.sdc`` states as that clock's latency. The budgets hold
when the chip clocks its registers on those paths at that latency, so the chip's tree must hold
them within 5% of the period of it (44 ps on ``core_clk``, 100 ps on ``hclk``), the window that
sign-off holds the block's own port registers to. Any further offset comes out of the chip's share
of the period. The lane data are timed against the lane clock at the pin, because the PHY
launches them with that clock.

.. list-table:: Mean clock arrival at the top's own registers, commit f061718
   :header-rows: 1
   :widths: 28 24 24 24

   * - clock
     - slow
     - fast
     - typical
   * - ``core_clk``
     - 478.5 ps
     - 282.0 ps
     - 352.8 ps
   * - ``lane0_clk`` to ``lane2_clk``
     - 182.5 to 184.3 ps
     - 108.1 to 109.0 ps
     - 135.0 to 136.2 ps
   * - ``lane3_clk``
     - 204.1 ps
     - 121.3 ps
     - 151.3 ps
   * - ``hclk``
     - 148.5 ps
     - 84.9 ps
     - 107.6 ps

.. list-table:: Port budgets in functional mode
   :header-rows: 1
   :widths: 34 14 14 38

   * - ports
     - clock
     - budget
     - counted from
   * - ``laneN_rx_data``, ``laneN_rx_sync`` (in)
     - ``laneN_clk``
     - 1,600 ps, minimum and maximum
     - the clock at its pin
   * - ``align_strobe`` (in)
     - ``core_clk``
     - 450 ps
     - the mean arrival
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tvalid``, ``m_axis_tlast`` (out)
     - ``core_clk``
     - 400 ps
     - the mean arrival
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hwdata``,
       ``hready``, ``hresetn`` (in)
     - ``hclk``
     - 1,000 ps
     - the mean arrival
   * - ``hrdata``, ``hreadyout``, ``hresp`` (out)
     - ``hclk``
     - 1,000 ps
     - the mean arrival
   * - ``scan_in[4p]``, ``scan_out[4p]``
     - lane p's clock
     - 1,422.2 ps
     - the mean arrival
   * - the other ``scan_in`` and ``scan_out`` up to 17
     - ``core_clk``
     - 355.6 ps
     - the mean arrival
   * - ``scan_in[18]``, ``scan_out[18]``
     - ``hclk``
     - 800 ps
     - the mean arrival

Each minimum is 0 except at the lanes. The data of a lane change 1.6 ns after the clock edge at the
pin, no earlier and no later. The raw resets ``core_rst_n`` and ``laneN_rst_n`` carry no budget,
only an 800 ps bound without the clock insertion and no hold check, because they assert
asynchronously. ``test_mode`` and ``scan_en`` are static in each mode. In scan shift every clock
runs at 100 MHz, every budget counts from the mean arrival, and the scan ports get 4 ns.
``align_strobe`` is a pulse of at least one core cycle. The stream has no TREADY, and the sink must
accept one beat in every cycle of a window.

The pins are on the edges given in the plan (Floorplan), lanes in PHY order with lane 0 southmost,
and ``degu_chn.pins.txt`` gives each placed pin.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, with its supply pins on M9 (1.6 um straps at a
21.6 um pitch on M8 and M9), fed from the chip's bump array. Inside, M7 straps join the
partitions' M6 supply pins. Static IR drop inside the block may reach 3% of the supply on each
rail, shared as 2% for the top's grid and 1% inside a partition (plan, Layers and power). It counts
from the block's M9 pins, so the chip's own drop to those pins comes on top.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 30 20 20 30

   * - grid
     - limit
     - measured
     - run
   * - top, to the partition pins and the top's cells
     - 2%
     - 0.89%
     - sign-off of ``degu_chn``, r11
   * - partition, with 0.216 um M5 straps at 5.4 um
     - 1%
     - 0.75%
     - sign-off of ``chn_part``, r10
   * - both levels, release build with 0.12 um M5 straps at 2.7 um
     - 2% and 1%
     - **not yet measured**
     - sign-off of the release build

Estimates
---------

The SRAMs come with typical views only, so every figure that passes through them is an
estimate: the timing of every SRAM path (taken with 10% derates instead of 5%), the IR drop, in
which each two-port SRAM counts 1.8 mW and each single-port SRAM 1.2 mW on top of its Liberty, and
the power figures.

Reset ordering
--------------

The resets may be asserted and released in any order, and any one of them may be pulsed alone
at any time (plan, Resets). Hold each reset low for at least four cycles of every clock it
reaches. For ``core_rst_n`` and ``laneN_rst_n`` that is four lane cycles (14.2 ns), because both
reach the lane side, and for ``hresetn`` four hclk cycles (8 ns).

A convenient order at power-up is ``hresetn`` first, so that software can read ``HSTATUS``, then
``core_rst_n`` and the lane resets together. Software waits until ``HSTATUS.CORE_RESET`` reads 0
before it touches a core-side register. After every core reset it runs the bring-up below again
from the swaps, because both active banks return to bank 0 while the coefficient SRAMs keep
their contents, and it loads the equalizer coefficients again first (Release 1.1 above). After a lane reset alone it waits for ``STATUS.LINK_UP`` and arms again.

Bring-up
--------

#. Read ``ID`` (0x4445_4755) and wait for ``HSTATUS.CORE_RESET`` = 0.
#. Load the prototype coefficients. For each branch b, write ``FIR_COEF`` b low, then high. After
   reset the loading bank is bank 1. Write ``CMD.FIR_SWAP`` and check ``STATUS.FIR_BANK``.
#. Load the equalizer coefficients. For each partition p and channel k, write ``EQ_COEF`` p k low,
   then high. Write ``CMD.EQ_SWAP`` and check ``STATUS.EQ_BANK``.
#. Write ``ALIGN_RELEASE`` (next section).
#. Wait until ``STATUS.LINK_UP`` is 0xF.
#. Write ``CMD.ARM`` and wait until ``STATUS.ARMED`` is 1.
#. Let the chip raise ``align_strobe``. Each far end sends one marker after it, preceded by at
   least one data block, because the descrambler synchronizes on a data block.
#. Wait until ``STATUS.ALIGNED`` is 1, or ``STATUS.ALIGN_LATE`` is not 0, which means a failed
   attempt. In that case read ``ALIGN_ARRIVALn`` and go back to the arm.
#. If captures should start with the window, set ``CAP_CFG`` with ``CAP0_AUTO`` or ``CAP1_AUTO``.
#. Write ``CTRL.WINDOW`` = 1. The window opens at the next frame boundary. The first ``TAPS - 1``
   frames flush the FIR, and the first kept frame follows them.
#. To stop, write ``CTRL.WINDOW`` = 0. The stream ends with ``tlast`` on the last frame that
   entered before the closing boundary, and ``STATUS.DP_RUN`` is 0 from that boundary on.

New coefficients can be loaded at any time into the loading bank and swapped in. A swap command
completes when the new set is in use, so the next load can follow at once. Captures can be
triggered and read back with the window closed.

If ``STATUS.LANE_FAULT`` is set or ``STATUS.ALIGNED`` falls while running, the stream has stopped
at once. Software waits for ``STATUS.LINK_UP``, arms and lets the chip strobe again. The latency
after the new alignment is the same as before.

Setting ALIGN_RELEASE
---------------------

Every partition releases when its count copy reaches R = ``ALIGN_RELEASE``. Partition n is aligned
when its marker has been seen by then. For a marker that came after the strobe, that is when its
reading A_n (``ALIGN_ARRIVALn``) is at most R. The plan (Release budget) shows that the release
stays within eight core cycles of the last marker when R lies at most five counts above the latest
lane's reading, and that the readings of one lane spread over at most six consecutive counts with
its phase.

Readings can be taken with any R. A lane that is late still records its marker when it arrives,
and an early lane records its marker before its buffer fills. So the procedure is this.

#. Arm and strobe at least 16 times, and read ``ALIGN_ARRIVAL0`` to ``ALIGN_ARRIVAL3`` after each
   attempt. Use only readings with bit 31 set. Between attempts, let the lane phases move, for
   example by re-locking the PHYs, so that every lane shows its whole phase range.
#. For every lane take its lowest reading L_n and its highest reading H_n.
#. Set R = max(L_n) + 5.
#. Check that H_n <= R for every lane. A higher reading means that a lane arrived later than its
   phase range allows, and that lane would be late.
#. Check that R - L_n <= 22 for every lane. The earliest lane then keeps at least two cycles of
   margin against overflow (plan, First pop and drift). A larger difference means more than
   four lane words of skew.

For example, sixteen attempts give lane 0 readings 84 to 88, lane 1 90 to 94, lane 2 100 to 105
and lane 3 95 to 99. Then R = 100 + 5 = 105. Every highest reading is at most 105, and R - L_n is
21, 15, 5 and 10.

If the latest lane's readings cover fewer than five values, its phase range has not been seen
completely. R = L + 5 still aligns at every phase, but it may lie later than needed by the part
of the range not seen, and the earliest lane loses the same amount of margin. The check of
R - L_n catches the case where that matters.

With R fixed, the time from the strobe to every output beat is the same on every reset and at every
arrival phase (plan, Sample schedule and fixed latency). A marker that arrived before the strobe
records the count at that time, normally 1023 (interface, Register map). Such a lane either
overflows before the release or aligns to a marker of an earlier reference, and then its samples no
longer line up with the other lanes. A far end that sends a marker after every reference also makes
a running lane fail on the next marker. With a periodic reference the chip must therefore make the
far ends send their markers only after the strobe that follows an arm. The latest marker must also
be seen before the count reaches 1017, about 0.9 us after the strobe, for R to stay within 1022.

Scan
----

Every flop except the first two flops of each reset synchronizer and the spare flops is a scan
flop. In scan shift every clock runs at 100 MHz with ``test_mode`` and ``scan_en`` at 1, every
clock gate is transparent and every reset synchronizer is bypassed. Chains never mix clock
domains. The block has 19 chains with 22,021 flops, and chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``.

.. list-table:: Scan chains of the placed top (r14)
   :header-rows: 1
   :widths: 14 56 14 16

   * - chain
     - path
     - clock
     - flops
   * - 4p
     - partition p's ``scan_in[0]``, its lane chain (535 flops), its ``scan_out[0]``, then lane p's
       port registers in the west strip (66 flops)
     - lane p's clock
     - 601
   * - 4p + 1
     - partition p's ``scan_in[1]`` to ``scan_out[1]``
     - ``core_clk``
     - 1,521
   * - 4p + 2, 4p + 3
     - partition p's other two core chains
     - ``core_clk``
     - 1,522 each
   * - 16, 17
     - the top's core chains
     - ``core_clk``
     - 616 each
   * - 18
     - the top's hclk chain
     - ``hclk``
     - 125

The lane port registers trail each partition's lane chain, so that the partition's scan inputs
stay wired as in RTL and layout rewires only the top's ``scan_out[4p]``. The SRAM contents are not
kept through a scan shift.

Spare cells
-----------

Each level holds clusters of spare cells for metal-only fixes, about 1% of its standard-cell area.
A cluster has two each of inverters, buffers, NAND2, NOR2 and non-scan flops, one AOI21, OAI21,
XOR2 and AO22 (the 2:1 mux), and a TIELO cell that holds every input of the cluster low, the flops'
clock and data included. Every output is open. The spares are fixed in place, belong to no scan
chain and no clock tree, and are named ``spare_NN_KIND``, so a flat netlist shows the partitions'
as ``u_partN/spare_NN_KIND``.

.. list-table:: Spare cells in the block
   :header-rows: 1
   :widths: 30 20 20 30

   * - where
     - clusters
     - cells
     - area
   * - each partition copy
     - 31
     - 465
     - 54.2 um^2
   * - top
     - 7
     - 105
     - 12.2 um^2
   * - block
     - 131
     - 1,965
     - 229.2 um^2

OpenSTA's ``check_setup`` lists the spare flops' tied clock pins as unclocked register pins, so a
chip-level check built on it should leave out the pins that match ``*spare_*/CLK``, except
``spare_06_flop0/CLK`` and ``spare_06_flop1/CLK`` of the top from release 1.3 on, which are clocked.
