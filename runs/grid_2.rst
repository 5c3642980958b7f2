grid-2: thinner rail stacks
===========================

route-3's router spent its extra passes on M6 spacing around the grid's rail
stacks (runs/route_3.rst): every rail had a stack from M2 to M9 under every
M9 strap, 35,588 stacks in all, each with a 54 nm M6 pad off the 64 nm track
pitch. The plan keeps the supplies on M8 and M9 and the signals on M1 to M7,
so the stacks cannot be replaced by M5 straps. They can be thinned: a rail
needs a stack every few straps, not under every one.

flow/grid_thin.tcl, run in the grid hook after the M8 straps, keeps one stack
in every TX_DPD_STACK_STRIDE along each M9 strap, staggered by one rail from
strap to strap, so every rail still meets M9 every stride straps and the
pads of one strap column stand stride rails apart. The rails under an M8
strap keep every stack, since those stacks also join the strap to M9. Each
stack's seven vias and its M4, M6, M7 and M8 pads go together, so the stacks
that stay are the same shapes as before.

Pads on the tracks were considered and not taken. A wire needs 75 nm between
its centre and a 54 nm pad's, so a pad centred on a track blocks that track
and both neighbours, and one between two tracks blocks two.

Trials
------

Each stride was applied to a copy of signoff-4's final database, and
``signoff run signoff/tx_dpd.toml --only ir,grid`` judged the copy with that
run's workload power. The first try of strides 3 and 4 failed sign-off's grid
check (433 and 2,192 pins cut off): between the macros some rail segments
span fewer than stride straps, and the stagger left them none. The script now
keeps the middle stack of any rail segment that the stagger would leave
without one, and every stride then passed the grid check, 7 of 7 items.

====== ============== ========= ========= ============ ================
Stride Stacks removed VDD worst VSS worst Average drop Drop (sign-off)
====== ============== ========= ========= ============ ================
1      0              4.85 mV   4.44 mV   0.20 mV      0.69%
2      16,023         5.65 mV   6.17 mV   0.42 mV      0.88%
3      21,358         7.05 mV   8.31 mV   0.68 mV      1.19%
4      23,949         6.90 mV   6.80 mV   0.93 mV      0.99%
====== ============== ========= ========= ============ ================

Stride 1 is signoff-4 itself. The average drop rises with the stride, while
the worst point depends on where the stagger leaves a high-current cell (the
SRAM clock buffers along the north edge), so stride 4 read less than stride
3. The flow takes stride 3, which keeps 14,230 of 35,588 stacks: about a
third of the M6 pads across each strap, with room under the block's 1.5%
share for a placement whose hot spots fall worse. These drops rest on the
SRAMs' typical views and are estimates.

The route of route-4 (runs/route_4.rst) gives the router's side. signoff-5
and signoff-6, placed and routed on the stride-3 grid, read 1.01% on VDD and
1.19% on VSS (8.31 mV), and their detailed routes took 1 h 6 to 1 h 10 min, with 3,015
markers after the second pass (runs/release_1_2.rst).
