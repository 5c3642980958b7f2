signoff-8 and branch-1: the fabric clock gates through sign-off
================================================================

signoff-8 is one ``make signoff SIGNOFF_ARGS=--record`` at commit c6c2246,
the RTL with the fabric_clk clock gates (runs/gating_1.rst), in a fresh
clone with build/ linked to an empty folder, at the pinned 14 threads, from
11:14:19 to 14:53:24 (3 h 39 min 5 s), with one detailed route. It did not sign off: one
register clock pin has 96.6 ps of slew at TT against the 60 ps limit.
branch-1 is the trial of the fix on signoff-8's clock tree, through global
and detailed routing.

Verdict
-------

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 452 s
           fail slew/func/TT: 96.553 ps (at most 60), u_input.cap_word[44]$_DFF_P_/CLK; 1 of 10016 pins over
           fail slew/shift/TT: 96.553 ps (at most 60), u_input.cap_word[44]$_DFF_P_/CLK; 1 of 10016 pins over
   PASS  slack        36 of 36 items passed, 228 s
   PASS  gatesim      22 of 22 items passed, 680 s
   PASS  drc          3 of 3 items passed, 782 s
   PASS  routing      6 of 6 items passed, 826 s
   SIGNOFF FAIL tx_dpd (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: bench, coverage and mutants on the new RTL, both
netlists in gate simulation (22 of 22), equivalence, crossings, setup and
hold in both modes at every corner, DRC and LVS. The project's physical
report failed the same pin (``check clock_slew TT func FAIL largest 96.6
ps``, and the same in shift). The floorplan check passed with its new
clock_gates check (246 ``core_clk`` gates and 8 ``fabric_clk`` gates, each
with SE on ``scan_en``; chain 15 has 114 flops), and so did the scan shift
simulation (all 16 chains, chain 15 included), the reset simulation, the
views check (24 of 24) and the fault targets of each. The integration
figures count 10,270 ``scan_en`` loads (10,016 scan flops and 254 clock
gates) through 1,051 buffers and inverters, and chain 15 loads in 1.14 us
at the 100 MHz shift clock. ``--record`` rewrote runs/signoff.csv in the
clone. That copy is not committed, so the committed one stays that of
signoff-7, the last run that signed off.

signoff/pending lists the two failing items and the physical report's
clock_slew. ``signoff run -D variant=eco --only clocks`` on the same
database with those rows reads ``OPEN  clocks  14 of 16 items passed``.

Stage times
-----------

================================= ============ =====================================
Stage                             Wall time    Notes
================================= ============ =====================================
Synthesis                         2 min 55 s   79,772 cells, 254 clock gates
Floorplan                         1 min 40 s
Placement                         9 min 55 s
Clock tree                        3 min 35 s   3,965 hold buffers
Global routing and its repair     6 min 55 s   229 hold buffers, no overflow
Detailed routing                  1 h 10 min   5 passes, 0 markers, 34.5 GB
Fill                              24 s
ECO: extraction                   1 min 56 s
ECO: hold buffers                 58 min 33 s  timed out at 3,600 s, dropped
ECO: extraction and swaps         6 min 44 s   42 swaps
Final report and GDS              5 min 9 s
``signoff run``                   14 min 49 s  869 s, -j 14
================================= ============ =====================================

The detailed route took 13 min 15 s, 18 min 34 s, 13 min 38 s, 7 min 21 s
and 14 min 53 s for its five passes, with 24,556, 3,044, 1,699, 26 and 0
markers.

The failing clock pin
---------------------

``u_input.cap_word[44]`` hangs directly on ``clknet_4_0__leaf_core_clk_regs``,
a branch net of the register tree that drives nine leaf buffers and a
dummy load. The flop lies 40 um from the net's driver, a BUFx12 at
(31, 63) um. It is the only register on such a net. The database
written at the end of the clock tree stage (4_1_cts) already has it there,
and so do the global-route and routed databases. An OpenROAD session on the
final database with the extraction read:

.. code-block:: text

   Net clknet_4_0__leaf_core_clk_regs
    Wire capacitance: 25.80-25.80
    Number of loads: 11
    clkbuf_4_0__f_core_clk_regs/Y output (BUFx12_ASAP7_75t_L) (32, 63)
    u_input.cap_word[44]$_DFF_P_/CLK input (SDFHx1_ASAP7_75t_L) 0.34-0.46 (40, 31)
     u_input.cap_word[44]$_DFF_P_/CLK ... slew_max 104.224464

The flow's own slew repair before global routing judges clock pins on the
placement estimate, which read this pin under its 62 ps at SS, so it was
left alone (``0 clock pins above 62.0 ps at SS after repair``). The
extracted wire reads 104 ps at SS and 96.6 ps at TT.

Hold at FF
----------

Extraction left 79 hold endpoints under 12 ps at FF, the worst at +3.1 ps
on an SRAM data input (an estimate, typical view). The hold-buffer step
added 77 buffers and rerouted 725 nets, stopped with DRT-1231 on
``g_lane[17].u_lane.carry[13]/D`` after two passes (3,000 and 1,367
markers), freed that cell's nets and routed again (4,368 markers after the
first pass), and was cut off at 3,600 s, so the Makefile dropped it as it
provides. The 42 flavour swaps that followed took every register path and
the SRAM input to 10 ps or more, but not six ``sym_data`` port paths:

.. code-block:: text

   ECO hold: u_input.cap_word[59]$_DFF_P_/D at 6.8 ps
   ECO hold: u_input.cap_word[62]$_DFF_P_/D at 7.4 ps
   ECO hold: u_input.cap_word[54]$_DFF_P_/D at 8.0 ps

The path from ``sym_data[59]`` runs through one hold buffer and the input
buffer, both BUFx2 already in the slowest flavour, so no swap is left. This
is the gap between the estimate and the extraction on port nets that
runs/heads_1.rst found on the ``scan_in`` ports. sign-off read hold at FF
as +8.96 ps, within the 0 ps limit but under the block's 10 ps margin.

Fix
---

flow/grt_pre.tcl gives every register on a branch net, one that also
drives two or more tree buffers, a BUFx8 clock buffer of its own beside it,
before the slew repair. The 27 ps of hold uncertainty for the repair at
global routing, which went to the 16 scan chain heads, now goes to every
register fed through buffers alone from a ``scan_in``, ``sym_`` or ``obs_``
port (TX_DPD_GRT_PORT_HOLD_UNCERTAINTY in flow/config.mk, formerly
TX_DPD_GRT_SCAN_IN_HOLD_UNCERTAINTY), and flow/grt_post.tcl returns them to
10 ps as before.

branch-1
--------

The global-route stage ran alone at 14 threads, in a build folder of its
own, from signoff-8's clock-tree database with the changed hooks:

.. code-block:: text

   Gave u_input.cap_word\[44\]$_DFF_P_/CLK on the branch net clknet_4_0__leaf_core_clk_regs a buffer of its own
   Put 1 buffers in front of registers on branch nets
   0 clock pins above 62.0 ps at SS after repair
   Hold uncertainty 27 ps at 97 port registers, 16 of them scan chain heads: ...
   [INFO RSZ-0046] Found 351 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 416 hold buffers.

=========================================== ============ ============
Figure at global routing                    signoff-8    branch-1
=========================================== ============ ============
Registers on branch nets                    1            0
Registers with 27 ps of hold uncertainty    16           97
Hold endpoints repaired, hold buffers       217, 229     351, 416
Worst setup slack at SS (estimate)          +25.3 ps     +25.7 ps
Worst hold slack (estimate)                 +14.6 ps     +14.6 ps
Overflow                                    0            0
Cells after the scan_en repair              84,490       84,669
=========================================== ============ ============

The flow's detailed route then ran on branch-1's database, alone at 14
threads, in 1 h 5 min 55 s at up to 36.2 GB, with 24,498, 2,975, 1,661, 45,
1, 1 and 0 markers. A one-thread OpenROAD session extracted the routed
wires and timed them at SS and FF with the constraints of global routing:

.. code-block:: text

   worst slack max 37.5
   worst slack min 3.6
   largest clock-pin slew at SS: 59.030704 ps at u_input.lookahead[3]$_DFF_P_/CLK
   u_input.cap_word[44] clock pin slew: 13.131080 ps
   u_input.cap_word[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  199.3  218.9   19.6 (MET)
   u_pass.u_adapt.gradient[1][2]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  211.3  231.3   20.1 (MET)

The buffered pin reads 13.1 ps at SS in place of 104 ps, and the largest
clock-pin slew is 59.0 ps at SS (signoff-8 read 96.6 ps at TT for 104 ps at
SS). The
worst hold from a ``sym_data`` port is +19.6 ps at FF and from a ``scan_in``
port +20.1 ps, against +3.8 ps for ``sym_data`` on signoff-8's route before
its ECO. The worst hold of the route, +3.6 ps on a register-to-register scan
path (``u_coef_bank.g_entry[49].shadow_value[0]/SI``), is one that the
ECO's flavour swaps can take, as they took every register path of
signoff-8, but it also lies under the 5 ps below which the ECO tries hold
buffers first. This route has had no ECO, fill, GDS or sign-off.

A later one-thread OpenROAD session read the same routed database and its
extraction with the TT libraries of the kit and the SRAMs' views and the
func constraints:

.. code-block:: text

   largest clock-pin slew at TT: 51.818531 ps at u_input.lookahead[3]$_DFF_P_/CLK ; pins over 50 ps: 1

against the 60 ps limit at TT.

After the trial, the port-register search gained a guard for a buffer
without an output, which changes nothing where every buffer has one.

Against release 1.3
-------------------

========================================= ========================== ==========================
Figure                                    Release 1.3 (signoff-7)    signoff-8
========================================= ========================== ==========================
Verdict                                   SIGNOFF PASS, 28 checks    SIGNOFF FAIL, clocks
Clock gates, core_clk / fabric_clk        246 / 0                    246 / 8
Setup slack, func, SS / TT / FF           +23.4 / +139.5 / +189.0 ps +30.4 / +139.4 / +187.9 ps
Hold slack, func, SS / TT / FF            +26.7 / +18.1 / +10.1 ps   +26.2 / +17.1 / +9.0 ps
Clock-pin slew at TT, largest             43.8 ps                    96.6 ps
Power at TT (estimate)                    74.31 mW                   74.26 mW
Clock power (estimate)                    9.0 mW                     9.0 mW
Static IR drop (estimate)                 1.19%                      1.07%
Placed cells                              84,034                     84,490
Wire length                               586,651 um                 567,623 um
========================================= ========================== ==========================

Power and IR drop are estimates, because the SRAMs have typical views only.
