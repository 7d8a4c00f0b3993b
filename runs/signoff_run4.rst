Whole sign-off run 4
====================

Run 4 was the first whole run with the unused AXI ports listed, on commit
2e10add and the routed layout of run 15 (the same DEF, GDS and netlists as
run 3). It ran with `-j 8` and `--record`, took 99 minutes, 82 of them in
DRC, and ended in SIGNOFF PASS. Its figures are the first row of
runs/signoff.csv, which the command wrote.

Lines of the report, as printed, without the notes:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 84 s
    PASS  placement    3 of 3 items passed, 132 s
    PASS  antenna      1 of 1 items passed, 213 s
    PASS  grid         9 of 9 items passed, 242 s
    PASS  equiv        6 of 6 items passed, 242 s
    PASS  bench        16 of 16 items passed, 350 s
    PASS  coverage     3 of 3 items passed, 397 s
    PASS  crossings    8 of 8 items passed, 436 s
    PASS  macros       7 of 7 items passed, 500 s
    PASS  parasitics   3 of 3 items passed, 504 s
    PASS  electrical   37 of 37 items passed, 505 s
    PASS  slack        81 of 81 items passed, 515 s
    PASS  corners      18 of 18 items passed, 516 s
    PASS  rtl          7 of 7 items passed, 935 s
    PASS  power        4 of 4 items passed, 1046 s
    PASS  routing      6 of 6 items passed, 1073 s
    PASS  exceptions   3 of 3 items passed, 1128 s
    PASS  clocks       32 of 32 items passed, 1130 s
    PASS  constrained  33 of 33 items passed, 1130 s
    PASS  sdc          43 of 43 items passed, 1131 s
    PASS  gatesim      24 of 24 items passed, 1257 s
    PASS  ir           3 of 3 items passed, 1394 s
    PASS  lvs          10 of 10 items passed, 1423 s
    PASS  mutants      2 of 2 items passed, 1622 s
    PASS  drc          3 of 3 items passed, 5924 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bing_olivine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures from its report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, every mode and corner
     - +0.552 ns (shift, slow); func +0.576 ns at the slow corner
   * - Worst hold slack
     - +0.056 ns (fast corner)
   * - Clock latency and skew
     - eq_clk 2.074 ns mean arrival, skew 0.385 ns; port skew 0.142 ns
   * - Power at the workload
     - 216.4 mW, of which 106.0 mW in the macros and 18.4 mW in the clock trees
   * - Static IR drop (limit 1.6%)
     - VDD 0.609%, VDD_EQ 0.682%, VSS 0.700%
   * - DRC and router violations
     - 0 and 0
   * - Placed cells, utilization
     - 70,606; 53.0%
   * - Coverage
     - 99.0% of lines, 97.1% of branches
   * - Mutants caught
     - 28 of 30; 14 of 20 in control logic

The mutant survivors of this run (the clamp enable stuck open, the
sequencer's clock enable in Down, the FFE result loaded on extra cycles, and
three flags that lose their reset) were answered by new bench steps in the
next commit, which run 5 judges.

A clean checkout built with `make handoff` at commit 5e1bc58, in an empty
build folder, gave the same synthesized netlist, final DEF, final netlist,
SDC, LEF, Liberty views and SPEF, byte for byte, and a GDS with the same
content (KLayout's layout comparison; only the header dates differ).
