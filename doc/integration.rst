===============================
Srirangam-RAS integration notes
===============================

1 Block in the chip
===================

One Srirangam-RAS instance serves each of the accelerator's eight HBM3E
stacks. The block is a strip of 923.184 x 147.96 um (6.24 to 1) between the
stack's controller and PHY on its south side and the NoC on its north side
(specification, section 9.1). Unless a table names another run, the figures
of these notes are those of release run V1 (run record ``release``), which
rebuilt the layouts that stand from a clean checkout: run R12 for the
channel group, R16 for the stack and R17 for the top, and flat timing on
them, equal to flat run F6. The partitions stand in one row, all in R0, with
their origins at the following places.

============== ===================== ===========
Instance       Partition             Origin (um)
============== ===================== ===========
``u_group0``   ``ras_channel_group`` 4.320, 4.320
``u_group1``   ``ras_channel_group`` 215.136, 4.320
``u_stack``    ``ras_stack``         425.952, 4.320
``u_group2``   ``ras_channel_group`` 501.552, 4.320
``u_group3``   ``ras_channel_group`` 712.368, 4.320
============== ===================== ===========

The top's own logic, the APB bridge and the H-tree stand in the spine
channel along the north edge, and the scheduler ports' buffers in a row
strip along the south edge. The block routes signals on M1 to M7 and carries
power on M8 and M9. The abstract leaves M8 and M9 open between the block's
straps, so the chip can route over the block there. The ports, registers and
transfer rules are specified in the interface.

Each scheduler must keep taking commands while ``sch_sts_ready`` holds its
statuses back. The block frees a hold row after a retirement by issuing the
row's reissues (specification, section 6.5), so a scheduler that takes no
command until its statuses are taken can stop the channel.

2 Pins
======

Every signal pin is a 24 nm wide shape at the die edge, on M5 at the north
and south edges and on M4 at the west edge. The pins of a pseudo-channel lie
over the group that serves it (``u_group0`` for pseudo-channels 0 to 7, and
so on), and on each edge the pseudo-channels follow each other from west to
east in the NoC's order, with no overlap between neighbours. The pins of the routed top are listed in the
following table.

=========================================================== ========== ======== ===================== =====
Pins                                                        Edge       Layer    Place (um)            Count
=========================================================== ========== ======== ===================== =====
``noc_*``, pseudo-channels 0 to 7                           north      M5       x 17.4 to 197.0       928
``noc_*``, pseudo-channels 8 to 15                          north      M5       x 228.3 to 407.8      928
``noc_*``, pseudo-channels 16 to 23                         north      M5       x 514.7 to 694.2      928
``noc_*``, pseudo-channels 24 to 31                         north      M5       x 725.5 to 905.0      928
``sch_*``, pseudo-channels 0 to 7                           south      M5       x 5.4 to 209.7        800
``sch_*``, pseudo-channels 8 to 15                          south      M5       x 216.3 to 420.5      800
``sch_*``, pseudo-channels 16 to 23                         south      M5       x 502.7 to 707.0      800
``sch_*``, pseudo-channels 24 to 31                         south      M5       x 713.5 to 917.8      800
``core_clk``                                                north      M5       x 461.628, the centre 1
``apb_*``, ``core_rst_n``, ``ras_irq``                      north      M5       x 436.0 to 487.9      89
``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``       west       M4       y 4.4 to 146.7        82
``VDD``, ``VSS``                                            whole die  M8, M9   every strap           2
=========================================================== ========== ======== ===================== =====

3 Clocks
========

3.1 Core clock
--------------

``core_clk`` runs at 1.2 GHz, half the command clock of the stack, and clocks
the NoC and scheduler ports. It enters at the centre of the north edge, where
the root of the block's H-tree stands under the pin. The tree runs on M6 and
M7 to one tap above each partition's clock pin (specification, section 11),
and each partition's own tree continues from there.

The NoC and scheduler budgets of 375 ps and 300 ps of external delay count
from the mean clock arrival at the block's registers, not from the clock pin
(specification, section 12.1). The chip's tree must therefore reach the
block's ``core_clk`` pin earlier than the registers of the NoC and the
schedulers that face the block, by the block's mean insertion. The flat
timing of release run V1 gives the arrivals of the following table, in ps
from the block's clock pin, with 5% OCV on both edges (the hand-off's tap
reports, ``clock/taps_SS.txt`` and ``clock/taps_FF.txt``).

===================================== ================ ================
Figure                                SS               FF
===================================== ================ ================
late tap arrival, five taps           202.8 to 207.7   118.0 to 122.8
tap spread (limit 15 ps)              4.95             4.81
mean flip-flop arrival, whole block   400.1            253.2
mean flip-flop arrival, each group    398.4 to 400.2   252.0 to 254.2
mean flip-flop arrival, stack         424.7            254.4
mean flip-flop arrival, top registers 410.2            255.3
earliest early arrival                357.9            225.8
latest late arrival (limit 650 ps)    492.7            308.7
===================================== ================ ================

The chip's tree should match the mean of 400.1 ps at SS and 253.2 ps at FF.
The latest arrival is at a memory's clock pin, whose load comes from the
kit's typical-only memory views, so the insertion figures are estimates to
that extent. The block's core-domain skew is 78.3 ps at SS and 48.9 ps at FF
(release run V1, limit 120 ps).

3.2 APB clock and shift mode
----------------------------

``apb_clk`` runs at 100 MHz, asynchronous to ``core_clk``, and enters beside
it. Its registers sit in the spine channel near the pin, and their clock
arrives 56 to 66 ps after the pin at SS and 35 to 41 ps at FF (the APB port
reference register in the model check of section 8). The bridge's core half
copies an access within three ``core_clk`` cycles of its request, before the
APB half can change it, so ``apb_clk`` must stay at or below a quarter of
``core_clk``. In the shift mode both clocks run at 10 ns.

4 Resets and APB sequencing
===========================

4.1 Resets
----------

``core_rst_n`` and ``apb_rst_n`` are asynchronous and active low, and each is
synchronized inside the block. ``core_rst_n`` must stay low for at least
three ``apb_clk`` cycles (30 ns), so that an access that ends with PSLVERR
around the reset was not performed (interface, section 6.1). The block's core-domain ready and valid
outputs are low from the second ``core_clk`` edge after ``core_rst_n`` falls,
and ``sch_sts_ready`` returns at the sixth edge after it rises (specification,
section 8.1). The clocks must run while a reset is low, so that the
synchronous reset reaches every register. The schedulers of the stack must
share ``core_rst_n`` with the block, so that no status of a command issued
before a core reset reaches the block after it.

Requests in flight at a core reset get no completion, and the NoC must end
them by its own means. A command or completion presented at the moment of the
reset is withdrawn without a transfer. To lose no request, firmware can clear
traffic enable first and wait until the NoC has every completion, because
outstanding reads still complete while the enable is clear. An APB reset
alone leaves traffic running, and clears the interrupt status and enables.
The effects of each reset alone are summarized in the interface, section 6.3.

4.2 Firmware bring-up
---------------------

The stack's retirements live in the block's tables, which a core reset
clears. Firmware therefore keeps a copy of the remap table and the free
masks, read through the table registers, and restores them after every
power-on or core reset in the following steps. Remap writes are accepted
only in discard mode, which ends when traffic enable is first set. A remap
write after that completes with PSLVERR and changes nothing, so every
restore must be done before step 5.

1. Wait until ``STATUS[0]`` (initialization done) reads 1. Accesses to
   core-domain registers complete with PSLVERR while the APB side sees the
   core domain in reset, and an access that starts three or more ``apb_clk``
   cycles after the reset ends is performed (interface, section 6.1). A
   refused access can be repeated.
2. Restore every saved remap entry by a remap write with its valid bit set
   (``TABLE_INDEX`` = {channel, slot}, the entry in ``TABLE_WDATA_LO`` and
   ``TABLE_WDATA_HI``, then ``TABLE_CMD`` = table 0 with the write bit). Each
   write stores the entry as given, marks its spare and its slot used and
   sets its error-map bit.
3. Mark the failed spares used in the free masks (table 3) by a
   read-modify-write of each word concerned: read the word, set the bits of
   the failed spares and write the word back. A free-mask write replaces the
   whole word, and the remap writes of step 2 have already set the bits of
   the spares in use, which the word written must keep.
4. Clear ``IRQ_STATUS[1]``, which the restored remaps set, and set
   ``IRQ_ENABLE``.
5. Set traffic enable (``CTRL[0]``). The first setting ends discard mode.

While the block runs, ``ras_irq`` reports remaps and refusals. Firmware reads
the new event-log words up to ``EVENT_LOG_PTR`` and the changed remap
entries, and updates its copy. Table reads and free-mask writes are accepted
at any time, but remap writes are not, so a retirement cannot be added over
APB while traffic runs. The 16-bit sequence number of each event-log word
shows whether words were overwritten, because the log holds the last 256
events.

4.3 Retirement outcomes
-----------------------

A read that returns an uncorrectable error completes with poison, and its row
is retired to a spare of the same bank. No data is copied to the spare. A
write presented to the scheduler before its row was rewritten is held
unchanged by the valid/ready rule and reaches the original row, so its data
is not in the spare either. From the first poisoned completion on, the
contents of the row are lost until the row is written again. Reads of the row
before that, reissued ones included, return the spare's contents and are
marked poisoned only when the spare's own read is uncorrectable.

A refusal means that the channel has used its 16 slots or the bank its 32
spares. The row keeps failing in place, and the interrupt lets firmware take
it out of use by other means.

5 Power
=======

The block's supply pins are its top straps, which run over the whole block:
M8 straps 1.6 um wide, horizontal across the full width on a 10.8 um pitch
for each rail (13 for ``VDD``, 14 for ``VSS``), and M9 straps 1.6 um wide,
vertical over the full height on a 50 um pitch for each rail (18 for
``VDD``, 19 for ``VSS``). The abstract gives both layers as pins. The chip
must land its bumps on the M9 straps, one rail to a bump on a 50 um pitch,
each bump with a footprint of 16 um on the straps under it, which is the feed
that the specification's IR plan assumes (section 10). The static drop limit
of 3% per rail covers the block from its straps to its cells, 2.5% in the top
and 0.5% in each partition.

The top's IR analysis is fed in that way: each bump is given as feed points
every 2 um over its 16 um footprint on the M9 strap under it, 486 points for
``VDD`` and 513 for ``VSS``, written from the routed DEF by
``scripts/bump_sources.py`` into the top's sign-off configuration (``make
bump-sources``, checked by ``make bump-sources-check``). In release run V1
the sign-off command counted each partition at the top with the power of its
own run, 692.4 mW in all, and read 6.12% on ``VDD`` and 5.54% on ``VSS``
against the top's 2.5%. It gives each partition's whole current to one node
on the centre line of the partition's supply pins, so that figure carries the
current along the partitions' own 0.12 um M5 pins to a line where it does not
flow. ``make ir-spread`` gives each partition's power in equal shares to the
11,600 crossings of the top's M6 straps with its pins, and reads 2.28% on
``VDD`` and 1.65% on ``VSS``; on the same loads it reads above the command
(run record ``top_ir``). The worst point is at the west edge of
``u_group0``, west of the first ``VDD`` bump column. In the same run the
channel group read 0.44% and 0.41% and the stack 0.17% and 0.28% against the
partition's 0.5%. The drops of the two levels add, to about 2.7% on the
worst path. These figures hold for the bumps as the feed points give them;
another bump plan was not analysed. The earlier figure of 0.57% and 0.62% (whole run S10) counted the top's own cells
alone and is withdrawn.

The current that the chip must supply follows from the power figures of the
whole sign-off runs of release run V1, at TT (0.70 V) with the activity of
the testbench's workload, as given in the following table. The memories'
share is that of the earlier records (layouts R10 and R11), whose memories
and per-macro figures are the same.

========================================= ======= ========== ============= ============
Level                                     Run     Power (mW) Memories (mW) Current (mA)
========================================= ======= ========== ============= ============
``ras_channel_group``, each               V1      159.8      134.3         228
``ras_stack``                             V1      49.8       46.9          71
``ras_top``, its own cells                V1      3.5        0             5
whole block, four groups, stack and top   V1      692.4      584.1         989
========================================= ======= ========== ============= ============

About 0.99 A therefore flows into ``VDD`` and out of ``VSS``. The memories
take most of it, and their power comes from the kit's typical-only memory
views with the specification's per-macro figures added, so every power and
current figure is an estimate.

6 Scan
======

The block has 40 scan chains, each in one clock domain and one level
(specification, section 13). Chain i enters at ``scan_in[i]`` and leaves at
``scan_out[i]``, at the west end. In the shift mode ``scan_en`` and
``test_mode`` are 1 and both clocks run at 10 ns, and in functional use both
are 0. The stitched lengths of the routed levels are given in the following
table.

======== ============ ======= ======================
Chains   Level        Clock   Flip-flops per chain
======== ============ ======= ======================
0 to 7   ``u_group0`` core    2,066 or 2,067
8 to 15  ``u_group1`` core    2,066 or 2,067
16 to 19 ``u_stack``  core    425 or 426
20 to 27 ``u_group2`` core    2,066 or 2,067
28 to 35 ``u_group3`` core    2,066 or 2,067
36 to 38 top          core    366 or 367
39       top          APB     99
======== ============ ======= ======================

A full load takes 2,067 shift cycles, 20.7 us at 100 MHz. The reset
synchronizers' flip-flops are not scanned. The shift simulation of every
chain of the routed netlists (``make scan-sim``) passed in release run V1:
the group's 8 chains, the stack's 4 and the top's 40 through both levels.

7 Partition budgets
===================

Each partition was placed, routed and repaired against port delays counted
from its own mean clock arrival, which the common insertion places at the
block's. The budgets are derived and tabled in the specification, section
12.2. The hand-off gives them once more as evaluated on the routed
partitions: the timer reads each partition's constraints in the func mode on
its routed layout with its parasitics, writes them back, and a script tables
the delay of every port from that file, with the reference register that
stands for the mean arrival. Every value of both files was compared with the
specification's table and matches it. A partition's budget file
lists, for each port bus, its bits, direction, clock, maximum and minimum
delay, and any case-analysis value or cut check.

8 Timing model check
====================

The block's timing model is written from the routed top with the partitions
as their own timing models. ``make model-check`` times sample port paths of
every interface twice, once in that way and once flat through both levels
with every level's parasitics, at SS and at FF in the func mode, and splits
each difference into the move of the port reference register, the change of
common clock credit and the rest. Its results in release run V1 (layouts
R12, R16 and R17; run record ``release``) are given in the following table,
as model slack less flat slack in ps, so that a positive difference is
optimistic.

======================================= ======== ======== ======== ========
Sample path                             SS setup SS hold  FF setup FF hold
======================================= ======== ======== ======== ========
``noc_req_data[0]`` into ``u_group0``   -7.59    +12.38   -0.62    +3.59
``noc_req_valid[0]`` into ``u_group0``  -7.59    +12.37   -0.62    +3.60
``noc_cpl_ready[7]`` into ``u_group0``  -7.59    +12.37   -0.61    +3.59
``u_group0`` to ``noc_cpl_data[0]``     -8.70    -28.23   +3.47    -0.72
``u_group0`` to ``noc_req_ready[0]``    -8.63    -28.42   +3.42    -0.78
``sch_sts_data[0]`` into ``u_group0``   -7.60    +12.37   -0.62    +3.59
``sch_cmd_ready[0]`` into ``u_group0``  -7.59    +12.38   -0.62    +3.60
``u_group0`` to ``sch_cmd_data[0]``     -8.65    -28.32   +3.34    -0.77
``u_group0`` to ``u_stack``, event      -0.32    -0.09    -0.24    -0.06
``u_stack`` to ``u_group3``, broadcast  -1.11    -0.26    -0.83    -0.06
``u_stack`` register write data         +0.02    -0.03    +0.02    -0.02
``apb_pwdata[0]``, ``apb_prdata[0]``    0.00     0.00     0.00     0.00
======================================= ======== ======== ======== ========

On the NoC and scheduler ports almost all of each difference is the port
reference: with the partitions as models the port delays count from a top
register near the mean arrival, and flat timing counts them from a partition
register, whose arrival lies 7.6 ps (late) and 12.4 ps (early) from it at SS
and 0.6 and 3.6 ps at FF. At SS the output paths also lose 20.7 ps of common
clock credit in the models, which makes them pessimistic. What remains is
within 0.5 ps on every sample but the broadcast from the stack, whose model
is 1.1 ps pessimistic at SS and 0.8 ps at FF. No sample changes sign between
the two runs. Hold at the block's inputs is where the models are optimistic,
by 12.4 ps at SS and 3.6 ps at FF, so the chip should time input hold of the
NoC and scheduler ports with that margin, or flat; the flat run's worst hold
is +24.1 ps at SS and +7.6 ps at FF. The ``noc_cpl_ready`` path ends at a completion-order
memory, so its figures are estimates. The check compares the partitions'
models within the top, from which the block's model is written, and the
block's model itself was not compared arc by arc with flat timing.

9 Hand-off views
================

9.1 Views
---------

``make handoff`` builds every view from the routed levels and gathers them in
``build/release``. None of them is committed, and the release folder's
``files.txt`` lists every file with its size and SHA-256. Release run V1
wrote them from a clean checkout of 7f33000 (release 1.0); the file list
of that run, with sizes and hashes, is in the run record ``release``. The
block is not signed off: the partitions give SIGNOFF PASS, and the top fails
the sign-off command's IR item, which stands open as a fault of the
command's model (section 5).

- GDS. The merged block: the top's routed layout with both partitions'
  layouts inserted and the kit's cell layouts, streamed with the platform's
  KLayout layer map (``scripts/merge_gds.py``). The kit has no layout of the
  memories, so the 72 memories are outlines only and their layout must come
  from the chip's own memory views. The merge fails on a cell without layout
  or a net without routing, and DRC and LVS of the GDS are judged by the
  top's whole sign-off run.
- LEF. The block's abstract, written by ``flow/block_lef.tcl`` from the
  routed top: the outline, every signal pin as placed, obstructions over the
  whole die on M1 to M7, and the ``VDD`` and ``VSS`` pins on every M8 and M9
  strap. ``scripts/check_abstract.py`` holds it to the routed DEF and the pin
  plan of section 2 at every hand-off, and refuses a bad abstract. The
  layout tool read it back once as a block of 7,086 pins.
- Liberty. The block's timing model at SS, TT and FF, one corner a session
  (``flow/block_model.tcl``), from the func mode's constraints without the
  port driver, with the partitions as their own models and the routed top's
  parasitics. The timing that it is written from is compared with flat
  timing in section 8, and its own arcs were not compared. Arcs through the
  memories rest on their typical-only views, derated by 10%, and are
  estimates.
- Netlist. The routed netlists of both partitions and the top in one file,
  with one module a level, which the hand-off counts. It was linked and timed
  once with the hand-off's parasitics and constraints (see SDC below).
- SPEF. The extracted parasitics of each level from its repair stage. ASAP7
  has one set of extraction rules, so each file serves SS, TT and FF, the
  corners that sign-off reads. Flat timing reads the top's file at the top
  and a partition's file once for each of its instances, six parts in all.
- SDC. The block's constraints in the func and the shift mode, each as the
  timer evaluated ``constraints/ras_top.sdc`` on the routed top with its
  parasitics at SS, TT and FF (``flow/constraints_view.tcl``). Port delays
  count from the top register nearest the mean arrival at every corner, as
  the top's sign-off counts them. Read back on the flat netlist at SS on the
  layouts of R12 and R15 (not repeated on R17), they gave the flat run's hold
  slack and a setup slack 1.6 ps lower in the func
  mode (2.69 against 4.29 ps) and 0.1 ps lower in the shift mode, from that
  choice of reference register. Time is in ps.
- Partition budgets. One file for each partition, from its func-mode
  constraints evaluated on its routed layout (``scripts/port_budgets.py``),
  which fails on a port without a budget or a line that it cannot read
  (section 7).
- H-tree. The tree's script, ``flow/htree.tcl``, which runs within the
  project's flow, and one tap report each at SS and FF from the flat run of
  the hand-off on the routed levels, with the tap spread and the insertion
  against their limits (``scripts/tap_report.py``, section 3.1).

The exceptions of the block's constraints are given in the following table,
with their reasons.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Exception
     - Paths
     - Reason
   * - ``set_max_delay`` of 0.833 ns with ``-ignore_clock_latency``, and
       ``set_false_path -hold``
     - between ``apb_clk`` and ``core_clk``, both ways
     - each is sampled behind a two-flop synchronizer, or held by the
       bridge's handshake until it is taken
   * - ``set_max_delay`` of 0.833 ns with ``-ignore_clock_latency``, and
       ``set_false_path -hold``
     - from ``core_rst_n`` and ``apb_rst_n``
     - asserted asynchronously at their synchronizers
   * - ``set_false_path -setup``, func mode only
     - from ``scan_in``, to ``scan_out``
     - ``scan_en`` at 0 holds every scan multiplexer on its functional
       input, as equivalence with ``scan_en`` at 0 proves
   * - ``set_case_analysis``
     - ``scan_en``, ``test_mode``
     - 0 in the func mode, 1 in the shift mode

9.2 File list
-------------

The files of ``build/release`` are listed in the following table.

=================================== =================================================================
File                                Content
=================================== =================================================================
``gds/ras_top.gds``                 merged block
``lef/ras_top.lef``                 abstract of the block
``lib/ras_top_SS.lib``              timing model at SS (0.63 V, 100 C)
``lib/ras_top_TT.lib``              timing model at TT (0.70 V)
``lib/ras_top_FF.lib``              timing model at FF (0.77 V)
``netlist/ras_top.v``               routed netlist, partitions first
``spef/ras_top.spef``               parasitics of the top
``spef/ras_channel_group.spef``     parasitics of a channel group, for each of ``u_group0`` to ``u_group3``
``spef/ras_stack.spef``             parasitics of ``u_stack``
``sdc/ras_top_func.sdc``            constraints of the func mode
``sdc/ras_top_shift.sdc``           constraints of the shift mode
``budgets/ras_channel_group.txt``   port budgets of the channel group
``budgets/ras_stack.txt``           port budgets of the stack partition
``clock/htree.tcl``                 H-tree script
``clock/taps_SS.txt``               tap arrivals, spread and insertion at SS
``clock/taps_FF.txt``               tap arrivals, spread and insertion at FF
``files.txt``                       size and SHA-256 of every other file
=================================== =================================================================

10 Release 1.1
==============

10.1 Registers
--------------

Release 1.1 adds an interrupt on the uncorrectable count of a channel, and
changes no pin. ``UE_LIMIT`` (0x150) holds a 16-bit limit, 0 for none, and
``UE_LIMIT_HIT`` (0x154) holds one RW1C bit per channel, set by the step by
which the channel's ``UE_COUNT`` reaches or passes the limit. Each cycle with
such a hit sets ``IRQ_STATUS[2]``, which ``IRQ_ENABLE[2]`` passes to
``ras_irq``. The bit is set one core cycle after the count's step. A count
that steps onto or past the limit at the edge at which a ``UE_LIMIT`` write
takes effect is not reported, so firmware writes the limit before it
sets traffic enable (step 5 of section 4.2) where it can, and otherwise
compares the counts with the new limit after the write. The rules are given
in the interface, section 7.1. Both new registers are 0 after a core reset,
so with no limit written the registers behave as in release 1.0.

A core reset clears ``UE_LIMIT`` and ``UE_LIMIT_HIT`` and leaves
``IRQ_STATUS``, so firmware writes the limit again after every core reset,
and ``IRQ_STATUS[2]`` can be found set with ``UE_LIMIT_HIT`` at 0. An event
raised up to about 60 ns before a core reset can be lost. An APB reset
clears ``IRQ_STATUS`` and ``IRQ_ENABLE``, and in release 1.1 an event raised
during it, a remap or refusal broadcast as well as a limit event, sets no bit,
also after the reset. In release 1.0 such a broadcast set its bit once the
reset ended. The windows against the pins are given in the interface,
sections 6.1 and 6.2.

10.2 Views
----------

The change was made as a functional ECO on the routed database of release
1.0's top. The partitions were not touched, and the top's new cells,
972 cells with the repair's buffers and 67 flip-flops (sign-off
command's frozen check on the ECO database of layout E8), are placed in the spine
channel beside the error counters. The ECO keeps every scan cell and chain of
release 1.0, so the chain lengths of section 6 stand, and the flip-flops that
it adds are not scanned. The views of release 1.1 are given in the following
table.

=================================== ==========================================================================
View                                Release 1.1
=================================== ==========================================================================
GDS                                 the ECO top's layout with the partitions' GDS of release 1.0 inserted
LEF                                 written from the ECO database, the same outline and pins as release 1.0
Liberty                             written from the ECO database at SS, TT and FF
netlist                             the ECO top's routed netlist with the partitions' netlists of release 1.0
SPEF                                the ECO top's file, and the partitions' files of release 1.0
SDC                                 evaluated on the ECO database in the func and the shift mode
partition budgets                   those of release 1.0
H-tree script                       that of release 1.0, and the ECO keeps the clock tree's wires
=================================== ==========================================================================

The ECO top meets setup and hold at SS, TT and FF with 8.9 ps and 7.7 ps to
spare (sign-off command's slack on layout E8). Its sign-off verdicts and the
tap reports of the H-tree on the ECO database are given in the run record
of the ECO and the README. The H-tree's wires are those of release 1.0.
