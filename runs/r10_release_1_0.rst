Run r10: release 1.0
====================

Release 1.0 is commit b028caf ("Raise the timing model by the adders'
output-to-output arcs that the model writer leaves out"). It was made on a
fresh clone of that commit, with an empty ``HOME`` and an empty build
folder, with the project's lock beside the clone so that sign-off compared
it. Three commands ran one after the other, each on 8 threads:

==========================================================  =========  ==========================
Command                                                     Time       Result
==========================================================  =========  ==========================
``make signoff`` (comparing with ``runs/signoff.csv``)      64 min 51  SIGNOFF PASS, own checks
                                                                       PASS
``make handoff``                                            2 min 7    handoff checks: PASS
``signoff run signoff/geranium_pucch.toml --release``       38 min 55  SIGNOFF PASS
==========================================================  =========  ==========================

Afterwards ``make handoff-selftest`` ran in the same clone (26 s) and
passed.

Sign-off
--------

``make signoff`` rebuilt the design from RTL to the merged GDS, ran the
whole sign-off and then the project's own checks. The verdict was
SIGNOFF PASS with 29 checks passed and none failed or pending (frozen,
antenna, rebuilt, levels and faults not applicable), 3 of 3 goals, the
lock check 2 of 2 and the record check 17 of 17: every recorded figure
equal to that of run r8. The own checks all passed, with output identical
to run r9's (``release_1_0/make_signoff_summary.txt``,
``release_1_0/own_checks.txt``).

The release run judged the same build with the release bars and ended in
SIGNOFF PASS, 29 passed, nothing open; its report gives ``release`` true
and no check left out (``release_1_0/release_summary.txt``). Its last
lines::

    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS geranium_pucch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout is that of run r8, rebuilt unchanged. Its figures, from the
report of ``make signoff`` in this run: setup slack +42.4 ps (func, SS),
hold slack +9.7 ps (FF), path-metric loop +49.0 ps on its 515 registers,
clock slew 29.4 ps, clock skew 35.4 ps, static IR drop 1.08% (7.53 mV,
estimate), power 60.1 mW (estimate, 33.9 mW of it the SRAMs), 141,981
synthesized and 171,166 placed cells, 25,944 um2 of standard cells, die
330.912 x 206.82 um (68,439 um2), SLVT 6.4%, coverage 99.5% of lines and
99.3% of branches, mutants 27 of 30 and 16 of 20, largest report latency
3,432 cycles, ingress 500.00 cycles per 100 REs, and the flow's final
slacks within 3.0 ps of sign-off's in every mode and corner. The DRC deck
ran on 143 of the die's 714 windows, as in every run.

Hand-off views
--------------

``make handoff`` built the views from the routed database of this clone
and checked them: 66 of 66 items passed (``release_1_0/view_checks.txt``),
item for item the same as on the working checkout's r8 layout.

========  =====  ===================================================================
Check     Items  Largest difference or content
========  =====  ===================================================================
LEF       8      330.912 x 206.820 um, 425 signal pins on their edges (M4 west and
                 east, M5 north and south), VDD and VSS on M7, obstructions M1 to M7
GDS       5      one top cell ``geranium_pucch`` of the frozen size, 9 SRAM
                 instances, none of 299 cells empty
netlist   5      171,175 instances with the same names and masters as the database
SDC       16     worst port slacks equal to the sign-off constraints' to 0.00 ps in
                 func and shift at SS and FF, reference pins in the netlist
Liberty   32     every port group and clock insertion within 2% or 2 ps: largest
                 1.46 ps at ``hrdata[1]`` (SS, AHB latest), 0.70 ps at FF
                 (``hrdata[31]``), 0.24 ps for the matrix setup at SS
========  =====  ===================================================================

The SS model of the previous state failed the matrix-stream setup by
3.24 ps at ``mx_prb[6]`` (run r9's record). The cause was found in this
release's work: the place-and-route tool's timer counts the CON-to-SN arcs
of the kit's full and half adders, and its model writer leaves them out.
Timing the block with those arcs disabled gave exactly the model's values
(76.88 and 83.46 ps at ``mx_prb[6]``, rise and fall). ``make handoff`` now
times the block with and without them and shifts the affected tables of
the model by the difference: 14 tables at SS (rising setup of
``mx_prb[0]`` to ``mx_prb[6]`` by 9.82 ps, falling by 0.76 ps) and 7 at FF
(rising by 2.16 ps). ``flow/model_fold.py`` was seen to fail on a list of
arcs without the half adder and on swapped readings
(``handoff_r8/fold_selftest.txt``). Every view check failed on its spoiled
view in ``make handoff-selftest`` (``release_1_0/view_selftest.txt``).

Clock insertion delay in the models: ``clk`` 307.2 to 361.8 ps at SS and
180.0 to 223.1 ps at FF, ``hclk`` 149.0 to 158.8 ps at SS and 95.0 to
101.3 ps at FF.

Open after the release
----------------------

* The sign-off timer leaves out the same adder arcs (it suppresses the
  warning that it drops them), so its slack on paths through them can read
  up to 9.8 ps better than the flow's timer, which counts them. The flow's
  final slacks, with the arcs, were within 3.0 ps of sign-off's in every
  mode and corner, so no miss hides behind it in this layout.
* The model correction is measured at zero input and clock slew and
  applied as a shift of the whole table; at other slews it is an
  approximation. The view check compares at zero slew only.
* The hand-off SDC is one file per mode and corner, not per mode, for the
  reason the integration notes give.
* The DRC deck judges a sample of 143 of 714 windows; SRAM-based figures
  are estimates; seven mutant survivors are answered by proofs and
  checkers (``make survivors``).
