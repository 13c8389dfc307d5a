====================================================
Run record: scan ports of the top in functional mode
====================================================

1 Cause
=======

In functional mode the top times its scan ports against the core clock with a
token 83.3 ps of port delay. The chains enter and leave at the west end of the
strip, up to 900 um from the scan cells of the partitions and the top, so
these paths missed the 833 ps clock by up to 293 ps in run E7 and were the
worst of the top. The lines below are from ``place_setup.rpt`` of E7.

::

    Startpoint: u_group3 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: scan_out[35] (output port clocked by core_clk)
                                   -292.70   slack (VIOLATED)
    Startpoint: scan_in[33] (input port clocked by core_clk)
    Endpoint: u_group3 (rising edge-triggered flip-flop clocked by core_clk)
                                   -185.73   slack (VIOLATED)

In functional mode ``scan_en`` is held at 0 by case analysis, so scan data
reaches no register and ``scan_out`` carries nothing of use.

2 Fix
=====

``constraints/ras_top.sdc`` cuts setup, in functional mode alone, from the
``scan_in[*]`` ports and to the ``scan_out[*]`` ports, with the reason in a
comment above each exception. Hold stays timed on these ports, and shift mode
is unchanged. The proof that no register depends on ``scan_in`` in functional
mode is the equivalence check of the top and of each partition, run on the
placed netlists with ``scan_en`` held at 0 (``make equiv-LEVEL``, exit 0 at
every level).

3 Results
=========

The top's placed figures before and after are given in the table below. The
runs after the change also carry the timing repair at placement and the scan
output buffers.

===========================================  ============  ============
Figure                                       E7            P7
===========================================  ============  ============
WNS (ps)                                     -292.7        +60.9
TNS (ps)                                     -4,197        0
worst scan path slack (ps)                   -292.7        not timed
worst path                                   scan_out[35]  noc_cpl_ready[5] to u_group0
===========================================  ============  ============

The worst top path of P7 is a NoC input into the groups' own input path, at
the groups' budget of 375 ps. The early sign-off of the top
(``signoff run signoff/ras_top.toml --early``) passed its sdc, constrained and
exceptions checks with these exceptions, as below, but only with its
partition views pointed at the placed views of the flow
(``build/flow/LEVEL``) through a ``views`` entry under ``[vars]`` and
``-D views=build/flow``.

::

    PASS  exceptions   3 of 3 items passed, 167 s
    PASS  constrained  19 of 19 items passed, 170 s
    PASS  sdc          23 of 23 items passed, 183 s
    figures: timed_endpoints=18999 exceptions=12 excepted_endpoints=628 max_delays_ns=0.833

4 Not checked
=============

With the configuration as committed, which names hand-off views under
``build/handoff`` that are not built yet, the early run stops reading the
layout (ODB-0421, no supply pins on the partitions) and fails. Shift-mode
timing of the chains was not looked at, and the top is timed against the
partitions' placed abstracts only.
