Run r18: the flow's timer reads a gate's inputs one at a time, as sign-off
==========================================================================

Run r18 lays out the sources of run r17 again, with one change to the flow:
every session of the place-and-route tool now takes each input of a gate
alone, as the sign-off timer does, where it had taken inputs that carry the
same signal as switching together (``tools/pnr_session.tcl``). The layout
was signed off with ``make signoff-record`` in the working checkout at
commit 8a91092 (8 layout threads, 6 sign-off jobs). The RTL, the
constraints and the netlist of synthesis are run r17's.

The cause of own-agreement's miss in run r17
--------------------------------------------

Run r17's own check ``own-agreement`` failed in shift mode at SS: the
flow's worst setup slack was 166.8 ps and sign-off's 175.8 ps, on the
``set_max_delay`` crossing from ``u_desc_fifo.storage[1][36]`` to
``u_ingress.pre_total[7]``. The two path reports of that layout list the
same cells, pins, loads and slews. They part at one gate: the AO32x2
``_180871_``, from A2 to Y, took 102.3 ps in the flow's timer and 94.8 ps in
sign-off's, with the same input slew (63.2 ps), the same load (12.2 fF) and
nearly the same output slew. Its A2 and A3 are on one net.

Reads of the same layout, in scratch sessions outside the repository (the
excerpt is ``tools/log_excerpts/joint_inputs_r17.txt``):

* OpenROAD, which runs the sign-off timer, with the flow's own SPEF and
  sign-off's settings, read 175.8 ps, sign-off's figure. The SPEF is not
  the cause.
* The place-and-route tool's delay calculation of that arc gave the same
  table value as OpenROAD's (90.07 ps) and then added 7.37 ps for inputs
  that switch together. Its timer does so by default wherever two inputs of
  a gate are on one net.
* With that reading turned off, the same session read 175.7 ps in shift
  mode at SS, and every mode and corner within 0.8 ps of sign-off.
* The adders' CON-to-SN arcs are not the cause. Sign-off's timer counts
  them: OpenROAD with sign-off's settings read 175.8 ps with them and
  189.2 ps with every FAx1 and HAxp5 CON-to-SN arc disabled. Run r17's
  record, the README and the integration notes had said that sign-off
  leaves them out; they now say that it counts them. Only the tool's model
  writer leaves them out, which ``make handoff`` corrects as before.

The change
----------

``tools/pnr_session.tcl`` sets the reading off, and ``flow/common.tcl``
sources it first in every session of the tool, so placement, the clock
tree, every repair, routing, the final reports and ``own-agreement`` all
time as sign-off does. The file is an input of every layout stage, so the
flow reran from the floorplan: 3 min 9 s to the merged GDS. Timing each
input alone is the less pessimistic reading; sign-off, which judges the
block, reads the same.

Sign-off
--------

``make signoff-record`` (``r18_agreement/signoff.txt``), 1 h 1 min of
sign-off on 6 jobs and 71 min with the own checks::

    PASS  slack        36 of 36 items passed, 1983 s
    PASS  power        4 of 4 items passed, 2120 s
    PASS  drc          3 of 3 items passed, 3278 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS geranium_pucch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed (``r18_agreement/own_checks.txt``), own-agreement
within 2.9 ps::

    func   slow    setup       55.9         52.9        +2.9
    shift  slow    setup      254.3        253.7        +0.6
    slack agreement: 0 failed
    own checks: PASS

The FAIL lines in that excerpt are the self-tests' spoiled inputs, each
followed or preceded by its PASS line. During the sign-off a second make
call in the working checkout rebuilt every layout stage from the same
inputs; it wrote a DEF with the same bytes (md5 4f657702), and the clean
checkout below rebuilt and signed off the layout alone.

================================  ==============  ==============
Figure                            r17             r18
================================  ==============  ==============
placed cells                      157,175         156,783
spare modules, cells              125, 1,750      126, 1,764
cell area without spares (um2)    24,885          24,822
cell area with spares (um2)       25,062          25,000
power (mW, estimate)              59.345          59.356
clock network, registers (mW)     6.517, 13.356   6.473, 13.386
hold buffers, scan shift paths    565             578
hold buffers, SRAM inputs         434             402
repair cells                      10,160          9,822
path-metric loop (ps)             +59.4           +68.8
clock skew clk, hclk (ps)         51.7, 4.4       46.3, 3.6
clock skew, sign-off (ps)         47.3            43.3
setup, func SS (ps)               +48.0           +52.9
setup, shift SS (ps)              +175.8          +253.7
hold, worst (ps)                  +7.1 (FF)       +7.3 (FF)
static IR drop (estimate)         1.20%           1.16% (8.1 mV)
SLVT share of placed cells        6.5%            8.0%
wire length (um)                  1,452,630       1,438,755
flow against sign-off (ps)        9.0 (fails)     2.9
================================  ==============  ==============

The power figures rest on the SRAMs' typical-only views and the specified
2 mW per macro, so they are estimates.

Views
-----

``make handoff`` in the working checkout after the sign-off
(``r18_agreement/view_checks.txt``, 2 min 48 s): 95 of 95 items passed.
The LEF equals release 1.1's (427 pins and the size), the models agree
with the block's timing within 1.10 ps over both edges, and the SDC's port
slacks within 0.00 ps::

    PASS  lef same pins              427 pins and the size equal to flow/release_1_1.pins.lef
    handoff checks: PASS

Clean checkout
--------------

``make signoff`` on a clean clone of commit 964567f (empty ``HOME``, the
lock beside the clone, 8 layout threads, 6 sign-off jobs; 1 h 16 min,
beside the working checkout's own checks and ``make handoff`` for its
first quarter hour) rebuilt the layout from RTL with the same DEF bytes
(md5 4f657702) and compared its figures with the committed record
(``r18_agreement/clean_signoff.txt``)::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS geranium_pucch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    slack agreement: 0 failed
    own checks: PASS

``make signoff`` exited with status 0.

Not made
--------

* No ``--release`` run and no views on a clean checkout: release 1.2 stays
  the current release.
* ECO 2 is not made on this layout (its patches are for the unmended base
  of commit 4f24d1d).
