Geranium-PUCCH microarchitecture
================================

The block is one module per unit under ``rtl/``. This document gives the
units, the signals between them and the rules that each side relies on.
Clock-domain names are ``clk`` (core) and ``hclk`` (AHB).

Units
-----

=================  =============  ======  ================================================
Module             Instance       Clock   Function
=================  =============  ======  ================================================
geranium_pucch     (top)          both    wiring, reset synchronizers, test enable
ahb_regs           u_regs         hclk    AHB-Lite slave, register map, status
desc_fifo          u_desc_fifo    both    descriptor queue, Gray pointers, storage without reset
cmap_link          u_cmap_link    both    code-map word handshake to the core
ingress            u_ingress      clk     stream handshakes, occasion sequencing, tag check,
                                          matrix writes, admission, schedule of the back end
dmrs_estimator     u_dmrs         clk     DMRS reference, per-PRB estimates, weights h and g
combiner           u_combiner     clk     zu and zw for every data RE
transform          u_transform    clk     format 3 inverse transform
llr_writer         u_llr          clk     demapping, descrambling, de-rate-matching,
                                          channel LLR memory and its read port
polar_decoder      u_polar        clk     channel copy, list decoder, traceback, code maps
rm_decoder         u_rm           clk     Reed-Muller decoder
report_select      u_report       clk     hypothesis choice, release at the fixed latency
=================  =============  ======  ================================================

Wrappers: ``sram_256x128``, ``sram_256x64``, ``sram_64x256``,
``sram_128x64`` (one-cycle read, read data valid only in the cycle after a
read access), ``clock_gate`` (ICG cell), ``sync_2ff`` and ``reset_sync``.

Every unit takes ``rst`` (active high, synchronous, from ``reset_sync`` of
its clock) and, where it has a clock gate, ``test_en`` (scan_en or
test_mode). A clock gate's enable is forced on while ``rst`` is high.

Core signals
------------

Descriptors (desc_fifo to ingress, clk domain). ``dq_count`` (0 to 2) is
the number of descriptors that the core sees; ``dq_entry0`` and
``dq_entry1`` (416 bits each, word w at bits 32w+31:32w) are the oldest two
and are stable while counted; ``dq_pop`` removes entry 0.

RE path (ingress to dmrs_estimator). ``fe_valid``, ``fe_ready``,
``fe_data[95:0]``, ``fe_first``, ``fe_last``, and ``fe_desc[415:0]``, valid
with ``fe_first``. The last RE of an occasion passes ingress and this
interface in the same cycle t that the RE stream transfers it.

Estimate done (dmrs_estimator to ingress). ``est_done`` pulses once per
occasion when every PRB's weights are complete, in occasion order. From
then on the occasion's matrices may be overwritten.

Matrix writes (ingress to dmrs_estimator, which owns u_wmat_lo and
u_wmat_hi). ``wm_valid``, ``wm_ready``, ``wm_prb[7:0]``,
``wm_data[191:0]``. The estimator's own reads have priority.

Channel LLR read port (llr_writer, which owns u_chllr and its valid
bits). ``cr_valid``, ``cr_address[7:0]`` (bit 7 buffer, bits 6:0 word),
``cr_data[63:0]`` two cycles after ``cr_valid``, with 0 for a word never
written since the buffer's release; ``cr_release`` and ``cr_release_buffer``
free a buffer. Word w of a buffer holds code positions 4w to 4w+3, position
4w+i at bits 16i+15:16i with the whitened LLR in the low byte and the
unwhitened LLR in the high byte. The polar decoder and the Reed-Muller
decoder drive the port in windows that admission keeps apart (ORed in the
top). A read has priority over the writer's read-modify-write.

Back-end jobs (ingress to polar_decoder and rm_decoder). ``dec_start`` or
``rm_start`` pulses exactly Tf cycles after t. With it, stable until the
next start: ``job_buffer``, ``job_log2n[3:0]``, ``job_e[10:0]``,
``job_mode[1:0]``, ``job_map[3:0]``, ``job_a[5:0]``.

Admission (ingress to report_select). ``adm_valid`` in cycle t, with
``adm_tag``, ``adm_format``, ``adm_a``, ``adm_rm`` and ``adm_latency[11:0]``
(L).

Results (polar_decoder and rm_decoder to report_select). ``res_valid``,
``res_hyp`` (0 whitened, 1 unwhitened), ``res_crc_ok``,
``res_metric[15:0]``, ``res_payload[52:0]``. Whitened before unwhitened,
both before the occasion's report cycle. The Reed-Muller decoder also gives
``rm_res_scale[12:0]``, the sum of \|r(i)\| of that hypothesis' 32 inputs,
which it adds up while it reads the channel LLRs. Report selection registers
the unwhitened Reed-Muller result and pushes its choice one cycle later, so
that the two 13 x 13 bit products start from its own registers.

Report done (report_select to ingress). ``rpt_done`` in the report cycle,
which frees the occasion's code map.

Code-map writes (cmap_link to polar_decoder, which owns u_cmap).
``cm_valid``, ``cm_ready``, ``cm_map[3:0]``, ``cm_word[1:0]``,
``cm_data[255:0]``. The decoder's reads have priority.

Status (core to ahb_regs through synchronizers). ``core_idle``,
``map_inuse[15:0]`` (a map named by any occasion in the core, queued,
received or decoded), ``re_error``.

Front-end chain (dmrs_estimator to combiner to transform to llr_writer).
Each link is a valid/ready stream with first and last flags and a 101-bit
occasion word valid with first (zshift [3:0], llrshift [7:4], format 3
[8], nPRB [11:9], E [22:12], Reed-Muller [23], log2 N [27:24], mode
[29:28], T [37:30], scrambling x1 [68:38] and x2 [99:69], buffer [100]).
``est_*`` carries the RE with its PRB's weights h and g (antenna a at bits
24a+23:24a, I low), ``comb_*`` the values zw and zu ({Q, I}, 12 bits each),
and ``xf_*`` the transform outputs ({Q, I}, 20 bits each; format 2 values
pass through sign-extended). ``chllr_busy`` (llr_writer to
dmrs_estimator) holds a buffer busy from its occasion's first value until
its release, and the estimator holds the occasion's first data RE while it
is set.

Crossings
---------

=====================  ==========================================================
Crossing               Scheme
=====================  ==========================================================
descriptor queue       Gray write and read pointers through sync_2ff; storage
                       without reset, written on hclk and read on clk while counted
code-map word          request toggle hclk to clk, acknowledge toggle back; the clk
                       side copies the staged word on the synchronized request
status levels          one sync_2ff per bit
resets                 each raw reset pin is synchronized into the other domain,
                       where it clears that side's queue pointers and handshakes
=====================  ==========================================================

The other side's reset is taken from the raw pin, not from the other
domain's synchronized reset, so that a side sees the reset before the other
side's pointers change. On the hclk side, the busy flag of a map is the
synchronized ``map_inuse`` or any hclk-visible queued descriptor naming it;
the queued view uses the read pointer one hclk cycle late, so that no cycle
shows the map free between the core's pop and its in-use flag. After the
hclk reset ends every map reads busy for 4 hclk cycles while the status
synchronizers refill.
