=======================
Srirangam-RAS interface
=======================

1 Overview
==========

Srirangam-RAS connects the NoC to the 32 pseudo-channel schedulers of one
HBM3E stack, and is configured over APB. Requests from the NoC become
scheduler commands, read statuses from the schedulers become NoC completions,
and a read that returns an uncorrectable error retires its row to a spare. The
sizes used below (queue depth D, slots, spares) are given in the
specification, section 2.

Every interface but APB is valid/ready and sampled on the rising edge of
``core_clk``. A transfer takes place in a cycle in which valid and ready are
both high. A side that presents valid holds it and its data unchanged until the
transfer. The block itself withdraws what it presents only when its logic
enters reset (section 6). Buses are packed per pseudo-channel, with
pseudo-channel p in bits [W(p+1)-1:Wp] of a bus whose field is W bits wide.

2 Ports
=======

The ports of ``ras_top`` are listed in the following table.

============================================= ======= ======= ===== ====================================================
Port                                          Dir     Width   Clock Function
============================================= ======= ======= ===== ====================================================
``core_clk``                                  in      1             core clock, 1.2 GHz
``apb_clk``                                   in      1             APB clock, 100 MHz, asynchronous to ``core_clk``
``core_rst_n``                                in      1       none  core reset, asynchronous, active low
``apb_rst_n``                                 in      1       none  APB reset, asynchronous, active low
``noc_req_valid``                             in      32      core  request valid, one bit per pseudo-channel
``noc_req_ready``                             out     32      core  request ready
``noc_req_data``                              in      32 x 80 core  request (section 3.1)
``noc_cpl_valid``                             out     32      core  completion valid
``noc_cpl_ready``                             in      32      core  completion ready
``noc_cpl_data``                              out     32 x 32 core  completion (section 3.2)
``sch_cmd_valid``                             out     32      core  command valid
``sch_cmd_ready``                             in      32      core  command ready
``sch_cmd_data``                              out     32 x 72 core  command (section 3.3)
``sch_sts_valid``                             in      32      core  read status valid
``sch_sts_ready``                             out     32      core  read status ready
``sch_sts_data``                              in      32 x 24 core  read status (section 3.4)
``apb_psel``, ``apb_penable``, ``apb_pwrite`` in      1 each  APB   APB4 control
``apb_paddr``                                 in      12      APB   byte address, word aligned (bits [1:0] must be 0)
``apb_pwdata``, ``apb_pstrb``                 in      32, 4   APB   write data and strobes
``apb_prdata``                                out     32      APB   read data
``apb_pready``, ``apb_pslverr``               out     1 each  APB   completion and error
``ras_irq``                                   out     1       APB   level interrupt, from an ``apb_clk`` register
``scan_en``, ``test_mode``                    in      1 each  none  scan enable and test mode (specification, section 7)
``scan_in``, ``scan_out``                     in, out 40 each shift chain i at bit i (specification, section 13)
============================================= ======= ======= ===== ====================================================

3 Field layouts
===============

Bit 0 is the least significant bit of every field.

3.1 NoC request
---------------

The 80-bit request is laid out as follows.

======= ============ =====================================
Bits    Field        Meaning
======= ============ =====================================
[0]     op           0 read, 1 write
[4:1]   bank         {bank group[1:0], bank[1:0]}
[19:5]  row          row as the NoC names it, below 0x7FE0
[25:20] column       passed to the command
[29:26] length       passed to the command
[41:30] requester ID returned in the completion
[57:42] tag          returned in the completion
[79:58] reserved     must be 0
======= ============ =====================================

A request passes the format check when its reserved bits are 0 and its row is
below 0x7FE0, the first spare row.

3.2 NoC completion
------------------

The 32-bit completion is laid out as follows.

======= ============ ==================================================================
Bits    Field        Meaning
======= ============ ==================================================================
[11:0]  requester ID from the request
[27:12] tag          from the request
[28]    poison       the read's current-generation status had the uncorrectable bit set
[29]    error        the request failed the format check and issued nothing
[30]    write        the request was a write
[31]                 0
======= ============ ==================================================================

3.3 Scheduler command
---------------------

The 72-bit command is laid out as follows. Bits [65:58] form the command tag,
{generation, entry}.

======= ============ ==============================================================
Bits    Field        Meaning
======= ============ ==============================================================
[0]     op           0 read, 1 write
[4:1]   bank         from the request
[19:5]  physical row the request's row, or its spare row once the row is retired
[25:20] column       from the request
[29:26] length       from the request
[41:30] requester ID from the request
[57:42] tag          from the request
[63:58] entry        queue entry, below D
[65:64] generation   0 for the first issue, one more (modulo 4) for each reissue
[71:66]              0
======= ============ ==============================================================

3.4 Scheduler read status
-------------------------

The 24-bit status is laid out as follows. The scheduler returns exactly one
status for each read command transfer, in any order, and none for writes.

======= ============= ========================================
Bits    Field         Meaning
======= ============= ========================================
[5:0]   entry         entry of the command
[7:6]   generation    generation of the command
[8]     uncorrectable the read data has an uncorrectable error
[9]     correctable   the read was corrected
[23:10]               ignored
======= ============= ========================================

4 Ordering and completion
=========================

4.1 Requests
------------

A pseudo-channel accepts one request per cycle while ``noc_req_ready`` is
high. Ready is registered, and its value in cycle t is set at the end of cycle
t-1 from traffic enable (``CTRL[0]``), the free queue entries E(t) and the
free completion slots S(t) of the pseudo-channel. With r(t-1) = 1 when ready
was high in cycle t-1 and 0 when it was low, ready is high in cycle t exactly
when traffic enable is set, E(t) > r(t-1) and S(t) > r(t-1). A request
transferred in cycle t-1 is not yet counted in E(t) and S(t), so a ready that
was high keeps one entry and one slot for it. Ready needs one free entry and
one free slot to rise, and two of each to stay high. It is low during a core
reset (section 6.1) and stays low until traffic enable is set after it.

After a core reset E is D and S is 128. Each event at the pins changes them
from a fixed cycle, as given in the following table for an event in cycle n.

==================================================== ===== ===== ==========
Event in cycle n                                     E     S     From cycle
==================================================== ===== ===== ==========
request transferred, passing the format check        -1    -1    n + 2
request transferred, failing the format check              -1    n + 2
write command transferred                            +1          n + 3
read status transferred that releases its entry      +1          n + 3
completion first presented with ``noc_cpl_valid``          +1    n
==================================================== ===== ===== ==========

A request that fails the format check needs a free entry to be accepted, like
any other, but does not take one. It takes a completion slot, issues no
command, and completes in its order with error 1 and poison 0.

A read status releases its entry when the read is done after it and owes no
status (section 4.4). That is the status of the read's last command when the
statuses of its earlier commands are already in, or the last of those earlier
statuses when the last command's status came first. Statuses taken in discard
mode and stray statuses release nothing. A status that the pins show as the
last command's is stale instead when a retirement's broadcast marked the read
before the status was decoded (section 5.1). The pins show this only later, by
a reissue of the read, and such a status releases nothing. The release by a
read status is therefore settled once the read is reissued, its completion is
presented, or a command of a later request carries its entry.

In two cases the pins bound ready instead of giving it exactly:

* Traffic enable. A write to ``CTRL`` is performed in the core domain in a
  cycle that the pins do not show, after the setup phase of the APB access
  and before its completion, and ready follows the new enable from the second
  cycle after it. Within that window ready follows the rule with either value
  of the enable, and after it with the value written.
* Completion back-pressure. While ``noc_cpl_valid`` is high and
  ``noc_cpl_ready`` low, the completion-order ring can pass the next
  completion to the stage behind the output register, which frees its slot
  before that completion can be presented. In the cycle after such a cycle,
  S(t) is the count of the table or one more. One more is possible only when
  the request of the next completion was done by cycle t-4, that is, accepted
  with a format error, its write command transferred, or the status of its
  read's last command transferred. The slot of that completion is freed at the
  latest in the cycle in which it is first presented.

4.2 Commands
------------

Every accepted request that passes the format check is issued as one command,
and a read once more for each reissue (section 5). Among the selectable
entries of a pseudo-channel the oldest is issued. An entry is not selectable
while its {pseudo-channel, bank, physical row} is held for a retirement. After
a broadcast that marked reads for reissue, the hold row names the new row
until the marked reads have been issued again, and meanwhile only those reads
are selectable on that row (specification, section 6.5). Commands of one
pseudo-channel therefore leave in acceptance order, except for entries of a
row under retirement, and commands to one physical row always leave in
acceptance order, a reissue taking the place of its entry. The order between
pseudo-channels is free.

4.3 Statuses
------------

``sch_sts_ready`` is low during reset. In discard mode it is high. Otherwise
it reserves a hold row of the channel (section 5) for every status that may
still need one, and it is registered, so each cycle sets it for the next from
the room of the channel. The room is the number of free hold rows, less the
uncorrectable statuses taken in the previous cycle and not yet decoded, less
the readies of the channel's two pseudo-channels that are high. The readies of
the channel follow from the room as given in the following table.

========= ===========================================================
Room      ``sch_sts_ready`` of pseudo-channels 2c and 2c+1
========= ===========================================================
2 or more both high
1         one at a time, alternating between the two pseudo-channels
0         both low
========= ===========================================================

With any hold row in use, the statuses of a channel can therefore be
throttled, and with all four rows in use both pseudo-channels stop, clean
statuses included. A status that the block takes is decoded as follows.

================================================== =================================================================================================
Status                                             Outcome
================================================== =================================================================================================
current generation of an issued read               the read is done with poison from bit [8], and its row is retired when bit [8] is set (section 5)
other generation, a status owed                    the entry's owed flag is cleared, nothing else
free entry, write, entry D or above, nothing owed  discarded as stray
any, in discard mode                               discarded (section 6.1)
================================================== =================================================================================================

Every status taken outside discard mode with bit [8] or bit [9] set adds one
to ``UE_COUNT`` or ``CE_COUNT`` of its channel, whatever its outcome, stale
and stray statuses included. Stray statuses are counted nowhere else.
``UE_COUNT`` and ``CE_COUNT`` take a status at the end of cycle 3 after its
transfer.

4.4 Completions
---------------

Every accepted request gets exactly one completion, and the completions of a
pseudo-channel leave in acceptance order. A read completes after the status of
its current generation, a write once its command transfer has taken place, and
a request that failed the format check when its turn comes. An entry is
released only when its read is done and it owes no status, so a late status
never reaches a later occupant of the entry.

4.5 Latency
-----------

Latencies are counted from the cycle of a transfer to the cycle in which the
result is presented with valid, with no other traffic. A request transferred in
cycle 0 is presented as a command in cycle 4. A poisoned status transferred in
cycle 0 leads to the first command to the spare row in cycle 10, for a write to
that row waiting in the queue of the same pseudo-channel. The limits are 7 and
12 cycles. The latency of a completion is not specified, only its order.

5 Retirement at the pins
========================

5.1 Sequence
------------

A status of a read's current generation with the uncorrectable bit set has the
following effects, in this order.

1. The read completes with poison 1.
2. Commands to its {pseudo-channel, bank, physical row} are held back until
   the row's broadcast arrives. With the stack otherwise idle, the group
   rewrites the row in cycle 7 after the status transfer.
3. The stack answers with a remap (a new spare), a repeat (the row's existing
   remap) or a refusal (no free slot in the channel or no free spare in the
   bank), as the specification, section 6.2, decides.
4. After a remap or a repeat, the commands to the row carry the new physical
   row (0x7FE0 + spare), from the cycles given in the specification, section
   6.3. Reads of the row that were presented or transferred and owe no status
   are reissued there in acceptance order with the next generation, without
   waiting for their earlier status. A read whose reissue was already
   presented and that still owes a status is not reissued again and completes
   with the status of its last command. A read that still waits for the
   reissue of an earlier broadcast is reissued there with the generation that
   it was given. Later requests to the original row go to the new row.
5. After a refusal, commands keep their physical row.
6. ``REMAP_COUNT``, ``REPEAT_COUNT`` or ``REFUSAL_COUNT`` counts the
   broadcast. The count steps at the end of the match cycle, cycle 7 with the
   stack otherwise idle. A remap sets ``IRQ_STATUS[1]`` and a refusal
   ``IRQ_STATUS[0]``. The error-map bit of the row is set and one event-log
   word is written.

A spare holds no data of its original row until the row is written again.
Reads from the spare before that return the spare's contents, with the poison
of their own status.

5.2 Collisions
--------------

The following table gives the outcome wherever requests, statuses, broadcasts
and register accesses can meet on one row, entry, completion slot, bank or
macro. The last column names the cases of the design review that each rule
settles.

.. list-table::
   :header-rows: 1
   :widths: 12 38 44 6

   * - Resource
     - Case
     - Outcome
     - Review
   * - row
     - Several entries of one row, none under retirement
     - Commands leave in acceptance order, reads and writes alike.
     -
   * - row
     - A request to a row that is held and waits for its broadcast
     - It is accepted, its command waits for the broadcast and for the row's
       reissues, and then carries the new row (remap, repeat) or its own row
       (refusal).
     - R2
   * - row
     - A request whose lookup cycle (cycle 1) is the cycle in which the
       broadcast stands in the group's input register
     - It is redirected to the new row like every later request.
     - R2
   * - row
     - A command selected but not yet presented when its row is rewritten
     - It is withdrawn, returns to the queue with the new row and is selected
       again under the usual rules, so a write waits for the reissue of an
       older read of its row.
     - R5, M2
   * - row
     - A write presented with valid before its row is rewritten
       (``sch_cmd_ready`` low)
     - It is held unchanged, reaches the original row and completes at its
       transfer. The spare does not hold its data.
     - R5
   * - row
     - A read presented with valid but not transferred when its row is
       rewritten
     - It is marked like an issued read. It reaches the original row, whose
       status only clears the owed flag, is reissued to the new row with the
       next generation, and completes on the new generation's status.
     - R5, M1
   * - row
     - A read issued, with no status, when its row's broadcast arrives
     - It is reissued to the new row in acceptance order with the next
       generation, without waiting for its earlier status, and completes on
       the new status, with its poison.
     - R3, R9
   * - row
     - A status decoded in the cycle of the broadcast match
     - The status wins. The read completes with its poison and is not
       reissued.
     - R3
   * - row
     - A reissued read answered before its original status
     - It completes on the new status. Its entry is released only after the
       original status has arrived.
     - R9
   * - row
     - A row retired again (its spare fails) while a reissued read of it still
       owes the status of its earlier command
     - The read is not marked again. It keeps the row of its last command and
       completes with that command's status. The other reads of the row are
       reissued, and no younger entry of the row is selected before them.
     - R9, S4
   * - row
     - A younger write to a row whose older read waits to be reissued
     - The write waits until the row's reissues have been issued, and then
       reaches the new row.
     - S4, M4
   * - row
     - A second uncorrectable status on a row that waits for its broadcast
     - Its read completes with poison. No second event is raised, and the one
       broadcast answers both.
     - R3, S1
   * - row
     - An uncorrectable status while the broadcast of its row stands in the
       group's input register, or in the next cycle
     - No event is raised, and that broadcast answers it.
     - S1
   * - row
     - An uncorrectable status on the new row while the row's reissues are
       still going on
     - It raises an event of its own (a spare failure) and is not merged. The
       row's hold row waits again for a broadcast.
     -
   * - row
     - An uncorrectable status of the current generation on the original row
       of a retired row
     - The stack answers with a repeat of the existing remap. No spare or slot
       is taken.
     - R3, S1
   * - row
     - An uncorrectable status on a spare in use
     - The row is retired again to the next free spare in the same slot, and
       the failed spare stays used. With no free spare the answer is a
       refusal, and accesses keep going to the failing spare.
     - R3, S1
   * - row
     - A new row in a channel whose 16 slots are used, or in a bank whose 32
       spares are used
     - Refusal. The row keeps its physical row and its error-map bit is set.
       Up to 16 retired rows of one bank are all recognized.
     - S1
   * - entry
     - A status naming a free entry, a write, an entry of D or above, or an
       entry that owes nothing
     - It is discarded as stray and counted only in ``UE_COUNT`` and
       ``CE_COUNT``.
     -
   * - entry
     - A status of an older generation
     - It clears the owed flag. Its poison marks nothing and raises no event.
     - R9
   * - slot
     - A completion that is done while an older one of its pseudo-channel is
       not
     - It waits, so completions leave in acceptance order.
     -
   * - slot
     - All 128 completion slots in use because completions are not taken
     - ``noc_req_ready`` is low until a slot is freed by the rule of section
       4.1. The ring frees a slot when it passes a completion to the two
       output stages, so up to 130 requests can be outstanding.
     -
   * - hold
     - Statuses of a channel whose hold rows are in use or reserved
     - They are held back with ``sch_sts_ready`` by the rule of section 4.3,
       clean statuses included, and ready rises when a broadcast or the end of
       a replay frees a row. No status ever needs a fifth hold row.
     - M5
   * - bank, macro
     - Events of many pseudo-channels at once, on banks that share a macro
     - The stack admits one event in three cycles, round robin over the groups
       in a free order. Each event gets its own spare and slot, and events of
       one bank take the lowest free spares in admission order.
     - R4
   * - bank, macro
     - Unsent events of two rows of one channel
     - They are sent round robin, so which row takes the lower spare or slot
       is free.
     -
   * - macro
     - An APB table access and an event
     - The order is free. Each is performed whole, and an access never falls
       between an event's read and its write.
     - R4
   * - bank
     - An APB free-mask write and an event on the same bank
     - The order is free, and the write replaces the whole word. Firmware
       writes the free masks before it sets traffic enable.
     - S2
   * - bank
     - An APB remap write (valid 1)
     - Its spare and slot are marked used and its error-map bit is set, and a
       remap is broadcast from the original row. A later event of the bank
       takes another spare, and later requests to the row go to the spare.
     - S2
   * - row
     - An APB remap write outside discard mode
     - It completes with PSLVERR and changes nothing, whatever its valid bit,
       so no remap can answer a row whose event is in flight.
     - M3
   * - macro
     - A table access or an event during the stack's initialization
     - It waits until initialization is done.
     -
   * - entry
     - A core reset while statuses are still owed
     - Statuses are taken and discarded until traffic enable is first set, and
       the schedulers, which share the reset, send none after it. No new entry
       sees them.
     - R8
   * - row
     - Requests to retired rows after a core reset
     - They go to the spares, because firmware restores the remaps before it
       sets traffic enable.
     - R8, S2
   * - entry
     - Traffic enable cleared while reads are outstanding
     - The reads complete with their statuses, and only new requests wait.
     - S3
   * - bridge
     - A core-domain access pending when the core domain enters reset
     - It completes as section 6.1 gives and is withdrawn through the
       handshake, and nothing of it survives the reset.
     - R7
   * - bridge
     - An APB reset while a core-domain access is in flight
     - The access is performed whole or not at all, never with another address
       or data, and gets no completion. The first access after the reset waits
       until the core half is idle.
     - R7
   * - bridge
     - An APB reset during initialization while the core half holds a table
       access
     - The APB half sends no request until busy and acknowledge are both low,
       so the next write is performed before it completes.
     - S5
   * - register
     - A write clearing ``UE_COUNT`` or ``CE_COUNT`` and an increment in the
       same cycle
     - The clear wins, so the count is 0 after the write (section 7.1).
     -
   * - register
     - A write of 1 to an ``IRQ_STATUS`` bit in the cycle that sets it
     - The set wins.
     -

Cases R1 and R12 of the design review are settled by the latencies of section
4.5. Cases R6, R10, R11 and R13 concern the models, the power grid, the
floorplan and the scan chains, which are specified in the specification,
sections 6.7, 10, 9 and 13.

6 Resets at the pins
====================

6.1 Core reset
--------------

Every core-domain ready and valid output (``noc_req_ready``,
``noc_cpl_valid``, ``sch_cmd_valid``, ``sch_sts_ready``) is low from the
second rising edge of ``core_clk`` after ``core_rst_n`` falls, and stays low
while it is low. A command or completion presented at that moment is
withdrawn without a transfer. Requests accepted before the reset get no
completion, and the core-domain registers, counters and tables return to
their reset values.

After ``core_rst_n`` rises, ``sch_sts_ready`` rises at the sixth rising edge
of ``core_clk``, and the block is in discard mode (``STATUS[1]`` = 1), in
which every status is taken and discarded. ``noc_req_ready`` stays low until
firmware sets traffic enable. ``STATUS[0]`` rises when the stack has written
all 256 words of its macros, about 262 cycles after the reset. The timing of
each stage is given in the specification, section 8.1. The first setting of
traffic enable ends discard mode. Clearing traffic enable later stops only new
requests, and outstanding reads still complete with their statuses (case S3).

The core half of the bridge holds a reset state from its own reset until the
first ``core_clk`` edge at which it is out of reset and sees no request from
the APB half. The APB half samples that state through two ``apb_clk``
flip-flops. A core-domain access completes with PSLVERR when the APB half
sees the state high in the access's setup cycle, and then is not sent, or
while it waits for the acknowledge. An access is performed when its setup
phase starts three or more ``apb_clk`` cycles after both the rise of
``core_rst_n`` and the completion of the previous access. An earlier access
can still complete with PSLVERR, and can be repeated. For a ``core_rst_n``
pulse of at least three ``apb_clk`` cycles (30 ns), an access that ends with
PSLVERR was not performed, or was undone by the reset, and an access that ends
without error was performed. After a pulse shorter than two ``apb_clk``
cycles, an access whose setup phase starts just before or just after the rise
can be performed and still complete with PSLVERR, because the APB half can
send it before it has seen the reset state. An access pending when the reset begins
completes with PSLVERR, unless the core half acknowledged it before the reset
took effect there. The APB half then completes it with its own read data and
error (case R7). The
APB-domain registers and ``ras_irq`` are not affected.

A core reset also clears ``UE_LIMIT`` and ``UE_LIMIT_HIT``
(section 7.1) and leaves ``IRQ_STATUS`` as it is. It clears the core side of
the three event handshakes of section 9, so an event gathered behind a running
handshake, or one whose request the APB domain has not yet taken, is lost.
Such an event was raised at most about one handshake (about 60 ns, some 72
``core_clk`` cycles) before the reset. ``IRQ_STATUS[2]`` can therefore stay
set while ``UE_LIMIT_HIT`` reads 0 after the reset, and a hit shortly before
the reset can leave neither bit set.

6.2 APB reset
-------------

While the APB domain is in reset, ``apb_pready`` and ``ras_irq`` are low and
``IRQ_STATUS`` and ``IRQ_ENABLE`` are 0. Traffic, retirements and the
counters go on, and broadcasts during the reset set no ``IRQ_STATUS`` bit. A
core-domain access in flight when the reset begins is performed whole or not
at all, never with another address or data, and gets no completion. The first
access after the reset completes normally. It waits, if needed, until the core
half of the bridge is idle, so a write after an APB reset during
initialization is performed before it completes (cases R7 and S5).

The rest of this section holds from release 1.1 on. An event raised
while the APB domain is in reset (a remap or refusal broadcast, or a limit
event of section 7.1) sets no ``IRQ_STATUS`` bit, neither during the reset nor
after it. The time of an event is the ``core_clk`` edge at which the top
registers it, which for a hit is the edge at which ``UE_COUNT`` takes the
stepped value (section 7.1). Inside the block the APB domain is in reset from
the fall of ``apb_rst_n`` until the second rising edge of ``apb_clk`` after its rise,
which comes 10 to 20 ns after the rise, or one edge later when the rise meets
an edge. The core side of each event handshake sees that state through a
two-flop synchronizer on ``core_clk`` (section 9), about two ``core_clk``
cycles late. The outcome of an event near an APB reset is given against the
pin in the following table.

=============================================================================== =====================================================
Event raised                                                                    ``IRQ_STATUS`` bit after the reset
=============================================================================== =====================================================
before ``apb_rst_n`` falls                                                      0, set before the reset and cleared by it, or dropped
from the fall of ``apb_rst_n`` until the second ``apb_clk`` edge after its rise 0, dropped
within about 2 ns after that edge                                               0 or 1, decided by the synchronizer
later                                                                           1
=============================================================================== =====================================================

The first two rows hold for an ``apb_rst_n`` pulse of at least about one
``apb_clk`` cycle. After a shorter pulse, an event raised within about one
``apb_clk`` cycle before the pulse, or early in it, can set its bit after the
reset, because its request reaches the APB domain only after the reset. In
release 1.0 the APB side held its acknowledge low during its reset, so a
broadcast raised during an APB reset set its bit just after the reset ended.

6.3 Summary
-----------

The effect of each reset alone is summarized in the following table. The
last two rows hold from release 1.1 on.

=================================================== ============================================ ==============================================
Item                                                Core reset alone                             APB reset alone
=================================================== ============================================ ==============================================
NoC and scheduler ports                             ready and valid low, requests in flight lost unaffected
queues, holds, retired-row tables, stack pipeline   cleared                                      unaffected
stack macros                                        initialized to 0 (256 cycles)                unaffected
``CTRL``, table registers, counters                 reset values, discard mode set               unaffected
``ID``, ``IRQ_STATUS``, ``IRQ_ENABLE``, ``ras_irq`` unaffected                                   reset values
APB accesses                                        PSLVERR to core-domain registers             ``apb_pready`` low
``UE_LIMIT``, ``UE_LIMIT_HIT``                      reset values                                 unaffected
events in the crossing handshakes                   lost within about 60 ns before (6.1)         dropped while in reset, also after it (6.2)
=================================================== ============================================ ==============================================

7 Registers
===========

The registers are listed in the following table. Addresses are byte
addresses. Unused bits read 0 and are ignored on writes. A write to a
read-only register is ignored and completes without error. ``UE_LIMIT``,
``UE_LIMIT_HIT`` and bit [2] of ``IRQ_STATUS`` and ``IRQ_ENABLE`` came with
release 1.1, and release 2.0 sets ``UE_LIMIT_HIT`` in the cycle of the step
(section 7.1).

========== ============================ ====== ====== ========== ====================================================== =========================================================================================
Address    Name                         Domain Access Reset      Fields                                                 Side effects
========== ============================ ====== ====== ========== ====================================================== =========================================================================================
0x000      ``ID``                       APB    RO     0x52415301 [31:0] identification
0x004      ``IRQ_STATUS``               APB    RW1C   0          [0] refusal seen, [1] remap done, [2] limit hit        set by each refusal or remap broadcast and each limit event, a set wins over a clear
0x008      ``IRQ_ENABLE``               APB    RW     0          [2:0] enables                                          ``ras_irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``, registered
0x100      ``CTRL``                     core   RW     0          [0] traffic enable                                     the first set after a core reset ends discard mode
0x104      ``STATUS``                   core   RO     0x2        [0] initialization done, [1] discard mode
0x108      ``EVENT_LOG_PTR``            core   RO     0          [7:0] next event-log index
0x110      ``TABLE_INDEX``              core   RW     0          [9:0] word index
0x114      ``TABLE_WDATA_LO``           core   RW     0          [31:0] write data [31:0]
0x118      ``TABLE_WDATA_HI``           core   RW     0          [31:0] write data [63:32]
0x11C      ``TABLE_CMD``                core   WO                [1:0] table, [8] write                                 starts a table access, and the write completes when the stack has done it, reads return 0, remap writes only in discard mode
0x120      ``TABLE_RDATA_LO``           core   RO     0          [31:0] read data [31:0] of the last table read
0x124      ``TABLE_RDATA_HI``           core   RO     0          [31:0] read data [63:32]
0x140      ``REMAP_COUNT``              core   RO     0          [15:0] remap broadcasts, saturating                    spare failures and APB remap writes included
0x144      ``REFUSAL_COUNT``            core   RO     0          [15:0] refusal broadcasts, saturating
0x148      ``REPEAT_COUNT``             core   RO     0          [15:0] repeat broadcasts, saturating
0x150      ``UE_LIMIT``                 core   RW     0          [15:0] uncorrectable-count limit, 0 for none           a hit of a channel sets its bit of ``UE_LIMIT_HIT`` (section 7.1)
0x154      ``UE_LIMIT_HIT``             core   RW1C   0          [15:0] bit c, channel c has hit the limit              set by each hit of channel c, a set wins over a clear
0x200 + 4c ``UE_COUNT[c]``, c = 0 to 15 core   RW     0          [15:0] uncorrectable statuses of channel c, saturating any write clears
0x240 + 4c ``CE_COUNT[c]``, c = 0 to 15 core   RW     0          [15:0] correctable statuses of channel c, saturating   any write clears
========== ============================ ====== ====== ========== ====================================================== =========================================================================================

Every other address is unmapped. The accesses that complete with PSLVERR are
listed in the following table. Such an access changes nothing, and such a read
returns 0.

=========================================================================== ==========================
Access                                                                      Note
=========================================================================== ==========================
an unmapped address
``apb_paddr[1:0]`` other than 0                                             addresses are word aligned
a write with ``apb_pstrb`` other than 4'b1111                               partial writes are refused
a core-domain register while the APB half sees the core domain in reset     section 6.1
a ``TABLE_CMD`` write naming table 0 with bit [8] set, outside discard mode section 8.1
=========================================================================== ==========================

7.1 Uncorrectable-count limit
-----------------------------

The block raises an interrupt when the uncorrectable count of a channel
reaches a limit set by firmware. ``UE_COUNT[c]`` counts the uncorrectable
statuses of pseudo-channels 2c and 2c+1 and can step by 0, 1 or 2 in one
cycle. A hit of channel c is the step by which ``UE_COUNT[c]`` reaches or
passes a non-zero ``UE_LIMIT``, from below the limit to the limit or above
it, so a step of two from the limit less one to the limit plus one is a hit.
With ``UE_LIMIT`` at 0 there is no hit. A hit sets ``UE_LIMIT_HIT[c]`` at the
``core_clk`` edge at which ``UE_COUNT[c]`` takes the stepped value, so a read
never sees the count brought to or above the limit in force by a step while
the bit reads 0.
Every cycle with at least one hit makes one limit event, registered at that
same edge, which sets ``IRQ_STATUS[2]`` through its own handshake (section
9). Hits of several channels in one cycle therefore set each channel's bit
and ``IRQ_STATUS[2]`` once, and ``ras_irq`` follows ``IRQ_STATUS[2]`` when
``IRQ_ENABLE[2]`` is set.

A hit is a step of the count, never a comparison alone. A limit written at
or below a count sets nothing for that channel until the count is cleared. A
count saturated at 0xFFFF does not step, so it sets its bit at most once. A
count cleared by a write to ``UE_COUNT[c]`` hits again when it next reaches
the limit, whether or not ``UE_LIMIT_HIT[c]`` was cleared.

A write to ``UE_LIMIT`` takes effect at the end of the core cycle in which
the bridge performs it (section 9). Every step is judged against the limit in
force during the cycle that ends at the step's edge. A step that takes effect
at the edge of a ``UE_LIMIT`` write is therefore judged against the limit
before the write, and steps at later edges against the new one. A step that
so reaches the old limit is a hit. A step that reaches only the new limit is
no hit, and since the count is then at or above the new limit, it makes no
later hit either until the count is cleared. Firmware that writes
``UE_LIMIT`` while statuses arrive reads each ``UE_COUNT`` after the write to
find such a channel.

The outcomes when a hit meets another change are given in the following
table. The step takes effect at edge n, and the hit sets the bit at the same
edge n. The ``IRQ_STATUS`` write falls in the ``apb_clk`` cycle in which the
limit event sets the bit.

================================================================= =====================================================
Change                                                            Outcome
================================================================= =====================================================
``UE_LIMIT_HIT`` write with bit c set, taking effect at edge n    bit c stays set, the set wins
``UE_LIMIT_HIT`` write with bit c set, taking effect at edge n+1  bit c is set at edge n, then cleared
``IRQ_STATUS`` write with bit [2] set, as the limit event sets it bit [2] stays set, the set wins
``UE_LIMIT`` write taking effect at edge n                        the step is judged against the limit before the write
``UE_LIMIT`` write taking effect at edge n-1 or earlier           the step is judged against the written limit
``UE_COUNT[c]`` write taking effect at edge n                     the count is 0, no hit
================================================================= =====================================================

8 Stack tables
==============

8.1 Table access
----------------

A write to ``TABLE_CMD`` performs one access to a stack table, at the word
that ``TABLE_INDEX`` names, and the write completes when the access is done.
The tables and their indices are listed in the following table. Index bits
above a table's size are ignored, and the words of all tables are 0 after a
core reset.

==== ============= ========= =========================================
Code Table         Words     Index
==== ============= ========= =========================================
0    remap table   256 x 34  {channel[3:0], slot[3:0]}
1    event log     256 x 64  ring position [7:0]
2    row error map 1024 x 64 {pseudo-channel[4:0], bank[3:0], row[14]}
3    free mask     512 x 32  {pseudo-channel[4:0], bank[3:0]}
==== ============= ========= =========================================

A read places the word in ``TABLE_RDATA_LO`` and ``TABLE_RDATA_HI``, with
bits above the word's width 0, before the write to ``TABLE_CMD`` completes. A
write takes the word from ``TABLE_WDATA_LO`` and ``TABLE_WDATA_HI`` and
ignores bits above its width. A write to the error map, a free mask or the
event log writes only that word, and an event-log write does not move
``EVENT_LOG_PTR``. A remap write with the valid bit set writes the word as
given, marks its spare used in its bank's free mask, marks its slot used, sets
the error-map bit of its original row and broadcasts a remap, whose old
physical row is the original row (specification, section 6.6). It writes no
event-log word. A remap write with the valid bit clear is ignored.

While ``test_mode`` is 1 the stack's macros are disabled (specification,
section 3), and a ``TABLE_CMD`` write still completes without error. A table
write then changes no word. What a remap write with the valid bit set does
beyond the macro words (its slot, its broadcast and ``REMAP_COUNT``) is free
in test mode. A table read reads no word, and
``TABLE_RDATA_LO`` and ``TABLE_RDATA_HI`` take the word that the table's
macro gave at its last read, not the word at ``TABLE_INDEX``.

Remap writes are accepted only in discard mode (``STATUS[1]`` = 1). Outside
it, a ``TABLE_CMD`` write naming the remap table with the write bit completes
with PSLVERR and changes nothing, whatever the valid bit, because a remap
written while traffic runs can release a hold row before its event is
answered. Reads of the remap table and accesses to the other tables are
accepted in every mode.

8.2 Remap table
---------------

The remap word of slot {channel, slot} is laid out as follows.

======= ============== ==================================================
Bits    Field          Meaning
======= ============== ==================================================
[0]     valid          the slot holds a retired row
[1]     pseudo-channel pseudo-channel within the channel
[5:2]   bank           bank of the row
[20:6]  original row   row as the NoC names it
[25:21] spare          spare index s, physical row 0x7FE0 + s
[33:26] spares used    spares taken by this row so far, saturating at 255
======= ============== ==================================================

8.3 Free mask and row error map
-------------------------------

Bit s of the free-mask word of a bank is 1 when spare s of that bank is used.
Bit k of the error-map word {pseudo-channel, bank, row[14]} is 1 when some row
of that bank with these values of row[14] and row[13:8] = k has returned an
uncorrectable read, or is the original row of a remap write.

8.4 Event log
-------------

The event log is a ring of 256 words, written in order at ``EVENT_LOG_PTR``,
which then advances and wraps, so the oldest word is overwritten. Every event
writes one word, laid out as follows, and APB writes write none.

======= ================ ================================================================================
Bits    Field            Meaning
======= ================ ================================================================================
[4:0]   pseudo-channel   global pseudo-channel of the event
[8:5]   bank             bank
[23:9]  event row        physical row of the poisoned read
[38:24] new physical row new row of the broadcast, the event row for a refusal
[40:39] kind             1 remap, 2 repeat, 3 refusal
[44:41] slot             slot of the broadcast, the event's slot field for a refusal (0 when slot_hit is 0)
[45]    slot_hit         the row was found in the channel's retired-row table
[47:46]                  0
[63:48] sequence         0 for the first event after a core reset, then one more for each event, wrapping
======= ================ ================================================================================

9 APB bridge
============

The register port is an APB4 slave on ``apb_clk``. An access has a setup
phase (``apb_psel`` high, ``apb_penable`` low) and an access phase that lasts
until ``apb_pready`` is high, and ``apb_pslverr`` is valid with
``apb_pready``. Every response is registered, so no path runs from an APB
input to an APB output. The number of access-phase cycles of each kind of
access is given in the following table.

===================================================================== ===========================================================
Access                                                                Access-phase cycles
===================================================================== ===========================================================
APB-domain register                                                   1, no wait state
refused with PSLVERR in its setup cycle (section 7)                   1, no wait state
core-domain register, read or write, other than a ``TABLE_CMD`` write 4 or 5, and 6 with ``apb_clk`` faster than 100 MHz when the
                                                                      setup phase directly follows another core-domain access
``TABLE_CMD`` write                                                   at least 4, with the wait for the stack's admission
===================================================================== ===========================================================

A ``TABLE_CMD`` write issued during the stack's initialization waits until the
initialization is done.

An access to a core-domain register crosses to the core domain through a
four-phase handshake, with two-flop synchronizers on the request, acknowledge
and busy levels. The handshake is idle when request and acknowledge are both
low. The core half copies address, data and direction when it sees the
request, raises busy, performs the access, raises acknowledge with the read
data and error held, and drops both after the request falls. The core half
holds the read data and error of its acknowledge, and the APB half its copy
of the access, until the next access, also over a reset of its own domain.
Busy is synchronized to the APB half. After its own reset, each half ignores
the other until it has seen it idle, and the APB half sends no request until
busy and acknowledge are both low. The core domain's reset state is
synchronized into the APB domain for the PSLVERR rule of section 6.1.

The APB half raises the request at the ``apb_clk`` edge that ends the setup
phase. When the setup phase directly follows the completion of another
core-domain access, the APB half still sees the busy and acknowledge of that
access and raises the request one edge later. The core half performs a write
at the fourth ``core_clk`` edge after the ``apb_clk`` edge that raises the
request, and a read returns the value held in the cycle before the fifth,
each one edge later when the first synchronizer stage resolves late. With
``apb_clk`` at 100 MHz or slower, a core-domain access other than a
``TABLE_CMD`` write therefore takes 4 access-phase cycles, or 5 when its
request is raised one edge late. With ``apb_clk`` faster than 100 MHz, up to
a quarter of ``core_clk`` (integration notes, section 3.2), the acknowledge,
which rises at most six ``core_clk`` cycles after the request, can rise after
the next ``apb_clk`` edge once the ``apb_clk`` period is shorter than six
``core_clk`` periods (5 ns at 1.2 GHz), and then reaches the APB half one edge
later. Such an access then takes 4 or 5 cycles, and 5 or 6 when its setup
phase directly follows the completion of another core-domain access.

Each remap or refusal broadcast, and each limit event
(section 7.1), is carried into the APB domain, where it sets its
``IRQ_STATUS`` bit, by a four-phase level handshake of its own, not by a
toggle, so a reset of either domain alone cannot show an event that did not
happen. The core side raises the request for an event, the APB side takes it
through two ``apb_clk`` flip-flops, sets the bit and raises its acknowledge,
and the core side drops the request when it sees the acknowledge through two
``core_clk`` flip-flops. One event takes about 60 ns from its request until
the handshake is idle again. Events of one kind that arrive while its
handshake is busy are gathered into one more setting of the bit.

The core side of each of the three handshakes also takes the
APB domain's reset state through a two-flop synchronizer on ``core_clk``.
While that copy is high, the core side launches no request and drops its
events, new and gathered alike. The APB side acknowledges every request that
it sees, also during its own reset, so a request in flight when an APB reset
begins is answered and dropped. The outcome at the pins is given in
section 6.2.

10 Partition ports
==================

10.1 Channel group
------------------

``ras_channel_group`` instance g serves pseudo-channels 8g to 8g+7, and local
index l stands for pseudo-channel 8g+l. Its ports are listed in the following
table.

====================================================== ============ ============ ============================================================
Port                                                   Dir          Width        Function
====================================================== ============ ============ ============================================================
``core_clk``                                           in           1            core clock
``spine_reset``                                        in           1            synchronous reset, active high, registered once inside
``spine_group_id``                                     in           2            g, tied at the top
``spine_enable``                                       in           1            traffic enable
``spine_discard``                                      in           1            discard mode
``noc_req_valid``, ``noc_req_ready``, ``noc_req_data`` in, out, in  8, 8, 8 x 80 NoC requests
``noc_cpl_valid``, ``noc_cpl_ready``, ``noc_cpl_data`` out, in, out 8, 8, 8 x 32 NoC completions
``sch_cmd_valid``, ``sch_cmd_ready``, ``sch_cmd_data`` out, in, out 8, 8, 8 x 72 scheduler commands
``sch_sts_valid``, ``sch_sts_ready``, ``sch_sts_data`` in, out, in  8, 8, 8 x 24 read statuses
``spine_evt_valid``, ``spine_evt_data``                out          1, 44        event (section 10.3), from a register
``spine_evt_credit``                                   in           1            one credit returned in each cycle in which it is high
``spine_bcast_valid``, ``spine_bcast_data``            in           1, 60        broadcast (section 10.4), into the group's input register
``spine_ue_count``, ``spine_ce_count``                 out          8, 8         one pulse, 2 cycles after the transfer, for each status taken outside discard mode with the bit set
``scan_en``, ``test_mode``                             in           1 each       scan enable and test mode
``scan_in``, ``scan_out``                              in, out      8 each       chains, ``scan_out`` tied to 0 in RTL
====================================================== ============ ============ ============================================================

10.2 Stack
----------

The ports of ``ras_stack`` are listed in the following table. Group g drives
bit g of ``spine_evt_valid`` and bits [44(g+1)-1:44g] of ``spine_evt_data``.

=========================================== ======= ========= =======================================================
Port                                        Dir     Width     Function
=========================================== ======= ========= =======================================================
``core_clk``, ``spine_reset``               in      1 each    core clock and reset, as in the groups
``spine_evt_valid``, ``spine_evt_data``     in      4, 4 x 44 events of the four groups
``spine_evt_credit``                        out     4         one credit to group g, registered
``spine_bcast_valid``, ``spine_bcast_data`` out     1, 60     broadcast, registered
``spine_reg_valid``, ``spine_reg_write``    in      1 each    table access request, held until ``spine_reg_ready``
``spine_reg_table``                         in      2         table code (section 8.1)
``spine_reg_index``                         in      10        word index
``spine_reg_wdata``                         in      64        write data
``spine_reg_ready``                         out     1         request taken
``spine_reg_done``, ``spine_reg_rdata``     out     1, 64     one-cycle pulse when the access is done, with read data
``spine_init_done``                         out     1         initialization of the macros done
``spine_log_ptr``                           out     8         next event-log index
``scan_en``, ``test_mode``                  in      1 each    scan enable and test mode
``scan_in``, ``scan_out``                   in, out 4 each    chains, ``scan_out`` tied to 0 in RTL
=========================================== ======= ========= =======================================================

10.3 Event
----------

The 44-bit event is laid out as follows.

======= ============== ===========================================================
Bits    Field          Meaning
======= ============== ===========================================================
[4:0]   pseudo-channel global pseudo-channel
[8:5]   bank           bank
[23:9]  row            physical row of the poisoned read
[38:24] original row   the slot's original row when slot_hit is 1, else the row
[42:39] slot           slot of the channel's retired-row table, when slot_hit is 1
[43]    slot_hit       the row is the spare or the original row of that slot
======= ============== ===========================================================

10.4 Broadcast
--------------

The 60-bit broadcast is laid out as follows.

======= ================ =============================================================
Bits    Field            Meaning
======= ================ =============================================================
[1:0]   kind             0 none, 1 remap, 2 repeat, 3 refusal
[6:2]   pseudo-channel   global pseudo-channel, whose bits [4:3] name the owning group
[10:7]  bank             bank
[14:11] slot             remap slot
[29:15] original row     row as the NoC names it
[44:30] old physical row row that entries and commands match
[59:45] new physical row row they are rewritten to, equal to the old row for a refusal
======= ================ =============================================================

10.5 Macro words
----------------

The payload word of entry i (word i of the 64 x 64 file) and the
completion-order word of a slot (word of the 128 x 64 file) are laid out as
follows. The done and poison bits of each slot are in flip-flops.

================ ======= ============
Word             Bits    Field
================ ======= ============
payload          [5:0]   column
payload          [9:6]   length
payload          [21:10] requester ID
payload          [37:22] tag
payload          [63:38] 0
completion order [11:0]  requester ID
completion order [27:12] tag
completion order [28]    write
completion order [29]    error
completion order [63:30] 0
================ ======= ============

An entry's payload word is written in its allocation cycle and read at the
earliest in the next cycle, and a slot's word is read only after the slot is
done, so neither file sees a read and a write of one word in one cycle. The
stack's single-port macros are reached only through the admission of one
event or table access in three cycles, and by the initialization while both
wait.

10.6 Spine rules
----------------

Every spine signal runs from a register in one partition, or in the top, to a
register in another, in one cycle, with no register between. The top taps
``spine_bcast_valid`` and ``spine_bcast_data`` for the broadcast counters and
the interrupt, and adds the counter pulses of pseudo-channels 2c and 2c+1
into the counters of channel c. A group holds 4 credits after reset, uses one
for each event it sends and regains one in each cycle in which
``spine_evt_credit`` is high. The stack returns a credit when it takes an
event from that group's FIFO. The top drives ``spine_enable`` from
``CTRL[0]`` and ``spine_discard`` from discard mode. The top sends one table
access at a time and waits for ``spine_reg_done`` before the next. Every partition port drops
ready, and withdraws valid, in the cycle in which the logic behind it enters
reset, with the timing given in the specification, section 8.1.
