Run r12: release 1.1
====================

Release 1.1 is commit 538a099 ("Name the ECO draw's survivor 13 as the
release's mutant 11"): release 1.0's sources with ECO 1, the descriptor
range check and STATUS[6] (Geranium-PUCCH interface specification,
Descriptor ranges), made on the routed layout of release 1.0. It was made on
a fresh clone of that commit, with an empty ``HOME`` and an empty build
folder, with the project's lock beside the clone so that sign-off compared
it. The layout flow ran on 8 threads and sign-off on 6 jobs.

==============================================================  ============  ===========================
Command                                                         Time          Result
==============================================================  ============  ===========================
``make signoff`` (both configurations, comparing with           4 h 15 min    SIGNOFF PASS twice, own
``runs/signoff.csv``)                                                         checks PASS on both layouts
``make handoff`` (views of both releases)                       9 min 29 s    handoff checks PASS, both
``signoff run signoff/geranium_pucch_eco.toml --release``       1 h 38 min    SIGNOFF PASS
``make handoff-selftest``                                       58 s          every check fails on its
                                                                              spoiled view
==============================================================  ============  ===========================

``make handoff`` and the release run were started side by side once ``make
signoff`` had ended, and the selftest after both. The commits after 538a099
change documents and run records, and add ``make eco-survivors`` (the
survivors' checks on the patched copy and the proof of the range check's
full-queue guard), which is a test of the patched copy and changes no
source, script or setting of either layout.

Sign-off
--------

``make signoff`` rebuilt release 1.0 from RTL to its merged GDS, ran the
whole sign-off of ``signoff/geranium_pucch.toml`` and the own checks, then
built ECO 1 on that routed database and ran the whole sign-off of
``signoff/geranium_pucch_eco.toml`` and the ECO's own checks
(``r12_release_1_1/make_signoff_summary.txt``,
``r12_release_1_1/own_checks.txt``)::

    SIGNOFF PASS geranium_pucch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: PASS
    PASS  frozen       7 of 7 items passed, 1082 s
            note: placement: frozen.except allows 72 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS geranium_pucch-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    ECO own checks: PASS

The release configuration passed the lock (2 of 2), 3 of 3 goals and the
record (17 of 17 figures equal to those of run r8). The ECO configuration
passed the lock, the frozen check against release 1.0's routed DEF, 7 of 7
goals and the record (17 of 17 figures equal to its rows of run r11), so
the ECO rebuilt from a clean checkout gave the same layout as in run r11.
Both sets of own checks passed with the figures of runs r10 and r11: scan
shift through all 16 chains (chain 15 with 1,188 and 1,189 flops), the
flow's final slacks within 3.0 and 2.9 ps of sign-off's and none negative,
the path-metric loop, the frozen exceptions matching the change list, the
equivalence checker's proof of the ECO netlist against the patched RTL in
both steps, and the 12 bench runs and the four-state run on each source
tree.

The release run judged the ECO's build with the release bars
(``r12_release_1_1/release_summary.txt``)::

    PASS  frozen       7 of 7 items passed, 1149 s
    PASS  mutants      2 of 2 items passed, 5838 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS geranium_pucch-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report gives ``release`` true and the verdict PASS, with nothing open.
``make handoff-selftest`` then showed every view check of release 1.0
failing on its spoiled view (``r12_release_1_1/view_selftest.txt``), and
``make handoff`` had shown the ECO's LEF comparison failing on a spoiled
abstract.

========================================  ====================  ====================
Figure                                    Release 1.0           Release 1.1 (ECO 1)
========================================  ====================  ====================
placed instances                          171,166               171,524 (430 added,
                                                                72 removed)
synthesized cells                         141,981               142,335 (the released
                                                                netlist with the cones)
standard-cell area                        25,944 um2            25,976 um2
setup, func SS / shift SS                 +42.4 / +284.3 ps     +42.4 / +279.4 ps
setup, func FF / shift FF                 +361.4 / +713.1 ps    +360.1 / +710.6 ps
hold, func FF / shift FF                  +9.7 / +9.7 ps        +9.7 / +9.7 ps
hold, func SS / shift SS                  +27.1 / +27.1 ps      +27.1 / +27.1 ps
path-metric loop                          +49.0 ps              +48.6 ps
static IR drop (estimate)                 1.08% (7.53 mV)       1.08% (7.53 mV)
power, workload (estimate)                60.07 mW              60.07 mW
clock skew over the registers, clk/hclk   38.9 / 3.4 ps         38.9 / 3.5 ps
hold buffers on scan shift paths          8,275                 8,275
setup, fanout and slew repair             16,513                16,511
time to the final database                6 min 8 s (from RTL)  1 min 56 s (synthesis
                                                                and ECO stages)
========================================  ====================  ====================

The slacks are sign-off's, by mode and corner, from the own checks'
agreement tables of this run. The release's time runs from the start of its
synthesis to its ``6_final.odb`` (02:06:27 to 02:12:35), the ECO's from the
start of the patched synthesis to the ECO's ``6_final.odb`` (04:08:05 to
04:10:01, of which 46 s synthesis), both read from the build folder's file
times. Extraction and the GDS merge of the ECO took 3 min 51 s more.

Hand-off views
--------------

``make handoff`` built the views of both layouts in this clone and checked
them (``r12_release_1_1/view_checks.txt``): 66 of 66 items for release 1.0
and 66 of 66 for ECO 1 (LEF 8, GDS 5, netlist 5, SDC 16, Liberty 32 each),
item for item as in runs r10 and r11. The ECO's LEF was also compared with
release 1.0's and found equal pin for pin (427 pins and the size), and that
comparison failed on a spoiled abstract (one pin moved)::

    PASS  lef same pins              427 pins and the size equal to build/geranium_pucch/handoff/geranium_pucch.lef
    PASS  selftest same pins: the spoiled abstract fails
      spoiled copy: FAIL  lef same pins              1 pins differ (clk), size differs
    ECO handoff checks: PASS
    handoff checks: PASS

==========================================  ========================  ========================
Item                                        Release 1.0               ECO 1
==========================================  ========================  ========================
SDC port slacks against sign-off's          0.00 ps, func and         0.00 ps, func and
                                            shift at SS and FF        shift at SS and FF
largest model difference                    1.46 ps (``hrdata[1]``,   1.48 ps (``hrdata[1]``,
                                            SS, AHB latest)           SS, AHB latest)
matrix setup at SS, model against block     0.24 ps                   0.23 ps
clk insertion in the models, SS / FF        307.2-361.8 /             307.2-361.8 /
                                            180.0-223.1 ps            180.1-223.2 ps
hclk insertion in the models, SS / FF       149.0-158.8 /             151.0-160.9 /
                                            95.0-101.3 ps             96.7-103.0 ps
==========================================  ========================  ========================

Each release's SDC files name reference registers of its own clock tree, so
they belong with that release's netlist (Geranium-PUCCH integration notes,
hand-off views). The integration notes had named ``u_desc_fifo.storage[0][86]``
and ``u_cmap_link.stage[107]`` as release 1.1's ``hclk`` references, which
no file holds. The files of this run and of run r11 name
``u_desc_fifo.storage[1][109]`` (SS) and ``u_desc_fifo.storage[1][200]``
(FF) for ``hclk``, and ``u_polar.write_word[548]`` (SS) and
``u_report.rm_whitened_payload[5]`` (FF) for ``clk``; the notes now give
them in a table.

Notes read from the reports
---------------------------

* Sign-off's ``rtl`` check rests 3,411 (release) and 3,413 (ECO) of about
  88,000 compare points on 20,000 random cycles, the high product bits of
  ``u_combiner.u_unwhitened``. It passes, and the note is in every run's
  report since r8. The equivalence checker's proofs cover those points in
  full: RTL against the synthesized netlist in ``make equiv`` (CI) for the
  release, and the patched RTL against the ECO's routed netlist through its
  fresh synthesis in the ECO's own checks (both steps EQUIVALENT, exit 0).
* The ECO's mutant draw left survivors 13, 24, 27, 99, 100, 102 and 109, as
  in run r11. ``make eco-survivors`` (commit 89c3160, after the release
  commit, in the working checkout) ran the release's checks of these
  survivors on the patched copy: every patch applied and all 26 items
  passed. Its proof of the range check's full-queue guard passed under the
  interface's reset and clock rules and failed on its bad input. The same
  proof with free resets found a counterexample at step 26, which stays a
  listed miss (Geranium-PUCCH verification, surviving mutants), so the
  target exits non-zero (``r12_release_1_1/eco_survivors.txt``).

Open after the release
----------------------

* The proof of the full-queue guard holds only under the reset and clock
  rules, from an all-zero start and with ``test_mode`` low.
* In-range but inconsistent descriptor fields (E, T, DMRS count against
  symbols, polar A against N) are not checked, as the interface
  specification says.
* The DRC deck judges 143 of the die's 714 windows per run. IR drop and
  power rest on the SRAMs' typical-only views and are estimates. The model
  correction for the adders' CON-to-SN arcs is measured at zero slew.
