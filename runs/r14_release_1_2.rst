Run r14: release 1.2
====================

Release 1.2 is commit ac39a32 ("Route the repaired netlist in full after
the route stage's repairs, and stop on any violation left"), with the
sign-off record that this run took committed on top (0d1c25e in the clone,
c710d54 on the main line, the same change): release 1.1's sources,
with ECO 1's range check merged into them, on a new layout at the same die,
pins and clocks (Geranium-PUCCH specification, Release 1.2 targets). It was
made on a fresh clone of ac39a32, with an empty ``HOME`` and an empty build
folder, with the project's lock beside the clone so that sign-off compared
it. The layout flow ran on 8 threads and sign-off on 6 jobs.

==============================================================  ============  ===========================
Command                                                         Time          Result
==============================================================  ============  ===========================
``make signoff-record`` (the whole sign-off, writing            2 h 26 min    SIGNOFF PASS, own checks
``runs/signoff.csv``, then the own checks)                                    PASS
``make handoff``                                                5 min 28 s    handoff checks PASS
``signoff run signoff/geranium_pucch.toml --release``           stopped       not made: see below
``make handoff-selftest``                                       1 min 15 s    every check fails on its
                                                                              spoiled view
==============================================================  ============  ===========================

The layout's figures moved against the record of run r8 (cell area, wire
length and the exceptions' endpoints), so the clean checkout's first
sign-off recorded them (``make signoff-record``, which is ``make signoff``
with the record written), and the file was committed in the clone as
0d1c25e, which changes ``runs/signoff.csv`` only. ``make handoff`` and
the release run were then started side by side on 0d1c25e in the same
clone and build folder. The release run was stopped after 3 minutes: begun
at 19:35, its hour and a half would have ended after the session's sixth
hour, so the release is not yet made. ``make handoff`` and the selftest
finished.

A first try on commit 712a087 ended in sign-off's LVS with 26 shorts: the
detailed router had left 41 violations (30 shorts on M6 at the east pin
edge of ``u_pllr0`` and ``u_pllr1``) after the route stage's repairs, and
the flow went on. It was stopped. ac39a32 routes all nets again after those
repairs and stops the flow on any violation left (seen failing on that
try's report, 41 left). The working checkout's LVS of the new layout passed
7 of 7 before the release run used it.

Sign-off
--------

``make signoff-record`` (``r14_release_1_2/make_signoff_summary.txt``,
``r14_release_1_2/own_checks.txt``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 118 s
    PASS  design       14 of 14 items passed, 119 s
    PASS  grid         7 of 7 items passed, 167 s
    PASS  bench        16 of 16 items passed, 181 s
    PASS  placement    4 of 4 items passed, 181 s
    PASS  structure    7 of 7 items passed, 192 s
    PASS  coverage     3 of 3 items passed, 477 s
    PASS  equiv        6 of 6 items passed, 617 s
    PASS  crossings    8 of 8 items passed, 742 s
    PASS  lvs          7 of 7 items passed, 1280 s
    PASS  macros       19 of 19 items passed, 2392 s
    PASS  electrical   13 of 13 items passed, 2841 s
    PASS  parasitics   3 of 3 items passed, 2862 s
    PASS  slack        36 of 36 items passed, 2878 s
    PASS  corners      11 of 11 items passed, 2881 s
    PASS  power        4 of 4 items passed, 3687 s
    PASS  ir           2 of 2 items passed, 4484 s
    PASS  rtl          7 of 7 items passed, 5200 s
    PASS  routing      6 of 6 items passed, 5488 s
    PASS  gatesim      24 of 24 items passed, 5991 s
    PASS  drc          3 of 3 items passed, 6629 s
    PASS  exceptions   3 of 3 items passed, 6840 s
    PASS  clocks       16 of 16 items passed, 6842 s
    PASS  constrained  19 of 19 items passed, 6843 s
    PASS  sdc          23 of 23 items passed, 6843 s
    PASS  mutants      2 of 2 items passed, 6865 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS geranium_pucch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: PASS

Before and after
----------------

Release 1.1's figures are those of run r12 (its record), release 1.2's those
of sign-off and the own checks of this run.

==========================================  ======================  ======================
Figure                                      Release 1.1 (r12)       Release 1.2 (r14)
==========================================  ======================  ======================
hold buffers on scan shift paths            8,275                   616
hold buffers at SRAM inputs                 3,440                   399
hold buffers on functional paths            1,020                   1,096
hold buffers behind scan inputs             10                      16
setup, fanout and slew repair               16,511                  9,236
clock tree cells                            -                       1,797
scan enable tree                            in the repair           265
placed instances (sign-off)                 171,524                 154,393
synthesized cells                           142,335                 142,117
standard-cell area                          25,976 um2              24,990 um2
wire length                                 1,451,280 um            1,504,828 um
setup, func SS / shift SS                   +42.4 / +279.4 ps       +34.7 / +184.4 ps
setup, func TT / shift TT                   -                       +238.6 / +520.5 ps
setup, func FF / shift FF                   +360.1 / +710.6 ps      +345.4 / +703.2 ps
hold, func SS / shift SS                    +27.1 / +27.1 ps        +22.6 / +22.6 ps
hold, func TT / shift TT                    -                       +14.0 / +14.0 ps
hold, func FF / shift FF                    +9.7 / +9.7 ps          +7.6 / +7.6 ps
path-metric loop (own check)                +48.6 ps                +60.8 ps
static IR drop (estimate)                   1.08% (7.53 mV)         1.45% (10.1 mV)
power, workload (estimate)                  60.07 mW                59.84 mW
clock skew over the registers, clk / hclk   38.9 / 3.5 ps           41.8 / 3.5 ps
time to the final database                  6 min 8 s (release      9 min 31 s, and 33 s
                                            1.0, from RTL)          more to the GDS
==========================================  ======================  ======================

The flow's own cells are counted by ``own-growth`` on the final netlist
against the synthesized one. Release 1.1's clock tree was not counted in
that class then. The release's time runs from the start of synthesis to
``6_final.odb`` (17:08:54 to 17:18:25), read from the build folder's file
times; run r12's 6 min 8 s was release 1.0's rebuild on the same machine.
The flow's slacks of this layout are within 0.7 ps of sign-off's
(own check ``own-agreement``). The static IR drop rose from 1.08% to 1.45% of
the supply (an estimate, well under the 3% limit); its cause was read
in run r15 (Run r15: release 1.2, the release run; static IR drop).

Power by group
--------------

The workload power by group, from sign-off's per-instance power
(``scripts/power_groups.py``, own check ``own-power``; estimates, since the
SRAMs have typical views and a specified 2 mW each, which sign-off adds to
what their Liberty gives). Releases 1.0 and 1.1 are read from run r12's
sign-off reports.

==============================  ============  ============  ============
Group (mW)                      Release 1.0   Release 1.1   Release 1.2
==============================  ============  ============  ============
clock network                   7.084         7.086         6.956
registers                       13.290        13.291        13.269
combinational                   5.834         5.836         5.704
of it repair cells              1.789         -             1.299
of it hold buffers              0.133         -             0.038
macros (Liberty and specified)  33.859        33.859        33.913
total                           60.067        60.071        59.842
==============================  ============  ============  ============

Views
-----

``make handoff`` (``r14_release_1_2/view_checks.txt``)::

    PASS  lef macro                  MACRO geranium_pucch CLASS BLOCK
    PASS  lef size                   330.912 x 206.820 um, frozen die 330.912 x 206.820 um
    PASS  lef pin edges              425 signal pins on the edges of the plan
    PASS  lef pin layers             west and east on M4, north and south on M5
    PASS  lef pins                   425 signal pins, 425 netlist ports
    PASS  lef same pins              427 pins and the size equal to flow/release_1_1.pins.lef
    PASS  lef supply VDD             USE POWER, 30 shapes on M7
    PASS  lef supply VSS             USE GROUND, 30 shapes on M7
    PASS  lef obstructions           on M1 M2 M3 M4 M5 M6 M7, wanted M1 to M7
    lef: 0 failed
    gds: 0 failed
    netlist: 0 failed
    sdc: 0 failed
    liberty: 0 failed
    handoff checks: PASS

``make handoff-selftest`` (``r14_release_1_2/view_selftest.txt``)::

    # excerpt of make handoff-selftest in the same clone (run r14)
    PASS  selftest lef: the spoiled view fails
    PASS  selftest lef-same: the spoiled view fails
    PASS  selftest gds: the spoiled view fails
    PASS  selftest netlist: the spoiled view fails
    PASS  selftest sdc: the spoiled view fails
    PASS  selftest liberty: the spoiled view fails

Trials (run r13)
----------------

Each change was judged at placement and the clock tree by the own-growth
counts before routing. The trials ran on the working checkout.

=================================  ==========================================================
Trial                              What it showed
=================================  ==========================================================
r13a: ``scan_en`` tree, synthesis  placer repair added 1,414 um2 at global placement; after
transition limit, 5 ps margin,     the tree +24.5 ps, 35,968 um2; final: scan shift hold
SRAM climb, reorder, placer        640, SRAM hold 312, repair 15,052
repair on
r13b: as r13a, placer repair off   3_4 WNS -212 ps (5,131 repair buffers at detailed
                                   placement); after the tree +31.7 ps, 35,946 um2; final
                                   repair 10,414: every class target met, so it was kept
r13: the whole flow and            SIGNOFF FAIL: electrical (9 pins 1 to 36 ps over 320 ps
``make signoff``                   at SS, SRAM write data) and record; cell area 25,049
                                   um2, power 59.91 mW, setup +40.1 ps, hold +7.5 ps
r13, route stage repairs slew      the 9 pins fixed (own-free PASS)
again
r13, pins frozen                   ``make handoff`` had failed 'lef same pins' (385 of 427
                                   pins moved by a new synthesis); frozen from release
                                   1.1's abstract, 427 equal
=================================  ==========================================================

Synthesis with the 288 ps transition limit added 157 cells. The reorder
cut the links that cross clock leaves from 16,502 to 1,984 on this layout
(``4_cts.scan_order.rpt``).
