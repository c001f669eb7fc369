r17: partition rebuilt with the new clock tree on the 2.7 um grid
==================================================================

The partition was rebuilt from synthesis in the main build at commit f061718 (pin table, scan
order and 2.7 um M5 grid of r14 and r15, clock tree of r16) with ``make flow-chn_part-abstract
FLOW_CORES=8``, then signed off with ``signoff run signoff/chn_part.toml -j 6 --record``. It ends
``SIGNOFF PASS chn_part: 28 passed``.

.. list-table:: Stage times, 8 threads
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis and netlist database
     - 76
   * - floorplan
     - 59
   * - placement
     - 274
   * - clock tree
     - 178
   * - global route
     - 200
   * - detailed route
     - 1,350
   * - final and GDS
     - 126
   * - timing views and abstract
     - 60

Clock tree
----------

The tree step sized 14 gates to x4 (five on the core clock, nine on the lane clock) and the nine
SRAM access gates to x2, took out 10 tree buffers of low fanout and 5 delay buffers, and put 60
BUFx12 after the SRAM gates (seven on each pin of the delay lines and the reorder buffer, four on
the equalizer coefficient store). Hold repair then added 6,392 buffers, against 6,317 in r13.

::

    Clock trim: took out 10 tree buffers of low fanout: clkbuf_regs_2_lane_clk clkbuf_regs_1_core_clk ...
    Clock trim: delaybuf_16_core_clk, chain of 10 feeding 313 sinks 52.0 ps after the core_clk mean; one buffer out
    Clock trim: u_fft.u_stage1.u_delay.u_macro/wclk 118.8 ps before its clock's register mean, 7 buffers, then 19.0 ps
    Clock trim: 60 buffers after SRAM clock gates

.. list-table:: core_clk arrival in the partition at SS with 5% OCV, from the clock pin's driver model (ps)
   :header-rows: 1

   * - database
     - registers
     - SRAM clock pins
   * - r10, tree step, placement estimate
     - 426 to 494
     - n/a
   * - r17, tree step, placement estimate
     - 360 to 424
     - 391 to 404
   * - r17, routed, extracted
     - 336 to 383
     - 365 to 380

These arrivals count from the input of the BUFx2 that the constraints put on the clock pin
(about 64 ps at SS). From the pin itself the routed registers lie between 279 and 328 ps. The
partition's slow timing view gives a clock tree path of 312.0 ps (rise) and 354.2 ps (fall).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - item
     - r10
     - r17
   * - setup, func SS
     - +18.2 ps
     - +29.9 ps
   * - hold, func and shift FF
     - +9.8 ps
     - +0.7 ps
   * - clock skew (sign-off's)
     - n/a
     - 39.8 ps
   * - port registers around their mean, SS
     - 25.8 ps
     - 24.3 ps
   * - worst slew, all corners
     - 0.252 ns
     - 0.259 ns (FF)
   * - clock slew, TT
     - n/a
     - 20.2 ps
   * - IR drop
     - 0.75%
     - 0.53% (3.73 mV at the FFT delay SRAM)
   * - DRC
     - 0 in 36 windows
     - 0 in 36 of 136 windows, M4.W.3 not met
   * - power, workload
     - 21.3 mW
     - 21.2 mW

The fast-corner slew miss of r15 did not recur: every pin meets 0.32 ns at all three corners.

Hold at the fast corner
-----------------------

The worst hold path runs from ``u_fir.history[46]`` into ``wdata_in[22]`` of the second FIR delay
line, at +0.7 ps in func and shift. The SRAM delay buffers put the SRAM clock pins between 201.9
and 212.6 ps at FF, just after the register mean of 200.9 ps, and the SRAM's 50 ps hold time
applies on top. The flow repaired hold with a 20 ps margin on estimated parasitics after the
tree and at global route. Routed, 19.3 ps of it was gone, and the flow's own extraction reads
-2.1 ps on the same path. The result passes, but with no margin, so a rebuild or an ECO can turn
it into a miss. The fix belongs in the routed-database ECO stage (hold repair on extracted
parasitics at the SRAM inputs).

Not run here: the partition's DRC on the other 100 windows (the top's run sees every copy), and
the flat checks, which need the top.
