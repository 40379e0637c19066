First placement of the base revision
====================================

The first run of the real RTL through global placement, on the designed
floorplan, with scan flops and clock gates in and the specification's clock
from the start. RTL, constraints and flow of commit ``4efd6bb``, run with
``make place NUM_CORES=4`` (the supply connection after detailed placement
came in the next commit, ``53b70bc``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Synthesized cells
     - 78,937, of which 23,654 flip-flops
   * - Standard-cell area after synthesis
     - 12,158 um2
   * - Scan-inserted standard-cell area with taps
     - 14,420 um2 (23,644 scan flops, 6 synchronizer stages left out)
   * - Core and die
     - 264.330 x 203.310 um and 269.946 x 207.630 um, 1.300 to 1
   * - Spine width
     - 71.2 um
   * - Utilization, scan-inserted netlist with taps
     - 52.05%
   * - Utilization after placement repair
     - 52.86%
   * - SLVT share
     - 14.2% after synthesis, 8.4% placed
   * - Setup in ``func`` at SS, ideal clocks, OCV and uncertainty in
     - WNS +25.5 ps, TNS 0 (``clk``), +758 ps (``hclk``)
   * - Global route overflow (10 rounds of rip-up)
     - 932: M6 724, M4 176, M2 24, M3 3, M5 3, M7 2
   * - Layer usage
     - M2 53.5%, M3 65.2%, M4 46.5%, M5 47.7%, M6 56.9%, M7 14.0%

The worst setup endpoints (``3_place_timing.rpt``)::

   max_delay/setup group clk
   Endpoint                                              Required  Actual   Slack
   u_regs.u_register_file.commit_ready$_SDFF_PN0_/D        939.12  913.65   25.47 (MET)
   g_lane[1].u_lane.g_context[1].hi_q[1]$_DFF_P_/D         929.90  891.51   38.39 (MET)
   g_lane[1].u_lane.g_context[1].row_q[7]$_DFF_P_/D        929.33  886.89   42.44 (MET)

The first endpoint is the result snoop for binds: ``res_ready`` enters with
its 400 ps budget and passes ten levels of logic to the commit condition. The
next ones are the lanes' compare slots, from the return register through the
128-bit compare and the first-difference pick into the context state.

M6 crossings over each bank column (R10), counted from the global route
guides that cross the column's middle (``3_place_m6.rpt``):

.. list-table::
   :header-rows: 1

   * - Column centre (um)
     - Banks
     - Crossings
     - Tracks
     - Share
   * - 25.75
     - west, outer
     - 922
     - 2,625
     - 35.1%
   * - 42.47
     - west
     - 928
     - 2,625
     - 35.4%
   * - 74.31
     - west
     - 1,335
     - 2,625
     - 50.9%
   * - 91.03
     - west, innermost (6, 7)
     - 1,284
     - 2,625
     - 48.9%
   * - 178.92
     - east, innermost (8, 9)
     - 1,412
     - 2,625
     - 53.8%
   * - 195.64
     - east
     - 1,420
     - 2,625
     - 54.1%
   * - 227.48
     - east
     - 1,068
     - 2,625
     - 40.7%
   * - 244.20
     - east, outer
     - 1,039
     - 2,625
     - 39.6%

Diagnosis
---------

Timing at placement meets the 5% bound of the period with margin. The size
is 64% above the plan's 48,000 cells (see the lane sizing record), so the
outline came out at 264 x 203 um rather than the plan's estimate of
234 x 180 um, and the spine is 71 um wide. The innermost west column carries
1,284 crossings, slightly above the plan's budget of about 1,250, and the
innermost east column 1,412. Both are below 54% of the raw tracks. The
overflow sits in M6 and M4 at the spine's south end, where the code stream
from the west pins, the code buffer's 512 read and write bits and the banks'
return data meet. It is small (932 of 5.47 million resources) but not zero,
so detailed routing is not started from this placement.

Not checked in this run: clock tree, hold, routing, IR drop, DRC and LVS.
