Run r1: first synthesis and placement at full size
==================================================

Commit 28eb84b, ``make gds views`` with 8 threads. This is the first
synthesis of the whole block with every unit and macro at full size and
PE_PER_PATH = 8.

Size
----

Synthesis gave 142,085 cells, 28,535 of them registers, and 31,964 um2
including the macros (synthesis log, FLOW-040). The plan assumed about
53,000 cells, so the block is 2.7 times the planned size. It stays below
the ceiling of 1.5 times the locked 106,000 cells on synthesized cells.

The netlist is flat, so only the registers can be attributed to units by
name:

==================  =========  ==============================================
Unit                Registers  Main contents
==================  =========  ==============================================
u_transform             7,673  two symbol buffers per hypothesis, staging
u_polar (all)          10,777  partial sums 4,408, node-size 16 to 2 stores,
                               operand and write registers, metric unit 515
u_dmrs                  3,626  per-PRB estimates h and g, accumulators
u_rm                    2,126  both hypotheses' 32 inputs and the transform
                               pipeline
u_desc_fifo               850  two 416-bit descriptor slots
u_llr                     845  valid bits, read-modify-write pipeline
u_combiner                814
u_report                  609
u_ingress                 598
u_cmap_link               536  code-map staging and core copy
==================  =========  ==============================================

The largest contributors are the transform buffers, which the plan did not
count, and the polar decoder's registers. PE_PER_PATH stays at 8 because
every lower value misses the report latency bound (doc/design_review.rst,
finding 3); the planned size is therefore the figure that is off, and
neither padding nor a cut in function is applied.

Latency and throughput at PE_PER_PATH = 8
-----------------------------------------

The testbench on the same RTL (``tests/run_bench.sh``, all ten runs pass)
measured a report latency of 3,432 cycles for format 3 at N = 512, the
specified value and below the bound of 3,500, and 500.00 cycles per 100
REs on the design-point workload. The decoder takes 1,411 cycles per
hypothesis at N = 512 (the specification's count plus 3), inside its window
of 1,428.

Placement
---------

Core 324.0 x 202.5 um, 52.3% utilization at the floorplan, 16 scan chains
of 1,823 to 1,824 flops on clk and 1,188 on hclk. After detailed placement,
before setup repair, the slow corner with scan flops, clock gates, 5% OCV,
10% on the SRAMs and 30 ps uncertainty gave a worst setup slack of -71 ps
(TNS -2.58 ns) against the working goal of -63 ps. The path-metric loop's
515 registers had a worst slack of +51 ps on their own. The worst path ran
from the crossbar's source pointer through a processing element into the
loop's pre-added penalty registers:

::

  Startpoint: u_polar.source_kind[4]$_DFF_P_
  Endpoint: u_polar.u_metric.penalised[7][0]$_DFFE_PP_

Setup repair after the clock tree (run r2) removed the violations, so no
RTL change was made for it.
