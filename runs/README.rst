Runs
====

Each row is one run of the flow on the full design. Slack is the worst setup
slack at the slow corner (SS, 0.63 V, 100 C) with 5% derate and 30 ps of
uncertainty. Before the clock tree the clocks are ideal and wires are
estimated from placement, and the hold figure then means little. Overflow is
that of global placement, or of global routing where marked (grt). DRC
counts the router's markers and is not counted before routing, and n/r marks
a figure that was not recorded.

========== ========== ===== ======= ======= ========== ========= ========= ============ ===================
Run        Stage      TAPS  WNS ps  TNS ps  Hold ps    Overflow  DRC       Area um2     Record
========== ========== ===== ======= ======= ========== ========= ========= ============ ===================
synth-1    synthesis  7     --      --      --         --        --        10,841       first_synthesis.rst
synth-2    synthesis  5     --      --      --         --        --        9,956        first_synthesis.rst
synth-3    synthesis  9     --      --      --         --        --        11,860       first_synthesis.rst
place-1    placement  5     +62     0       -9 (idl)   n/r       not run   14,412 (48%) place_1.rst
place-2    placement  5     +70     0       -6 (idl)   0.19      not run   14,420 (48%) place_2.rst
cts-1      clock tree 5     +36.5   n/r     +10.2      --        not run   49% util     cts_1.rst
route-1    route      5     n/r     n/r     n/r        0 (grt)   stopped   --           route_1.rst
cts-2      clock tree 5     +43.1   n/r     +15.0      --        not run   50% util     cts_2.rst
route-2    GDS        5     +23.0   0       -3.7 (FF)  0 (grt)   1         50% util     route_2.rst
signoff-1  sign-off   5     +23.0   0       -3.7 (FF)  --        1         11,277       signoff_1.rst
synth-4    synthesis  5     --      --      --         --        --        9,830        synthesis_abc.rst
synth-5    synthesis  5     --      --      --         --        --        9,518        synthesis_abc.rst
place-abc  placement  5     -24.7   -155.9  -10 (idl)  0.10      not run   14,433 (48%) synthesis_abc.rst
eco-1      ECO        5     +23.0   0       -3.4 (FF)  --        stopped   --           eco_1.rst
grid-1     grid only  5     --      --      --         --        --        --           grid_trial.rst
region-1   global pl. 5     --      --      --         diverged  not run   --           region_trial.rst
region-2   global pl. 5     n/r     n/r     --         n/r       not run   --           region_trial.rst
fan64      placement  5     -18.1   -237.7  -7.6 (idl) n/r       not run   78,311 cells route_3.rst
route-3    placement  5     -16.2   -57.5   -7.6 (idl) n/r       not run   80,364 cells route_3.rst
route-3    clock tree 5     +0.4    n/r     +15.0      --        not run   --           route_3.rst
route-3    glob. rte  5     +0.1    n/r     n/r        0 (grt)   not run   --           route_3.rst
route-3    det. route 5     --      --      --         --        stopped   --           route_3.rst
route-3    det. rte 2 5     -35.8   -95.5   -6.6 (FF)  --        0         --           route_3.rst
eco-2      ECO        5     +2.5 e  n/r     n/r        --        stopped   --           eco_2.rst
signoff-2  sign-off   5     -35.8   -95.5   -6.6 (FF)  --        0         11,607       signoff_2.rst
gridcheck  grid, drc  5     --      --      --         --        0 judged  --           gridcheck.rst
eco-3      ECO        5     +2.5 e  n/r     n/r        --        stopped   --           eco_3.rst
eco-4      ECO        5     +10.2   0       -6.6 (FF)  --        --        --           eco_4.rst
signoff-3  sign-off   5     +10.2   0       -6.6 (FF)  --        0         11,607       signoff_3.rst
eco-5      ECO route  5     -3.9    n/r     +10.2 (FF) --        0         --           eco_5.rst
eco-5      swaps      5     +10.1   0       +10.2 (FF) --        --        --           eco_5.rst
signoff-4  sign-off   5     +10.1   0       +10.2 (FF) --        0         11,630       signoff_4.rst
grid-2     grid only  5     --      --      --         --        --        --           grid_2.rst
rc-gap     RC compare 5     -35.8   -95.5   -6.6 (FF)  --        --        --           rc_gap.rst
skew-1     skew only  5     --      --      --         --        --        --           skew_1.rst
route-4    placement  5     +3.0    n/r     n/r        n/r       not run   77,846 cells route_4.rst
route-4    clock tree 5     +1.5    n/r     +15.0      --        not run   --           route_4.rst
route-4    glob. rte  5     +26.5   n/r     +15.0 (FF) 0 (grt)   not run   84,014 cells route_4.rst
route-4    det. route 5     --      --      --         --        stopped   --           route_4.rst
signoff-5  glob. rte  5     +26.5   n/r     +15.0 (FF) 0 (grt)   not run   84,014 cells signoff_5.rst
signoff-5  det. route 5     +4.1    0       -1.9 (FF)  --        0         --           signoff_5.rst
signoff-5  swaps      5     +22.2   0       -1.9 (FF)  --        --        --           signoff_5.rst
signoff-5  sign-off   5     +22.2   0       -1.4 (FF)  --        0         11,403       signoff_5.rst
signoff-6  glob. rte  5     +26.5   n/r     +15.0 (FF) 0 (grt)   not run   84,014 cells release_1_2.rst
signoff-6  det. route 5     +4.1    0       -1.9 (FF)  --        0         --           release_1_2.rst
signoff-6  ECO route  5     --      --      --         --        stopped   --           release_1_2.rst
signoff-6  swaps      5     +22.2   0       +2.1 (FF)  --        --        --           release_1_2.rst
signoff-6  sign-off   5     +22.2   0       +2.6 (FF)  --        0         11,403       release_1_2.rst
skew-2     skew only  5     --      --      --         --        --        --           skew_2.rst
heads-1    glob. rte  5     +26.5   n/r     +15.0 (FF) 0 (grt)   not run   84,034 cells heads_1.rst
signoff-7  glob. rte  5     +26.5   n/r     +15.0 (FF) 0 (grt)   not run   84,034 cells release_1_3.rst
signoff-7  det. route 5     +4.5    0       +4.7 (FF)  --        0         --           release_1_3.rst
signoff-7  ECO route  5     --      --      --         --        stopped   --           release_1_3.rst
signoff-7  swaps      5     +23.4   0       +10.1 (FF) --        --        --           release_1_3.rst
signoff-7  sign-off   5     +23.4   0       +10.1 (FF) --        0         11,404       release_1_3.rst
gating-1   placement  5     n/r     n/r     --         n/r       not run   14,593 (48%) gating_1.rst
signoff-8  glob. rte  5     +25.3   n/r     +14.6 (FF) 0 (grt)   not run   84,490 cells signoff_8.rst
signoff-8  det. route 5     +30.4   0       +3.1 (FF)  --        0         --           signoff_8.rst
signoff-8  ECO route  5     --      --      --         --        stopped   --           signoff_8.rst
signoff-8  swaps      5     +30.4   0       +6.9 (FF)  --        --        --           signoff_8.rst
signoff-8  sign-off   5     +30.4   0       +9.0 (FF)  --        0         11,443       signoff_8.rst
branch-1   glob. rte  5     +25.7   n/r     +14.6 (FF) 0 (grt)   not run   84,669 cells signoff_8.rst
branch-1   det. route 5     +37.5   0       +3.6 (FF)  --        0         --           signoff_8.rst
signoff-9  glob. rte  5     +25.7   n/r     +14.6 (FF) 0 (grt)   not run   84,669 cells release_1_4.rst
signoff-9  det. route 5     +37.5   0       +3.6 (FF)  --        0         --           release_1_4.rst
signoff-9  ECO route  5     --      --      --         --        stopped   --           release_1_4.rst
signoff-9  swaps      5     +30.2   0       +10.2 (FF) --        --        --           release_1_4.rst
signoff-9  sign-off   5     +30.2   0       +10.2 (FF) --        0         11,455       release_1_4.rst
eco-6      ECO route  5     n/r     n/r     n/r        --        0         --           eco_6.rst
signoff-10 ECO route  5     +37.6   0       +6.8 (FF)  --        0         --           release_1_5.rst
signoff-10 swaps      5     +37.6   0       +11.3 (FF) --        --        --           release_1_5.rst
signoff-10 sign-off   5     +37.6   0       +11.3 (FF) --        0         11,458       release_1_5.rst
metal-1    det. route 5     +37.5   0       +3.6 (FF)  --        0         --           metal_1.rst
metal-1    swaps      5     +37.6   0       +11.3 (FF) --        --        --           metal_1.rst
signoff-12 glob. rte  5     +25.7   n/r     +14.6 (FF) 0 (grt)   not run   --           release_1_6.rst
signoff-12 det. route 5     +36.2   0       +4.6 (FF)  --        0         --           release_1_6.rst
signoff-12 ECO route  5     +36.2   0       +7.0 (FF)  --        0         --           release_1_6.rst
signoff-12 swaps      5     +36.2   0       +11.1 (FF) --        --        --           release_1_6.rst
signoff-12 sign-off   5     +36.2   0       +11.1 (FF) --        0         11,458       release_1_6.rst
========== ========== ===== ======= ======= ========== ========= ========= ============ ===================

gating-1 is the CI variant's placement of the RTL with the fabric clock
gates, and its figures are not comparable with the sign-off flow's.
signoff-8 did not sign off: one register clock pin has 96.6 ps of slew at
TT (runs/signoff_8.rst). signoff-9 is the same RTL with the flow of commit 966df05, from
an empty build folder; its sign-off ran twice on the same final database,
the second time after the clock-slew rows left the pending list
(runs/release_1_4.rst). signoff-10 starts from signoff-9's route, whose
inputs had not changed, and reruns the ECO with the clock nets' non-default
rule taken off before its route (runs/eco_6.rst, runs/release_1_5.rst).
metal-1 is the flow to GDS with the M8 strap-end mend alone; its route and
ECO repeat signoff-10's, and its GDS showed the M3 gaps at the rail stacks
(runs/metal_1.rst). signoff-12 adds the rail stacks' 38 nm M3 pads; its
sign-off DRC column counts the deck's judged markers in the drawn windows,
and ``make metal-gaps`` read 0 markers over the whole die.

The second detailed route of route-3 and eco-5's route are timed from their
extracted wires (the ECO's extraction session, SS and FF). eco-2's +2.5 e is the repair's own
figure, with the new nets estimated, and that run was stopped in routing.
rc-gap compares route-3's global-route estimate with its extraction, and its
row gives the extracted figures. route-4's detailed route was cut off in its
fifth pass, with 17 markers after the fourth, by a shutdown of the machine.

Area at synthesis is standard-cell area without the macros. Area at
placement is the flow's design area, cells and macros, with its utilization.

runs/signoff.csv is generated: ``signoff run signoff/tx_dpd.toml --record``
writes it from the run's main figures (run signoff-12, which renewed those of
signoff-10), and later runs are compared with it.
