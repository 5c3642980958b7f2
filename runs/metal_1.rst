M8 strap ends and the gaps at short edges
==========================================

Release 1.5's final GDS broke M8.L.1, the least edge length of M8 (40 nm),
in three places that ``signoff run`` did not show: its drc check runs the
flow's KLayout deck on a drawn sample of 10 um windows (66 of the die's 330).
On signoff-12's layout the default draw holds none of the three places, and
``--seed 4`` draws one window that holds the first (x 185.5 to 196.5 um,
y 104.7 to 115.5 um).

Cause
-----

flow/pdn_post.tcl lays the 0.32 um M8 straps over the rails of their own net
and stops each strap 1 um short of every macro. East of the register file
``u_capture.u_error_sums.u_rf`` (x 179.300 to 187.660 um) that put three VSS
strap ends at x = 188.660 um. A VSS via stack stands there on each strap's
rail, under the M9 strap at x 188.728 um, and pdngen draws its M8 pad with
area fill 188 by 40 nm, from x 188.634 to 188.822 um. The pad stood 26 nm
out of each strap's end, and its two 26 nm edges broke M8.L.1:

.. code-block:: text

   M8.L.1: 6 markers
     edge of 26.0 nm at (188.647, 141.460)
     edge of 26.0 nm at (188.647, 141.500)
     edge of 26.0 nm at (188.647, 130.660)
     edge of 26.0 nm at (188.647, 130.700)
     edge of 26.0 nm at (188.647, 114.500)
     edge of 26.0 nm at (188.647, 114.460)

This was measured with scripts/upper_metal_gaps.py on the power grid alone:
the database after the grid step (2_4_floorplan_pdn.odb) of the previous
commit, written as DEF and read into KLayout with the technology and macro
LEFs. The same measurement on the grid of the mended script reads 0 markers.
The markers are exactly the places the deck found in the GDS.

Mend
----

flow/pdn_post.tcl now collects each net's M8 pads (the stacks' M8
enclosures and pdngen's fill around them) before it lays the straps, and
carries a strap's end over every pad of its own net that the end cuts or
stops within 60 nm of, to the pad's far edge. 60 nm is the widest short-edge
spacing of M8 (M8.S.4). A pad of the strap's net that overlaps the strap but
stands out of its width stops the step with an error, since carrying the end
over it would not mend it. On this floorplan 3 of the 95 strap segments are
carried over a pad, by 26 nm each; the flow's log reads
``Laid 52 M8 straps in 95 segments, 3 of them carried over a pad at an end``.
No signal routes on M8, so placement and routing are unchanged.

Gaps at short edges
-------------------

The flow's deck also misses gaps at short edges. It codes the tip-to-side
rules (M2.S.2, M3.S.2: 25 nm from an edge of 36 nm or less to a longer edge;
M8.S.2, M9.S.2: 43 nm from an edge under 80 nm to one of 80 nm or more) on
the gap's marker, and flags a gap only where neither of its edges is long, so
a pad or a line end facing a strap or a wire is never flagged. ``signoff run``
judges the S.2 rules as the deck codes them, and counts the tip-to-tip rules
of M8 and M9 (S.3) among the rules that stock blocks break, which it does not
judge.

scripts/upper_metal_gaps.py (``make metal-gaps``) measures, over the whole
die and on the merged metal of each layer, M2 and M3 S.2 to S.5 and M8 and
M9 L.1 and S.2 to S.4, as the design rule manual states them, between facing
edges with the projection metric. It leaves out M1, whose tip rules the
kit's cells break where they abut, the corner rule of M2 and M3 (S.6) and the
wide-metal spacings of M8 and M9 (S.5 to S.8). It takes 25 s. ``make
metal-gaps-fault`` shows it failing on a copy of the final GDS with an M8 pad
standing 26 nm out of one strap's end, another 20 nm beyond the next strap's
end and M2 and M3 line ends 20 nm from wide wires; ``make
metal-gaps-selftest``, which CI runs, shows it on drawn shapes alone. Each
rule that the deck misses this way is a row in signoff/pending whose reason
starts with 'tool:'.

metal-1
~~~~~~~

``make eco`` at the M8 mend (commit 140aa49), at 14 threads, from an empty
build folder; the flow restarted at the grid step once the mend was in.
Placement, clock tree and detailed route repeated signoff-11's (17,278,
2,614, 1,403, 31, 1, 1 and 0 markers after the seven passes), and the ECO made
the same 38 hold buffers and one swap. The measurement of its final GDS:

.. code-block:: text

   M2: 403259 merged shapes, 1613036 edges         0 markers
   M3: 271512 merged shapes, 1086048 edges
     M3.S.2: 2519 markers
       gap of 19.0 nm at (108.712, 4.590)
       ...
   M8: 14285 merged shapes, 57140 edges            0 markers
   M9: 158 merged shapes, 632 edges                0 markers

Every M3 marker lies at a rail stack of the grid. The stack's VIA34 leaves an
18 by 34 nm M3 pad, and the router runs signals on the next M3 track 19 nm
away (2,503 markers) or 24 nm away (16). A 34 nm edge counts as a tip, which
must stay 25 nm from a longer edge; the technology LEF's MINSIZE of 37 nm on
M3 says the same, and the router keeps it on its own wires, but not on the
grid's fixed vias. An edge-to-edge Euclidean measure also flagged 625 corner
pairs on adjacent tracks as tip to tip; those are corner relations, for which
the manual has its own 20 nm rule, and the script measures only facing edges.

Mend
~~~~

flow/pdn_post.tcl now lays an 18 by 38 nm M3 pad, centred on the via, over
each of the 14,230 rail stacks that thinning keeps (commit 6daabce), before
placement, so that the router sees it. A 38 nm edge is a side, and 18 nm
from a neighbour is enough for a side. On the grid alone the measurement
reads 0 markers.
