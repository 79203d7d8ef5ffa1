ECO patches
===========

This folder holds ECO 2, which refuses a format 3 descriptor whose DMRS
symbol count does not fit its length. It is a metal-only change on the
spare cells of the base layout of commit 4f24d1d, release 1.2's sources
with spare cells (run r16), and it runs at that commit alone: ``git
checkout 4f24d1d`` and ``make eco``, with the ECO stage in
``flow/eco.mk`` and the ECO configuration
``signoff/geranium_pucch_eco.toml`` as they stand there. The current
Makefile does not include ``flow/eco.mk``, ``make eco`` stops with a
message that names the commit, and CI runs none of it. The current
sources mend four defects of release 1.2 and are laid out anew, so the
patches and the stage's settings do not apply to them, and their locked
cases still carry DMRS pairs that ECO 2 refuses.

===============  ==================================================================
File             Content
===============  ==================================================================
``rtl.patch``    the change in the source of the range check, which the bench,
                 sign-off's RTL check and the equivalence check judge
``bench.patch``  the pair cases in the resets run, and 29 descriptors of seven
                 runs moved to allowed pairs (DMRS 2, and one case from 5 to 6
                 symbols to keep its code length and puncturing)
``changes.txt``  the registers and outputs whose next state changes
``rectify.sv``   the patch in spare gates: the symbol count that the range check
                 reads is forced below 4 for a refused pair, which the check
                 already refuses
``taps.py``      the patch's inputs as functions of the base's registers and ports,
                 by which the stage finds their nets, and the nets whose loads the
                 patch takes
===============  ==================================================================

ECO 1, the descriptor range check of release 1.1, last ran in run r12
(commit 538a099, on the layout of release 1.0, in the cell mode that the
stage keeps as ``ECO_MODE = cells``). Its patches were merged into the
sources for release 1.2. ``git show 538a099:eco/rtl.patch`` and ``git show
538a099:eco/changes.txt`` give them back.
