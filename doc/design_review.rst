Design review
=============

The plan was reviewed against the requirements by reading, in three parts:
ordinary operation, limits and mode changes, and the budgets. A second
reading later worked further cases through the plan. Each finding below is a
case that failed on the plan as it then stood. The specification carries
every fix.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - After power-up the macros hold unknown words. Window 0 reads them,
       so y, the decisions and the errors go unknown and every coefficient
       follows. Never-written history words do the same.
     - serious
     - After every datapath reset, window 0 replaces each coefficient read by
       zero through a multiplexer and writes zero back; updates are off in
       windows 0 and 1; symbols before the first after the reset count as
       level 0. BIST ends with a datapath reset.
     - bench runs resets (macros filled with random data) and bist (retrain
       after BIST); the power-cycle simulation of the final netlist
   * - The lane pipeline runs past the window edge, so a sum handed over at
       cycle 31 misses the last products and their updates use the wrong
       error.
     - serious
     - The lane depth is named; sums are handed over when the last product
       is in, and the error for the updates travels with the lane pipeline.
       The output latency is fixed at 40 cycles.
     - bit-exact comparison with the model in every bench run
   * - With pcs_tx_valid in the cycle of adc_valid, the newest
       transmit-history word is read before it can be written.
     - serious
     - pcs_tx_valid comes 0 to 31 cycles ahead of adc_valid; the newest word
       is served from the flip-flops that build it; every other word read was
       written at least four windows earlier.
     - bench run txsweep (offsets 0 to 31)
   * - A BIST start during training changes BIST_EN under live traffic, and
       a start during power-up is lost or runs later.
     - serious
     - A start is accepted only in the On state; the engine holds the
       datapath in reset, keeps the enables low around each BIST_EN change,
       holds pcs_rx_valid low and ends with a datapath reset.
     - bench run bist (start during training and during power-up, injected
       fault)
   * - Shifting chains 16 and 17 toggles the datapath reset, the supply
       switch and the synchronized resets.
     - serious
     - test_mode holds pwr_switch_en high, opens the clamps and the root
       clock gate, and drives every internal reset from its pin; the shift
       constraints hold test_mode by case analysis.
     - scan shift simulation of the final netlist (not yet run)
   * - pwr_good falls in the On state while the clamps stay open, so unknown
       values reach the PCS and the register file.
     - moderate
     - A low pwr_good in On closes the clamps at the next cfg_clk edge, sets
       PWR_ERROR and runs the power-down.
     - bench run power
   * - LANES of 12 or 20 does not fit the five-column floorplan.
     - moderate
     - Only 16 lanes are built and other values are refused at elaboration;
       an odd lane count needs a macro shared across two columns and a
       redrawn outline.
     - cell count of the first synthesis (runs/)
   * - Hold into the macros (1.04 ns on B_DIN at the slow corner) is not
       budgeted, so about 750 inputs miss hold.
     - moderate
     - The macros are clocked about 0.5 ns ahead of their lanes, the rest is
       fixed with delay cells, counted in the cell budget.
     - hold figures of the sign-off runs (not yet run)
   * - The power estimate of 130 mW is low; a grid sized for it would read
       about 1.9% drop.
     - moderate
     - The grid is sized for 160 mW with margin.
     - power and drop checks of the sign-off run (not yet run)
   * - A register write in mid-window applies the old step to part of the
       window and the new one to the rest.
     - moderate
     - CTRL, STEP and COEF_SEL are shadowed and sampled at the adc_valid
       edge, so a write takes effect from the next whole window.
     - bench run shadow (every register written in every cycle of a window)
   * - From its reset state the equalizer cannot train: with no FFE gain
       every decision is one level, and the slicer error over an untrained
       1 km channel carries little information.
     - serious
     - The FFE main tap resets to a gain of one; CTRL.TARGET selects a
       training target (silent, two-level, PAM-16) for the error and the
       feedback.
     - bench run converge (three training phases over the 1 km channel)
   * - Repair buffers on a long net into a clamp would sit on VDD, with an
       unpowered input during standby, drawing current.
     - moderate
     - Every buffer in front of a clamp stays on VDD_EQ; only a clamp's data
       input may connect to a switched net.
     - domain check of the final layout (not yet written)
   * - Truncating right-shifted LMS updates biases every tap by half an LSB
       per symbol.
     - moderate
     - Dithered rounding with a specified LFSR makes the mean update exact;
       coefficients saturate.
     - bench runs workload and saturate; bit-exact model
   * - A BIST run cut short by a power-down reads as a pass, and eq_rst_n
       during a run has no defined effect.
     - moderate
     - BUSY, COMPLETE and ABORTED and the fail flags are kept in always-on
       registers; a power-down during a run sets ABORTED; the engine is reset
       only by the wake sequencer, so eq_rst_n does not stop a run.
     - bench run bist
