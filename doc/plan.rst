Geranium-PUCCH physical and clocking plan
=========================================

Geranium-PUCCH is hardened as one flat ASAP7 block, ``geranium_pucch``,
with nine SRAM macros, closed at 800 MHz at the slow corner (0.63 V, 100 C).
Data enters on the west edge and leaves on the east edge. The macros follow
that flow from west to east: whitening matrices, channel LLR memory and the
two macro columns of the polar decoder. Signals and clocks route on M1 to
M7. M8 and M9 are left to the SoC's power mesh.

Every area and power figure that involves the SRAMs rests on their abstract
LEF and typical-only views, so it is an estimate. Cell figures are measured,
and each names the run that measured it.

Outline
-------

The macros are the kit's fakeram views. Their signal pins all lie on one
vertical edge, on M4, and they block M1 to M4 only.

=================  ====================  =============  =========  ==========
Macro              Instances             Size (um)      Area each  Area (um2)
=================  ====================  =============  =========  ==========
fakeram_256x128    u_wmat_lo             16.72 x 84.0   1,404.5    1,404.5
fakeram_256x64     u_wmat_hi, u_chllr    16.72 x 42.0   702.2      1,404.5
fakeram7_64x256    u_pllr0 to u_pllr3,   33.25 x 46.8   1,556.1    7,780.5
                   u_cmap
fakeram7_128x64    u_dbits               16.72 x 21.6   361.2      361.2
total                                                              10,950.6
=================  ====================  =============  =========  ==========

The block is about 3.2 times the size first estimated (53,000 placed cells,
about 8,500 um2 of cells). PE_PER_PATH = 8 is the smallest value that meets
the report latency bound (see Report latency), so the polar decoder cannot
be made smaller through that parameter. The transform buffers and the polar
decoder's registers were not in the first estimate. Run r1 found 7,673
registers in ``u_transform`` and 10,777 in ``u_polar``, 4,408 of them
partial sums, where the estimate had about 10,600 flops for the whole
block. The planned size was therefore corrected to the measured one, and
neither function nor PE_PER_PATH was cut.

==========================  ===========  ====
Figure                      Value        Run
==========================  ===========  ====
synthesized cells           141,981      r8
registers                   28,662       r8
placed cells                171,166      r8
standard-cell area          25,944 um2   r8
macro area                  10,951 um2   r8
==========================  ===========  ====

The area per cell held, at 0.15 um2 a cell (25,944 um2 over 171,166 placed
cells) against the 0.16 um2 assumed, so only the count was off.

Utilization is cells and macros over the core. The outline was sized once,
at the outline freeze, from the floorplan facts of a full synthesis of the
RTL, and is kept in ``flow/outline.json`` with the areas it was sized from.

==========================  ===========
Item                        Value
==========================  ===========
flops                       28,722
cell area                   21,732 um2
scan growth                 2,094 um2
macro area                  10,951 um2
==========================  ===========

The scan growth is the area that the swap of every flop for its SDFH twin
adds. At the starting utilization of 53%:

* core area = (21,732 + 2,094 + 10,951) / 0.53 = 65,616 um2
* core height = sqrt(65,616 / 1.6) = 202.5 um, rounded to two rows (0.54 um)
* core width = 1.6 x 202.5 = 324.0 um, rounded to a site (0.054 um)

The core is 324.0 x 202.5 um (750 rows of 6,000 sites, 65,610 um2) and
exactly 1.6 to 1. Equal margins on all sides would take the die off that
ratio, so the die adds 64 sites (3.456 um) on the west and east and 8 rows
(2.16 um) on the north and south. It is 330.912 x 206.82 um, exactly 1.6
to 1, and 68,439 um2, within the die-area goal of 68,440 um2.

The outline is not resized when the netlist changes. The netlist of run r8
(21,255 um2 of cells and 2,089 um2 of scan growth) fills 52.3% of the core
at the floorplan and 56.6% at the end of the flow.

Floorplan
---------

``flow/floorplan.py`` places the macros, their keep-outs and the pin edges
from the frozen outline. Coordinates are in um from the lower-left corner of
the core. Die coordinates add 3.456 um in x and 2.16 um in y.

==============  ================  ============================================================
Zone            x range           Contents
==============  ================  ============================================================
west band       0 to 19.44        stream pins, 6% of the core width and at least 12 um
whitening       19.44 to 36.16    ``u_wmat_lo`` at the north edge and ``u_wmat_hi`` below it,
                                  pins east, logic south of them
front end       36.16 to 178.09   no macro, 133.9 um between the pin keep-outs of the
                                  whitening and channel LLR macros
LLR memory      178.09 to 194.81  ``u_chllr`` at the south edge, pins west, logic north of it
decoder, west   199.15 to 232.40  ``u_pllr0`` at the north edge, ``u_pllr1`` below it and
                                  ``u_dbits`` at the south edge, pins east
decoder strip   232.40 to 271.30  no macro, between the two columns' pin edges
decoder, east   271.30 to 304.55  ``u_pllr2`` at the north edge, ``u_pllr3`` below it and
                                  ``u_cmap`` at the south edge, pins west
east band       304.55 to 324.0   report pins, 6% of the core width and at least 12 um
==============  ================  ============================================================

The decoder strip is the wider of 12% of the core width (38.88 um) and the
two path LLR keep-outs of 11.34 um with their halos (27.0 um), so it is
38.9 um wide. ``floorplan.py`` stops when a macro leaves the core or the
front end is narrower than 15% of the core width.

================  ================  ======  ==================  ==================  ============
Instance          Macro             Orient  Lower left, core    Lower left, die     Pins face
================  ================  ======  ==================  ==================  ============
u_dmrs.u_wmat_lo  fakeram_256x128   MY      19.440, 118.260     22.896, 120.420     east
u_dmrs.u_wmat_hi  fakeram_256x64    MY      19.440, 72.090      22.896, 74.250      east
u_llr.u_chllr     fakeram_256x64    R0      178.092, 0.000      181.548, 2.160      west
u_polar.u_pllr0   fakeram7_64x256   MY      199.152, 155.520    202.608, 157.680    east (strip)
u_polar.u_pllr1   fakeram7_64x256   MY      199.152, 104.490    202.608, 106.650    east (strip)
u_polar.u_dbits   fakeram7_128x64   MY      215.676, 0.000      219.132, 2.160      east (strip)
u_polar.u_pllr2   fakeram7_64x256   R0      271.296, 155.520    274.752, 157.680    west (strip)
u_polar.u_pllr3   fakeram7_64x256   R0      271.296, 104.490    274.752, 106.650    west (strip)
u_polar.u_cmap    fakeram7_64x256   R0      271.296, 0.000      274.752, 2.160      west (strip)
================  ================  ======  ==================  ==================  ============

Each instance is the ``u_macro`` inside the named wrapper. Lower-left
corners are snapped down to the site and the row. In the layout of run r8
the die y coordinates were also snapped up to multiples of 0.048 um, which
raised ``u_wmat_lo`` by 12 nm and ``u_wmat_hi``, ``u_pllr1`` and
``u_pllr3`` by 6 nm against the table.

Every macro has a halo of 2.16 um on each side, and the rows are cut around
it. Stacked macros therefore stand about 4.2 um apart, and ``u_chllr`` stands
4.34 um west of the decoder's west column. Every row segment ends in a tap
cell on both sides, so a gap of any width beside a macro is tapped. In front
of the pins a keep-out at 50% density leaves room for the pins' drivers,
receivers and hold buffers. Its depth follows from the pin density and is
given in the flow's description (Physical flow, Keep-outs).

The cells are placed without regions, so each unit settles where its
connections pull it. The picture shows the final layout of run r8, with
each unit's cells in a colour of their own.

.. figure:: placement.png
   :width: 100%

   Cells of the final layout of run r8 by unit, with the macros outlined
   and their pin edges dark. A cell that synthesis left without a
   hierarchical name is given the unit of the nearest register or macro
   that it drives. The cells of no unit are mostly the ``scan_en`` buffer
   tree. The counts add up to the 171,166 placed cells of the run.

In run r8 the front end kept to the west half. ``u_transform`` fills the
south-west quarter, ``u_dmrs`` lies around the whitening macros in the
north-west, and ``u_combiner`` lies east of the whitening macros. ``u_rm``
lies along the north edge between x = 80 and 155 um. ``u_report`` lies west
of the centre, between x = 105 and 140 um and y = 75 and 130 um. ``u_llr``
lies along the south edge west of ``u_chllr``, and ``u_desc_fifo``,
``u_cmap_link`` and ``u_regs`` sit south of the centre, also west of
``u_chllr``. ``u_polar`` fills the east half around and between its macro
columns. Its path-metric unit (``u_metric``) lies west of ``u_pllr0`` and
``u_pllr1``, south of ``u_rm``, with four fifths of its 515 registers within
x = 118 to 161 um and y = 112 to 176 um.

Pins
----

All outputs come from registers. The port budgets are given in the
integration notes (Geranium-PUCCH integration notes, port budgets).

======  ==========================================================  ====  =====
Edge    Ports                                                       Pins  Layer
======  ==========================================================  ====  =====
west    ``clk``, ``rst_n``, RE stream, matrix stream                217   M4
east    reports                                                     79    M4
north   ``hclk``, ``hresetn``, AHB-Lite                             95    M5
south   ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``       34    M5
======  ==========================================================  ====  =====

Releases 1.0 and 1.1 let the pin placer put each group on its edge, at
least two tracks apart and 5 um from the corners, and choose the positions
by wire length. From release 1.2 the pins are frozen: the floorplan places
every signal pin at its place, layer and size in release 1.1's abstract
(``flow/release_1_1.pins.lef``, written by ``flow/lef_pins.py`` from the
abstract of run r12), through ``flow/frozen_pins.py``, which stops the flow
if a port has no pin there or the abstract's size is not the die's. A new
synthesis had moved 385 of the 427 pins by up to 10 um along their edges
(run r13), which the integrator's abstract must not see. In run r8
the west group lies between y = 62 and 190 um of the die, the east group
between y = 6 and 102 um, and 87 of the 95 north pins between x = 126 and
174 um, north of ``u_regs``, ``u_desc_fifo`` and ``u_cmap_link``. The port
registers are not held at their pins. The report registers of run r8 lie
170 to 217 um west of the east edge, and output buffers next to the pins
drive the ports.

Power grid
----------

The block has one supply pair, VDD and VSS. Its grid is:

=====  ==========  ==========  ==========  ==============================================
Layer  Direction   Width (um)  Pitch (um)  Use
=====  ==========  ==========  ==========  ==============================================
M1     horizontal  0.018       0.54        rails on the row boundaries
M5     vertical    0.12        5.4         straps, also over the macros' M4 pins
M6     horizontal  0.288       5.4         straps
M7     vertical    0.544       10.8        straps over the full height, block supply pins
=====  ==========  ==========  ==========  ==============================================

Pitches are per net, with VDD and VSS straps interleaved. Macros connect
from the M5 straps to their M4 supply pins. The M1 rails join the M5 straps
by via stacks, and signal V1 cuts are kept 30 nm from the stacks' V1 cuts,
as the rule deck asks.

Static drop is limited to 3% per rail at the typical corner (0.70 V),
which is 21 mV on VDD and 21 mV on VSS. This is the block's share only.
Drops in the SoC's mesh and in the block add, so the SoC budgets its own
share above the block's M7 pins. The block's analysis feeds each rail at
the points where the SoC's M8 straps, taken as one per net every 20 um,
cross the block's M7 straps. That gives about 22 straps times 7.5 crossings,
or 170 feed points per net, and not whole straps.

The planning current is 60 mA (42 mW at 0.70 V), set before synthesis.
The nine macros take 18 mW at 2 mW each. The logic is allowed 24 mW, about
twice a switched-capacitance estimate from the first size estimate (10,600
flops at 1.5 fF of clock load each, and 53,000 cells at 1 fF and 15%
activity, at 800 MHz). Average current density is 1.6 uA/um2. The densest
load is ``u_dbits``, 2.9 mA over 361 um2 (7.9 uA/um2).

The 21 mV is divided between the grid's levels as follows. The estimates
use the platform's layer and via resistances and assume twice the average
density in the logic. They are estimates.

======================================  ==========  ===================  ====================
Level                                   Allocation  Estimate, logic      Estimate, u_dbits
======================================  ==========  ===================  ====================
M7 straps between feed points           5 mV        0.7 mV               0.7 mV
M7 to M6 vias and M6 straps             4 mV        0.3 mV               2.7 mV
M5 straps and vias to rails or pins     4 mV        0.9 mV               1.0 mV
M1 rails between M5 straps              2 mV        0.5 mV               none
reserve for the power estimate          6 mV
total                                   21 mV       2.4 mV               4.4 mV
======================================  ==========  ===================  ====================

Drop scales with current, so the grid holds the limit up to about four
times the planning current. The sign-off drop analysis replaces these
estimates with the routed grid and the workload's power. In run r8 the
workload's power was 60.1 mW, 33.9 mW of it in the SRAMs, or 1.4 times the
planning figure, and the worst static drop was 7.5 mV (1.08%). Both are
estimates.

Clocks
------

=====  =========  ===========  =================  ================
Clock  Port       Period       Setup uncertainty  Hold uncertainty
=====  =========  ===========  =================  ================
clk    ``clk``    1.25 ns      30 ps              8 ps
hclk   ``hclk``   2.5 ns       75 ps              8 ps
=====  =========  ===========  =================  ================

The two clocks are asynchronous. In the shift mode both run at 100 MHz
(10 ns) and only shift paths are timed. Timing uses 5% derates on cells and
nets, early and late, and 10% on the SRAM instances, which have typical
views only.

The ``clk`` tree is rooted at the west pin and serves every flop and all
nine macros. The macros' clock pins hang on the register tree, each behind a
buffer of its own, and are not given a tree of their own, because a separate
macro tree spreads their arrival times against the flops that read them and
costs hold buffers.

Each leaf buffer drives up to 40 registers within 50 um. In run r17 that
gave 1,367 tree buffers and 6.52 mW of clock network power in the
workload, where leaves of 24 registers within 40 um gave 2,150 buffers and
7.72 mW, which broke the power target.

Each macro's clock arrival is planned from its own paths. Every macro input
needs 50 ps of hold at every corner, while the registers that drive it are
clocked from the same leaves and change about one clock-to-output (25 to
40 ps) after the edge. With the macro clocked at its neighbours' leaf, each
input therefore needed about 2.3 hold buffers in release 1.1 (3,440 in
all). Release 1.2 feeds each macro's buffer earlier, from a net higher in
the tree. The clock-tree step starts from the net that feeds the nearest
register leaf and moves the buffer's input up one buffer level at a time,
as long as the macro's inputs still miss the flow's hold margin and their
setup slack at the slow corner stays above 20 ps (the setup repair's 10 ps
and as much again for routing). A move that takes the setup below that is
taken back, and so is one that leaves less than 30 ps of hold at the
registers that the macro's outputs reach. That hold binds at the slow
corner, because the macros' clock-to-output (218 ps in their typical-only
views) does not slow down with the tree. The outputs gain setup from the
earlier clock. The climb stops at a clock gate, so each macro keeps its
unit's enable. The
step writes the chosen net, the number of levels and the slacks of each
macro to ``4_cts.sram_clock.rpt``. The hand-off timing models and SDC files
are written from the routed layout and so carry the new latencies.

The flow repairs hold to a margin of 5 ps at both corners, in place of the
15 ps of release 1.1. The margin covers the difference between the flow's
hold slack and sign-off's, which was at most 3.0 ps at the fast corner in
run r12. The flow's own agreement check fails when that difference exceeds
5 ps, so a layout on which the margin no longer covers it does not pass.
After global routing the flow repairs slew and capacitance once more on the
routes' parasitics, then setup and hold: in run r13 placement's estimate
had left nine memory write-data pins, on x1 drivers 36 um from the macro,
up to 36 ps over the slow corner's 320 ps limit once routed.
Clock nets are routed on M5 and M6 where possible, since those layers have
less than half the resistance per micron of M2 and M3. The ``hclk`` tree
serves only ``u_regs``, ``u_desc_fifo`` and the ``hclk`` side of
``u_cmap_link``, which lie south of the centre in run r8.

Every crossing data path has ``set_max_delay 1.25 -ignore_clock_latency``
with ``set_false_path -hold``. Nothing else is excepted. The two flops of
each ``sync_2ff`` are placed next to each other. The longest crossing path,
the descriptor queue from ``u_desc_fifo`` to ``u_ingress``, has most of
the 1.25 ns for buffers.

Each unit that idles has one clock gate (``clock_gate``, an ICG cell) near
its flops. Its enable is forced on while the unit's reset is high, and its
test enable is ``scan_en`` or ``test_mode``.

Resets
------

Each reset pin passes a ``reset_sync`` in its own domain and then drives
synchronous resets. Run r8 placed both synchronizers near the centre, next
to ``u_regs``, and not at the clock pins. The synchronized reset is an
ordinary data input at every flop and is timed at full speed. Its fan-out
tree is built by the timing repair and checked like any other path. Each
raw pin also reaches the other domain's synchronizer, which clears that
side's queue pointers and handshakes. In test mode the synchronizers are
bypassed. The reset lengths and effects are given in the
interface specification (Geranium-PUCCH interface, resets).

Scan
----

Every flop is a scan flop (SDFH) with a synchronous reset. There are
sixteen chains: chains 0 to 14 on ``clk`` and chain 15 on ``hclk``, so no
chain crosses a clock domain. Chains are balanced within each domain and
stitched by location after the first global placement, with their ends at
the south edge. No chain ends on the first stage of a synchronizer.

Chain 15 holds every ``hclk`` flop (register staging, descriptor queue
storage and code-map staging). In run r8 it holds 1,188 flops and chains 0
to 14 hold 1,831 or 1,832 each, so the ``clk`` chains set the shift time
per pattern.

The chains are ordered again once the clock tree is built, before hold
repair. Consecutive flops on different clock leaves see the skew between
those leaves, up to about 40 ps, against a shift path of one clock-to-output,
and in release 1.1 a third of the links crossed leaves, which took 8,275
hold buffers. The new order keeps the sixteen chains, their domains, the
balance within each domain and the synchronizer rule, and links the flops
of one leaf together wherever possible. The step writes the new order to
``4_cts.chains`` and reports the links that still cross leaves. The scan
shift simulation on the routed netlist proves each chain's length and
polarity in that order, and a trace of the routed netlist's chains compares
them with the file flop for flop. The chains' port gates move with the
chain ends and take ``scan_en`` from the leaf buffer nearest to them.

``scan_en`` enters on the south edge and has a designed distribution,
because it only has to settle within the 10 ns shift period and is held
constant in the functional mode. The pin drives one root buffer (BUFx16f),
the root drives one buffer at the middle of each of 16 columns of the core
(BUFx16f), and each column buffer drives the leaf buffers of its column
(BUFx12f), each at the centre of at most 120 scan enable pins. The leaf
nets and buffers are marked so that the repairs leave them alone. The root
and column nets cross the core and need repeaters on their wires, which the
repair adds. Both sign-off modes hold ``scan_en`` constant, and the timer
then gives its nets no slew, so the flow's final report checks slew and
capacitance with ``scan_en`` and ``test_mode`` free. The own check
``own-scan-en`` times ``scan_en`` as data, one corner a session: the shift
mode's constraints with ``scan_en`` free, an input delay of at most 2.0 ns
and at least 0 after each clock's mean arrival (the budget of the other
scan inputs), and each clock judged at its own scan flops and scan
outputs. It fails on a negative setup or hold slack, or on a scan flop
whose shift enable no timed path reaches. In release 1.1 the
repair built a tree of 1,838 buffers on ``scan_en``, 27 levels deep.
``test_mode`` gets a buffer tree from the repair. In test mode every clock
gate is open and the reset synchronizers are bypassed.

Report latency
--------------

The worst case is format 3 with N = 512. Its steps follow the schedule in
the specification (Geranium-PUCCH specification, schedule and report
latency).

=====================================  ======
Step                                   Cycles
=====================================  ======
front-end tail, format 3 (Tf)          360
channel copy, both hypotheses          136
polar decode, whitened, D(512)         1,428
polar decode, unwhitened, D(512)       1,428
traceback, selection, report           80
report latency L                       3,432
bound                                  3,500
margin                                 68
=====================================  ======

D(512) is 1,408 cycles without stalls plus 20 for the pipeline registers
of the memory path. The 1,408 are four memory stages (node sizes 256 to
32) of 3N/16 = 96 cycles each, then 64, 64, 128 and 256 cycles for node
sizes 16 to 2 and 512 for the leaves. A memory stage takes 3N/16 because
the path LLR macros are single-port: its F and G visits each read the
parent once (N/8 words of 16 LLRs in all) and write their outputs once
(N/16 words). With eight processing elements per path, one word of 16 LLRs
feeds all of them for one cycle, so the stage runs at the port's rate.
Fewer processing elements would need more than one cycle per word and the
bound would be missed. The 68-cycle margin (85 ns) rules out a second
cycle in the path-metric loop, which would add a cycle per leaf, or N per
hypothesis.

Throughput
----------

The ingress accepts at most one RE every five cycles, or 500 cycles per
100 REs. A design-point occasion (format 3, 4 PRBs, 14 symbols, N = 512)
has 12 x 4 x 14 = 672 REs and takes 3,360 ingress cycles. The back end
needs 136 + 2 x 1,428 = 2,992 of them, so 368 cycles (11%) are spare and the
ingress never waits for the decoder on that workload. Its front-end tail
(360 cycles) ends long before the next occasion's last RE, and the two
channel LLR buffers alternate. An occasion with N = 512 and fewer than
2,992 / 5 = 599 REs is decoder-bound and is throttled by ``re_ready``.

Path-metric loop
----------------

The loop from the path metric registers back to themselves is the block's
main timing risk. It must close in one 1.25 ns cycle with no timing
exception, and its worst slack is reported on its own in every run record.
In the cycle of an information leaf the sixteen candidates take their
penalties with saturation, each key is compared with the fifteen others,
the ranks are counted, and the eight survivors with their parent indexes
are selected and written back.

The loop is kept to that cycle by holding everything else off it:

* The size-2 node's cycle writes the left leaf's LLR F(a, b) and both
  possible right leaf LLRs, G(a, b, 0) and G(a, b, 1), into registers. The
  survivor selection carries each candidate's right leaf LLR along with its
  metric, so no leaf LLR passes the crossbar inside the loop.
* The parent pointers that steer the crossbar are registered. The crossbar
  uses them from the next cycle on.
* Partial sums, CRC and PC registers are copied in the cycle after the
  decision, as the microarchitecture gives (Geranium-PUCCH
  microarchitecture, units).

The remaining depth is estimated from the kit's slow-corner Liberty
(RVT NAND2 at a light load about 35 ps, SDFHx1 clock to output about
110 ps and setup about 40 ps):

=========================================  ============  ==========
Step                                       Gate levels   ps
=========================================  ============  ==========
clock to output                                          110
penalty from magnitude and sign            1             35
metric plus penalty, saturated at 255      7             245
key comparisons (9 bits)                   5             175
rank count (15 inputs)                     6             210
survivor select (rank decode, 16 to 1)     5             175
normalisation                              3             105
setup and uncertainty                                    70
total                                      27            1,125
=========================================  ============  ==========

That leaves about 125 ps of the 1.25 ns for wires and derates, which
requires the unit to be compact. The placer is given no region for it
(Floorplan shows where run r8 put it). In run r8 the project's own check
found +49.0 ps of slack on the loop's 515 registers. If a placement shows
the loop failing, the remedies in order are lower threshold voltage cells
on the loop within the 32% SLVT limit, then merging the penalty addition
into the comparison as one three-operand compare.

Spare cells
-----------

From release 1.3 the layout carries spare modules for changes after
tape-out. The likely changes are small and sit in control logic: a
descriptor or register rule in ``u_regs`` and ``u_desc_fifo``, a field of
the report in ``u_report``, or a state bit of the decoders' sequencers. Such
a fix is a few compares, a multiplexer or a gated condition, and at most a
register. Each module therefore holds every kind once or more, so that a fix
of ten to twenty gates finds all its kinds within reach:

=========  ======================  =====  =============================================
Kind       Cell                    Count  Typical use
=========  ======================  =====  =============================================
nand2      NAND2x1_ASAP7_75t_R     4      any logic, with the inverters
nor2       NOR2x1_ASAP7_75t_R      2      conditions and decodes
inv        INVx1_ASAP7_75t_R       2      polarity, and as the smallest delay
aoi21      AOI21x1_ASAP7_75t_R     1      gated conditions and multiplexers
oai21      OAI21x1_ASAP7_75t_R     1      gated conditions and multiplexers
xor2       XOR2x2_ASAP7_75t_R      1      compares and parity
buf        BUFx2_ASAP7_75t_R       1      a long new net
dff        DFFHQNx1_ASAP7_75t_R    1      a state bit or a retimed condition
tielo      TIELOx1_ASAP7_75t_R     1      ties every signal input of the module low
=========  ======================  =====  =============================================

A module is 14 cells in one row, 8.05 um wide with 0.216 um between cells,
and 1.414 um2 of cells. Modules are placed after global placement and the
scan stitch (``flow/spares.tcl``), fixed, on a 25 um grid over the core,
each at the nearest free row span to its grid point. A point midway
between four grid points gets a module too where at least 12 control
registers (``u_regs``, ``u_desc_fifo``, ``u_cmap_link``, ``u_ingress``,
``u_report``, the polar sequencer and traceback) stand within 12.5 um. The
grid puts a module centre within 17.7 um of every point, and a cell of
each kind lies at most 4 um from its module's centre, so every row point
is within 25 um of every kind with margin for points that fall on a macro.

The layout of run r17 has 96 modules on the grid, 29 at control clusters
and 9 grid points on macros without a module: 125 modules, 1,750 cells and
176.8 um2, 0.74% of the other standard cells after placement (within 0.5%
to 1.5%). Its worst row point is 22.1 um from the nearest spare flop.

Every input of a module, the spare flop's clock included, is tied to its
tie cell's net, and outputs stay open, so a spare draws only leakage. Every
spare cell, tie cell and tie net is dont_touch, so that no repair sizes,
moves or removes them. A spare flop on the clock tree would draw clock power
in every cycle: with the flops balanced as leaves, the base of run r16 drew
0.57 mW more (0.46 mW in the tree and 0.11 mW in the flops) and missed the
60.0 mW power target. With the clock tied low the tree builder never sees
the flops. For each module ``flow/spares.tcl`` records the clock of the
registers nearest to it, and a change that takes a spare flop joins its
clock pin to the nearest leaf net of that clock, one more sink on M1 to M4.
The placed-design check in CI lets the spare flops' clock pins pass as
unclocked, and no other pin.

Spare flops are plain DFFHQN cells created after the chains were
stitched, so no spare is on a scan chain. The floorplan and scan targets
(``make check-targets``, in CI) hold every layout to the spares' count,
mix, area, reach, tie-off, placement, dont_touch and chains, and
``make check-targets-selftest`` shows each of those items failing on a
spoiled copy.

Engineering change orders
-------------------------

A change to a released block is made as an engineering change order (ECO)
on that release's routed database. The released RTL, bench, constraints and
flow scripts stay as they are, so that ``make`` still rebuilds the released
database and its figures. An RTL or bench change is a patch in ``eco/``,
which ``make`` applies to a copy under the build folder. The ECO itself is a
scripted flow stage that starts from the released ``6_final.odb``, and it has
a sign-off configuration of its own with the same limits, a frozen table and
its own targets (Geranium-PUCCH specification, Release 1.1 change).

Releases 1.0 to 1.2 have no spare cells, so ECO 1 added cells in free
sites and changed every base layer under them. From release 1.3 the layout
carries spare cells (Spare cells, above), and a change that fits them is
made in metal alone (ECO 2).

A change to sources whose layout has not been released goes into the
sources and is laid out by a new run of the flow instead. The four mends
of run r17 (the polar decoder's PC rule and its frozen-and-PC leaves, the
core ring's map flags, and the queue clear against registered handshakes)
touch the eight path slots of the polar metric, the ingress and the
descriptor queue, with a new signal between the last two, and the base
with spare cells had not been released, so run r17 lays out the mended
sources with spare cells from RTL.

ECO 1: descriptor range check (release 1.1)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The change refuses a DESC_PUSH whose descriptor is out of range and adds
STATUS[6] (Geranium-PUCCH interface specification, Descriptor ranges). A
push takes effect only in its data phase and only with an OKAY response,
through the registered response, so the queue pointer and the busy flags
need no change. The ECO touches the AHB register file only:

=============================  ==================================================================
Item                           Change
=============================  ==================================================================
``u_regs.desc_error``          new register, reset by the synchronized hresetn, set by a refusal
``u_regs.response``            next state also takes the range check
``u_regs.ready``               next state also takes the range check
``hrdata[6]``                  reads ``u_regs.desc_error`` in STATUS
range check                    new logic that reads words 0 and 1 of the next queue slot from
                               the existing ``u_desc_fifo.storage`` registers, with the DESC
                               word in its data phase forwarded from ``hwdata``
=============================  ==================================================================

The stage runs in this order:

1. Synthesis of the patched RTL, with the release's script, libraries and
   constraints.
2. The fan-in cones of the changed registers and outputs above are copied
   from that netlist into the released database. A cone ends at a register,
   a macro or an input port, whose net is found in the database by the
   register's or the port's name. Gate and net names are new. hrdata is a
   read multiplexer of registers, not a register, so its bit 6 is taken as
   an output cone.
3. The changed registers' D pins and the output are connected to the new
   cones. Gates of their old cones that are then left without a load are
   removed, repeatedly until none is left. Gates that the old cones share
   with unchanged logic keep their loads and stay.
4. The new cells are placed in free sites beside ``u_regs``, with every
   unchanged cell locked. The fill and decap cells of those sites are
   removed first and the gaps are filled again afterwards.
5. The new register becomes a scan flop on the clock leaf net of
   ``u_regs.response``, which no clock gate drives, and is inserted into
   the hclk scan chain (chain 15) between the two consecutive chain flops
   nearest to it. Chain 15 grows by one flop, which the scan shift check
   and the integration notes give. The block has no ATPG patterns to
   regenerate.
6. Only nets whose pins changed are routed again, incrementally, after
   setup and hold repair that may add buffers to the new nets only.
7. Parasitics are extracted, every mode is timed at every corner, and the
   GDS is written, as in the release flow. The ECO's sign-off configuration
   then runs every check of the release, DRC, LVS, antennas and IR drop
   included, because every base layer under the new cells changes.

The ECO netlist is proved equal to the patched RTL by the equivalence
checker, through the fresh synthesis of the patched RTL, as the release's
netlist is to its RTL. Sign-off's own register-by-register proof compares
the ECO's layout with the released synthesized netlist into which the same
cones are put (``flow/eco_synth.py``), because the unchanged logic keeps the
release's gates in both. Against the fresh synthesis, whose unchanged logic
took other gates, that proof left the 124 registers of
``u_report.rm_queue`` undecided. The bench, coverage and mutants run on the
patched design.

ECO 2: DMRS count against the length (release 1.3), metal-only
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The change refuses a format 3 descriptor whose DMRS symbol count does not
fit its length, as 3GPP TS 38.211, clause 6.4.1.3.3.2 (DM-RS positions for
PUCCH formats 3 and 4) allows it:

==============  ===================
DMRS symbols    Format 3 symbols
==============  ===================
1               4
2               4 to 14
4               10 to 14
==============  ===================

Any other pair is refused like a field out of range (Geranium-PUCCH
interface specification, Descriptor ranges): ERROR, nothing queued,
STATUS[6] set. Format 2 has no DMRS symbol field to check. The sources from
run r17 on do not have this rule. It is made on the routed database of the base with spare cells of commit
4f24d1d (run r16), and runs at that commit alone (``eco/``), in metal only: no cell is added, removed, moved or resized, and M5 to M7
and V4 to V6 keep every shape.

The patch does not copy cones. It forces the symbol count that the existing
range check reads below 4 when the pair is refused, which the check already
refuses for format 3, so no gate of the check changes and the registers
``u_regs.ready``, ``u_regs.response`` and ``u_regs.desc_error`` take the new
rule through their old cones. A pair is judged only where the check would
pass (DMRS 1, 2 or 4 and 4 to 14 symbols), which lets the patch read single
bits (``eco/rectify.sv``). The stage runs in this order:

1. The nets that carry word 0 bit 8 and word 1 bits 0 to 4 and 6 of the
   checked descriptor (the multiplexer of the DESC word in its data phase
   and the next queue slot) are found in the base netlist by simulation of
   4,096 random patterns against their definition in ``eco/taps.py``
   (``flow/eco_taps.py``). Bits 0 and 1 are found only inverted, which the
   patch takes as they are. The two nets whose loads the patch takes must
   reach no register but the three above.
2. The patch is synthesized with only the spare gates allowed: three
   AOI21, two OAI21, three inverters and one NAND2.
3. Each gate takes the free spare of its cell nearest to the fixed pins
   that it joins, and then once more nearest to its placed neighbours
   (``flow/eco_spares.py``). The mapping stops on a patch net longer than
   45 um (half the perimeter of its pins' box). The gates use spares of
   modules ``spare_m054``, ``spare_m055`` and ``spare_m109``, within 19 um
   of the check, and the longest patch net spans 37.7 um.
4. In the base database the used spares' inputs are cut from their tie
   nets and joined to the patch nets, the loads of the two symbol nets move
   to the patch outputs, and the wires of every changed net are removed.
5. In a scratch database read from that DEF, every other net's wire becomes
   a special wire, which the router keeps as it lies. The changed nets are
   routed on M2 to M4, and their new wiring alone is put into the ECO's DEF
   (``flow/eco_splice.py``).

Nineteen nets change: the nine patch gates' outputs, the seven tapped nets
and the tie nets of the three modules used. The bound of the sign-off goal
is 25 (nine gates, seven taps and up to nine modules). The change draws
M1, V1, M2, V2, M3, V3 and M4; M5 and above, the base layers and the cells
keep the base's masks. ``make eco-metal-check`` holds the final DEF to the
base's: components, pins and special nets equal, every unchanged net's
wiring equal, and the changed nets on the free layers only.

The new paths run from the hclk registers and ``hwdata`` through the
check words, up to four patch gates in series and the old check to the
three registers. The worst of them, from ``hwdata[2]`` to
``u_regs.ready``, had +317.8 ps of setup slack at SS against +607.9 ps in
the base (the design review's timing of the ECO database), inside the
1,100 ps input delay that the AHB-Lite budget leaves ``hwdata``. The 45 um
bound keeps that path above the +30 ps target by the review's wire
estimate (25 um more on each of its five nets still left about +61 ps).
The arcs from the format, DMRS and low symbol bits into the forced bits are
new paths, not longer old ones, so hold is judged at FF rather than
assumed. No buffer is allowed, so a hold miss could be mended only by
another spare or a longer route. Setup and hold are judged by sign-off at
every corner and by ``own-agreement`` on the ECO's database.

Sign-off's equivalence compares the ECO's routed netlist with the base's
synthesized netlist into which the same patch gates are put on the same
nets (``flow/eco_metal_synth.py``), so that the unchanged logic keeps the
base's gates on both sides. The equivalence checker proves the routed
netlist equal to the patched RTL through its fresh synthesis
(``make eco-equiv``).
