Run r2: first layout to GDS, and the SRAM clock fix
===================================================

Runs r1 (commit 28eb84b) and r2 (commit 54644e5, with the clock-tree fix) took the
full-size block from synthesis to a merged GDS with ``make gds``, in about
five minutes on 8 threads. The timing figures below are the flow's own
(slow and fast corners loaded together, parasitics from the router), not
the sign-off's.

==========================  ===========  ===========
Stage                       r1           r2
==========================  ===========  ===========
detailed placement, setup   -71 ps       -71 ps
clock tree and repair       +3 ps        +9 ps
final, setup                +26 ps       +32 ps
final, hold                 +13 ps       +12 ps
router violations           0            0
==========================  ===========  ===========

What failed
-----------

A whole sign-off run on r1 found that the workload fails on the routed
netlist, and equivalence found one difference:

::

  FAIL  equiv        5 of 6 items passed
        fail macros: 1 of 1688 macro inputs differ from the synthesised netlist: u_llr.u_chllr.u_macro/clk
  ERROR power        the workload test=workload fails on the final netlist: BENCH FAIL ...
        report 1 (occasion 0, tag 11): payload expected 0x00001dc28a6542 got 0x00000000000000

The clock-tree stage takes the SRAMs' clock pins off before the tree is
built, so that the builder does not give them a macro tree of their own,
and then hangs each on the leaf net of the nearest register of the same
root clock. For the channel LLR memory the nearest register sat behind the
transform's clock gate, so the memory was clocked only while the transform
ran and lost the LLR writer's writes. The polar decoder's memories, which
are behind the decoder's own gate, happened to land correctly.

The fix takes a leaf only behind the same clock gate as the SRAM's own
clock, or behind none when the SRAM has none. r2 was built with it; the
whole sign-off is then run on r2.
