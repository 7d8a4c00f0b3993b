Release run of 1.1
==================

The release run of 1.1 started ``make signoff`` in a clean clone of commit
d813c80 with an empty build folder, on 24 December 2026, at 8 threads for
the layout and four jobs for each level's sign-off. It took 89 minutes and
ended with exit code 0. It built release 1.0 (synthesis to its views), then
release 1.1 from the routed database of 1.0 (ECO run 1, the same figures as
runs/eco1.rst), signed off both levels side by side with --record, and ran
the project's checks on both. Both levels gave SIGNOFF PASS. CI runs of
``.ci/run`` in fresh clones passed all 12 steps: on commit 0449bce at four
jobs in 20 minutes, and on commit 57bc8f2, with the later make rules, at six
jobs in 15 minutes.

Sign-off of 1.1
---------------

The whole run of signoff/bing_olivine_eco1.toml; its figures are in
runs/signoff.csv under bing_olivine_eco1::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  placement    3 of 3 items passed, 123 s
    PASS  antenna      1 of 1 items passed, 163 s
    PASS  frozen       7 of 7 items passed, 258 s
    PASS  equiv        6 of 6 items passed, 352 s
    PASS  crossings    8 of 8 items passed, 446 s
    PASS  lvs          10 of 10 items passed, 1391 s
    PASS  routing      6 of 6 items passed, 1430 s
    PASS  grid         9 of 9 items passed, 1555 s
    PASS  coverage     3 of 3 items passed, 1667 s
    PASS  parasitics   3 of 3 items passed, 1718 s
    PASS  electrical   37 of 37 items passed, 1719 s
    PASS  corners      18 of 18 items passed, 1722 s
    PASS  slack        81 of 81 items passed, 1722 s
    PASS  macros       7 of 7 items passed, 1745 s
    PASS  bench        16 of 16 items passed, 1751 s
    PASS  rtl          7 of 7 items passed, 1830 s
    PASS  power        4 of 4 items passed, 3213 s
    PASS  exceptions   3 of 3 items passed, 3689 s
    PASS  clocks       32 of 32 items passed, 3690 s
    PASS  constrained  33 of 33 items passed, 3690 s
    PASS  sdc          43 of 43 items passed, 3691 s
    PASS  ir           3 of 3 items passed, 3782 s
    PASS  gatesim      24 of 24 items passed, 3883 s
    PASS  mutants      2 of 2 items passed, 4100 s
    PASS  drc          3 of 3 items passed, 4478 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bing_olivine_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.0 passed its own whole run again in the same release run::

    PASS  mutants      2 of 2 items passed, 3942 s
    PASS  drc          3 of 3 items passed, 4139 s
    SIGNOFF PASS bing_olivine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The frozen check found no change outside its except list, and every name
of that list matched a change. Coverage of 1.1 is 99.5% of lines and 98.9%
of branches; mutants 29 of 30 over all modules and 16 of 20 in control
logic, every drawn mutant of the monitor logic caught.

The project's checks of 1.1
---------------------------

``make eco-checks`` ran on the final netlist and layout of 1.1, and each
check passed, its failing case failing::

    monitor-unit: PASS
    monitor-unit-fails: the bench failed the planted sign extension, as it must
    after the power cycle 1000 symbols compared, 0 mismatched
    monitor values compared: 5 before the power cycle, 15 after
    rail off 1 times, up 2 times; unknown outputs 0, unknown always-on registers 0
    gates power: PASS
    gates reset: PASS
    chain 16: 75 flops, 1107 bits arrived intact and in order
    gates scan: PASS
    check: 104 clamps, 0 with an always-on buffer in front
    check: 6 antenna diodes, 4 in the switched domain, 0 on a net that can be high with VDD_EQ off
    mean latency of cfg_clk less that of eq_clk: -0.040 ns
    model: bing_olivine_func_slow 482 figures at 269 ports ... largest difference 5.3 ps; 0 misses; PASS
    sdc: bing_olivine_shift.sdc: slow setup 0.122348, slow hold 0.463701, fast setup 4.440072, fast hold 0.160750; 1911 objects named; 0 misses; PASS
    abstract: 275 signal pins ... taps on TopMetal1: VDD 4 (POWER), VDD_EQ 5 (POWER), VSS 5 (GROUND); pin order 289 lines; 0 misses; PASS
    manifest: 30 views in build/bing_olivine_eco1/MANIFEST.rst

The eco-checks target of that commit also asked for the clock report after
the tree, which for release 1.1 made make build a fresh flow of the 1.1
netlist up to the tree, only to report on it. Its figures stand in no record.
A later commit asks only for the report on the final layout.

Figures
-------

.. list-table:: Release 1.1 against release 1.0, both from this run
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Worst setup slack (ns)
     - +0.135 (shift, test-mode reset tree)
     - +0.132 (shift, test-mode reset tree)
   * - Worst setup slack in func (ns)
     - +0.955
     - +0.545 (a monitor's accumulator)
   * - Worst hold slack, fast corner (ns)
     - +0.171
     - +0.162
   * - Clock skew (ns)
     - 0.211
     - 0.402
   * - Port skew (ns)
     - 0.125
     - 0.113
   * - Power at the workload (mW)
     - 219.5 (macros 105.9, clock 20.9)
     - 223.5 (macros 105.9, clock 22.5)
   * - Static IR, VDD_EQ / VDD / VSS
     - 0.69% / 0.63% / 0.72%
     - 0.70% / 0.67% / 0.72%
   * - DRC violations, LVS
     - 0, 10 of 10
     - 0, 10 of 10
   * - Synthesized cells (sign-off's count)
     - 56,856
     - 59,642
   * - Placed cells without fill, macros apart
     - 70,425
     - 74,454
   * - Cell area (um2)
     - 1,140,037
     - 1,198,028
   * - Wire length (um)
     - 4,458,753
     - 4,694,704

Clock skew rose because the new leaves of a column spread from 1.854 to
2.215 ns (pair 0) against a mean within 0.04 ns of the column's registers;
the worst func path, from a monitor's copy of the period flags to its
accumulator, has 0.47 ns of skew against it. Both stay within the limits.
