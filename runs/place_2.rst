place-2: placement with the corrected capture RTL
=================================================

place-2 repeats place-1 on the RTL of commit f775f2b, which writes the
observation slots with constant bases, with the reset pins given an input
delay in the constraints. The die, floorplan and flow settings are those of
place-1, with the flow scripts of that time, committed in d7b939a.

Results
-------

=================================== =========================== ===========================
Figure                              place-1                     place-2
=================================== =========================== ===========================
Placed cells                        76,159                      76,363
Design area                         14,412 um2, 48%             14,420 um2, 48%
Vt mix (SLVT share)                 8.9%                        9.2%
Worst setup slack, func, SS         +62.4 ps                    +70.0 ps
Worst setup slack, shift, SS        +439.7 ps                   +483.1 ps
Unconstrained endpoints             2 (reset synchronizers)     0
Supply pins off their nets          8,866                       9,608
Floorplan and scan check            pass                        pass (utilization 47.4%)
=================================== =========================== ===========================

The worst func path now runs from the word history in group 0 to the table
select of lane 5, which is the S2 stage the plan names as the hardest:

.. code-block:: text

   u_input.g_group[0].previous_part[12]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)  158.9
   _080027_/Y (INVx4_ASAP7_75t_R)                                      244.4
   place7330/Y, place7329/Y, place7328/Y (fanout buffers)              505.4
   _105195_ .. _105260_ (table select, six gates)                      798.6
   g_lane[5].u_lane.entry[1]$_DFF_P_/D                                 868.4
   data required time                                                  938.4
   slack (MET)                                                          70.0

The symbol bit drives the select of 26 and 27 table multiplexers through
three buffers, and that fanout takes 346 ps, more than the select itself.

Supply pins
-----------

The repair buffers were still off VDD and VSS. ``global_connect`` on this
database cleared every one (``make check-place``: 0 supply pins off their
nets, every check passing), so the placement hook now runs ``global_connect``
after repair. The next run of the flow applies it. The picture in
doc/tx_dpd_place.png is drawn from this database: the four lane groups now
lie in rows from north to south in the east half, the input flops at the
west edge, and the banks and broadcast copies west of the lanes.

Clean rebuild
-------------

``.ci/run`` on a fresh clone of commit 9c3b895, with four threads, rebuilt the
design from synthesis to placement in about 40 minutes and gave the same
figures: 76,363 cells, +70.0 ps worst setup slack, SLVT 9.2%. With
``global_connect`` in the placement hook, ``make check-place`` passed every
check there, as did the floorplan check, its failure on the broken copy,
``signoff --early`` and the function checks (6 passed, 0 failed).
