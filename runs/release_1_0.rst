Release 1.0
===========

Release 1.0 of tx_dpd is commit 924ba9b, tagged tx_dpd-1.0. Its design is the final
database of signoff-3: route-3's routed database with the flavour-swap ECO
eco-4, built by ``make signoff`` at commit 47c5b51 in a clone with an empty
build folder (runs/signoff_3.rst). Commit 924ba9b adds to 47c5b51 only run
records, documents and the renewed pending list, none of which changes the
flow or the design.

The block is not signed off. signoff-3 read SIGNOFF OPEN with two checks
open, and both stand in signoff/pending:

* slack: hold at FF misses by 6.6 ps on 5 transmit SRAM pins (an estimate,
  because the SRAMs have a typical view only). Setup is met (+10.2 ps at SS).
* electrical: 2,028 pins over the 320 ps slew limit at SS on the scan_en
  tree. scan_en changes only when a test enters or leaves shift, so the
  slow edges do not touch functional timing, but the tree's own delays (the
  scan_en figures of the integration guide) rest on delay tables used
  beyond their range.

``signoff run signoff/tx_dpd.toml --release`` was not run, because the
release bars admit no open item and two are open.

Hand-off views
--------------

``make signoff`` built the views with ``make views FLOW_VARIANT=eco`` from the
same database. None of them is committed; a clone rebuilds them with the
same command.

============================ ==================================================
File (build/views)           Content
============================ ==================================================
tx_dpd.gds                   GDS of the block, the SRAMs as the kit's abstracts
tx_dpd.lef                   abstract: pins by edge and layer, M9 supply pins,
                             M1 to M8 obstructed
tx_dpd_SS.lib, tx_dpd_FF.lib timing models, each written in a session with one
                             corner loaded, from the extracted parasitics
tx_dpd.v, tx_dpd_pg.v        final netlist without and with supply pins
tx_dpd.spef                  extracted parasitics (one set of rules serves SS
                             and FF)
tx_dpd_func_SS.sdc and the   the module's constraints for func and shift at SS
other three                  and FF
============================ ==================================================

The views check on this database is in runs/signoff_3.rst. It fails the two
items listed under views in signoff/pending: the clock-to-output arcs at the
constraints' load and the early clock-to-output, which the models do not
carry. The integration guide gives the module's owner what these miss.
