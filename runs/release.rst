========================================
Run record: release run V1 (release 1.0)
========================================

1 What was run
==============

Release run V1 was made on a clean checkout of 7f33000, the commit of
release 1.0 (the repository holds no tags; releases are named by commit in
the README): a new working tree of that commit, beside the reference
lock, whose build folder was a new, empty folder. Nothing was copied into it
from earlier runs. The commands, in the order given, were:

::

    make -j3 signoff SIGNOFF_FLAGS=--release
    make handoff            # begun once the top's sign-off run had begun
    make measure-top-hold
    make model-check

``make signoff`` synthesized every level, took each through the flow to its
merged GDS, then ran the partitions' whole sign-off runs and the project's
own scripts (``measure-summary``, ``flat-timing``, ``scan-sim``,
``reset-sim``) side by side, and then the top's whole sign-off run. Every
sign-off run had the release bars (``--release``): every check runs, an item
listed in ``signoff/pending`` fails (the file is empty at 7f33000), only the
design's own bench counts for mutants, and the figures are compared with
``runs/signoff.csv``. The checkout stands beside the reference lock, so the
lock item was judged, which it was not in runs S9 to S11.

The times of the run (wall clock, 2026-12-22, UTC):

===============================================  ========  ============
Step                                             Began     Ended
===============================================  ========  ============
synthesis and flow of every level to GDS         04:04:40  04:14:54
``ras_stack`` whole sign-off run                 04:14     04:36:08
``ras_channel_group`` whole sign-off run         04:14     05:23:36
own scripts (measure, flat timing, scan, reset)  04:14     before 05:23
``ras_top`` whole sign-off run                   05:23:40  06:25:48
``make handoff``                                 05:24:11  05:28:02
===============================================  ========  ============

2 Layouts
=========

Every level was rebuilt from its RTL. The routed DEFs of the release run
equal those of runs R12 (channel group), R16 (stack) and R17 (top) byte for
byte but for their header lines, and each level's repair report differs only
in its wall time, so the layouts of the release are those of R12, R16 and R17
(compared with ``cmp`` and ``diff`` against the build folder of those runs).
The flow's own figures of the release run:

=====================  ========  =======  ===  ========
Level                  Setup ps  Hold ps  DRC  Unrouted
=====================  ========  =======  ===  ========
``ras_channel_group``  +4.6      +9.7     0    0
``ras_stack``          +30.4     +9.9     0    0
``ras_top``            +13.9     +8.8     0    0
=====================  ========  =======  ===  ========

3 Verdicts
==========

=====================  ================  ======  ========================================
Level                  Verdict           Passed  Not applicable
=====================  ================  ======  ========================================
``ras_channel_group``  SIGNOFF PASS      29      frozen, antenna, rebuilt, levels, faults
``ras_stack``          SIGNOFF PASS      29      frozen, antenna, rebuilt, levels, faults
``ras_top``            FAIL: ir, record  28      frozen, antenna, rebuilt, faults
=====================  ================  ======  ========================================

Each N/A is the command's own: the configuration freezes nothing and lists
no rebuilt view or planted fault, the kit has no antenna rules, and a
partition holds no hardened block.

4 Figures of the sign-off runs
==============================

The command's figures, from ``build/signoff/LEVEL/report.json`` of the
release run. Slack is the worst over both modes and SS, TT and FF on
extracted parasitics.

======================  =====================  ==================  ============================
Figure                  ``ras_channel_group``  ``ras_stack``       ``ras_top``
======================  =====================  ==================  ============================
setup slack             +17.6 ps               +29.6 ps            +5.8 ps
hold slack              +9.1 ps                +9.3 ps             +7.3 ps
slack items             36 of 36               36 of 36            39 of 39
IR drop, VDD / VSS      0.44% / 0.41%          0.17% / 0.28%       6.12% / 5.54% (fail)
IR bar                  0.5%                   0.5%                2.5%
DRC (judged rules)      pass                   pass                pass
mutants, all / control  90% / 85%              96.7% / 95%         86.7% / 80%
die area                28,100 um2             9,700 um2           136,594 um2, 6.24:1
placed cells            82,437                 7,521               17,204 of its own
utilization             61.35%                 61.59%              --
power                   159.8 mW               49.8 mW             692.4 mW with the partitions
record                  18 of 18 within 2%     18 of 18 within 2%  20 of 21 (fail)
======================  =====================  ==================  ============================

Every recorded figure of the partitions equalled its row in
``runs/signoff.csv``, which runs S9, S10 and S11 wrote; the top's power did
not (section 7). The partitions' mutant survivors are those of the mutants
record: group 4, 6, 28, 93, 97 and 106, stack 31 and 97 (control). The top's
report of V1 is no longer at hand; run S13 (section 8), on the same layouts
and bench, named the top's survivors of the mutants record: 12, 15, 17 and 28
(all), 90, 93, 94 and 97 (control).

5 The project's own scripts
===========================

- ``make measure-summary``: 20 figures, 0 not met. Flat timing (setup /
  hold): SS func +14.0 / +24.1 ps, SS shift +205.3 / +24.1 ps, FF func
  +195.4 / +7.6 ps, FF shift +470.8 / +7.6 ps. Insertion 492.65 ps at SS and
  308.68 ps at FF, core-domain skew 78.28 / 48.86 ps, H-tree tap spread
  4.95 / 4.81 ps. These equal run F6.
- ``make scan-sim``: SCAN PASS at every level: the group's 8 chains (2,066
  or 2,067 flops each), the stack's 4 chains (425 or 426), and the top's 40
  chains in 4,398 shift cycles.
- ``make reset-sim``: RESET PASS, 650 samples of 7 control outputs over 600
  core cycles.
- ``make measure-top-hold``: the top's own hold buffers are 6.31% of its
  cell area (1,345 cells, 115.1 of 1,822.4 um2), under 7%.
- ``make model-check``: every sample timed in both runs, and its tables at
  SS and FF equal those of the check on the layouts of F6 that the
  integration notes describe (section 8, Timing model check): once the
  reference register's clock path is taken out, the models lie within 0.5 ps
  of flat timing on every sample but the broadcast from the stack, 1.4 ps
  pessimistic at SS and 0.8 ps at FF.

6 Hand-off
==========

``make handoff`` exited 0 in 3 min 51 s and wrote ``build/release/`` with
its file list (size and SHA-256 of each file in ``files.txt``):

=================================  ===========  ==================
File                               Bytes        SHA-256 (first 16)
=================================  ===========  ==================
``gds/ras_top.gds``                196,552,916  b66c94eb66a76bbe
``lef/ras_top.lef``                1,162,208    141e01f6c09b84c8
``lib/ras_top_SS.lib``             16,526,748   ebfb07b0e057dfc6
``lib/ras_top_TT.lib``             16,673,519   4936382fbdf184a3
``lib/ras_top_FF.lib``             16,183,570   769c2a3e402b3dc3
``netlist/ras_top.v``              13,982,605   be16f7ecf4725317
``spef/ras_channel_group.spef``    122,641,754  97c7f6a4db50be31
``spef/ras_stack.spef``            14,244,502   cbe7e8238507d313
``spef/ras_top.spef``              40,402,342   7af5724ec79b42bd
``sdc/ras_top_func.sdc``           3,224,797    5646a6699d0b6c4f
``sdc/ras_top_shift.sdc``          3,221,850    f31a3ab475e4dba0
``budgets/ras_channel_group.txt``  2,592        941710296a7a57c9
``budgets/ras_stack.txt``          2,008        50518f92bbee38ad
``clock/htree.tcl``                14,733       13d3e267760f43e2
``clock/taps_SS.txt``              1,618        be45cacfa98c0cf9
``clock/taps_FF.txt``              1,618        68164519cfc4af05
=================================  ===========  ==================

The abstract passed ``scripts/check_abstract.py`` against the routed DEF and
the partitions' LEFs, and the tap reports give 4.95 ps of spread and
492.65 ps of insertion at SS, 4.81 and 308.68 ps at FF.

7 Open items
============

- ``ras_top:ir``: 6.12% on ``VDD`` and 5.54% on ``VSS`` against 2.5%. The
  command gives each hardened partition's whole current to one node on the
  centre line of its supply pins; the project's own check, which spreads that
  current over the pin crossings (``make ir-spread``), reads 2.28% and 1.65%.
  The item stands in ``signoff/pending`` as a 'tool:' row (run record
  ``top_ir``). With the release bars a listed item fails, so the top is not
  signed off.
- ``ras_top:record``: V1 counted the partitions' power at the top for the
  first time (692.4 mW), against the 3.49 mW that S10 had recorded for the
  top's own cells. Whole run S12 (1db373a, ``--record``) wrote the new
  figures, and run S13 passed the item (21 of 21).
- The memories have typical views only, so memory timing, power and IR are
  estimates.

8 Repeat on a new machine: run S13
==================================

The build folder of V1 was lost with its machine. Run S13 repeated the
release commands on a clean checkout of 7a1773e (which changes no input of
the layouts from 7f33000, only records, documents and the stand-in IR check)
in a new, empty build folder, with the sign-off command's version 1.6d:

::

    make -j3 signoff SIGNOFF_FLAGS=--release     08:32:40 to 09:27:18 UTC, 2026-12-22
    make handoff                                 exit 0

Results:

- The 16 hand-off files have the SHA-256 sums of V1's (section 6), the GDS,
  netlist and SPEF of every level among them, so the layouts are V1's.
- ``ras_channel_group`` SIGNOFF PASS (29 passed, record 18 of 18),
  ``ras_stack`` SIGNOFF PASS (29 passed, record 18 of 18), ``ras_top`` FAIL on
  ``ir`` alone (29 passed, ``record`` 21 of 21 and ``levels`` 2 of 2 among
  them). Every figure of section 4 repeated: slack +17.6 / +9.1, +29.6 / +9.3
  and +5.8 / +7.3 ps; top power 692.43 mW; ``ir`` 6.1214% at ``u_group0``
  (108.06, 72.36) on ``VDD`` and 5.5384% at ``u_group2`` (604.332, 72.36) on
  ``VSS``.
- The own scripts repeated section 5: ``measure-summary`` 20 figures, 0 not
  met, flat timing equal to F6; ``scan-sim`` and ``reset-sim`` pass;
  ``make ir-spread`` 2.279% ``VDD`` and 1.650% ``VSS`` (met), and
  ``make ir-spread-bad`` 2.735% (not met, as it must).

The top's ``ir`` item thus reads the same with version 1.6d of the command as
with the version that ran V1, and the 'tool:' row stands.
