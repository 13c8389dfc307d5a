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
.. |replay_spare| replace:: ``+test=replay_spare``
.. |bridge_reset| replace:: ``+test=bridge_reset``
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
       access and an access right after it, and |bridge_reset|, with a core
       reset swept across a read and a refused write, an APB reset across a
       write, and the minimum pulse of ``core_rst_n``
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
       so it never owes two. A read that still waits for its reissue joins the
       replay of a later spare failure with its generation.
     - |retire_a|, with a reissue answered first and spares failing while
       reads owe statuses, |replay_spare|, with a spare failing while reads
       wait for their reissue, |random| and |model|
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
       younger write waits, |replay_spare|, with a repeat marking an older
       read after a younger one, and |random|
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

4 Floorplan for the outline limits
==================================

The floorplan was derived again to meet the specification's outline limits
(specification, sections 9 to 12), and its cases were worked through in the
same way, with the first runs of the group and the stack on it (run R12a) and the
placed and routed top of run R11. The cases found are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The first routed group ended with 18 router markers on M4, two of
       them shorts to VDD, and the flow stopped at extraction. Every marker
       lies on a read-data pin of a completion-order macro, for example
       ``rdata_out[24]`` of ``g_channel[0].g_pc[0]`` at (18.00, 96.38) um.
       With the pin edge now centred on an M5 track, the router drops its
       via straight onto the 24 nm pin. The via's M4 enclosure, or the M4
       that it adds for the minimum area, then reaches within spacing of, or
       into, the supply bar that starts 24 nm from the pin at the same y (52
       of the macro's 210 pins have such a bar). In run R10, with the
       pins off the track, the same pin was reached along M4 from a via
       outside the macro and no marker was left.
     - serious
     - Fixed. Every macro stands at its earlier x position again, off the M5
       tracks, where the router reaches each pin along M4. The memory DRC
       markers that the alignment was meant to cure came from the GDS merge,
       not from the pins' positions (run record memory_pin_drc).
     - |floorplan|, with the router markers of run R12 (none at any level)
   * - F2
     - With the new port budgets, ``noc_cpl_ready`` reaches the
       completion-order macro's read enable 27.4 ps short of hold at FF
       after the repair at global route (-36.6 ps in all, on three inputs),
       while setup on the same inputs stands at +2.1 ps at SS, so the repair
       could not add delay. The minimum input delay of -15 ps takes 15 ps of
       it, and the macro's clock pin arrives 40 ps after the flops' mean
       (192.3 against 152.6 ps at FF). In the routed group of run R10, with a
       minimum of 0, the worst hold path was +15.8 ps, on a spine input.
     - serious
     - Fixed. The shares were set again so that this input keeps the window
       that it had (30 ps at setup and 5 ps at hold, specification, section
       12.2). The group of run R12 ends at +4.6 ps setup and +9.7 ps hold.
     - The group's hold at FF in its route and repair stages, and sign-off
       slack
   * - F3
     - The specification (section 10) puts the group's straps on a 2.16 um
       pitch so that every register file takes four vias a net. Half of
       2.16 um is 22.5 M5 tracks, so the straps snapped to the track grid
       stand 1.104 um apart and each net repeats every 2.208 um. In the
       first placed group, 8 of the 16 register files have vias from only
       three straps of one net (``g_channel[0].g_pc[0]`` and
       ``g_channel[3].g_pc[1]`` among them). Even an exact 2.16 um pitch
       leaves three in some places, because a strap can land on at most
       8.15 um of a bar.
     - minor
     - Fixed. The group's straps stand on a 1.92 um pitch, stated in section
       10.
     - |power|, on the group
   * - F4
     - The group's constraints set the minimum output delay of the NoC and
       scheduler outputs to +15 ps. A positive minimum output delay lowers
       the arrival that hold requires at the pin to -15 ps, so it grants the
       partition 15 ps where the constraints mean to keep 15 ps inside it for
       the top's tree derate. The outputs leave from registers, so no path
       misses today.
     - minor
     - Fixed. The outputs' hold slack at the top was over 50 ps in runs R11
       and R12, so they keep no hold share, and their minimum output delay is
       0.
     - Sign-off hold of the group and flat timing at FF
   * - F5
     - The partition budgets of the specification (section 12.2) no longer
       match the group's constraints. The table gives 430, 450, 355 and
       375 ps for the NoC and scheduler inputs and outputs, with top shares of
       55 and 75 ps and minimum delays of 0. The constraints give 455, 475,
       380 and 400 ps, from 35 ps for the port buffer and wire and 45 ps of
       tree derate at setup, with minimum delays of -15 and +15 ps. The text
       still derives 30 and 25 ps.
     - minor
     - Fixed. Section 12.2 gives the constraints' budgets and their
       derivation.
     - No run. The specification is read against the constraints.
   * - F6
     - The spine's figures (specification, section 9.2) average the top's
       logic over the whole length. In the placed top of run R11, 787 um2 of
       the top's own cells (port buffers and taps aside) stood in the spine
       between x = 400 and 500 um, at 66 to 69% of that run's 13.5 um of
       rows. The new spine has 594 um2 of rows there, 404 um2 at the
       placement density of 0.68, so about half of that logic must move 50
       to 100 um out along the spine, with the register branch's delay
       buffers and the spine's hold buffers still to come. Even the 8.5 um
       that the ratio leaves for the spine beside the south strip would give
       under 700 um2.
     - minor
     - Stated in section 9.2. The spread lengthened the shift-mode bypass of
       the APB reset: flat run F4 (layout R12) missed its one-cycle bound by
       330 ps at SS, because the flow timed test mode only as 0. The top's
       flow now leaves test mode free, so that its repair sees that path.
     - |floorplan|, on the top
   * - F7
     - The H-tree's routing rule asks for 64 nm wires on M6 and M7, a width
       that neither layer's width table holds and that the kit's DRC rules
       flag as an even multiple of the minimum width. The router therefore
       routed every M6 and M7 segment of the 22 H-tree nets of run R11 at the
       default width and spacing (1,354 um of the rule's wire), so the tree
       is not routed as section 11 states.
     - minor
     - Fixed. The rule asks for 0.16 um wires at 96 nm spacing, and section
       11 states it.
     - |floorplan|, on the top, and the tap-arrival report
   * - F8
     - Section 11 of the specification sets the insertion target inside a
       partition at 350 ps at SS, 500 ps in all with the H-tree. The
       clock-tree stage now sets no target. The group keeps the insertion
       that its tree needs, 262 ps on average at SS in its first run on this
       floorplan, and the stack and the top's registers follow it.
     - minor
     - Fixed. Section 11 gives what the stage applies.
     - The group's tree report and flat timing
   * - F9
     - Section 9.2 states that both strips stay on the 2.16 um y step, but
       the spine's 7.56 um is 3.5 steps. Only the south strip sets the
       partitions' origins, so nothing leaves the grid. The section also
       counts 118 M6 tracks in the spine, of which the top's three M6 straps
       there (y = 140.94, 143.64 and 146.34 um) take about 21 with their
       wide-metal spacing. Its group row gives 10,557 um2 of cells, where the
       first group run read 10,550 um2 (core 27,690 um2), with the same die.
     - minor
     - Fixed in section 9.2.
     - No run
   * - F10
     - The block's ratio of 6.24 lies 5.8 um of length above the
       specification's lower limit of 6.2, and the floorplan script sizes the
       groups from their netlists down to a floor of 200.016 um. A group
       netlist 1% smaller (11,637 um2 of cells and scan) gives a 204.768 um
       die and a block of 916.272 um, at 6.19.
     - minor
     - Fixed. The group's minimum die width is 205.2 um.
     - Sign-off of the top against the specification's aspect limit

The following cases were worked without finding a fault: the areas, widths
and outline of section 9.2 (28,100, 9,700 and 136,594 um2, ratio 6.24), the
pins of every partition edge and block edge against the M5 and M4 tracks (at
most 92% of the slots at two tracks, on the stack's middle third), the block
pins over their partition pins, the south strip's 3,200 buffers (15% of its
rows under each group), the spine's horizontal wires (about 180 past
``u_group1`` in run R11, against 157 M4 tracks, about 97 free M6 tracks and
M6 over the partitions), the plain channels of 4.32 um, the stack's three
tiers in its 135.0 um core and its channels of 9.03 and 15.05 um (its first
run routed without markers), the taps of the short rows (every cut row
already holds a tap cell from the tap command, so the added loop placed
none), every macro's pin centre on an M5 track and its pins on M4 tracks,
mirrored copies included, the H-tree's path lengths (354.05 and 354.00 um to
the outer taps), and, on paper, the top grid's strap widths and via arrays
against the width tables and the cut spacing and enclosure rules.

5 Uncorrectable-count limit of release 1.1
==========================================

The limit change of release 1.1 (``UE_LIMIT``, ``UE_LIMIT_HIT``,
``IRQ_STATUS[2]`` and ``IRQ_ENABLE[2]``) was reviewed in the same way. The
requirements, the change's written rules, its RTL patch, the released top (``rtl/top``, the two-flop and reset
synchronizers and the package) and the interface (sections 6, 7 and 9) were
read. The following were worked through: the crossing of the limit event into
the APB domain, each reset alone at several points of a handshake, saturation
and the small limits, the register races, the register access through the
bridge, X at power-up, lint, the compare path's timing, and scan. Most cases
were simulated cycle by cycle in a review bench outside the repository. It
contains ``ras_top`` with the patched RTL and stand-ins for the partitions,
which drive the spine's counter pulses and broadcasts. The release 1.0 cases
were simulated with the released event handshake swapped in. The OR of the
read data, metastability, scan and the ECO's layout were reasoned only. The
timing figures come from a trial synthesis of the patched top at SS, which is
compared with the released top's synthesis. Lint is Verilator 5.046 with
``-Wall`` on both trees. The limit tests of the release, ``+test=ue_limit``
and its variants, were being written, so they are named in the table below
without having been run.

.. |ue_limit| replace:: ``+test=ue_limit*``

The cases, what was found and the tests that will cover them are listed in
the following table. A case marked agrees works as written.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Case worked and finding
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - Crossing of one hit (limit 3, channel 0), simulated. UE_COUNT[0]
       steps to 3, and ``UE_LIMIT_HIT[0]`` and the event register are set
       at the same edge (892.6 ns). The request rises one core cycle later.
       The first synchronizer flop takes it at the next ``apb_clk`` edge
       (901.2 ns), the event is high in the following APB cycle,
       ``IRQ_STATUS[2]`` is set at 921.2 ns and ``ras_irq`` at 931.2 ns.
       The handshake is idle again after 59 ns, about six ``apb_clk``
       cycles.
     - agrees
     - None needed.
     - |ue_limit|
   * - L2
     - Hits while the handshake is busy, simulated. Channel 1 hits, then
       channel 2 hits 20 ns later and channels 3 and 4 together 30 ns
       later. The later hits are gathered in ``pending`` and launched when
       the first handshake ends (1,313 ns), which gives two settings of
       ``IRQ_STATUS[2]`` and flags 0x1E. Channels 5 and 6 hitting in one
       cycle set both flags and make one event. Hits in two consecutive
       core cycles give two settings, the second one gathered.
     - agrees
     - None needed.
     - |ue_limit|
   * - L3
     - APB reset of 60 ns, one hit with an idle handshake, swept from 50 ns
       before to 20 ns after ``apb_rst_n`` rises in 5 ns steps, simulated.
       The bit stays clear when the synchronizer takes the request at an
       edge before the rise (2 ns before it), and is set when it takes it at
       the first edge after the rise (8 ns after) or later. The APB domain
       leaves reset only after the second edge after the rise, so a request
       that reaches the domain in either of the last two cycles of its reset
       sets the bit. The change's rule names only the last cycle.
     - minor
     - Written in the interface, section 6.2, against the pin. With the fix
       of L4 the core side drops an event until it sees the APB domain out of
       reset. An event up to the second ``apb_clk`` edge after ``apb_rst_n``
       rises sets no bit, one within about 2 ns after that edge can go
       either way, and a later one sets its bit.
     - |ue_limit|
   * - L4
     - APB reset with the handshake busy, simulated. Two hits 5 ns apart
       during a 200 ns reset set ``IRQ_STATUS[2]`` after the reset whenever
       the first hit came 60 ns or less before ``apb_rst_n`` rose, and
       never from 70 ns on. The second hit waits in ``pending`` and is
       launched when the first handshake ends, after the reset. With a
       60 ns reset every such pair set the bit, and a first event raised just
       before the reset has the same effect on a hit in it. The remap and
       refusal handshakes are the same module, so a broadcast gathered during
       an APB reset sets its bit as well. This breaks the interface's rule
       that broadcasts during an APB reset set no bit, and the change's rule
       that a hit during it sets none.
     - serious
     - Fixed in the patch. The core side of each of the three event
       handshakes takes the APB reset state through a two-flop synchronizer
       on ``core_clk`` and, while it is high, launches no request and clears
       ``pending``, so events new and gathered are dropped. The window of L3
       remains (interface, section 6.2). The review's simulations predate
       the fix.
     - ``ue_limit_reset`` of |ue_limit| for one hit in flight and for events
       during the reset, open for a busy pair across an APB reset
   * - L5
     - Release 1.0's handshake (acknowledge held low during an APB reset)
       with the same sweeps, simulated. Every hit during the reset set its
       bit after the reset, a busy pair set it twice, and a remap
       broadcast in the middle of an APB reset left ``IRQ_STATUS`` at 0x2.
       Release 1.0 therefore breaks section 6.2 for a broadcast during an
       APB reset. Its |reset_apb| run stops traffic 100 cycles before the
       reset, so it never raised one.
     - serious
     - Fixed by the change for an idle handshake. The busy case is L4.
     - |ue_limit| for the limit event, open for the broadcasts
   * - L6
     - Core reset alone at seven points of one hit's handshake, simulated,
       with ``IRQ_STATUS[1]`` set beforehand. When ``core_rst_n`` falls as
       the request rises, or 4 ns after, the request is dropped before the
       APB side takes it (2.5 ns after the rise in the first case), and the
       event is lost. When it falls after the
       first synchronizer flop has taken the request, or at any later point
       (acknowledge high, request low), the bit is set once. A hit gathered
       behind a running handshake is lost with ``pending``. In every case
       ``IRQ_STATUS[1]`` stays set, ``UE_LIMIT`` and ``UE_LIMIT_HIT`` read 0
       after the reset, the handshake is idle, and a new hit sets the bit
       once. The change's rule limits the loss to a hit in the few cycles
       before the reset, but a gathered hit can be lost up to one handshake
       (about 60 ns, 72 core cycles) before it.
     - minor
     - Written in the interface, section 6.1, with the bound of about one
       handshake (60 ns) and ``IRQ_STATUS[2]`` set while ``UE_LIMIT_HIT``
       reads 0 after a core reset.
     - |ue_limit|
   * - L7
     - Saturation and small limits, simulated. With limit 0xFFFF, 0xFFFD
       plus two and 0xFFFE plus two (saturating) hit, a saturated count and
       0xFFFC plus two do not, and 0xFFFE plus one then hits. Writing the
       limit over saturated counts sets nothing, and saturated counts that
       keep counting set no second flag. With limit 0xFFFE, 0xFFFC plus two
       (onto), 0xFFFD plus two (over) and 0xFFFD plus one hit, and 0xFFFE
       plus two (from the limit) does not. With limit 1, 0 plus one and 0
       plus two hit and 1 plus two does not. With limit 2, 0 plus two, 1
       plus two and 1 plus one hit and 0 plus one does not. Limit 0 gives
       no hit, and a count cleared through ``UE_COUNT`` hits again.
     - agrees
     - None needed.
     - |ue_limit|
   * - L8
     - The change's register table sets the bit when the count steps to a
       value equal to the limit. Its rule for a step of two, which the RTL
       follows (L7, 1 plus two with limit 2), also sets it on the step from
       the limit less one to the limit plus one.
     - minor
     - Written in the interface, sections 7 and 7.1. A hit is the step by
       which the count reaches or passes the limit.
     - |ue_limit|
   * - L9
     - Register races, simulated with the step placed in the cycle of
       ``access_start``. A ``UE_LIMIT`` write to 9 in the cycle of the step
       from 4 to 5 is judged against the old limit 5 and hits. A write of 5
       in the cycle of that step sets nothing, and later steps set nothing.
       A ``UE_COUNT`` write in the cycle of the step clears the count with
       no hit. A ``UE_LIMIT_HIT`` clear in the cycle of a hit leaves the
       flag set. An ``IRQ_STATUS`` clear in the APB cycle in which the event
       arrives leaves the bit set.
     - agrees
     - None needed.
     - |ue_limit|
   * - L10
     - Register access through the bridge, simulated. Both addresses are
       decoded as core-domain registers. Partial writes and the addresses
       0x14C, 0x152 and 0x158 end with PSLVERR and read 0, and bits [31:16]
       are ignored on writes and read 0. A read starts in core cycle S, the
       registered select and ``access_done`` follow in S + 1 with the
       limit's value, and the acknowledge takes it at the end of S + 1.
       Reads during a core reset end with PSLVERR and 0. After the core
       reset one read was refused, and the next read 0. The first access
       after an APB reset completed normally. The read data of the limit is
       ORed into the bridge's read data. Its selects are registered from
       the same held address as those of the other core registers, so only
       one source is non-zero (reasoned).
     - agrees
     - None needed.
     - |ue_limit| and |registers|
   * - L11
     - The interface does not yet describe the change. Section 7 lacks
       ``UE_LIMIT``, ``UE_LIMIT_HIT``, ``IRQ_STATUS[2]`` and the width of
       ``IRQ_ENABLE``. Sections 6.1 to 6.3 lack the resets' effect on them
       and the changed APB reset behaviour of the event handshakes, and
       section 9 names only the remap and refusal broadcasts.
     - serious
     - Written in the interface, sections 6.1 to 6.3, 7, 7.1 and 9, with the
       findings L3, L4, L6 and L8.
     - interface, sections 6, 7 and 9
   * - L12
     - X at power-up, simulated in four states. The APB-side acknowledge
       now has no reset. It is known at the third ``apb_clk`` edge (31 ns)
       and the core's synchronized copy 2 ns later, while both resets are
       still asserted. ``IRQ_STATUS`` and ``ras_irq`` are never unknown, and
       the project's reset simulation passes on the patched RTL (650 samples
       of 7 outputs). An event before the acknowledge is known is not
       possible, because ``UE_LIMIT`` is 0 and traffic is disabled after a
       core reset.
     - agrees
     - None needed.
     - ``make reset-sim``
   * - L13
     - Lint of the patched and the released top, with the macros' models.
       Neither has a warning.
     - agrees
     - None needed.
     - open, the project runs no lint of its own
   * - L14
     - Compare path timing. In the trial synthesis the top's worst path
       becomes ``u_ue_limit.limit[1]`` to ``hit_flags[15]``, at 76.9 ps
       slack at SS against 151.9 ps in the released top's synthesis. The
       synthesis estimate with wires and clock tree falls from 146 ps to
       23 ps, on ``limit[1]`` to ``hit_event``. The path runs through the
       limit's decrement (fan-out 23), a 16-bit equality and the OR of the
       16 hits. The ECO places it in the routed spine.
     - minor
     - The compare was restructured in the ECO. Each channel's count as it
       stands is compared with the limit, one 16-bit compare per channel,
       and a flop per channel holds the compare of the cycle before, so
       the hit comes from flops one cycle after the step (L16). Two other
       forms were laid out first: the registered limit less one and less
       two of this finding, with two equality compares a channel, did not
       route in the released spine, and a compare of the next count missed
       setup by 407 ps after repair (ECO record).
     - ECO timing, ECO record
   * - L15
     - Scan and area. The change adds 44 flip-flops (39 in the core domain,
       5 in the APB domain) and 967 cells, and the top's cell area grows from
       696.2 to 815.8 um2 in the trial synthesis. They must be placed in the
       spine, where section 4 (F6) found little room, and stitched into
       chains 36 to 38 and 39. ``test_mode`` is unaffected, and the three
       acknowledges no longer load the APB reset's shift-mode bypass. The
       layout steps of the change's ECO were not read.
     - minor
     - Not done in release 1.1, whose ECO kept the chains of release 1.0
       and left the new flip-flops unscanned (ECO record). Release 2.0
       lays the top out afresh from RTL that holds the change, and the
       flow's scan swap and stitching take every new flip-flop into a
       chain.
     - chains and lengths in the 2.0 scan record
   * - L16
     - The final compare of L14, reasoned from the patch. A hit sets
       ``UE_LIMIT_HIT[c]`` one core cycle after the edge at which the count
       takes the stepped value, not at that edge, and a step that takes
       effect at the edge at which a ``UE_LIMIT`` write takes effect sets no
       hit, then or later.
     - minor
     - Accepted in release 1.1 as a documented deviation. Release 2.0
       takes the compare of L14 (the registered limit less one and less
       two, two equality compares a channel) into the RTL, so the bit is
       set at the edge of the step and a step at the edge of a
       ``UE_LIMIT`` write is judged against the limit before it
       (interface, section 7.1, without a deviation).
     - |ue_limit|, exact-cycle cases of the 2.0 bench

6 Release 2.0 plan
==================

The plan of release 2.0 was reviewed before its layout by a reviewer who had
no part in it: the fold-in of the limit unit and the hit's exact cycle, the
scan of the new and the synchronizers' flip-flops, the spare-cell scheme and
the spine's outline and track budget. The requirements, the specification
(sections 1, 2, 9, 11 and 13), the interface (sections 6, 7 and 9), the top's
RTL, the floorplan settings and scripts and the locked limits were read. The
reviewer compared the counters and the limit unit with a reference model in
Verilator (400,000 random cycles, 2,602 hits, no mismatch), timed the hit
path flat on the trial layouts, parsed the trial layouts' routing and ran
the floorplan check and a static check of unclocked registers on a trial
layout with one spare added. The outline arithmetic, the pin counts, the
timing budgets, the clock figures, the partitions' utilization with spares
and the reset and handshake rules were found to hold. The findings are listed
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Case worked and finding
     - Severity
     - Fix, or reason for none
     - Covered by
   * - N1
     - The spine target judged as the mean over the whole spine passes on
       release 1.0's spine (layout R17: 48.2% on M6), in which release
       1.1's change did not route with only its own nets, and even its
       fullest span reads 79.2% (M6 above the stack). Neither figure
       rejects the known-bad layout.
     - major
     - The check judges every span along the spine as well as the whole
       channel, at the specification's 80%. Since R17's fullest span still
       meets 80%, the plan adds a rehearsal on the routed 2.0 top, which
       routes the nets of the limit unit and its handshake again alone. Not
       yet run.
     - ``make measure-summary`` (``spine_tracks``); rehearsal open
   * - N2
     - The spare mix cannot meet its own count rule. 164 of release 1.1's
       696 cells are of 29 kinds outside the mix (AO21 37, AO22 20, AO331
       19 and more), the 276 repair buffers of that change are not counted,
       and the 696 cells were of three threshold voltages, which a metal
       change cannot alter.
     - minor
     - Open: each kind outside the mix is to be mapped to one or two mix
       cells, buffers counted by drive from the repair, and the mix given
       more than one threshold voltage. The spares are not yet in the
       layouts.
     - spare-cell record, open
   * - N3
     - The floorplan and scan check counts every SDFH cell as a chain cell,
       so one spare scan flip-flop makes it fail (1,283 chain cells against
       1,284), and the four multiplexed synchronizer flip-flops break it the
       other way.
     - minor
     - The check counts multiplexed flip-flops with their multiplexers and
       fails on a plain flip-flop. Leaving spare flip-flops out goes in
       with the spares.
     - ``make check-floorplan-*``, ``tests/cases/floorplan_bad``
   * - N4
     - A spare flip-flop with its clock pin tied low is an unclocked
       register: a static check of a trial layout with one such spare
       reports one unclocked pin. The sign-off command's constrained check
       may then fail with about 67 of them at the top.
     - minor
     - Open: to be checked with the command's constrained and clocks items
       on the first layout with spares; if it fails, each spare flip-flop's
       clock goes to a near leaf of the tree with its inputs tied.
     - open
   * - N5
     - The track figures of the specification, section 9.6, were wrong: the
       spine has four M6 straps, not two, it is 10.26 um high from the
       partitions to the core's edge, and the formula differed from the
       measure script's.
     - minor
     - Corrected from the measured counts (M4 214 tracks, M6 160 less 28
       under the straps), with the script's formula.
     - specification, section 9.6
   * - N6
     - Interface 7.1 said that a read never sees the count at or above the
       limit by a step while the bit reads 0. A write of 10 at the edge at
       which a count of 9 steps to 10, with the limit 0 before, leaves the
       count at the new limit and the bit at 0.
     - minor
     - The sentence names the limit in force, and firmware reads the counts
       after a limit write.
     - interface, section 7.1

