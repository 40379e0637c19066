Clock tree trial on the first placement
=======================================

A trial of the clock tree stage on the placement of the first placement
record (flow of commit ``4efd6bb``), to learn what the tree and hold repair
need before the real run. The stock ``clock_tree_synthesis`` of the flow ran
with the project's ``pre_cts.tcl`` (SRAM clock pins held back, clock wires at
M5 resistance) and ``post_cts.tcl`` (SRAM clocks hung on tree nets about
60 ps ahead of their address registers, constraints read again, timing
repair).

Results
-------

With timing repair, hold repair stopped on its buffer limit::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 18950 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Without repair, the tree gave (``report_clock_skew``, ``report_worst_slack
-min``, slow corner loaded first):

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Insertion delay at the flip-flops
     - 480 to 730 ps, median about 550 ps
   * - Setup skew, ``clk``
     - 364 ps
   * - Hold skew, ``clk``
     - 311 ps
   * - Hold WNS and TNS
     - -220 ps, -298 ns
   * - Endpoints failing hold
     - about 20,400, almost all scan inputs (SI)

Median insertion by unit: arbiter 544 ps, ingress 537 ps, lanes 568 to
598 ps, bank channels 522 to 693 ps, result queue 567 ps, code buffer
550 ps. The SRAM clock pins came at 406 to 628 ps.

Diagnosis
---------

The chains are stitched by location after global placement, so consecutive
flops of a chain often sit on different clock-gate branches. The tree
builder balances gated branches only coarsely, and their latencies differ by
up to 250 ps, so a scan input can be clocked far later than the flop that
drives it. The worst case was ``g_bank[7].u_bank.wr_data_q[94]/SI`` at
-220 ps. The insertion delay of about 550 ps is also long for a 264 um core.

Next
----

Stitch each chain along clock-gate branches, so that neighbours on a chain
share a branch, and build the tree with a wire model and buffers that bring
insertion nearer 300 ps. Then repair hold with both corners and count the
buffers. Routing waits for a tree that converges.
