# Srirangam-RAS

Srirangam-RAS is the RAS engine of one HBM3E stack of the accelerator. It sits
between the NoC and the 32 pseudo-channel schedulers of its stack, tracks poison
on reads, retires a row that returns an uncorrectable read to a spare row of its
bank, replays the row's outstanding reads in order and redirects its queued
writes. The block is built in ASAP7 for a 1.2 GHz core clock as four
channel-group partitions and one stack partition under a top level, with 72
SRAM macros.

![Routed top level](doc/images/ras_top_routed.png)

The picture shows the routed top level (run R11 of the runs table, flow of
ddb4783), drawn from its merged GDS by `scripts/picture_gds.py`; the
partitions' pictures of run R10 are `doc/images/ras_channel_group_routed.png`
and `doc/images/ras_stack_routed.png`. From west to east it shows `u_group0`,
`u_group1`, `u_stack`, `u_group2` and `u_group3`, under the spine channel
that holds the top's own logic and the `core_clk` H-tree, with the rows for
the scheduler ports' buffers along the south edge.

## Status

The design is **not signed off**. Every level is taken at full size through
synthesis, placement with scan, its clock tree (the top's is the scripted
H-tree), global and detailed routing, fill, extraction and a repair on the
extracted parasitics, and the merged GDS is written. CI runs the flow through
detailed routing and the repair at every level. Whole sign-off runs and their
open items are described below; every miss stands in `signoff/pending`.

RTL freeze is declared at 0f1c3e0: the RTL is that of bb8da78, unchanged
since. From then on an RTL change needs a reason from a report, a review or
a failing test, named in its commit, and coverage runs in CI.

## Targets and results

Each figure names the run and commit that gave it. Timing is with extracted
parasitics, 5% OCV on cells and nets, 25 ps setup and 8 ps hold uncertainty.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup at SS, 0.833 ns | WNS >= 0 | group +6.5 ps, stack +10.2 ps, top -14.9 ps (flow); sign-off: group and stack pass, top -10.5 ps | runs R10, R11 (repair stage); whole runs S2, S3, S4 | open at the top |
| Hold at SS, TT and FF | slack >= 0 | group +7.6 ps, stack +8.3 ps, top +6.7 ps (flow); sign-off: group and stack pass, top -1.3 ps at FF | runs R10, R11; whole runs S2, S3, S4 | open at the top |
| Flat timing, both levels | setup and hold >= 0 | SS func -22.1 / +24.0 ps, SS shift +57.8 / +24.0 ps, FF func +182.8 / +6.9 ps, FF shift +391.1 / +7.8 ps (setup / hold) | flat run F3, ddb4783 | open: SS func setup |
| Router DRC | 0 markers | 0 at every level | run R10 | met |
| Partition utilization | 62% | group 61.9%, stack 57.8% | `make measure`, run R10 | met for the group; open for the stack, whose macros set its width |
| Plain channels | 12 um at most | 4.32 um between partitions | `make measure`, run R10 | met |
| SLVT share | 32% of cells at most | group 6.4%, stack 5.4%, top 6.5%, whole block 6.4% | `make measure`, run R10 | met |
| Hold buffers | under 7% of cell area | group +7.6 ps, stack +8.3 ps, top +6.7 ps (flow); sign-off: group and stack pass, top -1.3 ps at FFBUF | `make measure`, run R10 | group +7.6 ps, stack +8.3 ps, top +6.7 ps (flow); sign-off: group and stack pass, top -1.3 ps at FFBUF_STATE |
| H-tree tap spread | 15 ps at most | 8.67 ps at SS, 10.94 ps at FF | `make measure`, flat run F2 | met |
| Insertion from the clock pin | 650 ps at most | 620.4 ps at SS, 382.6 ps at FF | `make measure`, flat run F2 | met |
| Core-domain skew | 120 ps at most | 60.9 ps at SS (136.5 ps with both edges' derates), 35.2 ps at FF | `make measure`, flat run F2 | met |
| Static IR drop | 3% per rail (2.5% top, 0.5% partition) | group 0.80% VDD, 0.75% VSS (layout R6); stack within 0.5% (S3); top within 2.5% (S4) | whole runs S2, S3, S4 | open in the group |
| NoC to scheduler latency | 7 cycles at most | 4 cycles | bench `+test=latency`, 04dffcc | met |
| Poison to redirect latency | 12 cycles at most | 10 cycles in each group | bench `+test=latency`, 04dffcc | met |
| Sustained accepts | 100 D = 1,800 in 3,600 cycles | 1,904 (D = 18) | bench `+test=workload`, 04dffcc | met |
| Cells, channel group | estimate 68,000 | 70,151 synthesized at D = 18 | synthesis of bb8da78 | estimate |
| Cells, stack and top | estimates 32,000 and 18,000 | 6,107 and 4,912 synthesized, with nothing padded or cut | synthesis of 55f2839 | estimates corrected in the specification |
| Equivalence of the routed netlists | proved | exit 0 at all three levels | `make equiv-LEVEL`, clean-checkout CI run of 60c84c6 | met |

Skew is the spread of the late clock arrivals over every core-domain
register and macro clock pin of the block at one corner; the latest late
arrival less the earliest early one, with the derates of both edges, is
given beside it. Hold buffers are counted for each partition and for the
whole block; the top's own cells are few, and its hold buffers close the
spine and port paths of the whole block.

## Sign-off

Each level has had one whole `signoff run` in both modes at SS, TT and FF
with extracted parasitics (run record `runs/signoff_first.rst`). Every
failing item stands in `signoff/pending` with its figure and cause.

| Level | Run | Layout | Verdict | Failing items |
|---|---|---|---|---|
| `ras_channel_group` | S2, 699b0bb | R6 | FAIL | gatesim (bench fixed since), DRC on the fakeregfile pins, IR drop at the payload macros, mutants (raised to 90% since) |
| `ras_stack` | S3, 60c84c6 | R10 | FAIL | DRC on the fakeram pins; no row yet in `runs/signoff.csv` |
| `ras_channel_group` | S5, 767de12 | R10 | not finished | DRC on the fakeregfile pins; slack 36 of 36, bench, gatesim 22 of 22, coverage, equivalence, crossings and LVS passed; IR and mutants had not ended |
| `ras_top` | S4, ddb4783 | R11 | FAIL | crossings (listed since, 9 of 9 pass), slack (-10.5 ps setup, -1.3 ps hold), DRC (memory pins; grid via stacks on M6/V7), levels (separate checkouts), record (recorded since) |

The M4 DRC markers of both partitions lie on the 24 nm pin squares of the
kit's memory macros, which the kit ships as abstracts without a layout, so
the wires that end on them are judged without the pin metal. At the top,
the grid's via stacks from the partitions' M5 straps to the M8 straps break
the M6 width and V7 enclosure rules on the strap pitch. The top's
timing misses lie in one window shared by the NoC inputs and the east
groups' outputs, a few ps short after the routed taps and register branch
are balanced. Flat timing (run F3) misses by 22.1 ps at SS on those
outputs, since it derates the whole latency of the launching and the
reference register.

The project's own checks stand in for what the command does not measure:
`make measure-summary` (utilization, channels, SLVT, hold buffers, tap
spread, insertion, skew, flat timing), `make scan-sim` (every chain of the
routed netlists, seen to fail on a broken chain by `make scan-sim-bad`) and
`make reset-sim` (seen to fail without reset by `make reset-sim-bad`).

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
| `make abstract-LEVEL` | LEF and Liberty views at SS, TT and FF in `build/handoff/LEVEL/` |
| `make flat-timing` | flat timing of both levels at SS and FF in both modes, in `build/flat/` |
| `make measure-summary` | the project's own target figures, in one table |
| `make scan-sim-LEVEL`, `make reset-sim` | scan shift through every chain, four-state reset check |
| `make handoff` | the hand-off views in `build/release/` |
| `make signoff` | every level to GDS, one whole sign-off run each, then the own scripts |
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
