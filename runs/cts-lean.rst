Small gated nets without a tree of their own (measured, left off)
=================================================================

Cause looked at
---------------

The detailed route of the committed global route (run E1c,
``route-layers.rst``) takes about an hour and a half a round, and the cells
grow from 80,510 placed to 95,559 at global route. Read from the global
route database of E1c (``build/base``, the committed flow of ``4a6547c``):
clock cells are 6,643 instances and 1,467.7 um2, 8.5% of the standard-cell
area, among them 4,716 BUFx12f for 23,952 flip-flops. The tree builder's
log gives the reason: it builds an H-tree for every gated net, and 851 of
them got three buffers each (a root and two leaves), down to nets of three
registers. The clock gates and their copies (``flow/clock_gates.tcl``)
number 1,205. 2,353 nets carry the tree's non-default rule.

Change
------

``CTS_DIRECT_GATE_SINKS`` in ``flow/pre_cts.tcl``: a gate whose gated net
has at most that many registers is sized to ICGx3 and its net is left out
of the tree builder, so that the gate drives its registers itself.
``set_cts_config -skip_nets`` had no effect here (its Tcl in the installed
OpenROAD loops with a misspelt ``oreach`` over the nets), so the script
passes each net to ``cts::set_skip_clock_nets``, as that command would.

Run XA
------

``make grt NUM_CORES=7`` in a scratch copy of ``b5b63f7`` with
``CTS_DIRECT_GATE_SINKS = 15``, from the committed placement (the E1c
cache). Against the committed tree (E1c):

.. list-table::
   :header-rows: 1

   * - Figure
     - E1c
     - XA
   * - Gated nets left to their gate
     - 0
     - 725
   * - Nets with three tree buffers
     - 851
     - 250
   * - Clock cells (instances, area)
     - 6,643, 1,467.7 um2 (8.5%)
     - 4,320, 901.2 um2 (5.4%)
   * - BUFx12f, BUFx8, BUFx4
     - 4,716, 496, 474
     - 2,678, 426, 333
   * - Tree's delay buffers for balance
     - 300
     - 553
   * - Hold buffers after the tree
     - 5,416
     - 5,242
   * - Cells after the tree
     - 94,105
     - 91,875
   * - ``clk`` arrivals at SS, placement parasitics
       (``scripts/clock_skew.tcl`` on ``4_cts.odb``)
     - 429.0 to 542.7 ps, mean 482.9, 1st to 99th percentile 94.4 ps
     - 405.0 to 537.7 ps, mean 463.1, 1st to 99th percentile 98.5 ps
   * - First global route
     - no overflow after 14 extra rounds; 1,588,408 um; demand 2,359,671
     - no overflow after 14 extra rounds; 1,573,189 um; demand 2,333,037
   * - Cells after ``repair_design``
     - 94,232
     - 92,010
   * - Setup repair at global route
     - -147.4 ps at the start, -3.1 ps at its end (1,400 iterations)
     - -151.0 ps at the start (TNS -16.3 ns against -22.4 ns); stopped after
       2,970 iterations at a best of -107.7 ps, every move on the lane
       paths taking it to -320 to -360 ps and back

Outcome
-------

Stopped in the setup repair at global route, since it was not converging;
no global-route database was written and no detailed route was run. The
repair's best point stayed on the enable of ``u_arbiter.g_entry[9]``'s clock
gate. A timing report on the two tree databases (placement parasitics, SS)
shows that gate's clock pin 30.7 ps earlier with the lean tree (slack 13.0
ps against 35.5 ps), while the launching register's clock is unchanged: the
tree builder balances the gates that lost their branches by delay buffers
(553 against 300) but brings the other gates' clock pins earlier too (mean
arrival 20 ps lower). The gate enables then lose the margin that repair at
global route needed. The change would take 2.4% of the cells and 566 um2 out
before routing, which by itself is too little to make the detailed route
fit (``route-layers.rst``), and it is left off (the variable unset). Not
tried: the same with the gate enables' launch registers clocked from the
same level, or a lower limit than 15.
