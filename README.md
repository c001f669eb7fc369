# Degu-CHN

Degu-CHN is the readout receiver for four feedlines of a superconducting qubit array, built in
ASAP7 for a 1.125 GHz core clock. Each feedline arrives as one 64b/66b lane on its own recovered
clock. A channel partition per lane (`chn_part`, hardened once and placed four times) deskews the
lane, splits its 562.5 MS/s complex stream into 64 channels with a critically sampled polyphase
filter bank and a pipelined FFT, and subtracts each channel's leakage from its two neighbours. The
top (`degu_chn`) holds the AHB-Lite register port, the prototype coefficient store, the lane
alignment controller, the AXI4-Stream output merge and two capture buffers.

![degu_chn with release 1.3's change (r32, rebuilt byte-equal in r34): four partitions in a column on the west side, the top's logic and three SRAMs in the east column, the used spare clusters and the changed nets highlighted](runs/degu_chn_meco_layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

Current release: 1.3, signed off and released
([runs/r34_release_1_3.rst](runs/r34_release_1_3.rst)). Release 1.3 is a metal-only change of
release 1.2's top that adds `HSTATUS.CORE_RESET_SEEN`, a sticky record of a core reset (Release
1.3 below). One `make signoff` from a clean clone of a173857, with an empty build/ and an empty
HOME and the specification's lock compared, rebuilt release 1.2 and the change byte-equal to the
candidate of r32 and ended `signoff: 25 steps, 0 failed`, with SIGNOFF PASS on chn_part (29),
degu_chn (30) and degu_chn-meco (31) and every own check passed; `make -j3 signoff-release` on
the same clone then passed all three designs (r34).

Release 1.4, a metal-only change of release 1.2's partition so that a late lane records its
marker (Release 1.4 below), is signed off as a candidate and not yet released
([runs/r35_release_1_4_candidate.rst](runs/r35_release_1_4_candidate.rst)). `make signoff` on the
candidate build, which was built from an empty build folder, ended `signoff: 29 steps, 0 failed`
with SIGNOFF PASS on chn_part (29), chn_part-meco (30), degu_chn (30) and degu_chn-meco (31). The
clean release run from a clean clone has not been made for it.

Release 1.2 is signed off and released ([runs/r31_release_1_2.rst](runs/r31_release_1_2.rst)):
both levels laid out again from release 1.1's RTL with far fewer hold cells and with spare cells.
signoff/pending holds no row.

Open weaknesses:

- Flat hold at FF keeps only 0.6 ps over its +5 ps target (+5.6 ps in 1.2 and 1.3).
- The top's utilization is 69.1% against its limit of 70%.
- The spare area per level was set from release 1.0's cell areas. Release 1.3 used 16 of the
  top's 105 spares, 3 of them from a second cluster 93 um away, because the nearest cluster has
  two NOR2 and two NAND2 gates and the change needs more.
- The flag's next-state gates are not in any scan chain's cone: the stuck-at faults that reach
  only the two new flops' D pins are not covered by scan patterns (integration notes, Release 1.3).
- A read of `HSTATUS` right after a clearing write, with no idle cycle, still returns the old bit
  1, since its read data are taken in the address phase (interface, Register map).
- The drc check of the sign-off command runs the deck on a sample of windows (150 of 748 at the
  top), so a pass is no proof that a rule holds everywhere.
- The SRAM views are typical only, so SRAM timing, IR drop and power are estimates.
- The clock checks' rule that counts a spare flop once its clock leaves the tie net has kept
  cases on small netlists only (`checks-clock-spares`, `checks-clock-spares-bad`); on the routed
  tops it was tried in one-off cases (r32).
- The late lane cases of release 1.4 predict their readings from a reference alignment at the
  same timing, not from an independent model, and hold the in-time lanes only to 0 <= R - A <= 22.
- The floorplan check still fails any spare input off its tie, which is right for the placed
  databases it reads, but it cannot be pointed at a database after a metal-only change.

### RTL freeze

The RTL is frozen at commit 034ec1d, which adds this section. The runs since then call for layout work
only: their misses are hold, slew, clock skew and supply drop. Any later RTL change needs a reason
from a report, the review table or a failing test, and the commit that makes it names that
reason.

## Release 1.0

Release 1.0 is commit ceda9ea ([runs/r25_release_1_0.rst](runs/r25_release_1_0.rst)). Its
`make signoff` ran in a clone whose build folder started empty at faaf883 (r24, a clean
`make signoff` that ended `SIGNOFF PASS` at both levels and repeated the figures of r21 exactly).
ceda9ea adds the partition's hold ECO, so the partition's stages through detailed routing were
kept by their content sums and everything after them was built again: the partition's ECO, final
stage and views, the whole top, the hand-off, both sign-off runs with the lock compared, and every
own check. Both levels end `SIGNOFF PASS` (29 and 30 checks). The core clock tree, the 2.7 um
partition grid, the scan order with the lane port registers at each lane chain's tail and the
scan ports beside their chains are what closed the misses of r11.

r21 built commit 751577e the same way, without the ECO. What stays open is listed under Open
weaknesses: thin hold at FF at the top, sampled DRC windows, and the figures that rest on the
SRAMs' typical-only views. Commits after ceda9ea add run records and documents only.

### Targets of release 1.0

Release 1.0 was signed off. `make signoff` of commit ceda9ea built both levels to GDS and ended
`SIGNOFF PASS chn_part: 29 passed` and `SIGNOFF PASS degu_chn: 30 passed`, with the lock
compared ([runs/r25_release_1_0.rst](runs/r25_release_1_0.rst), see Release 1.0 below). Its build
folder started empty at faaf883 (r24), whose partition stages through detailed routing ceda9ea
shares. signoff/pending holds no row. The figures below are from r25 unless the run column names
another.

The RTL is frozen at commit 034ec1d (see RTL freeze below).

| target | specification | measured | run |
|---|---|---|---|
| channel samples per 1000 core cycles | 2000 | 2000 | signoff bench, run workload |
| strobe to first output, every reset and arrival phase | identical | 751 cycles at ALIGN_RELEASE = 64, identical in every run | same, runs deskew, reset_open, reset_closed, lane_errors |
| bench on the synthesized and final netlists | pass | pass at both levels (24 items at the top) | signoff gatesim, r25 |
| mutants caught (all modules / control) | 85% / 70% | top 29 of 30 / 20 of 20; partition 28 of 30 / 20 of 20; the three survivors proved unobservable | signoff mutants and `make proofs`, r22 |
| line and branch coverage | 90% | passes at both levels | signoff coverage |
| partition cells | about 27,000 (ceiling 54,000) | 32,226 synthesized, 39,245 routed with the six ECO buffers (30,266 without buffers and ties) | r21, r25 |
| top cells (own logic) | about 14,000 (ceiling 28,000) | 6,011 synthesized, 9,572 routed | r25 |
| partition outline | 11,580 to 11,820 um^2 | 160.542 x 72.9 um (11,704 um^2), 59.9% routed | signoff goals and `make checks-slvt`, r25 |
| top outline | 72,700 to 74,200 um^2 | 217.542 x 337.6 um (73,442 um^2), 69.2% with the partitions | signoff goals and `make checks-slvt-degu_chn`, r25 |
| setup slack at SS, every mode | 0 | partition +29.9 ps; top +61.9 ps | signoff slack, r25 |
| hold slack at FF and TT | 0 | partition +4.0 ps after the ECO (+0.7 ps in r24); top +1.4 ps (thin, see Open weaknesses) | same |
| slew | 0.32 ns, clock pins 60 ps at TT | data: partition 0.257 ns, top 0.297 ns; clock: partition 20.2 ps, top 49.8 ps (92.0 ps in r18, before far clock pins moved to a nearer leaf) | signoff electrical and clocks, r25 |
| port registers around their mean clock arrival | 44 ps (core) | partition 24.3 ps, top 17.9 ps | signoff clocks, r25 |
| SLVT share of cells | at most 25% | 10.4% partition, 9.8% top | `make checks-slvt`, r25 |
| core insertion delay, skew | 595 ps, 100 / 80 ps | insertion 536.1 ps (top's registers) and 467.1 to 527.6 ps (partitions) at SS; skew 63.0 ps within the top, 47.0 to 47.1 ps within each partition, 60.5 ps across the partitions, 69.0 ps across all core sinks (r11: 614.7 ps and 123.6 ps) | `make checks-clocks`, r25 |
| lane and hclk insertion delay, skew | 595 and 350 ps, 80 ps | lanes 182.3 to 220.0 ps, skew at most 37.4 ps; hclk 154.4 to 163.6 ps, skew 9.2 ps | same |
| Gray pointer bus spread and delay | 150 ps, 800 ps | spread 5.0 ps, delay 117.9 ps at SS, all four buses | `make checks-gray`, r25 |
| flat timing across the hierarchy | 0 | every mode at SS and FF passes; worst setup +29.9 ps, worst hold +1.4 ps at `align_strobe` (+0.7 ps at a partition SRAM input in r24) | `make checks-flat`, r25 |
| idle standard-cell power | at most 15% of full load | 7.79% (9.297 of 119.375 mW, SRAMs left out) | `make checks-power`, r25 |
| static IR drop | 1% partition, 2% top | partition 0.53%, top 0.88% | signoff ir, r25 |
| scan shift through every chain | pass | 4 partition chains (5,100 flops), 19 top chains (22,021 flops) | `make checks-scan`, `checks-scan-degu_chn`, r25 |

Figures that rest on the SRAMs' typical-only views (SRAM timing and power) are estimates.

### Weaknesses of release 1.0

- Hold at FF is thin at the top: +1.4 ps at the `align_strobe` input. The partition's SRAM data
  inputs, where the SRAM clock delay puts the SRAM pins just after the register mean, had +0.7 ps
  (r24), and the partition's ECO now buffers the six tightest bits, which gives +4.0 ps at
  `wdata_in[18]`, a bit without a buffer (r25). The buffers were chosen from sign-off's worst
  paths and a separate session on the routed partition whose own readings (about -54 ps) are not
  explained. The top's input has no ECO yet.
- The partition's own sign-off runs the DRC deck on 36 of its 136 windows and the top's on 150
  of 748. A sampled pass of the drc check is no proof that a rule holds everywhere.
- Three mutants survive the sign-off's check, two in the partition and one at the top, because
  its own proof does not decide them in time. `make proofs` shows each unobservable (r22), but
  the FIR branch counter's proof assumes that the first sample after reset carries the first
  flag, which the top's broadcast gives and no proof at the top confirms.
- The test that catches the top's `idle_seen` mutant runs hclk at 250 MHz, to stand in for the
  crossing delays that zero-delay simulation leaves out. A core-side write whose request reaches
  the core only after a short core reset ends in ERROR and still takes effect. The interface
  allows this, but software cannot tell from the ERROR that the write was dropped (r22).

- The SRAM clock delay step after the tree reports but never fails when eight buffers leave a
  pin outside its window. The flat clock check catches that case. The SRAM write clock pins have
  only setup and hold arcs, so neither the clock check nor sign-off's mean arrival counts them.
- The partition's timing views have scalar arcs, so the top's sign-off takes every partition
  input as if its slew were ideal. The 320 ps limit in the views bounds the error, and flat
  timing passes.
- The ECO stage holds every untouched net as special wires while the router runs, so that the
  changed nets route round them (r23). Its first use with FIXED stand-ins (r19) had left 27
  shorts. The partition's hold ECO passed routing, lvs, drc and timing at sign-off in its trial
  (r23) and in the release (r25), with 12 nets rerouted in 48 s. The stage has not run with
  edits on the top since r19.
- The own flat checks read the flow's one extracted SPEF at both corners, while sign-off extracts
  each corner itself.
- The idle power figure comes from zero-delay, two-state activity, so glitch power is left out.
- Insertion is counted from the input of the BUFx2 model that the constraints put on each clock
  pin (about 45 ps into the partition's pin wire at SS), a conservative reading of "from the pin".


## Release 1.1

Release 1.1 mends a hole in the register port of release 1.0: a core-side access could end with
ERROR and still take effect (cases A and B in the plan, Register handshake). It is a functional
ECO on 1.0's routed top. Release 1.0's RTL, testbench and flow stay as they are, and `make`
rebuilds 1.0's databases from them exactly (`make eco-1v0-sums` compares every date-free stage
sum and both levels' final databases, netlists and views with r25's). The change is the patch
`eco/register_port.patch`, which `make` applies to a copy under build/eco/, and the bench change
`eco/bench_reset_sweep.patch`. The ECO script `eco/degu_chn_eco.tcl` copies the changed
registers' cones from the patched top's synthesis into 1.0's routed top, and the ECO's own
sign-off configuration is `signoff/degu_chn_eco.toml` (name `degu_chn-eco`).

What changed at the ports: nothing at the pins. Software sees that an ERROR now means no effect,
that an OKAY access met by a core reset may have been undone (read a setting back), and that
high `EQ_COEF` writes must be repeated after every core reset (interface, Requests that meet).

Status of release 1.1 ([runs/r28_release_1_1_signoff.rst](runs/r28_release_1_1_signoff.rst),
after [runs/r27_release_1_1_eco2.rst](runs/r27_release_1_1_eco2.rst) and
[runs/r26_release_1_1.rst](runs/r26_release_1_1.rst)): signed off. On ECO build w31 (commit
12f2f45, release 1.0 rebuilt from an empty build folder and matching r25, `make eco-1v0-sums`:
0 differ), `signoff run signoff/degu_chn_eco.toml --record` ended `SIGNOFF PASS degu_chn-eco:
30 passed` and `--release` ended `SIGNOFF PASS degu_chn-eco: 31 passed` (setup +61.9 ps, hold
+2.8 ps; cells added 838, removed 631, nets rerouted 2169); `--release` passed on chn_part (29)
and on degu_chn (30) on the same 1.0 build. Every own check of the ECO top passed on w31 (flat
timing, clock trees, scan shift, Gray spread, idle power, SLVT share, the four-state check). signoff/pending holds no row.
Done with it: the rule in the interface and plan, the bench sweep (fails on 1.0 with 139 misses,
passes on the patched RTL), the proof, and the ECO layout: drive repair, split 1.0 gates, buffers
beside 1.0 drivers for far new loads, the router's checker in fresh sessions, and reroute rounds
(`eco/eco_reroute.tcl`). Hold at FF at the top stays thin (+2.8 ps in sign-off, +2.9 ps flat), as
in release 1.0. `make signoff` on the same build ended `signoff: 23 steps, 0 failed`, with
SIGNOFF PASS on chn_part (29), degu_chn (30) and degu_chn-eco (31); that build was made from an
empty build folder stage by stage, not by one `make signoff` from a clean checkout.

Targets of the top in both releases (1.0 from r25; 1.1 from ECO build w31, r28):

| target | specification | 1.0 (degu_chn) | 1.1 (degu_chn-eco) | run |
|---|---|---|---|---|
| channel samples per 1000 core cycles | 2000 | 2000 | 2000 | signoff bench |
| strobe to first output | identical | 751 cycles | 751 cycles | signoff bench |
| bench on the final netlist | pass | pass | pass (24 items) | signoff gatesim |
| top outline | 72,700 to 74,200 um^2 | 73,442 um^2 | 73,442 um^2 | signoff goals |
| top cells, synthesized / routed | ceiling 28,000 | 6,011 / 9,572 | 6,125 / 9,779 | signoff figures, `make eco-checks-slvt-degu_chn` |
| ECO cells added / removed, nets rerouted | 900 / 700 / 2800 | | 838 / 631 / 2169 | signoff goals |
| setup slack at SS, every mode | 0 | +61.9 ps | +61.9 ps | signoff slack |
| hold slack at FF and TT | 0 | +1.4 ps | +2.8 ps | signoff slack |
| flat timing, worst setup / hold | 0 | +29.9 / +1.4 ps | +29.9 / +2.9 ps | `make checks-flat`, `eco-checks-flat` |
| core insertion (top) and skew (top, all core sinks) | 595 ps, 80 / 100 ps | 536.1 ps, 63.0 / 69.0 ps | 537.3 ps, 62.0 / 70.8 ps | `make checks-clocks`, `eco-checks-clocks` |
| Gray pointer bus spread | 150 ps | 5.0 ps | 5.0 ps | `make checks-gray`, `eco-checks-gray` |
| idle standard-cell power | 15% | 7.79% | 7.79% (9.305 of 119.386 mW) | `make checks-power`, `eco-checks-power` |
| power (sign-off figure) | | 91.92 mW | 91.95 mW | signoff power |
| SLVT share | 25% | 9.8% | 9.8% | `make checks-slvt-degu_chn`, `eco-checks-slvt-degu_chn` |
| scan shift through every chain | pass | 19 chains, 22,021 flops | 19 chains, 22,020 flops (`idle_seen` removed and its chain stitched round it; the 14 new registers join no chain) | `make checks-scan-degu_chn`, `eco-checks-scan-degu_chn` |

## Release 1.2

Release 1.2 lays out both levels again from the RTL of release 1.1 (rtl/ and tb/ now hold it),
with nothing changed at the pins. Hold is repaired to 8 ps before routing and again on the
extracted routed level (`flow/scripts/hold_repair.tcl`, run as the ECO stage), scan chains follow
the clock leaves, and both levels carry spare cells (plan, Hold repair, Scan and Spare cells).
Release 1.0 is built by commit ceda9ea and release 1.1 by commit 202e384, and their records
stand. The 1.1 ECO build has left make and CI.

Status: signed off ([runs/r31_release_1_2.rst](runs/r31_release_1_2.rst), after
[runs/r30_release_1_2_candidate.rst](runs/r30_release_1_2_candidate.rst) and
[runs/r29_hold_classes.rst](runs/r29_hold_classes.rst)).

The partition is r30's (commit 7a81868, `SIGNOFF PASS chn_part: 28 passed` with `--record`). The
top was rebuilt on the partition's final views; its first build missed sign-off's slew limit on
two buffer inputs by 0.5 ps at SS, and the top's ECO stage now raises the driver of every input
over the limit less 10% on the extracted top (`flow/degu_chn/eco.tcl`, plan, Hold repair). The
rebuilt top ended `SIGNOFF PASS degu_chn: 29 passed` with `--record` (r31, commit bf13110 records
the figures). One `make signoff FLOW_CORES=8` from a clean clone of
bf13110 with an empty build folder and an empty HOME ended `signoff: 14 steps, 0 failed` after
184 min, with SIGNOFF PASS on chn_part (28) and degu_chn (29), `record` passed and every own
check passed; its netlists and sign-off figures equal r31's. That clone had no specification lock
beside it, so its two runs compared none (`lock` not applicable); `signoff lock` on it then passed,
and the `--release` runs on the same build compared it: `SIGNOFF PASS chn_part: 29 passed` and `SIGNOFF PASS degu_chn: 30 passed`.

| target | 1.0 | 1.1 | 1.2 (r31) |
|---|---|---|---|
| partition hold cells, every stage | 6,492 | 6,492 | 999 (target 2,000) |
| top hold cells, every stage | 2,208 | 2,208 and the ECO's | 234 (target 1,104) |
| routed cells of all levels, spares included | 166,552 | 166,759 | 144,739 (target 153,000) |
| partition setup / hold (sign-off) | +29.9 / +4.0 ps | same | +33.2 / +7.5 ps (goals +25 / +5) |
| top setup / hold (sign-off) | +61.9 / +1.4 ps | +61.9 / +2.8 ps | +59.9 / +7.9 ps (goals +55 / +5) |
| flat timing, worst hold at FF (`make checks-flat`) | +1.4 ps | +2.9 ps | +5.6 ps (target +5) |
| partition power, cell area (sign-off) | 21.16 mW, 5,441.6 um^2 | same | 20.87 mW, 5,123.8 um^2 |
| top power, cell area (sign-off) | 91.93 mW, 1,258.7 um^2 | 91.95 mW, 1,284.5 um^2 | 90.72 mW, 1,157.6 um^2 |
| hold cells on the chip, their area and sign-off power | 28,176, 1.56 mW | | 4,230, 429.1 um^2, 140.3 uW |
| hand-off pin tables | | | equal to 1.0's |

Clock insertion and skew, Gray spread, idle power, IR drop, SLVT share and scan shift hold as in
1.0 (r31 lists each). signoff/pending holds no row. Three run-report lines of release 1.2 were
mended for release 1.3 without changing any result (r32): the ECO stage's last line now counts
the nets that the router moved outside the changed set instead of saying "none other", the top's
slew step names the worst input of each driver, and the hold class table counts the hold cells
that the routed ECO stage added, by the difference from its input database, whatever their
names. Both levels' ECO stages rebuilt with them gave byte-identical databases.

## Release 1.3

Release 1.3 adds bit 1 of `HSTATUS`, `CORE_RESET_SEEN`, set by `hresetn` and by every hclk cycle
in which `CORE_RESET` reads 1, and cleared by a word write with bit 1 at 1 (interface, Register
map). A word write to `HSTATUS` now ends with a zero-wait OKAY. Release 1.2's RTL, bench and flow
stay as they are and `make` still builds release 1.2 exactly. The RTL and bench changes are
`eco/hstatus_flag.patch` and `eco/hstatus_bench.patch`, which make applies to a copy in
build/meco/ (`designs/degu_chn_meco.json`). The layout change is `eco/meco.tcl` with the edits
of `eco/hstatus_edits.tcl`, a stage of its own on release 1.2's final top: it rewires 16 spare
cells of clusters 06 and 04 and routes only the 29 changed nets, on M2 to M5 with every other
wire held. No cell is added, moved or resized,
and the base layers, V0, V5 to V9 and M6 to M9 are unchanged. Its sign-off configuration is
`signoff/degu_chn_meco.toml` (name `degu_chn-meco`), with a `[frozen]` table against release
1.2's final database. `make` writes its views into build/handoff/degu_chn_meco/.

Status: signed off and released (r34). The clean release run at a173857 (`HOME=$(mktemp -d)
make signoff FLOW_CORES=8` on a clone with no build/, 198 min on this machine) ended `signoff: 25
steps, 0 failed`: SIGNOFF PASS chn_part 29, degu_chn 30 and degu_chn-meco 31, the lock compared in
each, and every own check of both release 1.2 levels and of the changed top passed with their bad
inputs failing as they must. Its databases, netlists, views and sign-off figures equal the
candidate's; its GDS files differ only in date stamps. `make -j3 signoff-release
SIGNOFF_THREADS=4` on the same clone passed all three designs. The first clean run (r33, at
2d57108) failed the changed top's sign-off for a missing patched synthesis, and a rerun found a
race between steps; both are fixed (5bb15ce, 5f40bc4). signoff/pending holds no row.

Candidate (r32, commit 259323e and later):
`signoff run signoff/degu_chn_meco.toml --record` ended `SIGNOFF PASS degu_chn-meco: 30 passed`,
and the candidate's `make signoff FLOW_CORES=8`, which now builds release 1.2 and the change and
signs off all three designs, ended `signoff: 24 steps, 0 failed` with SIGNOFF PASS on chn_part
(29), degu_chn (30) and degu_chn-meco (31), one step of it rerun alone after a race that is now
fixed (r32). `make signoff-release` on the same build passed on all three designs (29, 30 and 31
checks, the lock compared). CI on a clean clone of 0d63207 passed 17 parts in 766 s (12.8 min) at a mean
1-minute load of 12.5.

| target | 1.2 (r31) | 1.3 (candidate r32, release run r34) |
|---|---|---|
| top setup / hold (sign-off) | +59.9 / +7.9 ps | +59.9 / +7.9 ps (goals +55 / +5) |
| top power, cell area (sign-off) | 90.72 mW, 1,157.61 um^2 | 90.72 mW, 1,157.61 um^2 (goals 90.82 mW, 1,157.61) |
| cells added, nets rerouted | | 0, 29 (goals 0, 300) |
| flat timing, worst hold at FF | +5.6 ps | +5.6 ps (target +5) |
| hclk sinks, insertion, skew at SS | 139, 154.2 to 165.8 ps, 11.6 ps | 141, 154.5 to 166.1 ps, 11.6 ps |
| scan shift | 19 chains, 22,034 flops | same |
| idle power | 8.04% | 8.04% on the patched bench |
| Gray spread, SLVT share, utilization | 2.2 ps, 8.0%, 69.1% | same |
| pins | | equal to 1.2's (`make meco-pins`) |

## Release 1.4

Release 1.4 mends the arrival record of a late lane. The read side of the elastic buffer recorded
its marker only until its release compare, so a lane whose marker reached the head after the
compare kept `ALIGN_ARRIVALn` bit 31 at 0 and the count of an earlier attempt, although the
integration notes (Setting ALIGN_RELEASE) count on that reading. The read side now records until
it is aligned, and a late lane reads bit 31 set and the count at which its marker reached the head.
Release 1.2's RTL, bench and flow stay as they are and `make` still builds release 1.2 exactly. The RTL and bench changes are `eco/arrival_record.patch` and
`eco/arrival_bench.patch`, applied after release 1.3's patches to the copy in build/meco/
(`designs/chn_part_meco.json`, `designs/degu_chn_meco.json`). The deskew run gains a lane late by
one count (lane 0, so that the partition's gate-level run sees it) and one late by 68 counts, each
with `STATUS` and every `ALIGN_ARRIVALn` checked exactly, then an arm that aligns.
`make meco-bench-1v3-fails` runs the patched bench on release 1.3's RTL, where the deskew run must
fail through those cases alone.

The layout change is a metal-only stage on release 1.2's final partition, `eco/meco.tcl` with the
edits of `eco/arrival_edits.tcl`: one input of the arrival gate moves from `release_seen`'s output
to `aligned`'s, and the two nets are routed again on M1 to M4 with every other wire held. No cell
is added, moved or resized and no spare is used. Its sign-off configuration is
`signoff/chn_part_meco.toml` (name `chn_part-meco`), with a `[frozen]` table against release
1.2's final partition. The changed top of release 1.3 (`degu_chn-meco`) now places this partition
and reads its views, and `make` writes both levels' views into build/handoff/chn_part_meco/ and
build/handoff/degu_chn_meco/. Release 1.3's top change runs unchanged as the same stage with
`eco/hstatus_edits.tcl`. Release 1.3 as released, with release 1.2's partition under it, is built
by commit 8266077.

![chn_part with release 1.4's change (r35), 24 x 16 um around the elastic buffer's read side: the arrival gate and its two changed nets highlighted, with signal nets hidden](runs/chn_part_meco_layout.png)

Status: signed off as a candidate (r35), not released. `signoff run signoff/chn_part_meco.toml
--record` ended `SIGNOFF PASS chn_part-meco: 29 passed` and wrote its rows to runs/signoff.csv.
`make signoff FLOW_CORES=8` on the candidate build ran 29 steps, 0 failed: SIGNOFF PASS chn_part
29, chn_part-meco 30, degu_chn 30 and degu_chn-meco 31 (its `levels` check on the changed
partition's run and its `record` check on release 1.3's rows), with every own check of release
1.2 and of the changed levels passed and their bad inputs failing as they must. `make -j4
signoff-release SIGNOFF_THREADS=4` on the same build passed all four designs with the lock
compared. The clean release
run (one `make signoff` from a clean clone with an empty build/ and HOME) has not been made.
signoff/pending holds no row.

| target | 1.2 / 1.3 (r31, r34) | 1.4 (candidate r35) |
|---|---|---|
| partition setup / hold (sign-off) | +33.2 / +7.5 ps | +33.2 / +7.5 ps (goals +30 / +5) |
| partition power, cell area (sign-off) | 20.87 mW, 5,123.83 um^2 | 20.87 mW, 5,123.83 um^2 (goals 20.87 mW, 5,123.84) |
| partition cells added, nets rerouted | | 0, 2 (goals 0, 20) |
| top setup / hold, power, cell area (sign-off) | +59.9 / +7.9 ps, 90.72 mW, 1,157.61 um^2 | same |
| flat timing, worst hold at FF | +5.6 ps | +5.6 ps (target +5) |
| core skew across all sinks, hclk insertion and skew at SS | 63.3 ps, 166.1 ps, 11.6 ps | same |
| scan shift | 4 chains, 5,100 flops; 19 chains, 22,034 flops | same |
| idle power, Gray spread | 8.04%, 7.5 / 2.2 ps | same |
| SLVT share, utilization | 11.9%, 57.1%; 8.0%, 69.1% | same |
| pins of both levels | | equal to 1.2's (`make meco-pins`) |

## Building and testing

The project needs the tools of its machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, SymbiYosys with ABC, Verilator 5, Icarus Verilog 13, the ASAP7 kit, and
the installed sign-off command `signoff`, which is the project's sign-off and is not part of this
repository.
`.ci/run` installs the Debian packages it adds (pytest, make, bc, patch).

The test command is

    make ci

It runs the parts below side by side under `make -k -j14`, each with its output in
build/ci/PART.log and one line with its verdict and time. A part that fails, or that cannot start
because a part it needs has failed, fails CI, and the last line counts the parts that passed
(`ci: 17 passed, 0 failed`). The thread counts are set for 15 cores.

| part | what it runs | starts after |
|---|---|---|
| model-test | the model's pytest suite | |
| unit | the unit benches | |
| signoff-design | `signoff run signoff/degu_chn.toml --only lock,design` | |
| signoff-bench, signoff-mutants, signoff-coverage | one `signoff run --only` each, in build/signoff/ci_GROUP, the mutants on 8 cores | |
| checks-rtl | the four-state reset check and its bad input, the clock sink rule for spare flops on its good and bad netlists | |
| flow-global_place | `chn_part` from RTL through global placement, with the scan chains stitched | |
| flow-place | detail placement of `chn_part` | flow-global_place |
| flow-top-synth | the partition's views from its global placement, then the top's synthesis | flow-global_place |
| early-chn_part | `signoff run --early` on the partition's global placement | flow-global_place |
| early-degu_chn | `signoff run --early` on the top's synthesized netlist | flow-top-synth |
| flow-check, flow-cases | the floorplan, scan and constraint check of the placed partition, and its eleven bad inputs | flow-place |
| checks-placed | SLVT share and utilization, scan shift, and their bad inputs | flow-place |
| proofs | the equivalence proofs of the mutants that no port shows, and their bad inputs | |
| meco-bench | the patched bench of releases 1.3 and 1.4: on release 1.2's RTL its ahb run must fail through the flag's cases alone (`make meco-bench-1v2-fails`), on release 1.3's RTL its deskew run through the late lane's cases alone (`make meco-bench-1v3-fails`), then `signoff run signoff/degu_chn_meco.toml --only bench` on the patched RTL | |

The lock check has nothing to compare in a plain checkout, and a run of it alone judges nothing
and fails, so it runs with design. The floorplan check needs detail placement because it judges
legal cells: on the global placement 384 cells lie inside the macros' halos, 31,826 cells are off
their sites, and 2,512 supply pins of the port and scan buffers are not yet connected.

From a clean clone of commit af80e03 with an empty build folder, `.ci/run` took 15.2 minutes
(910 s) on this 15-core machine, while other flows held its 1-minute load at 17 to 31 (mean 22.6).
The previous CI, one step after another, took 25.6 minutes from a clean clone of f061718 at a
mean load of 2.6. From a clean clone of db6fc7d, with the proofs part added, `.ci/run` passed in
17.1 minutes (1,026 s) beside the release build's sign-off runs. From a clean clone of 2762648,
with release 1.4's check in meco-bench, it passed in 21.8 minutes (1,310 s) beside four release
runs of sign-off, at a mean 1-minute load of 23.7 (r35). The partition's flow sets the time, since the floorplan check and its bad
inputs wait for its detail placement. Each part's time is in
[runs/r20_ci_parallel.rst](runs/r20_ci_parallel.rst).

Other targets:

| target | what it does |
|---|---|
| `make sim` | builds the top-level bench with Verilator and runs every run of design.json |
| `make unit` | unit benches of the FFT, FIR, reorder and equalizer |
| `make model-test` | the model's pytest suite, which also regenerates the committed vectors |
| `make flow-LEVEL-STAGE` | the flow of `chn_part` or `degu_chn` through `synth`, `floorplan`, `place`, `cts`, `grt`, `route` or `final`, and of `chn_part` through `global_place` |
| `make` (`make handoff`) | both levels to GDS, and the hand-off views in build/handoff/LEVEL/ (see Hand-off below) |
| `make handoff-clocks` | the clock tree report of each routed level at SS and FF, build/handoff/LEVEL/LEVEL.clocks.txt |
| `make handoff-constraints` | each sign-off mode's constraints and each corner's port budgets of the routed levels |
| `make handoff-pins` | the placed pin coordinates of each routed level, build/handoff/LEVEL/LEVEL.pins.txt |
| `make signoff` | the hand-off of both levels and of both changed levels, then `signoff run` on `chn_part`, `chn_part-meco`, `degu_chn` and `degu_chn-meco`, then every check of the project's own on the routed levels and on the changed levels; the last line counts the steps that failed |
| `make signoff-release` | `signoff run --release` on all four designs, after `make signoff` |
| `make meco-part-layout`, `meco-layout`, `meco-handoff` | release 1.4's change on release 1.2's final partition, release 1.3's on release 1.2's final top (which places the changed partition), and their views in build/handoff/chn_part_meco/ and build/handoff/degu_chn_meco/ |
| `make meco-sim`, `meco-checks-CHECK`, `meco-pins`, `meco-paths`, `meco-picture` | the patched bench on the patched RTL, an own check on the changed levels, their pins against release 1.2's, the top change's paths beside release 1.2's, and the pictures of both changes |
| `make checks`, `make checks-bad` | the project's own checks, and their runs on bad inputs |
| `make proofs`, `make proofs-bad` | sby proofs that three surviving mutants change no output of their partition, and the same harnesses on visible mutants |

The project's own checks, each seen to fail on its bad input:

| check | target | bad input |
|---|---|---|
| no control output unknown after reset (Icarus, four-state) | `checks-xcheck` | a reset synchronizer stuck, tests/cases/checks_reset_sync_stuck.sv |
| SLVT share and utilization | `checks-slvt`, `checks-slvt-degu_chn` | an overfull, all-SLVT copy, tests/cases/checks_slvt_overfull.py |
| scan shift through every chain | `checks-scan`, `checks-scan-degu_chn` | broken and mixed chains, tests/cases/checks_scan_faults.py |
| flat timing across the hierarchy | `checks-flat` | a partition SPEF without a Gray bit's net or missing altogether, and detours of 40, 300 and 600 fF on a Gray bit, a partition input and a partition clock pin, tests/cases/checks_flat_spef_edit.py |
| clock sink rule for spare flops, shared by the clock checks and the hand-off clock report | `checks-clock-spares` | spare flops clocked from a data net, from a net named as a tie net but driven outside the spares, and from a spare tie cell's net of another name, tests/cases/checks_clock_spares_bad.v; `make checks-clock-spares-bad` fails. The good netlist fails when every spare flop is left out (tried once by hand) |
| core, lane and hclk insertion delay and skew | `checks-clocks` | 600 fF on a partition's clock pin |
| Gray pointer bus spread and delay | `checks-gray` | 40 fF on one Gray bit of one copy |
| idle standard-cell power ratio | `checks-power` | the datapath root gate held open, tests/cases/checks_power_gate_open.py |
| hand-off clock report (fails when it cannot be written) | `handoff-clocks` | lane_clk stopped, tests/cases/handoff_clock_stopped.tcl; `make handoff-clocks-bad` fails |
| mutants that no port shows | `proofs` | a visible mutant for each harness, from tests/formal/mutants.py |
| pins of both changed levels equal to release 1.2's | `meco-pins` | the changed top's pin table with one pin moved by 1 nm; `make meco-pins-bad` fails (a step of `make signoff`) |
| the patched bench fails on release 1.2's RTL through the flag's cases alone | `meco-bench-1v2-fails` | the bench without its patch, and the flag's lines without their prefix (seen to fail in r32) |
| the patched bench fails on release 1.3's RTL through the late lane's cases alone | `meco-bench-1v3-fails` | the passing deskew log of the mended RTL (seen to fail in r35) |

`build/` holds every generated file. Stages rerun when the content of their inputs changes. The
top's clock tree needs the partition's views from its routed database (`FLOW_PART_VIEWS = final`,
the default); views from the placed partition carry an unbuffered clock net's 13.9 ns as the
clock tree path (r07) and serve only the top's synthesis and placement. CI takes them from the
partition's global placement (`FLOW_PART_VIEWS = global_place`).

### Hand-off

`make` writes the views of each level (LEVEL = `degu_chn`, the block the chip places, and
`chn_part`) into build/handoff/LEVEL/. The integration notes describe them.

| file | contents |
|---|---|
| LEVEL.gds, LEVEL.lef | layout (the top's with the partitions) and abstract |
| LEVEL_slow.lib, LEVEL_fast.lib, LEVEL_typical.lib | timing models |
| LEVEL.v, LEVEL.rc_nominal.spef | final netlist and its parasitics (the flow's one extraction, nominal RC) |
| LEVEL.func.sdc, LEVEL.shift.sdc | each sign-off mode's constraints, self-contained but for the sign-off's budget procedures |
| LEVEL_CORNER.budgets.sdc | port budgets and clock latencies as numbers at slow, fast and typical |
| LEVEL.clocks.txt | clock tree report at SS and FF |
| LEVEL.pins.txt | placed pins |
