Long paths fixed in the RTL
===========================

The first placement missed the slow corner by 2.682 ns before any setup
repair (first_placement.rst). The causes were logic depth and one die-wide
fan-out, so the RTL was changed (commit ceaa4e7) and the flow placed it
again after each change, with the symbol latency and the bit-exact function
unchanged.

- The dithered update of every lane and FFE tap was split into two
  registered stages, with the write-back one cycle later inside the window.
  The step term adds only the low four dither bits and a flag for the
  upper ones, which cut it from 26 gates to about 10.
- The lane multiply uses four rows of the coefficient or its complement,
  which holds because every broadcast level is odd or zero, and the
  accumulator adds its carry between halves one cycle late. The FFE
  multiplies three 4-bit digits of the sample and adds them a stage later.
- The combiner reduces the lane sums, the FFE and the first post-cursor sum
  to two words by carry-save steps in the first combine cycle, and adds both
  halves for both carries in the second, where the slicer picks one.
- The BIST engine sends the check and the expected pattern a cycle after the
  read, and each macro wrapper registers them next to its read register and
  expands them into its expected word, in place of one register driving 448
  comparators across the die.

Synthesis builds ripple-carry adders here, so wide additions were split
across register stages; that is why registers grew from 7,744 to 8,960.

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
combiner and the lane update and were between -0.4 and -1.6 ns, while each
change was being completed; the reset recovery slack also swung between
-1.64 and +1.45 ns with how placement chained its slew buffers on the reset
net, which the flow later fixed with the synchronizers beside the pin. The last row is the placement of the
whole flow, whose hooks changed between the trials and the final run, with
no overflow at a trial global route. Its two failing endpoints are the FFE
multiply by the top digit of the sample in u_ffe1 (-0.119 and -0.086 ns). The testbench passed all twelve runs on
commit ceaa4e7. The RTL is frozen at that commit.
