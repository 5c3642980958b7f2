gridcheck: sign-off's grid and drc checks on route-3's grid
===========================================================

route-3 could not be routed in the working session, so its grid was judged
on its database after global routing. The database was copied as the
variant gridcheck, written as DEF and streamed to GDS with the flow's own
KLayout merge (``do-gds``), and then judged with ``signoff run
signoff/tx_dpd.toml --only drc,grid,ir -D variant=gridcheck``. The GDS holds
the cells, the grid and the pins but no signal wires.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2271 s
         fail pending/*: nothing fails under the pending row tx_dpd:drc: remove the row
         note: the deck ran on 66 of the die's 330 windows; --seed draws others
         note: 61412 markers lie in 14 rules that stock blocks break too, and are not judged
   FAIL  grid         5 of 7 items passed, 169 s
         fail pins: 830 supply pins are on no net of their kind ...
         fail connected/VDD: 110 pins and shapes are cut off: M6 (27.890um, 100.965um) ...
   ERROR ir           0 of 1 items passed, 991 s
         error run: extraction found no routed net

The drc check found no marker of a rule that it judges: the M5.W.3 and
M7.W.2 markers of signoff-1 are gone from the 66 windows it drew. The only
failure is the pending row that has nothing left under it. The remaining
markers are all in rules that stock blocks break too (V4.M5.AUX.2,
V5.M6.AUX.2 and V7.M8.AUX.2 at 10,453 each, M8.W.2 at 12,425, and others).

The grid check found the 110 M6 pads that the partial SRAM stacks left when
their vias were taken out, and 830 cells added by repair after global
routing whose supply pins are not yet connected, which the final report's
global_connect connects. flow/grid_cleanup.tcl now takes out those pads too.
On the same database with the pads taken out and global_connect run
(variant gridcheck2), the grid check passed 7 of 7 items.

Static IR drop needs extracted wires, so it could not run on this database,
and the new grid's drop rests on OpenROAD's analysis in grid-1. No signal
wire was present, so the check says nothing of the router's spacing to the
stacks, and only 66 of 330 windows were drawn.
