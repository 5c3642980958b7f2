route-3: new grid, macro gaps and balanced DAC clock gates
==========================================================

route-3 is the first run from a fresh clone of the repository with an empty
build folder (``make grt`` and then ``make route`` on 12 threads, from commit
c1e10e7 for the stages up to global routing). It carries the grid of
grid-1 (M9 every 2.7 um, one-column rail stacks, four-column SRAM stacks
of the kit's fixed vias at a 0.144 um cut pitch), 2 um between every two
macros, a fanout limit of 24 and a slew margin of 20% in placement repair,
the balancing of the DAC clock gates after the tree, and the removal of the
partial SRAM stacks before global routing.

Placement
---------

The fanout limit and the slew margin cost timing at placement. Repair
buffered 836 nets for fanout (3,903 buffers) and 1,066 for slew (1,162
buffers), and broadcast nets of the symbol words became chains of up to 15
buffers. Worst setup slack at SS with ideal clocks fell from +70 ps in
place-2 to -16.2 ps. A placement with a fanout limit of 64 and a slew margin
of 10% (trial fan64, same floorplan) read -18.1 ps, so the slew margin, not
the fanout limit, is most of the cost. Repair after the tree and after
global routing brought setup back to +0.4 ps and +0.1 ps (estimated wires).

=============================== ========= ========= =========
Figure                          place-2   route-3   fan64
=============================== ========= ========= =========
Fanout limit, slew margin       none, 0   24, 20%   64, 10%
Placed cells                    76,363    80,364    78,311
Setup at SS, ideal clocks       +70 ps    -16.2 ps  -18.1 ps
=============================== ========= ========= =========

Clock tree
----------

The lanes' output clock gates hang at different depths of the tree, and the
tree builder had put delay buffers in front of some of them. On the clock
tree of route-2 this spread the DAC registers from -48.8 to +49.0 ps about
the mean arrival of every core_clk register. flow/cts_post.tcl now moves each
gate whose port registers lie more than 20 ps from the mean: a late gate
skips the tree's delay buffer, or loses a level of its own subtree, or is fed
from one level higher, and an early gate gets a buffer in front. On the tree
of route-2 this took the farthest port register from 49.0 to 27.6 ps in two
rounds (estimated wires).

In route-3 the DAC gates already lay within 20 ps and nothing moved. The
farthest port registers are the observation input registers at the north
edge, on the free tree, at +38.4 ps after repair (estimated wires), and the
DAC registers lie within -15.1 ps.

Global routing
--------------

The 110 partial SRAM stacks (550 vias) were taken out, 15 clock pins above
62 ps were buffered, and global routing ended with no overflow. The grid cost
no more routing resource than route-2's: M3 lost 42.1% of its tracks to the
derating and the stacks (43.3% in route-2) and M5 17.6% (17.8%). Repair
found 161 setup endpoints and 441 hold endpoints and inserted 391 hold
buffers, for +0.1 ps of setup at SS with wires estimated from the global
routes.

Detailed routing
----------------

Detailed routing (12 threads) took 43 minutes for its first iteration and
ended it with 34,734 violations, against 24 minutes and 23,552 in route-2.
The machine was shared with other runs, and the router had 9 to 10 cores.
The second iteration reached 27,174 violations at 40% after 34 minutes, so
the whole route would have run past the end of the working session. It was
stopped there, and the database after global routing (5_1_grt.odb) stays the
starting point for the next detailed route. Before stopping, the grid of
route-3 was judged by sign-off on a GDS streamed from that database (run
gridcheck below).

Why the first iteration left more violations than route-2 was not analysed.
More cells (86,587 against 82,785) and the buffer chains of the fanout limit
are the likely causes.
