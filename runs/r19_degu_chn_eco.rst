r19: first ECO on the routed top, shorts at sign-off
====================================================

The routed-database ECO stage (``make flow-degu_chn-eco``, driver ``flow/scripts/eco.tcl``) ran on
the routed top of r18 with an ECO script that moved every register clock pin more than 60 um from
its leaf onto the nearest leaf of the same tree. The final stage and the views followed, then
``signoff run signoff/degu_chn.toml -j 4 --out build/signoff/degu_chn_r19``.

The ECO
-------

::

    ECO: u_core_regs.cmd_wdata\[4\]$_DFFE_PP_/CLK from clknet_leaf_17_core_clk_regs (112.1 um) to clknet_leaf_16_core_clk_regs (3.8 um)
    ECO: u_core_regs.rdata\[25\]$_DFFE_PP_/CLK from clknet_leaf_18_core_clk_regs (77.5 um) to clknet_leaf_19_core_clk_regs (1.4 um)
    ECO: routing 4 nets, 10467 held in 2 s
    ECO: detailed route 1457 s
    ECO: 4 nets changed, 10518 identical, none other, compared in 5 s

The stage's own comparison holds: the four leaf nets whose pins changed are the only nets whose
routing changed, and every other net's wire is identical, opcode for opcode
(``build/degu_chn/eco/eco_nets.txt``). The router ended with no violation. The stage took 1,494 s,
most of it in a detailed route that works over the whole die.

Sign-off
--------

The clock pin slew that r18 missed is mended (sign-off now fails the pending row for it, which
matches nothing). But the rerouted clock nets cross the wires of their neighbours:

::

    FAIL  lvs          6 of 7 items passed
            fail shorts: 4 shorts: _0060_ to _2816_ to _2855_ to _3494_, _0596_ to _2996_ to clknet_leaf_16_core_clk_regs to fir_wdata[44], ...
    FAIL  routing      4 of 16 items passed
            fail shorts: 27 shorts: _2996_ to clknet_leaf_16_core_clk_regs on M2 at 179.955 320.265 um, ...

Cause
-----

To keep the router off the untouched nets, the stage detaches every untouched net's wire and puts
a FIXED stand-in of the same shapes in its place while the router runs. The router leaves those
nets alone, as intended, but it does not take the stand-in patches as obstacles either, so it
routed the four leaf nets straight through them. The router's own count of violations cannot see
this, and the stage's comparison checks only that the untouched wires came back unchanged.

Fix
---

The far clock pins are now moved before global routing, in a hook of the top's global route stage
(``flow/scripts/clock_reach.tcl``, ``PRE_GLOBAL_ROUTE_TCL``), so that the flow routes them like
every other net and no ECO is needed for them. The top's ECO script is left without edits, so
the stage passes the routed database through. The stand-in mechanism of the ECO stage stays as it
is until it is reworked: a later ECO must show a clean routing and lvs check, not only the stage's
own comparison.

.. list-table::
   :header-rows: 1

   * - item
     - r18
     - r19
   * - clock pin slew at TT, worst
     - 92.0 ps (one pin)
     - within 60 ps
   * - routing shorts
     - 0
     - 27
   * - lvs
     - pass
     - 4 shorts
