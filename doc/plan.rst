Geranium-PUCCH physical and clocking plan
=========================================

Geranium-PUCCH is hardened as one flat ASAP7 block, ``geranium_pucch``,
with nine SRAM macros, closed at 800 MHz at the slow corner (0.63 V, 100 C).
Data enters on the west edge and leaves on the east edge, and the floorplan
follows that flow: stream ingress, whitening matrices, front end, channel LLR
memory, polar decoder, report. Signals and clocks route on M1 to M7. M8 and
M9 are left to the SoC's power mesh.

Every area and power figure that involves the SRAMs rests on their abstract
LEF and typical-only views, so it is an estimate. Cell figures are planned
values until the first synthesis replaces them.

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

The planned size is 53,000 placed cells. At about one flop (SDFHx1,
0.36 um2) in five cells and 0.11 um2 for the rest, a cell averages
0.16 um2, so the cells take about 8,500 um2.

Utilization is cells and macros over the core. At the starting
utilization of 53%:

* core area = (10,951 + 8,500) / 0.53 = 36,700 um2
* core height = sqrt(36,700 / 1.6) = 151.4 um, core width = 242.3 um

The die is 245.12 x 153.2 um, exactly 1.6 to 1, with the core 1.08 um
(four rows, twenty sites) inside it on every side. Snapped to the
0.27 um rows and 0.054 um sites, the core is 559 rows by 4,499 sites,
242.95 x 150.93 um (36,668 um2), which gives 53.05%. The outline is
derived again from the measured cell area at RTL freeze and is then fixed.

The macro columns below need a core height of at least 149.4 um. If the
measured cell area is below about 8,000 um2, the 53% outline is shorter
than that, and ``u_cmap`` moves to the north end of the decoder strip.

Floorplan
---------

Coordinates are in um from the lower-left corner of the core.

==========  ================  ===============================================================
Zone        x range           Contents
==========  ================  ===============================================================
west band   0 to 14           pin registers, ``u_ingress``, reset synchronizer of ``clk``
whitening   14 to 36.7        ``u_wmat_lo`` (north) and ``u_wmat_hi`` (south), pins east,
                              with a 20.9 um channel between them at mid-height
front end   36.7 to 80        ``u_dmrs``, ``u_combiner``, ``u_transform`` and ``u_llr`` from
                              west to east, with ``u_regs``, ``u_desc_fifo`` and the hclk
                              side of ``u_cmap_link`` along the north edge
LLR memory  80 to 102.7       ``u_chllr`` (pins west, facing ``u_llr``) and ``u_rm``
decoder     102.7 to 228.95   two macro columns and the strip between them
east band   228.95 to 242.95  ``u_report`` and the report pin registers
==========  ================  ===============================================================

The RE and matrix data reach ``u_dmrs`` through the channel between the
whitening macros, and cross over the macros on M6 where needed.

==========  =================  ======  ================  ==================
Instance    Macro              Orient  Lower left        Pins face
==========  =================  ======  ================  ==================
u_wmat_lo   fakeram_256x128    MY      16.00, 64.90      east
u_wmat_hi   fakeram_256x64     MY      16.00, 2.00       east
u_chllr     fakeram_256x64     R0      84.00, 54.50      west
u_pllr1     fakeram7_64x256    MY      104.72, 1.00      east (strip)
u_pllr0     fakeram7_64x256    MY      104.72, 50.80     east (strip)
u_cmap      fakeram7_64x256    MY      104.72, 100.60    east (strip)
u_pllr3     fakeram7_64x256    R0      193.70, 1.00      west (strip)
u_pllr2     fakeram7_64x256    R0      193.70, 50.80     west (strip)
u_dbits     fakeram7_128x64    R0      193.70, 100.60    west (strip)
==========  =================  ======  ================  ==================

The decoder strip runs from x = 142.97 to 188.70 (45.7 um) between the
pin edges of the two columns. The processing elements and the crossbar sit
between the path LLR macros, in the south two thirds of the strip. The
path-metric unit sits in the north third, between the pins of ``u_cmap``
(frozen and PC flags in) and ``u_dbits`` (decisions and parent indexes out),
apart from the crossbar wiring. The area north of each path LLR column that
the macros leave free takes the traceback, CRC and partial-sum logic.

Halos and channels are set from the pin density of each edge.

============  ================  ==========  =======================================
Macro         Pins on the edge  Pins / um   Pin-edge halo
============  ================  ==========  =======================================
256x128       267 on 84.0 um    3.2         4 um
256x64        139 on 42.0 um    3.3         4 um
64x256        521 on 46.8 um    11.1        5 um
128x64        138 on 21.6 um    6.4         5 um
============  ================  ==========  =======================================

The pin-edge halo leaves room for hold buffers on the macro inputs. A path
LLR macro has 264 inputs, and five BUFx2 cells (0.073 um2) each at 50%
density take 193 um2, or 4.1 um along its 46.8 um edge. The other edges
have a 2 um halo. A gap between a macro and the core edge or another macro
is either closed by a placement blockage or at least 14 um wide, because a
shorter row segment beside a macro gets no tap cell. The west and east
bands are 14 um wide for that reason.

Pins
----

All outputs come from registers, and the port registers are placed within
a few microns of their pins. The port budgets are given in the integration
notes (Geranium-PUCCH integration notes, port budgets).

======  ==========================================================  ====  =====
Edge    Ports                                                       Pins  Layer
======  ==========================================================  ====  =====
west    ``clk``, ``rst_n``, RE stream, matrix stream                216   M4
east    reports                                                     79    M4
north   ``hclk``, ``hresetn``, AHB-Lite                             95    M5
south   ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``       34    M5
======  ==========================================================  ====  =====

On the west edge the RE stream is centred on the channel between the
whitening macros, with ``clk`` and ``rst_n`` beside it, and the matrix
stream lies north of it. The AHB-Lite pins lie above the front-end zone,
next to ``u_regs``. Pins are spaced at eight tracks (0.384 um on M4 and
M5), so the west group spans 83 um.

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

The planning current is 60 mA (42 mW at 0.70 V). The nine macros take
18 mW at 2 mW each. The logic is allowed 24 mW, about twice a
switched-capacitance estimate (10,600 flops at 1.5 fF of clock load each,
and 53,000 cells at 1 fF and 15% activity, at 800 MHz), until the power
from the workload's activity replaces it. Average current density is
1.6 uA/um2. The densest load is ``u_dbits``, 2.9 mA over 361 um2
(7.9 uA/um2).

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
estimates with the routed grid and the workload's power.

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
buffer of its own fed from a branch of the nearest registers, and are not
given a tree of their own, because a separate macro tree spreads their
arrival times against the flops that read them and costs hold buffers.
Clock nets are routed on M5 and M6 where possible, since those layers have
less than half the resistance per micron of M2 and M3. The ``hclk`` tree
serves the north band only.

Every crossing data path has ``set_max_delay 1.25 -ignore_clock_latency``
with ``set_false_path -hold``. Nothing else is excepted. The two flops of
each ``sync_2ff`` are placed next to each other. The longest crossing path,
the descriptor queue from the north band to ``u_ingress``, has most of the
1.25 ns for buffers.

Each unit that idles has one clock gate (``clock_gate``, an ICG cell) near
its flops. Its enable is forced on while the unit's reset is high, and its
test enable is ``scan_en`` or ``test_mode``.

Resets
------

Each reset pin passes a ``reset_sync`` in its own domain, placed at the
domain's clock entry, and then drives synchronous resets. The synchronized
reset is an ordinary data input at every flop and is timed at full speed.
Its fan-out tree is built by the timing repair and checked like any other
path. Each raw pin also reaches the other domain's synchronizer, which
clears that side's queue pointers and handshakes. In test mode the
synchronizers are bypassed. The reset lengths and effects are given in the
interface specification (Geranium-PUCCH interface, resets).

Scan
----

Every flop is a scan flop (SDFH) with a synchronous reset. There are
sixteen chains: chains 0 to 14 on ``clk`` and chain 15 on ``hclk``, so no
chain crosses a clock domain. Chains are balanced within each domain and
stitched by location after the first global placement, with their ends at
the south edge. No chain ends on the first stage of a synchronizer.

Chain 15 holds every ``hclk`` flop (register staging, descriptor queue
storage and code-map staging). The queue storage and code-map staging alone
exceed 1,000 flops, so chain 15 is expected to be the longest chain and to
set the shift time per pattern.

``scan_en`` and ``test_mode`` enter on the south edge and get buffer trees.
In test mode every clock gate is open and the reset synchronizers are
bypassed.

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
requires the unit to be compact. Its sixteen metric registers and 120
comparators are placed as one cluster of about 35 um across, with the
loop's fan-out (every metric to fifteen comparators) kept inside it. If the
first placement shows the loop failing, the remedies in order are lower
threshold voltage cells on the loop within the 32% SLVT limit, then merging
the penalty addition into the comparison as one three-operand compare.
