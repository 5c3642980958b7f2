heads-1: hold margin for the scan chain heads at global routing
===============================================================

Cause
-----

signoff-6 left two hold endpoints under the 10 ps margin at FF after the
post-route ECO, both scan inputs of chain heads fed from the ``scan_in``
ports (signoff-5, on the same route and without the hold swaps, failed on
the first of them at -1.4 ps). sign-off read in signoff-6:

.. code-block:: text

   Startpoint: scan_in[6] (input port clocked by core_clk)
   Endpoint: u_coef_bank.g_entry[15].active_value[5]$_DFF_P_
                                           0.0026   slack (MET)
   Startpoint: scan_in[3] (input port clocked by core_clk)
   Endpoint: u_broadcast.g_group[0].table_copy[254]$_DFF_P_
                                           0.0092   slack (MET)

The next endpoint, register to register, was at +10.1 ps. The repair at
global routing had left every hold endpoint at +15.0 ps or more on the
estimate, with the clocks' 10 ps of hold uncertainty. ``make rc-compare``
(runs/signoff_5.rst) found the gap on these paths in the port's driving cell
and the input buffer: the estimate gives each short port net a via stack and
a stub to the gcell centre, and extraction read the two cells 15 ps faster.
The path from ``scan_in[6]`` went from the estimate's +15.0 ps to -1.9 ps
extracted, and the swaps of the ECO took it only to +2.1 ps.

A hold margin of 27 ps for every endpoint at global routing found 7,269
endpoints (the h27 trial of runs/signoff_5.rst). The gap is the port paths',
so the margin belongs on them alone.

Fix
---

flow/grt_pre.tcl finds the register behind each ``scan_in`` port through
every buffer on the way, hold buffers of the earlier stages included, and
fails unless it finds one head for each port. The heads' clock pins get
TX_DPD_GRT_SCAN_IN_HOLD_UNCERTAINTY = 27 ps of hold uncertainty (flow/config.mk)
in place of the clocks' 10 ps for the repair at global routing, so that the
15 ps repair margin leaves them 32 ps on the estimate, about 15 ps after the
17 ps that extraction took off. flow/grt_post.tcl returns them to the clocks'
10 ps before the constraints are written, as it does for the SRAM clock pins.

The post-route ECO changes with it. Its hold buffers now go in only when the
worst extracted hold at FF is under ECO_HOLD_BUFFER_BELOW = 5 ps, since each
pass of its incremental route reads the whole die (12 minutes a pass in
signoff-6) and the flavour swaps, which need no routing, took 18 of
signoff-6's 20 endpoints under 10 ps to 10.7 ps or more. An ECO route that
stops with DRT-1231 now frees the nets of the named pins' cells, clock nets
aside, and routes once more.

Trial at global routing
-----------------------

The global-route stage ran again, alone at 14 threads, on signoff-6's clock
tree database (the same as signoff-5's), with the changed hooks:

.. code-block:: text

   Hold uncertainty 27 ps at the 16 scan chain heads: g_lane\[13\].u_lane.carry\[2\]$_DFF_P_ ...
   [INFO RSZ-0046] Found 252 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 280 hold buffers.
   worst slack max 26.5
   worst slack min 15.0

=================================== ================= =================
Global routing                      signoff-6         heads-1 trial
=================================== ================= =================
Hold endpoints repaired             240               252
Hold buffers added                  260               280
Setup, SS, estimate                 +26.5 ps          +26.5 ps
Hold, estimate (10 ps uncertainty)  +15.0 ps          +15.0 ps
Overflow                            0                 0
=================================== ================= =================

Twelve more endpoints and twenty more buffers, with setup unchanged.

After routing
-------------

signoff-7 ran the changed flow from an empty build folder and repeated the
trial's global route exactly (252 endpoints, 280 buffers, +26.5 and +15.0
ps). A one-thread timing session on the ECO's last extraction, at FF, read
the path from each scan input:

=========== =========== ===========
Port        signoff-6   signoff-7
=========== =========== ===========
scan_in[6]  +2.6 ps     +29.1 ps
scan_in[3]  +9.2 ps     +30.1 ps
worst head  +2.6 ps     +17.9 ps (scan_in[0])
=========== =========== ===========

The signoff-6 figures are sign-off's. No chain head was among the 39
endpoints under 12 ps after routing, and sign-off's worst hold at FF moved
from +2.6 ps on ``scan_in[6]`` to +10.1 ps register to register
(runs/release_1_3.rst).

The hold-buffer step of the ECO ran, since the worst extracted hold was
+4.7 ps, 0.3 ps under its 5 ps threshold. Its route stopped with DRT-1231 on
the same pin as in signoff-6, the second route after freeing that cell's
nets did not finish within the hour, and the step was dropped. The swaps
alone then reached +10.1 ps. The threshold was set from signoff-6 alone,
and a threshold of 4 ps would have saved that hour here. The ECO route
itself still does not converge on this block: see runs/release_1_3.rst.
