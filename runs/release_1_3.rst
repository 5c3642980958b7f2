Release 1.3
===========

Release 1.3 of tx_dpd is the design of commit 1c75b52. Its design is the
final database of signoff-7, which one ``make signoff SIGNOFF_ARGS=--record``
built and judged at that commit, in a fresh clone with build/ linked to an
empty folder, at the pinned 14 threads, from 22:16:24 to 01:36:09 the next
day (3 h 19 min 45 s), with one detailed route. No commit or pull reached
the clone during the run. The RTL is that of f775f2b, and the outline, the
constraints and the locked limits are those of releases 1.1 and 1.2. The release commit adds to 1c75b52
only run records, documents, the layout picture and runs/signoff.csv, none of
which changes the design.

Release 1.3 keeps every margin of release 1.1, which release 1.2 did not:
hold at FF is +10.1 ps (+2.6 ps in release 1.2).

Verdict
-------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 184 s
   PASS  drc          3 of 3 items passed, 509 s
   PASS  ir           2 of 2 items passed, 531 s
   PASS  routing      6 of 6 items passed, 608 s
   SIGNOFF PASS tx_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv is renewed from this run. ``signoff run signoff/tx_dpd.toml
-D variant=eco --release --out build/signoff/release -j 8`` on the same
database, run beside the own checks and views, read:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 320 s
   PASS  drc          3 of 3 items passed, 856 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tx_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 15 min 18 s.

The floorplan check, the physical report (22 passed, 0 failed, with 0
instances of barred masters), the scan shift and reset simulations, each of
their fault targets, the views, the views check (24 passed, 0 failed) and the
views' fault demonstration all passed in the same ``make signoff``, which
ended with exit status 0. Its one failing step was the hold-buffer ECO
below, which the Makefile drops by design.

Stage times
-----------

The stages ran one after another in the one command. The detailed route
ran alone. Beside the ECO's hold-buffer step, a one-thread timing session
listed the endpoints under 12 ps for 5 minutes, and beside the own checks
two more such sessions timed the scan heads and ``signoff run --release``
ran at 8 threads.

================================= ============ =====================================
Stage                             Wall time    Notes
================================= ============ =====================================
Synthesis                         2 min 4 s
Floorplan                         1 min 25 s
Placement                         6 min 58 s
Clock tree                        2 min 54 s   3,944 hold buffers
Global routing and its repair     5 min 46 s   280 hold buffers, no overflow
Detailed routing                  1 h 13 min   5 passes, 0 markers, 35.8 GB
Fill                              16 s
ECO: extraction                   1 min 16 s
ECO: hold buffers                 59 min 41 s  timed out at 3,600 s, dropped
ECO: extraction and swaps         4 min 7 s    16 swaps
Final report and GDS              3 min 37 s
``signoff run``                   10 min 36 s  608 s, -j 14
Own checks, views, figures        27 min 10 s  beside ``signoff run --release``
================================= ============ =====================================

Detailed routing
----------------

======= =========== =========== =========== ===========
Pass    signoff-6   signoff-6   signoff-7   signoff-7
        markers     time        markers     time
======= =========== =========== =========== ===========
0       25,626      14 min 0 s  25,659      11 min 51 s
1       3,015       19 min 19 s 3,052       17 min 28 s
2       1,877       12 min 32 s 1,896       11 min 35 s
3       18          6 min 51 s  28          6 min 24 s
4       0           10 min 9 s  0           24 min 10 s
Total               1 h 6 min               1 h 13 min
======= =========== =========== =========== ===========

The route differs from signoff-6's only by the 20 more hold buffers of the
repair at global routing (runs/heads_1.rst). Its last pass took 24 minutes
for 28 markers, on 33 minutes of processor time: few markers keep few
threads busy. Against route-3 (34,734 markers after the first pass, 8,249
after the second, 2 h 38 min) and route-2 (23,552, 1 h 45 min), the thinned
rail stacks keep the route at 3,052 markers after its second pass.

The ECO
-------

Extraction left 39 hold endpoints under 12 ps at FF, the worst at +4.7 ps
(``u_input.g_group[3].previous_part[11]`` from ``u_capture.tx_data[63]``, register to register),
just under the 5 ps below which the hold buffers go in. None was a scan
chain head. On the ECO's last extraction (a one-thread timing session at
FF), the worst head is +17.9 ps (``scan_in[0]``), and the two heads that
missed in signoff-6 are at +29.1 ps (``scan_in[6]``, +2.6 ps in signoff-6)
and +30.1 ps (``scan_in[3]``, +9.2 ps). The step added 36 buffers and
rerouted 438 nets:

.. code-block:: text

   ECO hold: 39 endpoints under 12 ps at FF, worst 4.730 ps; setup 4.474 ps, floor 4.474 ps
   ECO hold: 36 hold buffers, worst hold 12.015 ps, setup 4.474 ps (new nets without wires)
   ECO rerouting 438 nets: 72 on changed cells and 366 beside them
   [INFO DRT-0199]   Number of violations = 2394.
   [INFO DRT-0199]   Number of violations = 1341.
   [ERROR DRT-1231] Pin g_lane\[9\].u_lane.negative\[0\]$_DFF_P_/SI does not have access point
   ECO: DRT-1231 at g_lane\[9\].u_lane.negative\[0\]$_DFF_P_/SI; their cells' 4 routed nets lose their wires, and the route runs again
   [INFO DRT-0199]   Number of violations = 3737.
   [INFO DRT-0199]   Number of violations = 2682.
   make eco: NO HOLD BUFFERS: the hold-buffer ECO failed or did not route clean within 3600 s

The route stopped on the same pin as in signoff-6, in its third pass again.
The second route, with that cell's nets freed, got as far as its third pass
when the hour ran out. Of its 2,682 markers after the second pass, 1,066
were M1 spacing and 1,540 M2 spacing, and the M1 count did not fall between
its passes (1,066 after each). Markers on M1, where only the cells' pins
lie, suggest the legalized new cells against their neighbours' pins rather
than the wires, and a longer route would then not have cleared them; this
was not traced further. The
step was dropped, as the Makefile provides, and the swaps started from the
flow's route: one setup swap (+4.5 to +23.4 ps at SS) and 15 hold swaps,
which took the worst hold in the ECO's timing from +4.7 to +10.1 ps. The
database holds no cell that the ECO added.

Against release 1.1 and 1.2
---------------------------

========================================= ========================== ========================== ==========================
Figure                                    Release 1.1 (signoff-4)    Release 1.2 (signoff-6)    Release 1.3 (signoff-7)
========================================= ========================== ========================== ==========================
Threads, detailed routes                  12 to 14, two              14, one                    14, one
Setup slack, func, SS / TT / FF           +10.1 / +282.2 / +354.0 ps +22.2 / +138.6 / +188.4 ps +23.4 / +139.5 / +189.0 ps
Hold slack, func, SS / TT / FF            +26.2 / +17.6 / +10.2 ps   +23.1 / +10.1 / +2.6 ps    +26.7 / +18.1 / +10.1 ps
Slew, pins over 320 ps, worst at SS       0, 283.8 ps                0, 295.6 ps                0, 301.4 ps
Port registers from the mean, SS/TT/FF    27.5 / 22.7 / 20.2 ps      31.9 / 26.7 / 24.1 ps      32.7 / 27.3 / 24.5 ps
core_clk skew, func, SS / FF              90.1 / 50.1 ps             70.2 / 46.5 ps             68.5 / 45.6 ps
SRAM clock pins at SS                     358.1 to 376.2 ps          305.5 to 320.9 ps          305.6 to 320.6 ps
Clock-pin slew at TT                      48.4 ps                    42.6 ps                    43.8 ps
Static IR drop, VDD / VSS (estimate)      0.69% / 0.63%              1.01% / 1.19%              1.01% / 1.19%
                                          (4.85, 4.44 mV)            (7.05, 8.31 mV)            (7.05, 8.31 mV)
Power, workload, TT (estimate)            74.95 mW                   74.31 mW                   74.31 mW
Wire length, vias                         595,478 um, n/r            586,721 um, 902,657        586,651 um, 902,255
Placed cells (logic cells)                86,810 (71,474)            84,014 (71,474)            84,034 (71,474)
Cell area, routed utilization             11,630 um2, 51.0%          11,403 um2, 50.3%          11,404 um2, 50.3%
Barred cells in the final netlist         534 (HB1xp67, HB3xp67)     0                          0
Hold buffers at the tree / global route   n/r / 391, and eco-5       3,944 / 260                3,944 / 280
Detailed routing                          2 h 38 min (route-3) and   1 h 6 min, 0 markers       1 h 13 min, 0 markers
                                          2 h 18 min (eco-5)
========================================= ========================== ========================== ==========================

Power, IR drop and every path at an SRAM pin are estimates, because the
SRAMs have typical views only. The skew figures are the physical report's;
``make skew-groups`` on the final database gives the same 68.5 ps at SS and
45.6 ps at FF, from the causes that runs/skew_2.rst names. Leaving out the
late input group gives 61.3 ps at SS, and leaving out the coefficient bank
gives 43.5 ps at FF. The tree is signoff-6's, so the skew changed by under
2 ps.

Margins against release 1.1: setup at SS is 13.3 ps better, hold at FF is
0.1 ps worse and meets the +10 ps asked for by 0.1 ps, the port registers
stay 17 ps inside the 50 ps limit, and the IR drop is 1.19% on the worse
rail against the block's 1.5% share. The worst hold endpoints at FF are now
register to register (``u_core_regs.index_hot[28]`` to
``u_coef_bank.g_entry[30].active_value[2]`` at +10.1 ps, then three
symbol-input registers at +10.4 ps).

Flow changes since release 1.2
------------------------------

================================================ ========================================
Change                                           Record
================================================ ========================================
27 ps of hold uncertainty at the 16 scan chain   runs/heads_1.rst
heads for the repair at global routing
Hold buffers after routing only when the worst   runs/heads_1.rst, this record
extracted hold at FF is under 5 ps
A second ECO route after DRT-1231, with the      runs/heads_1.rst, this record
named cell's nets freed
================================================ ========================================

The estimate against extraction
-------------------------------

``make rc-compare`` on signoff-7's global-route database and its first
extraction (before the ECO):

.. code-block:: text

   Summary: worst slack (ps)              setup     hold
     estimate, flow/set_rc.tcl            19.38     8.17
     extraction                            4.47     4.73
   setup gap, estimate minus extraction over 37 endpoints: largest 46.1 ps, median -5.8 ps
   hold gap, estimate minus extraction over 37 endpoints: largest 17.0 ps, median 4.5 ps

Against signoff-6 (estimate 24.31 and 10.58 ps, extraction 4.07 and -1.87
ps), the worst extracted hold rose by 6.6 ps, because the chain heads no
longer set it. The worst hold endpoints are now register to register (scan
and data inputs of the symbol input, coefficient bank, broadcast and lane
registers) and two SRAM address pins (estimates). The setup gap is that of
signoff-6, which the 25 ps setup margin of the repair at global routing
answers (+4.5 ps extracted, +23.4 ps after one swap).

Hand-off views
--------------

``make signoff`` built the views from the same final database in build/views
(none is committed; a clone rebuilds them with the same command), and the
views check passed 24 of 24 items. The integration guide's figures now come
from signoff-7.
