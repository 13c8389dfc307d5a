=====================================================
Run record: routing tracks of the spine channel (R17)
=====================================================

1 Measurement
=============

The top's spine channel runs along the north edge of the block, above the
five partitions, and holds the top's own logic, the buffers of the NoC pins
and the ``core_clk`` H-tree. Release 2.0 plans the top's floorplan again, so
the routed top of release 1.0 (layout R17) was measured first. Layout R17 was
rebuilt at commit 2f97fdf in a build folder of its own, and this record calls
that rebuild run R17. Its repair stage gave the figures of the run table's
R17 row (setup +13.9 ps, hold +8.8 ps, no router DRC violation, 1,822 um2 of
cells).

The figures were made by the following commands. The second one writes the
record line and the report ``build/measure/ras_top.spine_tracks.rpt``, and
``make measure-summary`` then ran every figure in 1 minute (28 lines, none
missed).

::

    make -j3 build/flow/ras_top/final.def THREADS=4 PNR_THREADS=4
    make measure-ras_top-spine_tracks
    make measure-summary PNR_THREADS=4 FLAT_THREADS=4

``scripts/measure.py spine-tracks`` reads the routed DEF (``final.def``),
the technology LEF, the cell LEFs and the partitions' abstracts. It finds
every region from the design, never from coordinates:

- the spine channel, between the highest partition's top edge and the top
  edge of the core rows, over the die's length (140.40 to 147.42 um high,
  923.184 um long in R17);
- each plain channel between neighbouring partitions, the west and east ends,
  and the south strip below the partitions;
- the area over each partition, on the layers that its abstract does not
  obstruct (M6 and M7);
- the spine cut at the partitions' edges, to show where along the die the
  tracks fill.

2 Formula
=========

The share of a region's tracks in use on one layer is

::

    share = sum(L x n) / F

where L is the length of each signal wire on the layer, clipped to the region,
and n is the number of tracks that the wire takes. A wire of the default rule
takes one track. A wire of a nondefault rule takes
ceil((rule width + rule spacing) / track pitch), as the router counts it: the
H-tree's 0.16 um wires take four M6 or M7 tracks, and the clock tree's rule
two. F is the free track length of the region. Every track of the layer's
preferred direction (from the DEF's track grid) that lies in the region counts
with its length there, less every piece that a power or other special shape
blocks. A shape blocks the tracks closer to it than the layer's spacing for
its width plus half a wire width, so a 0.288 um M6 strap takes seven M6
tracks and a 0.12 um M5 strap six M5 tracks. On a uniform grid F equals
(region area less the blocked area) / pitch, so the share equals wire length
x pitch / (area less special shapes), with each shape grown by its spacing.

Vias, the via pads of signal nets and pin patches are not counted. A wrong-way
jog counts as wire on the layer it is drawn on. The report also gives the
share with the drawn shapes alone (``share_drawn_%``), which is the plain area
formula. It reads up to 3.5 points lower on M6 and no higher anywhere.

3 Figures
=========

3.1 Spine channel
-----------------

The spine's figures per layer are given in the following table. Horizontal
tracks run along the spine and vertical ones cross it.

=====  =========  ========  ======  ===========  =========  =====  ===========
Layer  Direction  Pitch nm  Tracks  Free um      Wire um    Share  Drawn only
=====  =========  ========  ======  ===========  =========  =====  ===========
M2     H          38.6      182     147,674.6    49,576.7   33.6%  33.6%
M3     V          36.0      25,644  178,338.3    29,127.0   16.3%  16.2%
M4     H          48.0      146     133,198.4    51,996.6   39.0%  38.6%
M5     V          48.0      19,233  121,716.4    18,445.8   15.2%  14.5%
M6     H          64.0      110     82,163.4     39,603.1   48.2%  44.7%
M7     V          64.0      14,425  87,834.2     4,661.1    5.3%   5.1%
=====  =========  ========  ======  ===========  =========  =====  ===========

M2 has seven tracks in each 0.27 um row, one of them under the rail, hence
the mean pitch of 38.6 nm. The three M6 straps that cross the spine take 21
of its 110 tracks. The worst of M3 to M7 is M6 at 48.2%, against the release
target of 80% at most.

The spine's share along the die is given in the following table, cut at the
partitions' edges.

==================  =============  =====  =====  =====  =====  =====  =====
Above               x um           M2     M3     M4     M5     M6     M7
==================  =============  =====  =====  =====  =====  =====  =====
west end            0.0-4.3        4.0    0.7    16.0   3.9    18.0   1.5
u_group0            4.3-210.8      23.7   12.1   30.8   11.2   40.9   1.7
u_group0-u_group1   210.8-215.1    41.8   5.3    39.6   4.1    51.7   4.7
u_group1            215.1-421.6    45.9   20.8   52.1   19.7   65.0   8.7
u_group1-u_stack    421.6-426.0    44.4   37.1   61.2   27.9   72.7   15.5
u_stack             426.0-497.2    57.2   26.4   72.7   19.7   79.2   13.5
u_stack-u_group2    497.2-501.6    49.6   36.6   61.9   30.7   73.3   16.1
u_group2            501.6-708.0    41.1   18.5   46.3   18.4   55.3   7.0
u_group2-u_group3   708.0-712.4    29.7   2.8    31.5   2.2    44.2   2.5
u_group3            712.4-918.9    16.1   10.9   15.9   10.2   21.5   0.8
east end            918.9-923.2    0.0    0.0    0.0    0.0    0.0    0.0
==================  =============  =====  =====  =====  =====  =====  =====

The spine above the stack is the fullest part: 79.2% of its M6 tracks and
72.7% of its M4 tracks are in use. The record file carries this figure as
``ras_top.spine_tracks_peak``, reported beside the judged one.

3.2 Channels, south strip and partitions
----------------------------------------

The other regions' shares are given in the following table, in percent of
each region's free track length. Over a partition only M6 and M7 belong to the
top.

==================  =====  =====  =====  =====  =====  =====
Region              M2     M3     M4     M5     M6     M7
==================  =====  =====  =====  =====  =====  =====
u_group0-u_group1   0.1    0.0    0.3    0.1    1.1    0.2
u_group1-u_stack    2.7    10.4   3.4    14.3   4.1    13.1
u_stack-u_group2    3.2    9.5    3.0    14.0   4.2    12.1
u_group2-u_group3   0.1    0.0    0.1    0.0    0.7    0.1
west end            0.2    0.3    0.4    1.3    1.0    1.3
east end            0.0    0.0    0.0    0.0    0.0    0.0
south strip         0.9    4.4    1.4    11.0   0.0    0.0
over u_group0                                   1.3    0.1
over u_group1                                   2.6    1.2
over u_stack                                    6.5    3.2
over u_group2                                   2.3    1.2
over u_group3                                   0.5    0.0
==================  =====  =====  =====  =====  =====  =====

4 Bus classes
=============

Each net is classed by the partition pin or block port that it reaches,
directly or through buffers (``BUF*`` and ``HB*`` cells): the groups' event
uplinks to the stack with their credits (``spine_evt_*``), the stack's
broadcasts (``spine_bcast_*``), the error-counter inputs (``spine_ue_count``,
``spine_ce_count``), the stack's table access (``spine_reg_*``,
``spine_init_done``, ``spine_log_ptr``), control (``spine_reset``,
``spine_enable``, ``spine_discard``, ``spine_group_id`` and the reset pins),
the NoC and scheduler port buffers, APB, clock (every clock net) and scan
(``scan_*``, ``test_mode``, ``scan_en`` and the nets that feed only scan
inputs). A net that reaches none takes the class of the top's module whose
registers it joins (``u_core_regs`` and ``u_bridge_core`` as core registers,
``u_error_counters`` as error counters, the APB bridge, registers and
crossings as APB), and the synthesized logic between such registers takes the
class of the nearest classed net. The shares of the whole spine and of the
spine above the stack are given in the following table, in percent of each
layer's free track length.

====================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Class                 Spine                                       Above ``u_stack``
--------------------  ----------------------------------------  ----------------------------------------
\                     M2     M3     M4     M5     M6     M7     M2     M3     M4     M5     M6     M7
====================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
uplinks               10.9   1.6    10.0   1.3    4.3    1.0    7.9    1.5    7.0    2.0    2.2    1.3
broadcasts            0.5    0.4    8.9    1.9    26.5   2.5    1.6    1.0    13.2   4.6    30.0   5.1
error-counter inputs  3.0    0.3    1.5    0.1    0.7    0.0    0.0    0.0    0.2    0.0    0.0    0.1
table access          0.3    0.1    0.3    0.1    0.1    0.1    3.3    1.8    3.3    1.7    0.9    0.8
control               0.4    0.1    0.5    0.1    0.4    0.1    0.6    0.2    0.6    0.2    1.1    0.2
NoC ports             0.6    8.0    0.8    9.3    0.0    0.1    0.0    0.0    0.0    0.0    0.0    0.0
APB                   0.4    0.3    0.5    0.1    0.1    0.0    5.2    3.2    5.7    0.8    1.7    0.2
core registers        2.2    1.2    2.9    0.6    1.7    0.2    18.0   10.0   20.7   4.0    11.4   1.6
error counters        4.0    2.4    5.5    0.9    3.1    0.3    7.8    4.1    13.3   3.8    12.2   1.0
clock                 0.2    0.2    0.3    0.1    4.9    0.4    1.0    1.0    2.5    1.0    16.2   1.5
scan                  11.2   1.7    7.9    0.7    6.4    0.6    11.7   3.7    6.3    1.8    3.3    1.7
all                   33.6   16.3   39.0   15.2   48.2   5.3    57.2   26.4   72.7   19.7   79.2   13.5
====================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

Along the whole spine the broadcasts fill M6, with more than half of its
load, and the uplinks and the scan chains' wires from the west end share M2
and M4. Above the stack the top's own registers and counters take most of M2
and M4, and M6 carries the broadcasts, the register and counter logic and
the H-tree's trunks at four tracks a wire. The NoC port nets cross the spine
on M3 and M5, and little of them runs along it.

5 Global route
==============

The global route stage (``build/flow/ras_top/logs/global_route.log``) left
no overflow, after four rounds:

::

    [INFO GRT-9038] Overflow of the first routes: 126172 tracks on 8281 gcell edges, 8281 edges short of tracks.
    [INFO GRT-9038] Overflow: 86 tracks on 84 gcell edges, 84 edges short of tracks.
    [INFO GRT-9038] Overflow: 8 tracks on 8 gcell edges, 8 edges short of tracks.
    [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 3 edges short of tracks.
    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 1 edges short of tracks.
    [INFO GRT-9011] Tightest area (436.6, 143.6) (438.9, 145.9) um: 117% of what detailed routing can fill; 1.5% of the die is above 100%.

The router splits its overflow by layer only in the final congestion report,
where every layer reads 0, and the stage writes no congestion report when
none is left. The global route was therefore repeated on ``6_cts.odb`` of
the same build, with the stage's settings and hook, once with a report after
every round and once with the extra rounds turned off. The first repeat gave
the same log lines as the stage. The second gave the split by layer after
the main rounds, as in the following table. Its total is 82 tracks where the
stage had 86, because with no extra rounds the router first took the
nondefault rules off three clock nets (``clknet_1_0__f_core_clk``,
``clknet_1_1__f_core_clk``, ``htree_middle_clock``).

=====  ===============  =================  =========
Layer  After the main   Max H / Max V      End
       rounds
=====  ===============  =================  =========
M2     45               2 / 0              0
M3     0                0 / 0              0
M4     29               1 / 0              0
M5     1                0 / 1              0
M6     7                1 / 0              0
M7     0                0 / 0              0
=====  ===============  =================  =========

The congestion report of that repeat lists 79 gcell edges, 78 of them
horizontal. Seventy-one stand in the spine between x = 210.3 and 571.7 um:
34 above the stack, 29 above ``u_group1``, 6 above ``u_group2``, one above
the east end of ``u_group0`` and one in the channel beside it. The other
eight stand over the top 2.5 um of ``u_stack`` and ``u_group1``, seven of
them horizontal and so on M6, where the M6 straps leave one to three tracks
in a gcell. The rounds of the stage's own route ended above the
stack: its reports after rounds 1, 2 and 3 list 7, 3 and 1 edges, all
between x = 437.2 and 492.5 um, the last at (437.2, 145.4) um. The split of
the first routes' 126,172 tracks is not printed by the router and was not
measured.

6 Before and after
==================

The figures against the release target are given in the following table.
The re-planned floorplan is measured by the same command once it is routed.

==========================================  ===========  ===============  =========
Figure                                      Target       R17 (before)     After
==========================================  ===========  ===============  =========
Spine tracks, worst of M3 to M7             80% at most  48.2% (M6)       not built
Spine tracks, M2                            reported     33.6%            not built
Spine tracks, fullest span (M6)             reported     79.2% (u_stack)  not built
Global route, overflow after main rounds    --           86 tracks        not built
Global route, overflow at the end           0            0                not built
==========================================  ===========  ===============  =========

7 What the figures leave out
============================

- The judged figure is the mean over the whole spine. The spine above the
  stack stands at 79.2% on M6, and its tightest gcell at 117% of what detailed
  routing can fill, while the mean reads 48.2%. A floorplan can therefore
  meet the target with its centre full.
- The M2 to M5 via stacks under every M5 strap put a column of M3 and M4 pads
  on every rail. The gaps between the pads count as free track length,
  although a wire cannot pass the column along the track, so the M3 capacity
  reads up to about 4% high (five of the 120 tracks of each 4.32 um strap
  pitch).
- Signal vias and pin patches are not counted, and a wrong-way jog counts
  once on its layer though it crosses several tracks.
- The spine ends at the core's top edge. The 0.54 um above it, where the
  block's pins stand, is not measured, while the specification's floorplan
  section counts the spine's 7.56 um with it.
- The classes follow net and pin names through buffers. Synthesized logic
  takes the class of its nearest register, and ``test_mode`` counts as scan.
- The figures rest on the router's own wires in the DEF. They were not
  compared with an extraction or with another reader of the DEF, only with
  the router's wire length by layer (``route_wire.rpt``), which the same
  reader matches within 0.4% on the detailed route's own DEF.
