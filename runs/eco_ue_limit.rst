=======================================================
ECO of release 1.1: uncorrectable-count limit interrupt
=======================================================

1 Change
========

Release 1.1 adds ``UE_LIMIT`` (0x150), ``UE_LIMIT_HIT`` (0x154) and bit [2]
of ``IRQ_STATUS`` and ``IRQ_ENABLE`` (interface, sections 6, 7 and 9). The
change was made as a functional ECO on the routed database of release 1.0's
top (``build/flow/ras_top/9_eco.odb`` of commit 7f33000's flow, rebuilt
equal by run S14). The partitions, their GDS, abstracts and timing views
are those of release 1.0. The released RTL, bench, constraints and flow are
unchanged; the change is kept in ``eco/`` of commit 45a6457, whose tree
``make release-1.1`` extracts and rebuilds. Release 2.0 holds the change in
its RTL and carries no ``eco/``. The stage's files are given in the
following table.

=========================  ====================================================================
File                       Contents
=========================  ====================================================================
``eco/rtl.patch``          the RTL change, applied to a copy of ``rtl/`` under ``build/eco/src``
``eco/tb.patch``           the bench change, applied to a copy of ``tb/``
``eco/eco_netlist.py``     target netlist of the update: the patched RTL's netlist with the
                           released layout's scan cells, shift enables and scan paths
``eco/eco_route.tcl``      netlist update, placement beside the counters, route, fill,
                           extraction
``eco/eco_repair.tcl``     setup and hold repair on the extracted wires, released cells untouched
``eco/eco.mk``             the make rules (``make eco-route``, ``eco-repair``, ``eco-gds``,
                           ``eco-equiv``, ``eco-scripts``, ``eco-ir-spread``)
=========================  ====================================================================

The RTL change adds the unit ``ras_ue_limit``, a third event handshake for
the limit event, bit [2] of the APB interrupt registers and the two
addresses in the bridge's decode. The event handshakes (remap, refusal and
limit) also change for the interface's APB-reset rule (design review,
findings L4 and L5).

2 Method
========

``make eco-route`` synthesizes the patched RTL (the top, with the
partitions as black boxes) and writes the target netlist of the update with
``eco/eco_netlist.py``: the synthesized netlist with the released layout's
scan cells, shift enables and scan paths, each taken back through the
layout's buffers to its driving pin (1,199 scan cells, 41 clock gates on the
shift enable, 4 scan outputs). The synthesis aims 200 ps further than the
top's constraints, bounds the paths into the limit unit's hit registers to
about 350 ps from clock to data pin (``eco/synth_paths.sdc``), and gives the
limit register no clock gate. The stage then opens the released routed
database, and the router's netlist update brings it to the target: cells and
wires that still serve stay, and nets that it proves equal are kept (ECO-0020
to ECO-0023 in ``build/eco/flow/logs/eco_route.log``). New loads that the
update puts on an input port's net ahead of the port's input buffer are moved
behind the buffer. Each new cell is moved to the mean place of the cells it
shares small nets with (eight pins or fewer), a few rounds over, and kept to
the top's rows; the released cells are LOCKED while the legalizer places
the new ones. Each new clock sink goes to a leaf buffer of the released tree
within 30 um: the limit register to the earliest of these that is not before
400 ps at SS, the hit registers to the latest, the others to the nearest.
Fill is taken out and put back after the route. ``make eco-repair`` repairs
slew and load with a 10% margin, then setup (two calls) and hold on the
extracted wires at SS, TT and FF, with the released cells dont-touch and
LOCKED throughout, routes again and extracts. ``make eco-gds`` merges the
GDS with the partitions' GDS of release 1.0.

3 Layouts tried
===============

The stage first routed only the nets whose pins changed, as a block owner's
ECO does. The spine over the counters holds the traffic of every group to
the stack, and its global route had needed 126,172 tracks of first overflow
to close in release 1.0; it had no room for the new wires beside the
released ones. The layouts below were made on S14's rebuild of the released
top (d6c4981's flow), in this order. "Nets" is the count routed again, and
overflow is the global route's after its incremental pass.

====  ===================================================  =====  ======  ======  ========  ============================
Run   Compare and placement                                Cells  Nets    Route   Overflow  Detailed route or timing
====  ===================================================  =====  ======  ======  ========  ============================
T1    count = limit-1 / limit-2, cells on the spine line   1,049  1,798   change  14,031    32,945 markers, stopped
T2    T1 with the router's own incremental command         1,049  1,798   change  14,134    33,031 markers
T3    T1, each cell at the mean place of its neighbours    1,049  1,798   change  22,059    50,618 markers
T4    next count >= limit, two compares a channel          1,050  1,429   change  14,064    36,233 markers
T5    T4 with one site of room beside each new cell        1,050  1,429   change  16,591    38,716 markers
T6    next count >= limit, one compare a channel           667    1,061   change  7,700     17,686 markers, 9 rounds
T7    T6, new cells kept off the spine over the stack      667    1,061   change  8,733     25,591 markers
T8    T6, signal nets of the region routed again           667    6,370   region  5,735     49,471 markers
T9    T6, every signal net, incremental global route       667    25,227  all     3,554     37,261 markers
E1    T6, every signal net, full global route, no fill     667    25,227  all     78        0 markers; repair -453 ps
E2    count = registered limit-1 / limit-2 (review L14)    1,168  25,663  all     993       43,874 markers
E3    E2, new cells beside the spine's ends                1,168  --      all     2,289     22,235 markers
E4    count >= limit, flag, read with the hits             784    24,872  all     --        stopped for time
E5    count >= limit, flag, synthesis aim 225 ps           608    25,112  all     --        0 markers; repair -284.6 ps
E6    E5, compares bounded in synthesis, placed by small   688    25,232  all     --        0 markers; repair -168.9 ps
      nets, hit registers on late leaves, port loads
      behind the input buffers, released cells LOCKED
E7    E6, limit register without a clock gate, on the      696    25,220  all     --        0 markers; repair +3.6 ps,
      earliest leaf near by; two setup repair calls                                         hold +1.3 ps
E8    E7, limit register on no leaf before 400 ps          696    25,220  all     --        0 markers; repair +7.3 ps,
                                                                                            hold +7.7 ps
====  ===================================================  =====  ======  ======  ========  ============================

A check of the method on the released top alone, with the wires of 1,400
signal nets of the spine taken off and routed again, left an overflow of 60,
so the incremental route itself works; it is the new wiring that does not
fit. With the new cells placed 100 um east of the counters the overflow rose
to 75,697. The compare of the next count (T4 to E1) routes, but its path
runs from the counters' adders through the compare and misses setup by
453 ps after repair. Two equality compares a channel on a registered limit
less one and less two (review finding L14) time from flops but did not
route in any placement. E5 compares each count as it stands with the limit
and holds the compare of the cycle before in a flop per channel; it routes,
with the cost that ``UE_LIMIT_HIT`` is set one core cycle after the count's
step and that a step at the edge of a ``UE_LIMIT`` write is not reported
(interface, section 7.1; review, finding L16).

E5's worst path ran from the limit register through a nine-stage ripple
compare of 695 ps, which synthesis had chosen since the clock was met
without the layout's wires; the limit register sat behind a clock gate and
launched 93 ps after the hit registers' leaf. E6 bounds the compares in
synthesis (the path to the limit event then takes 362 ps by synthesis'
estimate against 566 ps, 367 ps in E7 and E8), and places each new cell by its small nets, so
that the compares sit by their counters rather than by the limit register,
whose bits reach every channel. The repair then left the limit event's end
178 ps short, which it had set apart from the other ends; a second call
closed it on the global routes. E7 also takes the limit register off its
clock gate and puts it on the earliest leaf near by; it met setup and hold,
but the leaf (372 ps at SS) clocks only clock gates, and the register there
took the core-domain skew to 122.6 ps at SS (limit 120). E8 keeps the limit
register off leaves before 400 ps, and is the layout of release 1.1; its
router left one marker on a kept clock trunk after two calls and none after
a third.

4 Result
========

The figures of E8 are given in the following table, from
``build/eco/flow/eco_route.rpt``, ``eco.rpt`` and the sign-off command's
``--only frozen,goals,slack,electrical,clocks,routing`` on E8 (commit
f9125a3's flow).

=========================================  ==========================================================
Figure                                     E8
=========================================  ==========================================================
netlist update                             158 of 12,638 register, block and port inputs changed;
                                           696 cells come, 50 go; 19 new loads of 9 APB inputs
                                           moved behind their input buffers
new cells, area                            696 cells, 89.2 um2 before repair; 155 of them in the
                                           channels between partitions, the rest in the spine over
                                           x 336.6 to 601.6 um (4.8% of that part of the spine, 1.4% of
                                           the whole spine channel)
new clock sinks                            63 on released leaves: 16 limit bits on leaves of 402 and
                                           407 ps, 33 hit and flag registers on the latest leaf near by
repair                                     190 buffers for slew and load, 85 for setup, 1 for hold, 39
                                           new cells resized; setup -746.3 -> +7.3 ps, hold -11.3 ->
                                           +7.7 ps (SS, TT, FF)
router markers, unrouted nets              0, 0 (three detailed-route calls after the repair)
sign-off slack (command)                   setup +8.9 ps, hold +7.7 ps (FF); pass
sign-off electrical, clocks, routing       pass (E5: 5 APB inputs without their buffer, 2 slews over)
sign-off frozen check                      ports, pins, pin order, outline, placement (50 removed
                                           cells excepted), clock tree (the new sinks excepted): pass
cells added, moved, removed, resized       972, 0, 50, 0 (goals: at most 800, 0)
nets routed again                          15,882 by the command (goal: at most 1,100)
=========================================  ==========================================================

Of the ECO's own goals, cells moved is met, and cells added and nets routed
again are missed (``signoff/pending``). Each of E5, E7 and E8 added over 800
cells: the change itself is some 700 cells, and its nets that span the spine
take about 200 buffers for slew. No layout closed with fewer nets routed
again (section 3). The goals were written before the first whole layout run
(E1) and after the trials T1 to T9; none was widened.

5 Runs on layout E5
===================

Release run V2 is ``make -j3 signoff SIGNOFF_FLAGS=--release`` and then
``make handoff`` on a clean clone of f31b420 in a new build folder, started
at 20:27. The clone stood apart from the reference lock, so the partitions'
``lock`` item was not applicable there. It rebuilt the ECO database equal to
E5 (``final.def`` SHA-256 37d3b74f... in both). S15 is the ECO top's whole
run with the release bars on E5 in the working build, started at 20:45
beside V2, so that its verdict came in time; its levels check read the
partitions' runs of S14.

The own scripts of V2 on the ECO top (``make eco-scripts``, ``make
eco-equiv``) gave the following figures.

=============================  ====================  ==================  ======
Figure                         ECO top (V2)          Limit               State
=============================  ====================  ==================  ======
flat timing SS func            -284.6 / +22.7 ps     setup, hold >= 0    missed
flat timing SS shift           +129.5 / +22.7 ps     setup, hold >= 0    met
flat timing FF func            +127.0 / +4.2 ps      setup, hold >= 0    met
flat timing FF shift           +461.9 / +4.2 ps      setup, hold >= 0    met
H-tree tap spread SS, FF       17.85, 17.34 ps       15 ps at most       missed
insertion SS, FF               499.2, 317.8 ps       650 ps at most      met
core-domain skew SS, FF        108.4, 70.7 ps        120 ps at most      met
block hold buffers             2.12%                 under 7%            met
block SLVT share               8.20%                 32% at most         met
scan shift, 40 chains          pass                  every chain         met
ECO netlist against patched    proved equal          proof               met
RTL
=============================  ====================  ==================  ======

The tap spread grew from 4.95 ps because every signal net was routed again
beside the kept H-tree, which changed the coupling of its branches; the
ECO repair has no tap balancing, since the clock tree is frozen.

S15's items, as far as they had run at the time of writing: lock,
placement, size, structure, grid, equiv, design, crossings (the new
synchronizer entries among them), rtl, macros, parasitics, corners, routing
and bench (16 of 16) passed; frozen (placement, 288 changes), electrical
(two slews 3% over, five APB inputs without a buffer ahead of the new
decode) and slack (setup -281.6 ps at SS and -17.3 ps at TT on the limit
unit's paths) failed, each listed in ``signoff/pending``. Power, coverage (3 of 3), gatesim (24 of 24), exceptions, constrained and sdc passed, and ir failed as on the released top (6.12% / 5.54%, the listed 'tool:' row). Mutants, DRC, LVS, clocks, levels, goals and record had not ended at 21:30, when this record was written.

V2's verdicts at the time of writing: ``ras_stack`` SIGNOFF PASS (28 passed,
lock not applicable). ``ras_channel_group`` and both tops' whole runs were
still running at 21:30, and ``make handoff`` had not started. Both runs were
cut when that work stopped, and their other verdicts were never read.

6 Runs on layout E8
===================

The runs below were made on E8 in the working build (commits f9125a3 to
813a526; the ECO stage's scripts and the patched RTL are those of
f9125a3), with version 1.6d of the sign-off command.

==========  =========================================================  ==================================================
Run         Command                                                    Result
==========  =========================================================  ==================================================
S16-m       ``signoff run ... --only bench,mutants`` on the bench of   bench 16 of 16; mutants over all modules 24 of 30
            cf14910, RTL of E8                                         (80%, bar 85%), control 16 of 20 (80%, bar 70%)
S16-ir      ``signoff run signoff/ras_top.toml --only ir``, released   6.12% VDD, 5.54% VSS, as in V1 and S13
            top
S16-e8      ``--only frozen,goals,slack,electrical,clocks,routing``    slack, electrical, frozen, clocks, routing pass;
                                                                       goals: cells added 972, nets routed again 15,882
S17         whole run of the ECO top with ``--record``                 26 items passed; failed crossings and record,
                                                                       open mutants, ir and goals (see below)
S17-x       ``--only crossings`` after the new crossing entry          pass, 11 of 11
==========  =========================================================  ==================================================

S17 passed lock, placement, size, grid, structure, parasitics, slack
(setup +8.9 ps, hold +7.7 ps), electrical, equiv, frozen, corners, macros,
rtl, design, routing, clocks, exceptions, constrained, sdc, bench (16 of
16), coverage (3 of 3), gatesim (24 of 24), LVS, power, DRC and levels.
Its crossings item found the APB reset pin reaching seven APB-domain and
synchronizer registers: the netlist update gave them a copy of the
released reset gate with the consensus term apb_rst_n AND ~stage2, which
the case analysis of ``test_mode`` does not block. The RTL's reset is
``test_mode ? ~rst_n : ~stage2``, and the ECO netlist is proved equal to
it, so the entry that now lists these registers states that the pin reaches
them only through the reset synchronizer in the func mode; S17-x passed
with it. S17 wrote the ECO top's figures into ``runs/signoff.csv``, so its
``record`` row left ``signoff/pending``.

The mutants of S16-m and S17 drew the same 50. Cases for the survivors were
then added to the ECO bench (``eco/tb.patch``) from the specification:

========  =====================  ================================================================
Mutant    Run                    Case
========  =====================  ================================================================
15        ``retire_a``           the uplink's turns among hold rows, checked for a round-robin
                                 order over two sets of bursts in every group
17        ``registers``          a table read in test mode leaves ``TABLE_RDATA`` as it was
19        ``ue_limit``           a hit whose event comes in the last APB cycles of an APB reset
                                 sets no ``IRQ_STATUS`` bit
22        ``ue_limit``           a limit of 421 in every channel: no hit at 420, all at 421
29, 97    ``retire_a``           writes beside held rows in every pseudo-channel, as the released
                                 ``survivors`` run does
94        ``ue_limit_saturate``  every channel counts to 0xFFFE and all sixteen counts are read
102       ``random`` seed 1      both counts of every channel are checked
========  =====================  ================================================================

Each case was run against its mutant's build and ended in BENCH FAIL, and
every touched run passes without a mutant. Mutant 12 (``psel`` stuck at 1
in the bridge's local read) is left with an argument: the mutant loads the
local read data into the response register while the bridge is idle and
``psel`` is low, and every access's setup edge loads the same register
again, so ``apb_prdata`` differs only outside an access and in the setup
cycle, where ``pready`` is low and the interface defines no read data. The
case for 17 checks a behaviour that the interface does not state (a table
access in test mode), and the case for 19 takes the count to step three to
eight core cycles after its status, which the bench's model gives and the
specification does not. The ECO's run list leaves out the released
``survivors`` run and random seed 2 (run time); only the writes beside held
rows were taken into ``retire_a``.

The project's own scripts on E8 (``make eco-scripts``, ``make eco-equiv``)
gave the following figures.

=============================  ====================  ==================  ======
Figure                         ECO top (E8)          Limit               State
=============================  ====================  ==================  ======
flat timing SS func            +7.3 / +21.8 ps       setup, hold >= 0    met
flat timing SS shift           +219.7 / +21.8 ps     setup, hold >= 0    met
flat timing FF func            +194.1 / +7.8 ps      setup, hold >= 0    met
flat timing FF shift           +469.4 / +7.8 ps      setup, hold >= 0    met
H-tree tap spread SS, FF       6.83, 4.93 ps         15 ps at most       met
insertion SS, FF               493.1, 311.3 ps       650 ps at most      met
core-domain skew SS, FF        112.1, 73.7 ps        120 ps at most      met
block hold buffers             2.12%                 under 7%            met
block SLVT share               8.07%                 32% at most         met
scan shift, 40 chains          pass                  every chain         met
ECO netlist against patched    proved equal          proof               met
RTL
=============================  ====================  ==================  ======

Against release 1.0 (section 5 of the release record: tap spread 4.95 /
4.81 ps, skew 78.3 / 48.9 ps, flat SS func +14.0 / +24.1 ps), the skew grew
by the new sinks on the clock gates' leaves and the tap spread by the
reroute beside the kept H-tree; both stay within their limits. The new
flip-flops are not scanned.

7 Release run V3
================

Release run V3 is ``make -j3 signoff SIGNOFF_FLAGS=--release`` and then
``make handoff`` on a clean clone of 45a6457 beside the reference lock, in a
new build folder, with version 1.6d of the sign-off command (00:31 to
01:52). A first start of it at 00:05 was stopped, since a CI run beside it
took the machine's memory and the group's whole run was killed; V3 was then
started again alone in an emptied build folder. It rebuilt the released top
and the ECO top equal to the working build (``final.def`` SHA-256
45846498... and f6ca7a21..., the latter layout E8). The verdicts are given
in the following table.

====================  ============================================================================
Configuration         Verdict (V3, ``--release``)
====================  ============================================================================
``ras_channel_group`` SIGNOFF PASS, 29 items passed
``ras_stack``         SIGNOFF PASS, 29 items passed
``ras_top`` (1.0)     FAIL on ir alone (6.12% VDD, 5.54% VSS, the listed 'tool:' row); 29 passed
``ras_top_ue_limit``  FAIL on ir (the same figures, its 'tool:' row) and goals (cells added 972,
                      nets routed again 15,882, both listed); 29 passed, frozen, slack, mutants,
                      DRC, LVS, crossings, levels and record (21 of 21) among them
====================  ============================================================================

The project's own scripts in V3 gave 20 of 20 figures met on each top:
the released top as in release 1.0 (flat SS func +14.0 / +24.1 ps, tap
spread 4.95 ps, skew 78.28 ps at SS), the ECO top as in section 6 (flat SS
func +7.3 / +21.8 ps, tap spread 6.83 ps, skew 112.09 ps at SS); scan shift
passed at every level and on the ECO top (40 chains), the reset check
passed, and the equivalence checker proved the ECO netlist equal to the
patched RTL. ``make ir-spread`` read 2.28% VDD and 1.65% VSS on both tops,
and its bad case 2.74% (refused). ``make handoff`` wrote the 1.1 views, 16 files
listed with their SHA-256 in ``build/release/files.txt`` (GDS
e17eadfb..., netlist 49269ddb...).

