place-1: first placement at 1.0 GHz
===================================

The design was synthesized with TAPS = 5, floorplanned on a 215.46 by
143.64 um die (1.5:1, sized from the first synthesis at 48%), given scan
flops and 16 stitched chains, and placed with timing-driven global placement,
repair and detailed placement (``make place``). The RTL was that of commit
54f0840, and the flow scripts were those later committed in d7b939a.

Results
-------

=================================== ======================================
Figure                              Value
=================================== ======================================
Placed cells                        76,159 (taps included)
Design area                         14,412 um2, 48% of the core
Vt mix                              LVT 15,493, RVT 53,909, SLVT 6,757 (8.9%)
Scan chains                         15 of 660 or 661 flops, 1 of 114
Worst setup slack, func, SS         +62.4 ps (TNS 0)
Worst setup slack, shift, SS        +439.7 ps (TNS 0)
Floorplan and scan check            all checks pass
``signoff --early``                 PARTIAL, every judged check passes
=================================== ======================================

The worst func path is the DAC output budget, from the S5 flop of lane 31 to
``dac_code[252]``:

.. code-block:: text

   g_lane[31].u_lane.dac_code[4]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)   88.1
   _073595_/Y (INVx1_ASAP7_75t_R)                                   120.7
   place7528/Y (BUFx2_ASAP7_75t_L)                                  178.8
   output455/Y (BUFx2_ASAP7_75t_L)                                  256.8
   dac_code[252] (out)                                              257.6
   data required time                                               320.0
   slack (MET)                                                       62.4

Register-to-register paths in the core domain have more slack than the port
paths, so the placed timing target (no worse than -50 ps) is met in both
modes. The shift figure comes from ``make timing-shift`` on the same
database, which reads the shift constraints alone.

Faults found by the placed-design check
---------------------------------------

``make check-place`` failed on this database, and both faults are open:

.. code-block:: text

   check timing_setup           FAIL  3 lines from check_setup: Warning: There are 2 unconstrained endpoints.
       u_core_reset_sync.meta$_DFF_P_/D
       u_fabric_reset_sync.meta$_DFF_P_/D
   check supply_pins            FAIL  8866 supply pins off their nets place7545/VDD place7545/VSS ...

The reset pins are bounded by ``set_max_delay`` alone, which OpenSTA's
``check_setup`` still counts as unconstrained, and the buffers that
placement repair inserts are not joined to VDD and VSS until a later
``global_connect``. The fix for the second is a ``global_connect`` after
repair in the placement hook.

What is not shown
-----------------

The placement picture (``doc/tx_dpd_place.png``) shows that the placer
clusters each lane group and the broadcast logic in the middle of the core,
rather than in the planned rows of lanes from north to south. No region
constraint holds the lanes in rows yet. Hold, clock tree and routing were not
run.
