synth-4 and synth-5: synthesis with the ABC pass of Yosys
=========================================================

The flow synthesizes tx_dpd with ``SYNTH_ARGS = -noabc`` and an empty adder
map, and the first synthesis record put the setting down to the adders, which
were said to need it to meet 1.0 GHz. No run had compared it with ABC. Note
that ``-noabc`` only drops the generic ABC pass inside the Yosys ``synth``
command. Mapping to the ASAP7 cells is done by the flow's own ABC call with the
speed script in every run, so ABC maps the design in both cases.

synth-4 leaves ``SYNTH_ARGS`` at the platform default (empty), and synth-5
also sets ``ABC_AREA = 1``, which maps with the area script. The adder map
stays empty in both, as do all other settings. Both were synthesized and
floorplanned from commit c1e10e7 in their own variants, and synth-4 was also
placed with the flow's placement settings (run place-abc). The comparison is
the ``-noabc`` flow of the same commit, built through placement in the base
variant, where it gave the placed figures of route-3 (-16.2 ps, 80,364 cells):

.. code-block:: text

   make synth floorplan FLOW_VARIANT=abc SYNTH_ARGS=
   make synth floorplan FLOW_VARIANT=abc_area SYNTH_ARGS= ABC_AREA=1
   make place FLOW_VARIANT=abc SYNTH_ARGS=

Results
-------

Slack is the worst setup slack at SS in func with ideal clocks, with no
wires at the floorplan and wires estimated from placement after it. The
register groups are the lane stages of the correction lane, the 64
accumulators of the alignment correlator and the adaptation registers. Their
figures are the worst ``slack_max`` over each group's flop D pins, read in
OpenSTA from the stage's database.

=================================== =========== =========== ===========
Figure                              -noabc      synth-4     synth-5
=================================== =========== =========== ===========
Cells after synthesis (no macros)   79,141      77,900      80,065
Cell area after synthesis, um2      9,947       9,830       9,518
Flops                               10,016      10,012      10,012
AO, OA, AOI and OAI cells           22,979      22,513      24,671
XOR, XNOR and adder cells           9,837       9,842       6,800
Cells at floorplan                  79,240      77,999      80,165
Utilization at floorplan            47.9%       47.5%       46.4%
Worst slack, floorplan              +201.9      +201.9      +201.9
Table select (S2), floorplan        +488.8      +468.5      +455.2
Adder tree (S3), floorplan          +419.3      +432.2      +455.6
Round (S4), floorplan               +367.8      +396.1      +454.3
Accumulators, floorplan             +383.5      +384.4      +451.3
Adaptation, floorplan               +337.6      +373.7      +263.1
Worst slack, placement              -16.2       -24.7       not run
TNS, placement                      -57.5       -155.9      not run
Table select (S2), placement        -16.2       -24.7       not run
Adder tree (S3), placement          +342.7      +359.5      not run
Round (S4), placement               +308.4      +333.0      not run
Accumulators, placement             +31.2       -9.1        not run
Adaptation, placement               +29.8       +1.8        not run
Placed cells, design area           80,364,     79,409,     not run
                                    14,550 um2  14,433 um2
=================================== =========== =========== ===========

At the floorplan the worst path of every run is the DAC output budget, and
the floorplan repair reported ``No setup violations found`` for all three.
The lane adders have more slack with ABC than without it, at the floorplan
and after placement, and synth-5 gives the smallest cell area and the most
slack at every adder group. Four flops of the correlator's products
(``u_pass.u_align.product[0][11]``, ``[1][11]``, ``[2][1]`` and ``[3][1]``)
are not in either ABC netlist.

Placed, both runs fail on the table select of stage S2, where the plan expects
the hardest path. After placement ABC leaves the lane adders with more slack
and the table select, the accumulators and the adaptation registers with less.
The accumulators' worst path is not an adder in either run but a control
signal buffered out to the accumulator bits. Without ABC it is the enable from
``u_pass.u_align.scan_valid`` through an inverter and 13 buffers (+31.2 ps).
With ABC the accumulators are mapped with a synchronous clear in place of the
enable, and the worst path is the clear ``u_pass.align_start``:

.. code-block:: text

   u_pass.align_start$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_L)            99.4
   place9693/Y .. load_slew10109/Y (14 buffers, one NAND2)         916.6
   _133557_/Y (OAI22x1_ASAP7_75t_R)                                942.0
   u_pass.u_align.accumulator[1][11]$_SDFF_PN0_/D                  942.0
   data required time                                              933.0
   slack (VIOLATED)                                                 -9.1

So the adders do not need ``-noabc`` to meet 1.0 GHz. What the setting
changes at placement is how the accumulators' control fans out, and about 1%
of the cell area. One placement of each is too few to rank the two by worst
slack, which differs by 8.5 ps on the same kind of path.

What was not checked
--------------------

synth-5 was not placed, and neither ABC run went through the clock tree or
routing, so hold, slew and routed timing are not compared. The platform's
adder map was not tried, because it maps to the HAxp5 half adder, which the
dont-use list bars. The gate-level bench and the equivalence check were not
run on the ABC netlists. Why the four product flops go, and the worst
paths of the table select and the adaptation registers in place-abc, were
not examined. The flow settings are unchanged and still set ``-noabc``, but the
reason that the first synthesis record gives for it does not hold.
