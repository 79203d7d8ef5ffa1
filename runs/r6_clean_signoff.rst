Run r6: make signoff from a clean checkout
==========================================

``make signoff THREADS=8`` on a fresh clone of commit 3ba28df, with an empty
build folder: synthesis, the layout to a merged GDS, the three hand-off
views, the whole sign-off with ``--record`` (both modes, SS, TT and FF, six
cores), and the project's own checks. Wall time 58 m 52 s, exit status 0.

Result: SIGNOFF PASS, 27 checks passed, none failed, with an empty
``signoff/pending``. The verdict lines are in ``signoff_r6/summary.txt``,
the own checks in ``signoff_r6/own_checks.txt``, and the recorded figures
in ``signoff.csv``.

==========================  ===========================================
Figure                      r6
==========================  ===========================================
setup slack, worst          +40.5 ps (func, SS)
hold slack, worst           +12.1 ps (FF)
clock skew, sign-off        28.4 ps; port skew 11.0 ps
clock slew, worst           26.5 ps at TT (limit 60)
IR drop                     1.15% (8.0 mV; estimate)
power                       59.5 mW, 33.8 mW of it the SRAMs (estimate)
DRC                         0 judged markers
synthesized cells           142,076
placed cells                170,422
standard-cell area          25,804 um2; macros 10,951 um2
core utilization            56.4% (sign-off), 56.0% (own check, fill aside)
SLVT share                  5.9% (own check)
path-metric loop            +52.9 ps over its 515 registers (own check)
coverage                    99.5% lines, 99.3% branches
mutants                     26 of 30, 16 of 20 control
report latency              3,432 cycles largest
==========================  ===========================================

The clone had no lock beside it, so the lock check was not applicable in
this run; ``signoff run ... --only lock`` in the working checkout passed
(2 of 2 items). The DRC deck ran on a sample of 139 of the die's 693
windows, as in every whole run; the r5 layout, byte-identical to this one,
passed a second sample of 139 with ``--seed 2``. Figures that involve the
SRAMs rest on their typical-only views and are estimates.
