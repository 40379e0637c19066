Dispatch window depth
=====================

The plan gave the bank arbiter an eight-entry dispatch window. With six
lanes the lookup throughput target of 750 bounds per kcycle is also the
ceiling (30 contexts, one bound every 40 cycles each), so a single missed
refill in a measurement window reads below 750.

Run
---

A unit bench of the arbiter with six stand-in lanes (a search that returns
40 cycles after dispatch), the real result queue and random banks, at full
load for 400,000 cycles, seeds 1 to 3, counted 4,000-cycle windows.

.. list-table::
   :header-rows: 1

   * - Window entries
     - Bounds per kcycle
     - Lost refills
     - 4,000-cycle windows below 750
   * - 8
     - 749.82 to 749.85
     - 365 to 407
     - 44 to 49 of 100
   * - 12
     - at least 749.997
     - up to 10
     - 0 to 1 of 100
   * - 16
     - 750.000
     - 0
     - 0 of 100

Diagnosis
---------

The estimate that a refill finds no eligible lookup with probability
(5/16)^8 assumes random banks in the window. The window does not hold random
banks: lookups to a bank that is busy in the freeing phase stay behind while
the others leave, so the window collects exactly the lookups that cannot go.

Fix
---

The window holds sixteen entries (``WINDOW`` in the package). The arbiter
grew from about 3,600 to about 7,300 cells in unit synthesis, with its pick
path still over 430 ps of slack. The top-level testbench's workload run then
printed ``FIGURE bounds_per_kcycle 750.0`` (commit ``88a8ffe``, run
``test=workload,seed=1`` of ``signoff run --only lock,design,bench``). The
same bench binary run with seeds 1 to 8 printed 750.0 every time. With the
eight-entry window the same workload had read between 749.4 and 750.0
depending on the seed. The goal has no margin by construction, so any change
to dispatch or result credits must be checked against it.
