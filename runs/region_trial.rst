region-1 and region-2: broadcast copies in placement regions
=============================================================

In route-2 the broadcast copies sat in the west half of the core and their
lane groups' registers in the east half, while the plan puts each copy at the
middle of its group. Two trials held each group's copy in a placement region
at the west end of its lane rows and were judged at global placement by the
length of the copies' output nets. Both used the route-3 floorplan and
settings, with flow/place_regions.tcl as PRE_GLOBAL_PLACE_TCL (variant region,
``TX_DPD_COPY_COLUMN`` giving the region's x range). Each region is an
INCLUSIVE region 18.75 um tall, one quarter of the lane span, holding the
group's 486 cells of u_broadcast.

======== =========== ===================================== =======================
Trial    Region x    Result                                Copy output nets (HPWL)
======== =========== ===================================== =======================
region-1 118 to 143  GPL-0305, the placer diverged          --
region-2 110 to 160  placed                                mean 29.9 um, longest 178.3 um
route-3  none        placed                                mean 12.6 um, longest 69.7 um
======== =========== ===================================== =======================

The 1,536 output nets of the copies are short without a region: the placer
already puts each copy bit next to the table selects that read it, and the
long wires run from those selects to the lane registers. A region that pulls
the copies east pulls them away from their selects, so region-2 made the copy
nets 2.4 times as long. No region is used. The trials were not carried past
global placement, so their timing was not measured.

The tool's own line for region-1:

.. code-block:: text

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
   resulting in an invalid step length (Inf or NaN).
