r16: partition clock tree trials
================================

The core clock missed its insertion limit at every sink group in r11 (596.0 to 606.9 ps into the
partitions, 614.7 ps to the top's registers, against 595 ps at SS with 5% OCV), so we rebuilt the
partition's tree a number of ways on one placed database and read each result in the same way. Each
trial ran the flow's tree step (``cts_pre.tcl``, ``clock_tree_synthesis``, ``post_cts.tcl``) on the
placed partition with the 2.7 um M5 grid, then timed the clock sinks at SS with the constraints'
derates and placement parasitics (clock wires estimated on M5). Insertion is counted from the
partition's ``core_clk`` pin. These are estimates, so only differences between trials count here.
The trial databases and the harness scripts were kept outside the repository and are gone, and
only the figures below survive.

Structure before
----------------

The built tree of r10 and r11 had three buffer stages between the partition's pin and its
datapath root gate (the stock macro clustering of four gates within 75 um put 13 gates under
three levels), the root gate in its x1 size (42 to 54 ps, output slew 51 to 110 ps), a splitter
ahead of five H-tree levels for the 4,078 datapath registers in 325 clusters, and chains of 9 to
10 delay buffers that balanced the free branch against the gated one.

Trials
------

.. list-table:: core_clk insertion in the partition, SS, placement estimate
   :header-rows: 1
   :widths: 8 52 20 20

   * - trial
     - change
     - registers (ps)
     - outcome
   * - e0
     - r10's tree settings, rebuilt (reproduces r10's 426 to 494 ps)
     - 439 to 494
     - baseline
   * - e1
     - larger buffer distance
     - up to 520
     - worse
   * - e2
     - BUFx16f in the buffer list
     - up to 510
     - worse
   * - e3
     - clock gates that head a tree sized to x4 before the tree is built
     - up to 470
     - kept
   * - e4
     - sink cluster size 30 and 50
     - no change
     - dropped
   * - e5
     - wire unit 10
     - up to 749
     - worse
   * - e6
     - e3 with macro clustering of 12 gates within 200 um (two clusters for 13 gates)
     - 420 to 454, SRAMs at 337
     - kept, SRAM skew 117 ps
   * - e7, e8
     - tap buffers placed by hand ahead of the tree
     - no gain
     - dropped
   * - e11
     - e6 with tree buffers of fanout two taken out after the tree
     - 303 to 438
     - kept
   * - e13
     - e11 with buffers after each SRAM clock gate until its pin is within 40 ps of the
       register mean
     - 347 to 424, skew 76.9 ps
     - kept, window narrowed to 25 ps
   * - e16
     - e13 with the SRAM delay batched in three rounds (first, fill, settle), window 25 ps
     - not finished
     - stopped by a machine restart, then run as the flow's own tree step in r17

Macro clustering of 16 gates stopped the tree builder with an assertion in sink clustering, and a
macro cluster size of 1 at the top stopped it too. A wider macro clustering diameter at the top
(30 um) changed nothing. A BUFx24 on the partition's clock pin slowed the pin itself and was
dropped.

Outcome
-------

The flow's tree step now sizes root gates to x4 (``cts_pre.tcl``), clusters the gates in two
groups (``CTS_ARGS`` of the partition), collapses low-fanout tree levels and brings the SRAM clock
pins up to the registers (``clock_trim.tcl``). At the top only the SRAM clock delay runs, because
the partitions' insertion comes from their timing views. From r11's flat figures less the
partition's gain (about 70 ps), the flat insertion was expected near 537 ps. The measured result
of the first build with these settings is in r17.
