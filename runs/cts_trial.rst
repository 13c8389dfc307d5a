=====================================================
Run record: partition clock tree and global route
=====================================================

1 Cause
=======

The partitions stopped at legal placement with ideal clocks, so neither the
insertion delay that the top's H-tree is balanced against nor hold with a
built tree had been seen. The specification (section 11) builds every
partition's tree to one insertion target,
about 350 ps at SS, with the stack padded to the groups' figure, and the
specification limits hold buffers to 7% of the cell area. Two stages were
added for the partitions and tried on the stack, then on the channel group,
on the working tree after dff59d5. They are not part of CI.

2 Stages
========

``flow/cts.tcl`` reads ``5_place.odb`` and writes ``6_cts.odb``. Clock wires
are estimated on M5. The SRAM clock pins are taken off the clock net, and
the tree is built from LVT buffers (BUFx4 to BUFx12f, BUFx16f at the root)
with a skew limit of 40 ps and no inverters. Each macro then gets a copy of
its nearest leaf buffer that no clock gate feeds, driven from that leaf's
input and placed at the macro's clock pin. A tree whose mean late arrival
at the flops lies below 350 ps is padded at its root with BUFx2 cells, one
at a time. The constraints are then read again with ``::clock_tree_built``
set, so that the port budgets follow the tree, and setup (10 ps margin) and
hold (5 ps margin) are repaired before legal placement. Cells that the hold
repair adds are counted as hold buffers.

``flow/global_route.tcl`` reads ``6_cts.odb``, routes on M2 to M5 without
layer adjustments, writes ``7_groute.odb`` with its guides, and reports
timing on the global-route parasitics. The targets are ``make cts-LEVEL``
and ``make groute-LEVEL`` for both partitions.

Every run below was made in a private build folder, from copies of the
placed databases of the clean-checkout run C1, at SS in functional mode,
with 5% derates, 25 ps of setup and 8 ps of hold uncertainty. Arrivals are
taken at register clock pins, the early one with the early derate and the
late one with the late derate. Hold buffer area is given against the area
of all standard cells after repair.

3 Trials
========

Three ways of clocking the SRAMs were tried on the stack, and the third was
kept:

* S1 connected each macro clock pin straight to the nearest free leaf net.
  The leaves that no clock gate feeds are few in the stack (8 of 27 leaf
  buffers), so the macros hung far from their driver and were clocked up
  to 575 ps, 135 ps after the latest flop. Hold into the macros then took 1,238
  buffers, 8.03% of the cell area.
* S2 left the macro clock pins on the tree (a scratch copy of the stage
  outside the repository). This tree builder balanced them with the flops
  (303 to 362 ps), and hold took 462 buffers, 3.35%.
* S3 takes the pins off and gives each macro its own copy of the nearest
  leaf buffer. Hold took 400 buffers, 2.87%, but the added load on the
  leaves' inputs widened the flop arrivals from 67 to 84 ps and cost 8 ps
  of setup against S2.

The group was first run as G1, where only the register files' read clocks
were taken off and their write clocks stayed on the tree. G2 takes off
every macro pin on the clock net. The lines below are from the stack's S3
log and the group's G2 log.

::

    [INFO CTS-0901]  Latency 171.9 - 183.8 ps, skew 11.9 ps, largest slew at a register 38.1 ps, wire 3100 um
    Tree built: flops 148.1 to 209.6 ps, mean 188.4
    Padded by 9 buffers: flops 298.7 to 382.2 ps, mean 361.0

    [INFO CTS-0901]  Latency 299.0 - 314.3 ps, skew 15.3 ps, largest slew at a register 37.7 ps, wire 36124 um
    Tree built: flops 266.8 to 332.7 ps, mean 322.3
    Padded by 2 buffers: flops 303.4 to 375.1 ps, mean 364.6
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 1683 hold buffers.

4 Results
=========

The table below gives the placed figures (ideal clocks, from C1) against
those after the tree and after global route. Arrivals are in ps at SS. After
the tree they are given for flops and macros apart, with the mean late
arrival at the flops. After global route the one range covers both.

===  =====  ============  ======  ========  =======  ========  =============  =======  ==========  =============  ========
Run  Level  Stage         WNS ps  TNS ps    Hold ps  Hold TNS  Clock arrival  Mean ps  Macros      Hold buffers   Overflow
===  =====  ============  ======  ========  =======  ========  =============  =======  ==========  =============  ========
C1   stack  placement     +95.4   0         0.0      --        ideal          --       ideal       --             0
S1   stack  tree          +7.1    0         +7.7     0         300 to 440     361.4    351 to 575  1,238 (8.03%)  --
S2   stack  tree          +52.5   0         +5.2     0         294 to 361     353.3    303 to 362  462 (3.35%)    --
S3   stack  tree          +44.8   0         +5.4     0         302 to 386     364.0    320 to 400  400 (2.87%)    --
S3   stack  global route  +37.2   0         +3.9     0         308 to 406     --       --          --             0
C1   group  placement     +31.4   0         -7.4     --        ideal          --       ideal       --             0
G1   group  tree          +2.2    0         +2.4     0         297 to 373     361.0    311 to 381  1,546 (0.99%)  --
G1   group  global route  -41.7   -1,413.9  -6.3     -10.9     319 to 423     --       --          --             0
G2   group  tree          +0.3    0         +5.0     0         304 to 374     364.8    331 to 402  1,684 (1.08%)  --
G2   group  global route  -32.6   -444.9    -10.5    -47.6     313 to 417     --       --          --             0
===  =====  ============  ======  ========  =======  ========  =============  =======  ==========  =============  ========

Both partitions of S3 and G2 end at a mean late arrival of 364 to 365 ps,
within 1 ps of each other, the stack with 9 root buffers and the group with
2. The skew that the timer reports after the tree is shown in the next
table, in ps. The setup figure is set by clock gates, which are clocked
ahead of their registers (by 44 ps in the stack and 83 ps in the group, as
the tree builder reports), and the hold figure by the macros.

======  ============  ===========  ==========================
Level   Setup skew    Hold skew    Tree's own skew at build
======  ============  ===========  ==========================
stack   94.4          -71.6        11.9
group   121.3         -86.0        15.3
======  ============  ===========  ==========================

The group's global route uses 29.9% of M2 to M5 (39.3% of M4) and the
stack's 16.8%, and both end without overflow. The tightest gcell reads 119%
of what detailed routing can fill in the group (2.6% of the die above 100%)
and 117% in the stack (1.7%). At global route the group misses setup at 36
register endpoints, all on spine paths, and hold at 11, all on scheduler
status inputs. Its worst path starts at a spine input:

::

    Startpoint: spine_bcast_data[56] (input port clocked by core_clk)
    Endpoint: g_channel[2].bc_new_row[11]$_DFF_P_
                                    -32.64   slack (VIOLATED)

The G2 tree stage took 80 to 102 s and its global route 8 to 11 s. The stack
took 7 s and 2 s. S3 and G2 were each run at least twice, with the same figures.

5 Open points
=============

The group needs timing repair on the global routes, or more setup margin at
the tree, before detailed routing: its spine inputs meet with 0.3 ps on
placement wires and miss by 33 ps on routed ones. Hold on the scheduler
status inputs moves by 15 ps between the two estimates, which the 5 ps hold
margin does not cover. Hold repair left some ends within that margin
(RSZ-0064 in G2).

Hold was repaired and judged at SS only, because the flow loads one corner
a session. FF hold, scan shift mode and extracted parasitics were not
checked, nor were the partitions' abstracts and timing views rewritten from
the tree. The top was not run against these trees, so the H-tree tap
spread, the block insertion of 650 ps and the core-domain skew of 120 ps
are unchecked. The insertion target is compared with the mean late
arrival, which stands about 5% above the nominal one. Detailed routing,
DRC and the equivalence check of ``6_cts.v`` were not run.

The placement settings set eight threads, which the stage scripts take in
place of the thread count on the command line, so these runs were held to
six processor cores by the operating system instead.
