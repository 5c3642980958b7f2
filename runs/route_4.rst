route-4: one detailed route with the repairs moved ahead of routing
====================================================================

route-3 needed a second detailed route (eco-5) before it met hold and slew,
and its own detailed route took 2 h 38 min. route-4 is a trial of the flow
changes that are meant to let ``make signoff`` close the block with one
detailed route: the dont-use bar in the placement hooks, a scan_en repair at
global routing, thinner rail stacks, repair margins measured against
extraction, and the SRAM clock feeds one tree level higher. It ran in a
fresh clone with an empty build folder at 14 threads, as ``make place``
and ``make cts`` at 75b024b and ``make grt`` and ``make route`` at b6fd5e3
(the global-routing hooks changed in between, and nothing before them).

Causes and changes
------------------

============================== ============================================ ==========================================
Cause in route-3               Change                                       Where
============================== ============================================ ==========================================
scan_en tree built from barred Dont-use list set in the resize pre-hook     flow/place_scan_enable.tcl,
HB3xp67 cells, 2,028 slew      and the repair hook; the tree takes the      flow/place_repair.tcl,
pins after extraction          20% slew margin; a second repair of the      flow/grt_post.tcl
                               tree on the global routes with its case
                               analysis released
Setup -35.8 ps extracted       25 ps setup margin in the repair at global   flow/grt_pre.tcl, flow/config.mk
against +0.1 ps estimated      routing (runs/rc_gap.rst)
Hold -6.6 ps at SRAM inputs    17 ps hold uncertainty on the SRAM clock     flow/grt_pre.tcl, flow/grt_post.tcl
                               pins during that repair; SRAM clock feeds
                               taken from one tree level higher
M6 spacing work in the router  Rail stacks thinned to one in three along    flow/grid_thin.tcl, flow/pdn_post.tcl
                               each strap (grid-2 below)
Thread count 12 to 14          THREADS = 14 for every stage                 Makefile
============================== ============================================ ==========================================

Placement, tree and global routing
----------------------------------

========================================== ============ ============
Figure                                     route-3      route-4
========================================== ============ ============
Fanout buffers in the resize step          3,903        2,469
Placed cells                               80,364       77,846
Setup at SS after placement repair         n/r          +3.0 ps
Hold buffers after the tree                n/r          3,944
Setup at SS after global-route repair      +0.1 ps      +26.5 ps
Hold at FF after global-route repair       n/r          +15.0 ps
Hold buffers at global routing             391          260
scan_en slew pins before its GRT repair    --           14 (0 after)
Global-route overflow                      0            0
Cells after global routing                 n/r          84,014
========================================== ============ ============

Stage times at 14 threads: synthesis 4 min 33 s, floorplan 8 min 48 s (the
stack thinning takes 6 of them), placement 18 min 52 s, clock tree 7 min,
global routing 15 min 16 s.

Detailed routing
----------------

======================================= ============== ============== ==============
Iteration                               route-2        route-3        route-4
======================================= ============== ============== ==============
Markers after iteration 0               23,552         34,734         25,613
M6 spacing markers after iteration 0    n/r            n/r            3,500
Markers after iteration 1               n/r            8,249          3,014
M6 spacing markers after iteration 1    45             4,839          532
Markers after iteration 2               n/r            5,763          1,886
Markers after iteration 3               n/r            n/r            17
Time of iteration 0                     24 min         35 min 37 s    26 min 30 s
Time of iteration 1                     n/r            46 min 51 s    35 min 6 s
Time of iteration 2                     n/r            n/r            24 min 23 s
Time of iteration 3                     n/r            n/r            12 min 36 s
======================================= ============== ============== ==============

The thinner stacks took the M6 spacing markers after the second iteration
from 4,839 to 532, and the router reached 17 markers after four iterations,
where route-3 still had 5,763 after three. Iteration 0 ended with 588,021 um
of wire. The router's peak memory was 33.7 GB.

The machine that ran route-4 was shut down during the fifth iteration
(iteration 4), so the route did not finish, and the trial has no extraction,
no post-route timing and no drop analysis of its own. The clean
``make signoff`` of release 1.2 runs the same flow from an empty build
folder: its global-routing hooks are those of this trial, and its grid
script writes the same shapes (181,176 boxes in both). runs/release_1_2.rst
gives its detailed route, its extracted timing and its figures against this
trial's.
