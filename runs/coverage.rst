==============================
Run record: testbench coverage
==============================

1 Runs
======

The sign-off command's coverage check ran at each level with
``signoff run signoff/LEVEL.toml --only coverage --out build/cov/LEVEL``,
on the RTL of bb8da78. It counts lines and branches over all runs of the
top-level testbench, with the instances of a module counted as one. The bar is
90% of lines and 90% of branches at every level.

The first round used the nine runs of the bench of 89039db. The second used
the working tree's bench with the two runs added since (``+test=entries`` and
``+test=completion``). The figures of both rounds are listed in the following
table.

==================  ===============  ==================  ===============  ==================
Level               Lines, 89039db   Branches, 89039db   Lines, 11 runs   Branches, 11 runs
==================  ===============  ==================  ===============  ==================
ras_channel_group   99.55%           99.50%              99.55%           99.50%
ras_stack           97.63%           95.73%              98.16%           96.58%
ras_top             99.13%           98.04%              99.29%           98.28%
==================  ===============  ==================  ===============  ==================

Every level passed in both rounds. The new runs were written for the mutant
survivors (mutant run record), so they change the figures little. They also
reach the wrap of the event-log pointer (``ras_stack.sv:844``), because more
than 256 events follow one core reset. The second round took 483 s at the
channel group, 438 s at the stack and 527 s at the top, with ``-j 2`` and the
machine shared with other runs.

2 What remains uncovered
========================

The lines and branches that no run reaches are listed in the following table
with the reason. None of them is changed in the RTL. The first four cannot be
reached by legal stimulus, and the last three can but are not run.

=====================================  ===================================================================================
Place                                  Reason
=====================================  ===================================================================================
``ras_sync_2ff.sv:19`` to ``21``       Every instance ties ``rst_n`` to 1, so the asynchronous clear never acts.
``ras_stack.sv:697`` to ``699``        A slot hit on an empty remap entry. The group sets slot_hit only from its
                                       retired-row table, which only valid remaps write and which a core reset clears
                                       together with the remap table, so no legal event names an empty slot.
``ras_bridge_apb.sv:115`` and ``154``  RESPOND without the access phase. APB4 always follows the setup phase with the
                                       access phase, so the bridge is never in RESPOND while ``apb_penable`` is low.
``ras_bridge_apb.sv:120``              The default state of a three-state machine held in two bits.
``ras_stack.sv:700`` and ``707``       The repeat. The specification's repeat (a current-generation status on the
                                       original row of a retired row) needs a read that still carries its original row
                                       while it owes a status, which the replay rules never leave. An event on an
                                       earlier spare of the slot also ends here, after a read owed a status across a
                                       spare failure, but the decision table of the specification, section 6.2, gives
                                       no row for it, so no case expects it.
``ras_stack.sv:723``                   Spares used saturating at 255. Events take at most 32 spares for a row, so only a
                                       restored remap word with 255 spares used and a spare failure after it reach it.
``ras_saturating_counter.sv:49``       Saturation of a 16-bit error counter, which needs 65,535 statuses of one channel.
=====================================  ===================================================================================
