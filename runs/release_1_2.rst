Release 1.2
===========

Release 1.2 of tx_dpd is the design of commit 47af8b7, released with this
record in the commit tagged tx_dpd-1.2. Its design is the final database of
signoff-6, which one ``make signoff
SIGNOFF_ARGS=--record`` built and judged from a fresh clone with build/ linked
to an empty folder, at the pinned 14 threads, from 18:42:39 to 21:34:10
(2 h 51 min 31 s), with one detailed route. The RTL is that of f775f2b, and the
outline, the constraints and the locked limits are those of release 1.1.

The clone was made at 56fd205. During its detailed route it was brought to
47af8b7, whose commit changes only the post-route ECO (the hold swaps of
flow/eco_vt.tcl, the time-out and fallback of the hold-buffer step in the
Makefile, and an error on a route with markers in flow/eco.tcl), which had
not started. Every stage before the ECO ran from files that are the same at
both commits, and the ECO and everything after it ran at 47af8b7. The release
commit adds to 47af8b7 only run records, documents, the layout picture,
Makefile comments and the default SPEF of ``make rc-compare``, none of which
changes the design.

Verdict
-------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 203 s
   PASS  routing      6 of 6 items passed, 539 s
   PASS  drc          3 of 3 items passed, 556 s
   PASS  ir           2 of 2 items passed, 577 s
   SIGNOFF PASS tx_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv is renewed from this run. ``signoff run signoff/tx_dpd.toml
-D variant=eco --release --out build/signoff/release -j 8`` on the same
database read, beside the own checks and views, in 17 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 577 s
   PASS  drc          3 of 3 items passed, 949 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tx_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The floorplan check, the physical report (22 passed, 0 failed, with 0
instances of barred masters), the scan shift and reset simulations, each of
their fault targets, the views, the views check (24 passed, 0 failed) and the
views' fault demonstration all passed in the same ``make signoff``, which
ended with exit status 0. Its one failing step was the hold-buffer ECO
below, which the Makefile drops by design.

Hold at FF is +2.6 ps, short of the +10 ps that release 1.1 kept. Register
to register it is +10.1 ps, and the shortfall lies on the paths from the scan
input ports to the chain heads (below).

Stage times
-----------

The stages ran one after another in the one command. Placement, the clock
tree and global routing shared the machine with the end of signoff-5's own
checks and with two short trials, so they took 15 to 35% longer than in
signoff-5 (runs/signoff_5.rst). The detailed route ran alone.

================================= ============ =====================================
Stage                             Wall time    Notes
================================= ============ =====================================
Synthesis                         2 min 15 s
Floorplan                         1 min 33 s
Placement                         11 min 19 s
Clock tree                        3 min 56 s   3,944 hold buffers
Global routing and its repair     7 min 58 s   260 hold buffers, no overflow
Detailed routing                  1 h 6 min    5 passes, 0 markers, 33.1 GB
Fill                              16 s
ECO: extraction                   1 min 20 s
ECO: hold buffers                 30 min 22 s  stopped by DRT-1231, dropped
ECO: extraction and swaps         4 min 6 s    21 swaps
Final report and GDS              3 min 54 s
``signoff run``                   10 min       599 s, -j 14
Own checks, views, figures        28 min 30 s  beside ``signoff run --release``
================================= ============ =====================================

Detailed routing
----------------

======= =========== =========== =========== ===========
Pass    route-3     route-3     signoff-6   signoff-6
        markers     time        markers     time
======= =========== =========== =========== ===========
0       34,734      35 min 37 s 25,626      14 min 0 s
1       8,249       46 min 51 s 3,015       19 min 19 s
2       5,763       n/r         1,877       12 min 32 s
3       n/r         n/r         18          6 min 51 s
4       n/r         n/r         0           10 min 9 s
Total               2 h 38 min              1 h 6 min
======= =========== =========== =========== ===========

route-3 ran on a machine about half as fast at 13 threads, so its times are
not comparable one for one. The markers are: after the second pass,
signoff-6 had 3,015 against route-3's 8,249 and route-2's 23,552 after its
first. signoff-6 repeated signoff-5's route exactly (the same markers after
every pass and the same 586,721 um of wire), since both ran at 14 threads on
the same placement.

The ECO
-------

The hold-buffer step found 47 endpoints under 12 ps at FF on the extracted
wires (worst -1.9 ps, ``scan_in[6]`` to a scan flop), added 44 cells and
rerouted 510 nets, 88 on the new cells and 422 beside them. Its first pass
left 2,618 markers (12 min 19 s), its second 1,326 (12 min 54 s), and its
third stopped after two minutes:

.. code-block:: text

   [ERROR DRT-1231] Pin g_lane\[9\].u_lane.negative\[0\]$_DFF_P_/SI does not have access point
   make eco: NO HOLD BUFFERS: the hold-buffer ECO failed or did not route clean within 3600 s
   (logs/.../eco/5_4_eco.log); the swaps start from the flow's route

This is the error that stopped eco-3 on route-3 (runs/eco_3.rst), on a flop
pin whose net was not among those rerouted. As the Makefile provides, the
step was dropped and the swaps started from the flow's route. They made one
setup swap (+4.1 to +22.2 ps at SS) and 20 hold swaps: 11 scan flops and 9
buffers to a slower flavour, among them the input buffer of ``scan_in[6]``,
which took the worst hold from -1.9 to +2.1 ps in the ECO's timing (+2.6 ps
in sign-off). The next worst is ``scan_in[3]`` at +8.7 ps. The database
holds no cell that the ECO added.

Against release 1.1
-------------------

========================================= ========================== ==========================
Figure                                    Release 1.1 (signoff-4)    Release 1.2 (signoff-6)
========================================= ========================== ==========================
Threads, detailed routes                  12 to 14, two              14, one
Setup slack, func, SS / TT / FF           +10.1 / +282.2 / +354.0 ps +22.2 / +138.6 / +188.4 ps
Hold slack, func, SS / TT / FF            +26.2 / +17.6 / +10.2 ps   +23.1 / +10.1 / +2.6 ps
Slew, pins over 320 ps, worst at SS       0, 283.8 ps                0, 295.6 ps
Port registers from the mean, SS/TT/FF    27.5 / 22.7 / 20.2 ps      31.9 / 26.7 / 24.1 ps
core_clk skew, func, SS / FF              90.1 / 50.1 ps             70.2 / 46.5 ps
SRAM clock pins at SS                     358.1 to 376.2 ps          305.5 to 320.9 ps
Clock-pin slew at TT                      48.4 ps                    42.6 ps
Static IR drop, VDD / VSS (estimate)      0.69% / 0.63%              1.01% / 1.19%
                                          (4.85, 4.44 mV)            (7.05, 8.31 mV)
Power, workload, TT (estimate)            74.95 mW                   74.31 mW
Wire length, vias                         595,478 um, n/r            586,721 um, 902,657
Placed cells (logic cells)                86,810 (71,474)            84,014 (71,474)
Cell area, routed utilization             11,630 um2, 51.0%          11,403 um2, 50.3%
Barred cells in the final netlist         534 (HB1xp67, HB3xp67)     0
Hold buffers at the tree / global route   n/r / 391, and eco-5       3,944 / 260
Detailed routing                          2 h 38 min (route-3) and   1 h 6 min, 0 markers
                                          2 h 18 min (eco-5)
========================================= ========================== ==========================

Power, IR drop and every path at an SRAM pin are estimates, because the
SRAMs have typical views only. The skew figures are the physical report's;
runs/skew_2.rst reads where the new figure comes from. The rail stacks are
thinned to one in three (runs/grid_2.rst), so the drop rose from 0.69% to
1.19% on the worse rail, inside the block's 1.5% share.

Margins against release 1.1: setup at SS gained 12.1 ps and the port
registers stay 18 ps inside the 50 ps limit. Hold at FF lost 7.6 ps and is
+2.6 ps against the +10 ps asked for. The margin misses on two paths from
scan inputs to chain heads (``scan_in[6]`` +2.6 ps and ``scan_in[3]``
+8.7 ps in the ECO's timing). Their port nets are short, the estimate at
global routing gives them a via stack and a stub to the gcell centre, and
extraction read the port's driving cell and input buffer 15 ps faster than
the estimate (runs/signoff_5.rst). A hold margin of 27 ps at global routing
would have buffered 7,269 endpoints, and the hold buffers after routing did
not route. What is left is to give the paths from the scan inputs their
own hold margin at global routing, or to make the ECO route survive
DRT-1231 by destroying the wires of the nets that it names and routing
again.

Flow changes
------------

================================================ ========================================
Change                                           Record
================================================ ========================================
Dont-use list in every placement hook, so the    runs/route_4.rst
scan_en tree is built from allowed cells with
the 20% slew margin, and repaired again at
global routing with its case released
Rail stacks thinned to one in three along each   runs/grid_2.rst
M9 strap
Repair at global routing with 25 ps of setup     runs/rc_gap.rst, runs/route_4.rst
margin and 17 ps of hold uncertainty at the
SRAM clock pins, from route-3's extraction
SRAM clock feeds taken from one tree level       runs/skew_1.rst
higher, and every register of a slow leaf net
moved down a level
THREADS = 14 for every stage                     runs/route_4.rst
Hold buffers after extraction with an            runs/signoff_5.rst, this record
incremental route (dropped here), and hold
swaps on scan flops and input buffers
``make reroute`` left out of ``make signoff``    runs/route_4.rst
================================================ ========================================

The estimate against extraction
-------------------------------

``make rc-compare`` on signoff-6's global-route database and its first
extraction (before the ECO) gave the figures of signoff-5 exactly, since the
two runs share the route (runs/signoff_5.rst):

.. code-block:: text

   Summary: worst slack (ps)              setup     hold
     estimate, flow/set_rc.tcl            24.31    10.58
     extraction                            4.07    -1.87
   setup gap, estimate minus extraction over 33 endpoints: largest 34.1 ps, median -8.7 ps
   hold gap, estimate minus extraction over 37 endpoints: largest 20.7 ps, median 4.1 ps

route-3 read +0.1 ps of setup at global routing (flow estimate, before its
repair margin) and -35.8 ps extracted. With the 25 ps setup margin of the
repair at global routing, setup came out +4.1 ps extracted, and the swaps
took it to +22.2 ps. The hold margin of 15 ps at global routing left 20
endpoints under 10 ps extracted: 16 scan inputs of flops (3 of them chain
heads fed from scan input ports), 2 data inputs and 2 SRAM address pins.

Hand-off views
--------------

``make signoff`` built the views from the same final database in build/views
(none is committed; a clone rebuilds them with the same command), and the
views check passed 24 of 24 items. The integration guide's figures now come from
signoff-6.
