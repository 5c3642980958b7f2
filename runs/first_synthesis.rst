First synthesis and the choice of TAPS
======================================

The full RTL was synthesized by the flow (``make synth``, Yosys with the slang
front end, ``SYNTH_ARGS = -noabc``, an empty adder map, LVT, RVT and SLVT
libraries at the slow corner) at three tap counts, from commit 9bd3274 with
only the top-level ``TAPS`` changed through ``VERILOG_TOP_PARAMS``.

============ ======== ============== ============ ============ ===========
TAPS         Cells    Cell area um2  Flops        Logic cells  Macros um2
============ ======== ============== ============ ============ ===========
5            79,271   9,956          10,016       69,255       3,667
7            84,196   10,841         11,078       73,118       3,667
9            90,909   11,860         12,140       78,769       3,667
============ ======== ============== ============ ============ ===========

Cell area by type at TAPS = 5, from ``synth_stat.txt``:

=================== ======== ==========
Type                Cells    Area um2
=================== ======== ==========
Flops (DFFHQN)      10,016   2,920
Clock gates (ICG)   246      65
Adders and XOR      9,838    1,538
Other logic         46,440   4,647
Buffers, inverters  12,722   787
Ties                2        0.1
=================== ======== ==========

Every tap count is well above the plan's estimate of about 50,000 placed
cells. TAPS = 5 comes nearest, so the design is built with TAPS = 5. Three
things account for the excess, all of them read from the per-module figures
of the unit syntheses. The 32 lanes take about 1,350 to 1,580 cells each,
most of it the 64:1 table select, against the plan's datapath mean. The
alignment correlator, with its 64 accumulators of 22 bits that the plan
fixes, is about 17,600 cells. The ``-noabc`` mapping uses simple cells where
ABC would use complex ones. It was chosen in the belief that the adders need
it to meet 1.0 GHz, which no run of this design had tested; synth-4 and
synth-5 (synthesis_abc.rst) later showed that they do not. The limit ``cells = 100000`` allows 150,000 synthesized cells, so the
size check is met, and the placed count is reported against 50,000 in the
runs table.

The die is sized from the TAPS = 5 figure, as the floorplan section of the
design plan describes.
