Geranium-PUCCH interface
========================

This is what an integrator and a testbench see of the block: its ports,
their timing, the AHB-Lite register map, the occasion descriptor, the
resets, and the outcome wherever two requests meet on one resource.

Ports
-----

=================  =====  ======  ======================================================
Port               Dir    Width   Function
=================  =====  ======  ======================================================
clk                in     1       core clock, 800 MHz
rst_n              in     1       core reset, active low, synchronous to clk
re_valid           in     1       RE stream valid
re_ready           out    1       RE stream ready
re_data            in     96      antenna a at bits 24a+23:24a, I in the low 12 bits, Q in the high 12
re_first           in     1       first RE of an occasion (its first DMRS RE)
re_last            in     1       last RE of an occasion (its last data RE)
re_tag             in     8       occasion tag, read with re_first
mx_valid           in     1       matrix stream valid
mx_ready           out    1       matrix stream ready
mx_data            in     96      half of a 192-bit matrix word
mx_prb             in     8       PRB of the matrix
mx_last            in     1       0 for bits 95:0 of the matrix word, 1 for bits 191:96
rpt_valid          out    1       report strobe, one cycle
rpt_tag            out    8       tag of the occasion
rpt_format         out    1       0 for format 2, 1 for format 3
rpt_whitened       out    1       1 when the whitened hypothesis was chosen
rpt_crc_ok         out    1       CRC of the chosen path passed (always 0 for Reed-Muller)
rpt_length         out    6       payload length A
rpt_metric         out    8       metric of the chosen hypothesis
rpt_payload        out    53      a(0) at bit 0
hclk               in     1       AHB clock, 400 MHz, asynchronous to clk
hresetn            in     1       AHB reset, active low, synchronous to hclk
hsel ... hresp     both           AHB-Lite slave (hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0],
                                  hburst[2:0], hprot[3:0], hwdata[31:0], hready, hreadyout,
                                  hrdata[31:0], hresp)
scan_en            in     1       scan shift enable
test_mode          in     1       test mode: clock gates open, reset synchronizers bypassed
scan_in            in     16      scan chain inputs, added by the flow
scan_out           out    16      scan chain outputs, added by the flow
=================  =====  ======  ======================================================

All outputs come from registers. The report outputs other than rpt_valid
hold their values until the next report or until rst_n clears them.

Streams
-------

Both streams transfer a beat in every cycle in which valid and ready are
high. Valid may not depend on ready, and a beat must stay unchanged while
valid is high and ready low. re_ready and mx_ready are registered from
valid, so a beat is transferred at the earliest in the cycle after its
valid rises.

RE stream. An occasion is its DMRS REs, in time order and subcarrier
order, then its data REs in the same order. For format 2 the DMRS REs of a
symbol are subcarriers 1, 4, 7 and 10 of each PRB and the data REs the other
eight. re_first and re_tag go with the first RE, re_last with the last. The
block accepts at most one RE every five cycles.

An occasion is paired with the oldest queued descriptor. When re_first
arrives with no descriptor queued, re_ready stays low until one is. When
re_tag differs from that descriptor's tag, the block accepts and drops REs
up to the next re_first, keeps the descriptor, and sets STATUS.re_error. REs
that arrive without a started occasion (no re_first) are dropped the same
way. re_first on an RE inside an occasion, and re_last on any RE other than
the occasion's counted last one or missing from it, set STATUS.re_error and
change nothing else.

Matrix stream. A matrix is two beats, mx_last = 0 then 1, with the same
mx_prb. After a reset the source sends no matrix of a lost descriptor;
after hresetn alone it still finishes a matrix whose first beat was taken.
The 192-bit matrix word holds d0, d1, d2, d3 at bits 11:0 to 47:36, then
the real and imaginary parts of w10, w20, w21, w30, w31 and w32 in 12-bit
fields from bit 48 upward (real first). Matrices belong to descriptors with
the new_matrices flag, in queue order, nPRB matrices each, in any PRB
order, each of the descriptor's PRBs once. A matrix is held (mx_ready low)
while no queued descriptor is waiting for matrices, or while an earlier
occasion that has not finished its channel estimate uses the same PRB. An
occasion whose descriptor announces matrices starts (accepts its first RE)
only after all of them are written.

Reports. rpt_valid is asserted for one cycle, exactly L cycles after the
occasion's last RE was transferred (Geranium-PUCCH specification, schedule
and report latency). Reports leave in occasion order, at most one per cycle,
and have no backpressure.

AHB-Lite slave
--------------

The slave supports single 32-bit transfers (hsize = 2). hburst and hprot
are ignored. Any other size, an unmapped address, and the cases marked
below get a two-cycle ERROR response. Other transfers complete with a
zero-wait OKAY, with two exceptions: a CMAP_WRITE that is not refused at
once, for its size, for the core reset or for a pending code-map transfer,
takes one wait state before its OKAY, or before the ERROR for a busy map,
because its map number arrives in the data phase and the busy check is
registered, and the first transfer after hresetn is released is extended
(see Resets).

=======  ============  ====  =====================================================================
Offset   Name          Type  Function
=======  ============  ====  =====================================================================
0x000    ID            RO    0x47505543
0x004    STATUS        RO    [1:0] descriptors queued; [2] core in reset; [3] core idle (no
                             occasion being received or in the core; queued descriptors do not
                             count); [4] code-map transfer pending; [5] re_error (sticky until
                             rst_n); [6] desc_error (sticky until hresetn); [31:16] code map busy
                             flags
0x040    DESC0..12     RW    descriptor words 0 to 12 of the next queue slot (0x040 + 4w)
0x080    DESC_PUSH     WO    queues the descriptor (any write data)
0x100    CMAP0..7      RW    code-map word staging, bits 32i+31:32i at 0x100 + 4i
0x120    CMAP_WRITE    WO    [3:0] map, [5:4] word: writes the staged 256 bits into the code map
=======  ============  ====  =====================================================================

ERROR cases: a write to DESC words or DESC_PUSH with two descriptors queued;
DESC_PUSH or CMAP_WRITE while the core is in reset; DESC_PUSH of a
descriptor outside its ranges (see Descriptor ranges); CMAP_WRITE to a busy
map; a write to CMAP words or CMAP_WRITE while a code-map transfer is
pending. An ERROR write changes nothing, except that a DESC_PUSH refused for
its ranges sets STATUS[6].

The descriptor queue holds two descriptors besides the occasion being
received. A descriptor leaves the queue when its occasion's first RE is
accepted.

A code map is 4 words of 256 bits: word 0 holds the frozen flags of
positions 0 to 255, word 1 those of 256 to 511, words 2 and 3 the PC flags
in the same way. A map is busy from the push of a descriptor that names it
until that occasion's report, or until it is dropped. A CMAP_WRITE
completes in the core domain within 40 clk cycles unless the decoder is
reading the code maps, which has priority. STATUS[4] falls when the word is
written.

Descriptor
----------

=====  =======  ===============================================================
Word   Bits     Field
=====  =======  ===============================================================
0      7:0      tag
0      8        format (0: format 2, 1: format 3)
0      11:9     nPRB (1 to 4; format 3: 1, 2 or 4)
0      23:16    first PRB (0 to 255; the first PRB plus nPRB is at most 256)
0      24       new_matrices
0      31:28    code map
1      3:0      symbols (format 2: 1 or 2; format 3: 4 to 14)
1      6:4      DMRS symbols (format 3: 1, 2 or 4; ignored for format 2)
1      13:8     A (3 to 53)
1      19:16    log2 N (5 to 9, polar only)
1      21:20    rate-matching mode (0 repetition, 1 puncturing, 2 shortening; polar only)
1      31:24    T of the channel interleaver (polar only)
2      10:0     E
2      14:12    hshift
2      19:16    zshift
2      23:20    llrshift
3      30:0     scrambling x1 state
4      30:0     scrambling x2 state
5..12           format 2: words 5, 6 are x1, x2 of DMRS symbol 0, words 7, 8 of symbol 1
5..12           format 3: two words per DMRS symbol d (5 + 2d, 6 + 2d):
                pattern codes phi(0..15) in word 5+2d (phi(n) at bits 2n+1:2n),
                phi(16..23) in bits 15:0 of word 6+2d, cs_d in bits 19:16,
                q_d in bits 29:24
=====  =======  ===============================================================

The descriptor is 13 words; DESC words 0 to 12 sit at 0x040 to 0x070.

Descriptor ranges
-----------------

Since release 1.1 every DESC_PUSH of 32 bits checks words 0 and 1 of the
slot that it queues against the rules below. A descriptor that breaks any
rule is refused: the push gets the two-cycle ERROR response, queues nothing,
marks no code map busy, and sets STATUS[6] (desc_error). desc_error stays
set until hresetn; rst_n leaves it alone. The occasion of a refused
descriptor then arrives with no matching descriptor and is dropped by the
tag check, with STATUS[5], as for any lost descriptor: its first RE waits
with re_ready low until a descriptor is queued, and its REs are dropped when
that descriptor's tag differs.

==============  ===================================  ==============================
Field           Format 2                             Format 3
==============  ===================================  ==============================
nPRB            1 to 4                               1, 2 or 4
first PRB       first PRB + nPRB at most 256         first PRB + nPRB at most 256
symbols         1 or 2                               4 to 14
DMRS symbols    not checked                          1, 2 or 4
A               3 to 53                              3 to 53
log2 N          polar (A >= 12): 5 to 9              polar (A >= 12): 5 to 9
mode            polar (A >= 12): 0, 1 or 2           polar (A >= 12): 0, 1 or 2
==============  ===================================  ==============================

For Reed-Muller payloads (A <= 11) log2 N, mode and T are not checked,
because the Reed-Muller path does not read them. Format 3 is refused on
3 PRBs because the scheduler configures it on 1, 2 or 4 PRBs only. tag,
format, new_matrices and code map use every value of their bits. T, E,
hshift, zshift, llrshift and words 2 to 12 are not checked: the shifts use
every value of their bits, and E, T and the scrambling and DMRS words must
agree with the checked fields as the specification derives them, which the
block does not recompute. A format 3 DMRS symbol count must likewise fit
the number of symbols as 3GPP TS 38.211, clause 6.4.1.3.3.2 allows it (1 on
4 symbols, 2 on 4 to 14, 4 on 10 to 14), which the block does not check
either. A descriptor whose fields are in range but disagree in any of these
ways gives an undefined report but never stops the block.

The check reads the words that the push queues, including a DESC word
written by the transfer just before the push, whose data phase is the
push's address phase. Bits of words 0 and 1 outside the fields are ignored.
A push is refused by the first of these that applies, and only the last
sets desc_error:

1. a size other than 32 bits,
2. two descriptors queued, because the DESC words then belong to a queued
   descriptor,
3. the core in reset (STATUS[2]), because the reset moves the next slot
   back to slot 0 at a time that software cannot see,
4. a field out of range.

The push is decided in its address phase and takes effect only when it
completes with OKAY, so a refused push changes neither STATUS[1:0] nor the
busy flags. A read of DESC_PUSH returns 0 and is never checked.

Software must not send the matrices of a refused descriptor, because
matrices are taken in queue order by the descriptors that announce them. A
refused descriptor may be corrected and pushed again only while no later
descriptor has been queued, because occasions are paired with descriptors
in queue order.

Resets
------

Each reset input passes through a two-flop synchronizer in its own clock
domain and then resets its domain's registers synchronously. Each reset
must be held low for at least 16 hclk cycles (40 ns), which covers the
round trip of a reset through the synchronizers at the slower clock.

===================  ==========================================================================
Reset                Effect
===================  ==========================================================================
rst_n alone          Every occasion in the core is lost without a report. The descriptor queue
                     is emptied on both sides. A pending code-map transfer is dropped and
                     STATUS[4] falls. Every code map becomes free. re_ready and mx_ready are low
                     from the third clk edge after rst_n falls until 4 clk cycles after it
                     rises; a report due before that edge is still sent. DESC_PUSH and
                     CMAP_WRITE get ERROR while the core is in reset (STATUS[2]). STATUS[6] is
                     kept.
hresetn alone        The descriptor queue is emptied on both sides and queued descriptors are
                     lost; occasions already being received or decoded finish and report.
                     The register staging is not cleared. All code maps read busy until the
                     core reports idle (STATUS[3]) and for a few hclk cycles after; a map may
                     be written once its own flag in STATUS[31:16] reads 0. A pending code-map
                     transfer is either written whole or dropped. STATUS[6] is cleared.
both                 As rst_n, except that the code maps read busy as after hresetn alone, and
                     the AHB side starts empty. STATUS[6] is cleared.
===================  ==========================================================================

After either reset the next queue slot is slot 0, whose words are those
last written there, so software must write all thirteen DESC words again
before the next DESC_PUSH. REs that belong to a lost descriptor are dropped
by the tag check. The
first AHB transfer after hresetn rises is captured, and its data phase is
extended with hreadyout low until the internal hclk reset has ended.

Where requests meet
-------------------

======================================  ==================================================================
Requests                                Outcome
======================================  ==================================================================
matrix write and channel estimate of    the write waits (mx_ready low) until the earlier occasion's
the same PRB                            estimate is complete; the estimate uses the old matrix
matrix writes for a later descriptor    held only for PRBs of earlier occasions; never for the
                                        descriptor that they belong to
code-map write and decoder              a write to a busy map gets ERROR; a write to a free map waits
                                        for the decoder's reads, which have priority
DESC word write and DESC_PUSH back to   the push checks the word as written in the write's data
back                                    phase, whether that word brings it into range or out of it
descriptor push and hresetn             the push is either queued whole or lost with the queue
descriptor push and rst_n               ERROR while STATUS[2] shows the core in reset; a push
                                        accepted just before rst_n is lost
channel copy and LLR writer             the copy and the Reed-Muller read have priority on the channel
                                        LLR memory; the writer stalls and the RE stream waits
two reports in one cycle                cannot happen: admission keeps report cycles in order and apart
======================================  ==================================================================
