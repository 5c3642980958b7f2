eco-5: the routed ECO with a full detailed route
================================================

eco-2 and eco-3 put the repair cells into route-3's routed database and routed
only the touched nets and their neighbours; the router's incremental passes
never converged around the new cells (runs/eco_2.rst, runs/eco_3.rst). eco-5
makes the same kind of repair and then routes the whole block again from the
global-route guides, as the flow's own detailed route does after global
routing.

Stage
-----

``make reroute`` (THREADS=14), in the clone that built route-3, at commit
91831fa:

#. flow/eco_extract.tcl extracts route-3's routed wires (5_4_reroute_before):
   setup -35.8 ps, hold -6.6 ps, 2,028 slew violations.
#. flow/eco.tcl with ECO_WIRES = all reads that SPEF at SS and FF, removes the
   fillers, starts an incremental global route and repairs: slew and load
   (3 buffers), the scan_en tree with its case analysis released (148 cells
   resized and 130 buffers in 118 nets, then 0 slew and 0 capacitance
   violations in the estimate), hold with a 12 ps margin at both corners
   (REROUTE_HOLD_MARGIN; 94 endpoints, 90 buffers, estimated worst +12.0 ps)
   and setup (7 flavour swaps, estimated worst +2.5 ps). Legalization around
   the held other cells placed all 378 changed cells, the farthest 1.1 um
   from where the repair put it.
   The session then connects the supplies, destroys the wires of all 86,784
   signal nets, ends the incremental global route (which routes the new and
   changed nets' guides and keeps every other guide) and writes the
   database as the variant reroute's 5_1_grt.odb. No signal net of two or
   more pins was left without a guide. 4 minutes.
#. The flow's own steps 5_2_route, 5_3_fillcell and the copies to 5_route
   run in the variant reroute.

Detailed route
--------------

========= ================= ================
Pass      Markers, eco-5    Markers, route-3
========= ================= ================
0         34,448            34,734
1         8,249             8,249
2         5,739             5,763
3         287               284
4         1                 0
5         1                 --
6         0                 --
========= ================= ================

The route took 2 h 18 min (8,313 s, 1,211% CPU at 14 threads, peak 35.3 GB)
against route-3's 2 h 45 min at 12, with 595,478 um of wire (route-3
595,230 um) and no antenna violation. Fill took 42 s.

Flavour swaps
-------------

``make eco`` (part of ``make signoff``, THREADS=13) then ran the flavour-swap
stage of eco-4 on the rerouted database (runs/eco_4.rst):

.. code-block:: text

   ECO before the swaps
   worst slack max -3.9
   worst slack min 10.2
   ECO before the swaps: 0 slew and 0 capacitance violations
   ECO hold: 0 endpoints under 8 ps at FF, setup floor 10 ps
   ECO chose threshold-voltage swaps of 28 cells
   ECO swapped the threshold voltage of 28 cells; all 87007 routed nets keep their wires
   ECO after the swaps
   worst slack max 10.1
   worst slack min 10.2
   ECO after the swaps: 0 slew and 0 capacitance violations

These are the flow's own figures from extraction at both corners; the
sign-off figures are in runs/signoff_4.rst.
