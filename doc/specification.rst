Geranium-PUCCH specification
============================

Geranium-PUCCH receives PUCCH format 2 and format 3 occasions from four
antennas and reports each occasion's uplink control payload. Every occasion
is decoded twice, once whitened against a neighbor cell's downlink
interference and once unwhitened, and a fixed rule picks the report. Payloads
of 3 to 11 bits use the (32,K) Reed-Muller code, payloads of 12 to 53 bits
the polar code with list decoding. The block is hardened as one flat ASAP7
macro, ``geranium_pucch``, with nine SRAM macros, at 800 MHz at the slow
corner.

The ports, registers and descriptor are given in the Geranium-PUCCH
interface specification. This document gives the processing, its
arithmetic, the schedule that fixes the report latency, and the physical
plan. The reference model under ``model/`` implements the arithmetic below
exactly, and the RTL is bit-exact to it.

Supported occasions
-------------------

============================  ===============================  ==========================
Item                          Format 2                          Format 3
============================  ===============================  ==========================
PRBs                          1, 2, 3 or 4                      1, 2 or 4
Symbols                       1 or 2                            4 to 14
DMRS                          subcarriers 1, 4, 7, 10 of        1, 2 or 4 whole symbols
                              every PRB and symbol
Modulation                    QPSK                              QPSK, transform precoded
Data REs per PRB and symbol   8                                 12
Payload A                     3 to 53 bits                      3 to 53 bits
============================  ===============================  ==========================

The rate-matched length is E = 16 x PRBs x symbols for format 2 and
E = 24 x PRBs x data symbols for format 3, at most 1,152. Format 2 is
limited to four PRBs because each PRB's channel estimates are held in
registers for both hypotheses. Multiplexed UCI parts, pi/2-BPSK and code
block segmentation are not supported.

Number formats
--------------

All values are two's complement integers. Two operations are used
throughout.

``rnd(v, s)``
  Division by 2^s rounded to nearest, ties away from zero:
  ``sign(v) * floor((|v| + 2^(s-1)) / 2^s)`` for s >= 1, and v for s = 0.

``sat(v, n)``
  Symmetric saturation to n bits: v limited to the range
  -(2^(n-1) - 1) to 2^(n-1) - 1. The most negative code is never produced.

Complex products are formed exactly, as (a + jb)(c + jd) = (ac - bd) +
j(ad + bc), and every sum is exact before the stated rounding.

Phase generator and sine table
------------------------------

Every reference phase is an integer p on a circle of 2,256 points, so that
angle = 2 pi p / 2256. The circle holds exactly the 48-point transform
twiddles (steps of 47), the cyclic-shift ramps (steps of 188), the
pi/4 steps of the short base sequences (282) and the Zadoff-Chu phases of
length 47 (steps of 24). The unit vector of phase p is
``U(p) = (C(p), S(p))`` with

``S(p) = round(1024 sin(2 pi p / 2256))``, ``C(p) = S(p + 564)``

rounded to nearest, ties away from zero. Every DMRS phase is even, because
the steps 24, 188 and 282 are even. The DMRS reference therefore uses a sine
table of the 283 even entries of the quarter wave, S(0), S(2) up to S(564),
and folds the other quadrants by symmetry. The generator is a phase
accumulator that counts in units of two points, modulo 1,128 units. The
transform twiddles need odd phases and come from a 48-entry table of their
own.

Channel estimation
------------------

Each DMRS RE has a reference ``R = (Rr, Ri)`` with integer components.

Format 2: for DMRS symbol l (0 or 1) the Gold sequence c of that symbol is
run from the descriptor's state pair (x1, x2) for the symbol. The m-th DMRS
RE of the symbol, counted over PRBs in ascending order (four per PRB), has
``R = ((1 - 2 c(2m)) 724, (1 - 2 c(2m+1)) 724)``.

Format 3: DMRS symbol d has a cyclic shift cs_d (0 to 11) and, for M = 12
or 24 subcarriers, a pattern of M codes phi(n) from 0 to 3 standing for
-3, -1, 1, 3, or, for M = 48, a Zadoff-Chu root q_d. The phase of
subcarrier n is

* M = 12, 24: ``p = 282 phi'(n) + 188 cs_d n``, phi' in {-3, -1, 1, 3}
* M = 48: ``p = -24 q_d m (m + 1) + 188 cs_d n`` with m = n mod 47

taken modulo 2,256, and ``R = U(p)``.

Gold sequence: ``x1(n+31) = x1(n+3) xor x1(n)``,
``x2(n+31) = x2(n+3) xor x2(n+2) xor x2(n+1) xor x2(n)``,
``c(n) = x1(n) xor x2(n)``. A state word holds x(0) in bit 0 to x(30) in
bit 30, so c(0) is the xor of the two words' bit 0. Software supplies the
states at the first element used, with the 1,600-step advance and the PRB
offset already applied.

For each PRB k and antenna a, over all DMRS REs of that PRB:

``h[k][a] = sat(rnd(sum(y[a] * conj(R)), 10 + hshift), 12)``

where y is the received 12-bit I/Q sample and hshift (0 to 7) comes from the
descriptor.

Whitening and combining weights
-------------------------------

The whitening matrix W of a PRB is lower triangular with real diagonal
entries d0 to d3 and complex entries w10, w20, w21, w30, w31, w32, each
component a 12-bit integer standing for value / 1024. The occasion's PRB k
uses the matrix written for PRB first_prb + k (mx_prb). For each PRB k, once
its estimate is complete:

``hw[a] = sat(rnd(sum over b <= a of W[a][b] h[b], 10), 12)``

``g[b]  = sat(rnd(sum over a >= b of conj(W[a][b]) hw[a], 10), 12)``

so that g = W^H W h. The unwhitened weights are h and the whitened weights
are g. For every data RE y of PRB k:

``zu = sat(rnd(sum over a of conj(h[k][a]) y[a], zshift), 12)``

``zw = sat(rnd(sum over a of conj(g[k][a]) y[a], zshift), 12)``

with zshift (0 to 15) from the descriptor. zw equals the combination of the
whitened sample W y with the whitened channel W h.

Transform (format 3)
--------------------

Each format 3 data symbol carries M = 12 nPRB values z[0] to z[M-1] per
hypothesis, which are inverse transformed. Let P = M / 3 and Q = P / 4
(1, 2 or 4), and ``T(m) = U(47 m)`` the 48-point twiddle of index m.

1. Three-point step. For n2 = 0 .. P-1 and k1 = 0, 1, 2, with
   ``x[n1][n2] = z[(P n1 + 3 n2) mod M]``:
   ``a[k1][n2] = rnd(sum over n1 of x[n1][n2] * T(16 n1 k1 mod 48), 10)``
2. Four-point step, exact. For every k1, m2 = 0 .. Q-1 and ka = 0 .. 3:
   ``b[k1][m2][ka] = sum over m1 = 0..3 of a[k1][Q m1 + m2] * j^(m1 ka)``
3. Twiddle step. ``c[k1][m2][ka] = rnd(b[k1][m2][ka] * T((48/P) m2 ka mod 48), 10)``
4. Q-point step, exact. For kb = 0 .. Q-1:
   ``X[k1][ka + 4 kb] = sum over m2 of c[k1][m2][ka] * T((48/Q) m2 kb mod 48) / 1024``,
   where the twiddles of this step are 1, -1, j and -j and are applied
   exactly.
5. Output order. Output k of the symbol is ``X[k1][k2]`` with k1 = k mod 3
   and k2 = k mod P (the prime-factor map of M = 3 P).

No step saturates. The largest magnitudes are 12,288 after step 1,
49,152 after step 2, 98,304 after step 3 and 393,216 after step 4, so the
RTL carries 20 bits.

Demapping, descrambling and de-rate-matching
--------------------------------------------

The value v that is demapped is zu or zw for format 2 and X for format 3.
Its LLRs are, in bit order,

``L(2i) = sat(rnd(Re v, llrshift), 6)``, ``L(2i+1) = sat(rnd(Im v, llrshift), 6)``

with llrshift (0 to 15) from the descriptor. The bit index i counts the
occasion's data REs in stream order for format 2, and transform outputs
(symbol by symbol, k ascending) for format 3. The scrambling sequence c is
run from the descriptor's scrambling state pair, and L(e) is negated when
c(e) is 1. A positive LLR favours bit 0.

Each received bit index e (0 to E-1) is mapped to a code position n.

Reed-Muller (A <= 11): ``n = e mod 32``.

Polar (A >= 12):

1. Channel deinterleaver. T is the smallest integer with
   T (T + 1) / 2 >= E. Walking the triangle of T rows column by column
   (column j holds rows 0 .. T-1-j) and skipping entries whose row-major
   index ``r T - r (r - 1) / 2 + j`` is E or more, the e-th entry met gives
   ``f = r T - r (r - 1) / 2 + j``.
2. Bit selection, with the descriptor's mode: repetition (E >= N)
   ``s = f mod N``; puncturing ``s = f + N - E``; shortening ``s = f``.
3. Sub-block deinterleaver. With B = N / 32,
   ``n = J(s) = Pi(floor(s / B)) B + s mod B`` and
   Pi = 0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19, 12, 20, 13, 21,
   14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31.

The channel LLR memory holds, for each code position and hypothesis, an
8-bit sum. The first LLR that lands on a position replaces the stored value,
and each later one adds: ``acc = sat(acc + L, 8)``.

Decoder input. Code positions that were never written read 0. In
shortening mode, position n is read as +127 when its interleaved index
``J^-1(n)`` is E or more.

Reed-Muller decoder
-------------------

The code is the (32, K) code of the basis sequences M(i, k) of the NR
multiplexing and channel coding specification, section on small block
lengths, with K = A, ``b(i) = sum over k < K of a(k) M(i, k) mod 2``.

For each hypothesis the 32 input LLRs r(i) are correlated with every
codeword. With ``v(i) = sum over k = 1..5 of M(i, k) 2^(k-1)`` (a permutation
of 0 to 31), for each mask value mv (bits a(6) to a(K-1), mv = sum a(6+j) 2^j,
ascending from 0) the masked inputs ``x[v(i)] = r(i) (-1)^(mask bit of row i)``
pass a 32-point Hadamard transform ``H[w] = sum over v of x[v] (-1)^popcount(w and v)``,
with w = sum over k = 1..5 of a(k) 2^(k-1). Only w below 2^(K-1) is
searched when K <= 6, and only mv below 2^(K-6) when K > 6.

The decision is the (mv, w) with the largest \|H[w]\|, the first in the order
mv ascending then w ascending when several are equal, and a(0) = 1 exactly
when that H[w] is negative. The hypothesis metric is that \|H[w]\| (13 bits).

Polar decoder
-------------

Code length N = 2^n, n = 5 to 9, with the frozen and parity-check (PC)
flags of positions 0 to N-1 taken from the code map named by the
descriptor. The flag of position 256 w + i is bit i of code-map word w
(frozen) or word w + 2 (PC). A position with both flags set is frozen. The
K = A + Lc information positions (flags both 0) carry the payload bits
a(0) .. a(A-1) followed by the CRC bits, in position order.
Lc is 6 for A = 12 to 19 (generator D^6 + D^5 + 1) and 11 for A >= 20
(D^11 + D^10 + D^9 + D^5 + 1).

LLR arithmetic is 8-bit and saturates symmetrically:

* ``F(a, b) = s min(|a|, |b|)``, s = -1 exactly when one of a, b is negative
* ``G(a, b, u) = sat(b + a, 8)`` for u = 0 and ``sat(b - a, 8)`` for u = 1

Successive cancellation visits the tree in the usual order. A node of size
s takes F of its parent's LLR pairs (i, i + s) for its left child and G with
the left child's partial sums for its right child. At leaf n the LLR lambda
gives a penalty ``pen(u) = |lambda|`` when u disagrees with the sign
(u = 0 with lambda < 0, or u = 1 with lambda > 0), else 0.

List. Eight path slots each hold a metric (0 to 255), an active flag, a
5-bit PC register and a CRC register. At the start only slot 0 is active,
with metric 0. At every leaf:

* Frozen: u = 0 on every path.
* PC: the path's PC register rotates first (``y = {y0, y4, y3, y2, y1}``,
  y0 moving to the top), then u = y0, and y0 is left as it is
  (3GPP TS 38.212, clause 5.3.1.2). The register rotates in the same way
  at every leaf, and only at an information leaf y0 becomes y0 xor u after
  the decision.
* Frozen and PC leaves keep every path in its slot, with
  ``metric = min(255, metric + pen(u))``.
* Information leaf: the sixteen candidates c = 2 slot + u carry
  ``metric = min(255, metric + pen(u))`` and their parent's active flag.
  Candidate c ranks by the key (not active, metric): its rank is the number
  of candidates with a smaller key, or an equal key and a smaller c.
  Candidate c survives when its rank is below 8 and takes slot rank. The
  CRC register of the survivor shifts in u.
* Normalisation, at every leaf after the update: when every active slot's
  metric is 128 or more, 128 is subtracted from every active slot's metric
  and added to the hypothesis offset.

At the end the chosen slot is the active slot with the lowest metric among
those whose CRC register is zero, the lowest slot first; if none, the lowest
metric of all active slots, with crc_ok = 0. The hypothesis metric is the
offset plus that slot's metric (16 bits).

The CRC register is Lc bits, cleared at the start, and for each information
bit u: ``r = ((r << 1) mod 2^Lc) xor (g if (msb(r) xor u) else 0)``, where g
is the generator without its top term.

Report selection
----------------

Polar: if exactly one hypothesis has crc_ok, it is reported; otherwise the
lower hypothesis metric wins, the whitened hypothesis on a tie.
Reed-Muller: each hypothesis metric H is compared relative to the scale S
of its own inputs, the sum of \|r(i)\| over its 32 decoder inputs, which is
the largest \|H[w]\| that those inputs allow. The whitened hypothesis wins
when ``H(whitened) S(unwhitened) >= H(unwhitened) S(whitened)``, so also on
a tie, unless its own scale is 0 and the other's is not. Otherwise the
unwhitened one wins. crc_ok is reported as 0. The two hypotheses' inputs
come from differently scaled combiners, so their bare metrics are not
comparable. Under strong interference a rule on the bare metrics reported
the unwhitened hypothesis although only the whitened one had decoded the
payload (the Reed-Muller choice study of the reference model).

The report carries the occasion's tag, format, the chosen hypothesis
(rpt_whitened), crc_ok, A, the metric (the polar hypothesis metric, or the
Reed-Muller metric divided by 16, truncated, both limited to 255), and the
payload bits a(0) to a(A-1) in rpt_payload bits 0 to A-1, with zeros above.

Schedule and report latency
---------------------------

The block runs every occasion on a fixed schedule counted from cycle t, the
cycle in which its last RE is transferred on the RE stream.

=====================================  =====================================
Step                                   Cycles after t
=====================================  =====================================
front-end tail (all LLRs written)      Tf: 64 for format 2, 360 for format 3
channel copy, both hypotheses          Tf to Tf + 136
polar decode, whitened                 Tf + 136 to Tf + 136 + D(N)
polar decode, unwhitened               next D(N)
traceback, selection, report           80
Reed-Muller read and decode            Tf to Tf + 112, then 80
=====================================  =====================================

D(N) is the decode window of one hypothesis:

======  ======================  ==========
N       cycles without stalls   D(N)
======  ======================  ==========
32      64                      84
64      140                     160
128     304                     324
256     656                     676
512     1,408                   1,428
======  ======================  ==========

The cycle count of a hypothesis is 3N/16 for each memory stage (node sizes
from N/2 down to 32), N/8 for node size 16, N/8 for size 8, N/4 for size 4,
N/2 for size 2 and N for the leaves. The window adds 20 cycles for the
pipeline registers of the memory path.

The report latency is therefore

* polar: ``L = Tf + 136 + 2 D(N) + 80``
* Reed-Muller: ``L = Tf + 112 + 80``

and ``rpt_valid`` is asserted exactly L cycles after t. The largest value
is 3,432 cycles (format 3, N = 512), below the bound of 3,500.

Admission
---------

The ingress admits an occasion's last RE in cycle t only when all of the
following hold, and holds ``re_ready`` low until then:

* the previous occasion's front-end tail has ended (t is at least its
  t + Tf),
* no channel copy or Reed-Muller read of an earlier occasion is still
  running or due to start,
* for polar, the decoder is free by t + Tf; for Reed-Muller, the
  Reed-Muller decoder is free by t + Tf,
* t + L is later than the report cycle of every earlier occasion.

An occasion takes one of the two channel LLR buffers, alternating, before
its first data RE and returns it when the copy or the Reed-Muller read
ends. While a format 3 tail is in progress the next occasion's DMRS REs are
accepted and its data REs wait.

The other REs of an occasion wait only for the causes below. Each wait is
counted beyond the five-cycle spacing of the RE stream and beyond the cycle
by which a transfer follows the rise of re_valid, since re_ready is
registered from it (Geranium-PUCCH interface specification, Streams).

=====================================  ======================  =====================================
Cause                                  REs held                Longest wait
=====================================  ======================  =====================================
front-end tail of the previous         the first data RE       that occasion's Tf less 5 (D + 1)
occasion                                                       for D DMRS REs: 335 cycles after
                                                               format 3, 39 after format 2
weights of a PRB, either format        the first data REs of   36 cycles
                                       the PRB
channel copy of the previous           data REs                85 cycles after a format 2
occasion                                                       occasion of N = 512, at most 85
                                                               after format 3
=====================================  ======================  =====================================

Throughput
----------

The ingress accepts at most one RE every five cycles. On the design-point
workload (format 3, 4 PRBs, 14 symbols of which 2 are DMRS, N = 512) an
occasion is 672 REs or 3,360 cycles, and the decoder is busy for
136 + 2 x 1,428 = 2,992 cycles of them, so REs are accepted without a stall
and the rate is 500 cycles per 100 REs.

Release 1.1 change
------------------

Release 1.1 refuses a DESC_PUSH whose descriptor is out of range and
reports the refusal in STATUS[6] (Geranium-PUCCH interface specification,
Descriptor ranges). Every other behaviour, and every figure above, is that
of release 1.0. The change is made as an ECO on the routed layout of release
1.0 (Geranium-PUCCH physical and clocking plan, Engineering change orders),
and the ECO is signed off against these targets as well as against the
block's limits:

===========================================  ==========================================
Item                                         Target
===========================================  ==========================================
ports, pin shapes, pin order, die and core   as in release 1.0
cells added                                  at most 600
cells removed                                at most 120, each of them named
cells resized                                none
cells of release 1.0 moved                   none
clock tree                                   as in release 1.0, plus ``u_regs.desc_error``
setup and hold, clk and hclk                 met in func and shift at every corner
===========================================  ==========================================

The counts leave room above the first run of the ECO, which added 430
cells (429 gates of the new cones and the new register) and removed 73
gates of the old cones. The new cones hold their own copy of the address
decode and the queue and busy logic that they read, because a cone is
copied whole down to registers and ports.

Release 1.2 targets
-------------------

Release 1.2 has the function of release 1.1, with the range check merged
into the sources, on a new layout at the same outline, pins and clocks. It
recovers area that the layout flow added for hold and repair, and is signed
off against these targets as well as against the block's limits:

==============================================  ====================================
Item                                            Target
==============================================  ====================================
function, latency, throughput                   release 1.1's, bit-exact, latency
                                                at most 3,500 cycles
die, core, ports, pin sides and order           as in release 1.1, the abstract's
                                                pins and size equal to release 1.1's
hold buffers on scan shift paths                at most 1,000
hold buffers at SRAM inputs                     at most 1,720
setup, fanout and slew repair cells             at most 12,000
standard-cell area                              at most 25,200 um2
workload power (estimate)                       at most 60.0 mW, reported by group
setup slack, func mode, slow corner             at least +30 ps
path-metric loop, no exception                  at least +35 ps
hold, every mode and corner                     met
==============================================  ====================================

Release 1.1 had 8,275, 3,440 and 16,511 cells in the three classes of the
layout flow's own cells, 25,976 um2 of cells and 60.07 mW, with +42.4 ps of
setup slack and +48.6 ps on the loop (run r12).

Release 1.3 targets
-------------------

Release 1.3 lays out the sources of release 1.2 again with spare cells
(Geranium-PUCCH physical and clocking plan, Spare cells). Four defects of
release 1.2 are mended in these sources: the PC register follows 3GPP TS
38.212 (Polar decoder), a position with both flags is frozen, a map stays
busy while an occasion in the core names it after the core's ring of
occasions wraps, and an RE or matrix handshake offered on the descriptor
queue is withdrawn when hresetn clears the queue. ECO 2 refuses a format 3
descriptor whose DMRS symbol count does not fit its length
(Geranium-PUCCH physical and clocking plan, ECO 2). It is made in
metal alone on the base with spare cells of release 1.2's unmended
sources, and is not part of the mended layout. Each layout is signed off
against the block's limits and these targets:

==============================  ================================  ==================================
Item                            Base                              ECO 2
==============================  ================================  ==================================
function                        release 1.2's with the four       release 1.2's plus the DMRS rule
                                mends, bit-exact to the model
latency, throughput             3,432 cycles at most, constant    unchanged
                                per format and N; 500.00
die, core, ports, pin sides     the abstract equal to             equal to the base's
and order                       release 1.2's
frozen                          none                              ports, pins, pin order, outline,
                                                                  placement, clock tree and base
                                                                  layers kept, M5 to M7 and V4 to
                                                                  V6 held
cells added, removed, moved,    none                              none of each
resized
nets rerouted                   none                              at most 25
standard-cell area, spares out  at most 25,200 um2                unchanged
spare area                      0.5% to 1.5% of the other cells   unchanged
spare reach                     every row point within 25 um of   unchanged
                                a spare of each kind
hold buffers on scan shift      at most 1,000                     unchanged
paths
hold buffers at SRAM inputs     at most 1,720                     unchanged
setup, fanout and slew repair   at most 12,000                    unchanged
cells
workload power (estimate)       at most 60.0 mW, by group, with   at most 60.0 mW
                                the spares
setup slack, func, slow corner  at least +30 ps                   at least +30 ps
path-metric loop, no exception  at least +35 ps                   at least +35 ps
hold, every mode and corner     met                               met with no cell added
==============================  ================================  ==================================

A target that three different, well-founded attempts miss is listed as
pending with its best figure and cause, and the release goes on.
