cts-1: first clock tree
=======================

One clock-tree run (``make cts``, 9.7 minutes on six threads) was made on the
place-2 database. The SRAM clock pins were moved onto the register tree and
the constraints were read again after the tree, as the flow's post-tree hook
does.

=================================== ==========================
Figure                              cts-1
=================================== ==========================
Hold buffers inserted               3,910
Utilization after the tree          49%
Setup slack, func, SS               +36.5 ps
Hold slack, func                    +10.2 ps
Setup slack, shift, SS              +478 ps
Hold slack, shift                   +38 ps
=================================== ==========================

Two faults are open. The clock gates see about 160 ps of insertion delay and
the flops behind them about 373 ps, so the tree carries 244 ps of skew between
the gates and the flops. The transmit SRAMs' clock pins are 34 to 52 um from
the nearest leaf buffer. The hook script needed two fixes during this run (a
buffer without an output net, and a missing bracket in the flop test), which
are in commit history with this record. Routing, extraction and sign-off
timing were not run.

The power grid of this and every earlier run has M1 and M2 rails and M9
straps with via stacks to the rails and the SRAM pins, but no M8 straps.
Every M8 strap tried blocked the via stacks of the other net's rails under it
(PDN-0179), so the M8 and M9 mesh of the plan is not built yet and static IR
drop has not been analysed.
