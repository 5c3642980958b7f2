signoff-5: the first one-command make signoff, one detailed route, hold missed by 1.4 ps
========================================================================================

``make signoff SIGNOFF_ARGS=--record`` ran at commit 9295526 (RTL of
f775f2b) in a fresh clone whose build/ was a link to an empty folder, at the
pinned 14 threads, as one command from 16:45:59 to 19:07:33 (2 h 21 min 34 s).
It built the block with one detailed route and the flavour-swap ECO, then
ran ``signoff run``, the floorplan check, the own checks, the views, their
check and the integration figures. It reads SIGNOFF FAIL on one item: hold
at FF misses by 1.382 ps on one of 20,774 endpoints. Every other check
passed (27 of 28), and every own check and the views check passed.

The flow up to global routing is the flow of route-4 (runs/route_4.rst), and
it repeated route-4's figures exactly: 2,469 fanout buffers in the resize
step, +1.53 ps of setup and 3,944 hold buffers after the tree, +26.5 ps of
setup, +15.0 ps of hold and 260 hold buffers at global routing, and no
overflow.

Stage times
-----------

================================= ============ ===================================
Stage                             Wall time    Notes
================================= ============ ===================================
Synthesis                         2 min 10 s
Floorplan                         1 min 29 s   the stack thinning takes 8 s
Placement                         8 min 22 s
Clock tree                        3 min 7 s
Global routing and its repair     6 min 36 s
Detailed routing                  1 h 10 min   5 passes, 0 markers
Fill                              14 s
ECO: extraction and swaps         4 min
Final report and GDS              3 min 30 s
``signoff run``                   10 min 23 s  623 s, -j 14
Own checks, views, figures        31 min       beside the trials below
================================= ============ ===================================

This machine is about twice as fast as the one that ran route-4 (synthesis
1 min 52 s against 4 min 33 s, the first routing pass 13 min 13 s against
26 min 30 s).

Detailed routing
----------------

============ ========= ==============
Pass         Markers   Time
============ ========= ==============
0            25,626    13 min 13 s
1            3,015     20 min 23 s
2            1,877     15 min 5 s
3            18        8 min 36 s
4            0         10 min 28 s
============ ========= ==============

Peak memory 33.7 GB, 586,721 um of wire. route-4 read 25,613, 3,014, 1,886
and 17 markers after its first four passes on the same placement: the
router does not repeat its markers exactly from run to run, while the
stages before it did.

Sign-off
--------

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 154 s
   PASS  drc          3 of 3 items passed, 529 s
   PASS  routing      6 of 6 items passed, 623 s
   SIGNOFF FAIL tx_dpd (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

   hold/func/FF   -0.001382 ns (at least 0), scan_in[6] to
                  u_coef_bank.g_entry[15].active_value[5]$_DFF_P_/SI; 1 of 20774 endpoints miss
   hold/shift/FF  the same path and figure

The ECO's own timing on the same extraction read the same path at -1.9 ps.
Setup was +4.1 ps at SS before the swaps and +22.2 ps after one swap
(signoff: +22.249 ps). The hold swaps found no cell to slow on the 11
endpoints under their 8 ps margin: the scan flops that launch most of them
were excluded as barred masters, and the one data cell of the failing path,
the input buffer of ``scan_in[6]``, was never tried, because the script took
the pins of a path from an input port in the wrong order.

Figures of the run (sign-off's, unless named): 71,474 logic cells and 84,014
placed cells, cell area 11,402.7 um2, 50.6% utilization, wire 586,721 um,
0 router and 0 deck markers, slew worst 295.6 ps at SS, power 74.31 mW
(estimate), IR drop 1.01% on VDD and 1.19% on VSS (8.31 mV, estimate),
port registers at most 31.9 ps from the mean at SS, clock-pin slew 42.6 ps.
The physical report read core_clk skew 70.2 ps at SS and 46.5 ps at FF in
func, and 0 instances of barred masters.

The estimate against extraction
-------------------------------

``make rc-compare`` on this run's global-route database and the ECO's
extraction:

.. code-block:: text

   Summary: worst slack (ps)              setup     hold
     estimate, flow/set_rc.tcl            24.31    10.58
     extraction                            4.07    -1.87
   setup gap, estimate minus extraction over 33 endpoints: largest 34.1 ps, median -8.7 ps
   hold gap, estimate minus extraction over 37 endpoints: largest 20.7 ps, median 4.1 ps

The setup repair margin of 25 ps held: setup came out +4.1 ps before the
swaps (route-3: -35.8 ps), and the swaps gave the 10 ps margin with room. The
worst setup paths now end in the adaptation scale register, whose launch
clock is 31 ps faster extracted than estimated, against 34 ps faster data
wires and cells. The hold gap is largest on the paths from the scan inputs:
on the failing path the port's driving cell and the input buffer are 15.1 ps
faster extracted (the estimate gives the port's short net a via stack and a
stub to its gcell centre, as runs/rc_gap.rst found for short nets), against
a capture clock 9.8 ps earlier. 20 endpoints read under 10 ps extracted, all
scan inputs of flops or SRAM address pins, after 15 ps of margin estimated.

What followed
-------------

* A hold margin of 27 ps at global routing was tried on a copy of this
  run's clock-tree database: the repair found 7,269 endpoints to buffer, so
  the margin was not raised.
* The post-route ECO now adds hold buffers where extraction leaves less
  than 12 ps (``make eco`` with ECO_REPAIR=hold in flow/eco.tcl), at most
  100 of them, and routes them incrementally. On a copy of this run's
  database it added 44 cells for 47 endpoints under 12 ps and rerouted 510
  nets. Its first routing pass covered the whole die at 30 GB; it was
  stopped after 10 minutes at 30% so as not to run beside signoff-6's
  detailed route on a 47 GB machine, so this change was not seen to finish
  before signoff-6 ran it. A route that fails, leaves markers or takes over
  an hour is dropped, and the swaps then start from the flow's route.
* The hold swaps now take another flavour of a scan flop (the dont-use list
  bars SDF* so that repair never uses a scan flop as logic; a flavour swap
  keeps the cell), and read the pins of a path from an input port in the
  right order. On this run's final database they made 20 swaps and took the
  worst hold from -1.9 to +2.1 ps (``scan_in[6]``, its input buffer from
  LVT to RVT), with 8.7 ps left on ``scan_in[3]``.
