================
Runs of the flow
================

1 Runs
======

Every placement run of the three levels is listed below, oldest first. A run
goes from the synthesized netlist through floorplan, power grid, scan swap,
global placement with scan stitching, and repair with legal placement
(``make place-LEVEL``). Figures come from ``build/flow/LEVEL/place.rpt`` and
the placement log of each run, at the slow corner in functional mode with
ideal clocks, the constraints' 5% derates and 25 ps of setup uncertainty.
Hold is the placed hold slack with ideal clocks, before any hold repair.
Overflow is that of the congestion estimate by global route at the end of
placement. No level is routed yet, so there is no DRC count. The top is
placed against the partitions' placed abstracts, so its figures are
estimates.

The runs are listed in the table below. Runs before 2d68677 used a flow that
was not committed yet, and their logs give only slack and the design area
with macros.

====  ==================================  ======  =========  =======  ========  =======  ========  ===  ========  ===================
Run   Commit                              Level   Stage      WNS ps   TNS ps    Hold ps  Overflow  DRC  Cell um2  Record
====  ==================================  ======  =========  =======  ========  =======  ========  ===  ========  ===================
E1    working tree before 2d68677         group   placement  -204.8   -195,288  --       --        --   --        --
E2    working tree before 2d68677         stack   placement  -37.0    -3,764    --       --        --   --        --
E3    working tree before 2d68677         group   placement  -125.1   -68,405   --       --        --   --        --
E3    working tree before 2d68677         stack   placement  -37.0    -3,764    --       --        --   --        --
E3    working tree before 2d68677         top     placement  -411.8   -15,659   --       --        --   --        --
E4    working tree before 2d68677         group   placement  -150.6   -26,879   --       --        --   --        --
E4    working tree before 2d68677         stack   placement  -37.0    -3,764    --       --        --   --        --
E4    working tree before 2d68677         top     placement  -296.6   -17,140   --       --        --   --        --
E5    working tree before 2d68677         group   placement  -99.2    -30,787   --       --        --   --        --
E6    working tree before 2d68677         group   placement  -99.2    -30,787   --       --        --   --        --
E6    working tree before 2d68677         stack   placement  -37.0    -3,764    --       --        --   --        --
E6    working tree before 2d68677         top     placement  -389.2   -17,512   --       --        --   --        --
E7    working tree that became 2d68677    group   placement  -99.4    -8,826    --       0         --   11,984    place_timing_repair
E7    working tree that became 2d68677    stack   placement  +33.3    0         --       --        --   1,186     place_timing_repair
E7    working tree that became 2d68677    top     placement  -292.7   -4,197    --       --        --   1,211     top_scan_exception
P1    0619ebf (flow as in 2d68677)        group   placement  -98.2    -1,038    --       0         --   12,343    place_timing_repair
P2    working tree after 0619ebf          group   placement  +31.4    0         -7.4     0         --   12,326    place_timing_repair
P3    working tree after 0619ebf          stack   placement  +113.0   0         +1.2     --        --   1,177     place_timing_repair
P4    working tree after 0619ebf          top     placement  +60.9    0         -6.2     --        --   1,176     scan_out_buffer
P5    working tree after 3909207          stack   placement  +95.4    0         0.0      0         --   1,143     place_timing_repair
P6    working tree after 3909207          top     placement  +60.9    0         -6.2     --        --   1,213     top_scan_exception
P7    working tree after 3909207          top     placement  +60.9    0         -6.2     0         --   1,213     top_scan_exception
C1    dcd63f5, clean checkout             group   placement  +31.4    0         -7.4     0         --   --        --
C1    dcd63f5, clean checkout             stack   placement  +95.4    0         0.0      0         --   --        --
C1    dcd63f5, clean checkout             top     placement  +60.9    0         -6.2     0         --   --        --
====  ==================================  ======  =========  =======  ========  =======  ========  ===  ========  ===================

2 Notes
=======

E1 to E6 are the runs whose logs remain in ``build/flow`` (``group_run``,
``stack_run``, ``all_run``, ``top_run``, ``group_run2`` and ``top_run2``).
Their netlists are not recorded. E7 is the last run before the flow was
committed, on the netlists synthesized from the RTL before bb8da78. Where a
log was overwritten by a later run of the same level, its overflow is not
given.

P1 to P7 use the channel-group netlist synthesized from the RTL of bb8da78
(70,151 cells, 16,531 registers) and the stack and top netlists synthesized
from the RTL of 55f2839. P1 is the committed flow on that netlist, so that
the new RTL and the timing repair are judged apart. P5 and later carry the
stack floorplan of 3909207. P6 and P7 differ only in the timing views that the
partitions give the top (a typical view added, then the files renamed), and
their figures are the same. The group run P2 was repeated once with extra
report lines, with the same result.

C1 is ``make -k -j3 ci-flow`` on a clean checkout of dcd63f5 with an empty
home folder: synthesis, placement, the floorplan and slack checks, the early
sign-off and equivalence of every level, in 7 min 42 s. It repeats P2, P5 and
P7 exactly. Every early sign-off ended PARTIAL with every judged item passed,
and every placed netlist was proved equal to the RTL.

3 Routing runs
==============

From the working tree after 89039db every level goes on from legal placement
through the clock tree, global route with repair, detailed route with fill and
extraction, and the repair on extracted parasitics (``make route-LEVEL``).
Figures come from ``cts.rpt``, ``groute.rpt``, ``route.rpt`` and ``eco.rpt``
of each run. Setup is at SS; hold is at SS and FF from the tree on, and at SS,
TT and FF in the repair stage, with estimated wires up to global route and the
extracted SPEF after detailed route. DRC is the router's count of markers.
Overflow is the global router's at the end of its stage. The run record
``route_first_pass`` gives the causes and fixes of R1 to R9.

====  ================================  =====  ============  ======  =======  =======  ========  ===  ========  ================
Run   Commit                            Level  Stage         WNS ps  TNS ps   Hold ps  Overflow  DRC  Cell um2  Record
====  ================================  =====  ============  ======  =======  =======  ========  ===  ========  ================
R1    working tree after 89039db        group  detail route  +5.8    0        +19.3    --        0    12,952    route_first_pass
R1    working tree after 89039db        stack  detail route  +20.3   0        +27.6    2         0    1,251     route_first_pass
R1    working tree after 89039db        top    detail route  --      --       --       1         106  --        route_first_pass
R2    working tree after 89039db        group  detail route  --      --       --       --        554  --        route_first_pass
R2    working tree after 89039db        stack  detail route  +8.4    0        +25.0    --        105  --        route_first_pass
R3    b2c9869                           group  detail route  +2.8    0        +12.1    --        0    12,818    route_first_pass
R3    b2c9869                           stack  detail route  -0.6    --       +39.7    --        0    --        route_first_pass
R3    b2c9869                           top    detail route  -109.1  -13,125  +2.1     12        0    1,694     route_first_pass
R4    working tree after b2c9869        group  detail route  -25.1   --       +8.9     0         0    --        route_first_pass
R5    working tree after b2c9869        group  repair        -11.7   -20.4    +9.0     --        0    --        route_first_pass
R5    working tree after b2c9869        stack  repair        +10.2   0        +8.3     --        0    --        route_first_pass
R6    1428edb                           group  repair        +6.2    0        +6.6     --        0    13,022    route_first_pass
R6    1428edb                           stack  repair        +10.2   0        +8.3     --        0    1,220     route_first_pass
R6    1428edb                           top    clock tree    -112.4  -6,654   +8.2     --        --   --        route_first_pass
R7    working tree after 699b0bb        top    repair        -47.9   -6,706   +8.2     37        0    --        route_first_pass
R8    working tree after 699b0bb        top    repair        -20.9   -792     +2.0     --        0    --        route_first_pass
R9    e23fc53                           top    repair        +0.9    0        +8.0     --        0    2,322     route_first_pass
U1    e23fc53, trial with growth 1.09   group  repair        +1.9    0        +6.1     --        0    13,164    route_first_pass
R10   working tree that became 6850b31  group  repair        +6.5    0        +7.6     --        0    13,150    route_first_pass
R10   working tree that became 6850b31  stack  repair        +10.2   0        +8.3     --        0    1,220     route_first_pass
R10   working tree that became 6850b31  top    repair        -14.9   -68      +6.7     --        0    2,262     route_first_pass
R11   ddb4783                           top    repair        -14.9   -68      +6.7     --        0    2,262     signoff_first
R12a  working tree after 51d6d4f        group  detail route  --      --       --       --        18   --        memory_pin_drc
R12a  working tree after 51d6d4f        stack  repair        +16.0   0        +7.7     --        0    --        memory_pin_drc
R12   working tree that became d4901a6  group  repair        +4.6    0        +9.7     0         0    12,895    outline
R12   working tree that became d4901a6  stack  repair        +30.0   0        +9.7     0         0    1,248     outline
R12   working tree that became d4901a6  top    repair        +5.7    0        +8.8     0         0    1,932     top_hold_buffers
R13   working tree after 41b8385        top    repair        -0.2    -0.2     +8.6     0         0    1,737     top_hold_buffers
R14   05e1d9d                           top    repair        +28.1   0        +7.5     0         0    --        port_window
R15   e211caf                           top    repair        +6.8    0        +8.2     0         0    1,712     port_window
R16   ba58a78                           stack  repair        +30.4   0        +9.9     0         0    1,248     partition_ir
R16   ba58a78                           top    repair        -1.7    -1.7     +8.4     0         1    --        port_window
R17   47ee3c6                           top    repair        +13.9   0        +8.8     0         0    1,822     port_window
T20a  fdff3b8                           top    detail route  --      --       --       0         --   --        spine_tracks
T20b  b8bf722                           top    repair        +3.9    0        +7.9     0         0    2,026     spine_tracks
T20c  cf3ef73                           top    repair        +11.0   0        +6.4     0         0    --        spine_tracks
T20d  30c6fb1                           top    repair        +7.1    0        +9.7     0         0    --        scan
R20   58b072e                           group  repair        +8.3    0        +7.1     0         0    12,860    replay_bridge_layout
R20   58b072e                           stack  repair        +30.4   0        +9.9     0         0    1,197     replay_bridge_layout
R20   58b072e                           top    repair        +19.5   0        +6.7     0         0    2,082     replay_bridge_layout
R20b  58b072e, channels 7.344 um        top    repair        +2.0    0        +9.4     0         0    --        replay_bridge_layout
R20c  R20b, repair aim 15 ps            top    repair        +2.6    0        +9.4     0         0    --        replay_bridge_layout
R20d  R20c, more repair effort          top    repair        +0.5    0        +7.9     0         0    --        replay_bridge_layout
R20e  58b072e, end margins 2.592        top    repair        -31.1   -2,844   -17.7    0         0    --        replay_bridge_layout
R20f  58b072e, spine 10.26 um           top    repair        +1.3    0        +9.3     0         1    --        replay_bridge_layout
R20g  R20b, finer tap trim              top    repair        +3.7    0        +7.1     0         0    --        replay_bridge_layout
====  ================================  =====  ============  ======  =======  =======  ========  ===  ========  ================

T20a is the 2.0 RTL on release 1.0's outline: the router left 58,818 markers,
most on M6 over the north edge of ``u_group1``. T20b to T20d are on the 2.0
outline (spine 10.80 um, channels 8.208 um), T20c and T20d with the top's
placement density at 0.40 and T20d with the reset synchronizers on the
chains.

R9 is the top of e23fc53 on the partitions of R6, with its repair stage run
once more by hand after the hook of ea7d17c was added; make would have run
it from the floorplan, since the settings had changed. U1 ran in a separate
checkout with only the channel group's growth setting changed.

R10 is the layout that the working tree gave once the group's growth and
output budgets of 6850b31 and the top's tuned delay buffers were in; its
top's repair stage was run by hand on the routed database, and its figures
are those of the stage's report. R11 repeats the top of R10 from the
floorplan with the H-tree's nets renamed, and gives the same figures.

R12a is the first pass on the floorplan for the outline limits, with every
macro's pin edge on an M5 track and the first port budgets: the group's
router left 18 markers and the flow stopped at extraction, and the stack
routed clean. R12 is the pass that stands for the partitions: macros at
their earlier x positions, the group's straps on a 1.92 um pitch and the
budgets of the specification. R13 to R15 are the top alone on the partitions
of R12: R13 with the hold padding off, R14 with 5 ps of setup aimed for on
extracted wires, and R15 with test mode free in the flow and the tap trim
held to whole helpful steps. R16 put the stack's straps on the group's
1.92 um pitch and took the top from the floorplan onto it; the top's repair
stopped 1.7 ps short on a spine path and the router left one RECTONLY marker
on an H-tree wire. R17 is R16's top from the tree stage with the setup-repair
hook. Each ran from the stage that its change touched. The top's cell area is its own cells
from ``make measure-top-hold``.

4 Flat timing and measurement runs
==================================

Flat timing (``make flat-timing``) times the block across both levels at SS
and FF in both modes, with every level's routed netlist and SPEF, and
``make measure-summary`` takes the project's own target figures from it and
from the routed DEFs. Setup and hold are the worst slack over the block.

====  =======  ==========  ======  =====  ========  =======  ===========  ==========
Run   Layout   Commit      Corner  Mode   Setup ps  Hold ps  Spine setup  Spine hold
====  =======  ==========  ======  =====  ========  =======  ===========  ==========
F1    R9, R6   ea7d17c     SS      func   -11.9     +23.6    +51.8        +85.5
F1    R9, R6   ea7d17c     FF      func   +169.8    +7.0     +332.4       +21.9
F2    R10      6850b31     SS      func   -22.1     +24.0    --           --
F2    R10      6850b31     FF      func   +182.8    +6.9     --           --
F3    R11      ddb4783     SS      func   -22.1     +24.0    --           --
F3    R11      ddb4783     SS      shift  +57.8     +24.0    --           --
F3    R11      ddb4783     FF      func   +182.8    +6.9     --           --
F3    R11      ddb4783     FF      shift  +391.1    +7.8     --           --
F4    R12      d4901a6     SS      func   +4.6      +25.4    +12.8        +103.1
F4    R12      d4901a6     SS      shift  -330.5    +25.4    +9,179.8     +103.1
F4    R12      d4901a6     FF      func   +185.5    +7.5     +319.7       +45.0
F4    R12      d4901a6     FF      shift  +242.5    +7.5     +9,486.7     +45.0
F5    R15      e211caf     SS      func   +4.3      +25.4    +58.3        +92.4
F5    R15      e211caf     SS      shift  +150.9    +25.4    +9,225.3     +92.4
F5    R15      e211caf     FF      func   +192.0    +7.7     +349.2       +35.8
F5    R15      e211caf     FF      shift  +478.9    +7.7     +9,516.2     +35.8
F6    R17      47ee3c6     SS      func   +14.0     +24.1    +14.0        +95.1
F6    R17      47ee3c6     SS      shift  +205.3    +24.1    +9,181.0     +95.1
F6    R17      47ee3c6     FF      func   +195.4    +7.6     +327.9       +31.3
F6    R17      47ee3c6     FF      shift  +470.8    +7.6     +9,494.9     +31.3
====  =======  ==========  ======  =====  ========  =======  ===========  ==========

The shift runs of F1 gave +77.1 / +23.6 ps (SS) and +404.8 / +8.3 ps (FF).
The spine columns of F2 and F3 are in ``build/flat/CORNER_MODE/summary.txt``
of those runs and were not copied here.

5 Whole sign-off runs
=====================

The whole sign-off runs S1 to S5 are described in the run record
``signoff_first``, and S6 to S11, on the floorplan for the outline limits, in
``signoff_second``. The runs after them are listed in the following table.

===  =======  =====  ======  =============  ===================================  ===========
Run  Commit   Level  Layout  Flags          Verdict                              Record
===  =======  =====  ======  =============  ===================================  ===========
V1   7f33000  group  R12     ``--release``  SIGNOFF PASS (29 passed)             ``release``
V1   7f33000  stack  R16     ``--release``  SIGNOFF PASS (29 passed)             ``release``
V1   7f33000  top    R17     ``--release``  FAIL: ir (6.12% / 5.54%), record     ``release``
S12  1db373a  top    R17     ``--record``   SIGNOFF OPEN: ir listed (28 passed)  ``top_ir``
S13  7a1773e  group  R12     ``--release``  SIGNOFF PASS (29 passed)             ``release``
S13  7a1773e  stack  R16     ``--release``  SIGNOFF PASS (29 passed)             ``release``
S13  7a1773e  top    R17     ``--release``  FAIL: ir (6.12% / 5.54%), 29 passed  ``release``
S14  d6c4981  group  R12     none           SIGNOFF PASS (29 passed)             ``eco_ue_limit``
S14  d6c4981  stack  R16     none           SIGNOFF PASS (29 passed)             ``eco_ue_limit``
S14  d6c4981  top    R17     none           SIGNOFF OPEN: ir listed (29 passed)  ``eco_ue_limit``
S15  f31b420  ECO    E5      ``--release``  cut before its end: frozen,          ``eco_ue_limit``
                                            electrical, slack, ir failed
S17  f9125a3  ECO    E8      ``--record``   FAIL: crossings, record; open:       ``eco_ue_limit``
                                            mutants, ir, goals (26 passed)
V3   45a6457  group  R12     ``--release``  SIGNOFF PASS (29 passed)             ``eco_ue_limit``
V3   45a6457  stack  R16     ``--release``  SIGNOFF PASS (29 passed)             ``eco_ue_limit``
V3   45a6457  top    R17     ``--release``  FAIL: ir (6.12% / 5.54%), 29 passed  ``eco_ue_limit``
V3   45a6457  ECO    E8      ``--release``  FAIL: ir, goals (listed), 29 passed  ``eco_ue_limit``
S20  45b7d68  group  R20     ``--record``   SIGNOFF PASS (28 passed)             ``replay_bridge_layout``
S20  45b7d68  stack  R20     ``--record``   SIGNOFF PASS (28 passed)             ``replay_bridge_layout``
S20  45b7d68  top    R20     ``--record``   OPEN: ir, goals listed (27 passed)   ``replay_bridge_layout``
S21  18d02fc  top    R20     ``--record``   OPEN: ir, goals listed (27 passed)   ``replay_bridge_layout``
S22  0260e57  top    R20     ``--only ir``  OPEN: ir listed (6.12% / 5.51%)      ``top_ir``
===  =======  =====  ======  =============  ===================================  ===========

S13 repeated the release commands on a clean checkout, in a new build folder,
with the sign-off command's version 1.6d; its hand-off files equal V1's
(run record ``release``, section 8).

S14 is ``make -j3 signoff`` on d6c4981 in a new build folder on this
machine (16:02 to 17:24), which rebuilt the released layouts as the start of
release 1.1's ECO; its IR runs read 2.28% / 1.65% by ``make ir-spread`` and
2.74% by ``make ir-spread-bad``. The ECO's layouts T1 to T9 and E1 to E8,
the runs on them (V2, S15 to S18) and the release run V3 of 1.1 are listed in
the run record ``eco_ue_limit``.

6 Release run and IR runs
=========================

Release run V1 is ``make -j3 signoff SIGNOFF_FLAGS=--release`` and ``make
handoff`` on a clean checkout of 7f33000 (release 1.0), in a new build
folder (run record ``release``). It rebuilt every level from its RTL to the
same routed layouts as R12, R16 and R17 and to the flat timing of F6. The IR
runs below are on its database (run record ``top_ir``); I1 is a copy of it
rebuilt from the power stage with a stronger top grid.

===  =======  ======================================================  =============  ===========
Run  Commit   Case                                                    VDD            VSS
===  =======  ======================================================  =============  ===========
V1   7f33000  sign-off command, partitions on their pins' centre      6.12%          5.54%
I1   7f33000  command's power and ir, M8 2.0 um on 5.4 um, M9 2.0 um  4.23%          4.05%
P1   1db373a  ``make ir-spread``, partitions spread                   2.28% (met)    1.65% (met)
P2   1db373a  ``make ir-spread-bad``, 20% more power                  2.74% (fails)  --
P3   1db373a  own check, loads on the centre crossings                7.11%          --
P4   1db373a  own check, the top's cells alone                        0.68%          0.70%
S13  7a1773e  sign-off command 1.6d, layouts rebuilt equal to V1's     6.12%          5.54%
S13  7a1773e  ``make ir-spread`` (``-bad``: 2.74%, fails)             2.28% (met)    1.65% (met)
===  =======  ======================================================  =============  ===========

I1 left 53 router markers in its repair stage and was not taken.
