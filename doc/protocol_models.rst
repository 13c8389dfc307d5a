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
per step, with the stalls and bypasses that the specification (sections 4 and
6) states. The inputs of each cycle are a NoC request, ``sch_cmd_ready`` of
each pseudo-channel and one scheduler status. The model contains the following
state.

* Per pseudo-channel, the NoC input register, the queue entries (state,
  operation, original and physical row, generation, owed count), the select
  register, the output register at the scheduler pin and the status input
  register.
* Per channel, the hold rows, the retired-row table, the uplink credits, the
  event register and the group's broadcast input register.
* In the stack, the intake FIFO, admission every three cycles, the macro read
  in cycle 3, the decision in cycle 4, the write and broadcast register in
  cycle 5, the credit return register, the free masks, the remap table and the
  slot flags.
* A scheduler that answers each read command transfer with exactly one status,
  in any order, and a memory per pseudo-channel that takes a write at its
  command transfer and gives a read the row's contents at its transfer.

2 Sizes
=======

The sizes of the two models are given in the following table, beside the
block's.

==================================== ============ ============ ==========
Parameter                            Block        Messages     Pipeline
==================================== ============ ============ ==========
pseudo-channels                      32           2            2
banks per pseudo-channel             16           2            1
original rows in the model           32,736       2            2
spares per bank                      32           2            2
queue entries per pseudo-channel     32           none         3
hold rows per channel                4            2            2
retired-row table slots per channel  16           2            2
credits (stack FIFO entries)         4            2            2
requests in a run                    unbounded    none         3
uncorrectable statuses in a run      unbounded    4            3
core resets in a run                 unbounded    1            none
==================================== ============ ============ ==========

One bank suffices in the pipeline model because a bank only widens the row key,
and the banks' separate free masks are exercised by the message model. The
pipeline model runs at three requests because four did not finish in five
minutes (more than 2 million states after 200 seconds).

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
entries follow the retired-row table       invariant  every live entry carries the table's row for its original row
selected command follows its entry         invariant  the select register carries its entry's row
fresh output follows its entry             invariant  a command entering the output register carries its entry's row
table slots distinct                       invariant  no original row or spare in two slots
read data                                  assertion  a read returns the data of the last write to its original row accepted before it, as below
reissue in acceptance order                assertion  no reissue leaves before an older marked read of its row
younger write never overtakes a replay     assertion  no write reaches the row of an older read that waits to be reissued
stale status never completes an entry      assertion  the status that completes an entry comes from its latest command
event names the command's row              assertion  an event carries the row that the failing command carried
stray status                               assertion  every status finds an entry that expects it
owed count bounded                         invariant  an entry owes at most one status of an older generation
single-port macro read and written         assertion  no stack macro is read and written in one cycle
event answered by one broadcast            assertion  as in the message model
hold overflow, full FIFO                   assertion  no fifth hold row, no event into a full FIFO
credits conserved                          invariant  as in the message model
everything drains                          liveness   from every state a state with no request, entry, hold row or message is reachable
========================================== ========== ====================================================================

The read data property is checked as follows. A read returns the data of the
last write to its original row accepted before it. If that write reached
another physical row (it was presented before the match, so it went to the old
row) and the read reaches a spare, the read returns the spare's unwritten
contents. Any other value fails, and so does a read whose last earlier write
has not been transferred.

Cover properties make a run fail unless it reaches the cases that the checks
are about. The message model must reach a remap after a restore, a spare
failure, a repeat, a refusal for lack of slots and one for lack of spares, a
status held back by a full hold and a merge. The pipeline model must reach a
remap, a spare failure, a refusal, a full hold, a status in the match cycle, a
request that meets the broadcast in the input register, a read presented at the
match, a selected command at the match, a stale status and an event that waits
for admission. The pipeline model reaches no repeat broadcast at its size,
because with the fix of section 5.1 no current-generation status can name a row
that is already retired.

4 Results
=========

The results of the run ``make model`` on the project machine (Rumur
v2025.02.02, 2 threads) on 21 December 2026 are given in the following table.

=========== ========= ============ ========= ==========
Model       States    Rules fired  Time      Result
=========== ========= ============ ========= ==========
messages    1,266,208 4,164,262    37 s      no error
pipeline    197,536   1,325,680    63 s      no error
=========== ========= ============ ========= ==========

Every property of section 3 passed in both runs. The times include the liveness
pass. ``make model`` fails when a model reports an error, when a run does not
end with "No error found", and when a run takes more than five minutes.

5 Faults found and fixes
========================

The pipeline model found two faults in the replay rules and two in the hold
phase that the specification (section 6.5) chose for the replay order. The
message model found one gap in the firmware rules. Each fix below is in the
model, which passes with it. The counterexamples are reproduced by changing the
named constant of the model.

5.1 A read presented at the match is rewritten but not reissued
---------------------------------------------------------------

With ``PRESENTED_READ_REISSUE`` false the model fails "event names the
command's row". A read is presented with ``sch_cmd_ready`` low when its row is
rewritten. Its entry takes the spare row, but the command at the pin keeps the
old row, and the entry is not marked because it has not been issued. When the
command transfers, its status has the current generation. An uncorrectable
status then raises an event for the spare, which retires a healthy spare and
takes a second one, while the failing row is the old row.

The fix treats a read whose command is presented but not transferred when its
entry matches the broadcast as issued. Its generation and owed count are
incremented, so the status of the presented command only lowers the owed count,
and the entry is reissued to the new row. The specification (section 6.3) and
the interface (section 5.2) state this rule.

5.2 A selected write overtakes a read that waits to be reissued
---------------------------------------------------------------

With ``COMMAND_WITHDRAW`` false the model fails "younger write never overtakes
a replay". A write is selected in the cycle in which an uncorrectable status
enters its row into the hold, and waits in the select register behind an older
read of the same row that is presented with ``sch_cmd_ready`` low. In the match
cycle the older read transfers and is marked for reissue, and the write is
rewritten to the spare, enters the output register and transfers to the spare
before the read is reissued. The reissued read then returns the younger write's
data. The select rule of the specification (section 6.5, design review case S4)
cannot prevent this, because the write was selected before the row was held.

The fix withdraws, in the match cycle, a command that is selected but not
presented and whose row equals the broadcast's old row. Its entry returns to
the queue with the new row (a marked read stays marked) and is selected again
under the usual rules, so the write waits for the read's reissue. This includes
the command that enters the output register in the match cycle. The interface
(section 5.2) must be changed from "a write selected but not yet presented when
its row is rewritten carries the new row" to this rule.

5.3 A remap written over APB while statuses are decoded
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

5.4 The hold phase stalls statuses and reorders reissues
--------------------------------------------------------

The specification keeps the order of replays by a phase. The hold row stays
after its broadcast, rewritten to the new row, until every entry that the
broadcast marked has been reissued, and only marked entries of the row are
selectable. The model contains this phase as a variant (``HOLD_PHASE`` true),
and it fails two checks.

* With the marked entries selectable in any order (``PHASE_OLDEST_FIRST``
  false), "reissue in acceptance order" fails. Two reads B and C of the row are
  marked, C's old status returns first, so C's owed count reaches zero first
  and C is reissued before B.
* With one hold row, "everything drains" fails. The phase row occupies the
  hold, so ``sch_sts_ready`` stays low. The marked read waits for its old
  status, which can no longer be taken, so the phase never ends. At full size
  the same deadlock needs every hold row of a channel in a phase with a marked
  read whose old status is still owed. The model at two hold rows and three
  requests cannot reach it, and passes (192,976 states).

The fix is the select rule that the default model checks, with no phase. An
entry is not selected while an older entry of the same pseudo-channel and
physical row is marked and not yet reissued. The hold row is released at its
broadcast, so no hold row waits for a status. Because every marked entry
belongs to a retired row, the rule can compare retired-row slot numbers instead
of rows, with a marked vector per slot ANDed with the queue's age matrix. That
implementation is not modeled. Phase rows kept beside the hold and not counted
by ``sch_sts_ready`` pass at one hold row and one phase row (``PHASE_ROWS`` 1),
but the number of phases at once is bounded only by the queue depth, so that
variant is not a fix.

6 Rules for the specification
=============================

The models had to settle the following points, each stated as a rule.

1. A status taken at the pin is decoded in the next cycle, so ``sch_sts_ready``
   is high only while the channel's free hold rows exceed the statuses already
   in its status input registers, counting both pseudo-channels. Ready on free
   rows alone admits a fifth hold row (the model fails "hold overflow" with
   ``STATUS_READY_COUNTS_PENDING`` false).
2. A reissue increments the generation and the owed count when the broadcast
   marks the entry, and a marked entry is selected again only when its owed
   count is zero. The owed count is then at most 1, and generations of one
   entry differ by at most 1.
3. A read whose command transfers in the match cycle is marked for reissue.
4. The broadcast match does not see an entry allocated in the same cycle. That
   entry takes its row from the ingress compare with the broadcast in the input
   register (without the compare the model fails "entries follow the
   retired-row table").
5. A row entered into the hold in cycle 1 blocks selects from cycle 2. A
   command selected in cycle 1 goes on, and is withdrawn at the match if it is
   not presented by then.
6. ``noc_req_ready`` is high only while the free entries at the start of the
   cycle exceed the request in the NoC input register.
7. The first free slot and the first free spare are the lowest ones. The
   decision of a spare failure or a new retirement uses the free mask read in
   cycle 3 and the slot flags in cycle 4.
8. A broadcast is taken by the group before the next one is written, because
   admission is one in three cycles and the group takes a broadcast in two.
9. The stack never receives an event with slot_hit 0 for a row that its remap
   table holds, because every other status of that row merges into its hold row
   until the broadcast is applied.
10. The testbench's scheduler model executes the commands of a pseudo-channel
    in transfer order, takes a read's data at its transfer, and treats a spare
    as holding no data of its row until written.

7 Bench tests
=============

Each counterexample is a test of ``+test=retire``, described below at the pins
of one pseudo-channel p and one row R that is not retired. Cycle 0 is the first
NoC request transfer, and the block starts idle.

Test 1 (section 5.1) uses the following stimulus.

* NoC requests: a read A of R in cycle 0 and a read B of R in cycle 4.
* ``sch_cmd_ready`` of p is high in cycle 4 (A transfers) and in cycle 13, and
  low in cycles 5 to 12.
* Statuses: A's status with the uncorrectable bit set in cycle 5, and B's
  status (generation 0) with the uncorrectable bit set in cycle 14, each
  transferred in its cycle.

B is presented from cycle 8 with R, its row is rewritten in cycle 12, and it
must transfer in cycle 13 with R. After B's status no second remap may follow
(``REMAP_COUNT`` stays 1), B must be reissued to 0x7FE0 with generation 1, and
B completes, after A, on the status of that reissue.

Test 2 (section 5.2) uses the following stimulus.

* NoC requests: a read A of R in cycle 0, a read B of R in cycle 3 and a write
  W of R in cycle 4.
* ``sch_cmd_ready`` of p is high in cycle 4 (A transfers), low in cycles 5 to
  11 and high from cycle 12.
* Statuses: A's status with the uncorrectable bit set in cycle 5. B's status of
  generation 0 without error is returned in cycle 14, and later statuses after
  10 cycles.

B transfers with R in cycle 12, the match cycle. The next commands of p must be
B reissued to 0x7FE0 with generation 1, after its generation-0 status, and then
W to 0x7FE0. The testbench's scheduler model must therefore give B the spare's
contents from before W.

Test 3 (rule 1 of section 6) uses five uncorrectable statuses of five different
rows of one channel, transferred in consecutive cycles and alternating between
its two pseudo-channels, with the stack otherwise idle. ``sch_sts_ready`` must
be low in the cycle of the fifth, no status may be lost, and the fifth must be
taken after the first broadcast frees a hold row.

Test 4 (section 5.3) applies only if the bridge check is adopted. With traffic
enable set and a poisoned status of R taken, a remap write with the valid bit
set for R must complete with PSLVERR, and only the event's broadcast may
follow.

Test 5 (design review, case S2) retires R of bank b to spare 0, then fails
spare 0 with an uncorrectable read, so R moves to spare 1. After a core reset,
firmware writes the free-mask word of b with spares 0 and 1 used and the remap
entry of R with spare 1, and sets traffic enable. An uncorrectable read of a
second row of b must then take spare 2 (row 0x7FE2), not spare 0. Without the
free-mask write the message model fails "given spares marked used in traffic".

Test 6 (section 5.4, order) uses reads A, B and C of R in cycles 0, 3 and 4,
``sch_cmd_ready`` of p high in cycles 4, 10 and 11 and from cycle 13, A's
status with the uncorrectable bit set in cycle 5, C's generation-0 status in
cycle 12 and B's generation-0 status in cycle 20. B and C are marked in cycle
12, and B's reissue to 0x7FE0 must leave before C's.

Test 7 (section 5.4, deadlock) uses four rows of one channel, two on each
pseudo-channel. Each row gets two reads. The first read's status has the
uncorrectable bit set, and the second read transfers before its row's
broadcast. The scheduler model withholds the second reads' statuses until all
four rows have been rewritten, and then offers them. ``sch_sts_ready`` must
rise, and every read must complete.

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

* More than three requests and three uncorrectable statuses in a run, and a
  second bank.
* Two statuses in one cycle in one channel (both pseudo-channels at once). The
  message model decodes them one after the other in either order.
* APB pseudo-events, core reset and discard mode, traffic enable, format errors
  and correctable statuses.
* The completion-order ring and the NoC completion handshake. A completion is
  the entry's completion, and the order of completions is not checked.
* The payload macro and the skid of command egress. A command in the skid is a
  selected command that is not presented, and falls under the same rule.
* The implementation of the select rule of section 5.4 by slot numbers. The
  model compares physical rows.

9 Checks seen to fail
=====================

Every model was also run on broken copies in the build folder, which are not
part of the repository. Each fails as shown in the following table, which gives
the states explored up to the first error in runs with 2 threads (the count
varies from run to run). The stimuli of section 7 come from the shortest
traces, found by runs with 1 thread.

================================================ ========= ========================================== =======
Change                                           Model     Failed property                            States
================================================ ========= ========================================== =======
free masks not restored after a core reset       messages  given spares marked used in traffic        371,397
remap written over APB during traffic            messages  event answered by one broadcast            13,752
admission every two cycles                       pipeline  single-port macro read and written         19,739
no ingress compare with the input register       pipeline  entries follow the retired-row table       62,781
youngest-first select                            pipeline  read data (read overtook an older write)   58,207
presented read not reissued                      pipeline  event names the command's row              86,023
selected command rewritten, not withdrawn        pipeline  younger write never overtakes a replay     153,989
status ready on a free hold row alone            pipeline  hold overflow                              26,966
hold phase, marked entries in any order          pipeline  reissue in acceptance order                65,880
hold phase, one hold row                         pipeline  everything drains (liveness)               117,120
================================================ ========= ========================================== =======

A copy of the make include with the pipeline model at a two-cycle admission was
also run, and ``make model`` stopped with an error.