# Srirangam-RAS

Srirangam-RAS is the RAS engine of one HBM3E stack of the accelerator. It sits
between the NoC and the 32 pseudo-channel schedulers of its stack, tracks poison
on reads, retires a row that returns an uncorrectable read to a spare row of its
bank, replays the row's outstanding reads in order and redirects its queued
writes. The block is built in ASAP7 for a 1.2 GHz core clock as four
channel-group partitions and one stack partition under a top level, with 72
SRAM macros.

![Placed top level](doc/images/ras_top_placed.png)

The picture shows the placed top level (run P7 of the runs table, flow of 89ca7e3): from west to east
`u_group0`, `u_group1`, `u_stack`, `u_group2` and `u_group3` as abstracts, under
the spine channel that holds the top's own logic.

## Status

The design is **not signed off**. Every level is synthesized at full size and
placed, and CI runs the flow that far. A first trial of the partitions' clock
trees and global route (run record `runs/cts_trial.rst`) is not part of CI
yet; the top's H-tree, detailed routing, GDS and the whole sign-off run are
not done. The testbench passes all nine runs on the RTL, and the mutant scores
of the channel group and the top are under the bar (`runs/mutants.rst`). Open
items are listed in `signoff/pending`.

## Targets and results

Each figure names the run and commit that gave it. Placement figures are at
the slow corner (SS, 0.63 V, 100 C) with ideal clocks, the constraints' 5% OCV
and 25 ps setup uncertainty, scan flops and clock gates, before the clock tree.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup at SS, 0.833 ns | WNS >= 0 | group +31.4 ps, stack +95.4 ps, top +60.9 ps, placed | runs P2, P5, P7; flow of 89ca7e3 | open: no clock tree or routing yet |
| Hold at SS and FF | slack >= 0 | not judged; ideal-clock placement gives -7.4 ps (group) and -6.2 ps (top) at SS | runs P2, P7 | open |
| Uncertainty | setup 25 ps, hold 8 ps | set in every level's constraints | early sign-off, sdc check | set |
| Port delays | NoC 375 ps, scheduler 300 ps, APB 5 ns | set from the mean clock arrival; early sign-off PARTIAL with every item passed | `make early-LEVEL`, 89ca7e3 | set |
| Partition utilization | 62% | group 55.9%, stack 56.7% placed (about 59% with routing growth) | runs P2, P5 | open: the stack's width is set by its macros |
| Plain channels | 12 um at most | 4.32 um between partitions | top floorplan, run P7 | met |
| SLVT share | 32% of cells at most | group 5.1%, stack 0%, top 5.9%, placed | runs P2, P5, P7 | met at placement |
| H-tree tap spread | 15 ps at most | not built |  | open |
| Insertion from the clock pin | 650 ps at most | partitions' own trees 364 ps mean at SS; H-tree not built | runs S3, G2 of `runs/cts_trial.rst` | open |
| Core-domain skew | 120 ps at most | not built |  | open |
| Hold buffers | under 7% of cell area | stack 2.87%, group 1.08% after the partitions' trial trees | runs S3, G2 of `runs/cts_trial.rst` | open: top not built, not signed off |
| Static IR drop | 3% per rail (2.5% top, 0.5% partition) | not run |  | open |
| NoC to scheduler latency | 7 cycles at most | 4 cycles | bench `+test=latency`, 04dffcc | met |
| Poison to redirect latency | 12 cycles at most | 10 cycles in each group | bench `+test=latency`, 04dffcc | met |
| Sustained accepts | 100 D = 1,800 in 3,600 cycles | 1,904 (D = 18) | bench `+test=workload`, 04dffcc | met |
| Cells, channel group | estimate 68,000 | 70,151 synthesized at D = 18 | synthesis of bb8da78 | estimate |
| Cells, stack and top | estimates 32,000 and 18,000 | 6,107 and 4,912 synthesized, with nothing padded or cut | synthesis of 55f2839 | estimates corrected in the specification |
| Equivalence of the placed netlists | proved | exit 0 at all three levels | `make eqcheck-LEVEL`, 89ca7e3 | met |

## Building and testing

The test command, which `.ci/run` runs, is

    make -k -j3 ci

It runs the sign-off command's lock, design and bench checks (and mutants) at
every level, synthesizes and places every level at full size, holds each placed
level to the floorplan and scan targets, runs the early sign-off on each placed
DEF and proves each placed netlist equal to the RTL. Other targets:

| Target | Result |
|---|---|
| `make synth-LEVEL` | netlist in `build/synth/LEVEL/` |
| `make place-LEVEL` | placed database and DEF in `build/flow/LEVEL/` |
| `make picture-LEVEL` | layout picture of the placed level |
| `make eqcheck-LEVEL` | equivalence of the placed netlist with the RTL |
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
