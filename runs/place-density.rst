Lower placement density (measured, rejected)
============================================

Cause looked at
---------------

At E1c's global route (``route-layers.rst``) the spine north of the read
band holds 28,383 cells at a density of 0.73 in 5 um tiles, the spine south
0.44 and the whole core 0.56. Global placement packs to
``PLACE_DENSITY = 0.65``; the tree, hold and repair cells added later land
in the packed areas. A lower target should spread the lanes' logic into the
spine south and thin the M2 pin crowding that dominates round 0 of the
detailed route.

Run XB
------

``make grt NUM_CORES=7`` in a scratch copy of ``b5b63f7`` with
``PLACE_DENSITY = 0.60``, from the committed floorplan. Against E1c (same
files otherwise):

.. list-table::
   :header-rows: 1

   * - Figure
     - E1c (0.65)
     - XB (0.60)
   * - Cells after placement
     - 80,510
     - 80,894
   * - M6 crossings at placement, innermost west columns (x 74.3 and 91.0 um)
     - 1,061 and 1,241
     - 1,261 and 1,327
   * - Setup after the tree's repair (placement parasitics)
     - met (+0.02 ps)
     - -56.8 ps, TNS -273.8 ps, 13 endpoints (a clock gate enable of the
       code FIFO)
   * - Hold buffers after the tree
     - 5,416
     - 6,097
   * - Cells after the tree
     - 94,105
     - 95,318
   * - First global route
     - no overflow after 14 extra rounds; 1,588,408 um; demand 2,359,671;
       M2 56.58%, M3 56.74%
     - no overflow after 17 extra rounds; 1,647,679 um (+3.7%); demand
       2,458,165 (+4.2%); M2 60.89%, M3 59.29%

Outcome
-------

Rejected at the first global route: spreading lengthened the wire and
raised the demand on every layer, M2 and M3 included, added 681 hold
buffers, and put the tree's repair 56.8 ps short. The run was stopped in
``repair_timing`` at global route; no global-route database was written and
no detailed route was run. ``PLACE_DENSITY`` stays at 0.65.

``place-density-060.png`` is XB's placement as ``make place-report`` draws it
(``flow/layout_image.py``: flip-flops dark blue, other cells light blue,
clock cells red, SRAMs grey, pins orange). Against the committed placement
(``place.png``) the spine north is thinner, while the lanes' logic reaches
further along the read band and into the bank channels, which is where the
longer wire and the extra M6 crossings come from.
