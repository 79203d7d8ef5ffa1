Runs
====

One row per run that reached a stage worth recording. Timing is at the slow
corner unless a column says otherwise; WNS and TNS in ns, hold the worst
hold slack in ns, overflow the global-route overflow, DRC the router's
violation count, area the standard-cell area in um2. A dash means that the
stage was not reached or the figure was not measured. Each run that decided
something has its own record in this folder.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
