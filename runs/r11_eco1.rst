Run r11: ECO 1 on the release 1.0 layout
========================================

ECO 1 adds the descriptor range check of release 1.1 (Geranium-PUCCH
interface specification, Descriptor ranges) to the routed layout of release
1.0 (Geranium-PUCCH physical and clocking plan, ECO 1). The release 1.0
layout was rebuilt from its committed sources in the working checkout and
was identical to run r10's (the same flow, deterministic at 8 threads).
``make eco`` then patched a copy of the sources, synthesized it, and ran
the ECO stages on ``build/geranium_pucch/6_final.odb``. The whole sign-off
of the ECO configuration ran with ``--record`` on commit 5d8a0f9's ECO
layout, and wrote the ECO's rows of ``runs/signoff.csv``. It is not a
release run: release 1.1 from a clean checkout has not been made.

Results
-------

The sign-off of ``signoff/geranium_pucch_eco.toml`` ended in SIGNOFF PASS,
29 checks passed, in 107 minutes on 6 jobs (``r11_eco1/signoff_summary.txt``)::

    PASS  frozen       7 of 7 items passed, 1270 s
    PASS  equiv        6 of 6 items passed, 1258 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... cells_added=430 cells_removed=72 cells_resized=0 cells_moved=0 nets_rerouted=815
    SIGNOFF PASS geranium_pucch-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's own checks all passed (``r11_eco1/own_checks.txt``): scan shift
through all 16 chains of the ECO netlist, chain 15 now 1,189 flops and
inverting; SLVT 6.4%; utilization; clock skew (hclk 3.5 ps); floorplan and
scan targets; path-metric loop +48.6 ps; the flow's slacks within 2.9 ps of
sign-off's and none negative; the frozen exceptions matching the change
list; the equivalence checker's proof of the ECO netlist against the
patched RTL through its fresh synthesis (both steps exit 0); the 12 bench
runs and the four-state run on the patched copy; and the latency figures.
``make eco-handoff`` built and checked the ECO's views: 66 of 66 items, and
the LEF equal to release 1.0's pin for pin, with its selftest failing on a
spoiled abstract (``r11_eco1/view_checks.txt``).

==============================  ======================  ====================
Figure                          Release 1.0 (r10)       ECO 1 (r11)
==============================  ======================  ====================
placed instances                171,166                 171,524 (430 added,
                                                        72 removed)
synthesized cells               141,981                 142,335 (released
                                                        netlist with the cones)
standard-cell area              25,944 um2              25,976 um2
setup, func SS / shift SS       +42.4 / +284.3 ps       +42.4 / +279.4 ps
hold, func FF / shift FF        +9.7 / +9.7 ps          +9.7 / +9.7 ps
hold, func SS / shift SS        +27.1 / +27.1 ps        +27.1 / +27.1 ps
path-metric loop                +49.0 ps                +48.6 ps
static IR drop                  1.08% (7.53 mV)         1.08% (7.53 mV)
power (workload)                60.1 mW                 60.1 mW
hold buffers on scan paths      8,275                   8,275
setup, fanout and slew repair   16,513                  16,511
hclk insertion, mean            200.1 ps                202.8 ps
time to the final database      7 min 31 s (from RTL)   2 min 20 s (synthesis
                                                        and ECO stages)
==============================  ======================  ====================

IR drop and power rest on the SRAMs' typical-only views and the specified
2 mW per SRAM, so they are estimates. The ECO adds 5 s of cone extraction,
45 s of netlist stage, 35 s of routing and 22 s of final database to a
33 s synthesis; the extraction of both layouts takes about 4 minutes more.
The detailed route converged in four iterations to no violation, on 714
touched nets; sign-off counted 815 nets rerouted, the rest being
neighbours that the router moved.

Cause and fix of the failures on the way
----------------------------------------

Port capacitance. The first cones read the input ports' nets, which made
``haddr[5]`` drive six gates across the die (31.8 fF). The hand-off Liberty
check then failed the SS AHB setup by 17.12 ps, the model writer being that
far from the block's own timing on that net. The cones now read each input
port's buffer output, and the output ``hrdata[6]`` keeps its port buffer:
the Liberty check passed, largest AHB setup difference 0.26 ps.

Scan link into a synchronizer. With the port fix the nearest chain-15 pair
became the two stages of ``u_cmap_link.u_core_reset_sync``. Pairs with a
synchronizer stage are now skipped; the new flop sits between
``u_regs.refill_count[0]`` and ``u_regs.maps_held``.

Resynthesis in the ECO's folder. A hand-off run on the ECO's folder
resynthesized the released RTL there and started the release's layout
stages, because nested makes do not inherit ``-o``. ``LAYOUT_FROM_ECO`` now
leaves those rules out on the ECO's folder. The ECO was rebuilt from its
stages, and its DEF and netlist were byte for byte as before.

Sign-off equivalence. Against the fresh synthesis of the patched RTL,
sign-off left the 124 registers of ``u_report.rm_queue`` undecided after
1,664 s (ERROR equiv), since that unchanged logic took other gates in the
fresh synthesis than in the release, whose gates the layout keeps. The
equivalence checker proved the same pair equal in about 2 minutes. A proof
of the release's netlist with the cones against the patched RTL, with the
release's synthesis hints, was inconclusive after 30 minutes on the same
124 points. ``flow/eco_synth.py`` now gives sign-off the released netlist
with the ECO's cones as ``files.synth``; its equivalence check passed in
148 s alone and in 1,258 s within the whole run.

Bench runs. The descriptor cases, first a thirteenth run, failed the
design check (at most 12 runs), and were folded into the resets run.

Open
----

* Release 1.1 has not been run from a clean checkout (``make signoff`` on
  both configurations, ``make handoff``, ``signoff run --release`` of the
  ECO's configuration); together they take about 3 h 15 min.
* The mutant draw of the patched design left the survivors 13, 24, 27, 99,
  100, 102 and 109, none in the new logic. Survivor 13 is the change of the
  release's mutant 11 (bit 1 of the polar sequencer's ``word`` set in
  ``if (next_zeros != 4'd0)``), answered by the release's sequencer proof;
  the checkers of ``make survivors`` were not run on the patched copy.
* A hand-made mutant that removes the full-queue guard from the range
  check survives the bench, and cannot be seen at the ports, since the
  DESC words of a full queue always belong to an accepted, in-range
  descriptor.
