route-2: routed to GDS
======================

The cts-2 database was routed to GDS (``make finish``, variant base, 14
threads): global route with the slow clock pins buffered first
(flow/grt_pre.tcl) and M2 to M4 derated harder, repair, detailed route, fill
cells, metal fill, extraction and the GDS merge. It took 13 minutes of global
route and repair, 105 minutes of detailed route (peak 34.6 GB) and about 9
minutes for fill, the final report and the GDS.

Before global routing, nine clock pins above 62 ps at SS got 11 buffers, and
the eight SRAM clock buffers got feed buffers. Global routing had no
overflow. Repair after it found no setup violation and inserted 95 hold
buffers. ASAP7 has no antenna rules and the antenna check found nothing.

================================ =========== ===========
Figure                           route-1     route-2
================================ =========== ===========
Global route overflow            0           0
Global route demand, M2          330k        219k
Violations after iteration 0     30,662      23,552
Violations after iteration 1     n/r         2,798
Violations after iteration 2     stopped     1,818
Violations at the end            stopped     1 (M4)
Wire on M2, M3, M4               --          117k, 156k, 160k um
Wire on M5, M6, M7               --          44k, 68k, 1.3k um
Vias                             --          894,323
================================ =========== ===========

The one violation left is a metal spacing on M4 at (197.66, 120.96) um,
between the pin wire of ``u_capture.blocks[0].u_obs`` (rdata[0]) and the
obstruction of ``u_capture.blocks[1].u_obs``. The two observation SRAMs are
stacked with no gap, so the lowest pin of the upper SRAM sits on the lower
one's edge. The macro placement must leave a gap between them in the next
floorplan; it was not mended here, because that means placing and routing
again.

The flow's own static IR analysis (SS corner, no SRAM power) read 1.80% on
VDD and 1.88% on VSS. The sign-off figures are in signoff_1.rst.
