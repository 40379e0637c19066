RTL freeze and outline
======================

The RTL was frozen after the directed tests of the second plan review (design
review R15 to R20). Of those, only R17 failed on the design as it stood: a
write whose address phase came at the first ``hclk`` edge after ``hresetn``
rose, with ``ahb_ready`` high from another slave, ended with OKAY and left the
register unchanged::

   ERROR ... address phase at bus edge 1 after hresetn rose: write of b345ffff
   to 064 ended with OKAY, but the register reads 00000000

The fix is in the register-bus slave (``rtl/ahb_slave.sv``): a transfer seen
while the synchronized bus reset is still low is taken and held in wait
states until the synchronizers settle. Its address and write-data clock gates
no longer include the reset, because those registers take no reset and must
load in that window. No other RTL changed at the freeze.

Checks on the frozen RTL
------------------------

``signoff run signoff/spu.toml --only design,bench,gatesim,coverage,mutants
-j 2`` on the frozen RTL, with the netlist of ``make synth``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, bench
     - 14 of 14 items each, 10 of 10 runs pass, 750 bounds and 1,000 bitmap
       beats per kcycle, 11.1 s of simulation for all runs
   * - gatesim
     - 10 of 10 runs pass on the synthesized netlist from every start; the
       final netlist's item failed for want of a routed database
   * - coverage
     - 99.7% of lines, 99.5% of branches
   * - mutants
     - 28 of 30 drawn, 18 of 20 in control logic

``scripts/four_state.sh`` passed on the frozen RTL (18,657 samples known).
The scan flush, crossings, equivalence and every layout check have not been
run on the frozen RTL.

Outline
-------

``make floorplan`` on the frozen RTL sized the core by ``flow/outline.tcl``
(scan flops swapped in, taps and one lockup latch a chain counted) at 52%
utilization and 1.3:1::

   outline: cells 14382.6 um2, taps about 243.0 um2, macros 25583.9 um2
   outline: core 264.330 x 203.310 um, utilization 51.94%
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 269.946 207.630 ) um

The frozen netlist has 78,741 cells (37,705 um2 with the macros) against
78,937 before the freeze, and rounds to the same core as the placed base of
``runs/first-placement.rst``. The outline is now fixed in ``flow/config.mk``
(``OUTLINE_CORE_SIZE``) for both revisions:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Core
     - 264.330 x 203.310 um (53,740.9 um2)
   * - Die
     - 269.946 x 207.630 um (56,048.9 um2)
   * - Standard-cell utilization, frozen base
     - 51.94% of the core less the macros, at the floorplan

Open
----

- The routed database of the first pass (``first-pass.rst``) comes from the RTL before the
  freeze. The frozen RTL has not yet been placed or routed.
- The path from the core reset register to the clock gates' enables, the
  worst at global route, did not change the RTL. It is to be closed in the
  flow. A trial tree for the reset net did not help (``first-pass.rst``), and
  clocking the reset register early (useful skew) has not been tried.
