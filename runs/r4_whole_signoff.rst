Run r4: whole sign-off of the r2 layout
=======================================

``signoff run signoff/geranium_pucch.toml -j 6 -D build=build/r2``, on the
layout of run r2 (commit 54644e5), both modes at the SS, TT and FF corners,
about 49 minutes. A first whole run on r1 was stopped after it showed the
SRAM clock fault (``r2_first_layout.rst``).

Result: SIGNOFF FAIL, 26 checks passed and three failed. The summary lines
are in ``signoff_r2/summary.txt``. Main figures:

==========================  ===========
Figure                      r2
==========================  ===========
setup slack, worst          +40.6 ps (func, SS)
hold slack, worst           +12.4 ps (FF)
clock skew                  44.8 ps
port skew                   12.3 ps
IR drop                     1.07% (7.5 mV)
power                       59.6 mW
placed cells                174,322
==========================  ===========

Failing items, each now a row of ``signoff/pending``:

::

  FAIL  drc   fail rule/V1.S.3: 160 of 'Min. corner-to-corner spacing between two V1
              instances ...' ; stock blocks have none
  FAIL  clocks  fail slew/func/TT: 70.465 ps (at most 60), u_polar.parity_flags[220]$_DFFE_PP_/CLK;
              3 of 28535 pins over
  ERROR record  runs/signoff.csv has no row for geranium_pucch

The V1 markers come from the router and were not seen by its own checker;
the deck ran on 139 of 693 windows, so the count is a sample. The slew
misses sit on one leaf of the polar decoder's gated branch. Neither was
fixed in this landing: the next run changes the clock-tree leaf buffer on
that branch and tries the router's via spacing settings, then an ECO round
on the routed database. Not run: the hand-off Liberty views were written
but not compared with the layout, and no --record run was made.
