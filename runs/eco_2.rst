eco-2: the post-route ECO on route-3
====================================

The ECO stage was rebuilt after eco-1, whose detailed route read about
982,000 violations on a database with 19 changed cells.

Cause of eco-1's violations
---------------------------

The stage extracted the routed wires in the same session that then edited
and routed the database. write_def of route-2's routed database, before and
after extract_parasitics in one session (OpenROAD, 2 threads), gave:

=============================== ============ ==============
DEF of route-2's 5_route.odb    As routed    After extraction
=============================== ============ ==============
Lines                           2,264,043    864,464
Patch rectangles (RECT)         152,773      482
=============================== ============ ==============

Extraction rewrites each net's wire as one ordered path, and the router's
patch shapes do not survive it. The router then read every lost patch as a
violation, whatever nets it was asked to route. An untouched database, with
no extraction, read back 655 at the same point (eco-1).

The stage now extracts and times the routed wires in a session of its own
(flow/eco_extract.tcl), which never writes the database. The repair session
(flow/eco.tcl) reads that SPEF at SS and FF, repairs, legalizes the new and
resized cells around the others, destroys the wires of the nets on them,
routes those nets, fills the rows and writes the database. A second
extraction session then times the saved database. The repair session also
sets the platform's dont-use list, which a session loaded from a database
does not have.

A trial on route-2 with the new split (2 threads) found the same figures as
eco-1 (+23.0 ps, hold -3.4 ps, 44 slew pins; 3 slew and 16 hold buffers, 19
cells, 38 nets) and its detailed route read 0 violations at 10% of its first
iteration. It was then stopped, to keep memory for route-3's detailed route.

Run on route-3
--------------

``make signoff`` in the clone of route-3 ran the stage at 12 threads.
The extraction session read route-3's routed wires as:

.. code-block:: text

   ECO before repair
   worst slack max -35.8
   worst slack min -6.6
   tns max -95.5
   ECO before repair: 2028 slew and 0 capacitance violations

1,529 of the 2,028 slew pins are SE pins of scan flops, and nearly all the
rest are the inputs and outputs of the scan_en tree's buffers, with slews up
to 1,007 ps at SS. That tree is built of HB3xp67 cells, which the platform
bars. It was buffered in a hook that runs in the resize step before the step
sets the dont-use list, and the fanout limit of 24 made its repair insert
many buffers of the smallest kind. Every later repair leaves scan_en alone,
because it is under case analysis. The worst setup path runs from
u_input.g_group[1].previous_part[5] to g_lane[9].u_lane.entry[3] through
a chain of eight broadcast buffers, with 59 ps of clock skew against it
(339.8 ps launch, 280.4 ps capture latency). The estimate at global routing
had read +0.1 ps for route-3.

The repair session then reported:

.. code-block:: text

   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   (scan_en released)
   [INFO RSZ-0034] Found 148 slew violations.
   [INFO RSZ-0039] Resized 148 instances.
   [INFO RSZ-0038] Inserted 130 buffers in 118 nets.
   ECO after the scan_en repair: 0 slew and 0 capacitance violations
   [INFO RSZ-0046] Found 36 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 38 hold buffers.
   setup repair: -35.811 ps to +2.540 ps with 7 Vt swaps (new nets estimated)
   ECO changed 326 cells
   ECO rerouting 386 nets

Legalization moved the 326 cells by 1.1 um at most. The router's pin access
took 5 min 54 s. Its first iteration went over the whole die in 37 minutes
(peak 34.6 GB) and ended with 3,334 violations, most of them on M1 and M2
(524 and 777 spacing, 298 M2 and 335 M3 shorts) where the new and resized
cells sit. The nets around them keep their wires and have no guides, so the
router cannot move them, and the second iteration again went over the whole
die at the same pace (10% in 5 minutes). The run was stopped at that point,
because the route would not have ended in time for a sign-off run in the
same working session. No repaired database of route-3 exists.

What this shows and what is next
--------------------------------

* The extraction fault of eco-1 is found and fixed.
* Repair with extracted wires works and is fast (about 5 minutes), and its
  fix of the scan_en tree shows that the tree, not the routing, caused the
  slew misses. The placement hooks now set the dont-use list (flow change
  after route-3), so the next placement builds the tree from allowed cells.
* The incremental route is the open part. 326 changed cells need their
  neighbours' wires to move too. The next try keeps the guides of every net
  whose guides cross a changed cell and destroys those nets' wires, so that
  the router can reroute them, and caps the router's iterations.
