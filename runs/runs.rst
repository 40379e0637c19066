Runs
====

One row for each flow run that decided something. Slack figures are at the
SS corner in ``func`` unless the row says otherwise. Each row's record in
this folder gives the details.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - Lane sizing (``lane-sizing.rst``)
     - ``303f8ee``
     - synthesis
     -
     -
     -
     -
     -
     - 74,775 cells, 11,380 um2
   * - First placement (``first-placement.rst``)
     - ``4efd6bb``
     - global and detailed placement
     - +25.5
     - 0
     - not timed
     - 932
     - not run
     - 78,937 cells, 52.86% placed
   * - Clock tree trial (``cts-trial.rst``)
     - ``4efd6bb``
     - clock tree, repair stopped
     - about -20
     - not recorded
     - -220
     - not run
     - not run
     - 18,950 hold buffers when stopped
   * - Clock tree, t6 (``cts-stitch.rst``)
     - ``fbcf591``
     - clock tree with repair
     - -0.0004
     - not recorded
     - +7.8 (FF), +10.0 (SS)
     - not run
     - not run
     - 2,041 hold buffers, 906 gate copies
   * - Clock tree, SRAM buffers (``cts-sram-taps.rst``)
     - ``e133edc``
     - clock tree with repair
     - -17.1 (3 clock-gate enables)
     - -36.8 (flow's endpoint TNS)
     - +10.0 (flow, both corners)
     - not run
     - not run
     - 3,647 hold buffers, 907 gate copies
   * - Final revision area (``rle-area.rst``)
     - ``b3d08fb``
     - synthesis of base and final
     -
     -
     -
     -
     -
     - 11,087.8 um2, 1.068 times the base

The dispatch window record (``dispatch-window.rst``) is a unit simulation and
has no row here.
