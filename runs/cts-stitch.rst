Clock tree after stitching along clock branches
===============================================

The clock tree trial (``cts-trial.rst``) missed hold on about 20,000 scan
inputs and hold repair ran out of buffers. These runs found the causes and
changed the stitching, the clock gates and the SRAM clock taps. Each run
starts from a placement of the flow at commit ``4efd6bb`` (re-stitched where
the row says so) and runs the clock tree stage with timing repair. Figures
are after the tree, with placement parasitics, not after routing. The
changes landed in commit ``fbcf591``, which also removes the scan_out tie
cells in the stitching. That removal was not part of these runs.

Causes
------

1. Chains stitched by location alone joined flops on different clock-gate
   branches. Stitching by clock net alone cut the hold misses from about
   20,000 to 4,292 before repair (run t0s).
2. 105 gated clock nets, holding 16,710 flops, spread across the die (every
   lane's job gate drives 163 flops over 195 um). Each such gate had a tree
   of four or five levels below it on top of the tree that reached it. The
   120 gates whose flops span the die are now copied once per 40 um tile of
   their flops (906 copies), and their enables are buffered.
3. The tree builder treats clock gates as macro sinks and clustered them
   over 170 um. ``CTS_ARGS`` now limits macro clusters to 40 um.
4. The SRAM clock was advanced 60 ps against the register behind
   ``addr_in[0]`` only, while the write data sits behind another gate about
   100 ps earlier, so ``wd_in`` missed hold by 107 ps (run t5). The advance
   now counts from the earliest register behind any SRAM input.

Results
-------

Insertion is the slow-corner arrival at ``clk`` registers (1st, median,
99th percentile and maximum) before repair. Spread is the 5th to 95th
percentile. Hold is at the fast corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion (ps)
     - Spread (ps)
     - Hold before repair
     - Hold buffers, result
   * - Trial
     - location stitch, stock tree
     - median about 550, max 730
     - about 105
     - -220 ps, about 20,000 endpoints
     - ran out at 18,950
   * - t0s
     - stitch by clock net
     - 432 / 504 / 640 / 682
     - 116
     - -189 ps, 4,292
     - not repaired
   * - t3
     - plus gate copies and 40 um clusters
     - 430 / 481 / 574 / 594
     - 87
     - -125 ps, 4,081
     - 15,259, hold -56 ps, setup -26 ps
   * - t5
     - stitch by net and 40 um tile on every net
     - 425 / 514 / 576 / 588
     - 91
     - -107 ps, 3,532
     - 13,250, hold +7.1 ps, setup -8.5 ps
   * - t6
     - tiles on gated nets only, earliest-register SRAM tap
     - 468 / 515 / 652 / 660
     - 90
     - -167 ps, 2,379
     - 2,041, hold +7.8 ps (fast) and +10.0 ps (slow), setup -0.0004 ps
   * - t8
     - t6 with a buffer of its own for each SRAM clock
     - 429 / 505 / 547 / 566
     - 60
     - -68 ps, 2,402
     - 8,663, hold +7.1 ps, setup -0.0006 ps

t6 is what the flow now holds. t8 gave the cleanest tree, but the SRAM
clock buffers' own delay ate the advance, so hold repair went back up to
8,663 buffers, and the change was left out.

Open
----

- Insertion is still about 500 ps against an aim of about 300 ps. The tree
  to about 1,280 gates is six levels deep, and the 596 ungated registers get
  five to ten delay buffers at the root to match the gated branches.
- One last-level buffer sits 90 um from its leaves near the SRAM wings, and
  hanging an SRAM clock on a high net loads every sink below it.
- t6 ends with one setup endpoint at -0.4 fs, so setup after the tree is
  not met to the bit.
- The gate copies are not yet judged by the sign-off command's equivalence
  and crossing checks. Routing, the scan flush on this stitch and the
  sign-off run were not done. The insertion figures do not include repair.
