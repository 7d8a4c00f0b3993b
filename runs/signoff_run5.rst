Whole sign-off runs 5 and 6
===========================

Run 5 judged commit 620bc5f: the layout of run 15 unchanged, the new bench
steps (clamp readback before On, macro clocks while the load switch is open,
readback after the reset sweep, saturation of the canceller, first
post-cursor and tail coefficients) and the outline goals. It ran with
`-j 8` and took 110 minutes, 85 of them in DRC. Every check passed except
record:

::

    PASS  bench        16 of 16 items passed, 576 s
    PASS  coverage     3 of 3 items passed, 683 s
    PASS  gatesim      24 of 24 items passed, 1479 s
    PASS  mutants      2 of 2 items passed, 1818 s
    PASS  drc          3 of 3 items passed, 6585 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       17 of 18 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): outline_ratio
    SIGNOFF FAIL bing_olivine (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The outline ratio is a figure of the new goals, and no run had recorded it.
A run of the placement and goals checks with --record wrote its row
(4.0), and the other 17 figures stayed within the 2% of run 4. Run 6 is the
whole run on the commit with that row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - Lines covered
     - 99.0%
     - 99.4%
   * - Branches covered
     - 97.1%
     - 98.8%
   * - Mutants caught, all
     - 28 of 30
     - 29 of 30
   * - Mutants caught, control logic
     - 14 of 20
     - 15 of 20
   * - Bench time, 12 runs in the simulator
     - 5.7 s
     - 8.2 s

The six survivors of run 5 are u_win.bus_active, u_ffe2.data_active and
u_comb1.post_busy without their reset, u_ffe2.select_last inverted,
u_ffe3.sum_last stuck at 1 and u_ffe2.sum_done inverted. The first two
registers load a value that the datapath reset has cleared on the reset's
first clock edge, and the synchronizer holds that reset for at least two
edges. post_busy, left at 1, runs four product cycles on coefficients and
decisions that the reset has cleared. The FFE result is taken by the
combiner at a fixed cycle of each window, after the sum is final and before
the next window can change it, so extra loads of it do not show. Traces of
every port with and without each mutant were identical in the resets and
irregular runs. No proof covers every input.

Run 6, on commit 63df465, ran every check with `-j 10` in 111 minutes, most
of them in DRC, and gave SIGNOFF PASS:

::

    PASS  drc          3 of 3 items passed, 6664 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bing_olivine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those of run 4: setup +0.552 ns, hold +0.056 ns, power
216.44 mW, outline ratio 4.0.
