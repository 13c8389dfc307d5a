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

Run S22 ran the ``ir`` item alone (``signoff run signoff/ras_top.toml --only
ir``, its own output folder) on layout R20 of release 2.0, rebuilt at 0260e57
to the flow figures of R20 (setup +19.5 ps, hold +6.7 ps, no router marker),
with version 1.6d of the command:

::

    OPEN  ir           0 of 2 items passed, 530 s
          fail drop/VDD: 6.1226 % (at most 2.5), 42.9 mV at u_group0 (108.06, 72.36) [open: tool: ...]
          fail drop/VSS: 5.5097 % (at most 2.5), 38.6 mV at u_group3 (834.252, 72.36) [open: tool: ...]
          note: static, with ideal supplies: VDD at the 513 points of power.sources; VSS at the 513 points of power.sources

The worst node is still a partition's centre, so the command still gives a
partition's whole current to the centre line of its pins, and the 'tool:'
row stands.

7 Drop along the partitions' M5 straps
======================================

A partition's own ``ir`` run feeds each rail on its M5 strap pins over their
whole length, and ``make ir-spread`` takes the partition's current out of the
top's grid on the M6 strap at each crossing. Between two crossings the M5
strap itself carries the current down to the cells, and neither run puts a
resistance there. ``scripts/m5_strap_drop.py`` works out that drop from the
routed DEFs of release 1.0 (``build/flow/*/final.def``, the layout whose top
GDS has V1's SHA-256 ``b66c94eb66a76bbe``). It reads each partition's M5
stripes and the top's M5-M6 vias inside each partition, which are the feed
points. The run was:

::

    scripts/m5_strap_drop.py --top-def build/flow/ras_top/final.def \
      --partition ras_channel_group=build/flow/ras_channel_group/final.def \
      --partition ras_stack=build/flow/ras_stack/final.def \
      --power ras_channel_group=159.796/134.316 --power ras_stack=build/signoff/ras_stack/report.json \
      --rc $PLATFORM_DIR/setRC.tcl --tech-lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef \
      --macro-lef ... (the five memory LEFs of the kit)

The inputs are listed below:

- Straps: 0.120 um wide, 1.920 um pitch for each net, from y = 0.531 to
  135.549 um. The group has 107 of each net. The stack has 36 on ``VDD`` and
  37 on ``VSS``.
- Feed points: the top's M6 straps cross each strap every 5.400 um, with
  2,675 vias for each net and group and 900 or 925 in the stack. The last
  crossing stands 4.329 um (``VDD``) or 3.803 um (``VSS``) from the strap's
  end, so that end piece is fed from one side only.
- Sheet resistance: M5 is 0.463 ohm a square. This is the kit's RC script
  (``set_layer_rc -layer M5 -resistance 1.93005E-02``, kohm/um at the
  technology LEF's minimum width of 0.024 um), so 3.86 ohm/um on a strap.
  The technology LEF gives no resistance.
- Power: the group's 159.796 mW of V1 (``runs/signoff.csv``), with
  134.316 mW in its register files. That memory share is the 105.516 mW of the
  memories in the current whole run's ``power/instances.tsv`` plus 16 x 1.8 mW
  of the limits' ``macro_mw``. The same sum gives the group's 159.796 mW and
  the stack's report figures. For the stack, 49.759 mW with 46.864 mW in its
  memories, from ``build/signoff/ras_stack/report.json`` of the current whole
  run, command 1.6d. Both are taken at 0.7 V.

The load is first spread evenly along every strap of a net. In the memory
case each memory's share is put on the straps over it, and the rest is spread
evenly. Every memory gets an equal share, since the specification gives each
the same power. A span fed from both ends drops I x R / 8 at its middle, and
an end piece drops I x R / 2 at its free end. The M1 and M2 rails that join
neighbouring straps are left out, which errs high.

The following table gives the worst piece of strap for each case. A span is
5.4 um of strap (20.8 ohm) between two crossings.

==========================  ==========  ===============  ========  ========
Partition, rail, load       Load        Worst piece      Drop      % of
                            (uA/um)                                0.7 V
==========================  ==========  ===============  ========  ========
Group ``VDD``, even         15.8        end, 4.33 um     0.57 mV   0.082%
Group ``VSS``, even         15.8        end, 3.80 um     0.44 mV   0.063%
Stack ``VDD``, even         14.6        end, 4.33 um     0.53 mV   0.076%
Stack ``VSS``, even         14.2        end, 3.80 um     0.40 mV   0.057%
Group, both, memories       109.6       span, 5.4 um     1.54 mV   0.220%
Stack ``VDD``, memories     25.8        end, 4.33 um     0.93 mV   0.133%
Stack ``VSS``, memories     50.6        end, 3.80 um     1.40 mV   0.200%
==========================  ==========  ===============  ========  ========

With the even load, a group strap carries 2.13 mA and a span 85 uA, which
drops 0.22 mV at its middle. In the memory case a register file takes
12.0 mA on its four or five straps of each net, and a span over it carries
592 uA.

The drop counts in neither the partition's own figure nor the top's
``make ir-spread`` figure. The command's top ``ir`` item does count the
partitions' M5 pins, but with all of a partition's current running along them
to its centre line (section 2). That counts a far larger drop on them (about
10 mV on one 1.62 um piece of ``u_group0``), so this figure must not be added
to the command's 6.12%. Nor does it add to the top's own ``ir-spread``
figure, which ends at the M6 crossing. It adds to the block's path from bump
to cell, between the two figures. The sums below put the three worst figures
together. They stand at different places (the top's worst sink lies at the
west edge of ``u_group0``), so the sums are upper bounds:

- Group ``VDD``: 2.279% + 0.220% + 0.44% = 2.94% of the 3% per rail.
- Group ``VSS``: 1.650% + 0.220% + 0.41% = 2.28%.
- Stack ``VDD``: at most 2.279% + 0.133% + 0.17% = 2.58%.

The V5 vias at each crossing (two 0.024 x 0.288 um cuts) are outside both
figures as well, and their value is open. The RC script gives 11.8 ohm a cut
for V5 and says nothing of the cut's size. Taken at that value, a crossing
over a register file drops up to 3.49 mV (0.50%), and the group's ``VDD``
sum would pass 3%. Scaled to the bar cut's twelve-fold area, the drop is
0.29 mV (0.04%). The kit gives no figure for this cut, and none was measured.
A solved grid of a partition fed at its crossings was not run. The script
fails on a DEF without the M5 stripes of a net, and on a top DEF without the
M5-M6 vias, and it was run once with each.
