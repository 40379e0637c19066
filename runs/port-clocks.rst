Port-register clocks after the tree (not adopted)
=================================================

Sign-off holds every register on a port path of ``clk`` within 50 ps of the
mean arrival of all ``clk`` registers. On the padded trial's route 37 of
1,286 such registers lay over, the farthest (``u_loader.state_q[0]``)
116.2 ps late (``signoff-padded-trial.rst``). The same registers cost hold
cells: of the 5,416 hold cells that the committed flow's tree stage inserts
(run A, ``dafd4f1``), 1,297 sit in 548 chains behind input ports, since an
input's budget counts from the mean arrival and a late port register needs
its input delayed by as much.

Hold cells by what they join
----------------------------

A scratch script (not in the repository) walked every hold-cell chain of run
A's ``4_cts.odb`` from its driver to its loads:

.. list-table::
   :header-rows: 1

   * - Driver to loads
     - Chains
     - Cells
   * - register to a scan input (SI)
     - 1,140
     - 1,460
   * - input port to logic
     - 548
     - 1,297
   * - register to logic
     - 658
     - 991
   * - logic to a register's D
     - 612
     - 725
   * - logic to logic
     - 367
     - 368
   * - logic to a register's D and logic
     - 156
     - 237
   * - logic to an SRAM's write data
     - 128
     - 128
   * - SRAM to a register's D
     - 117
     - 125
   * - other
     - 27
     - 85

The scan chains' SI hops take a quarter of the hold cells: the chains are
stitched by location at placement, before the tree, so neighbours on a chain
can sit on branches that differ by more than a flop's clock-to-output.

Attempt: a clock device of their own for the port registers
-----------------------------------------------------------

``flow/port_clocks.tcl`` (committed, not sourced by the flow) runs after the
SRAM taps of ``flow/post_cts.tcl``. It takes the registers at either end of
every timed path from or to a port of ``clk``, measures each one's arrival
against the mean of all registers with the sign-off command's own helper
(``/opt/signoff/sdc.tcl``, slow corner, placement parasitics, clock wires at
M5), and for each register more than 25 ps off: an early group of up to six
registers within 10 um gets a buffer on its leaf net; a late group moves to
a buffer, or to a copy of its clock gate, tapping the net of its own branch
whose arrival with the device's delay is nearest the mean. Five measured
rounds then move each tap one net up or down, and a device whose registers
end farther out than they began is taken out again.

It was run on run A's ``4_cts.odb`` in a scratch session (3 threads, 6 to 10
minutes each). Two earlier runs of a first version are not counted: one
matched only 40 registers, since it looked up the database's escaped names
with the timer's, and one used a different grouping. The three counted, the
last with the script as committed:

.. list-table::
   :header-rows: 1

   * - Run
     - Port registers of clk
     - Over 25 ps before
     - Worst before (ps)
     - Devices
     - Over 25 ps after
     - Worst after (ps)
   * - early groups only (a unit error left the late groups unmoved)
     - 3,097
     - 742
     - 55.8
     - 82 buffers
     - 354
     - 55.4
   * - gates copied, groups of six
     - 3,097
     - 742
     - 55.8
     - 181
     - 231
     - 108.1
   * - groups within 10 um, devices taken out again
     - 3,097
     - 742
     - 55.8
     - 193, 43 taken out
     - 255
     - 86.3

The script counts more port registers than sign-off (3,097 against 1,286):
it takes the registers at either end of any timed path from or to a port,
and the check's own rule was not read. Its figures are therefore not the
check's.

Reading
-------

Most late port registers sit behind clock gates whose own output drives
their leaf, so there is no net between gate and register to tap; the second
run copied those gates. Every tap on a net high in the tree adds a load and a
wire to that net, which delays its whole subtree: after the rounds, registers
that began inside the bound, on the ungated leaves ``clknet_leaf_37`` and
``clknet_leaf_38`` of ``clk_regs``, lay 85 ps late. Moving one group moves its
neighbours, and the rounds do not converge. The arrivals at the tree stage
also do not predict the routed ones well: the routed check's worst register
(``u_loader.state_q[0]``, +116.2 ps) is not among the worst at the tree
stage, where no register lay more than 55.8 ps off.

This is the fifth attempt at the clock plan (the four of ``cts-plan.rst``
before it). It is not adopted. A repair against the routed clock arrivals,
register by register on the routed database, is the remaining route to the
50 ps bar; it has not been tried.
