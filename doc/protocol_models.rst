=================================
Srirangam-RAS protocol models
=================================

1 Models
========

The ordering and replay protocol of the block is checked by two Murphi models
in ``model/``, run by ``make model`` with the Rumur model checker. Both models
hold one channel of two pseudo-channels. Their sizes are reduced from the
block's, so that every collision of two or three requests, statuses and
broadcasts is reached while the state space stays small.

1.1 Message model
-----------------

``model/ras_messages.m`` holds the messages between the owning group, the spine
and the stack as atomic steps in any order. It contains the status decode with
the merge into a held row and the slot lookup in the retired-row table, the
hold rows, the uplink with its credits, the stack FIFO, admission with the
decision of the Srirangam-RAS specification (section 6.2), the three broadcast
kinds and their effect on the hold and the retired-row table, the remap table,
slot flags and free masks, a core reset, and the restore of remap entries and
free masks over APB as pseudo-events. A message that a state does not expect (a
broadcast without its hold row, an event into a full FIFO, a slot hit on an
empty or foreign slot, a credit beyond the FIFO depth) is an error.

The environment may present an uncorrectable status on any original row and on
any spare that the group's table has pointed at since the last reset, which
covers every row a current-generation status can name. Firmware keeps the remap
table and the free masks as they stood at the reset, writes the saved free
masks and every saved remap entry in any order, and then sets traffic enable.

1.2 Pipeline model
------------------

``model/ras_pipeline.m`` advances the whole poison path one core clock cycle
per step, with the registers, stalls and bypasses of the channel-group RTL and
the stack timing of the specification (sections 4 and 6). The inputs of each
cycle are a NoC request, ``sch_cmd_ready`` of each pseudo-channel and one
scheduler status for each pseudo-channel, so both pseudo-channels of the
channel can return a status in the same cycle. The model contains the
following state.

* Per pseudo-channel, the NoC input register, the queue entries (valid,
  operation, original and physical row, generation, owed flag, issued and done
  flags, table slot tag, hold mask, replay mark), the select register, the
  command register at the scheduler pin, the write completion register, the
  status input register, ``sch_sts_ready`` and the registers of rows entered
  into the hold, with the deferred compare of a row entered while a broadcast
  is matched.
* Per channel, the hold rows (free, waiting, replay) with their unsent-event
  flags, the release and broadcast-applied registers, the turn of the status
  ready rule, the retired-row table, the uplink with its round robin, bypass,
  credit count and credit input register, the event register and the group's
  broadcast input register.
* In the stack, the intake FIFO, admission every three cycles, the macro read
  in cycle 3, the decision in cycle 4, the write and broadcast register in
  cycle 5, the credit return register, the free masks, the remap table and the
  slot flags.
* A scheduler that answers each read command transfer with exactly one status,
  in any order, and a memory per pseudo-channel that takes a write at its
  command transfer and gives a read the contents of its command's row at the
  transfer.

The model is run in three configurations of one source. ``ras_pipeline``
checks every property except the drain at the sizes of section 2. ``make
model`` makes the other two from it by setting one constant each.

* ``ras_pipeline_drain`` (``DRAIN_CHECK``) turns the drain property on, the
  covers off and the run down to two requests, two uncorrectable statuses and
  three owed statuses per pseudo-channel. The liveness pass of the checker did
  not end within five minutes at three requests with one, two or three
  uncorrectable statuses.
* ``ras_pipeline_replay`` (``REPLAY_CHECK``) checks every property except the
  drain on one original row, with requests on pseudo-channel 0 only, four
  requests, four queue entries, two uncorrectable statuses and six owed
  statuses. Only its own cover is on (section 3).

2 Sizes
=======

The sizes of the two models and of the replay configuration of the pipeline
model are given in the following table, beside the block's.

==================================== ============ ============ ========== ==========
Parameter                            Block        Messages     Pipeline   Replay
==================================== ============ ============ ========== ==========
pseudo-channels                      32           2            2          2
banks per pseudo-channel             16           2            1          1
original rows in the model           32,736       2            2          1
spares per bank                      32           2            2          2
queue entries per pseudo-channel     18           none         3          4
hold rows per channel                4            2            2          2
retired-row table slots per channel  16           2            2          2
credits (stack FIFO entries)         4            2            2          2
statuses owed per pseudo-channel     unbounded    none         4          6
requests in a run                    unbounded    none         3          4
uncorrectable statuses in a run      unbounded    4            3          2
core resets in a run                 unbounded    1            none       none
==================================== ============ ============ ========== ==========

One bank suffices in the pipeline model because a bank only widens the row key,
and the banks' separate free masks are exercised by the message model. Three
requests of one pseudo-channel owe at most four statuses at once, because the
read that raised the event has completed. With two hold rows the status ready
rule gives both readies only while both rows are free and nothing is claimed,
so the two readies are high in alternate cycles at most. With two rows on
both pseudo-channels, four requests, four queue entries and six owed statuses,
the pipeline model did not end within 15 minutes, so the pipeline
configuration stays at three requests. The drain configuration holds two
requests, two uncorrectable statuses and three owed statuses. The replay
configuration takes requests on pseudo-channel 0 only, so every request goes
to the one row of that pseudo-channel, and pseudo-channel 1 stays idle.

Two cases of rules 2 and 4 of section 6 need more requests than the pipeline
configuration holds. Both are on reads of one row R of one pseudo-channel.

* A read that still waits for its reissue when its row's spare fails (four
  reads). Reads A, B, C and D of R are transferred, A's status is
  uncorrectable and R is remapped to spare 0, which marks B, C and D. B's
  reissue transfers, C's is held at the pin with ``sch_cmd_ready`` low and D
  waits in the queue. C's first status returns, B's reissue returns an
  uncorrectable status and spare 0 is remapped to spare 1. C is marked again
  and D joins the new replay.
* A read that owed a status at a spare failure and is marked later by a repeat
  (five reads and three uncorrectable statuses). Reads A, B, C, F and D of R
  are transferred, D's status is uncorrectable and R is remapped to spare 0,
  which marks A, B, C and F. Their reissues transfer, and B's and F's first
  statuses return. F's reissue fails, spare 0 is remapped to spare 1 and B is
  marked, while A and C owe a status and keep spare 0. A's first status
  returns, C's reissue fails on spare 0, and the stack answers with a repeat
  that marks A while B still waits for its reissue. A must be reissued before
  B.

The replay configuration reaches the first case, and its cover fails the run
if it does not. The second case needs five reads and three uncorrectable
statuses, so no configuration that was run reaches it.

3 Checks
========

The properties of the message model are listed in the following table.

=================================== ========== =========================================================================
Property                            Kind       Meaning
=================================== ========== =========================================================================
event answered by one broadcast     assertion  a broadcast releases exactly one sent hold row, an APB remap none
hold drains                         liveness   from every state a state with an empty hold is reachable
spare given to two rows             assertion  a spare is given to one original row only, across a reset and restore
failed spare given again            assertion  a spare that failed is never given again
row mapped to two spares            invariant  no two remap slots share an original row or a spare
remap slot owns its spare           invariant  a remap entry's spare is marked used and belongs to its row
given spares marked used in traffic invariant  while traffic runs, every spare ever given is marked used
group table follows remap table     invariant  with no broadcast in flight, the group's table equals the stack's
refusal only when out of resources  assertion  a refusal comes only with no free slot, or with every spare of the bank given
credits conserved                   invariant  credits, FIFO entries, credits in flight and the event register add to 2
unexpected message                  assertion  the errors listed in section 1.1
=================================== ========== =========================================================================

The properties of the pipeline model are listed in the following table.

========================================== ========== ====================================================================
Property                                   Kind       Meaning
========================================== ========== ====================================================================
physical row owned by one original row     invariant  an entry on a spare belongs to the row the spare was given to
entries follow the retired-row table       invariant  every entry that waits to be loaded carries the table's row for its original row
command follows the retired-row table      assertion  a command is loaded with the table's row for its original row
table slots distinct                       invariant  no original row or spare in two slots
read data                                  assertion  a read returns the data that its last command's row gives, as below
reissue in acceptance order                assertion  no marked read is loaded before an older marked read of its row
younger write never overtakes a replay     assertion  no write reaches the row of an older marked read that is not yet loaded
stale status never completes an entry      assertion  the status that completes an entry comes from its latest command
event names the command's row              assertion  an event carries the row that the failing command carried
stray status                               assertion  every status finds an entry that is issued with its generation or owes one
replay not blocked by its own row          invariant  no entry that waits for its reissue is masked by the hold row of that replay
entry released before its replay           assertion  no entry is released while still marked
single-port macro read and written         assertion  no stack macro is read and written in one cycle
event answered by one broadcast            assertion  a broadcast matches exactly one hold row, whose event was sent
hold overflow                              assertion  a status that needs a hold row finds one
two statuses enter one hold row            assertion  the two pseudo-channels never enter the same hold row in one cycle
hold row entered without its fields        assertion  a row entered into a free hold row was captured from its own status
full FIFO                                  assertion  no event into a full stack FIFO
credits conserved                          invariant  credits, FIFO entries and credits in flight add to 2
everything drains                          liveness   from every state a state with no request, entry, hold row or message is reachable (drain configuration)
========================================== ========== ====================================================================

The read data property is checked at the completion of a read without
poison. The read returns what its last command's row held when that command
transferred. If the last write to its original row accepted before it reached
that same row, the read must return that write's data. If the write reached
another row, the read must be on a spare and return the spare's unwritten
contents, because a spare holds no data of its original row until written. A
read with no earlier write must return the original row's initial contents or
a spare's unwritten contents. Any other value fails, and so does a read whose
last earlier write has not been transferred. A read that owed a status at a
match keeps its command's row, so its data comes from the retired row.

Cover properties make a run fail unless it reaches the cases that the checks
are about. The message model must reach a remap after a restore, a spare
failure, a repeat, a refusal for lack of slots and one for lack of spares, a
status held back by a full hold and a merge. The pipeline model must reach a
remap, a spare failure, a repeat, a refusal, a replay phase, a full hold, a
status in the match cycle, a request that meets the broadcast in the input
register, a read presented at the match, a selected entry at the match, a
stale status, an owing read that keeps its row, a row entered into the hold
while a broadcast is matched, two statuses in one cycle and an event that
waits for admission. At two requests the model reaches no repeat, refusal,
owing read that keeps its row or deferred compare, so the covers are off in
the drain configuration. The replay configuration has one cover of its own, a
read that waits for its reissue at the match of a spare failure, and the
other covers are off.

4 Results
=========

The results of the run ``make model`` on the project machine (Rumur
v2025.02.02) on 24 December 2026 are given in the following table.

=============== ========= ============ ======== ======= ==========
Model           States    Rules fired  Threads  Time    Result
=============== ========= ============ ======== ======= ==========
messages        1,266,208 4,164,262    2        29 s    no error
pipeline        378,780   2,201,640    2        128 s   no error
pipeline drain  6,648     35,256       1        5 s     no error
pipeline replay 327,040   2,020,596    2        140 s   no error
=============== ========= ============ ======== ======= ==========

Every property of section 3 passed and every cover was reached. The cover of
the replay configuration was hit in 78 states. The message model time
includes its liveness pass, and the drain time includes the liveness pass of
"everything drains". ``make model`` took 6 min 0 s in all, with the models
compiled from a clean build folder.
It fails when a model reports an error, when a run does not end with "No
error found", and when a run takes more than five minutes.

5 Findings
==========

The replay rules that the channel-group RTL builds came from faults that the
pipeline model found in earlier forms of the rules. The present model checks
those rules as built and passes. It found no fault in them, and it showed one
case in which a read goes to a retired row (section 5.1). The message model
found one gap in the firmware rules (section 5.2).

The rules that earlier counterexamples led to are listed in the following
table, with the bench test of section 7 that reproduces each.

=========================================================== ===================================================================== ====
Counterexample of the earlier rule                          Rule now built and checked                                            Test
=========================================================== ===================================================================== ====
a read presented at the match is rewritten but not reissued a read loaded into the command register is marked like an issued read 1
a selected write overtakes a read that waits to be reissued a selected command not yet presented is withdrawn at the match        2
status ready on free hold rows alone admits a fifth row     ready counts the statuses in decode and the readies already raised    3
marked reads reissued in any order                          marked reads are reissued oldest first                                6
the replay phase waits for a status that ready holds back   the replay phase ends when the marked reads are loaded                7
=========================================================== ===================================================================== ====

5.1 A read that owes a status at the match goes to the retired row
-------------------------------------------------------------------

A read is marked only if it owes no status at the start of the match cycle.
Three reads A, B and C of one row R are transferred, B's status is
uncorrectable and R is remapped to spare 0. A and C are marked, and both
reissues are loaded, C's with ``sch_cmd_ready`` low so that it stays
presented. A's reissue returns an uncorrectable status, so spare 0 fails and is
remapped to spare 1. C's generation-0 status is decoded in the cycle of that
match. C owed a status at the start of the cycle, so it is neither marked nor
rewritten, and the status clears its owed flag. C's command goes to spare 0
with generation 1 and C completes with its status, with the contents of
spare 0. An uncorrectable status of it raises a repeat.

The data is what the specification states for a read that is not marked
again, and every check passes. The earlier form of the entry invariant, which
exempted only reads that owe a status, failed on this trace. A design that
wants C reissued to spare 1 must take the status decode into the mark, which
puts it on the path of the match. Test 8 of section 7 reproduces the case.

5.2 A remap written over APB while statuses are decoded
-------------------------------------------------------

With ``APB_LIVE`` true the message model fails "event answered by one
broadcast". An uncorrectable status enters row R into the hold, and firmware
writes a remap entry for R before the stack has answered the event. The
pseudo-event's broadcast releases the hold row, and the event's own answer
later finds no hold row. The interface (section 5.2) allows remap writes "while
traffic enable is 0", but clearing traffic enable after the first enable still
lets outstanding reads return statuses and raise events.

The fix allows remap writes with the valid bit set only in discard mode
(``STATUS[1]`` = 1), where every status is discarded and no event exists. A
bridge check that answers such a write outside discard mode with PSLVERR and
changes nothing makes the rule hold in hardware. The message model checks the
restore in discard mode only.

6 Rules for the specification
=============================

The models had to settle the following points, each stated as a rule.

1. A status taken at the pin is decoded in the next cycle. The room of a
   channel is its free hold rows less the uncorrectable statuses in its status
   input registers and less the ``sch_sts_ready`` outputs already high. Both
   readies rise with a room of 2 or more, one (alternating) with a room of 1,
   and none at 0.
2. A broadcast marks an issued read, its command loaded into the command
   register whether transferred or not, only if it owes no status at the start
   of the match cycle. The marked read takes the next generation, owes one
   status and is reissued at once. A read that still waits for the reissue of
   an earlier broadcast of its row is not marked again. It joins the new
   replay with its generation unchanged. An issued read that owes a status
   keeps its command's row. Every other entry of the row takes the new row,
   and every entry of the row takes the new slot tag. The owed count is at
   most 1.
3. A status decoded in the match cycle completes its entry, which is then not
   marked.
4. At the match, every entry of the row that is issued or waits for a reissue
   drops the broadcast's hold row from its hold mask. A hold row whose
   broadcast marked a read or found one waiting for a reissue stays, naming
   the new row, until every read of its replay is loaded into the command
   register. Its release takes effect in the second cycle after the last load.
   The other entries of the row and new requests of the new row are masked
   meanwhile. The reads of the replay are selected oldest first with every
   other selectable entry.
5. An uncorrectable status of the new row during the replay phase enters the
   same hold row again with an event of its own.
6. A valid select register is cancelled, and no entry is selected in that
   cycle, in every cycle in which the pseudo-channel's queue compares a
   broadcast or a row entered into the hold, whatever the row. An entry
   selected from an empty select register in such a cycle is cancelled in the
   next one by its hold mask. The command register is loaded with the
   entry's row at the load, so a withdrawn entry is selected again with its
   new row.
7. The broadcast match does not see an entry allocated in the same cycle. That
   entry takes its row from the ingress compare with the broadcast in the
   input register, and in its first cycle it is masked by the hold rows that
   the broadcast keeps.
8. A row entered into the hold in the cycle of a broadcast is compared with the
   queue one cycle later, and the select register is cancelled in both cycles.
9. The first free slot and the first free spare are the lowest ones. The
   decision of a spare failure or a new retirement uses the free mask read in
   cycle 3 and the slot flags in cycle 4.
10. A broadcast is taken by the group before the next one is written, because
    admission is one in three cycles.
11. The testbench's scheduler model executes the commands of a pseudo-channel
    in transfer order, takes a read's data at its transfer, and treats a spare
    as holding no data of its row until written.

7 Bench tests
=============

Each counterexample is a test of ``+test=retire``, described below at the pins
of one pseudo-channel p and one row R that is not retired. Cycle 0 is the first
NoC request transfer, and the block starts idle. With the stack idle, a
status transferred in cycle t has its broadcast in the group's input register
in cycle t + 7, the match cycle.

Test 1 uses the following stimulus.

* NoC requests: a read A of R in cycle 0 and a read B of R in cycle 4.
* ``sch_cmd_ready`` of p is high in cycle 4 (A transfers) and in cycle 13, and
  low in cycles 5 to 12.
* Statuses: A's status with the uncorrectable bit set in cycle 5, and B's
  status (generation 0) with the uncorrectable bit set in cycle 14, each
  transferred in its cycle.

B is presented from cycle 8 with R and is marked at the match in cycle 12. It
must transfer in cycle 13 with R. B's generation-0 status only clears its
owed flag, so no second remap may follow (``REMAP_COUNT`` stays 1). B must be
reissued to 0x7FE0 with generation 1 and completes, after A, on the status of
that reissue.

Test 2 uses the following stimulus.

* NoC requests: a read A of R in cycle 0, a read B of R in cycle 3 and a write
  W of R in cycle 4.
* ``sch_cmd_ready`` of p is high in cycle 4 (A transfers), low in cycles 5 to
  11 and high from cycle 12.
* Statuses: A's status with the uncorrectable bit set in cycle 5. B's status of
  generation 0 without error is returned in cycle 14, and later statuses after
  10 cycles.

B transfers with R in cycle 12, the match cycle. The next commands of p must be
B reissued to 0x7FE0 with generation 1 and then W to 0x7FE0. The testbench's
scheduler model must therefore give B the spare's contents from before W.

Test 3 uses five uncorrectable statuses of five different rows of one channel,
offered in consecutive cycles and alternating between its two
pseudo-channels, with the stack otherwise idle. ``sch_sts_ready`` must follow
rule 1 of section 6 in every cycle, no status may be lost, no fifth hold row
may be taken, and the fifth status must be taken after the first broadcast
frees a hold row.

Test 4 applies the bridge check of section 5.2. With traffic enable set and a
poisoned status of R taken, a remap write with the valid bit set for R must
complete with PSLVERR, and only the event's broadcast may follow.

Test 5 (design review, case S2) retires R of bank b to spare 0, then fails
spare 0 with an uncorrectable read, so R moves to spare 1. After a core reset,
firmware writes the free-mask word of b with spares 0 and 1 used and the remap
entry of R with spare 1, and sets traffic enable. An uncorrectable read of a
second row of b must then take spare 2 (row 0x7FE2), not spare 0. Without the
free-mask write the message model fails "given spares marked used in traffic".

Test 6 uses reads A, B and C of R in cycles 0, 3 and 4, ``sch_cmd_ready`` of p
high in cycles 4, 10 and 11 and from cycle 13, A's status with the
uncorrectable bit set in cycle 5, C's generation-0 status in cycle 12 and B's
generation-0 status in cycle 20. B and C are marked in cycle 12. B's reissue to
0x7FE0 must leave before C's, and neither may wait for its generation-0
status.

Test 7 uses four rows of one channel, two on each pseudo-channel. Each row gets
two reads. The first read's status has the uncorrectable bit set, and the
second read transfers before its row's broadcast. The scheduler model
withholds the second reads' statuses until all four rows have been rewritten,
and then offers them. Every hold row must be released once its reissues are
loaded, ``sch_sts_ready`` must rise, and every read must complete.

Test 8 (section 5.1) uses the following stimulus.

* NoC requests: reads A, B and C of R in cycles 0, 1 and 2.
* ``sch_cmd_ready`` of p is high in cycles 4, 5 and 6 (A, B and C transfer),
  17 and 30, and low in cycles 7 to 16 and 18 to 29.
* Statuses: B's status with the uncorrectable bit set in cycle 7. A's
  generation-1 status with the uncorrectable bit set in cycle 21. C's
  generation-0 status without error in cycle 27, the cycle before the match of
  the spare failure. Later statuses follow their transfers by 10 cycles.

A and C are marked in cycle 14. A's reissue to 0x7FE0 transfers in cycle 17
and C's is presented from cycle 18. The second match is in cycle 28. C's
command must stay presented with 0x7FE0 and generation 1 until it transfers
in cycle 30, and C completes, after A and B, on that command's status with the
contents of 0x7FE0. If the harness waits longer for the broadcast than the idle
stack takes, C's generation-0 status must be moved to the cycle before the
second broadcast reaches the group's input register.

8 What the models leave out
===========================

The message model leaves out the following.

* Groups other than the owner, which ignore the channel's broadcasts, and the
  round robin over the four stack FIFOs.
* The timing of the stack, whose admission, decision and broadcast are one
  step, and the initialization sequencer.
* The error map, the event log and the spares-used field, which do not steer
  the protocol.
* APB table reads, and a free-mask restore that is written as one step.

The pipeline model leaves out the following.

* More than three requests and three uncorrectable statuses in a run, a second
  bank, and the hold rows and uplink entries of the group's other channels.
  The replay configuration goes to four requests on one row with two
  uncorrectable statuses. The second case of section 2 is therefore not
  reached.
* The drain property at three requests and in the replay configuration. It is
  checked at two requests, where no spare fails twice and no owing read keeps
  its row. In the other configurations the invariant "replay not blocked by
  its own row" checks the one way found by reading the RTL in which a replay
  phase could wait forever.
* APB pseudo-events, core reset and discard mode, traffic enable, format errors
  and correctable statuses.
* The completion-order ring and the NoC completion handshake. A completion is
  the entry's completion, and the order of completions is not checked.
* The payload macro, which is read at the select and does not steer the
  protocol.
* The registered free-entry count of ingress. The model accepts a request
  while a free entry remains beyond the one in the NoC input register, which
  admits more than the design does.

9 Checks seen to fail
=====================

Broken copies of the models, made in the build folder and not part of the
repository, fail as shown in the following table. The message model rows come
from the runs of the model in its present form with the named constant
changed. The pipeline and drain rows are runs with 1 thread of the present
model, and the replay rows runs with 2 threads.

================================================ ========= ============================================ =======
Change                                           Model     Failed property                              States
================================================ ========= ============================================ =======
free masks not restored after a core reset       messages  given spares marked used in traffic          371,397
remap written over APB during traffic            messages  event answered by one broadcast              13,752
a read that owes a status is marked again        pipeline  entries follow the retired-row table         317,854
replay rows never released                       drain     everything drains (liveness)                 6,298
hold-row bit dropped by marked reads only        replay    replay not blocked by its own row            171,450
one uncorrectable status in a run                replay    cover "waiting read at a spare failure"      85,198
================================================ ========= ============================================ =======

The first replay row is the queue's mask rule with three changes: the hold-row
bit is dropped only by reads that the broadcast marks, a read that waits for
its reissue does not join the new replay, and it does not count in the mark.
Its 30-cycle trace is the first case of section 2. Reads A, B and C of R are
transferred and D is presented, C's status is uncorrectable, and the remap to
spare 0 marks A, B and D. A's reissue transfers and fails, B's is held at the
pin and D waits in the queue. B's first status returns before the remap to
spare 1, which marks B again. D keeps the bit of the hold row, which enters
the replay phase again, so D is never selected.

A copy of the make include with the pipeline model at a two-cycle admission was
run with the earlier form of the model, and ``make model`` stopped with an
error.
