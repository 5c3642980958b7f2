tx_dpd interface
================

tx_dpd is one transmit pre-distortion lane. It takes 32 PAM4 symbols per word
on the west edge, drives 32 DAC codes per word on the east edge, and is
programmed over an AHB-Lite slave port on the south edge. This document gives
what you see at the ports and registers. The numerics, pipeline and floorplan
are in the design plan.

The parameter ``TAPS`` (5 to 9) sets the number of FFE taps. The value built is
read from the ID register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - 1
     - in
     -
     - south
     - Datapath clock, 1.0 GHz
   * - ``fabric_clk``
     - 1
     - in
     -
     - south
     - Host clock, 250 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - 1
     - in
     - async
     - south
     - Reset of the core domain, active low
   * - ``fabric_rst_n``
     - 1
     - in
     - async
     - south
     - Reset of the fabric domain, active low
   * - ``sym_data``
     - 64
     - in
     - core_clk
     - west
     - 32 PAM4 symbols, symbol k in bits [2k+1:2k], symbol 0 sent first
   * - ``sym_valid``
     - 1
     - in
     - core_clk
     - west
     - ``sym_data`` holds a word
   * - ``dac_code``
     - 256
     - out
     - core_clk
     - east
     - 32 offset-binary DAC codes, lane k in bits [8k+7:8k]
   * - ``dac_valid``
     - 1
     - out
     - core_clk
     - east
     - ``sym_valid`` delayed by two ``core_clk`` cycles
   * - ``obs_sample``
     - 10
     - in
     - core_clk
     - north
     - Monitor ADC sample, two's complement
   * - ``obs_valid``
     - 1
     - in
     - core_clk
     - north
     - ``obs_sample`` holds a sample
   * - ``obs_phase``
     - 5
     - out
     - core_clk
     - north
     - Symbol phase that the monitor ADC samples (register OBS_PHASE)
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``,
       ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     -
     - in
     - fabric_clk
     - south
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     -
     - out
     - fabric_clk
     - south
     - AHB-Lite slave outputs, all from flops
   * - ``scan_en``
     - 1
     - in
     -
     - south
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - 16
     - in
     -
     - south
     - Scan chain inputs, chains 0 to 14 on ``core_clk``, chain 15 on
       ``fabric_clk``
   * - ``scan_out``
     - 16
     - out
     -
     - south
     - Scan chain outputs, low until the chains are stitched

Hold ``scan_en`` low in functional operation.

Symbol stream and DAC codes
---------------------------

Drive ``sym_data`` and ``sym_valid`` on ``core_clk``. A word is taken on every
rising edge at which ``sym_valid`` is high. Gaps in ``sym_valid`` may be of any
length and pattern. The symbol code is the Gray PAM4 code of IEEE 802.3 (00 is
-3, 01 is -1, 11 is +1, 10 is +3).

``dac_valid`` is ``sym_valid`` delayed by exactly two ``core_clk`` cycles, at
all times, in reset too. Outside a core reset, ``dac_code`` changes only in a
cycle in which ``dac_valid`` is high, and holds its value between them.

In a cycle in which ``dac_valid`` echoes input word w, ``dac_code`` carries the
codes of input word w-5. The latency is five valid words in every case: with
any gaps, across swaps, and after either reset. For symbol j of the stream
(lane j mod 32 of word j div 32), the code is

.. code-block:: text

   S(j)  = sum over k = 0 .. TAPS-1 of c(k) * a(j + 2 - k)  +  4 * T(idx(j))
   idx(j) = 16 * code(j-1) + 4 * code(j) + code(j+1)
   D(j)  = saturate(round(S(j) / 16), -128, 127)
   dac   = D(j) + 128

where a(j) is the level of symbol j, c(k) are the active taps and T the active
table. Rounding is to nearest, with ties away from zero. S(j) is exact.

After a core reset every lane sends 0x80. The ``dac_valid`` cycles that echo
the first six words taken after the reset ends still carry 0x80, and the one
that echoes the seventh carries the codes of the second word taken after the
reset, whose whole symbol window arrived after it.
A word whose ``sym_valid`` is sampled in the first three ``core_clk`` cycles
after ``core_rst_n`` rises may or may not be counted as the first word. While
the core is in reset, ``dac_code`` is 0x80 in every lane from the third
``core_clk`` edge after ``core_rst_n`` falls.

Monitor path
------------

``obs_phase`` tells the monitor ADC which symbol of each word to sample. The
ADC returns one sample per transmitted word. Assert ``obs_valid`` with each
sample. The register OBS_DELAY gives, in whole valid words, the delay from a
word's arrival at ``sym_data`` to its sample's arrival at ``obs_sample``. It
includes the five words of the datapath, so its reset value is 5, and you add
the delay outside the block. Any part of a word that is left over is found by
alignment as a lag of 0 to 63 symbols.

Capture
-------

The block holds two capture blocks (0 and 1). Each keeps 512 transmitted words
and 512 observation samples, and records, at its trigger, the active bank's
state and the phase in OBS_PHASE.

A TRIGGER command starts a capture. Its block is chosen as follows: a block
that a running pass uses is never chosen. Of the others, the block that
completed longest ago is chosen, and a block that never completed counts as
the oldest. After a core reset the first capture uses block 0. The block's
complete flag clears when the capture starts.

The transmit capture stores the 512 valid words taken after the trigger
reaches the core, starting with transmit word 0. The first captured word is
taken no earlier than the trigger's address phase and no later than 8
``core_clk`` cycles after the transfer completes. A host that needs to know
transmit word 0 exactly can hold ``sym_valid`` low across the trigger.

The observation capture takes the samples whose ``obs_valid`` is sampled high
on or after the edge that takes transmit word ``OBS_DELAY``, and stores the
first 512 of them. Sample n is then the monitor's sample of transmit word n
when OBS_DELAY equals the outside path delay.

The capture completes when both parts have stored 512 entries. STATUS shows
it from the second ``core_clk`` edge after the edge that takes the last entry,
and CAPTURE_DONE is set one edge later. The block is then complete, and it
becomes the newest block. A capture that cannot finish (the monitor has
stopped, or ``sym_valid`` has) runs until an ABORT command ends it, and its
block is then incomplete. An incomplete block holds the words and the complete
rows of four samples stored before the capture ended, and its other entries
are undefined.

Alignment and adaptation
------------------------

A PASS command starts a pass on the newest complete block, with the phase p
and bank state recorded for it. Symbol indices below count from symbol 0 of
transmit word 0 of the block (0 to 16383). x(n) is observation sample n.

If a swap has been accepted since the block's trigger, the block is stale. A
pass on a stale block writes nothing, sets the event PASS_STALE and ends at
once. It leaves PASS_DONE, LAG, PEAK, PASS_CYCLES, VISITED, STATUS [4] and
the error sums as they were.

Alignment computes, for each lag from 0 to 63,

.. code-block:: text

   A(lag) = sum over valid n of x(n) * a(32n + p - lag)

over the samples n whose 64 candidates 32n+p-63 to 32n+p all lie in 0 to
16383. The lag with the largest A is taken, and of equal values the smallest
lag. A is held in 22 signed bits, which cannot overflow.

Adaptation then takes, for each sample n, j = 32n + p - lag. It skips the
sample unless symbols j+3-TAPS to j+2 all lie in 0 to 16383. For each sample
it uses:

.. code-block:: text

   e       = x(n) - REF(code(j))                       (11 bits signed)
   E(i)   += e,  N(i) += 1        with i = idx(j)
   G(k)   += sgn(e) * sgn(a(j + 2 - k))   for k = 0 .. TAPS-1

with sgn(0) = 0. E and N are kept in the error-sum register file, and each
pattern that a sample reaches is marked visited. At the end of the pass every
entry of the shadow bank is written:

.. code-block:: text

   T'(i) = saturate(T(i) - (E(i) >>> TABLE_SHIFT), -32, 31)   visited i
   T'(i) = T(i)                                                other i
   c'(k) = saturate(c(k) - (G(k) >>> TAP_SHIFT), -512, 511)

where T and c are the active bank and ``>>>`` is an arithmetic shift (floor).
The shadow bank then holds a complete coefficient set, and a swap makes it
active. A pass takes at most 4,096 ``core_clk`` cycles, and its count is
read from PASS_CYCLES.

Host port
---------

The port is an AHB-Lite slave with 16 address bits and 32 data bits.

* IDLE and BUSY transfers get a zero-wait OKAY.
* Byte, halfword and word transfers are accepted. A transfer with HSIZE above
  word, or a halfword or word that is not aligned, gets ERROR.
* HBURST and HPROT are not used. Each beat of a burst is a transfer of its own.
* Fabric registers (below 0x1000) answer with no wait state.
* Core-side addresses (0x1000 and up) are carried to the core domain, one at a
  time and in order. HREADYOUT is low until the core answers. A read takes
  about 6 ``fabric_clk`` cycles.
* ERROR takes two cycles: HREADYOUT low with HRESP high, then both high.
* Byte lanes follow ``haddr[1:0]``, little endian. A narrow write changes only
  the bits of its lanes, and a narrow read returns the whole word on the bus.

Register map
------------

Every register is 32 bits wide. Signed fields read sign-extended, and bits
outside a field read as 0. Any access to an unmapped address gets ERROR, and
so does a write to a read-only register or to a memory.

.. list-table:: Fabric registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x4450_0100 + TAPS
     - [31:16] 0x4450, [15:8] revision 1, [7:0] TAPS
   * - 0x0004
     - HOST_STATUS
     - RO
     - 0
     - [0] the core domain is in reset
   * - 0x0008
     - SCRATCH
     - RW
     - 0
     - [31:0] free for the host

.. list-table:: Commands (write, data ignored; read as 0)
   :header-rows: 1

   * - Address
     - Name
     - Refused with ERROR when
   * - 0x1000
     - SWAP
     - a capture or a pass runs
   * - 0x1004
     - TRIGGER
     - a capture runs (also sets TRIGGER_REFUSED)
   * - 0x1008
     - PASS
     - a pass runs, or no block is complete
   * - 0x100C
     - ABORT
     - never

.. list-table:: Core status and configuration
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x1010
     - STATUS
     - RO
     - 0
     - [0] bank_sel, [1] capture busy, [2] capture block, [3] pass busy,
       [4] pass block, [5] block 0 complete, [6] block 1 complete,
       [7] block 0 stale, [8] block 1 stale, [9] newest block,
       [10] fill done; [2] and [4] keep the block of the last capture and
       the last pass started, and are 0 after a core reset
   * - 0x1014
     - EVENTS
     - RW1C
     - 0
     - [0] TRIGGER_REFUSED, [1] PASS_STALE, [2] CAPTURE_ABORTED,
       [3] CAPTURE_DONE, [4] PASS_DONE
   * - 0x1018
     - LAG
     - RO
     - 0
     - [5:0] lag found by the last pass
   * - 0x101C
     - PEAK
     - RO
     - 0
     - [21:0] A(lag) of the last pass, signed
   * - 0x1020
     - PASS_CYCLES
     - RO
     - 0
     - [12:0] ``core_clk`` cycles of the last pass, from the command to the
       end of its last shadow write
   * - 0x1024
     - VISITED_LO
     - RO
     - 0
     - patterns 0 to 31 visited by the last pass
   * - 0x1028
     - VISITED_HI
     - RO
     - 0
     - patterns 32 to 63 visited by the last pass
   * - 0x1030
     - OBS_PHASE
     - RW
     - 0
     - [4:0] phase; writes refused with ERROR while a capture runs
   * - 0x1034
     - OBS_DELAY
     - RW
     - 5
     - [7:0] path delay in words, datapath included; writes refused while a
       capture runs
   * - 0x1038
     - ADAPT_SHIFT
     - RW
     - 0x0804
     - [3:0] TAP_SHIFT, [11:8] TABLE_SHIFT; writes refused with ERROR while
       a pass runs
   * - 0x1040 + 4c
     - REF(c)
     - RW
     - 0
     - [9:0] signed reference level for symbol code c (0 to 3); writes
       refused with ERROR while a pass runs

While a pass runs, LAG, PEAK, PASS_CYCLES and VISITED may show the previous
pass or this one.

.. list-table:: Coefficient banks
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x2000 + 4k
     - SHADOW_TAP(k), k < TAPS
     - RW
     - [9:0] signed; writes refused with ERROR while a pass runs
   * - 0x2100 + 4i
     - SHADOW_TABLE(i), i < 64
     - RW
     - [5:0] signed; writes refused with ERROR while a pass runs
   * - 0x2400 + 4k
     - ACTIVE_TAP(k), k < TAPS
     - RO
     - [9:0] signed
   * - 0x2500 + 4i
     - ACTIVE_TABLE(i), i < 64
     - RO
     - [5:0] signed

Both banks are zero after a core reset, with bank 0 active. A tap address at
or above TAPS gets ERROR.

.. list-table:: Memories (read only)
   :header-rows: 1

   * - Address
     - Contents
   * - 0x8000 + 0x1000 b + 8w + 4h
     - transmit word w (0 to 511) of block b, half h (0: symbols 0 to 15)
   * - 0xA000 + 0x400 b + 8r + 4h
     - observation row r (0 to 127) of block b: sample 4r+s in bits
       [16s+9:16s] of the row, sign-extended to 16 bits
   * - 0xB000 + 8i + 4h
     - error sum of pattern i (0 to 63): h=0 E(i) sign-extended, h=1 [15:0]
       N(i); defined only for patterns that the last pass visited

A memory read gets ERROR while the memory is in use: a block while it is being
captured or a pass uses it, and the error sums while a pass runs.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Host write of the shadow bank during a pass
     - ERROR, bank unchanged
   * - Host read of the shadow bank during a pass
     - OKAY, returns the entry as it stands, old or new
   * - SWAP during a capture or a pass
     - ERROR, bank_sel unchanged
   * - SWAP with ``sym_valid`` idle
     - bank_sel toggles at the first ``core_clk`` edge after the command
       reaches the core, and the transfer completes after that, so every
       later shadow write goes to the new shadow bank. The last two words
       taken before the command leave with the new bank.
   * - SWAP and traffic
     - the new bank takes effect on one word in all 32 lanes; words before
       it use the old bank in every lane
   * - TRIGGER during a capture
     - ERROR, TRIGGER_REFUSED set, the running capture goes on
   * - TRIGGER during a pass
     - accepted, into the block that the pass does not use
   * - PASS during a capture
     - accepted, on the newest complete block, which is never the block
       being captured
   * - PASS with no complete block, or during a pass
     - ERROR
   * - PASS on a stale block
     - OKAY, nothing written, PASS_STALE set
   * - Any accepted SWAP
     - every block becomes stale
   * - OBS_PHASE or OBS_DELAY write during a capture
     - ERROR, register unchanged; a block keeps the phase recorded at its
       trigger in any case
   * - REF or ADAPT_SHIFT write during a pass
     - ERROR, register unchanged
   * - ABORT during a capture
     - the capture ends, its block is incomplete, CAPTURE_ABORTED set
   * - ABORT with no capture
     - OKAY, no effect; a running pass is never stopped
   * - Memory read of a block in use
     - ERROR
   * - Back-to-back samples of one pattern in a pass
     - every sample is added; the result equals adding them one at a time

Resets
------

Each reset is synchronized in its own domain. Hold each low for at least
16 ns (4 ``fabric_clk`` cycles) with both clocks running. The two may be
asserted together or apart, in any order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``core_rst_n``
     - both banks, bank_sel, the fill count (``dac_code`` at 0x80), captures
       and passes, core registers
     - the contents of the capture memories and the register file; the
       fabric registers; ``dac_valid`` keeps following ``sym_valid``
   * - ``fabric_rst_n``
     - SCRATCH, the AHB state, the fabric side of the host channel
     - every core register, both banks, a running capture or pass, the
       datapath

While the core is in reset, and until the fabric has seen it leave reset,
core-side addresses get ERROR. A request that the core had not answered when
its reset took effect ends with ERROR; one that it had answered may end
normally with that answer. A core-side access whose address phase
comes 4 ``fabric_clk`` cycles or more after ``core_rst_n`` rises is carried
out; one that comes earlier may get ERROR.

The fabric logic enters reset at the second ``fabric_clk`` edge after
``fabric_rst_n`` falls, and leaves it at the second edge after
``fabric_rst_n`` rises, when its synchronizer releases. HREADYOUT is low from
the third edge after the fall and high again after the third edge after the
rise. A transfer whose address phase was accepted during the reset (up to and
including that second edge), or whose data phase had begun when the reset
started, ends with ERROR after the reset. If ``fabric_rst_n`` rises within the
synchronizer's setup window, the release comes one edge later. A write in
flight at the core when a fabric reset starts may or may not take effect. A
transfer whose address phase comes after the reset ends, from the third edge
after ``fabric_rst_n`` rises, is served normally.

Scan
----

With ``scan_en`` high every clock gate is open, and the flops of each domain
form the chains named above. The scan flops have an inverting output, so a
chain inverts at each stage. A shift at 100 MHz on both clocks is supported.
