======================================
Run record: timing repair at placement
======================================

1 Cause
=======

The placement stage repaired only slew, capacitance and fanout
(``repair_design``) before legal placement, so the placed slack was whatever
synthesis and global placement left. On the committed flow the channel group
missed by 99 ps (run E7, RTL before bb8da78) and still by 98 ps on the
restructured RTL of bb8da78 (run P1), although synthesis of that RTL met the
clock by 19 ps. The worst path of P1 ran from a status one-hot register to the
event uplink, across the group.

The lines below are from ``place_setup.rpt`` of P1.

::

    Startpoint: g_channel[0].g_pc[1].u_slice.u_status.sts_onehot[17]$_DFFE_PP_
    Endpoint: u_uplink.spine_evt_data[20]$_DFF_P_
                                    -98.18   slack (VIOLATED)

2 Fix
=====

``flow/detail_place.tcl`` now legalizes after design repair, estimates the
placed wires again and runs ``repair_timing -setup`` with a setup margin of
10 ps (``setup_margin`` in ``flow/settings/common.tcl``), then legalizes once
more. The placed netlist is also written (``5_place.v``) for the equivalence
check.

3 Results
=========

The placed figures before and after the change are given in the table below.
All runs are at SS in functional mode with scan cells and clock gates in
place, ideal clocks, 5% derates and 25 ps of setup uncertainty.

==========  ====================  ============  ============  ==============
Level       Run                   WNS ps        TNS ps        Utilization
==========  ====================  ============  ============  ==============
group       E7, old RTL           -99.4         -8,826        56.18%
group       P1, committed flow    -98.2         -1,038        55.95%
group       P2, with repair       +31.4         0             55.90%
stack       E7                    +33.3         0             33.40%
stack       P3, with repair       +113.0        0             33.34%
stack       P5, new floorplan     +95.4         0             56.65%
==========  ====================  ============  ============  ==============

In P2 the repair resized 23,494 cells (19,789 of them to another threshold
voltage, mostly from LVT to RVT), removed 1,041 buffers, inserted 1,201 and
rebuilt 63 cones of logic, in 13 s. The SLVT share stayed at 5.1% of the
cells. The worst group path of P2 is logic depth inside the completion order
of one pseudo-channel (16 cells):

::

    Startpoint: g_channel[3].g_pc[0].u_slice.u_order.head_q[1]$_SDFF_PP0_
    Endpoint: g_channel[3].g_pc[0].u_slice.u_order.late_head_q$_SDFF_PP0_
                                     31.37   slack (MET)

The worst stack path of P5 is a scan output (``scan_out[3]``, +95 ps), whose
functional-mode budget in the stack's constraints is 583 ps. The placed
netlists of P2 and P5 were proved equal to the RTL (``make equiv-LEVEL``,
exit 0, with 33 s and 4 s in the checker).

4 Not checked
=============

Setup is judged with ideal clocks and estimated wires only. Hold was not
repaired: the group shows -7.4 ps with ideal clocks, on scan inputs. The
margin of 10 ps was not compared with other values.
