tx_dpd design review
====================

This table keeps the faults that were shown in the design plan before design
work began, each with its failing case, its severity, the fix taken or the
reason for none, and the test or run that covers it. DR-11 to DR-15 were found
in the plan while the interface specification was written, and are fixed
there.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 34 14

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - Block 0 is captured and adapted under bank A while block 1 is captured
       under A. After a swap to B = A + d, a pass on block 1 writes B + d, so
       the correction is applied twice. A swap between a trigger and its pass
       leaves a block shaped by two banks.
     - High
     - A block records the bank state at its trigger, swaps are refused with
       ERROR during a capture, and a pass on a stale block writes nothing and
       flags PASS_STALE.
     - collisions
   * - DR-2
     - At bring-up ``sym_valid`` is low, and a swap that waits for a valid
       word either holds HREADYOUT low until traffic starts or lets the next
       shadow write land in the bank about to go live.
     - High
     - bank_sel toggles on the first ``core_clk`` edge after the command,
       valid or not, and the transfer completes after the toggle.
     - swap
   * - DR-3
     - With TAPS = 7 and L = 5 the first word released after a core reset
       uses the unreset S1 tail in lanes 0 to 3, so gate simulation from
       random starts is not bit-exact.
     - Medium
     - The fill holds 0x80 until L+1 = 6 valid words have entered, so the
       first word sent has its whole window from after the reset.
     - reset_min and core_reset, in gate simulation from random starts
   * - DR-4
     - Phase 31 with lag 0 puts symbol 16384 into the window of sample 511,
       which wraps to word 0, and phase 0 with lag 63 reads symbols -3 to -1
       at sample 2. Those samples corrupt the pattern and tap sums.
     - Medium
     - Adaptation skips a sample unless symbols j+3-TAPS to j+2 lie in 0 to
       16383, and alignment skips samples whose candidates leave that range.
     - align_ends
   * - DR-5
     - An outline of 185 by 125 um at 48% leaves 0.147 um2 per cell after the
       macros, and 10,500 scan flops at 0.3645 um2 leave 0.089 um2 for each
       other cell against a mean of 0.115, so the start is near 52%.
     - High
     - The estimate becomes 195 by 130 um, and the outline is set from the
       first synthesis.
     - first synthesis record, utilization check
   * - DR-6
     - Under a 43 um macro row about 5 um is left above the lanes, about
       620 um2, against about 2,700 um2 for capture, alignment and
       adaptation at 60% density.
     - Medium
     - These units sit in a block of about 65 by 50 um between the transmit
       SRAM pairs and the observation SRAMs and register file, under the
       observation pins.
     - first placement
   * - DR-7
     - The goals read only the workload run, so a run with gaps, a swap or a
       reset could show a latency of 6 words and pass, and the constant
       latency that alignment needs was not bound.
     - Medium
     - Every run with traffic prints its figures, a run fails when its
       latency changes, and the goals bound the minimum, the maximum and a
       spread of zero over all runs.
     - signoff goals
   * - DR-8
     - The block's drop is measured from its own M9 pins and the module
       grid's drop adds to it, so 2.0% in the block can exceed 3% at the
       module.
     - Medium, partly adopted
     - The block keeps the specification's 3% limit, its grid is designed
       for 1.5% at its pins, and the integration notes give the measured
       figure.
     - signoff ir
   * - DR-9
     - A ceiling of 100,000 cells lets a netlist of up to 150,000 cells pass,
       three times the estimate.
     - Not adopted
     - The ceiling sits at twice the estimate because synthesis settings
       alone move the count by half. TAPS, the fixed outline and the placed
       cell count held against 50,000 keep the size.
     - first synthesis record, placed cell count
   * - DR-10
     - A core reset with a host request outstanding clears the acknowledge
       side, and the fabric waits with HREADYOUT low.
     - Minor
     - The fabric ends a request that the core had not answered with ERROR
       once it sees the core in reset, and each reset's minimum length
       covers both clocks' synchronizer stages.
     - core_reset
   * - DR-11
     - An OBS_PHASE write for the next capture changes the phase that a
       running pass uses, and the pass aligns against the wrong symbols.
     - Medium
     - Each block records its phase at the trigger and the pass uses that
       copy. Phase and delay writes are refused during a capture.
     - collisions
   * - DR-12
     - A pass starts on a block that a new capture is overwriting, and reads
       a mix of old and new words.
     - High
     - A block's complete flag clears when its capture starts, a pass uses
       the newest complete block and gets ERROR if there is none, and with
       both blocks free the capture goes to the older one.
     - collisions
   * - DR-13
     - The stale check compares bank numbers, so after two swaps a stale
       block looks current and its pass applies old errors.
     - High
     - Any accepted swap marks both blocks stale, whatever bank they
       recorded.
     - collisions
   * - DR-14
     - An AHB write that meets the fabric reset is lost but answered OKAY.
     - Medium
     - Accepted address phases are tracked in a flop that the reset does not
       clear, HREADYOUT is low during the fabric reset, and such a transfer
       ends with ERROR.
     - fabric_reset
   * - DR-15
     - A capture that gets no observation samples never completes, and
       swaps stay refused until a core reset.
     - Medium
     - An ABORT command ends the capture and leaves its block incomplete.
     - collisions
