gating-1: clock gates in the fabric_clk domain
==============================================

Cause
-----

The requirements ask for full scan in 16 chains with clock gating in both
domains, and the design plan (Clocks and modes) gives every gate in either
domain its test enable on ``scan_en``. Up to release 1.3 only the
``core_clk`` units instantiated dpd_clock_gate. In the fabric domain every
register that loads on an enable was a multiplexer in front of a flop on the
free ``fabric_clk``:

============================ ========================= =====
Registers                    Load condition            Flops
============================ ========================= =====
request_addr, _write, _strb  host_address_load         21
request_wdata                host_data_load            32
ahb_hrdata                   rdata_load, or reset      32
scratch                      a merged write, or reset  32
scratch_strobe               scratch_load              4
============================ ========================= =====

With the host port idle, the clock pins of all these flops still toggled on
every ``fabric_clk`` edge, and ``scan_en`` had no fabric-domain gate to open.
The 246 gates of release 1.3 are those of the core units at TAPS = 5, 4 + 32
x 3 + (5 + 64) x 2 + 4 x 2, and none of the project's checks looked for a gate
in the fabric domain.

Fix
---

dpd_host_channel clocks the address fields through ``u_address_gate``
(enable host_address_load) and the write data through ``u_data_gate``
(host_data_load). dpd_host clocks ahb_hrdata through ``u_rdata_gate``
(reset or rdata_load), each SCRATCH byte lane through its own
``g_scratch_lane[n].u_scratch_gate`` (reset, or the data phase of a write
with that lane's strobe), and the write lanes through ``u_strobe_gate``
(scratch_load). Every gate has its test enable on ``scan_en``. The gates that
hold registers with a synchronous reset are open in reset, as in the core
units. The data_phase flop, one flop that loads on ``ahb_hready`` in nearly
every cycle, keeps its multiplexer. No port of tx_dpd changes.

scripts/check_floorplan.tcl gained the check clock_gates. It traces the CLK
and SE pins of every ICG cell back through buffers and gates to a port, and
passes only when each domain has at least one gate with SE on ``scan_en``
and no gate hangs on another clock or has its SE elsewhere. The floorplan
fault (tests/faults/break_floorplan.tcl) now also moves the SE pins of the
host gates onto their ENA nets, and ``make check-floorplan-fault`` requires
clock_gates to fail.

Runs
----

Both runs are the CI variant through placement at four threads, each in its
own clone and build folder, with the new scripts/check_floorplan.tcl.

At release 1.3 (commit 5fbcd00, the check copied in), the check fails:

.. code-block:: text

   check scan_flops       PASS  10016 scan flops (9902 core_clk, 114 fabric_clk), 10016 with SE on scan_en, 0 other flops
   check clock_gates      FAIL  246 core_clk gates (246 SE on scan_en), 0 fabric_clk gates (0 SE on scan_en), 0 others
   check scan_chains      PASS  core lengths 660 661, fabric 114, 0 flops on no chain, 0 problems
   Floorplan check: 1 checks failed

At commit c6c2246, from a fresh clone with an empty HOME through
``.ci/run``, which passed 6 of 6 steps in 9 min 19 s:

.. code-block:: text

   check clock_gates      PASS  246 core_clk gates (246 SE on scan_en), 8 fabric_clk gates (8 SE on scan_en), 0 others
   check scan_chains      PASS  core lengths 660 661, fabric 114, 0 flops on no chain, 0 problems

and on the broken copy of the floorplan fault:

.. code-block:: text

   check clock_gates      FAIL  246 core_clk gates (246 SE on scan_en), 8 fabric_clk gates (0 SE on scan_en), 8 others {u_host.g_scratch_lane\[0\].u_scratch_gate.u_icg SE on ''} ...

The test command passed on the new RTL in the same CI run: bench 15 of 15,
coverage 3 of 3, mutants 2 of 2, with 32 symbols per valid cycle, a latency
of 5 words and an adaptation pass of 1,175 cycles, as before.

======================================== ============ ============
Figure, synthesis at SS                  5fbcd00      c6c2246
======================================== ============ ============
Cells                                    79,148       79,779
Clock gates                              246          254
Cell area                                13,613.9 um2 13,656.9 um2
Sequential area                          2,920.7 um2  2,920.7 um2
Placed design area (CI variant)          14,550 um2   14,593 um2
Flops on chain 15                        114          114
======================================== ============ ============

The eight gates take 2.1 um2. The rest of the 43 um2 and the 631 cells is
ABC's mapping of the whole netlist, which moves with any change to its
input; the host's own logic loses the enable multiplexers. The sequential
area is unchanged, so no flop was added or lost.

The full rebuild and sign-off of this RTL is signoff-8 (runs/release_1_4.rst).
