tx_dpd integration guide
========================

tx_dpd is one transmit lane built as a flat hard macro, and the module places
it eight times, once per lane. Each instance takes its symbols on the west
edge, drives its DAC codes on the east edge, meets the monitor ADC on the
north edge and has its host port, clocks, resets and scan pins on the south
edge. The supplies come in on M9, and every layer from M1 to M8 is obstructed
over the whole block. This guide covers what you need to place, supply, clock,
constrain and test the eight instances. The ports and registers themselves
are specified in the interface specification.

Every figure names the run it comes from. route-2 and route-3 are routed
databases, and signoff-1 to signoff-4 are the sign-off runs that judged them.
The released block is the final database of signoff-12, built from an empty
build folder with one detailed route; it carries the present grid,
floorplan and placement. The post-route ECO added 35 hold buffers, routed
incrementally, and made one flavour (threshold-voltage) swap. The grid keeps
the M9 and M8 straps of route-3, but its rail stacks are thinned to one in
three along each M9 strap, each with an 18 by 38 nm M3 pad, and an M8 strap
end runs on over a stack pad of its own net that it would cut. Its sign-off
verdict is SIGNOFF PASS, with 28 checks passed and none open
(runs/release_1_6.rst). A figure marked STA comes from
static timing in OpenROAD with the corner's kit libraries, the extracted
parasitics and the mode's constraints. The signoff-12 STA figures (port,
reset, hold margin and ``scan_en`` timing) and the register positions, scan
chains and ``scan_en`` loads are printed by ``make integration-figures`` on
signoff-12's final database, in the same ``make signoff``. The pin positions
and the supply straps are read from signoff-12's abstract. The supplies, IR
drop, power, clock insertion, port register arrivals and slack come from
signoff-12 unless marked otherwise. Power, IR drop and every path that ends at
an SRAM pin are estimates, because the SRAMs have typical views only. The
outline read-back comes from the physical report on signoff-12's final
database. The track grid is still the one read from route-2, and it is
marked so. The outline, pins and grid are given by the rules that place them
as well as by their positions, so that the next floorplan can be read off the
same rules.

Outline
-------

The die is 215.46 by 143.64 um (30,948.7 um2), a 1.5:1 rectangle with the
west and east edges short. The core stands 1.08 um inside it on every edge
and measures 213.30 by 141.48 um. Both come from the floorplan settings
DIE_AREA and CORE_AREA, and the outline is frozen with the RTL. The physical
report read the outline back from signoff-12's final database with no error.

Inside, the seven SRAM macros line the north edge and the 32 lanes fill the
southern 75 um of the core (TX_DPD_LANE_SPAN), lane 0 northmost. None of this
is visible to the module, because the abstract covers the block.

Pins
----

The 472 signal pins all lie on the die edge. West and east pins are on M4,
which runs across those edges, with shapes 0.240 by 0.024 um. North and south
pins are on M5, with shapes 0.024 by 0.240 um. The placer snaps each pin to
the nearest track. In route-2 the M4 tracks lie at y = 0.012 + n * 0.048 um
and the M5 tracks at x = 0.012 + n * 0.048 um.

The lane rule sets the west and east pins. With a lane span of 75 um starting
at the core's lower edge (y = 1.08 um), lane k is centred at

.. code-block:: text

   y(k) = 1.08 + 75 - (k + 0.5) * 75 / 32        lane pitch 2.344 um

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins and rule
     - Span in signoff-12 (um)
   * - West
     - M4
     - ``sym_data[2k+1]`` at y(k) + 0.3 and ``sym_data[2k]`` at y(k) - 0.3,
       ``sym_valid`` at the middle of the lanes
     - y 1.932 to 75.228, ``sym_valid`` at 38.604
   * - East
     - M4
     - ``dac_code[8k+7]`` at y(k) + 3.5 * 0.293 down to ``dac_code[8k]``,
       0.293 um apart, ``dac_valid`` at the middle of the lanes
     - y 1.212 to 75.948, ``dac_valid`` at 38.604
   * - North
     - M5
     - ``obs_sample[9:0]``, ``obs_valid`` and ``obs_phase[4:0]`` from west to
       east, 0.96 um apart, centred over the capture block between the macro
       groups
     - x 125.964 to 140.364
   * - South
     - M5
     - clocks, resets, scan and host port, placed from the middle of the edge
     - x 43.740 to 165.276

The capture block runs from the core's left edge plus four transmit SRAMs
(16.72 um each) and two pin channels (TX_DPD_SRAM_CHANNEL, 10 um) to the
core's right edge less one observation SRAM (16.72 um), one channel and the
register file (8.36 um). That puts its middle at x = 133.63 um.

The south edge is laid out from its middle at x = 107.73 um.

.. list-table::
   :header-rows: 1

   * - Pins
     - Rule
     - x in signoff-12 (um)
   * - ``core_clk``
     - middle
     - 107.724
   * - ``core_rst_n``
     - 2 um west
     - 105.708
   * - ``scan_en``
     - 4 um west
     - 103.740
   * - ``fabric_clk``
     - 3 um east
     - 110.748
   * - ``fabric_rst_n``
     - 5 um east
     - 112.716
   * - ``scan_in[c]`` and ``scan_out[c]``, c = 0 to 14
     - ``scan_in[c]`` 7 + 4c um west, ``scan_out[c]`` 1 um further west
     - 100.716 (``scan_in[0]``) to 43.740 (``scan_out[14]``)
   * - Host port
     - from 8 um east, 0.48 um apart: ``ahb_hsel``, ``ahb_hwrite``,
       ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_htrans``,
       ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_haddr``, then
       ``ahb_hwdata[b]`` and ``ahb_hrdata[b]`` in turn
     - 115.740 to 161.820
   * - ``scan_in[15]``, ``scan_out[15]``
     - 2 and 3 um past the host port
     - 164.268, 165.276

Placing eight instances
-----------------------

Place the eight instances in one column with their west edges in line, so
that every lane takes its symbols from the west and drives its serializer on
the east. Use R0 and MX only. MX mirrors the block about its horizontal axis,
which swaps the north and south edges and keeps west and east. MY and R180
would put the symbol inputs on the east edge, and they would also move the
north and south pins off the M5 tracks, because 215.46 - 2 * 0.012 um is not a
whole number of 0.048 um pitches.

An MX copy keeps every pin on track. The M4 tracks start 0.012 um above the
block's lower edge, and 143.64 - 2 * 0.012 = 143.616 um is exactly 2,992
pitches, so a mirrored M4 pin lands on a track of the same grid. Lay the
module's M4 and M5 tracks like the block's (offset 0.012 um, pitch 0.048 um)
and place every instance origin on a multiple of 0.048 um in x and in y.

Alternating R0 and MX puts the edges of neighbours face to face in pairs. An
R0 instance with an MX instance above it shares one channel for the
observation pins, 16 pins on each side within 14.4 um. The MX instance and the
R0 instance above it share one channel for the host ports, clocks, resets and
scan, 134 pins on each side within 121.5 um. Size each channel for the
module's routes to those pins.

The abstract obstructs M1 to M8 over the whole outline, so the module can
neither place cells over the block nor route across it below M9. The block's
own cells stay in the core, 1.08 um inside the die, and its pins reach
0.24 um in from the die edge. Any halo around the instances is therefore for
the module's own pin access and placement. The west and east edges are the
densest, with eight M4 pins in each 2.344 um lane.

Supplies
--------

The block's supply pins are its M9 straps. They run north to south over the
core height, 0.8 um wide, one strap of each net every 2.7 um, 0.55 um apart
(flow/pdn.tcl). MX leaves every strap where it is, so the straps of all eight
instances line up in a column. route-2 had 1.0 um straps every 5.4 um.

=========== ======= ========================= ============= ==========
Net         Straps  Centres (um)              Length (um)   Run
=========== ======= ========================= ============= ==========
VSS         79      x = 2.08 + 2.7k, k 0..78  141.5, 141.6  signoff-12
VDD         79      x = 3.43 + 2.7k, k 0..78  141.5         signoff-12
=========== ======= ========================= ============= ==========

The table is read from the abstract LEF of signoff-12 (make views). The straps
are those of route-3, and below them signoff-12 keeps the via stacks of one
rail in three along each M9 strap.

Below the pins, 0.32 um M8 straps lie over the rails of their own net, and via
stacks run from each M9 strap to the M1 and M2 rails and to the M4 supply
pins of the SRAMs. No supply runs on M3 to M7. The abstract leaves M9 and Pad
open over the block. Join each instance net for net, either with M9 straps of
the module laid along the block's straps or with Pad straps across the block
and V9 cuts onto them. With every instance at the same x, the strap positions
repeat in each one, so one module strap can serve the whole column.

The specification allows a static drop of 3% per rail, 21 mV at the typical
0.7 V. The block is designed for half of it, measured from its own M9 pins,
and the module grid has the rest.

=============================================== ==================== ==========
Figure                                          Value                Run
=============================================== ==================== ==========
Limit per rail                                  3% (21 mV)           specification
Block share, design                             1.5% (10.5 mV)       design plan
Block drop on the worse rail (estimate)         1.07% (7.48 mV)      signoff-12
Left for the module at that drop (estimate)     1.93% (13.5 mV)      signoff-12
Block drop with route-2's grid (estimate)       1.64% (11.5 mV)      signoff-1
Power, workload at 1.0 GHz, TT (estimate)       74.3 mW              signoff-12
of which macros, clock, leakage (estimate)      40.9, 9.0, 1.0 mW    signoff-12
=============================================== ==================== ==========

In signoff-1 the register file drew 8.0 mW in the workload, and the worst
drop was at its pins, with one VDD strap across its 8.36 um width and one V5
cut in each SRAM via stack. route-3's grid puts three straps of each net
across it and four V5 cuts in each stack, and signoff-2 read 0.69% on the
worse rail, with the SRAM powers as fixed figures.

Clocks
------

Both clocks enter at the south edge. The tables give the insertion delay from
the clock pin to the register and macro clock pins of one instance, with the
BUFx4 driving cell that the constraints put on each clock port.

================ ====== ===== ======================== ===== ======================== ==========
Clock, mode      Corner Regs  Registers min/mean/max   Skew  SRAM clock pins          Run
                              (ps)                     (ps)  (ps)
================ ====== ===== ======================== ===== ======================== ==========
core_clk func    SS     9,902 283.7 / 312.1 / 380.5    96.8  305.5 to 321.1           signoff-12
core_clk func    FF     9,902 168.0 / 183.4 / 226.7    58.7  180.3 to 190.1           signoff-12
core_clk shift   SS     3,186 297.5 / 310.5 / 336.9    39.4  305.5 to 321.1           signoff-12
core_clk shift   FF     3,186 174.9 / 183.6 / 204.2    29.3  180.3 to 190.1           signoff-12
fabric_clk func  SS     114   144.4 / 149.7 / 154.4    10.0  none                     signoff-12
fabric_clk func  FF     114   83.3 / 86.2 / 88.9       5.6   none                     signoff-12
fabric_clk shift SS     17    144.4 / 145.1 / 145.6    1.2   none                     signoff-12
fabric_clk shift FF     17    83.3 / 84.0 / 84.3       1.0   none                     signoff-12
================ ====== ===== ======================== ===== ======================== ==========

In shift mode only the registers outside the clock gates are counted, because
the timer gives the others no clock edge while the gates are held open.

The port budgets count from the mean register arrival inside the block, not
from the clock pin. Balance each instance's ``core_clk`` pin as a sink with
that insertion, 312.1 ps at SS and 183.4 ps at FF (signoff-12), against the
module registers that drive ``sym_data``, ``sym_valid``, ``obs_sample`` and
``obs_valid`` and that capture ``dac_code``, ``dac_valid`` and ``obs_phase``.
The insertion shrinks by 128.7 ps from SS to FF, so balance at each corner
with the block's own timing model instead of one fixed figure. Balance
``fabric_clk`` the same way against the host fabric, at 149.7 ps at SS and
86.2 ps at FF (signoff-12). The two clocks are asynchronous, so they need no
balance between them.

Inside the block every port register lies within 50 ps of its clock's mean
arrival (farthest +26.2 ps at SS, +22.3 ps at TT, +20.7 ps at FF, signoff-12),
and the budgets below already include that spread. The timing models are
written from an ideal edge at the clock port, without the driving cell, and
their mean arrivals are listed with the views.

Port budgets
------------

Each functional port has an input or output delay for the module's side,
counted from the mean register arrival of its clock. The block has the rest
of the period less 30 ps of setup uncertainty. The setup figures are at SS and
the hold figures at FF, both in func mode and both signoff-12 STA. The register
positions are measured on signoff-12's database from the cell centre to the die edge that
carries the pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Module max, min (ps)
     - Block (ps)
     - Setup SS (ps)
     - Hold FF (ps)
     - Port registers
   * - ``sym_data``, ``sym_valid``
     - core
     - in 450, 0
     - 520
     - +184.2
     - +20.5
     - median 14.0 um in, 38 of 64 within 20 um, farthest 68.8 um, the
       ``sym_valid`` copies 130.1 to 157.5 um in
   * - ``dac_code``, ``dac_valid``
     - core
     - out 650, 0 at 8 fF
     - 320
     - +75.5
     - +33.7
     - median 6.0 um in, 149 of 256 within 10 um, farthest 84.1 um,
       ``dac_valid`` 72.7 um in
   * - ``obs_sample``, ``obs_valid``
     - core
     - in 400, 0
     - 570
     - +306.4
     - +32.0
     - median 6.1 um in, farthest 42.3 um
   * - ``obs_phase``
     - core
     - out 500, 0
     - 470
     - +279.3
     - +71.0
     - 56.3 to 59.0 um in
   * - AHB inputs
     - fabric
     - in 1600, 0
     - 2370
     - +1622.8
     - +15.7
     - nearest within 3.9 um and all 110 within 5.0 um, for the 55 of 63
       inputs that load a register
   * - AHB outputs, all from flops
     - fabric
     - out 1600, 0
     - 2370
     - +2206.9
     - +40.6
     - within 3.9 um
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - core
     - 500, 0
     - 470
     - +200.9
     - +21.3
     - chain ends
   * - ``scan_in[15]``, ``scan_out[15]``
     - fabric
     - 2000, 0
     - 1970
     - +1788.6
     - +31.5
     - chain ends

Every port group has positive setup and hold slack at both SS and FF
(signoff-12 STA). The least is the hold slack of the AHB inputs at FF,
+15.7 ps from ``ahb_hwdata[6]`` to the data input of its register
``u_host.scratch[6]`` (signoff-12 STA). In shift mode every port has 2 ns (20%
of the 10 ns period) at both ends. Clock ports are driven by BUFx4 and all
other inputs by BUFx2, and the outputs carry 8 fF on the DAC bus and 4 fF
elsewhere. The resets have no port budget. Each is bounded to 1,000 ps from
the pin to the first flop of its synchronizer, with no hold check, and met
that at SS with +882.3 ps on ``core_rst_n`` and +935.2 ps on ``fabric_rst_n``
(signoff-12 STA).

The DAC bus has 350 ps left after its output clock. A code must be at its pin
within 1000 - 650 = 350 ps of the ``core_clk`` edge at the mean arrival, or
320 ps after the setup uncertainty, and this includes the S5 register's own
distance from the mean. The latest code (lane 30, ``dac_code[243]``) met
this with +75.5 ps at SS, so it reaches its pin 244.5 ps after that edge
(signoff-12 STA). The serializer then has the remaining 650 ps of the cycle, less
its own setup, uncertainty and wire. At FF the earliest code change meets a
minimum output delay of 0 with +33.7 ps of hold slack (signoff-12 STA).

The plan puts the S0 and S5 flops next to their edges. In signoff-12's
placement they spread further in (up to 68.8 um on the west and 84.1 um on
the east edge) and still met their budgets. The six ``sym_valid`` copies and
the ``dac_valid`` register sit deeper in the lane band, where their loads
are.

Resets
------

Each reset is asynchronous at its pin and passes through a two-flop
synchronizer in its own domain. Hold each low for at least 16 ns (4
``fabric_clk`` cycles, 16 ``core_clk`` cycles) with both clocks running. You
can assert them together or apart, in any order, and a reset of one instance
leaves the other seven untouched.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Clears
     - Keeps
   * - ``core_rst_n``
     - both banks, bank_sel, the fill count (``dac_code`` at 0x80), captures
       and passes, the core registers
     - the capture memories and the register file, the fabric registers,
       ``dac_valid`` following ``sym_valid``
   * - ``fabric_rst_n``
     - SCRATCH, the AHB state, the fabric side of the host channel
     - every core register, both banks, a running capture or pass, the
       datapath

After ``core_rst_n`` falls, every lane sends 0x80 from the third ``core_clk``
edge. After it rises, the ``dac_valid`` cycles that echo the first six words
taken still carry 0x80. Core-side host addresses get ERROR while the core is
in reset, and a core-side access whose address phase comes 4 ``fabric_clk``
cycles or more after ``core_rst_n`` rises is carried out.

From the third ``fabric_clk`` edge after ``fabric_rst_n`` falls until the
third after it rises, HREADYOUT is low. The fabric logic leaves reset at the
second ``fabric_clk`` edge after the pin rises. A transfer accepted during the
reset, or in its data phase when the reset began, ends with ERROR after it.
The core keeps everything, so a write already in flight at the core may or
may not take effect.

Scan
----

With ``scan_en`` high, every clock gate is open and the flops form 16 chains,
each within one clock domain, so no lockup latch is needed. A shift runs at
100 MHz on both clocks. The scan flops have an inverting output, so a pattern
comes out inverted from a chain of odd length. Hold ``scan_en`` low in
functional operation.

=============================== ========== ===== ================= =========== ==========
Chains                          Clock      Flops Load at 100 MHz   Pattern out Run
=============================== ========== ===== ================= =========== ==========
0 to 14, except 3 and 11        core_clk   660   6.60 us           as sent     signoff-12
3 and 11                        core_clk   661   6.61 us           inverted    signoff-12
15                              fabric_clk 114   1.14 us           as sent     signoff-12
=============================== ========== ===== ================= =========== ==========

``scan_en`` drives the SE pin of every scan flop and the test enable of every
clock gate, 10,270 pins in all (10,016 scan flops and 254 clock gates),
through one buffered tree of 1,051 buffers and inverters (signoff-12). The
constraints hold it constant by case analysis in both modes, so sign-off never
times it. With the case analysis released in the shift constraints,
signoff-12 STA gives these figures:

============================================== ============= ==============
Figure                                         SS            FF
============================================== ============= ==============
Pin to the farthest SE pin, core domain        629.3 ps      332.1 ps
Pin to the farthest SE pin, fabric domain      430.3 ps      219.7 ps
Setup slack, 100 MHz, 2 ns input delay         +7,191.9 ps   +7,555.0 ps
Hold slack, minimum input delay of 0           +36.0 ps      +15.0 ps
============================================== ============= ==============

Change ``scan_en`` at least 788.8 ps at SS (432.8 ps at FF) before the
``core_clk`` edge at the mean arrival that must capture the new value. The
change may come up to 27.0 ps at FF (58.4 ps at SS) before the edge that
must still capture the old value, because the SE pin with the least hold slack
lies behind the tree. Both times are counted from the func mode's mean arrival
instead of the shift mode's, so they can be off by the difference between the
two in the clock table. Both clocks run at 100 MHz with no fixed phase, so
keep the same distance from the ``fabric_clk`` edges.

Hold margin for flat timing
---------------------------

If the module times the instances flat from their netlist and parasitics
instead of from the timing models, its own uncertainty and derates apply to
the block's paths. The block's hold margin is what that may cost before hold
misses appear inside it. The figures include the block's 10 ps of hold
uncertainty and 5% early derate.

============================================== ============== ================ ============
Paths, func mode                               SS (ps)        FF (ps)          Run
============================================== ============== ================ ============
Register to register, all and flops only       +28.3, +28.3   +11.1, +11.1     signoff-12 STA
Every path                                     +28.3          +11.1            signoff-12
From the word-valid and bank-select registers  +39.7          +15.6            signoff-12
Symbol, observation and AHB inputs             +50.2, +96.1,  +20.5, +32.0,    signoff-12 STA
                                               +46.9          +15.7
============================================== ============== ================ ============

At FF the worst register path runs from the shadow coefficient register
u_coef_bank.g_entry[5].shadow_value[2] to a scan input of the active
register u_coef_bank.g_entry[57].active_value[2], between two flops
(signoff-12 STA). The paths to the transmit SRAM pins, which missed hold
by 6.6 ps in signoff-3, have at least as much; they rest on the SRAMs' typical
views and are estimates. Flat timing that adds more than 11.1 ps of hold
pessimism at FF, such as a larger hold uncertainty or early derate, shows hold
misses inside the block. Time the block from its models, or keep the module's
extra hold margin below that figure.

Estimates from the SRAM views
-----------------------------

The SRAMs have typical views only, and these figures rest on them:

* every path into or out of an SRAM, which uses the same typical view at SS,
  TT and FF with a derate of 0.90 and 1.10 instead of the kit's 0.95 and 1.05,
* the power (74.3 mW at TT, 40.9 mW of it in the macros, signoff-12) and the
  static drop (1.07%, signoff-12), which take the SRAM powers as fixed
  figures.

No port path passes through an SRAM (signoff-12 STA), so the port budgets and the
timing models' port arcs do not rest on the SRAM views. The clock arrival at
the SRAM clock pins is kit-cell timing up to the pin. The GDS cells of the
SRAMs are empty, because the macros have abstracts only, and the module's
layout must supply them.

Hand-off views
--------------

``make views`` writes the views into build/views from the final database
(signoff-12's for release 1.6, the release this guide covers, signoff-10's
for release 1.5, signoff-9's for release 1.4, signoff-7's for release 1.3, signoff-6's for release 1.2,
signoff-4's for release 1.1 and signoff-3's for release 1.0).

========================== ============================== ==========================================
View                       Files                          Contents
========================== ============================== ==========================================
GDS                        tx_dpd.gds                     the final layout, with empty SRAM cells
Abstract LEF               tx_dpd.lef                     the outline, signal pins, and M9 supply
                                                          pins, with M1 to M8 obstructed over the
                                                          whole block and M9 open
Liberty, late              tx_dpd_SS.lib, tx_dpd_FF.lib   timing models of the routed block at SS
                                                          and FF for setup (read_liberty -max),
                                                          with the die footprint as area and VDD
                                                          and VSS as supply pins
Liberty, early             tx_dpd_SS_early.lib,           the same models for hold (read_liberty
                           tx_dpd_FF_early.lib            -min): equal input arcs, and the early
                                                          clock-to-output delays
Verilog                    tx_dpd.v, tx_dpd_pg.v          the netlist without physical-only cells,
                                                          and every cell with supply pins for LVS
SPEF                       tx_dpd.spef                    parasitics extracted from the final
                                                          database, one process corner for SS and FF
SDC for the models         tx_dpd_model.sdc               the func constraints without the clock
                                                          drivers, from which the models are written
SDC for the module         tx_dpd_func_SS.sdc,            the constraints of each mode and corner,
                           tx_dpd_func_FF.sdc,            without the SRAM derates; the input
                           tx_dpd_shift_SS.sdc,           budgets count from virtual clocks
                           tx_dpd_shift_FF.sdc            core_clk_inputs and fabric_clk_inputs,
                                                          the output budgets from core_clk_outputs
                                                          and fabric_clk_outputs, which carry the
                                                          early and late latencies the other way
                                                          round; the latencies are those of the
                                                          register nearest the mean arrival
Mean arrivals              arrival_SS.txt, arrival_FF.txt the mean register arrival of each clock
                                                          and mode from an ideal edge at the port
========================== ============================== ==========================================

Reading the timing models
-------------------------

Each corner has two libraries with the cell tx_dpd: the late one for setup and
the early one for hold. Read them as a pair in the corner of the module, with
the module's clocks propagated::

    read_liberty -corner SS -max tx_dpd_SS.lib
    read_liberty -corner SS -min tx_dpd_SS_early.lib

The input setup and hold arcs and the clock tree paths are write_timing_model's,
from the routed database at one corner in a session of its own, and are the same
in both libraries. The outputs' clock-to-output tables are the block's own
timing of the routed database (flow/views/model.tcl, flow/views/c2o_tables.py):
the arrival at the port from the clock port's edge, late in the one library and
early in the other, and the slew at the port, at external loads of 0 to
92.16 fF, without derates, since the module applies its own. The output pins
carry no capacitance of their own, so the tables' index is the module's load on
the port. write_timing_model itself lumps the output wire into the load at the
driver and writes the late delay only; on signoff-3's database its
clock-to-output read up to 6.0 ps fast at the constraints' load and up to
24.8 ps late for hold (runs/views_1.rst, runs/signoff_3.rst).

With ideal clocks the models give the clock-to-output without the clock tree,
so time the module with propagated clocks.

``make views-check`` compares both libraries of each corner with the block's
own timing of the routed database: input setup and hold, and clock-to-output
late and early, at the constraints' loads and without load, within 1% or
0.5 ps; and the LEF's size, pins, sides and layers with the database.
``make views-fault`` shows that the check fails on broken copies of the views
and on figures it cannot read.
