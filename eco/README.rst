ECO patches
===========

This folder holds the change that ``make eco`` builds on the base's routed
layout (``flow/eco.mk``): ``rtl.patch`` against ``rtl/``, an optional
``bench.patch`` against ``tb/``, ``tests/`` and ``tests/gen_cases.py``, and
``changes.txt``, which names the registers and outputs whose next state
changes. Without ``rtl.patch`` every ECO target stops with a message.

ECO 2 (release 1.3) refuses a format 3 descriptor whose DMRS symbol count
does not fit its length. It is a metal-only change (``ECO_MODE = metal``)
on the spare cells of the release 1.3 base, and holds two more files:

===============  ==================================================================
File             Content
===============  ==================================================================
``rectify.sv``   the patch: the symbol count that the range check reads is forced
                 below 4 for a refused pair, which the check already refuses
``taps.py``      the patch's inputs as functions of the base's registers and ports,
                 by which ``flow/eco_taps.py`` finds their nets, and the nets whose
                 loads the patch takes
===============  ==================================================================

``rtl.patch`` makes the same change in the source of the range check, and it
is that source which the bench, sign-off's RTL check and the equivalence
check judge. The bench patch adds the pair cases to the resets run and moves
29 descriptors of seven runs, which carried pairs that the change refuses, to
allowed pairs (DMRS 2, and one case from 5 to 6 symbols to keep its code
length and puncturing).

ECO 1, the descriptor range check of release 1.1, last ran here in run r12
(commit 538a099, on the layout of release 1.0, in the cell mode that the
stage keeps as ``ECO_MODE = cells``). Its patches were merged into the
sources for release 1.2. ``git show 538a099:eco/rtl.patch`` and ``git show
538a099:eco/changes.txt`` give them back, together with the settings in
``flow/eco.mk`` and ``signoff/geranium_pucch_eco.toml`` that were made for it.
