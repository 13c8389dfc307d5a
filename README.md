# Srirangam-RAS

Srirangam-RAS is the RAS engine of one HBM3E stack of the accelerator. It sits
between the NoC and the 32 pseudo-channel schedulers of its stack, tracks poison
on reads, retires a row that returns an uncorrectable read to a spare row of its
bank, replays the row's outstanding reads in order and redirects its queued
writes. The block is built in ASAP7 for a 1.2 GHz core clock as four
channel-group partitions and one stack partition under a top level, with 72
SRAM macros.

![Routed top level](doc/images/ras_top_routed.png)

The picture shows the routed top level of main (layout R20), drawn from its
merged GDS and routed DEF by `scripts/picture_gds.py` without fill:
partitions as white outlines, their cells in blue, the memories in teal, the
top's own cells in amber and the `core_clk` H-tree's M6/M7 wires in red. The
partitions' pictures are `doc/images/ras_channel_group_routed.png` and
`doc/images/ras_stack_routed.png`, and release 1.0's top is
`doc/images/ras_top_1_0_routed.png`. From west to east it shows `u_group0`,
`u_group1`, `u_stack`, `u_group2` and `u_group3`, under the 10.80 um spine
channel that holds the top's own logic and the H-tree, with the 4.32 um
strip of the scheduler ports' buffers along the south edge. The memories are
drawn as outlines, since the kit has no layout of them.

| Release | Commit | Rebuilt by | `ras_channel_group` | `ras_stack` | `ras_top` | Open |
|---|---|---|---|---|---|---|
| 1.0 | 7f33000 (run V1; repeated by S13 on 7a1773e) | `make release-1.0` | SIGNOFF PASS | SIGNOFF PASS | FAIL on `ir` (a `tool:` row) | top IR by the command; memory views typical only |
| 1.1 | 45a6457 (ECO layout E8; release run V3) | `make release-1.1` | SIGNOFF PASS in V3 (1.0's partition) | SIGNOFF PASS in V3 (1.0's partition) | ECO top: FAIL on `ir` (the `tool:` row) and the goals cells added (972) and nets routed again (15,882); 29 items passed | top IR by the command; two ECO goals; new flip-flops unscanned |

Releases are named by commit; the repository holds no tags.
`make release-VERSION` extracts the release's commit into
`build/release/VERSION/tree` and runs that tree's own
`make -j3 signoff SIGNOFF_FLAGS=--release` and `make handoff` there, as the release runs did,
with the tree's build folder inside it and the logs beside it. A rebuild
takes about as long as its release run (V3: 81 minutes) and most of the
machine's memory, so one release is rebuilt at a time. The extracted tree
does not stand beside the reference lock, so its `lock` item is not
applicable, as in run V2.

## Status

Release 2.0 is being built on main and has no release commit yet. Its top
RTL holds the uncorrectable-count limit of release 1.1, with
`UE_LIMIT_HIT` set at the edge of the count's step (interface, section 7.1),
and its bench holds every case of the released and the ECO benches. The
channel group's queue takes a read that still waits for its reissue into the
replay of a later spare failure, and the register bridge holds the data of
an access and of its answer over a reset of either domain
(`runs/replay_bridge_cases.rst`). Every flip-flop of every level is on a scan
chain, the reset synchronizers' ones included.

Every level is laid out afresh (layouts R20, `runs/replay_bridge_layout.rst`)
and signed off by the whole runs S20 on 45b7d68 (the top again as S21 on
18d02fc, with the chip's bump points of the new outline): both partitions
give SIGNOFF PASS, and the top SIGNOFF OPEN with `ir` (the `tool:` row) and
the die-area goal as its only open items, both listed. The bench gained one
case after S20 (`runs/mutants.rst`, section 8), which CI runs with the
mutant check. The top is
942.192 x 151.20 um with a 10.80 um spine and 8.208 um channels
(specification, section 9), 142,459 um2 against the specification's 142,000
um2; that goal stands in `signoff/pending` after four layouts within the
area missed setup on the groups' port paths. The spine uses at most 37.2% of
its tracks on any layer (71.9% in its fullest span) against 80%. Spare
cells, the rehearsal of a change on the routed top and the release run are
still to come. `core_rst_n` must stay low for at least three `apb_clk`
cycles (integration notes, section 4.1).

Release 1.1 (commit 45a6457) adds the uncorrectable-count limit interrupt as
a functional ECO on release 1.0's routed top. Its release run V3 gave
SIGNOFF PASS at both partitions; the ECO top meets timing, DRC, LVS, its
frozen table and its bench's mutants, and fails on the top's IR (the
`tool:` row of 1.0) and on two of its own goals, so it is not signed off
(see Release 1.1).

Release 1.0 (commit 7f33000) is made from the best routed
database and is **not signed off**. Release run V1, made from a clean
checkout of that commit with the release bars, gave SIGNOFF PASS at
`ras_channel_group` and `ras_stack`; `ras_top` passed every item but `ir`
and `record` (see Release 1.0). The top's IR item stands in
`signoff/pending` as a fault of the command's model of a hardened
partition, with the project's own check standing in for it (2.28% against
2.5%); with the release bars a listed item still fails. Run S13 repeated the
release commands on a clean checkout of 7a1773e in a new build folder, with
version 1.6d of the sign-off command: its hand-off files have V1's SHA-256
sums, both partitions passed again, and the top failed on `ir` alone with the
same 6.12% and 5.54% (`runs/release.rst`, section 8). Every level is taken
at full size through synthesis, placement with scan, its clock tree (the
top's is the scripted H-tree), global and detailed routing, fill,
extraction and a repair on the extracted parasitics, and the merged GDS is
written. CI runs the flow through detailed routing and the repair at every
level.

RTL freeze is declared at 0f1c3e0: the RTL is that of bb8da78, unchanged
since. From then on an RTL change needs a reason from a report, a review or
a failing test, named in its commit, and coverage runs in CI.

## Targets and results

Each figure names the run and commit that gave it. The figures are those of
main: layouts R20 (`runs/replay_bridge_layout.rst`), their whole sign-off
runs S20 on 45b7d68 and the project's own scripts in the same `make signoff`.
Release 1.0's figures are in `runs/release.rst`. Timing is with extracted
parasitics, 5% OCV on cells and nets, 25 ps setup and 8 ps hold uncertainty.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup at SS, 0.833 ns | WNS >= 0 | flow: group +8.3 ps, stack +30.4 ps, top +19.5 ps; sign-off: group +9.1 ps, stack +29.6 ps, top +4.8 ps | R20; S20, 45b7d68 | met |
| Hold at SS, TT and FF | slack >= 0 | flow: group +7.1 ps, stack +9.9 ps, top +6.7 ps; sign-off: group +6.9 ps, stack +9.3 ps, top +10.8 ps | R20; S20, 45b7d68 | met |
| Flat timing, both levels | setup and hold >= 0 | SS func +15.5 / +23.2 ps, SS shift +191.4 / +23.2 ps, FF func +193.6 / +6.9 ps, FF shift +455.5 / +8.0 ps (setup / hold) | `make signoff` scripts, 45b7d68 | met |
| Router DRC | 0 markers | 0 at every level | R20 | met |
| Sign-off DRC | judged rules pass | pass at every level (the top: 258 rules) | S20, 45b7d68 | met |
| Die area, channel group | 28,400 um2 at most | 207.360 x 136.08 um, 28,218 um2 | S20, 45b7d68 | met |
| Die area, stack | 9,800 um2 at most | 71.280 x 136.08 um, 9,700 um2 | S20, 45b7d68 | met |
| Die area, top | 142,000 um2 at most | 942.192 x 151.20 um, 142,459 um2 | S20, 45b7d68 | **missed** by 459 um2, listed in `signoff/pending` |
| Top aspect ratio | 6.2 to 6.8 | 6.23 | S20, 45b7d68 | met |
| Partition utilization | 62% (+-1 in the project's check) | group 61.43%, stack 61.59% | `make measure-summary`, 45b7d68 | met |
| Plain channels | 12 um at most | 8.21 um between partitions | `make measure-summary`, 45b7d68 | met |
| Spine tracks | 80% at most on M3 to M7, in every span | 37.2% (M6), 71.9% in the fullest span | `make measure-summary`, 45b7d68 | met |
| SLVT share | 32% of cells at most | group 7.00%, stack 1.05%, top 14.24%, whole block 7.27% | `make measure-summary`, 45b7d68 | met |
| Hold buffers | under 7% of cell area | group 2.02%, stack 4.14%, top's own cells 5.10%, whole block 2.19% | `make measure-summary`, 45b7d68 | met |
| H-tree tap spread | 15 ps at most | 7.69 ps at SS, 8.05 ps at FF | `make measure-summary`, 45b7d68 | met |
| Insertion from the clock pin | 650 ps at most | 473.6 ps at SS, 293.9 ps at FF | `make measure-summary`, 45b7d68 | met |
| Core-domain skew | 120 ps at most | 44.7 ps at SS, 30.0 ps at FF | `make measure-summary`, 45b7d68 | met |
| Static IR drop, partitions | 0.5% per rail | group 0.44% VDD, 0.41% VSS; stack 0.17% VDD, 0.28% VSS | S20, 45b7d68 | met |
| Static IR drop, top | 2.5% per rail, fed at the chip's bumps | sign-off command: 6.12% VDD, 5.51% VSS, with each partition's current on the centre line of its pins; own check with that current spread over the pin crossings: 2.29% VDD, 1.64% VSS | S21, 18d02fc; S22 (the `ir` item alone, the same figures), 0260e57; `make ir-spread` on S21's power | open: `tool:` row, own check met |
| NoC to scheduler latency | 7 cycles at most | 4 cycles | bench `+test=latency` in S20 | met |
| Poison to redirect latency | 12 cycles at most | 10 cycles in each group | bench `+test=latency` in S20 | met |
| Sustained accepts | 100 D = 1,800 in 3,600 cycles | 1,904 (D = 18) | bench `+test=workload` in S20 | met |
| Mutants | 85% (all), 70% (control) | group 90% / 100% (S20) and 93.3% / 100% with the case for survivor 15 (CI run of 4c6baa7), stack 96.7% / 95%, top 96.7% / 95% | S20, 45b7d68; S21; CI run of 4c6baa7 | met |
| Equivalence of the routed netlists | proved | passed at every level | S20, 45b7d68 | met |
| Scan shift and reset | every chain shifts, reset clean | 8 + 4 + 40 chains pass; 650 samples of 7 outputs | `make scan-sim`, `make reset-sim`, 45b7d68 | met |

Skew is the spread of the late clock arrivals over every core-domain
register and macro clock pin of the block at one corner. Hold buffers are the
cells named as such by the repair; the top's own share is that of its own
cells alone, the whole block's that of all levels together. The power and
IR figures rest on the kit's typical-only memory views and the
specification's per-macro power, and are estimates.

The mission counts about 322,000 cells and 72 macros. The routed databases
of layouts R20 hold the following placed cells, without fillers, decap cells
and taps.

The synthesized column is the `cells` line of the synthesis report
(`build/synth/LEVEL/cells.rpt`), which counts every instance of the netlist,
the memory macros and, at the top, the five partition instances among them.
The sign-off command's `synth_cells` counts only the kit's standard cells of
the same netlist: 70,958, 6,099 and 6,003, less by the 16 register files,
8 SRAMs and 5 partitions (run S20). The placed column leaves macros out and
equals the command's `placed_cells`. No spare cells are placed.

| Level | Synthesized | Placed, routed | Copies | Block total |
|---|---|---|---|---|
| `ras_channel_group` | 70,974 | 83,258 | 4 | 333,032 |
| `ras_stack` | 6,107 | 7,521 | 1 | 7,521 |
| `ras_top` (own cells) | 6,008 | 19,461 | 1 | 19,461 |
| Block | 296,011 | | | 360,014 |

The block holds 360,014 placed cells and 72 macros (16 in each group, 8 in
the stack), about 12% above the mission's estimate. The top's own cells
include the port buffers, the H-tree and 1,203 hold buffers. Nothing was
padded or cut to meet the estimate.

## Sign-off

Every level has had whole `signoff run`s in both modes at SS, TT and FF with
extracted parasitics; the runs are listed below, with their records
(`runs/signoff_second.rst`, `runs/release.rst`, `runs/top_ir.rst`,
`runs/replay_bridge_layout.rst`). S20 and S21 are main's layouts R20. In V1
the top's run began after both partitions' runs had ended, so for the first
time it found them (`levels` passed 2 of 2) and counted their power at the
top: 692.4 mW where S10 had counted the top's own 3.5 mW. That made the two
failures of the top. The IR figures of S10 (0.57% and 0.62%) carried none of
the partitions' current.

| Level | Run | Layout | Verdict | Failing items |
|---|---|---|---|---|
| `ras_channel_group` | S11, bf4d3f3 | R12 | **SIGNOFF PASS** | none |
| `ras_stack` | S9, 5155daa | R16 | **SIGNOFF PASS** | none |
| `ras_top` | S10, bcb296c | R17 | FAIL | levels: the run began before the partitions' runs had ended |
| `ras_channel_group` | V1, 7f33000, `--release` | R12 | **SIGNOFF PASS** | none; 29 items passed, the lock among them |
| `ras_stack` | V1, 7f33000, `--release` | R16 | **SIGNOFF PASS** | none; 29 items passed |
| `ras_top` | V1, 7f33000, `--release` | R17 | FAIL | ir (6.12% VDD, 5.54% VSS against 2.5%) and record (power 692.4 mW, recorded 3.5 mW); 28 items passed, levels, slack (39 of 39), DRC, LVS and goals among them |
| `ras_top` | S12, 1db373a, `--record` | R17 | SIGNOFF OPEN | ir only, listed in `signoff/pending` (6.12% VDD, 5.54% VSS); 28 items passed, record N/A as it wrote the top's figures, power 692.4 mW among them |
| `ras_channel_group` | S13, 7a1773e, `--release`, command 1.6d | R12 | **SIGNOFF PASS** | none; 29 items passed |
| `ras_stack` | S13, 7a1773e, `--release`, command 1.6d | R16 | **SIGNOFF PASS** | none; 29 items passed |
| `ras_top` | S13, 7a1773e, `--release`, command 1.6d | R17 | FAIL | ir (6.12% VDD, 5.54% VSS, listed in `signoff/pending`, which the release bars fail); 29 items passed, record (21 of 21) and levels among them |
| `ras_channel_group` | S20, 45b7d68, `--record` | R20 | **SIGNOFF PASS** | none; 28 items passed, record N/A as it wrote the figures |
| `ras_stack` | S20, 45b7d68, `--record` | R20 | **SIGNOFF PASS** | none; 28 items passed |
| `ras_top` | S20, 45b7d68, `--record` | R20 | SIGNOFF OPEN | ir and goals (die area 142,459 um2), both listed in `signoff/pending`; 27 items passed, levels (2 of 2), slack, DRC, LVS, crossings and mutants among them; its bump feed points were those of an earlier outline |
| `ras_top` | S21, 18d02fc, `--record` | R20 | SIGNOFF OPEN | ir (6.12% VDD, 5.51% VSS) and goals (die area), both listed in `signoff/pending`; 27 items passed, slack (+4.8 ps setup, +10.8 ps hold), DRC, LVS, crossings, levels and mutants (96.7% / 95%, survivors 12 and 93 as argued in `runs/mutants.rst`) among them |

The command gives each hardened partition's whole current to one node on
the centre line of its supply pins, so its top-level figure carries about
690 mW along the partitions' own 0.12 um M5 pins to that line. `make
ir-spread` (`flow/ir_spread.tcl`) gives each partition's power in equal
shares to the crossings of the top's M6 straps with its pins instead, and
reads 2.285% on VDD and 1.637% on VSS on layout R20 with S21's power (2.28%
and 1.65% on release 1.0's R17); the same script read above the command on
the same loads on R17 (7.11% against 6.12% with the loads on the centre
line). The item stands in `signoff/pending` with a reason that begins with
'tool:', and `make ir-spread-bad` shows the check failing at 20% more power
(2.742% on R20). One stronger top grid (M8 and M9 at 2.0 um, the widest
allowed) was tried on R17 and not taken: the command still read 4.23%, and
the router left 53 markers.

The project's own checks stand in for what the command does not measure:
`make measure-summary` (utilization, channels, SLVT, hold buffers, tap
spread, insertion, skew, flat timing), `make ir-spread` (the top's IR with
the partitions' current spread), `make model-check` (the partitions' timing
models against flat timing), `make hold-classes` (the top's hold buffers by
path), `make scan-sim` (every chain of the routed netlists, seen to fail on a
broken chain by `make scan-sim-bad`) and `make reset-sim` (seen to fail
without reset by `make reset-sim-bad`).

## Release 1.0

Release 1.0 is commit 7f33000, from which release run V1 was made on a clean checkout: `make -j3 signoff SIGNOFF_FLAGS=--release`, then
`make handoff` (run record `runs/release.rst`). `make release-1.0` runs the
same commands on a tree of that commit. This README, the release record and
the stand-in IR check came in later commits, which change no input of the
layouts.

- Contents: the RTL (frozen at bb8da78), the constraints, the flow from
  synthesis to the merged GDS, the testbench, the protocol models, and the
  hand-off views that `make handoff` writes from a clean checkout: the merged
  GDS, the block's LEF, Liberty at SS, TT and FF, the routed netlist, SPEF of
  every level, the constraints in both modes, the partition budgets and the
  H-tree with its tap reports (doc/integration.rst lists each view).
- Verdicts with the release bars: `ras_channel_group` SIGNOFF PASS,
  `ras_stack` SIGNOFF PASS, `ras_top` FAIL on `ir` and `record`.
- Repeated by run S13 (7a1773e, command 1.6d): the same hand-off files by
  SHA-256, the same verdicts but for `record`, which then passed.
- Open: `ras_top:ir`, 6.12% VDD and 5.54% VSS by the command against 2.5%,
  caused by the command's model of a partition's current (a `tool:` row);
  the own check reads 2.28% and 1.65%. The record item of the release was
  mended after it by S12. The memory views are typical only, so memory
  timing, power and IR are estimates.

## Release 1.1

Release 1.1 adds an interrupt on each channel's uncorrectable count:
`UE_LIMIT` (0x150), `UE_LIMIT_HIT` (0x154) and bit 2 of `IRQ_STATUS` and
`IRQ_ENABLE` (interface, section 7.1). It also makes the three event
handshakes drop an event raised during an APB reset, which release 1.0 set
after the reset, against the interface's reset section (design review, L4
and L5). It was made as a functional ECO on the routed database of release
1.0's top, with the partitions, their GDS and their views unchanged; the
released RTL, bench, constraints and flow are unchanged, and the change
was kept as an ECO stage in `eco/` (run record `runs/eco_ue_limit.rst`).
That stage lives at commit 45a6457 and is rebuilt by `make release-1.1`,
whose whole sign-off takes the ECO top through it and whose `make handoff`
writes the 1.1 views from the ECO database. Release 2.0 holds the change in
its RTL and has no ECO stage.

![ECO top of release 1.1](doc/images/ras_top_ue_limit_routed.png)

The picture shows the ECO top (layout E8), drawn with
`scripts/picture_gds.py` from its merged GDS and routed DEF, in the colours
of the top's picture above; the ECO's cells are among the top's own cells
(amber) in the spine channel and the channels between partitions.

Against the change's register table, `UE_LIMIT_HIT` is set one core cycle
after the count's step, and a step at the edge of a `UE_LIMIT` write is not
reported. These come from the only compare structure of three laid out that
routed in the released spine (interface, section 7.1; review, L16).

The ECO top's own targets and the top's targets on the ECO database are
given in the following table (layout E8, built by the ECO stage of commit
f9125a3 and unchanged up to 45a6457; whole run S17 and the runs of the ECO
record, section 6). The `make eco-*` targets named in it are those of
45a6457.

| Target | Bar | ECO top | From | Status |
|---|---|---|---|---|
| Setup, SS/TT/FF, extracted, 5% OCV | 0 ps | +8.9 ps | sign-off `slack`, S17 | met (E5: -284.6 ps) |
| Hold | 0 ps | +7.7 ps (FF) | sign-off `slack`, S17 | met |
| Router DRC, sign-off DRC, LVS | clean | 0 markers; DRC and LVS pass | ECO repair stage; S17 | met |
| Electrical, clocks, crossings | pass | pass | S17, S17-x | met (E5: 5 APB inputs without their buffer, 2 slews) |
| Frozen ports, pins, pin order, outline | no change | no change | sign-off `frozen`, S17 | met |
| Frozen clock tree | no change but listed | only the 67 listed new sinks | sign-off `frozen`, S17 | met |
| Frozen placement | no released cell moved or removed but listed | 50 listed removals, no move | sign-off `frozen`, S17 | met (E5: 252 moved) |
| Cells added | 800 at most | 972 (696 of the update, 276 repair buffers) | sign-off `goals`, S17 | **missed** (`signoff/pending` of 45a6457) |
| Released cells moved | 0 | 0 | sign-off `goals`, S17 | met |
| Nets routed again | 1,100 at most | 15,882 | sign-off `goals`, S17 | **missed**: every signal net is routed again |
| Flat timing across both levels | setup, hold >= 0 | SS func +7.3 / +21.8 ps; FF func +194.1 / +7.8 ps; shift met | `make eco-scripts`, f9125a3 | met |
| H-tree tap spread | 15 ps at most | 6.83 ps SS, 4.93 ps FF (1.0: 4.95, 4.81) | `make eco-scripts` | met |
| Insertion, skew | 650 ps, 120 ps at most | 493.1 / 311.3 ps, 112.1 / 73.7 ps | `make eco-scripts` | met |
| Hold buffers, SLVT share (block) | under 7%, 32% at most | 2.12%, 8.07% | `make eco-scripts` | met |
| Scan shift, equivalence with the patched RTL | every chain, proof | 40 chains pass; proved equal by the equivalence checker | `make eco-scripts`, `make eco-equiv` | met |
| IR | 2.5% at most | command 6.12% / 5.54% (the `tool:` row of 1.0); `make eco-ir-spread` 2.28% / 1.65% (its bad case 2.74%, refused) | S17; `make eco-ir-spread` on S17's power | command open (`tool:`), own check met |
| Mutants of the ECO bench | 85% all, 70% control | 29 of 30, 19 of 20 (survivors 12 and 93 argued) | S18 (`--only bench,mutants`) | met |

Release run V3 (a clean clone of 45a6457, `make -j3 signoff
SIGNOFF_FLAGS=--release` and `make handoff`, run record of the ECO, section
7) gave SIGNOFF PASS at both partitions, FAIL on `ir` alone at the released
top, and FAIL on `ir` and the two listed goals at the ECO top, whose other
29 items passed; its own scripts met 20 of 20 figures on each top, and
`make handoff` wrote the 1.1 views. Release 1.1 is therefore **not signed
off**: its open items are the command's IR of the top (a `tool:` row, with
`make eco-ir-spread` at 2.28% standing in), the goals cells added and nets
routed again, and the deviation of `UE_LIMIT_HIT`'s timing stated above.
The ECO's 67 new flip-flops are not scanned; release 2.0, laid out afresh
from RTL that holds the change, takes every flip-flop into its chains.

## Building and testing

The test command, which `.ci/run` runs, is

    make -k -j3 ci

It runs the sign-off command's lock, design and bench checks (and mutants) at
every level; synthesizes, places and routes every level at full size through
the repair on extracted parasitics; holds each placed level to the floorplan
and scan targets and each routed level to its slack, DRC and routing; runs
the early sign-off on each placed DEF; proves each routed netlist equal to
the RTL; shifts every scan chain of the routed netlists; runs the four-state
reset check; and refuses the bad inputs of the project's own checks. Other
targets:

| Target | Result |
|---|---|
| `make synth-LEVEL` | netlist in `build/synth/LEVEL/` |
| `make place-LEVEL` | placed database and DEF in `build/flow/LEVEL/` |
| `make route-LEVEL` | routed, repaired and extracted level (`final.def`, `final.v`, `final.spef`) |
| `make gds-LEVEL` | merged GDS of the routed level |
| `make abstract-LEVEL` | LEF and Liberty views at SS, TT and FF, a partition's in `build/handoff/LEVEL/`, the top's in `build/block_views/` |
| `make flat-timing` | flat timing of both levels at SS and FF in both modes, in `build/flat/` |
| `make measure-summary` | the project's own target figures, in one table |
| `make model-check`, `make hold-classes` | the partitions' models against flat timing at SS and FF, the top's hold buffers by path |
| `make bump-sources` | the chip's bump feed points in the top's sign-off configuration, from its routed DEF |
| `make scan-sim-LEVEL`, `make reset-sim` | scan shift through every chain, four-state reset check |
| `make handoff` | the hand-off views in `build/release/` |
| `make signoff` | every level to GDS; the partitions' whole sign-off runs and the own scripts, side by side under `-j`; then the top's whole run (`SIGNOFF_FLAGS=--release` applies the release bars); then the top's IR with the partitions' current spread |
| `make release-1.0`, `make release-1.1` | an earlier release rebuilt from its own commit in `build/release/VERSION/tree`, with its whole sign-off under the release bars and its hand-off (logs in `build/release/VERSION/`) |
| `make release-1.0-tree`, `make release-1.1-tree` | the release's tree alone, extracted once |
| `make ir-spread`, `make ir-spread-bad` | the top's IR with each partition's current spread over its pin crossings, from the whole runs' power; the bad case must fail |
| `make equiv-LEVEL` | equivalence of the routed netlist with the RTL |
| `make sim TEST=NAME` | one testbench run in the simulator |
| `make model` | the protocol models, the pipeline model in three configurations (outside CI; needs the Rumur model checker, Debian package `rumur`) |

`LEVEL` is `ras_channel_group`, `ras_stack` or `ras_top`. The project needs
the installed `signoff` command (version 1.6d in run S13), which is its sign-off: only SIGNOFF PASS is
signed off. The design tools, their versions and which one runs each step are
listed in [tools/README.rst](tools/README.rst). `build/` is a scratch folder
and may be a link to a cache.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the specification, with floorplan, clocking and budgets |
| [doc/interface.rst](doc/interface.rst) | ports, field layouts, registers and ordering rules |
| [doc/integration.rst](doc/integration.rst) | integration notes and hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | review cases, fixes and covering tests |
| [doc/protocol_models.rst](doc/protocol_models.rst) | the Murphi models of the retirement protocol |
| [runs/runs.rst](runs/runs.rst) | the table of runs and the run records |
