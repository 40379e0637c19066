Lane count at the first synthesis
=================================

The number of search lanes is set once, from the first synthesis, to come
nearest 48,000 synthesized cells with ``LANES`` from 6 to 8. If six lanes
already exceed 48,000, six stay and the planned size is corrected.

Run
---

Each lane count was synthesized flat from the RTL of commit ``303f8ee``
(dispatch window of eight entries) with Yosys ``synth -flatten``,
``dfflibmap`` and ``abc -D 1000`` on the ASAP7 LVT cells at the slow corner.
The flow's own synthesis (``make synth``, ORFS with LVT and SLVT cells, the
``abc_speed`` script and no adder map) was then run for six lanes.

.. list-table::
   :header-rows: 1

   * - LANES
     - Synthesis
     - Cells
     - Flip-flops
     - Clock gates
     - Standard-cell area (um2)
   * - 6
     - Yosys, LVT
     - 62,744
     - 22,070
     - 362
     - 9,729
   * - 7
     - Yosys, LVT
     - 67,839
     - 23,753
     - 382
     - 10,530
   * - 8
     - Yosys, LVT
     - 73,191
     - 25,436
     - 402
     - 11,315
   * - 6
     - ORFS, LVT and SLVT
     - 74,775 (plus 18 macros)
     - 22,070
     - 363
     - 11,380

The ORFS count holds 13,345 buffers and inverters, and 8,961 SLVT cells
(12.0%).

Decision
--------

Six lanes already exceed 48,000 cells, so ``LANES`` stays at 6 and the
planned size is corrected to about 75,000 synthesized cells. The flip-flops
explain most of the difference: the plan did not count the sixteen 128-bit
write registers and output registers of the bank channels (4,100 flops), the
per-lane result FIFOs (2,300) and the code buffer's sideband and output
stages (2,000). The size limit of the specification is a ceiling of 96,000
cells with a synthesized netlist of up to 1.5 times that, so the count stays
within it.

Seven lanes would also break the M6 crossing budget over the west wing's
innermost column, because every lane adds 128 return bits there.
