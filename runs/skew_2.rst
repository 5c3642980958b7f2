skew-2: the core_clk tree of release 1.2
========================================

``make skew-groups`` (scripts/skew_groups.tcl, 2 threads) read signoff-6's
final database and SPEF. It gives the same skew as the physical report and
sign-off, 70.2 ps at SS and 46.5 ps at FF in func, against 90.1 and 50.1 ps
in signoff-4 (runs/skew_1.rst).

================================================ ===== ======================= =======================
Group                                            Count SS min / mean / max     FF min / mean / max
================================================ ===== ======================= =======================
DAC code registers, lane output gates            256   294.6 / 317.1 / 336.2   174.3 / 186.1 / 200.2
Lane front-gate registers                        2,272 293.7 / 314.3 / 337.4   172.4 / 184.0 / 201.3
Lane back-gate registers                         1,248 295.7 / 311.8 / 338.7   170.7 / 183.3 / 202.1
Symbol history, input group gates                136   294.7 / 311.9 / 363.9   173.3 / 183.5 / 214.9
Coefficient bank, entry and tap gates            868   295.4 / 335.7 / 356.1   170.3 / 197.3 / 216.8
Broadcast copies, tap and table gates            1,936 296.1 / 306.5 / 323.1   171.3 / 179.0 / 190.9
Observation input registers, free tree           11    327.6 / 330.0 / 332.2   193.1 / 194.3 / 196.1
Other registers on the free tree                 3,175 302.8 / 317.4 / 347.2   175.5 / 186.2 / 208.9
SRAM clock pins (not in the figure)              7     305.5 / 311.1 / 320.9   179.1 / 183.4 / 190.8
================================================ ===== ======================= =======================

Arrivals in ps. The free-tree row joins the script's symbol input, host
channel and other free-tree groups.

Where the spread comes from
---------------------------

* The spread is still between whole clock gates, not inside leaf clusters:
  the registers behind each gate arrive within a few ps of each other, and
  the gates' means run from 294.7 to 355.9 ps at SS.
* The late end at SS is one input group: the latest register,
  ``u_input.g_group[3].previous_part[2]`` at 363.9 ps, sits on the slow-pin
  buffers of flow/grt_pre.tcl. Leaving the input group out gives 62.4 ps.
  The slow-pin repair now moves every register of a slow leaf net down a
  level, so the group no longer splits 14 against 22 as in signoff-4, but
  the whole leaf now arrives late.
* The coefficient bank sets the FF figure: 282 of its registers sit behind
  a tenth buffer level (mean 345.5 ps at SS), and leaving it out gives
  44.2 ps at FF.
* The DAC gate balancing and the observation registers sit inside the
  spread, as in signoff-4.

What changed, judged by setup and hold buffers
----------------------------------------------

The SRAM clock feeds now come from one tree level higher, and the SRAM
clock pins arrive 305.5 to 320.9 ps at SS, around the register mean of
315.3 ps, where signoff-4 had them 40 to 55 ps late (358.1 to 376.2 ps). The
hold buffers in front of SRAM inputs fell from 573 to 293, and all hold
buffers from 4,393 to 4,204. On the worst 100 setup paths at SS, skew works
against the check by up to 51.6 ps and by 3.6 ps on average, against 56.6
and 14.0 ps in signoff-4, and setup at SS rose from +10.1 to +22.2 ps (after
the swaps of both). On the worst 100 hold paths at FF, the skew against hold
is at most 34.4 ps, and 15 of the paths start at ports.

Not tried: balancing every gate after the tree, the tree builder's level
balancing, and moving the late input group's leaf back up a level.
