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

4 Third round
=============

The channel group's draw was run again on the bench of 89039db
(``signoff run signoff/ras_channel_group.toml --only mutants``, ``-j 2``,
28 min 46 s), which gave the same 73.3%, and its report named the survivors
below. The top's survivors are those of the second round.

::

    survivor 18 (all): rtl/group/ras_txn_queue.sv:555: '~new_bc_hit' stuck at 1, in the logic of g_channel[1].g_pc[0].u_slice.u_queue.g_entry[12].take_new
    survivor 24 (all): rtl/group/ras_txn_queue.sv:186: 'sts_valid[i / HALF] & ... & owed_q[i]' stuck at 1 in 'stale[i] = ...', in the logic of g_channel[3].g_pc[0].u_slice.u_queue.stale
    survivor 25 (all): rtl/group/ras_cpl_order.sv:191: g_channel[3].g_pc[1].u_slice.u_order.other_set[68] stuck at 1 as the condition of 'poison_q[s] <= 1'b0;'
    survivor 2 (all): rtl/group/ras_txn_queue.sv:170: 'sts_entry_tslot_hit | tslot_hit_q[i]' stuck at 1, in the logic of u_group1.g_channel[3].g_pc[0].u_slice.u_queue.sts_entry_tslot_hit
    survivor 29 (all): rtl/group/ras_txn_queue.sv:492: bit 3 of 'mask_next | serve_onehot' stuck at 1, in the logic of u_group1.g_channel[1].g_pc[1].u_slice.u_queue.mask_q

Most survivors sit in one entry, one completion slot or one hold row of one
instance, which the earlier cases reached only in a few instances. Two runs
were added, and every case in them runs in every channel or pseudo-channel.

* ``+test=entries`` places a request in each of the 18 entries in turn, so
  that it is allocated in the cycle in which the broadcast of its row
  rewrites the queue. It fills every entry with a read that owes the status
  of an earlier generation and lets new requests wait for the entries. In
  three rounds, with a core reset between them, it poisons a read of a row
  that is not retired from each of the 18 entries. It also enters a second row into the hold in the cycle
  in which the first row's hold row is released, keeps four rows of a
  channel in their replay phases behind a stalled command port while both
  status readies must stay low, refuses a new row in every full channel and
  reissues eight marked reads in one phase beside another row. Finally it
  puts the payload macro's write edge and read edge in test mode and checks
  the commands and completions that the held words give.
* ``+test=completion`` returns poisoned reads behind an older read, so that
  the poison waits in each of the 128 completion slots of every
  pseudo-channel.

The bench also checks that ``apb_pready`` stays low through the two
``apb_clk`` edges that release the APB reset.

Each new case was first checked against the mutants named above with the
sign-off command's mutated netlists of both levels, with the no-mutant run
passing. The scores of the sign-off runs on the new bench are listed below. Both ran
on the working tree with ``-j 2``, side by side for part of the time, with
``--only mutants`` and their own output folders.

==================  =====================  =====================  =========
Level               All modules (bar 85%)  Control (bar 70%)      Time
==================  =====================  =====================  =========
ras_channel_group   90%, 27 of 30          85%, 17 of 20          29 min 47 s
ras_top             86.7%, 26 of 30        80%, 16 of 20          55 min 21 s
==================  =====================  =====================  =========

Both levels now pass both bars, and the check fails only on the open-item
rows, which must be removed. The survivors that remain are listed in the
following table.

======  ===  =========================================================  ==============================================================================
Level   No.  Place                                                      Reason
======  ===  =========================================================  ==============================================================================
group   4    ``ras_channel_group.sv:377``, hold_active[2] of one queue  The applied rows of a broadcast always belong to the broadcast's own
                                                                        pseudo-channel, so the AND with hold_active changes nothing.
group   6    ``ras_status_ingress.sv:91``, enable of ce_q               ce_q is read only with valid_q, which only a transfer sets, so loading it in
                                                                        other cycles changes no output.
group   28   ``ras_retiring_hold.sv:226``, bit 0 of one original row    Reachable. It needs a spare failure sent from hold row 2 of channel 2 while
                                                                        the uplink is backlogged, and a request to the original row after the table
                                                                        write. No case does this yet.
top     12   ``ras_bridge_apb.sv:135``, psel of local_read              It changes ``apb_prdata`` only outside an access, which the interface does
                                                                        not specify.
top     15   ``ras_event_uplink.sv:80``, one round-robin priority bit   It changes only the order of events of different rows, which the interface
                                                                        leaves free.
top     17   ``ras_sram_256x64.sv:20``, error-map enable                It adds reads while idle whose data no output uses.
top     28   ``ras_txn_queue.sv:272``, new_row_match bit 7              The newest entry's hold mask and redirect follow from new_hits and new_bc_hit
                                                                        alone, so this compare changes no output. This is reasoned, not proved.
======  ===  =========================================================  ==============================================================================

The control survivors are group 93 (the row gate of a read that owes a
status, reached only through the repeat of section 2 of the coverage
record), 97 and 106 (the deferred hold entry and one bank compare), and top
90, 93, 94 and 97 (one age-matrix pair, the TABLE_RDATA capture on a write,
bit 15 of an error counter and one newest-entry compare).

5 Follow-up
===========

Each survivor is answered by a directed test, never by a change of the
design. The rows ``ras_channel_group:mutants:all`` and ``ras_top:mutants:all``
of the open-item list are no longer needed. The bench's runs take 56 s
together at the channel group and 57 s at the stack in the sign-off bench
check, against 38.5 s before, so the mutant runs take longer.
