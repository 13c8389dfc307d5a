=============================================
Run record: first whole sign-off of each level
=============================================

1 Runs
======

Each whole ``signoff run`` was made on a separate checkout of the commit
named, with copies of that commit's build results, so that later work in
the project's folder could not change its inputs. That checkout has no
reference lock beside it, so the lock item reads N/A there; CI compares the
lock. The runs are listed in the following table.

====  ======================  ==================  ========================  ==============================================
Run   Commit                  Level               Layout                    Verdict
====  ======================  ==================  ========================  ==============================================
S1    b2c9869, working tree   ras_channel_group   R3                        FAIL, timing items not valid (see below)
S2    699b0bb                 ras_channel_group   R6                        FAIL: gatesim, drc, ir; mutants open
S3    60c84c6                 ras_stack           R10                       FAIL: drc, record
S4    SIGNOFF_S4_COMMIT       ras_top             R11                       SIGNOFF_S4
====  ======================  ==================  ========================  ==============================================

S1 read a constraints file that was being edited while it ran, so only the
classes of its failures were used (run record ``route_first_pass``,
section 3). A first try of S2 was stopped by the kernel for lack of memory,
beside other runs, and was made again alone.

2 Channel group, S2
===================

Every item of design, structure, equivalence, crossings, bench, coverage,
register tracing, parasitics, electrical, slack (36 of 36 at SS, TT and FF
in both modes), corners, LVS, placement, grid, routing and power passed.
The failures:

::

    FAIL  gatesim      fail synth/test=workload: fails from seed1, seed2: BENCH FAIL, after: ERROR 8330 ps
                       cycle 1: pc 2: command for tag da53 that is not outstanding
    FAIL  drc          fail rule/M4.S.2: 152 of 'Min. horizontal spacing between M4 : 40nm' at (19.34, 92.94)
                       fail rule/M4.W.5: 176 of 'Min. horizontal width of M4 : 44nm' at (90.42, 101.00)
    OPEN  mutants      fail all: 73.333 % (at least 85), 22 of 30 caught
    FAIL  ir           fail drop/VDD: 0.80243 % (at most 0.5), 5.62 mV at ...u_payload.u_macro
                       fail drop/VSS: 0.74829 % (at most 0.5), 5.24 mV at ...u_payload.u_macro

The gate-level runs start from random register values, and the netlist
presented commands before its reset had taken effect, which the bench took
as transfers. The interface (section 6.1) withdraws what is presented while
``core_rst_n`` is low without a transfer, so the bench no longer takes one
then; with that change the stack's gate-level runs pass 22 of 22
(``--only bench,gatesim``). The DRC markers all lie on the 24 x 24 nm M4
pin squares of the fakeregfile macros, whose x positions match the macros'
pin edges (19.288 + 0.024 um for the macros in R0, 90.44 um and 199.736 um
for the mirrored ones): the kit ships these macros as abstracts without a
layout, so the router's wires that end on the pins are judged without the
pin metal. The mutant score was raised to 90% by new bench runs after S2
(run record ``mutants``). The IR drop lies at the payload macros, which the
M5 straps (0.12 um on a 4.32 um pitch) feed through few vias to their M4
supply pins; it is open in ``signoff/pending``.

3 Stack, S3
===========

Twenty-five checks passed, among them slack (36 of 36), electrical, clocks,
IR drop, power, gate-level simulation (22 of 22), equivalence, crossings,
mutants and coverage:

::

    FAIL  drc          fail rule/M4.S.2: 82 of 'Min. horizontal spacing between M4 : 40nm' at (33.56, 87.90)
    ERROR record       error run: runs/signoff.csv has no row for ras_stack: run once with --record, and commit it
    SIGNOFF FAIL ras_stack (not signed off): 25 passed; failed: drc, record

The M4 markers lie on the pin edges of the fakeram macros (x = 17.24, 33.56,
50.23 and 58.80 um), as in the channel group. The stack's main figures were
then recorded with ``--record`` on the same layout
(``--only bench,size,placement,routing,power,slack``) and committed in
``runs/signoff.csv``; the top's and the group's were recorded the same way.

4 Top, S4
=========

SIGNOFF_S4_TEXT
