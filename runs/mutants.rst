=========================
Run record: first mutants
=========================

1 Runs
======

The sign-off command's mutant check ran once the testbench passed every run,
at each level with the bench of commit 2ee4376 and the RTL of 89ca7e3
(``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants``). Each
level draws 30 mutants over all its modules and 20 more in control logic.
The partitions are tested where they stand, through the top's bench.

The scores are listed in the table below.

==================  =====================  =====================  =========
Level               All modules (bar 85%)  Control (bar 70%)      Time
==================  =====================  =====================  =========
ras_stack           90%, 27 of 30          90%, 18 of 20          326 s
ras_channel_group   73.3%, 22 of 30        passed                 725 s
ras_top             66.7%, 20 of 30        passed                 1,285 s
==================  =====================  =====================  =========

The stack run was on the working tree, the channel group's in the trial CI
run of b725424 on a clean checkout, and the top's on the working tree, with
the machine loaded by other runs.

2 Survivors
===========

The survivors show what the bench does not observe. Some lines of the
reports follow.

::

    survivor 16 (all): rtl/stack/ras_stack.sv:821: plain_write stuck at 0 as the condition of 'log_wdata = write_wdata;'
    survivor 97 (control): rtl/stack/ras_stack.sv:224: '~reg_pending_next' stuck at 1, in the logic of spine_reg_ready
    survivor 6 (all): rtl/group/ras_status_ingress.sv:91: g_channel[0].g_pc[0].u_slice.u_status.ready_q stuck at 1 in 'sch_sts_valid && ready_q'
    survivor 25 (all): rtl/group/ras_cpl_order.sv:191: g_channel[3].g_pc[1].u_slice.u_order.other_set[68] stuck at 1 as the condition of 'poison_q[s] <= 1'b0;'
    survivor 93 (control): rtl/top/ras_core_regs.sv:140: 'table_busy && table_read' stuck at 1 in 'table_busy && table_read && spine_reg_done'
    survivor 94 (control): rtl/top/ras_saturating_counter.sv:36: u_error_counters.g_channel[6].u_ue.count[15] stuck at 0

They fall into these groups: an event-log word written over APB and the
log's clearing at initialization; table-access back-pressure; the correctable
count of a status taken while ready is low; the poison bit of single
completion slots; the hold and queue compares of single channel instances;
TABLE_RDATA captured on a write; the top bit of single per-channel counters;
retired-table slot bits; and macro enables in test mode.

3 Second round
==============

The bench of 04dffcc added directed cases for the survivors above. A
clean-checkout run of ``make -k -j3 ci-bench`` at that commit (19 min 36 s,
three levels side by side) gave the scores below.

==================  =====================  =====================
Level               All modules (bar 85%)  Control (bar 70%)
==================  =====================  =====================
ras_stack           96.7%, 29 of 30        95%, 19 of 20
ras_channel_group   73.3%, 22 of 30        passed
ras_top             73.3%, 22 of 30        passed
==================  =====================  =====================

Of the survivors that remain, some change nothing that the pins can show with
the rest of the design as it is (an extra read of the other free-mask macro,
table-access back-pressure that the top never exercises, TABLE_RDATA captured
on a write, an error-map macro enabled while idle). Others depend on behaviour
that the specification leaves free (the uplink's first priority, read data
outside an access, test mode with traffic running), and the top bit of a
16-bit counter needs 32,768 statuses. The rest are reachable and need new
cases: a refusal on a full channel of another pseudo-channel, four or more
marked reads in one reissue phase, a reissue phase with other rows queued, and
three or four hold rows of one channel in use at once.

4 Follow-up
===========

The two scores under the bar stand in the open-item list
(``ras_channel_group:mutants:all`` and ``ras_top:mutants:all``). Each
survivor is answered by a directed test, never by a change of the design.
