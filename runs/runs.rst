==============
Placement runs
==============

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
