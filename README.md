# Srirangam-RAS

Srirangam-RAS is the RAS engine of one HBM3E stack of the accelerator. It sits
between the NoC and the 32 pseudo-channel schedulers of its stack, tracks poison
on reads, retires a row that returns an uncorrectable read to a spare row of its
bank, replays the row's outstanding reads in order and redirects its queued
writes. The block is built in ASAP7 for a 1.2 GHz core clock as four
channel-group partitions and one stack partition under a top level, with 72
SRAM macros.

![Routed top level](doc/images/ras_top_routed.png)

The picture shows the routed top level of run R17 (layout of 47ee3c6 on the
channel groups of run R12 and the stack of run R16), drawn from its merged GDS by `scripts/picture_gds.py`;
the partitions' pictures are `doc/images/ras_channel_group_routed.png` and
`doc/images/ras_stack_routed.png`. From west to east it shows `u_group0`,
`u_group1`, `u_stack`, `u_group2` and `u_group3`, under the 7.56 um spine
channel that holds the top's own logic and the `core_clk` H-tree, with the
4.32 um strip of the scheduler ports' buffers along the south edge. The
memories are drawn as outlines, since the kit has no layout of them.

## Status

The design is **not signed off**: `ras_channel_group` and `ras_stack` give
SIGNOFF PASS, and `ras_top` fails only its `levels` item (see Sign-off). Every
level is taken at full size through
synthesis, placement with scan, its clock tree (the top's is the scripted
H-tree), global and detailed routing, fill, extraction and a repair on the
extracted parasitics, and the merged GDS is written. CI runs the flow through
detailed routing and the repair at every level. The whole sign-off runs and
their open items are described below.

RTL freeze is declared at 0f1c3e0: the RTL is that of bb8da78, unchanged
since. From then on an RTL change needs a reason from a report, a review or
a failing test, named in its commit, and coverage runs in CI.

## Targets and results

Each figure names the run and commit that gave it. The layouts that stand
are the channel group of run R12 (d4901a6), the stack of run R16 (ba58a78)
and the top of run R17 (47ee3c6), and F6 is the flat run on them. Timing is
with extracted parasitics, 5% OCV on cells and nets, 25 ps setup and 8 ps
hold uncertainty.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup at SS, 0.833 ns | WNS >= 0 | flow: group +4.6 ps, stack +30.4 ps, top +13.9 ps; sign-off: group +17.6 ps, stack +29.6 ps, top +5.8 ps | R12, R16, R17; whole runs S11, S9, S10 | met |
| Hold at SS, TT and FF | slack >= 0 | flow: group +9.7 ps, stack +9.9 ps, top +8.8 ps; sign-off: group +9.1 ps, stack +9.3 ps, top +7.3 ps | R12, R16, R17; whole runs S11, S9, S10 | met |
| Flat timing, both levels | setup and hold >= 0 | SS func +14.0 / +24.1 ps, SS shift +205.3 / +24.1 ps, FF func +195.4 / +7.6 ps, FF shift +470.8 / +7.6 ps (setup / hold) | F6 on R12, R16, R17 | met |
| Router DRC | 0 markers | 0 at every level | R12, R16, R17 | met |
| Die area, channel group | 28,400 um2 at most | 206.496 x 136.08 um, 28,100 um2 | R12 | met |
| Die area, stack | 9,800 um2 at most | 71.280 x 136.08 um, 9,700 um2 | R16 | met |
| Die area, top | 142,000 um2 at most | 923.184 x 147.96 um, 136,594 um2 | R17 | met |
| Top aspect ratio | 6.2 to 6.8 | 6.24 | R17 | met |
| Partition utilization | 62% (+-1 in the project's check) | group 61.35%, stack 61.59% | `make measure-summary`, R12, R16 | met |
| Plain channels | 12 um at most | 4.32 um between partitions | `make measure-summary`, R17 | met |
| SLVT share | 32% of cells at most | group 8.06%, stack 1.05%, top 9.67%, whole block 7.99% | `make measure-summary`, R12, R16, R17 | met |
| Hold buffers | under 7% of cell area | group 1.93%, stack 4.14%, top's own cells 6.31%, whole block 2.13% | `make measure-summary` and `make measure-top-hold`, R12, R16, R17 | met |
| H-tree tap spread | 15 ps at most | 4.95 ps at SS, 4.81 ps at FF | `make measure-summary`, F6 | met |
| Insertion from the clock pin | 650 ps at most | 492.7 ps at SS, 308.7 ps at FF | `make measure-summary`, F6 | met |
| Core-domain skew | 120 ps at most | 78.3 ps at SS, 48.9 ps at FF | `make measure-summary`, F6 | met |
| Static IR drop | 3% per rail (2.5% top, 0.5% partition) | top 0.57% VDD, 0.62% VSS, fed at the chip's bumps (S10); group 0.44% VDD, 0.41% VSS (S11); stack 0.17% VDD, 0.28% VSS (S9) | whole runs S9, S10, S11 | met |
| NoC to scheduler latency | 7 cycles at most | 4 cycles | bench `+test=latency`, 04dffcc | met |
| Poison to redirect latency | 12 cycles at most | 10 cycles in each group | bench `+test=latency`, 04dffcc | met |
| Sustained accepts | 100 D = 1,800 in 3,600 cycles | 1,904 (D = 18) | bench `+test=workload`, 04dffcc | met |
| Equivalence of the routed netlists | proved | passed at every level | whole runs S9, S10, S11; `make equiv-LEVEL` in the clean-checkout CI run of bf4d3f3 | met |

Skew is the spread of the late clock arrivals over every core-domain
register and macro clock pin of the block at one corner. Hold buffers are the
cells named as such by the repair; the top's own share is that of its own
cells alone, the whole block's that of all levels together.

The mission counts about 322,000 cells and 72 macros. The routed databases
(runs R12, R16 and R17) hold the following placed cells, without fillers,
decap cells and taps.

| Level | Synthesized | Placed, routed | Copies | Block total |
|---|---|---|---|---|
| `ras_channel_group` | 70,408 | 82,437 | 4 | 329,748 |
| `ras_stack` | 6,107 | 7,521 | 1 | 7,521 |
| `ras_top` (own cells) | 4,912 | 17,204 | 1 | 17,204 |
| Block | 292,651 | | | 354,473 |

The block holds 354,473 placed cells and 72 macros (16 in each group, 8 in
the stack), about 10% above the mission's estimate. The top's own cells
include about 6,900 port buffers, the H-tree and 1,345 hold buffers.
Nothing was padded or cut to meet the estimate, and the specification's
level table gives these sizes.

## Sign-off

Each level has had a whole `signoff run` in both modes at SS, TT and FF with
extracted parasitics on the layouts that stand, all three in one build
folder (run record `runs/signoff_second.rst`). Both partitions are signed
off. The top passed every item but `levels`, because its run began before the
partitions' runs had ended; a run of that item alone has since passed 2 of
2, and a whole run of the top after them is still to be made. The runs are
listed below. `make signoff` now begins the top's whole run only once both
partitions' runs have ended, and the row that listed `levels` is taken out
of `signoff/pending`, so that the next whole run of the top judges it with
nothing pending.

| Level | Run | Layout | Verdict | Failing items |
|---|---|---|---|---|
| `ras_channel_group` | S6, 05e1d9d | R12 | FAIL | record only: three figures new to the command were not yet in `runs/signoff.csv`; 27 items passed |
| `ras_channel_group` | S11, bf4d3f3 | R12 | **SIGNOFF PASS** | none; 27 items passed, with IR at 0.44% on VDD and 0.41% on VSS |
| `ras_stack` | S9, 5155daa | R16 | **SIGNOFF PASS** | none |
| `ras_top` | S10, bcb296c | R17 | FAIL | levels only: the run began while the partitions' runs S9 and S11 were still going, and found no finished run of theirs; 27 items passed, among them slack (39 of 39, +5.8 ps setup, +7.3 ps hold), DRC, IR and goals (area 136,594 um2, ratio 6.24) |

The memory-pin DRC markers of the earlier runs came from the project's GDS
merge, which drew the kit's LEF abstracts into the memories; the memories are
now outlines, and sign-off takes them as black boxes (run record
`runs/memory_pin_drc.rst`). The top's grid joins each metal from M5 up only
to its neighbours, so the M6 width and V7 enclosure markers of the M5-to-M8
stacks are gone. The top's IR analysis is fed at the chip's bumps.

The project's own checks stand in for what the command does not measure:
`make measure-summary` (utilization, channels, SLVT, hold buffers, tap
spread, insertion, skew, flat timing), `make model-check` (the partitions'
timing models against flat timing), `make hold-classes` (the top's hold
buffers by path), `make scan-sim` (every chain of the routed netlists, seen
to fail on a broken chain by `make scan-sim-bad`) and `make reset-sim` (seen
to fail without reset by `make reset-sim-bad`).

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
| `make signoff` | every level to GDS; the partitions' whole sign-off runs and the own scripts, side by side under `-j`; then the top's whole run (`SIGNOFF_FLAGS=--release` applies the release bars) |
| `make equiv-LEVEL` | equivalence of the routed netlist with the RTL |
| `make sim TEST=NAME` | one testbench run in the simulator |
| `make model` | both protocol models (outside CI) |

`LEVEL` is `ras_channel_group`, `ras_stack` or `ras_top`. The project needs
the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is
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
