Run r9: the closure layout from a clean checkout, compared with the record
==========================================================================

``make signoff THREADS=8`` on a fresh clone of commit c003f1e, with an empty
``HOME``. It rebuilt the design from RTL to the merged GDS and ran the whole
sign-off, which now compares its main figures with the ``runs/signoff.csv``
that run r8 recorded, and then the project's own checks. It took 52 minutes
45 seconds.

Result: SIGNOFF PASS, 28 checks passed and none failed or pending, 3 of 3
goals (``die_area_um2`` 68,439 um2 against at most 68,440), the record check
17 of 17 (every figure equal to r8's), and every own check passed
(``signoff_r9/summary.txt``, ``signoff_r9/own_checks.txt``). The clone has
no lock beside it, so the lock check was not applicable there; in the
working checkout it passed in run r8.

The layout is the one of run r8, rebuilt: setup slack +42.4 ps, hold slack
+9.7 ps at FF, path-metric loop +49.0 ps, clock slew 29.4 ps, clock skew
35.4 ps, IR drop 1.08% (7.5 mV, estimate), power 60.1 mW (estimate),
141,981 synthesized and 171,166 placed cells, 25,944 um2 of standard cells,
SLVT 6.4%, coverage 99.5% of lines and 99.3% of branches, mutants 27 of 30
and 16 of 20, largest report latency 3,432 cycles, ingress 500.00 cycles per
100 REs, and the flow's final slacks within 3.0 ps of sign-off's in every
mode and corner.

Hand-off views
--------------

``make handoff`` and ``make handoff-selftest`` ran on the r8 layout in the
working checkout, which r9 rebuilt unchanged (``handoff_r8/checks.txt``,
``handoff_r8/selftest.txt``). 65 of 66 view items passed: the LEF, GDS,
netlist and SDC checks in full (worst port slacks equal to sign-off's
constraints to 0.00 ps in both modes at SS and FF). One Liberty item
failed::

    FAIL  liberty ss mx setup            106 arcs, largest difference 3.24 ps at mx_prb[6] (block 86.70, model 83.46 ps)

The SS model gives ``mx_prb[6]`` 3.2 ps less setup than the block's own
timing, against a bound of 2% or 2 ps. The cause was not found in this
session, and the view is not released. Every check failed on its spoiled
view in the self-test.

Not done: ``signoff run --release`` was not run, because a view check
fails, so no release was made.
