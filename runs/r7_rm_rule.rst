Run r7: the scaled Reed-Muller choice, signed off from a clean checkout
=======================================================================

``make signoff THREADS=8`` on a fresh clone of commit b97a8da, the first
commit after the RTL freeze that changes the RTL. The change and its
reason are in the design review (last row) and in the Reed-Muller choice
study of the reference model (``model/studies/rm_choice.py``, whose output
is committed beside it).

Cause and fix
-------------

The rule reported the Reed-Muller hypothesis with the larger bare
correlation metric. The whitened and unwhitened inputs come from
differently scaled combiners, so under interference the unwhitened metric
was often the larger one although only the whitened hypothesis had decoded
the payload. The rule now compares each metric relative to the sum of
\|r(i)\| of its own 32 inputs. In the RTL the Reed-Muller decoder adds up
that sum while it reads the channel LLRs, and report selection registers
the unwhitened result and decides a cycle later.

=====================  =====================  ==========  ==========
SNR, interference      whitened hypothesis    bare rule   new rule
                       decoded                reported    reported
=====================  =====================  ==========  ==========
0 dB, none             200                    198         200
-6 dB, none            176                    131         177
0 dB, 10 dB            200                    154         200
0 dB, 20 dB            198                    66          197
-3 dB, 20 dB           193                    34          191
=====================  =====================  ==========  ==========

(200 format 2 occasions per point, 4 PRBs, 2 symbols, A = 11.)

Verification: the model's self-checks (53), the regenerated cases, in which
52 Reed-Muller reports changed to the whitened hypothesis, and four new
occasions at 20 dB interference in run ``mix``, two of which the bare rule
would have reported wrongly. All 12 bench runs and the four-state run pass,
and so do the unit benches of the decoder (with a check of the scale) and
of the selection (with equal products from different metrics).

Result
------

SIGNOFF PASS, 27 checks passed, none failed or pending, and every own
check passed (``signoff_r7/summary.txt``, ``signoff_r7/own_checks.txt``).

==========================  ==============  ==============
Figure                      r6 (3ba28df)    r7 (b97a8da)
==========================  ==============  ==============
setup slack, worst          +40.5 ps        +43.9 ps
hold slack, worst           +12.1 ps        +10.5 ps
clock slew, worst           26.5 ps         28.6 ps
clock skew                  28.4 ps         28.4 ps
IR drop (estimate)          1.15%           1.17%
power (estimate)            59.5 mW         60.0 mW
synthesized cells           142,076         143,054
registers                   28,535          28,670
placed cells                170,422         171,250
standard-cell area          25,804 um2      25,953 um2
core utilization            56.4%           56.6%
coverage, lines/branches    99.5/99.3%      99.5/99.3%
mutants                     26/30, 16/20    26/30, 16/20
==========================  ==============  ==============

The mutant draw is the same as before, and its survivors are the ones
argued in the verification plan; none lies in the new logic, which the
draw did not reach. The flow's own final report showed -9.9 ps on a
scan-in path, which exists only under the flow's combined constraints
(``scan_en`` free, scan ports given the functional budget). Its chain of
about 30 hold buffers, inserted for the fast corner, overshoots the slow
corner's window. Sign-off times scan ports in the shift mode only, whose
worst setup slack is +340 ps.
