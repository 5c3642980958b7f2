mutants-2: the second mutant draw and the reset tests
=====================================================

The mutants check draws 30 mutants over the whole design and 20 in the
control logic. The default draw killed all of them, and the second draw
(``signoff run signoff/tx_dpd.toml --only mutants --seed 2``) killed 26 of 30
and 18 of 20. Its six survivors were analysed, and the testbench gained the
runs and checks that kill three of them. After the change the second draw
kills 29 of 30 and 18 of 20, and the default draw still kills 30 of 30 and
20 of 20. No file of rtl/ changed.

========== ======================================== ============================= ====================================
Mutant     Mutation                                 Why the bench missed it       Outcome
========== ======================================== ============================= ====================================
4          dpd_align.sv line 205, candidate[121]    only LAG and PEAK are seen,   killed: align_ends with the monitor
           stuck at 0 (slot 60 reads the positive   and no run put the peak on    held at a constant level of -6 (LAG
           levels as negative)                      slot 60                       reads 8, expected 10)
25         dpd_align.sv line 221, scan_valid stuck  no run had its peak at the    killed: align_ends at phase 12 and
           at 0 for slot 62                         last lag that the peak        lag 13 (LAG reads 22)
                                                    search compares
31         dpd_align.sv line 205, bit 5 of the      +32 a cycle on one slot is    killed: align_ends with a constant
           slot-50 product stuck at 1               small against peaks of about  level, where peaks are about 600,
                                                    100,000                       and by reset_random
15         dpd_broadcast.sv line 23, reload stuck   see below                     not killed, argued equivalent
           at 1
93         dpd_align.sv line 85, select_valid       see below                     not killed, argued equivalent
           stuck at 1
100        dpd_core_regs.sv line 168, request_strb  see below                     not killed, argued equivalent
           loaded outside IDLE
========== ======================================== ============================= ====================================

The three that are left are argued equivalent, and sign-off's prover did not
decide them within its time limit, so they stand as survivors of this draw:

- Mutant 15: the active bank changes only on a swap or a reset, and the
  copies already reload on the edge after either. With or without the
  mutant the copies hold the active bank of the cycle before, and only the
  clock-gate enable differs.
- Mutant 93: select_valid feeds only the history and select_used. Outside a
  pass the read sample is zero, except for two cycles after a core reset
  asserts, and the extra loads there go into accumulators that the next pass
  start clears, or into history words that a pass overwrites before it reads
  them.
- Mutant 100: request_strb is read only in EXECUTE, and the strobes are held
  from the request until the response, so EXECUTE sees the same value whether
  it was loaded in IDLE or in DECODE.

Planted by hand, each of the three passes all eleven runs from both the
bench's zero start and sign-off's random start. That agrees with the
arguments and proves nothing.

Reset tests
-----------

The design plan's Verification section now maps every reset case of the
interface specification to a run. New checks: memories and error sums kept
across a core reset, a lone word in each of the first four cycles after a
16 ns core reset, a 16 ns fabric reset under full traffic during a capture,
each reset at 16 ns stepped by 1 ns over a read, a write and a swap of the
host channel, and a new run, reset_random, with each reset alone, together
and apart at a random point of four start states. Each new check was run
against a copy of the RTL with one planted fault, outside the repository, and
failed on it:

============================================ =============================================
Check                                        Planted fault that it fails on
============================================ =============================================
core_reset, memories kept                    capture write enables set during reset
core_reset, word in cycle 1 to 4             fill held three cycles past the release
fabric_reset, 16 ns under traffic            fabric reset reaching the fill counter
reset_min, 1 ns steps over the handshake     core reset ignored unless seen on 5 fabric
                                             edges
reset_random                                 a later core reset not stopping a pass
============================================ =============================================

Two other channel faults (an extra synchronizer stage on the core reset seen
by the fabric, and an acknowledge copy that resets low) change nothing at
16 ns, so they show nothing. The eleven runs take 17.7 s of RTL simulation
(13.4 s before). ``make test`` passed with coverage at 99.48% of lines and
99.26% of branches.
