==========================================================
Run record: the top's IR drop with the partitions' current
==========================================================

1 What failed
=============

The top's ``ir`` item failed in release run V1 (layout R17, run record
``release``):

::

    FAIL  ir      0 of 2 items passed
          fail drop/VDD: 6.1214 % (at most 2.5), 42.8 mV at u_group0 (108.06, 72.36)
          fail drop/VSS: 5.5384 % (at most 2.5), 38.8 mV at u_group2 (604.332, 72.36)

Whole run S10 had passed the same item on the same layout with 0.57% and
0.62%. S10 began while the partitions' runs were still going, found no run of
theirs and counted the top's own cells alone, 3.5 mW. V1's top run began
after both partitions' runs had ended, so the command counted every partition
with the power of its own run, 692.4 mW in all (``power`` item: "each
ras_channel_group counts with the 159.8 mW of its own run, each ras_stack
with the 49.76 mW"). The S10 figure therefore left out 99.5% of the current
that the top's grid carries, and the documents that gave it as the top's drop
were wrong on that point.

2 Where the command puts a partition's current
==============================================

The command's voltage file (``build/signoff/ras_top/ir/VDD.voltage.csv`` of
V1) holds one node for each partition, at the centre of its supply pins:

::

    u_group0,VDD,M1,108.0600,72.3600,0.657150
    u_group3,VDD,M1,816.1080,72.3600,0.657762
    u_group2,VDD,M1,605.2920,72.3600,0.658515
    u_group1,VDD,M1,318.8760,72.3600,0.658667
    u_stack,VDD,M1,461.5320,72.3600,0.663013

Its current file shows the whole current of a partition entering at that
line: on each of the partition's M5 pin shapes (0.12 um wide, 0.463 ohm a
square, so about 3.9 ohm/um) the current runs from the M6 crossings towards
y = 72.36 um, for example 1.6 mA on the 1.62 um piece from (98.46, 70.74) to
(98.46, 72.36) of ``u_group0``, about 10 mV on that piece alone. The largest
currents of the top's grid are on the M8 straps at y = 73.5 um, beside that
line (18.1 mA). A partition's load is in fact spread over its whole area and
reaches its cells from every crossing of a top M6 strap with its M5 straps;
the drop from those straps to the partition's cells is judged by the
partition's own run (0.44% / 0.41% in the group, 0.17% / 0.28% in the stack).
The top's figure thus carries the partitions' current along their own pins to
a line where it does not flow, and counts a drop inside the partitions that
their own runs count again.

3 The check that stands in
==========================

``flow/ir_spread.tcl`` (``make ir-spread``) reads the routed top, gives each
of its cells the power of the top's V1 run (``power/instances.tsv``), and
gives each partition's power (its own run's total) in equal shares to sinks
at every crossing of a top M6 strap with one of its supply pins: 11,600 for
``VDD`` and 11,625 for ``VSS``. Each rail is fed at the 486 or 513 bump
feed points of the top's sign-off configuration, each as wide as the strap
under it, with the kit's sheet and cut resistances (M8 and M9 at M7's, as the
command takes them). The worst drop over the top's cells and the sinks is
held to 2.5%. ``make ir-spread-bad`` runs it with every power 20% higher and
must see it fail. The runs, all on the database of V1 (layout R17):

=======================================  =========  ===========================================
Case                                     Drop       Worst node
=======================================  =========  ===========================================
``VDD``, partitions spread (the check)   2.279%     sink of ``u_group0`` at (6.30, 49.14)
``VSS``, partitions spread (the check)   1.650%     sink of ``u_group2`` at (585.13, 95.04)
``VDD``, 20% more power (bad case)       2.735%     fails, as it must
``VDD``, loads on the centre crossings   7.106%     sink of ``u_group0`` at (15.90, 70.74)
``VDD``, the top's cells alone           0.676%     ``htree_root``
``VSS``, the top's cells alone           0.696%     ``htree_tap_u_stack``
=======================================  =========  ===========================================

With the partitions' loads on the crossings nearest their pins' centres, the
script reads 7.11% where the command reads 6.12%, and with the top's cells
alone 0.68% and 0.70% where the command read 0.57% and 0.62% at the same
cells (S10). On the same loads it thus reads 12% to 19% above the command,
and the difference between 6.12% and 2.28% comes from where the loads stand.
Added to the partitions' own 0.44% (group, ``VDD``), the block's worst path
from bump to cell reads about 2.7% of the 3% per rail.

The worst sink stands at the west edge of ``u_group0``, 32 um west of the
first ``VDD`` bump column, where the grid is fed from one side only.

4 Attempt on the grid
=====================

Before the cause was found, one stronger top grid was tried on a copy of the
release database, from the power stage: M8 at 2.0 um on a 5.4 um pitch (from
1.6 um on 10.8 um) and M9 at 2.0 um (from 1.6 um), the widest that the
technology LEF allows on both (the power stage refused 3.2 um on M8). The command's
``power`` and ``ir`` items alone then read 4.23% on ``VDD`` and 4.05% on
``VSS``, and the router left 53 markers in the repair stage. It was not taken:
it does not meet the command's bar either, and it would have cost a new
route and a new whole run of the top.

5 State
=======

``signoff/pending`` lists ``ras_top:ir`` with a reason that begins with
'tool:', and ``make ir-spread`` stands in for it. The ``record`` item of V1,
which failed on the power that the record still held from S10, is mended by
whole run S12 of the top with ``--record`` after the release (1db373a, in the
same build folder as V1, begun at 06:34 and ended 56 min later). S12 gave

::

    OPEN  ir           0 of 2 items passed, 876 s
          fail drop/VDD: 6.1214 % (at most 2.5), 42.8 mV at u_group0 (108.06, 72.36) [open: tool: ...]
          fail drop/VSS: 5.5384 % (at most 2.5), 38.8 mV at u_group2 (604.332, 72.36) [open: tool: ...]
    SIGNOFF OPEN ras_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

and wrote the top's figures to ``runs/signoff.csv``, in which only the power
changed (692.432 mW for 3.48826). With the release bars the listed item
still fails, so a release run of the top fails until the command models a
partition's current where it flows, or the item is otherwise closed.

6 Retry with the command's version 1.6d
=======================================

Run S13 (run record ``release``, section 8) rebuilt every level on a clean
checkout of 7a1773e, to hand-off files with the SHA-256 sums of V1's, and ran
the top's whole run with the release bars on version 1.6d of the sign-off
command. Its ``ir`` item read the same figures as V1 and S12:

::

    FAIL  ir           0 of 2 items passed, 415 s
          fail drop/VDD: 6.1214 % (at most 2.5), 42.8 mV at u_group0 (108.06, 72.36) [open: tool: ...]
          fail drop/VSS: 5.5384 % (at most 2.5), 38.8 mV at u_group2 (604.332, 72.36) [open: tool: ...]
          note: static, with ideal supplies: VDD at the 486 points of power.sources; VSS at the 513 points of power.sources
    SIGNOFF FAIL ras_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The command's help on ``ir`` and on hardened blocks (version 1.6d) offers no
setting that spreads a block's current: ``power.macro_mw`` sets how much, not
where. ``make ir-spread`` read 2.279% and 1.650% in the same run, and
``make ir-spread-bad`` 2.735%. The 'tool:' row stands.
