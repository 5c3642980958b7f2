Runs
====

Each row is one run of the flow on the full design. Slack is the worst setup
slack at the slow corner (SS, 0.63 V, 100 C) with 5% derate and 30 ps of
uncertainty. Before the clock tree the clocks are ideal and wires are
estimated from placement, and the hold figure then means little. Overflow is
that of global placement (no global route has been run yet). DRC is not
counted before routing, and n/r marks a figure that was not recorded.

========= ========== ===== ======= ======= ========== ========= ========= ============ ===================
Run       Stage      TAPS  WNS ps  TNS ps  Hold ps    Overflow  DRC       Area um2     Record
========= ========== ===== ======= ======= ========== ========= ========= ============ ===================
synth-1   synthesis  7     --      --      --         --        --        10,841       first_synthesis.rst
synth-2   synthesis  5     --      --      --         --        --        9,956        first_synthesis.rst
synth-3   synthesis  9     --      --      --         --        --        11,860       first_synthesis.rst
place-1   placement  5     +62     0       -9 (idl)   n/r       not run   14,412 (48%) place_1.rst
place-2   placement  5     +70     0       -6 (idl)   0.19      not run   14,420 (48%) place_2.rst
cts-1     clock tree 5     +36.5   n/r     +10.2      --        not run   49% util     cts_1.rst
========= ========== ===== ======= ======= ========== ========= ========= ============ ===================

Area at synthesis is standard-cell area without the macros. Area at
placement is the flow's design area, cells and macros, with its utilization.
