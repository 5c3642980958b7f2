cts-2: clock tree on the grid with M8 straps
============================================

This run (``make cts``, variant base) starts again from the floorplan, because
the power grid changed. It has 52 M8 straps, each 0.32 um wide and laid
right over a rail of its own net, so each joins the via stacks of its rail
where they cross the M9 straps and keeps 0.09 um from the other net's stacks.
pdngen would not lay any M8 strap with this grid. It treated the rails within
0.54 um of a strap as cut off and stopped with PDN-0179, so flow/pdn_post.tcl
lays the straps after pdngen and checks the spacing itself. check_power_grid
passes on both nets.

The tree builder took leaf clusters of at most 16 sinks and 25 um. Each SRAM
clock pin now has a BUFx8 of its own beside it, fed from the net above its
nearest leaf, in place of a bare pin on a leaf up to 52 um away.

=========================================== =========== ===========
Figure                                      cts-1       cts-2
=========================================== =========== ===========
Hold buffers inserted                       3,910       4,056
Setup slack, func, SS                       +36.5 ps    +43.1 ps
Hold slack, func                            +10.2 ps    +15.0 ps
Mean arrival, core_clk, SS                  337.0 ps    340.5 ps
Farthest port register from the mean, SS    +42.2 ps    +46.6 ps
Farthest port register from the mean, TT    +29.8 ps    +34.2 ps
Largest clock-pin slew, TT                  96.1 ps     95.9 ps
Clock pins above 60 ps, TT                  9           7
=========================================== =========== ===========

The arrival and slew figures come from the physical report
(scripts/physical_report.tcl) with wires estimated from placement. The SRAM
pins left the slew list, but the long feed wires they added raised the slew
on two upper tree nets, and five flops of the input unit sit far apart on
their gated nets. flow/grt_pre.tcl mends both before global routing: a feed
buffer beside each tree buffer that drives an SRAM buffer, and a buffer for
each group of slow sinks within 12 um. On this database it left no clock pin
above 62 ps at SS (largest 57.8 ps), which is about 50 ps at TT.

The clock gates are sinks of the tree builder's macro tree and see about
110 ps of insertion, against 340 ps at the flops, so an enable path to a gate
has about 230 ps less time than a flop-to-flop path. Setup slack includes
this. A first attempt to pull late port registers up one tree level raised
their clock slew to 153 ps at SS and was dropped, since the port registers
already lie within 50 ps of the mean.
