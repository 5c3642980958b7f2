skew-1: where the core_clk skew of release 1.1 comes from
=========================================================

signoff-4 read a core_clk skew of 90.1 ps at SS in func and 50.1 ps at FF.
``make skew-groups`` (scripts/skew_groups.tcl, 4 threads) on the same final
database and SPEF reproduces both figures (90.13 and 50.10 ps) with the same
definition: every register clock pin with a launching edge, clock gates and
SRAM clock pins left out, each arrival midway between its early and late
value.

The tree
--------

The tree builder treated the 246 clock gates as macro sinks and gave them a
tree of their own, four gates to a leaf over up to 84 um, and every gate
drives its own small tree. The 3,186 free registers got a second tree behind
three delay buffers. To balance the two, the builder inserted 50 BUFx12 delay
buffers of about 28 ps each at SS, so a gate's clock moves in steps of about
28 ps. The registers behind 228 of the 246 gates arrive within 5 ps of each
other, and each of the 207 free-tree leaves within 4.1 ps. The spread is
between whole gates, not inside leaf clusters.

=================================================== ===== ============= ============= ========
Group                                               Count SS min / max  FF min / max  Buffers
=================================================== ===== ============= ============= ========
DAC code registers, lane output gates               256   295.4 / 332.9 174.0 / 196.5 8 to 9
Lane front-gate registers                           2,272 292.5 / 332.9 170.9 / 197.0 7 to 9
Lane back-gate registers                            1,248 284.6 / 333.7 168.3 / 196.3 7 to 9
Symbol history, input group gates                   136   296.4 / 366.8 174.2 / 218.4 8 to 9
Coefficient bank, entry and tap gates               868   309.8 / 374.7 182.0 / 217.7 9 to 11
Broadcast copies, tap and table gates               1,936 297.5 / 318.6 172.5 / 190.3 7 to 8
Observation input registers, free tree              11    325.8 / 331.6 191.9 / 194.9 9
Other registers on the free tree                    3,175 301.9 / 341.5 175.1 / 204.2 9
SRAM clock pins (not in the figure)                 7     358.1 / 376.2 206.3 / 219.9 10
=================================================== ===== ============= ============= ========

Arrivals in ps.

Causes
------

Three local causes set the ends of the spread:

============================================================== ========= ==================
Cause                                                          Registers Skew once removed
============================================================== ========= ==================
Coefficient entries 42 and 51 behind a fifth delay buffer      18        82.3 / 50.1 ps
Lane gates 18, 22 and 23 one delay buffer short                220       73.5 / 48.1 ps
22 of 36 input group 3 registers on slow-pin buffers that      22        55.9 / 37.8 ps
flow/grt_pre.tcl added one level below the other 14
============================================================== ========= ==================

The last column is cumulative, at SS and FF. The rest, about 56 ps at SS, is
the spread of whole gates around the free tree. The DAC gate balancing of
flow/cts_post.tcl moved no gate (the port registers were within 39.5 ps of
the mean after the tree), and the observation registers sit inside the
spread. The SRAM clock pins arrived 40 to 55 ps after the register mean,
because the feed buffer of flow/grt_pre.tcl added a level under the tree
net that already fed them. They are outside the sign-off figure, but they set
hold at the SRAM inputs: of the 4,393 hold buffers, 573 sit in front of SRAM
inputs, 382 of them on pairs with more than 20 ps of skew against hold. 3,219
serve scan inputs and 601 register D inputs.

On the worst 100 setup paths at SS, up to 56.6 ps of skew works against the
check (mean 14.0 ps), mostly from the input group gates to the lane front
gates. The worst path has 14.9 ps in its favour, and with every skew set to
zero 6 of the 100 would fail, so less skew does not raise setup by itself.

Changes that followed
---------------------

* The SRAM clock feed buffers take their input from above the tree buffer
  they sit beside, so the SRAM clocks no longer come a level late. A timer
  what-if on this database gave the 238 SRAM input endpoints 20.6 to 23.4 ps
  more hold slack.
* The slow clock-pin repair moves every register of a slow leaf net down one
  level, not only the slow ones.

Both are in flow/grt_pre.tcl and were judged in route-4 by setup at SS and
the hold-buffer count (runs/route_4.rst). Balancing every gate after the tree
(73.5 ps in the what-if) and the tree builder's level balancing were not
tried.
