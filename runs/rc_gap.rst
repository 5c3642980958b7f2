rc-gap: the global-route estimate against extraction on route-3
===============================================================

route-3 was repaired at global routing to +0.1 ps of setup at SS and read
-35.8 ps after detailed routing and extraction, with -6.6 ps of hold at FF.
``make rc-compare`` (scripts/rc_compare.tcl, 4 threads) compared the
estimate that repair works from with the extraction of the routed block
(5_4_eco_before.spef), net by net, by layer and on the worst paths. The
database keeps no global routes, and read_guides gives no parasitics
(GRT-0008), so the script routes 5_1_grt.odb again with the layer
adjustments of flow/grt_pre.tcl. 83.6% of the nets took the same guides and
96.0% the same guide length, and the estimate on those routes read -7.0 ps
of setup and -1.8 ps of hold. All 86,784 nets of the SPEF are in the netlist,
and read on 5_1_grt.odb it gives the ECO's figures (-35.81, -6.61,
TNS -95.51 ps).

Findings
--------

================ ======= ============== ============== =========== ===========
Nets             Count   C est. (fF)    C extr. (fF)   C ratio     R ratio
================ ======= ============== ============== =========== ===========
Signal           85,005  105,028        96,024         0.914       0.858
Clock            1,779   4,868          4,044          0.831       0.788
================ ======= ============== ============== =========== ===========

* The estimate overstates short nets: each pin gets a via stack and a stub to
  its gcell centre, about 0.08 fF and 43 ohm a net more than extraction
  (ratio 0.57 under 2 um, 0.99 over 50 um). The register tree, made of short
  nets, is therefore 20 to 36 ps slower at SS in the estimate than extracted.
* The 1,575 nets over 20 um that global routing put mostly on M6 were routed
  with only 53% of their length on M6 and the rest on M3 to M5, at 0.77 vias
  per um. Their extracted R is 1.30 times the estimate (90th percentile 1.80,
  99th 2.24). Per um of routed metal, M5 to M7 match set_rc.tcl within 2%,
  and the via values (17.2, 11.8, 8.2 ohm) match extraction.
* The worst setup path (to g_lane[9].u_lane.entry[3], +6.5 ps estimated,
  -35.8 ps extracted) lost 30.7 ps in two such nets (for example net6996:
  83 um of M6 in its guide, 62 um of M6, 33 um of M4 and 94 vias routed,
  1,436 ohm estimated against 3,037 ohm extracted) and 7.7 ps of skew.
* All five hold failures are SRAM inputs of u_capture.blocks[1]. The gap is
  17 to 18.5 ps: 7.2 ps of skew, because the estimate slows the register tree
  more than the long SRAM clock feed, and 9 ps of faster data path. Over the
  21,050 other hold endpoints the worst extracted slack is +4.9 ps, so the
  flow's 15 ps margin holds there.

Fix
---

Four layer sets were estimated on the same routes: the flow's, a fit to
extraction per um of global route, the fit with 90th-percentile R on M5 to
M7, and the flow's with M6 and M7 raised. Every set that raised the upper
layers' R moved the same amount of margin from setup to hold, because it also
slowed the SRAM feeds and the trunk, and the two margins added up to 58 to
62 ps in every case:

================== ================ =============== ============== ============
Layer set          Setup est./extr. Hold est./extr. Setup margin   Hold margin
================== ================ =============== ============== ============
flow/set_rc.tcl    -7.0 / -35.8     -1.8 / -6.6     43 ps          19 ps
Fitted             -1.7 / -35.8     -3.5 / -6.6     39 ps          23 ps
High upper R       -7.8 / -35.8     -5.3 / -6.6     33 ps          26 ps
M6 and M7 raised   -9.3 / -35.8     -2.2 / -6.6     35 ps          23 ps
================== ================ =============== ============== ============

So set_rc.tcl stays as it is, and the repair at global routing takes the
margins. The setup margin is almost all the M6 effect, which the thinner rail
stacks of grid-2 address at its cause, so the flow takes 25 ps rather than
43 ps and leaves the rest to the post-route flavour swaps (which recovered
46 ps on route-3 in eco-4). The hold margin is needed only at the SRAM
inputs, so the SRAM clock pins get 17 ps of hold uncertainty during that
repair in place of the clocks' 10 ps, and the other endpoints keep the flow's
15 ps margin. runs/route_4.rst shows the result.

Not measured
------------

The run's own global routes could not be estimated, only a re-route that
matches 84% of the nets. The margins come from one route. Coupling is
grounded at full value, as in the ECO, and the one SPEF serves both corners,
since the kit has one set of extraction rules. The script was seen to fail on
an empty SPEF and on a SPEF of another netlist (1,151 nets, 581 unknown).
