===========================
Srirangam-RAS design review
===========================

1 Scope
=======

The architecture was reviewed before design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Cases R1 to R13 come from that review. The detailed retirement, reset
and bridge rules were reviewed again in the same way, which gave cases S1 to
S5. The protocol models then found the cases M1 to M5, which changed the
design, as the protocol models document (section 5) describes. A case is
serious when the design would fail a function or a limit, and
minor when it loses margin or misstates a figure. Every fix below is in the
specification and the interface.

2 Covering runs
===============

The testbench runs one test for each value of ``+test=NAME``, started by
``make sim TEST=NAME``. The runs that cover the cases are named once, in the
following table, and the review table refers to them.

.. |workload| replace:: ``+test=workload``
.. |latency| replace:: ``+test=latency``
.. |random| replace:: ``+test=random``
.. |retire_a| replace:: ``+test=retire_a``
.. |retire_b| replace:: ``+test=retire_b``
.. |reset_core| replace:: ``+test=reset_core``
.. |reset_apb| replace:: ``+test=reset_apb``
.. |registers| replace:: ``+test=registers``
.. |model| replace:: ``make model``
.. |power| replace:: ``signoff`` power and ir
.. |floorplan| replace:: placed runs and floorplan check

============ ======================================================================================================
Run          Content
============ ======================================================================================================
|workload|   sustained reads on every pseudo-channel, throughput figures
|latency|    uncontended latencies, the poison path measured once in each group
|random|     random traffic with poison, correctable statuses and format errors, a scheduler model that
             reorders statuses and stalls commands
|retire_a|   a request swept over every cycle around a broadcast, a second poisoned status at every offset
             after the first on a fresh row and on its spare, writes at every stage of an egress stalled
             across a retirement, a reissue answered before its original status, and spares that fail
             while reads owe statuses
|retire_b|   events from all 32 pseudo-channels in one cycle (twice), six poisoned rows in one channel (a full
             hold), a full channel of 16 retired rows in one bank with spare failures and a late second
             poison, a refusal for lack of slots, a full bank of 32 spares, and a restored remap
|reset_core| core reset in mid-traffic with statuses owed, accesses during the reset, discard mode, a restore
             followed by traffic to the retired rows and a new failure in a restored bank, traffic enable
             cleared with reads outstanding, and a core reset at every phase of an APB access
|reset_apb|  APB reset in mid-traffic, at every phase of an access, and during the stack's initialization
             followed by a table write
|registers|  register map, wait states, unmapped addresses, partial strobes, counters and interrupt, access
             to every table, a stray status and format errors
|model|      both Murphi models of the retirement protocol (protocol models document)
|power|      sign-off power and static IR drop, at every level
|floorplan|  placed and routed runs of every level, checked against the floorplan targets (utilization,
             macros, slices, partition order, plain channels, pins, layers) and the scan chains (domains,
             stitching, balance) by ``make check-floorplan-LEVEL``
============ ======================================================================================================

3 Result
========

The cases, their fixes and the runs that cover them are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The poison latency was counted to an internal register. A testbench
       at the pins would count 13 cycles to the first command to the spare,
       against the limit of 12.
     - serious
     - Latencies are counted at the pins. The spine has no register, the
       stack reads its macros one cycle after intake, and the table write and
       the entry rewrite share one cycle, for 10 cycles.
     - |latency|
   * - R2
     - A request whose lookup falls in the cycle of the broadcast's table
       write misses both the table and the entry match. It then issues to the
       retired row or waits for a broadcast that has passed.
     - serious
     - Ingress also compares each request with the broadcast in the group's
       input register.
     - |retire_a|, with a request swept over every cycle around the
       broadcast, and |model|
   * - R3
     - A status arriving in the match cycle completed its entry and reissued
       it too. An event on a row already retired was dropped, so its hold row
       stayed in use, and after four such rows the channel's statuses
       stalled.
     - serious
     - A status in the match cycle wins. Every event is answered by exactly
       one broadcast (remap, repeat or refusal), and events and holds name
       the physical row.
     - |retire_a|, with a second uncorrectable status at every offset on a
       fresh row and on its spare, and |model|
   * - R4
     - Three events in consecutive cycles put the third event's read of a
       single-port macro in the cycle of the first event's write.
     - serious
     - The stack admits one access in three cycles, and APB table accesses
       enter the same admission. No bypass is needed.
     - |retire_b|, with events from all 32 pseudo-channels in one cycle, and
       |model|
   * - R5
     - A write selected and waiting behind ``sch_cmd_ready`` kept the
       retired row.
     - serious
     - A selected command not yet presented is withdrawn at the match and
       selected again with the new row (case M2). A presented command stays
       unchanged, so the interface states that such a write reaches the
       original row and that a spare holds no data of its row until written.
     - |retire_a|, with ``sch_cmd_ready`` low across a retirement and writes
       at every stage of egress
   * - R6
     - The cycle model covered only the group's pipeline, while the window of
       R4 lies in the stack.
     - serious
     - The pipeline model follows the whole poison path, stack stages
       included.
     - |model|
   * - R7
     - With a toggle handshake, a reset of one domain alone let the other
       half run an access with reset address and data, answer a write as done
       without running it, or run a write answered with PSLVERR.
     - serious
     - A four-phase handshake, idle when both levels are low. The core half
       copies the access, and each half ignores the other after its own reset
       until it has seen it idle. The interrupt events cross by four-phase
       level handshakes as well.
     - |reset_core| and |reset_apb|, with a reset at every phase of an APB
       access and an access right after it
   * - R8
     - After a core reset alone in mid-traffic, statuses of earlier commands
       reached new entries with reused tags, and the first requests went to
       retired rows because the tables were empty.
     - serious
     - Traffic enable resets to 0, statuses are discarded until it is first
       set, firmware restores the retirements before setting it, and the
       schedulers share ``core_rst_n``.
     - |reset_core|, with statuses owed at the reset, a restore, and traffic
       to the retired rows
   * - R9
     - With one generation bit, a reissued read answered before its original
       released the entry while the original status was still owed, and a
       failing spare needed a third generation.
     - serious
     - A 2-bit generation and a 1-bit owed flag. An entry is not released
       while it owes a status, and a read that owes one is not marked again,
       so it never owes two.
     - |retire_a|, with a reissue answered first and spares failing while
       reads owe statuses, and |random|
   * - R10
     - With single-point feeds at a 50 um pitch, a group at about 2 W/mm2
       (16 macros at 1.8 mW and 12,000 flip-flops) would exceed the 3% drop
       on its own.
     - serious
     - Each bump is fed as its 16 um footprint on wide M8 and M9 straps, and
       the limit is shared as 2.5% for the top and 0.5% for each partition.
     - |power|
   * - R11
     - Partitions sized to 62% on synthesized area would stand at 66 to 77%
       when routed, after the growth from the scan netlist and the tap cells.
     - serious
     - The cores are sized for 62% when routed, with 20% growth. With the
       corrected planned sizes the outline is about 887 x 145 um, a planning
       figure that the placed runs replace.
     - |floorplan|, on every level
   * - R12
     - Under one counting rule the poison path took 12 stages, at the limit.
     - minor
     - As R1, with one counting rule.
     - |latency|
   * - R13
     - The APB-domain chain was given 1,500 flip-flops, where the domain
       holds about 100.
     - minor
     - Chain lengths are given for each domain and level.
     - |floorplan|, which checks the chains of each domain. A shift
       simulation of the chains has not been written.
   * - S1
     - With 16 retired rows in one bank, the stack cannot tell a new row from
       a retired row or its spare. The error map offers 8 bits for each
       retired row where slot and spare need 9, and a search of the remap
       table takes up to 16 reads against a budget of 2 cycles.
     - serious
     - The owning group finds the row's slot from the entry's slot tag, which
       follows its retired-row table, checks its hold and the arriving
       broadcast, sends the slot and the original row with the event, and
       merges a status on a row already held.
     - |retire_b|, with 16 retired rows in one bank and then repeats and
       spare failures on them, and |model|
   * - S2
     - After a restore, a spare already in use could be given to a second
       row, because a remap written over APB after a core reset did not mark
       its spare used.
     - serious
     - An APB remap write marks its spare used, its slot used and its
       error-map bit in the same admission. Firmware marks failed spares used
       before it enables traffic.
     - |reset_apb|, with a restore of a bank with a failed spare by a
       free-mask read-modify-write and a new failure that must take the next
       spare, and |reset_core|, with a restore followed by traffic
   * - S3
     - Clearing traffic enable with reads outstanding hung the
       pseudo-channel, because statuses were discarded whenever the enable
       was low.
     - serious
     - Statuses are discarded only from a core reset until the enable is
       first set. A cleared enable stops only new requests.
     - |reset_core|, with the enable cleared while reads are outstanding
   * - S4
     - A younger write could overtake a read that waited to be reissued
       again, because the reissue waited for owed statuses while the write
       was selectable.
     - serious
     - After its broadcast the hold row stays, naming the new row, until the
       marked reads are reissued, and only they are selectable on the row. A
       reissue never waits for a status.
     - |retire_a|, with a spare failing while reads owe statuses and a
       younger write waits, and |random|
   * - S5
     - An APB reset during initialization could make the next write complete
       without being performed, because the APB half took a low acknowledge
       as idle while the core half still held a copied access.
     - serious
     - The core half drives a busy level, synchronized to the APB half. After
       its own reset the APB half sends no request until busy and acknowledge
       are both low.
     - |reset_apb|, with an APB reset while a table access waits for the
       initialization, followed by a write
   * - M1
     - A read presented with ``sch_cmd_ready`` low when its row was rewritten
       kept the old row at the pin but was not marked, so its status raised
       an event for the spare and retired a healthy spare.
     - serious
     - A read loaded into the command register counts as issued, so the
       match marks it for reissue whether it is presented or transferred.
     - |model| and |latency|, with a read held at the pin across the
       match
   * - M2
     - A write selected behind a presented read was rewritten to the spare at
       the match and reached it before the read's reissue, which then
       returned the younger write's data.
     - serious
     - A selected command not yet presented is withdrawn at the match and
       selected again with the new row, after the row's reissues.
     - |model|, |retire_a|, with writes at every stage of a stalled
       egress, and |latency|, with the read-then-write case of the protocol
       models document (section 7)
   * - M3
     - A remap written over APB while traffic ran released a hold row before
       its event was answered, and the event's own broadcast then found no
       hold row.
     - serious
     - A ``TABLE_CMD`` remap write outside discard mode completes with
       PSLVERR and changes nothing.
     - |model|, which restores in discard mode only, |reset_core|, and
       |registers|, with refused remap writes while traffic is enabled and
       while an event of the row is in flight
   * - M4
     - With the hold phase, marked reads went in the order of their owed
       statuses, not of acceptance, and a phase row waiting for an owed
       status that ``sch_sts_ready`` held back could deadlock the hold.
     - serious
     - The phase is kept, but the marked entries are reissued oldest first
       and never wait for a status, so the phase ends once they are loaded
       into the command register. The hold then drains as long as the
       scheduler takes commands while its statuses are held back.
     - |model|, whose pipeline model follows this variant,
       |retire_a|, with reissues answered out of order, |retire_b|, with a
       full hold, |latency|, with the hold drained while statuses are
       withheld, and |random|
   * - M5
     - ``sch_sts_ready`` on free hold rows alone admitted a fifth hold row,
       because a status is decoded in the cycle after its transfer.
     - serious
     - The ready rule counts the uncorrectable statuses taken and not yet
       decoded and the readies already raised (interface, section 4.3).
     - |model| and |retire_b|, with six poisoned rows in one channel
