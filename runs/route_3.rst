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

The first try (12 threads) took 43 minutes for its first iteration and
ended it with 34,734 violations, against 24 minutes and 23,552 in route-2.
The second iteration reached 27,174 violations at 40% after 34 minutes, and
the try was stopped there, since the route would have run past the end of
the working session. Before stopping, the grid of route-3 was judged by
sign-off on a GDS streamed from the database after global routing (run
gridcheck below).

The second try started again from the saved 5_1_grt.odb in the same clone
(13 threads). The clone had been updated after its placement, and two hook
files that the flow's make rules tie to the placement stages had changed
without changing what they do (the fanout limit and the grid check became
variables with the values they had before). Their results were touched in
stage order, so that make planned detailed routing and nothing before it;
make -n showed that. The route converged:

========== ============ ============= ==========
Iteration  Violations   Elapsed       Peak memory
========== ============ ============= ==========
0          34,734       35 min 37 s   30.5 GB
1          8,249        46 min 51 s   33.6 GB
2          5,763        42 min 42 s   33.6 GB
3          284          25 min 16 s   33.6 GB
4          0            7 min 32 s    33.6 GB
========== ============ ============= ==========

Detailed routing took 2 h 38 min (9,837 s) in all, against 1 h 45 min for
route-2, and left 595,230 um of wire (M2 118,796, M3 173,093, M4 172,269,
M5 54,244, M6 74,511, M7 2,314) and 969,882 vias.

Routed timing
~~~~~~~~~~~~~

Extracted and timed in the ECO's extraction session, the routed database
read -35.8 ps of setup at SS (TNS -95.5 ps, 12 endpoints), -6.6 ps of hold
at FF and 2,028 pins over the slew limit, against +0.1 ps estimated at
global routing. runs/eco_2.rst gives the causes: the scan_en tree built from
barred HB3xp67 cells, and the broadcast buffer chains. The sign-off run of
this database is signoff-2 (runs/signoff_2.rst).

Why the router works harder than in route-2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both tries gave the same counts. After the second iteration the violations by layer were,
against route-2 after the same iteration:

============================= ========= =========
After the second iteration    route-2   route-3
============================= ========= =========
All violations                2,798     8,249
M6 metal spacing              45        4,839
Everything else               2,753     3,410
============================= ========= =========

So the extra work is on M6, and the cause is the grid's stacks. Read from
5_1_grt.odb, every rail stack carries two M6 shapes, 54 by 32 nm from the
M6-M7 via and 46 by 54 nm from the M5-M6 via, so each stack holds a pad
54 nm tall on a layer of 32 nm wires at a 64 nm pitch. The rails lie every
270 nm, which is no multiple of the 64 nm track pitch, so a pad sits off the
tracks and takes two of them (a wire needs 75 nm between its centre and the
pad's). Each net has a stack column every 2.7 um and a stack every 540 nm
along it, and the VSS column 1.35 um away blocks two other tracks. A
horizontal M6 wire that crosses both columns therefore keeps about 4.4 of
every 8.4 tracks. Global routing counts the pads' area in each tile and saw
no overflow, but the detailed router has to find the free tracks, which
change from row to row. A grid that keeps M6 out of most stacks would avoid
this: M5 straps under the M9 straps, the rail stacks from M2 to M5 only, and
stacks from M5 to M9 every few rows. It is not built yet.


