===================================================================
Run record: testbench cases for the replay and bridge-reset repairs
===================================================================

1 Defects
=========

The RTL of d275e1c had two defects that no run of the testbench showed. The
RTL of 58b072e repairs both.

* Replay after a spare failure (``ras_txn_queue``). A read marked by a
  remap and not yet reissued kept the hold-row bit of its broadcast when the
  spare failed. It was never reissued and never completed, a younger write
  to the row was never issued, and the hold row stayed in use, which
  throttled ``sch_sts_ready`` of the channel. An issued read that owed a
  status at the match also kept the bit of a hold row that then named the
  next spare, so a younger read's reissue could leave ahead of its own
  (interface, sections 4.2 and 5.2, design review cases R9 and S4).
* Register access at the start of a core reset (``ras_bridge_core``,
  ``ras_bridge_apb``). The core reset cleared the acknowledge's read data and
  error at the edge at which the bridge's reset state rose. When the APB half
  had already taken the acknowledge into its synchronizer, a read completed
  without PSLVERR and returned 0, and a refused ``TABLE_CMD`` remap write
  completed without PSLVERR (interface, sections 6.1 and 7). An APB reset
  likewise cleared the APB half's copy of the access while the core half
  could still take the request (interface, section 6.2).

2 Cases
=======

Two tests were added to the top-level testbench. Each joins a short run of
every level's run list, so every level keeps twelve runs.

==================  ===================================  ====================================================================
Test                Run                                  Cases
==================  ===================================  ====================================================================
``replay_spare``    ``+test=retire_b,replay_spare``      A1, A2 and A3 on pseudo-channels 5, 12 and 19, B on 26
``bridge_reset``    ``+test=reset_core,bridge_reset``    C1 to C4
==================  ===================================  ====================================================================

The cases are listed in the following table. Each case of ``replay_spare``
uses a bank whose spares are all free, so the first spare is row 0x7FE0 and
the second 0x7FE1.

======  ===========================================================================================================
Case    Stimulus and expectation
======  ===========================================================================================================
A1      Reads a, b0, b1 and b2 of one row. The poison of a moves the row to the first spare. The reissue of b0 is
        taken, and the command port is then held low, so the reissue of b1 waits at the pin and b2 in the queue.
        The first status of b1 returns, then the reissue of b0 fails the first spare. b2 must be reissued once, to
        the second spare with generation 1, followed by a write to the row accepted after the first poison, and
        both status readies of the channel must be high once the channel is quiet.
A2      A1 with the first status of b2 returned before the spare fails.
A3      Five reads. The reissues of b0 and b1 are taken, that of b2 waits at the pin and b3 in the queue. The
        first status of b1 returns, then the reissue of b0 fails. b1 goes to the second spare with generation 2,
        b2 keeps the first spare, and b3 must be reissued once, to the second spare.
B       Reads a, b, c, f and d. The poison of d moves the row, and a, b, c and f are reissued to the first spare.
        The first statuses of b and f return. A read of another row waits at the pin with the port held low. The
        reissue of f fails the first spare, then the first status of a returns and the reissue of c returns
        poison from the first spare, which the stack answers with a repeat to the second. When the port opens,
        the reissue of a must leave before that of b.
C1      ``TABLE_INDEX`` is written with 0x226 and read, with ``core_rst_n`` falling 0 to 45 core cycles (step 3)
        after the APB edge that takes the read's setup phase. A read without PSLVERR must return 0x00000226.
C2      A ``TABLE_CMD`` remap write (0x100) with traffic enabled, under the same sweep. It must complete with
        PSLVERR.
C3      A ``TABLE_INDEX`` write with ``apb_rst_n`` falling 0 to 23 core cycles after its setup phase begins.
        The index must read the old or the written value, and ``TABLE_WDATA_LO``, ``TABLE_WDATA_HI``, ``CTRL``,
        ``STATUS``, ``UE_LIMIT``, ``UE_LIMIT_HIT``, ``UE_COUNT[3]`` and the broadcast counters must keep their values.
C4      ``core_rst_n`` pulses of 30 ns rising at 12 phases of ``apb_clk`` (steps of 833 ps), each across a
        ``UE_LIMIT`` write of its own value whose setup phase starts at every third APB edge from the fifth before
        the rise (one ahead of the last before the fall) to the fourth after it (36 writes). ``UE_LIMIT`` is read three APB cycles after the rise and the
        write's completion. After PSLVERR it must read 0. Without PSLVERR it must read the written value, or 0
        when the setup phase began before the fall. A write that starts three APB cycles after the rise must
        complete without PSLVERR. The sweep fails unless some writes are refused and some performed.
======  ===========================================================================================================

A trial of C1 or C2 is in the window when the registers behind the top's
core reset register take their reset values (the third core edge after the
fall, specification, section 8.1) between the third and the first APB edge
before the completion. The APB half has then taken the acknowledge into its
synchronizer and not yet registered the response. Each sweep fails when no
trial lands in the window, and C3 fails unless some writes are performed
and some are not. The window is 2 APB cycles (24 core cycles) wide, so a step
of 3 cycles hits it for any phase of ``apb_clk`` against ``core_clk``.

The bench's model now raises an event for a poisoned status of a read that
owed a status at the match and so kept an earlier row of the slot (case B),
and it predicts a repeat for it. A command to the current spare is judged
against a pending event only when the event's row is that spare.

3 Results
=========

The old RTL is that of 58b072e with the three files of d275e1c, built
outside the repository. Each test ran alone in Verilator, built with the
bench check's options, and in the simulator, on the old and the repaired
RTL. The outcomes are listed in the following table.

======  ===============================================================  ===========
Case    Old RTL (both simulators)                                        Repaired
======  ===============================================================  ===========
A1      b2 never reissued nor completed, write never issued, ready 01    pass
A2      as A1                                                            pass
A3      b3 never reissued nor completed, write never issued, ready 01    pass
B       reissue of b to the second spare presented 3 cycles before a's   pass
C1      8 of 16 trials in the window, each 00000000 without PSLVERR      pass, 8 in the window
C2      8 of 16 trials in the window, each without PSLVERR               pass, 8 in the window
C3      pass, 13 of 24 writes performed                                  pass, 13 of 24
C4      not run                                                          pass
======  ===============================================================  ===========

Some lines of the old RTL's Verilator reports follow (``+errors_shown``
lifts the bench's limit of 40 printed errors).

::

    spare failure, waiting read: pc 5 seq 4 has 0 commands taken after 300 cycles, expected 1
    spare failure, waiting read: pc 5 seq 3 has no command 2
    spare failure, waiting read: sch_sts_ready of pcs 4 and 5 01 with the channel quiet, a hold row is still in use
    spare failure, owing and waiting reads: pc 19 seq 4 has no command 2
    reissue order after a repeat: pc 26 seq 1 command 3 presented in cycle 3514, before seq 0 command 3 (cycle 3517)
    pc 5 tag 3: no completion 6000 cycles after acceptance (op 0 row 1234, 1 commands, 1 statuses)
    bridge_reset: TABLE_INDEX read at core reset offset 12 completed without PSLVERR and returned 00000000, written 00000226
    bridge_reset: refused remap write at core reset offset 12 completed without PSLVERR

The old RTL also fails the bench's own check of a quiet channel (status
ready low with no retirement for 300 cycles) in every cycle until the next
core reset, 15,543 times in ``replay_spare``. In the table, ready 01 gives
``sch_sts_ready`` of the channel's two pseudo-channels, one of them low. On the repaired RTL the window of C1 and
C2 spans offsets 12 to 33 in both simulators, and A1 issues the commands
below.

::

    pc 5 seq 2 command op 0 row 7fe0 gen 1 presented 449 taken 489
    pc 5 seq 2 command op 0 row 7fe1 gen 2 presented 490 taken 490
    pc 5 seq 3 command op 0 row 7fe1 gen 1 presented 491 taken 491
    pc 5 seq 4 command op 1 row 7fe1 gen 0 presented 494 taken 494

A copy of the bench with the core-reset sweeps starting at offset 36 and
the APB-reset sweep cut to offsets 0 to 5 failed on the repaired RTL in the
simulator, with the three sweep checks below.

::

    bridge_reset: TABLE_INDEX write: the sweep did not cross the request, 0 writes performed and 6 not
    bridge_reset: TABLE_INDEX read: no trial of the sweep reset the core between the acknowledge and the response
    bridge_reset: refused remap write: no trial of the sweep reset the core between the acknowledge and the response

C4 follows interface section 6.1 for a pulse of at least three ``apb_clk``
cycles. A write whose setup phase began before the fall was pending when the
reset began, so it completes without PSLVERR only when the core half
acknowledged it before the reset took effect, and the reset then clears it. A
later write cannot reach the core half before its reset is in effect. Run
alone in the simulator, C4 refused 26 writes and performed 10, and no write
began before the fall and completed without error. It ran in Verilator only
within the bench check below, with the same outcomes. A copy of the bench
outside the repository with the pulse cut to one ``apb_clk`` cycle (setup
edges from the third before the rise) failed C4 in the simulator at three
trials, at the last edge before the rise and the first after it. The first
of them follows.

::

    bridge_reset: UE_LIMIT write at setup edge 0, rise at 2083 ps: completed with PSLVERR and UE_LIMIT reads a506, written a506

The sign-off command's bench check (``signoff run signoff/LEVEL.toml --only
lock,design,bench -j 4``) then ran at each level on the working tree, one
level at a time, on a machine shared with other runs. Its verdicts and the
lengths of the two changed runs are listed in the following table.

==================  =======  ========  ===============================  ================================
Level               Bench    All runs  ``+test=retire_b,replay_spare``  ``+test=reset_core,bridge_reset``
==================  =======  ========  ===============================  ================================
ras_channel_group   PASS     80 s      10,798 cycles, 10.3 s            19,259 cycles, 16.4 s
ras_stack           PASS     75 s      10,798 cycles, 9.0 s             19,259 cycles, 13.8 s
ras_top             PASS     171 s     10,798 cycles, 10.0 s            19,259 cycles, 17.5 s
==================  =======  ========  ===============================  ================================

With C4 the top's bench check (``--out build/bench_top_pulse``) passed again,
with all runs in 153 s and ``+test=reset_core,bridge_reset`` at 27,062 cycles
and 21.5 s. The partitions were not run again with C4.

Before the change the top's runs took 141 s in the same check, with
``+test=retire_b`` at 3.9 s and ``+test=reset_core`` at 3.6 s. Every level
states a shorter bench time (40 s for the partitions, 110 s for the top),
which the check only notes, so the stated times were left as they are.

4 Not shown and not run
=======================

C3 passes on the old RTL as well. The core half takes the request within
three core cycles of the APB edge that launches it, while an APB reset acts
on the APB half's copy of the access only at the next APB edge, 12 core
cycles later, so no trial reaches the old defect with ``apb_clk`` at
100 MHz. A faster ``apb_clk`` (a quarter of ``core_clk``) was not run,
because the bench's APB clock is fixed at 10 ns. The phase of ``apb_clk``
against ``core_clk`` was not swept apart from its drift of 4 ps per APB
cycle. The coverage, mutant and gate-level checks were not run with the new
tests.

Case B expects the repeat that the stack gives for an event on an earlier
spare of a slot. The decision table of the specification, section 6.2, has
no row for that event.
