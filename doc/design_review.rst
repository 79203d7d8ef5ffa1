Geranium-PUCCH design review
============================

The plan was reviewed against the requirements before design work. Each
fault below was shown with a concrete case, and the plan was then fixed as
the table gives. Severity is high where the case breaks a
requirement in normal operation and medium where it needs a rarer order of
events. Bench runs are named as in the testbench. Documents are cited by
title and section.

.. list-table::
   :header-rows: 1
   :widths: 34 8 40 18

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - The decoder's cycle count had no allowance for pipeline latency. At
       N = 512 every stage-8 visit read the word that stage 16 wrote in its
       last cycle, and every memory stage's first read followed its
       parent's write, which added 33 to 65 stall cycles per hypothesis and
       put the worst latency at 3,476 to 3,540 cycles against 3,500.
     - high
     - Stage-16 outputs are held in registers, and a read of the word just
       written is forwarded from the write register. The specification
       gives the exact window per code length (Geranium-PUCCH
       specification, schedule and report latency), with a worst-case
       latency of 3,432 cycles.
     - latency in every bench run; cycle count per code length
   * - If the survivors' partial sums were copied in the cycle after a
       decision and the next g visit waited for them, each of the 255 g
       visits at stages 2 to 256 would slip, giving 1,728 cycles per
       hypothesis at N = 512.
     - high
     - The copy runs in the cycle after the decision while that g visit
       reads the partial sums through the new parent pointer. The 4,088
       flops and their selectors are counted in the planned size.
     - cycle count per code length; lowsnr
   * - With fewer than 8 processing elements per path (PE_PER_PATH) a
       hypothesis at N = 512 takes about 1,500 cycles (6 or 7) or 1,664
       (4), and the latency bound is missed.
     - high
     - PE_PER_PATH is 8. A cell count away from the planned 53,000 corrects
       the planned size, not this parameter (Geranium-PUCCH physical and
       clocking plan, report latency).
     - runs/ record of the first synthesis
   * - Admission checked only the polar decoder. A format 2 Reed-Muller
       occasion of 12 REs directly behind a format 3 occasion with
       N = 512 was admitted with a report due before the first one's, so
       it left out of order, lost its fixed latency, or met the first
       report in one cycle.
     - high
     - Admission keeps a free time for every shared resource, reserves the
       report cycle, keeps reports in order and grants a channel LLR
       buffer before the first data RE (Geranium-PUCCH specification,
       admission).
     - short_behind
   * - The channel LLR buffers were never cleared. A Reed-Muller occasion
       with E = 16 left positions 16 to 31 holding an older occasion's
       LLRs, and punctured and shortened positions read stale data.
     - high
     - Each buffer word has a valid bit. An invalid word reads as 0 at the
       first read-modify-write, the copy and the Reed-Muller read, and
       shortened positions read +127 (Geranium-PUCCH specification,
       demapping, descrambling and de-rate-matching).
     - buffers
   * - A format 3 occasion's last symbol needs 192 read-modify-write
       cycles after its transform, and a format 2 occasion behind it could
       start writing the same channel LLR memory before the first
       occasion's copy had its last LLRs.
     - medium
     - The LLR writer serves occasions in order. The next occasion's DMRS
       REs are accepted during the tail and its data REs wait.
     - f3_f2
   * - New matrices for a PRB arriving during the last symbol of an
       occasion on that PRB changed its whitening after its channel
       estimate had used the old ones.
     - medium
     - A matrix write to a PRB waits until every earlier occasion on that
       PRB has completed its estimate (Geranium-PUCCH interface, where
       requests meet).
     - matrices
   * - Rewriting a code map while an occasion decodes with it splits the
       two hypotheses across two codes, depending on the phase of the
       clocks.
     - medium
     - A map is busy from the push of a descriptor that names it until
       that occasion's report, and a write to a busy map gets an ERROR
       response.
     - cmap_busy
   * - ``hresetn`` in the cycle after a code-map request cleared the
       staging register while the core was writing it into the code map.
       A unit whose clock gate was off when ``rst_n`` asserted kept its
       power-up state.
     - medium
     - Crossing storage has no reset, and the core writes the code map
       from its own copy, whole or not at all. The synchronized reset
       forces every clock gate open.
     - resets; four-state simulation after reset
   * - The locked cell ceiling is twice the planned size (106,000 against
       53,000), so synthesis could double the block before the size check
       fails.
     - medium
     - No change. The planned size is an estimate and synthesis settings
       alone move the count by half, so the locked value is a ceiling. The
       placed count is tracked against 53,000.
     - cell count in the runs/ record of each synthesis
   * - The 8-bit path metrics saturated on frozen bits, after which the
       list decoder chose its survivors by tie-break.
     - high
     - The metrics are normalised by 128 whenever every active slot
       reaches 128 (Geranium-PUCCH specification, polar decoder).
     - saturation
   * - The whitening matrices of a later occasion could overwrite those of
       an occasion still queued.
     - medium
     - Matrices are assigned to announcing descriptors in queue order, and
       a write is held only for PRBs of earlier occasions (Geranium-PUCCH
       interface, streams).
     - matrices
   * - A reset of one domain dropped queued descriptors but not their
       REs, so every later occasion was paired with the wrong descriptor.
     - high
     - The RE stream carries ``re_tag`` with the first RE, and REs whose
       tag differs from the oldest descriptor's are dropped
       (Geranium-PUCCH interface, streams).
     - resets
   * - After a reset of either domain alone, the code-map busy flags were
       wrong, so a map in use could read free.
     - medium
     - A map is busy when the core's synchronized in-use flag or a queued
       descriptor seen on the AHB side names it, with the queued view
       taken one cycle late, and every map reads busy for 4 hclk cycles
       after the AHB reset (Geranium-PUCCH microarchitecture, crossings).
     - resets; cmap_busy
   * - The first AHB transfer after ``hresetn`` was released was lost,
       because the slave's internal reset had not yet ended.
     - medium
     - The address-phase register is reset directly from ``hresetn``, and
       the first transfer's data phase is extended with ``hreadyout`` low
       until the internal reset has ended (Geranium-PUCCH interface,
       resets).
     - resets
   * - Found after RTL freeze, by the Reed-Muller choice study of the
       reference model: the Reed-Muller rule reported the hypothesis with
       the larger bare metric, but the two hypotheses' inputs come from
       differently scaled combiners. At 0 dB SNR and 20 dB interference
       the whitened hypothesis decoded 198 of 200 format 2 occasions and
       the rule reported 66 of them correctly.
     - high
     - Each metric is compared relative to the sum of \|r(i)\| of its own
       inputs (Geranium-PUCCH specification, report selection). The same
       study reports 197 of 200 with the new rule, and no point of the
       study is worse than with the bare rule.
     - mix (four occasions at 20 dB interference, two of which the bare
       rule would report wrongly); unit benches of the decoder and the
       selection

Review of run r7
----------------

The constraints, flow and records of run r7 were read after it signed off.
Each finding below names its failing case and the run that covers the fix.
Runs are those of ``runs/runs.csv``.

.. list-table::
   :header-rows: 1
   :widths: 34 8 40 18

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - The flow gave the scan ports plain ``-clock`` delays, while
       sign-off counts every port budget from the mean clock arrival.
       After the tree the 391 ps mean insertion of ``clk`` looked like a
       hold miss at each scan input at the fast corner. Confirmed on the
       r7 layout: 14 to 27 hold buffers stood behind each core scan input
       and 4 behind ``scan_in[15]``, 325 in all, and the flow's final report
       showed -9.9 ps on a scan-in path that sign-off does not time.
     - high
     - The flow's scan ports count from the mean arrival, with the shift
       mode's share of the period (2.0 of 10 ns) as budget
       (``flow/common.tcl``). The flow's final timing now runs each
       sign-off mode at each corner with that mode's constraints, on a
       SPEF from the open tool's extraction, because the router's own
       extraction was 20 ps of shift-mode setup slack away from
       sign-off's. Run r8 has 10 hold buffers behind the scan inputs, and
       its final slacks lie within 3.0 ps of the sign-off's.
     - r8; own check ``own-agreement``; ``runs/r8_closure.rst``
   * - ``hresetn`` reaches the AHB address-phase registers (``active``,
       ``ready``, ``response``) as their synchronous reset, but every path
       from the pin had its hold check removed, so a short path at the
       fast corner could lose the first transfer after reset.
     - high
     - Their hold is checked as for an AHB input of minimum 0 at the mean
       ``hclk`` arrival (``set_min_delay`` of minus that arrival), and the
       false hold is kept only on the paths into the three reset
       synchronizers, which keep the 1.25 ns bound. A 1.1 ns input delay
       on the pin, as asked, could not be used: the timer counts it into
       the bound of the crossing into the core domain's synchronizers
       (-228 ps on the r7 layout), and sign-off finds those crossings
       unbound once they are excepted from it (a trial run's constrained
       check). The 1.25 ns bound from the pin is tighter than the AHB
       budget of those registers. In run r8 the address-phase hold slack
       is +109.6 ps (``ready``) at FF.
     - r8 (``6_final.func.*.hresetn.rpt``); ``runs/r8_closure.rst``
   * - The verification plan argued the surviving mutants 11, 22, 24, 27,
       99, 100, 102 and 109 of run r7 invisible at the ports in prose
       only, and left open whether bit 15 of the hypothesis offset can be
       set.
     - medium
     - No change to the RTL or the bench. Proofs on the sequencer show the
       conditions that keep the ports unchanged for 11, 27 and 109, and the
       offset is bounded at 32,512 by a penalty of at most 127 per size-2
       node, which a proof confirms on the RTL's arithmetic. Checkers bound
       into the RTL watch the conditions of all seven over every bench run
       and 71 decoder cases, and each fails on a patch that breaks its
       condition. Mutant 24 only moves the fall of STATUS[4], which still
       follows the write, and 22 has no counterpart in the rebuilt sine
       table (Geranium-PUCCH verification, surviving mutants). The largest
       offset reached is 9,344.
     - ``make survivors`` (in CI)
   * - Cells grew from 143,054 synthesized to 171,250 placed (+20%), with
       no breakdown by cause.
     - medium
     - ``scripts/cell_growth.py`` breaks the added cells down by kind
       (table in ``runs/r8_closure.rst``). The hold buffers behind the scan
       inputs were the class larger than its cause, and finding 1 removed
       them (325 to 10). Fanout and slew repair of the synthesized netlist
       (about 16,500, mostly at placement, 1,966 of them for ``scan_en``
       in r7) and hold buffers on the scan shift paths (about 8,300, a
       third of the links, at the flow's 15 ps hold margin) are the two
       largest classes and follow from their causes. SRAM inputs take
       about 2.3 hold buffers a pin against the macros' 50 ps hold.
     - r8; own check ``own-growth``
   * - The sine table held 282 odd entries that no DMRS phase addresses.
       Synthesis kept them, with the always-zero bit 0 of the phase and
       index registers (r7 netlist).
     - low
     - RTL change with this finding as its reason: the phase generator
       counts in units of two points and the table holds the 283 even
       entries under a 9-bit index. Outputs are unchanged cycle for cycle
       (induction proof of the old against the new generator, front-end
       unit bench, all bench runs). Legal inputs read only 145 of the 283
       entries; the rest were kept, so that the table stays a plain
       quarter wave.
     - r8 (bench, sign-off)
   * - ``make signoff`` always ran with ``--record``, so the sign-off's
       record check was never judged.
     - low
     - ``make signoff`` compares with ``runs/signoff.csv``, and ``make
       signoff-record`` writes it. Run r8 recorded and run r9 compared.
     - r8, r9
   * - The plan and the integration notes still gave the 53,000-cell
       plan, a 245.12 x 153.2 um die, and zones and macro coordinates for
       it.
     - low
     - The plan gives the measured size with its reasons, derives the
       frozen outline from the measured areas and lists what
       ``flow/floorplan.py`` produces; the integration notes give the
       frozen 330.912 x 206.82 um die (Geranium-PUCCH physical and
       clocking plan, outline; Geranium-PUCCH integration notes).
     - documents
   * - The README's picture was covered by routing, so neither the macros
       nor the floorplan could be seen.
     - low
     - The README shows a small routed picture with the macro outlines on
       top, and the plan a placement picture with each unit's cells in
       its own colour (``flow/layout_pictures.py``).
     - r8 pictures

ECO 1, descriptor range check
-----------------------------

The specification's Descriptor ranges section and the plan of ECO 1 were
reviewed before the RTL change, against the interface specification alone,
by a reviewer who had no part in the change. Its cases were worked cycle by
cycle on the AHB bus. The faults it showed, and what followed, are below.
The cases that passed (back-to-back writes and pushes, full queue, resets,
the first transfer after hresetn, code-map writes after a refusal, the RE
stream of a refused occasion and the boundary of every rule) are each a case
of the bench run ``descriptors``.

.. list-table::
   :header-rows: 1
   :widths: 34 8 40 18

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - hrdata[6] was listed as an output, and outputs are said to come from
       registers, so its cone would be a wire and the STATUS read would
       keep the old multiplexer.
     - medium
     - None needed in the design: hrdata is a read multiplexer of
       registers with no register behind it, so the output's cone is the
       multiplexer itself. The plan now says so.
     - ECO equivalence; ``descriptors`` (STATUS reads)
   * - A refused push must leave the queue pointer, STATUS[1:0] and the
       busy flags alone, which holds only if the release commits a push
       through the registered response.
     - medium
     - The release commits a push in its data phase and only with OKAY, so
       those registers need no change. The plan states it, and the
       equivalence proof covers every register of the block.
     - ECO equivalence; ``descriptors`` (STATUS[1:0] and busy flags after
       each refusal)
   * - Removing whole old cones would take gates that unchanged registers
       share.
     - medium
     - Only gates left without a load after the new cones are connected
       are removed, repeatedly until none is left.
     - ECO equivalence; frozen check (73 named removals)
   * - The nearest hclk leaf could sit behind a clock gate, so desc_error
       would miss edges.
     - medium
     - desc_error takes the leaf net of ``u_regs.response``, and the ECO
       stage stops if a clock gate drives it.
     - ECO equivalence (clocks); frozen clock tree
   * - Chain 15 grows by one flop, so existing scan patterns would shift.
     - medium
     - The block has no ATPG patterns. The chain list of the ECO is
       written with the new flop, the scan shift check flushes every chain
       of the ECO netlist, and the integration notes give the new length.
       The new flop goes between the two nearest consecutive flops of
       chain 15, which is on hclk alone.
     - ECO scan shift check
   * - Matrices sent for a refused descriptor with new_matrices are taken
       by the next such descriptor.
     - medium
     - The interface says that software must not send them, because
       matrices are taken in queue order. Not checked by the block.
     - documents
   * - A refused descriptor pushed again after a later one is paired with
       the wrong occasions until a reset.
     - medium
     - The interface says a refused descriptor may be pushed again only
       while no later one is queued. Not checked by the block.
     - documents; ``descriptors`` (corrected push with nothing later)
   * - In-range fields can still disagree (format 3 with as many DMRS as
       symbols, polar payloads too long for N).
     - medium
     - No change. The rules check each field against its own range, as
       the interface gives it. Disagreeing in-range fields keep the
       release's rule: an undefined report, never a stop. Listed as open.
     - not tested
   * - A push during the core reset was checked, and the slot moves with
       the reset at a time that software cannot see.
     - low
     - A push refused for the reset is not checked. The order of refusals
       (size, full queue, core reset, range) is written once.
     - ``descriptors`` (pushes under rst_n with desc_error 0 and 1)
   * - The resets table's row for both resets did not say that STATUS[6]
       is cleared.
     - low
     - The row says so.
     - ``descriptors`` (both resets)
   * - Format 3 on 3 PRBs is refused for a reason outside the block.
     - low
     - Kept as asked for the release: the scheduler configures format 3
       on 1, 2 or 4 PRBs. The descriptor table now gives the format 3
       range.
     - ``descriptors``
   * - Reserved bits of words 0 and 1 and a read of DESC_PUSH were not
       covered.
     - low
     - Reserved bits are ignored, and a read of DESC_PUSH returns 0 and is
       never checked.
     - ``descriptors`` (all unused bits set; DESC_PUSH read)
   * - The new hwdata path to the response register might miss setup with
       only buffers allowed, and the plan named no layout checks.
     - low
     - The flow's timing of the ECO layout met setup with +42.3 ps at the
       slow corner; the ECO's sign-off runs every check of the release.
     - ECO sign-off

Review of the release 1.2 clock and scan plan
---------------------------------------------

The Clocks and Scan sections of the physical and clocking plan, the
scripts that carry them out and the integration notes were reviewed before
release 1.2 was laid out, by a reviewer who had no part in the plan. The
cases were worked on the kit's Liberty files and on the clock-tree stage of
the trial layout r13a (its clock-tree stage, placement parasitics, the
flow's constraints with ``scan_en`` free unless a row says otherwise). No
routed release 1.2 layout existed, so every layout figure below is a
placement estimate. The fixes were made before the layout of run r13.

.. list-table::
   :header-rows: 1
   :widths: 34 8 40 18

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - **The scan_en trunk and the moved port gates break the slew limit,
       and no check sees it.** The root BUFx16f sits at the ``scan_en``
       pin (x = 150 um, south edge) and drives the 16 column buffers
       across the core on one net of 105 fF. The column buffers' inputs
       see 785 to 1,080 ps of slew at SS against the 320 ps limit. The
       reorder moves each chain's port gates to its new first and last
       flop, but their B pins stay on the leaf net that was chosen for
       their old place: ``scan_in_gate14`` now stands at x = 264 um and
       is still driven by ``scan_en_leaf_buffer0`` at x = 15 um, with
       759 ps of slew. Twelve scan-in gates lie between 345 and 759 ps.
       That is 28 violations with ``scan_en`` free, and none under
       ``constraints/shift.sdc``. With ``scan_en`` held constant, the
       timer gives these pins no slew (0.0 ps at
       ``scan_en_column_buffer15/A``), so sign-off's electrical check and
       the flow's final reports, which both use the mode constraints,
       cannot see the tree. Nothing in the tree is timed in any mode.
       ``scan_en`` has no input delay in the flow, and it is constant in
       both sign-off modes. The leaf nets themselves hold. A BUFx12f with
       115 to 120 SE pins (1.02 fF each at SS) drives 140 to 190 fF, with
       195 to 220 ps at its output and 197 to 308 ps at the farthest pin.
       Only ``scan_en_leaf_buffer110`` is above the repair's 288 ps. The
       column BUFx16f nets carry 17 to 89 fF, with at most 266 ps at a
       leaf buffer input.
     - high
     - Done in part. ``flow/scan_enable.tcl`` builds the tree from the
       pin: a root BUFx16f at the port buffer, 16 column BUFx16f and leaf
       BUFx12f of at most 120 loads. Only the leaf nets are kept from the
       placement repair, so the root and column nets are buffered to the
       slew limit like any other net. After the reorder each moved port
       gate's B pin is reconnected to the nearest leaf net. The new own
       check ``own-free`` reads the final electrical report with
       ``scan_en`` and ``test_mode`` free and fails on any violation. The own
       check ``own-scan-en`` times ``scan_en`` as data in shift mode with
       ``scan_en`` free, at SS, TT and FF. On the working checkout's
       database of the release 1.2 layout (whose DEF has the same bytes as
       run r14's) its worst hold slack was +94.9 ps (clk, FF) and its worst setup slack +4,919 ps
       (clk, SS), with all 28,663 shift enables timed.
     - ``own-free``. On run r13 it failed with nine violations, none on
       the scan enable tree: pointer memory write-data nets, which
       sign-off's electrical check also failed. The route stage now
       repairs slew on the global routes' parasitics. ``own-scan-en``;
       ``own-scan-en-selftest`` shows it failing when ``scan_en`` may
       change 500 ps before the edge (-405.1 ps hold at FF).
   * - **The scan shift simulation does not prove the new order.**
       ``scripts/scan_shift.py`` reads only the chain lengths from
       ``4_cts.chains``. It then checks that each chain of the netlist
       shifts after that many cycles, inverted when the length is odd.
       The netlist is compared with itself, and the order in the file is
       never read. Two flops swapped within a chain, or exchanged between
       two chains of equal length, keep every length and parity, so the
       check passes. Moving one flop from chain 3 to chain 4 was caught
       (1,830 and 1,833 flops)
       only because the lengths changed. A chain of mixed domains is not
       caught either. The plan's sentence "the scan shift simulation
       ... reads that order, so it proves it" is wrong.
     - high
     - Done. ``scripts/scan_trace.py`` (own check ``own-scan-order``)
       walks each chain of the routed netlist from its scan input gate
       through SI, the flop outputs and any buffers or inverters to its
       scan output gate, and compares the flops with ``4_cts.chains`` one
       by one, with their clock domains and the port-to-port inversion.
       The plan says what each of the two checks proves.
     - ``own-scan-order``; seen failing on a copy of the chain file with
       two flops swapped
   * - **The SRAM climb does not check hold at the registers that the
       macros drive, and SS is the binding corner.** The fakeram views
       are typical only, with a flat 218 ps clock-to-output (196.2 ps
       with the early derate of 0.90) at every corner, while the tree
       slows by about 1.7 times from FF to SS. After two levels,
       ``u_cmap`` is clocked at 310.5 ps (SS, early) and
       ``u_polar.frozen_flags[255]`` at 453.9 ps (late). Its hold slack
       is +91.7 ps at SS against +130.1 ps at FF. One more BUFx12 level
       (about 60 ps at SS) would leave about 30 ps. The outputs gain for
       setup only. At SS the worst output hold over the nine macros is
       91.7 to 187.2 ps. The worst input setup is +229.5 ps
       (``u_pllr0``) to +594.8 ps (``u_dbits``), so input setup is not
       what limits the climb, and the 20 ps floor never came close on
       this layout.
     - medium
     - Done. The climb is undone when the worst hold slack at the macro's
       output fan-out, over both corners loaded (SS and FF), falls below
       30 ps. ``4_cts.sram_clock.rpt`` has that column. The plan's
       sentence on the outputs covers setup only.
     - ``4_cts.sram_clock.rpt`` (run r13: 131.5 to 211.1 ps)
   * - **The SRAM setup floor and the flow's setup margins sit below
       release 1.2's target.** The climb keeps macro input setup above
       20 ps at SS. The CTS and global-route repairs aim at 10 and 5 ps.
       The Release 1.2 targets ask for +30 ps in the functional mode at
       SS, which ``signoff/geranium_pucch.toml`` also checks. A climb
       that ends between 20 and 30 ps passes the flow and fails the goal.
       The trial layout's worst setup after CTS is already +24.5 ps at
       SS (its ``4_cts.summary.rpt``), before any routing.
     - medium
     - Not changed, listed. The floor and the repair margins stay at 20,
       10 and 5 ps. The goal ``setup_slack_func_SS_ns`` (at least
       0.030 ns) in the project's sign-off configuration fails a layout
       that ends below the target.
     - the goal; run r13: +40.1 ps at SS in sign-off
   * - **The 5 ps hold margin is not the margin that closes hold, and
       own-agreement does not bound it.** ``flow/route_global.tcl``
       still repairs hold with ``-hold_margin 10``. ``$hold_margin``
       (5 ps) is used only at CTS, on placement parasitics, where it
       does not cover the flow-to-sign-off difference that the plan
       derives it from. ``scripts/slack_agreement.py`` compares only the
       worst hold slack of each mode and corner. If the flow's worst is
       +7.8 ps on one link and sign-off's is +5.0 ps on another whose
       flow slack is +12 ps, the check reports 2.8 ps and passes, while
       that link differs by 7 ps. Shift links are otherwise timed alike
       in the flow and in sign-off. Hold on a same-clock link does not
       depend on the period (1.25 or 10 ns). The SDFH's unconditional SI
       hold arc applies with ``scan_en`` free or at 1, and the 8 ps hold
       uncertainty is the same. A link can therefore pass the flow and
       fail sign-off only through a per-path difference that exceeds the
       slack left by the last repair. The reverse is only extra cells,
       because the flow times shift links at 1.25 ns setup with 250 ps
       port budgets.
     - medium
     - Done in part. The route stage repairs hold to ``$hold_margin``.
       ``own-agreement`` still compares only the worst slack of each mode
       and corner, not endpoint by endpoint (listed in the README's open
       items).
     - ``own-agreement`` (run r13: largest difference 3.1 ps);
       sign-off's hold check
   * - **The leaf order is keyed on the wrong arrival, so crossing links
       are misjudged.** ``scan_reorder.tcl`` stores one early arrival per
       leaf (the smallest over the corners). Hold on a link depends on
       the late capture minus the early launch, less the common-path
       credit. For ``u_cmap_link.cm_data[123]`` to
       ``u_polar.parity_flags[237]`` (chain 13) the table gives 14.2 ps
       between the leaves. At FF the launch clock is early at 230.3 ps
       and the capture clock late at 279.1 ps, and the paths share only
       up to ``clkbuf_1_0__f_clk`` (8.3 ps of credit), so the link sees
       40.6 ps. With a clock-to-QN of 41.1 ps, an SI hold of 8.5 ps and
       8 ps of uncertainty, it misses by 16.0 ps. It took two BUFx4 hold
       buffers (38.3 ps) and ended at +22.3 ps. A link that the report
       counts as late to early can still lose up to about a tenth of its
       non-common latency (about 20 ps at FF across a clock gate).
       Chains remain correct, so only buffers are lost. The trial layout
       has 1,602 crossing links (418 of them early to late, as the
       report counts them) and 1,271 hold buffers after CTS, against
       9,832 without the reorder (the same stage without the reorder).
     - low
     - Not changed, listed. The order still uses one early arrival per
       leaf. The hold buffers that it costs are counted against the
       target.
     - ``own-growth`` (run r13: 1,984 crossing links, 987 hold buffers
       on shift paths against at most 1,000)
   * - **The hand-off model's clock insertion delay is now set by an
       SRAM, and the notes' figures need a release 1.2 entry.**
       ``flow/handoff_model.tcl`` takes the insertion range over the
       register and macro clock pins. Without derates at CTS, the
       earliest ``clk`` register pin is at 229.8 ps (FF) and 389.0 ps
       (SS), and the earliest macro pin at 199.2 ps (``u_chllr``, FF)
       and 326.8 ps (``u_cmap``, SS). The model's minimum therefore falls
       by about 31 ps at FF and 62 ps at SS, and no port register sits on
       those pins. Port arcs do not pass through an SRAM, so their setup,
       hold and clock-to-output change only through the tree itself. The
       SDC reference registers are chosen without macros and are not
       moved by the climb. It was not checked whether the model writer's
       own insertion delay includes the macro pins. In release 1.0 the
       macros lay inside the register range, so the Liberty check's
       0.00 ps did not test this.
     - medium
     - The integration notes give release 1.2's reference pins, mean
       arrivals and insertion delays from its own hand-off run, and say
       that the minimum may be an SRAM clock pin.
     - ``make handoff`` on the release 1.2 layout; integration notes
   * - **Each climb adds a long stub to a high clock net after the skew
       report and the leaf measurements.** The four path LLR buffers all
       hang on ``clknet_2_4_0__030264_``, 36 to 90 um from its driver.
       ``clkbuf_sram_5`` takes 52.8 ps at FF, more than a tree level. At
       TT the SRAM buffers' inputs see 58 to 78 ps of slew. The macro
       clock pins see 21 to 22 ps, so the 60 ps clock-pin limit holds.
       ``4_cts.skew.rpt`` and the reorder's arrivals are taken before the
       climb, so neither sees it.
     - low
     - Done in part. The skew report is written after the climb. No
       buffer is placed beside the feed net's driver (listed).
     - ``4_cts.skew.rpt``; sign-off's clocks check
   * - **The reorder leaves six functional nets without a load.** The
       trial run's ``4_cts.log`` reports "functional net net23352 kept
       without a load" and five more.
     - low
     - Traced after release 1.2's layout, on the trial's databases. In
       its ``3_4_place_detail.odb`` each of the six nets is driven by a
       CKINVDCx20 or CKINVDCx14 that the placement repair added
       (``rebuffer23352`` and the like) and loads one inverter or buffer
       of the same repeater chain, which ends at a scan input. The
       reorder removes repeaters only where the driver's master begins
       with BUF, INV or HB, so it removed the chain's later cells, stopped
       at the CKINVDC cell and reported its net as functional. The nets
       are scan links, not functional nets, and the trial's
       ``4_cts.odb`` no longer holds them. Not fixed: widening the test
       to CKINV cells changes the clock tree stage, and release 1.2's
       reorder removed one repeater and kept no such net (listed).
     - ``4_cts.log``; sign-off's structure check

Cases that held on the trial layout: every chain rule of the reorder
(16 chains, chains 0 to 14 on ``clk`` with 1,831 or 1,832 flops, chain 15
with all 1,189 ``hclk`` flops, each of the 31 synchronizer first stages
directly ahead of its second stage, seven of those pairs on two leaves, and
no chain ending on a first stage), the chain-end registers within 16.4 ps
of their clock's mean at SS, TT and FF (the sign-off limit is 30 ps), hold
at TT (worst +13.7 ps against +7.7 ps at FF after the CTS repair) and the
clock-pin slew at TT (at most 33.7 ps). Sign-off on a routed layout,
``make handoff`` and the model writer's insertion delay were not run.

Release 1.3 spare cells and ECO 2
---------------------------------

The Spare cells and ECO 2 sections of the physical and clocking plan, the
Release 1.3 targets, the scripts of the metal-only stage and ECO 2's
sign-off configuration were worked through six cases: hclk setup through
the patch, hold without buffers, the spare flops and the clock tree, scan,
equivalence and LVS, and the frozen checks. The cases were worked on the
release 1.3 base and on ECO 2's layout built from it, as both stood in the
build folders of the working checkout at commit 7416ef2.
Timing used the flow's own setup of ``scripts/mode_timing.tcl``: the
functional constraints, one corner a session and the open tool's
extraction. The base's SPEF in its build folder is older than its database,
so the base was extracted again. Figures are at SS unless a row says
otherwise. No sign-off of either layout had ended when these were written.

.. list-table::
   :header-rows: 1
   :widths: 34 8 40 18

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - **Nothing bounds how far the mapping may take a spare, and the stage
       times nothing before sign-off.** Found by working case 1 through the
       plan. ``flow/eco_spares.py`` takes the nearest free spare of each
       cell at any distance. The worst patch path runs from ``hwdata[2]``
       through the check word multiplexer and four patch gates
       (``spare_m109_inv_0``, ``spare_m054_aoi21_0``,
       ``spare_m055_oai21_0``, ``spare_m055_aoi21_0``) to
       ``u_regs.ready``, with +317.8 ps of setup slack. The same path has
       +607.9 ps in the base, so the patch costs 290 ps, 269.6 ps of it in
       the four x1 gates. ``hwdata`` arrives 1,100 ps after the mean hclk
       arrival, which leaves 1,325 ps less the setup time of the 2.5 ns
       period, and this path uses 963 ps of it. With the wire of a spare
       25 um further on each of the path's five nets (0.18 fF and 46 ohm a
       micron as pi models, the change applied to the extracted slack) the
       slack falls to about +61 ps, and with 50 um to about -223 ps. One
       gate 50 um further leaves about +91 ps, and 75 um about -36 ps. At
       75 um on all 16 patch nets 18 pins also miss the 320 ps slew limit
       (up to 391 ps).
     - medium
     - Flow change. The mapping stops when a patch net spans more than
       30 um, and the stage times the edited database at SS and FF before
       routing, with estimated parasitics on the changed nets, and stops
       below the +30 ps setup target or on a hold miss. The plan gives the
       AHB budget that the patch paths share.
     - none yet; sign-off's goal ``setup_slack_func_SS_ns`` sees a miss
       only after the whole stage
   * - **The patch is spread over three modules because a module holds one
       AOI21 and one OAI21.** Found by working case 1. The patch synthesis
       chose three AOI21 and two OAI21, so the mapping had to use
       ``spare_m054``, ``spare_m055`` and ``spare_m109``. The path runs
       m109, m054, m055 and back to the check, on about 19 fF of wire
       (``eco2_03`` alone has 7.1 fF). The plan speaks of three patch gates
       on the path and of spares within 16 um of the check, while there
       are four gates in series and the AOI21 of ``spare_m054`` is 19 um
       from the check.
     - low
     - Document change for the figures. Flow change proposed: the patch
       synthesis prefers the kinds that a module holds several times (four
       NAND2, two NOR2, two INV), or the mix holds two AOI21 and two OAI21.
     - none yet
   * - **The plan's hold argument covers only the two replaced bits.**
       Found by working case 2. The arcs from ``format3``, the DMRS bits
       and symbol bits 0 and 1 into ``symbols_checked`` are new, so a new
       path can be shorter than every old one between the same registers.
       On ECO 2 it is not. At FF the shortest patch path (``hwdata[3]``
       through ``spare_m109_inv_1`` and ``spare_m109_aoi21_0`` to
       ``u_regs.desc_error``) has +162.5 ps of hold slack, against +125.3 ps
       through the same tap in the base. Every tap's shortest path gained
       (``_094590_`` from +136.4 to +153.6 ps), and the three registers'
       worst hold (+50.7, +80.2 and +80.6 ps) is within 0.1 ps of the
       base's. A miss could be mended only by another spare or a longer
       route.
     - low
     - Document change: the plan says which paths are new and that hold is
       judged at FF by the stage's timing (first row) and by sign-off.
     - sign-off's hold check; ``own-agreement`` on the ECO
   * - **The spare flops draw clock power, not only leakage.** Found by
       working case 3. Each spare flop hangs on the ungated root clock, and
       the tree builder put 41 of the 115 on leaf nets of their own: 22 leaf
       buffers (12 BUFx4, 9 BUFx8, one BUFx12) drive only spare flops. At
       TT with the timer's clock activity the flops draw 0.109 mW and those
       22 buffers 0.084 mW, while the gates and tie cells draw 0.13 uW.
       The 0.19 mW is more than the 0.158 mW that release 1.2 left under
       the 60.0 mW limit (59.842 mW, run r15).
     - medium
     - Flow change proposed: after the tree, each spare flop is moved to
       the nearest ungated leaf net of other registers, so that no buffer
       serves spares alone. The plan's sentence on power is corrected, and
       the power figure of the base names the spares' share.
     - sign-off's power goal on the base (not yet run to the end)
   * - **A spare flop serves badly as the register of a likely change.**
       Found by working case 3. The likely changes sit in ``u_regs`` and
       ``u_desc_fifo`` on hclk, and the base has one hclk spare flop
       (``spare_m105``, 23 um south of the range check), because the clock
       is chosen by a vote over all registers nearby. A DFFHQNx1 has QN
       only, no reset and no scan, so a used one needs two to four more
       gates for its enable and synchronous reset, and stays off every
       chain. The project's register-paired equivalence left the 115
       unused spare flops unpaired without harm, but a used one named
       ``spare_m105_dff_0`` cannot pair with the RTL register, and a
       rename counts as a removed and an added cell in [frozen].
     - medium
     - Document and flow change. The hclk control cluster gets two or more
       hclk spare flops, chosen by the control registers' domain. The plan
       gives the procedure for a used spare flop: the gates it needs, a
       pairing list for the equivalence proof, and that it stays off the
       chains.
     - none yet
   * - **Sign-off's equivalence of ECO 2 is set up as the one that failed
       for ECO 1.** Found by working case 5. ``files.synth`` is the patched
       RTL synthesized anew. Against such a netlist sign-off's
       register-by-register proof left 124 registers of
       ``u_report.rm_queue`` undecided in ECO 1, which then took
       ``flow/eco_synth.py``'s netlist. The metal mode has no such netlist,
       and the ``1_synth_eco.v`` in the ECO's build folder is ECO 1's. The
       project's own proof passes: run from a scratch folder, the patched
       RTL against its synthesis and the routed ECO 2 netlist against that
       synthesis were both equivalent, with 28,816 registers paired and the
       115 spare flops unpaired on the layout's side.
     - medium
     - Flow change if sign-off leaves points undecided: the metal mode
       writes the base's synthesized netlist with the patch netlist put on
       the tap nets, and names it as ``files.synth``.
     - ECO 2 sign-off, equiv and rtl (not yet ended); ``make eco-equiv``
   * - **The spare reach item counts spares that an ECO has taken.** Found
       while working case 3. ``flow/check_targets.py`` leaves used spares
       out of the tie-off and dont_touch items but not out of reach, so
       the ECO's targets cannot show reach falling. After ECO 2 the nearest
       free AOI21 is 17.4 um from the range check (``spare_m068``), and the
       worst row point from a free AOI21 moves from 19.5 to 20.6 um (a
       1 um grid over the core, macros and their halos out), still within
       25 um.
     - low
     - Flow change: the reach item leaves the cells listed in
       ``SPARES_USED`` out, and the selftest spoils a copy by marking the
       spares of one module as used.
     - ``own-targets`` on the ECO, once changed
   * - **The metal check does not look at the wires that it removes.**
       Found by working case 6. ``flow/eco_splice.py check`` holds the new
       wiring of the changed nets to M1 to M4, but their old wiring in the
       base is not judged, and ``eco_spare_netlist.tcl`` destroys it
       whole. On ECO 2 the ten existing changed nets were routed on M1 to
       M3 (one on M4) in the base, so no held shape went. A tap net with
       a base route on M5 would lose M5 shapes that only sign-off's
       [frozen] layers item would see.
     - low
     - Flow change: the check also fails when a changed net had wiring on
       a held layer in the base, and the tap finder prefers nets without
       such wiring.
     - ``make eco-metal-check`` (passes on ECO 2: 162,660 nets equal, 19
       changed, 9 of them new)
   * - **The tap finder moves the loads of one net where several may carry
       the bit, and rests its choice on random patterns.** Found while
       reading the tap finder. ``flow/eco_taps.py`` takes the first of the equal nets by name. For
       a replaced bit with a buffered copy, only that net's loads would
       move. The forwarded DESC word is selected in about 1 of 512 random
       patterns (8 of 4,096), so a net that misses the forwarding differs
       in about four patterns only. On ECO 2 every bit had one equal net,
       and the equivalence proof above confirms the taps.
     - low
     - Flow change: the finder fails when a replaced bit has more than
       one equal net, and the stage runs ``eco-equiv`` before sign-off.
     - ``make eco-equiv``

Cases that held on these layouts: the patch's don't-care reasoning (every
DMRS value, every symbol count and both outcomes of the other fields give
the patched RTL's verdict, 256 cases), the frozen items kept by ECO 2
(``make eco-metal-check`` passes, and the router drew no M1 wire: its 103
V1 cuts land on the cells' pins, so cells, fill and M5 to M7 stay), the
goals of no cell added, removed, moved or resized and at most 25 rerouted
nets (19 nets, ten of them in the base, whichever way the new ones are
counted), the worst setup slack at SS (+31.3 ps in both layouts, on a path
that the patch does not touch), and the spare flops' clock arrivals, which
lie inside the scan flops' range at SS (384.2 to 413.0 ps against 383.9
to 422.0 ps) and FF (204.7 to 223.8 ps against 201.8 to 229.2 ps), so the
hand-off model's insertion range does not move. Scan is untouched by
ECO 2, since none of the 19 nets is a scan net. The spare cells hold about
4,500 pins (about 9,000 stuck-at faults, 0.6% of the block's) that no
pattern can test, because their inputs are tied and their outputs open.
The block has no ATPG patterns, so a coverage figure has to class these
faults as tied or unused. LVS of the open outputs and sign-off's
equivalence with the unloaded spare flops were not judged, because no
sign-off run of either layout had reached them.

The findings were answered as follows before the sign-off runs of
release 1.3's working checkout (run r16):

=====================================  ======================================================  ===============================
Finding                                Answer                                                  Covered by
=====================================  ======================================================  ===============================
no bound on a spare's distance         the mapping stops on a patch net longer than 45 um      ``flow/eco_spares.py``
                                       (ECO 2's longest is 37.7 um); no timing of the edited   (stops the stage); sign-off
                                       database before routing, which stays open               setup goal, ``own-agreement``
patch spread over three modules        the plan's figures corrected (four gates in series,     none; the mix stays
                                       19 um); the mix keeps one AOI21 and one OAI21
hold argument                          the plan says which paths are new and that hold is      sign-off's hold check,
                                       judged at FF                                            ``own-agreement`` on the ECO
spare flops' clock power               confirmed: 60.423 mW against 60.0 (clock network +0.46  sign-off's power check on the
                                       mW, flops +0.11 mW). From run r17 the spare flops'      base (runs r16a and r17);
                                       clocks are tied low and the placed-design check lets    ``check-targets`` and CI's
                                       their clock pins pass; the tree's leaves of 40          placed check
                                       registers within 50 um bring the block to 59.345 mW
spare flop as a register               open: one hclk spare flop, QN only, no reset or scan    none
sign-off's equivalence set-up          sign-off compares with the base's synthesized netlist   sign-off ``equiv`` and ``rtl``
                                       plus the patch (``flow/eco_metal_synth.py``)            of ECO 2 (run r16)
reach counts used spares               the reach item counts free spares only on an ECO        ``own-targets`` on the ECO
removed wiring not judged              ``eco-metal-check`` fails where a changed net's old     ``make eco-metal-check`` and
                                       wiring held a shape on a held layer                     its spoiled copies
tap finder's choice                    the finder fails where a replaced bit has more than     ``flow/eco_taps.py``,
                                       one equal net; the taps rest on random patterns and     ``make eco-equiv``
                                       are confirmed by the equivalence proof
=====================================  ======================================================  ===============================
