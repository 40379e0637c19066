SRAM clock taps on the committed flow
=====================================

The first clock tree of the committed flow, ``make cts NUM_CORES=8`` on the
placement of commit ``fbcf591`` (the placement is the one that CI builds; the
flow files behind it did not change up to ``73d2ec8``), then the fix to the
SRAM clock taps, commit ``e133edc``.

What the first run showed
-------------------------

The tap logic of ``fbcf591`` hung each SRAM clock pin on the first net up its
earliest register's branch that arrived 60 ps ahead of that register. On this
placement that put banks 1, 3 and 4 on ``clknet_0_clk_regs``, the root of the
tree of the 595 ungated registers, whose driver sits at (137, 105) um, about
100 um from the banks. The flow's own log after repair::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 4086 endpoints with hold violations.
       final |       0 |     122 |            0 |    +2.1% | -243.498 | -73674.570 | g_bank[1].u_bank.u_sram.u_macro/wd_in[72]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

A scratch session on the same tree, stopped before repair, gave the cause
(``report_checks -path_delay min`` through ``g_bank[1]...wd_in[64]``)::

   14.9  196.4 ^ clkbuf_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)
  327.5  523.9 ^ g_bank[1].u_bank.u_sram.u_macro/clk (fakeram_256x128)
        -294.5   slack (VIOLATED)

327 ps of wire from the root buffer to three SRAM pins of 25 fF each. The
advance was judged on the tap net's arrival before the SRAM was on it, so the
SRAM's own load and wire were never counted. The t6 scratch run had met hold
only because its taps happened to land near their banks.

Fix
---

``flow/sram_clocks.tcl``: each SRAM gets a ``BUFx12f`` of its own, 2 um
outside the macro level with its clock pin, so the pin's load and the short
wire stay off the tree. The first tap is taken from the tree's arrivals (60 ps
of advance plus 25 ps for the buffer). Then, in measured rounds, any SRAM whose
worst input hold slack is below 10 ps moves its tap up the branch of the
register behind that input, to the lowest net that is earlier by the shortfall
to 20 ps. In a scratch trial, moving the buffer to the tap driver instead left
banks 1, 3 and 5 at -150 ps, since the buffer then drove the long wire.

Three rounds settled it; every SRAM's worst input hold slack before repair was
then between 13.6 and 62.2 ps.

Results (``make cts`` at ``e133edc``, NUM_CORES=8)
---------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - ``fbcf591`` taps
     - ``e133edc`` taps
   * - Hold buffers inserted
     - 122, then repair gave up
     - 3,647
   * - Worst hold after repair (flow, both corners)
     - -243.5 ps
     - +10.0 ps (the margin)
   * - Worst setup after repair (flow, SS)
     - -30.1 ps, 14 endpoints
     - -17.1 ps, 3 endpoints, all clock-gate enables
   * - Area growth in hold repair
     - +2.1%
     - +1.1%

Clock insertion and skew from ``make clock-skew SKEW_DB=4_cts.odb`` (one
corner a session, placement parasitics with clock wires at M5, so an
estimate):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` late arrival at 23,598 register clock pins
     - Spread (1st to 99th percentile)
     - ``hclk`` late arrival, 75 pins
     - SRAM advance over earliest driving register
   * - SS
     - 326.5 to 578.9 ps, mean 517.6
     - 252.4 ps (117.1 ps)
     - 121.0 to 136.1 ps
     - 73.8 to 134.4 ps
   * - FF
     - 198.5 to 351.5 ps, mean 313.6
     - 152.9 ps (63.5 ps)
     - 70.2 to 78.0 ps
     - 63.8 to 78.8 ps (fast-corner arrivals)

The skew script was seen to fail on a bad input: on the placed database,
which has no tree, 14 SRAM lines failed ("the SRAM clock is not ahead of
...") and the script exited with FAIL.

Open
----

- Insertion is still about 520 ps at SS against an aim of about 300 ps, and
  the spread between the earliest and latest register is 252 ps.
- Hold repair needed 3,647 buffers, against 2,041 in the t6 scratch run.
- Three clock-gate enables miss setup by up to 17.1 ps after the tree: the
  gate copies sit at their tiles and are clocked ahead of the registers that
  drive their enables.
