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
S5. A case is serious when the design would fail a function or a limit, and
minor when it loses margin or misstates a figure. Every fix below is in the
specification and the interface.

2 Covering runs
===============

The runs that cover the cases are named once, in the following table, and the
review table refers to them.

.. |workload| replace:: ``+test=workload``
.. |latency| replace:: ``+test=latency``
.. |random| replace:: ``+test=random``
.. |retire| replace:: ``+test=retire``
.. |reset| replace:: ``+test=reset``
.. |regs| replace:: ``+test=regs``
.. |model| replace:: ``make model``
.. |power| replace:: ``signoff`` power and ir
.. |util| replace:: utilization script
.. |scan| replace:: scan shift simulation

============ ===================================================================================
Run          Content
============ ===================================================================================
|workload|   testbench, sustained reads on every pseudo-channel, throughput and power activity
|latency|    testbench, uncontended latencies, printed once for each group
|random|     testbench, random traffic with a scheduler model that reorders statuses and stalls commands
|retire|     testbench, directed retirement cases
|reset|      testbench, each reset alone in mid-traffic and an access in the first cycle after it
|regs|       testbench, register map and control bits under traffic
|model|      both Murphi models of the retirement protocol
|power|      sign-off power and static IR drop, at every level
|util|       the project's check of the placed and routed levels against the floorplan targets
|scan|       the project's shift simulation through every chain
============ ===================================================================================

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
     - |retire|, with a request swept over every cycle around the broadcast,
       and |model|
   * - R3
     - A status arriving in the match cycle completed its entry and reissued
       it too. An event on a row already retired was dropped, so its hold row
       stayed in use, and after four such rows the channel's statuses
       stalled.
     - serious
     - A status in the match cycle wins. Every event is answered by exactly
       one broadcast (remap, repeat or refusal), and events and holds name
       the physical row.
     - |retire|, with a second uncorrectable status on a retired row and on a
       spare, and |model|
   * - R4
     - Three events in consecutive cycles put the third event's read of a
       single-port macro in the cycle of the first event's write.
     - serious
     - The stack admits one event in three cycles, and APB table accesses
       enter the same admission. No bypass is needed.
     - |retire|, with events from all 32 pseudo-channels at once on banks
       that share a macro, and |model|
   * - R5
     - A write selected and waiting behind ``sch_cmd_ready`` kept the
       retired row.
     - serious
     - Selected commands not yet presented are rewritten like entries. A
       presented command stays unchanged, so the interface states that such a
       write reaches the original row and that a spare holds no data of its
       row until written.
     - |retire|, with ``sch_cmd_ready`` low across a retirement and writes at
       every stage of egress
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
       until it has seen it idle.
     - |reset|, with an APB access at every phase of the handshake
   * - R8
     - After a core reset alone in mid-traffic, statuses of earlier commands
       reached new entries with reused tags, and the first requests went to
       retired rows because the tables were empty.
     - serious
     - Traffic enable resets to 0, statuses are discarded until it is first
       set, firmware restores the retirements before setting it, and the
       schedulers share ``core_rst_n``.
     - |reset|, with statuses owed at the reset, a restore, and traffic to
       the retired rows
   * - R9
     - With one generation bit, a reissued read answered before its original
       released the entry while the original status was still owed, and a
       failing spare needed a third generation.
     - serious
     - A 2-bit generation and an owed count. An entry is neither released nor
       reissued until the count is zero.
     - |retire|, with a reissue answered first and a spare failing with reads
       outstanding, and |random|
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
     - The cores are sized for 62% when routed, with 20% growth, and the
       outline is about 943 x 145 um.
     - |util|, on every placed and routed level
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
     - |scan|, which checks each chain's length
   * - S1
     - With 16 retired rows in one bank, the stack cannot tell a new row from
       a retired row or its spare. The error map offers 8 bits for each
       retired row where slot and spare need 9, and a search of the remap
       table takes up to 16 reads against a budget of 2 cycles.
     - serious
     - The owning group looks the row up in its retired-row table, its hold
       and the arriving broadcast, sends the slot and the original row with
       the event, and merges a status on a row already held.
     - |retire|, with 16 retired rows in one bank and then repeats and spare
       failures on them, and |model|
   * - S2
     - After a restore, a spare already in use could be given to a second
       row, because a remap written over APB after a core reset did not mark
       its spare used.
     - serious
     - An APB remap write marks its spare used, its slot used and its
       error-map bit in the same admission. Firmware marks failed spares used
       before it enables traffic.
     - |reset|, with a restore followed by new retirements in the restored
       banks
   * - S3
     - Clearing traffic enable with reads outstanding hung the
       pseudo-channel, because statuses were discarded whenever the enable
       was low.
     - serious
     - Statuses are discarded only from a core reset until the enable is
       first set. A cleared enable stops only new requests.
     - |regs|, with the enable cleared while reads are outstanding
   * - S4
     - A younger write could overtake a read that waited to be reissued
       again, because the reissue waited for owed statuses while the write
       was selectable.
     - serious
     - No entry is selected while an older entry of the same pseudo-channel
       and physical row waits to be reissued.
     - |retire|, with a spare failing while a read owes a status and a
       younger write waits, |random| and |model|
   * - S5
     - An APB reset during initialization could make the next write complete
       without being performed, because the APB half took a low acknowledge
       as idle while the core half still held a copied access.
     - serious
     - The core half drives a busy level, synchronized to the APB half. After
       its own reset the APB half sends no request until busy and acknowledge
       are both low.
     - |reset|, with an APB reset while a table access waits for the
       initialization, followed by a write
