Run r8: closure at the frozen 1.6 to 1 die
==========================================

``make signoff-record`` on the working checkout of commit 43ef17a, after the
layout had been rebuilt from RTL with the changes below. It ended in SIGNOFF
PASS with 28 checks passed, 3 of 3 goals (``die_area_um2`` at 68,439 um2
against at most 68,440) and every own check passed, in 56 minutes
(``signoff_r8/summary.txt``, ``signoff_r8/own_checks.txt``). It wrote
``runs/signoff.csv``; run r9 compares against it from a clean checkout.

Outline
-------

Run r7's die was 328.32 x 206.82 um, 1.587 to 1, because the 2.16 um margin
was added on every side of a 1.6 to 1 core. The frozen core stays at 324.0 x
202.5 um, and the margins are now 3.456 um west and east and 2.16 um north
and south, so the die is 330.912 x 206.82 um. The target check on the r7
facts::

    PASS  core             core 324.000 x 202.500 um, frozen 324.000 x 202.500 um
    FAIL  die              die 328.320 x 206.820 um (67903 um2), frozen 330.912 x 206.820 um
    FAIL  aspect           die west-east 1.5875 times north-south, target 1.600

and on r8::

    PASS  die              die 330.912 x 206.820 um (68439 um2), frozen 330.912 x 206.820 um
    PASS  aspect           die west-east 1.6000 times north-south, target 1.600

The power feed points were regenerated from the new straps (``make
power-sources``), and every pin stands on its edge.

Scan ports in the flow
----------------------

The flow gave ``scan_in`` and ``scan_out`` plain ``-clock`` delays, while
sign-off counts every port budget from the mean clock arrival. After the
tree, the clock insertion looked like a hold miss at each scan input at the
fast corner. Counted on the r7 layout (``scripts/cell_growth.py`` and a
trace from each port): 24 to 27 hold buffers behind ``scan_in[0]`` to
``[4]``, 14 to 27 behind the other core inputs, 4 behind ``scan_in[15]``,
325 in all. In r8, with the ports counted from the mean arrival and the
shift mode's share of the period as budget, 10 remain (1 or 2 per port).

The flow's final report used the combined constraints (scan enable free),
which is why only it showed -9.9 ps in r7. Its final timing now runs each
sign-off mode at each corner with that mode's constraints. The router's own
extraction was a further cause of disagreement: with it the shift mode's
worst setup slack, on a reset path under the 1.25 ns bound, was 20 ps below
sign-off's on a trial layout, and 2.8 ps once the same session read the
sign-off's SPEF. The routed SPEF therefore comes from the open tool's
extraction of the DEF, with the platform's via resistances
(``flow/extract.tcl``).

======  =======  =====  =====================  =====================
Mode    Corner   Check  r7: flow minus         r8: flow minus
                        sign-off (ps)          sign-off (ps)
======  =======  =====  =====================  =====================
func    SS       setup  -6.0                   -0.1
func    SS       hold   +0.8                   +0.0
func    TT       setup  +1.9                   +0.8
func    FF       setup  +1.8                   -0.1
func    FF       hold   +0.1                   -0.1
shift   SS       setup  -16.4                  -0.7
shift   TT       setup  -10.2                  -2.2
shift   FF       setup  -8.1                   -3.0
======  =======  =====  =====================  =====================

The r7 column is the flow's own extraction of the r7 layout timed with the
r7 constraints by ``scripts/mode_timing.tcl``, against r7's sign-off
figures; ``scripts/slack_agreement.py`` fails four of its six mode and
corner pairs at the 5 ps bound. Hold differs by 0.1 ps or less at TT and
both corners of shift in r8 too. The r8 column is the own check
``own-agreement`` of this run.

The AHB reset into the address-phase registers
----------------------------------------------

``u_regs.active``, ``ready`` and ``response`` take ``hresetn`` as their
synchronous reset, but every path from the pin had its hold check removed.
A 1.1 ns input delay against ``hclk`` was tried first, on the r7 layout.
The timer counts an input delay into a ``set_max_delay`` from the pin, so
the paths into the core domain's reset synchronizers missed their 1.25 ns
bound::

    u_desc_fifo.u_ahb_reset_sync.stage1$_DFF_P_/D   1206.51   1435.00   -228.49 (VIOLATED)

and a trial sign-off of the constraints that excepted those paths from the
``hclk`` launch failed its constrained check (``hclk to clk: no bound on the
paths to u_cmap_link.u_ahb_reset_sync.stage1$_DFF_P_/D, ...``). The
constraints now keep the 1.25 ns bound on every path from the pin, remove
hold only on the paths into the three synchronizers, and check hold into
the address-phase registers by a ``set_min_delay`` of minus the mean
``hclk`` arrival, which is an AHB input of minimum 0 at the mean arrival.
From ``6_final.func.fast.hresetn.rpt`` (r8, FF)::

    min_delay/hold group hclk
    u_regs.ready$_SDFFE_PP1P_/D (SDFHx2_ASAP7_75t_R)   20.88  130.53  109.64 (MET)
    u_regs.active$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)   21.12  137.26  116.14 (MET)
    u_regs.response$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)   20.59  157.39  136.80 (MET)
    max_delay/setup group path delay
    u_ahb_reset.stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1228.46  125.10 1103.36 (MET)
    u_desc_fifo.u_ahb_reset_sync.stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1229.47  124.19 1105.27 (MET)
    u_cmap_link.u_ahb_reset_sync.stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1229.25  123.92 1105.33 (MET)

The shift mode was left as it was: scan enable selects every flop's scan
input there, so the pin reaches no address-phase register.

Cells added by the flow
-----------------------

From ``scripts/cell_growth.py`` on the synthesized and the routed netlist.
Placed cells include taps and endcaps; sign-off's count leaves those and
the macros out (171,250 in r7, 171,166 in r8).

==================================  ========  ========
Class                               r7        r8
==================================  ========  ========
synthesized cells                   143,063   141,990
tap cells and endcaps               8,068     8,068
hold buffers at SRAM inputs         3,298     3,440
hold buffers behind scan inputs     325       10
hold buffers on scan shift paths    8,473     8,275
hold buffers on functional paths    965       1,021
setup, fanout and slew repair       14,728    16,513
clock tree                          1,829     1,934
port buffers and scan-port gates    428       431
placed cells                        179,327   179,243
==================================  ========  ========

The scan-input class was the one larger than its cause, and the fix above
removed it. Fanout and slew repair of the synthesized netlist is the largest
class: most of it is added by the repair at placement, 1,966 cells of it on
``scan_en`` alone in r7, with the rest spread over about 4,800 nets. The
shift paths take a hold buffer at about a third of the 28,662 links, at the
flow's 15 ps hold margin. SRAM inputs take about 2.3 buffers a pin against
the macros' 50 ps hold. These follow from their causes and were left.

Other changes in this run
-------------------------

* The sine table holds the 283 even entries under a 9-bit index, and the
  phase generator counts in units of two points. 141,990 cells were
  synthesized against 143,063 in r7.
* The surviving mutants are answered by ``make survivors``. This run's
  mutant draw caught 27 of 30 and 16 of 20.

==========================  ==============  ==============
Figure                      r7 (b97a8da)    r8 (43ef17a)
==========================  ==============  ==============
setup slack, worst          +43.9 ps        +42.4 ps
hold slack, worst (FF)      +10.5 ps        +9.7 ps
path-metric loop            +83.9 ps        +49.0 ps
clock slew, worst           28.6 ps         29.4 ps
clock skew                  28.4 ps         35.4 ps
IR drop (estimate)          1.17%           1.08%
power (estimate)            60.0 mW         60.1 mW
placed cells                171,250         171,166
standard-cell area          25,953 um2      25,944 um2
SLVT share                  8.1%            6.4%
die                         328.32 x        330.912 x
                            206.82 um       206.82 um
==========================  ==============  ==============

Not done here: the record check is not judged in a recording run, and the
lock check ran in this working checkout. Run r9 repeats the run from a clean
checkout and compares.
