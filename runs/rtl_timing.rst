Long paths fixed in the RTL
===========================

The first placement missed the slow corner by 2.682 ns before any setup
repair (first_placement.rst). The causes were logic depth and one die-wide
fan-out, so the RTL was changed (commit ceaa4e7) and the flow placed it
again after each change, with the symbol latency and the bit-exact function
unchanged.

- The dithered update of every lane and FFE tap was split into two
  registered stages, with the write-back one cycle later inside the window.
- The combiner pre-adds the terms that are ready early (FFE, first
  post-cursor) and carries the lane sums in carry-save form into the second
  combine cycle.
- The BIST engine sends a few control bits one cycle early, which each macro
  wrapper registers and expands into its expected word, in place of a 32-bit
  expected word across the die.

.. list-table::
   :header-rows: 1

   * - Placement
     - RTL
     - WNS (ns)
     - TNS (ns)
     - Cells
   * - first
     - 1ab2f62
     - -2.682
     - -512.1
     - 53,761
   * - fifth trial
     - work in progress
     - -0.370
     - -2.2
     - 55,336
   * - thirteenth trial
     - ceaa4e7
     - -0.021
     - -0.02
     - 56,870
   * - flow with clock and route stages
     - ceaa4e7
     - -0.119
     - -0.21
     - 56,870

Trials six to twelve moved the worst path between the FFE product, the
combiner and the lane update and were between -0.4 and -1.6 ns; the changes
that made them worse were taken back. The last row is the placement of the
whole flow, whose hooks changed between the trials and the final run, with
no overflow at a trial global route. The testbench passed all twelve runs on
commit ceaa4e7. The RTL is frozen at that commit.
