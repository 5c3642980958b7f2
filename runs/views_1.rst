views-1: hand-off views of route-2
==================================

``make views`` and ``make views-check`` were run on the final database of
route-2 (two sessions side by side, one thread each). The views took 321 s and
the check 393 s, each session under 1.5 GB. The SPEF is one file for both
corners, because the kit's extraction rules have a single model.

================================== ============================ ============================
Item                               SS                           FF
================================== ============================ ============================
Liberty cell, pins, supplies, area PASS                         PASS
Input setup, 298 values            PASS, 0.000 ps off           PASS, 0.000 ps off
Input hold, 294 values             PASS, 0.000 ps off           PASS, 0.000 ps off
Clock to output, no external load  PASS, 0.000 ps off           PASS, 0.000 ps off
Clock to output at the SDC load    FAIL, 2 of 624               FAIL, 23 of 624
Clock to output, early arrival     FAIL, 624 of 624, median     FAIL, 624 of 624, median
                                   16.3 ps, worst 35.6 ps       8.1 ps, worst 19.0 ps
LEF size, pins, sides, layers      PASS, 215.46 by 143.64 um,
                                   474 pins
================================== ============================ ============================

Two items fail, both from how write_timing_model builds the model.

- It puts the external load on the output's driver and leaves out the wire
  between the driver and the pin. Outputs with long pin wires come out
  optimistic at the load, the worst scan_out[14] with 20.9 fF of wire
  (527.9 ps in the model against 535.9 ps in the block at SS).
- It writes one clock-to-output, the late one, which the module's hold checks
  then use too. Hold at the module is optimistic by 4 to 36 ps on paths from
  the block's outputs.

Three workarounds are in the model script: the SDC loads are taken off before
the SPEF is read (the tool had kept about 23 ps of load delay in every
dac_code arc), the cell area is written as the block's footprint, and VDD and
VSS are written as supply pins. Fixing the two failures needs output tables
measured on the block, or buffers at those pins in the layout, and neither
was done. The models cover func only, so scan_en has no arc. ``make
views-fault`` showed the check failing on a 3 ps shift of one setup value, on
the SS model given as FF, and on a LEF pin moved 10 um inside.

On route-3
----------

``make views views-check views-fault FLOW_VARIANT=base`` ran again on route-3's
final database, the one that signoff-2 judged. Input setup and hold at SS and
FF, the unloaded clock-to-output and the LEF (size, 474 pins with 630 shapes,
sides, layers M4, M5 and M9 with obstructions on M1 to M8) matched exactly.
The same two items failed: clock-to-output at the constraints' load (1 of 624
arcs at SS, worst scan_out[8] fall 449.85 ps in the model against 454.59 ps
in the block; 19 at FF, worst 261.61 against 267.61 ps) and the early
clock-to-output (all 624 arcs, worst scan_out[11] rise 417.77 against
393.02 ps at SS). views-fault failed the check on the broken views as it
should. The supply strap table of the integration guide is read from this
LEF.
