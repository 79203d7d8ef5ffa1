Run r16: release 1.3 trials (spare cells and ECO 2)
===================================================

Run r16 built the release 1.3 base with spare cells and ECO 2 on it, in the
working checkout, and judged them with the own checks, the hand-off checks
and those parts of sign-off that ended. It is not a release run: no
configuration reached a whole SIGNOFF PASS, and the base misses the power
target. The layouts are those of the working checkout on 8 threads.

=================================  ==========================  ===============================================
Trial                              Layout                      Result
=================================  ==========================  ===============================================
r16a base                          spare flops on the          power 60.423 mW against the 60.0 mW target
                                   free-running clocks         (sign-off's power check alone); the whole
                                   (final flow, ff2387a)       sign-off passed 12 checks before it was
                                                               stopped (below)
r16a ECO 2                         nine spares, 19 nets        every own check and hand-off check PASS;
                                                               sign-off's frozen check 13 of 13 (first try)
r16b base                          spare flops behind clock    power 60.215 mW (sign-off); CI's placed
                                   gates tied off (e6aeda0,    check fails on every spare flop's clock,
                                   reverted)                   which the timer sees stopped; whole sign-off
                                                               below
r16b ECO 2                         the same nine spares        every own check and hand-off check PASS
=================================  ==========================  ===============================================

What happened
-------------

The first base had its spare flops' clock pins on no net: ``flow/spares.tcl``
connected only signal pins, and the flop's CLK is a clock pin. The spare
check of ``check-targets`` found it on its first run, and the base was laid
out again (r16a). Its whole sign-off and ECO 2's ran side by side, and the
machine ran out of memory twice: a sign-off's main process holds up to
15 GB, and the kernel killed first the base's run (04:14) and then the
ECO's (05:01). Only one whole sign-off can run at a time on this machine.

Sign-off's bench of the ECO first failed 9 of 16 items: it runs the bench
from the project's root, where the testbench read the release's case files,
whose 29 descriptors with pairs that ECO 2 refuses were refused. The bench
patch now gives the testbench a ``+cases`` folder, which the patched design
names (``flow/eco_source.py``); the ECO's bench then passed 16 of 16. ECO
1's sign-off bench in run r12 had read the release's cases in the same way,
so its own cases ran only in ``eco-bench``.

The power check of r16a gave 60.423 mW: the clock network 7.418 mW against
6.956 in release 1.2, the registers 13.383 against 13.269, the rest as
before. The design review had estimated 0.19 mW for the spare flops and the
22 leaf buffers that drive only them. Trial r16b put each 100 um square's
spare flops behind an ICGx1 with its enable tied low (ten gates). Its power
was 60.215 mW, so the gates took off 0.21 mW but not enough, and the timer
takes the tied enable as a constant that stops the clock, so CI's placed
check (``check_setup -no_clock``) failed on all 115 spare flops. The gates
were taken out again. The base's power target is open after these two
attempts.

Figures
-------

The base and ECO columns are trial r16a, the final flow (own checks on the
working checkout's databases, ``r16_release_1_3/r16a_eco2_own_checks.txt``,
and sign-off's power check alone, ``r16a_power_groups.txt``). Setup at SS
is the flow timer's figure from the design review's timing of r16a; the
r16b column is sign-off's.

================================  ============  ============  ============  ============
Figure                            Release 1.2   r16a base     r16a ECO 2    r16b base
================================  ============  ============  ============  ============
placed cells                      154,393       156,137       156,137       -
spares used, free (cells)         -             0, 1,610      9, 1,601      0, 1,610
cell area without spares (um2)    24,990        25,043        25,043        -
cell area with spares (um2)       -             25,206        25,206        25,144
power (mW, estimate)              59.84         60.423        not run       60.215
clock network, registers (mW)     6.96, 13.27   7.42, 13.38   not run       7.28, 13.30
hold buffers, scan shift paths    616           613           613           -
hold buffers, SRAM inputs         399           1,156         1,156         -
repair cells                      9,236         7,600         7,600         -
path-metric loop (ps)             +60.8         +52.9         +52.9         -
clock skew clk, hclk (ps)         41.8, 3.5     38.2, 4.2     38.2, 4.2     -
setup, func SS (ps)               +34.7         +31.3 (flow)  +31.3 (flow)  +42.8
hold, worst (ps)                  +7.6 (FF)     not run       not run       +7.5
static IR drop (estimate)         1.45%         not run       not run       1.07% (7.50 mV)
nets rerouted, cells changed      -             -             19, none      -
================================  ============  ============  ============  ============

ECO 2 on r16a took nine spares of ``spare_m054``, ``spare_m055`` and
``spare_m109`` (three AOI21, two OAI21, three inverters, one NAND2) and
rerouted 19 nets, nine of them new, on M1 to M4 with V1 to V3
(``make eco-metal-check``: 162,660 other nets equal, and each of its three
spoiled copies fails). The ECO stage took 5 min 28 s on r16b from the tap
search to the merged GDS, 40 s of it in the router. The equivalence checker
proved the ECO's routed netlist equal to the patched RTL in both steps, the
bench passed its 12 runs and the four-state run (9,973 ms of the 40,000 ms
budget), the latency stayed 3,432 cycles, every target of ``own-targets``
passed with 9 spares in use, and the scan shift and order passed on all 16
chains. ``make handoff`` passed every check of both view sets, with the
ECO's LEF equal to the base's.

Sign-off of r16b
----------------

``make signoff-record`` on r16b (``r16_release_1_3/r16b_base_signoff.txt``,
1 h 42 min of sign-off on 4 jobs, alone on the machine) passed 27 checks,
DRC, LVS, IR drop, timing in both modes at every corner, equivalence,
gate-level simulation and mutants included, and failed only the goals, on
power::

    PASS  drc          3 of 3 items passed, 7424 s
    PASS  mutants      2 of 2 items passed, 7756 s
    FAIL  goals        5 of 6 items passed, 0 s
    SIGNOFF FAIL geranium_pucch (not signed off): 27 passed; failed: goals; ...

Its record was not kept, since r16b's clock gates were taken out again, and
its own checks did not run after the failure. Power by group
(``r16b_power_groups.txt``): clock network 7.277 mW, registers 13.297,
combinational 5.728, macros 33.914. The clock network is 0.32 mW above
release 1.2's although the spare flops' branches do not toggle, so the rest
of the rise comes with the new placement and tree, not with the spare flops
alone.

Worst static IR drop
--------------------

In r16b the worst point, 7.50 mV, lies at (42.2, 115.8) um, at the east
ends of rows 420 and 421 in the channel between ``u_dmrs.u_wmat_hi`` and
``u_dmrs.u_wmat_lo``. The SRAM clock buffer ``clkbuf_sram_0`` (BUFx12,
14.6 uW) stands there, the largest draw within 10 um (0.022 mW in all), on
short rows that the straps reach from one side only. Release 1.2's worst
point, 10.1 mV, was a cluster of six leaf clock buffers at the foot of
``u_wmat_hi``; that cluster is gone in this layout. The r16a base was not
run through the IR check; its placement is that of r16b up to the clock
gates.

Open
----

* The base misses the 60.0 mW power target after two attempts (60.423 and
  60.215 mW). A third attempt has not been made, so the item is open and not
  pending.
* No whole sign-off of ECO 2 has ended. Its frozen check passed 13 of 13
  items on the first r16a try; its bench, design, placement, structure,
  size and grid checks passed on a later try before the machine ran out of
  memory.
* The release runs of release 1.3 on a clean checkout were not made. Each
  whole sign-off must run alone on this machine.
* Listed by the design review: a spare flop is a poor register for a
  change, the stage times nothing before routing, and the tap finder rests
  on random patterns.
