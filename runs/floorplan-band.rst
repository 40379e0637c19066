Read band at mid-height and no decoder room
===========================================

In the first pass the lanes' and the crossbar's registers crowded the band
above the bank columns. That band held 40% of the detailed router's round-0
markers (run record First pass to GDS and the first whole sign-off run). Every bank's read data leaves in the 37 um of its
pin edge nearest its origin (``fakeram_256x128.lef``, ``rd_out`` from 0.05 to
36.6 um, write data from 39.2 to 75.8 um, address, enables and clock from 78.4
to 83.6 um). So the return data of every lower bank climbed about 130 um up
the pin channels before it reached the lanes. The middle of the spine was also
held at 20% density as room for the final revision's run-length decoder. Two
changes were tried, each in its own build folder.

A. The decoder room is dropped. The final revision is placed afresh from its
own netlist in the same outline and pins, so the base need not keep that
area. ``flow/macros.tcl`` no longer makes the soft blockage, and
``flow/global_place_post.tcl`` no longer releases it.

B. Change A, and the even banks stand flush south, mirrored about X (MX in
an R0 column, R180 in an MY column), while the odd banks stand flush north as
drawn. Every bank's read pins then face a 35.3 um band across the core at
mid-height (y 86.18 to 121.44 um). The lanes and the return crossbar are placed
in that band. A mirrored bank keeps its pins on the M4 tracks only with its
origin half a pitch (24 nm) above the core edge, and the north banks stand
30 nm below it. The script takes both offsets from the track grid. All 5,296
macro signal pins were checked to lie on M4 tracks. The code buffers keep
their place in the spine and reach 9.6 um into the band. The pins are
unchanged (``flow/pins.tcl`` places them from the code buffers, which did not
move). ``flow/place_report.tcl`` and ``flow/route_report.tcl`` now count M6
crossings only over the banks themselves. Otherwise B would count the band's
own wires as crossings.

Runs
----

Step 1 used the frozen RTL (``7cb06df``) with ``make place NUM_CORES=4``.
After it, a global route of ``3_place.odb`` with ``flow/grt_layers.tcl``
(``-allow_congestion``, 30 rounds, no clock tree) was run. Step 2 used the
RTL with the registered reset copies (``6c0ae18`` merged) with ``make place``
and then ``make grt NUM_CORES=4``. In step 2 neither variant reached the end
of repair at global route (see below). The two were therefore compared at
the clock tree, and B also with a global route of ``4_cts.odb`` without
repair.

.. list-table::
   :header-rows: 1

   * - Item
     - First pass
     - A
     - B
   * - RTL
     - before freeze
     - frozen, then reset copies
     - frozen, then reset copies
   * - Placement estimate, overflow (stock 0.25, 10 rounds), frozen RTL
     - 932 (run record First placement of the base revision)
     - 294
     - 326
   * - Global route of the placement, ``grt_layers.tcl``, frozen RTL
     -
     - 0 after 14 rounds, 1,558,218 um
     - 0 after 12 rounds, 1,408,235 um
   * - Layer usage M5 / M7, same route
     -
     - 33.1% / 13.6%
     - 24.8% / 6.9%
   * - M6 crossings, innermost west / east column, same route
     - 1,585 / 1,590 (at global route after repair)
     - 1,491 / 1,462
     - 1,271 / 1,211
   * - Setup at placement, SS, ideal clocks, reset RTL
     -
     - +20.8 ps
     - +37.1 ps
   * - Placement estimate, overflow and wirelength, reset RTL
     -
     - 550, 1,672,344 um
     - 612, 1,530,371 um
   * - Cells: synthesized / placed / after clock tree, reset RTL
     - 78,937 / 102,580 routed
     - 79,658 / 80,981 / 95,306
     - 79,658 / 80,848 / 94,907
   * - Hold buffers at the clock tree (``RSZ-0032``)
     - 3,647
     - 3,099
     - 4,820
   * - Global route of the clock-tree database
     - 0 overflow
     - 0 overflow (flow, 33 min 57 s), 1,816,810 um
     - 0 overflow (scratch, 25 min 29 s), 1,664,517 um
   * - M6 crossings, innermost west / east, clock-tree database
     - 1,585 / 1,590
     - not measured
     - 1,415 / 1,386
   * - Setup before repair at global route, SS
     - not recorded
     - -484.2 ps, TNS -81.1 ns (flow, ``5_1_grt.log``)
     - -322.5 ps, TNS -111.6 ns (scratch)
   * - Setup after setup repair at global route
     - -251.2 ps, TNS -20.1 ns
     - -215.4 ps, TNS -31.3 ns, 823 endpoints
     - not run

The lines behind the step-2 figures::

   A  [INFO RSZ-0032] Inserted 3099 hold buffers.
   B  [INFO RSZ-0032] Inserted 4820 hold buffers.
   A  final |  20 | 880 | 235 | 8 | 173 | +0.1% | -215.369 | -31337.3 | -80264.8 | 823 | g_lane\[3\].u_lane.res_data\[16\]$_DFF_P_/D
   A  [WARNING RSZ-0062] Unable to repair all setup violations.
   B  worst setup slack -322.5 ps, total negative slack -111572.1 ps; worst hold slack -62.4 ps

The -385 ps reset-to-clock-gate paths are gone in both. After the clock tree,
setup met before the global route (A +0.15 ps, B +0.31 ps, both on
clock-gate enables). B's worst paths at global route end on the code
buffer's address (``u_code_fifo.g_bank[1]...addr_in[1]``, -322.5 ps) and on
the lanes' ``req_row`` registers (-305 ps). A's worst paths end on the
lanes' ``res_data`` and ``req_row`` registers.

The bank address path was checked at placement (frozen RTL, SS, ideal
clocks). Its slack to the banks' row and enable registers is 315.1 ps in B and
327.2 ps in A. Its slack from those registers to the SRAM address pins is
617.9 ps in B and 676.3 ps in A. The far address pins therefore cost B about
60 ps on a path that has over 600 ps to spare.

.. image:: floorplan-band-a.png

.. image:: floorplan-band-b.png

The two pictures show the placements of the reset RTL, faded. The 10-round
placement estimate marks horizontal congestion in red and vertical
congestion in violet. In A it lies over the inner west columns at mid-height
and over the code buffers. In B it lies along the west mouth of the band
(x about 95 um), where the west wing's traffic enters the spine, and over the
code buffers. With ``flow/grt_layers.tcl`` both routed globally without
overflow.

Diagnosis
---------

B shortens the design's wiring by 8 to 10% at every stage measured. It takes
a quarter off the M5 usage and half off the M7 usage, and it takes 15 to 17% off
the M6 crossings over the innermost columns. At the clock tree the west one
is at 1,415, still above the plan's budget of about 1,250. Setup before repair
at global route is 162 ps better in B, though A's figure comes from the flow's
route (after pin access) and B's from the scratch route. Its total negative slack is 30 ns
worse, and its hold repair at the tree inserted 1,721 more buffers (3,441
endpoints against 3,507 in A, each repaired with more buffers). Why B
needs more hold buffers was not found. The write-data and scan paths of the
banks are the first suspects, because the last endpoint in B's repair log is
one of them (``g_bank[13].u_bank.wr_data_q[117]``).

Confirmation in the flow
------------------------

After both changes were committed (``1fe4bf2``), ``make cts`` and ``make grt``
ran on B in ``build/base`` at six threads, with the flow's own global route
after pin access, so that B's figures are now like-for-like with A's:

.. list-table::
   :header-rows: 1

   * - Item
     - A (``6c0ae18``)
     - B (``2ae09a1``)
   * - Fill of the scan-inserted netlist at the floorplan
     - not measured
     - 52.54%
   * - Setup after repair at the clock tree
     - +0.15 ps
     - +0.02 ps
   * - Hold buffers at the clock tree
     - 3,099
     - 5,418
   * - Global route: overflow, wirelength
     - 0, 1,816,810 um
     - 0, 1,637,648 um (10 min 22 s)
   * - Buffers from repair_design at global route
     - 1,557 in 851 nets
     - 292 in 183 nets
   * - Setup before repair_timing at global route
     - -484.2 ps, TNS -81.1 ns, 945 endpoints
     - -252.7 ps, TNS -35.1 ns, 685 endpoints
   * - Setup after repair_timing (the repair's own figure)
     - -215.4 ps, 823 endpoints
     - -54.6 ps, 18 endpoints
   * - Hold buffers at global route
     - stopped in hold repair after 2 h 6 min
     - 23, hold met within the 10 ps margin but for a few
   * - ``flow/route_report.tcl`` after repair (SS, global-route parasitics)
     - not reached
     - setup -92.9 ps, TNS -1,727.2 ps; hold -13.7 ps
   * - Fill after repair (standard cells over the core less the macros)
     - not reached
     - 61.72%, 104,017 instances (52.54% at the floorplan)
   * - Wall time of ``make grt``
     - over 2 h 6 min at 4 threads, not finished
     - 50 min 46 s at 6 threads

::

   B     0* |  0 |  0 |  0 | 0 |  0 | +0.0% | -252.696 | -35140.5 | -64227.2 | 685 | g_lane\[3\].u_lane.g_context\[2\].row_q\[2\]$_DFF_P_/D

B's worst setup paths after repair end on clock-gate enables (the arbiter's
dispatch gate, -92.9 ps, and a fence gate of the loader, -67.4 ps) and on a
bank's row address register (-76.6 ps)::

   u_arbiter.u_dispatch_gate.u_icg/ENA (ICGx2_ASAP7_75t_L) 1255.68 1348.58  -92.90 (VIOLATED)
   g_bank[2].u_bank.row_q[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1357.05 1433.62  -76.56 (VIOLATED)
   u_loader.g_fence[2].u_fence_gate.u_icg/ENA (ICGx2_ASAP7_75t_L) 1236.36 1303.75  -67.39 (VIOLATED)

A gate's clock pin sits high in the tree, so its enable has about 100 ps
less than a register's D pin. The fill grew from 52.54% at the floorplan to
61.72% after repair at global route (17% more cell area), against the aim of
about 10%, most of it hold buffers at the tree (5,418).

.. image:: route-global-band.png

Decision
--------

A and B are both taken into the flow. The first pass's router markers came
from crowding in the north band, and B removes that band, shortens the
wiring and lowers the layer usage where the markers were. B's extra hold
buffers and its worse total negative slack before repair are open, and the
next global route with repair of B is the run that confirms or reverses the
decision. ``scripts/check_floorplan.tcl`` now accepts MX and R180 and decides
the side that a bank faces from MY and R180.

Not run
-------

- Repair at global route for B, and hold repair at global route for A. A's
  ``make grt`` was stopped in hold repair after 2 h 6 min (WNS -196.9 ps, TNS
  -42.2 ns, 1,240 moves), and B's was stopped after the clock tree for lack
  of time. No ``5_1_grt.odb`` exists for either variant.
- A global route of A's clock-tree database with the scratch script. It still
  had overflow after 29 rounds and was cut off by its 40-minute time limit.
- Detailed routing, so the marker count in the band is not known for either
  variant.
- The floorplan check was run on B's placement with the change above and
  passed every item. Unchanged, it had failed B on eight bank-orientation
  items.
