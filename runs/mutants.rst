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

6 Release 1.0 survivors
=======================

The survivors of the released 1.0 RTL are answered by a twelfth run of the
testbench, ``+test=survivors``, which all three levels list. The RTL is
unchanged. Before the run was added, the mutant check was repeated on the
released RTL and bench on 2026-12-22, with ``signoff run
signoff/ras_top.toml --only mutants -j 2 --out build/signoff/m_top`` and
``signoff run signoff/ras_channel_group.toml --only mutants -j 2 --out
build/signoff/m_group`` side by side. It gave the scores of the third round
and the same survivors. With the new run, both levels were scored
again on 2026-12-22, with ``signoff run signoff/ras_top.toml --only mutants -j
2 --out build/signoff/m_top_new`` and ``signoff run
signoff/ras_channel_group.toml --only mutants -j 2 --out
build/signoff/m_group_new``, side by side on a machine shared with other runs.
The scores are listed in the following table.

==================  =====================  =====================  ======================  ======================
Level               All modules, before    Control, before        All modules, after      Control, after
==================  =====================  =====================  ======================  ======================
ras_channel_group   90%, 27 of 30          85%, 17 of 20          93.3%, 28 of 30         100%, 20 of 20
ras_top             86.7%, 26 of 30        80%, 16 of 20          90%, 27 of 30           95%, 19 of 20
==================  =====================  =====================  ======================  ======================

The check took 1,181 s at the channel group and 2,648 s at the top before,
and 1,040 s and 2,172 s after.

6.1 Cases of the survivors run
------------------------------

The run has three phases, with a core reset before the second and the third.

* Writes beside held rows. In every pseudo-channel, reads wait in entries 0
  to 13 with their statuses held, and a read of row R (bit 7 set) in entry 5
  is poisoned. A write to R with bit 7 cleared, in the same bank, is taken at
  offsets of -2 to 2 cycles from the poisoned status. At offset 0 it is the
  newest entry, in entry 14, in the cycle in which the new hold row is
  compared with the queue. It is not held, so it must be presented within
  the NoC-to-scheduler limit of 7 cycles (specification, section 4). The
  read in entry 12 is to the first R in another bank, which no broadcast may
  rewrite.
* One row in two entries. In every pseudo-channel a write and a read to one
  row wait in entries 3 and 13, both selectable behind two writes on a stalled
  command port, once with entry 3 older and once with entry 13 older. The
  older one must be issued first.
* Spare failure from a hold row. In each group, pseudo-channel 1 of channel 2
  poisons a fresh row, which takes hold row 3, and one cycle later the spare of
  an even original row, which takes hold row 2. Pseudo-channels 0 and 2 of the
  group poison rows in the same cycle, so the spare's event waits in its hold
  row and leaves from it. A write to the original row must then reach the new
  spare, and the remap table of channel 2 is read back.
* Read owing a status across a spare failure. In pseudo-channel 0 of channel 2
  of each group, a read in entry 2 is marked by the remap of its row and
  reissued to the first spare while its first status is held. That spare
  fails, the owed status comes in, and then the second spare fails. The read's
  command went to the first spare, so the second failure must not mark it
  (specification, sections 6.3 and 6.4), and it must have exactly two
  commands.
* Hold row entered in a broadcast cycle. In the same pseudo-channels, one at a
  time, the poisoned status of a second row is released 4 or 5 cycles after
  that of a first, so that the second row enters the hold in the cycle in
  which the first row's broadcast rewrites the queue. A write to the second
  row waits behind 7 or 8 writes on a command port that is released 3 cycles
  before the first status, so that it would reach the pins between the second
  status and its broadcast. It must not (section 6.1).
* Stray statuses. Every pseudo-channel offers a status naming entry 63, with
  both error bits, whenever its ready allows, until each channel has counted
  32,800. Such statuses are stray and counted only (section 6.4), and every
  ``UE_COUNT`` and ``CE_COUNT`` must read the model's figure. This takes about
  27,300 cycles, because the status ready rule reserves hold rows for
  uncorrectable statuses.

The run takes 36,368 core cycles and about 22 s in Verilator on this machine,
so it has a watchdog of 70,000 cycles of its own, and the other runs keep
40,000. The twelve runs now take longer than 40 s together, which lengthens
the mutant and gate-level checks.

Before the sign-off runs, each case was tried on a local copy of the RTL into
which the mutation was written by hand in every instance, one mutation at a
time, with Verilator and the same flags as the bench check. Each of the eight
mutations of section 6.2 made the run fail from a start of all ones, the
age-matrix pair also from a start of zeros, and the run passed without them
from both starts.

6.2 Survivors killed
--------------------

The survivors that the new run kills are listed in the following table, with
the text of the mutant check's report.

======  ===  ============================================================================  =============================================
Level   No.  Mutant                                                                        Case that kills it
======  ===  ============================================================================  =============================================
group   28   ``ras_retiring_hold.sv:226``: g_channel[2].u_hold.row_orig_row[30] stuck at   spare failure from a hold row: the write goes
             1 (pin Q, bit 0 of the original row of hold row 2)                            to the original row, not the new spare
group   93   ``ras_txn_queue.sv:534``: g_channel[2].g_pc[0] queue, issued_q[2] stuck at 0  read owing a status across a spare failure:
             in 'issued_q[i] & owed_q[i]', the row gate of entry 2                         the read is reissued a second time
group   97   ``ras_txn_queue.sv:217``: g_channel[2].g_pc[0] queue, 'bc_redirect |          hold row entered in a broadcast cycle: the
             held_valid_q' stuck at 0 in enter_deferred                                    write reaches its row before the broadcast
group   106  ``ras_txn_queue.sv:280``: g_channel[2].g_pc[0] queue, 'bank_q[i] ==           writes beside held rows: the read in entry 12,
             key_bank[i / HALF]' stuck at 1 in row_match                                   in another bank, is rewritten to the spare
top     28   ``ras_txn_queue.sv:272``: u_group2.g_channel[3].g_pc[0] queue, new_row_q[7]   writes beside held rows: the write is held and
             stuck at 1 in 'new_row_q == key_row[0]'                                       presented 10 cycles after its request
top     90   ``ras_txn_queue.sv:586``: u_group2.g_channel[0].g_pc[1] queue, 'allocate[i]   one row in two entries: the younger request
             || allocate[j]' stuck at 0 as the condition of 'older_q[pair(i, j)] <=        is issued first
             allocate[j];'
top     94   ``ras_saturating_counter.sv:36``: u_error_counters.g_channel[6].u_ue,         stray statuses: ``UE_COUNT[6]`` wraps to a
             count[15] stuck at 0 in 'count[4*k +: 4] + 4'(carry[k])'                      small figure after 0x8000
top     97   ``ras_txn_queue.sv:281``: u_group1.g_channel[1].g_pc[0] queue, new_row_match  writes beside held rows: the write in entry 14
             stuck at 1 in 'new_q[i] ? new_row_match : (row_q[i] == key_row[i / HALF])'    is held and presented 10 cycles late
======  ===  ============================================================================  =============================================

The report names the instance but not the entry. The mutated netlists show
entry 12 for group 106, the pair of entries 3 and 13 for top 90 (bit 57 of
the age matrix) and entry 14 for top 97, which the cases were written for.
The reasoning of section 4 for top 28 covered only a missed compare. The
stuck bit also gives a false match, for a newest entry whose row differs from
the held row in bit 7 alone, and that entry is then held by a row that is not
its own.

6.3 Survivors that remain
-------------------------

The survivors that remain are listed in the following table. Each changes
no pin with the rest of the design as it is. The reasons of the first five
are those of section 4.

======  ===  =========================================================  ==============================================================================
Level   No.  Place                                                      Reason
======  ===  =========================================================  ==============================================================================
group   4    ``ras_channel_group.sv:377``, hold_active[2] of one queue  The applied rows of a broadcast always belong to the broadcast's own
                                                                        pseudo-channel, so the AND with hold_active changes nothing.
group   6    ``ras_status_ingress.sv:91``, enable of ce_q               ce_q is read only with valid_q, which only a transfer sets, so loading it in
                                                                        other cycles changes no output.
top     12   ``ras_bridge_apb.sv:135``, psel of local_read              It changes ``apb_prdata`` only outside an access, which the interface does
                                                                        not specify.
top     15   ``ras_event_uplink.sv:80``, one round-robin priority bit   It changes only the order of events of different rows, which the interface
                                                                        leaves free.
top     17   ``ras_sram_256x64.sv:20``, error-map enable                It adds reads while idle whose data no output uses.
top     93   ``ras_core_regs.sv:140``, 'table_busy && table_read'       TABLE_RDATA is also loaded at the done pulse of a table write, with the value
             stuck at 1 in the load of table_rdata                      it already holds. This is reasoned below, not proved.
======  ===  =========================================================  ==============================================================================

For top 93, the stack loads ``spine_reg_rdata`` only in the decision cycle
of a table read (``ras_stack.sv:657``), and its done pulse follows two cycles
later, from the write stage. The core registers load ``table_rdata`` from it
in that done cycle. Only one table access is in flight, because a
``TABLE_CMD`` write completes only with the done pulse and the APB bridge
carries one access at a time, so no other access is decided between a read's
decision and its done. From the done of each read to the decision of the
next read, the two registers are therefore equal. The done of a write falls
in such an interval, so the mutant loads the value that ``table_rdata``
already holds. Both registers are cleared by resets taken from
``spine_reset`` in the same cycle, and the stack admits no access before its
initialization ends, so they are equal from a core reset to the first read
as well. A done pulse comes only for an access that the core registers
started. No cycle therefore gives another ``apb_prdata``.

6.4 Bench check
---------------

The bench check passed every run at all three levels on 2026-12-22, with
``signoff run signoff/LEVEL.toml --only bench -j 2 --out build/signoff/b_top``
and the folders ``b_group`` and ``b_stack`` for the partitions. By the
check's count the runs took 56 s together at the top, 52 s at the channel
group and 60 s at the stack, of which the survivors run took 20 s to 22 s.
The check notes that runs over 40 s together slow the gate-level and mutant
checks. The gate-level check was not run with the new bench.

7 Release 2.0 top
=================

Release 2.0 holds the uncorrectable-count limit in its RTL, and the top's
testbench holds every case of release 1.1's ECO bench. The cases follow the
limit of release 2.0 (interface, section 7.1): ``UE_LIMIT_HIT[c]`` is set at
the edge at which ``UE_COUNT[c]`` takes the stepped value, a set wins over a
clear at that edge, and a step at the edge of a ``UE_LIMIT`` write is judged
against the limit before the write. Every expectation of release 1.1's bit
one edge late, and of the step lost at a ``UE_LIMIT`` write, was changed to
that outcome. The runs below were made on the RTL of fdff3b8, unchanged
since, with the bench of this record's commit.

7.1 Run list
------------

The sign-off command's bench check takes at most twelve runs, and the
released list and the ECO's two runs make fourteen. A run may therefore name
several tests, separated by commas, and the bench resets both domains before
each test after the first, so that each test starts as after start-up. The
runs are listed in the following table, with their lengths in the bench
check of ``signoff run signoff/ras_top.toml --only lock,design,bench -j 4
--out /var/cache/srirangam/tb_bench``.

=====================================  =============  ==========
Run                                    Core cycles    Verilator
=====================================  =============  ==========
``+test=workload``                     4,589          4.2 s
``+test=latency``                      1,960          1.6 s
``+test=random +seed=1``               5,252          4.3 s
``+test=random +seed=2``               5,276          4.9 s
``+test=retire_a``                     4,037          3.7 s
``+test=retire_b``                     4,304          3.3 s
``+test=reset_core``                   5,016          4.3 s
``+test=reset_apb``                    4,364          3.3 s
``+test=registers,ue_limit``           54,760         38.2 s
``+test=entries``                      14,553         10.3 s
``+test=completion``                   3,881          3.0 s
``+test=survivors,ue_limit_saturate``  64,352         43.6 s
=====================================  =============  ==========

The runs took 125 s together in that check, on a machine shared with other
runs, and 105 s and 108 s in two earlier checks of the same bench. The
saturation test alone needs about 49,000 cycles, because status ready admits
four uncorrectable statuses of a channel in three cycles. The stray statuses
of the survivors run therefore moved into ``ue_limit_saturate``, whose
statuses now carry both error bits, so that every ``UE_COUNT`` and
``CE_COUNT`` is read one below saturation and at it. The writes beside held
rows, which release 1.1 had copied into ``retire_a``, run once, in the
survivors run. Release 1.0's bench took 68 s in the same check.

7.2 Cases of the limit's edges
------------------------------

The edges part of ``ue_limit`` places one stray uncorrectable status of
channel 13 at an offset, in core cycles, from the first core edge after the
APB edge that samples an access's setup phase. It first finds the offset
whose step meets a write, as the one at which a clear of ``UE_COUNT`` leaves
the count at 0 with no hit (interface, section 7.1), while the offsets before
and after it leave a hit. That offset, 0 in both simulators, places the
following cases.

* A clear of ``UE_LIMIT_HIT`` one edge after a hit clears the bit, and a clear
  at the hit's edge leaves it set.
* ``UE_LIMIT`` lowered from 1 to 0, or raised from 3 to 5, at the edge of a
  step onto the old limit gives a hit. A step one edge later is judged
  against the new limit. Raised to 5, the count then hits again when it
  reaches 5.
* A step that reaches only the new limit at the write's edge (1 to 3 with
  the count at 2, and 5 to 1 with the count at 0) is no hit, and the next
  step is none either.
* Reads against a step. The status is moved in single core cycles, from one
  before to one after the meeting offset, under a read of ``UE_COUNT[13]``
  and, separately, under a read of ``UE_LIMIT_HIT``. The last offset whose
  step the count read returns must be the last whose hit the bit read
  returns. Both were 0.

7.3 The cases against mutant copies
-----------------------------------

Three copies of the RTL were built outside the repository, each with one
change in ``ras_ue_limit.sv``, and the edges test (``+test=ue_limit_edges``)
was run on each in Verilator, with the flags of the bench check, and in the
simulator. Both gave the same failures, listed below. The same test passes
on the RTL in both.

=======================================  ==============  ===================================================================
Change                                   Checks failed   Failing case
=======================================  ==============  ===================================================================
hit flags and limit event set one edge   3               ``UE_LIMIT_HIT`` clear one edge after the step leaves the bit set;
later, through one more flop                             reads with the status at offset 0: ``UE_COUNT`` shows the step,
                                                         ``UE_LIMIT_HIT`` does not
no hit at the edge of a ``UE_LIMIT``     4               ``UE_LIMIT`` from 1 to 0 and from 3 to 5 at the step's edge:
write, as in release 1.1                                 hit 0, expected 1
a clear of ``UE_LIMIT_HIT`` wins over    2               ``UE_LIMIT_HIT`` clear at the hit's edge: bit 0, expected 1
a set at the same edge
=======================================  ==============  ===================================================================

Some lines of the reports follow.

::

    ERROR ... UE_LIMIT_HIT clear and a hit -1 cycles from it (status in cycle 1624): bit 1, expected 0
    ERROR ... reads with the status 0 core cycles from the write's edge: UE_COUNT shows the step, UE_LIMIT_HIT does not show the hit
    ERROR ... UE_LIMIT written from 3 to 5 and a step to 3 0 cycles from it (status in cycle 11120): hit 0, expected 1
    ERROR ... UE_LIMIT_HIT clear and a hit 0 cycles from it (status in cycle 2057): bit 0, expected 1

7.4 Mutant check
----------------

The check was run as ``signoff run signoff/ras_top.toml --only
lock,design,bench,mutants -j 4 --out /var/cache/srirangam/tb_mutants`` and
took 1,921 s. Its scores are compared with those of release 1.0's bench on
the released RTL (section 6) in the following table.

==================================  =====================  =====================
Bench and RTL                       All modules (bar 85%)  Control (bar 70%)
==================================  =====================  =====================
release 1.0                         90%, 27 of 30          95%, 19 of 20
release 2.0                         96.7%, 29 of 30        95%, 19 of 20
==================================  =====================  =====================

The draw holds three mutants of the limit's logic, all caught by
``registers,ue_limit``: 14 (``ras_ue_limit.sv:77``, the compare of a step of
one stuck at 1), 20 (the first flop of the limit handshake's APB-reset
synchronizer stuck at 0) and 22 (the handshake's flag of a gathered event
inverted). The mutations of section 6.2 that the draw holds again (here 29,
90, 94 and 97) are caught by ``survivors,ue_limit_saturate``. The two survivors are those of section 6.3,
and neither changes a pin in a way that the interface specifies.

======  ===  =========================================================  ==============================================================================
Level   No.  Place                                                      Reason
======  ===  =========================================================  ==============================================================================
top     12   ``ras_bridge_apb.sv:135``, psel of local_read              Without psel the response register takes the local read data in idle cycles
                                                                        with a local read address still on the bus, where it would take 0. The setup
                                                                        edge of every access loads the register as before, so ``apb_prdata`` differs
                                                                        only while ``apb_psel`` is low, where APB defines no read data.
top     93   ``ras_core_regs.sv:140``, 'table_busy && table_read'       TABLE_RDATA is also loaded at the done pulse of a table write, with the value
             stuck at 1 in the load of table_rdata                      it already holds, by the reasoning of section 6.3. The stack still loads
                                                                        ``spine_reg_rdata`` only at the decision of a table read
                                                                        (``ras_stack.sv:658``). This is reasoned, not proved.
======  ===  =========================================================  ==============================================================================

The coverage and gate-level checks were not run with this bench.

8 Channel group after the replay repair
=======================================

The channel group's draw on the repaired RTL gave 90% of all modules (27 of
30) and 100% of control (20 of 20) in the whole sign-off run S20. Survivors 4
and 6 are those argued in section 4. Survivor 15 is new.

::

    15,all,survived,,"rtl/group/ras_txn_queue.sv:307: bit 3 of 'issued_q & ~op_q' stuck at 0 in 'issued_q & ~op_q & ~owed_q', in the logic of g_channel[3].u_hold.marked_q"

The mutated netlist places it in the queue behind ``sch_cmd_ready[6]``, which
is pseudo-channel 0 of channel 3. A broadcast whose only marked read sits in
entry 3 then counts as having marked nothing, and its hold row is released in
the cycle after the match instead of after the reissue is loaded
(specification, section 6.5). Oldest-first selection still reissues the read
ahead of younger requests to its row, so the order at the command pins should
not change. This is reasoned from the RTL, not proved. The early release shows
in the room of ``sch_sts_ready``.

The four-row replay case of ``+test=entries`` now takes the entry of the
fourth row's only marked read as a parameter. A second round in
pseudo-channel 0 of every channel puts that read in entry 3, behind the first
row's poisoned read and its two marked reads, while the command port is
stalled and both status readies of the channel must stay low. A write to the
fourth row, accepted after its poisoned status, must leave after the read's
reissue. The retired-row tables are full by then, so this round fails the
spares that the first round's rows took. Pseudo-channel 1 of each channel is
not run with entry 3. A trial round there was refused its new rows and raised
the readies on the repaired RTL.

A copy of the RTL outside the repository, with the bit forced to 0 in that one
queue only, was run with ``+test=entries`` in Verilator, with the bench
check's flags, and in the simulator. The results are listed in the following
table.

===========  ==================  ==================
RTL          Verilator           Simulator
===========  ==================  ==================
repaired     pass                pass
mutant 15    fail, 20 checks     fail, 20 checks
===========  ==================  ==================

Every failure on the copy is the same check, in pseudo-channel 6, from cycle
4281 on. The order check of the write did not fail.

::

    ERROR 35664890 ps cycle 4281: four rows in replay, lone read in entry 3: sch_sts_ready of pc 6 or 7 high with every hold row of the channel in a replay phase

The bench check passed with ``signoff run signoff/ras_channel_group.toml
--only lock,design,bench -j 4 --out build/bench_group_m15``, in 373 s, with
the runs taking 61 s together, of which ``+test=entries`` took 9.4 s. The
mutant check was not run with this bench, nor were the stack and top levels.

The continuous-integration run of 4c6baa7 on a clean clone (``.ci/run``,
25 min 13 s, exit 0) then gave the group 93.3% of all (28 of 30, survivors 4
and 6) and 100% of control, the stack 96.7% and 95%, and the top 96.7% and
95% (survivors 12 and 93).
