Geranium-PUCCH verification
===========================

The top-level testbench ``geranium_pucch_tb`` drives ``geranium_pucch`` at
its ports only, as an integrator would, and checks every report against the
reference model in ``model/geranium``. It was written from the specification
and the interface specification, without the RTL. The same bench runs in
Verilator for sign-off and in a four-state simulator for the check that no
control output is unknown after reset.

Testbench
---------

The bench instantiates the block once as ``dut``. It holds ``scan_en`` and
``test_mode`` at 0 and leaves the scan ports out, because the layout flow adds
them. It neither overrides parameters nor reaches inside the block, and it
reads its stimulus with ``$readmemh`` and writes no file.

Clocks. ``clk`` has the period given by ``+period_ns`` (1.25 ns by
default). ``hclk`` has a nominal period of 2.5 ns and its first rising edge
at 370 ps. Every fourth ``hclk`` cycle is 1 ps longer, so the phase between the
two clocks walks through a whole ``clk`` period every 12.5 us and every
crossing is met at many phases. ``+hclk_phase_ps`` and
``+hclk_drift_every`` change the offset and the drift.

Drivers. Three threads read the action list of the run and each performs the
actions of its own interface:

* the RE source, on ``clk``, offers each RE after the idle cycles that its
  action gives and holds it until ``re_ready``,
* the matrix source, on ``clk``, does the same for matrix beats,
* the AHB master, on ``hclk``, performs single transfers with an idle cycle
  between them, and also drives both resets.

The threads drive inputs and sample outputs on the falling edge of their
clock, so the bench never races the block's registers. An action can make a
thread wait until a counter reaches a value (REs, last REs and matrix beats
transferred, reports, cycles, or an event that another thread signals),
which places one interface's action at a known point of another's traffic.

Resets. Both resets are low for 20 ``hclk`` cycles at the start. A reset
action holds ``hresetn``, ``rst_n`` or both low for the given number of
``hclk`` cycles. ``hresetn`` changes on a falling ``hclk`` edge and ``rst_n``
on the next falling ``clk`` edge. The action that follows a reset starts in
the first cycle after the reset rises.

Checkers
--------

====================  ===================================================================
Checker               Fails when
====================  ===================================================================
report                a field of a report (tag, format, whitened, crc_ok, length, metric,
                      payload) differs from the next expected report, a report arrives
                      when none is expected, or an expected report is missing at the end
latency               the cycles from the transfer of the occasion's last RE to
                      ``rpt_valid`` differ from the specified L of its format and code
                      length, or exceed 3,500
report hold           a report output other than ``rpt_valid`` changes between reports
                      while ``rst_n`` is high
RE spacing            two RE transfers are fewer than five cycles apart
ingress rate          the workload run takes more than 500 cycles per 100 REs
reset handshake       ``re_ready`` or ``mx_ready`` is high from the fifth cycle of
                      ``rst_n`` low until the fourth cycle after it rises
AHB response          a transfer gets OKAY where ERROR is expected or the reverse, an
                      ERROR is not two cycles long, a read returns other data under the
                      action's mask, a poll does not see its value within its read
                      limit, or a wait state occurs outside the first transfer after
                      ``hresetn`` and the single wait state of a CMAP_WRITE
unknown outputs       ``re_ready``, ``mx_ready``, ``rpt_valid``, ``hreadyout`` or
                      ``hresp`` is unknown once its reset has ended
watchdog              the run passes the cycle limit that its case file gives
====================  ===================================================================

The latency of an occasion is the cycle in which ``rpt_valid`` is high minus
the cycle in which its last RE is transferred. The bench computes L from the
schedule in the specification (section Schedule and report latency) and
also compares it with the value that the case file carries.

A run prints ``BENCH FAIL`` with the run, report number, occasion, tag,
field, expected and received values for each fault, and stops after 20.
Wait states on AHB transfers are printed for the first three transfers and
count as one fault. A run ends with ``BENCH PASS`` only when no checker
failed, every thread reached the end of its actions, every expected report
arrived, and no report followed during a further 3,600 cycles. Every run prints
``FIGURE report_latency_cycles`` with the largest latency that it measured,
and the workload run prints ``FIGURE ingress_cycles_per_100_re``, the cycles
from the first to the last RE transfer times 100, divided by the number of
REs minus one.

Case files
----------

``tests/gen_cases.py`` builds each run's occasions with the reference model
(transmitter, channel and receiver), computes the expected reports, and
writes three files under ``tests/cases/RUN/``. Each starts with a comment that
says that it is generated and by what. The generator is deterministic, and
the files are committed with it.

============== ================================================================
File           Contents
============== ================================================================
actions.hex    a header, the actions of the three threads in order, and an end
               record, one 160-bit record a line
reports.hex    a header with the count, one 128-bit expected report a line, and
               an end record
occasions.txt  every occasion's descriptor fields and expected report, readable
============== ================================================================

An action record holds the channel in bits 159:156 (1 RE source, 2 matrix
source, 3 AHB master), the kind in bits 155:152, an argument in bits
151:128 and data in bits 127:0.

=========  ==========================  ==================================================
Kind       Argument                    Data
=========  ==========================  ==================================================
0 beat     idle cycles 11:0, re_first  RE: re_data 95:0, re_tag 103:96, occasion 127:112;
           12, re_last 13, report      matrix: mx_data 95:0, mx_prb 103:96 (mx_last in
           expected 14, last RE of     argument bit 12)
           the occasion 15
1 write    address 11:0, ERROR 12,     write data 31:0
           retry while ERROR 13, only
           if the last test held 14,
           hsize 18:16
2 read     address 11:0, ERROR 12      expected data 31:0, mask 63:32
3 poll     address 11:0                expected data 31:0, mask 63:32, reads allowed
                                       95:64
4 test     address 11:0                value 31:0 and mask 63:32 that set the condition
5 reset    1 rst_n, 2 hresetn, 3 both  hclk cycles low
           (hold 2: left low until
           the next reset action)
6 check    counter 4:0                 fails unless the counter is at least the value 63:0
7 pair     first address 11:0, its     first data 31:0, second address 43:32, its ERROR
           ERROR 12                    44, second data 95:64; the second write's address
                                       phase is the first's data phase
8 check    counter 4:0                 fails unless the counter is at most the value 63:0
13 idle                                cycles of the thread's clock
14 wait    counter 4:0                 value 63:0
15 signal  event 3:0
=========  ==========================  ==================================================

The last RE of an occasion (bit 15) starts the latency count of a reported
occasion whatever ``re_last`` carries. Counters 0 to 15 are events, 16 RE
transfers, 17 transfers of an occasion's last RE, 18
matrix beats, 19 reports, 20 ``clk`` cycles, 21 ``hclk`` cycles and 22 AHB
transfers. An expected report holds the payload in bits 52:0, the metric in
63:56, the length in 69:64, crc_ok, whitened and format (1 for format 3) in
bits 72 to 74, log2 N (0 for Reed-Muller) in 79:76, the tag in 87:80, L in
99:88 and the occasion number in 127:112.

The generator writes each code map before the first descriptor that names it,
and waits for the report of the last occasion that used a map before it
writes the map again. Reed-Muller descriptors name map 15, which holds no
polar code. Every descriptor push first polls STATUS until fewer than two
descriptors are queued.

Runs
----

Each run is named by its plusargs (``+test=NAME``). All runs together are
planned for 40 seconds of run time in Verilator.

============  ============================================================  ===============================
Run           Occasions and events                                          Passes when
============  ============================================================  ===============================
workload      five design-point occasions back to back (format 3, 4 PRBs,   every report and latency
              14 symbols, 2 DMRS symbols, N = 512, A = 38 to 42), new       matches, and
              matrices for each, REs offered in every cycle                 ingress_cycles_per_100_re is
                                                                            at most 500
mix           twelve chosen occasions: Reed-Muller A = 3, 7, 9, 11 with E   every report and latency
              from 16 to 72, polar A = 12 to 53 with N = 32, 64, 128, 256   matches, and STATUS[5] is 0
              and 512 in repetition, puncturing and shortening, both        before the two occasions with
              formats, channels flat or selective across PRBs, REs with     the wrong re_last and 1 after
              random gaps, then sixteen of random shape, then one           them
              occasion without re_last and one with an extra re_last,
              which must report unchanged, and last four Reed-Muller
              occasions at 20 dB interference: two that the scaled
              hypothesis choice reports whitened where the larger bare
              metric is unwhitened (the generator checks this), and two
              that report unwhitened
lowsnr        three polar occasions at -1 to 0 dB SNR whose list decoding   every report and latency
              moves surviving paths to other slots at 14 to 51 information  matches
              leaves in both hypotheses (from the model's trace)
short_behind  two design-point occasions, each followed at once by short    every report and latency
              Reed-Muller and polar occasions (N = 32 and 64)               matches, in order
buffers       two full format 3 occasions with nonzero LLRs in both         every report and latency
              channel LLR buffers, then six back-to-back occasions on the   matches
              same buffers: Reed-Muller with E = 16, puncturing and
              shortening
f3_f2         format 3 on 4 PRBs followed at once by format 2 on 4 PRBs,    every report and latency
              once polar and once Reed-Muller                               matches
matrices      matrices for the same PRBs offered during the last symbol of  every report and latency
              the occasion before, and two queued occasions A and B on the  matches
              same PRBs, both with new matrices offered while an earlier
              occasion on those PRBs is received, then one that reuses B's
cmap_busy     ID and STATUS at rest, DESC and CMAP words read back, ERROR   every report and AHB response
              for unmapped addresses, sizes other than 32 bits and DESC     matches: the writes named here
              writes with two descriptors queued, then CMAP_WRITE to the    get ERROR except the one after
              map of a queued and of a decoding occasion, the same write    the report, which gets OKAY,
              after its report, and an occasion decoded with the new map,   STATUS shows both maps busy
              then two polar descriptors queued on different maps, with a   while both are queued, and
              CMAP_WRITE to the newer map in the transfer after its         STATUS[5] is 0 before the last
              DESC_PUSH and to each map while both are queued, and last an  occasion and 1 after it
              occasion with re_last on its first RE as well, which must
              report unchanged
resets        rst_n, hresetn and both at 16 hclk cycles in mid-traffic,     every report, latency and AHB
              the first access in the first cycle after each, a reset in    response matches, no lost
              each of 25 hclk cycles after a CMAP_WRITE and in each of 10   occasion reports, and STATUS
              after a DESC_PUSH (each reset kind), then a polar occasion    reads as below
saturation    two design-point occasions with A = 53 (64 information and    every report matches, crc_ok is
              CRC bits) whose channel LLRs are all 8 in magnitude, 115 of   1 and the payload is the one
              1,152 with the wrong sign                                     sent
sweep         thirty-three polar occasions, two to four for each code       every report and latency
              length and rate-matching mode that the shapes allow, with A   matches
              of 12 to 19 (PC bits) and of 20 to 53, interference 10 dB
              above or below the noise, each at the highest SNR of 8 dB
              down to -4 dB whose reported metric is 8 to 240
lists         low-SNR polar occasions chosen from the model's trace:        every report and latency
              four in which several paths pass the CRC and the reported     matches
              one is not the last of them, three in which the reported
              path spends 8 or more leaves in slot 6, and one for each
              code length and mode whose survivors change slot
============  ============================================================  ===============================

The sign-off bench holds the twelve runs above. Three more runs of the
same testbench on case folders of their own, and a testbench of its own
for a reset race, run as extra benches of the sign-off configuration
(coverage and mutants) and in ``tests/run_bench.sh``:

==============  ==========================================================  ===============================
Run             Occasions and events                                        Passes when
==============  ==========================================================  ===============================
pc_rule         four format 3 occasions (2 PRBs, 10 symbols, 2 DMRS,        every report matches, with
                N = 256, A = 12, 14, 17 and 19, PC flags at 239, 246 and     crc_ok 1 and the sent payload
                251) whose PC bit at 246 is 1, at 25 dB
pc_frozen       four format 2 polar occasions (4 PRBs, 2 symbols, N = 128,  both reports of each pair
                A = 20 to 40), each sent again under a second descriptor    match the model and each other
                whose map also flags 8 frozen positions as PC, where the    but for the tag
                sent path's register bit is 1
map_wrap        twenty short format 2 polar occasions back to back, maps    STATUS shows the map busy, the
                reused after 16, with STATUS read and a CMAP_WRITE of       CMAP_WRITE gets ERROR, and the
                another word to the map of the 9th and of the 17th          report matches the map that was
                occasion while it is in the core                            pushed
reset_race      a format 2 Reed-Muller occasion's first RE waits while its  either the RE waits with
(own top)       descriptor is pushed, and hresetn falls 0 to 3 hclk cycles  re_ready low and the descriptor,
                plus 0.05 to 1.25 ns after the push, at 8 clk phases (160   lost with the queue, is pushed
                trials at clk 800, 500 and 333 MHz)                         again, or the occasion reports
                                                                            at its latency; STATUS[5] stays 0
==============  ==========================================================  ===============================

The locked testbench cannot express the reset race: its reset action
lowers hresetn only on a falling hclk edge, and its actions cannot branch
on whether the first RE was taken, so its expected reports could not
follow the outcome.

Resets
------

The resets run checks the outcomes of the interface specification (section
Resets) in this order.

rst_n alone. One occasion is decoding, one is 40 REs into reception and one
is queued. None of them reports. The next descriptor words are written in the
first ``hclk`` cycle after the reset. Once STATUS[2] has fallen, STATUS must
show no queued descriptor, no pending code-map transfer, no re_error and no
busy map. DESC_PUSH is retried while it gets ERROR. The REs of the lost
queued occasion are then dropped by the tag check, re_error must be set, and
the new occasion reports under its own tag.

hresetn alone. A design-point occasion is decoding and two descriptors are
queued. The first transfer after the reset is DESC_PUSH, which queues the
staging registers again (the staging is not cleared). The map of the running
occasion must read busy and a CMAP_WRITE to it must get ERROR. The design-point
occasion reports, the REs of the first lost descriptor are dropped, the
occasion queued again from the staging reports, and a new one after it. The
map must not read free before the design-point report, and a write to it must
be accepted once it reads free.

Both. One occasion is decoding and one is queued, and neither reports. The
descriptor words are written from the first cycle after the reset, with
DESC_PUSH retried while it gets ERROR, and the new occasion reports under its
own tag.

Code-map transfer. For each reset kind and each delay of 0 to 24 ``hclk``
cycles after an accepted CMAP_WRITE, the reset is applied, and STATUS must
then show no pending transfer, the core out of reset and idle, and no busy
map. The map is then written whole and used by the last occasion of the run.

Descriptor push. For each reset kind and each delay of 0 to 9 ``hclk`` cycles
after an accepted DESC_PUSH, the reset is applied. After rst_n or both, STATUS
must show an empty queue, and the descriptor is pushed again. After hresetn
alone the descriptor is pushed again only if STATUS shows an empty queue,
because a push that meets the reset may be kept whole. The occasion must then
report once, under its own tag.

Descriptor ranges. Since release 1.1 the resets run ends, after both resets,
with the cases of the interface specification (Descriptor ranges); kinds 7
and 8 and the held reset serve them. Each accepted case decodes against the
model, and each refused one must get the two-cycle ERROR with STATUS[1:0]
and the busy flags unchanged and STATUS[6] set:

* accepted at the edges of every range, also with fields that the check
  ignores (Reed-Muller log2 N, mode and T; format 2 DMRS; every unused bit
  of words 0 and 1),
* 33 refusals, one rule at a time, each after hresetn, every other one
  behind a queued descriptor,
* a DESC word 0 or 1 written back to back with DESC_PUSH (kind 7), out of
  range and into range; a write to word 2 back to back; two pushes back to
  back whose second slot holds stale words out of range,
* a push with two queued and pushes while the core is in reset, which must
  get ERROR and leave STATUS[6] as it was,
* rst_n alone keeping STATUS[6], hresetn alone and both resets clearing it,
  and an out-of-range push as the first, extended transfer after hresetn,
* CMAP_WRITE to the map of a refused descriptor, back to back with the
  refusal and after it, with its one wait state,
* the occasion of a refused descriptor, whose first RE must wait while
  nothing is queued (kind 8) and whose REs are dropped with STATUS[5] once a
  descriptor with another tag is queued,
* a 16-bit push (refused, not checked), a read of DESC_PUSH (0, not
  checked), and a refused descriptor corrected and pushed again.

The resets run of release 1.1 fails on the release 1.0 RTL at the first
refused push.

DMRS pairs (ECO 2, release 1.3). The ECO's bench patch (``eco/bench.patch``)
appends to the resets run, after the cases above:

* the 17 allowed format 3 pairs accepted, and six format 2 descriptors with
  DMRS field 1, 2 or 4 on 1 or 2 symbols,
* the 16 refused pairs (DMRS 1 on 5 to 14 symbols, DMRS 4 on 4 to 9), each
  after hresetn behind an accepted push, with ERROR, STATUS[1:0] unchanged,
  STATUS[6] set and the map not busy,
* word 1 written back to back with the push, moving a refused pair to an
  allowed one and back,
* a refused push while an occasion streams and another is queued, followed
  by the corrected push, whose occasion decodes against the model,
* rst_n alone keeping STATUS[6] and hresetn clearing it.

The patch also moves the 29 descriptors of seven runs that carried pairs
the change refuses to DMRS 2 (one case from 5 to 6 symbols, to keep its
code length and puncturing), and gives the testbench a ``+cases`` folder,
because sign-off runs the bench from the project's root. With both ECO
patches the 12 runs and the four-state run pass. The bench patch alone on
the release RTL fails the resets run at the first refused pair, and every
other run passes.

Running
-------

``tests/run_bench.sh`` builds the bench in Verilator with the RTL, the macro
models and the kit's Verilog models of its sequential cells (for the clock
gate), runs every run with ``+period_ns=1.25``, and then runs f3_f2 in
the four-state simulator that ``tools/`` names. It prints one line a run with
its figures and run time, and ends with the counts of passed and failed runs.
A run that cannot be built, started or judged counts as failed. It takes run
names as arguments to run a subset. ``tests/gen_cases.py`` regenerates the
case files, and ``tests/gen_cases.py RUN`` one run.

Limits
------

The bench compares reports only. An internal value that does not reach a
report (for example an LLR that the list decoder outvotes) is checked only
through the reports that depend on it. Outcomes that the interface
specification leaves open are accepted either way and are named above. The
run with the scan ports, the gate-level runs and the coverage and mutant
checks are part of sign-off and not of this script.

Surviving mutants
-----------------

Eight mutants of the sign-off's mutant check survived every bench run in
run r7: numbers 11, 22, 24, 27, 99, 100, 102 and 109 of its draw. Mutant 22
changed an odd entry of the sine table, which no DMRS phase addresses
because the phase steps 188, 282 and 24 and the quarter wave of 564 points
are even. The table holds only the addressed entries once it is rebuilt, and
that change then has no counterpart.

``tests/survivors/run.sh`` treats the other seven, under the numbers of
that draw. The draw of run r17's sources, which moved with their edits,
gives the sequencer's mutant 11 the number 13 and leaves the other six
numbers as they are (``signoff run --only mutants``, 2 of 2 items passed). Each mutant is made again
by a patch to a copy of the RTL (``tests/survivors/NN.patch``) that makes
the same change as the sign-off's mutated netlist. The condition on which the
mutant stays invisible is then proved, or watched in simulation by a checker
that is bound into the RTL module (``tests/survivors/checks.sv``), or both.
The checkers run in the team's simulator over the twelve bench runs and 71
cases of the polar decoder's unit testbench (the 64 random cases of
``tests/unit/polar_vectors.py`` and the 7 directed cases below). The proofs
run from reset with free inputs, and they are unbounded (property-directed
reachability). Every check is also run once on a patch that breaks its
condition (``tests/survivors/NN-broken.patch``), and must then fail. None of
the seven needs a change to the RTL or to the bench.

=======  ==================================  ================================  ===================================
Mutant   Change                              Shown by                          Result
=======  ==================================  ================================  ===================================
11       bit 1 of the sequencer's ``word``   proof on the sequencer and a      proved; 106,009 of 231,315
         set from an even leaf to the next   mutated copy, and the same        simulated cycles hold another
                                             comparison in simulation          word, and none of them is read
24       code-map acknowledge toggled when   derivation, and checks on the     the word is written at most
         the request is taken                original and on the mutant        1 cycle after the take in 450
                                                                               writes, and no hclk edge of the
                                                                               mutant samples STATUS[4] low
                                                                               before the write
27       ``u_pllr1`` enabled in every cycle  proof on the sequencer, and a     proved; all 20,392 operands taken
                                             check in simulation               straight from the memory follow
                                                                               a read
99       bit 15 of the hypothesis offset     bound below, proof of the bound   the offset never exceeds 32,512;
         stuck at 0                          of one size-2 node, directed      9,344 is the largest reached
                                             decoder cases
100      clock gate of ``g_weights[10]``     check in simulation               79,712 reads of G weights, each
         enabled for every kind of sum                                         after a G sum replaced the 1,420
                                                                               sums of another kind
102      ``matrix_target`` taken in idle     check in simulation               the mutant's target equals the
         MATRIX_LOW cycles instead of at                                       original at all 322 matrix writes
         the low beat
109      upper half of ``node16`` loaded at  proof on the sequencer, and a     proved; 15,632 extra loads are
         every ``op_high``                   check in simulation               replaced before any of the 9,520
                                                                               reads
=======  ==================================  ================================  ===================================

The figures are those printed by ``tests/survivors/run.sh`` on the RTL of
run r7. For 11, 27 and 109 the proof, together with the reads of the decoder
named below, shows that the mutant leaves every port unchanged, and for 99
the bound does. For 100 and 102 the condition is checked over the bench's
runs only. Mutant 24 changes a port, but only within what the interface
specification allows. All seven stay listed as survivors, because the
sign-off's own proof of each ended undecided.

On the patched design of release 1.1 the draw survived with numbers 13,
24, 27, 99, 100, 102 and 109 (run r11). Number 13 makes the change of
mutant 11 above, and the others are the same changes as above, so none
lies in the new logic. ``make eco-survivors`` runs ``tests/survivors/run.sh``
on the patched copy (its bench with the descriptor cases), where every
patch applies and every item passes, and then the proof of the range
check's full-queue guard below (run r12).

Full-queue guard. A mutant without the full-queue guard of the range check
(``!bus_full`` and ``!desc_count[1]`` in ``bus_refused`` and
``held_refused``, ``tests/eco/guard.patch``) passes every bench run.
``tests/eco/run.sh`` builds a miter of the patched ``ahb_regs`` and
``desc_fifo`` against the same pair with the guard removed, every other
input free, and asserts every output of both modules equal in every step.
The task ``ports`` makes ``hrst`` and ``rst`` with the block's own reset
synchronizers outside test mode and assumes the interface's reset rules:
each reset is held low for 16 ``hclk`` cycles, and ``clk`` rises at least
once in every ``hclk`` cycle. It ends in PASS (the proof tool's ``scorr``
merges the matching registers, then ``pdr`` closes the rest), and fails on
``guard-broken.patch``, which lets DESC words reach a full queue's slot.
The task ``free`` drives ``hrst`` and ``rst`` directly with no rule and
fails at step 25 to 27: a reset that reaches the write side of the queue
alone leaves it looking full with a never-pushed, all-zero slot next, and
an out-of-range push then sets STATUS[6] in the mutant only. That task
stays in as a listed miss, so ``make eco-survivors`` exits non-zero. Both
tasks start from all registers and the queue's words at zero, with
``test_mode`` low, and the clock rule is looser than the 2 to 1 ratio of the
clocks.

Sequencer mutants. The polar decoder reads the sequencer's ``word`` only
through ``read_address`` while ``read_valid`` is high (the address of the
path LLR memories), ``op_word`` at an ``op_high`` of levels 5 to 8 (the write
address of a memory node), and the bits of ``ahead_word`` that select the
partial-sum group of the level in ``ahead_level`` (one bit at level 5, four
at level 8). ``tests/survivors/sequencer_proof.sv`` runs the sequencer
and a copy with mutant 11 on the same inputs, with log2 N from 5 to 9 at
every start, and proves that every other output agrees and these three agree
where they are read. The same file proves two properties of the sequencer
alone. For mutant 27, ``source_kind[0]`` is high only in the cycle after a
read. The decoder takes read data from ``u_pllr1`` only in the cycle after a
read (into ``first_word`` and ``second_upper``) or under ``source_kind[0]``
(straight into the operands), so the extra reads reach no register. For
mutant 109, every ``op_high`` of another level is followed by an ``op_high``
of level 4 before the next size-8 node reads ``node16`` under
``source_kind[2]``. Note that the mutant loads the upper half of ``node16``
at every ``op_high``, not at ``op_low``. The list of reads was taken from the
RTL of ``polar_decoder`` and is not itself proved.

Code-map acknowledge (24). The staged word, its map and word number are
copied when the request is taken, and a new request is taken only after
``cm_valid`` falls, so neither a later staging write nor a later CMAP_WRITE
can change or overtake the transfer. The only difference is when STATUS[4]
falls. The acknowledge passes two ``hclk`` flops, so the first ``hclk`` edge
that samples STATUS[4] low, for a read or for the ERROR check of a CMAP
write, comes at least two ``hclk`` periods after the take, 5 ns or 4 ``clk``
cycles at the clock rates of the interface specification. The decoder's map reads hold ``cm_ready`` low for at most two
cycles, so the word is written at most 3 cycles after the take. Every sample
that sees STATUS[4] low therefore still follows the write, as the interface
specification requires, and the fall only moves by up to 3 ``clk`` cycles,
which the asynchronous crossing leaves open. A CMAP write in that window can
get OKAY where the original gives ERROR, so the mutant is not equal to the
original at the ports, but no behaviour that the specification forbids
results. The check on the original fails when a word is written more than 3
cycles after its take, and the check on the mutant fails when an ``hclk``
edge samples STATUS[4] low while the word is unwritten. No run took a
request while the decoder read the maps, so the 3-cycle case is derived and
not simulated.

G weights (100). The check keeps, for each of the 16 weight entries, whether
the last sum that the mutated gate would load into it was a G sum, and fails
when a data RE reads an entry for which it was not. It covers all 16 gates,
not only entry 10, because the argument is the same: in each PRB job the HW
sums come before the G sums.

Matrix target (102). The check keeps the mutant's register beside the
original one. At a matrix write they must agree, except when the queue is
empty and no descriptor leaves, because ``head_written`` and
``next_written`` then take neither value into account. That exception covers
an hresetn that empties the queue in the cycle of the low beat, which no run
reaches. In every run the two registers agreed at every write.

Hypothesis offset (99). At every leaf, a path's metric plus the offset is at
most the sum of the penalties that the path has taken, because a metric
saturates at 255 only downwards and normalisation moves 128 from every
active metric to the offset. The offset is therefore at most the penalty sum
of any active path. The leaves come in pairs under the size-2 nodes. For a
node with LLRs a and b, the left leaf costs ``min(|a|, |b|)`` when its bit
disagrees with the sign of ``F(a, b)``. G then adds two LLRs of opposite
sign, so its magnitude is ``max(|a|, |b|) - min(|a|, |b|)``, and both leaves
together cost at most ``max(|a|, |b|)``, which is 127 or less. Otherwise the
left leaf costs nothing and the right one at most 127. A path thus takes at
most 127 at each of the N/2 size-2 nodes, so the offset is at most
127 x 256 = 32,512 at N = 512, and bit 15 (32,768) is never set. This holds
for every code map and every channel LLR. ``tests/survivors/pair_proof.sv``
proves the bound of 127 on the RTL's own arithmetic for every pair of 8-bit
LLRs and both bits of each leaf.

The directed decoder cases of ``tests/survivors/offset_vectors.py`` all use
A = 12, which leaves the most frozen leaves.

=============================================  ===========  ==================
Channel LLRs                                   N            Largest offset
=============================================  ===========  ==================
word with all frozen and PC bits 1, at 127     32 to 512    128
and at 93
random signs at 64 and at 127                  512          6,144 and 5,248
random search for the largest offset in the    512          9,088 and 9,344
reference model, 3,000 steps from each of
two starts
=============================================  ===========  ==================

A magnitude of 127 is the largest that a channel LLR word holds, and 93 the
largest that the front end writes at N = 512 with E = 1,152. The word with
its frozen bits against their values reaches hypothesis metrics of only 254
and 220, because the G sums of such large LLRs saturate at 127 and lose most
of the penalty that they would carry. The RTL
reports the same results as the reference model in all seven cases, and its
largest offset over all runs and cases is 9,344. Mutant 99 stays listed.

``tests/survivors/run.sh`` takes the simulator command from ``SIM_RUN``, or
from ``tools/`` when it is not set, builds in ``build/survivors/``, and runs
in about two minutes. It prints one PASS or FAIL line for each check, proof,
directed result and bad input, and exits non-zero if any failed. A patch
that no longer applies, a proof that does not end in PASS, a missing
checker line or a check whose condition was never exercised counts as a
failure.

==========================  =====================================================  ================================
Bad input                   Change                                                 Fails
==========================  =====================================================  ================================
``11-broken.patch``         the sequencer presents level 8 during leaf steps       sequencer proof and simulation
``24-broken.patch``         ``cm_ready`` also waits for the end of decoding        check on the original and, with
                                                                                   ``24.patch``, on the mutant
``27-broken.patch``         the sequencer reads only the first word of a node      sequencer proof and simulation
``99-broken.patch``         the offset starts at 32,768                            simulation
``99-pair-broken.patch``    G of opposite signs adds the magnitudes                proof of the size-2 node bound
``100-broken.patch``        data REs of a PRB leave while its job runs             simulation
``102-broken.patch``        ``mx_ready`` may rise in the first MATRIX_LOW cycle    simulation
``109-broken.patch``        level 4 ends after its low half                        sequencer proof and simulation
==========================  =====================================================  ================================

Checks of the final layout
--------------------------

``make own-checks`` runs the checks that the sign-off command does not make,
on the final database and netlist of the layout flow, and ``make signoff``
runs it after the sign-off command. Each check prints one PASS or FAIL line
per item and exits non-zero on any failure. A missing file, report section or
tool, a line that cannot be parsed, a crash or a time-out counts as a failure.
Every part runs even when an earlier one failed, and the target fails if any
did.

=====================  ==================================================  ==========================================
Target                 Check                                               Fails when
=====================  ==================================================  ==========================================
``own-scan``           scan shift through all sixteen chains of the        a chain does not repeat its input after
                       final netlist, in the simulator named in tools      exactly its length in flops, with the
                                                                           polarity of that length
``own-vt``             SLVT cells among the standard cells of the final    the share is above 32%
                       netlist, fill, decap and taps aside
``own-utilization``    cell and macro area over the core area, at the      the floorplan is more than 1 point from
                       floorplan and on the final layout                   53%, or the final value cannot be found
``own-clocks``         insertion delay of the register sinks of each       the skew of ``clk`` is above 60 ps or
                       clock, slow corner, extracted parasitics            that of ``hclk`` above 100 ps
``own-targets``        ``check-targets`` on the final stage (pin sides,    any target of that check fails
                       macro orientation and the rest)
``own-metric``         worst setup slack of the paths that start and end   the slack is negative
                       at registers under ``u_polar.u_metric``, slow
                       corner, extracted parasitics
``own-bench``          ``tests/run_bench.sh``: the twelve bench runs and   a run fails, or a control output is
                       the four-state run in the team's simulator          unknown after reset in the four-state run
``own-latency``        ``FIGURE report_latency_cycles`` of every run of    a log is missing or older than the RTL,
                       ``tests/run_bench.sh``, the four-state run          the bench or its cases, or the figure is
                       included                                            absent or above 3,500
=====================  ==================================================  ==========================================

The skew bounds are the project's working goal for the clock tree and not a
requirement of the specification. Skew is the spread of the late clock
arrival over the flops of one clock, so it bounds the skew of every pair of
them. ``scripts/final_timing.tcl`` writes these figures and the path-metric
loop slack to ``6_final.clock.rpt`` and ``6_final.metric.rpt`` in the reports
folder.

Scan shift. ``tests/scan/scan_shift_tb.sv`` holds ``scan_en`` and
``test_mode`` at 1 and runs ``clk`` and ``hclk`` at 100 MHz, ``hclk`` a
quarter period later. Each chain is fed its own pseudo-random sequence on the
falling edge of its clock (chains 0 to 14 on ``clk``, chain 15 on ``hclk``),
and every ``scan_out`` is sampled on the same edge. The run lasts the longest
chain plus 512 cycles. ``scripts/scan_shift.py`` then searches every delay
and both polarities at which the output repeats the input until the end of
the run, and requires exactly one match, at the chain length from
``4_cts.chains``, the order that the clock-tree step writes after it
re-orders the chains by clock leaf. Each SDFH inverts, so a chain of odd
length inverts. The simulation sees only each chain's length and polarity,
so two flops swapped within a chain, or between chains of equal length,
would pass it. ``scripts/scan_trace.py`` (own check ``own-scan-order``)
covers the order: it walks every chain of the routed netlist from its
``scan_in`` port through the SI pins, the QN outputs and any repeaters to
its ``scan_out`` port, and compares the flops one by one with
``4_cts.chains``. It fails on a swapped pair, a flop moved to another
chain, a rewired SI pin and swapped ports. It reads only the scan data
pins, so a flop's SE or clock pin is not checked there. The simulation is
four-state from an unknown start, so an unknown output never matches. The kit models only its RVT cells, so the script
writes a cell library under the build folder in which the LVT and SLVT names
are copies of the RVT models.

The latency check only confirms that the bench printed the figure within the
bound. The latency of each occasion against its specified L is checked inside
the bench.
