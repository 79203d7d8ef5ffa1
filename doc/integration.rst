Geranium-PUCCH integration notes
================================

The baseband SoC carries four instances of ``geranium_pucch``, one per
100 MHz carrier. Each instance receives its carrier's PUCCH format 2 and
format 3 occasions from the carrier's front end, takes its whitening
matrices and configuration from the SoC, and sends one report per occasion
to the MAC. The instances share no signals and can be placed, clocked and
reset independently.

=====================  ==========================================================
Connection             Per instance
=====================  ==========================================================
RE stream              from the carrier's front end, which abuts the west edge
matrix stream          from the SoC's source of whitening matrices, west edge
reports                to the MAC interface across the die, east edge
AHB-Lite slave         a 4 KB region on the configuration fabric (``haddr[11:0]``)
scan                   16 chains to the SoC's test controller, south edge
=====================  ==========================================================

The ports, registers, descriptor and reset behaviour are specified in the
interface specification (Geranium-PUCCH interface).

Clocks and resets
-----------------

``clk`` runs at 800 MHz and ``hclk`` at 400 MHz, with no phase or
frequency relation required between them. The four instances may share
both clock sources. In the shift mode both clocks run at 100 MHz.

``rst_n`` and ``hresetn`` are active low and are released synchronously to
their own clocks. The block synchronizes each of them again, so the SoC's
reset controller needs no knowledge of the other clock. Each reset must be
held for the minimum length that the interface specification gives
(Geranium-PUCCH interface, resets). A separate pair of resets per instance
is recommended, so that one carrier can be recovered without stopping the
others. ``test_mode`` and ``scan_en`` must be tied to 0 in functional
operation.

Outline and pins
----------------

The block is a rectangle of 330.912 x 206.82 um with its long side west to
east, exactly 1.6 times its north-south side. The core of 324.0 x 202.5 um
(6,000 sites of 0.054 um by 750 rows of 0.27 um) is frozen. The margin
around it is 64 sites (3.456 um) on the west and east edges and 8 rows
(2.16 um) on the north and south edges, so the die keeps the core's aspect
ratio.

=======================================  ======  =====
Ports                                    Edge    Layer
=======================================  ======  =====
``clk``, ``rst_n``, ``re_*``, ``mx_*``   west    M4
``rpt_*``                                east    M4
``hclk``, ``hresetn``, AHB-Lite          north   M5
``scan_en``, ``test_mode``, scan chains  south   M5
=======================================  ======  =====

Every signal pin touches its edge. In releases 1.0 and 1.1 the pin placer
set the order along each edge. From release 1.2 the floorplan places every
pin where release 1.1's abstract has it, so the positions, layers and sizes
below hold for all three releases, and ``make handoff`` checks that the
abstract's pins and size equal release 1.1's. In the views of release 1.0 (run r10, the layout of run r8 rebuilt unchanged) the
pins stood as follows, measured from the south-west corner:

======  =======================================================================
Edge    Order (release 1.0)
======  =======================================================================
west    ``rst_n`` at 62 um, ``clk`` at 84 um, ``re_tag`` from 93 to 95 um,
        ``re_valid``, ``re_ready``, ``re_first``, ``re_last``, ``mx_prb``,
        ``mx_valid``, ``mx_ready`` and ``mx_last`` from 109 to 113 um,
        ``mx_data`` from 114 to 190 um with the ``re_data`` bits among them
        from 134 to 148 um
east    ``rpt_payload`` and ``rpt_metric`` from 6 to 27 um with ``rpt_crc_ok``
        and ``rpt_whitened`` at 25 um, ``rpt_length``, ``rpt_tag`` and
        ``rpt_format`` from 94 to 98 um, ``rpt_valid`` at 102 um
north   ``htrans[0]`` and ``hprot[3]`` at 5 um, the AHB-Lite data, address,
        control and handshake pins with ``hclk`` and ``hresetn`` from 126 to
        174 um, ``hprot[2:0]`` and ``hburst`` at 325 to 326 um
south   all 16 ``scan_in`` pins and ``scan_out[1:0]`` at 5 to 7 um,
        ``scan_en`` and ``test_mode`` at 159 um, the other 14 ``scan_out``
        pins from 323 to 326 um
======  =======================================================================

Placement and power
-------------------

The block uses M1 to M7. M8 and M9 above it carry the SoC's power mesh and
no signals.

The supply pins are VDD and VSS, both on M7: vertical straps 0.544 um wide
over the full height of the block, the two nets interleaved, each net at a
pitch of 10.8 um. The SoC's M8 straps must cross them with vias at every
crossing. The block's static drop of at most 3% per rail (21 mV at 0.70 V)
was planned with the block fed only at those crossings, with one M8 strap
per net every 20 um, and sign-off analyses it with the same feed points. A
coarser M8 pitch invalidates that result. In release 1.0 (run r10) the worst
drop was 1.08% (7.53 mV), an estimate. The drop of the SoC's own mesh, from the bumps
to the block's M7 pins, is not part of the block's 3% and must be budgeted
by the SoC on top of it.

An instance may be placed in any orientation that keeps its M7 straps
vertical (R0, MX, MY or R180). A quarter turn would make them parallel to
the SoC's M8 straps, with no crossings to feed them. A mirrored instance
swaps its pin edges accordingly, so the front end must then abut the edge
that carries the RE stream.

Port budgets
------------

Each budget is the part of the period that the SoC may use outside the
block. It is measured from the mean arrival of the block's own clock at
its port registers, after the clock tree, and not from the clock pin.
Sign-off holds every port register close to that mean arrival.

===================  ======  =====  ===========  ============  =========================
Ports                Edge    Clock  Input delay  Output delay  Driver and load
===================  ======  =====  ===========  ============  =========================
``re_*``             west    clk    450 ps       450 ps        BUFx4_ASAP7_75t_R, 4 fF
``mx_*``             west    clk    500 ps       500 ps        BUFx4_ASAP7_75t_R, 4 fF
``rpt_*``            east    clk                 550 ps        10 fF
``h*`` (AHB-Lite)    north   hclk   1.1 ns       1.1 ns        BUFx4_ASAP7_75t_R, 10 fF
scan and test        south   both   2.0 ns       2.0 ns        BUFx4_ASAP7_75t_R, 10 fF,
                                                               shift mode at 100 MHz
===================  ======  =====  ===========  ============  =========================

``re_ready`` and ``mx_ready`` are held to the same budget as their streams'
inputs. The report outputs have no backpressure. ``clk`` and ``rst_n`` enter
on the west edge, ``hclk`` and ``hresetn`` on the north edge.

In the hand-off SDC the budgets count from a named register clock pin
(``-reference_pin``), the one nearest the mean clock arrival at the file's
corner, as the sign-off constraints find it in the place-and-route tool's
timer. A reference pin was chosen over numbers against the clock because a
number holds the mean arrival of one corner only, and because it loses the
clock reconvergence credit that a port path gets for the part of the tree
that it shares with the reference register. That register is found at each
corner anew, and the credit depends on where it sits in the tree. In release 1.0
the nearest register of each clock differed between SS and FF, so each
mode has one file per corner. The files of the shift mode name the same
pins as those of the functional mode at the same corner:

=====  ==============================================  =====================================================
Clock  Reference pin at SS (release 1.0)               Reference pin at FF (release 1.0)
=====  ==============================================  =====================================================
clk    ``u_polar.node16[2][73]$_DFFE_PP_/CLK``          ``u_dmrs.u_multiplier.imag_real_high[14]$_DFF_P_/CLK``
hclk   ``u_desc_fifo.storage[0][231]$_DFFE_PP_/CLK``    ``u_desc_fifo.storage[0][234]$_DFFE_PP_/CLK``
=====  ==============================================  =====================================================

The reference pins are instance pins of the delivered netlist, and each
file reads in a timer with the netlist and SPEF alone. Sign-off's own timer
finds its reference registers on its own delay calculation, so its port
slacks can differ from those of the hand-off files by the difference
between the two timers. In release 1.0 that timer put the mean arrival of
``clk`` at 337 ps (SS) and 200 ps (FF), and that of ``hclk`` at 187 ps and
110 ps, with no port register more than 13.7 ps from the mean of its clock.

Timing models
-------------

The Liberty models describe the functional mode at SS (0.63 V, 100 C) and
FF (0.77 V, 0 C), each written in a timing session of its own corner. Their
setup and hold constraints carry the block's 5% derates. Their
clock-to-output and clock insertion delays are plain delays, which the
SoC's timer derates like those of any cell. The models are written without
the driving cells of the port budgets, which the SoC's own drivers replace.
An output's tables count its pin capacitance into the load. Path exceptions
given with ``-through`` or ``-to`` are not in the models, so a port that
such an exception bounds is held in the model to the plain timing of its
clock.

The kit's full and half adders have timing arcs from one output to the
other (``CON`` to ``SN``). The place-and-route tool's timer counts them, but
its model writer leaves them out, which made the model faster than the
block at every port whose worst path runs through such an arc. ``make
handoff`` therefore times the block twice at each corner, with and without
those arcs, and shifts each affected setup, hold or clock-to-output table
of the written model by the difference, so that the model is never faster
than the block (``flow/model_fold.py``; a comment at the head of each model
says so). In release 1.0 that raised the rising setup of ``mx_prb[0]`` to
``mx_prb[6]`` by 9.82 ps at SS and 2.16 ps at FF, and their falling setup
by 0.76 ps at SS; no other table changed. The sign-off timer counts the
same arcs: on the layout of run r17, with them disabled, it read 13.4 ps
more setup slack in shift mode at SS. An SoC timer that leaves them out, as
the model writer does, can read its flat timing of those seven ports up to
9.8 ps better than the model.

The clock insertion delay that the models carry, from the clock pin to the
register and macro clock pins, is:

=====  ====================  ====================
Clock  SS (release 1.0)      FF (release 1.0)
=====  ====================  ====================
clk    307.2 to 361.8 ps     180.0 to 223.1 ps
hclk   149.0 to 158.8 ps     95.0 to 101.3 ps
=====  ====================  ====================

The view check found each of these equal to the block's own insertion
delay on the routed database with SPEF (0.00 ps difference, run r10).

The scan chains are timed in the shift mode only, with the hand-off SDC of
that mode against the netlist and SPEF. ``rst_n`` and ``hresetn`` have
only a bound of 1.25 ns to both domains (Clocks and resets).

Chains 0 to 14 hold the ``clk`` registers, 1,831 or 1,832 flops each.
Chain 15 holds the ``hclk`` registers: 1,188 flops in release 1.0 and 1,189
in release 1.1, whose new register ``u_regs.desc_error`` sits between
``u_regs.refill_count[0]`` and ``u_regs.maps_held``. Each flop inverts, so a
chain of odd length inverts the shifted data.

Software
--------

Software configures each instance over AHB-Lite. Since release 1.1 a
DESC_PUSH whose descriptor breaks a range of the interface specification
(Descriptor ranges) gets an ERROR response, queues nothing and sets
STATUS[6] (desc_error), which only ``hresetn`` clears. Release 1.0 checks
no field. Fields that are in range but disagree with each other, such as an
E that does not follow from nPRB and the symbols, are not checked in either
release and give an undefined report.

Code maps. A code map holds the frozen and PC flags of one polar code,
chosen by software for each code length and payload. Each of the 16 maps is
4 words of 256 bits. To write a word, software writes the eight staging
registers and then CMAP_WRITE, and waits for STATUS[4] to fall before it
stages the next word. A map must be written before any descriptor that
names it is pushed. While a queued or running occasion names a map, the map
is busy (STATUS[31:16]) and a write to it gets an ERROR response.

Descriptors. Software writes the 13 descriptor words and then DESC_PUSH.
Up to two descriptors can be queued (STATUS[1:0]). Software supplies the
scrambling and DMRS sequence states with the 1,600-step advance and the PRB
offset already applied, the format 3 base sequence fields with any group
or sequence hopping resolved per symbol, the channel interleaver size T,
the rate-matching mode, and the three shifts for the occasion's signal
level. Consecutive occasions should carry different tags, because the tag
check relies on them after a reset. After a refused push software sends
neither the matrices of that descriptor nor, unless it pushes a corrected
descriptor before any later one, its occasion, whose REs are otherwise
dropped by the tag check with STATUS[5].

Matrices. A descriptor with new_matrices set announces nPRB matrices, which
are sent on the matrix stream in queue order, each with its PRB in
``mx_prb``. An occasion that announces matrices starts only after all of
them are written. A descriptor without new_matrices uses the matrices last
written for its PRBs.

Reports. A report arrives a fixed number of cycles after the occasion's
last RE, set by the format and code length (Geranium-PUCCH specification,
schedule and report latency). The MAC can plan on that latency and needs
no handshake.

Reset recovery
--------------

After ``rst_n`` alone, every occasion in the core is lost without a report,
the descriptor queue is empty, a pending code-map write is dropped and
every map is free. Software waits until STATUS[2] shows the core out of
reset, repeats any code-map word whose write had not completed, and pushes
again the descriptors of occasions still to be received. The MAC treats the
reports of occasions in flight as missing. STATUS[5] (re_error) is cleared
only by ``rst_n``, and STATUS[6] (desc_error) only by ``hresetn``.

After ``hresetn`` alone, queued descriptors are lost, but occasions already
received or decoding finish and report. Every map reads busy until the core
is idle (STATUS[3]) and for a few hclk cycles after, so software waits until the map's flag in
STATUS[31:16] reads 0 before it writes the map, and then pushes the lost
descriptors again. REs that the front end sends for a lost descriptor are
dropped by the tag check and set STATUS[5]. The matrix source sends no
matrix of a lost descriptor, but it finishes a matrix whose first beat was
taken. The first AHB transfer after ``hresetn`` is released is taken
with wait states (``hreadyout`` low) until the block's own reset has ended,
so the master must accept wait states on it.

Hand-off views
--------------

``make handoff`` builds every view of release 1.0 from its routed
database into ``build/geranium_pucch/handoff/``, and those of release 1.1
from the ECO's routed database into ``build/geranium_pucch_eco/handoff/``,
and then checks each of them. The views are never committed. The LEF of
release 1.1 equals that of release 1.0 pin for pin, which ``make handoff``
checks, so a floorplan made for either release takes the other. The
netlist, SPEF, SDC and Liberty files of a release belong together: the SDC
files name reference pins of registers that synthesis named and that are
chosen per corner from the release's own clock tree, so an SDC must only be
used with the netlist of the same release.

================================  ==========================================================
File                              Content
================================  ==========================================================
``geranium_pucch.gds``            the routed layout merged with the kit's cells, one top
                                  cell ``geranium_pucch``, the nine SRAMs as cells of their own
``geranium_pucch.lef``            abstract of the die, signal pins on their edges and layers,
                                  VDD and VSS on M7, obstructions on M1 to M7
``geranium_pucch.v``              the flat routed netlist with the scan chains, without fill,
                                  decap and tap cells, as sign-off judged it
``geranium_pucch_ss.spef``        parasitics of the routed block, for SS
``geranium_pucch_ff.spef``        the same for FF
``geranium_pucch_func_ss.sdc``    functional mode, SS
``geranium_pucch_func_ff.sdc``    functional mode, FF
``geranium_pucch_shift_ss.sdc``   scan shift mode, SS
``geranium_pucch_shift_ff.sdc``   scan shift mode, FF
``geranium_pucch_ss.lib``         timing model at SS
``geranium_pucch_ff.lib``         timing model at FF
================================  ==========================================================

The kit has one set of extraction rules, so the two SPEF files hold the
same extraction, as sign-off also times every corner on one extraction.
No TT model is delivered. The kit has no layout for its SRAMs, so their
cells in the GDS hold the outline, pin shapes and pin labels of the SRAMs'
LEF, and must be replaced by the SoC's SRAM layouts of the same names.

Each view is checked by a script of the project's own, which prints one
line per item and fails the target if any item fails:

=======  ====================================================================
View     Check
=======  ====================================================================
LEF      size equal to the frozen die, every signal pin on the edge and layer
         of the plan, the same pins as the netlist's ports, VDD and VSS on M7,
         obstructions on M1 to M7
GDS      one top cell ``geranium_pucch`` of the frozen size, nine SRAM
         instances whose cells span their LEF size, no empty cell
netlist  the same instance count, names and masters as the routed database
         without its fill, decap and tap cells
SDC      each file, read alone with the database and SPEF, gives at every
         port the worst setup and hold slack of the sign-off constraints of
         its mode and corner within 1 ps. It needs no helper, variable or
         other file, and every reference pin is in the netlist
Liberty  at SS and FF, the model's setup, hold, earliest and latest
         clock-to-output of every timed port equal the block's own timing on
         the database with SPEF within 2% or 2 ps, and so does the clock
         insertion delay
=======  ====================================================================

``make handoff-selftest`` runs each check on a spoiled copy of its view and
passes only where the check fails on the spoiled item.

Release 1.0 is commit b028caf. Its views were made in run
r10 on a clean checkout of that commit, from the layout that ``make
signoff`` rebuilt there (the layout of run r8, unchanged), on the frozen
330.912 x 206.82 um die. ``make signoff`` ended in SIGNOFF PASS with every
own check passing, ``make handoff`` passed all 66 items of the five view
checks (LEF 8, GDS 5, netlist 5, SDC 16, Liberty 32), and ``signoff run
--release`` ended in SIGNOFF PASS with nothing open
(``runs/r10_release_1_0.rst``). The SDC files gave the sign-off
constraints' worst port slacks to 0.00 ps in both modes at SS and FF. The
largest model difference was 1.46 ps, at the latest clock-to-output of
``hrdata[1]`` at SS; that of the matrix-stream setup at SS, which failed by
3.24 ps before the model correction (run r9), was 0.24 ps. ``make
handoff-selftest`` passed in the same clone, each check failing on its
spoiled view.

Release 1.1 is commit 538a099, ECO 1 on the routed layout of release 1.0.
Its views were made in run r12 on a clean checkout of that commit, beside
release 1.0's views rebuilt from the same checkout. ``make signoff`` ended
in SIGNOFF PASS for both releases with every own check passing, and ``make
handoff`` passed all 66 items for each release. The SDC files of release
1.1 gave the sign-off constraints' worst port slacks to 0.00 ps in both
modes at SS and FF, the largest model difference was 1.48 ps (``hrdata[1]``,
SS, AHB latest), and the LEF equals that of release 1.0 pin for pin
(``runs/r12_release_1_1/view_checks.txt``). Its models give ``hclk`` an
insertion delay of 151.0 to 160.9 ps at SS and 96.7 to 103.0 ps at FF,
about 2 ps more than release 1.0's. The SDC files of release 1.1 name other
reference registers than release 1.0's, again the same in both modes:

=====  ==============================================  =====================================================
Clock  Reference pin at SS (release 1.1)               Reference pin at FF (release 1.1)
=====  ==============================================  =====================================================
clk    ``u_polar.write_word[548]$_DFFE_PP_/CLK``        ``u_report.rm_whitened_payload[5]$_DFFE_PP_/CLK``
hclk   ``u_desc_fifo.storage[1][109]$_DFFE_PP_/CLK``    ``u_desc_fifo.storage[1][200]$_DFFE_PP_/CLK``
=====  ==============================================  =====================================================

Release 1.2 is a new layout of release 1.1's sources at the same die,
pins and clocks (Geranium-PUCCH specification, Release 1.2 targets). Its
figures below come from ``make handoff`` on the layout of run r14; run
r15's ``make handoff`` on the release commit eb2ad15 gave the same result
lines. Its LEF
equals release 1.1's pin for pin (427 pins and the size). The SDC files
name other reference registers, again the same in both modes:

=====  ==================================================  ==============================================
Clock  Reference pin at SS (release 1.2)                   Reference pin at FF (release 1.2)
=====  ==================================================  ==============================================
clk    ``u_polar.u_psum.group_bits[6][2][1]$_DFF_P_/CLK``  ``u_polar.node16[7][43]$_DFFE_PP_/CLK``
hclk   ``u_cmap_link.stage[154]$_DFFE_PP_/CLK``            ``u_desc_fifo.storage[1][39]$_DFFE_PP_/CLK``
=====  ==================================================  ==============================================

Each SRAM's clock buffer is fed from higher in the tree than the leaf of
the registers beside it (Geranium-PUCCH physical and clocking plan,
clocking), so the SRAMs are clocked earlier than their neighbours. At SS
the ``clk`` registers' mean arrival is 366.4 ps and the SRAM clock pins see
319.8 ps (``u_polar.u_cmap``) to 344.1 ps (``u_dmrs.u_wmat_lo``), with
``u_polar.u_pllr1`` alone at 385.2 ps, where its inputs needed no earlier
clock (``6_final.sram_clock.rpt``). No port arc passes through an SRAM, so
this shows in the models only through the insertion delay, whose range
covers the register and macro clock pins. Its minimum is now an SRAM clock
pin, not a register's: the earliest ``clk`` pins of the routed layout at SS
are those of ``u_polar.u_cmap``, ``u_polar.u_dbits`` and
``u_polar.u_pllr3`` (read on the database of run r14):

=====  ====================  ====================
Clock  SS (release 1.2)      FF (release 1.2)
=====  ====================  ====================
clk    288.4 to 365.8 ps     175.1 to 227.3 ps
hclk   151.5 to 161.0 ps     93.4 to 100.3 ps
=====  ====================  ====================

Release 1.3 is a new layout of release 1.2's sources with spare cells
(Geranium-PUCCH physical and clocking plan, Spare cells), and ECO 2 on it
in metal alone. Its views are those of the ECO 2 layout. The figures below
come from ``make handoff`` on the working checkout's layouts of run r16
(trial r16a, the final flow):
every check of both view sets passed, and the ECO's LEF equals the base's,
which equals release 1.1's pin for pin (427 pins and the size). The SDC
files of the ECO name these reference registers:

=====  ========================================================  ====================================================
Clock  Reference pin at SS (release 1.3)                         Reference pin at FF (release 1.3)
=====  ========================================================  ====================================================
clk    ``u_transform.g_bank[1].g_row[15].engine_entry[7]``       ``u_dmrs.u_multiplier.product_real[11]$_DFF_P_``
       ``$_DFF_P_/CLK``                                          ``/CLK``
hclk   ``u_desc_fifo.storage[1][52]$_DFFE_PP_/CLK``              ``u_desc_fifo.storage[1][355]$_DFFE_PP_/CLK``
=====  ========================================================  ====================================================

ECO 2 changes these masks between the base and the ECO, and no other:

===========================  =========================================================
Masks                        Content
===========================  =========================================================
M1, V1, M2, V2, M3, V3, M4   the 19 nets of the change (nine of them new), routed on M2
                             to M4 with V1 cuts on the spares' pins
===========================  =========================================================

The base layers, V0 and M5 and above hold the base's shapes
(``make eco-metal-check`` on the layouts of run r16; sign-off's frozen
check passed 13 of 13 items on ECO 2 of the trial base r16a, and has not
yet run on the final base). The
block's 115 spare modules stay in the abstract's obstructions like any
other cell. The 115 spare flops are leaves of the clock trees, so they add
clock power (about 0.57 mW in run r16) but no clock sink changes in an ECO
that uses one.

Estimates
---------

The SRAMs have typical views only and are derated by 10% in the block's
timing. No port arc of the release 1.0 models passes through an SRAM, and the
Liberty check names any arc that does as an estimate. The minimum clock
period in the models covers every path inside the block, the SRAMs' own
included, so it is an estimate. So are the static drop and the power, which
rest on the specified 2 mW of each SRAM, and the SRAM cells of the GDS,
which hold only what the LEF gives.
