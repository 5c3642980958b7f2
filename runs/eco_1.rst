eco-1: the post-route ECO stage on route-2
==========================================

flow/eco.tcl was first run on the routed database of route-2 (``make eco``'s
script, variant base, 10 and then 8 threads). It extracts the routed wires
with the kit's extraction rules, reads them at both corners, repairs slew and
load, hold with an 8 ps margin and setup, legalizes only the new and resized
cells, routes again only the nets on them, fills the rows and extracts again.

.. code-block:: text

   ECO before repair
   worst slack max 23.0
   worst slack min -3.4
   ECO before repair: 44 slew and 0 capacitance violations
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   [INFO RSZ-0046] Found 19 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 16 hold buffers.
   [INFO RSZ-0098] No setup violations found
   ECO changed 19 cells
   ECO rerouting 38 nets

The figures before repair match signoff-1 (setup +23.0 ps, hold -3.7 ps at FF,
40 to 44 slew pins), so the stage times the routed wires as sign-off does.
The 44 slew pins sit on three nets, and the 19 hold endpoints include the
scan input that failed in signoff-1.

The first try routed the whole block again: after the incremental global
route every net had guides, and the detailed router read 820,191 of them,
reached 982,139 violations at 30% of its first iteration and 34 GB, and was
stopped. The stage now keeps the guides of the rerouted nets only, and the
second try read 610 guides. It was stopped in the first iteration of
detailed routing, after 10 minutes of pin access at 20 GB, to free memory
for the detailed routing of route-3, so the repaired database was not
completed or judged. ``make eco-finish`` (final report and GDS of the eco
variant) was run once on a copy of route-2's routed database and wrote
6_final.odb and 6_final.gds.
