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

The design is not signed off. Both levels are routed to GDS, and `signoff` has run whole on each
([runs/r08_chn_part_routed_signoff.rst](runs/r08_chn_part_routed_signoff.rst),
[runs/r09_degu_chn_routed_signoff.rst](runs/r09_degu_chn_routed_signoff.rst)). Both end
SIGNOFF OPEN, with 23 checks passing at each level and a short list of misses that stand in
[signoff/pending](signoff/pending) with their figures: hold a few picoseconds short at the fast corner, slew at SRAM clock gates and
broadcast nets, the partition's port register skew and IR drop, one scan port path and the lanes'
shift-mode budget at the top.
Bench, coverage, mutants, gate-level simulation of both netlists, crossings, DRC and LVS pass at
both levels, and so does equivalence with the synthesized netlist and the RTL, apart from four
partition scan inputs at the top that the command cannot list as rewired by scan (a 'tool:' row;
the top's scan shift simulation stands in). The top's clock insertion delay and core skew miss
their targets in the project's flat clock check, and flat timing shows the same port paths as
sign-off. The table gives every figure.

The RTL is frozen at commit 034ec1d (see RTL freeze below).

| target | specification | measured | run |
|---|---|---|---|
| channel samples per 1000 core cycles | 2000 | 2000 | signoff bench, run workload |
| strobe to first output, every reset and arrival phase | identical | 751 cycles at ALIGN_RELEASE = 64, identical in every run | same, runs deskew, reset_open, reset_closed, lane_errors |
| bench on the synthesized and final netlists | pass | pass at both levels (24 items at the top) | signoff gatesim, r08 and r09 |
| mutants caught (all modules / control) | 85% / 70% | top 29 of 30 / 19 of 20 (r09); partition 28 of 30 / 20 of 20 (second run of r08) | signoff mutants |
| line and branch coverage | 90% | passes at both levels | signoff coverage |
| partition cells | about 27,000 (ceiling 54,000) | 32,226 synthesized, 36,202 routed | r01, r08 |
| top cells (own logic) | about 14,000 (ceiling 28,000) | 6,018 synthesized, 8,111 routed | r01, r09 |
| partition outline | about 139 x 62 um at 54% | 160.5 x 72.9 um, 57.9% routed | r08, `make checks-slvt` |
| top outline, about 3:2 | about 196 x 294 um | 217.5 x 337.6 um, 69.1% with the partitions | r09 |
| setup slack at SS, every mode | 0 | partition +29.9 ps; top -8.4 ps (one scan port path) | signoff slack |
| hold slack at FF and TT | 0 | partition -6.5 ps (3 endpoints); top -7.6 ps (align_strobe input) | signoff slack |
| SLVT share of cells | at most 25% | 11.2% partition, 11.6% top | `make checks-slvt`, routed |
| core insertion delay, skew | 595 ps, 100 / 80 ps | misses: insertion 674.5 ps (top's registers) and 621 to 646 ps (partitions) at SS; skew 90.4 ps within a partition, 144.0 ps across all core sinks (115.7 ps across the partitions), 55.5 ps within the top | `make checks-clocks` |
| lane and hclk insertion delay, skew | 595 and 350 ps, 80 ps | lanes 223 to 224 ps, skew 18.4 ps; hclk 169.9 ps, skew 16.0 ps | same |
| Gray pointer bus spread and delay | 150 ps, 800 ps | spread 6.8 ps (SS) and 2.2 ps (FF), delay 120.4 and 60.9 ps, all four buses | `make checks-gray` |
| flat timing across the hierarchy | 0 | misses: func SS setup -30.1 ps (the scan port path), hold -74.7 ps (align_strobe); shift SS setup -11.7 ps (a raw reset through both levels' 800 ps bounds); hold at FF -49.4 ps (func) and -6.4 ps (shift), align_strobe; the worst partition edge path -2.1 ps hold at FF | `make checks-flat` |
| idle standard-cell power | at most 15% of full load | 8.77% (10.219 of 116.463 mW, SRAMs left out) | `make checks-power` |
| static IR drop | 1% partition, 2% top | partition 1.16% (miss), top 0.88% | signoff ir |
| scan shift through every chain | pass | 4 partition chains (5,100 flops), 19 top chains (22,021 flops) | `make checks-scan`, `checks-scan-degu_chn` |

Figures that rest on the SRAMs' typical-only views (SRAM timing and power) are estimates.

### Open weaknesses

- Two of the partition's 30 mutants survive. The inverted keep bit in the second twiddle's frame
  tracker flips on every datapath clock edge after a frame start and is sampled only four edges
  later, so it reads as the original. The FIR's branch counter reset value only reaches idle SRAM
  address pins, since the top always starts the broadcast at branch 0 with its first flag. Both
  rest on this reasoning; no proof was run.
- The ECO on the routed partition (SRAM clock gates sized up, hold repaired on extracted wires) is
  not part of the build yet. Its trial sized the gates and added 102 hold buffers, and then its
  incremental detailed route reported some 315,000 violations in its first pass and was stopped
  (r08).
- The top's detailed route ended with four shorts on M6 against the partitions' edge, which the
  router could not clear. The sign-off routing check passes on the merged layout; the cause is
  not yet understood.
- Flat timing reads ``align_strobe``'s hold at -74.7 ps at SS, where sign-off of the top alone
  reads -7.6 ps at FF and passes at SS. The flat run counts the mean core arrival over the
  partitions' registers too, which moves the strobe's budget; the difference is not analysed
  further.
- The own flat checks read the flow's one extracted SPEF at both corners, while sign-off extracts
  each corner itself.
- The clock check's bad input (600 fF on a partition clock pin) fails the skew line that the
  routed design already fails, so it no longer shows that the check can tell them apart.
- The idle power figure comes from zero-delay, two-state activity, so glitch power is left out.

### RTL freeze

The RTL is frozen at commit 034ec1d, which adds this section. The runs since then call for layout work
only: their misses are hold, slew, clock skew and supply drop. Any later RTL change needs a reason
from a report, the review table or a failing test, and the commit that makes it names that
reason.

## Building and testing

The project needs the tools of its machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, the ASAP7 kit, and the installed sign-off
command `signoff`, which is the project's sign-off and is not part of this repository.
`.ci/run` installs the Debian packages it adds (pytest, make, bc).

The test command is

    make ci

It runs the reference model's tests, the unit benches, `signoff run signoff/degu_chn.toml --only
lock,design,bench,mutants,coverage`, the flow of `chn_part` through placement with the floorplan
and scan check and its bad inputs, the top's synthesis, `signoff run --early` on both levels, and
the project's own checks (four-state reset, SLVT share and utilization, scan shift). CI takes
about an hour on 8 cores. Other targets:

| target | what it does |
|---|---|
| `make sim` | builds the top-level bench with Verilator and runs every run of design.json |
| `make unit` | unit benches of the FFT, FIR, reorder and equalizer |
| `make model-test` | the model's pytest suite, which also regenerates the committed vectors |
| `make flow-LEVEL-STAGE` | the flow of `chn_part` or `degu_chn` through `synth`, `floorplan`, `place`, `cts`, `grt`, `route` or `final` |
| `make` (`make handoff`) | both levels to GDS, and the hand-off views in build/handoff/: GDS, abstract LEF, Liberty for the slow, fast and typical corners, netlist, SPEF and SDC |
| `make signoff` | the hand-off, then `signoff run` on `chn_part` and `degu_chn`, then every check of the project's own on the routed levels; the last line counts the steps that failed |
| `make checks`, `make checks-bad` | the project's own checks, and their runs on bad inputs |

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

`build/` holds every generated file. Stages rerun when the content of their inputs changes. The
top's clock tree needs the partition's views from its routed database (`FLOW_PART_VIEWS = final`,
the default); views from the placed partition carry an unbuffered clock net's 13.9 ns as the
clock tree path (r07) and serve only the top's synthesis and placement, as in CI.
