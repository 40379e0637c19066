Registered reset distribution
=============================

The first pass's sign-off run missed setup at SS by 385.6 ps on 1,522
clock-gate enables. Every path started at the core reset synchronizer's
output register, which drove the synchronous reset of every unit and the
reset term of every clock-gate enable through placement buffer chains (806 ps
of slew at worst), and ended at gates whose clock pins sit high in the tree.
Useful skew could not cover it, since the register's hold slack at FF left
only about 50 ps, and a trial reset tree made it worse (-393 ps).

The fix is in the RTL (``2ad46a0``, ``e72bbec``, design review R21). The
synchronizer drives one kept register for each unit instance (31 in all),
each unit registers that copy again beside its flops, and each core clock
gate with a reset term registers it beside the gate (``reset_clock_gate``,
230 gates). The largest load of any copy is the arbiter's, 258 flops. The
netlist grew from 78,741 to 79,658 cells and from 23,651 to 23,948 flops.
The core now leaves reset on the fourth ``clk`` edge after ``rst_n`` rises.

Runs
----

.. list-table::
   :header-rows: 1

   * - Stage, run
     - First pass (``bd9d359``)
     - Reset copies
   * - Clock tree, start of setup repair (``repair_timing`` first row)
     - -337.1 ps, 896 endpoints, on clock-gate copies' ENA
     - -255.7 ps, 155 endpoints (``e72bbec``, decoder-room floorplan)
   * - Clock tree, after repair
     - -17.1 ps, 3 endpoints, 3,647 hold buffers
     - -17.6 ps, 9 endpoints, 3,765 hold buffers
   * - Global route, before repair
     - not recorded
     - -484.2 ps, TNS -81.1 ns, 945 endpoints, worst on the lanes'
       ``req_row`` (``6c0ae18``, floorplan A of Floorplan band)
   * - Global route, after setup repair
     - -251.2 ps, TNS -20.1 ns
     - -215.4 ps, TNS -31.3 ns, worst on the lanes' ``res_data``
   * - Sign-off, SS
     - -385.6 ps, 1,522 endpoints, reset to clock-gate enables
     - not run

At the clock tree of ``e72bbec`` a timing report on placement parasitics at SS
gave a worst slack of -42.3 ps and a total of -1,415.7 ps, from ``res_ready``
into the register file's limit-gate enables; no path from a reset copy was
among the worst. At global route the worst paths are now the lanes' bank
requests and returns, which the read band of Floorplan band addresses.

Not run
-------

- No routed database of the reset copies exists, so the sign-off timing of
  the fix is not measured.
- The four-state run failed once on the change (``bmp_tlast`` and
  ``bmp_tuser`` unknown at 3.375 ns, because the check started at the first
  edge after the fall) and passes since the check starts at the third edge.
