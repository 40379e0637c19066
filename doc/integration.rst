Integration
===========

Andijan-SPU is delivered as one hardened block, ``spu``, which the
accelerator tiles 32 times, one per HBM3E pseudo-channel. Every tile uses the
same outline, pin placement and views. This document gives what the chip
level needs to place, connect and time the block. The ports and their
behaviour are in the Interface document.

Views
-----

The hand-off views are the GDS, an abstract LEF, Liberty timing models for
the slow and fast corners, the gate-level netlist, the SPEF of each corner
and the SDC of each mode, all taken from the routed database. Each timing
view is written in an OpenROAD session that has only its own corner loaded,
and from constraints without port drivers, so that the clock-to-output times
of the fast view are the fast corner's own. The README says which revision
and run the current views come from, and whether they exist yet.

Placement
---------

The outline is a rectangle of 1.3 to 1 (width to height), fixed at RTL
freeze. Pins are placed by edge, as the data flow between the tiles needs.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Neighbour
   * - West
     - ``code_*``, ``dict_*``
     - Memory controller of the pseudo-channel
   * - East
     - ``bmp_*``
     - Downstream filter combiner
   * - North
     - ``lkup_*``, ``res_*``
     - Query scheduler
   * - South
     - ``ahb_*``, ``clk``, ``hclk``, ``rst_n``, ``hresetn``, ``scan_*``
     - Register fabric, clock and reset distribution, tester

Signals route on M2 to M7. M8 and M9 are free of signal wires over the whole
block, and the block's supply pins (``VDD``, ``VSS``) are straps on M9, which
the chip's grid must cross and connect. No chip-level signal may route over
the block below M8.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and ``hclk`` at 500 MHz, and the two are
asynchronous. The block has its own clock trees behind each pin. Port timing
is budgeted from the mean clock arrival at the block's port registers, so the
chip must deliver ``clk`` to the pin with its insertion delay balanced to the
neighbours' trees by that figure, which the block's Liberty view carries.

Both resets are asynchronous to assert and are synchronized inside the block.
Each must be held low for at least four ``hclk`` cycles. The block needs no
reset sequence between the two domains, and either can be reset alone.

Timing budgets
--------------

The block meets its port budgets, counted from the mean clock arrival at its
registers, with every input driven by ``BUFx4_ASAP7_75t_L`` and every output
loaded by 4 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay (ps)
     - Output delay (ps)
     - Clock
   * - Code stream
     - 550
     - 550
     - ``clk``
   * - Dictionary load
     - 500
     - 500
     - ``clk``
   * - Lookups
     - 400
     - 400
     - ``clk``
   * - Results
     - 400
     - 400
     - ``clk``
   * - Bitmap
     - 450
     - 450
     - ``clk``
   * - Register bus
     - 900
     - 900
     - ``hclk``
   * - Scan, every port in shift
     - 25% of the period
     - 25% of the period
     - both

Test
----

Scan runs in 16 chains from ``scan_in[i]`` to ``scan_out[i]``, with
``scan_en`` high and both clock pins driven together at 100 MHz. The chains
are stitched by placement, so their lengths and order follow the layout of
each revision. The reset and crossing synchronizers are not on the chains.
``scan_en`` must be low in functional operation.

Power
-----

The SRAM macros have typical views only, so every power and IR figure that
includes them is an estimate. The static IR drop limit of 3% per rail is the
block's whole share, as the block is one level. A chip grid that adds its
own drop must take it from its own budget.
