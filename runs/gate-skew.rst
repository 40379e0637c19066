Scan-flop sizing and useful skew on the clock gates, judged at global route
===========================================================================

After the read band (run record Read band at mid-height and no decoder room),
global route with repair still missed setup by 92.9 ps in the project's
report (``flow/route_report.tcl``, ``make grt`` at ``2ae09a1``). Two causes
were read from its paths.

Clock-gate enables. On the worst path the enable of the arbiter's dispatch
gate is launched by an entry register clocked at 562.4 ps and checked at the
gate's own clock pin at 331.3 ps, 231 ps earlier. Part of that is in the
nature of a gate: its clock pin leads its registers by the gate and its
subtree, about 70 ps here. The rest is the tree's spread. A probe of that
database on placement parasitics found 76 gates with a negative enable slack.
The registers behind each of them launch with 250 to 600 ps to spare.

Scan flops that cannot be sized. Synthesis maps no scan flop, and scan
insertion gives each flop the ``SDFH`` of its drive. The platform's cell list
with ``SDF*`` in it then kept repair from sizing any scan flop up. One loader
write enable (``SDFHx1``, 11 loads, 19 fF) left its register with 238 ps of
slew, and the path to a bank row register missed by 76.6 ps.

Changes
-------

* ``Makefile``: from the clock tree on, the stages take
  ``LAYOUT_DONT_USE_CELLS``, which bars ``SDFL*`` but not ``SDFH*``. Synthesis
  and placement keep the old list, and the tree stage's stamp holds the new one.
* ``flow/gate_skew.tcl``, sourced by ``flow/post_cts.tcl`` between two timing
  repairs. For each gate whose enable misses a target slack (40 ps on
  placement parasitics), it puts one ``BUFx2`` a round in front of the gate's
  clock pin. It goes on for up to ``GATE_SKEW_ROUNDS`` rounds, as long as every
  register and SRAM behind the gate keeps 100 ps of launch slack. The second
  repair then mends the hold that the skew costs.

Runs
----

Both runs start from the same placement, ``make place`` on the RTL of
``64c4838``. Each then ran ``make grt NUM_CORES=7``, side by side, in its
own build folder. Setup is at SS, in ``func``, on global-route parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``2ae09a1`` (before)
     - sizing and skew (8 rounds)
     - sizing only (skew rounds 0)
   * - Buffers before clock gates
     - 0
     - 217 before 132 gates
     - 0
   * - Hold buffers at the tree
     - 5,418
     - 5,416 + 1,731
     - 5,416 + 0
   * - Setup before repair at global route
     - -252.7 ps, TNS -35.1 ns, 685 endpoints
     - -185.4 ps, TNS -27.7 ns, 650 endpoints
     - -272.0 ps, TNS -40.5 ns, 711 endpoints
   * - Setup at the end of repair
     - -54.6 ps, 18 endpoints
     - -58.3 ps, 12 endpoints (dispatch gate copy ``u_icg_tile8``)
     - +0.1 ps, none
   * - The project's report after the incremental reroute
     - -92.9 ps, TNS -1,727 ps; hold -13.7 ps
     - not reached (stopped after the result above)
     - -69.1 ps, TNS -6,965 ps; hold -11.6 ps
   * - Overflow, wirelength
     - 0, 1,637,648 um
     - not reached
     - 0, 1,631,405 um
   * - M6 crossings, innermost west column
     - 1,418
     - not reached
     - 1,442

Reading
-------

Sizing alone lets the repair at global route close setup (+0.1 ps, against
-54.6 ps before). Skew gave the repair a better start (-185.4 against -272.0
ps before repair), but it cost 1,731 hold buffers. Its repair also stuck on
``u_icg_tile8``, a copy of the dispatch gate that got no buffer, while the
copies ``u_icg`` and ``u_icg_tile5`` got three and one
(``4_gate_skew.rpt``). Whether the registers behind those two launch that
enable was not traced. The sized run is
kept, and ``GATE_SKEW_ROUNDS`` stays 0 in the ``Makefile``, so the step adds
no buffer. The script stays in the flow, and the record of this run is the
reason it is off.

Both runs lose setup after the repair, when its new and resized cells are
legalised and their nets routed again. The sized run loses 69 ps and 6.97 ns
of TNS this way, more than before. Its worst path goes from a lane's key
register to the lane's result register, and its launch clock arrives 118 ps
after its capture clock. That is the tree's spread again (the clock plan in
signoff/pending).

The sized run's global route is the one routed in detail
(``make route NUM_CORES=14``). The routed repair is left to the ECO stage
(``flow/eco.tcl``), on extracted parasitics. Its figures are in its own
record.
