Run r17: four defects mended, laid out anew with spare cells
============================================================

Run r17 lays out release 1.2's sources with four defects mended (the
polar decoder's PC rule, frozen-and-PC leaves, the core ring's map flags,
and the queue clear against registered handshakes) with the release 1.3
flow, and signs the layout off with ``make signoff-record`` in the working
checkout at commit 774cab6 (8 layout threads, 6 sign-off jobs). The later
commits change no input of the layout. It is not a release run.

The defects
-----------

Each mend has a case that fails on the sources of commit 4f24d1d and passes
on the mended ones (``tests/run_bench.sh``):

==============  ==================================================  ============================================
Case            4f24d1d                                             mended
==============  ==================================================  ============================================
short_behind    report 3 crc_ok expected 1 got 0 (locked case)      pass
(locked)
pc_rule         reports 1, 2, 4 metric 127, report 3 crc_ok 0       pass
pc_frozen       every second report of the four pairs differs       pass
map_wrap        the 9th and 17th maps read free, CMAP_WRITE gets    pass
                OKAY, reports decoded with the new map
reset_race      first RE taken and no report in 20, 30 and 51 of    pass, 40, 56 and 84 descriptors lost and
                160 trials at clk 800, 500 and 333 MHz              pushed again
==============  ==================================================  ============================================

The locked cases ``mix``, ``resets`` and ``short_behind`` follow the mended
PC rule; ``tests/gen_cases.py`` with the mended model writes all twelve
locked folders byte for byte. With ECO 2's RTL patch the locked ``mix`` and
``resets`` fail (refused DMRS pairs, and a watchdog at 47 of 50 reports), so
ECO 2 stays on the unmended base of commit 4f24d1d.

Power and the clock tree
------------------------

The first layout of the mended sources (trial r17a, the release 1.3 flow
with the spare flops' clocks already tied low) drew 60.571 mW in
sign-off's power check alone, against the 60.0 mW target: the clock network
7.718 mW in 2,312 cells, where release 1.2 drew 6.96 mW. The spare flops
were no longer sinks, so the cause was the tree itself. Its leaves took at
most 24 registers within 40 um, which gave 1,828 leaf buffers for the
27,473 clk sinks.

Trials of the tree step alone, from r17a's placed database (clock network
power at TT from the flow's timer with placement parasitics, relative to
r17a; the flow's own figures run about twice sign-off's):

=====  ================================  ==================  =============  =======================
Trial  Leaves                            Tree buffers        Clock power    Global route setup,
                                         (clk + hclk)        against r17a   hold (ps)
=====  ================================  ==================  =============  =======================
r17a   24 within 40 um                   2,078 + 72          -              +26.7, +8.4
x1     32 within 40 um                   1,649 + 47          -8%            -
x2     24 within 40 um, 45 ps slew aim   2,328 + 68          -3%            -
x3     48 within 40 um                   2,349 + 67          -6%            -
x4     40 within 60 um                   1,344 + 49          -11%           +21.6, +6.3
x0     40 within 50 um                   1,313 + 54          -10%           +23.0, +7.2
x5     32 within 50 um                   2,224 + 47          not measured   -
=====  ================================  ==================  =============  =======================

The builder does not answer the leaf size monotonically (x3, x5). Trial x0
was taken for its better slack: sign-off's power check gave 59.345 mW
(clock network 6.517 mW) and its slack and electrical checks setup
+48.0 ps and hold +7.1 ps. ``flow/cts.tcl`` now asks for leaves of 40
registers within 50 um, and the layout of the commit reproduced x0's DEF
byte for byte (md5 f6e11949).

Sign-off
--------

``make signoff-record`` (``r17_mends/signoff.txt``), 1 h 18 min of
sign-off on 6 jobs, beside a CI run for its first half hour::

    PASS  slack        36 of 36 items passed, 2372 s
    PASS  power        4 of 4 items passed, 3254 s
    PASS  drc          3 of 3 items passed, 4252 s
    PASS  mutants      2 of 2 items passed, 4671 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS geranium_pucch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks (``r17_mends/own_checks.txt``) all passed but
``own-agreement``::

    shift  slow    setup      166.8        175.8        -9.0
    FAIL  shift slow  largest difference 9.0 ps, bound 5 ps

Both timers put the worst shift setup path on the ``set_max_delay``
crossing from ``u_desc_fifo.storage[1][36]`` to
``u_ingress.pre_total[7]`` (1,217.8 ps allowed), whose path passes four
FAx1 cells, two of them from CON to SN. This record first held that
sign-off's timer leaves those arcs out; run r18 (``runs/r18_agreement.rst``)
found that it counts them, and that the whole difference came from the
flow's timer, which took the two inputs of an AO32x2 on one net as
switching together. With every FA and HA CON-to-SN arc disabled the flow's
timer read 187.4 ps. The check stayed failing in this run.

================================  ============  ============  ============
Figure                            Release 1.2   r17a          r17
================================  ============  ============  ============
placed cells                      154,393       -             157,175
spare modules, cells              -             125, 1,750    125, 1,750
cell area without spares (um2)    24,990        -             24,885
cell area with spares (um2)       -             -             25,062
power (mW, estimate)              59.84         60.571        59.345
clock network, registers (mW)     6.96, 13.27   7.72, 13.37   6.52, 13.36
hold buffers, scan shift paths    616           -             565
hold buffers, SRAM inputs         399           -             434
repair cells                      9,236         -             10,160
path-metric loop (ps)             +60.8         -             +59.4
clock skew clk, hclk (ps)         41.8, 3.5     -             51.7, 4.4
setup, func SS (ps)               +34.7         -             +48.0
setup, shift SS (ps)              -             -             +175.8
hold, worst (ps)                  +7.6 (FF)     -             +7.1 (FF)
static IR drop (estimate)         1.45%         -             1.20% (8.4 mV)
wire length (um)                  1,504,830     -             1,452,630
================================  ============  ============  ============

Clean checkout
--------------

``make signoff`` on a clean clone of commit ee421f1 (empty ``HOME``, the
lock beside the clone, 8 layout threads, 6 sign-off jobs; 1 h 17 min,
beside a CI run for its first 23 minutes) rebuilt the layout with the same
DEF bytes (md5 f6e11949) and compared its figures with the committed
record (``r17_mends/clean_signoff.txt``)::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS geranium_pucch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its own checks failed on ``own-agreement`` alone, with the same 9.0 ps in
shift mode at SS, so ``make signoff`` exited with status 2.

Views
-----

``make handoff`` in the working checkout after the sign-off
(``r17_mends/view_checks.txt``): 95 of 95 items passed. The LEF equals
release 1.1's (427 pins and the size), the models agree with the block's
timing within 0.96 ps over both edges, and the SDC's port slacks within
0.00 ps::

    PASS  lef same pins              427 pins and the size equal to flow/release_1_1.pins.lef
    handoff checks: PASS

Not made
--------

* No ``--release`` run: the layout is not released, and release 1.2 stays
  the current release.
* ECO 2 is not made on this layout (its patches are for the unmended base
  of commit 4f24d1d).
* The cause of the rest of own-agreement's 9.0 ps in shift mode.
* The clk skew over the registers rose from 41.8 to 51.7 ps with the larger
  leaves, within the own check's 60 ps bound.
