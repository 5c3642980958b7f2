Release 1.1
===========

Release 1.1 of tx_dpd is commit 4b1d026, tagged tx_dpd-1.1. Its design is the final
database of signoff-4: route-3's placement and clock tree with the routed ECO
eco-5 (378 cells added or resized, the whole block routed again from its
guides, ``make reroute``) and 28 flavour swaps (``make eco``), built and
judged by ``make signoff`` at commit 9800c1a (runs/eco_5.rst,
runs/signoff_4.rst). Commit 4b1d026 adds to 9800c1a only run records,
documents and the layout picture, and the Makefile fix of 4d8e80f, which
changes only which database ``make reroute`` starts from when a later target
names another FLOW_VARIANT; none of them changes the design.

The block is signed off: signoff-4 read SIGNOFF PASS, 28 checks passed,
none open, and signoff/pending is empty.

``signoff run signoff/tx_dpd.toml -D variant=eco --release --out
build/signoff/release -j 8`` ran on the same final database from 10:56 to
11:59, beside the own checks:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tx_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal signoff-4's (setup +10.094 ps at SS, hold +10.228 ps at FF,
power 74.946 mW, wire 595,478 um), and its record check passed its 19 items
against runs/signoff.csv.

Hand-off views
--------------

``make views FLOW_VARIANT=eco`` built the views from the same database, at
4d8e80f. None of them is committed; a clone rebuilds them with the
same command.

============================== ================================================
File (build/views)             Content
============================== ================================================
tx_dpd.gds                     GDS of the block, the SRAMs as the kit's
                               abstracts
tx_dpd.lef                     abstract: pins by edge and layer, M9 supply
                               pins, M1 to M8 obstructed
tx_dpd_SS.lib, tx_dpd_FF.lib   late timing models (read_liberty -max), each
                               written in a session with one corner loaded,
                               from the extracted parasitics
tx_dpd_SS_early.lib,           early timing models (read_liberty -min): the
tx_dpd_FF_early.lib            same input arcs, early clock-to-output
tx_dpd.v, tx_dpd_pg.v          final netlist without and with supply pins
tx_dpd.spef                    extracted parasitics (one set of rules serves
                               SS and FF)
tx_dpd_func_SS.sdc and the     the module's constraints for func and shift at
other three                    SS and FF
============================== ================================================

The views check on this database passed 24 of 24 items (runs/signoff_4.rst):
both libraries of each corner match the block's own timing of the routed
database within 0.272 ps, and the abstract matches its size, pins, sides and
layers. The views were built at 4d8e80f, after the views step of the
``make signoff`` at 9800c1a had been stopped for the Makefile fault that
runs/signoff_4.rst describes; they come from the same final database.
