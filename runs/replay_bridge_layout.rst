=====================================================================
Run record: layouts and sign-off after the replay and bridge repairs
=====================================================================

1 Changes
=========

Two RTL repairs change two levels (the cases and their runs are in the run
record ``replay_bridge_cases``).

- Channel group: at a broadcast, every entry of the row that is issued or
  still waits for a reissue drops the broadcast's hold-row bit, and a waiting
  read joins the new replay with its generation (``ras_txn_queue``). The
  synthesized group grows from 70,408 to 70,974 cells (10,557 to 10,606 um2
  of cells before scan).
- Top: the read data and error of the core half's acknowledge, and the APB
  half's copy of an access, have no reset (``ras_bridge_core``,
  ``ras_bridge_apb``).

The stack's RTL is unchanged. Every level was laid out again from its
synthesized netlist with the committed flow, at eight threads. The partitions
came out bit for bit equal at seven and eight threads. The top's own
hold-buffer share is judged from now on, like the partitions' (section 4).

2 Outline
=========

The floorplan script sizes each partition's core at 62% of the routed
design. The group's core grows to 27,790 um2, which is 0.002 um past 479 x
step of 0.432 um, so the group is 207.360 um wide where the plan of release
2.0 had 206.496 um. With the planned 8.208 um channels, 4.32 um end margins
and 10.80 um spine, the top is 942.192 x 151.20 um, 142,459 um2 against the
specification's 142,000 um2. Four layouts within the area were made with
the same netlists. Each missed timing, so the die-area goal stands in
``signoff/pending`` with layout R20. The runs are listed in the following
table, with the figures of the flow's repair stage at SS, TT and FF on
extracted wires.

=====  ==================================================  ===================  ========  ======  ===  =============================================
Run    Top outline                                         Die                  Setup ps  Hold    DRC  Note
=====  ==================================================  ===================  ========  ======  ===  =============================================
R20    channels 8.208, end margins 4.32, spine 10.80 um    942.192 x 151.20     +19.5     +6.7    0    taken; 142,459 um2, 459 um2 over
R20b   channels 7.344 um                                   938.736 x 151.20     +2.0      +9.4    0    sign-off setup -5.7 ps (``--only slack``)
R20c   R20b, the repair aiming at 15 ps                    938.736 x 151.20     +2.6      +9.4    0    not signed off
R20d   R20c, the tool's repair let spend more area         938.736 x 151.20     +0.5      +7.9    0    not signed off
R20e   channels 8.208, end margins 2.592 um                938.736 x 151.20     -31.1     -17.7   0    port paths of ``u_group0`` and ``u_group3``
R20f   channels 8.208, spine 10.26 um                      942.192 x 150.66     +1.3      +9.3    1    141,951 um2
R20g   R20b, H-tree branches trimmed from 8.5 ps early     938.736 x 151.20     +3.7      +7.1    0    east branch trimmed, then 5 ps late
=====  ==================================================  ===================  ========  ======  ===  =============================================

The worst paths of R20b to R20d are the NoC and scheduler inputs into
``u_group1`` and ``u_group2``: an input buffer and a hold buffer between the
pin and the group, against the port's 375 ps input budget from the register
branch's clock and the group's 110 ps setup at its pin. The sign-off run on
R20b read the worst 7.7 ps below the flow.

::

    -0.0057 Startpoint: noc_cpl_ready[12] (input port clocked by core_clk) Endpoint: u_group1

On R20 the worst path of that class has no hold buffer and 19.5 ps of
slack. With the narrower channels the groups' H-tree taps spread over 11.9 ps
at SS (R20b) against 7.7 ps on R20, and more of these input paths carry a
hold buffer of about 30 ps at SS. A 15 ps aim and more repair effort gained
nothing (R20c, R20d): the tool reported that further steps gained less than
they cost. Which of the two, the taps or the inputs' placement, sets the
difference was not isolated.

The H-tree taps are balanced to each other within the specification's
15 ps, while the port paths into the groups have less margin than that
spread. The repair stage trims a branch whose taps come 12.75 ps or more
before the latest. In R20g, a trial outside the committed flow, it trimmed
from 8.5 ps: the east branch took one delay buffer and came out 5 ps late,
and the worst path moved to the scheduler inputs of ``u_group1`` at +3.7 ps.

3 Layouts taken
===============

R20 was built from the RTL of 58b072e and rebuilt bit for bit equal, every
level at eight threads, from the flow of 3d0df5e. The stack's inputs are
those of release 1.0's layout R16. The figures of each level's repair stage
are listed in the following table, with the cell area that sign-off counts.

==================  ========  =======  =====  =============  =========
Level               Setup ps  Hold ps  DRC    Changed cells  Cells um2
==================  ========  =======  =====  =============  =========
ras_channel_group   +8.3      +7.1     0      367            12,860
ras_stack           +30.4     +9.9     0      30             1,197
ras_top             +19.5     +6.7     0      341            2,082
==================  ========  =======  =====  =============  =========

4 Own figures
=============

``make measure-summary`` on R20, in S20, met all 29 figures. The top's own hold
buffers are now a figure of their own, judged like the partitions' (under 7%
of the level's own cell area), and CI judges every level's share on its
routed layout. The figures of the hold buffers are listed in the following
table.

==================  =============  =====
Level               Hold buffers   Limit
==================  =============  =====
ras_channel_group   2.02%          7%
ras_stack           4.14%          7%
ras_top, own cells  5.10%          7%
whole block         2.19%          7%
==================  =============  =====

5 Sign-off
==========

``make -j3 signoff SIGNOFF_FLAGS=--record`` ran on 45b7d68 (run S20): the
partitions' whole runs and the project's scripts side by side, then the
top's whole run, then ``make ir-spread``. The top's sign-off configuration
still held the chip's bump points of an earlier outline, so ``make
ir-spread`` read 3.673% on VDD and ``make bump-sources-check`` failed. The
points were written again by ``make bump-sources`` (18d02fc), and the top's
whole run was repeated as S21 with ``make signoff-ras_top
SIGNOFF_FLAGS=--record``. The verdicts are listed in the following table.

==================  ====  ========  =========================================================
Level               Run   Commit    Verdict
==================  ====  ========  =========================================================
ras_channel_group   S20   45b7d68   SIGNOFF PASS, 28 passed
ras_stack           S20   45b7d68   SIGNOFF PASS, 28 passed
ras_top             S20   45b7d68   SIGNOFF OPEN, 27 passed, ir and goals open (listed)
ras_top             S21   18d02fc   SIGNOFF OPEN, 27 passed, ir and goals open (listed)
==================  ====  ========  =========================================================

Some lines of the reports follow.

::

    SIGNOFF PASS ras_channel_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ras_stack: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS  0.004847 ns (at least 0), u_stack/spine_bcast_data[23] to u_group0/spine_bcast_data[23]
    drop/VDD       6.1226 % (at most 2.5), 42.9 mV at u_group0 (108.06, 72.36)
    drop/VSS       5.5097 % (at most 2.5), 38.6 mV at u_group3 (834.252, 72.36)
    die_area_um2   1.4246e+05 (at most 1.42e+05)
    SIGNOFF OPEN ras_top (not signed off): 27 passed; open: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record
    ir_spread: VDD 2.285% (16.00 mV) at ir_spread_u_group0_2667 (6.3000, 49.1400), limit 2.5%, met
    ir_spread: VSS 1.637% (11.46 mV) at ir_spread_u_group3_1259 (840.9720, 95.0400), limit 2.5%, met
    ir_spread: VDD 2.742% (19.20 mV) ... scale 1.2 (make ir-spread-bad, refused as it must be)

The sign-off figures of each level are listed in the following table.

==================  ========  =======  ======================  ==========  ===================
Level               Setup ps  Hold ps  IR VDD / VSS            Power mW    Mutants all / ctrl
==================  ========  =======  ======================  ==========  ===================
ras_channel_group   +9.1      +6.9     0.44% / 0.41%           160.3       90% / 100%
ras_stack           +29.6     +9.3     0.17% / 0.28%           49.8        96.7% / 95%
ras_top             +4.8      +10.8    6.12% / 5.51% (tool)    694.4       96.7% / 95%
==================  ========  =======  ======================  ==========  ===================

The group's survivors are 4, 6 and 15. 4 and 6 are argued in the mutant
record. 15 is new, in the repaired mark, and the bench now catches it (mutant
record, section 8), after S20. The top's survivors are 12 and 93, argued in
the mutant record, section 7. The bench and coverage passed at every level,
and gate-level simulation passed at every level. The runs wrote their figures
to ``runs/signoff.csv``.

6 Not run
=========

- The spare cells, the rehearsal of a change on the routed top and the
  release run of release 2.0 are not part of these runs.
- R20b to R20g were not taken through a whole sign-off run. Only R20b had
  the command's slack check.
