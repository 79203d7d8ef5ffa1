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
     - Each metric is compared relative to the sum of |r(i)| of its own
       inputs (Geranium-PUCCH specification, report selection). The same
       study reports 197 of 200 with the new rule, and no point of the
       study is worse than with the bare rule.
     - mix (four occasions at 20 dB interference, two of which the bare
       rule would report wrongly); unit benches of the decoder and the
       selection
