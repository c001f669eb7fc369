# Degu-CHN

Degu-CHN is the readout receiver for four feedlines of a superconducting qubit array, built in
ASAP7 for a 1.125 GHz core clock. Each feedline arrives as one 64b/66b lane on its own recovered
clock. A channel partition per lane (`chn_part`, hardened once and placed four times) deskews the
lane, splits its 562.5 MS/s complex stream into 64 channels with a critically sampled polyphase
filter bank and a pipelined FFT, and subtracts each channel's leakage from its two neighbours. The
top (`degu_chn`) holds the AHB-Lite register port, the prototype coefficient store, the lane
alignment controller, the AXI4-Stream output merge and two capture buffers.

![degu_chn after placement: four partitions in a column on the west side, the top's three SRAMs in the east column](runs/degu_chn_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. The RTL is complete at full size and passes the bench, mutants and
coverage. Both levels are placed on the designed floorplan. The partition has been through its
clock tree and global route with no overflow, +8 ps setup and +10 ps hold slack
([runs/r06_chn_part_port_pin_access.rst](runs/r06_chn_part_port_pin_access.rst)). Detailed routing,
GDS, the top's clock tree and the layout checks of sign-off have not been run yet.

| target | specification | measured | run |
|---|---|---|---|
| channel samples per 1000 core cycles | 2000 | 2000 | `signoff run signoff/degu_chn.toml --only bench`, run workload |
| strobe to first output, every reset and arrival phase | identical | 751 cycles at ALIGN_RELEASE = 64, identical in every run | same, runs deskew, reset_open, reset_closed, lane_errors |
| mutants caught (all modules / control) | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | `signoff run signoff/degu_chn.toml --only mutants` |
| line and branch coverage | 90% | passes | `signoff run signoff/degu_chn.toml --only coverage` |
| partition cells | about 27,000 (ceiling 54,000) | 32,231 | first flow synthesis, [runs/r01_first_synthesis.rst](runs/r01_first_synthesis.rst) |
| top cells (own logic) | about 14,000 (ceiling 28,000) | 6,018 | same |
| partition outline at 54% | about 139 x 62 um | 160.5 x 72.9 um, 54.2% | [runs/r02_chn_part_place.rst](runs/r02_chn_part_place.rst) |
| top outline, about 3:2 | about 196 x 294 um | 217.5 x 337.6 um | [runs/r03_degu_chn_place.rst](runs/r03_degu_chn_place.rst) |
| placed WNS at SS, core | within 5% of 888.89 ps (-44 ps) | chn_part +62 ps (unturned macros, r05), degu_chn -36 ps (r03) | r05, r03 |
| partition after clock tree and global route | no overflow, timing met | overflow 0, setup +8 ps, hold +10 ps | r06 |
| SLVT share of cells | at most 25% | 12.3% (chn_part, placed) | `make checks-slvt` |
| core insertion delay, skew | 595 ps, 100 / 80 ps | not measured (no clock tree yet) | |
| lane and hclk insertion delay, skew | 595 and 350 ps, 80 ps | not measured | |
| Gray pointer bus spread and delay | 150 ps, 800 ps | not measured (no routed top) | |
| idle standard-cell power | at most 15% of full load | not measured | |
| static IR drop | 3% (2% top, 1% partition) | not measured | |

Figures that rest on the SRAMs' typical-only views (SRAM timing and power) are estimates. The
cell counts differ from their estimates for the reasons in r01; nothing was padded or cut.

The bench, mutant, coverage and synthesis figures come from commit 22dd32e, the placement and
route figures from the runs each record names.

## Building and testing

The project needs the tools of its machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, the ASAP7 kit, and the installed sign-off
command `signoff`, which is the project's sign-off and is not part of this repository.
`.ci/run` installs the Debian packages it adds (pytest, make, bc).

The test command is

    make ci

It runs the reference model's tests, the unit benches, `signoff run signoff/degu_chn.toml --only
lock,design,bench,mutants`, the flow of `chn_part` through placement with the floorplan and scan
check and its bad inputs, the top's synthesis, `signoff run --early` on both levels, and the
project's own checks (four-state reset, SLVT share and utilization, scan shift). Other targets:

| target | what it does |
|---|---|
| `make sim` | builds the top-level bench with Verilator and runs every run of design.json |
| `make unit` | unit benches of the FFT, FIR, reorder and equalizer |
| `make model-test` | the model's pytest suite, which also regenerates the committed vectors |
| `make flow-chn_part-place`, `flow-degu_chn-place` | the flow of each level through placement, into build/ |
| `make checks`, `make checks-bad` | the project's own checks, and their runs on bad inputs |

`build/` holds every generated file. Stages rerun when the content of their inputs changes.
