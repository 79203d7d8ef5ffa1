ECO patches
===========

This folder holds the change that ``make eco`` builds on the release's routed
layout (``flow/eco.mk``): ``rtl.patch`` against ``rtl/``, an optional
``bench.patch`` against ``tb/``, ``tests/`` and ``tests/gen_cases.py``, and
``changes.txt``, which names the registers and outputs whose cones change.
Without ``rtl.patch`` every ECO target stops with a message.

ECO 1, the descriptor range check of release 1.1, last ran here in run r12
(commit 538a099, on the layout of release 1.0). Its patches were merged into
the sources for release 1.2 and left this folder. ``git show
538a099:eco/rtl.patch`` and ``git show 538a099:eco/changes.txt`` give them
back, together with the settings in ``flow/eco.mk`` and
``signoff/geranium_pucch_eco.toml`` that were made for it.
