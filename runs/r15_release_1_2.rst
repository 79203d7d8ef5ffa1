Run r15: release 1.2, the release run
=====================================

Release 1.2 is commit eb2ad15 ("Run record r14: align the command table,
whose malformed row failed own-docs"). Its layout is that of run r14
(Run r14: release 1.2): the flow's scripts, constraints and sources are
those of ac39a32, and the clean checkout's ``6_final.def`` and
``6_final.v`` have the same bytes as run r14's (md5 of the DEF 8b955905).
Against ac39a32 it adds the committed record of run r14 (c710d54), the own
check ``own-scan-en`` (eda006f), which times ``scan_en`` as data in shift
mode, and documents and run records.

The run was made on a fresh clone of eb2ad15, with an empty ``HOME``, an
empty build folder and the project's lock beside the clone, so that
sign-off compared it. The layout flow ran on 8 threads and sign-off on 6
jobs. ``make signoff`` compared the figures with the committed record, and
``make handoff`` and the release run then ran side by side in the same
clone and build folder, followed by the hand-off selftest.

==============================================================  ============  ===========================
Command                                                         Time          Result
==============================================================  ============  ===========================
``make signoff`` (the flow from RTL, the whole sign-off         2 h 33 min    SIGNOFF PASS, record 17 of
comparing with ``runs/signoff.csv``, then the own checks)                     17, own checks PASS
``make handoff``                                                7 min 38 s    handoff checks PASS, 67 of
                                                                              67 items
``signoff run signoff/geranium_pucch.toml --release -j 6``      2 h 7 min     SIGNOFF PASS, 29 passed,
                                                                              release true, nothing open
``make handoff-selftest``                                       1 min 13 s    every check fails on its
                                                                              spoiled view
==============================================================  ============  ===========================

The flow took 9 min 30 s from the start of synthesis (21:33:18) to
``6_final.odb`` (21:42:48) and 37 s more to the merged GDS, read from the
build folder's file times.

The release run began at 00:06, beside ``make handoff``, and ended at
02:13, 29 minutes later than the 1 h 38 min of run r12's release run. A
CI run (``.ci/run`` on a clean clone of 8a44720) shared the machine for
its first 42 minutes; the share of the delay that it caused was not
measured. Its verdict lines and figures (``r15_release_1_2/release_summary.txt``)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  lvs          7 of 7 items passed, 1488 s
    PASS  slack        36 of 36 items passed, 3933 s
    PASS  drc          3 of 3 items passed, 7325 s
    PASS  mutants      2 of 2 items passed, 7592 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=24990 wire_length_um=1.5048e+06 power_mw=59.842 period_ns=1.25
      setup_slack_ns=0.034677 hold_slack_ns=0.007591 ...
    SIGNOFF PASS geranium_pucch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` has ``release`` true, verdict PASS and no check left
unrun. ``make handoff``'s result lines (``r15_release_1_2/view_checks.txt``)
equal run r14's line for line, and the selftest
(``r15_release_1_2/view_selftest.txt``) saw each of the six checks fail on
its spoiled view.

A first start of this run, on 86b5463, was stopped after 16 minutes, still
in the flow: a read of the documents found that the command table of run
r14's record did not render, so the own check ``own-docs`` would have failed
at the end of ``make signoff``. eb2ad15 aligns that table.

Sign-off
--------

``make signoff`` (``r15_release_1_2/make_signoff_summary.txt``)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  bench        16 of 16 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 652 s
    PASS  lvs          7 of 7 items passed, 1386 s
    PASS  electrical   13 of 13 items passed, 3265 s
    PASS  slack        36 of 36 items passed, 3303 s
    PASS  rtl          7 of 7 items passed, 5377 s
    PASS  power        4 of 4 items passed, 5453 s
    PASS  ir           2 of 2 items passed, 6042 s
    PASS  drc          3 of 3 items passed, 7072 s
    PASS  mutants      2 of 2 items passed, 7249 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS geranium_pucch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: PASS

The excerpt above leaves out 15 passing checks, which the summary file
holds. Every figure equals run r14's: cell area 24,990 um2, wire length
1,504,828 um, power 59.842 mW (estimate), setup +34.7 ps at func SS, hold
+7.6 ps at FF, the path-metric loop +60.8 ps, the growth classes (616 scan
shift hold buffers, 399 SRAM input hold buffers, 9,236 repair cells) and
the flow's slacks within 0.7 ps of sign-off's. The before-and-after table
against release 1.1 stands in run r14's record.

The new own check ``own-scan-en`` (``r15_release_1_2/own_checks.txt``)
passed at SS, TT and FF, with every one of the 28,663 shift enables timed:

=======  ==================  ==================  ==================  ==================
Corner   clk setup (ps)      clk hold (ps)       hclk setup (ps)     hclk hold (ps)
=======  ==================  ==================  ==================  ==================
SS       +4,919.0            +188.6              +5,352.0            +225.6
TT       +5,251.2            +132.1              +5,517.4            +160.0
FF       +5,422.6            +94.9               +5,602.7            +120.6
=======  ==================  ==================  ==================  ==================

The setup paths end at the scan outputs, whose gates take ``scan_en``; the
hold paths end at shift enable pins (``u_polar.u_metric`` on ``clk``,
``u_desc_fifo`` on ``hclk``). ``own-scan-en-selftest`` let ``scan_en``
change up to 500 ps before the edge, and the check failed with -405.1 ps
(clk) and -379.4 ps (hclk) of hold at FF.

Static IR drop
--------------

Run r14's record left the cause of the rise from 1.08% to 1.45% of the
supply unread. This run's sign-off IR folder (``ir/VDD.voltage.csv`` and the
per-instance power of its solver script, read with the layout's DEF) shows
it. The worst point, 10.1 mV, is at x = 42.2 um, y = 72.6 um: the west end
of rows 260 and 261, at the lower right corner of the weight memory
``u_dmrs.u_wmat_hi`` (placed at x = 22.9 um, y = 74.3 um). Within 10 um of
it stand 1,794 cells with 0.129 mW, of which 0.120 mW is in clock buffers:
the leaf buffers ``clkbuf_leaf_15_clk`` to ``clkbuf_leaf_19_clk`` (BUFx12,
12 to 17 uW each) and ``clkbuf_leaf_223_clk``, with two upper-level clock
buffers. The drop falls to 9.2 mV 1.3 um further east and to 8.0 mV two rows
higher, so it is local to that corner. In run r13's layout (working
checkout) the worst point was 7.42 mV, at the pin of ``u_polar.u_dbits``,
and the next was ``clkbuf_sram_0`` beside a west memory at 7.07 mV. The
release 1.2 clock tree thus put a cluster of leaf buffers at a row end
beside a macro. The drop is an estimate, well under the 3% limit, and no
change was made for it.
