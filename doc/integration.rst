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

Port budgets
------------

Each budget is the part of the period that the SoC may use outside the
block. It is measured from the mean arrival of the block's own clock at
its port registers, after the clock tree, and not from the clock pin. The
Liberty views carry the block's clock insertion delay, so the SoC's timing
sees it when it reads them. Sign-off holds every port register close to
that mean arrival.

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

Placement and power
-------------------

The block is a rectangle of 245.12 x 153.2 um with its long side west to
east. It uses M1 to M7. M8 and M9 above it carry the SoC's power mesh and
no signals.

The supply pins are VDD and VSS, both on M7: vertical straps 0.544 um wide
over the full height of the block, the two nets interleaved, each net at a
pitch of 10.8 um. The SoC's M8 straps must cross them with vias at every
crossing. The block's static drop of at most 3% per rail (21 mV at 0.70 V)
was planned with the block fed only at those crossings, with one M8 strap
per net every 20 um. A coarser M8 pitch invalidates that result. The drop
of the SoC's own mesh, from the bumps to the block's M7 pins, is not part
of the block's 3% and must be budgeted by the SoC on top of it.

An instance may be placed in any orientation that keeps its M7 straps
vertical (R0, MX, MY or R180). A quarter turn would make them parallel to
the SoC's M8 straps, with no crossings to feed them. A mirrored instance
swaps its pin edges accordingly, so the front end must then abut the edge
that carries the RE stream.

Hand-off views
--------------

The views are built by the Makefile from the routed database.

=========  =================================================================
View       Content
=========  =================================================================
GDS        the full layout with the nine SRAM macros merged
LEF        abstract with signal pins on M4 (west, east) and M5 (north,
           south), supply pins on M7, and obstructions on M1 to M7
netlist    flat Verilog with the scan chains stitched, macros as instances
SDC        one file for each mode, ``func`` and ``shift``
Liberty    timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
SPEF       parasitics extracted from the routed block
=========  =================================================================

The SRAMs have typical views only and are derated by 10% in the block's
timing. Timing in the Liberty models that passes through an SRAM is
therefore an estimate. Until sign-off passes, the README states that the
block is not signed off and from which run the views come.

Software
--------

Software configures each instance over AHB-Lite. The block checks no
field, so every value below must be within the ranges of the interface
specification.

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
check relies on them after a reset.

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
only by ``rst_n``.

After ``hresetn`` alone, queued descriptors are lost, but occasions already
received or decoding finish and report. Every map reads busy until the core
is idle (STATUS[3]), so software waits for that before it writes a code
map, and then pushes the lost descriptors again. REs that the front end
sends for a lost descriptor are dropped by the tag check and set
STATUS[5]. The first AHB transfer after ``hresetn`` is released is taken
with wait states (``hreadyout`` low) until the block's own reset has ended,
so the master must accept wait states on it.
