eco-3: the routed ECO on route-3, with the neighbours rerouted
==============================================================

eco-2's incremental route read 3,334 markers after its first pass, beside
the 326 new and resized cells, whose neighbours kept their wires and had no
guides. eco-3 kept the guides of every net and also destroyed the wires of
the signal nets beside the changed cells, so that the router could move
them (flow/eco.tcl as of 0b2c3d3, now run by ``make eco-route``).

What changed against eco-2
--------------------------

* Every net keeps its global-route guides. The router reads the database
  as already routed, so its first three passes (ripup mode INCR) route only
  the nets without wires, and the guides of the others are harmless.
* A signal net counts as a neighbour when one of its guides on M1 to M3
  overlaps a changed cell. Its wires are destroyed with those of the nets on
  the changed cells. Clock nets keep their wires.
* The route stops after 20 passes (ECO_DRT_END_ITER).

Run
---

``make eco`` in the clone of route-3 at 13 threads. The repair made the
same changes as in eco-2 (3 slew buffers, 148 resized and 130 new buffers in
the scan_en tree, 38 hold buffers, 7 flavour swaps for setup, 326 cells, the
largest move 1.1 um). Then:

.. code-block:: text

   ECO rerouting 3408 nets: 386 on changed cells and 3022 beside them
   [INFO DRT-0078]   Complete 4307 pins.            (pin access, 4 min 34 s)
   pass 0   12,760 markers   36 min 25 s   peak 35.4 GB
   pass 1    1,820 markers   31 min 46 s   peak 37.5 GB
   pass 2   stopped past 90% (19 min):
   [ERROR DRT-1231] Pin g_lane\[15\].u_lane.sum\[7\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin g_lane\[13\].u_lane.term\[59\]$_DFF_P_/SI does not have access point

After pass 1 the markers were:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6
   CutSpcTbl            0      0      0      0      9      0      3      0      0
   EOL                  0     16      0      4      0      3      0      0      0
   Metal Spacing      524    742      0     30      0     10      0      1    156
   Recheck              1     37      0     27      0      4      0      0      0
   Short                0     57      1     17      0     11      0      4     14
   eolKeepOut           0    111      0     20      0      9      0      9      0

Findings
--------

* Rerouting the neighbours cleared most shorts and end-of-line markers in
  one pass (1,820 against eco-2's 3,334 after its first pass), but the M1
  and M2 spacing markers stayed: 524 on M1, the same count as eco-2 after
  its first pass, and 742 on M2. The INCR passes do not rip up a net that
  still has its wires, so these wait for the later passes.
* The placement of the changed cells is legal. The router's own checker
  (drt::check_drc) on the legalized ECO placement, with the wires of the
  changed cells' nets removed, found no marker in a box 1 um around each of
  29 changed cells (12 of the 183 BUFx2 and up to two of every other
  master). The spacing markers therefore come from the routing of their
  pins, not from the cells.
* Pin access ran on 4,307 pins only, those that the router must reach.
  DRT-1231 stopped the third pass on two flop pins that were given no
  access point. Whether their nets were among the rerouted ones was not
  recorded. The ASAP7 notes of the sign-off tool report the same error on
  an ECO route, cured there by destroying those nets' wires and routing
  again; each try here costs over an hour and a half, so it was not made.
* Each pass covers the whole die (about 35 minutes at 13 threads), because
  the changed cells of the scan_en tree lie all over it, so the routed ECO
  costs about as much as a new detailed route (2 h 38 min in route-3).

What this leaves
----------------

No repaired routed database exists. ``make signoff`` now runs the ECO that
needs no routing, flavour swaps for setup and hold on route-3's routed
wires (runs/eco_4.rst), and the routed ECO stays as ``make eco-route``. The
scan_en tree can only be repaired with new cells, so its slew stays open
until the block is placed again with the dont-use list in the placement
hooks (the change of 80a9263, taken out again in f763779 so that the
committed flow still places route-3) or the routed ECO finishes.
