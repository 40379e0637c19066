ECO stage, trial on an older routed database
============================================

``flow/eco.tcl`` (``make eco``) was tried on an older routed database: the
RTL before the reset change, routed to round 0 only. Its ``5_2_route.odb``
was copied to a scratch build folder. Each try ran the script through the
flow's ``run`` target with ``ECO_ROUNDS=1``, ``ECO_ROUTE_ARGS="-droute_end_iter
0"`` and ``TNS_END_PERCENT=1``. The TNS setting limits the setup repair to the
worst 1% of endpoints, so that the try could reach the rerouting part. The
signed-off run sets none of the three.

What each try showed
--------------------

1. OpenRCX extraction with the platform's rules read setup -385.6 ps, TNS
   -118.5 ns, hold -66.8 ps. The setup figure is the one the first pass's
   sign-off run gave for its database.
2. With an incremental global route started before the repair, the resizer
   estimated changed nets from the database's guides and stopped (RSZ-0074,
   "found route to 1 pins, expected 2"). Without it, and with the guides
   cleared, it crashed in an UnbufferMove (grt getPinGridPositions).
   ``repair_timing`` sets the parasitics source to the routes whenever the
   design is routed. The script now reports the design as unrouted for the
   repair alone, so that the resizer estimates changed nets from placement,
   while every other net keeps its extracted parasitics.
3. The repair then ran: 3 buffers removed, 26 added, 532 cells resized, 37
   pin swaps, 1 clone, and 769 hold buffers. By the resizer's own estimate, setup went from -385.6 to -117.2
   ps on the 1% repaired, and hold from -66.8 to -4.5 ps. Legalisation moved
   only the new and resized cells: 1,942 cells, at most 23 um.
4. 4,108 nets had new pins or cells and lost their wires. A whole global
   route then routed exactly those 4,108 nets (101,732 um, 3 min 27 s), and
   left the others' wires alone.
5. The detailed router started (84,827 guides). It logged DRT-1231 (a pin
   without an access point) on three pins: two scan inputs of loader fence
   registers and one bank read register. It went on, and it was stopped at
   10% of round 0 for the end of the session. The script now also catches a
   DRT-1231 stop and routes that pin's net again, up to five times. That path
   has not run yet.

Not shown yet: a whole ECO round to a routed database, and the slack after
it.
