eco-6: the hold-buffer ECO route without the clock nets' non-default rule
=========================================================================

In signoff-6 to signoff-9 the hold-buffer step of ``make eco`` never routed:
it stopped with DRT-1231 in its third pass or ran into its 3,600 s limit, and
the swaps started from the flow's route (runs/release_1_4.rst). eco-6 finds
the cause on signoff-9's route and tries the cure.

Runs
----

Both runs repeat the hold-buffer step of signoff-9's ``make eco`` on a copy of
its base variant's 5_route.odb and its extraction 5_4_eco_before.spef, at
commit 67c6199, 14 threads, with the step's own settings (12 ps margin, at
most 100 buffers). The repair was the same in both: 39 endpoints under 12 ps
at FF, worst +3.6 ps; 38 hold buffers, estimated worst +12.0 ps; 429 nets
rerouted, 76 on the changed cells and 353 beside them.

#. flow/eco.tcl as committed, stopped after two passes (ECO_DRT_END_ITER = 1):
   2,502 markers after pass 0 (17 min 9 s) and 1,378 after pass 1. Of those
   1,378, 1,300 are Metal Spacing on M1 or M2 between a clock net and VDD or
   VSS (680 on M2, 470 on M1 against the rails, 155 against other shapes).
   The clock nets keep their wires in the ECO, and the 523 nets of the tree
   that carry a CTS_NDR rule (double spacing) are judged by it when the
   router reads those wires back from the database. The same markers kept
   eco-2 and eco-3 at about 524 on M1 from pass to pass (runs/eco_3.rst).
#. The same script with the rule taken off every net ahead of the detailed
   route (ECO_DRT_END_ITER = 20):

   .. code-block:: text

      ECO: 523 clock nets lose their non-default rule
      pass 0   1,262 markers   5 min 48 s
      pass 1      59 markers   6 min 4 s
      pass 2      21 markers   20 s
      pass 3       0 markers   11 s
      ECO detailed route left 0 markers

   The detailed route took 12 min 26 s (peak 33.9 GB) and the whole step
   about 16 minutes, against the hour that each of the last four runs lost.

Findings
--------

* The rule only steers new wires. No clock net is routed in the ECO, and
  sign-off judges the drawn wires by the deck's own rules, which the clock
  wires met in signoff-9. flow/eco.tcl therefore takes the rule off before
  its route.
* The extracted timing of the rerouted database, and what the swaps make of
  it, are not part of eco-6: they come from the next ``make signoff``.
