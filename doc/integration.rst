===============================
Srirangam-RAS integration notes
===============================

1 Block in the chip
===================

One Srirangam-RAS instance serves each of the accelerator's eight HBM3E
stacks. It is planned as a strip of about 887 x 145 um, placed between the
stack's controller and PHY on its south side and the NoC on its north side
(specification, section 9). The placed runs give the final outline. The NoC connects to the north pins, which lie in
pseudo-channel order above each channel group, and the 32 pseudo-channel
schedulers connect to the south pins. The ports, registers and transfer rules
are specified in the interface.

Each scheduler must keep taking commands while ``sch_sts_ready`` holds its
statuses back. The block frees a hold row after a retirement by issuing the
row's reissues (specification, section 6.5), so a scheduler that takes no
command until its statuses are taken can stop the channel.

2 Clocks
========

``core_clk`` runs at 1.2 GHz, half the command clock of the stack, and
clocks the NoC and scheduler ports. Their budgets are 375 ps and 300 ps of
external delay, counted from the mean clock arrival inside the block, which is
planned at 500 ps after the clock pin and limited to 650 ps (specification,
sections 11 and 12). ``apb_clk`` runs at 100 MHz, asynchronous to
``core_clk``. The bridge's core half copies an access within three
``core_clk`` cycles of its request, before the APB half can change it, so
``apb_clk`` must stay at or below a quarter of ``core_clk``. In the shift mode
both clocks run at 10 ns.

3 Resets
========

``core_rst_n`` and ``apb_rst_n`` are asynchronous and active low, and each is
synchronized inside the block. The block's core-domain ready and valid
outputs are low from the second ``core_clk`` edge after ``core_rst_n`` falls,
and ``sch_sts_ready`` returns at the sixth edge after it rises (specification,
section 8.1). The clocks must run while a reset is low, so
that the synchronous reset reaches every register. The schedulers of the stack
must share ``core_rst_n`` with the block, so that no status of a command issued
before a core reset reaches the block after it.

Requests in flight at a core reset get no completion, and the NoC must end them
by its own means. A command or completion presented at the moment of the reset
is withdrawn without a transfer. To lose no request, firmware can clear traffic
enable first and wait until the NoC has every completion, because outstanding
reads still complete while the enable is clear. An APB reset alone leaves
traffic running, and clears the interrupt status and enables. The effects of
each reset alone are summarized in the interface, section 6.3.

4 Firmware bring-up
===================

The stack's retirements live in the block's tables, which a core reset clears.
Firmware therefore keeps a copy of the remap table and the free masks, read
through the table registers, and restores them after every power-on or core
reset in the following steps. Remap writes are accepted only in discard mode,
which ends when traffic enable is first set. A remap write after that
completes with PSLVERR and changes nothing, so every restore must be done
before step 5.

1. Wait until ``STATUS[0]`` (initialization done) reads 1. Accesses to
   core-domain registers complete with PSLVERR while the APB side sees the
   core domain in reset, up to about three ``apb_clk`` cycles after the reset
   ends (interface, section 6.1), and can be repeated.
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
the new event-log words up to ``EVENT_LOG_PTR`` and the changed remap entries,
and updates its copy. Table reads and free-mask writes are accepted at any
time, but remap writes are not, so a retirement cannot be added over APB while
traffic runs. The 16-bit sequence number of each event-log word shows
whether words were overwritten, because the log holds the last 256 events.

5 Retirement outcomes
=====================

A read that returns an uncorrectable error completes with poison, and its row
is retired to a spare of the same bank. No data is copied to the spare. A write
presented to the scheduler before its row was rewritten is held unchanged by
the valid/ready rule and reaches the original row, so its data is not in the
spare either. From the first poisoned completion on, the contents of the row
are lost until the row is written again. Reads of the row before that,
reissued ones included, return the spare's contents and are marked poisoned
only when the spare's own read is uncorrectable.

A refusal means that the channel has used its 16 slots or the bank its 32
spares. The row keeps failing in place, and the interrupt lets firmware take it
out of use by other means.

6 Clock, reset and scan pins
============================

The clock, reset and test pins are listed in the following table.

===================================== =========================================== ====================================================
Pin                                   Place                                       Use
===================================== =========================================== ====================================================
``core_clk``, ``apb_clk``             center of the north edge                    clocks, the H-tree root below ``core_clk``
``apb_*``, ``ras_irq``                center of the north edge                    register port and interrupt
``core_rst_n``, ``apb_rst_n``         center of the north edge, beside the clocks asynchronous resets
``scan_in[39:0]``, ``scan_out[39:0]`` west end                                    40 chains (specification, section 13)
``scan_en``, ``test_mode``            west end                                    1 and 1 in the shift mode, 0 and 0 in functional use
===================================== =========================================== ====================================================

In the shift mode the macros are disabled and the reset pins act on the
registers directly, with the synchronizers bypassed.

7 Power pins
============

The block's power pins are its M9 straps, over the whole block. The IR
analysis feeds them as the chip's bumps will, one rail to a bump on a 50 um
pitch, and each bump as its 16 um footprint on the straps under it. The chip
must land its bumps on the straps in that way. The static drop limit of 3% per
rail covers the block from its M9 straps to its cells, 2.5% in the top and
0.5% in each partition (specification, section 10).

8 Hand-off views
================

The hand-off views are built by the flow from the routed levels.
``make handoff`` writes them into ``build/release``, and none of them is
committed. Each timing model is written in a session of its own corner, from
constraints without the port driver, so that a fast model holds no slow
delays and no arc carries the driver's delay. They are listed in the
following table.

================== ===================================================================
View               Content
================== ===================================================================
GDS                layout of each level; that of ``ras_top`` holds the partitions
LEF                abstract of ``ras_top`` and of each partition
Liberty            timing model of ``ras_top`` and of each partition, at SS, TT and FF
netlist            Verilog netlist of each routed level
SPEF               extracted parasitics of each routed level
SDC                constraints of each level, both modes in one file (``SIGNOFF_MODE``)
partition budgets  port delays of each partition (specification, section 12.2)
H-tree script      ``flow/htree.tcl``, which builds the ``core_clk`` tree of the top
tap-arrival report arrival of ``core_clk`` at each partition tap at SS and FF, from
                   flat timing with the extracted parasitics of every level
================== ===================================================================
