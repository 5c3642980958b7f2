route-1: first routing trial, stopped
=====================================

The cts-1 database (grid without M8 straps) was copied to the variant r1 and
routed with the platform's global-route settings, on eight threads. Global
routing had no overflow and repair after it found no setup violation and
inserted 107 hold buffers. Detailed routing was stopped in its second
iteration, after 70 minutes, because it was converging too slowly to serve.

================================ ===============
Figure                           route-1
================================ ===============
Global route overflow            0
Wire on M2, M3, M4 (iteration 0) 167k, 179k, 149k um
Wire on M5, M6, M7 (iteration 0) 17k, 33k, 0.4k um
Violations after iteration 0     30,662
Router memory                    27.8 GB peak
================================ ===============

Most violations were on M2, where the cell pins are reached:

.. code-block:: text

   Viol/Layer     M1    V1    M2    V2    M3    V3    M4
   EOL             0     0  2059     0   262     0   157
   Metal Spacing 104     0   726     0  1202     0   401
   Recheck        25     0  4689     0  2639     0   493
   Short           0     3  2922    76  1301     4   340
   eolKeepOut      0     0 10488     0   924     0   664

The platform derates every routing layer by 0.25, so global routing kept
nets on M2 to M4 and left M7 almost empty. From the next run, flow/grt_pre.tcl
derates M2 by 0.55, M3 by 0.40, M4 by 0.35 and M5 to M7 by 0.15. On the cts-2
database that cut the global-route demand on M2 from 330k to 219k and
raised M5 from 30k to 78k and M6 from 58k to 123k, with no overflow. The
placement was not changed, since the placer reads the platform's settings.
