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
6 check    counter 4:0                 fails unless the counter is at least the value 63:0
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

Some changes of the sign-off's mutant check cannot reach a port under any
stimulus that the interface specification allows. They were found by reading
the RTL and are listed so that their survival is not taken for a gap in the
bench.

=====================================  ==========================================================
Change                                 Why no port shows it
=====================================  ==========================================================
bit 1 of the sequencer's ``word``      The word only stays at its value between an even leaf and
set while it steps from one leaf to    the next one, and is cleared before every node operation.
the next                               During leaf operations it only selects the partial-sum
                                       group, which is captured again before a node reads it.
``u_pllr1`` enabled in every cycle     The decoder takes read data only in the cycle after a
                                       read, so the extra reads reach no register that is used.
``node16`` loaded at every             Each size-16 node rewrites both halves of ``node16``
``op_low``                             before a size-8 node or a leaf reads it, and the memory
                                       stage operations that also load it all come earlier.
clock gate of ``g_weights[10]``        In each PRB job the HW sums come before the G sums, so the
enabled for every kind of sum          extra load by the HW sum of PRB 2 is replaced by its G sum
                                       before a data RE of that PRB is combined.
``matrix_target`` taken in idle        ``mx_ready`` is low in the first MATRIX_LOW cycle, and a
MATRIX_LOW cycles instead of at the    legal stream cannot change ``target`` between that idle
low beat                               cycle and the low beat, except where hresetn empties the
                                       queue in that very cycle.
code-map acknowledge toggled when      STATUS[4] falls one ``clk`` cycle early, or three while the
the request is taken                   decoder reads the maps. The word is copied when the
                                       request is taken, so no later staging write can change it,
                                       and the interface gives no cycle for the fall.
an odd sine table entry changed        Every DMRS phase is even, because the steps 188, 282 and
(for example entry 539)                24 and the quarter wave of 564 points are even, so odd
                                       entries are never addressed.
=====================================  ==========================================================

A change to bit 15 of the hypothesis offset needs an offset of 32,768 or
more, an average penalty above 64 at each of the 512 leaves. The channel LLR
memory holds at most 93 in magnitude at N = 512 with E = 1,152. A random
search over the signs of decoder inputs of that magnitude reached a
hypothesis metric of 8,295, and no run reaches that offset. Whether any
input can is not settled.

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
``3_2_scan_stitch.chains``. Each SDFH inverts, so a chain of odd length
inverts. The simulation is four-state from an unknown start, so an unknown
output never matches. The kit models only its RVT cells, so the script
writes a cell library under the build folder in which the LVT and SLVT names
are copies of the RVT models.

The latency check only confirms that the bench printed the figure within the
bound. The latency of each occasion against its specified L is checked inside
the bench.
