================================================
Run record: scan outputs behind their own buffer
================================================

1 Cause
=======

The channel group's slow-corner timing view (``ras_channel_group_SS.lib``,
written from the placed database) gave ``noc_cpl_data[38]`` two
clock-to-output arcs, an early one of 105 to 100 ps and a late one of 385 ps
(rise) and 459 ps (fall) at the smallest load, while the placed path to that
port took 204 ps. The stack's view showed the same on ``spine_bcast_data[12]``,
``spine_bcast_data[17]`` and ``spine_reg_rdata[2]`` (334 to 414 ps).

Each of these ports is driven by an inverter on the output of the last scan
cell of a chain, and the scan stitch had joined the ``scan_out`` port to that
same net. The timing view sweeps the load of every output, so the load on
``scan_out`` slowed the shared cell and landed in the late arc of the
functional output. The net in the placed group was:

::

    - _015389_ ( PIN scan_out[0] ) ( _073239_ A )
        ( g_channel\[0\].g_pc\[1\].u_slice.u_order.out_q\[6\]$_DFFE_PP_ QN )

At the top this showed as the spine broadcast from the stack to ``u_group3``
missing by 214 ps, of which 468 ps was the stack's late arc on
``spine_bcast_data[12]``.

2 Fix
=====

``flow/scan_stitch.tcl`` now puts a buffer (``BUFx4_ASAP7_75t_R``, kept from
later repairs) between the last cell of each chain and its ``scan_out`` port,
placed on that cell and legalized with the rest. The same change applies to
every level.

3 Results
=========

The arcs and the top path before and after the change are given in the table
below. The runs after it also carry the timing repair at placement, and each
top run uses the partitions' views of the same run.

========================================  ==================  ==================
Figure                                    Before (E7)         After (P2, P3, P4)
========================================  ==================  ==================
group ``noc_cpl_data[38]`` late arc       385 / 459 ps        129 / 122 ps
group outputs with a late arc over 250    1                   0
stack outputs with a late arc over 250    3                   0
top, stack to ``u_group3`` spine slack    -214.1 ps           +98.6 ps
========================================  ==================  ==================

In P4 the spine broadcast leaves the stack 107 ps after the clock and is
buffered five times in the spine channel (every 80 to 90 um at y = 139.3 um)
by the top's own repair, over about 350 um to ``u_group3``.

4 Not checked
=============

The views are written from the constraints with their driving cell on
``core_clk``, which can add that cell's delay to every arc. This was neither
measured nor changed. The arcs were compared at the slow corner only.
