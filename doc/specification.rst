=============================
Srirangam-RAS specification
=============================

1 Design
========

Srirangam-RAS is the RAS engine of one HBM3E stack of the accelerator, which
carries eight stacks and one instance for each. The block sits between the NoC
on its north side and the 32 pseudo-channel schedulers of its stack on the
south side, and every read and write of the stack passes through it. A read
that returns an uncorrectable error completes with poison, and its row is
retired to a spare row of the same bank. The outstanding reads of that row are
then replayed to the spare in order, and its queued and later accesses are
redirected there.

The block is built in ASAP7 for a core clock of 1.2 GHz, half the 2.4 GHz
command clock of 9.6 Gb/s HBM3E. It holds about 296,000 cells at synthesis
and 72 SRAM macros. The ports, field layouts and registers are specified in the
interface, and the notes for chip integration in the integration notes.

Release 1.1 added an interrupt on the uncorrectable count of a channel
(interface, section 7.1) as a functional ECO on the routed database of release
1.0's top. Release 2.0 is a respin of the top with that change in its RTL, a
hit reported in the cycle of the count's step, full scan and a spine channel
planned with room for change (section 9). No spare cells are placed. The
channel group's queue takes a read that still waits for its reissue into the
replay of a later spare failure (section 6.3), and the register bridge holds
its access and response data over a reset of either domain (interface,
section 9), so every level is laid out again. The figures of this specification
are those of release 2.0 unless they name an earlier release.

2 Levels and units
==================

The block has two hardened partition types and a top level. The names in the
following table are used by the limits, the sign-off configurations and the
scripts.

============= =================================================== ============== ============================================================================
Level         Module and instances                                Cells, routed  Contents
============= =================================================== ============== ============================================================================
top           ``ras_top``                                         about 19,500   APB bridge and registers, error counters, spine, reset synchronizers, H-tree
channel group ``ras_channel_group``, ``u_group0`` to ``u_group3`` about 83,300   8 pseudo-channels (4 channels), 16 macros
stack         ``ras_stack``, ``u_stack``                          about 7,500    retirement pipeline, 8 macros
============= =================================================== ============== ============================================================================

The cells are those placed in the routed layouts (runs R20), without
fillers, decap cells and taps. Synthesis of the RTL at D = 18 gives
70,974 cells for a group, 6,107 for the stack and 6,008 for the top's own
logic; the clock trees, the repair and, at the top, the port buffers
make up the rest. The block holds about 360,000 placed cells and 72 macros,
about 12% more than the first estimate of 322,000, with nothing padded or
cut. The stack and the top were first planned at 32,000 and 18,000 cells,
several times what they hold. These are sizes for the floorplan, not limits,
and the specification's cell limit of each level is a maximum that these
figures do not change.

Group g serves pseudo-channels 8g to 8g+7 and channels 4g to 4g+3, and
pseudo-channels 2c and 2c+1 form channel c. The sizes that the RTL takes from
its package are listed below.

========================= =================================================================
Quantity                  Value
========================= =================================================================
pseudo-channels, channels 32, 16
banks                     16 per pseudo-channel ({bank group, bank}), 512 in the stack
row address               15 bits
spare rows                32 per bank, the top rows of the bank (spare s is row 0x7FE0 + s)
queue entries             D per pseudo-channel
completion slots          128 per pseudo-channel
retired-row table         16 slots per channel
retiring-row hold         4 rows per channel
event credits             4 per group
========================= =================================================================

D is the sizing parameter and may lie between 12 and 36. It is set to the
depth that brings the finished channel group nearest its 68,000 planned cells
in synthesis. The depths tried are listed in the following table, from the
queue-depth run record.

=== ======================
D   Channel-group cells
=== ======================
16  63,962
17  65,661
18  67,632
19  70,509
=== ======================

The queue depth D is 18.

The units of a channel group are listed in the next table.

================= ====== ==================================================================================================================================
Unit              Copies Function
================= ====== ==================================================================================================================================
ingress           8      NoC request register, format check, retired-row lookup and redirect, entry and slot allocation, payload write
transaction queue 8      D entries of physical row, bank, operation, poison, generation, owed flag, slot tag and state in flops, oldest-first issue, broadcast match
command egress    8      payload read, command assembly, output register with skid
status ingress    8      status register, entry decode, generation and owed-flag check, poison, uncorrectable event
completion order  8      128-slot ring in acceptance order, done and poison bits in flops, in-order completion
retired-row table 4      16 slots per channel, one lookup port per pseudo-channel, one write port
retiring-row hold 4      four rows per channel, from an uncorrectable status until its broadcast, or until the reissues it marked are loaded
event uplink      1      round robin of the group's unsent events onto the spine, with credits
================= ====== ==================================================================================================================================

The stack partition holds the event intake (a 4-entry FIFO for each group),
the retirement pipeline, a sequencer that initializes every macro word after a
core reset (256 cycles), and a register port for table access. The top holds
the APB bridge and registers, the error counters, the reset synchronizers and
pipeline, and the spine wiring between the partitions.

The top also holds the limit unit ``ras_ue_limit`` with the registers
``UE_LIMIT`` and ``UE_LIMIT_HIT``. A count steps by at most two a cycle, so a
step reaches the limit only from the limit less one or less two. The unit
registers both values beside the limit when ``UE_LIMIT`` is written, and a hit
of channel c is a step of one or two with ``UE_COUNT[c]`` equal to the limit
less one, or a step of two with it equal to the limit less two (for a limit
of 2 or more), with a non-zero limit and no clear of the count in that cycle.
The steps come from the error counters' input registers, so the hit needs two
16-bit equality compares on flops a channel and is known in the cycle of the
step. ``UE_LIMIT_HIT[c]`` is therefore set at the edge at which the count
takes the stepped value, and a step at the edge of a ``UE_LIMIT`` write is
judged against the limit in force before that edge. The OR of the cycle's hits
is registered at the same edge as the limit event, which drives a third event
handshake into the APB domain, beside those of the remap and refusal
broadcasts, and sets ``IRQ_STATUS[2]``. The unit's read data is ORed into that
of the other core-domain registers, and its selects are registered from the
held address as theirs are.

Release 1.1's unit kept the compare of the cycle before in a flop a channel,
so its bit was set one edge after the count, and a step at the edge of a
``UE_LIMIT`` write was not reported. The equality compares were tried there
and missed setup or did not route in the full spine of release 1.0's top.

3 Memories
==========

All 72 macros are ASAP7 fakeram views behind wrapper modules. The project
models them in RTL because the kit's models are missing or have other ports.
The macros are listed in the following table, with their LEF outlines.

==================== ====================== ============ ===== ===== ============
Use                  Macro                  Words x bits Ports Count Size (um)
==================== ====================== ============ ===== ===== ============
transaction payload  ``fakeregfile_64x64``  64 x 64      1R1W  32    8.36 x 28.0
completion order     ``fakeregfile_128x64`` 128 x 64     1R1W  32    8.36 x 33.6
row error map        ``fakeram_256x64``     256 x 64     1RW   4     16.72 x 42.0
spare-row free masks ``fakeram7_256x32``    256 x 32     1RW   2     8.36 x 42.0
remap table          ``fakeram7_256x34``    256 x 34     1RW   1     8.93 x 42.0
event log            ``fakeram_256x64``     256 x 64     1RW   1     16.72 x 42.0
==================== ====================== ============ ===== ===== ============

Entry i of a queue uses payload word i, and words D to 63 are unused. The
64 x 64 file is the smallest 1R1W view that holds 36 entries of 64 bits. A
completion-order word is one completion slot. A free-mask word holds the 32
spares of one bank, and the remap table holds 16 slots for each of the 16
channels, the same slots as the channel's retired-row table. Every macro gives
its read data in the cycle after the read and holds it until the next read. A
read and a write of the same word of a 1R1W file in one cycle return the old
word. Macros are disabled while ``test_mode`` is 1.

The views are typical only, so sign-off derates them by 10%. The macro timing
is given in the following table. Every figure that rests on these views is an
estimate until slow and fast views of the macros are available.

=============== ============ =========================
Parameter       Typical view Derated by 10% (estimate)
=============== ============ =========================
clock to output 218 ps       240 ps
setup           50 ps        55 ps
hold            50 ps        55 ps
=============== ============ =========================

Every macro has its pins on its left edge, on M4.

4 Pipeline and latency
======================

Latencies are counted at the pins, from the cycle in which a handshake takes
place to the cycle in which the result is presented with valid. In both tables
below, each row is the cycle at whose end the named register or macro is
written.

The path from the NoC to the scheduler takes 4 cycles, against a limit of 7.
The retired-row compare and redirect take exactly one cycle. Its cycles are
listed below.

===== ===================================================================================
Cycle Written at the end of the cycle
===== ===================================================================================
0     request at the NoC pin, into the group's input register
1     retired-row, hold and broadcast compare, redirect, entry allocated, payload written
2     oldest-first select, payload read address
3     command register, from payload and entry fields
4     command presented at the scheduler pin
===== ===================================================================================

The poison path takes 10 cycles, against a limit of 12. The spine has no
register, so each spine hop is a buffered path of at most about 400 um from a
port register of one partition to a port register of another, timed in one
cycle. The broadcast reaches all four groups in the same cycle. The cycles of
the poison path are listed below.

===== ===================================================================================
Cycle Written at the end of the cycle
===== ===================================================================================
0     poisoned status at the south pin, into the group's input register
1     entry decode, entry poisoned, row entered in the hold, slot from the entry's tag, event register
2     stack intake register (across the spine)
3     error-map, free-mask and remap-table read addresses
4     decision, first free spare, remap slot
5     error map, free mask, remap table and event log written, broadcast register
6     group input register (across the spine)
7     retired-row table and every matching entry rewritten in one cycle
8     select of the redirected write, payload read address
9     command register
10    command to the spare row presented at the south pin
===== ===================================================================================

The figure ``poison_to_redirect_cycles`` is measured exactly so, from a
poisoned status handshake to the first command that carries the spare row, for
a write to that row that waits in the queue of the same pseudo-channel, with
no other traffic. It is measured once in each group and the largest is
reported.

5 Throughput
============

Each pseudo-channel accepts one request per cycle while entries and completion
slots are free, so the sustained rate is set by the lifetime of an entry. An
entry lives from acceptance to the status of its last command, plus at most 2
cycles to release it. In the workload run every pseudo-channel is offered a
read in every cycle, completions are always taken, and the scheduler model
answers each read 27 cycles after its command handshake. An engine at its
limit of 7 cycles to the scheduler then holds an entry 7 + 27 + 2 = 36 cycles,
and by Little's law D entries sustain D/36 requests per cycle, 18/36 = 0.5 at
D = 18. At the planned 4 cycles the lifetime is 33 cycles.

The workload run checks the rate as at least 100 D = 1,800 requests accepted
by every pseudo-channel in a steady-state window of 3,600 cycles. Completion slots do
not limit it, because a slot is held only a few cycles longer than its entry
and 128 slots exceed 36 entries. The other runs use a scheduler model that
reorders statuses and stalls commands at random.

6 Retirement protocol
=====================

6.1 Events and holds
--------------------

Events, holds and broadcasts name the physical row, which is the row carried
in the command. An uncorrectable status of an entry's current generation
marks the entry poisoned, so its completion carries poison, and in cycle 1 the
group enters {pseudo-channel, bank, row} into the channel's hold. Entries whose
row matches a held row are not loaded into the command register from cycle 2
on, so a command of the row is first presented with that row at the latest in
cycle 2. Two kinds of status raise no new event.

* A status whose row is held and still waits for its broadcast is merged into
  that hold row.
* A status whose row is answered by the broadcast in the group's input
  register, or that is decoded in the next cycle, is answered by that
  broadcast.

Each channel has four hold rows. A status is decoded in the cycle after its
handshake, so ``sch_sts_ready`` reserves a free hold row for every
uncorrectable status that is already taken and for every ready that is
raised, by the rule of the interface, section 4.3. The rule holds back clean
statuses as well as poisoned ones.

The event carries the row's slot in the channel's retired-row table. Every
queue entry keeps the slot of its row as a tag, written when the entry takes
its row from the table at ingress or from a broadcast. If the row is the spare
or the original row of slot k, the event carries slot_hit = 1, slot k and the
slot's original row. Otherwise slot_hit is 0, the slot field is 0 and the
original row is the row itself. The tag gives the same result as a lookup of
the table in cycle 1, unless a slot is rewritten over APB with another row
while its entries are live, which section 6.6 rules out. The slot is found in
the group because the stack cannot identify a row from its own tables in its
budget of two cycles: an error-map bit covers 256 rows, a free-mask bit names
only a spare, and a search of the remap table takes up to 16 reads.

6.2 Uplink and admission
------------------------

The uplink of each group sends at most one event per cycle, and only while it
holds a credit. A new event goes from its decode cycle straight into the event
register, the lowest pseudo-channel first, when no hold row has an unsent
event and a credit is free. Otherwise the event waits in its hold row, and the
uplink takes the hold rows with an unsent event round robin over the group's
16 rows. The straight path is chosen before the merge of section 6.1 is known,
so a status that merges can take it, and the other events of that cycle
follow from their hold rows. A group has 4 credits, one for each entry of its
FIFO in the stack, and the stack returns one on ``spine_evt_credit`` when it
takes an event from that FIFO.

The stack admits one access in every three cycles, round robin over five
sources: the four FIFOs and the table port, whose APB accesses enter as
pseudo-events. An event taken into the stack's intake register in cycle 2
reads the error map, the free mask and the remap table in cycle 3, is decided
in cycle 4, and writes the macros and the broadcast register in cycle 5, so
its broadcast leaves 3 cycles after intake. The spacing of three cycles keeps
every read away from the previous write on the single-port macros, so no
bypass is needed. While the sequencer initializes the macros after a core
reset, events and table accesses wait. The decision is given in the following
table.

================================================== ========= ===================================================================================================================
Event                                              Broadcast Effect
================================================== ========= ===================================================================================================================
slot_hit 0, free slot in channel and spare in bank remap     new slot, first free spare s, remap entry written (spares used 1), old row = event row, new row = 0x7FE0 + s
slot_hit 0, no free slot or no free spare          refusal   nothing retired, interrupt
slot_hit 1, the slot's remap entry not valid       refusal   nothing retired, interrupt
slot_hit 1, row is the slot's spare, free spare    remap     spare failure: next free spare, failed spare stays used, remap entry of the original row rewritten, spares used + 1
slot_hit 1, row is the slot's spare, none free     refusal   accesses keep going to the failing spare, interrupt
slot_hit 1, row is the slot's original row         repeat    the slot's existing remap, old row = event row, new row = the slot's current spare
================================================== ========= ===================================================================================================================

Every event sets the error-map bit of its row and writes one event-log word,
whose sequence number is 0 for the first event after a core reset and wraps
at 16 bits. The first free spare is the lowest spare whose free-mask bit is
clear. Which free slot a new retirement takes is not specified, and the
broadcast names it. A refusal carries the event's own slot field.

6.3 Broadcast and replay
------------------------

Every event is answered by exactly one broadcast, which all groups receive in
the same cycle. The owning group (``pc[4:3]`` equal to ``spine_group_id``)
takes it into its input register. For a remap or a repeat it writes the slot
of its retired-row table in cycle 7, and in the same cycle rewrites the row
and the slot tag of every entry whose {pseudo-channel, bank, physical row}
equals the old row. A refusal rewrites nothing and releases its hold row as
section 6.5 gives, and the row's accesses keep going to the row they used.

In the same match, a read that has been loaded into the command register and
owes no status is marked for reissue, whether its command is still presented
at the pin or has been transferred. It takes the next generation and owes the
status of its earlier command. A read that has been loaded and already owes
a status is not marked again. It keeps the row of its last command and
completes with that command's status, because the spare it read holds no data
of its row that is older than the remap. Its slot tag is still updated, so an
event that its status raises names the command's row and the new slot. A read
marked by an earlier broadcast and not yet reissued is rewritten and reissued
in the new replay with the generation that it was given. A status decoded in
the cycle of the match wins, so its entry completes and is not marked.

Ingress compares a request in its lookup cycle with the retired-row table and
with the broadcast in the group's input register, both by original row, so a
request that meets the broadcast is redirected like one that comes after the
table write.

The row carried at the scheduler pins changes as given in the following
table, for a poisoned status transferred in cycle 0 and its broadcast at the
owning group's spine pins in cycle B (cycle 6 when the stack is idle).

====================================================== ================================================================================
Command of the row                                     Row carried
====================================================== ================================================================================
presented in cycle 2 or earlier                        can carry the original row
presented and not transferred in the match (B + 1)     held unchanged with the original row, and a read is marked like an issued read
selected and not yet presented in the match            withdrawn, and selected again with the new row
newly loaded, in cycle B + 2                           none, because the pseudo-channel's selections are cancelled in cycle B + 1
presented from cycle B + 3 on                          the new row
====================================================== ================================================================================

A write presented before its row was rewritten therefore goes to the original
row. A spare holds no data of its original row until the row is written
again.

6.4 Generations and owed status
-------------------------------

The command tag carries the entry and a 2-bit generation. An entry owes at
most one status of an earlier generation, which a 1-bit owed flag records.
Marking increments the generation and sets the flag. A status of the current
generation completes the read. A status of another generation while the flag
is set clears the flag, and its poison is counted in the error counters but
marks nothing. An entry is released only when its read is done and its flag
is clear, so it is never reused while a status for it is still owed. A
reissue never waits for the owed status.

A status that names a free entry, a write, an entry of D or above, or an entry
that owes nothing of that generation is stray. It is discarded and counted
only in ``UE_COUNT`` and ``CE_COUNT``.

6.5 Replay order
----------------

Commands to one physical row leave in acceptance order, a reissue taking the
place of its entry. To keep this order, a hold row whose broadcast marked at
least one entry stays in the hold after the broadcast, naming the new row,
until every entry that the broadcast marked has been loaded into the command
register. Its release is registered and takes effect for selection in the
second cycle after the last load, and the row counts as free in the room of
``sch_sts_ready`` from the third. While it lasts, the marked entries are
reissued oldest first, and unmarked entries of the new row and new requests to
it are not selected. A hold row whose broadcast marked nothing, which
includes every refusal, is released in the cycle after the match and counts
as free in the room from the cycle after that. When a status decoded in the
match cycle completes the only read that a remap or repeat would have marked,
the release and the row's count as free both come two cycles later.

The phase ends without waiting for any status, so it cannot wait for a status
that ``sch_sts_ready`` holds back. An uncorrectable status of the new row
during the phase is not merged. It raises an event of its own (a spare
failure), and the hold row waits again for a broadcast.

6.6 APB pseudo-events
---------------------

A table access from APB enters the stack's admission as a pseudo-event, so it
never falls between an event's read and its write. A read returns the word. A
write to the error map, a free mask or the event log writes the word. A write
of a remap entry with its valid bit set restores a retirement. It writes the
entry as given, spare and spares-used fields included, marks its spare used in
the bank's free mask, marks its slot used, sets the error-map bit of its
original row and broadcasts a remap whose old physical row is the original
row. A remap write with the valid bit clear is ignored. Pseudo-events write no
event-log word.

Remap writes are accepted only in discard mode. Outside it, a write of
``TABLE_CMD`` that names the remap table with the write bit completes with
PSLVERR and changes nothing, because a remap written while traffic runs can
release a hold row before its event is answered. Firmware therefore restores
the remaps after a core reset and marks failed spares used with free-mask
writes before it enables traffic.

6.7 Protocol models
-------------------

This is the block's ordering and replay protocol, so it is model-checked
(``make model``) by two Murphi models. One covers the messages between groups,
spine and stack. The other follows the whole poison path cycle by cycle. What
each model contains and checks, the faults it found and what it leaves out
are given in the protocol models document.

The pipeline model follows the channel group register by register, with the
rules of sections 6.3 to 6.5 as built: a single owed flag, no re-marking of a
read that owes a status, the replay phase of the hold, the cancelled
selections at the match and the ``sch_sts_ready`` rule of the interface
(section 4.3). Its deadlock-freedom check runs at two requests only, as the
protocol models document says.

7 Clocks and modes
==================

The clocks are listed in the following table, and every SDC and limit uses
them.

============ ============ =================================== ==========
Clock        Port         Functional                          Scan shift
============ ============ =================================== ==========
``core_clk`` ``core_clk`` 0.833 ns                            10 ns
``apb_clk``  ``apb_clk``  10 ns, asynchronous to ``core_clk`` 10 ns
============ ============ =================================== ==========

The modes are given in the next table.

======= =========== ============= ===========================================
Mode    ``scan_en`` ``test_mode`` Use
======= =========== ============= ===========================================
func    0           0             functional operation
shift   1           1             scan shift at 100 MHz
capture 0           1             scan capture, with the macros disabled
======= =========== ============= ===========================================

Clock gates are ICGs (``ICGx1_ASAP7_75t_R``) behind a wrapper, with their test
enable on ``scan_en``.

8 Resets
========

8.1 Reset structure
-------------------

Each clock domain has one reset synchronizer of two asynchronous-reset
flip-flops, bypassed by ``test_mode``. Every other register has a synchronous
reset, because ASAP7 scan flip-flops have no asynchronous reset. The core reset
passes the synchronizer and two pipeline registers of the top, and reaches
each partition as ``spine_reset``, which the partition registers once more.
The top's own core-domain registers take their reset from one more register
of the top, so they leave reset with the partitions. Every port drops ready
in the cycle in which the logic behind it enters reset, and no port accepts a
transfer while that logic is in reset.

The timing of the core reset is given in the following table, counted in
rising edges of ``core_clk`` from the edge of ``core_rst_n``.

====================================== ============================ =========================
Point                                  ``core_rst_n`` falls         ``core_rst_n`` rises
====================================== ============================ =========================
synchronizer output                    high at once                 low after the 2nd edge
``spine_reset``                        high after the 1st edge      low after the 4th edge
partition and top core reset registers high after the 2nd edge      low after the 5th edge
registers behind them                  reset values at the 3rd edge act from the 6th edge
stack initialization done                                           high after the 262nd edge
====================================== ============================ =========================

``spine_init_done`` rises 257 cycles after the stack's reset register falls,
once the sequencer has written the 256 words of every stack macro. The APB
reset is asserted at once and released after 2 edges of ``apb_clk``. In the
shift mode the synchronizers are bypassed, and the reset pins act on the
registers directly.

A partition sees the reset at its own pins as follows. If ``spine_reset`` is
high in cycles a to b, every ready and every valid output of a group is low
from cycle a + 1, and its reset register is high from cycle a + 1 to
cycle b + 1. ``sch_sts_ready`` rises again in cycle b + 3, in discard mode,
and ``noc_req_ready`` in cycle b + 4 at the earliest, if ``spine_enable`` is
high.

8.2 Core reset alone
--------------------

A core reset alone clears every RAS table in the groups and the stack's
pipeline, starts the stack's initialization of its macros, clears traffic
enable, sets discard mode and clears the core-domain registers and counters.
Requests in flight get no completion, and commands and completions presented
at that moment are withdrawn. The schedulers share ``core_rst_n``, so no
status of a command issued before the reset reaches a new entry. An APB access
to a core-domain register that finds the core domain in reset, or that is
pending when the reset begins, completes by the rule of the interface, section
6.1, and a pending access is withdrawn through the bridge's handshake. The
APB domain, its registers and the interrupt are not affected. A core reset
also clears ``UE_LIMIT``, ``UE_LIMIT_HIT`` and the core side of each event
handshake, so an event not yet taken by the APB domain is lost (interface,
section 6.1).

8.3 Discard mode
----------------

Discard mode lasts from a core reset until traffic enable is first set. In it,
statuses are taken and discarded. Clearing traffic enable later stops only new
requests (``noc_req_ready`` low), and outstanding reads still complete.

8.4 APB reset alone
-------------------

An APB reset alone resets the APB half of the bridge and the interrupt
registers, and traffic continues. After its own reset, each half of the bridge
ignores the other until it has seen it idle. The APB half sends no request
until both the busy and the acknowledge levels of the core half, synchronized,
are low, so an access that the core half still holds is finished before the
next one starts.

The core side of each event handshake takes the APB domain's
reset state through a two-flop synchronizer on ``core_clk`` and drops its
events, new and gathered, while it sees the state high. The handshake's APB
side has no reset and acknowledges every request that it sees, also during
the APB reset. An event raised during an
APB reset therefore sets no ``IRQ_STATUS`` bit, also after the reset
(interface, section 6.2). Release 1.0's APB side held its acknowledge low in
its reset, so such a broadcast set its bit once the reset ended.

9 Floorplan
===========

9.1 Outline and order
---------------------

The block is a strip of 938.7 x 151.2 um (6.21 to 1) between the HBM3E
controller and PHY on its south side and the NoC on its north side. The
partitions stand in one row, ``u_group0``, ``u_group1``, ``u_stack``,
``u_group2``, ``u_group3`` from west to east, all in R0, so that every group
keeps its pseudo-channel order on the north edge. A spine channel along the
north edge holds the top's logic, with the APB bridge, the registers and the
H-tree root at its center under the clock and APB pins, and a row strip along
the south edge holds the buffers of the scheduler ports.

9.2 Sizes
---------

The cores are sized so that the routed design, not the synthesized one,
stands at 62% utilization. A core's area is the synthesized cells with scan
and with the growth from the scan netlist to routing, plus the macros' LEF
outlines, divided by 0.62. The growth is the one measured on the first routed
layouts, 1.11 for a group and 1.20 for the stack. The derivation is given in
the following table, with areas from the synthesized netlists of the frozen
RTL.

============= ============================================ ========= =========== ==========
Partition     Cells and scan x growth                      Macros    Core at 62% Die
============= ============================================ ========= =========== ==========
channel group (10,606 + 1,205) x 1.11 = 13,110 um2         4,120 um2 27,790 um2  207.360 um
stack         (936 + 124) x 1.20 = 1,272 um2               4,588 um2 9,453 um2   71.280 um
============= ============================================ ========= =========== ==========

Every partition has the common height of 136.08 um, whose core of 135.0 um
holds three tiers of the stack's 42 um macros at a pitch of 45.36 um (the
macro height with both 1.08 um halos, rounded up to the 2.16 um y step). The
core width is the core area over 135.0 um, and the die adds the 0.54 um core
margins and is rounded up to the 0.432 um x step. A group is then 28,217 um2
and the stack 9,700 um2, against the specification's 28,400 and 9,800 um2.

The block's length is the five partitions, the four plain channels and the
two end margins of 4.32 um. The height is the south strip, the partition
height and the spine channel. In release 1.0 the channels were 4.32 um and
the spine 7.56 um, for 923.184 x 147.96 um. Release 2.0 widens both so that
the spine has room for a change of the top (section 9.6), within the
specification's 142,000 um2 and a ratio of 6.2 to 6.8. A taller spine needs a
longer block for the ratio, and the channels take the length.

============= ========== ========== ================== ========= =====
Release       Spine      Channels   Die                Area      Ratio
============= ========== ========== ================== ========= =====
1.0 and 1.1   7.56 um    4.32 um    923.184 x 147.96   136,594   6.24
2.0           10.80 um   8.208 um   942.192 x 151.20   142,459   6.23
============= ========== ========== ================== ========= =====

The spine height of 10.80 um is five times the 2.16 um y step. For the ratio
of 6.2 the block must be at least 937.44 um long. The channels were planned
at 8.208 um, which made that length with groups of 206.496 um. A spine of
11.88 um would need 144,000 um2, over the limit.

- The south strip is 4.32 um. Its rows, 2.70 um once the 0.54 um core margin
  and the partitions' 1.08 um halo are taken off, hold the port buffers of
  the 3,200 scheduler pins, about 330 um2 in 2,530 um2 of rows. A 2.16 um
  strip had no rows left after the halo.
- The spine channel is 10.80 um. Its 34 rows hold the top's own logic, the
  buffers of the 3,712 NoC pins and the H-tree, in about 8,600 um2 of rows,
  against 5,480 um2 in the 7.56 um spine of release 1.0. The top's own cells
  take about 2,080 um2 in all (layout R20).
- Each channel of 8.208 um holds 6.05 um of rows beside the halos, about
  820 um2 each, for buffers of the paths that cross it.

The block is then 942.192 x 151.20 um, 142,459 um2 against the
specification's 142,000 um2, at a ratio of 6.23, and misses the area goal,
which stands open, by 459 um2. The cause is the group's width: the queue's
replay logic adds about 50 um2 of cells, which widens the group's core by
about 0.6 um, so each group is 207.360 um wide after the 0.432 um rounding,
0.864 um more than the 206.496 um that the channels were planned for. The
floorplan script derives the partitions' widths from their netlists and the
block's outline from the partitions' abstracts and the strip settings.

9.3 Placement inside the partitions
-----------------------------------

Inside a group, the eight pseudo-channels are vertical slices in NoC order from
west to east, each running from its NoC pins on the north edge to its
scheduler pins on the south edge. A slice holds its completion-order macro
near the north edge, where completions leave, and its payload macro in the
middle, between ingress and command egress. Macro pins face their slice's
logic, with room for hold buffers, and mirrored pairs share a column. The
retired-row table of a channel sits between its two slices.

The stack's eight macros stand in three columns of up to three tiers. Groups
0 and 1 enter from the west third of the north edge and groups 2 and 3 from
the east third, so error maps 0 and 1 stand in the west column, mirrored, with
the event log below them, and error maps 2 and 3 in the east column with the
remap table below them. The two free masks stand in the middle column's lower
two tiers, mirrored, so the north tier is open across the middle for the
intake logic under the spine ports. Every pin edge faces a channel: the west
channel takes the three pin edges of the west column, and the east channel the
five of the free masks and the east column, so the free width of 24.1 um is
shared five to three, 15.1 um east and 9.0 um west.

The memories' signal pins are 24 nm squares on M4, the horizontal layer, at
the west edge of the macro or the east edge once mirrored. The macros' y
origins are multiples of 2.16 um, so every pin lies on an M4 track in both
orientations. Their x positions are left off the M5 tracks. With the pin
edges centred on M5 tracks the router reached some register-file pins by a
via from M5, whose M4 pad shorted to the supply bar that ends 24 nm beside
the pin (run R12a). Off the M5 tracks it reaches every pin along M4.

9.4 Pins
--------

Partition pins are on M5 at the north and south edges and on M4 at the east
and west edges. A group has 928 NoC pins on its north edge and 800 scheduler
pins on its south edge, so at the M5 pitch of 48 nm about one track in four
carries a pin. The spine, reset and test pins of each partition stand at the
center of its north edge, next to its clock pin, where its H-tree tap ends.
Block pins for the NoC lie above each group's NoC pins, and block pins for the
scheduler below its scheduler pins. Clock and APB pins are at the center of
the north edge, and scan pins at the west end. The spine channel carries about
300 horizontal wires past each inner group (events, broadcast, credits, counter
increments, register bus and scan), so its height is checked against global
routing congestion before the top is placed.

9.5 Layers
----------

Partitions route signals on M1 to M5, and the top routes on M1 to M7. M6 and
M7 also carry the H-tree, and M8 and M9 carry power.

9.6 Spine tracks
----------------

The spine channel carries the wires between the partitions' spine pins at the
centres of their north edges: each group's event uplink (46 pins) and
counter increments (16) to the stack and the top, the stack's broadcast (61)
to every group and the top, the register port between the top and the stack
(about 150), and the resets, enables and scan. Past the inner groups it also
carries the outer groups' wires, and across its height the NoC ports' wires
from the block's north edge to the partitions, with the port buffers in its
rows. Release 1.1 showed that a change of the top could not be routed with
only the changed nets in the spine of release 1.0.

The share of a layer's tracks in use in a region is the length of its signal
wires on that layer inside the region, each counted with the tracks that its
rule takes (four for the H-tree's wide wires), over the free length of the
layer's tracks there, which leaves out every track closer to a supply strap
than the rule's spacing. Vias are not counted. The spine is the strip from the
partitions' north edge to the core's north edge over the block's length, cut
at the partitions' edges into spans. After detailed routing the share must be
80% at most on each of M3 to M7, over the whole spine and in every span, and
M2 is reported. ``make measure-summary`` checks it (``spine_tracks``).

The figures of the released top and of the 2.0 outline are given in the
following table (record of the spine tracks).

=========================== ======== ========== ========== ============= ==========================
Layout                      Spine    M4 tracks  M6 tracks  Whole spine   Fullest span
=========================== ======== ========== ========== ============= ==========================
R17 (release 1.0)           7.02 um  146        110 (89)   48.2% (M6)    79.2% (M6, above the stack)
T20c (2.0 outline, trial)   10.26 um 214        160 (132)  36.1% (M6)    64.7% (M4, above the stack)
=========================== ======== ========== ========== ============= ==========================

The M6 counts in brackets leave out the tracks under the M6 straps. R17's
fullest span meets the bar just, and it is the spine in which release 1.1's
change did not route with only its own nets. The bar is therefore backed by a
rehearsal on the 2.0 top: the nets of the limit unit and its handshake are
routed again alone on the routed database (record of the spine tracks). The
long buses can also run on M6 over the partitions, between the top's straps,
where the partitions route no signal, but the router takes them there only
where the spine is full.

10 Power
========

Partitions carry their grid on M1, M2 and M5, with power pins on the M5
straps, 0.12 um wide, on a 1.92 um pitch for each net. Each register file's
M4 supply bars then take four or five vias a net, and the pitch, twice the M5
track pitch, keeps both nets on the tracks. On a 4.32 um pitch the group's
drop was 0.80% at its payload macros (whole run S2) and the stack's 0.50029%
at a clock buffer (whole run S7), against the partition's 0.5% share. The top adds straps over the whole block on every layer
from M6 to M9, each joined only to the layers next to it: M6 at 0.288 um on a
5.4 um pitch, M7 at 0.544 um and M8 at 1.6 um on 10.8 um, and M9 at 1.6 um on
50 um. Every partition's M5 straps join the M6 straps that cross them, and the
block's power pins are the M9 straps. A via stack from the M5 straps straight
to M8 would leave M6 and M7 pads as wide as the M8 strap, which the M6 width
and V7 enclosure rules forbid.

The IR analysis feeds the M9 straps as the chip's bumps do, one rail to a bump
on a 50 um pitch, each bump as its 16 um footprint on the straps under it. A
feed at single points would exceed the limit on its own, because a group runs
at about 2 W/mm2 (an estimate from its 16 macros and about 12,000
flip-flops). Macro power for the analysis is taken as 1.8 mW for
each 1R1W macro and 2.5 mW for each single-port macro (estimates), which gives
28.8 mW for a group's macros and 20 mW for the stack's.

The static drop is limited to 3% per rail for the whole path from bump to
cell. Because the drops of the two levels add, the limit is shared as 2.5% for
the top and 0.5% for each partition. The top takes the larger share because it
carries the current of the whole block from the bumps to the partition pins.
A partition's own drop is small because its M5 straps are fed from the M6
grid above at every crossing. The power and IR runs of sign-off check each
share at its level.

At the top, the sign-off command counts each partition with the power of its
own run, 692.4 mW for the block in all (release run V1), and gives a
partition's whole current to one node on the centre line of its supply pins.
Its figure for the top, 6.12% on ``VDD`` and 5.54% on ``VSS``, thus carries
the current along the partitions' own M5 pins, which the partitions' own
runs judge with their load spread. The project's check ``make ir-spread``
gives each partition's power in equal shares to the crossings of the top's
M6 straps with its pins, where the current leaves the top's grid, and reads
2.28% and 1.65% against the top's 2.5% (run record ``top_ir``). With the
partitions' 0.44% the worst path from bump to cell is about 2.7% of the 3%.

11 Clock tree
=============

The ``core_clk`` H-tree is a script (``flow/htree.tcl``) that places its
buffers in the spine channel, one row above the partitions, and routes on M6
and M7 with 0.16 um wires at 96 nm spacing, from the root under the clock pin
to one tap above each partition's clock pin. The outer partitions pair up
under a branch buffer halfway between their clock pins, fed by a repeater
halfway along the trunk. The stack's path has the same three buffers after
the root and the same length of wire: its repeater stands at the root and its
branch buffer half that length out along the trunk, so that its wire runs out
and back. Every path is thus balanced by length. The routed branches still
differ through their coupling, so the repair stage on the routed wires puts
delay cells ahead of an early branch buffer, to a tap arrival spread of 15 ps
or less at every corner. Flat timing writes the tap arrivals at SS and FF.

Every picosecond of insertion is derated by 5% on both edges of each path
across a partition's boundary, because the two ends share only the root. So
no tree is padded beyond what its registers need. The channel group's tree is
built from super-low threshold buffers with no target of its own, and keeps
the insertion it needs, 243 ps at SS (run R12). The stack's shorter tree is
padded at its root to the group's mean, so that partition registers on both
sides of a spine path see the same latency. The top's own registers hang on
the stack's branch beside its tap, on a tree of the same buffers so that they
follow the partitions from corner to corner, and their tree is padded by delay
buffers to the taps' arrival plus the group's mean insertion, then set again
on the routed wires. Core-domain skew across the block is held to 120 ps, and
the insertion from the block's clock pin to 650 ps.

12 Timing budgets
=================

12.1 Block budget
-----------------

Setup is closed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow
and fast corners, with 5% OCV on cells and nets. The uncertainty is 25 ps for
setup and 8 ps for hold. Port delays are counted from the mean clock arrival,
and are given in the following table.

=========== =========== =========== ============
Ports       Mode        Input delay Output delay
=========== =========== =========== ============
``noc_*``   func        375 ps      375 ps
``sch_*``   func        300 ps      300 ps
``apb_*``   func, shift 5 ns        5 ns
``ras_irq`` func, shift             5 ns
``scan_*``  shift       5 ns        5 ns
``scan_*``  func        83.3 ps     83.3 ps
=========== =========== =========== ============

In the func mode the scan ports carry no functional data and take a token
delay of a tenth of the period.

Every clock-domain crossing and both asynchronous resets are bounded by
``set_max_delay -ignore_clock_latency`` of 0.833 ns with ``set_false_path
-hold``. The crossings are the bridge's request, acknowledge and busy levels,
the copied access and its read data, the core reset state, the request and
acknowledge levels of the event handshakes, the APB reset state synchronized
into each of them, and the paths from ``core_rst_n`` and ``apb_rst_n`` into their
synchronizers. Each is sampled only behind a two-flop synchronizer or while
held stable by the handshake, so hold does not apply, and the bound keeps the
skew of a bus within one core cycle.

12.2 Partition budgets
----------------------

Partition budgets are derived from the block budget and are part of the
hand-off. A partition counts its port delays from its own mean clock arrival,
which the common insertion places at the block's. A port on the NoC or
scheduler interface adds the top's share to the block budget. That share is
taken from the routed top, not estimated: the top's port buffer and its wire
to the partition pin took 32 to 34 ps (whole run S4), written as 35 ps.

A spine path runs from a port register of one partition, or of the top, to a
port register of another in one cycle of 833 ps. Each side of the path keeps
half the period less the core-domain skew limit of 120 ps, 833 / 2 - 120 =
296.5 ps, and the wire between the partitions and the skew take the rest. A
partition's spine port delay, input or output, is therefore 833 / 2 + 120 =
536.5 ps. Each level also applies its own 25 ps of setup uncertainty, so a
path budgeted this way holds 25 ps more than the flat run needs.
``spine_group_id`` is tied at the top and never switches, so it takes a token
input delay of a tenth of the period, 83.3 ps. Scan ports add a buffered chain
wire of up to 900 um from the west end of the strip, written as 500 ps.

The top times a NoC or scheduler port against the mean clock arrival of its
own registers and derates the H-tree's part of that latency by 5% on both
edges, with only the root in common. That derate narrows the port's window
at setup and at hold alike. Whole run S4 of the earlier layout found the NoC
inputs 22 ps short of the partition's own setup slack and 13 ps short of its
hold slack, on partition trees of about 350 ps. The trees are since about
100 ps shorter, which takes about 10 ps of derate off each edge. The
partition therefore keeps 30 ps of setup share and 5 ps of hold share, the
latter as a minimum input delay of -5 ps. These shares leave the group's
completion-ready inputs, which reach the completion-order macro's read
enable through a few gates, the window that they had: 24 ps of setup and hold
slack together. Flat timing derates the whole latency of both a partition's
launching register and the top's reference register, and flat run F3 found
the east groups' NoC outputs 22 ps short of a 450 ps budget, so outputs,
which leave from registers, keep 25 ps more than the inputs.

The budgets are given in the following table. Minimum output delays are 0
for every port, and minimum input delays are 0 except where given.

===== ====================================================== === ============ ========= =============== ==========
Level Ports                                                  Dir Block budget Top share Partition delay Minimum
===== ====================================================== === ============ ========= =============== ==========
group ``noc_req_valid``, ``noc_req_data``, ``noc_cpl_ready`` in  375 ps       65 ps     440 ps          -5 ps
group ``noc_req_ready``, ``noc_cpl_valid``, ``noc_cpl_data`` out 375 ps       90 ps     465 ps          0
group ``sch_cmd_ready``, ``sch_sts_valid``, ``sch_sts_data`` in  300 ps       65 ps     365 ps          -5 ps
group ``sch_cmd_valid``, ``sch_cmd_data``, ``sch_sts_ready`` out 300 ps       90 ps     390 ps          0
group ``spine_group_id``                                     in  static                 83.3 ps         0
both  every other ``spine_*`` input                          in  spine                  536.5 ps        0
both  every ``spine_*`` output                               out spine                  536.5 ps        0
both  ``scan_in``, ``scan_en``, ``test_mode`` (shift mode)   in  5 ns         500 ps    5.5 ns          0
both  ``scan_out`` (shift mode)                              out 5 ns         500 ps    5.5 ns          0
both  ``scan_in`` (func mode)                                in  83.3 ps      500 ps    583.3 ps        0
both  ``scan_out`` (func mode)                               out 83.3 ps      500 ps    583.3 ps        0
===== ====================================================== === ============ ========= =============== ==========

In the func mode, ``scan_en`` and ``test_mode`` are held at 0 by case
analysis. In the shift mode the period is 10 ns, and the spine budget follows
it by the same rule. The flat run times the block across both levels with
extracted parasitics and is the sign-off of every path that these budgets
split.

13 Scan and test
================

Every flip-flop except those of the reset synchronizers is scanned. There are
40 chains, each in one clock domain and one level, numbered as in the
following table. The planned lengths follow the first synthesis of each
partition, 15,902 flip-flops for a group at D = 18 (queue-depth run record)
and 1,722 for the stack, and the stitched netlists set the exact lengths.

======== ============ ====== ==============================
Chains   Level        Domain Flip-flops per chain (planned)
======== ============ ====== ==============================
0 to 7   ``u_group0`` core   about 2,000
8 to 15  ``u_group1`` core   about 2,000
16 to 19 ``u_stack``  core   about 430
20 to 27 ``u_group2`` core   about 2,000
28 to 35 ``u_group3`` core   about 2,000
36 to 38 top          core   set by the first synthesis
39       top          APB    about 100
======== ============ ====== ==============================

Partitions declare their scan ports in RTL and tie their scan outputs to 0
there, and the top connects each partition's ports to its chains. The flow
stitches every chain, the top's included. Chain i enters at ``scan_in[i]``
and leaves at ``scan_out[i]``. In the shift mode both clocks run at 10 ns, the
macros are disabled and the reset pins act on the registers directly. The
floorplan check of every placed level verifies that each chain stays in its
domain, that every scan cell is stitched and that the chains of a domain are
balanced. ``make scan-sim`` shifts a pattern through every chain of the
routed netlists, with the chain lengths from the stitching reports, and
fails on a cell that is skipped or doubled.

The ECO of release 1.1 keeps every scan cell and chain of release 1.0. The
flip-flops that it adds to the top are not scanned and stand on no chain.

14 Sign-off names
=================

Each level has a sign-off configuration under its name, with its locked
limits. The levels are ``ras_top``, ``ras_channel_group`` and ``ras_stack``,
and the modes are ``func`` and ``shift``. The partitions are tested where they
stand, by the top's testbench, which prints the figures of the following
table for the locked goals.

====================================== ========================================================================================================== ================
Line                                   Meaning                                                                                                    Goal
====================================== ========================================================================================================== ================
``FIGURE queue_depth D``               the depth that the RTL is built with
``FIGURE sustained_accepts N``         workload run, least count over the 32 pseudo-channels of requests accepted in 3,600 cycles of steady state N at least 100 D
``FIGURE noc_to_cmd_cycles N``         latency run, longest uncontended NoC-to-scheduler latency (section 4)                                      at most 7
``FIGURE poison_to_redirect_cycles N`` latency run, as defined in section 4                                                                       at most 12
====================================== ========================================================================================================== ================

The locked goals read these lines as ``bench_queue_depth``,
``bench_sustained_accepts``, ``bench_noc_to_cmd_cycles`` and
``bench_poison_to_redirect_cycles``, and hold ``throughput_excess``, the
accepts less 100 D, at 0 or more. The remaining targets are listed in the next
table. Those that the sign-off
command does not measure are measured by the project's own scripts.

================================== ===========================================
Target                             Limit
================================== ===========================================
partition utilization (routed)     62%
plain channel width                12 um at most
SLVT cells                         32% of cells at most
hold buffers                       7% of cell area at most
H-tree tap arrival spread          15 ps at most
insertion from the block clock pin 650 ps at most
core-domain skew                   120 ps at most
static IR drop                     3% per rail (2.5% top, 0.5% each partition)
flat timing across both levels     setup and hold met at every corner and mode
================================== ===========================================
