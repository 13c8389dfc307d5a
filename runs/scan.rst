==================================================
Run record: reset synchronizers on the scan chains
==================================================

1 Cause
=======

The top's two reset synchronizers, ``u_core_reset_sync`` and
``u_apb_reset_sync``, hold two flip-flops each with an asynchronous clear.
Synthesis maps them to ``DFFASRHQNx1``, for which the kit has no scan twin,
so the scan swap left them out by name and they stood on no chain. Release
2.0 asks for every functional flip-flop of every level on a chain. The swap
of f6c8054 as committed reported the following at the top.

::

    Scan swap: 1283 flip-flops to scan cells, 0 left out by name
    Scan swap: 4 plain flip-flops remain

2 Fix
=====

``flow/scan_swap.tcl`` now gives every flip-flop without a scan twin whose
name matches ``scan_mux_pattern`` (``*_reset_sync.*``) a multiplexer in front
of D, in the flop's threshold voltage, and keeps the flop's cell. The
multiplexer is an ``AO22x1`` of the shift enable with the scan input and of
its inverse (``INVx1``) with D. Where D is tied high, as on each first stage,
it is an ``OR2x2`` of the scan input and the inverted enable. In the shift
mode ``test_mode`` holds the clear inactive, so the pair shifts like a scan
cell and inverts (QN). The swap reports how many flops take a multiplexer,
names each one, and lists any flop left out because it has neither a scan twin
nor a multiplexer. A flop counts as plain only if it has neither.

``flow/scan_stitch.tcl`` takes such a flop into the chains of its clock
domain, with the multiplexer's open input as its scan input. The first stages
still never end a chain. The floorplan check now also fails on a plain
flip-flop, and on a flop of ``scan_mux_pattern`` without its multiplexer, and
counts the muxed flops among the scan cells. It reported 4 flops without a
multiplexer on the placed top of f6c8054 as committed.

3 Results
=========

The swap of the run of the working tree after f6c8054 (f6c8054 with this
change) reported the following at the top. Both partitions report 0 flops with
a multiplexer, 0 left out and 0 plain flip-flops.

::

    Scan swap: 1283 flip-flops to scan cells
    Scan swap: 4 flip-flops without a scan twin take a scan multiplexer
    Scan swap:   u_apb_reset_sync.stage1$_DFF_PP0_ (DFFASRHQNx1_ASAP7_75t_L), multiplexer OR2x2_ASAP7_75t_L
    Scan swap:   u_apb_reset_sync.stage2$_DFF_PP0_ (DFFASRHQNx1_ASAP7_75t_L), multiplexer AO22x1_ASAP7_75t_L
    Scan swap:   u_core_reset_sync.stage1$_DFF_PP0_ (DFFASRHQNx1_ASAP7_75t_L), multiplexer OR2x2_ASAP7_75t_L
    Scan swap:   u_core_reset_sync.stage2$_DFF_PP0_ (DFFASRHQNx1_ASAP7_75t_L), multiplexer AO22x1_ASAP7_75t_L
    Scan swap: 0 flip-flops left out, having no scan twin and no multiplexer
    Scan swap: 0 plain flip-flops remain

The flops and chains of each level are given in the table below, from the
swap logs and ``build/flow/LEVEL/scan_chains.rpt``. Chains 0 to 35 of the
block are the partitions' chains as the top connects them.

=============================  ======  =========  =========  ==================  ==================
Level                          Domain  Flops now  Chains     Lengths before      Lengths after
=============================  ======  =========  =========  ==================  ==================
``ras_channel_group`` (each)   core    16,531     8          2,066 to 2,067      2,066 to 2,067
``ras_stack``                  core    1,703      4          425 to 426          425 to 426
top                            core    1,181      3 (36-38)  393, 393, 393       393, 394, 394
top                            APB     106        1 (39)     104                 106
=============================  ======  =========  =========  ==================  ==================

The top holds 1,283 scan cells and the 4 muxed flops, with 8 cells in front
of them after repair: 4 ``INVx1_ASAP7_75t_R``, 2 ``OR2x2_ASAP7_75t_R`` and 2
``AO22x1_ASAP7_75t_R``. ``u_core_reset_sync`` is at places 178 and 179 of
chain 38 (core_clk), second stage first, and ``u_apb_reset_sync`` at places
77 and 79 of chain 39 (apb_clk). The block has 40 chains and 69,114
flip-flops on them.

The checks on the routed netlists and the layout are listed in the next
table. In the third, a copy of the top's netlist has the scan input of
``u_core_reset_sync.stage1``'s multiplexer tied low. The reset simulation runs
on the RTL, which this change leaves alone.

============================================  ====================================================
Command                                       Result
============================================  ====================================================
``make scan-sim``                             ``SCAN PASS`` at every level, 40 chains at the top
``make scan-sim-bad``                         chain 2 of the stack reported (425 for 426)
``make scan-sim-ras_top`` on the copy         ``SCAN FAIL chain 38``, as required
``make equiv-ras_top``                        equivalent, exit 0 (``scan_en`` held at 0)
``make reset-sim``, ``make reset-sim-bad``    ``RESET PASS``, both bad inputs reported
``make check-floorplan-LEVEL``                pass at every level
``signoff run ... --only crossings,slack``    FAIL: crossings (unlisted), slack
============================================  ====================================================

The sign-off command's crossing items of the synchronizers passed with the
multiplexers in place, as below. The one failed item, 92 crossings from
``apb_rst_n`` into the APB domain's registers and the three reset-state
synchronizers, is the same in the layout of f6c8054 as committed, whose
crossing table is identical line for line.

::

    reset/core_rst_n                       pass  2 crossings
    reset/apb_rst_n                        pass  2 crossings
    synchroniser/u_apb_reset_sync.stage2   pass  3 crossings
    unlisted/func                          fail  92 crossings with no [[crossing]] entry: apb_rst_n (asynchronous) to u_bridge_apb.state[1] (apb_clk), ...

The top's routed figures before and after are given in the table below. Both
runs use the same partitions, and sign-off slack is that of the command on
each layout.

=========================================  ================  ==========================
Figure                                     f6c8054           f6c8054 with this change
=========================================  ================  ==========================
flow setup WNS after repair (ps)           +3.9              +0.7
flow hold WNS after repair (ps)            +7.9              +9.0
router DRC markers                         0                 1
sign-off setup slack, func SS (ps)         +1.1              -4.2
sign-off hold slack, func FF (ps)          +7.7              +0.9
sign-off setup slack, shift SS (ps)        +229.7            +233.8
=========================================  ================  ==========================

4 Failed or not checked
=======================

The layout of the change misses two things that the layout without it met.
The command's setup slack fails by 4.2 ps on ``sch_cmd_ready[9]`` into
``u_group1``, an input path with a hold delay cell (``HB3xp67``) on it, and 4
endpoints miss by 7.4 ps in all. The router leaves one M6 marker on
``htree_tap_u_stack_clock`` beside the H-tree root at (469.3, 140.3), so
``make check-route-ras_top`` fails. Both lie about 30 um from the new cells,
which stand at x = 500 to 504 um. The changed netlist moves the placement as
a whole, and no closer cause was found. Neither was mended in this run.

The unlisted reset crossings fail without this change too. The partitions'
equivalence was not run again, since their netlists take no multiplexer. The
shift mode was not searched for crossings by the command, which leaves scan
paths to the scan simulation.
