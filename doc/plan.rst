tx_dpd design plan
==================

tx_dpd is one transmit pre-distortion lane of a 400G-LR8 PAM4 DSP, built as a
flat ASAP7 hard macro that the module places eight times. It takes a word of
32 PAM4 symbols from the PCS gearbox on the west edge, corrects each symbol
with a feed-forward equalizer and a 64-entry pattern table, and drives 32
8-bit DAC codes to the serializer on the east edge. The datapath runs on
``core_clk`` at 1.0 GHz. At 26.5625 GBd a lane delivers 0.830 words per
nanosecond, so about 83% of the cycles carry a word. Two capture blocks record
what was sent and what the monitor ADC saw, and a pass engine aligns the two
and writes adapted coefficients into a shadow bank, which you make live with a
swap. The host reaches everything over an AHB-Lite slave on ``fabric_clk`` at
250 MHz.

The ports, registers, colliding requests and resets are specified in the
interface specification and are not repeated here. Figures marked as
estimates are plan values. The measured figures are in the run records,
and the outline below is set from the first synthesis.

=================== ================ ====== ==============================================
Unit                Module           Clock  Job
=================== ================ ====== ==============================================
Input               dpd_input        core   Input flops, valid copies, word history, fill
Coefficient banks   dpd_coef_bank    core   Banks 0 and 1, bank select, swap
Broadcast           dpd_broadcast    core   3x precompute, one registered copy per group
Correction lane     dpd_corr_lane    core   Tap and table selects, adder tree, round,
                                            saturate (32 instances)
Capture             dpd_capture      core   Trigger, transmit and observation capture,
                                            memory ports
Alignment           dpd_align        core   Correlation over 64 lags, peak search
Adaptation          dpd_adapt        core   Error sums, table and tap updates
Pass sequencer      dpd_pass         core   Order of alignment, adaptation, write-back
Core registers      dpd_core_regs    core   Commands, status, shadow write arbitration
Host                dpd_host         fabric AHB-Lite slave, fabric registers
Host channel        dpd_host_channel both   Four-phase request and acknowledge
=================== ================ ====== ==============================================

Numerics
--------

For symbol j of the stream, with level a(j) in {-3, -1, +1, +3}, lane
j mod 32 computes

.. code-block:: text

   S(j)   = sum over k = 0 .. TAPS-1 of c(k) * a(j + 2 - k)  +  4 * T(idx(j))
   idx(j) = {code(j-1), code(j), code(j+1)}        code(j-1) in bits 5:4
   D(j)   = saturate(round(S(j) / 16), -128, 127)
   dac    = D(j) + 128

Tap c(2) is the main cursor, so c(0) and c(1) are precursors and c(3) to
c(TAPS-1) are postcursors. The window of symbol j reaches from j+3-TAPS to
j+2. TAPS is planned at 7 and is set between 5 and 9 after the first
synthesis, and you can read the value built from the ID register.

Taps are signed 10-bit (-512 to 511) and table entries signed 6-bit (-32 to
31). The 3x multiple of a tap lies in -1536 to 1533 and needs 12 bits. The
bound on S follows from the largest term of each kind:

.. code-block:: text

   |c(k) * a|  <= 512 * 3          = 1,536
   |4 * T|     <= 4 * 32           =   128
   |S|         <= 9 * 1,536 + 128  = 13,952     at TAPS = 9
   15 signed bits hold -16,384 to 16,383

Fifteen signed bits therefore hold S for every TAPS from 5 to 9, with 2,432 to
spare at TAPS = 9. Fourteen bits stop at 8,191, which TAPS = 6 already
exceeds (6 * 1,536 + 128 = 9,344), so 15 is the width for the whole range.
Every partial sum is kept in 15 bits. A carry out of bit 14 inside the
compressor tree does no harm, because addition modulo 2^15 is exact when the
final sum fits.

Rounding to nearest with ties away from zero takes two steps. S3 adds the
constant 8, so S4 forms R = S + 8 and q = R >>> 4, which is floor(S/16 + 1/2).
That rounds positive ties up as required, but it also rounds negative ties up.
S is a negative tie exactly when the low four bits of R are zero and q is zero
or negative, and S4 then subtracts one from q. For example S = -8 gives R = 0
and q = 0, corrected to -1, while S = 8 gives q = 1 unchanged. The quotient
lies within -872 to 872 and needs 11 bits. S5 saturates it to -128 to 127 and
inverts bit 7 to form the offset-binary code. The result is bit-exact against
the reference model.

Correction pipeline
-------------------

===== ======================================================== ==============
Stage Work                                                     Flops per lane
===== ======================================================== ==============
S0    ``sym_data`` and ``sym_valid`` registered every cycle,   65 in all
      next to the west pins
S1    Word history: current word, previous word, tail of the   136 in all
      one before
S2    Decode, TAPS selects of 1x or 3x with sign, 64:1 table   97
      select by idx
S3    Carry-save compression of TAPS+1 terms, sign             30
      corrections, rounding constant
S4    Carry-propagate add and tie correction                   11
S5    Saturation and offset binary into the ``dac_code``       8
      flops, next to the east pins
===== ======================================================== ==============

The flop counts are estimates at TAPS = 7.

Every flop from S1 to S5 loads on the registered word-valid (valid_q), so the
pipeline advances one word per valid cycle. In S2 a negative level selects the
inverted multiple, and the missing +1 of each inverted term is one of the sign
corrections that S3 adds. S2 holds TAPS terms of 12 bits, TAPS sign bits and
one 6-bit table entry.

The codes of word w need symbols 32w+32 and 32w+33, which arrive with word
w+1, so one valid word of latency is inherent to the function. S1 supplies
this look-ahead, and S2 to S5 add one word each, which gives the planned
latency of L = 5 valid words. The specification's limits allow 9, so 4 words
are in reserve for stages that timing may call for. An added stage adds one
word in every lane and every run, so the latency stays constant with gaps,
across swaps and after resets. S0 loads on every cycle and adds a cycle, not
a word. ``dac_valid`` is ``sym_valid`` through two flops without reset, so it
follows the input cadence in reset too.

Datapath flops have no reset. After a core reset the first word taken (word 0)
still sees the unreset tail of the word before it, so its codes cannot be
trusted. Word 1 is the first whose whole window arrived after reset, and its
codes leave when word 1 + L = 6 enters. A 3-bit fill counter therefore holds
``dac_code`` at 0x80 until L+1 = 6 valid words have entered, and sets
fill_done. While the core is in reset the S5 flops load 0x80 on every edge,
which after the two synchronizer edges puts mid-scale on ``dac_code`` at the
third edge.

Coefficient banks and swap
--------------------------

Each bank holds TAPS taps and 64 table entries in flops, TAPS * 10 + 384 bits
(454 at TAPS = 7). bank_sel names the active bank and the other is the shadow.
The host and the pass engine write only the shadow bank, one entry per cycle
through one write port that dpd_core_regs arbitrates. Reset clears both banks
and bank_sel, so an unprogrammed lane sends 0x80.

Every coefficient bit enters the lanes in exactly one stage, S2, in all 32
lanes on the same edge. This is what makes a swap land on one word. A swap
pulse toggles bank_sel at edge E, the first ``core_clk`` edge after the command
reaches the core, whether or not a word is valid. The broadcast copies load
the newly active bank and its 3x multiples at edge E+1. An S2 load at or before
E+1 sees the old copies in every lane, and every later one sees the new copies
in every lane, so the boundary falls between two words and is the same in all
lanes. The host transfer completes only after the toggle, so a later shadow
write can never land in the bank going live. If timing calls for splitting the
table select over two stages, the second stage must carry the half-selected
entries and never read the copies again, because a second read could fall on
the other side of the reload.

bank_sel and valid_q close as single-cycle paths to every endpoint at SS and
FF, with no multicycle or false-path exception. bank_sel drives the 454 bank
selects feeding the precompute, and its buffer tree must reach them within the
cycle from E to E+1.

Broadcast copies and lane groups
--------------------------------

The active bank feeds one precompute of the TAPS 3x multiples. Four registered
copies, one per group of 8 lanes, each hold the 1x and 3x multiples and the
table, TAPS * 22 + 384 bits (538 at TAPS = 7, 582 at TAPS = 9). In a lane each
copy bit is exactly one multiplexer input, either of a tap select or of the
64:1 table select, so a copy bit drives 8 loads instead of 32. Without copies
each bit would drive 32 inputs spread over the 75 um of the lane band. A group
is 18.75 um tall and its copy sits at its middle, so the longest branch is
about 9.4 um. At TAPS = 7 the four copies cost 2,152 flops. They reload only
after reset and on the swap pulse, so their clock gates are closed almost
always.

valid_q is registered once from ``sym_valid`` into five copies, one per lane
group and one for capture. The copies are identical registers loaded on the
same edge, so no lane sees the enable a cycle late, and each carries a keep
attribute because synthesis would otherwise merge them. Each copy drives the
enables of the clock gates of its group, a few tens of pins, instead of about
1,200 flop enables.

Capture
-------

Each capture block has an even-word and an odd-word 256x64 SRAM and one 128x64
observation SRAM. Word w of a block goes to row w/2 of the even or odd SRAM,
so any two consecutive words are read in one cycle. Observation sample 4r+s
goes to row r in the 16-bit slot s. Per block the core keeps a complete flag,
a stale flag and the phase recorded at the trigger, and one newest pointer
names the block that completed last.

A trigger chooses its block by the rule in the interface specification, which
the flags reduce to this: while a pass runs, the other block is chosen.
Otherwise the block that is not the newest is chosen, or block 0 if no capture
has completed since the core reset. The trigger then clears the
block's complete and stale flags and copies OBS_PHASE into the block, and the
pass later uses that copy. OBS_PHASE and OBS_DELAY writes are refused during a
capture, so the phase seen by the monitor matches the recorded one.

The transmit capture writes the S0 word flops (cap_word) on the capture's own
valid_q copy, alternating between the even and odd SRAM, for 512 valid words.
The observation samples are registered at the north pins. A word counter
opens the observation capture at the edge that takes transmit word OBS_DELAY,
and from then on every sample marked by ``obs_valid`` is collected until 512
are stored, four to a row. The block completes when both parts are full. It
then becomes the newest block, and CAPTURE_DONE is set. Swaps are refused
during a capture, so every word of a block was shaped by one bank. Any
accepted swap marks both blocks stale, whatever bank they recorded, and a pass
on a stale block reports PASS_STALE instead of writing. A capture that gets no samples
runs until ABORT ends it, which leaves the block incomplete.

dpd_capture owns all seven macro wrappers and multiplexes their ports between
the capture writes, the pass reads and the host reads.

Alignment and adaptation
------------------------

A pass runs on the newest complete block with its recorded phase p. Alignment
keeps 64 accumulators, one per lag, and takes one sample per cycle. The 64
candidates of sample n, symbols 32n+p-63 to 32n+p, lie in words n-2 to n, so
the engine keeps a window of three words and reads one new word per sample,
alternating between the even and odd SRAM. An observation row is read once
per four samples. After the last sample a peak search compares one lag per
cycle and keeps the smallest lag on a tie.

Adaptation reads each sample again, with j = 32n + p - lag. Its window of at
most 9 symbols touches two consecutive words, which one cycle reads from the
even and odd SRAM. The error sum of pattern idx(j) is updated in the register
file by read-modify-write. The register file returns the old word when a read
and a write meet on one address, so the engine forwards the pending sum to a
following sample of the same pattern. A pattern's first sample writes its
error and a count of one instead of adding, and sets its visited bit, so the
register file needs no clearing. At the end every table entry is written, from
its sum if visited and copied from the active bank if not, and every tap is
written from its sign count.

.. code-block:: text

   x(n)         10 bits signed, |x| <= 512, at most 512 samples
   A(lag)       |A| <= 512 * 3 * 512 = 786,432 < 2^20     22 bits kept
   e            x - REF, -1,023 to 1,023                    11 bits
   E(i)         |E| <= 512 * 1,023 = 523,776 < 2^19         20 bits
   N(i)         0 to 512                                    10 bits
   G(k)         -512 to 512, one step per sample            11 bits

Twenty-one signed bits would hold A, so the 22-bit accumulator and PEAK have
one guard bit and cannot overflow. E needs all 20 of its bits, and G needs 11
because 10 would stop at 511. Before saturation the table update needs 21 bits
and the tap update 12.

The skip rules keep every read inside the captured symbols 0 to 16383.
Alignment counts sample n only if 32n+p-63 is not negative, which drops sample
0 at every phase and sample 1 at every phase below 31. The upper end never
leaves the block, since 32 * 511 + 31 = 16383. Adaptation counts a sample only
if j+3-TAPS and j+2 both lie in 0 to 16383. At p = 31 and lag 0, sample 511 has
j = 16383 and is skipped, and at p = 0 and lag 63, sample 2 has j = 1 and is
skipped for every TAPS from 5 to 9.

================================================================ ======
Pass phase (estimate)                                            Cycles
================================================================ ======
Start, latch block state and references                          4
Alignment, one sample per cycle                                  512
Alignment pipeline fill and drain                                16
Peak search, one lag per cycle                                   64
Adaptation, one sample per cycle                                 512
Adaptation pipeline fill and drain                               16
Table write-back, one entry per cycle after a register-file read 68
Tap write-back, at most 9 taps                                   9
Total                                                            1,201
================================================================ ======

The plan carries about 1,300 cycles, which leaves about 100 for stages that
timing may add, and the limit of 4,096 is more than three times that. A pass
on a stale block writes nothing and ends at once.

Clocks and modes
----------------

``core_clk`` runs at 1.0 GHz and ``fabric_clk`` at 250 MHz, asynchronous to
each other. Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with
30 ps of setup and 10 ps of hold uncertainty and 5% OCV derate. Clock gating
uses dpd_clock_gate in both domains, with its test enable on ``scan_en``.

The only paths between the domains are in dpd_host_channel. The fabric side
holds the address, write data and byte lanes in its request registers and
raises a request line, and the core side returns an acknowledge with the read
data and error held. Only the two handshake lines and the core's reset state
cross through dpd_sync, and the held buses are sampled after the synchronized
line has changed. Each crossing path has set_max_delay of one ``core_clk``
period with ``-ignore_clock_latency`` and set_false_path ``-hold``, and never a
clock group, so that any other crossing is still reported. A core-side read
takes about 6 ``fabric_clk`` cycles.

There are two modes, each with its own SDC. In ``func`` the clocks have their
functional periods and ``scan_en`` is held at 0 by case analysis. In ``shift``
``scan_en`` is held at 1, every clock gate is open, both clocks run at 10 ns
from the tester and the ports get 20% of the period (2 ns).

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are asynchronous at the pins. Each passes
through dpd_reset_sync in its own domain and then resets flops synchronously,
because no ASAP7 scan flop has an asynchronous reset.

A core reset alone clears the banks, bank_sel, the fill counter, the capture
and pass state, the core registers and the core side of the host channel. The
datapath keeps running without reset and its output is masked until the fill
ends. The memories keep their contents. The fabric side sees the core in reset
through a dpd_sync. A request that the core had not answered when its reset
took effect ends with ERROR; one that it had answered may end normally with
that answer. Core-side addresses get ERROR until the fabric has seen the core
leave reset. After reset the core side takes a request only once it has seen
the request line low.

A fabric reset alone clears the AHB state, SCRATCH and the fabric side of the
channel. HREADYOUT is low during the reset. An address phase accepted during
the reset, or a data phase under way when it began, is tracked in a flop that
the reset does not clear, and that transfer ends with ERROR after the reset.
The core keeps everything, and a request that it was serving runs to its end,
so a write in flight may or may not take effect.

Each reset's minimum length is 16 ns, four ``fabric_clk`` periods and sixteen
``core_clk`` periods. The length is set by the slower clock.

* The reset's own synchronizer sees the pin low on at least three edges of its
  clock, so the reset asserts even when the first sample is metastable.
* An event that must cross to the fabric waits up to one period for the first
  edge and then two synchronizer stages, at most 12 ns. The fabric therefore
  sees the core in reset while the core is still in it.
* The fabric then ends the request with ERROR and lowers the request line,
  which the core's two stages see within 3 ns. The total of 15 ns fits in
  16 ns, so the handshake is idle when the core leaves reset.
* After ``core_rst_n`` rises, the core leaves reset within 3 ns and the fabric
  sees that within a further 12 ns, which is why an access 4 ``fabric_clk``
  cycles later is carried out.

Scan
----

The flow swaps every flop to an SDFH scan flop and stitches the chains by
location, since scan_replace fails on ASAP7. There are 16 chains. Chains 0 to
14 hold the ``core_clk`` flops and chain 15 the ``fabric_clk`` flops, so no
chain crosses a domain and no lockup latch is needed. Of about 10,500 flops,
about 200 are in the fabric domain, which gives core chains of about 690 flops
and a load of about 6.9 us at 100 MHz (estimates). The core flops are sorted
by position and cut into 15 chains of equal length, so each chain covers one
region of the die. The scan flops have an inverting output and the chains are
stitched from it, so a chain inverts at each stage, and a pattern comes out
inverted when the chain length is odd. The scan ports stand in the RTL, and
``scan_out`` is driven low there until the chains are stitched.

Floorplan and clocking
----------------------

Outline and area
~~~~~~~~~~~~~~~~

The outline is a rectangle at 1.5:1 with the west and east edges short, sized
at 48% starting utilization, which counts standard cells and macros over the
core area. The macro area follows from the LEF sizes.

================== ============== ===== ==========
Macro              Size (um)      Count Area (um2)
================== ============== ===== ==========
fakeram_256x64     16.72 by 42.00 4     2,809
fakeram7_128x64    16.72 by 21.60 2     722
fakeregfile_64x64  8.36 by 28.00  1     234
Total                             7     3,765
================== ============== ===== ==========

The flops break down by unit as follows at TAPS = 7 (estimate): the lanes
4,700, the banks 900, the broadcast copies 2,150, input and history 200,
capture 550, alignment 1,450, adaptation 300, registers, host and channel 300.
That gives about 10,500 flops, which become SDFHx1 cells of 0.3645 um2. About
40,000 other cells at a datapath mean of 0.115 um2 bring the count to about
50,000 placed cells (estimate), half the specification's ceiling.

.. code-block:: text

   scan flops     10,500 * 0.3645  =  3,827 um2
   other cells    40,000 * 0.115   =  4,600 um2
   macros                             3,765 um2
   total                             12,192 um2
   at 48%         12,192 / 0.48    = 25,400 um2
   at 1.5:1       sqrt(1.5 * 25,400) = 195.2 um by 130.1 um

The die was planned at 195 by 130 um. The first synthesis at TAPS = 5 gave
79,271 cells and 9,956 um2 of cell area, so the outline is set from that
record instead:

.. code-block:: text

   cells as scan flops                10,679 um2
   macros                              3,765 um2
   at 48%       14,444 / 0.48     = 30,100 um2
   at 1.5:1     sqrt(1.5 * 30,100) = 212.5 um by 141.7 um

The die is 215.46 by 143.64 um (30,949 um2), with the core 1.08 um inside
it, 213.30 by 141.48 um, so that the core holds a whole number of rows and
sites at 48%. This outline is frozen with the RTL at commit f775f2b, and it
can join the specification's limits as a goal on die area. The final
utilization in run route-2 was 49.8%.

Macro placement
~~~~~~~~~~~~~~~

The macros stand along the north edge. The two transmit SRAM pairs take the
west end, each pair being one block's even and odd SRAM. The left SRAM of a
pair is MY and the right one R0, so their pin edges (M4) face each other
across one pin channel. The two observation SRAMs are stacked at the east end
in R0, and the register file stands west of them in MY, facing them across a
channel. Every macro is R0 or MY.

.. code-block:: text

   west group   4 * 16.72 + 2 * 6.0  = 78.9 um wide, 42.0 um tall
   east group   8.36 + 6.0 + 16.72   = 31.1 um wide, 43.2 um tall
   between      195 - 78.9 - 31.1    = 85 um

Every macro has a keep-out of 1 um on each edge, so a 6 um channel leaves 4 um
for cells. Each input of a macro gets room for about five hold buffers. A
256x64 SRAM has 74 inputs besides its clock, so the 740 hold buffers of a
transmit channel take 43 um2 at 0.058 um2 each, or 72 um2 at 60% density, which
is 1.7 um of its 42 um length. The register file has 78 inputs to buffer,
because its write mask is tied high, and with the two observation SRAMs the
east channel needs about 108 um2, or 2.5 um over the 43 um of the stack. Only
the transmit write path sits under the transmit SRAMs.

Capture, alignment, adaptation and the core registers sit between the groups
in a block of about 65 by 50 um (estimate). They need about 2,700 um2 at 60%
density, against 3,250 um2 in the block. The observation pins are on the north
edge above it.

Lane rows and pins
~~~~~~~~~~~~~~~~~~

The 32 lanes lie in symbol order from north to south across the southern 75 um
of the core, lane 0 northmost, so a lane is about 2.34 um (8.7 rows) tall.
Each lane runs west to east, and its symbol pins and code pins sit at its own
height. The S0 flops line the west edge and the S5 flops the east edge. The
banks and broadcast copies sit in a column at the S2 position, each copy at
the middle of its group.

The pin edges are those of the interface specification. On the west edge
``sym_data[2k+1:2k]`` is at lane k and ``sym_valid`` at the middle of the lane
band. On the east edge ``dac_code[8k+7:8k]`` is at lane k, eight pins in
2.34 um, and ``dac_valid`` at the middle. The observation pins sit on the
north edge above the capture block. The host port, clocks, resets and scan
pins are on the south edge, with ``core_clk`` at its middle and the host logic
next to its pins.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Power uses followpin rails on M1 and M2 and a mesh of M8 and M9 straps, with
the block pins on M9. The M9 straps are 0.8 um wide, one of each net every
2.7 um, 0.55 um apart. Via stacks run from each M9 strap down to one rail in
three that it crosses, staggered from strap to strap, to every rail under an
M8 strap, and to the M4 power pins of the macros. The M8 straps are 0.32 um wide,
one of each net every 5.4 um, and each lies right over a rail of its own net,
so it joins that rail's via stacks wherever they cross an M9 strap and stays
0.09 um clear of the other net's stacks 0.27 um away. The M8 straps stop 1 um
short of every macro; where that end would cut a stack's M8 pad of the strap's
own net, or stop within 60 nm of one, the strap runs on to the pad's far edge,
so that no M8 edge is shorter than 40 nm and no pad's 40 nm tip faces a strap
end. No power strap runs on M3 to M7, so those layers are left to signals, and
via stacks are kept out of the pin channels. Signals use M1 to M7 only.

The static drop must stay within the specification's 3% per rail, with the
SRAMs at 3.0 mW per 256x64, 2.0 mW per 128x64 and 2.5 mW for the register file,
18.5 mW in all, and the cells at the workload run's activity. The block's drop
adds to that of the module grid above it, so the block grid is designed for
1.5% measured from its own M9 pins, about 10.5 mV of the 21 mV that 3% allows
at the typical 0.7 V supply, and the integration notes give the measured
figure.

Clock tree
~~~~~~~~~~

Both clocks enter on the south edge, ``core_clk`` at its middle. Clock nets
are routed on M4 to M7 and estimated as M5 wires before routing. The SRAM
clock pins are taken off the clock net before the tree is built, so that the
tree builder does not give them an early tree of their own, and each is then
driven by a buffer of its own beside the pin, fed from the net above the
nearest leaf of the register tree. Registers on port paths must lie within
50 ps of the mean arrival of their clock over all its registers. The slew at
every register and macro clock pin is held to 60 ps at TT. Before global
routing, any clock pin above 62 ps at SS (about 55 ps at TT) gets a buffer of
its own with its neighbours within 12 um.

The tree builder puts the clock gates on a tree of their own with less
insertion delay than the flops, so a gate's clock arrives about 230 ps before
the flops' at SS and its enable path has that much less time. This is
accepted while the enable paths still meet setup, which they did in cts-2.

Timing budget
~~~~~~~~~~~~~

At SS a ``core_clk`` path has 1000 ps less 30 ps of uncertainty, about 920 ps
after the 5% derate.

================================ ======== =========================================
Path                             Budget   Derivation
================================ ======== =========================================
West pins to S0                  520 ps   1000 - 450 input delay - 30
S5 clock to east pins            320 ps   1000 - 650 output delay - 30, including
                                          the flop's skew against the mean arrival
North pins to observation flops  570 ps   1000 - 400 input delay - 30
AHB pins, in and out             2370 ps  4000 - 1600 - 30
================================ ======== =========================================

The S0 flops therefore sit at the west edge. An S5 flop sits within a few
microns of the east edge and drives its pin through one buffer. The valid_q
copies reach the clock-gate enables in one cycle less the early arrival of the
gate's clock against its flops. S2 is the hardest internal stage, because the
64:1 select follows the broadcast wire. Placed timing at SS with scan, gates,
OCV and uncertainty must be within about 5% of the period before routing.
The SRAM timing views are typical only, so every figure on an SRAM path is an
estimate, and the constraints give the SRAMs a larger derate than the kit
cells.

Threshold voltage use
~~~~~~~~~~~~~~~~~~~~~

Flops and every cell of the clock trees are LVT. The RTL's clock gate names
the RVT cell, and the flow changes it to the LVT one with the rest of the
tree. Logic is RVT where slack allows and SLVT on critical paths only, at most
35% of all cells.

Verification
------------

The testbench is self-checking and compares every DAC code, register read
and shadow write bit-exact against the reference model. You select a run with
``+test=NAME``. Every run that carries traffic prints the figures
``symbols_per_valid_cycle`` and ``latency_words``, every run with a pass
prints ``adapt_pass_cycles``, and a run fails if its latency changes. The
eleven runs together stay under 40 seconds, because gate simulation and
mutants repeat them.

============= ====================================== ================================
Run           Stimulus                               Checks
============= ====================================== ================================
workload      Sustained random traffic at 83% valid, Codes, throughput and latency,
              random coefficients, one capture and   and the activity for power
              one pass
swap          Shadow writes and swaps with           The new bank takes effect on one
              ``sym_valid`` idle, then under traffic word in all 32 lanes, and later
              at random points                       shadow writes go to the new
                                                     shadow
extremes      Taps and table at their limits,        Saturation at both ends, ties
              symbols giving the largest S of either rounded away from zero
              sign, exact halves of either sign
align_ends    Passes at phase 31 with lag 0, at      Skipped samples, LAG, PEAK,
              phase 0 with lag 63, at phase 12 with  visited patterns and shadow
              lag 13 (the last lag that the peak     contents
              search compares), and with the monitor
              held at a constant level of each sign
collisions    Every row of the collision table of    Outcome, flags and stale
              the interface specification            handling of each
ahb           Every register and memory, sizes,      Reset values, access types,
              alignment, bursts, IDLE and BUSY       byte lanes, two-cycle ERROR
core_reset    Core reset alone in mid-traffic after  Fill of six words, kept state
              a capture and a pass, a lone word in   and memories, an access in the
              each of the first four cycles after a  first cycle after the reset,
              16 ns reset, and a reset in each phase the word that the fill counts
              of a host transfer                     first
fabric_reset  Fabric reset alone in mid-traffic, a   HREADYOUT low, ERROR for tracked
              16 ns reset under full traffic during  transfers, core state kept, the
              a capture, and a reset in each phase   word after the reset coded and
              of a host transfer                     captured
reset_min     Each reset at 16 ns, alone and         Responses by the reset rules,
              together, stepped by 1 ns over a read, register and bank_sel after
              a write and a swap from one fabric     each, full recovery
              cycle before the address phase until
              the acknowledge has fallen, and the
              two resets apart
reset_random  Each reset at 16 ns, alone, together   What each reset clears and
              and apart, at a random point of each   keeps, the writes in flight,
              start state: host idle, capture        the capture or pass carried
              running, pass running, shadow writes   through a fabric reset, full
              in flight                              recovery
gaps          Gaps of every length and pattern in    Constant latency and bit-exact
              ``sym_valid`` and ``obs_valid``        codes
============= ====================================== ================================

Every reset case of the interface specification has a run that checks it.
A word or an access in the first cycle after a reset is placed by the
testbench, and its outcome must be one that the specification allows. Note
that a word in the first three cycles after a core reset may or may not be
counted, so the run accepts either count there and requires the word in the
fourth cycle to be counted.

================================================= ============== ===========================
Reset case                                        Run            Checks
================================================= ============== ===========================
Core reset alone in mid-traffic                   core_reset     Registers, banks, bank_sel
                                                                 and fill cleared, HOST_STATUS
                                                                 set, memories, error sums
                                                                 and SCRATCH kept
Fabric reset alone in mid-traffic                 fabric_reset   SCRATCH cleared, core
                                                                 registers, banks, capture
                                                                 and codes kept
Host access in the first cycle after a core reset core_reset     OKAY or ERROR before 4
                                                                 fabric cycles, OKAY after
Host access in the first edges after fabric reset fabric_reset   ERROR at edges 1 and 2,
                                                                 OKAY from the first edge
                                                                 with HREADYOUT high
Word in cycle 1, 2, 3 or 4 after a core reset     core_reset     Six echoes at 0x80, then the
                                                                 codes of the second word
Word in the first core cycle after a fabric reset fabric_reset   Codes bit-exact with no
                                                                 fill, word captured
Each reset at 16 ns, alone and together           reset_random   Clears and keeps, writes in
                                                                 flight, full recovery, from
                                                                 each start state
Reset in each cycle of a host-channel transfer    reset_min      Response, register and
                                                                 bank_sel after each
Request outstanding when a core reset begins      core_reset,    ERROR if the core had not
                                                  reset_min      answered when its reset
                                                                 took effect, else OKAY with
                                                                 that answer; never carried
                                                                 out after the reset
Transfer in flight at a fabric reset              fabric_reset   ERROR after the reset
``dac_valid`` and ``dac_code`` in a core reset    every run      ``sym_valid`` two cycles
                                                                 back, 0x80 from the third
                                                                 edge
First capture after a core reset                  reset_min,     Block 0
                                                  reset_random
================================================= ============== ===========================

=========================== =========================================
Figure                      Bound in the specification's limits
=========================== =========================================
``symbols_per_valid_cycle`` at least 32 in every run
``latency_words``           at most 9, and the same in every run
``adapt_pass_cycles``       at most 4,096 in every run
=========================== =========================================

The sign-off command runs every testbench run on the RTL, on the synthesized
netlist and on the final netlist, from random starts and from all ones. That
gate simulation, with reset_min and core_reset, shows that the fill hides the
unreset history. The same command measures coverage and draws the mutants,
and its bars apply. It also checks timing in both modes and both corners,
port budgets, skew at port registers, placement, routing, the power grid and
static IR drop.

The project's own scripts cover the rest, and each fails when its limit is
missed.

================== ==========================================================
Own check          Rule
================== ==========================================================
Scan shift         Every chain of the final netlist shifts a pattern end to
                   end in ``shift`` mode, with the domains and inversion
                   given under Scan
Four-state reset   In Icarus, from unknown flops, no control output
                   (``ahb_hreadyout``, ``ahb_hresp``, ``dac_valid``,
                   ``obs_phase``) is unknown after both resets, and
                   ``dac_code`` is 0x80
Utilization        Cells and macros over the core between 46% and 50% at the
                   floorplan
Clock skew         Port registers within the limit under Clock tree, with the
                   insertion delay reported for the integration notes
Clock-pin slew     The limit under Clock tree at every clock-tree pin, at
                   each corner and mode
Vt mix             The rules under Threshold voltage use
Pin sides          Every port on the edge given under Lane rows and pins
Keep-outs          The keep-out given under Macro placement
Macro orientation  The orientations given under Macro placement
Routing layers     The layers given under Power grid and IR drop
Die outline        The aspect and short edges given under Outline and area,
                   equal to the outline fixed at RTL freeze
================== ==========================================================
