eco-4: flavour swaps on route-3's routed wires
==============================================

The kit's LVT, RVT and SLVT flavours of a cell share one footprint and one
pin layout, so a swap between them leaves every routed wire legal and needs
no routing. eco-4 is the post-route ECO that ``make signoff`` runs since
the routed ECO (eco-2, eco-3) did not finish its incremental route.

Stage
-----

``make eco`` copies route-3's routed database into the variant eco and runs
four sessions on it:

#. flow/eco_extract.tcl extracts the routed wires and times them at SS and
   FF (5_5_eco_after).
#. flow/eco_vt.tcl reads that SPEF at both corners and chooses the swaps. Setup
   gets ``repair_timing -setup -sequence vt_swap`` with a 10 ps margin
   (ECO_SETUP_MARGIN). Hold then tries slower flavours on the data cells of
   each path under 8 ps at FF (ECO_HOLD_MARGIN), nearest the endpoint first,
   and then on the two clock buffers nearest the launching flop. A swap
   stands only if setup stays above the margin, the endpoint gains and no
   hold slack on the die falls below the worst one before it. Cells of
   barred masters are held, because the resizer put a BUFx3 in place of an
   HB3xp67 in a trial, whose pins lie elsewhere. The session writes the list
   of swaps, never the database, because the resizer dropped the routed
   wires of 44 nets of 15 swapped cells when it wrote them itself.
#. flow/eco_vt_apply.tcl reads the database alone, with no timing and no
   router, makes the swaps with dbInst swapMaster, checks that each pair has
   the same size and that all 86,784 routed nets keep their wires, and
   writes the database.
#. flow/eco_extract.tcl extracts and times the swapped database again
   (5_7_eco_check). The stage then fills, reports and streams the GDS.

Trial on route-3
----------------

Before the stage went into ``make signoff`` it ran on a copy of route-3's
routed database (4 to 6 threads):

.. code-block:: text

   ECO before the swaps
   worst slack max -35.8
   worst slack min -6.6
   tns max -95.5
   [INFO RSZ-0051] Resized 15 instances: 0 up, 0 up match, 0 down, 15 VT
   ECO hold: 35 endpoints under 8 ps at FF, setup floor 10 ps
   ECO hold: u_capture.blocks[1].u_tx_odd.u_ram/addr_in[0] at -6.6 ps
   ECO hold: 0 swaps to slower flavours
   ECO swapped the threshold voltage of 15 cells; all 86784 routed nets keep their wires
   ECO check
   worst slack max 10.2
   worst slack min -6.6
   tns max 0.0
   ECO check: 2028 slew and 0 capacitance violations

The 15 setup swaps (RVT to SLVT, and one LVT to SLVT) are on the lane entry
paths: 5 AO21x1, 2 OR3x1, 1 INVx4 and 7 buffers. The timing after
extraction equals the choosing session's to 0.1 ps, so the SPEF of the
unswapped database serves the choice.

An earlier form of the hold step took every cell on the reported hold path,
the launching clock's tree included, and slowed 16 clock buffers from the
root down; extraction then read hold -58.6 ps elsewhere. The step now slows
only data cells and the two clock buffers nearest the launching flop, under
the guard above, and found no swap that passed it. It does not log why each
candidate failed (no slower flavour, setup or another hold slack), so that
was not examined. The five hold misses end at the transmit SRAMs' address,
write-enable and data pins.

What is left
------------

* Hold at FF, -6.6 ps on 5 SRAM pins (an estimate, since the SRAMs have a
  typical view only), needs delay cells and so a routed ECO.
* The 2,028 slew pins of the scan_en tree need new and larger buffers, and
  so a routed ECO or a new placement with the dont-use list in the
  placement hooks.
