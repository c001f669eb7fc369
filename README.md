# Degu-CHN

Degu-CHN is the readout receiver for four feedlines of a superconducting qubit array, built in
ASAP7 for a 1.125 GHz core clock. Each feedline arrives as one 64b/66b lane on its own recovered
clock. A channel partition per lane (`chn_part`, hardened once and placed four times) deskews the
lane, splits its 562.5 MS/s complex stream into 64 channels with a critically sampled polyphase
filter bank and a pipelined FFT, and subtracts each channel's leakage from its two neighbours. The
top (`degu_chn`) holds the AHB-Lite register port, the prototype coefficient store, the lane
alignment controller, the AXI4-Stream output merge and two capture buffers.

![degu_chn routed: four partitions in a column on the west side, the top's logic and three SRAMs in the east column](runs/degu_chn_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The partition `chn_part` passes its whole sign-off run
(`SIGNOFF PASS chn_part: 27 passed`, [runs/r10_chn_part_closed.rst](runs/r10_chn_part_closed.rst)),
though the top's run found a DRC rule broken inside it that its own sampled run did not meet (see
below). The top `degu_chn`, rebuilt on that partition, ends `SIGNOFF FAIL: 25 passed; failed: drc,
clocks; open: equiv, rtl` ([runs/r11_degu_chn_closed.rst](runs/r11_degu_chn_closed.rst)): setup,
hold, slew, IR drop, power, bench, gate-level simulation, mutants, coverage, crossings, LVS and the
levels check pass, and the misses stand in [signoff/pending](signoff/pending) with their figures:

- drc: M4.W.3 at the vias between the partition's 0.216 um M5 straps and its SRAMs' M4 supply pins
  (528 markers in the sampled windows, all inside the partitions). The fix, 0.12 um straps at
  half the pitch (2.7 um), whose vias are those of r08, is commit 5e6dbd2; it has reached global
  route in a trial (r13) and is taken back out of the build until it is routed and signed off, so
  the build stays the one of r10 and r11.
- clocks: one clock pin of the top at 64.4 ps of slew at TT against 60 ps, a register 63 um from
  its leaf buffer.
- equiv and rtl: four partition scan inputs at the top that the command cannot list as rewired by
  scan (a 'tool:' row; the top's scan shift simulation stands in). The lane port registers now
  trail each partition's lane chain, so scan rewires top ports alone and every partition input is
  wired as in RTL. The rows stay until a routed top is signed off with this order.

The project's own flat clock check and flat timing still miss their targets (the table). The
flat timing miss is at a scan port 290 um from its partition. The scan ports now stand beside
their partitions, which lifts the worst func setup slack at a scan port in the placed top from
-24.8 ps to +132.3 ps at SS; the flat figure awaits a routed top.
`make signoff` has run once from a clean checkout of commit bb214f2, before these fixes, and built
and checked both levels in 4.2 hours ([runs/r12_clean_make_signoff.rst](runs/r12_clean_make_signoff.rst)).

The RTL is frozen at commit 034ec1d (see RTL freeze below).

| target | specification | measured | run |
|---|---|---|---|
| channel samples per 1000 core cycles | 2000 | 2000 | signoff bench, run workload |
| strobe to first output, every reset and arrival phase | identical | 751 cycles at ALIGN_RELEASE = 64, identical in every run | same, runs deskew, reset_open, reset_closed, lane_errors |
| bench on the synthesized and final netlists | pass | pass at both levels (24 items at the top) | signoff gatesim, r10 and r11 |
| mutants caught (all modules / control) | 85% / 70% | top 29 of 30 / 20 of 20; partition 28 of 30 / 20 of 20; the three survivors proved unobservable | signoff mutants and `make proofs`, r17 |
| line and branch coverage | 90% | passes at both levels | signoff coverage |
| partition cells | about 27,000 (ceiling 54,000) | 32,226 synthesized, 39,090 routed (30,266 without buffers and ties) | r01, r10 |
| top cells (own logic) | about 14,000 (ceiling 28,000) | 6,011 synthesized, 9,349 routed (5,679 without buffers and ties) | r11 |
| partition outline | about 139 x 62 um at 54% | 160.5 x 72.9 um, 59.8% routed | r10, `make checks-slvt` |
| top outline, about 3:2 | about 196 x 294 um | 217.5 x 337.6 um, 69.2% with the partitions | r11, `make checks-slvt-degu_chn` |
| setup slack at SS, every mode | 0 | partition +18.2 ps; top +29.5 ps | signoff slack, r10 and r11 |
| hold slack at FF and TT | 0 | partition +9.8 ps; top +1.5 ps | same |
| slew | 0.32 ns, clock pins 60 ps at TT | data: partition 0.252 ns, top 0.307 ns; clock: one top pin at 64.4 ps (miss) | signoff electrical and clocks |
| port registers around their mean clock arrival | 44 ps (core) | partition 25.8 ps, top 21.0 ps | signoff clocks |
| SLVT share of cells | at most 25% | 10.4% partition, 10.1% top | `make checks-slvt`, r10 and r11 |
| core insertion delay, skew | 595 ps, 100 / 80 ps | misses: insertion 614.7 ps (top's registers) and 596.0 to 606.9 ps (partitions) at SS; skew within the top 123.6 ps (an SRAM clock early), across all core sinks 123.6 ps; within each partition 66.4 to 66.6 ps and across the partitions 77.3 ps pass | `make checks-clocks`, r11 |
| lane and hclk insertion delay, skew | 595 and 350 ps, 80 ps | lanes 221 ps, skew at most 26.9 ps; hclk 167.3 ps, skew 13.4 ps | same |
| Gray pointer bus spread and delay | 150 ps, 800 ps | spread 10.7 ps (SS) and 4.0 ps (FF), delay 122.8 and 61.9 ps, all four buses | `make checks-gray`, r11 |
| flat timing across the hierarchy | 0 | miss: func SS setup -15.7 ps, scan_in[15] into a scan input of partition 3; shift at SS and both modes at FF pass | `make checks-flat`, r11 |
| idle standard-cell power | at most 15% of full load | 8.44% (10.080 of 119.465 mW, SRAMs left out) | `make checks-power`, r11 |
| static IR drop | 1% partition, 2% top | partition 0.75%, top 0.89% | signoff ir, r10 and r11 |
| scan shift through every chain | pass | 4 partition chains (5,100 flops), 19 top chains (22,021 flops) | `make checks-scan`, `checks-scan-degu_chn` |

Figures that rest on the SRAMs' typical-only views (SRAM timing and power) are estimates.

### Open weaknesses

- The partition's own sign-off passes on 36 of its 136 DRC windows, and missed the M4.W.3
  shapes that the top's run found in the partitions. A sampled pass of the drc check is no proof
  that a rule holds everywhere.
- Three mutants survive the sign-off's check, two in the partition and one at the top, because
  its own proof does not decide them in time. `make proofs` shows each unobservable (r17), but
  the FIR branch counter's proof assumes that the first sample after reset carries the first
  flag, which the top's broadcast gives and no proof at the top confirms.
- The test that catches the top's `idle_seen` mutant runs hclk at 250 MHz, to stand in for the
  crossing delays that zero-delay simulation leaves out. A core-side write whose request reaches
  the core only after a short core reset ends in ERROR and still takes effect. The interface
  allows this, but software cannot tell from the ERROR that the write was dropped (r17).
- The partition's timing views have scalar arcs, so the top's sign-off takes every partition
  input as if its slew were ideal. The 320 ps limit now in the views bounds the error; flat
  timing reads the one remaining miss (-15.7 ps at a scan input) that the view hides.
- No routed-database ECO stage exists yet: the r08 trial's incremental detailed route reported
  some 315,000 violations in its first pass and was stopped. The closure of r10 and r11 came from
  rebuilt stages instead.
- The core clock tree stays deeper than the plan's budget (three buffer levels ahead of the
  partition's root gate and six behind it), so insertion is 596 to 615 ps against 595 ps.
- The own flat checks read the flow's one extracted SPEF at both corners, while sign-off extracts
  each corner itself.
- The clock check's bad input (600 fF on a partition clock pin) fails lines that the routed
  design already fails, so it does not show that the check can tell them apart.
- The idle power figure comes from zero-delay, two-state activity, so glitch power is left out.

### RTL freeze

The RTL is frozen at commit 034ec1d, which adds this section. The runs since then call for layout work
only: their misses are hold, slew, clock skew and supply drop. Any later RTL change needs a reason
from a report, the review table or a failing test, and the commit that makes it names that
reason.

## Building and testing

The project needs the tools of its machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, SymbiYosys with ABC, Verilator 5, Icarus Verilog 13, the ASAP7 kit, and
the installed sign-off command `signoff`, which is the project's sign-off and is not part of this
repository.
`.ci/run` installs the Debian packages it adds (pytest, make, bc).

The test command is

    make ci

It runs the reference model's tests, the unit benches, `signoff run signoff/degu_chn.toml --only
lock,design,bench,mutants,coverage`, the flow of `chn_part` through placement with the floorplan
and scan check and its bad inputs, the top's synthesis, `signoff run --early` on both levels, and
the project's own checks (four-state reset, SLVT share and utilization, scan shift) and the
mutant equivalence proofs. CI takes about an hour on 8 cores. Other targets:

| target | what it does |
|---|---|
| `make sim` | builds the top-level bench with Verilator and runs every run of design.json |
| `make unit` | unit benches of the FFT, FIR, reorder and equalizer |
| `make model-test` | the model's pytest suite, which also regenerates the committed vectors |
| `make flow-LEVEL-STAGE` | the flow of `chn_part` or `degu_chn` through `synth`, `floorplan`, `place`, `cts`, `grt`, `route` or `final` |
| `make` (`make handoff`) | both levels to GDS, and the hand-off views in build/handoff/: GDS, abstract LEF, Liberty for the slow, fast and typical corners, netlist, SPEF and SDC |
| `make handoff-pins` | the placed pin coordinates of each routed level, build/handoff/LEVEL/LEVEL.pins.txt |
| `make signoff` | the hand-off, then `signoff run` on `chn_part` and `degu_chn`, then every check of the project's own on the routed levels; the last line counts the steps that failed |
| `make checks`, `make checks-bad` | the project's own checks, and their runs on bad inputs |
| `make proofs`, `make proofs-bad` | sby proofs that three surviving mutants change no output of their partition, and the same harnesses on visible mutants |

The project's own checks, each seen to fail on its bad input:

| check | target | bad input |
|---|---|---|
| no control output unknown after reset (Icarus, four-state) | `checks-xcheck` | a reset synchronizer stuck, tests/cases/checks_reset_sync_stuck.sv |
| SLVT share and utilization | `checks-slvt`, `checks-slvt-degu_chn` | an overfull, all-SLVT copy, tests/cases/checks_slvt_overfull.py |
| scan shift through every chain | `checks-scan`, `checks-scan-degu_chn` | broken and mixed chains, tests/cases/checks_scan_faults.py |
| flat timing across the hierarchy, every mode, slow and fast | `checks-flat` | a missing or cut SPEF of one copy, 300 fF on a partition edge net, from tests/cases/checks_flat_spef_edit.py |
| core, lane and hclk insertion delay and skew | `checks-clocks` | 600 fF on a partition's clock pin (no longer distinct: the routed design already misses core skew) |
| Gray pointer bus spread and delay | `checks-gray` | 40 fF on one Gray bit of one copy |
| idle standard-cell power ratio | `checks-power` | the datapath root gate held open, tests/cases/checks_power_gate_open.py |
| mutants that no port shows | `proofs` | a visible mutant for each harness, from tests/formal/mutants.py |

`build/` holds every generated file. Stages rerun when the content of their inputs changes. The
top's clock tree needs the partition's views from its routed database (`FLOW_PART_VIEWS = final`,
the default); views from the placed partition carry an unbuffered clock net's 13.9 ns as the
clock tree path (r07) and serve only the top's synthesis and placement, as in CI.
