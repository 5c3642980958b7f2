grid-1: power grid and via stacks
==================================

signoff-1 failed drc on 8,341 M5.W.3 and 19 M7.W.2 markers in the grid's via
stacks, and its static IR drop was 1.64% (11.5 mV) against the block's design
figure of 1.5%. Both were traced to the stacks and the strap pitch, and five
grids were built by pdngen on the placed database of route-2 and solved with
OpenROAD's static analysis, to choose the grid for route-3.

Cause
-----

The deck measures the width of an M5 shape across the layer and refuses a
width that is an even multiple of 24 nm up to 480 nm (M5.W.3), and the same
for M7 with 32 nm (M7.W.3), with hard limits of 480 nm on M5 (M5.W.2) and
640 nm on M7 (M7.W.2). With a 0.120 um cut pitch, every two-column core stack
had a 144 nm M5 pad (6 x 24 nm), and every SRAM stack of eight columns a
872 nm M7 pad. The same rules apply to M4 across its height (M4.W.3) and to
M6 (M6.W.3).

The drop was in the register file, to which signoff-1 gave 8.0 mW in the
workload, and only one VDD strap crossed its 8.36 um width. The kit's generated via rule between M5 and M6 allows one cut
only, so each SRAM stack had a single V5 cut of 11.8 ohm in series with
arrays of eight cuts.

Trials
------

Each trial rebuilt the grid on the placed route-2 database with pdngen and
flow/pdn_post.tcl, set the SRAMs to their signoff-1 powers (5.8, 4.8 and
8.0 mW) and the cells to 33 mW spread by area, and read the worst drop on
VDD with sources on the M9 pins. The old grid read 12.0 mV there, against
11.5 mV in signoff-1, so the trials track sign-off closely.

===== ======================================================= =========
Trial Grid                                                    VDD drop
===== ======================================================= =========
base  route-2 grid: M9 every 5.4 um, 0.120 cut pitch, SRAM 8   12.0 mV
b     0.144 cut pitch, SRAM stacks limited to 4 columns        15.8 mV
e     as b, with the kit's fixed vias arrayed (V5 of 4 cuts)   9.9 mV
d     as b, M9 every 2.7 um                                    7.2 mV
f     as e, M9 every 2.7 um (0.8 um wide), core stacks 1 cut   5.1 mV
===== ======================================================= =========

Grid f was taken: M9 straps of 0.8 um, one of each net every 2.7 um, one
column of vias from M9 to each rail, and four columns of the kit's fixed vias
at a 0.144 um cut pitch from M9 to the SRAM pins. The core stacks take one
column, so the signal tracks that the stacks block on M3, M5 and M7 stay about
as many as with two columns every 5.4 um. The M8 straps of flow/pdn_post.tcl
stay as they were.

Why every stack is legal
------------------------

pdngen builds every stack of one kind from one via definition, so the die
holds only as many stack shapes as the database has via definitions. After
route-3's grid stage the supply nets used these (sizes in nm, from the
database):

=================== ======= ========================================= =========
Stack               Count   Pads                                      Rules met
=================== ======= ========================================= =========
Core, M2 to M4      35,588  VIA23, VIA34, VIA45 of the kit, one cut   M4: 24 tall
Core, M5 and M6     35,588  M5 24 x 46 inside 46 x 54, M6 46 x 54     M5: 46 wide
Core, M6 to M9      35,300  M6 54 x 32, M7 32 x 54, M8 54 x 32        M7: 32 wide
SRAM, M4 and M5     3,479   M4 522 x 96, M5 456 x 46 inside 478 x 54  M4 over 481, M5 478
SRAM, M6 and M7     3,479   M6 486 x 32, M7 464 x 54                  M7 464
SRAM, M8 and M9     3,479   M8 472 x 40, M9 522 x 40                  none apply
=================== ======= ========================================= =========

No M5 width is an even multiple of 24 nm, no M7 width an even multiple of
32 nm, no M4 pad under 481 nm wide is an even multiple of 24 nm tall, no M6
pad is an even multiple of 32 nm tall, and no pad passes the width limits.
Cuts stand 144 nm apart, so V6 and V7 (45 nm) and V8 (57 nm) keep their
spacing. The one more set of stacks, where an M9 strap covers only the end
of an SRAM pin, had two or three columns: 96 nm tall M4 pads under 481 nm
wide, and 320 nm M7 pads (10 x 32 nm) in the three-column ones. Those 110
stacks (550 vias) are taken out before global routing (flow/grt_pre.tcl),
and the four-column stacks carry every SRAM pin.

The hand-laid M8 straps stay. pdngen treats the rails next to any M8 strap as
cut off from the stacks (PDN-0178, PDN-0179), because the stacks run through
M8, while a strap laid right over a rail of its own net keeps 0.09 um from
the other net's stacks and joins its own rail's stacks. flow/pdn_post.tcl
refuses any strap that comes within 0.04 um of the other net's vias.

Not checked here
----------------

The trials ran OpenROAD's analysis, not sign-off's, and the cell powers were
spread by area, not taken from the workload. The DRC reasoning covers the
grid's own shapes. Signal wires near the stacks are left to the router and to
the drc check of the sign-off run.
